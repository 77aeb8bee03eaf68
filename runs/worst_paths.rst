Worst paths and clock branches of the signed-off layout
=======================================================

We timed the layout of the third whole sign-off (layout of commit a194106,
record "Third whole sign-off: closure layout") the way sign-off times it, to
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
the run on ``build/signoff/sortpack``, the folder of the third whole
sign-off.

This record reads the layout of release 1.0. The same tables for the layout
of release 1.1 (commit 1eb1a52), from ``make report-paths`` on its whole
sign-off, are in ``runs/reports/worst_paths_1_1.rst``. There the worst setup
path is again a run end register of a prefetch leaf (51.4 ps at SS), and the
five worst hold endpoints are scan hops where a chain changes clock leaf
(12.3 to 12.7 ps at FF, run record "Hold margin for chip-level timing").

The worst slacks equal the sign-off report's figures to the femtosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off report
     - ``make report-paths``
   * - setup, ``func`` at SS
     - 35.315 ps
     - 35.315 ps
   * - hold, ``func`` at FF
     - 6.605 ps
     - 6.605 ps
   * - hold, ``shift`` at FF
     - 6.605 ps
     - 6.605 ps

One setting had to follow sign-off closely. The kit's clock gate makes its
clock arc conditional on ``ENA`` or ``SE``, and with ``scan_en`` tied to 1 in
``shift`` the timer drops the arc. Every gated branch then loses its clock,
and on the layout of 3004271 the worst hold in ``shift`` came out at 12.3 ps
on a ring input instead of 8.2 ps. The script reads the clock gate's Liberty
without that condition, as the sign-off run does.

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
     - 35.32
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[3]$_DFFE_PP_/D``
   * - 2
     - 35.66
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[2]$_DFFE_PP_/D``
   * - 3
     - 35.92
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[1]$_DFFE_PP_/D``
   * - 4
     - 36.56
     - 18 (2)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].request_end[6]$_DFFE_PP_/D``
   * - 5
     - 37.26
     - 21 (5)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[4]$_DFFE_PP_/D``
   * - 6
     - 41.57
     - 21 (3)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[5].request_end[5]$_DFFE_PP_/D``
   * - 7
     - 43.32
     - 18 (7)
     - u_prefetch
     - ``u_prefetch.leaf_req_bank[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].request_bank[0]$_DFFE_PP_/D``
   * - 8
     - 43.42
     - 16 (2)
     - u_prefetch
     - ``u_prefetch.group_length[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].pop_end[2]$_DFFE_PP_/D``
   * - 9
     - 43.62
     - 20 (5)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].request_end[5]$_DFFE_PP_/D``
   * - 10
     - 43.68
     - 19 (4)
     - u_prefetch
     - ``u_prefetch.group_length[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].pop_end[5]$_DFFE_PP_/D``

Levels count the cells from the launching register to the capturing one, and
buffers and inverters among them are in parentheses.

None of the ten is one of the plan's risks. Nine of them end at the run end
registers of a leaf's refill address generator (``request_end``,
``pop_end``) in leaves 4 to 6, which compute the end of the next run of the
group as ``run_end(start + group_length, run_length, count)``: a 12-bit add,
a second add and two compares against the vector length, and a three-way
select. The worst path spends 799 ps from the clock pin to ``D`` (833 ps on
the layout of 3004271). The driver of ``group_length[0]`` is now a tree of
three SLVT inverters instead of one ``INVx2`` with 17 loads, and the two
carry chains are seven ``MAJx2`` cells in LVT and RVT::

    u_prefetch.group_length[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)            352.81
    u_prefetch.group_length[0]$_DFFE_PP_/QN                          73.85   426.66
    rebuffer14252/Y ... rebuffer14246/Y (INVx4, INVx3, INVx6, SLVT)          472.95
    u_prefetch._18469_/SN (FAx1_ASAP7_75t_L)                         25.42   566.04
    u_prefetch._20256_/Y ... _21158_/Y (3 x MAJx2)                           706.01
    u_prefetch._27318_/Y ... _27321_/Y (4 x MAJx2)                           995.31
    u_prefetch.g_leaf[6].request_end[3]$_DFFE_PP_/D                         1151.52
    slack (MET)                                                               35.32

The clock takes part of the margin. Both flops sit on the merge gate's
branch, whose skew at SS grew from 26 to 34 ps. The launching
flop hangs on ``clkbuf_leaf_180`` and gets its clock at 352.8 ps (late), the
capturing one on ``clkbuf_leaf_206`` at 286.5 ps (early). After the 37.5 ps
of common path that pessimism removal gives back, the capture still sees its
clock 29 ps before the launch.

