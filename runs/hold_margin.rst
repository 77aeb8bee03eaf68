Hold margin for chip-level timing
=================================

Release 1.0 met hold at FF by +6.6 ps in both modes, after the 8 ps
uncertainty. Flat timing of a chip on this kit has read hold inside a block
4 to 6 ps worse than timing of the block alone, so we set out to leave at
least 12 ps in sign-off's own timing, at the causes that
``runs/worst_paths.rst`` names, with setup at SS kept at 25 ps or more.

Cause
-----

Four of the five worst hold endpoints of the 1.0 layout were scan hops
inside the pack gate's branch, from ``QN`` straight into the next flop's
``SI``, between two leaves of the branch's subtree. The chains are stitched
after the first global placement, branch by branch, but the tree does not
exist yet, so within a branch the order follows location only. The layout
of 1.0 held 4,631 such hops between leaves. Where the capturing leaf got its
clock later than the launching one, hold repair padded the hop up to its 5
ps margin on the layout's own extraction, which sign-off read as 6.6 to 8.8
ps. The fifth endpoint was a write data pin of staging bank 3 (8.9 ps), whose
clock copy had the smallest lead of all macros, and the host inputs came
next (11.1 ps), held only by the repair's common margin.

Fix
---

* The tree step reorders each chain once the tree is built
  (``flow/scan_reorder.tcl``). Each branch's run of a chain is walked leaf by
  leaf: every flop of a leaf in a row, nearest first, then the leaf nearest
  to the last flop, where a leaf that gets its clock later than the one
  before costs 10 um of distance for each ps (``SCAN_LEAF_PENALTY``). The
  branches keep their order and each chain keeps its first and last flop,
  so the scan ports and the five hops between branches stay as they were.
  The reordered chain file is ``build/pnr/scan_chains_cts.txt``, which the
  shift check, its fault and ``make scan-figures`` read once the routed
  netlist exists.
* The host inputs get a hold margin of their own in the repair after the
  tree: their minimum input delay is taken 4 ps below the budget for that
  repair only (``HOST_HOLD_MARGIN``), paid from their 169 ps of setup.
* The staging banks' clock copy is built with 15 ps more lead than the
  other macros (``SRAM_CLOCK_LEAD_EXTRA``), paid from the setup of their
  input pins, which keep 187 ps.
* Hold repair after the tree and after global routing aims at 12 ps instead
  of 5 (``HOLD_SLACK_MARGIN``), and setup repair at 15 ps instead of 0
  (``SETUP_SLACK_MARGIN``).

Runs
----

Each run went through ``make final`` from the same placement (the flow is
the same through ``3_place``). Slack is the final step's own reading unless
the row says sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin, host extra, setup margin (ps)
     - hold buffers from the tree step
     - setup at SS
     - hold at FF
   * - 1.0 layout (a194106)
     - 5, 0, 0 (no reordering)
     - 379
     - 26.7 (sign-off 35.3)
     - 7.2 (sign-off 6.6)
   * - leaf order, first try
     - 5, 8, 0
     - 317
     - 25.4 (sign-off 33.4)
     - 7.0 (sign-off 8.6)
   * - leaf order, margin 12
     - 12, 4, 0
     - 318
     - 18.7
     - 11.1
   * - leaf order, margin 10
     - 10, 6, 0
     - 351
     - 30.0
     - 5.7
   * - leaf order, margin 12 with setup margin (kept)
     - 12, 4, 15
     - 320
     - 45.5 (sign-off 51.4)
     - 11.8 (sign-off 12.3)

The first try cut the hops between leaves to 897 and the scan-only hold
buffers by seven eighths, but left three hops inside ``u_tx`` at 8.6 to 10.5
ps and one host input at 10.3 ps in sign-off's timing, so the common margin
had to rise as well. With a margin of 10 one path lost 4 ps in detailed
routing and ended at 5.7 ps, which is why the margin went to 12. The setup
repair margin was added because the run end adder of the prefetch leaves
(``runs/worst_paths.rst``) read 18.7 ps after routing without it. The
sign-off figures of the first try come from ``signoff run --only timing``;
those of the kept layout from the same group and, identical, from the whole
sign-off of release 1.1.

Results
-------

Hold buffers, scan-only hold buffers, cell area and leakage come from ``make
scan-figures`` on the routed layout, slack from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (a194106)
     - 1.1 (1eb1a52)
   * - worst hold at FF, ``func`` and ``shift``
     - +6.6 ps
     - +12.3 ps
   * - worst setup at SS, ``func``
     - +35.3 ps
     - +51.4 ps
   * - hops between clock leaves in the chains
     - 4,631
     - 897
   * - hold buffers in total
     - 891
     - 539
   * - hold buffers serving scan inputs alone
     - 378
     - 48
   * - scan-in wire of all chains
     - 30,110 um
     - 27,601 um
   * - standard-cell area (no macros, fillers or taps)
     - 11,703.0 um2
     - 11,639.4 um2
   * - standard cells
     - 71,900
     - 71,184
   * - leakage at TT, standard cells
     - 59.6 uW
     - 55.7 uW
   * - host inputs, worst hold at FF
     - 11.1 ps
     - 12.9 ps
   * - staging bank write data, worst hold at FF
     - 8.9 ps
     - 17.6 ps

The five worst hold endpoints at FF, the same five in both modes:

.. list-table::
   :header-rows: 1

   * - 1.0 (a194106)
     - 1.1 (1eb1a52)
   * - 6.60 ``u_tx.out_word[207]/SI`` from ``out_word[89]``
     - 12.34 ``u_tx.skid_word[375]/SI`` from ``out_word[116]``
   * - 8.27 ``u_tx.out_word[145]/SI`` from ``out_word[146]``
     - 12.39 ``u_tx.out_word[114]/SI`` from ``out_word[117]``
   * - 8.59 ``u_pack.word[238]/SI`` from ``stage_body_data[242]``
     - 12.61 ``u_ingress.buffer_beat[168]/SI`` from ``pin_beat[170]``
   * - 8.78 ``u_tx.out_word[108]/SI`` from ``out_word[123]``
     - 12.63 ``u_tx.skid_word[128]/SI`` from ``out_word[139]``
   * - 8.93 ``u_tx.u_stage_bank_3.u_macro/wd_in[249]``
     - 12.68 ``u_tx.skid_word[372]/SI`` from ``out_word[113]``

The margin cost no area: the reordering took away more hold buffers than the
higher margin added, and the SI wires are shorter. What it cost is run time
in repair and the freedom of the two repairs, which now stop 12 and 15 ps
above zero instead of at 5 and 0. The worst hold endpoints are still scan
hops, now at the 897 leaf changes that the walk leaves, and they sit at the
repair margin.

Not checked
-----------

The leaf order is not traced again by an own check; the chain file states
the hops between leaves (``leaf_hops``) and ``make scan-figures`` counts the
hold buffers at scan inputs. Chip-level timing of the block inside a top was
not run here.
