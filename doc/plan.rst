sortpack plan
=============

Unit boundaries
---------------

The hierarchy of ``sortpack`` and the clock branch of each unit:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock branch
   * - ``u_core_reset``, ``u_ring_reset``
     - ``reset_sync``
     - ``clk``, ``ring_clk``
   * - ``u_gate_ingress`` and the other four gates
     - ``clock_gate``
     - ``clk``
   * - ``u_ingress``
     - ``ingress``
     - ingress branch
   * - ``u_network``
     - ``sort_network``
     - ingress branch
   * - ``u_xbar`` (run banks ``u_run_bank_0`` to ``_7`` inside)
     - ``bank_xbar``
     - crossbar branch
   * - ``u_prefetch``
     - ``prefetch``
     - merge branch
   * - ``u_merge`` (``merge_node`` inside)
     - ``merge_tree``
     - merge branch
   * - ``u_payload`` (payload banks ``u_payload_bank_0`` to ``_3`` inside)
     - ``payload_store``
     - payload branch
   * - ``u_pack``
     - ``pack``
     - pack branch
   * - ``u_tx`` (staging banks ``u_stage_bank_0`` to ``_3`` inside)
     - ``tx_stage``
     - pack branch
   * - ``u_sequencer``
     - ``sequencer``
     - ``clk``, free running
   * - ``u_ring``
     - ``ring_node``
     - ``ring_clk``
   * - ``u_cfg``
     - ``cfg_sync``
     - ``ring_clk`` and ``clk``

Every register has a synchronous active-high reset, ``core_reset`` or
``ring_reset``, from the reset synchronizers. A record is 64 bits: address in
63:16, element index in 15:8, valid in 7, zero in 6:0. Its sort key is bits
63:8. Ports below are named from the side of the module that drives them.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``;
       read data one cycle after the address, held until the next read
   * - ``sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``sync_2ff``
     - ``clk``, ``d``, ``q``; two flops, no reset
   * - ``reset_sync``
     - ``clk``, ``reset_n_in``, ``bypass``, ``reset``; ``reset`` is
       ``~reset_n_in`` through two flops, or directly when ``bypass``

Ingress to network
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``grp_valid``
     - 1
     - a group of eight records, for one cycle
   * - ``grp_records``
     - 8 x 64
     - packed ``[7:0][63:0]``; records past the count are all ones
   * - ``grp_count``
     - 4
     - valid records, 1 to 8
   * - ``grp_run``
     - 5
     - run number in the vector
   * - ``grp_slot``
     - 1
     - vector slot
   * - ``grp_last``
     - 1
     - last group of the vector
   * - ``grp_ready``
     - 1
     - from the network, a register: a group may be sent this cycle

Ingress and sequencer
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``slot_free``
     - 2
     - from the sequencer: slots that can take a new vector
   * - ``vec_open``
     - 1
     - from ingress: first beat accepted, for one cycle
   * - ``vec_open_slot``
     - 1
     - the slot taken
   * - ``vec_close``
     - 1
     - from ingress: last element of the vector written, for one cycle
   * - ``vec_close_slot``, ``vec_close_count[8:0]``, ``vec_close_op``
     -
     - slot, elements (1 to 256) and operation
   * - ``vec_close_max_entries[5:0]``, ``vec_close_tag[7:0]``
     -
     - configuration latched when the vector opened
   * - ``runs_written``, ``runs_written_slot``
     - 1, 1
     - from the network: every run of the slot's vector is in the run banks

The sequencer assigns the vector sequence number in the order of
``vec_open``.

Merge to pack
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mrg_valid``
     - 1
     - a record or an end token
   * - ``mrg_record``
     - 64
     - record, ascending key order
   * - ``mrg_end``
     - 1
     - end of the vector; this cycle carries no record
   * - ``mrg_ready``
     - 1
     - from pack, a register: a record is taken when valid and ready
   * - ``pk_ctx_push``
     - 1
     - from the sequencer, when a vector's last pass starts
   * - ``pk_ctx_slot``, ``pk_ctx_op``, ``pk_ctx_max_entries[5:0]``, ``pk_ctx_tag[7:0]``, ``pk_ctx_seq[7:0]``
     -
     - that vector's context; pack queues up to two
   * - ``pk_slot_done``, ``pk_slot_done_slot``
     - 1, 1
     - from pack: the vector's last payload word is read, the slot is free

Payload
~~~~~~~

Ingress writes ``pl_wr_en[1:0]`` (even and odd element), ``pl_wr_slot``,
``pl_wr_row[6:0]`` and ``pl_wr_data[1:0][63:0]``. Pack reads with
``pl_rd_en``, ``pl_rd_slot`` and ``pl_rd_index[7:0]`` and gets
``pl_rd_data[63:0]`` one cycle later. Bank ``{slot, index[0]}`` holds row
``index[7:1]``. Ingress and pack never use the same slot at once.

Clock gates and status
~~~~~~~~~~~~~~~~~~~~~~

The sequencer drives ``gate_en_ingress``, ``gate_en_xbar``,
``gate_en_payload``, ``gate_en_merge`` and ``gate_en_pack`` from
``ingress_busy``, ``network_busy`` and ``pack_busy`` (each a register of its
unit, high while the unit holds work), its own pass state and a one-flop
detector on ``host_tvalid``. The top opens every gate while ``core_reset`` is
high. ``cfg_sync`` gives the core ``cfg_valid`` (a configuration has arrived
since the core reset), ``cfg_enable``, ``cfg_max_entries[5:0]`` and
``cfg_tag[7:0]``, and takes the counters ``stat_vectors``, ``stat_packets``,
``stat_elements`` (32 bits each, from ``tx_stage`` and ``ingress``) and the
error counts ``stat_overlong`` and ``stat_truncated`` (8 bits, from
``ingress``).
