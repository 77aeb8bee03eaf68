sortpack design review
======================

The plan was reviewed once before design work, by reviewers who had only the
requirements and the plan, and a second list of cases was found later by
reading the plan. Every finding of these two lists was checked against the
plan and the kit's views, and the plan carries its fix. A third list holds
what the unit and top-level benches found during implementation, fixed in
the RTL or settled in the interface specification, a fourth what a
reading of the first signed-off layout, its scripts and its records found,
a fifth what a review of release 1.0 and its hand-off found, and a sixth
what a review of the engine number of release 1.2 found. That review had
the requirements, the plan, the patched specification, the RTL patch and
the ECO record, and ran a random bench of its own (200 seeds of about 690
vectors each, with resets and ring writes at random phases).
No requirement was eased. Bench runs are named as sign-off runs them.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 256 elements on 256 pages make 512 transmit words, and 16 fixed
       packet slots would hold the second pass to the port's rate (about 764
       cycles a vector).
     - serious
     - Staging is a 256-word ring of variable-length packets, header written
       last, so a scattered vector drains during the next vector's first
       pass. The port bound is stated in the interface specification.
     - bench runs ``test=workload`` (``FIGURE vector_cycles``, 538.8) and
       ``test=scattered,seed=2`` (``FIGURE scattered_cycles``, 538), first
       whole sign-off
   * - R2
     - In a striped second pass a leaf's far-bank return (6 cycles) can be
       overtaken by its next near-bank return (4 cycles), and element 16 of
       a duplicate pair lands before element 15, so the wrong put wins.
     - serious
     - Every bank-to-leaf return path has the farthest bank's latency, and a
       leaf issues its requests in order and holds the next while one waits.
     - bench run ``test=duplicates,seed=4`` (pairs split across banks in
       the second pass); ``make check-refill`` (4 cycles on every leaf and
       bank pair, order under contention)
   * - R3
     - The first-pass write-back collides with a refill once a run, and all
       second-pass leaves start on bank 0, about 20 cycles a vector.
     - minor
     - The write-back has fixed priority over refills, and second-pass run j
       starts its stripe at bank 2j.
     - ``FIGURE vector_cycles`` of ``test=workload`` against the 567-cycle
       goal in sign-off's goals check, 538.8 in the first whole sign-off
   * - R4
     - At power-up the sequencer closes every gate before the gated flops
       see their synchronous reset, so ``tx_tvalid`` and the unit counters
       keep unknown values.
     - serious
     - Every gate is held open while the core reset is asserted, ``rst_n``
       is held at least four cycles, and the payload banks have their own
       gate.
     - ``make check-reset-x`` (four-state simulation, no control output
       unknown after either reset); bench run ``test=core_reset_ring_held,seed=6``
   * - R5
     - A core reset after beat 50 of 128 turns beat 51 into element 0 of a
       new 154-element vector, and a packet cut after 6 of 16 words runs into
       the next one.
     - serious
     - ``host_tuser[2]`` marks a vector's first beat and ingress discards
       beats until one arrives. ``tx_tuser[0]`` marks each header.
       ``host_tready`` and ``tx_tvalid`` fall with the reset.
     - bench run ``test=core_reset_ring_held,seed=6`` on both ports, with a beat in
       the first cycle after the reset
   * - R6
     - A ring reset in the middle of a frame makes the downstream node take
       the next frame's flits as data and decode later data flits as
       commands.
     - serious
     - ``ring_in_sof`` and ``ring_out_sof`` mark a frame's first flit, and a
       node leaving reset neither decodes nor forwards until it sees one.
     - bench run ``test=ring_reset_core_held,seed=7``, with traffic for two engines
       and a frame in the first ring cycle after the reset
   * - R7
     - After a core reset the configuration handshake takes 19 to 25 core
       cycles, while the host's held beats would be taken from cycle 3 with
       reset values.
     - serious
     - The core asks for the configuration after its reset and keeps
       ``host_tready`` low until it has arrived.
     - bench run ``test=config,seed=8``: non-default configuration, core
       reset alone, first vector checked
   * - R8
     - Elements 256 and 257 of an overlong vector wrap to index 0 and 1 and
       overwrite their data and run 0.
     - minor
     - Close at 256, discard up to ``host_tlast``, count the error; a
       first-beat marker inside an open vector closes it as truncated.
     - bench run ``test=errors,seed=9`` (overlong vectors, missing last
       beat)
   * - R9
     - An SRAM clock 40 ps after its launching flops needs 98 ps of data
       delay against about 55 ps at FF on 1,932 inputs, about 5,800 delay
       buffers.
     - serious
     - The SRAM clock arrives about 40 ps before its launching registers,
       and setup at the SRAM inputs takes the cost.
     - hold at FF in sign-off, +7.9 ps in the first whole sign-off; the
       hold-buffer count in the run records "Clock tree: SRAM clock
       branches" and "Clock tree: what the hold buffers repair", 639 after
       the leaf buffer fix (951 in ``make cts`` at commit 3004271)
   * - R10
     - 5,500 flops and their logic fill the 40 x 86 um space between the
       bank columns to about 78%, and a soft blockage would empty it.
     - serious
     - The channel is a placement region for exactly the crossbar, prefetch
       and merge tree and runs the full core height. The staging channel is
       a region too. No blockage covers either.
     - ``make check-floorplan``; region fill in the floorplan report at
       commit 3004271 (bank channel 62.3%, staging region 35.4%, and 65.4%
       and 37.2% after placement); congestion per region in the run records
       "First placements: channel width, top-level gates and setup repair"
       and "Global route: via stacks, pin blocks and the bands"
   * - R11
     - The budget left out the scan flop's 103 to 125 ps clock-to-output and
       33 ps setup at SS, and two compare-exchange levels take about 880 ps.
     - serious
     - Budget about 690 ps between registers, and a register after every
       network level.
     - placed WNS at SS within 5% of the period, checked by ``make place``;
       +27.7 ps in run 4 of the run record "First placements: channel
       width, top-level gates and setup repair", +49.2 ps at commit 3004271

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``rst_n`` falls just before a ``clk`` edge and forces ``tx_tvalid``
       and ``host_tready`` low at once, inside the setup window of the
       neighbours' registers, which are not in reset.
     - serious
     - The core reset is synchronized on both edges, so the port registers
       clear on the ``clk`` edge that starts the core's synchronous reset.
     - every bench run checks that both signals change only on clock edges
       and fall by the second edge after ``rst_n`` falls;
       ``test=core_reset_ring_held,seed=6`` resets at random points

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - At the start of a pass a burst of refill reads keeps a network write
       from its bank for longer than eight cycles. The sort core's unit
       harness saw a wait of 13 cycles.
     - minor
     - The specification bounds only refill reads, at eight cycles, and
       lets a network write wait until neither the write-back nor a refill
       wants the bank. That holds off only the host, since ingress has four
       times the bandwidth that the merge needs.
     - ``make check-refill``: priority and refill wait under write-back and
       network write traffic, longest refill wait 6 cycles
   * - I2
     - ``host_tready`` is decided a cycle ahead, so the first beat that
       directly follows a vector's last beat can be accepted while the
       engine is disabled or both slots are busy.
     - minor
     - Settled in the specification: such a beat is held inside ingress,
       with the configuration of its cycle, until its vector can start, and
       ``host_tready`` stays low meanwhile.
     - bench run ``test=wake,seed=10``
   * - I3
     - Under transmit back-pressure pack's builder read the header fields of
       a vector from its two-entry context queue after two later vectors had
       pushed theirs, so the vector's last packets carried the fields of the
       vector two later.
     - serious
     - The context travels with each entry through pack, and the builder
       keeps that of its open packet (commit 62b6110).
     - bench run ``test=backpressure,seed=5``, which failed in the first
       whole sign-off; an assertion that a push never meets a full context
       queue

