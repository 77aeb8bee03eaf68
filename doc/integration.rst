sortpack integration notes
==========================

``sortpack`` is a flat hard block on ASAP7, a 3:2 rectangle of 253.125 x
168.750 um wide east-west, with its host port on the west edge, its transmit
port on the east edge, clocks, resets and the configuration ring on the
north edge and the scan pins on the south edge. The NIC carries two of them,
one for each host port. Port behaviour, formats, registers and reset rules
are given in the interface specification (sortpack interface). These notes
cover what the chip integrator needs beyond it.

Release 1.2
-----------

Release 1.2 is the ECO revision ``engine`` of the release 1.1 layout. It
adds the engine number, and the hand-off views in ``views/`` are its own.
For the chip this changes:

* Header bit 29 carries ``CTRL.engine`` of the configuration that the
  vector was taken with. The far end returns completions by it, so the two
  engines of the NIC must be written different values.
* ``CTRL`` bit 16 is ``engine``, read and write, 0 after a ring reset. A
  write while a vector is open takes effect from the next vector, as for
  ``TAG``.
* ``ID`` reads ``0x53500002``, so software can tell the revisions apart.
* Scan chains 0 and 1 hold 2,304 flops each, chains 2 to 6 hold 2,303 and
  chain 7 holds 217, so chains 2 to 7 invert from ``scan_in`` to
  ``scan_out`` and chains 0 and 1 do not.
* The timing, power and IR figures of the block changed by the few cells of
  the ECO. Release 1.2's are in the run record "Engine number ECO on the
  release 1.1 layout" and in the README. The figures below are those of
  release 1.1 where the table does not say otherwise.

Software that sets the engine number should keep three things in mind.
The core takes a ring write within the bound that the interface
specification gives under Registers, and a vector whose first beat is
accepted before that carries the old value. A first beat that waits in
ingress while ``CTRL.enable`` is 0 keeps the configuration of the cycle it
was accepted in, so the vector after a disable may carry the old engine
even when the write that enables the engine also sets the new number. A
ring reset sets ``CTRL.engine`` to 0 and ``CTRL.enable`` to 1, so the host
port of the engine numbered 1 should be held after a ring reset until
``CTRL`` is written again.

Ports, pins, pin order, outline, placement, clock tree and the M8 and M9
supply straps are those of release 1.1, which sign-off's frozen check
confirms on the release 1.2 layout.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the release 1.2 function laid out anew for ``clk`` at
833 ps at SS (``make GRADE=1200``, signed off by
``signoff/sortpack_1200.toml``), so that the NIC can take either part in the
same place. Its hand-off views are in ``views_1200/``. For the chip:

* ``clk`` runs at up to 1.2 GHz (833 ps at SS with 5% OCV and 27 ps of setup
  uncertainty). ``ring_clk``, the port budgets of both ports and the ring,
  and the scan timing are those of release 1.2: the neighbours' delays are
  absolute, so the host port still has 365 ps and the transmit port 455 ps,
  now of an 833 ps cycle.
* The LEF footprint, signal pins, pin layers and pin order are those of
  release 1.2, and so are the M8 and M9 supply straps (27 for each rail on
  M9): sign-off's frozen check compares the grade's final DEF with the
  base layout, which the ECO revision keeps, and the grade's LEF
  (``views_1200/sortpack.lef``) is byte for byte the release 1.2 LEF
  (``views/sortpack.lef``).
* Function, registers, ``ID`` (``0x53500002``) and reset rules are those of
  release 1.2. The scan chains hold the same 16,340 flops with lengths of
  their own: 2,304 on chains 3 and 5, 2,303 on chains 0 to 2, 4 and 6, and
  217 on chain 7, so chains 3 and 5 do not invert.
* Power rises with the clock. Each macro is taken at 2.75 mW for IR drop,
  its 2.5 mW at 1.1 GHz scaled with the access rate.

