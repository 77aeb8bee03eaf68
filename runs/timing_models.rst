Timing models: port arcs against flat timing
============================================

The integration notes of release 1.0 showed the SS timing model reading up
to 29 ps more slack than the flat sign-off at the ``clk`` inputs, for setup
and hold alike, and left the chip to take the lower of the two figures. A
chip times the block by its models, so a model that is kinder than the block
at any port is a fault of the hand-off. We traced the difference on the
release 1.0 build (layout of commit a194106, release 1.0 sign-off run) and
changed how the models are made. The layout was not rebuilt.

The 1.0 models under the new check
----------------------------------

``make check-views`` now compares every model with the flat sign-off of its
corner, port group by port group, and fails where the model reads more than
1 ps more setup or hold slack. On the committed 1.0 models against the
release 1.0 sign-off run it failed with 32 findings at SS, TT and FF, among
them::

    check-views FAIL: SS model reads 26.5 ps more hold slack than flat sign-off at host inputs (67.2 ps against 40.6 ps)
    check-views FAIL: SS model reads 23.9 ps more setup slack than flat sign-off at tx_tready (87.2 ps against 63.3 ps)
    check-views FAIL: SS model reads 29.4 ps more hold slack than flat sign-off at scan inputs (96.6 ps against 67.2 ps)
    check-views FAIL: SS model reads 7.8 ps more setup slack than flat sign-off at host_tready (235.4 ps against 227.6 ps)
    check-views FAIL: SS model reads 6.7 ps more hold slack than flat sign-off at ring outputs (133.8 ps against 127.1 ps)
    check-views FAIL: TT model reads 18.7 ps more hold slack than flat sign-off at host inputs (42.9 ps against 24.1 ps)
    check-views FAIL: FF model reads 14.6 ps more hold slack than flat sign-off at host inputs (25.7 ps against 11.1 ps)
    check-views FAIL: FF model reads 14.0 ps more hold slack than flat sign-off at tx_tready (45.1 ps against 31.1 ps)
    check-views models FAIL: 32 findings

Cause
-----

The models come from the layout tool's own ``write_timing_model``, not from
OpenSTA's. OpenSTA's writer sets the derating factors aside
(``MakeTimingModel::saveSdc``), writes each setup and hold check as one value
(``MakeTimingModel::makeScalarCheckModel``) and each clock-to-output arc as
one table over load from the latest arrival
(``MakeTimingModel::findClkedOutputPaths``). The 1.0 models instead hold
check tables over the clock and data transitions, and beside each late
clock-to-output group an early one marked by an ``sdf_cond``. So we
measured the models rather than infer from that source.

We timed the hand-off netlist flat in sta on sign-off's SS and FF
extraction three ways: with the hand-off ``func`` SDC as it is, with every
budget counted from sign-off's mean clock arrival instead of from the
reference register (310.3 ps for ``clk`` and 86.6 ps for ``ring_clk`` at
SS), and that again without derates. The last column is the writer's model
of this change's ``make views``, before its arcs were set, timed by the
model check.

.. list-table:: Worst setup / hold slack at SS (ps)
   :header-rows: 1

   * - ports
     - flat, hand-off SDC
     - flat, from the mean
     - flat, from the mean, no derates
     - writer's model
   * - host inputs
     - 174.3 / 39.1
     - 199.9 / 66.2
     - 226.8 / 87.4
     - 200.9 / 67.2
   * - ``tx_tready``
     - 63.4 / 59.0
     - 88.9 / 86.2
     - 115.6 / 108.1
     - 90.2 / 81.7
   * - ``ring_in_*``
     - 1795.1 / 41.8
     - 1802.7 / 49.5
     - 1837.3 / 57.8
     - 1803.5 / 35.4
   * - ``scan_in``
     - 271.3 / 65.7
     - 296.8 / 92.8
     - 322.2 / 115.3
     - 297.9 / 94.3
   * - ``host_tready``
     - 227.6 / 236.3
     - 202.0 / 209.2
     - 231.8 / 236.9
     - 231.0 / 236.8
   * - transmit outputs
     - 133.4 / 92.1
     - 107.8 / 65.0
     - 137.8 / 85.1
     - 137.4 / 85.2
   * - ``ring_out_*``
     - 2127.6 / 127.1
     - 2120.0 / 119.5
     - 2140.9 / 130.7
     - 2144.3 / 131.5
   * - ``scan_out``
     - 285.9 / 138.1
     - 260.3 / 111.0
     - 291.9 / 133.6
     - 291.1 / 133.5

