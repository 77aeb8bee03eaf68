sortpack integration notes
==========================

``sortpack`` is a flat hard block on ASAP7, a 3:2 rectangle of 253.125 x
168.750 um wide east-west, with its host port on the west edge, its transmit
port on the east edge, clocks, resets and the configuration ring on the
north edge and the scan pins on the south edge. The NIC carries two of them,
one for each host port. Port behaviour, formats, registers and reset rules
are given in the interface specification (sortpack interface). These notes
cover what the chip integrator needs beyond it.

Block figures
-------------

Figures below come from the layout of commit 3004271 (``make floorplan``
through ``make final``) unless another run is named.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - die
     - 253.125 x 168.750 um
     - floorplan report
   * - core
     - 240.138 x 155.790 um, lower left corner at (6.48, 6.48) um
     - floorplan report
   * - setup at SS, hold at FF
     - +21.2 ps, +8.1 ps
     - final report, the layout's own extraction
   * - ``clk`` insertion delay at SS
     - 211.9 to 341.6 ps
     - final report
   * - ``clk`` insertion delay at FF
     - 118.4 to 207.6 ps
     - final report
   * - ``ring_clk`` insertion delay at SS, at FF
     - 81.9 to 100.2 ps, 45.3 to 55.8 ps
     - final report
   * - static IR drop from the M9 straps
     - 2.21% VDD, 2.19% VSS (limit 3%)
     - first whole sign-off, commit 9b86c43
   * - power at TT, ``test=workload``
     - 112.2 mW, 81.7 mW of it in the macros
     - first whole sign-off, commit 9b86c43
   * - supply current at full load and in idle
     - open
     - the routed power run, in progress

An insertion delay is the range of clock arrival over the sinks at the
rising edge, with the late derate on the latest and the early derate on the
earliest. The earliest ``clk`` sinks are SRAM clock pins, which are clocked
about 40 ps ahead of the registers that launch into them. Sign-off takes
the macros' power only from their Liberty views and its configuration, and
the activity from a simulation without cell delays, so the power and the
IR drop are estimates.

Views
-----

``make views`` builds the hand-off views from the final routed database, one
session for each corner, and ``make gds`` merges the layout. ``make
signoff`` runs both. No views run of the current layout is recorded yet, so
their contents have not been checked.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - target
   * - GDS
     - the merged layout of the block with the kit's cells; the SRAM macros
       stay black boxes, since the kit has no layout for them
     - ``make gds``
   * - LEF
     - abstract with the pins, the routing obstructions and the supply
       straps
     - ``make views``
   * - Liberty
     - timing model of the block at SS (0.63 V, 100 C), TT and FF, one file
       for each
     - ``make views``
   * - netlist
     - the final netlist with scan flops and stitched chains, without
       fillers, taps and decaps
     - ``make views``
   * - SPEF
     - parasitics of the routed block
     - ``make views``
   * - SDC
     - ``func`` with the flow constraints inlined and their driving cells
       left out, since a driving cell on the clock port would enter every
       arc of the timing model; the ``shift`` constraints are not a view
     - ``make views``

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``host_tdata``, ``host_tuser``, ``host_tlast``, ``host_tvalid``,
       ``host_tready``
     - M4
   * - east
     - ``tx_tdata``, ``tx_tuser``, ``tx_tlast``, ``tx_tvalid``,
       ``tx_tready``
     - M4
   * - north
     - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``
     - M5
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - M5

Both stream ports run in bit order from south to north, data first, then
``tuser``, ``tlast``, ``tvalid`` and ``tready``, centred on the core height.
A neighbour that keeps the same bit order along its facing edge avoids
crossings in the channel between the blocks. The table is taken from the
pin report that the floorplan script writes (edge, port, layer, x, y), for
commit 3004271. Coordinates are pin centres in um from the die's lower left
corner.

.. list-table:: Pin rows
   :header-rows: 1

   * - pins
     - edge, layer
     - first pin
     - last pin
     - pitch
   * - ``host_tdata[0]`` to ``host_tready``, 262 pins
     - west, M4, x = 0.042
     - ``host_tdata[0]``, y = 34.284
     - ``host_tready``, y = 134.508
     - 0.384 um
   * - ``tx_tdata[0]`` to ``tx_tready``, 260 pins
     - east, M4, x = 253.083
     - ``tx_tdata[0]``, y = 34.668
     - ``tx_tready``, y = 134.124
     - 0.384 um
   * - ``rst_n`` to ``ring_out_data[15]``, 40 pins
     - north, M5, y = 168.708
     - ``rst_n``, x = 125.628
     - ``ring_out_data[15]``, x = 163.068
     - 0.96 um

