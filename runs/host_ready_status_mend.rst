Host-port ready and STATUS mends: three layouts built again
===========================================================

Two defects were seen at the ports of releases 1.1 and 1.2 (design review
D1 and D2). Both lie in RTL that all three layouts are built from: the base
layout, the ECO revision ``engine`` on it and the 1.2 GHz grade. We mended
the RTL once, in ``rtl/``, and built all three layouts again from an empty
floorplan at the settings they had, followed by a whole sign-off of each
with ``--record``.

Defects and tests
-----------------

* D1. ``host_tready`` is decided a cycle ahead from the vector state after
  the head beat of ingress's two-entry buffer. When the head lagged the pins
  (a full group waiting for the network), an accepted last beat, the last
  beat of an overlong discard or a truncating first beat could still wait
  undecoded, the vector read as open, and ``host_tready`` rose for a first
  beat while the engine was disabled or both slots were busy. Ready now
  requires ``CTRL.enable`` and a free slot while such a beat waits in the pin
  register or the buffer (``close_waiting`` in ``rtl/ingress.sv``).
* D2. The first snapshot after a core reset waits 64 ``clk`` cycles, and the
  ring side compared its error counts with the last snapshot before the
  reset. An error inside the wait left ``STATUS`` clear. A flag set by the
  core reset now travels with the next snapshot (``hold_after_reset`` in
  ``rtl/cfg_sync.sv``), and the ring side then compares with zero.

The testbench gained two tests, chained into existing runs because the
sign-off's design check allows twelve bench runs: ``test_ready_wait`` after
``test_wake`` in ``+test=wake +seed=10`` (123 cases: engine disabled, both
slots busy, the end of an overlong discard with either, and a truncating
first beat, each with the presentation delay swept from 1 to 25 cycles and
the packets checked after it), and ``test_status_reset`` after
``test_errors`` in ``+test=errors +seed=9`` (a truncated and an overlong
vector 0, 20 and 40 cycles after a four-cycle core reset). The tests were
committed first (48b968d) and the RTL after them (88d9f48).

.. list-table:: Bench runs ``--only design,bench``
   :header-rows: 1

   * - RTL
     - ``errors,seed=9``
     - ``wake,seed=10``
     - other ten runs
   * - 48b968d (unmended)
     - fail: ``STATUS after a truncated vector presented 0 cycles after a
       core reset: register 3 reads 00000000, expected 00000002`` (and 20,
       40)
     - fail: ``engine disabled, delay 3, B of 193 elements: host_tready is
       high in cycle n+3``, then packets with ``max_entries`` 7
     - pass
   * - 88d9f48 (mended)
     - pass
     - pass
     - pass

Counted in a scratch copy with the bench's error limit lifted, over seeds 1
to 7 and 10, the unmended RTL was caught in 13 to 18 of 25 engine-disabled
cases, 20 to 23 of 25 with both slots busy, 4 to 12 of 24 at the end of an
overlong discard and 15 to 21 of 25 after a truncating first beat, and the
mended RTL in none. The overlong half of ``test_status_reset`` cannot fail
on the unmended RTL, since an overlong vector of 129 beats or more ends
after the first snapshot, so it only checks the mended behaviour.
Throughput is unchanged: ``FIGURE vector_cycles`` 538.8 and
``scattered_cycles`` 538 on the base RTL.

Layouts
-------

All three were built from an empty floorplan with their committed settings
(base and ECO with 7 and 8 threads, the grade with 7). The base and the
grade reached their final step in 152 and 194 seconds.

The ECO step stopped twice on the new base layout, and both stops were
mended in ``eco/function_eco.tcl`` (739b887):

* For chain 3 the first pairing of ends would have cut the ``scan_out[3]``
  path behind an inverter. The balance move now tries the next pairing
  where a cut would leave inverting cells behind.
* The repair's own legalization shifted 17 start cells by one or two sites
  beside its new buffers. The start cells are now locked through the repair
  as well, and the report names any that moved.

The new synthesis names the old cones' dead gates anew, so the ECO
configuration's frozen table lists the 12 that the step removes (08a9a11).