.. list-table:: Figures of the 1.2 GHz grade, layout of 4a5eec6
   :header-rows: 1

   * - figure
     - value
     - from
   * - setup at SS, hold at FF
     - +20.1 ps, +16.1 ps
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - ``clk`` insertion delay at SS, at FF
     - 201.4 to 392.2 ps, 108.3 to 236.7 ps
     - final report, layout of 4a5eec6
   * - ``ring_clk`` insertion delay at SS
     - 82.7 to 100.0 ps
     - final report, layout of 4a5eec6
   * - static IR drop from the M9 straps, 2.75 mW a macro
     - 1.84% VDD, 1.88% VSS (limit 3%)
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - power at TT, ``test=workload`` at 833 ps
     - 122.4 mW
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - standard-cell power at TT in the full-load and idle windows at 833 ps
     - 37.90 mW and 0.997 mW, macros left out (47.8 mW and 2.1 mW in the same
       windows)
     - ``make GRADE=1200 check-power`` on the routed netlist, layout of
       4a5eec6
   * - idle over full-load standard-cell power at TT
     - 2.63% (limit 18%)
     - ``make GRADE=1200 check-power``, layout of 4a5eec6

Block figures
-------------

Every figure below names the run that made it. All of them come from the
base layout of 4a5eec6, built from the RTL of 02255fd, which its whole
sign-off with ``--record`` from a clean checkout of 4a5eec6 signed off (run
record "First-beat and ring-snapshot mends: three layouts built again").

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - die
     - 253.125 x 168.750 um
     - floorplan report, layout of 4a5eec6
   * - core
     - 240.138 x 155.790 um, lower left corner at (6.48, 6.48) um
     - floorplan report, layout of 4a5eec6
   * - setup at SS, hold at FF
     - +33.2 ps, +11.6 ps
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - setup at SS, hold at FF, with the layout's own extraction
     - +31.5 ps, +11.6 ps
     - final report, layout of 4a5eec6
   * - ``clk`` insertion delay at SS
     - 201.7 to 329.9 ps
     - final report, layout of 4a5eec6
   * - ``clk`` insertion delay at FF
     - 108.3 to 199.6 ps
     - final report, layout of 4a5eec6
   * - ``ring_clk`` insertion delay at SS, at FF
     - 81.5 to 99.2 ps, 44.7 to 54.8 ps
     - final report, layout of 4a5eec6
   * - mean ``clk`` and ``ring_clk`` arrival at the registers, at SS
     - 286.4 ps, 88.9 ps
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - static IR drop from the M9 straps
     - 2.45% VDD, 1.87% VSS (limit 3%)
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - power at TT, ``test=workload``
     - 112.8 mW, 81.7 mW of it in the macros
     - whole sign-off (``--record``) from a clean checkout of 4a5eec6
   * - power at TT in the full-load and idle windows, and the supply
       current at 0.7 V
     - 78.5 mW (112 mA) and 2.96 mW (4.2 mA), of which the macros 44.0 mW
       and 2.1 mW
     - ``make check-power`` on the routed netlist, layout of 4a5eec6
   * - idle over full-load standard-cell power at TT
     - 2.60% (limit 18%)
     - ``make check-power`` on the routed netlist, layout of 4a5eec6

An insertion delay is the range of clock arrival over the sinks at the
rising edge, with the late derate on the latest and the early derate on the
earliest. The earliest ``clk`` sinks are SRAM clock pins, which are clocked
39.9 to 61.1 ps ahead of the registers that launch into them at SS (tree
step report, base layout of 4a5eec6). Sign-off takes
the macros' power only from their Liberty views and its configuration, and
the activity from a simulation without cell delays, so the power and the
IR drop are estimates. The layout's own extraction reads setup about 2 ps
worse than the sign-off's (+31.5 against +33.2 ps), and the hand-off SPEF is
that extraction (see Views).

Views
-----

