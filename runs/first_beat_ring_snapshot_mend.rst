First-beat and ring-snapshot mends: three layouts built again
=============================================================

Two more defects were seen at the ports of releases 1.1 and 1.2 after the
host-port and STATUS mends (design review D3 and D4). Both lie in RTL that
all three layouts are built from: the base layout, the ECO revision
``engine`` on it and the 1.2 GHz grade. The RTL was mended once, in
``rtl/`` (02255fd). The base layout and the grade were built again from an
empty floorplan at the settings they had, the ECO step ran on the new base
layout, and all three were signed off by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout. No ECO script or metal
change was written for these mends, so none is left outside the build.

Defects and tests
-----------------

* D3. Ready allowed a first beat while any slot was free and unclaimed, and
  only a start claims a slot. With vector A unable to finish (``tx_tready``
  low, more words than the staging banks hold), A's last beat waited in the
  beat buffer behind a full group, and a one-beat vector C taken directly
  behind it waited undecoded for the second slot. ``close_waiting`` then
  left ready to the free-slot term, which still counted C's slot, and the
  first beat of a third vector E was taken 4 to 9 cycles after C. Ingress
  now counts the first beats that wait undecoded in the pin register and
  the buffer (``first_waiting`` in ``rtl/ingress.sv``) and allows a
  further first beat only while more slots are free and unclaimed
  (``open_slots``) than that count. This covers a first beat behind a last
  beat, as or behind a truncating first beat and at the end of an overlong
  discard.
* D4. The ring reset clears the ring side's ``snap_seen``, while the core's
  ``snap_toggle`` kept its value and the core loads no snapshot while
  ``ring_held``. When the toggle was 1, the ring side took the values held
  from before its reset as its first snapshot, and a read at the third or
  fourth ``ring_clk`` edge after ``ring_rst_n`` rose could return a count
  several hundred elements old. The core now clears ``snap_toggle`` while
  ``ring_held`` (``rtl/cfg_sync.sv``), so the first snapshot that the ring
  side takes after its reset is one that the core loads after it.

The testbench gained two tests, chained into existing runs because the
sign-off's design check allows twelve bench runs: ``test_second_slot``
after ``test_ready_wait`` in ``+test=wake +seed=10`` (66 cases: A of 169
to 242 elements on pages of their own, C behind A's last beat, as a
truncating first beat or at the end of an overlong discard, and E 1 to 6
idle cycles after C; then every packet is checked), and
``test_ring_reset_reads`` after ``test_ring_reset`` in
``+test=ring_reset_core_held +seed=7`` (84 reads: ring resets of 70 to 200
cycles, the read's first flit at the third or fourth edge, each of
``VECTORS``, ``PACKETS`` and ``ELEMENTS``, with 256-element vectors
streaming; the answer must be 0 or a count no older than 64 ``ring_clk``
cycles).

.. list-table:: Bench runs ``--only design,bench``
   :header-rows: 1

   * - RTL
     - ``wake,seed=10``
     - ``ring_reset_core_held,seed=7``
     - other ten runs
   * - 848a4ba (before the mend)
     - fail: ``one-beat vector C in the second slot, A of 169 elements ends
       with its last beat, E 1 cycles after C: the first beat of E was
       taken while A and C hold both slots``
     - fail: ``PACKETS read at edge 3 after a ring reset of 70 cycles gives
       6, expected 0 or 8 to 10``
     - pass
   * - 02255fd (mended)
     - pass
     - pass
     - pass

Counted in a scratch copy with the bench's error limit lifted, the RTL
before the mend took E in all 48 cases behind a last beat and in 3 of 6
truncation cases, and returned a stale count in 35 of 84 reads; the
mended RTL in none. The 12 cases at the end of an overlong discard did not
fail before the mend, so they only check the mended behaviour. Throughput
is unchanged (``FIGURE vector_cycles`` 538.8, ``scattered_cycles`` 538 on
the base RTL), and the mutation check at 2c88526 (``--only
coverage,mutants``) passed with the three known survivors 13, 19 and 99.

Layouts
-------

The base and the grade were built from an empty floorplan with their
committed settings. In the clean checkout of 4a5eec6 both were built side
by side in 209 s at 6 threads each. The hand-off views and the pictures
were committed from builds in the working tree, and the clean run's views
(LEF, Liberty and SDC of the ECO revision and of the grade) and the
pictures drawn from its final DEFs equal the committed files byte for
byte.

The ECO step stopped on the new base layout: chain 3 had to give 4 flops to
chain 2, and the only ends that shared a clock branch were the tails,
whose ``scan_out[2]`` path can't take a new last flop without leaving an
inverting cell behind the cut::

  eco: no end of chain 3 shares a branch with an end of chain 2 without an
  inverting scan-out cut, 4 flops left to move (chain 3 head
  u_gate_merge.u_cell ... tail u_gate_merge.u_cell ...; chain 2 head
  u_gate_ingress.u_cell ... tail u_gate_merge.u_cell ...)

The balance move (``eco/function_eco.tcl``, e5e8ead) now takes the longest
run at a donor end that shares the joint's branch, so a count that no
single pairing holds moves in parts, and a run can go in just ahead of the
receiver's last flop when its last two flops share the run's branch, which
leaves the receiver's scan-out path as it was. Where one pairing holds the
whole count it is chosen as before. Here 4 flops moved from chain 3's head
in ahead of chain 2's last flop, and the scan shift simulation passed
through all 8 chains. The new synthesis names the old cones' dead gates
anew, so the ECO configuration's frozen table lists the 12 that the step
removes (c941c60).

