1.2 GHz grade: first placement and closure at 833 ps
====================================================

The 1.2 GHz grade is the release 1.2 function (the sources that ``make eco-src``
writes) synthesized with ``clk`` at 833 ps and laid out from an empty floorplan
in the outline of release 1.2 (``make GRADE=1200``, build folder
``build/grade_1200``, settings ``grade/1200/settings.mk``, layout constraints
``constraints/flow_1200.sdc``). Each run below was one ``make GRADE=1200`` to
global route or to the final step, 8 threads, and differs from the run before
by what its section names. A run with a commit ran on that commit's settings
and constraints; runs 2, 3 and 6 ran on settings that were changed again
before the next commit, and their sections give them in full. Slacks in the class tables come from
``make GRADE=1200 class-paths`` (``scripts/class_paths.tcl``): the worst setup
path of each timing class at SS with 5% derates and 27 ps of setup
uncertainty, wires estimated from the placement, ideal clocks on the placed
stage and propagated clocks from the tree on. These are the layout's own
estimates; the sign-off figures at the end of each routed run come from
``signoff run signoff/sortpack_1200.toml --only slack``, sign-off's own
extraction and timing of ``func`` and ``shift``.

Synthesis
---------

65,889 cells (the release 1.2 sources at 909 ps gave 63,383), 5.6% SLVT, and
equivalence with the release 1.2 RTL passed (``make GRADE=1200 equiv``). By
ideal clocks and fan-out wires, before any repair, the worst slack is -186 ps
and the layout estimate of synthesis reads -96 ps on the transmit outputs from
the core reset synchronizer. The floorplan in the release outline (577 rows,
253.125 x 168.750 um) holds the netlist at 54.6% starting utilization.

Run 1: first placement at 833 ps (commit 122b759)
-------------------------------------------------

Scan flops, the unit clock gates, the 5% derates and the uncertainty are in.
Only the outline and the macro power (2.75 mW) differ from the base settings.

.. list-table:: Worst setup path by class, run 1
   :header-rows: 1

   * - class
     - placed, ideal clocks (ps)
     - after the tree and its repair (ps)
   * - prefetch run-end registers
     - +22.7
     - -0.4
   * - merge-node loop
     - +83.1
     - +58.6
   * - SRAM input pins
     - +90.3
     - +45.9
   * - transmit outputs
     - +28.0
     - -11.4
   * - host inputs
     - +96.7
     - +109.0
   * - scan enable tree
     - (not read)
     - -38.0
   * - worst of all
     - -7.8 (``u_pack.buffer_read[1]`` to ``u_pack.word[188]``)
     - -38.0 (``scan_en`` to ``u_cfg.snap_packets[13]/SE``)

After the tree the repair stopped at -40.0 ps (TNS -7,552 ps), with 404 hold
buffers and hold +12.2 ps at FF. Global routing then overflowed by 26 tracks
of the capacity kept back for detailed routing (limit 20), on 26 gcell edges,
all horizontal and none short of real tracks, at the east edge of the bank
channel and in the staging channel; setup stayed at -40.7 ps and the step
stopped.

Three causes, read from the paths:

- ``scan_en`` into the ring domain. The layout constraints time ``scan_en`` on
  ``clk`` only to give it a tree and hold repair; both sign-off modes hold it
  constant. Into ``ring_clk`` registers it falls under the crossing bound of
  one ``clk`` period, which counts its 270 ps input budget from the mean
  ``clk`` arrival (366 ps after the tree). At 833 ps that left its branch from
  the south edge pin to the ring registers at the north edge 139 ps, and the
  repair, which goes by the worst end, spent itself there.
- Transmit outputs from the core reset synchronizer. Its output gates all 260
  transmit outputs. The tree builder balanced this lone register on the
  ungated root to the gated branches, nine buffers deep (357 ps), 54 ps after
  the mean arrival, and hold buffers on the transmit outputs (their registers'
  branch comes about 47 ps before the mean at FF) lie on the same nets.
