Engine number ECO on the release 1.1 layout
===========================================

Release 1.2 adds the engine number to the packet header. ``CTRL`` bit 16
(``engine``) is written on the ring, travels with the configuration like
``TAG``, and every header carries the engine of the vector's configuration
in bit 29. ``ID`` reads ``0x53500002``. The change was made as an ECO on the
routed database of release 1.1, so the RTL, scripts and settings of 1.1 are
unchanged and ``make`` still builds the 1.1 layout bit for bit.

Patch
-----

The change is four patches in ``eco/engine/``, applied in name order by
``make eco-src`` to a copy of the sources under ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - lines added, removed
   * - ``1_spec.patch``
     - ``doc/interface.rst``: both revisions, ``CTRL.engine``, header bit
       29, ``ID``
     - 32, 11
   * - ``2_model.patch``
     - ``model/sortpack_model.py``
     - 23, 6
   * - ``3_bench.patch``
     - ``tb/sortpack_tb.sv``
     - 165, 56
   * - ``4_rtl.patch``
     - ``ring_node``, ``cfg_sync``, ``ingress``, ``sequencer``, ``pack``,
       ``sortpack``
     - 65, 8

The engine bit follows the tag through every stage that holds a vector's
configuration: the ring register, the configuration offer and the core's
copy, ingress's pin register, beat buffer, vector and close registers, the
sequencer's two slots, pack's context queue, its three record stages, its
four-entry buffer and its packet register. It is kept in registers of its
own beside the packed beat and entry structures, so that every existing
register keeps its name and bit number. The write takes ``ring_in_data[0]``
at the fourth flit, the only writable bit of the high half.

With the unchanged synthesis script the patched RTL gave 63,383 cells
against 62,441, as sign-off counts them (the whole netlist is
resynthesized, and its gates and nets are named anew). Twenty registers are new, and four existing ones take a
new next state: ``u_ring.out_data[0]`` and ``[1]`` (the ``ID`` bits),
``u_ring.read_high[0]`` (``CTRL`` bit 16) and ``u_pack.stage_head_data[29]``
(header bit 29). ``eco/engine/registers.txt`` lists the four with their
reason.

Tests
-----

The testbench patch checks bit 29 on every header against the engine of the
vector's configuration, and each run that should see an engine value fails
if it saw no header with it. The ``config`` run writes ``CTRL.engine``
while a vector is open (1 to 0 and 0 to 1), flips it on every round under
back-pressure, and reads ``CTRL`` back with bit 16. The two reset runs write
``CTRL`` in the first cycles after a core reset ends (1 to 4 ``clk`` cycles
after ``rst_n`` rises) and in the first ``ring_clk`` cycle after a ring
reset ends, and read ``ID`` (``0x53500002``) and ``CTRL`` (``0x00002D01``)
after each reset. The workload, ``directed`` and ``random`` runs use engine
1. The design keeps its twelve runs.

On the 1.1 RTL the patched testbench fails 7 of the 12 runs (header bit 29
in every run that uses engine 1, ``CTRL`` readback, ``ID`` after each reset),
and the other five, which keep engine 0, pass. Fourteen one-change mutants
of the patched RTL were also simulated: header bit 29 stuck at 0 and at 1,
``CTRL.engine`` not written, its reset lost, its read-back bit at 0, ``ID``
bit 0 and bit 31 inverted, the core's copy never updated, and the engine
dropped at each stage of ingress, the sequencer and pack. Each failed at
least one run. One mutant cannot fail: a lost reset of the core's copy of
the engine, since the core asks for the configuration before it takes a
beat. Sign-off's own draw caught ``reg_engine`` stuck at 0.

ECO step
--------

``make ECO=engine final`` runs ``eco/cone_patch.py`` and then
``eco/function_eco.tcl`` on ``build/pnr/6_final.odb``, followed by the
unchanged ``flow/final.tcl``.

* ``cone_patch.py`` takes each changed register's fan-in cone from the new
  netlist, back to registers, macros and ports, which it finds in the
  layout by name. Inside a cone it reuses a layout net instead of copying
  its gates wherever the two nets agree on 4,096 random patterns of the
  registers and ports and then on every value of their common cone leaves
  (at most 22 of them). Of 181 such matches, 133 were proved and used, and
  48 were refused, leaving 136 gates to copy.
