Whole sign-off of the release 1.1 layout
========================================

After release 1.0 the tree step reorders the scan chains by clock leaf and
the repairs aim at 12 ps of hold and 15 ps of setup (run record "Hold margin
for chip-level timing", layout scripts of e8e269b), the pack and transmit
assertions wait for the first core reset (5bd8794, the netlist is byte for
byte the same), and the timing models carry port arcs set to flat timing
(run record "Timing models: port arcs against flat timing"). The layout is
that of commit 1eb1a52; no layout script changed after it.

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record`` were made on it.

The first (commit ada3f10; the whole target took 63.3 minutes) ended ``SIGNOFF FAIL`` with 29
checks passed and ``faults`` failed: the two floorplan faults damage the
chain file of the placement, but the floorplan check read the reordered chain
file once the routed netlist existed, and so passed on the bad copies.
``make check-views`` also failed there, by 1.50 ps of setup at FF, because
the hand-off SDC named the better of sign-off's two reference registers,
which lay 1.38 ps from the mean at the other corner. Commit dd8f60d lets the
floorplan check read the chains as stitched at placement and picks the
reference register over all registers (0.03 ps from the mean at SS and FF).

The second, on commit 5bada63 with the views of the new models committed (94a1d54),
ended::

    SIGNOFF PASS sortpack: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62441 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11639 wire_length_um=6.398e+05 power_mw=112.34 period_ns=0.909
      setup_slack_ns=0.05143 hold_slack_ns=0.012341 timed_endpoints=69634 exceptions=20 ...

It wrote its figures to ``runs/signoff.csv``. The ten faults include the
new ``random_start_ungated``. The own checks that ``make signoff`` runs
after it passed: ``check-dft`` (27 floorplan and scan items, SLVT 4.22%
synthesized and 6.20% placed, four-state reset, scan shift through all eight
reordered chains of the routed netlist), ``check-refill`` (``FIGURE
refill_max_cycles 4``), ``check-power`` (idle 2.60% of full load) and
``check-views`` (every SDC readback within 0.14 ps of the sign-off, every
model no kinder than flat sign-off). The list of checks is in
``runs/reports/signoff_1_1.txt``.

.. list-table:: Main figures, release 1.0 and 1.1 layouts
   :header-rows: 1

   * - figure
     - layout of a194106 (1.0)
     - layout of 1eb1a52 (1.1)
   * - setup slack at SS, ``func``
     - +35.3 ps
     - +51.4 ps
   * - hold slack at FF, both modes
     - +6.6 ps
     - +12.3 ps
   * - static IR drop, VDD / VSS
     - 2.30% / 2.11%
     - 2.43% / 2.02%
   * - power at TT on the workload, with macros
     - 112.4 mW
     - 112.3 mW
   * - synthesized cells
     - 62,441
     - 62,441
   * - placed cells, cell area without macros
     - 71,900, 11,703 um2
     - 71,184, 11,639 um2
   * - wire length
     - 635,288 um
     - 639,797 um
   * - idle over full-load standard-cell power at TT
     - 2.62%
     - 2.60%

The worst VDD point is again a clock leaf buffer between the stacked run
banks (``clkbuf_leaf_111`` of the merge branch at 44.9, 107.2 um), now 17.0
mV. The transmit outputs keep the least setup of the port groups, 99.7 ps
at SS against 133.4 ps on the 1.0 layout, all on paths from the core reset
synchronizer that gates every ``tx_*`` output.