- The overflow: one track an edge over the kept-back capacity.

Run 2: scan enable bound and overflow limit
-------------------------------------------

``constraints/flow_1200.sdc`` keeps the base layout's bound of 909 ps for
``scan_en`` into the ring domain (layout constraints only; sign-off's
``func_1200.sdc`` is the base ``func`` file with the 833 ps clock), and global
routing may pass 40 tracks of overflow where no edge is short of real tracks.

.. list-table:: Worst setup path by class after the tree, runs 2 to 3
   :header-rows: 1

   * - class
     - run 2 (ps)
     - run 3 (ps)
   * - prefetch run-end registers
     - +18.1
     - +17.6
   * - merge-node loop
     - +44.6
     - +68.5
   * - SRAM input pins
     - +29.5
     - +36.4
   * - transmit outputs
     - +21.9 (from the reset synchronizer)
     - +33.0 (from ``rst_n``)
   * - host inputs
     - +72.0
     - +74.3
   * - scan enable tree
     - +6.2
     - -2.4
   * - register to register
     - +17.4
     - +17.6

Run 2 placed at -3.7 ps, repaired to +9.5 ps after the tree (321 hold
buffers, hold +12.0 ps at FF), routed globally with 31 tracks of overflow and
+4.2 ps after repair, and detailed routing ended with no violation. The final
step's own timing read -6.3 ps at SS, on ten transmit outputs from the reset
synchronizer, where two hold buffers (75 ps at SS) sat behind the output gate.
Sign-off read setup +16.6 ps at SS (the same transmit outputs, 16.6 to 23 ps
on about forty of them; the next class, prefetch run ends, +25.3 ps) and hold
+8.0 ps at FF, on the scan inputs of the clk chains (8.0 to 10.9 ps), a host
input (11.5 ps) and one transmit register (11.7 ps). Slack passed; both
release bars (setup +17 ps, hold +12 ps) did not.

Run 3: the reset synchronizer clocked earlier
---------------------------------------------

The tree step learned ``CLOCK_EARLY_REGISTERS``: a named register takes its
clock from the net of its own branch, upstream through buffers alone, that
comes nearest to the time asked for before its own arrival. No gate is
crossed, so the gated branches and the SRAM clock lead of the floorplan note
are untouched, and the port budgets still count from the mean arrival, which
one register does not move. ``u_core_reset.u_sync.q`` went from 342.9 to
236.1 ps at SS. After the tree the transmit outputs rose from +21.9 to
+33.0 ps, now limited by the ``rst_n`` input path; the hold repair after the
tree added 335 buffers (321 in run 2). Global routing overflowed by 36 tracks
and its repair ended at -26.8 ps, on ``tx_tready`` into ``u_tx.stage_busy``
and on ``scan_en`` gating checks; settings for the hold bar came in before
this run was routed.

Run 4: hold margins (commit ee4e878)
------------------------------------

Hold repair aims at 14 ps (base 12), and the scan inputs of the clk chains get
6 ps more, as the host inputs have 4 ps: sign-off counts an input's hold from
the reference register's early clock, which the layout's repair does not see.
After the tree: setup +5.0 ps, hold +14.0 ps at FF, 394 hold buffers. Global
routing overflowed by 53 tracks, again one track an edge with free tracks left
(+1.8 ps setup and +14.0 ps hold after repair), and stopped at the limit of
40. With the limit at 80 the same layout routed with no violation; the final
step read +9.1 ps setup at SS and +11.2 ps hold at FF, and sign-off:

.. list-table:: Sign-off slack, runs 2 and 4
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - setup, SS
     - +16.6 ps (transmit outputs from the reset synchronizer)
     - +24.7 ps (``u_prefetch.g_leaf[3].pop_end[6]``, a run end)
   * - transmit outputs, SS
     - +16.6 ps
     - +29.2 ps
   * - hold, FF, ``func`` and ``shift``
     - +8.0 ps (``scan_in[3]``)
     - +6.2 ps (``host_tuser[0]``)