``make views`` builds the hand-off views from the final routed database, one
session for each mode and then one for each corner, and ``make gds`` merges
the layout. ``make signoff`` runs both. ``make views-commit`` copies the LEF,
the three timing models and the two SDC files into ``views/``, with the pin
order of the stream ports and a README that names the layout's commit. The
sign-off configuration lists the committed files as rebuilt views, so a
sign-off run fails when they differ from the ones that its layout gives
(Liberty within 1%). The netlist, the SPEF and the GDS stay build products.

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
       straps (``views/sortpack.lef``)
     - ``make views``
   * - Liberty
     - timing model of the block at SS (0.63 V, 100 C), TT and FF, one file
       for each (``views/sortpack_slow.lib``, ``_typical.lib``,
       ``_fast.lib``), timed on sign-off's extraction and written from the
       ``func`` constraints without their driving cells, since a driving
       cell on the clock port would enter every arc of the model, with the
       port arcs then set to the flat timing (see Port timing)
     - ``make views``
   * - netlist
     - the final netlist with scan flops and stitched chains, without
       fillers, taps and decaps
     - ``make views``
   * - SPEF
     - parasitics of the routed block, from the layout's own extraction
     - ``make views``
   * - SDC
     - ``func`` and ``shift`` (``views/sortpack_func.sdc``,
       ``_shift.sdc``), each standing alone with every value resolved on the
       final database and the reasons of the exceptions kept as comments
     - ``make views``
   * - pin order
     - port, edge, layer and centre of every host and transmit pin, in order
       along its edge (``views/pin_order.csv``)
     - ``make pin-order``

