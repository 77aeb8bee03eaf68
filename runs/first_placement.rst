First placements: channel width, top-level gates and setup repair
=================================================================

Four runs of ``make place`` on the first synthesized netlists decided the
bank channel's width, which cells belong to the two placement regions, and
the setup repair in the placement step. Synthesis was rerun between the
first and the second run and again before the fourth, so the cell area
moved from 9,284 to 9,891 and then 9,775 um2. Timing is at SS with ideal
clocks, 5% derates and 27 ps of setup uncertainty.

Run 1: planned channel
----------------------

With the bank channel at its planned 40 um and the regions filled by
instance prefix alone, the channel came out at 77.2% after the scan swap,
and global routing found 793 of its 1,398 overfull gcell edges there. The
worst paths ran from one prefetch leaf to another through gates that
carry no unit prefix::

    u_prefetch.g_leaf[1].head_key[32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    _07769_/Y (INVx1_ASAP7_75t_R)
    _08054_/Y (AO32x1_ASAP7_75t_R)
    ...
    u_prefetch.g_leaf[0].head_key[20]$_DFFE_PP_/D   -170.06   slack (VIOLATED)

Synthesis leaves about 3,400 gates at the top level. The exclusive region
kept those of the channel's own logic out of the channel.

Run 2: channel sized from the netlist
-------------------------------------

The scan swap now runs right after the floorplan is initialized, so the
floorplan sees the scan flops' area. The bank channel is as wide as its
cells need at a density of 0.62, and at least 40 um, which gave 48.8 um.
A top-level gate whose cell neighbours all belong to one region's units
joins that region. The channel fell to 63.7% and its overfull edges to 336.
The worst path moved to the sort network in the narrower west band, where
x1 drivers on long wires set the delay (167 ps from one SDFHx1 output
into 14 fF).

Run 3: setup repair
-------------------

A ``repair_timing -setup`` pass after ``repair_design`` sized and buffered
those drivers. What remained were the transmit data ports::

    _8808_/Y (OA22x2_ASAP7_75t_L)
    _8809_/Y (INVx1_ASAP7_75t_L)       9.63 fF  127.87 ps slew
    output12252/Y (BUFx2_ASAP7_75t_L)
    tx_tdata[70] (out)                 -29.71   slack (VIOLATED)

The gates between the transmit registers and the pins were top-level
gates with a port on one side, which the rule of run 2 counted as outside
the staging region. The region includes the transmit band at the east
edge, so these gates were kept away from their pins.

Run 4: ports count for neither side
-----------------------------------

Ports no longer count as outside, so those gates join the staging region
and sit in the transmit band. Every endpoint then met setup.

.. list-table::
   :header-rows: 1

   * - run
     - bank channel
     - channel use
     - WNS (ps)
     - TNS (ps)
     - overfull gcell edges (channel)
   * - 1
     - 40.0 um
     - 77.2 %
     - -170.1
     - -126,125
     - 1,398 (793)
   * - 2
     - 48.8 um
     - 63.7 %
     - -239.9
     - -23,233
     - 1,751 (336)
   * - 3
     - 48.8 um
     - 64.0 %
     - -49.2
     - -212
     - 2,218 (349)
   * - 4
     - 48.9 um
     - 64.0 %
     - +27.7
     - 0
     - 1,847 (420)

The overfull edges are counted against 70% of each layer's tracks (a
global-routing adjustment of 0.3), and the router reported free tracks on
all of them. The staging region then held 428 of the overfull edges, at the
pin edges of the staging banks. The run 4 placement has 74,529 cells, 5.9%
of them SLVT, and a static drop of 0.30% on VDD and 0.55% on VSS with
2.5 mW per macro and default activity, an estimate until sign-off measures
it on the routed design. Hold and the clock tree are not judged here.
