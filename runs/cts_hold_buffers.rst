Clock tree: what the hold buffers repair
========================================

Run 2 of the SRAM branch record left 2,142 hold buffers after the tree, and
752 of its buffer chains ended before INVx1 inputs that fed AO32
multiplexers into 1,032 register inputs of ``u_tx``. We traced those chains
and found that they repair the staging banks, not the registers.

Where the chains end
--------------------

Each of the 1,024 write-buffer bits of ``tx_stage`` is an enabled register
(``u_tx.buffer_data[i]``). Synthesis built the enable as an AO32 that feeds
the register's output back to its input, and the register's QN goes through
an INVx1 that drives both that AO32 and the staging macro's ``wd_in`` pin.
A hold chain before the INVx1 delays both. The worst hold path through each
of 60 chains that we timed at FF starts at ``buffer_data`` and ends at a
staging macro::

    hold18003  start u_tx.buffer_data[180]$_DFFE_PP_/QN  end u_tx.u_stage_bank_0.u_macro/wd_in[180]  slack 23.0
    hold18009  start u_tx.buffer_data[581]$_DFFE_PP_/QN  end u_tx.u_stage_bank_2.u_macro/wd_in[69]   slack 22.0

So 752 chains before the inverters and the 206 chains at the macros' own
data pins served one check, the macros' 50 ps of input hold, and the
register paths through the AO32 were only delayed along with them.

Cause and fix
-------------

The staging banks led their launching registers by only 12 to 23 ps at FF
against the 40 ps that the branch aims at, while the run banks led by 34 to
40 ps. The SRAM branch record had made the buffer beside each macro's clock
pin a BUFx12f, because a BUFx4 took 35 to 56 ps into the pin, but the
clock tree settings still named BUFx4_ASAP7_75t_L, and the setting wins
over the script's default. The setting is now BUFx12f_ASAP7_75t_L.

No constraint is behind these chains. The staging macros' hold is real, and
the flow constraints time it as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 2, old netlist)
     - after (``make cts``, new netlist)
   * - staging bank lead at FF after repair (ps)
     - 12.3 to 23.2
     - 33.8 to 42.7
   * - run bank and payload bank lead at FF (ps)
     - 34.1 to 40.1, 47.3 to 50.3
     - 32.4 to 40.5, 43.3 to 45.3
   * - hold buffers added by the step
     - 2,142
     - 639
   * - chains before the u_tx inverters
     - 752
     - 26
   * - chains at macro data pins
     - 206
     - 10
   * - chains at scan inputs
     - 531
     - 371
   * - chains at other register data inputs
     - 98
     - 113
   * - setup WNS at SS / hold WNS at FF after repair (ps)
     - +7.5 / +7.2
     - +18.3 / +7.0

The second column comes from a new synthesis (64,158 cells) and the changed
floorplan of the record "Global route: via stacks, pin blocks and the
bands", so the counts are not a controlled comparison of the buffer alone.
The staging leads are. A first trial with only the new buffer setting and
the new netlist gave 708 hold buffers and staging leads of 33.1 to 42.0 ps.

The branch search stays as it was. In trials that blocked the rows between
stacked macros, where the buffers beside the macros' clock pins stand, the
search swung between three and seven stages and the leads spread from 13
to 68 ps, with up to 2,569 hold buffers, so its model of about 15 ps a stage
holds only while those buffers sit at the pins.

Scan shift paths
----------------

The chains at scan inputs repair hold on the shift path from one scan flop's
QN to the next one's SI. The flow constraints leave ``scan_en`` free, so
these paths are timed on the functional clock, and their hold check is the
same in shift mode, where the clock gates are open and the tree is the same.
They are needed wherever consecutive flops of a chain sit on different
clock branches, which stitching by location does across the unit gates.
Ordering each chain within one gated branch would remove most of them. That
lies with the scan stitch script, and it was not changed here.
