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

The table below gives the runs that failed. Every other run passed at every
size. "Before" is the testbench of ``b86095e`` with only its parameter line
changed, "after" is the RTL and testbench of ``e4eec5c``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - 16 entries
     - 24 entries
     - 32 entries
   * - ``backpressure``, before
     - fail
     - pass
     - pass
   * - ``races``, before
     - fail
     - pass
     - pass
   * - ``filter``, before
     - fail
     - pass
     - pass
   * - ``backpressure``, after
     - pass
     - pass
     - pass
   * - ``races``, after
     - pass
     - pass
     - pass
   * - ``filter``, after
     - fail
     - pass
     - pass

The twelve runs took 6.8 s at 16 entries, 9.1 s at 24 and 11.3 s at 32 in the
simulator's Verilator-compatible build. The workload run reached 16, 24 and 32
prefetches outstanding, and 253, 376 and 494 requests per 1,000 cycles.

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

Open Items
==========

The ``filter`` run fails at 16 entries, because it requires 300 requests per
1,000 cycles and the table bounds 16 entries at 16 / 62 = 0.26 lines per
cycle:

.. code-block:: text

   CHECK FAILED cycle 9894: prefetch rate fell to 252 per kcycle with 90% of lines used

Its stimulus and floor are being reworked with the filter, so it is left as
it stands.

At 32 entries no ``fill_id`` is out of range, so the stray fills of the
``stray`` and ``random`` runs exercise only entries that are not waiting. The
``random`` run draws its stray id with ``random_below(32 - OPT_ENTRIES)``,
which divides by zero at 32, and its "stray" fills then carry id 0. Both runs
pass, but neither covers the out-of-range case at that size.

Sizes other than 24 were run in the simulator's Verilator-compatible build on
the RTL only. Sign-off runs the testbench, its coverage and its mutants at 24
alone, and no netlist of another size was simulated.