* ``function_eco.tcl`` builds the patch into the database with every start
  cell locked. Each new flop is a scan flop that takes the clock leaf, scan
  enable, group and place of a register of the same clock net and the
  longest common name (its sibling), so it sits on its own unit's gated
  branch. The old cone gates that drive nothing are removed. The new flops
  join the chain that passes their leaf, and flops then move between the
  ends of neighbouring chains of one branch until the seven ``clk`` chains
  hold 2,303 flops each, equal within one flop as the plan requires. Repair sizes and buffers the new nets and
  the start nets whose pins changed, never a clock or scan enable net, and
  global and detailed routing run incrementally on those nets.

.. list-table:: New flops, with their place in the final chain file
   :header-rows: 1

   * - flop
     - clock leaf
     - chain
     - position
   * - ``u_cfg.cfg_engine``
     - ``clknet_leaf_3_clk``
     - 5
     - 2113
   * - ``u_cfg.offer_engine``
     - ``clknet_leaf_0_ring_clk``
     - 7
     - 22
   * - ``u_ingress.buffer_engine[0]``
     - ``clknet_leaf_129__3217_``
     - 2
     - 586
   * - ``u_ingress.buffer_engine[1]``
     - ``clknet_leaf_129__3217_``
     - 2
     - 587
   * - ``u_ingress.pin_engine``
     - ``clknet_leaf_124__3217_``
     - 2
     - 616
   * - ``u_ingress.vec_close_engine``
     - ``clknet_leaf_161__3217_``
     - 2
     - 148
   * - ``u_ingress.vector_engine``
     - ``clknet_leaf_158__3217_``
     - 2
     - 221
   * - ``u_pack.buffer_engine[0]``
     - ``clknet_leaf_80__3216_``
     - 6
     - 155
   * - ``u_pack.buffer_engine[1]``
     - ``clknet_leaf_80__3216_``
     - 6
     - 156
   * - ``u_pack.buffer_engine[2]``
     - ``clknet_leaf_80__3216_``
     - 6
     - 157
   * - ``u_pack.buffer_engine[3]``
     - ``clknet_leaf_80__3216_``
     - 6
     - 158
   * - ``u_pack.ctx_engine[0]``
     - ``clknet_leaf_64__3216_``
     - 4
     - 2093
   * - ``u_pack.ctx_engine[1]``
     - ``clknet_leaf_64__3216_``
     - 4
     - 2094
   * - ``u_pack.packet_engine``
     - ``clknet_leaf_44__3216_``
     - 6
     - 821
   * - ``u_pack.s1_engine``
     - ``clknet_leaf_64__3216_``
     - 4
     - 2106
   * - ``u_pack.s2_engine``
     - ``clknet_leaf_61__3216_``
     - 4
     - 2203
   * - ``u_pack.s3_engine``
     - ``clknet_leaf_58__3216_``
     - 4
     - 2022
   * - ``u_ring.reg_engine``
     - ``clknet_leaf_1_ring_clk``
     - 7
     - 53
   * - ``u_sequencer.slot_engine[0]``
     - ``clknet_leaf_17_clk``
     - 5
     - 2075
   * - ``u_sequencer.slot_engine[1]``
     - ``clknet_leaf_17_clk``
     - 5
     - 2076

Leaves ending in ``_clk`` and ``_ring_clk`` are free-running, where the
sibling registers (``cfg_enable``, ``slot_busy``, ``reg_enable``,
``offer_enable``) already are. ``_3217_`` is the ingress gate's branch and
``_3216_`` pack's. ``build/eco/pnr/eco_route_summary.rpt`` lists the removed
gates, the repair cells, the balance moves and the rerouted nets.

Runs
----

