Power grid: M8 and M9 mesh
==========================

The specification puts the supply on M8 and M9. Until now the grid carried
M8 only in the core ring, and the M9 straps, all vertical, met only at the
ring. The grid now has M8 straps over the rows and over the macros, each
joined to the M9 straps of its net at every crossing, and every crossing of
an M9 strap with a rail or a macro supply pin of its own net holds its via
stack. The layout was built on commit 52c2048 with the changes to
``flow/pdn.tcl`` and ``flow/config.mk``, by ``make THREADS=4 floorplan place
cts``, ``make THREADS=4 build/pnr/5_1_groute.odb`` and ``make THREADS=4
route final gds``. The trials ran the same steps, each into a folder of its
own (``PNR_DIR``), from the same floorplan. The present grid was rebuilt
from commit 52c2048 in the same way, and its global route, placement drop
and final DEF equal those of the signed-off build.

Method
------

M8 runs parallel to the rails. Each of the three earlier grids with M8
straps (run record "Power grid: M8 straps over the rows") laid straps over
rails, so the stacks from those rails to M9 had to pass through a strap, and
the grid generator dropped them or left rails cut off. The new straps never
cover a rail or a macro supply pin:

* Over the rows, 0.144 um straps run midway between two rails, which are
  0.27 um apart. A stack lands on M8 within 0.02 um of its rail, so 0.043 um
  is left on each side, over the 0.04 um spacing of M8. The same-net pitch
  is eight rows (2.16 um).
* Over the macros, 0.192 um straps run midway between two M4 supply pins,
  which alternate between the nets every 0.384 um, at a same-net pitch of
  3.072 um. A staging macro mirrored top to bottom has its gaps 0.24 um
  higher and a macro grid of its own.
* M8 to M9 vias take a cut pitch of 0.114 um. The stacks keep the wider of
  the V6 and V8 pitches as before.

Missing stacks
--------------

The present grid lacked 494 stacks, all on VDD: 382 on rails where an M9
strap reached into the 1.08 um strip beside a macro (beside the west run
column, the payload column and the west staging column), and 112 on the
payload macros, whose first VDD strap reaches into the strip of the east run
column. The strip was the halo of the macro grid, which keeps the core
grid's stacks out. The rows already stop 1.08 um short of a macro's side,
so the halo guarded nothing, and the macro grids now have none. That alone
brought every stack back (grid B below). The payload macros had been the
worst points of the placement step's drop on VDD::

    present grid  u_payload.u_payload_bank_0.u_macro,VDD,M1,129.3200,118.8000,0.694308
    grid B        u_payload.u_payload_bank_0.u_macro,VDD,M1,129.3200,118.8000,0.696814

The grid generator writes its report of failed vias only when some fail, so
an old report outlived the runs that had none. The power grid step now
deletes it first.

Results at global route
-----------------------

Stacks and tracks are counted by ``scripts/grid_figures.tcl``, run by the
layout tool on ``5_1_groute.odb`` (``IN_DB``). A stack is present when a V2
cut (rails) or a V4 cut (macro pins) lies inside the crossing. A vertical
track counts as cut where a supply shape, widened by the spacing and half a
wire, covers it anywhere in the channel. Use is the global router's usage
over its capacity in the channel's gcells. On the present grid the script
reports the 494 missing stacks.

The first drop is the placement step's own (2.5 mW a macro, default
activity, fed over all M9 pin shapes, as the sign-off check feeds the block).
The second is our own analysis of the same placements, not committed: the
pins were removed and the block fed by 16 um sources every 50 um, every
second one on each net, with the resistances that the sign-off check uses
(M8 and M9 at 0.401 ohm a square).

.. list-table::
   :header-rows: 1

   * - grid
     - crossings without a stack
     - overflow (tracks)
     - drop VDD / VSS, M9 pins fed
     - drop VDD / VSS, fed every 50 um
   * - A: present, M8 in the ring only
     - 494
     - 6
     - 0.81 % / 0.38 %
     - 8.99 % / 8.25 %
   * - B: A, macro grids without halo
     - 0
     - 4
     - 0.47 % / 0.41 %
     - 8.83 % / 8.26 %
   * - C: B, M8 over the macros
     - 0
     - 4
     - 0.47 % / 0.41 %
     - 8.81 % / 8.22 %
   * - D: C, M8 over the rows (kept)
     - 0
     - 4
     - 0.47 % / 0.41 %
     - 4.53 % / 4.23 %

