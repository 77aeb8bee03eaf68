Worst paths and clock branches of the signed-off layout
=======================================================

We timed the layout of the second whole sign-off (layout of commit 3004271,
record "Second whole sign-off: SIGNOFF PASS") the way sign-off times it, to
see which paths hold the last picoseconds and how they map onto the timing
risks of the plan. ``make -j3 report-paths`` (``SIGNOFF_RUN`` names the
sign-off run folder, by default the one that ``make signoff`` writes) reads
the final DEF, the parasitics that the sign-off run extracted
(``parasitics/SS.spef`` and ``FF.spef`` of its folder, not the layout's own
``6_final.spef``, which is a different extraction) and each mode's SDC, in one
OpenROAD session for each mode and corner, with propagated clocks, 5% derates
and 27 ps setup and 8 ps hold uncertainty from the SDC. It writes
``build/reports/worst_paths.txt`` and an excerpt with the tables below
(``build/reports/worst_paths.rst``). The tables here are that excerpt from
the run on the signed-off build.

The worst slacks equal the sign-off report's figures to the femtosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off report
     - ``make report-paths``
   * - setup, ``func`` at SS
     - 28.147 ps
     - 28.147 ps
   * - hold, ``func`` at FF
     - 8.210 ps
     - 8.210 ps
   * - hold, ``shift`` at FF
     - 8.210 ps
     - 8.210 ps

One setting had to follow sign-off closely. The kit's clock gate makes its
clock arc conditional on ``ENA`` or ``SE``, and with ``scan_en`` tied to 1 in
``shift`` the timer drops the arc. Every gated branch then loses its clock,
and the worst hold in ``shift`` came out at 12.3 ps on a ring input instead of
8.2 ps. The script reads the clock gate's Liberty without that condition, as
the sign-off run does.

Setup
-----

.. list-table:: Setup, func at SS, ten worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 28.15
     - 17 (2)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[3].request_end[3]$_DFFE_PP_/D``
   * - 2
     - 28.21
     - 16 (2)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[3].request_end[7]$_DFFE_PP_/D``
   * - 3
     - 28.77
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.g_leaf[2].request_start[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].request_end[5]$_DFFE_PP_/D``
   * - 4
     - 31.00
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.g_leaf[2].request_start[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].request_end[6]$_DFFE_PP_/D``
   * - 5
     - 34.37
     - 16 (2)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[3].request_end[4]$_DFFE_PP_/D``
   * - 6
     - 35.98
     - 17 (2)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[3].request_end[5]$_DFFE_PP_/D``
   * - 7
     - 36.82
     - 18 (3)
     - u_prefetch
     - ``u_prefetch.g_leaf[7].request_start[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[7].request_end[5]$_DFFE_PP_/D``
   * - 8
     - 37.30
     - 17 (2)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[9]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].pop_end[3]$_DFFE_PP_/D``
   * - 9
     - 39.97
     - 18 (2)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[9]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[5].request_end[3]$_DFFE_PP_/D``
   * - 10
     - 40.55
     - 18 (3)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[6]$_DFFE_PP_/D``

Levels count the cells from the launching register to the capturing one, and
buffers and inverters among them are in parentheses.

None of the ten is one of the plan's risks. All ten end at the run end
registers of a leaf's refill address generator (``request_end``,
``pop_end``), which compute the end of the next run of the group as
``run_end(start + group_length, run_length, count)``: a 12-bit add, a second
add and two compares against the vector length, and a three-way select. The
worst path spends 833 ps from the clock pin to ``D``, and its adder is a
ripple chain of seven ``MAJx2`` cells after a full adder::

    u_prefetch.group_length[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)    89.53  399.25
    rebuffer10120/Y (INVx2_ASAP7_75t_SL), fanout 17, 83.9 ps slew  47.12  446.38
    u_prefetch._19194_/SN (FAx1_ASAP7_75t_L)                        80.59  553.78
    u_prefetch._23108_/Y ... _25751_/Y (7 x MAJx2)                         957.20
    u_prefetch.g_leaf[3].request_end[3]$_DFFE_PP_/D                       1142.57
    slack (MET)                                                             28.15

Paths 8 and 9 start at the sequencer's vector length (``slot_count``, as
``pass_count``) in the north band and run into the bank channel.

For more margin on these paths we would try, in this order:

* Upsize the driver of ``group_length[0]`` (an ``INVx2`` with 17 loads and
  84 ps of slew) and let repair swap the ``MAJx2`` carry chain to LVT or SLVT.
  SLVT is at 7.9% of the placed cells against the 32% limit.
* For paths 8 and 9, a stronger driver on ``pass_count`` or the sequencer
  placed nearer the bank channel's north end.
* With the RTL open again, compute ``request_start + group_length`` one cycle
  ahead. A multicycle exception is not safe as it stands, since an empty run
  can end in the first cycle after ``pass_start``, in which ``group_length``
  has just been loaded.

