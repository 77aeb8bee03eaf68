sortpack plan
=============

``sortpack`` is the scatter sort-and-pack engine of the PGAS vector NIC. It
sits between a host vector port and the transmit queues, and the NIC carries
two of them. It takes vectors of up to 256 elements, each a 48-bit global
address with 64-bit data, sorts them by address, merges elements that share
an address and sends one remote-write packet stream for each node and page.
What is seen at the ports and in the registers is specified in the
interface specification (sortpack interface), which this plan does not
repeat. The block is one flat layout on ASAP7 with about 62,000 standard
cells and 16 SRAM macros, a core clock of 1.1 GHz (909 ps) and a 200 MHz
configuration ring clock.

Design
------

Data flow west to east. Ingress takes one host beat (two elements) a cycle,
writes the data into the payload banks by element index and forms a 64-bit
sort record for each element. A compare-exchange network sorts groups of
eight records into runs and writes each run into one of eight run banks. The
merge tree then reads the run banks through per-leaf prefetch buffers and
merges up to ``MERGE_WAYS`` runs into one, pass by pass, ping-ponging between
two buffers of the run banks. The last pass feeds pack, which reads the
payload back by element index, drops or sums duplicates, builds packets in a
staging ring and sends them one word a cycle. A sequencer on the free clock
runs the passes and opens the unit clock gates, and the ring node carries the
configuration and status registers on the ring clock.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - work per cycle
   * - ingress
     - ``u_ingress``
     - one beat, two payload writes, two records
   * - compare-exchange network
     - ``u_network``
     - Batcher odd-even merge of eight records, 19 cells in 6 levels with a
       register after every level, and two run write paths
   * - bank crossbar
     - ``u_xbar``
     - one access a cycle for each of the eight run banks, read return to
       the leaves
   * - prefetch buffers
     - ``u_prefetch``
     - a credit-based refill request for each leaf, eight records a leaf
   * - merge tree
     - ``u_merge``
     - one record out of the root
   * - payload store
     - ``u_payload``
     - two element writes or one element read
   * - pack
     - ``u_pack``
     - one record in, duplicate drop or sum, up to two staging words out
   * - staging and transmit
     - ``u_tx``
     - one word to ``tx_*``
   * - sequencer
     - ``u_sequencer``
     - vector slots, pass schedule, clock-gate enables
   * - ring node and crossings
     - ``u_ring``, ``u_cfg``
     - ring frames, registers, configuration and status across the clocks

Vector slots
~~~~~~~~~~~~

The engine holds two vectors, each in one slot. A slot owns half of every
run bank (a ping and a pong buffer of 256 records) and two of the four
payload banks. Ingress opens a vector in a free slot, and the slot is free
again when pack has read its last payload word (``pk_slot_done``). With two
slots the next vector arrives and is sorted into runs while the current one
is merged, so ingress (128 cycles for 256 elements) and the network (about
200 cycles) hide under the merge of the vector before.

Passes
~~~~~~

A vector of n records leaves the network as R = ceil(n/8) runs. Each pass
merges groups of W = ``MERGE_WAYS`` runs into one, so the run length is 8 in
the first pass and grows by W a pass, and a vector needs
max(1, ceil(log_W R)) passes. Only the last pass feeds pack. Every other
pass writes its output back into the other buffer of the slot.

.. list-table:: Passes of a 256-element vector
   :header-rows: 1

   * - W
     - pass 1
     - pass 2
     - pass 3
     - about
   * - 8
     - 32 runs of 8 into 4 runs of 64
     - 4 runs into 1, to pack
     -
     - 540 cycles
   * - 4
     - 32 runs of 8 into 8 runs of 32
     - 8 runs into 2 runs of 128
     - 2 runs into 1, to pack
     - 800 cycles

A pass costs one cycle a record at the root, one cycle for each end marker
and a changeover of 10 cycles (see Merge node below). At W = 8 that is
2 x 256 records, 5 end markers and 2 changeovers, about 537 cycles. The
throughput goal of the sign-off limits is at most 567 cycles a vector (540 plus 5% for bank
conflicts under random addresses), and only two passes meet it. Four ways
take three passes and about 800 cycles. Six and seven ways would also need
two passes, and we take eight because the tree is then a full binary tree of
seven nodes and, with eight run banks, leaf i of the first pass reads only
bank i, so the first pass's refill reads never collide with each other. At W = 8 a vector of up to
64 elements takes a single pass.

Memories
~~~~~~~~

Every macro is a single-port fakeram7 macro behind the wrappers
``sram_128x64`` and ``sram_64x256``. Read data appear one cycle after the
address and are held until the next read. The kit ships only stubs, so the
testbenches use our own models of the macros.

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - contents
     - bank
     - row
   * - run banks RB0 to RB7
     - fakeram7_128x64
     - network run r, record k
     - r mod 8
     - 64 x slot + 32 x buffer + 8 x floor(r/8) + k
   * -
     -
     - merged run j, record g, at vector position P
     - (g + 2j) mod 8
     - 64 x slot + 32 x buffer + floor(P/8)
   * - payload banks PB0 to PB3
     - fakeram7_128x64
     - data of element i
     - 2 x slot + i[0]
     - i[7:1]
   * - staging banks SB0 to SB3
     - fakeram7_64x256
     - staging word w, 0 to 255
     - w mod 4
     - w div 4

Network runs sit whole in one bank, so in the first pass each leaf reads one
bank. A merged run is striped one bank a record, and run j starts on bank
2j, so the four leaves of a second pass start on different banks. Each
buffer takes 32 rows of every bank. A record is 64 bits (address 63:16,
element index 15:8, valid 7, zero 6:0), and its low byte is always
``8'h80``, so only the 56-bit key (bits 63:8) moves through the network, the
prefetch buffers and the tree. The byte is put back at the bank write port
and at ``mrg_record``.

Sizes and margins
-----------------

Outline
~~~~~~~

The floorplan script sums the synthesized netlist's cell and macro areas,
sizes the core for 54% starting utilization and makes the die a 3:2
rectangle, wide east-west, with a margin of 6.48 um on every side
(``CORE_MARGIN`` snapped to whole rows and sites) for the supply ring::

    A_core = (A_cells + A_macros) / 0.54
    A_macros = 12 x 16.72 x 21.60 + 4 x 33.25 x 46.80 = 10,558 um2

