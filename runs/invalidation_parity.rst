.. ------------------------------------------------------------------------------
.. invalidation_parity.rst  tag parity on a line invalidation's read
.. ------------------------------------------------------------------------------

=======================================
Tag Parity on a Line Invalidation Read
=======================================

.. sectnum::
   :suffix: .

A line invalidation from the L2 reads the tags of its set and clears a valid
way that matches its line. Up to commit ``4b831e9`` that read did not check
tag parity. A way of the invalidated line whose tag bit had flipped could not
match, because the parity bit takes part in the compare, so it stayed valid
with the line's old data and was not counted. The reference model accepted
either outcome, and no test covered the case.

Case and Test
=============

The parity run has a new last phase. It arms ``CMD.INJECT_TAG_PARITY``,
prefetches line 30.1 so that its tag is written with a bad parity bit, waits
for the block to go quiet and invalidates the line from the L2. The tag parity
counter (18) must rise by one at the invalidation, before any lookup reads the
set, and a lookup of the line must miss without counting again. On the RTL of
``4b831e9`` the run failed as below.

.. code-block:: text

   CHECK FAILED cycle 4838: tag parity invalidation: counter 18 is 3, expected 4
   BENCH FAIL parity: 1 check failures, 0 model mismatches

Fix
===

Commit ``bde17eb`` checks tag parity on the invalidation's read as on a lookup
or allocation read. Every valid way of the set with bad tag parity is
invalidated and counted once, without a cascade or training, so no way that
may hold the invalidated line is left valid. The reference model now counts
the bad tags of the set at the invalidation instead of accepting either
outcome. The specification (rule 10 of "Arbitration and Ordering") and the
ports document (section "Parity" and the collision table) state the rule.

Results
=======

The table below gives the parity run's new phase before and after the fix.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``4b831e9``
     - ``bde17eb``
   * - Counter 18 after the invalidation
     - 3, expected 4
     - 4
   * - Lookup of the line after the invalidation
     - miss, counted then
     - miss, not counted again
   * - Twelve runs at 16, 24 and 32 entries
     - parity run fails
     - pass

The twelve runs were run in the simulator at 16, 24 and 32 entries
(``make bench-entries``). The change was not taken through layout on its own.
It adds one term to the tag read's drop condition.
