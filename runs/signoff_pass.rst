Second whole sign-off: SIGNOFF PASS
===================================

The second whole ``signoff run signoff/sortpack.toml --record`` ran on the
layout of commit 3004271 (RTL frozen at 62b6110, with the pack context fix)
and took 37.5 minutes on the machine's 15 cores. It ended::

    SIGNOFF PASS sortpack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_vector_cycles=538.8 bench_scattered_cycles=538 synth_cells=62395 die_area_um2=42715
      core_area_um2=37411 cell_area_um2=11774 wire_length_um=6.4817e+05 power_mw=112.76 period_ns=0.909
      setup_slack_ns=0.028147 hold_slack_ns=0.00821 timed_endpoints=69618 exceptions=20 ...

Against the first whole sign-off, the pack fix cleared bench and gate
simulation, and the configuration's new entries cleared structure and
crossings. Coverage and mutants, which the failing bench run had held back,
passed (survivors in "Mutant survivors"). The run wrote its figures to
``runs/signoff.csv``. The full list of checks is in
``runs/reports/signoff_pass.txt``.

Not applicable, with the command's reasons: ``frozen`` (nothing is frozen
before an ECO), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``levels`` (no hardened block), ``faults`` (no
project fault is listed for the command) and ``record`` (figures written,
not compared, in a recording run).

Notes the command printed that bound the result: the fakeram macros have
typical timing views only, so paths through them are estimates with a 10%
derate; their power and IR drop are what their Liberty and the 2.5 mW a
macro state; they are black boxes in DRC and LVS; and LVS traced metal and
vias to cell pins, since ASAP7 has no device-level deck.

The own checks on the same layout: ``make check-dft`` (floorplan, SLVT 7.9%
placed, four-state reset, scan shift through all eight chains),
``make check-refill`` (4 cycles) and ``make check-power`` (idle 2.46% of full
load on the routed netlist with extracted parasitics) all passed, after two
fixes to the floorplan check itself: it now counts CKINVDC inverters in the
scan_en tree, which repair inserts, and it measures the staging channel
between the facing pin edges where both columns stand.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 0e1cee8 with an empty build
folder rebuilt synthesis, the layout, the GDS and the views, and wrote a
final DEF identical to the one signed off. Its sign-off run ended
``SIGNOFF PASS sortpack: 29 passed`` with the same figures, the record check
now comparing them with ``runs/signoff.csv``, and the own checks that follow
it (``check-dft``, ``check-refill``, ``check-power``, idle 2.46% of full load)
all passed. The whole target took 47.6 minutes.
