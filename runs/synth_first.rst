First synthesis of the full design
==================================

We synthesized the complete RTL (all units under ``sortpack``, commit
2d463de) at SS (0.63 V, 100 C) against ``constraints/flow.sdc``, with RVT,
LVT and SLVT cells, sequential cells in RVT and LVT only, and registers kept
by name and polarity. It ran with ``make synth`` in about 25 s of CPU. The
netlist was then proved equal to the RTL (``make equiv``).

Cells by unit
-------------

The table is ``build/synth/units.rpt``. Cells are counted by the first level
of their instance name, flops are DFFHQN cells, and the slack is the worst
setup slack at the unit's register inputs by ideal clocks, before any
buffering or repair. ``top`` holds the cells that synthesis left outside every
unit while it optimized across unit borders.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - slack (ps)
   * - u_prefetch
     - 17,232
     - 4,628
     - 2,795.0
     - -117
   * - u_network
     - 15,380
     - 3,683
     - 2,230.0
     - -111
   * - u_tx (4 staging macros)
     - 7,578
     - 1,974
     - 7,175.4
     - -304
   * - u_pack
     - 5,860
     - 1,566
     - 868.4
     - -29
   * - u_xbar (8 run-bank macros)
     - 5,558
     - 1,032
     - 3,583.9
     - 12
   * - u_ingress
     - 5,322
     - 1,907
     - 930.0
     - -65
   * - u_merge
     - 3,707
     - 895
     - 530.1
     - -87
   * - top
     - 3,222
     - 0
     - 241.5
     -
   * - u_cfg
     - 862
     - 282
     - 132.0
     - 261
   * - u_ring
     - 391
     - 80
     - 54.4
     - 1,644
   * - u_sequencer
     - 292
     - 99
     - 47.7
     - 64
   * - u_payload (4 payload macros)
     - 51
     - 2
     - 1,381.2
     - 166
   * - reset synchronizers and clock gates
     - 18
     - 4
     - 3.3
     -
   * - total
     - 65,473
     - 16,152
     - 19,972.5
     -

The total area holds the 16 macros (10,197.5 um2), which leaves 9,775 um2 of
standard cells. SLVT cells are 4,980 of 65,473, or 7.6%, against the limit
of 32%.

What it means
-------------

- The design has 31% more cells than the planned 50,000, all of them before
  scan. Cells and macros together are 19,973 um2 against the 17,700 um2 of the
  floorplan estimate, so at 54% utilization the core needs about 37,000 um2,
  or about 236 x 157 um for the 3:2 outline.
- The three units of the bank channel hold 6,555 flops (crossbar 1,032,
  prefetch 4,628, merge 895), 19% over the 5,500 that the channel was sized
  for.
- Synthesis misses the 909 ps clock by 106 ps by its own estimate of the
  layout (wires, clock tree and port buffers). By ideal clocks before
  repair the worst slack is -304 ps and the total negative slack -47.9 ns.
- The worst paths by the layout estimate run from the core reset
  synchronizer to the ``tx_*`` ports. The transmit outputs are gated by
  ``core_reset`` after their registers, so the buffer tree of the core
  reset, which reaches most registers of the design, lies on a port path
  that has 454 ps after its 455 ps output budget. The ring outputs are gated the same way by ``ring_reset``, but
  have 2.5 ns. A copy of the reset register beside the port, or gating
  before the output registers, would take the tree off these paths.
- The worst paths by ideal clocks start at ``tx_tready`` (455 ps input
  budget) and run through the transmit handshake logic into the staging
  state and the vector counter of ``u_tx``. ``tx_tready`` is not registered
  at its pin, so about 400 ps of the cycle are left for that logic.
- Inside the units, the prefetch refill bookkeeping (from the sequencer's
  pass state and the group length to the request and pop registers) and the
  network's compare-exchange levels miss by about 110 ps, the merge tree by
  87 ps and ingress by 65 ps.
- Synthesis warns that a prefetch store of seven entries is read with a
  3-bit index (``rtl/prefetch.sv``, line 220), so index 7 reads an unknown
  value. The equivalence check therefore lets any value stand where the RTL
  gives an unknown one.

Equivalence
-----------

The netlist was proved equal to the RTL with both clocks listed and the 16
macros compared at their pins. A first attempt, on the netlist of a slightly
earlier RTL and requiring the netlist to match every unknown value of the
RTL, ended without an answer after about seven minutes, at registers of the
prefetch unit. Once unknown values
of the RTL were allowed to take any value, as the reference's findings (an
unknown constant and an unknown index read) call for, the check passed. Glitches on
clocks and resets are not judged by this check, since it runs with two
clocks.

Second run at high effort
-------------------------

Synthesis reported that more effort could win some of the missed period,
so we reran the same RTL and constraints at high effort, which also builds
at the default effort and keeps the better netlist. It took 71 s of CPU. The
netlist was proved equal to the RTL again, and high effort is now the
setting of ``make synth``.

.. list-table::
   :header-rows: 1

   * - figure
     - default effort
     - high effort
   * - cells
     - 65,473
     - 64,158
   * - area (um2, with macros)
     - 19,972.5
     - 19,908.9
   * - SLVT share
     - 7.6%
     - 4.4%
   * - slack by the layout estimate (ps)
     - -106
     - -73
   * - worst slack by ideal clocks, before repair (ps)
     - -304
     - -345
   * - total negative slack, same basis (ns)
     - -47.9
     - -290.8

The high-effort netlist leaves more of its buffering to layout, so the
figures by ideal clocks and unbuffered wires got worse while the estimate
improved. Only the estimate is comparable with layout. Its worst path is
still the reset gating of ``tx_tdata`` (-73 ps), followed by the 32-bit
vector counter in ``u_tx`` (-47 ps), the transmit staging state (-28 ps)
and the prefetch request bookkeeping (-28 ps).

Synthesis also warned that, in runs from power-up before any reset, the
cells give an unknown ``host_tready`` and seven other outputs where the RTL
has a value, because the unknown configuration in ``u_cfg`` selects between
equal values. After the reset the configuration is known, so this affects
only the time before the first reset.

Third run: scan_mode left untimed
---------------------------------

The sign-off command's early run found that the flow SDC's bound on
``scan_mode`` (a maximum delay of 5 ns with no hold check) matched no path in
either sign-off mode, which hold ``scan_mode`` constant. We removed it, so
``scan_mode`` is untimed in the flow, and reran synthesis on the same RTL.
The reset bypass that ``scan_mode`` selects no longer pulls logic onto timed
paths, and the netlist came out smaller and faster. It was proved equal to
the RTL again.

.. list-table::
   :header-rows: 1

   * - figure
     - with the bound
     - without it
   * - cells
     - 64,158
     - 62,098
   * - area (um2, with macros)
     - 19,908.9
     - 19,754.2
   * - SLVT share
     - 4.4%
     - 4.2%
   * - slack by the layout estimate (ps)
     - -73
     - -65
   * - worst slack by ideal clocks, before repair (ps)
     - -345
     - -254

The worst path by the estimate is still the reset gating of ``tx_tdata``.

Not checked
-----------

- Hold is not timed by synthesis.
- The slack figures rest on estimated wires and ideal clocks, and the macros
  have a typical view only with a 10% derate, so every SRAM path figure is an
  estimate.
- The sign-off command's early run on this netlist passed the constraints and
  exceptions checks and failed the SDC check, because the sign-off
  configuration gives no driver or load for the ports and no port budgets for
  the shift mode.