.. list-table:: ECO step on the base layout
   :header-rows: 1

   * - figure
     - layout of 63be7ea
     - layout of 4a5eec6
   * - cells added (flops, cone cells and repair cells made)
     - 195 (20, 159, 32)
     - 213 (20, 156, 50)
   * - gates removed
     - 12
     - 12
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again by the step (sign-off's count)
     - 430 (469)
     - 445 (497, goal at most 500)

Layout figures at the final step (the layout's own extraction):

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS at SS
     - hold WNS at FF
   * - base
     - +31.5 ps
     - +11.6 ps
   * - ECO revision
     - +31.5 ps
     - +11.5 ps
   * - 1.2 GHz grade
     - +5.1 ps
     - +16.9 ps

The base layout's setup slack fell from +65.8 ps to +31.5 ps at the final
step. The worst path is ``tx_tready`` into the transmit stage's
``out_word`` registers. The RTL change is small (a few gates in ingress and
one clear in the configuration synchronizer), but the placement starts
anew from it; why this input's path lost about 34 ps was not traced.
No setting was changed to win it back.

Hand-off views
--------------

``views/`` and ``views_1200/`` were written again from the new layouts
(1b2b1d5). Both LEFs and both pin orders are unchanged; the timing models
and the SDC files changed. With sign-off's parasitics the hand-off SDC
readback now lies within 1 ps of sign-off in all eight sessions of every
layout (``--only slack`` runs in the working tree, then the clean run's own
checks below). No script of the views or of the check changed. On the new
layouts the hand-off SDC names ``u_tx.out_word[10]`` (base) and
``u_tx.out_word[13]`` (ECO revision) as the ``clk`` reference, while
sign-off picks ``u_prefetch.g_leaf[4].store[323]`` at SS and
``u_ingress.assembly_key[225]`` at FF on the ECO revision. On the layouts
of 63be7ea the readback lay up to 2.5 ps off and the cause given there (a
shared clock gate between sign-off's pick and the capturing registers) was
not confirmed; this layout does not settle it either, since here the
hand-off's own pick shares the transmit stage's gate and the readback
still agrees within 0.5 ps.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` ran in a clean
clone of 4a5eec6 with an empty build folder linked under ``/var/cache``.
It built both layouts, then ran the base sign-off followed by the ECO
revision's in one lane and the grade's in the other, each with 6 threads
and its own checks, and exited 0 after 7275 s (121.3 minutes). The
machine's free memory fell to about 5 GB of 47 GB in the 21st minute,
while both lanes ran their first sign-off. The check lines and the own
checks' result lines are in ``runs/reports/signoff_mend_4a5eec6.txt``::

  SIGNOFF PASS sortpack: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sortpack_engine: 30 passed; not applicable: lock, antenna, levels, record
  SIGNOFF PASS sortpack_1200: 30 passed; not applicable: lock, antenna, levels, record
  signoff: base lane exit 0, grade lane exit 0, 7275 s in all

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
     - 1.2 GHz grade
   * - setup at SS (func), hold at FF
     - +33.2 ps, +11.6 ps
     - +32.9 ps, +11.5 ps
     - +20.1 ps, +16.1 ps
   * - setup at SS (shift)
     - +6.63 ns
     - +6.58 ns
     - +6.61 ns
   * - IR drop VDD, VSS
     - 2.45%, 1.87%
     - 2.42%, 1.84%
     - 1.84%, 1.88%
   * - power at TT, ``test=workload``
     - 112.8 mW
     - 111.9 mW
     - 122.4 mW
   * - synthesized cells, cells in the layout
     - 62,732, 72,051
     - 62,338, 72,252
     - 63,211, 74,763
   * - idle over full-load standard-cell power
     - 2.60%
     - 2.63%
     - 2.63%
   * - refill, scan shift, four-state reset, floorplan and scan targets
     - passed (4 cycles)
     - passed (4 cycles)
     - passed (4 cycles)
   * - ``make check-views``, largest readback difference with sign-off's
       parasitics
     - passed, 0.57 ps
     - passed, 0.50 ps
     - passed, 0.50 ps
   * - ``make report-paths`` against sign-off's worst slacks
     - agrees
     - agrees
     - agrees

The lock check found no locked copy in the clone and ``--record`` wrote the
record (``runs/signoff.csv``, committed from the clone) in place of
comparing it, so these two are not applicable here. The ECO revision's
frozen check (ports, pins, pin order, outline, placement, clock tree, M8,
V8 and M9 against the base layout's final DEF, and the except list) passed
10 of 10, and its goals 5 of 5: 213 cells added (at most 220), none moved
and 497 nets rerouted (at most 500). The grade's setup slack of +20.1 ps
clears its release bar of +17 ps by 3.1 ps, down from +34.9 ps on the
layouts of 63be7ea, and its worst end is now ``tx_tready`` into the
transmit stage's busy register. The mutation check counted 93.3% of the
drawn mutants caught on each layout, with the three known survivors.
``make report-paths`` agrees with sign-off's worst slacks on all three
layouts (``runs/reports/worst_paths_base_4a5eec6.rst``,
``worst_paths_engine_4a5eec6.rst`` and ``worst_paths_1200_4a5eec6.rst``).

``make check-views`` passed on all three layouts. On the layouts of
63be7ea it failed on the base and the ECO revision, with readbacks up to
2.5 ps from sign-off. No script of the views or of the check changed
since, so the pass follows from the new layouts, as noted under Hand-off
views above.

Not run
-------

* No release run (``--release``) was made with the mended RTL.
* A ring reset while ``clk`` is stopped was not tested. The core clears
  its snapshot toggle only while it sees the ring reset, so with ``clk``
  stopped for the whole ring reset the toggle keeps its value, and the ring
  side's first snapshot after it is the one loaded before the reset.
* Why the base layout's setup slack fell by about 34 ps was not traced.