The scan inputs left the list of ends under 12 ps, and five host inputs
(6.2 to 11.8 ps) took their place.

Run 5: the base layout's macro columns (commit 9aff93c)
-------------------------------------------------------

From the grade's own netlist the floorplan had put the west run column
0.864 um further west than release 1.2 (the bank channel 0.864 um wider), so
the M8 straps over that column moved with it. The floorplan learned
``RUN_COLUMNS_X``, and the grade gives it the base layout's columns (38.880
and 104.004 um): every macro, region and M8, V8 and M9 shape of the power-grid
stage then equals the base's. The host inputs' hold margin went from 4 to
10 ps. Global routing overflowed by 20 tracks, the tree's repair reached
+17.0 ps and the global route's +16.0 ps, and the final step read +17.4 ps
setup and +12.3 ps hold. Sign-off: setup +33.1 ps at SS (``tx_tready`` into
``u_tx.stage_busy``; transmit outputs +50.6 ps), hold +11.3 ps at FF on
``scan_in[4]``, the only end under 12 ps.

Run 6: scan input margin 10 ps
------------------------------

The scan inputs' margin in the tree step went from 6 to 10 ps. Overflow 12
tracks, +15.6 ps after the global route's repair, final step +24.3 ps setup
and +11.8 ps hold. Sign-off: setup +38.1 ps (a prefetch run end), hold
+10.3 ps at FF on the same ``scan_in[4]`` path. The tree step's margin had
been spent: the global route's setup repair had rebuffered that path
(two INVx1 in place of its hold cells), and that repair sees only the plain
hold margin.

Run 7: input hold margins in the layout constraints (commit 2f1ba82)
--------------------------------------------------------------------

``constraints/flow_1200.sdc`` now takes the clk chains' scan inputs and the
host inputs as arriving up to 10 ps earlier than their budget, for every
repair of the grade (stricter than sign-off; setup untouched). The tree's
repair added 573 hold buffers (371 in run 6) and reached +7.7 ps setup and
+14.0 ps hold; global routing overflowed by 13 tracks and its repair reached
+20.1 ps; detailed routing ended with no violation, and the final step read
+31.3 ps setup at SS and +12.8 ps hold at FF.
Sign-off: setup +22.2 ps at SS (``tx_tready`` into ``u_tx.skid_word[203]``),
hold +11.5 ps at FF on one scan hop in the staging unit
(``u_tx.skid_word[516]`` to ``skid_word[458]/SI``, a bare ``QN`` to ``SI``
wire between two leaves of the pack branch), the only end under 12 ps; the
layout's own extraction had read the whole layout at +12.8 ps.

Run 8: the scripted ECO on the routed database (commit 70b8806)
---------------------------------------------------------------

The grade runs ``flow/eco.tcl``, the project's timing ECO stage, on the routed
database as step ``5_3_eco`` before the final step (``ROUTED_ECO``): the
routed layout is extracted, setup and hold are repaired at their margins with
every unchanged cell locked, and only the nets of new, resized or moved cells
are routed again. It added 135 hold cells, resized or moved 6, rerouted 280
nets with no router violation, and took the layout's hold at FF from 12.8 to
14.2 ps with setup unchanged (+31.3 ps). Sign-off read the same +22.4 ps setup,
and hold +11.5 ps on the same scan hop; the next end rose from 12.2 to
13.6 ps. The layout's extraction reads that hop at 14.7 ps: sign-off's puts
3.6 ps more on its capture branch (200.9 against 197.3 ps at FF), and the
ECO, aiming at 14 ps, had left it alone.

Run 9: ECO hold aim 17 ps (commit 9f014f9)
------------------------------------------

