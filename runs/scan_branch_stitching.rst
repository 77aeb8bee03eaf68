Scan chains stitched by clock branch
====================================

The core clock reaches the flops through five unit clock gates and a free
branch straight from the port. The tree builder gives each gate's net a
subtree of its own, and their insertion delays differ by a few picoseconds
on average and by some tens from leaf to leaf. We stitched the chains by
location, in upright strips, so a chain left one branch for another wherever
units met. The flow constraints time the shift paths on ``clk`` with
``scan_en`` free, and hold repair padded every such hop where the
capturing flop was clocked later than the launching one.

Cause
-----

On the signed-off layout (commit 3004271) the chains held 668 branch hops,
all in chains 2 to 5. Of the 2,064 hold buffers, 1,163 served scan inputs
alone, in chains before 831 scan flops, and 538 of those flops sat right
after a hop. The other 293 lie inside a branch, between leaves of its
subtree. The hops went both ways, 334 of them from a branch clocked earlier
on average to one clocked later, and hold repair also padded the others
where the two leaves differed.

Fix
---

The stitch script now finds each scan flop's branch (the clock gate nearest
up its clock net, or the port), lists the branches of a domain with the
largest first, orders the flops of each branch by location in up-and-down
columns, and cuts the whole list into seven chains of equal length. A
branch thus stays one run of a chain, and the core chains hold five hops in
all, one where each branch ends. Larger branches come first because they
get deeper subtrees, so that a hop should run from a later clock to an
earlier one. That estimate is coarse, since the builder balances the
branches, and two of the five hops run the other way on the routed layout.
None of the five needed a hold buffer, so no lockup latch was added. Each
chain line of the chain report now states its branches and hops.

The floorplan check traces each flop's branch in the placed design and
fails a chain that leaves a branch and enters it again (more hops than its
branches less one) or has more hops than the report states. The old
stitching fails it (chain 5: 241 hops over 4 branches). The bad input
``scan_shuffled_chain.py`` deals the clk flops out again in random order,
and the check then fails with ``FAIL chain branches``.

Results
-------

Both columns are the routed layout, with figures from ``make scan-figures``
(hold buffers, branches, area and leakage at TT) and from sign-off's slack
check. The first is the signed-off layout of commit 3004271, whose layout
inputs equal those of 52c2048. The second is 52c2048 with this change,
through ``make place cts route final`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - strips (3004271)
     - branch order
   * - hold buffers in the layout
     - 2,064
     - 970
   * - of these, serving scan inputs alone
     - 1,163 (before 831 flops)
     - 263 (before 241 flops)
   * - hold buffers added after the tree
     - 951
     - 406
   * - standard-cell area without fillers and taps (um2)
     - 11,773.8
     - 11,672.2
   * - standard-cell leakage at TT (uW)
     - 60.1
     - 65.6
   * - hold slack at FF, func / shift (ps)
     - 8.2 / 8.2
     - 8.1 / 8.1
   * - setup slack at SS, func / shift (ps)
     - 28.1 / 6,695
     - 35.9 / 6,698
   * - chain lengths
     - 2,300 (0, 1, 2, 4, 5), 2,301 (3, 6), 214 (7)
     - 2,300 (0, 1, 2, 4, 6), 2,301 (3, 5), 214 (7)
   * - branch hops, chains 0 to 7
     - 0, 0, 94, 136, 197, 241, 0, 0
     - 0, 0, 1, 0, 1, 3, 0, 0
   * - wire between successive flops, sum of distances (um)
     - 27,118
     - 30,973

The 263 buffers that remain sit inside branches, where two successive flops
hang on different leaves. Ordering within a branch by leaf buffer would need
the tree, which is built after the stitching.

Leakage rose by 9% although 1,094 fewer buffers were placed. The routed
layout holds 1,168 more LVT and 276 more SLVT cells, spread over the
logic of all units, which setup repair after the tree chose on the new
placement. We have not separated this from the change itself, so it should
be read as a property of this placement. With the macros, leakage rose
by 0.3%.

The branches' mean clock arrival at TT on the routed layout, by the
measuring script (up to 200 flops each):

.. list-table::
   :header-rows: 1

   * - branch
     - scan flops
     - arrival (ps)
   * - ``u_gate_ingress``
     - 5,590
     - 202.9
   * - ``u_gate_merge``
     - 5,523
     - 198.0
   * - ``u_gate_pack``
     - 3,718
     - 190.3
   * - ``u_gate_xbar``
     - 1,032
     - 211.2
   * - ``clk`` (no gate)
     - 237
     - 201.3
   * - ``u_gate_payload``
     - 2
     - 213.7

What was run
------------

``make THREADS=4 place cts route final`` and ``make gds`` in a worktree,
then ``make scan-figures`` on the final database of each layout,
``make check-floorplan``, the new fault through its ``check-faults`` line,
``make scan-sim`` and ``signoff run signoff/sortpack.toml -j 4 --only slack``
on both layouts. The slack check passed 36 of 36 items on each. Its worst
hold path at FF is a scan input inside ``u_tx`` in both, in func and in
shift alike, held at the flow's hold margin::

    hold/shift/FF  0.008116 ns, u_tx.out_word[83]$_DFFE_PP_/QN to u_tx.out_word[81]$_DFFE_PP_/SI
    setup/func/SS  0.035858 ns, u_prefetch.g_leaf[6].pop_start[0]$_DFFE_PP_/QN to u_prefetch.g_leaf[6].pop_end[6]$_DFFE_PP_/D

On the new layout ``make scan-sim`` shifted all eight chains of the routed
netlist with no wrong bit, ``make check-floorplan`` passed its 27 checks
and ``make check-faults`` caught all six faults, the new one included. The
router's check found no violation. Nothing else of sign-off, and neither
equivalence check, was run on the new layout. The record check of a whole
sign-off compares its figures with the recorded ones, and hold and setup
slack and cell area have moved, so the record needs a new recording run.

On the closure layout
---------------------

The closure layout (commit a194106, with the new RTL and the M8 and M9 mesh
as well) was stitched the same way and signed off whole ("Third whole
sign-off: closure layout"). ``make scan-figures`` on its final database:

.. list-table::
   :header-rows: 1

   * - figure
     - strips (3004271)
     - branch order (a194106)
   * - hold buffers in the layout
     - 2,064
     - 891
   * - of these, serving scan inputs alone
     - 1,163 (before 831 flops)
     - 378 (before 318 flops)
   * - standard-cell area without fillers and taps (um2)
     - 11,773.8
     - 11,703.0
   * - standard-cell leakage at TT (uW)
     - 60.1
     - 59.6
   * - hold slack at FF, both modes (sign-off)
     - +8.2 ps
     - +6.6 ps
   * - chain lengths
     - 2,300 (0, 1, 2, 4, 5), 2,301 (3, 6), 214 (7)
     - 2,300 (0, 1, 3, 6), 2,301 (2, 4, 5), 215 (7)
   * - branch hops, chains 0 to 7
     - 0, 0, 94, 136, 197, 241, 0, 0
     - 0, 0, 1, 0, 1, 3, 0, 0 (3 of 5 from an earlier to a later branch)

Chain 7 gained one flop, the ring side's new reset synchronizer stretch
flop. None of the five hops has a hold buffer in front of its scan input,
so no lockup latch was needed, although three of them run from an earlier
branch to a later one by the branches' mean arrival at TT. Leakage did not
rise on this layout, so the 9% rise of the trial above was a property of
that placement. The worst hold endpoint (+6.6 ps) is again a scan input
inside the ``u_tx`` branch, between two leaves of its subtree, held at the
flow's 5 ps margin.
