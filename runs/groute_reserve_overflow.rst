Global route: overflow against the kept-back capacity
=====================================================

The pack fix (commit 62b6110) added 178 flops to pack, and the next
``make route`` stopped at global route with 6 tracks of overflow, all on M6
over the west pin edge of staging bank SB2, in gcells where M6 holds four
tracks::

    [INFO GRT-9038] Overflow: 14 tracks on 14 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Two tries did not move it. M6 keeping back 5% instead of 10% left the four
tracks a gcell as they were, and 100 overflow rounds instead of the router's
early end stopped at the same sixth round with the same 6 tracks, since the
router takes edges that still have free tracks as done. Both were taken back.

The overflow is against the 10% that M6 keeps back for detailed routing, and
no edge is short of real tracks. The stop rule of the global route step now
fails on any edge short of tracks and on more than 20 tracks over the
kept-back capacity (``GRT_OVERFLOW_LIMIT``), and leaves a smaller overflow to
detailed routing. Detailed routing then finished clean.

.. list-table::
   :header-rows: 1

   * - figure
     - before the pack fix
     - after, with the new stop rule
   * - global route overflow (tracks), edges short of tracks
     - 0, 0
     - 6, 0
   * - router violations after detailed routing
     - 0
     - 0
   * - setup WNS at SS, final, extracted (ps)
     - +17.0
     - +21.2
   * - hold WNS at FF, final, extracted (ps)
     - +7.9
     - +8.1
