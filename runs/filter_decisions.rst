.. ------------------------------------------------------------------------------
.. filter_decisions.rst    one candidate filtered per cycle
.. ------------------------------------------------------------------------------

==========================================
Filter Decisions: One Candidate per Cycle
==========================================

.. sectnum::
   :suffix: .

The requirement of one candidate filtered per cycle was missed by the RTL
of ``2643f43``. This record gives the cause, the change of commit
``6c6d665`` that decides every candidate, its testbench, synthesis and
placement figures, and the training loss that the change leaves.

Cause
=====

The filter run holds ``cand_valid`` high with trigger PCs over all 256
filter words. On the RTL of ``2643f43`` it printed the lines below.

.. code-block:: text

   FIGURE filter_decisions_per_kcycle 491
   FIGURE spread_prefetch_lines_per_kcycle 372
   FIGURE spread_training_dropped 325
   filter: 304 filtered and 934 requested in the window, 591 up and 500 down updates in the phase
   MISS filter_decisions_per_kcycle 491 below 1000

Only the candidates held in the 4-entry allocation queue read the filter,
oldest first, when the macro port was free. The queue drains at the rate of
allocation, about 0.38 lines a cycle, so a candidate that found it full was
dropped without a decision. The port was shared besides with the training
of the pending-update table, which had to read and write a word for every
update that no candidate read merged. With the trigger PCs spread over all
256 words few updates merged, and a third of them were dropped.

Fix
===

Commit ``6c6d665`` moves the decision ahead of the duplicate check and the
queue. A candidate's filter word is looked up in cycle 1 and the candidate
is decided in cycle 2, so every accepted candidate is decided once. The
pending-update table is replaced by an 8-word write-back cache in flops and
2 slots for updates of words not cached. A decision read has the macro port
first, and write-backs and reads for waiting updates take the cycles that
decisions leave. A new event counter (21) counts the candidates that pass,
so that the testbench measures decisions exactly as counts 1 and 21 over
the cycles with ``cand_valid`` held high. The specification's Filter Scheme
section gives the rules, the port budget and the bound on training loss.

The testbench checks the cache at every counter of every entry, through
both ends of the range, on the path that steps a cached word and on the one
that places a word read in the same cycle as its update (``7119e54``). The
mutant check had first shown five survivors there (section 6).

Result
======

The table below compares the RTL of ``2643f43`` with the change, at
testbench ``7119e54`` for the new figures. Synthesis ran with the flow's
synthesis script on both, pinned to three cores.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - ``2643f43``
     - ``6c6d665``
     - Limit
   * - Filter decisions per 1,000 cycles, filter run
     - 491
     - 1000
     - at least 1000
   * - Prefetch requests per 1,000 cycles, filter run
     - 372
     - 381
     -
   * - Training updates lost, filter run
     - 325 of 1,091
     - 944 of 1,033
     -
   * - Training updates lost, workload run
     - 0
     - 0 of 1,218
     - 0 (project target)
   * - Cells after synthesis
     - 45,490
     - 45,666
     -
   * - Registers after synthesis
     - 14,243
     - 14,231
     -
   * - Standard-cell area after synthesis (um2)
     - 14,184.4
     - 14,207.5
     -
   * - Synthesis estimate of the clock margin (FLOW-040)
     - +3 ps
     - +8 ps
     -
   * - Placed worst setup slack, ``func``, slow corner
     - +65.3 ps
     - +89.3 ps
     - 0
   * - Worst register-to-register slack after placement
     - +79.2 ps
     - +99.3 ps
     - 0
   * - Placed standard cells, area (um2)
     - 56,233, 9,124.1
     - 56,036, 9,142.5
     -

Sign-off's lock, design, bench, coverage and mutant checks passed on
``7119e54`` (``--only lock,design,bench,coverage,mutants``), with nothing
for the lock check to compare in this working copy. The twelve testbench
runs took 11 s together in Verilator.

The old figures of the filter run count the decisions in a 2,400-cycle
window from two counters read in flight, and the dropped updates in that
window. The new ones count from idle to idle over the 2,799 cycles of the
spread phase. Synthesis reported these notes for the change.

.. code-block:: text

   Note: [FLOW-040] 45666 cells, 14231 of them registers, area 14207.5; the clock of 1176 ps is met with 8 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_core.u_tag.rd_line[0]$_DFF_P_/QN to u_core.u_demand.ready_q$_DFF_P_/D

