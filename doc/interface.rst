sortpack interface
==================

``sortpack`` takes scatter vectors from the host vector port, sorts their
elements by global address, merges elements that share an address and sends
the result to the transmit queues as remote-write packets, one stream of
packets for each node and page. Everything seen at the ports and in the
configuration registers is specified here. Timing figures are in cycles of the
clock named with them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps. The rules of this specification hold from 833 ps
       to 5 ns.
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, held for at least four ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 5 ns within 1%, asynchronous to ``clk`` in
       any phase
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, held for at least four ``ring_clk`` cycles
   * - ``host_tdata``
     - in
     - 256
     - ``clk``
     - two elements a beat
   * - ``host_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``host_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a vector
   * - ``host_tuser``
     - in
     - 3
     - ``clk``
     - bit 0 operation, bit 1 upper element valid, bit 2 first beat of a vector
   * - ``host_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high together with ``host_tvalid``
   * - ``tx_tdata``
     - out
     - 256
     - ``clk``
     - packet word
   * - ``tx_tvalid``
     - out
     - 1
     - ``clk``
     - word valid
   * - ``tx_tlast``
     - out
     - 1
     - ``clk``
     - last word of a packet
   * - ``tx_tuser``
     - out
     - 1
     - ``clk``
     - header word
   * - ``tx_tready``
     - in
     - 1
     - ``clk``
     - word taken when high together with ``tx_tvalid``
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - flit from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - flit valid
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     - first flit of a frame
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - flit to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - flit valid
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - first flit of a frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both stream ports follow AXI4-Stream handshake rules. ``tx_tvalid`` never
falls before the word is taken, except at a core reset. While ``tx_tvalid``
is low, ``tx_tdata``, ``tx_tlast`` and ``tx_tuser`` are zero. While
``ring_out_valid`` is low, ``ring_out_data`` and ``ring_out_sof`` are zero.
``scan_out`` carries the last flop of each scan chain once the chains are
stitched in the layout, so its value in functional operation has no meaning.
The RTL drives it low.

Every input and output of the ``clk`` and ``ring_clk`` interfaces is
registered next to its pin.

Host beats
----------

A scatter vector holds 1 to 256 elements and arrives as one beat for each two
elements.

.. list-table::
   :header-rows: 1

   * - bits of ``host_tdata``
     - contents
   * - 63:0
     - data of element 2k
   * - 111:64
     - address of element 2k
   * - 127:112
     - reserved, ignored
   * - 191:128
     - data of element 2k+1
   * - 239:192
     - address of element 2k+1
   * - 255:240
     - reserved, ignored

The lower element of a beat is always valid. ``host_tuser[1]`` marks the upper
element valid and is read only on the beat with ``host_tlast``; on other beats
the upper element is taken as valid. ``host_tuser[0]`` is the vector's
operation (0 put, 1 add) and is read on the first beat only.
``host_tuser[2]`` marks the first beat of a vector.

The element index is the element's position in the vector, 0 to 255. The
48-bit address splits into node (bits 47:32), page (bits 31:21, 2 MiB pages)
and page offset (bits 20:0).

A vector starts only when the engine is enabled (``CTRL.enable``) and one of
its two vector slots is free. A first beat is accepted only then, with two
exceptions:

* ``host_tready`` is decided a cycle ahead, so the beat that directly follows
  a beat with ``host_tlast`` can be accepted while the engine is disabled or
  both slots are busy.
* A first beat that closes an open vector is accepted like the vector's
  beats, and so can be the beat after it.

A first beat accepted this way waits inside ingress, with the configuration
of the cycle in which it was accepted, until its vector can start, and so
does a beat accepted behind it. While a beat with ``host_tlast`` or a first
beat that has been accepted still waits inside ingress, ``host_tready``
requires ``CTRL.enable`` and a free slot that no waiting first beat will
take, as with no vector open, so any later beat waits with ``host_tready``
low. Later beats of an open vector are
accepted at up to one a cycle.