The cells are counted as synthesized, before the flops are swapped to scan
flops. The macro sizes are those of the kit's LEF views.

.. list-table:: Outline from the floorplan report of ``make floorplan`` at commit 3004271
   :header-rows: 1

   * - figure
     - planned
     - built
   * - standard cells
     - 7,140 um2
     - 9,653.2 um2
   * - macros
     - 10,558 um2
     - 10,558.2 um2
   * - core
     - about 225 x 146 um
     - 240.138 x 155.790 um, 37,411 um2
   * - die
     - about 238 x 159 um
     - 253.125 x 168.750 um, 42,715 um2
   * - starting utilization
     - 54%
     - 54.0%, 57.2% after the scan swap

This is the outline of the frozen RTL (commit 62b6110), on which the second
whole sign-off passed. The first whole sign-off ran on the layout of commit
9b86c43, before pack
grew by 178 flops with the context fix (commit 62b6110). Its die was
252.72 x 168.48 um and its core 239.76 x 155.52 um.

Cell count
~~~~~~~~~~

The plan estimated about 50,000 cells. ``make synth`` on the RTL of
commit 3004271 gives 62,411 cells and 16,330 flops, 4.1% of the cells SLVT,
and placement brings the count to 70,668 with taps, buffers and repair
(``make place`` at the same commit). The planned size is therefore about
62,000 cells and 16,300 flops after synthesis. No cell was added for size.

.. list-table:: Cells by unit, synthesis unit report at commit 3004271
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_prefetch``
     - 16,789
     - 4,628
     - 2,777.0
   * - ``u_network``
     - 14,474
     - 3,683
     - 2,183.3
   * - ``u_tx`` (4 staging macros)
     - 7,154
     - 1,974
     - 7,147.6
   * - ``u_pack``
     - 5,824
     - 1,744
     - 948.6
   * - ``u_xbar`` (8 run bank macros)
     - 5,544
     - 1,032
     - 3,574.6
   * - ``u_ingress``
     - 4,404
     - 1,907
     - 867.2
   * - ``u_merge``
     - 3,609
     - 895
     - 523.2
   * - cells outside every unit
     - 2,948
     - 0
     - 210.9
   * - ``u_cfg``, ``u_ring``, ``u_sequencer``, ``u_payload``, gates and
       synchronizers
     - 1,665
     - 467
     - 1,617.9
   * - total
     - 62,411
     - 16,330
     -

``MERGE_WAYS`` stays at 8. The locked throughput goal of 567 cycles a
vector needs two passes for 256 elements. Four ways would save about 9,000
of the 20,398 cells of prefetch and merge, but would take three passes,
about 800 cycles a vector.

Channels
~~~~~~~~

The bank channel lies between the two run bank columns and runs the full
core height. It is an exclusive placement region for the crossbar, the
prefetch buffers and the merge tree, and its width comes from their own
cells at the placement density of the flow::

    w_bank = max(40 um, A_bank_units / (H_core x 0.62))

The plan expected about 40 um. The synthesized units need 48.6 um
(``make floorplan`` at commit 3004271), and their cells fill 62.3% of the
region at the floorplan and 65.4% after placement with its buffers
(``make place``, same commit).