Both RTLs were placed by ``make place NUM_CORES=3`` on the same floorplan,
the old one from a copy of ``b86095e``. Placement reports slack with ideal
clocks, 35 ps of uncertainty and no OCV allowance. Both placements reached a
final overflow near 0.10 and 53.3% utilization. The worst path of the change
runs from a port (``fill_id[4]`` to the fill buffer's head select), and the
worst register-to-register path is the new decision, from the filter macro's
read data through the waiting updates, the threshold compare and the push
into the allocation queue. It leaves 99 ps, more than the 58.8 ps of OCV
that sign-off adds. Skew after the clock tree was not measured.

.. code-block:: text

   Startpoint: u_core.u_filter.u_ram.u_ram (rising edge-triggered flip-flop clocked by clk_l2)
   Endpoint: u_core.u_cand.present[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_l2)
    239.80  239.80 v u_core.u_filter.u_ram.u_ram/rd_out[28] (fakeram7_256x32)
            1006.05   data arrival time
            1105.38   data required time
              99.33   slack (MET)

Cache size
==========

The cache size was chosen from the runs below, each with the filter module
changed by hand in a copy and the testbench of ``7119e54``. The cells are
those of the whole block after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Words, slots
     - Lost, filter run
     - Lost, workload run
     - Cells after synthesis
   * - 4, 2
     - 971 of 1,036
     - 40 of 1,228
     - 44,168
   * - 8, 2 (chosen)
     - 944 of 1,033
     - 0 of 1,218
     - 45,666
   * - 16, 2
     - 894 of 1,029
     - 0 of 1,218
     - 49,122
   * - 8, 4
     - 909 of 1,032
     - 0 of 1,218
     - not synthesized

Four words lose training in the workload run, whose eight trigger PCs fold
to eight words. Sixteen words keep 46 more updates in the filter run and
four slots 34 more, a loss still of 87% and 88%, and sixteen words cost
3,456 more cells. Eight words and two slots are therefore kept. The two
larger variants fail the filter run's check that a third update is dropped,
which assumes the chosen sizes.

Review of the change
====================

The review of the change found five faults, F1 to F5 in "Tours-IPB Design
Review". Two of them changed the RTL, and the filter run gained a directed
case for each.

An up and a down update of one counter in the same cycle reached the filter
as two updates. With the word cached they met in one entry and cancelled,
but with the word uncached they took the two slots and were applied in
turn, so a counter at 3 came out at 2, and with one slot free the down was
dropped and counted. Commit ``988c5f0`` cancels the pair before either
reaches an entry or a slot (F1). The filter run now offers the first hit of
one line and the eviction of another, both of one counter, at five offsets,
once from 3 and once from 0, and decides the counter against 3 and against
1. Only a cancel passes the first and fails the second, and one offset must
show it.

A write-back took the lowest dirty entry. After a change of words, entry 0
was written back in every free cycle while the new words refilled it, and
the other entries stayed dirty (F2). Commit ``75ea014`` starts the
write-back at the rotation pointer, from which new words are placed. The
filter run now moves from spread words to eight words held in every cycle,
once after a gap of one or two cycles and once with no gap, and requires no
dropped update in the last 1,000 of 3,000 cycles. The reference model
cancels an up and a down at one time in its counter bounds (``dfc1b46``).
F3 to F5 changed the documents only.

A write-back taken from a wrong entry survived the first mutant check of
the fixes, because a dirty entry that is never written back still serves
its word. The filter run now trains the first word placed after reset, while
entries 1 to 7 are still empty, and then decides every counter of word 0,
which such a write-back overwrites with an empty entry (``b24f0e2``).

The table below compares the RTL before the review (``4b831e9``) with the
fixed RTL (``75ea014``), both with testbench ``b24f0e2``. Each RTL was
synthesized and placed by ``make synth`` and ``make place NUM_CORES=3`` on
the same floorplan, the older one from a copy of ``4b831e9``. The slacks of
named paths were reported on the placed design with placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - ``4b831e9``
     - ``75ea014``
     - Limit
   * - Filter decisions per 1,000 cycles, filter run
     - 1000
     - 1000
     - at least 1000
   * - Training updates lost, spread phase of the filter run
     - 934 of 1,030
     - 944 of 1,039
     -
   * - Training updates lost, workload run
     - 0 of 1,218
     - 0 of 1,218
     - 0 (project target)
   * - Updates dropped in the change of words after a gap, last 1,000 of
       3,000 cycles
     - 219 (695 in all)
     - 0 (42 in all)
     - 0
   * - Updates dropped in the change of words with no gap, last 1,000 of
       3,000 cycles
     - 0 (30 in all)
     - 0 (17 in all)
     - 0
   * - Cancel sweep, offsets -5 to -1, decisions from 3 and from 0
     - ``PP PP FF FF FF``
     - ``PP PP PF FF FF``
     - one ``PF``
   * - Cells after synthesis
     - 44,264
     - 44,915
     -
   * - Registers after synthesis
     - 14,805
     - 14,805
     -
   * - Standard-cell area after synthesis (um2)
     - 14,298.9
     - 14,354.2
     -
   * - Synthesis estimate of the clock margin
     - 0 ps
     - +4 ps
     -
   * - Placed worst setup slack, ``func``, slow corner
     - +43.7 ps
     - +53.7 ps
     - 0
   * - Worst register-to-register slack after placement
     - +52.0 ps
     - +60.2 ps
     - 0
   * - Worst path into a filter cache entry after placement
     - +117.0 ps
     - +62.8 ps
     - 0
   * - Decision path, filter macro to ``u_cand.present``, after placement
     - +54.9 ps
     - +98.5 ps
     - 0
   * - Placed design area (um2), utilization
     - 16,247, 54%
     - 16,337, 54%
     -

The fixes add 651 cells, mostly the compare of the two 12-bit indices and
the rotated choice of the write-back. The compare sits in front of every
entry's update, so the path into an entry lost 54 ps and now starts at the
tag array's hit line and ends in an entry's counters. It keeps 62.8 ps, more
than the 58.8 ps of OCV that sign-off adds, but only by 4 ps. The worst path
of both placements runs from a port (``fill_id`` to the fill buffer's head
select), and the decision path moved by placement alone. Skew after the
clock tree was not measured.

.. code-block:: text

   Startpoint: u_core.u_tag.hit_line[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_l2)
   Endpoint: u_core.u_filter.g_entry[2].data_q[20]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_l2)
             62.84   slack (MET)

