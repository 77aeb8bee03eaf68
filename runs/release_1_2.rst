Release 1.2
===========

Release 1.2 is the ECO revision ``engine`` of the release 1.1 layout
(``runs/eco_engine.rst``), released at commit ea4031c, with the ECO layout
of commit adfc385 (no layout script changed after it). It was run as 1.1
was: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an
empty build folder, which built the 1.1 layout and the ECO on it and signed
off both. Before it, a first run at 509195d found a fault in the ECO mode's
power rule, and the ECO half was run again on its own at 0f2548a; those
runs are kept below. The code of ea4031c is that of 0f2548a: the two commits
between them add records only.

Release run, commit ea4031c
---------------------------

A clone of ea4031c in an empty folder outside the working checkout, with an
empty build folder linked under ``/var/cache``, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``. Beside it ran ``make ci`` of two later
commits that change only the CI target, each from a clean clone of its
own: f0eb505 with 2 threads a lane during the first 25 minutes, and b6ec710
with 4 threads a lane for 17 minutes during the ECO sign-off's exceptions
check. The target rebuilt synthesis, the 1.1 layout, the GDS, the views and
the power activity, ran the 1.1 sign-off and own checks, built the ECO
revision on that layout, and ran its sign-off and own checks. It took 233.6
minutes and exited 0. The source folder had no change to a tracked file at
the end.

The release 1.1 half::

    SIGNOFF PASS sortpack: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11639 wire_length_um=6.398e+05 power_mw=112.34 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69634 exceptions=20 ...

The record check passed (17 of 17 figures within 2% of ``runs/signoff.csv``)
and the faults check caught all ten faults. ``rebuilt`` is not applicable
there, since ``views/`` holds the views of release 1.2 under the ECO
configuration. The own checks passed: ``check-power`` (run ahead of the
sign-off: idle 0.886 mW of 34.03 mW full load, 2.60%), ``check-dft`` (27
floorplan and scan items, SLVT 4.22% synthesized and 6.20% placed, the
four-state reset, scan shift through all eight chains of the routed
netlist: 2,300 or 2,301 flops on each ``clk`` chain, 215 on ``ring_clk``),
``check-refill`` (``FIGURE refill_max_cycles 4``), ``check-views`` (every
readback within 0.14 ps of the sign-off, pins and models passed) and ``make
report-paths``, whose worst setup and hold equal the sign-off's and whose
tables equal ``runs/reports/worst_paths_1_1.rst`` below its header.

The ECO half. The ECO step found the cones as before (20 new registers, 4
changed registers, 136 cone cells, 154 cone leaves, 133 of them layout nets
proved equal) and wrote 197 cells added (20 flops, 136 cone cells, 52
repair cells), 13 removed, none resized or moved, 412 nets routed again by
the step, 0 router violations. The sign-off ended::

    SIGNOFF PASS sortpack_engine: 31 passed; not applicable: lock, antenna, levels
    figures: bench_vector_cycles=539 bench_scattered_cycles=538 synth_cells=63383 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11661 wire_length_um=6.4468e+05 power_mw=111.43 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69716 exceptions=20 ...

``frozen`` passed its ten items with the 13 dead gates and the 20 new flops
under ``except``, ``goals`` its five, ``rebuilt`` found the committed
``views/`` equal to the ones just built, the record check passed (17 of 17
figures within 2% of ``runs/signoff.csv``), and the faults check caught all
ten faults. The mutants check kept the three survivors of release 1.1 and
no other; the rtl check proves all but 247 of 51,570 compare points and
takes the rest on random cycles. The own checks on the ECO layout passed:
``check-power`` (idle 0.894 mW of 33.94 mW full load, 2.63%), ``check-dft``
(27 floorplan and scan items, SLVT 4.83% synthesized and 5.70% placed, the
four-state reset, scan shift through all eight chains of the ECO netlist:
2,303 flops on each ``clk`` chain, 217 on ``ring_clk``), ``check-refill``
(``FIGURE refill_max_cycles 4``), ``check-views`` (every readback within
0.66 ps of the sign-off, pins and models passed) and ``make report-paths``,
whose worst setup and hold equal the sign-off's and whose tables equal
``runs/reports/worst_paths_1_2.rst`` below its header.

The lock check had nothing to compare in a clone outside the project's
workspace, in both halves. In each sign-off the exceptions, clocks,
constrained and sdc checks ended last, 48.4 minutes (1.1) and 54.3 minutes
(ECO) after the run started. The check lists of both sign-offs are in
``runs/reports/release_1_2.txt``.

CI
--

``make ci`` runs its seven steps in two lanes side by side since f0eb505,
each lane with half of ``THREADS``. From a clean clone of b6ec710, run by
``.ci/run`` with an empty environment and 8 threads, beside the ECO
sign-off's exceptions check of the release run, it passed 7 of 7 in 16.7
minutes: the function lane in 15.7 (function checks 7.3, the ECO revision's
bench, coverage and mutants 8.1, the random start 0.3) and the layout lane
in 16.7 (placement 3.7, equivalence 0.4, the early sign-off 7.3, the own
checks 5.4). From a clean clone of 0b18a47, run the same way with
nothing beside it, it passed 7 of 7 in 14.7 minutes: the function lane in
14.6 (function checks 7.5, ECO 6.9, random start 0.2) and the layout lane
in 14.7 (placement 3.6, equivalence 0.4, the early sign-off 6.5, the own
checks 4.2). A clean clone of f0eb505 with 2 threads a lane, beside the
start of the release run, passed 7 of 7 in 25.4 minutes. Run one step
after another, as before, ``make ci`` took 26.4 minutes at 509195d beside
the first run and 26.3 minutes at 0f2548a alone, both with 4 threads.

Earlier run, commit 509195d
---------------------------