Path 7 starts at leaf 1's bank select and ends at leaf 4's request bank. By
its ends and the RTL it can only run through the bank arbitration: leaf 1's
request decides leaf 4's grant, and the grant lets leaf 4 issue and step its
request bank. That is cycle 0 of the plan's refill path, on the request side.
It is not one of the listed risks, but it starts at the same register as the
worst SRAM input pin path below. The sequencer paths into the bank channel
(``slot_count``, paths 8 and 9 on the layout of 3004271) are no longer among
the ten.

For more margin on these paths we would try, in this order:

* Clock ``group_length`` from an earlier leaf of the merge branch, or let the
  tree builder skew that leaf. About 20 ps of the loss is the difference
  between the two subtrees before derates, and ``group_length`` is loaded
  only at ``pass_start``.
* Let repair swap the two ``MAJx2`` carry chains to SLVT. SLVT is at 6.20% of
  the placed cells against the 32% limit (``make check-dft`` on the same
  layout).
* For path 7, the same cell swap on the arbitration, which is shared with the
  SRAM address path and so pays twice.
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
     - 6.60
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[89]$_DFFE_PP_/QN``
     - ``u_tx.out_word[207]$_DFFE_PP_/SI``
   * - 2
     - 8.27
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[146]$_DFFE_PP_/QN``
     - ``u_tx.out_word[145]$_DFFE_PP_/SI``
   * - 3
     - 8.59
     - 0 (0)
     - u_pack
     - ``u_pack.stage_body_data[242]$_DFFE_PP_/QN``
     - ``u_pack.word[238]$_DFFE_PP_/SI``
   * - 4
     - 8.78
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[123]$_DFFE_PP_/QN``
     - ``u_tx.out_word[108]$_DFFE_PP_/SI``
   * - 5
     - 8.93
     - 1 (1)
     - u_tx
     - ``u_tx.buffer_data[1017]$_DFFE_PP_/QN``
     - ``u_tx.u_stage_bank_3.u_macro/wd_in[249]``

The five worst hold paths in ``shift`` at FF are the same five, with the same
slacks, because the clock passes the gates in both modes and the scan inputs
keep their hold check in ``func``.

Four of the five are scan hops from ``QN`` straight into the next flop's
``SI``, three in the transmit registers (``u_tx``) and one in ``u_pack``, all
inside the pack gate's branch. Stitching the chains branch by branch (commit
3998efb) left five hops between branches, and these are hops between
leaves of one branch. On the worst one the launching flop hangs on
``clkbuf_leaf_149`` and the capturing one on ``clkbuf_leaf_131``, under
another buffer of the branch's subtree, and the capture gets its clock 27 ps
later with the derates, 9 ps after pessimism removal. The hold repair after the tree aims at
the flow's 5 ps margin (``HOLD_SLACK_MARGIN``) on the layout's own
extraction, where the worst hold reads 7.2 ps (final report), and these hops
ended at 6.6 to 8.8 ps in sign-off timing. The layout holds 891 hold
buffers, 378 of them serving scan inputs alone (2,064 and 1,163 on the layout
of 3004271). The fifth path is the write data of staging bank 3, one of the
plan's SRAM risks, and is taken up below.