Sign-off's lock, design, bench, coverage and mutant checks passed on
``5fb724a`` (``--only lock,design,bench,coverage,mutants``, three cores),
with nothing for the lock check to compare. The mutant check still shows one
survivor in the new write-back choice, bit 2 of the rotated entry number
stuck at 1 in ``write_pick``, which confines write-backs to entries 4 to 7.
The word-0 case of ``b24f0e2`` catches the same fault when only the chosen
entry is wrong, but not when the dirty test follows it, and no better test
was finished. The change of words after a gap fails the older RTL only from
the state that the earlier phases leave, and a trial with three spread
lengths lost that failure and ran too long, so it was not kept. The bench
runs at 16 and 32 entries and the design probes were not rerun.

The change of words with no gap does not reproduce the review's case. A
design probe in a scratch copy of the RTL, not kept, showed 2 to 6 dirty
entries through the spread phase and never 8, so a clean entry takes a new
word at the switch and the change ends. With all 8 entries dirty and no gap
no word is placed and nothing is written back while the candidates keep
missing. That loss has no bound in the design and is listed in
``signoff/pending`` as ``filter_full_cache_held``.

Open items
==========

The spread phase of the filter run loses 91% of its training, 337 updates
per 1,000 cycles, on RTL ``75ea014`` and testbench ``b24f0e2``. With a
candidate in every cycle on a new word, only hits on dirty cached words free
the port, at most 8 cycles in 256. The testbench's design probes
(``make sim-bench-probes``) counted the port's accesses in that phase.

.. code-block:: text

   probe: 2762 filter reads and 36 writes in 2799 cycles

This is listed in ``signoff/pending`` as ``filter_training_loss``. The
workload run loses none. The unbounded loss of a change of words with every
entry dirty is listed as ``filter_full_cache_held``.

The first mutant check of the change caught 24 of 30 mutants, against 26
needed. Five survivors each broke one counter of one cache entry: counters
0 and 14 of entry 5, counters 3 and 5 of entry 6 and counter 10 of entry 2.
The testbench was extended as section 2 says, and each survivor rebuilt by
hand in a copy of the RTL now fails the filter run. The check on
``7119e54`` then caught 27 of 30 (90%) and 19 of 20 in control logic (95%).
The four survivors left change no output in functional mode: a redundant
condition of the victim choice and a scan-only test enable, both named in
"Line Invalidation: Routed Block and Sign-Off", and the enables of the root
clock gate and of one event counter's clock gate, held on.

The survivor of the write-back pick in the check on ``5fb724a`` sets bit 2
of the entry number only in the last step of the pick, where it names the
picked entry, so it does not confine write-backs to entries 4 to 7. A dirty
entry just before the rotation pointer is then never written back while the
pointer stays, and the updates that wait for a read are held behind it. The
word-0 case catches it only where the flops of an empty entry start at
zero, and sign-off starts them at all ones. The filter run now ends with a
clk_l2 reset and a case that fails on the mutant rebuilt by hand, and
sign-off's mutant check on ``7c66143`` caught it, 27 of 30 in all (run
record "Review Cases K2 and K3 and the Mutant Survivors").

The backpressure run's credit case failed on the change, because a
promotion read now and then held the data bank of a fill while both fill
buffer entries waited, so ``fill_ready`` fell for a cycle, as the interface
allows. The case now requires ``fill_ready`` high only once the spent
credits have closed the lookup port. It fails when the fill port is made to
wait for a cascade slot. This may also explain the failure of that run at
16 entries recorded in "Trial Netlist: Synthesis and Placement", which was
not rerun.

The filter run no longer assumes 24 outstanding entries. It passed with 16
and 32 as well, set by hand in the RTL's default and the testbench's
constant in a copy.

The review of the change is answered in section 5. Equivalence, routing
and the whole sign-off were not run on the change or on its fixes.