Two effects combine:

* Sign-off counts each budget from the reference register that the
  constraints pick, and the timer takes that register's late arrival for
  setup and its early arrival for hold, with no reconvergence credit against
  the port register's own clock path. Every input loses and every output
  gains that offset against a count from the mean, 25.5 ps for setup and
  27.1 ps for hold at SS with the hand-off register, and 14.1 ps at FF. The
  model check, and a chip that follows the integration notes, count from the
  mean. The setup and hold paths from ``host_tvalid`` at SS, on sign-off's
  extraction with the hand-off SDC, start at the register's late and early
  arrival, 25.5 ps after and 27.1 ps before the mean of 310.3 ps::

         0.83  335.80 ^ u_network.level_key[2694]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       365.00  700.80 ^ input external delay
         0.00 1162.17   clock reconvergence pessimism

         0.58  283.13 ^ u_network.level_key[2694]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         0.00  283.13 v input external delay

* The writer's input checks carry the derates: they lie within 1.5 ps of
  the derated run counted from the mean, except two hold figures that are
  4.5 and 14.1 ps lower. Its clock-to-output groups, late and early alike,
  carry none: they lie within 3.4 ps of the run without derates, 12 to 31 ps
  above the derated one.

So the 1.0 inputs were kinder than sign-off by the reference register's
offset, and the outputs by the missing derate less that offset, which left
up to 9 ps at the outputs at SS. The 1.0 models were also timed on
the layout's own extraction, and on sign-off's the writer's host input setup
moved from 185.8 to 200.9 ps.

Fix
---

* ``flow/views.tcl`` times the models on the extraction that ``make views``
  already makes for the reference registers, which matches sign-off's, and
  leaves the writer's model in ``build/views/models``. The hand-off SPEF
  stays the layout's own extraction.
* ``scripts/port_slack.tcl`` times the ``func`` mode at SS, TT and FF in one
  OpenROAD session each, as sign-off does, on the same extraction. It
  records the mean clock arrival, the late and early arrival of the
  reference register, and the worst setup and hold slack through every port
  and edge.
* ``scripts/model_arcs.py`` times the writer's model in sta as the model
  check does, for every budgeted port, edge and check, and shifts every
  table of that arc (the setup or hold constraint of an input, the late
  group of an output for setup and its early group for hold) until the model
  reads its target within 0.02 ps. The target is the lower of the flat
  slack and the slack of the block's own derated paths counted from the mean,
  so inputs take the flat slack and outputs the flat slack less the
  reference register's offset. One round of shifts was enough at every
  corner. The largest shift was 30.8 ps, on the setup of a falling
  ``scan_out[5]`` at SS. The late groups were shifted by the setup
  differences alone and the early groups by the hold differences alone, and
  every output then read both targets, which shows that the timer takes the
  later of the two parallel groups for setup and the earlier for hold.
* The model check matched budget names as shell patterns, in which
  ``scan_in[7]`` is a character class, so ``scan_in[7]`` and ``scan_out[7]``
  were timed against 270 ps instead of 1.5 ns. Brackets are now literal.
* ``make check-views-fault`` loosens the hold arc of ``tx_tready`` by 5 ps in
  a copy of the SS model, and the model check must fail on it.

Results
-------

``make views THREADS=4`` and ``make check-views
SIGNOFF_RUN=build/signoff/sortpack`` on the 1.0 build passed, and so did
``make check-views-fault``. The tables give the worst slack of each group as
the flat sign-off measured it, as the 1.0 models read it and as the new
models read it.