None of the four scan hops is one of the plan's risks. Ordering the flops of each branch by clock
leaf before location would take most of these hops off, and a larger hold
margin in the repair after the tree would pad the rest. The hold buffers
that this costs are cheap on the transmit and pack side, which has setup
margin.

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
     - 104.33
     - 18 (4)
     - ``u_merge.g_node[7].u_node.head_key[0]$_DFFE_PP_/QN``
     - ``u_merge.g_node[3].u_node.head_key[5]$_DFFE_PP_/D``
   * - merge node compare
     - hold, FF
     - 21.01
     - 2 (1)
     - ``u_merge.g_node[1].u_node.tail_key[28]$_DFFE_PP_/QN``
     - ``u_merge.g_node[1].u_node.head_key[28]$_DFFE_PP_/D``
   * - merge node pop
     - setup, SS
     - 144.04
     - 11 (3)
     - ``u_merge.g_node[5].u_node.tail_full$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].head_key[8]$_DFFE_PP_/D``
   * - merge node pop
     - hold, FF
     - 88.11
     - 5 (1)
     - ``u_merge.wb_bank[0]$_DFFE_PP_/QN``
     - ``u_prefetch.leaf_req_valid[2]$_DFFE_PP_/D``
   * - crossbar return
     - setup, SS
     - 163.95
     - 8 (5)
     - ``u_xbar.bank_ret_leaf[3]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[121]$_DFFE_PP_/D``
   * - crossbar return
     - hold, FF
     - 45.42
     - 2 (1)
     - ``u_xbar.bank_ret_key[212]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[380]$_DFFE_PP_/D``
   * - host port inputs
     - setup, SS
     - 174.28
     - 5 (5)
     - ``host_tdata[38]``
     - ``u_ingress.pin_beat[38]$_DFF_P_/D``
   * - host port inputs
     - hold, FF
     - 11.07
     - 4 (4)
     - ``host_tdata[222]``
     - ``u_ingress.pin_beat[206]$_DFF_P_/D``
   * - transmit port outputs
     - setup, SS
     - 133.41
     - 9 (6)
     - ``u_core_reset.u_sync.q$_DFF_P_/QN``
     - ``tx_tdata[85]``
   * - transmit port outputs
     - hold, FF
     - 43.25
     - 2 (1)
     - ``u_tx.out_word[8]$_DFFE_PP_/QN``
     - ``tx_tdata[8]``
   * - SRAM input pins
     - setup, SS
     - 83.41
     - 14 (4)
     - ``u_prefetch.leaf_req_bank[1]$_DFFE_PP_/QN``
     - ``u_xbar.u_run_bank_0.u_macro/addr_in[2]``
   * - SRAM input pins
     - hold, FF
     - 8.93
     - 1 (1)
     - ``u_tx.buffer_data[1017]$_DFFE_PP_/QN``
     - ``u_tx.u_stage_bank_3.u_macro/wd_in[249]``
   * - SRAM read data
     - setup, SS
     - 155.64
     - 11 (2)
     - ``u_tx.u_stage_bank_2.u_macro/rd_out[35]``
     - ``u_tx.words_left[0]$_DFFE_PP_/D``
   * - SRAM read data
     - hold, FF
     - 121.09
     - 1 (0)
     - ``u_xbar.u_run_bank_4.u_macro/rd_out[47]``
     - ``u_xbar.bank_ret_key[263]$_DFFE_PP_/D``

Every risk keeps at least 83 ps of setup at SS and 8.9 ps of hold at FF, so
none of them limits the layout today, though two came closer than on the
layout of 3004271. What we would try first on each:

* Merge node compare (104 ps setup over 18 levels, 21 ps hold): LVT or SLVT
  cells on the 56-bit compare and the winner select.
* Merge node pop (144 ps setup, 88 ps hold): nothing at present.
* Crossbar return across the bank channel (164 ps setup, 45 ps hold):
  nothing at present. The path is one register stage each side of the bank
  channel, as planned.
* Ports: the transmit output path still starts at the core reset
  synchronizer, which gates every ``tx_*`` output, now through 6 buffers
  (133 ps). The host input hold fell from 25.6 to 11.1 ps and rests on four
  input buffers. A hold margin of its own for the host inputs in the repair
  after the tree would be tried first, paid for from their 174 ps of setup.
* SRAM pins: the address path into run bank 0 has the least setup of all
  risks (83 ps, 106 ps before), from leaf 1's bank select through the bank
  arbitration, and the SLVT swap of that arbitration would come first. The
  closest hold of all risks (8.9 ps at staging bank 3's write data pin, 15.7
  ps before) depends on the SRAM clock lead. The staging banks have the
  smallest lead, so ``SRAM_CLOCK_LEAD`` for their gate copy would go up
  first, paid for from the 156 ps of setup on their read data.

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
     - 331.86
     - 341.96
     - 21.66
     - 192.39
     - 201.72
     - 15.76
     - u_network:3683 u_ingress:1907
   * - ``u_gate_merge.u_cell``
     - 5523
     - 0
     - 345.81
     - 365.71
     - 34.11
     - 202.02
     - 219.02
     - 27.76
     - u_prefetch:4628 u_merge:895
   * - ``u_gate_pack.u_cell``
     - 3718
     - 0
     - 327.97
     - 338.31
     - 22.00
     - 188.65
     - 197.99
     - 19.10
     - u_tx:1974 u_pack:1744
   * - ``u_gate_xbar.u_cell``
     - 1032
     - 0
     - 344.66
     - 359.84
     - 23.02
     - 200.12
     - 214.64
     - 22.46
     - u_xbar:1032
   * - ``sram_clock_u_gate_xbar_u_cell_gate``
     - 8
     - 8
     - 291.39
     - 297.90
     - 12.80
     - 163.40
     - 170.02
     - 12.84
     - u_xbar:8
   * - ``sram_clock_u_gate_pack_u_cell_gate``
     - 4
     - 4
     - 274.79
     - 279.20
     - 8.19
     - 151.82
     - 156.50
     - 8.43
     - u_tx:4
   * - ``sram_clock_u_gate_payload_u_cell_gate``
     - 4
     - 4
     - 273.56
     - 274.74
     - 2.03
     - 152.78
     - 153.90
     - 1.95
     - u_payload:4
   * - ``u_gate_payload.u_cell``
     - 2
     - 0
     - 364.91
     - 364.92
     - 0.01
     - 210.38
     - 210.38
     - 0.01
     - u_payload:2
   * - clk, free branch
     - 246
     - 0
     - 335.12
     - 340.06
     - 14.18
     - 195.16
     - 198.99
     - 9.34
     - u_cfg:145 u_sequencer:99 u_core_reset:2
   * - ring_clk
     - 225
     - 0
     - 94.26
     - 94.77
     - 1.44
     - 52.01
     - 52.74
     - 1.46
     - u_cfg:143 u_ring:80 u_ring_reset:2

