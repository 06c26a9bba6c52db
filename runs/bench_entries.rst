.. ------------------------------------------------------------------------------
.. bench_entries.rst       testbench at 16, 24 and 32 outstanding entries
.. ------------------------------------------------------------------------------

=====================================
Testbench at 16, 24 and 32 Entries
=====================================

.. sectnum::
   :suffix: .

The requirements accept 16 to 32 outstanding-prefetch entries, and the block
is built at 24. ``make bench-entries`` runs the twelve testbench runs of
``design.json`` once for each size, on a copy of the RTL in ``build/`` whose
``OPT_ENTRIES`` default is changed. The testbench's own ``OPT_ENTRIES`` is a
parameter, set to match by a simulator option, so neither the checkout's RTL
nor the testbench overrides a parameter and sign-off still runs them as they
stand. A size also fails when its workload run does not reach exactly that
many prefetches outstanding, which catches a copy and a testbench of
different sizes.

Results
=======

The table below gives the runs that failed at some size and the testbench
that each row ran, always on the RTL of its own commit. Every other run passed
at every size. ``b86095e`` is the testbench with only its parameter line
changed, ``e4eec5c`` holds the changes of sections 2 and 3, ``8d723d3`` the
filter run's cancel sweep, and ``454e5b0`` the change of section 4.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run, testbench
     - 16 entries
     - 24 entries
     - 32 entries
   * - ``backpressure``, ``b86095e``
     - fail
     - pass
     - pass
   * - ``races``, ``b86095e``
     - fail
     - pass
     - pass
   * - ``filter``, ``b86095e``
     - fail
     - pass
     - pass
   * - ``backpressure``, ``e4eec5c``
     - pass
     - pass
     - pass
   * - ``races``, ``e4eec5c``
     - pass
     - pass
     - pass
   * - ``filter``, ``e4eec5c``
     - fail
     - pass
     - pass
   * - ``filter``, ``8d723d3``
     - fail
     - pass
     - fail
   * - ``filter``, ``454e5b0``
     - pass
     - pass
     - pass

The filter run failed at 16 on ``e4eec5c`` because it required 300 requests
per 1,000 cycles, and the table bounds 16 entries at 16 / 62 = 0.26 lines per
cycle.

.. code-block:: text

   CHECK FAILED cycle 9894: prefetch rate fell to 252 per kcycle with 90% of lines used

Commit ``7636924`` set that floor to three quarters of the bound for
``OPT_ENTRIES``. On ``454e5b0`` the phase made 252, 377 and 493 requests per
1,000 cycles at 16, 24 and 32 entries, against floors of 193, 290 and 387.
The run's cancel sweep, added later, failed at 16 and 32 until ``454e5b0``
(section 4).

With ``make bench-entries`` on ``454e5b0`` the twelve runs took 13.2 s at 16
entries, 19.7 s at 24 and 22.2 s at 32 in the simulator's
Verilator-compatible build. The workload run reached 16, 24 and 32 prefetches
outstanding, and 251, 376 and 498 requests per 1,000 cycles. In sign-off's
Verilator build at 24 entries the twelve runs took 28.5 s one after another,
20.6 s of it in the filter run, against 26.4 s and 18.2 s with the testbench
of ``8d723d3``. The machine was shared while these were taken, so the times
vary by a few seconds between repeats.

Backpressure at 16
==================

The run's credit phase withholds every credit for 2,000 cycles while
candidates stream and 30% of the prefetched lines are looked up. At 16
entries it failed with this line:

.. code-block:: text

   CHECK FAILED cycle 2973: fill_ready fell while credits were withheld

A cycle trace of the fill buffer and the data banks showed one low cycle, 79
cycles into the phase, while the block still held all 8 credits:

.. code-block:: text

   cycle  fill  fill_ready  buffer  promotion read  fill bank free
    1050    11           1      01               0               1
    1051    12           1      10               1               0
    1052     -           0      11               0               1
    1053    13           1      01               0               1

The hit on line ``0000400000`` read its bank in cycle 1051, in the way-pair of
the fill at the buffer head. The head fill waited one cycle, the next fill
took the second entry, and the registered ``fill_ready`` was low in 1052. The
ports document allows this: ``fill_ready`` falls while both entries of the
fill buffer wait for their data bank, and a fill waits behind a promotion read
of its way-pair. The RTL was therefore right and the testbench's expectation
wrong. The run passed at 24 by its timing alone: with seeds 2 to 8 at 24
entries, ``fill_ready`` fell in the phase in six of seven runs.

The phase now fails only on a low cycle more than 4 cycles after the last hit
response, which is also the cycle of that hit's bank read. A fill can wait for
a promotion read, then behind the other entry, then for the victim read of its
own way, which puts its last low cycle 3 cycles after the hit, so the bound
leaves one cycle to spare. Over seeds 1 to 8 at each
size, ``fill_ready`` was low in 0 to 2 cycles of the phase, each time one cycle
after a hit. An RTL copy whose fill port closed with no credit in hand failed
the new check with 1,828 late cycles. The ports document's row for withheld
credits now states the same rule.

Races at 16
===========

The phase "fills against promotions" held 24 fills, three in each of 8 sets,
which a table of 16 cannot issue:

.. code-block:: text

   CHECK FAILED cycle 7632: fills against promotions: 8 lines never requested

It now holds three fills in each of ``OPT_ENTRIES`` / 3 sets (5, 8 and 10
sets), and the next phase looks up the same sets. The same-set race uses the
top eight sets, written as ``SETS - 8`` in place of the literal 24. At 24
entries the stimulus is unchanged, and the run's output is the same line for
line.

