Third whole sign-off: closure layout
====================================

The closure work changed the RTL after freeze (commit 356596a: defined reads
of the prefetch store, each reset held across into the other domain),
stitched the scan chains branch by branch of the gated clock tree (3998efb)
and laid M8 straps into the power grid (a194106). ``make final`` then rebuilt
the layout from synthesis, and ``signoff run signoff/sortpack.toml --record``
on the layout of commit a194106 took 46.6 minutes on the machine's 15 cores.
It ended::

    SIGNOFF PASS sortpack: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11703 wire_length_um=6.3529e+05 power_mw=112.41 period_ns=0.909
      setup_slack_ns=0.035315 hold_slack_ns=0.006605 timed_endpoints=69634 exceptions=20 ...

Against the second whole sign-off, the outline goal (``die_area_um2`` at most
42,715) now stands in the locked limits and passed, the committed hand-off
views are compared (``rebuilt``, 6 of 6), and every own check's bad input is
a fault of the command (``faults``, 9 of 9). The run wrote its figures to
``runs/signoff.csv``. The full list of checks is in
``runs/reports/signoff_closure.txt``.

.. list-table:: Main figures, second and third whole sign-off
   :header-rows: 1

   * - figure
     - layout of 3004271
     - layout of a194106
   * - setup slack at SS, ``func``
     - +28.1 ps
     - +35.3 ps
   * - hold slack at FF, both modes
     - +8.2 ps
     - +6.6 ps
   * - static IR drop, VDD / VSS
     - 2.20% (worst rail)
     - 2.30% / 2.11%
   * - power at TT on the workload, with macros
     - 112.8 mW
     - 112.4 mW
   * - synthesized cells
     - 62,395
     - 62,441
   * - placed cells, cell area without macros
     - 72,829, 11,774 um2
     - 71,900, 11,703 um2
   * - wire length
     - 648,171 um
     - 635,288 um
   * - timed endpoints, exceptions
     - 69,618, 20
     - 69,634, 20
   * - coverage, mutants
     - 100% lines, 28 of 30 and 19 of 20
     - 100% lines, 99.8% branches, 28 of 30 and 19 of 20 (same three
       survivors)

Hold is 1.6 ps thinner. The worst hold endpoints are scan inputs inside the
``u_tx`` branch, where successive flops hang on different leaves of one
subtree, held at the flow's 5 ps hold margin (run record "Worst paths and
clock branches"). IR drop on VDD rose by 0.1 point. Its worst point is a
clock leaf buffer in the short rows between stacked run banks, as on the
earlier grid. The same netlist laid out with the earlier grid gave 2.28% and
2.16% there (run record "Power grid: M8 and M9 straps").

Notes the command printed that bound the result, as before: the fakeram
macros have typical timing views only, so paths through them are estimates;
their power and IR drop are what their Liberty and the 2.5 mW a macro state;
they are black boxes in DRC and LVS; LVS traced metal and vias to cell pins,
since ASAP7 has no device-level deck; the DRC deck ran on 89 of the die's
442 windows. The rtl check proved all but 248 of 51,511 compare points and
took the rest (``u_ingress.assembly_key`` bits) on 20,000 random cycles.

The own checks on the same layout all passed: ``make check-dft`` (floorplan
and scan rules with 27 items, SLVT 4.22% synthesized and 6.20% placed,
four-state reset with each reset alone, scan shift through all eight chains
of the routed netlist), ``make check-refill`` (4 cycles on every leaf and
bank pair in the unit bench, ``FIGURE refill_max_cycles 4`` over 500 lone
requests on the whole design), ``make check-power`` (idle 2.62% of full
load) and ``make check-views`` (every readback within 0.12 ps of the
sign-off, after the reference registers were picked from sign-off's own
extraction, commit b28f8ce).