Each attempt ran the ECO step and the final step (about 50 s together) and
then the sign-off checks that it touched.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause and fix
   * - nets matched by random signatures alone
     - 47 cone gates; ``equiv`` failed on ``u_ring.reg_engine``,
       ``out_data[0]``, ``out_data[1]`` and ``stage_head_data[29]``
     - a write to one register is too rare for random patterns, so the
       hold term of ``reg_engine`` was matched to the ring reset alone. Each
       match is now proved over its cone leaves, or refused.
   * - new cells named as in the netlist
     - ``parasitics`` failed: 32 nets partly extracted
     - the database keeps brackets in names escaped, and new names with
       plain brackets did not match their pins in the DEF. New names are
       escaped.
   * - flops on their sibling's chain
     - ``check-floorplan`` failed chain balance: ``clk`` chains of 2,300 to
       2,306 flops, against the plan's one flop
     - every leaf of the new flops is passed by one chain only, so flops now
       move between neighbouring chains. Moving chain 6's head into chain
       5's tail entered a branch twice, so the move takes whichever pairing
       of ends keeps one branch across the joint.
   * - repair on new nets only
     - sign-off setup at SS +44.2 ps (+51.4 on 1.1)
     - the cone gates load nets of pack's packet builder, and the worst
       path became ``u_pack.buffer_read[1]`` to ``body_position[8]``. Repair
       may now buffer the start nets that the patch rewired, which brought
       the final step's own setup at SS back to +45.5 ps, as on 1.1.
   * - chain balance moving a scan output's buffer input
     - ``equiv`` failed on 43 registers of ``u_tx`` and one macro pin, and
       the workload failed on the final netlist
     - the scan output's path ran through repair buffers that also fed the
       transmit stage. The step now moves the pin at the first shared net
       from the port, and stops on a path that would invert behind it. The
       scan shift simulation had passed on the faulty layout, since it
       tests shifting only.

Result
------

The figures below come from ``signoff run signoff/sortpack_engine.toml
--only design,bench,size,equiv,frozen,placement,routing,antenna,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,power,ir --record`` on the
layout of commit adfc385, which passed 16 of those checks, antenna having
nothing to judge (the kit has no antenna rules), and from
``make ECO=engine check-power scan-figures`` on the same layout. The 1.1
column is the whole sign-off of the 1.1 layout (run record "Whole sign-off
of the release 1.1 layout") and the same own checks on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (layout of 1eb1a52)
     - release 1.2 (ECO layout of adfc385)
   * - setup slack at SS, ``func`` / ``shift``
     - +51.4 ps / +6.58 ns
     - +51.4 ps / +6.58 ns
   * - hold slack at FF, ``func`` / ``shift``
     - +12.3 ps / +12.3 ps
     - +12.3 ps / +12.3 ps
   * - static IR drop, VDD / VSS
     - 2.43% / 2.02%
     - 2.40% / 2.00%
   * - power at TT on the workload, with macros
     - 112.3 mW
     - 111.4 mW (the workload now runs with engine 1)
   * - full-load and idle standard-cell power at TT, idle share
     - 34.0 mW, 0.89 mW, 2.60%
     - 33.9 mW, 0.89 mW, 2.63%
   * - standard cells, cell area without macros
     - 71,184, 11,639.4 um2
     - 71,368, 11,660.8 um2
   * - leakage of the standard cells at TT
     - 55.7 uW
     - 56.1 uW
   * - wire length
     - 639,797 um
     - 644,676 um
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 197, 13, 0, 0; 451
   * - scan flops, ``clk`` chain lengths
     - 16,318; 2,300 to 2,301
     - 16,338; 2,303 each

The worst setup and hold endpoints are those of release 1.1: setup at
``u_prefetch.g_leaf[3].pop_end[1]`` and hold on scan hops in the transmit stage, as on 1.1
(``runs/reports/worst_paths_1_2.rst``). The ECO step itself took 39 s on 8 threads, of which the
detailed router 2 s, and the final step 10 s. The goals of the ECO
configuration (at most 220 cells added, none moved, 500 nets rerouted) were
set before the run from the patch: 20 flops and 136 cone gates, repair of
about one buffer for every four rewired nets.

Not checked here: the gates that the ECO left in the old cones were
removed only where they drove nothing, so shared gates of the old
``ID`` read mux stay. The cone copy is proved by sign-off's ``equiv`` and
``rtl`` checks, not by the step itself.
