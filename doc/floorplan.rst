sortpack floorplan note
=======================

The die is 253.125 x 168.750 um (42,715 um2), a 3:2 rectangle wide east-west,
with a 240.138 x 155.790 um core inside a 6.48 um supply ring margin. The
floorplan script sizes it from the synthesized netlist for 54% starting
utilization (54.0% for the frozen RTL, 57.2% once the flops are scan flops).
Data flow west to east. Floorplan figures are from ``make floorplan`` on
the base layout of 4a5eec6, and the other figures name their run.

Bank placement
--------------

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - lower-left x (um)
     - y of each bank (um)
     - orientation
     - pins face
   * - run banks RB0 to RB3
     - fakeram7_128x64
     - 38.880
     - 108.00, 84.24, 60.48, 36.72
     - MY
     - east, into the bank channel
   * - run banks RB4 to RB7
     - fakeram7_128x64
     - 104.004
     - 108.00, 84.24, 60.48, 36.72
     - R0
     - west, into the bank channel
   * - payload banks PB0 to PB3
     - fakeram7_128x64
     - 120.960
     - 108.00, 84.24, 60.48, 36.72
     - MY
     - east, towards pack
   * - staging banks SB0, SB1
     - fakeram7_64x256
     - 147.636
     - 84.24, 34.56
     - MY
     - east, into the staging channel
   * - staging banks SB2, SB3
     - fakeram7_64x256
     - 205.416
     - 85.32, 35.64
     - MX
     - west, into the staging channel

The two run-bank columns face each other across the bank channel, 48.4 um
wide and the full core height. It is a placement region for exactly the
crossbar, the prefetch buffers and the merge tree, and no blockage covers it;
after placement its cells fill 64.5% of it. The east staging column is
mirrored top to bottom so that the dense read and write pin blocks of the two
columns do not face each other across the 24.5 um staging channel, which is
a placement region for staging and transmit together with the 8 um transmit
band at the east edge. Host pins are on the west edge at mid-height, transmit
pins on the east edge, the ring, clocks and resets on the north edge with the
clock at mid-width, and the scan ports on the south edge.

Farthest-bank latency
---------------------

Every bank-to-leaf return passes through the same two registers, one beside
the bank and one beside the leaf, so all 64 leaf and bank pairs have the
same latency, that of the farthest bank. The crossbar unit testbench
measured 4 cycles from a leaf's request to the record at the head of its
prefetch buffer on every pair, against the limit of 6, and at most 6 cycles
of waiting for a bank under full contention. On the whole design the
top-level bench's workload gives ``FIGURE refill_max_cycles 4`` over the 500
requests that met no other request at their bank and went straight into an
empty head. Both come from ``make check-refill`` at commit 5bada63. The wire
across the channel is closed by timing at 909 ps, and the worst crossbar
return path has 148 ps of setup slack at SS on the base layout of 4a5eec6
(``make report-paths`` on its whole sign-off).

Idle-to-full power
------------------

``make check-power`` simulates the routed netlist with its extracted
parasitics at TT, once on a steady window of the bench's workload and once on
an idle window in which the ring runs with another engine's frames and no
vector arrives. On the base layout of 4a5eec6, standard-cell power is
0.897 mW idle against 34.5 mW at full load, 2.60% against the limit of 18%.
Macro power is left out of both.

The 1.2 GHz grade
-----------------

The grade (``make GRADE=1200``, settings ``grade/1200/settings.mk``) is the
release 1.2 function synthesized with ``clk`` at 833 ps and laid out anew,
in this floorplan. What changed from the base layout, and why:

* Outline and pins. The floorplan takes the base layout's 577 rows
  (``FLOORPLAN_ROWS``) instead of sizing the core from the netlist, so the
  die, core, pins and pin order are those of release 1.2. The grade's netlist
  (63,211 cells against 62,338 for release 1.2, the ECO revision of
  4a5eec6) fills it to about 54.2% at the start.
* Macros. From the grade's netlist the columns came out 0.864 um apart from
  the base's (a wider bank channel), which moved the M8 straps over the west
  run column. The grade gives the base's run columns (``RUN_COLUMNS_X``), so
  every macro, both placement regions and the M8 and M9 straps stand where
  they stand in release 1.2; the bank channel is 48.4 um wide again.