The ECO's hold repair aims at 17 ps (``ECO_HOLD_MARGIN``), 3 ps over the
layout's margin for the difference between the two extractions. It added 411
cells, resized or moved 9 and rerouted 837 nets with no router violation; the
layout read +31.2 ps setup at SS and +17.1 ps hold at FF.

Whole sign-off of run 9 (commit 257414d): the port-register skew rule
---------------------------------------------------------------------

``signoff run signoff/sortpack_1200.toml --record`` on the layout of run 9
passed every check it reached but one: lock, rebuilt (the committed
``views_1200``), placement, size, bench (539.2 cycles a vector at 833 ps),
structure, design, mutants (the three survivors of release 1.1), coverage,
frozen (ports, pins, pin order, outline, M8, V8, M9), grid, gatesim,
crossings, macros, lvs, electrical, parasitics, corners, slack (setup
+22.4 ps, hold +16.3 ps), power, equiv, routing, drc, ir (2.62% VDD, 2.67%
VSS at 2.75 mW a macro), rtl, constrained, exceptions, sdc and goals. It
failed ``clocks``: the core reset synchronizer is a port register, and
sign-off holds a port register's clock within 5% of the period (41.65 ps) of
the mean arrival. Clocked 94 ps earlier it stood 107 ps before the mean at SS
(215 against 322 ps), 80 ps at TT and 65 ps at FF. This is the port-register
skew rule that the useful skew had to keep, and run 3's move broke it.

Run 10: the reset synchronizer at the mean arrival (commit 13d9aa3)
-------------------------------------------------------------------

The synchronizer takes its clock from the tap of its branch nearest 30 ps
earlier: 338.7 to 313.2 ps at SS after the tree, against a mean of about
322 ps. The tree's repair added 571 hold buffers and reached +11.8 ps setup
and +14.0 ps hold; global routing overflowed by 18 tracks and its repair
added 1,527 cells (+24.5 ps, +13.4 ps); the routed ECO added 426 cells,
resized or moved 5 and rerouted 861 nets with no router violation, and the
final step read +29.9 ps setup at SS and +17.1 ps hold at FF. Sign-off
(``--only slack``): setup +18.7 ps at SS (``tx_tready`` into
``u_tx.stage_busy``), the transmit outputs from the synchronizer +94.9 ps,
hold +16.5 ps at FF in both modes.

.. list-table:: Sign-off slack of the routed runs
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - worst setup end
     - hold at FF (ps)
     - worst hold end
   * - 2
     - +16.6
     - ``tx_tdata[225]`` from the reset synchronizer
     - +8.0
     - ``scan_in[3]``
   * - 4
     - +24.7
     - prefetch run end ``pop_end[6]``
     - +6.2
     - ``host_tuser[0]``
   * - 5
     - +33.1
     - ``tx_tready`` into ``u_tx.stage_busy``
     - +11.3
     - ``scan_in[4]``
   * - 6
     - +38.1
     - prefetch run end ``pop_end[5]``
     - +10.3
     - ``scan_in[4]``
   * - 7
     - +22.2
     - ``tx_tready`` into ``u_tx.skid_word[203]``
     - +11.5
     - scan hop ``u_tx.skid_word[516]`` to ``[458]``
   * - 8
     - +22.4
     - the same
     - +11.5
     - the same hop
   * - 9
     - +22.4
     - the same
     - +16.3
     - scan hop in ``u_xbar``
   * - 10
     - +18.7
     - ``tx_tready`` into ``u_tx.stage_busy``
     - +16.5
     - scan hop in ``u_prefetch``

What limits the grade now is the transmit port's ``tx_tready`` input: its
455 ps budget leaves 378 ps of the 833 ps cycle, 351 ps after the setup
uncertainty, counted from the mean clock arrival, for the fan-out of
``tx_tready`` into the staging unit's skid buffer and busy register.

Whole sign-off of run 10 (commit 71b53cf)
-----------------------------------------

