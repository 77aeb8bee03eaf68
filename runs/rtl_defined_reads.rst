Defined reads and resets across the domains
===========================================

Two RTL changes on top of commit 52c2048. The first makes every read of the
prefetch store defined, so the equivalence check no longer has to let unknown
values of the RTL take any value. The second keeps the configuration and
snapshot transfers defined while one domain is held in reset, as the
interface specification's section "One domain held in reset" now states.

Prefetch store read
-------------------

Each leaf of ``prefetch`` holds seven stored records behind a 3-bit read
index, and ``store[store_read]`` read past the end at index 7. Simulation
gives an unknown value there and synthesis any value, and synthesis warned
about the read (``rtl/prefetch.sv``, line 220).

The index wraps from 6 to 0 and never reaches 7. The read now goes through
an eight-entry view whose last entry is a copy of entry 6, so index 7 reads
entry 6 and the mux needs no extra select term. The warning is gone, and the
reference for the equivalence check no longer names an unknown index read.

A first version spelled the same select as a ``case`` with a default arm.
It is the same logic, but synthesis at high effort then settled on other
builds of unrelated units, 63,921 cells with this change alone and 66,719
with both changes, against 62,457 for the view. Cell counts of this netlist
move by several percent with small edits anywhere in the RTL, so the figures
below are those of one synthesis and not a measure of either change alone.

Unknown values in the equivalence check
---------------------------------------

With the read fixed we ran the equivalence check once with the RTL's
unknown values held strict, so that the netlist has to agree whatever such a
value holds (a scratch copy of the job of ``make equiv`` with 4 threads). On
the netlist and reference of this change it proved the two equal in 16 s and
reported no difference. The reference still names one kind of unknown
constant, the default input of 70 parallel-case multiplexers that it writes
for registers whose enable is off when no arm is selected. That value never
reaches a register or an output, which the proof confirms.

The same strict job on commit 52c2048's netlist and reference ended without
an answer when its wall budget of 420 s ran out, with 67,578 compare points
undecided, ``host_tready`` and ``ring_out_data`` among them. Nothing else was
found, so both committed equivalence jobs now hold unknown values strict.

Resets across the domains
-------------------------

In ``cfg_sync`` the core side compared a synchronized ring-domain toggle
with its own copy. With the ring never reset both were unknown, so the
capture enable was unknown, and the same held for the status snapshot the
other way. A scratch four-state run on commit 52c2048 with ``ring_clk``
stopped showed the core stay without a configuration after the ring reset
was finally released. Under random start values it took a configuration
while ``ring_rst_n`` was still asserted.

Each reset pin now also passes through a ``sync_2ff`` of the other domain's
clock, followed by one more flop, and the hold is the OR of the two, so it
starts two edges after the pin falls and ends three edges after it rises.
While the core holds, it takes no offer, sends no snapshot and copies the
synchronized offer toggle into ``offer_seen``. While the ring side holds, it
makes no offer, takes no snapshot and copies the snapshot toggle into
``snap_seen``. Either side therefore leaves the hold with known, equal
toggles. The extra flop matters at power-up, when ``clk`` starts late and
``rst_n`` is released four cycles later, within one ``ring_clk`` cycle. The
toggle and the reset then cross in the same ``ring_clk`` cycle, and without
it the ring side would copy the toggle before it had crossed.

All flops stay plain or synchronous-reset flops. The hold adds six flops
(two synchronizers and two stretch flops).

Constraints and crossings
-------------------------

Both new synchronizers are listed under the reset entries in the sign-off
configuration. The existing bounds in the flow constraints already cover
them. OpenSTA on the new netlist with the flow constraints gives::

    u_cfg.u_ring_reset_sync.stage$_DFF_P_/D  required 4970.06  actual 20.34  slack 4949.73 (MET)
    u_cfg.u_core_reset_sync.stage$_DFF_P_/D  required  879.06  actual 19.48  slack  859.58 (MET)

The path from ``ring_rst_n`` into the ``clk`` domain is held by the port's
5,000 ps bound, which takes precedence over the 909 ps bound between the two
clocks. That is enough, because the core's hold only has to end before the
ring side's first offer after the reset, which comes at least two
``ring_clk`` cycles after the pin rises. Only comments changed in the
constraints.

Figures
-------

Both columns are ``make THREADS=4 synth``. Cells and area include the 16
macros. The sign-off figure ``synth_cells`` counts without them, 62,395
before and 62,441 after (size check of this change).

.. list-table::
   :header-rows: 1

   * - figure
     - commit 52c2048
     - with both changes
   * - cells
     - 62,411
     - 62,457
   * - registers
     - 16,330
     - 16,336
   * - area (um2)
     - 19,850.6
     - 19,868.4
   * - ``u_prefetch`` cells / area (um2)
     - 16,789 / 2,777.0
     - 16,690 / 2,785.9
   * - ``u_cfg`` cells / flops / area (um2)
     - 816 / 282 / 128.7
     - 839 / 288 / 131.0
   * - SLVT share
     - 4.1%
     - 4.2%
   * - clock missed by the layout estimate (ps)
     - 66
     - 74
   * - synthesis warnings
     - read past the store's end, unknown ``host_tready`` before the first reset
     - none

Checks run
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lint
     - passed, no warnings
   * - ``make equiv``, unknown values strict
     - equivalent, 19 s
   * - sign-off design and bench
     - PASS (14 of 14, 16 of 16)
   * - sign-off coverage
     - PASS, lines 100% (1,030), branches 99.8% (488 of 489)
   * - sign-off mutants
     - PASS, 28 of 30 caught and 19 of 20 in control logic, with the same
       three survivors as in "Mutant survivors"
   * - sign-off size
     - PASS, ``synth_cells`` 62,441
   * - early sign-off on the synthesized netlist (sdc, constrained, exceptions)
     - PARTIAL, all three passed
   * - four-state reset check
     - RESET X PASS, and RESET X FAIL on its fault input as before

Not checked
-----------

- Crossings and structure need the final layout's DEF, which this build does
  not have, so they failed to run there. On a DEF written from the
  synthesized netlist, crossings passed in ``func``. In ``shift`` they failed
  on 2,171 unlisted crossings, against 2,169 with the same run on commit
  52c2048's netlist. Both netlists are without scan flops, and the whole
  sign-off of commit 3004271 passed crossings on the scanned layout with the
  same entries, so we take the shift failures as an effect of the missing
  scan. The two added crossings are the new synchronizers, which are swapped
  to scan flops like the others. Structure failed only on the scan ports,
  which are stitched in layout.
- The placed equivalence job was changed to strict unknown values in the
  same way but not run, since no placed netlist of this RTL exists yet.
- The reset behaviour of the new section was tried only in a scratch
  four-state run with stopped clocks, which is not kept. The testbench cases
  for it are written from the interface specification.
- The lock check had nothing to compare in this working copy.
