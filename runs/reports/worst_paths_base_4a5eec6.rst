.. list-table:: Setup, func at SS, ten worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 33.19
     - 9 (6)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[199]$_DFFE_PP_/D``
   * - 2
     - 39.87
     - 21 (4)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[9]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[5].pop_end[2]$_DFFE_PP_/D``
   * - 3
     - 39.88
     - 9 (6)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[42]$_DFFE_PP_/D``
   * - 4
     - 41.74
     - 11 (8)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[252]$_DFFE_PP_/D``
   * - 5
     - 42.15
     - 20 (4)
     - u_sequencer to u_prefetch
     - ``u_sequencer.slot_count[9]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[5].pop_end[3]$_DFFE_PP_/D``
   * - 6
     - 42.71
     - 11 (8)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[235]$_DFFE_PP_/D``
   * - 7
     - 42.86
     - 11 (8)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[228]$_DFFE_PP_/D``
   * - 8
     - 43.40
     - 17 (3)
     - u_prefetch
     - ``u_prefetch.group_length[0]$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[4].pop_end[6]$_DFFE_PP_/D``
   * - 9
     - 43.43
     - 11 (8)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[246]$_DFFE_PP_/D``
   * - 10
     - 43.50
     - 11 (8)
     - port to u_tx
     - ``tx_tready``
     - ``u_tx.out_word[253]$_DFFE_PP_/D``

.. list-table:: Hold, func at FF, five worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 11.59
     - 0 (0)
     - u_ingress
     - ``u_ingress.assembly_key[277]$_DFFE_PP_/QN``
     - ``u_ingress.pending_key[391]$_DFFE_PP_/SI``
   * - 2
     - 11.61
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[10]``
     - ``u_ring.write_low[10]$_DFFE_PP_/D``
   * - 3
     - 11.68
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[9]``
     - ``u_ring.write_low[9]$_DFFE_PP_/D``
   * - 4
     - 12.02
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[11]``
     - ``u_ring.write_low[11]$_DFFE_PP_/D``
   * - 5
     - 12.20
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[12]``
     - ``u_ring.write_low[12]$_DFFE_PP_/D``