Errors on the host port
~~~~~~~~~~~~~~~~~~~~~~~

* A beat with ``host_tuser[2]`` low while no vector is open is accepted and
  discarded. This is how the engine finds the next vector after a reset.
  While the engine is disabled or both slots are busy, such a beat waits
  with ``host_tready`` low like a first beat.
* Elements past index 255 are discarded up to the beat with ``host_tlast``.
  The vector is processed with its first 256 elements, and the overlong error
  count is incremented once. The vector closes at its 256th element, so its
  packets can leave before ``host_tlast``. A first beat before ``host_tlast``
  ends the discard and counts no truncation. A vector whose 256th element
  comes without ``host_tlast`` and is followed directly by a first beat
  counts as truncated, not overlong.
* A beat with ``host_tuser[2]`` high while a vector is open closes the open
  vector, which is processed with the elements received so far, and
  increments the truncated error count. The beat starts the next vector as
  soon as the engine is enabled and a slot is free.

Sorting and merging
-------------------

The elements of a vector are ordered by address and, for equal addresses, by
element index. Elements with equal 48-bit addresses form a duplicate group
and give one entry:

* put: the data of the element with the highest index,
* add: the sum of the group's data, modulo 2\ :sup:`64`.

Entries are then split into runs of equal node and page. Each run becomes
one or more packets of at most ``CTRL.max_entries`` entries (45 by default),
every packet but the run's last one full.

Packets
-------

Packets of one vector leave in ascending order of node and page, and all
packets of a vector leave before any of the next vector. Entries inside a
packet are in ascending order of page offset.

A packet is a header word followed by ceil(entries / 3) body words. The
header has ``tx_tuser`` high and the packet's last body word has ``tx_tlast``
high.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - node
   * - 26:16
     - page
   * - 27
     - operation, 0 put, 1 add
   * - 28
     - last packet of the vector
   * - 31:29
     - zero
   * - 39:32
     - entry count, 1 to 45
   * - 47:40
     - zero
   * - 55:48
     - ``TAG.tag`` of the vector
   * - 63:56
     - zero
   * - 71:64
     - vector sequence number
   * - 255:72
     - zero

The vector sequence number is 0 for the first vector taken after a core reset
and counts vectors modulo 256, truncated vectors included.

.. list-table:: Body word
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - data of entry 3w
   * - 84:64
     - page offset of entry 3w
   * - 148:85
     - data of entry 3w+1
   * - 169:149
     - page offset of entry 3w+1
   * - 233:170
     - data of entry 3w+2
   * - 254:234
     - page offset of entry 3w+2
   * - 255
     - zero

An entry slot that the packet does not fill is zero.

Transmit rate
~~~~~~~~~~~~~

With ``tx_tready`` held high, the words of a packet leave one a cycle, and
the merge sets the pace between packets. A vector whose elements all lie on
different pages takes two words an element, 512 words for 256 elements,
fewer than the merge's cycles, so the merge sets the rate of every
256-element vector, about 540 cycles. The next vector's arrival overlaps the
merge.

Configuration ring
------------------

The ring is a daisy chain of 16-bit flits with no back-pressure. A frame is
four flits, and ``ring_in_sof`` marks its first. Flits of a frame may be
separated by cycles with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - contents
   * - 0
     - 15:14
     - command: 0 none, 1 write, 2 read, 3 none
   * - 0
     - 13
     - done
   * - 0
     - 12:8
     - zero
   * - 0
     - 7:0
     - hop count
   * - 1
     - 7:0
     - register number
   * - 1
     - 15:8
     - zero
   * - 2
     - 15:0
     - data, bits 15:0
   * - 3
     - 15:0
     - data, bits 31:16

Every flit leaves on ``ring_out_*`` exactly one ``ring_clk`` cycle after it
arrives, with the same ``valid`` and ``sof``. A frame with done set, or with
the command none, passes unchanged. Otherwise:

