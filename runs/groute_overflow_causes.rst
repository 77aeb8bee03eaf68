Global route: via stacks, pin blocks and the bands
==================================================

The first global routes overflowed by 967 and 986 tracks (record "Global
route: overflow at the staging channel"). We took the new synthesis (64,158
cells) through floorplan, placement, clock tree and global route in trial
runs, judged each change by the placement's congestion estimate, the global
route's congestion report and a heat map of it, and kept what removed a
cause. Every run used eight threads.

Causes and fixes
----------------

Staging pin blocks. Each fakeram7_64x256 has its 256 read-data pins on
consecutive M4 tracks over 12.2 um of its edge, and its 256 write-data pins
likewise. Unmirrored, the two staging columns put these blocks opposite each
other, so both sets of pins escaped on the same tracks of the channel, and
the tightest gcells lay at the east column's pin edge. The east column is now
mirrored top to bottom (MX). Each dense block then faces the other column's
sparse address and control pins, and the overlap of dense blocks fell from
24.5 um to 8.8 um a macro pair.

Via stacks. Every stack from an M2 rail to an M9 strap was as wide as the
strap, 14 cuts a level, so M3, M5 and M7 were barred under the whole strap at
every rail. Over the channels, where the straps stand 8 um apart, that was
about 45% of the vertical tracks. The stacks now have two cuts a level
(``PDN_STACK_CUTS``), for the rails and for the macros' supply pins. A rail
carries a few microamperes, and the placed drop stayed under 1%. The global
router's M3 capacity rose by 32% and M5's by 8%::

    before  M3  Vertical  1121594 ...      after  M3  Vertical  1485143 ...

Staging channel. With 20 um, 218 of the 1,024 write-buffer registers were
placed in the transmit band, east of the east staging column, and their
wires crossed back over the macros on M6 to the pins at its west edge. The
transmit band's registers fill about 40% of 8 um, so the channel took 4.5 um
of the band (24.5 um, band 8 um).

West band. A quarter of the sort network (about 3,700 cells) and a third of
ingress were placed east of the bank channel, because the west band held
them at 73% and the exclusive channel pushed the overflow around it. Their
wires to the crossbar crossed the east run column on M6 and overflowed at its
pin edge. Rows of 7.5 and 8.9 um beside the macros still got endcap taps, so
the least band width is now 10 um. The pack band, which has room beside the
staging block, went from 14 to 10 um and the west band from 26.1 to 32.1 um.

M6 and M7 reserve. Over the macros M6 is the only horizontal layer, and the
last overflow sat at macro pin edges on M6 alone, while the router closed
routes that overflowed by thousands of tracks (record "Detailed route:
timing views in the router"). M6 and M7 keep back 10% of their tracks, the
lower layers 25%.

Pin edge strip. The last track of overflow lay in the bank channel 3.5 um
from the east run column, among clock and crossbar wires bound for the pins.
The rows now stop 1.08 um short of a macro's side instead of 0.54 um
(``MACRO_ROWS_HALO_X``), which leaves the pin escapes on M4 and their vias a
strip without cells. The same halo above and below the macros took away
the rows between stacked macros as well, where the clock buffers beside the
macros' clock pins stand, and the hold buffers rose from 586 to 1,883, so
the vertical halo stays at 0.54 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed estimate (tracks)
     - global route overflow (tracks)
     - hold buffers
   * - b
     - new netlist, east staging column MX, clock leaf buffers BUFx12f
     - 1,740
     - 1,062
     - 708
   * - d
     - rail stacks of two cuts
     - 235
     - 116
     - 648
   * - e
     - macro stacks of two cuts
     - 259
     - 140
     - 688
   * - f
     - M6 and M7 reserve 15% (on e)
     -
     - 46
     -
   * - h
     - staging channel 24.5 um, transmit band 10 um
     - 16
     - 47
     - 654
   * - m
     - west band 32.1 um, pack band and transmit band narrower
     - 2
     - 6
     - 735
   * - m2
     - M6 and M7 reserve 10% (on m)
     - 2
     - 1
     - 735
   * - r
     - rows 1.08 um short of macro sides
     - 0
     - 0
     - 586
   * - flow
     - ``make route``, payload column 0.236 um from the east run column
     - 0
     - 0
     - 639

Payload column. The first ``make route`` with these changes routed with 4
markers left and 448 more that the router does not count: the payload
column stood 0.02 um from the east run column, after its place was snapped
to the site grid, and each column's M4 supply pins broke the spacing rule
at the other's edge. The column now stands at least 0.2 um away
(``PAYLOAD_COLUMN_GAP``), and the router's check of the routed design found
nothing.

Tried and dropped
-----------------

Placement blockages over the rows between stacked macros of a column, where
about 1,600 cells (repair and clock buffers most of all) had been
legalized, removed the overflow at the east run column's edge but raised it
elsewhere (71 and 156 tracks), because those cells went into the channels,
and the clock buffers beside the macros' clock pins were pushed up to 46 um
away, which spread the SRAM clock leads from 15 to 68 ps.

Not checked
-----------

The trials' slack figures come from the global route step's own report,
with estimated parasitics. The static drop is the placement step's estimate
with 2.5 mW a macro.