Insertion delay is the late clock arrival at each sink (register clock pins
and macro ``clk`` pins), and skew is the spread of those arrivals within the
branch. The SRAM branches arrive 53 to 58 ps ahead of the mean of the unit
branches that launch into them at SS and 36 to 40 ps ahead at FF, where the
plan sets its 40 ps lead. The ``u_gate_payload`` gate clocks only two
registers, since its macros have a gate copy of their own. The free branch
and ``ring_clk`` have three registers more each in ``u_cfg``, the second
reset synchronizer of the other domain's reset and its stretch flop, from
the RTL change of commit 356596a.

Before and after
----------------

Against the layout of commit 3004271 (second whole sign-off), timed the
same way:

.. list-table:: Worst slack, func, layout of 3004271 and of a194106 (ps)
   :header-rows: 1

   * - path
     - setup at SS, before
     - setup at SS, after
     - hold at FF, before
     - hold at FF, after
   * - worst of the block
     - 28.15
     - 35.32
     - 8.21
     - 6.60
   * - merge node compare
     - 105.01
     - 104.33
     - 27.48
     - 21.01
   * - merge node pop
     - 147.96
     - 144.04
     - 88.90
     - 88.11
   * - crossbar return
     - 146.38
     - 163.95
     - 51.54
     - 45.42
   * - host port inputs
     - 170.25
     - 174.28
     - 25.57
     - 11.07
   * - transmit port outputs
     - 104.50
     - 133.41
     - 48.12
     - 43.25
   * - SRAM input pins
     - 106.20
     - 83.41
     - 15.72
     - 8.93
   * - SRAM read data
     - 137.62
     - 155.64
     - 118.53
     - 121.09

.. list-table:: Clock branches, func, layout of 3004271 and of a194106 (ps)
   :header-rows: 1

   * - branch
     - SS mean, before
     - SS mean, after
     - SS skew, before
     - SS skew, after
   * - ``u_gate_ingress.u_cell``
     - 315.82
     - 331.86
     - 31.82
     - 21.66
   * - ``u_gate_merge.u_cell``
     - 314.02
     - 345.81
     - 26.12
     - 34.11
   * - ``u_gate_pack.u_cell``
     - 308.42
     - 327.97
     - 29.62
     - 22.00
   * - ``u_gate_xbar.u_cell``
     - 323.67
     - 344.66
     - 27.36
     - 23.02
   * - SRAM branches (xbar, pack, payload)
     - 260.36, 259.42, 251.62
     - 291.39, 274.79, 273.56
     - 7.23, 12.57, 2.56
     - 12.80, 8.19, 2.03
   * - clk, free branch
     - 309.34
     - 335.12
     - 4.20
     - 14.18
   * - ring_clk
     - 98.63
     - 94.26
     - 3.53
     - 1.44

Setup gained 7 ps and hold lost 1.6 ps. The ``clk`` tree is 15 to 32 ps
deeper at SS on every branch, and the merge branch, which holds the worst
setup path, is the only unit branch whose skew grew. Of the risks, the SRAM
address path lost 23 ps of setup and the host input hold 14 ps, while the
transmit outputs gained 29 ps.

Not covered
-----------

Only the worst path of each endpoint is listed, and only ``func`` setup at SS
and hold at FF in both modes. The typical corner was not timed. After commit
b28f8ce moved the session setup of ``make report-paths`` into a script shared
with ``make views``, the target was run again on the same layout and gave an
identical report. The figures are those of the layout of a194106, and the
record must be rerun on a new one.