``signoff run signoff/sortpack_1200.toml --record`` on the layout of run 10
passed every check but one: lock, rebuilt (``views_1200`` of this layout),
placement, size, bench (539.2 cycles a vector at 833 ps), structure, design,
mutants, coverage, frozen, grid, gatesim, crossings, macros, lvs,
electrical, parasitics, corners, slack (setup +18.7 ps at SS, hold +16.5 ps
at FF in both modes), power, equiv, routing, drc, rtl, constrained,
exceptions, clocks (the port-register skew rule now holds), sdc, goals and
faults (10 of 10). It failed ``ir``: 3.18% drop on VSS against the limit of 3% (VDD
2.80%), at the clock leaf buffer ``clkbuf_leaf_107__3224_`` at (40.23,
83.16) um, in the short rows between two stacked run banks of the west
column. That spot has been the worst point of the grid since release 1.1
(the run record "Power grid: M8 and M9 mesh" names it for VDD); run 9's layout read 2.67% VSS there.
The miss stands as a pending row of the grade's configuration.

Run 11: no rows between stacked macros (not kept)
-------------------------------------------------

Rows stopped 1.08 um above and below each macro (0.54 um in the base), which
left no row in the gaps between stacked banks. A placement blockage over the
gaps had failed at once, since the taps of those rows lay under it. Without
the rows the placement changed: the tree's repair ended at -51.2 ps with 831
hold buffers, and global routing overflowed by 95 tracks with setup at
-20.9 ps after its repair, so the step stopped. The settings went back to
run 10's, whose layout stands as the grade's best routed database.

Own checks on the run 10 layout
-------------------------------

On the layout of 13d9aa3, each a ``make GRADE=1200`` target at commit 71b53cf
or later with no layout step rerun:

- ``check-dft``: scan shift through all eight chains (2,303 flops on each of
  chains 0 to 6, 217 on chain 7, no wrong bit), the floorplan and scan
  targets (27 of 27), SLVT 5.65% synthesized and 11.45% placed, and the
  four-state reset simulation.
- ``check-refill``: 4 cycles on every leaf and bank pair, and
  ``FIGURE refill_max_cycles 4`` over 512 lone requests on the whole design.
- ``check-power`` at 833 ps: standard-cell power 1.00 mW idle against
  40.5 mW at full load, 2.48% against 18%.
- ``check-views`` on ``views_1200`` against the whole sign-off: every SDC
  session within 1 ps of sign-off (func SS setup 18.52 against 18.72 ps),
  the LEF's pins on the final DEF, and the models no kinder than flat
  sign-off.
- ``report-paths``: the worst slacks equal sign-off's (setup +18.719 ps,
  hold +16.509 ps); the tables are ``runs/reports/worst_paths_1200.rst``.

Run 12: two rows left in each gap (trial, not kept)
---------------------------------------------------

In a clone of commit 99b2df2 with rows stopping 0.81 um above and below a
macro (two rows left in each gap between stacked run banks), the layout
routed with +20.7 ps setup and +15.0 ps hold in its own timing and 44 tracks
of overflow. Sign-off (``--only power,ir,slack``): setup +26.3 ps, hold
+14.5 ps, VSS drop 1.88%, but VDD 4.19% at another clock leaf buffer
(``clkbuf_leaf_48__3224_`` at (37.21, 89.91) um), just west of the west run
column. The drop follows the clock leaf buffers that the tree puts at the
edges of the stacked run banks, where the grid is thinnest; keeping those
buffers off the macro edges, rather than taking rows away, is the next thing
to try. Sign-off also named the pending row, since nothing failed under it
on that layout.

Runs 13 to 21: tree buffers off far rail ends and out of packs
--------------------------------------------------------------