A clone of 509195d in an empty folder outside the working checkout, with an
empty build folder linked under ``/var/cache``, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``, with ``make ci`` of the same commit
beside it for its first 26 minutes. The target rebuilt synthesis, the 1.1
layout, the GDS, the views and the power activity, ran the 1.1 sign-off and
own checks, then built the ECO revision on that layout and ran its sign-off
and own checks. It took 209.5 minutes and exited 2.

The release 1.1 half passed::

    SIGNOFF PASS sortpack: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11639 wire_length_um=6.398e+05 power_mw=112.34 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69634 exceptions=20 ...

The record check passed (17 of 17 figures within 2% of ``runs/signoff.csv``)
and the faults check caught all ten faults. ``rebuilt`` is not applicable
there, since ``views/`` now holds the views of release 1.2 under the ECO
configuration. The own checks that followed passed: ``check-dft`` (27
floorplan and scan items, SLVT 4.22% synthesized and 6.20% placed, the
four-state reset, scan shift through all eight chains of the routed
netlist), ``check-refill`` (``FIGURE refill_max_cycles 4``),
``check-power`` (run ahead of the sign-off, idle 0.886 mW of 34.03 mW full
load, 2.60%), ``check-views`` (every readback within 0.14 ps of the
sign-off, pins and models passed) and ``make report-paths``, whose worst
setup and hold equal the sign-off's and whose tables equal
``runs/reports/worst_paths_1_1.rst``.

The ECO half failed. ``make ECO=engine check-power`` stopped with no rule to
make ``build/eco/pnr/3_place.odb``: make chose the power netlist when it read
the makefiles, before the final step had written the ECO layout's netlist,
and fell back to a placed netlist that the ECO revision does not have. The
earlier runs of that check had found the final netlist already built. With
no power activity written, the sign-off's fault ``power_idle_all_toggle``
failed its own clean run, and the ECO sign-off ended::

    SIGNOFF FAIL sortpack_engine (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, levels

Its other 30 checks passed, ``frozen`` and ``goals`` among them, with the
figures of the ECO layout of adfc385 (setup +51.43 ps, hold +12.34 ps,
power 111.43 mW, 63,383 synthesized cells).

Earlier ECO half, commit 0f2548a
--------------------------------

Commit 0f2548a makes the ECO mode always measure power on the final
netlist and SPEF, and adds the rule that the final step's netlist and SPEF
come from its database. It changes nothing in the 1.1 mode: the two power
variables there take the values they had. In the same source folder,
checked out at 0f2548a, and the same build folder, ``make ECO=engine
signoff-one SIGNOFF_FLAGS=--release THREADS=8`` ran, the ECO half of ``make
signoff``. No layout step ran again, since the content of every input was
unchanged; the power activity, the views and the sign-off were made again.

The part took 100.9 minutes and exited 0. The sign-off ended::

    SIGNOFF PASS sortpack_engine: 31 passed; not applicable: lock, antenna, levels
    figures: bench_vector_cycles=539 bench_scattered_cycles=538 synth_cells=63383 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11661 wire_length_um=6.4468e+05 power_mw=111.43 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69716 exceptions=20 ...

``frozen`` passed its ten items with the 13 dead gates and the 20 new flops
under ``except``, ``goals`` its five, ``rebuilt`` found the committed
``views/`` equal to the ones just built, the record check passed (17 of 17
figures within 2% of ``runs/signoff.csv``), and the faults check caught all
ten faults. The mutants check kept the three survivors of release 1.1 and
no other; the rtl check proves all but 247 of 51,570 compare points and
takes the rest on random cycles. The lock check had nothing to compare in a
clone outside the project's workspace, as in both halves.

The own checks on the ECO layout passed: ``check-power`` (idle 0.894 mW of
33.94 mW full load, 2.63%), ``check-dft`` (27 floorplan and scan items, SLVT
4.83% synthesized and 5.70% placed, the four-state reset, scan shift
through all eight chains of the ECO netlist: seven of 2,303 flops and one
of 217), ``check-refill`` (``FIGURE refill_max_cycles 4``), ``check-views``
(every readback within 0.66 ps of the sign-off, pins and models passed) and
``make report-paths``, whose worst setup and hold equal the sign-off's and
whose tables equal ``runs/reports/worst_paths_1_2.rst``.

The check lists of the failed faults check and of the ECO half are in
``runs/reports/release_1_2.txt``, below those of the release run.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 (b4e96f4, layout of 1eb1a52)
     - 1.2 (ea4031c, ECO layout of adfc385)
   * - function
     - ``ID`` 0x53500001
     - ``CTRL.engine`` (bit 16), header bit 29, ``ID`` 0x53500002
   * - layout
     - the flow of ``flow/``
     - the 1.1 layout with the ECO step: 197 cells added, 13 removed, none
       moved or resized, 451 nets rerouted
   * - setup at SS, ``func``; hold at FF, both modes
     - +51.4 ps; +12.3 ps
     - +51.4 ps; +12.3 ps
   * - static IR drop, VDD / VSS
     - 2.43% / 2.02%
     - 2.40% / 2.00%
   * - power at TT; idle over full load
     - 112.3 mW; 2.60%
     - 111.4 mW; 2.63%
   * - cell area, leakage at TT
     - 11,639 um2, 55.7 uW
     - 11,661 um2, 56.1 uW
   * - scan chains
     - 2,300 to 2,301 flops on ``clk``, 215 on ``ring_clk``
     - 2,303 flops on each ``clk`` chain, 217 on ``ring_clk``
   * - sign-off configuration
     - ``signoff/sortpack.toml``
     - ``signoff/sortpack_engine.toml``: the same limits, ``[frozen]``, the
       ECO's goals, ``[[rebuilt]]`` for ``views/``