.. list-table:: SS (ps)
   :header-rows: 1

   * - ports
     - setup, flat
     - setup, 1.0 model
     - setup, new model
     - hold, flat
     - hold, 1.0 model
     - hold, new model
   * - host inputs
     - 174.3
     - 185.8
     - 174.3
     - 40.6
     - 67.2
     - 40.6
   * - ``host_tready``
     - 227.6
     - 235.4
     - 202.0
     - 234.7
     - 233.2
     - 209.2
   * - transmit outputs
     - 133.4
     - 131.6
     - 107.8
     - 90.5
     - 85.3
     - 65.0
   * - ``tx_tready``
     - 63.3
     - 87.2
     - 63.3
     - 60.6
     - 85.1
     - 60.6
   * - ``ring_in_*``
     - 1795.1
     - 1800.5
     - 1795.1
     - 41.8
     - 34.3
     - 41.8
   * - ``ring_out_*``
     - 2127.6
     - 2136.9
     - 2120.0
     - 127.1
     - 133.8
     - 119.5
   * - ``scan_in``
     - 271.3
     - 298.6
     - 271.3
     - 67.2
     - 96.6
     - 67.2
   * - ``scan_out``
     - 285.9
     - 286.9
     - 260.3
     - 136.6
     - 136.3
     - 111.0

.. list-table:: FF (ps)
   :header-rows: 1

   * - ports
     - setup, flat
     - setup, 1.0 model
     - setup, new model
     - hold, flat
     - hold, 1.0 model
     - hold, new model
   * - host inputs
     - 352.3
     - 362.7
     - 352.3
     - 11.1
     - 25.7
     - 11.1
   * - ``host_tready``
     - 356.0
     - 361.1
     - 341.8
     - 123.2
     - 121.8
     - 109.1
   * - transmit outputs
     - 253.9
     - 255.8
     - 239.8
     - 43.2
     - 40.7
     - 29.1
   * - ``tx_tready``
     - 219.6
     - 232.4
     - 219.6
     - 31.1
     - 45.1
     - 31.1
   * - ``ring_in_*``
     - 2150.8
     - 2154.1
     - 2150.8
     - 14.5
     - 10.1
     - 14.5
   * - ``ring_out_*``
     - 2312.2
     - 2315.6
     - 2308.3
     - 55.1
     - 58.7
     - 51.2
   * - ``scan_in``
     - 447.9
     - 462.8
     - 447.9
     - 22.3
     - 36.3
     - 22.3
   * - ``scan_out``
     - 459.1
     - 459.5
     - 444.9
     - 61.4
     - 60.6
     - 47.3

At every input group the new models equal the flat sign-off within 0.002
ps, at all three corners. At the outputs they read less by the reference
register's offset: 25.6 ps for ``clk`` and 7.6 ps for ``ring_clk`` at SS,
18.4 and 5.3 ps at TT, 14.1 and 3.9 ps at FF. That is the price of taking
the block's own derated paths at the outputs, where sign-off's count from
the register's late arrival is the kinder one. The TT models read 289.4 /
24.1 ps at the host inputs and 194.9 / 44.1 ps at the transmit outputs, and
every budget is still met at every corner, the tightest being the host
inputs' hold at FF (11.1 ps).

Not checked
-----------

* Only the ``func`` mode has models. The arcs of ``rst_n``, ``ring_rst_n``
  and the ports without a budget (the 32 reserved host inputs, ``scan_en``,
  ``scan_mode``) and the clock tree, pulse width and period groups are the
  writer's, on sign-off's extraction, and were not compared with flat
  timing.
* Each table is shifted as a whole, so an arc is exact only with the
  budgets' driver and load (BUFx2_ASAP7_75t_R, 4 fF) and keeps the writer's
  dependence on transition and load elsewhere. The driving cell on ``clk``
  was not measured on its own.
* No chip-level run read the models. The layout tool read them
  (``check-views-lef``), but whether its repair uses the early groups was not
  looked at.
* The models on the hand-off SPEF: flat timing on the layout's own
  extraction reads 4 to 9 ps less setup at SS than the models, which follow
  sign-off's.
* The views committed at the time of this run still held the 1.0 models.

On the 1.1 layout
-----------------

``make views`` on the layout of commit 1eb1a52 set all 2,168 port arcs of
542 budgeted ports in two rounds at each corner, and ``make check-views``
against that layout's whole sign-off passed (run record "Whole sign-off of
the release 1.1 layout"): the inputs equal the flat sign-off, the outputs
read 26.6 ps (``clk``) and 7.7 ps (``ring_clk``) less at SS and 14.3 and
3.9 ps less at FF. The integration notes give the table.
