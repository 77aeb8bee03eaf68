sortpack floorplan note
=======================

The die is 253.125 x 168.750 um (42,715 um2), a 3:2 rectangle wide east-west,
with a 240.138 x 155.790 um core inside a 6.48 um supply ring margin. The
floorplan script sizes it from the synthesized netlist for 54% starting
utilization (54.0% for the frozen RTL, 57.2% once the flops are scan flops).
Data flow west to east. Figures are from ``make floorplan`` and the whole
sign-off of the release 1.1 layout, commit 1eb1a52.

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

The two run-bank columns face each other across the bank channel, 48.6 um
wide and the full core height. It is a placement region for exactly the
crossbar, the prefetch buffers and the merge tree, and no blockage covers it;
after placement its cells fill 65% of it. The east staging column is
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
return path has 164 ps of setup slack at SS on the layout of 1eb1a52
(``make report-paths`` on its whole sign-off).

Idle-to-full power
------------------

``make check-power`` simulates the routed netlist with its extracted
parasitics at TT, once on a steady window of the bench's workload and once on
an idle window in which the ring runs with another engine's frames and no
vector arrives. On the layout of 1eb1a52, standard-cell power is 0.89 mW idle
against 34.0 mW at full load, 2.60% against the limit of 18%. Macro power is
left out of both.
