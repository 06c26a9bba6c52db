.. ------------------------------------------------------------------------------
.. model_check.rst         model check of the line protocol
.. ------------------------------------------------------------------------------

================================
Model Check of the Line Protocol
================================

.. sectnum::
   :suffix: .

The ordering of the block with the L1I and the L2 was checked in the two
Murphi models of "Tours-IPB Specification", section 16. Both were generated
by rumur 2025.02.02, compiled with ``-O2 -mcx16`` and run on two threads. At
commit ``26acbd9`` ``make model`` ended as follows.

.. code-block:: text

   PASS ipb_messages: 4065006 states, 30550487 rules fired in 197s.
   PASS ipb_tag_pipeline: 823752 states, 8192714 rules fired in 173s.

No run found an error in the design. The counterexamples below came from the
models' first forms and from rules dropped on trial, and each led to a change
of the documents and to a directed case of the testbench.


Runs
====

The table below gives the runs of the committed models, and those of the
cases in ``tests/cases``, which must each end in an error and which ``make
model-cases`` ran at commit ``08beb70``.

.. list-table::
   :header-rows: 1
   :widths: 38 14 12 36

   * - Run
     - States
     - Time (s)
     - Result
   * - messages
     - 4,065,006
     - 197
     - no error
   * - tag pipeline
     - 823,752
     - 173
     - no error
   * - ``model_messages_copy_kept`` (the copy of a promotion is kept at an
       invalidation of its line)
     - 2,080
     - 0
     - cascade of a line older than a completed store
   * - ``model_pipeline_fill_passes_victim`` (a fill does not wait for the
       victim read of its way)
     - 18,443
     - 2
     - fill write port select does not match the fill
   * - ``model_pipeline_flops_at_read`` (the line flops are sampled in the
       read cycle)
     - 69,188
     - 9
     - cascade carries another line's data

Seven more rules were dropped from the tag pipeline model on trial, one at a
time, with the results of the table below. The hold of a claim while a lookup
of its set decides, and the fill-buffer term of a line invalidation's wait,
are not needed for the properties that the model checks, and the
specification gives why.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Rule dropped
     - States
     - Result
   * - the cascade port is held in an invalidation's decision cycle
     - 53,665
     - cascade of a line older than a completed store
   * - an invalidation marks the outstanding entry of its line
     - 77,935
     - cascade of a line older than a completed store
   * - an invalidation cancels a promotion's copy that has not left
     - 64,252
     - cascade of a line older than a completed store
   * - an invalidation discards a victim of its line
     - 110,556
     - cascade of a line older than a completed store
   * - claims stop while an invalidation is in progress
     - 11,161
     - victim read in flight at a line invalidation
   * - a claim is held while a lookup of its set decides
     - 847,296
     - no error
   * - an invalidation waits for an empty fill buffer
     - 823,752
     - no error, the same states as the model


Cutting the Tag Pipeline Down
=============================

The first form of the tag pipeline model held the RTL's credit counts, credit
claims, response queue and aging, both fill entries, a filter read that could
be late, parity faults drawn at each bank read, and invalidations of both
lines. It had explored 3.57 million states in 15 minutes without finishing
and without an error. Rumur's liveness proof then took longer than the
exploration, because it expands every unproven state again. The back end was
reduced to the line state of the promotions, the victim slot and the cascade
port, with a drawn credit, and the liveness goals were replaced by the check
that a block with work in flight changes state in every cycle in which every
neighbour cooperates. That check was seen to fail once, on a fault of the
model itself, in which a one-entry fill buffer kept ``fill_ready`` high and a
second fill overwrote the first, the fault shape of case R2 of "Tours-IPB
Design Review".

With two lines and two ways no valid line is ever evicted, so victims never
arose, which also held for the message model. A third line that is only
prefetched made the model too large. The table below gives the sizes that
were tried.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Size
     - States
     - Time (s)
     - Result
   * - credit counts, both lines invalidated, two fill entries
     - over 3.57 M
     - over 900
     - stopped
   * - drawn credit, both lines invalidated, one fill entry
     - 2.59 M
     - 467
     - liveness proof stopped at 900 s
   * - one line invalidated, no liveness goals
     - 0.87 M
     - 156
     - no error
   * - as above with two fill entries
     - 1.73 M
     - 316
     - no error
   * - three lines, one of them only prefetched
     - over 5.9 M
     - over 1,500
     - stopped
   * - two lines, a start state with one way in use, two fill entries
     - 0.82 M
     - 158
     - no error

