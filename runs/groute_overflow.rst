Global route: overflow at the staging channel
=============================================

The global route step was run on both clock tree databases of the SRAM
branch runs, with eight threads, signals on M2 to M7, clock trunks on M4
to M7 and the platform's layer adjustment of 0.25. The step stops before
detailed routing when any gcell edge is over its adjusted capacity or
when slack is beyond -45 ps (setup) or -10 ps (hold).

Result
------

Timing is in reach at global route, after one round of repair on the
global routes, but overflow stopped both runs::

    [INFO GRT-9038] Overflow: 967 tracks on ... gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (199.5, 84.4) (201.8, 86.6) um: 109% of
    what detailed routing can fill; 0.5% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - clock tree run
     - overflow (tracks)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - cells added by repair
     - run time
   * - 1
     - 986
     - +8.0
     - +4.0
     - 1,061
     - 34 s
   * - 2
     - 967
     - +4.7
     - +7.6
     - 2,724
     - 40 s

Diagnosis
---------

The tightest gcells lie at x = 199.5 um, the west pin edge of staging
banks 2 and 3, inside the 20 um staging channel, and placement had
already reported 415 overfull edges in that channel. Each fakeram7_64x256
brings 521 signal pins on M4 along 46.8 um, so the channel carries both
facing pin columns and the write and read multiplexers between them. No
edge is short of physical tracks ("0 edges short of tracks"); the overflow
is against the 25% that the adjustment keeps back for detailed routing.

The step did what the rule asks and detailed routing was not started in
the flow. A detailed route of run 1's database, written beside the failed
step, was run as a trial only (eight threads, 521 s). Its first start left
537,452 violations and the router stopped there::

    Violations left: 232354 Short on M2, 190738 Short on M3,
    35525 Lef58EolKeepOut on M2, 17805 Lef58SpacingEndOfLine on M2, ...
    [INFO DRT-9984] Why: 81240 nets met in far more places than rounds can part.

So the problem is not the staging channel alone: nearly every net meets
another on M2 and M3, which points at the cell density of the placement
(59.3% over the core, 64.0% in the bank channel) for pin access on M2,
as on the trial block of the routing-layer record, where the violations
fell with a lower density. The fix lies in the floorplan and placement
(density, padding, the staging channel) and is handed to their owner; the
routing scripts are unchanged by it.
