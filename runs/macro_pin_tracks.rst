Floorplan: macro pins on the routing tracks
===========================================

The fakeram pins are 24 nm squares on M4 at the macro's edge, reached by M4
on its own track or from an M5 track above. The first floorplan snapped the
macros to the site and row grids only. The run used the placeholder netlist
described in the power grid record.

Cause
-----

A site is 54 nm and an M5 track pitch 48 nm, so a macro on the site grid
puts its pin edge on an M5 track only at some positions, and mirroring
moves the pins to the other edge. The floorplan report counted the signal
pins that missed a track::

    macro signal pins off the M4 or M5 tracks: 2136

These were the pins of the east run bank column and the payload column, and
of the east staging column.

Fix
---

Each macro is now moved by whole sites and rows, up to eight of each, until
its first signal pin lies on an M4 track and under an M5 track, and each
column is placed twice so that it stays centred after the upward snapping.

.. list-table::
   :header-rows: 1

   * - floorplan
     - pins off track
     - run bank column centre off the core's
   * - site and row grid only
     - 2,136 of 3,740
     - 0.0 um
   * - track search
     - 0
     - 3.5 um, then 0.8 um with the second pass