.. list-table::
   :header-rows: 1

   * - grid
     - channel
     - tracks cut by the grid, M3 / M5 / M7
     - global route use, M3 / M5 / M7
   * - A
     - bank
     - 5.3 / 5.3 / 6.9 %
     - 58.2 / 56.3 / 43.6 %
   * - A
     - staging
     - 5.4 / 6.3 / 6.8 %
     - 72.3 / 75.0 / 63.0 %
   * - B, C, D
     - bank
     - 4.8 / 4.9 / 6.3 %
     - 58.4 / 56.7 / 43.0 %
   * - B, C, D
     - staging
     - 4.7 / 5.3 / 5.7 %
     - 71.1 / 73.5 / 62.4 %

Grids B, C and D placed and routed alike, since M8 carries no signal and
its straps and vias touch no routing layer. Grid A cut a few more tracks,
because beside the west run column the stacks under one strap stood at two
places. The worst VSS point in the placement step moved from a run bank to
a clock gate above the east run column (2.86 mV against 2.64), a change of
placement, not of the grid.

With every M9 pin fed, M8 changes the drop by less than the digits shown.
Fed at points, the straps over the rows halve it, because each M9 strap then
draws on its neighbours through M8. The straps over the macros alone do
little, since they join only the few M9 straps over each column.

Sign-off
--------

``signoff run signoff/sortpack.toml -j 4 --only grid,power,ir,drc,routing
--out build/so_pdn`` on grid D::

    PASS  grid         7 of 7 items passed, 263 s
    PASS  routing      6 of 6 items passed, 689 s
    PASS  power        4 of 4 items passed, 729 s
    PASS  ir           2 of 2 items passed, 940 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 29 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1548 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 50524 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: wire_length_um=6.3139e+05 power_mw=112.69

    drop/VDD  2.0264 % (at most 3), 14.2 mV at clkbuf_leaf_161__3219_ (109.998, 59.13)
    drop/VSS  1.8959 % (at most 3), 13.3 mV at clkbuf_leaf_9__3220_ (48.168, 83.16)

The present grid's final DEF and GDS were run through ``--only
grid,power,ir`` from a copy of the configuration that names them (drc was
not run there). Both grids' worst points are clock buffers in the short rows
between two stacked run banks.

.. list-table::
   :header-rows: 1

   * - figure
     - grid A
     - grid D
   * - sign-off drop VDD
     - 2.06 % (14.4 mV)
     - 2.03 % (14.2 mV)
   * - sign-off drop VSS
     - 2.20 % (15.4 mV)
     - 1.90 % (13.3 mV)
   * - power at TT with macros
     - 112.76 mW
     - 112.69 mW
   * - router violations, final check
     - 0
     - 0
   * - setup slack at SS, hold slack at FF (final step)
     - 21.2 ps, 8.1 ps
     - 17.8 ps, 7.5 ps
   * - sign-off drc
     - (not run)
     - 0 violations

Not checked
-----------

Timing comes from the flow's final report alone, and no whole sign-off was
run. The drc check ran the deck on 89 of 442 windows. The M9 straps stand
0.8 um west of the quarter points that the strap script aims at, because the
grid generator takes a strap's offset as its centre; they were left in
place. The feed every 50 um is our own model, not one that the
specification gives.

On the closure layout
---------------------

Grid D went into the closure layout (commit a194106), whose netlist also
carries the RTL and scan changes of the closure work. The whole sign-off of
that layout measured 2.30% on VDD and 2.11% on VSS. To compare the grids on
the same netlist, the layout was rebuilt from the floorplan with grid A (the
grid script and settings of 3998efb) and sign-off's grid and IR checks were
run on it:

.. list-table::
   :header-rows: 1

   * - figure, closure netlist
     - grid A
     - grid D
   * - sign-off drop VDD
     - 2.28% at a clock leaf buffer (45.4, 107.2)
     - 2.30% at a clock leaf buffer (44.9, 106.7)
   * - sign-off drop VSS
     - 2.16%
     - 2.11%
   * - global-route overflow (tracks)
     - 10
     - 4
   * - crossings without a stack
     - 494
     - 0

On this netlist the two grids are within 0.05 point on each rail. The worst
VDD point sits in the short rows between the stacked run banks in both,
where a clock leaf buffer draws from rails that the M9 straps reach only at
the column's edges, and M8 above the rows does not change that. Sign-off
feeds each rail over all its M9 pin shapes, so the gain that the mesh shows
under point feeds (our own 50 um model above) is not seen by it. We keep
grid D, which routes with less overflow and has a stack at every crossing.
Strengthening the rails in the rows between the stacked banks is the next
step for the VDD figure.