Findings on the signed-off layout
---------------------------------

The layout of commit 3004271 passed the whole sign-off, and a reading of
that layout, its scripts and its records gave five more findings. Each was
fixed at its cause and the design was signed off again on the layout of
commit a194106 (run record "Third whole sign-off: closure layout").

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Chains stitched by location hopped 668 times between gated clock
       branches, and hold repair spent about 370 buffer chains (1,163
       buffers) on shift paths alone.
     - minor
     - Each chain is stitched branch by branch, largest branch first, by
       location within a branch; chains stay balanced (2,300 or 2,301 flops,
       chain 7 215 on ``ring_clk``) with 5 hops in all.
     - ``make check-floorplan`` (FAIL chain branches on a shuffled chain,
       also a sign-off fault); ``make scan-sim`` on the routed netlist;
       run record "Scan chains stitched by clock branch" (hold buffers
       2,064 to 891, scan-only 1,163 to 378, on the closure layout)
   * - D2
     - M8 carried only the core ring, and the halo of the macro grids kept
       494 rail and macro via stacks out, so some M9 straps had no stack
       where they crossed a rail.
     - minor
     - M8 straps run between the rails and over the macros and meet the M9
       straps at every crossing; the macro grids take no halo.
     - IR drop in sign-off (2.30% VDD and 2.11% VSS, against 2.28% and 2.16% with the earlier grid on the same netlist); the power grid step's report of
       failed vias (none); run record "Power grid: M8 and M9 straps"
   * - D3
     - The seven-entry prefetch store was read past its end at index 7,
       so the equivalence checks passed only with unknown RTL values taken
       as free.
     - minor
     - The read goes through an eight-entry view whose last entry repeats
       entry 6. Both equivalence jobs now hold unknown values strict.
     - ``make equiv`` and the placed equivalence of ``make ci``; run record
       "Defined reads and resets across the domains"
   * - D4
     - A core reset released while ``ring_clk`` was stopped, or while the
       ring reset was still held, left the core's capture of the
       configuration unknown, and the configuration never arrived after the
       late ring reset. The status snapshot had the same gap the other way.
     - serious
     - Each reset pin also crosses into the other domain through a
       synchronizer, and a side held by the other's reset makes and takes
       no transfer and copies the other side's toggle. The interface
       specification states the behaviour.
     - ``make check-reset-x`` (each reset alone with the other clock never
       running); bench runs ``test=core_reset_ring_held,seed=6`` and
       ``test=ring_reset_core_held,seed=7``
   * - D5
     - The sign-off record named no path, so neither the margin of each
       plan risk nor the clock branches' skew could be read from it.
     - minor
     - ``make report-paths`` times the final layout on the sign-off run's
       own parasitics, one corner a session, and lists the ten worst setup
       paths, the five worst hold paths of each mode, the worst path of
       each plan risk and the clock tree by gated branch.
     - run record "Worst paths and clock branches", regenerated by
       ``make signoff``

