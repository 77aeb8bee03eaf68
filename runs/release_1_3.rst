Release 1.3: the 1.2 GHz grade beside releases 1.1 and 1.2
==========================================================

Release 1.3 adds the 1.2 GHz grade (``signoff/sortpack_1200.toml``) to the
1.1 layout (``signoff/sortpack.toml``) and the ECO revision of release 1.2 on
it (``signoff/sortpack_engine.toml``). A release run is one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty build folder,
which builds and signs off all three layouts with the project's own checks.
That run has not been completed. This record gives the one attempt and what
ran after it.

First attempt: three lanes, out of memory
-----------------------------------------

A clone of 9ea6cc7 in an empty folder outside the working checkout, with an
empty build folder linked under ``/var/cache``, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=15``. At that commit ``make signoff`` built
the base and the grade's layouts side by side and then ran three lanes side
by side, each with five threads and five sign-off tools: the base, the ECO
revision (its layout built on the base layout) and the grade. ``make ci`` of
the same commit ran beside it from its own clean clone with 4 threads, from
the 18th minute.

- Both layouts were built in 367 s. The base layout's final DEF equals
  release 1.2's byte for byte (the clean release 1.2 run's folder, compared
  with ``cmp``), after ``flow/cts.tcl`` learned the grade's clock-buffer
  step. The grade's final DEF equals the one built in the working tree at
  14 threads (run 23), here at 8.
- The three sign-offs and the ECO lane's views and power activity then ran
  together. The machine's used memory rose from about 8 GB in the 33rd
  minute to 47.6 GB of 48 GB in the 45th, and the kernel's out-of-memory
  killer ended an 8.2 GB sign-off process: the base and the grade's sign-offs both
  ended ``Killed``, the base after size, design, structure, placement,
  crossings and grid had passed, the grade after rebuilt (6 of 6, the
  committed ``views_1200`` equal to the views just built), size, structure
  and design. Their lanes went on to the own checks, and the ECO lane's
  sign-off had passed rebuilt, size, structure and design when the whole run
  was stopped (its process group killed) in its 49th minute.
- Own checks that ended before the stop, on the layouts of this clean
  build: ``check-power`` (idle over full-load standard-cell power at TT: base
  0.886 mW of 34.03 mW, 2.60%; grade at 833 ps 1.004 mW of 37.72 mW, 2.66%;
  ECO idle 0.894 mW), ``check-dft`` on the base (27 floorplan and scan
  items, chains 2,300 to 2,301 flops and 215, SLVT 4.22% synthesized and
  6.20% placed) and on the grade (chains 2,303 and 217, scan-enable tree
  1,115 buffers, SLVT 5.17% synthesized and 11.12% placed), and the unit
  refill bench (``FIGURE refill_latency_max 4`` on both). The grade's
  whole-design refill check was cut off by the stop.
- ``make ci`` beside it passed 10 of 10 steps in 1,801 s (30 minutes, over
  the aim of about 20 minutes: it shared the machine with the three lanes).

Three sign-offs side by side do not fit this machine's 48 GB with ``make
ci`` beside them; whether they fit without it was not tried. ``make
signoff`` went back to two lanes (the base sign-off followed by the ECO
revision's, and the grade's) at 632bf5b.

The grade's sign-off with the release bars
------------------------------------------

In the same clone folder, with its layout, GDS, views and power activity
from the attempt above (no layout step rerun), ``make GRADE=1200
signoff-one SIGNOFF_FLAGS=--release THREADS=15`` ran the grade's whole
sign-off alone, then its own checks.

It ended ``SIGNOFF FAIL sortpack_1200``: 30 checks passed and one failed,
``record``, on two of its 17 figures. Every other check passed with the
release bars: rebuilt (``views_1200`` equal to the views built from the
clean clone), bench (539.2 cycles a vector at 833 ps, 538 scattered),
mutants, coverage, frozen (ports, pins, pin order, outline, M8, V8 and M9
equal to the release 1.1 layout's), gatesim, parasitics, electrical, grid,
slack (setup +40.0 ps at SS, hold +15.7 ps at FF, both modes), corners,
crossings, equiv, placement, lvs, macros, power (122.2 mW), drc, routing,
ir (1.79% VDD, 1.72% VSS), rtl, exceptions, constrained, clocks (the
port-register skew rule holds with the reset synchronizer on its own leaf),
sdc, goals and faults (10 of 10). The two figures: ``synth_cells`` 64,366
against 65,873 recorded, and ``excepted_endpoints`` 5,482 against 5,480. The
grade synthesizes with its layout constraints, so taking ``tx_tready`` 25 ps
late (6e9101b) gave a new netlist, and the record had been renewed only for
the placement, routing, power and slack checks. ``--only size --record``
renewed ``synth_cells`` afterwards; ``excepted_endpoints`` comes from the
exceptions check, about 55 minutes alone, which was not run again, so it
stands as a pending row (``sortpack_1200:record:excepted_endpoints``).

The own checks then ran on the same clone's grade layout: ``check-dft``
passed (scan shift through all eight chains of the routed netlist, 2,303
flops on each ``clk`` chain and 217 on ``ring_clk``, no wrong bit; the
floorplan and scan items; SLVT 5.17% synthesized and 11.12% placed; the
four-state reset simulation), ``check-refill`` passed (``FIGURE
refill_max_cycles 4`` over 512 lone requests, 4 cycles in the unit bench),
``check-power`` had passed in the attempt above (2.66%), and ``check-views``
failed one item: the hand-off SDC read back with sign-off's parasitics in
the func FF session gave a worst setup 1.04 ps away from sign-off's, over
its tolerance of 1 ps (the other sessions within it). ``make report-paths``
passed, its worst slacks equal to sign-off's (setup +40.049 ps, hold
+15.675 ps); the target exited 2 for the check-views item. 6,299 s in all.