Runs 10 and 12 put the worst drop at clock buffers, which draw far more
than other cells: in run 12's sign-off power the median tree buffer drew
12.3 uW and the median other cell 0.034 uW, and the 1,082 tree buffers
14.0 mW of the cells' 37.7 mW. Reading run 10's final DEF: 45 clock buffers,
29 of them leaves of one gated branch, stood in the four rows between run
banks 1 and 2 of the west column (x 36 to 50 um, y 82.6 to 83.7 um), where
the tree had put the middles of their loads on the macros and the legalizer
had packed them into the nearest rows. Reading run 12's sign-off voltages
along the rows west of that column: a VDD rail there ends at the macro at
x = 37.8 um, and its last VDD stack is at x = 25.93 um (the M9 straps of the
logic band are 16.2 um apart by net); the drop rose from 2 to 5 mV at the
stack to 10 to 27 mV at the rail's end, and the five leaf buffers at that
end brought it to 29.3 mV. The M8 and M9 straps are release 1.2's and
frozen, so the buffers had to move.

To judge runs before a sign-off, a scratch probe outside the repository
solved each net's static drop on a final DEF with the open tools, with the
per-instance powers of run 12's sign-off (cells that run did not have, about
8,000 per layout, mostly repair buffers, at zero) and the M9 pins as
sources. On run 12's own DEF it read what sign-off read (VDD 4.19%, VSS
1.88%); on run 14 it read VDD 2.99% where sign-off read 3.38%, so it reads
low by a few tenths near the worst point.

- Run 13 (main working tree, stopped after the tree): a clock cell whose drop
  in the flow's own solve (default activity, SRAMs at 2.75 mW) was over
  1.5% moved to a place under 1.0%. That solve read VDD 6.09% at logic cells
  at the same rail end, with default activity on every net; 425 clock
  cells moved and its worst drop did not fall (VDD 6.10%, VSS 3.95%). The
  flow's solve does not rank places as sign-off's does, so the rule went
  over to the rails' geometry. Stopped.
- Run 14 (main working tree): tree cells legalized with 9 sites free on
  each side, and a clock cell farther than 4 um from the last stack of a
  rail that ends moved to the origin of a logic cell without that fault. 78
  moved, but the legalizer pushed 51 back. Routed: layout setup +27.8 ps,
  hold at FF +16.7 ps, 14 tracks of overflow. Sign-off (``--only
  power,ir``): VDD 3.38% at ``clkbuf_leaf_1_clk`` (36.94, 82.35) um, at
  such a rail end; VSS 2.07%; power 125.0 mW.
- Run 15 (clone): as run 14, but a clock cell traded places with a logic
  cell at least as wide, so nothing pushed it back: 98 traded, none left
  at a far rail end. Setup +19.2 ps. The probe read VDD 3.24% at the two
  root buffers of gated branches, now in the rows west of the gap, where
  the traded cells had gathered; VSS 2.88% at a pack in the upper gap.
- Run 16 (clone): trades, and a second fault, a pack: more than 3 um of
  clock cells in the cell's row and the rows above and below within 4 um
  of its sides. 557 cells had a fault; the trades moved logic cells,
  flops among them, up to 30 um, and setup fell to +14.9 ps after the ECO.
  Probe VDD 2.22%, VSS 1.22%.
- Run 17 (clone): the cell moves into free row space instead, and no other
  cell moves; pack limit 3 um. 447 moved; setup +15.2 ps; probe VDD 1.47%,
  VSS 1.70%.
- Run 18 (clone): pack limit 6 um. 356 moved, 10 um on average; setup
  +20.1 ps; probe VDD 1.30%, VSS 1.45%.
- Run 19 (clone): only the tree's buffers and inverters move (the clock
  gates and the SRAM clock branches, placed by the tree step for timing,
  stay), and every setup repair of the grade aims at 30 ps (was 15): sign-off
  has read the grade's setup about 11 ps under the layout's own. 345 moved;
  global route overflow 15 tracks; layout setup +34.1 ps, hold at FF
  +16.8 ps after the ECO. Probe VDD 1.94%, VSS 1.33%.