Findings of a review of release 1.0
-----------------------------------

Release 1.0 (commit f9b3ef6, the layout of a194106) passed the whole
sign-off in both modes. A review of its hand-off gave the findings below.
None changed a target or a limit. Each was fixed at its cause, and the
layout of commit 1eb1a52 was signed off again and released as 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The SS timing model read up to 29 ps more slack than flat timing at
       the ``clk`` inputs, setup and hold alike, and the FF model up to 15
       ps (host inputs hold 25.7 against 11.1 ps). The integration notes
       left the chip to take the lower figure, but a chip times the block
       by its Liberty.
     - major
     - Sign-off counts a port budget from a reference register's late
       clock for setup and early clock for hold, about 26 ps either side of the
       mean at SS, while the models count from the mean, and the writer's
       clock-to-output arcs carry no derates. The models are now written on
       sign-off's extraction and each port arc is set to the flat timing of
       the same session (``scripts/model_arcs.py``): inputs equal flat
       sign-off, outputs read the block's own derated paths from the mean.
     - ``make check-views`` fails a port group whose model reads more than 1
       ps over flat sign-off (32 findings on the 1.0 models, none on 1.1);
       fault ``model_kind_hold``; run record "Timing models: port arcs
       against flat timing"
   * - F2
     - Hold at FF was +6.6 ps in both modes, while flat chip-level timing on
       this kit has read hold inside a block 4 to 6 ps worse than the block
       alone. Four of the five worst endpoints were scan hops between two
       leaves of one gated branch, the fifth a staging bank's write data.
     - major
     - The tree step reorders each branch's run of a chain leaf by leaf
       (hops between leaves 4,631 to 897), the host inputs get 4 ps of hold
       margin of their own, the staging banks' clock copy 15 ps more lead,
       and hold repair aims at 12 ps, setup repair at 15 ps.
     - run record "Hold margin for chip-level timing" (hold +6.6 to +12.3
       ps in both modes, setup +35.3 to +51.4 ps, hold buffers 891 to 539);
       ``make scan-sim`` on the routed netlist with the reordered chains
   * - F3
     - With random initial register values every testbench run stopped at
       time 0 on the transmit stage's buffer window assertion, which only
       ``core_reset`` disabled. A zero start can also hide a register that
       the function needs but reset does not set.
     - minor
     - The assertions of pack and the transmit stage wait for a flag set by
       the first clock edge with ``core_reset`` high (simulation only, the
       netlist is unchanged). CI runs all twelve testbench runs once more
       from random initial values with seed 1; none failed.
     - ``make bench-random`` in ``make ci``; sign-off fault
       ``random_start_ungated`` (RANDOM START FAIL with the old assertion)
   * - F4
     - The README and the release record named a tag that a checkout of the
       delivered repository does not carry.
     - minor
     - Releases are named by commit in the README and the run records.
     - README release table