The constraints of the project source the sign-off command's helper and set
the port budgets against the mean clock arrival at the registers. The
hand-off files instead name one register for each clock as
``-reference_pin``, so that a timer needs nothing but the netlist, the
parasitics and Liberty. ``make views`` extracts the final DEF as sign-off
does and times each mode and corner in a session of its own. Sign-off picks
the register nearest the mean in each corner's session, and the hand-off
files name the one whose larger distance from the mean at SS and FF is the
smallest (at most 0.03 ps on the ECO revision's layout of 4a5eec6). They
state their units (ps, fF), which are those of the kit's Liberty, and set
every clock propagated.

``make check-views`` reads the views back. Each SDC file is read in a clean
timer session with the hand-off netlist and the kit's and macros' Liberty
alone, at SS and FF, once with the sign-off's extraction of the same layout
and once with the hand-off SPEF. With the kit's clock-gate view the timer
passes no clock through a gate whose test enable is held at 1, which leaves
the registers behind the eight clock gates unclocked in ``shift`` (29,755
endpoints on the layout of 3004271, the last time it was counted). The ``shift`` sessions therefore read copies of the kit's
sequential views without that arc's condition, so that those registers are
timed as they are in sign-off. The LEF
and the models are read in the layout tool, the LEF's pins are compared with
the final DEF, and each model is timed with the ``func`` budgets on its
ports and compared with the flat sign-off (see Port timing). ``make
check-views-fault`` shows the SDC readback, the model check and the pin check
failing on a renamed port, a budget that the block can't meet, a model with
one hold arc 5 ps kinder than the block and a moved pin. On the base layout
of 4a5eec6 against its whole sign-off (``--record``) from a clean checkout
of 4a5eec6 (run record "First-beat and ring-snapshot mends: three layouts
built again"), it gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off's extraction
     - hold, sign-off's extraction
     - setup, hold with the hand-off SPEF
     - sign-off's setup, hold
   * - ``func``, SS
     - +32.96 ps
     - +36.64 ps
     - +32.57 ps, +37.41 ps
     - +33.19 ps, +36.76 ps
   * - ``func``, FF
     - +211.86 ps
     - +11.59 ps
     - +211.48 ps, +11.92 ps
     - +211.29 ps, +11.59 ps
   * - ``shift``, SS
     - +6627.26 ps
     - +36.64 ps
     - +6615.08 ps, +37.41 ps
     - +6627.21 ps, +36.76 ps
   * - ``shift``, FF
     - +6810.11 ps
     - +11.59 ps
     - +6804.86 ps, +11.92 ps
     - +6810.04 ps, +11.59 ps

Every object pattern matched (102 in ``func``, 98 in ``shift``) and
check_setup was clean in all eight sessions. With the sign-off's extraction
every readback lies within 0.6 ps of sign-off, inside the check's 1 ps. The
hand-off SPEF reads setup 0.6 ps lower than sign-off at SS and 0.2 ps higher
at FF in ``func``, 12.1 ps and 5.2 ps lower in ``shift``, and hold up to
0.65 ps higher, so a chip-level run on the hand-off views differs from the
block's sign-off by that much. The LEF's 580 signal pins agree with the
final DEF in name, layer, edge and centre, and its supply pins are VDD and
VSS. The layout tool reads the LEF as a block of 253.125 x 168.750 um with
582 pins, and the three models beside it.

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
crossings in the channel between the blocks. The full order of both ports,
with port, edge, layer and centre of every pin, is in ``views/pin_order.csv``,
which ``scripts/pin_order.py`` (``make pin-order``) writes from the final DEF.
The rows below summarize it for the layout of 4a5eec6. Coordinates
are pin centres in um from the die's lower left corner.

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
``scan_en`` and ``scan_mode`` stand at x = 125.628 and 127.548 um. The north
and south rows are read from the final DEF of the same layout.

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

The timing models are written by the layout tool from the ``func``
constraints and then get their port arcs set to the block's flat timing, both
in ``make views``. For every port, edge and check a model reads the lower of
two figures: the flat slack as sign-off measures it on its own extraction,
and the slack of the block's own derated paths with the budget counted from
the mean clock arrival. Sign-off counts each budget from a reference
register's late arrival for setup and its early arrival for hold, so the first
figure is the lower one at the inputs and the second at the outputs. The
models are therefore no kinder than flat timing at any port, and ``make
check-views`` fails where a model reads more than 1 ps more setup or hold
slack than the flat sign-off of any port group at SS, TT or FF.

The worst slack left inside the block with these budgets is given below, as
the models show it and as the flat sign-off measured it. The models are
timed by ``make check-views`` with the budgets counted from the sign-off's
mean clock arrival (286.4 ps for ``clk`` and 88.9 ps for ``ring_clk`` at SS,
171.6 ps and 49.0 ps at FF). The figures come from ``make views`` and ``make
check-views-models`` on the base layout of 4a5eec6 against its whole
sign-off (``--record``) from a clean checkout of 4a5eec6. The 32 reserved
host inputs have no arc, and ``scan_en`` and ``scan_mode`` none in
``func``.

.. list-table:: Worst slack, model / flat (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - host inputs
     - 175.5 / 175.5
     - 58.5 / 58.5
     - 352.1 / 352.1
     - 14.1 / 14.1
   * - ``host_tready``
     - 162.1 / 187.8
     - 213.6 / 239.2
     - 327.4 / 341.9
     - 118.0 / 132.4
   * - transmit outputs
     - 107.6 / 133.2
     - 69.4 / 95.1
     - 233.6 / 248.0
     - 30.3 / 44.7
   * - ``tx_tready``
     - 33.2 / 33.2
     - 65.9 / 65.9
     - 211.3 / 211.3
     - 33.7 / 33.7
   * - ``ring_in_*``
     - 1786.5 / 1786.5
     - 36.8 / 36.8
     - 2145.7 / 2145.7
     - 11.6 / 11.6
   * - ``ring_out_*``
     - 1986.1 / 1993.8
     - 120.4 / 128.1
     - 2232.8 / 2236.8
     - 51.3 / 55.2
   * - ``scan_in``
     - 285.5 / 285.5
     - 61.8 / 61.8
     - 458.2 / 458.2
     - 16.3 / 16.3
   * - ``scan_out``
     - 241.4 / 267.1
     - 112.1 / 137.8
     - 437.9 / 452.4
     - 50.5 / 65.0

At the inputs the models equal the flat sign-off. At the outputs they read
less by the reference register's offset from the mean, 25.7 ps for ``clk``
and 7.7 ps for ``ring_clk`` at SS and 14.5 ps and 3.9 ps at FF. The TT
model is built and checked the same way and meets every budget as well. The
chip can take the models' figures as they are.

Exceptions
----------

Sign-off counts 20 exceptions, 10 in each mode, and so does a count of the
constraint files: the two case analyses of each mode, and in each mode a
bound and a cut hold check for each reset and for each direction between
``clk`` and ``ring_clk``. The derates, the port budgets and the zero input
delays that give the resets their clocks are constraints, not exceptions.
The hand-off SDC files keep the same 20 with the comments that give their
reasons. A bound is a ``set_max_delay -ignore_clock_latency``, counted from
the clock source. The crossing schemes are those of the crossings check,
listed in the sign-off configuration, which found 156 crossings on the base
layout of 4a5eec6 and 157 on its ECO revision, each under its listed scheme,
in ``func`` (the check does not search ``shift``).

.. list-table::
   :header-rows: 1
   :widths: 8 26 22 22 22

   * - mode
     - command
     - covers
     - reason
     - backed by
   * - ``func``
     - ``set_case_analysis 0 [get_ports scan_en]``
     - every scan flop's select and every clock gate's test enable
     - functional operation, scan shift off
     - the placed equivalence check and sign-off's RTL check, both with
       ``scan_en`` and ``scan_mode`` at 0; the ``[[inserted]]`` entry holds
       both at 0; the chip ties both low outside test (see below)
   * - ``func``
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - the reset bypass muxes
     - test mode off, so the synchronizers drive the resets
     - as above
   * - ``func``
     - ``set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909``
     - ``rst_n`` to its synchronizer, to the port gating of ``host_tready``
       and ``tx_tvalid``, to the bypass muxes and to the second synchronizer
       on ``ring_clk`` that holds the ring side of the transfers
     - asynchronous assertion, which must land within one ``clk`` period
     - crossing scheme ``reset`` from ``rst_n`` to
       ``u_core_reset.u_sync.stage`` and ``u_cfg.u_core_reset_sync.stage``;
       ``make check-reset-x``; the
       testbench's reset cases
   * - ``func``
     - ``set_false_path -hold -from [get_ports rst_n]``
     - hold checks of the same paths
     - asynchronous input, so no hold relation exists; the bound still
       holds the path
     - crossing scheme ``reset`` for ``rst_n``
   * - ``func``
     - ``set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 5000``
     - ``ring_rst_n`` to its synchronizer, the bypass muxes and the second
       synchronizer on ``clk`` that holds the core side of the transfers
     - asynchronous assertion, within one ``ring_clk`` period
     - crossing scheme ``reset`` from ``ring_rst_n`` to
       ``u_ring_reset.u_sync.stage`` and ``u_cfg.u_ring_reset_sync.stage``;
       ``make check-reset-x``; the
       testbench's ring reset cases
   * - ``func``
     - ``set_false_path -hold -from [get_ports ring_rst_n]``
     - hold checks of the same paths
     - asynchronous input; the bound still holds the path
     - crossing scheme ``reset`` for ``ring_rst_n``
   * - ``func``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909``
     - ``u_cfg.cfg_request``, ``offer_seen`` and ``snap_toggle`` into their
       synchronizers, and the status snapshot (``u_cfg.hold_*``) into its
       ring-side capture
     - asynchronous clocks; every crossing is a synchronized toggle or data
       that it qualifies, bounded by one ``clk`` period so that the bits
       land before the capture opens
     - crossing schemes ``synchroniser`` (the toggles) and ``qualified``
       (the snapshot, 130 crossings); the testbench's snapshot reads
   * - ``func``
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]``
     - hold checks of the same paths
     - asynchronous clocks; the bound still holds the path
     - as above
   * - ``func``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909``
     - ``u_cfg.offer_toggle`` and ``snap_seen`` into their synchronizers,
       and the configuration offer (``u_cfg.offer_*``) into its core-side
       capture
     - as the other direction
     - crossing schemes ``synchroniser`` and ``qualified`` (the offer, 17
       crossings); the testbench's configuration writes
   * - ``func``
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
     - hold checks of the same paths
     - asynchronous clocks; the bound still holds the path
     - as above
   * - ``shift``
     - ``set_case_analysis 1 [get_ports scan_en]``
     - every scan flop's select and every clock gate's test enable
     - scan shift: every flop takes its scan input and every gate is open
     - ``make scan-sim``, which shifts through all eight chains of the
       routed netlist with ``scan_en`` and ``scan_mode`` at 1
   * - ``shift``
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - the reset bypass muxes
     - test mode: the reset ports drive the resets directly
     - ``make scan-sim``, as above
   * - ``shift``
     - ``set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000``
     - ``rst_n`` through the bypass to every core flop
     - asynchronous input, within one tester period
     - the tester holds ``rst_n`` high through a shift, as ``make
       scan-sim`` does
   * - ``shift``
     - ``set_false_path -hold -from [get_ports rst_n]``
     - hold checks of the same paths
     - asynchronous input; the bound still holds the path
     - as above
   * - ``shift``
     - ``set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000``
     - ``ring_rst_n`` through the bypass to every ring flop
     - asynchronous input, within one tester period
     - the tester holds ``ring_rst_n`` high through a shift, as ``make
       scan-sim`` does
   * - ``shift``
     - ``set_false_path -hold -from [get_ports ring_rst_n]``
     - hold checks of the same paths
     - asynchronous input; the bound still holds the path
     - as above
   * - ``shift``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000``
     - the functional crossings of the ``func`` rows
     - both clock ports carry the tester clock, and in shift every flop
       takes its scan input, so the functional crossings capture nothing;
       they keep a bound of one period
     - no chain crosses between the domains: ``make check-floorplan``
       traces chains 0 to 6 to ``clk`` and chain 7 to ``ring_clk`` in the
       placed design, and ``make scan-sim`` predicts every ``scan_out`` bit
       from the chain report
   * - ``shift``
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]``
     - hold checks of the same paths
     - functional crossing, unused in shift; the bound still holds the path
     - as above
   * - ``shift``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000``
     - the functional crossings of the ``func`` rows, the other way
     - as the other direction
     - as above
   * - ``shift``
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
     - hold checks of the same paths
     - functional crossing, unused in shift; the bound still holds the path
     - as above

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
     - release 1.2: 2,303 flops, 2,304 on chains 0 and 1. Release 1.1:
       2,301 flops, 2,300 on chains 0 and 3
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - release 1.2: 217 flops. Release 1.1: 215 flops

``scan_en`` high shifts every chain and opens every clock gate.
``scan_mode`` high bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` drive the resets directly. ``host_tready``, ``tx_tvalid`` and
``ring_out_valid`` then fall as soon as the pin falls, and the flops reset at
the next edge of their clock. ``scan_en`` and ``scan_mode`` are 0 in
functional operation. The chains invert, because the kit's scan flop has only a QN
output, and the chain report gives the number of inversions on each chain,
which the tester's patterns must follow. Every flop inverts, so a chain of
odd length inverts from ``scan_in`` to ``scan_out``: chains 2 to 7 in
release 1.2, and chains 1, 2 and 4 to 7 in release 1.1. The tree step reorders each chain by clock leaf but keeps its
length, branches and first and last flop, so the chain report of the tree
step (``scan_chains_cts.txt``) gives the order of the routed netlist.
Lengths are from the chain reports of the layouts of 4a5eec6, 16,320 scan
flops in all in the base layout and 16,340 after the ECO step. The ECO step
inserts each new flop next to a flop of its own clock leaf and moves flops
between the ends of neighbouring chains of one branch to keep the chains
equal. In ``shift`` the tester drives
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
be budgeted at chip level. The drop, the power and the supply current at
full load and in idle are under Block figures.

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
