Routing layers: M2 to M7 for signals
====================================

Before the real design was placed, the clock tree, global and detailed
routing scripts were run on a small trial block of our own (2,400 cells
before the tree, 1,700 flops, three clock gates, four fakeram7_128x64 and
one fakeram7_64x256, placed at 23% utilization by a quick script). Eight
threads were used.

Cause
-----

With signals allowed on M1 to M7, detailed routing ended after its first
start with 55,129 violations, almost all on M1, where the wires short to
the cells' own pins and rails::

    Violations left: 42124 Short on M1, 8368 Metal Spacing on M1,
    2429 Short on M2, 749 Short on M3, ...

Fix
---

Signals are routed on M2 to M7 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER) and
clock trunks on M4 to M7 (MIN_CLOCK_LAYER), which keeps the specification's
limit of M7 and matches the M5 wire values that the clock tree is built
with. The same block then ended with 3,235 violations, mostly shorts on M2
and M3 beside the macro pin edges and in the densest clusters.

.. list-table::
   :header-rows: 1

   * - trial
     - signal layers
     - router violations
     - detailed route wall time
   * - 1
     - M1 to M7
     - 55,129
     - 26 s
   * - 2
     - M2 to M7
     - 3,235
     - 89 s
   * - 3
     - M2 to M7, global-route adjustment 0.5
     - 3,159
     - 101 s (4 threads)
   * - 4
     - M2 to M7, placement density 0.4, one site of padding
     - 649 left after its second start, run not finished
     -

Trials 2 to 4 show that on this block the remaining violations follow the
placement density, not the routing settings. The block is not the
design, and its figures are not carried into the tables of the real runs.