* hop count not zero: the hop count leaves decremented by one, and the rest of
  the frame passes unchanged;
* hop count zero: the node performs the command and the frame leaves with done
  set. A write passes its data on unchanged. A read leaves with flits 2 and 3
  replaced by the register's value.

A flit with ``ring_in_sof`` high always starts a new frame. The flits of a
frame cut short by it have already left as described above, and a write
whose fourth flit has not arrived is not performed.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - bits
   * - 0
     - ``ID``
     - read
     - ``0x53500001``
     - 31:0 identifier
   * - 1
     - ``CTRL``
     - read, write
     - ``0x00002D01``
     - 0 ``enable``; 13:8 ``max_entries``
   * - 2
     - ``TAG``
     - read, write
     - ``0x00000000``
     - 7:0 ``tag``
   * - 3
     - ``STATUS``
     - read, write 1 to clear
     - ``0x00000000``
     - 0 ``overlong``; 1 ``truncated``
   * - 4
     - ``VECTORS``
     - read
     - 0
     - vectors whose last packet has left
   * - 5
     - ``PACKETS``
     - read
     - 0
     - packets whose last word has left
   * - 6
     - ``ELEMENTS``
     - read
     - 0
     - elements taken into vectors

Other register numbers read as zero and ignore writes, and so do the bits not
listed. A ``max_entries`` of 0 or above 45 acts as 45 and reads back as
written. Writes to ``ID`` and to the counters are ignored.

``CTRL`` and ``TAG`` are the configuration. The ring side offers it to the
core after every register write and after a ring reset, and the core asks for
it after a core reset. The core takes the whole set at once. A vector uses the
configuration that the core holds when the vector's first beat is accepted, so
a ring write that arrives while a vector is open takes effect from the next
vector on. The core holds a write's configuration at most 4 ``ring_clk``
cycles plus 8 ``clk`` cycles after the ``ring_clk`` edge that takes its
fourth flit.

The counters and the error counts live in the core and count from a core
reset. The core sends them to the ring side as one snapshot at a time.
Except from the start of a core reset until the first snapshot after it,
which arrives within 68 ``clk`` plus 4 ``ring_clk`` cycles of ``rst_n``
rising, a read returns a value at most 64 ``ring_clk`` cycles old. After a
ring reset the counters read 0 until the first snapshot, which arrives within
5 ``clk`` plus 4 ``ring_clk`` cycles of ``ring_rst_n`` rising. A ``STATUS``
bit is set when a snapshot shows its error count changed from the previous
snapshot, or from zero for the first snapshot after a core reset, and not
zero. The first snapshot after a ring reset sets no bit.

Resets
------

Each reset is asserted asynchronously at its pin and taken into its own clock
domain through a two-flop synchronizer, so that the logic and the ports of
the domain enter and leave reset on clock edges of their own clock. Each
domain leaves reset at the second edge of its own clock after its pin rises.
A ring frame whose ``ring_in_sof`` arrives at the first or second
``ring_clk`` edge after ``ring_rst_n`` rises is dropped, and one from the
third edge on is handled. A pin that changes within the setup and hold
window of an edge can be taken one edge later, and every count from that pin
moves with it.

At power-up each domain is undefined until its reset has been asserted for at
least four cycles of its own clock with that clock running: four ``clk``
cycles for ``rst_n`` and four ``ring_clk`` cycles for ``ring_rst_n``.

A core reset alone (``rst_n`` low):

* ``host_tready`` and ``tx_tvalid`` fall at the ``clk`` edge at which the core
  reset takes effect, at most two ``clk`` edges after ``rst_n`` falls, and stay
  low while it lasts. Beats taken before that edge belong to the vector that
  the reset drops.
* Every vector in flight is dropped, and so is the rest of a packet that was
  being sent. The queue sees the next packet start with ``tx_tuser`` high.
