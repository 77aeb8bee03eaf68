Detailed route: timing views in the router
==========================================

The trial detailed route of the first global route (record "Global route:
overflow at the staging channel") stopped after its first start with
537,452 violations, nearly all shorts on M2 and M3, and the router rested::

    Violations left: 232354 Short on M2, 190738 Short on M3, 35525 Lef58EolKeepOut on M2, ...
    [INFO DRT-9984] Why: 81240 nets met in far more places than rounds can part.

That record put it down to cell density. Two more trials on the same clock
tree database (run 2 of the SRAM branch record, 74,434 cells placed, eight
threads) showed another cause.

Trials
------

Trial A routed the design globally with more capacity kept back on M2 and
M3 (adjustments 0.6 on M2, 0.45 on M3 and 0.2 above, 5,716 tracks of
overflow) and then ran the detailed route as the route step did, on the
database alone. The first start left 528,791 violations, and the wire per
layer hardly moved, so the router did not follow the global route's layers.

Trial C took trial A's global route and ran the router in a session with
the slow and fast Liberty views, the flow constraints and propagated
clocks, as the other steps read them::

    [INFO DRT-0199]   Number of violations = 11247.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 2925.       (iteration 1)
    ...
    [INFO DRT-0199]   Number of violations = 0.          (iteration 5)
    [INFO LPN-0001] detailed_route: wall 20.21 s, cpu 97.56 s, peak 2354 MB

.. list-table::
   :header-rows: 1

   * - figure
     - trial route (groute_overflow_1)
     - trial A, no views
     - trial C, with views
   * - violations after the first start
     - 537,452
     - 528,791
     - 0 after iteration 5
   * - wire length (um)
     - 1,068,473
     - 1,075,645
     - 806,986
   * - share on M2 / M3
     - 30% / 46%
     - 30% / 46%
     - 12% / 20%
   * - share on M4 / M5 / M6 / M7
     - 11% / 8% / 5% / 0.1%
     - 11% / 9% / 5% / 0.1%
     - 20% / 20% / 17% / 11%
   * - wall time
     - 520 s
     - about 600 s
     - 20 s

Diagnosis and fix
-----------------

The route step read only the database and the platform's wire values, so
the router ran without timing views. Without them it put three quarters of
the wire on M2 and M3, where the cells' pins are reached, and almost none on
M7. The router's messages did not name the missing views, and the cure that
it printed (lower density, more padding) was not the cause. The route step
now reads both corners' views and the flow constraints and propagates the
clocks before ``detailed_route``, as the clock tree and global route steps
do.

With the change, the first route of the new netlist (global route with 1,062
tracks of overflow, outside the flow) also closed, from 10,856 violations
after iteration 0 to 0 after iteration 7, in 35 s of wall time on eight
threads.

Not checked
-----------

The trials started from databases that global routing had refused, so
their timing was not judged, and the old netlist's figures are not carried
into the table of runs beyond the trial's own row.