Findings of the review of the engine number
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A ``CTRL`` write followed a few ``clk`` cycles later by a first beat:
       the specification bounds neither when the core takes a ring write
       nor which configuration such a vector uses. The core's copy changed
       11.9 to 12.7 ns after the ``ring_clk`` edge that took the fourth
       flit, and a verifier cannot derive the testbench's wait of 24
       ``ring_clk`` cycles. The gap is as old as ``TAG``.
     - moderate
     - The specification bounds it at 4 ``ring_clk`` plus 8 ``clk``
       cycles, counted from the RTL's registers and synchronizers, and the
       integration notes refer to that bound. No testbench check of the
       worst case (a write while an earlier offer is still crossing) has
       been written.
     - the review's random bench (no mismatch of header bit 29 against the
       core's copy at acceptance); testbench ``test=config``
   * - E2
     - A first beat held while ``CTRL.enable`` is 0, then one write of
       ``enable`` 1 and ``engine`` 1: the vector starts and keeps engine 0,
       since a held beat keeps the configuration of its acceptance, while
       ``enable`` is read when the vector starts.
     - minor
     - None in the RTL, which follows the held-beat sentence of the
       specification. The integration notes say that the vector after a
       disable may carry the old engine.
     - the review's bench (a held beat through such a write)
   * - E3
     - A ring reset of the engine numbered 1 sets ``CTRL.engine`` to 0 and
       ``enable`` to 1, so its packets carry engine 0 until software writes
       ``CTRL`` again.
     - minor
     - None in the RTL, since the reset value 0 is required. The integration
       notes tell software to hold the host port after a ring reset until
       ``CTRL`` is written.
     - testbench ``test=ring_reset_core_held`` (engine 0 after a ring reset)
   * - E4
     - A ``CTRL`` write cut short by a frame start after its third flit
       leaves ``CTRL`` unchanged, and a frame sent one or two ``ring_clk``
       edges after ``ring_rst_n`` rises is dropped. Neither is stated in the
       specification, which is older text.
     - minor
     - None in the RTL. Both belong to the ring protocol of 1.0, and the
       specification states them under "Configuration ring" and
       "Resets".
     - the review's bench
   * - E5
     - The README called release 1.2 signed off before its whole sign-off
       had run: lock, macros, drc, corners, levels and goals had not run on
       the ECO layout, and the record counted 16 checks in a list of 17.
     - minor
     - The README and the record say which checks ran where. The release
       run of ea4031c, one ``make signoff`` from a clean clone, gives the
       whole sign-off of both revisions, both ``SIGNOFF PASS``. A first run
       at 509195d found a fault in the ECO mode's power check, fixed at
       0f2548a.
     - release record of 1.2

Defects at the ports of releases 1.1 and 1.2
--------------------------------------------

Four defects were seen at the ports of both releases after release 1.2.
Each was mended in the RTL of the base layout, which the ECO revision and
the 1.2 GHz grade are built from, and all three layouts were built again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``host_tready`` rose for a first beat presented two or more cycles
       after a vector's last beat while the engine was disabled or both
       slots were busy. Ready was decided from the vector state after the
       head of the beat buffer, so a last beat, the end of an overlong
       discard or a truncating first beat that still waited behind the head
       left the vector reading as open.
     - serious
     - While such a beat waits in the pin register or the buffer, ready
       requires ``CTRL.enable`` and a free slot, as with no vector open
       (the slot is counted as D3 gives). The beat directly behind a last
       beat is still taken and held.
     - bench run ``test=wake,seed=10`` (123 cases, fails on the unmended
       RTL)
   * - D2
     - An error within the 64-cycle snapshot wait after a core reset left
       ``STATUS`` clear: the count went 1, 0, 1 with no snapshot of the 0,
       and the ring side compared the first snapshot with the last one
       before the reset.
     - serious
     - A flag set by the core reset travels with the next snapshot, and the
       ring side then compares the counts with zero.
     - bench run ``test=errors,seed=9`` (truncated vectors 0, 20 and 40
       cycles after a core reset fail on the unmended RTL; the overlong
       cases end after the first snapshot and pass on both)
   * - D3
     - With one vector holding a slot and unable to finish, a one-beat
       vector taken directly behind its last beat waited undecoded for the
       other slot, and the first beat of a third vector was taken 4 to 9
       cycles later. Ready counted that slot as free because only a start
       claims a slot.
     - serious
     - Every first beat that waits undecoded in the pin register or the
       buffer counts against the free slots. Ready allows a further first
       beat only while more slots are free and unclaimed than such beats
       wait.
     - bench run ``test=wake,seed=10`` (66 cases, fails on the RTL before
       the mend)
   * - D4
     - A counter read whose first flit came at the third or fourth
       ``ring_clk`` edge after a ring reset of 70 to 200 cycles returned a
       count from before the reset. The ring reset cleared the ring side's
       copy of the snapshot toggle while the core's toggle kept its value,
       so the ring side took the values held from before its reset.
     - serious
     - The core clears its snapshot toggle while it sees the ring reset, so
       the first snapshot after a ring reset is one that the core loads
       after it.
     - bench run ``test=ring_reset_core_held,seed=7`` (84 reads, fails on
       the RTL before the mend)
