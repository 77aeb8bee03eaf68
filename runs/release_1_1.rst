Release 1.1
===========

Release 1.1 is commit b4e96f4, with the layout of commit 1eb1a52 (no layout
script changed after it). We cloned that commit into an empty folder,
outside the working checkout, and ran ``make signoff
SIGNOFF_FLAGS=--release`` with an empty build folder. It rebuilt synthesis,
the layout, the GDS, the views and the power activity, ran the whole
sign-off with the release bars, then the own checks and the worst paths.
The whole target took 70.3 minutes on the machine's 15 cores, with ``make
ci`` of the same commit running beside it for the first 16 minutes, and
exited 0.

The sign-off ended::

    SIGNOFF PASS sortpack: 30 passed; not applicable: lock, frozen, antenna, levels
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11639 wire_length_um=6.398e+05 power_mw=112.34 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69634 exceptions=20 ...

Nothing was on the pending list, as a release run requires. The record check
passed (17 of 17 figures within 2% of ``runs/signoff.csv``, and equal to it),
the rebuilt check found the committed views equal to the ones just built, and
the ten faults were caught. The lock check had nothing to compare in a clone
outside the project's workspace and was not applicable there; it passed in
the whole sign-off of the same layout. The final DEF is byte for byte the
one that that sign-off signed off. The list of checks is in
``runs/reports/release_1_1.txt``.

The own checks that followed all passed: ``check-dft`` (27 floorplan and
scan items; SLVT 4.22% synthesized and 6.20% placed; four-state reset with
each reset alone; scan shift through all eight reordered chains of the
routed netlist), ``check-refill`` (``FIGURE refill_max_cycles 4``),
``check-power`` (run ahead of the sign-off, idle 2.60% of full load),
``check-views`` (every readback within 0.14 ps of the sign-off, every model
no kinder than flat sign-off) and ``make report-paths``, whose worst setup
and hold equal the sign-off's and whose tables equal
``runs/reports/worst_paths_1_1.rst``.

``make ci`` from a clean clone of b4e96f4, run by ``.ci/run`` with an empty
environment and 4 threads, passed its six steps in 16.3 minutes.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 (f9b3ef6, layout of a194106)
     - 1.1 (b4e96f4, layout of 1eb1a52)
   * - scan chains
     - stitched by branch and location before the tree
     - reordered by clock leaf after the tree, 897 leaf changes (4,631)
   * - repair margins, hold and setup
     - 5 ps, 0 ps
     - 12 ps (host inputs 16 ps), 15 ps
   * - hold at FF, both modes
     - +6.6 ps
     - +12.3 ps
   * - setup at SS, ``func``
     - +35.3 ps
     - +51.4 ps
   * - hold buffers, of them on scan inputs alone
     - 891, 378
     - 539, 48
   * - cell area, leakage at TT
     - 11,703 um2, 59.6 uW
     - 11,639 um2, 55.7 uW
   * - static IR drop, VDD / VSS
     - 2.30% / 2.11%
     - 2.43% / 2.02%
   * - timing models
     - the writer's arcs, up to 29 ps kinder than flat sign-off at inputs
     - port arcs set to flat timing, no group kinder than flat sign-off
   * - hand-off reference register
     - the better of sign-off's two picks at SS and FF
     - nearest the mean at SS and FF, 0.03 ps
   * - testbench start state
     - zero only
     - zero and random (seed 1); assertions wait for the first core reset
   * - RTL
     - frozen at 62b6110, changed at 356596a
     - also changed at 5bd8794 (simulation only, same netlist)