Cancel Sweep at 16 and 32
=========================

The filter run's last phase sets one counter of word F0 to 3 or to 0 for each
trial, then offers the first hit of one of its lines and the eviction of
another at offsets of -5 to -1 cycles. The counter is decided against 3 from 3
and against 1 from 0, so that an up taken first reads ``FF``, a down taken
first ``PP`` and a cancel ``PF``. On ``8d723d3`` the sweep read
``PP PP PF FF FF`` at 24 entries. At 16 and 32 it read ``FP`` at offset -5,
which no order of the two updates gives from the intended start values.

.. code-block:: text

   filter: up and down on one counter, offsets -5 to -1: FP PP PF FF FF
   CHECK FAILED cycle 52245: cancel: offset -5 passed from 0 and failed from 3

The RTL was right, and the trial's start value was not. The set-up of trial 0
took counter ``0xF00`` to 3 with a single first hit, which assumes the reset
value of 2. Trigger PC 240 of the spread phase and of the two changes of words
folds to the same counter. Those phases lose most of their training to the
full port (specification, section "Training loss"), and which updates of
``0xF00`` survive follows the timing of allocations and fills, which changes
with ``OPT_ENTRIES``. A scratch copy of the testbench that printed every
update, placement and write of word F0, not kept, counted the updates below
between the start of the spread phase and the sweep.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Updates of ``0xF00``
     - 16 entries
     - 24 entries
     - 32 entries
   * - made, up and down
     - 3 and 2
     - 3 and 1
     - 3 and 5
   * - kept
     - one down
     - none
     - one down
   * - counter at the sweep
     - 1
     - 2
     - 1

At 16 entries the kept down came from an eviction in the change of words
after a gap. It waited in a slot and joined word F0 when the word was next
read. The first hit of the set-up then took the counter to 2 only, and the
trial's down and up left it at 2, so the decision against 3 failed. The
trace of trial 0 at 16 entries read as follows, cut to the fields that
matter.

.. code-block:: text

   41796 down f00 wait 1              change of words after a gap
   41798 place F0 merged aaaaaaa9     counter 0 at 1
   50013 up f00 hit 1                 set-up, first hit
   50014 write F0 aaaaaaaa            counter 0 at 2
   50375 down f00 wait 1              trial, eviction at offset -5
   50377 up f00 install 1             trial, first hit

No update of the sweep's own trials was dropped at any size. The other
counters of word F0 were not updated before the sweep at any size, so trials
1 to 9 started from 2 and behaved the same at every size.

Commit ``454e5b0`` takes each trial's counter to its bound from any start.
The trial from 3 makes three first hits, and the trial from 0 three evictions,
whose allocations are made while the earlier ones are still pending so that
each evicts a line of the trial's PC. A candidate for a line already present
then decides the counter against 3 or against 1, and the run fails when the
counter is not at its bound. The sweep reads ``PP PP PF FF FF`` at 16, 24 and
32 entries, and the filter run grew from about 70,700 to 73,500 cycles at 24.
The RTL is unchanged.

The table below gives the filter run on copies of the RTL and of the
testbench with a fault put in by hand, none of them kept. Each ran the
testbench of ``454e5b0`` unless its row names a changed set-up.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Copy
     - 16 entries
     - 24 entries
     - 32 entries
   * - Cancel tied to 0, so the pair takes two slots (review case F1)
     - ``PP PP FF FF FF``, fail
     - ``PP PP FF FF FF``, fail
     - ``PP PP FF FF FF``, fail
   * - Only the down of a pair applied
     - ``PP PP FF FF FF``, fail
     - ``PP PP FF FF FF``, fail
     - ``PP PP FF FF FF``, fail
   * - Only the up of a pair applied
     - not run
     - ``PP PP PP FF FF``, fail
     - not run
   * - Set-up of one first hit, as on ``8d723d3``
     - start check of ``0xF00`` fails
     - pass
     - not run
   * - Set-up of one eviction
     - not run
     - start check fails in the five trials from 0
     - not run

The copies with a faulty cancel failed with lines like the first below, and
the set-up of one first hit at 16 entries failed with the second, which names
the counter found off its bound, and then with the sweep's ``FP`` line.

.. code-block:: text

   CHECK FAILED cycle 65484: cancel: 0 offsets showed up and down cancelled in one cycle, expected 1
   CHECK FAILED cycle 50331: cancel set-up of counter f00 to 3: counter 1 is 2104, expected 2103

Sign-off's function checks passed on ``454e5b0``
(``--only lock,design,bench,coverage``, two cores), with design 14 of 14,
bench 16 of 16 and coverage 3 of 3 items passed, and nothing for the lock
check to compare in this working copy. The mutant check was not rerun, since
the RTL did not change.

Open Items
==========

At 32 entries no ``fill_id`` is out of range, so the stray fills of the
``stray`` and ``random`` runs exercise only entries that are not waiting. The
``random`` run draws its stray id with ``random_below(32 - OPT_ENTRIES)``,
which divides by zero at 32, and its "stray" fills then carry id 0. Both runs
pass, but neither covers the out-of-range case at that size.

The phases of the filter run that follow the spread phase are the two changes
of words, which decide at ``THRESHOLD`` 0 and assume no counter value, and the
cancel sweep. No other phase was traced for a start value that depends on
``OPT_ENTRIES``, and the earlier phases were judged by reading only.

Sizes other than 24 were run in the simulator's Verilator-compatible build on
the RTL only. Sign-off runs the testbench, its coverage and its mutants at 24
alone, and no netlist of another size was simulated.
