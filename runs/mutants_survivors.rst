Mutant survivors
================

The mutant check of the second whole sign-off (commit 3004271's RTL, frozen
at 62b6110) caught 28 of 30 mutants over all modules and 19 of 20 in control
logic, above both bars. Three survivors stayed. We worked each through the
RTL by hand and found no input sequence that changes an output, so no
better test can catch them. The tool's proof ran out of time on each.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output changes
   * - 14
     - ``u_gate_payload``'s test enable stuck at 1 (``rtl/clock_gate.sv``)
     - The payload banks' clock then never stops. Their chip enable is low
       whenever neither ingress nor pack uses them, so the banks hold their
       contents and outputs; only idle power changes, which the power check
       measures and no functional output shows.
   * - 19
     - ``pk_ctx_push`` stuck at 1 as the write condition of ``ctx_op`` in
       pack
     - The write goes to the entry that the next push fills. A push finds
       at most one entry in use (the assertion on the context queue), so the
       entry written every cycle is never the one being read, and the next
       push writes it again with the right value.
   * - 99
     - ``a_end`` stuck at 0 in the first term of ``a_less`` in one merge
       node
     - The term differs only when both heads are end markers, and then the
       node pops both inputs and pushes an end marker whatever ``a_less``
       says; the key pushed with an end marker is never read.