.. list-table:: ECO step on the base layout
   :header-rows: 1

   * - figure
     - release 1.2 (layout of adfc385)
     - mended (layout of 63be7ea)
   * - cells added (flops, cone cells and repair cells made)
     - 197 (20, 136, 52)
     - 195 (20, 159, 32)
   * - gates removed
     - 13
     - 12
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again by the step (sign-off's count)
     - 412 (451)
     - 430 (469)

Layout figures at the final step (the layout's own extraction):

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS at SS
     - hold WNS at FF
   * - base
     - +65.8 ps
     - +11.2 ps
   * - ECO revision
     - +48.7 ps
     - +11.8 ps
   * - 1.2 GHz grade
     - +3.2 ps (``tx_tready`` into ``u_tx.stage_busy``)
     - +16.8 ps

Sign-off
--------

Each layout had a whole sign-off with ``--record`` at commit 5ba59e5,
one after another with 12 threads (``make signoff-one``), and the own
checks of each ran beside the next sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - 1.2 GHz grade
   * - verdict
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF PASS``, 31 checks
   * - setup at SS (func), hold at FF
     - +74.7 ps, +12.5 ps
     - +74.8 ps, +12.5 ps
     - +34.9 ps, +16.1 ps
   * - IR drop VDD, VSS
     - 2.54%, 2.22%
     - 2.51%, 2.19%
     - 2.05%, 1.79%
   * - power at TT, ``test=workload``
     - 112.6 mW
     - 111.7 mW
     - 123.0 mW
   * - synthesized cells, cells in the layout
     - 62,356, 71,248
     - 62,457, 71,431
     - 63,066, 74,365
   * - idle over full-load standard-cell power
     - 3.03%
     - 3.06%
     - 2.71%
   * - refill, scan shift, four-state reset, floorplan and scan targets
     - passed (4 cycles)
     - passed (4 cycles)
     - passed (4 cycles)
   * - ``make check-views``
     - failed, ``func`` SS hold 2.45 ps and FF setup 1.08 ps off,
       ``shift`` setup 2.48 and 1.08 ps off
     - failed, ``func`` SS hold 2.44 ps off, ``shift`` setup 2.37 and
       1.01 ps off
     - passed, within 0.18 ps of sign-off

The grade passed its whole sign-off for the first time: its earlier whole
sign-offs (run record "1.2 GHz grade: first placement and closure at 833
ps" and "Release 1.3") each failed one check. It clears its release bars of
+17 ps setup and +12 ps hold, and its recorded figures were renewed by this
run, which settles the pending row of its excepted endpoints (5,482 on the
layout of 6e9101b).

The ECO revision's frozen check (ports, pins, pin order, outline,
placement, clock tree, M8, V8 and M9 against the base layout's final DEF)
passed 10 of 10, its goals 5 of 5 (195 cells added within 220, none moved,
469 nets rerouted within 500), and the mutation check counted 93.3% of the
drawn mutants caught, with the three known survivors. ``make report-paths``
agrees with sign-off's worst slacks on both layouts
(``runs/reports/worst_paths_base_63be7ea.rst`` and
``runs/reports/worst_paths_engine_63be7ea.rst``).

``make check-views`` fails on the base layout and the ECO revision, one of
the project's own checks, and stays a listed miss. Its SDC readback fails;
its LEF and model readbacks, which make did not reach after that failure,
passed when run on their own (``make check-views-lef check-views-models``).
On the grade the whole check passed. With sign-off's parasitics the readback of the
hand-off SDC reads hold at SS about 2.4 ps lower than sign-off, on
``tx_tready`` into the transmit stage. The hand-off SDC names one reference
register for each clock in every corner
(``u_prefetch.g_leaf[7].store[352]``, within 0.05 ps of the mean arrival at
SS and FF), while sign-off picks the register nearest the mean in each
session (``u_pack.previous_address[40]`` at SS, ``u_pack.stage_head_data[34]``
at FF). Sign-off's pick at SS shares the clock gate of ``u_pack`` and
``u_tx`` with the capturing registers, so we take the difference to be the
clock path pessimism that sign-off removes on the shared branch; we read
sign-off's path but not the readback's, so this was not confirmed path by
path. On the grade, sign-off's picks (``u_network.level_key[2993]`` at SS,
``[650]`` at FF) and the hand-off's (``u_network.level_key[1318]``) sit
behind one clock gate, and its readback agreed within 0.18 ps, which fits
that cause. The readback is the more pessimistic of the two. Release 1.2 passed
this check within 0.66 ps; the new layouts moved sign-off's pick.