Hold
----

.. list-table:: Hold, func at FF, five worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 8.21
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[25]$_DFFE_PP_/QN``
     - ``u_tx.out_word[101]$_DFFE_PP_/SI``
   * - 2
     - 8.90
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[128]$_DFFE_PP_/QN``
     - ``u_tx.out_word[130]$_DFFE_PP_/SI``
   * - 3
     - 9.10
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[233]$_DFFE_PP_/QN``
     - ``u_tx.skid_word[486]$_DFFE_PP_/SI``
   * - 4
     - 9.11
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[32]$_DFFE_PP_/QN``
     - ``u_tx.skid_word[339]$_DFFE_PP_/SI``
   * - 5
     - 9.35
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[248]$_DFFE_PP_/QN``
     - ``u_tx.skid_word[255]$_DFFE_PP_/SI``

The five worst hold paths in ``shift`` at FF are the same five, with the same
slacks, because the clock passes the gates in both modes and the scan inputs
keep their hold check in ``func``.

Every one is a scan hop from ``QN`` straight into the next flop's ``SI`` in
the transmit registers, inside the pack gate's branch. On the worst one the
capturing flop hangs on another leaf buffer of that branch and gets its clock
29 ps later. The hold repair after the tree aims at 5 ps of margin
(``HOLD_SLACK_MARGIN``), and these hops ended at 8 to 9 ps. None of them is one of the plan's risks.
The plan's open item on scan stitching within one gated branch does not help
here, since both ends are on one branch. Stitching by clock leaf, or a larger
hold margin in the repair after the tree, would. The hold buffers that this
costs are cheap on the transmit side, which has setup margin.

The plan's risks
----------------

The worst path of each risk, found by the units and pins at its ends:
register ends are functional ``D`` pins, the merge node runs from ``u_merge``
registers to ``u_merge`` (compare) and to ``u_prefetch`` (pop), the crossbar
return from the bank-side ``bank_ret_*`` registers to the leaf-side
``leaf_ret_*`` ones, and the SRAM rows end at every macro input pin but the
clock or start at the macros.

.. list-table:: Worst path of each plan risk, func
   :header-rows: 1

   * - risk
     - check
     - slack (ps)
     - levels (buffers)
     - startpoint
     - endpoint
   * - merge node compare
     - setup, SS
     - 105.01
     - 18 (3)
     - ``u_merge.g_node[7].u_node.head_key[1]$_DFFE_PP_/QN``
     - ``u_merge.g_node[3].u_node.head_key[45]$_DFFE_PP_/D``
   * - merge node compare
     - hold, FF
     - 27.48
     - 2 (1)
     - ``u_merge.g_node[2].u_node.tail_key[39]$_DFFE_PP_/QN``
     - ``u_merge.g_node[2].u_node.head_key[39]$_DFFE_PP_/D``
   * - merge node pop
     - setup, SS
     - 147.96
     - 13 (6)
     - ``u_merge.wb_bank[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[3].occupancy[0]$_DFFE_PP_/D``
   * - merge node pop
     - hold, FF
     - 88.90
     - 2 (0)
     - ``u_merge.g_node[4].u_node.tail_full$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].pop_position[4]$_DFFE_PP_/D``
   * - crossbar return
     - setup, SS
     - 146.38
     - 9 (4)
     - ``u_xbar.bank_ret_leaf[0]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[349]$_DFFE_PP_/D``
   * - crossbar return
     - hold, FF
     - 51.54
     - 4 (3)
     - ``u_xbar.bank_ret_key[201]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[313]$_DFFE_PP_/D``
   * - host port inputs
     - setup, SS
     - 170.25
     - 5 (5)
     - ``host_tdata[184]``
     - ``u_ingress.pin_beat[168]$_DFF_P_/D``
   * - host port inputs
     - hold, FF
     - 25.57
     - 3 (3)
     - ``host_tdata[31]``
     - ``u_ingress.pin_beat[31]$_DFF_P_/D``
   * - transmit port outputs
     - setup, SS
     - 104.50
     - 11 (8)
     - ``u_core_reset.u_sync.q$_DFF_P_/QN``
     - ``tx_tdata[171]``
   * - transmit port outputs
     - hold, FF
     - 48.12
     - 2 (1)
     - ``u_tx.out_word[110]$_DFFE_PP_/QN``
     - ``tx_tdata[110]``
   * - SRAM input pins
     - setup, SS
     - 106.20
     - 13 (5)
     - ``u_prefetch.leaf_req_bank[0]$_DFFE_PP_/QN``
     - ``u_xbar.u_run_bank_1.u_macro/addr_in[4]``
   * - SRAM input pins
     - hold, FF
     - 15.72
     - 1 (1)
     - ``u_tx.buffer_data[215]$_DFFE_PP_/QN``
     - ``u_tx.u_stage_bank_0.u_macro/wd_in[215]``
   * - SRAM read data
     - setup, SS
     - 137.62
     - 14 (3)
     - ``u_tx.u_stage_bank_1.u_macro/rd_out[33]``
     - ``u_tx.words_left[0]$_DFFE_PP_/D``
   * - SRAM read data
     - hold, FF
     - 118.53
     - 1 (0)
     - ``u_xbar.u_run_bank_2.u_macro/rd_out[28]``
     - ``u_xbar.bank_ret_key[132]$_DFFE_PP_/D``

