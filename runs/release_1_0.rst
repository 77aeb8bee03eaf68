Release 1.0
===========

Release 1.0 is commit f9b3ef6, with the closure layout of
commit a194106 (the layout scripts have not changed since). We cloned that
commit into an empty folder, outside the working checkout, and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder. It
rebuilt synthesis, the layout, the GDS, the views and the power activity,
ran the whole sign-off with the release bars, then the own checks and the
worst paths. The whole target took 68.5 minutes on the machine's 15 cores
and exited 0.

The sign-off ended::

    SIGNOFF PASS sortpack: 30 passed; not applicable: lock, frozen, antenna, levels
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11703 wire_length_um=6.3529e+05 power_mw=112.41 period_ns=0.909
      setup_slack_ns=0.035315 hold_slack_ns=0.006605 timed_endpoints=69634 exceptions=20 ...

Nothing was on the pending list, as a release run requires. The record check
passed, so every main figure lies within 2% of ``runs/signoff.csv`` (they
are equal), and the rebuilt check found the committed views equal to the
ones just built. The lock check had nothing to compare in a clone outside
the project's workspace and was not applicable there; it passed in the
third whole sign-off. The final DEF is byte for byte the one of the working
build that the third whole sign-off signed off. The list of checks is in
``runs/reports/release_1_0.txt``.

The own checks that followed all passed: ``check-dft`` (floorplan and scan
rules, 27 items; SLVT; four-state reset with each reset alone; scan shift
through all eight chains of the routed netlist), ``check-refill`` (4 cycles
on every pair, ``FIGURE refill_max_cycles 4`` on the whole design),
``check-power`` (run ahead of the sign-off, idle 2.62% of full load),
``check-views`` (every readback within 0.12 ps of the sign-off) and
``make report-paths``, whose worst setup and hold equal the sign-off's and
whose report equals the one in ``runs/worst_paths.rst``.

``make ci`` from a clean clone of e1057ac, which differs from the release
only in documents, passed its five steps in 12.0 minutes.