.. list-table:: Hold, shift at FF, five worst endpoints
   :header-rows: 1

   * - #
     - slack (ps)
     - levels (buffers)
     - unit
     - startpoint
     - endpoint
   * - 1
     - 11.59
     - 0 (0)
     - u_ingress
     - ``u_ingress.assembly_key[277]$_DFFE_PP_/QN``
     - ``u_ingress.pending_key[391]$_DFFE_PP_/SI``
   * - 2
     - 11.61
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[10]``
     - ``u_ring.write_low[10]$_DFFE_PP_/D``
   * - 3
     - 11.68
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[9]``
     - ``u_ring.write_low[9]$_DFFE_PP_/D``
   * - 4
     - 12.02
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[11]``
     - ``u_ring.write_low[11]$_DFFE_PP_/D``
   * - 5
     - 12.20
     - 2 (1)
     - port to u_ring
     - ``ring_in_data[12]``
     - ``u_ring.write_low[12]$_DFFE_PP_/D``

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
     - 86.52
     - 20 (5)
     - ``u_merge.g_node[5].u_node.head_key[0]$_DFFE_PP_/QN``
     - ``u_merge.g_node[4].u_node.head_key[54]$_DFFE_PP_/D``
   * - merge node compare
     - hold, FF
     - 28.19
     - 2 (1)
     - ``u_merge.g_node[1].u_node.tail_key[11]$_DFFE_PP_/QN``
     - ``u_merge.g_node[1].u_node.head_key[11]$_DFFE_PP_/D``
   * - merge node pop
     - setup, SS
     - 141.58
     - 12 (4)
     - ``u_merge.g_node[7].u_node.tail_full$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[6].head_key[18]$_DFFE_PP_/D``
   * - merge node pop
     - hold, FF
     - 84.13
     - 4 (1)
     - ``u_merge.g_node[4].u_node.tail_full$_DFFE_PP_/QN``
     - ``u_prefetch.g_leaf[0].head_end$_DFFE_PP_/D``
   * - crossbar return
     - setup, SS
     - 147.98
     - 9 (4)
     - ``u_xbar.bank_ret_leaf[16]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[19]$_DFFE_PP_/D``
   * - crossbar return
     - hold, FF
     - 55.98
     - 2 (1)
     - ``u_xbar.bank_ret_key[128]$_DFFE_PP_/QN``
     - ``u_xbar.leaf_ret_key[16]$_DFFE_PP_/D``
   * - host port inputs
     - setup, SS
     - 175.55
     - 3 (3)
     - ``host_tdata[163]``
     - ``u_ingress.pin_beat[147]$_DFF_P_/D``
   * - host port inputs
     - hold, FF
     - 14.08
     - 4 (4)
     - ``host_tdata[109]``
     - ``u_ingress.pin_beat[109]$_DFF_P_/D``
   * - transmit port outputs
     - setup, SS
     - 133.24
     - 6 (4)
     - ``u_core_reset.u_sync.q$_DFF_P_/QN``
     - ``tx_tdata[163]``
   * - transmit port outputs
     - hold, FF
     - 44.74
     - 2 (1)
     - ``u_tx.out_word[114]$_DFFE_PP_/QN``
     - ``tx_tdata[114]``
   * - SRAM input pins
     - setup, SS
     - 74.90
     - 18 (5)
     - ``u_prefetch.leaf_req_valid[5]$_DFFE_PP_/QN``
     - ``u_xbar.u_run_bank_7.u_macro/addr_in[1]``
   * - SRAM input pins
     - hold, FF
     - 22.02
     - 1 (1)
     - ``u_tx.buffer_data[706]$_DFFE_PP_/QN``
     - ``u_tx.u_stage_bank_2.u_macro/wd_in[194]``
   * - SRAM read data
     - setup, SS
     - 148.33
     - 13 (2)
     - ``u_tx.u_stage_bank_2.u_macro/rd_out[34]``
     - ``u_tx.words_left[0]$_DFFE_PP_/D``
   * - SRAM read data
     - hold, FF
     - 124.67
     - 1 (0)
     - ``u_xbar.u_run_bank_5.u_macro/rd_out[39]``
     - ``u_xbar.bank_ret_key[311]$_DFFE_PP_/D``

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
     - 311.09
     - 318.09
     - 13.55
     - 185.66
     - 194.28
     - 18.11
     - u_network:3683 u_ingress:1907
   * - ``u_gate_merge.u_cell``
     - 5523
     - 0
     - 316.66
     - 329.87
     - 28.29
     - 187.90
     - 198.36
     - 24.54
     - u_prefetch:4628 u_merge:895
   * - ``u_gate_pack.u_cell``
     - 3718
     - 0
     - 306.33
     - 317.56
     - 24.17
     - 181.42
     - 191.61
     - 18.30
     - u_tx:1974 u_pack:1744
   * - ``u_gate_xbar.u_cell``
     - 1032
     - 0
     - 319.35
     - 330.09
     - 27.69
     - 190.61
     - 200.53
     - 23.46
     - u_xbar:1032
   * - ``sram_clock_u_gate_xbar_u_cell_gate``
     - 8
     - 8
     - 264.53
     - 270.66
     - 11.98
     - 147.55
     - 153.73
     - 12.27
     - u_xbar:8
   * - ``sram_clock_u_gate_pack_u_cell_gate``
     - 4
     - 4
     - 240.86
     - 246.58
     - 11.69
     - 130.75
     - 136.57
     - 11.64
     - u_tx:4
   * - ``sram_clock_u_gate_payload_u_cell_gate``
     - 4
     - 4
     - 259.52
     - 260.80
     - 2.18
     - 144.91
     - 146.14
     - 2.16
     - u_payload:4
   * - ``u_gate_payload.u_cell``
     - 2
     - 0
     - 327.39
     - 327.41
     - 0.04
     - 196.04
     - 196.06
     - 0.04
     - u_payload:2
   * - clk, free branch
     - 248
     - 0
     - 300.38
     - 302.30
     - 4.16
     - 182.96
     - 184.82
     - 4.23
     - u_cfg:147 u_sequencer:99 u_core_reset:2
   * - ring_clk
     - 225
     - 0
     - 96.65
     - 97.84
     - 2.44
     - 52.91
     - 54.21
     - 2.47
     - u_cfg:143 u_ring:80 u_ring_reset:2