Every risk keeps at least 104 ps of setup at SS and 15 ps of hold at FF, so
none of them limits the layout today. What we would try first on each, should
a new layout bring it near zero:

* Merge node (105 ps setup over 18 levels, 27 ps hold): LVT or SLVT cells on
  the 56-bit compare and the winner select.
* Crossbar return (146 ps setup, 52 ps hold): nothing at present. The path
  is one register stage each side of the bank channel, as planned.
* Ports: the transmit output path starts at the core reset synchronizer,
  which gates every ``tx_*`` output through 8 buffers. A stronger buffer tree
  for that reset would be tried before any change to the port budgets. The
  host input hold (25.6 ps) rests on three input buffers.
* SRAM pins: the closest hold of all risks (15.7 ps at a staging bank's write
  data pin) depends on the SRAM clock lead. The staging banks have the
  smallest lead, so ``SRAM_CLOCK_LEAD`` for their gate copy would go up
  first, paid for from the 138 ps of setup on their read data.

Clock tree
----------

.. list-table:: Clock tree by gated branch, func, late clock arrival at the sinks (ps)
   :header-rows: 1

   * - branch
     - sinks
     - macros
     - SS mean
     - SS max
     - SS skew
     - FF mean
     - FF max
     - FF skew
     - sinks by unit
   * - ``u_gate_ingress.u_cell``
     - 5590
     - 0
     - 315.82
     - 330.68
     - 31.82
     - 184.25
     - 192.70
     - 19.00
     - u_network:3683 u_ingress:1907
   * - ``u_gate_merge.u_cell``
     - 5523
     - 0
     - 314.02
     - 330.70
     - 26.12
     - 187.05
     - 198.31
     - 20.38
     - u_prefetch:4628 u_merge:895
   * - ``u_gate_pack.u_cell``
     - 3718
     - 0
     - 308.42
     - 325.58
     - 29.62
     - 181.03
     - 196.48
     - 27.38
     - u_tx:1974 u_pack:1744
   * - ``u_gate_xbar.u_cell``
     - 1032
     - 0
     - 323.67
     - 339.70
     - 27.36
     - 192.50
     - 207.10
     - 23.71
     - u_xbar:1032
   * - ``sram_clock_u_gate_xbar_u_cell_gate``
     - 8
     - 8
     - 260.36
     - 263.98
     - 7.23
     - 142.51
     - 146.27
     - 7.71
     - u_xbar:8
   * - ``sram_clock_u_gate_pack_u_cell_gate``
     - 4
     - 4
     - 259.42
     - 265.47
     - 12.57
     - 142.78
     - 148.67
     - 12.68
     - u_tx:4
   * - ``sram_clock_u_gate_payload_u_cell_gate``
     - 4
     - 4
     - 251.62
     - 252.94
     - 2.56
     - 141.58
     - 142.82
     - 2.41
     - u_payload:4
   * - ``u_gate_payload.u_cell``
     - 2
     - 0
     - 343.67
     - 343.67
     - 0.01
     - 199.65
     - 199.65
     - 0.01
     - u_payload:2
   * - clk, free branch
     - 243
     - 0
     - 309.34
     - 311.74
     - 4.20
     - 183.11
     - 185.05
     - 3.45
     - u_cfg:142 u_sequencer:99 u_core_reset:2
   * - ring_clk
     - 222
     - 0
     - 98.63
     - 100.03
     - 3.53
     - 54.08
     - 55.80
     - 2.98
     - u_cfg:140 u_ring:80 u_ring_reset:2

Insertion delay is the late clock arrival at each sink (register clock pins
and macro ``clk`` pins), and skew is the spread of those arrivals within the
branch. The SRAM branches arrive 49 to 64 ps ahead of the mean of the unit
branches that launch into them at SS and 38 to 50 ps ahead at FF, where the
plan sets its 40 ps lead. The
``u_gate_payload`` gate clocks only two registers, since its macros have a
gate copy of their own.

Not covered
-----------

Only the worst path of each endpoint is listed, and only ``func`` setup at SS
and hold at FF in both modes. The typical corner was not timed. The figures
are those of the signed-off layout, and the record must be rerun on a new one.
