Clock tree: SRAM clock branches
===============================

Both runs start from the first ``make place`` database (74,434 cells,
setup WNS -49.2 ps at SS with ideal clocks) and ran the clock tree step
with eight threads. The macros' clock pins are taken off before the tree
is built and hung on branches of their own afterwards, so that each macro
is clocked about 40 ps ahead of the registers that launch into it (review
finding R9). Leads are the mean clock arrival of the launching registers
less the macro's clock arrival.

Run 1: branches off the units' own trees
----------------------------------------

Each gate's macros were fed through a chain of buffers from the net of
that gate's tree whose arrival suited best. The tree itself came out at
325 to 350 ps of latency at SS with 24.5 ps of skew (the timer puts the
registers 77.6 ps apart with derates), ten levels deep. The leads did not
reach the target::

    macro                                 lead SS  lead FF
    u_payload.u_payload_bank_1.u_macro     -117.4    -62.7
    u_tx.u_stage_bank_1.u_macro              64.3     45.7
    u_xbar.u_run_bank_5.u_macro             -11.0     -1.8

The fast-corner clock paths showed two causes. The payload gate drives
only the macros and one register, so with the macros off the builder took
it for a register and delayed its clock pin behind ten buffers (its output
at 206 ps against 80 ps for the ingress gate). The crossbar gate's own
tree is only about 40 ps deep below the gate, less than the branch itself
(gate, one stage and the leaf buffer beside the macro, 77 ps), so no net
of that tree was early enough.

Run 2: a clock gate of their own from the root tree
---------------------------------------------------

Each group of macros now gets a copy of its unit's clock gate with the
same enable and test enable (or the unit gate itself where it clocks
nothing else), clocked from the net of the root tree, above all unit
gates, that brings the macros closest to the target. The leaf buffers
beside the macros became BUFx12f, since a BUFx4 took 35 to 56 ps into the
25 fF clock pin. A gate that is left with no load once the macros are off
is taken off before the tree too.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - lead at FF, run banks (ps)
     - -3.6 to 11.6
     - 34.1 to 40.1
   * - lead at FF, payload banks (ps)
     - -67.2 to -65.3
     - 47.3 to 50.3
   * - lead at FF, staging banks (ps)
     - 29.5 to 45.7
     - 12.3 to 23.2
   * - hold WNS / TNS at FF before repair (ps)
     - -83.0 / -20,130
     - -27.8 / -2,859
   * - hold buffers after the tree
     - 2,164
     - 2,142
   * - setup WNS at SS after repair (ps)
     - +8.9
     - +7.5
   * - hold WNS at FF after repair (ps)
     - +7.8
     - +7.2
   * - cells after the step
     - 83,084
     - 83,180
   * - step run time
     - 43 s
     - 75 s

The hold buffers barely moved although the macros' hold misses nearly
vanished. Run 2's database holds 2,235 cells named hold*. Counted by the
pin that each chain of them ends on, they sit before 752 INVx1 inputs,
whose inverters feed AO32 multiplexers into 1,032 register data inputs of
``u_tx``, 531 SDFHx1 scan inputs (the scan shift paths, timed on the
functional clock with scan_en free, as the flow constraints intend), 206
macro data inputs, all at the staging banks, and 98 other SDFHx1 data
inputs. The ``u_tx`` paths were not traced further and are the next
thing to look at for hold cells. The staging banks still lead by
only 12 to 23 ps: their four macros share one chain, and the fourth pass
of the search ended without settling, which is left open.