- Run 20 (main working tree, to tell the two changes of run 19 apart): as
  run 19 with setup repair at 15 ps: setup +15.7 ps; probe VDD 1.66%, VSS
  1.93%. The repair aim, not keeping the gates in place, is what recovered
  setup.
- Run 21: run 19's settings committed (d07b9f5) and rebuilt in the main
  tree at 8 threads: its final DEF equals run 19's byte for byte. The base
  layout's tree and final DEF, rebuilt after ``flow/cts.tcl`` learned the
  step, equal release 1.2's byte for byte.

Sign-off check of run 21 (commit 99fb3da)
-----------------------------------------

``signoff run signoff/sortpack_1200.toml --only
power,ir,slack,clocks,placement,routing --record`` on run 21's layout:
placement, slack (setup +17.49 ps at SS, hold +16.25 ps at FF, both modes),
power (125.15 mW) and routing passed; ``ir`` passed both drops, VDD 2.06%
(14.4 mV at a logic cell at the rail end west of the west run column, at
(35.67, 82.35) um) and VSS 1.49% (at a root buffer of a gated branch), and
failed only on the pending row, under which nothing failed any more, so the
row was removed. ``clocks`` failed one of 16 items: the port-register skew
rule, ``u_core_reset.u_sync.q`` at 291.4 ps against a mean of 339.1 ps at SS,
47.7 ps early against at most 41.65 ps. The moves had put the mean about
17 ps later, and the register was on the tap 25 ps before its own leaf
(``CLOCK_EARLY_REGISTERS``). The record kept 8 figures of these checks in
``runs/signoff.csv``. The sign-off's setup, 16.6 ps under the layout's own
+34.1 ps, is 0.5 ps over the release bar.

Run 22: the core reset synchronizer on its own leaf
---------------------------------------------------

The taps of that register's branch are about 25 ps apart, so no tap lies
between its own leaf (about 22 ps before the mean at sign-off, by the step
it took) and the one it had. ``CLOCK_EARLY_REGISTERS`` is empty for the
grade now, and the setup repair's 30 ps aim has to take the transmit paths
that the earlier clock had eased in run 10.

Run 22 routed with layout setup +30.6 ps and hold +16.8 ps at FF after the
ECO: 3.5 ps less setup than run 21, whose sign-off setup had been only
0.5 ps over the release bar.

Run 23: transmit ready taken 25 ps later in the layout
------------------------------------------------------

Sign-off's worst setup ends in run 21 were all ``tx_tready`` into
``u_tx.skid_word`` (+17.5 to +20.3 ps): sign-off counts the input's budget of
455 ps from the reference register's late clock, 368 ps at SS on that
layout, while the layout's constraints count it from the mean arrival
(``at_mean_arrival``), so the layout read those paths about 16 ps better. Two
hold buffers of 110 ps sat on the path (the input's hold at FF). The grade's
layout constraints now take ``tx_tready`` as arriving 25 ps later than its
budget in every repair (``constraints/flow_1200.sdc``), which is stricter
than sign-off and leaves its hold alone. The timing-driven placement
changed with it, and so did the tree: 189 tree buffers had a fault and moved,
8.0 um on average (50 from far rail ends, 139 out of packs; after legalizing
32 stood in a pack again). Routed: 21 tracks of overflow, layout setup
+31.1 ps and hold +16.9 ps at FF after the ECO; the scratch probe read VDD
1.57% and VSS 1.24%.

Sign-off (``--only slack``) on run 23's layout: setup +40.0 ps at SS, hold
+15.7 ps at FF, both modes. Its layout is the grade's release candidate
(commit 6e9101b); ``views_1200`` was written from it, and ``--only
slack,placement,routing,power --record`` renewed the grade's figures in
``runs/signoff.csv`` (the routed wire length had moved 2.9% from run 21's).