On the south edge, at y = 0.042 on M5, ``scan_in[i]`` stands near
x = 21.5 + 30 i um with ``scan_out[i]`` 0.96 um east of it, and
``scan_en`` and ``scan_mode`` stand at x = 125.628 and 127.548 um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - requirement
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 100 MHz tester clock
     - 27 ps setup and 8 ps hold uncertainty are budgeted inside
   * - ``ring_clk``
     - 200 MHz (5 ns), asynchronous to ``clk``
     - 100 MHz tester clock
     - the ring clock of the NIC
   * - ``rst_n``
     - core reset, active low
     - drives the core reset directly
     - asserted for at least four ``clk`` cycles
   * - ``ring_rst_n``
     - ring reset, active low
     - drives the ring reset directly
     - asserted for at least four ``ring_clk`` cycles

Both resets may be asserted and released asynchronously, since each passes a
two-flop synchronizer of its own domain inside the block, so the chip's
reset nets need no timing to the block's clocks. Both clocks must run while
a reset is asserted, because every flop is reset synchronously. The clock
insertion delays are given under Block figures.

Port timing
-----------

The block meets these budgets at its pins, measured against the mean
arrival of the clock at its own registers, with every port driven by
BUFx2_ASAP7_75t_R and loaded with 4 fF. Every input and output is registered
next to its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget left to the neighbour
   * - ``host_tdata``, ``host_tvalid``, ``host_tlast``, ``host_tuser`` in
     - ``clk``
     - arrival at most 365 ps after the clock edge
   * - ``host_tready`` out
     - ``clk``
     - 365 ps from the pin to the neighbour's register
   * - ``tx_tdata``, ``tx_tvalid``, ``tx_tlast``, ``tx_tuser`` out
     - ``clk``
     - 455 ps from the pin to the queue's register
   * - ``tx_tready`` in
     - ``clk``
     - arrival at most 455 ps after the clock edge
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 2.5 ns each way

Hold is checked at FF with a minimum external delay of zero. The transmit
budget is the larger one because the queues are across the NIC, while the
host port's neighbour is adjacent.

Configuration ring
------------------

Both engines of the NIC sit on the one ring. A frame is
addressed by its hop count, which each node decrements before forwarding, so
an engine's address is its position on the chain and no strap pin is needed.
Each node forwards every flit one ``ring_clk`` cycle after it arrives and has
no back-pressure. A ring reset of one engine drops the frame in flight, and
that engine forwards nothing until the next flit with ``ring_in_sof``, so the
nodes after it see a clean frame start.

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - pins
     - length
   * - 0 to 6
     - ``clk``
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - 2,300 flops, 2,301 on chains 3 and 6
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 214 flops

``scan_en`` high shifts every chain and opens every clock gate.
``scan_mode`` high bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` drive the resets directly. Both are 0 in functional
operation. The chains invert, because the kit's scan flop has only a QN
output, and the chain report gives the number of inversions on each chain,
which the tester's patterns must follow. Every flop inverts, so chains 3 and
6, of odd length, invert from ``scan_in`` to ``scan_out`` and the other six
do not. Lengths are from the chain report of ``make place`` at commit
3004271, 16,316 scan flops in all. In ``shift`` the tester drives
``scan_in`` and strobes ``scan_out`` within 3 ns of its 10 ns period. After
stitching, ``scan_out`` follows the last flop of its chain in functional
operation too, so no functional logic may use it.

Power
-----

The block's supply pins are its M9 straps, 27 for VDD and 27 for VSS, 1.6 um
wide, at a same-net pitch of 8 um over the macros and channels and 16 um
elsewhere. The chip grid must connect to every strap. The block routes
signals on M2 to M7, keeps M1 inside its cells and uses M8 and M9 for its
own supply ring and straps, so chip-level routes go around it. Its static IR
drop is held within 3% on each rail, measured from its M9 straps with 2.5 mW
for each macro, so the chip grid's drop to the straps adds to it and has to
be budgeted at chip level. The drop and the power measured so far are under
Block figures, and the supply current at full load and in idle is open until
the routed power run ends.

What the block expects from its neighbours
------------------------------------------

* The host port's neighbour sits against the west edge and drives the host
  inputs from registers, within 365 ps. It sets ``host_tuser[2]`` on the first
  beat of every vector, so that the block can find the next vector after a
  reset or an error.
* The transmit queue takes ``tx_*`` within 455 ps, and restarts a packet when
  it sees a header (``tx_tuser`` high) before the previous packet's
  ``tx_tlast``, which happens only after a core reset.
* ``clk`` and ``ring_clk`` run while their resets are asserted, and each
  reset is held for at least four cycles of its clock.
* The ring's previous and next nodes honour the 2.5 ns budget, and the ring
  never stalls.
* ``scan_en`` and ``scan_mode`` are tied low outside test.
