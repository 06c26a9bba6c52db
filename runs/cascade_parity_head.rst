.. ------------------------------------------------------------------------------
.. cascade_parity_head.rst  victim that fails parity at the cascade head
.. ------------------------------------------------------------------------------

====================================
Victim That Fails Parity at the Head
====================================

.. sectnum::
   :suffix: .

Case K1 of the design review reads two victims into the cascade buffer in
consecutive cycles, the first with a data parity error, while promotion reads
take the bank from the next cycle on. The specification holds that with
credits back in 4 cycles no low-priority line waits at the head of the
buffer. The parity run now sets the case up at the ports: sets 24 and 25 hold
one resident line each with the other ways pending, two candidates evict them
in consecutive cycles, and 32 lookups start one cycle before the first claim.
The same pair without lookups gives the good victim's time from its claim to
the port.

Cause
=====

A victim that failed parity was written into its slot marked as dropped and
freed only in the next cycle, when it was at the head. The good victim
arrived in that cycle behind it, so it could not go straight to the port and
was parked. From then on every cycle carried a copy, so it waited until it
aged, and its age held ``dmd_ready`` low until the copies in flight had left.
On the RTL of ``39c6ce1`` the run printed the lines below.

.. code-block:: text

   parity: good victim sent 4 cycles after its claim alone, 18 with hits streaming, dmd_ready low 7 cycles
   CHECK FAILED cycle 4388: victim pair: the good victim left 18 cycles after its claim, 4 without hits, and dmd_ready was low 7 cycles

Fix
===

A victim that fails parity at the head now frees its slot and moves the send
pointer in its arrival cycle (``97d1cdd``), so the next victim is at the head
when it arrives and leaves in that cycle if two credits are in hand. A victim
that fails parity behind a waiting head is still dropped when it reaches the
head. That costs a cycle only while credits are late.

The table below compares the two commits at 24 entries.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``39c6ce1``
     - ``97d1cdd``
   * - Good victim, claim to port, no lookups (cycles)
     - 4
     - 3
   * - Good victim, claim to port, hits streaming (cycles)
     - 18
     - 3
   * - Cycles with ``dmd_ready`` low in the pair's window
     - 7
     - 0
   * - ``sustained_promotions_with_victims_per_kcycle``
     - 952
     - 952
   * - ``sustained_promotions_and_victims_per_kcycle``
     - 997
     - 997
   * - Trial synthesis, cells
     - 44,407
     - 44,238
   * - Trial synthesis, estimated slack after layout (ps)
     - +1
     - +4
   * - Worst slack into the send pointer (ps)
     - +338
     - +303
   * - Worst slack into the slot states (ps)
     - +78
     - +61

The slot states are reached first from the claim of the candidate pipeline,
and the parity check into the send pointer keeps over 300 ps. The change in
cell count is within the spread of synthesis between runs. The twelve runs
pass at 24 entries in the simulator.

Sign-off's function checks on ``97d1cdd`` (``--only
lock,design,bench,coverage,mutants``) gave the lines below. Lines and
branches were covered at 99.0% and 99.3%, and 28 of 30 mutants and 19 of 20
in control logic were caught. The three survivors lie in the tag array's
unused-way logic, a clock gate's test enable and the root gate's reset
enable, and every mutant drawn in the cascade queue was caught. The lock
check had nothing to compare in a worktree without the locked limits beside
it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 812 s
   SIGNOFF PARTIAL tours_ipb (not signed off): 4 passed; not applicable: lock

The twelve runs also pass at 24 and 32 entries, and the probed runs pass,
with no low-priority line aged at the head of the inclusion run's window.

Not Checked
===========

The trial synthesis used the project's script on copies outside the
checkout, and the change was not taken through layout or timing sign-off.
The surviving mutants were not given better tests here. Case K2 of the
review, in which a victim ages behind another with one credit in hand, and
case K3, in which a stale victim follows the copy of a later installation of
its line, had no directed test then. The backpressure run now has one for
each, and the run record "Review Cases K2 and K3 and the Mutant Survivors"
gives them with the copies of the RTL on which they fail.