The last size is the committed one. The message model gained the same
second start state and went from 2.9 million states in 121 s to 4.1 million
in 197 s, of which its five liveness goals take about half. One combined
liveness goal took longer, since the idle state lies further from most
states.


Counterexamples
===============

L2 request after an acknowledgement
-----------------------------------

With the rule that the L2 holds a prefetch request while a store that it has
acknowledged completes taken out, the message model stopped with ``cascade of
a line older than a completed store``. A candidate of the line was claimed
after the acknowledgement, its request was taken and read before the store
completed, and the old line was installed and later cascaded. Assumption 7 of
"Tours-IPB Ports and Registers" now states that such a request is answered
with the line as the store leaves it. The block's part is that a claim after
the acknowledgement is not marked, and one claimed before is. The new case
"claim around a line invalidation" of the invalidate run offers the candidate
from 2 cycles before to 10 cycles after the invalidation. Requests shown after
the acknowledgement (offsets -2 to 3) hit, and requests shown in the
invalidation's first two cycles (offsets 4 to 10) miss, as the lines below
show.

.. code-block:: text

   claim around a line invalidation, offset 3: request 7855, invalidation 7849 to 7853
   claim around a line invalidation, offset 4: request 8040, invalidation 8039 to 8043

Line flops sampled at the read
------------------------------

Rule 7 of the specification said that the line flops are sampled in the
cycle of the read. Modelled so (``model_pipeline_flops_at_read.patch``), a
lookup of a line in the cycle of that line's claim sees the new tag with the
old line's valid bit, hits, and promotes the old line's data, and the model
stops with ``cascade carries another line's data`` after 8 s. This is case A2
of "Tours-IPB Design Review", which the RTL avoids by sampling the flops at
the decision. Rule 7 now says so, and the races run's case "claim against a
lookup of its line" covers it.

Two hits of a line that fails parity
------------------------------------

An earlier form of the tag pipeline model drew a data parity fault at each
bank read and forgot a way's data once it was invalid. It stopped with ``bank
read of a way that holds no line``, after a second lookup of a line decided in
the cycle in which the first hit's failed read invalidated the line. In the
RTL the bank still holds the line, and the second read fails too, so the line
is promoted twice with ``prom_err`` and counted twice, whereas the interface
said that each such line is counted once. Section 4.5 of "Tours-IPB Ports and
Registers" now counts each failed read and describes the case, and the parity
run's new case "two hits of a line that fails parity" checks two lookups in
consecutive cycles, two promotions with ``prom_err``, no cascade and a count
of two.


Tag Parity at a Line Invalidation
=================================

A line invalidation's tag read neither checked nor counted tag parity. A way
whose tag had one flipped bit never matched, so the invalidation left it
valid until a lookup or allocation read its set, and a second flipped bit
could have let it match. Commit ``694794c`` takes the invalidation's read
into the tag parity check, so it invalidates and counts (counter 18) every
valid way of its set whose tag fails parity. The parity run's new case
invalidates a line with an injected tag error, then an absent line of a set
that holds one, and reads counter 18 after each.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Counter 18 after
     - RTL before
     - RTL after
   * - the invalidation of the line with the bad tag
     - 3
     - 4
   * - the invalidation of an absent line of a set with a bad tag
     - 3
     - 5


Not Checked
===========

The models leave out what section 16.2 of the specification lists. The two
new checks of the testbench were seen to fail on RTL with the fault. On the
RTL before ``694794c`` the parity run ended with ``counter 18 is 3, expected
4``, and with claims allowed during an invalidation (and the RTL's own
assertion on that removed) the invalidate run ended with ``request shown in
cycle 7290, invalidation from 7285 to 7289``. The case of two hits of a line
that fails parity was not run against RTL with a fault, because no single
change of the RTL was found that promotes the second line without
``prom_err``.

Sign-off's lock, design, bench, coverage and mutant checks, run on two
threads on the RTL and testbench of ``6aa74ed``, passed every item. Lock had
nothing to compare, and the three surviving mutants that the mutant check
notes are those it noted on ``b86095e`` before this work.
