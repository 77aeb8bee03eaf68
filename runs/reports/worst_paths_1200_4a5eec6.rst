.. list-table:: Setup, func at SS, ten worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 20.06
     - 10 (2)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.stage_busy$_DFF_P_/D``
   * - 2
     - 25.22
     - 19 (3)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].request_end[2]$_DFFE_PP_/D``
   * - 3
     - 27.94
     - 21 (4)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].request_end[4]$_DFFE_PP_/D``
   * - 4
     - 33.73
     - 18 (3)
     - u_prefetch
     - ``u_prefetch.group_length[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].request_end[6]$_DFFE_PP_/D``
   * - 5
     - 33.84
     - 19 (4)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].request_end[8]$_DFFE_PP_/D``
   * - 6
     - 34.55
     - 18 (3)
     - u_prefetch
     - ``u_prefetch.group_length[1]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].request_end[2]$_DFFE_PP_/D``
   * - 7
     - 34.62
     - 24 (5)
     - u_network
     - ``u_network.level_key[2408]$_DFFE_PP_/QN``
     - ``u_network.level_key[2875]$_DFFE_PP_/D``
   * - 8
     - 34.75
     - 18 (4)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[5].pop_end[2]$_DFFE_PP_/D``
   * - 9
     - 34.81
     - 20 (5)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].request_end[2]$_DFFE_PP_/D``
   * - 10
     - 35.09
     - 20 (4)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].request_end[1]$_DFFE_PP_/D``

.. list-table:: Hold, func at FF, five worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 16.06
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[168]$_DFFE_PP_/QN``
     - ``u_tx.skid_word[379]$_DFFE_PP_/SI``
   * - 2
     - 16.21
     - 0 (0)
     - u_prefetch
     - ``u_prefetch.g_leaf[0].head_key[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].head_key[4]$_DFFE_PP_/SI``
   * - 3
     - 16.47
     - 0 (0)
     - u_prefetch
     - ``u_prefetch.g_leaf[0].head_key[18]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].head_key[30]$_DFFE_PP_/SI``
   * - 4
     - 16.58
     - 0 (0)
     - u_tx
     - ``u_tx.buffer_data[682]$_DFFE_PP_/QN``
     - ``u_tx.buffer_data[720]$_DFFE_PP_/SI``
   * - 5
     - 16.58
     - 0 (0)
     - u_merge
     - ``u_merge.g_node[7].u_node.head_key[31]$_DFFE_PP_/QN``
     - ``u_merge.g_node[7].u_node.head_key[39]$_DFFE_PP_/SI``

