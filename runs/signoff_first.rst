First whole sign-off
====================

The first whole ``signoff run signoff/sortpack.toml`` ran on the first
routed layout (commit 9b86c43, RTL before the pack context fix), in both
modes, and took 31 minutes on the machine's 15 cores.
It ended ``SIGNOFF FAIL`` with 22 checks passed. Slack, clocks, electrical,
routing, DRC, LVS, the grid, IR drop and power all passed on the first try::

    PASS  slack        36 of 36 items passed, 732 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  ir           2 of 2 items passed, 975 s
    PASS  clocks       16 of 16 items passed, 1858 s
    figures: ... power_mw=112.25 period_ns=0.909 setup_slack_ns=0.029054 hold_slack_ns=0.007894 ...

What failed, and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - bench, gatesim
     - ``run/test=backpressure,seed=5: ... word 4712: expected user 1 ...``
     - Pack's builder read its header fields from a two-entry context queue
       that two later vectors had already overwritten under transmit
       back-pressure.
     - The context now travels with each entry through pack (commit
       62b6110).
   * - bench, gatesim
     - ``run/test=wake,seed=10: a first beat was taken while CTRL.enable is 0``
     - The bench held the engine to an older reading of the specification.
     - The specification settles the beat that directly follows a last beat
       (held inside ingress until its vector can start), and the bench
       checks that.
   * - structure
     - ``unread_input: 32 unread inputs ... host_tdata[112] ...``
     - The reserved bits of each host element are ignored by the
       specification.
     - Listed under ``[[allow]]`` with that reason.
   * - crossings
     - ``unlisted/func: 152 crossings with no [[crossing]] entry``
     - The configuration and snapshot crossings and the two resets had no
       entries yet.
     - Listed by scheme: two resets, the handshake synchronizers, and the
       configuration and snapshot data as qualified captures.
   * - record
     - ``runs/signoff.csv has no row for sortpack``
     - No run had been recorded.
     - The next whole run records its figures.

Not judged in this run: coverage and mutants, which wait for every bench run
to pass.