* Clock tree. The core reset synchronizer, whose output gates the
  transmit outputs, took its clock from a tap of its branch about 25 ps
  earlier in runs 10 to 21 (``CLOCK_EARLY_REGISTERS``). It is a port
  register, so sign-off holds it within 41.65 ps of the mean arrival; once
  the buffer moves below had put the mean about 17 ps later, it stood 47.7 ps
  early (run 21), and its branch has no tap in between, so it keeps its own
  leaf again. No gate is crossed, so the gated branches and the SRAM clock
  lead are the base's.
* Transmit ready. The layout takes ``tx_tready`` 25 ps later than its
  455 ps budget in every repair, since sign-off counts an input's setup from
  the reference register's late clock and the layout from the mean arrival.
* Clock buffers and the supply rails. After the tree, a tree buffer farther
  than 4 um from the last stack of a rail that ends at a macro, or with more
  than 6 um of tree buffers in its row and the rows beside it within 4 um of
  its sides, moves to the nearest free row space without that fault
  (``flow/clock_ir.tcl``; no other cell moves). The tree had packed 45
  buffers into the four rows between two stacked run banks and put leaf
  buffers at rail ends 11.9 um from the last VDD stack, where sign-off read
  3.18% VSS and 4.19% VDD in runs 10 and 12; the grid is release 1.2's, so
  the buffers move. In the grade layout of 4a5eec6, 185 moved, 9.9 um on
  average: 38 from far rail ends and 147 out of packs; after legalizing, 36
  stood in a pack again.
* Setup. Every setup repair aims at 30 ps (15 in the base), since the
  buffer moves cost the layout about 8 ps. The layout's constraints take
  ``tx_tready`` 25 ps late, so the layout's own worst setup, on that input,
  reads lower than sign-off's.
* Hold. Repairs aim at 14 ps (12 in the base), the clk chains' scan inputs
  and the host inputs are taken as arriving 10 ps early in every repair, and
  the scripted timing ECO runs on the routed database before the final step
  with an aim of 17 ps, since sign-off's extraction reads a few ps more on
  some capture branches than the layout's.
* Scan enable. The layout constraints keep the base's 909 ps bound for
  ``scan_en`` into the ring domain; sign-off holds ``scan_en`` constant in
  both modes.

Vt shares on the grade layout of 4a5eec6 (tap and fill cells left out),
from ``scripts/check_slvt.py`` on the synthesized netlist, the placed DEF and
the final DEF: the synthesized netlist has 4.77% SLVT and the placed design
11.70%, the routed design 10.04% (7,507 of 74,763, 13.6% LVT, 76.3% RVT),
against 6.85% routed in release 1.2 (the ECO revision of 4a5eec6) and the
limit of 32%. The repairs swap Vt by slack, so the SLVT cells lie on the
paths that need them.

Clock tree, from the final step's report on the same layout: ``clk``
insertion delay 201.4 to 392.2 ps at SS and 108.3 to 236.7 ps at FF,
``ring_clk`` 82.7 to 100.0 ps at SS. The hold repair after the tree added
714 buffers, the global route's repair 985 cells, and the routed ECO 405.
The scan chains hop between clock leaves 722 times after the tree step's
reordering (4,240 before).

Worst paths, from the whole sign-off with ``--record`` on the grade layout
of 4a5eec6: setup at SS is +20.1 ps on ``tx_tready`` into
``u_tx.stage_busy``, then +25.2 ps at the prefetch run-end registers
(``u_sequencer.slot_count[0]`` into ``g_leaf[4].request_end``); hold at FF
is +16.1 ps, on the scan input of ``u_tx.skid_word[379]`` from
``u_tx.out_word[168]``, then +16.2 ps on the scan inputs of the prefetch
head registers. ``make GRADE=1200 report-paths`` on that layout agrees with
sign-off's worst slacks; its tables are in
``runs/reports/worst_paths_1200_4a5eec6.rst``.

The closure runs, with the worst paths of each class before and after each
step, are in the run record "1.2 GHz grade: first placement and closure at
833 ps".