.. list-table:: Hold, shift at FF, five worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 16.06
     - 0 (0)
     - u_tx
     - ``u_tx.out_word[168]$_DFFE_PP_/QN``
     - ``u_tx.skid_word[379]$_DFFE_PP_/SI``
   * - 2
     - 16.21
     - 0 (0)
     - u_prefetch
     - ``u_prefetch.g_leaf[0].head_key[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].head_key[4]$_DFFE_PP_/SI``
   * - 3
     - 16.47
     - 0 (0)
     - u_prefetch
     - ``u_prefetch.g_leaf[0].head_key[18]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].head_key[30]$_DFFE_PP_/SI``
   * - 4
     - 16.58
     - 0 (0)
     - u_tx
     - ``u_tx.buffer_data[682]$_DFFE_PP_/QN``
     - ``u_tx.buffer_data[720]$_DFFE_PP_/SI``
   * - 5
     - 16.58
     - 0 (0)
     - u_merge
     - ``u_merge.g_node[7].u_node.head_key[31]$_DFFE_PP_/QN``
     - ``u_merge.g_node[7].u_node.head_key[39]$_DFFE_PP_/SI``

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
     - 91.32
     - 17 (3)
     - ``u_merge.g_node[4].u_node.head_key[3]$_DFFE_PP_/QN``
     - ``u_merge.g_node[5].u_node.head_key[0]$_DFFE_PP_/D``
   * - merge node compare
     - hold, FF
     - 29.31
     - 2 (1)
     - ``u_merge.g_node[2].u_node.tail_key[40]$_DFFE_PP_/QN``
     - ``u_merge.g_node[2].u_node.head_key[40]$_DFFE_PP_/D``
   * - merge node pop
     - setup, SS
     - 119.73
     - 14 (5)
     - ``u_merge.wb_valid$_DFF_P_/QN``
     - ``u_prefetch.g_leaf[4].occupancy[2]$_DFFE_PP_/D``
   * - merge node pop
     - hold, FF
     - 99.16
     - 6 (1)
     - ``u_merge.g_node[5].u_node.tail_full$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[2].head_full$_DFFE_PP_/D``
   * - crossbar return
     - setup, SS
     - 130.22
     - 10 (4)
     - ``u_xbar.bank_ret_leaf[11]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[162]$_DFFE_PP_/D``
   * - crossbar return
     - hold, FF
     - 46.05
     - 2 (1)
     - ``u_xbar.bank_ret_key[124]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[348]$_DFFE_PP_/D``
   * - host port inputs
     - setup, SS
     - 52.97
     - 5 (5)
     - ``host_tdata[138]``
     - ``u_ingress.pin_beat[122]$_DFF_P_/D``
   * - host port inputs
     - hold, FF
     - 42.82
     - 4 (4)
     - ``host_tdata[149]``
     - ``u_ingress.pin_beat[133]$_DFF_P_/D``
   * - transmit port outputs
     - setup, SS
     - 98.20
     - 4 (3)
     - ``u_tx.out_word[157]$_DFFE_PP_/QN``
     - ``tx_tdata[157]``
   * - transmit port outputs
     - hold, FF
     - 39.12
     - 2 (1)
     - ``u_tx.out_word[80]$_DFFE_PP_/QN``
     - ``tx_tdata[80]``
   * - SRAM input pins
     - setup, SS
     - 67.54
     - 13 (2)
     - ``u_prefetch.leaf_req_valid[4]$_DFFE_PP_/QN``
     - ``u_xbar.u_run_bank_7.u_macro/addr_in[4]``
   * - SRAM input pins
     - hold, FF
     - 23.56
     - 1 (1)
     - ``u_tx.buffer_data[936]$_DFFE_PP_/QN``
     - ``u_tx.u_stage_bank_3.u_macro/wd_in[168]``
   * - SRAM read data
     - setup, SS
     - 62.90
     - 13 (2)
     - ``u_tx.u_stage_bank_2.u_macro/rd_out[33]``
     - ``u_tx.words_left[0]$_DFFE_PP_/D``
   * - SRAM read data
     - hold, FF
     - 104.81
     - 1 (0)
     - ``u_xbar.u_run_bank_5.u_macro/rd_out[53]``
     - ``u_xbar.bank_ret_key[325]$_DFFE_PP_/D``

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
     - 5595
     - 0
     - 358.99
     - 371.08
     - 19.19
     - 213.91
     - 225.32
     - 19.09
     - u_network:3683 u_ingress:1912
   * - ``u_gate_merge.u_cell``
     - 5523
     - 0
     - 357.42
     - 394.26
     - 55.94
     - 207.82
     - 238.82
     - 46.89
     - u_prefetch:4628 u_merge:895
   * - ``u_gate_pack.u_cell``
     - 3728
     - 0
     - 332.16
     - 355.10
     - 34.03
     - 190.44
     - 205.09
     - 23.99
     - u_tx:1974 u_pack:1754
   * - ``u_gate_xbar.u_cell``
     - 1032
     - 0
     - 353.57
     - 366.12
     - 28.52
     - 202.55
     - 214.72
     - 21.77
     - u_xbar:1032
   * - ``sram_clock_u_gate_xbar_u_cell_gate``
     - 8
     - 8
     - 260.61
     - 269.12
     - 16.79
     - 147.44
     - 156.11
     - 17.09
     - u_xbar:8
   * - ``sram_clock_u_gate_pack_u_cell_gate``
     - 4
     - 4
     - 244.02
     - 250.18
     - 14.64
     - 134.18
     - 140.26
     - 14.91
     - u_tx:4
   * - ``sram_clock_u_gate_payload_u_cell_gate``
     - 4
     - 4
     - 267.03
     - 269.65
     - 5.84
     - 150.95
     - 153.55
     - 5.75
     - u_payload:4
   * - ``u_gate_payload.u_cell``
     - 2
     - 0
     - 343.61
     - 343.61
     - 0.00
     - 196.52
     - 196.52
     - 0.00
     - u_payload:2
   * - clk, free branch
     - 251
     - 0
     - 317.04
     - 321.08
     - 9.00
     - 182.92
     - 184.93
     - 5.05
     - u_cfg:148 u_sequencer:101 u_core_reset:2
   * - ring_clk
     - 227
     - 0
     - 98.14
     - 98.76
     - 1.53
     - 53.46
     - 54.21
     - 1.59
     - u_cfg:144 u_ring:81 u_ring_reset:2