The staging channel between the two staging columns is 24.5 um wide, at
least 20 um. Each staging macro has 520 signal pins on its facing edge (256
write data, 256 read data, 6 address, write and chip enable), and the channel
holds the four one-word write buffers and the read multiplexer that serve
them. With 20 um, 218 of the 1,024 write-buffer registers were placed east
of the staging block and crossed back over the macros (run record "Global
route: via stacks, pin blocks and the bands"). The channel and the transmit
band form the exclusive region of ``u_tx``, filled to 35.4% at the
floorplan and 37.2% after placement.

A top-level gate whose cell neighbours all belong to one region's units
joins that region, and ports count for neither side (run record "First
placements: channel width, top-level gates and setup repair"). Neither
channel carries a placement blockage, which would push out the very logic
that serves the pins.

Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the period T = 909 ps, the setup uncertainty U = 27 ps, the scan flop's
clock-to-output t_cq = 103 to 125 ps and setup t_su of about 33 ps at SS, and
5% late derate on the data path::

    t_logic <= (T - U - t_su) / 1.05 - t_cq = 684 to 706 ps

so about 145 ps of flop overhead leaves about 690 ps for logic and wire
between registers. One compare-exchange level (a 56-bit compare and a select
fanned out to 128 multiplexer bits) takes 350 to 440 ps, and two levels take
about 880 ps, so the network registers every level. Its six cycles of
latency hide under the 128-cycle ingress of a vector.

Prefetch depth
~~~~~~~~~~~~~~

A pop frees a credit at the end of its cycle, the next request is loaded one
cycle later, and a refill takes L cycles from request to head. The round
trip from a pop to its replacement is therefore L + 2 cycles, and a leaf
that is popped every cycle needs that many credits. The buffer depth of
eight covers L up to 6 cycles, the specification's limit. The refill path
has L = 4 for every leaf and bank pair (``make check-refill``), so a pop is
replaced in the buffer 6 cycles later and two cycles are left for a wait at
the bank.

Staging ring
~~~~~~~~~~~~

A packet is a header and 1 to 15 body words, 2 to 16 words. The ring holds
256 words, 16 packets of the largest size, in four banks of 64 words. The
same size covers the worst vector for transmit. A vector whose 256 elements
fall on 256 pages gives 256 packets of two words, and its last pass produces
512 words in about 256 cycles while transmit sends 256 of them. The other
256 words, exactly one ring, wait and leave during the next vector's first
pass, which produces no words.

Transmit bound
~~~~~~~~~~~~~~

A vector sends one header and ceil(entries/3) body words for every packet,
one word a cycle. With the default ``max_entries`` of 45 a run of up to 45
entries is one packet, so such a run costs one header plus ceil(entries/3)
words. A scattered vector costs two words an element, 512 words for 256
elements. That is fewer than the merge's 540 cycles, so the merge sets the
rate of every 256-element vector, and the staging ring lets transmit overlap
it. Vectors of a few pages send far fewer words.

Idle-to-full power
~~~~~~~~~~~~~~~~~~

In idle every unit gate is closed. Only the free branch toggles, that is the
sequencer with its ``host_tvalid`` detector, the reset synchronizers, the
core side of the crossings, the clock trunk up to the gates, and the whole
ring domain at 200 MHz. Counted by flops this is under 2% of full load, but
idle also pays leakage on every cell. ``make check-power`` measured 7.6%
(idle 0.51 mW against 6.70 mW at full load, standard cells at TT) on a
placed netlist without a clock tree, with parasitics estimated from the
placement. The measurement on the routed netlist is open.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 909 ps
     - 10 ns tester clock
     - everything but the ring node and the ring side of ``u_cfg``
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns tester clock
     - ring node, registers, ring side of ``u_cfg``

In ``func`` both clocks run at their periods with ``scan_en`` and
``scan_mode`` at 0. In ``shift`` both clock ports carry the 100 MHz tester
clock with ``scan_en`` and ``scan_mode`` at 1. Both modes use 27 ps of setup
and 8 ps of hold uncertainty and 5% OCV.

Root clock gates
~~~~~~~~~~~~~~~~

Each unit sits behind its own gate at the root of the clock tree, and the
clock tree script moves the five gates next to the clock pin (6.7 to
10.7 um from it in ``make cts`` at commit 3004271), so every branch starts
from the same point. A gate is a ``clock_gate`` on the kit's ICG with
``scan_en`` on its test enable, and its enable is the sequencer's
``gate_en_*`` ORed with ``core_reset``. Every enable is an OR of registers.

.. list-table::
   :header-rows: 1

   * - gate
     - units
     - open while
   * - ``u_gate_ingress``
     - ``u_ingress``, ``u_network``
     - ``host_tvalid`` detector, ``ingress_busy`` or ``network_busy``
   * - ``u_gate_xbar``
     - ``u_xbar``
     - ``network_busy`` or a pass is active
   * - ``u_gate_payload``
     - ``u_payload``
     - detector, ``ingress_busy``, ``pack_busy``, ``pk_ctx_push`` or a last
       pass is active
   * - ``u_gate_merge``
     - ``u_prefetch``, ``u_merge``
     - a pass is active, from ``pass_start`` to the cycle after
       ``pass_done``
   * - ``u_gate_pack``
     - ``u_pack``, ``u_tx``
     - ``pack_busy``, ``pk_ctx_push`` or a last pass is active

The sequencer, the detector flop (which samples the ``host_tvalid`` pin),
the reset synchronizers and the core side of the crossings run on the free
branch. ``network_busy`` stays high through the ``runs_written`` pulse and
the merge gate stays open for the edge that clears ``pass_done``, so no
pulse is frozen by its own gate. Ingress drops ``host_tready`` one cycle
after ``host_tvalid`` falls with no vector open, so its gate closes with
``host_tready`` low, and after a wake-up ``host_tready`` rises at the first
gated edge, two cycles after ``host_tvalid``.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold on 1,932 input pins (12 x 73 and 4 x 264),
against about 45 ps of clock-to-output of the launching flops at FF. With
the SRAM clock balanced to its launching registers, every input would need
delay cells, about 5,800 of them (finding R9 in the sortpack design
review). The SRAM clock therefore arrives about 40 ps before the registers
that launch into the macros, and the cost falls on setup at the SRAM
inputs, which have the margin, while the read path gains the same time.

* The macros' clock pins are taken off before the tree is built, and a gate
  left with no load is taken off too.
* Each group of macros gets a copy of its unit's clock gate, with the same
  enable and test enable, or the unit gate itself where it clocks nothing
  else. The copy is clocked from the net of the root tree, above all unit
  gates, whose arrival brings the macros closest to 40 ps ahead.
* A BUFx12f stands beside each macro's clock pin, since a BUFx4 took 35 to
  56 ps into the 25 fF pin.

Clocking the macros from branches of their unit's own tree did not reach
the lead, because the crossbar's tree is shallower below its gate than the
branch itself (run record "Clock tree: SRAM clock branches").

.. list-table:: SRAM clock leads and hold repair
   :header-rows: 1

   * - figure
     - ``make cts``, commit fe166a0
     - ``make cts``, commit 3004271
   * - lead at FF after repair, run banks (ps)
     - 32.4 to 40.5
     - 37.2 to 45.2
   * - lead at FF after repair, payload banks (ps)
     - 43.3 to 45.3
     - 43.2 to 45.0
   * - lead at FF after repair, staging banks (ps)
     - 33.8 to 42.7
     - 31.0 to 39.7
   * - hold buffers from the repair after the tree
     - 639
     - 951

The first column is the run record "Clock tree: what the hold buffers
repair", and the second is the clock tree report of the build on which the
final route figures below were measured. In the recorded run 371 of the
hold-buffer chains sat at scan inputs, where consecutive flops of a chain
lay on different gated branches. Chains are now stitched branch by branch,
which took the routed layout from 2,064 hold buffers to 970 and those that
serve only scan inputs from 1,163 to 263 (run record "Scan chains stitched
by clock branch").

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
edges of each reset pass through a two-flop synchronizer of its own domain
(``reset_sync``), so the domain and its ports enter and leave reset on its
own clock edges. A port that was forced low directly by the pin could fall
inside the setup window of a neighbour's register that is not in reset. All
other flops have synchronous resets, because the kit's scan flop has no reset
pin, and none has an asynchronous one.

* ``host_tready``, the ``tx_*`` outputs and the ``ring_out_*`` outputs are
  their output registers ANDed with the inverted synchronized reset. They
  fall at the edge at which the synchronizer output rises, at most two edges
  after the pin falls, and the registers clear one edge later.
* Every clock gate is open while ``core_reset`` is high, so every gated flop
  sees its synchronous reset. ``rst_n`` must therefore be held for at least
  four ``clk`` cycles, and ``ring_rst_n`` likewise for four ``ring_clk``
  cycles.
* In ``shift`` the synchronizers are bypassed under ``scan_mode`` and each
  reset follows its pin.

Crossings
~~~~~~~~~

Every crossing is one bit through ``sync_2ff``, or data held stable while
such a bit crosses. The constraints bound each crossing path by one ``clk``
period, the shorter one, so that held data land before their capture opens.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - synchronizer
     - scheme
   * - ``cfg_request``
     - core, ring
     - ``u_request_sync``
     - level, from the end of a core reset until the configuration arrives
   * - ``offer_toggle``
     - ring, core
     - ``u_offer_sync``
     - toggle, with ``offer_enable``, ``offer_max_entries``, ``offer_tag``
       and ``offer_answer`` held until acknowledged
   * - ``offer_seen``
     - core, ring
     - ``u_offer_ack_sync``
     - acknowledge, equal to the last toggle taken
   * - ``snap_toggle``
     - core, ring
     - ``u_snap_sync``
     - toggle, with the five counters (``hold_*``) held until acknowledged
   * - ``snap_seen``
     - ring, core
     - ``u_snap_ack_sync``
     - acknowledge, equal to the last toggle taken
   * - ``rst_n``, ``ring_rst_n``
     - pin, domain
     - ``u_core_reset``, ``u_ring_reset``
     - both edges through two flops

DFT
~~~

Every flop but the synchronizers is a scan flop, in eight chains. Chains 0
to 6 hold the core domain, cut into seven chains of equal length within one
flop, and chain 7 holds the ring domain, so no chain crosses clocks. Flops
are swapped to scan flops right after the floorplan exists, so that the
bands and channels are sized with their area, and the chains are stitched by
location after the first global placement. The core flops are grouped by
the clock gate that drives their branch, the largest branch first, and each
branch is ordered by location in up-and-down columns before the list is cut
into the seven chains. A branch is then one run of its chain, so a chain
changes branch at most a few times, and the stitch writes that count into
the chain file, which the floorplan check holds it to. Successive flops then
share a branch's insertion delay, so shift needs few hold buffers.
``scan_en`` selects the scan inputs and opens every clock gate, and
``scan_mode`` bypasses the reset synchronizers.

The chain report of ``make place`` at commit 3004271 gives chains 0 to 6
2,300 or 2,301 flops each and chain 7 214 flops, 16,316 in all, with the 14
synchronizer flops left out. The kit's scan flop has only a QN output, so
every flop of a chain inverts, and the report lists the inversion count at
each position.

Floorplan
---------

The die is the 3:2 rectangle, wide east-west, and the data flow west to east
across it. Figures are from the floorplan report of ``make floorplan`` at
commit 3004271.

* West band, 32.2 um: host pins at mid-height, ingress at the edge, then the
  network and its run writer. The west band and the pack band share the
  width that the macros, the channels and the transmit band leave, in
  proportion to their cells, each at least 10 um.
* Bank ring: RB0 to RB3 in a west column, RB4 to RB7 in an east column, both
  centred vertically with RB0 and RB4 at the top. The 48.6 um bank channel
  between them runs the full core height and is an exclusive placement
  region for ``u_xbar``, ``u_prefetch`` and ``u_merge``, so every read and
  write path of the run banks stays in it.
* Payload column: PB0 to PB3 against the east run column, top to bottom,
  with pins facing pack. It stands 0.236 um from the run column, at least
  ``PAYLOAD_COLUMN_GAP``, because at 0.02 um the two columns' M4 supply pins
  broke the spacing rule at each other's edge. Ingress writes reach it over a
  registered bus on M5 to M7 that crosses the bank ring.
* Pack band, 10 um, between the payload column and the staging block.
* Staging block: SB0 and SB1 in a west column, SB2 and SB3 in an east column,
  facing each other across the 24.5 um staging channel. The east column is
  mirrored top to bottom, so that each dense block of 256 read or write data
  pins faces the other column's sparse address and control pins. Unmirrored,
  both columns' dense blocks escaped on the same channel tracks. The
  staging channel and the 8 um transmit band at the east edge form one
  exclusive region for ``u_tx``, and the transmit registers sit at the edge
  beside the ``tx_*`` pins.
* North band: clock, reset and ring pins at mid-width, the root clock gates
  beside the clock pin, the sequencer, and the ring node beside the ring
  pins. The band has no region of its own, and placement brings the
  sequencer and ring node there through their connections.

.. list-table:: Macros, lower left corners in um
   :header-rows: 1

   * - column, west to east
     - macros, bottom to top
     - x
     - y, bottom to top
     - orientation
     - pins face
   * - west run column
     - RB3, RB2, RB1, RB0
     - 38.880
     - 36.720, 60.480, 84.240, 108.000
     - MY
     - east, into the bank channel
   * - east run column
     - RB7, RB6, RB5, RB4
     - 104.004
     - 36.720, 60.480, 84.240, 108.000
     - R0
     - west, into the bank channel
   * - payload column
     - PB3, PB2, PB1, PB0
     - 120.960
     - 36.720, 60.480, 84.240, 108.000
     - MY
     - east, toward pack
   * - west staging column
     - SB1, SB0
     - 147.636
     - 34.560, 84.240
     - MY
     - east, into the staging channel
   * - east staging column
     - SB3, SB2
     - 205.416
     - 35.640, 85.320
     - MX
     - west, into the staging channel

Macros keep R0, MY, MX or R180, because their pins are on M4 at one edge and
must leave horizontally. Macros in a column are stacked at least 1.08 um
apart. Each macro is moved by whole sites and rows until its signal pins lie
on M4 tracks and under M5 tracks (run record "Floorplan: macro pins on the
routing tracks"), and the report counts no signal pin off them. The pins
are reached from M5, and M5 to M7 route over the macros. The rows stop
1.08 um short of a macro's sides and 0.54 um short of its top and bottom.
The side strip leaves the pin escapes on M4 and their vias free of cells,
and the rows between stacked macros keep the buffers beside the macros'
clock pins (run record "Global route: via stacks, pin blocks and the
bands").

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - order
   * - west
     - host port
     - M4
     - south to north: ``host_tdata[0]`` to ``[255]``, ``host_tuser[0]`` to
       ``[2]``, ``host_tlast``, ``host_tvalid``, ``host_tready``, centred on
       the core at a whole number of M4 tracks, over at most 70% of its
       height
   * - east
     - transmit port
     - M4
     - south to north: ``tx_tdata[0]`` to ``[255]``, ``tx_tuser[0]``,
       ``tx_tlast``, ``tx_tvalid``, ``tx_tready``, centred likewise
   * - north
     - clocks, resets, ring
     - M5
     - west to east: ``rst_n``, ``clk`` at mid-width, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_sof``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_sof``, ``ring_out_valid``, ``ring_out_data``
   * - south
     - scan
     - M5
     - one ``scan_in``, ``scan_out`` pair for each eighth of the width,
       ``scan_en`` and ``scan_mode`` at mid-width

The floorplan script writes every pin with its coordinates to the floorplan
stage's pin report. The stream pins stand on consecutive M4 tracks,
0.384 um apart, and the north pins 0.96 um apart. The integration notes
(sortpack integration notes) list the first and last pin of each stream
port.

Power grid
~~~~~~~~~~

The supply uses M1, M2, M8 and M9.

* M1 and M2 rails follow the rows.
* A core ring on M8 and M9 in the die margin.
* M9 straps, 1.6 um wide, 27 for each net, cross every rail and every
  macro's supply pins, with a same-net pitch of 8 um over the macro columns
  and the two channels and 16 um over the logic bands. They carry the
  block's supply pins and feed the rails and macros through via stacks, two
  cuts a level (``PDN_STACK_CUTS``).
* M8 straps join the M9 straps of their net at every crossing, so that the
  two layers form a mesh. Over the rows they are 0.144 um wide, midway
  between two rails, with a same-net pitch of eight rows (2.16 um). Over the
  macros they are 0.192 um wide, midway between two of the macro's M4 supply
  pins, with a same-net pitch of 3.072 um.

M8 runs parallel to the rails, and a strap over a rail blocks the stack that
the rail needs under each M9 strap, which is why three earlier grids with M8
straps failed (run record "Power grid: M8 straps over the rows"). Between
two rails, 0.27 um apart, a 0.144 um strap keeps the M8 spacing from the
stacks' landings on both, so every crossing keeps its stack. The M8 straps
take no current from the rails directly. They share it between M9 straps,
which matters wherever the block is fed at points: with a feed every 50 um
the mesh halved the drop. Sign-off feeds the block over all of its M9 pins,
where M8 changes little (run record "Power grid: M8 and M9 mesh"). The
macro grids take no halo, because the rows already stop short of the macros,
and a halo cost the stacks of the M9 straps that reach into that strip.

Stacks as wide as their strap, 14 cuts a level, barred M3, M5 and M7 under
the whole strap at every rail, about 45% of the vertical tracks over the
channels. Two cuts a level carry a rail's few microamperes and gave the
global router 32% more M3 capacity (run record "Global route: via stacks,
pin blocks and the bands"). The grid now cuts about 5% of the vertical
tracks in each channel. Static IR drop is computed with 2.5 mW for each
macro and must stay within 3% on each rail.

Routing
~~~~~~~

Signals are routed on M2 to M7, and M1 holds only the cells' own pins and
rails. With M1 open to signals, a trial block ended detailed routing with
55,129 violations, almost all shorts on M1 (run record "Routing layers: M2
to M7 for signals"). Clock trunks use M4 to M7, matching the M5 wire values
that the clock tree is built with. M8 and M9 carry only the supply.

Global routing keeps back 25% of the tracks on M2 to M5 and 10% on M6 and
M7 for detailed routing. The global route step stops the flow when an edge
is short of real tracks, when more than 20 tracks are over the kept-back
capacity (``GRT_OVERFLOW_LIMIT``), or when slack is beyond -45 ps of setup
or -10 ps of hold (run record "Global route: overflow against the kept-back
capacity"). The detailed router reads both corners' timing views and the
flow constraints, without which it put three quarters of the wire on M2 and
M3 (run record "Detailed route: timing views in the router").

Merge datapath
--------------

Refill path
~~~~~~~~~~~

A leaf issues its requests in position order and holds a request in its
request register until the bank grants it. Cycle 0 below is the first cycle
in which the request register holds a request, granted in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what happens
   * - 0
     - leaf, crossbar
     - ``leaf_req_valid``, bank arbitration, ``leaf_req_grant``, address and
       enable set up to the macro
   * - 1
     - bank
     - macro read
   * - 2
     - bank to leaf
     - bank-side return register drives the channel, each leaf picks the
       bank that carries its tag
   * - 3
     - leaf
     - leaf-side return register (``leaf_ret_valid``, ``leaf_ret_key``),
       written into the buffer at the end of the cycle
   * - 4
     - leaf
     - record at the head, if the buffer was empty

Every return passes exactly one bank-side and one leaf-side register,
whatever the distance, so every leaf and bank pair takes 4 cycles and
returns arrive in request order. The second pass's striped runs depend on
that order, since a duplicate pair split over a far and a near bank must not
swap. Each leaf has a head register and seven more entries, and eight
credits. A credit is taken when a request is loaded and given back when the
merge node pops that record. A leaf requests the next group's records as
soon as the current group is requested.

Merge node
~~~~~~~~~~

The tree is a binary tree of ``merge_node`` over the leaves. A node has a
two-entry output buffer with a registered fill state. It fires when both
inputs show a head (a record or an end marker) and its buffer is not full,
compares the two 56-bit keys with the end marker above every key, pushes the
smaller and pops that input. Two end markers push one end marker and pop
both. The compare reads registered heads only, and no ready signal crosses
more than one level, so a node passes one record a cycle while its parent
keeps popping. A leaf shows an end marker once its run's records are popped.

At the root a non-last pass writes every record back (the write-back never
waits), starting output run j on bank 2j. The last pass waits for
``mrg_ready`` and sends its end marker as ``mrg_end``. A pass is done at the
first end marker that leaves the root after n records. From ``pass_done`` to
the next pass's first record at the root takes 10 cycles: one to
``pass_start``, one to set up the leaves, four of refill and three through
the tree.

Arbitration
~~~~~~~~~~~

Each run bank serves one access a cycle. The merge write-back goes first,
then leaf reads in round-robin order (leaves above the last one served come
first), then the two network write paths, path 0 first. The write-back
reaches a given bank once in eight cycles, so a refill read waits at most
for the other seven leaves and the write-back. Network writes have no bound
of their own and can hold off the host but never the merge, since ingress
has four times the bandwidth that the merge needs. The network hands each
sorted run to one of two write paths in turn, and ``grp_ready`` admits at
most three groups between the network input and the end of their writes.

Edge units
----------

Ingress
~~~~~~~

Ingress registers the host pins every cycle and does its work one cycle
later on the beat at the head of a two-entry buffer. At E0 the beat is taken
together with the configuration of that cycle. At E1 it is decoded, the
payload write registers are loaded, two records join the group being
assembled, and ``vec_open`` or ``vec_close`` pulses. At E2 the payload banks
are written and a completed group may leave on ``grp_*``. ``host_tready`` is
a register that leaves room in the buffer for the beat it can still bring, so
a stall costs at most one bubble. A full group waits as pending until the
next beat shows whether the vector went on, because a truncation can end a
vector on a group boundary. Ingress tracks a vector as idle, open, full (256
elements without ``host_tlast``) or discarding up to ``host_tlast``.

Pack
~~~~

Pack is a fixed-latency pipeline from the merge root to an entry buffer of
four, followed by the packet builder. At E0 a record is taken. Stage 1 reads
the payload bank, compares the address with the previous record's, and
takes the whole vector context (slot, operation, ``max_entries``, tag and
sequence number) from the front of the two-entry context queue. The context
then travels with the entry through every stage, and the builder keeps that
of its open packet, so a queue entry is freed as soon as E0 takes the
vector's end token. Stage 2 holds the duplicate flag while the data come out
of the bank, and at E3 the accumulator takes the entry, summing a duplicate
(add) or replacing its data (put, the highest index comes last).
``mrg_ready`` is a register that counts the items between the root and the
builder and allows four, so the entry buffer never overflows at one record a
cycle. It also stays low while the context queue is empty.

The builder can lag several short vectors behind E0 under transmit
back-pressure, which is why the context travels with the entries (commit
62b6110, finding I3 in the sortpack design review). An assertion checks that
a push never meets a full queue.

The builder takes one entry a cycle and fills body words three entries at a
time. It closes a packet on a new node and page or at ``max_entries``,
writing the partial body word and the header in the same cycle when needed.
It reserves each packet's first word for the header, writes the header last
and only then releases the packet. Before writing a word it checks that
transmit has read the word one ring turn earlier,
``(position + 1 - stage_read_pointer) mod 512 < 256``.

Staging and transmit
~~~~~~~~~~~~~~~~~~~~

Each staging bank has a one-word write buffer, and a buffer writes its bank
in any cycle in which transmit does not read that bank. Transmit reads have
priority, and a held write waits in its buffer without stopping pack.
Consecutive words sit in different banks, so a one-entry packet writes its
header and body in one cycle. Transmit reads up to the first word not yet
written, tracked by a 32-word window of written flags. A read is loaded into
the read register, the bank reads at the next edge, and the word returns in
the cycle after. A word read while no body words are left is a
header, whose entry count gives the body words that follow. Words go to the
output register, or to a two-entry skid buffer while it is held.
``tx_tready`` is the output register's load enable.

Configuration and status handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side loads an offer from ``CTRL`` and ``TAG`` when the previous one
is acknowledged and an offer is due (after a register write, after a ring
reset, or while the core's request is high), and records in ``offer_answer``
whether the request was seen. The core takes every offer and raises
``cfg_valid`` with the first one that answers its request, which holds
``host_tready`` low after a core reset until the configuration has arrived.
The core side sends a counter snapshot whenever the previous one is
acknowledged, and after a core reset it waits 64 cycles first, so that the
ring side has finished with any snapshot whose toggle the reset withdrew.

Unit boundaries
---------------

The hierarchy of ``sortpack`` and the clock branch of each unit:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock branch
   * - ``u_core_reset``, ``u_ring_reset``
     - ``reset_sync``
     - ``clk``, ``ring_clk``
   * - ``u_gate_ingress`` and the other four gates
     - ``clock_gate``
     - ``clk``
   * - ``u_ingress``
     - ``ingress``
     - ingress branch
   * - ``u_network``
     - ``sort_network``
     - ingress branch
   * - ``u_xbar`` (run banks ``u_run_bank_0`` to ``_7`` inside)
     - ``bank_xbar``
     - crossbar branch
   * - ``u_prefetch``
     - ``prefetch``
     - merge branch
   * - ``u_merge`` (``merge_node`` inside)
     - ``merge_tree``
     - merge branch
   * - ``u_payload`` (payload banks ``u_payload_bank_0`` to ``_3`` inside)
     - ``payload_store``
     - payload branch
   * - ``u_pack``
     - ``pack``
     - pack branch
   * - ``u_tx`` (staging banks ``u_stage_bank_0`` to ``_3`` inside)
     - ``tx_stage``
     - pack branch
   * - ``u_sequencer``
     - ``sequencer``
     - ``clk``, free running
   * - ``u_ring``
     - ``ring_node``
     - ``ring_clk``
   * - ``u_cfg``
     - ``cfg_sync``
     - ``ring_clk`` and ``clk``

Every register has a synchronous active-high reset, ``core_reset`` or
``ring_reset``, from the reset synchronizers. Ports below are named from the
side of the module that drives them.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``;
       read data one cycle after the address, held until the next read
   * - ``sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``sync_2ff``
     - ``clk``, ``d``, ``q``; two flops, no reset
   * - ``reset_sync``
     - ``clk``, ``reset_n_in``, ``bypass``, ``reset``; ``reset`` is
       ``~reset_n_in`` through two flops, or directly when ``bypass``

Ingress to network
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``grp_valid``
     - 1
     - a group of eight records, for one cycle
   * - ``grp_records``
     - 8 x 64
     - packed ``[7:0][63:0]``; records past the count are all ones
   * - ``grp_count``
     - 4
     - valid records, 1 to 8
   * - ``grp_run``
     - 5
     - run number in the vector
   * - ``grp_slot``
     - 1
     - vector slot
   * - ``grp_last``
     - 1
     - last group of the vector
   * - ``grp_ready``
     - 1
     - from the network, a register: a group may be sent this cycle

Ingress and sequencer
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``slot_free``
     - 2
     - from the sequencer: slots that can take a new vector
   * - ``vec_open``
     - 1
     - from ingress: first beat accepted, for one cycle
   * - ``vec_open_slot``
     - 1
     - the slot taken
   * - ``vec_close``
     - 1
     - from ingress: last element of the vector written, for one cycle
   * - ``vec_close_slot``, ``vec_close_count[8:0]``, ``vec_close_op``
     -
     - slot, elements (1 to 256) and operation
   * - ``vec_close_max_entries[5:0]``, ``vec_close_tag[7:0]``
     -
     - configuration latched when the vector opened
   * - ``runs_written``, ``runs_written_slot``
     - 1, 1
     - from the network: every run of the slot's vector is in the run banks

The sequencer assigns the vector sequence number in the order of
``vec_open``, and takes an opened slot off ``slot_free`` one cycle after
``vec_open``, so ingress masks that slot itself until then.

Pass control
~~~~~~~~~~~~

The sequencer holds these registers stable from ``pass_start`` until
``pass_done``, and the units read them in place.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pass_start``
     - 1
     - from the sequencer, one cycle: a pass starts
   * - ``pass_slot``
     - 1
     - slot of the vector
   * - ``pass_src_buffer``
     - 1
     - buffer read by the pass; a non-last pass writes the other one
   * - ``pass_first``
     - 1
     - the pass reads network runs
   * - ``pass_last``
     - 1
     - the pass feeds pack
   * - ``pass_count``
     - 9
     - records in the vector, n
   * - ``pass_run_length``
     - 10
     - input run length
   * - ``pass_done``
     - 1
     - from ``merge_tree``, one cycle: the pass is complete

Prefetch and crossbar
~~~~~~~~~~~~~~~~~~~~~

``prefetch`` and ``bank_xbar`` run on one clock edge (the crossbar and merge
branches). Leaf signals are packed arrays of W = ``MERGE_WAYS`` entries.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``leaf_req_valid``
     - W
     - from ``prefetch``, a register: the leaf requests a record
   * - ``leaf_req_bank``, ``leaf_req_row``
     - W x 3, W x 7
     - bank and row of the request
   * - ``leaf_req_grant``
     - W
     - from ``bank_xbar``, combinational from registers: the request is taken
       this cycle, and the leaf may load its next one
   * - ``leaf_ret_valid``
     - W
     - from ``bank_xbar``, a register: the record requested three cycles
       earlier arrives
   * - ``leaf_ret_key``
     - W x 56
     - its key, record bits 63:8
   * - ``leaf_head_valid``, ``leaf_head_end``
     - W, W
     - from ``prefetch``: the leaf shows a record or an end marker, and
       which
   * - ``leaf_head_key``
     - W x 56
     - key of the head record
   * - ``leaf_pop``
     - W
     - from ``merge_tree``: the head is taken this cycle
   * - ``wb_valid``, ``wb_bank[2:0]``, ``wb_row[6:0]``, ``wb_key[55:0]``
     -
     - from ``merge_tree``, registers: a write-back, taken in the same cycle
   * - ``net_wr_valid[1:0]``, ``net_wr_bank``, ``net_wr_row``, ``net_wr_key``
     - 2 x (1, 3, 7, 56)
     - from ``sort_network``, registers: a network write, held until granted
   * - ``net_wr_grant[1:0]``
     - 2
     - from ``bank_xbar``: the write is taken this cycle

Merge to pack
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mrg_valid``
     - 1
     - a record or an end token
   * - ``mrg_record``
     - 64
     - record, ascending key order
   * - ``mrg_end``
     - 1
     - end of the vector; this cycle carries no record
   * - ``mrg_ready``
     - 1
     - from pack, a register: a record is taken when valid and ready
   * - ``pk_ctx_push``
     - 1
     - from the sequencer, when a vector's last pass starts
   * - ``pk_ctx_slot``, ``pk_ctx_op``, ``pk_ctx_max_entries[5:0]``, ``pk_ctx_tag[7:0]``, ``pk_ctx_seq[7:0]``
     -
     - that vector's context; pack queues up to two
   * - ``pk_slot_done``, ``pk_slot_done_slot``
     - 1, 1
     - from pack: the vector's last payload word is read, the slot is free

Payload
~~~~~~~

Ingress writes ``pl_wr_en[1:0]`` (even and odd element), ``pl_wr_slot``,
``pl_wr_row[6:0]`` and ``pl_wr_data[1:0][63:0]``. Pack reads with
``pl_rd_en``, ``pl_rd_slot`` and ``pl_rd_index[7:0]`` and gets
``pl_rd_data[63:0]`` one cycle later. Bank ``{slot, index[0]}`` holds row
``index[7:1]``. Ingress and pack never use the same slot at once.

Pack to staging
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``stage_body_valid``, ``stage_body_position``, ``stage_body_data``
     - 1, 8, 256
     - from pack: a body word for ring position ``position``
   * - ``stage_head_valid``, ``stage_head_position``, ``stage_head_data``
     - 1, 8, 72
     - from pack: a header, bits 71:0 of the header word
   * - ``stage_body_taken``, ``stage_head_taken``
     - 1, 1
     - from ``tx_stage``: the word has moved into its bank's write buffer
   * - ``stage_read_pointer``
     - 9
     - from ``tx_stage``: next word to read, with one turn bit
   * - ``stage_busy``
     - 1
     - from ``tx_stage``: words are waiting or in flight

Clock gates and status
~~~~~~~~~~~~~~~~~~~~~~

The sequencer drives ``gate_en_ingress``, ``gate_en_xbar``,
``gate_en_payload``, ``gate_en_merge`` and ``gate_en_pack`` from
``ingress_busy``, ``network_busy`` and ``pack_busy`` (each a register of its
unit, high while the unit holds work), its own pass state and the detector
on ``host_tvalid``. The top opens every gate while ``core_reset`` is high.
``cfg_sync`` gives the core ``cfg_valid`` (a configuration has arrived since
the core reset), ``cfg_enable``, ``cfg_max_entries[5:0]`` and
``cfg_tag[7:0]``, and takes the counters ``stat_vectors``, ``stat_packets``,
``stat_elements`` (32 bits each, from ``tx_stage`` and ``ingress``) and the
error counts ``stat_overlong`` and ``stat_truncated`` (8 bits, from
``ingress``).

Verification
------------

The interface specification and the Python reference model define the
expected behaviour. The self-checking top-level testbench is written from
the specification alone, apart from the RTL. Its scoreboard predicts every
transmit word from the beats taken, and it checks on every run that the
outputs change only at clock edges, that ``host_tready`` and ``tx_tvalid``
fall by the second edge after ``rst_n`` falls, that ``host_tready`` and
``tx_tvalid`` are never unknown, that ``tx_tvalid`` never falls before its
word is taken outside a reset, that idle ``tx_*`` data are zero, and that
``scan_out`` is zero in functional operation. Sign-off runs the twelve runs
below by these names.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - 16 vectors of 256 put and add elements on eight node-and-page pairs,
       ``tx_tready`` high, prints ``FIGURE vector_cycles``, activity for power
   * - ``test=scattered,seed=2``
     - 8 vectors of 256 elements on different pages, prints
       ``FIGURE scattered_cycles``
   * - ``test=sizes,seed=3``
     - vector sizes 1, 7, 8, 9, 63, 64, 65, 255 and 256 (one and two
       passes), host gaps, random sizes, runs at the packet and body-word
       limits, the sequence number wrapping after 256 vectors
   * - ``test=duplicates,seed=4``
     - one address for all elements, duplicate pairs on run and bank
       boundaries in both orders, so that pairs split across banks in the
       second pass (R2), operations alternating between short vectors
   * - ``test=backpressure,seed=5``
     - random and long stalls of ``tx_tready``, host gaps, a vector of
       one-entry packets held in pack while short vectors follow it (I3)
   * - ``test=core_reset_ring_held,seed=6``
     - power-up with the ring reset held and ``ring_clk`` stopped, the core
       closed until the ring reset ends, ``ring_clk`` stopped again during a
       core reset; then core reset with a packet held half sent on ``tx`` and a vector
       mid-way on the host, ring read during the reset, resets at random
       points, a first beat waiting from the first cycle after the reset
       (R4, R5, C1)
   * - ``test=ring_reset_core_held,seed=7``
     - power-up with the core reset held and ``clk`` stopped, zero counters
       and no ``STATUS`` bit until the core runs; then ring reset after the second flit of a frame, unstarted flits after
       it, a frame in the first ring cycle after the reset, vectors running
       on (R6)
   * - ``test=config,seed=8``
     - ``max_entries`` of 0, 1, 3, 7, 44, 45, 46 and 63, a write while a
       vector is open, the configuration kept across a core reset alone and
       a write during a core reset (R7)
   * - ``test=errors,seed=9``
     - stray beats, overlong vectors at each edge, missing ``host_tlast``,
       ``STATUS`` set and cleared, unused registers (R8); then a truncated
       and an overlong vector 0, 20 and 40 cycles after a core reset, each
       setting its ``STATUS`` bit
   * - ``test=wake,seed=10``
     - ``host_tready`` two cycles after ``host_tvalid`` on an idle engine,
       ``CTRL.enable`` low holding the first beat, and a first beat taken
       right behind a last beat held until the engine is enabled (I2); then
       123 cases of a first beat presented 1 to 25 cycles after a last beat,
       the end of an overlong discard or a truncating first beat, with the
       engine disabled or both slots busy, ``host_tready`` low from the
       second cycle on
   * - ``test=directed``
     - the reference model's cases in tests/cases, word by word, and the
       counters against the model
   * - ``test=random,seed=12``
     - random sizes, address patterns, back-pressure and configuration, with
       ring traffic for other nodes

The same twelve runs are repeated in CI from a random start, as silicon
powers up: every register and memory word of the design is drawn from seed 1
while the testbench starts as usual (``make bench-random``). The assertions
in pack and the transmit stage count only from the first edge after the
first core reset, since the state they read is undefined before it.

The crossbar unit testbench (``bank_xbar_tb``, run by ``make check-refill``
in the simulator and in Verilator) puts ``bank_xbar`` and ``prefetch`` on
one clock. It measures the refill latency of every leaf and bank pair
without contention, fails on a pair above 6 cycles or on unequal pairs, and
prints ``FIGURE refill_latency_max``. It then refills every leaf at once
with write-back and network write traffic and checks each leaf's heads in
order, one access a bank a cycle with the stated priority, and a refill wait
of at most 8 cycles (``FIGURE refill_wait_max``). Network writes have no
bound of their own.

Our own checks cover what sign-off does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - passes when
   * - floorplan and scan
     - ``make check-floorplan``
     - aspect 1.5, 54% utilization, 16 macros in legal orientations on the
       grid, both channels as regions with their units only and no blockage,
       pin sides, eight chains on one clock each, synchronizers off the
       chains, the ``scan_en`` tree, routing and supply layers
   * - SLVT share
     - ``make check-slvt``
     - at most 32% of the standard cells, on the netlist and the placed DEF
   * - scan shift
     - ``make scan-sim``
     - every chain shifts its pattern through, with the inversions of the
       chain report
   * - four-state reset
     - ``make check-reset-x``
     - no control output unknown after either reset
   * - bad inputs
     - ``make check-faults``
     - every check above fails on its bad input in tests/faults
   * - refill latency and wait
     - ``make check-refill``
     - ``FIGURE refill_latency_max`` at most 6 and ``refill_wait_max`` at
       most 8, in both simulators
   * - idle-to-full power
     - ``make check-power``
     - idle standard-cell power at most 18% of full load at TT, with the
       activity of ``test=workload``, on the routed netlist with its
       parasitics when it exists and on the placed netlist otherwise
   * - random start
     - ``make bench-random``
     - all twelve testbench runs pass with the design's registers and
       memories drawn from seed 1

``make ci`` runs the sign-off function checks, the testbench from a random
start, the flow through placement, the equivalence of the placed netlist, the early sign-off on the placed
design and our own checks. ``make signoff`` builds the GDS and the views,
runs the whole sign-off (``signoff run signoff/sortpack.toml``, with the
targets in the locked limits file) and then our own checks.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - figure
     - run
   * - cycles a vector, workload
     - 567
     - 538.8
     - ``test=workload`` in the third whole sign-off (layout of a194106)
   * - cycles a vector, scattered
     -
     - 538
     - ``test=scattered,seed=2``, same run
   * - refill latency, farthest bank
     - 6 cycles
     - 4 cycles on every leaf and bank pair, and 4 on the whole design
     - ``make check-refill`` at commit a194106
   * - refill wait under contention
     - 8 cycles
     - 6 cycles
     - ``make check-refill``
   * - setup at SS, ``func``
     - 0 ps
     - +35.3 ps
     - third whole sign-off
   * - hold at FF, both modes
     - 0 ps
     - +6.6 ps
     - third whole sign-off
   * - static IR drop
     - 3% per rail
     - 2.30% VDD, 2.11% VSS
     - third whole sign-off
   * - SLVT share
     - 32%
     - 4.2% synthesized, 6.2% placed
     - ``make check-slvt`` at commit a194106
   * - idle-to-full power
     - 18%
     - 2.62% on the routed netlist with its parasitics
     - ``make check-power`` at commit a194106
   * - starting utilization
     - 54%
     - 54.0%
     - ``make floorplan`` at commit a194106

Nothing is open. Thin margins and the limits of the sign-off are listed in
the README under "Known limits".