* The counters, the error counts and the vector sequence number return to 0.
* After the reset ends the core asks the ring side for the configuration and
  holds ``host_tready`` low until it has arrived, which takes under 64
  ``clk`` cycles. Ingress then accepts and discards beats until one with
  ``host_tuser[2]`` high.
* With two core resets close together, the answer can be an offer that the
  first reset asked for. It holds every write that landed two ``clk`` cycles
  or more before ``rst_n`` rose at the end of the second reset, and a later
  write reaches the core as any write does.
* The ring side keeps its registers. A ring access during a core reset is
  carried out as usual. Counter reads return the last snapshot until the core
  sends a new one.

A ring reset alone (``ring_rst_n`` low):

* The registers return to their reset values. These reach the core at its
  next vector boundary, like any other write.
* The node drops the frame in flight, and after the reset it neither performs
  nor forwards anything until a flit with ``ring_in_sof`` high. That flit and
  the rest of its frame are handled as usual. ``ring_out_valid`` is low until
  then.
* Vectors in the core go on undisturbed.

One domain held in reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset also passes through a two-flop synchronizer of the other domain's
clock, and the configuration and snapshot transfers stop while that
synchronizer shows the reset. The hold starts within two edges of the other
clock after the reset pin falls and ends at the third edge after it rises.

While ``ring_rst_n`` is asserted, the core takes no configuration offer,
whether ``ring_clk`` runs or not.

* A core that leaves its own reset in this time keeps ``host_tready`` and
  ``tx_tvalid`` low, takes no beat and goes on asking for the configuration.
* No core output is unknown in four-state simulation in this time, even when
  ``ring_clk`` has never run and the ring registers have never been reset.
* Once ``ring_rst_n`` is released, after at least four ``ring_clk`` cycles of
  reset with ``ring_clk`` running, the ring side offers its reset
  configuration. The core takes it, and ``host_tready`` can rise as after any
  core reset.

If ``ring_clk`` stops after a completed ring reset and the core is reset
afterwards, the core keeps ``host_tready`` low until ``ring_clk`` runs again
and the offer has arrived.

The ring side behaves the same way towards the core. While ``rst_n`` is
asserted it takes no status snapshot, whether ``clk`` runs or not.

* A ring side that leaves its own reset in this time keeps ``ring_out_valid``
  low until a flit with ``ring_in_sof`` high, as after any ring reset.
* Counter reads return the reset value zero, and no ``STATUS`` bit is set.
* No ring output is unknown in four-state simulation, even when ``clk`` has
  never run and the core registers have never been reset.

Idle
----

With no vector in the engine every unit's clock is stopped and
``host_tready`` is low. ``host_tvalid`` wakes ingress, and ``host_tready``
rises two cycles later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - elements of one vector on one address
     - put: highest index wins; add: sum modulo 2\ :sup:`64`
   * - read and write requests on one run bank in one cycle
     - merge write-back first, then leaf refill reads in round-robin order,
       then network writes; a refill read waits at most eight cycles, and a
       network write waits until neither of the others wants the bank, which
       can hold off the host but never the merge
   * - transmit read and pack write on one staging bank
     - transmit first; the pack write waits a cycle
   * - ring write while a vector is open
     - takes effect from the next vector
   * - ring write and a core reset
     - the first configuration that the core takes after the reset holds
       every write that landed before ``rst_n`` rose, or two ``clk`` cycles
       before it with two resets close together (see Resets); a later write
       takes effect as any write does
   * - two frames addressed to this node
     - performed in arrival order
   * - first beat of a vector while both slots are busy or the engine is
       disabled
     - taken only when it directly follows a beat with ``host_tlast`` or
       closes an open vector, and then held inside ingress until its vector
       can start, together with the beat after a first beat that closes a
       vector; while such a beat waits, any later beat waits with
       ``host_tready`` low
