Power grid: M8 straps over the rows
===================================

The first grid had M8 straps across the core next to the M9 straps, with
via stacks from the M2 rails and from the macros' M4 supply pins up to M9.
The run used a placeholder netlist with the block's ports, its sixteen
macros in their planned instance paths and about 21,000 flops, since the
first synthesis did not exist yet.

Cause
-----

M8 runs parallel to the rails. Wherever an M8 strap covers a rail, the
stack from that rail to M9 has to pass the strap, and the grid generator
drops it as obstructed. A rail that lies under a strap along its whole
length then has no stack at all. The first run stopped in the grid
generator::

    [WARNING PDN-0178] Remaining channel (225.0180, 33.4710) - (238.9500, 34.5690) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

With an extra M2 to M8 connection the grid was built, but the check found
the covered rails cut off::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 30 part(s) with 179 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Narrow M8 straps laid on rails of their own net failed the same way, since
the stack of the rail under the strap is dropped too.

Fix
---

M8 is kept to the core ring. The M9 straps carry the block pins, cross every
rail and every macro's supply pins, and are twice as dense over the macro
columns and the two channels as over the logic bands. Stacks take the wider
of the two cut pitches that V6 and V8 need (0.114 um).

.. list-table::
   :header-rows: 1

   * - grid
     - result
     - failed stacks
     - static drop, VDD / VSS
   * - M8 and M9 straps
     - PDN-0179, no grid
     - (not built)
     - (not run)
   * - M8 and M9 straps, M2 to M8 joined
     - PSM-0069, 30 parts cut off
     - 2,361
     - (not run)
   * - M8 ring, M9 straps
     - all shapes connected
     - 256
     - 0.81 % / 1.10 % after placement

The 256 stacks that are still dropped lie where an M9 strap crosses the rows
beside a macro's pin edge, and the rails there are fed from the next strap.
The drop was computed in the placement step with 2.5 mW per macro, default
activity for the cells and the M9 straps as sources. It is an estimate, and
sign-off measures it again on the routed design.
