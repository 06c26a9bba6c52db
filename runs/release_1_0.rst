.. ------------------------------------------------------------------------------
.. release_1_0.rst         clean-checkout sign-off of release 1.0
.. ------------------------------------------------------------------------------

===========
Release 1.0
===========

.. sectnum::
   :suffix: .

Release 1.0 rests on one run of ``make signoff`` from a clean clone of commit
``0c8dca2``, with an empty build folder, ``NUM_CORES=6``, ``SIGNOFF_FLAGS=--record``,
an empty environment apart from ``PATH``, the kit and flow locations, and
``HOME=/tmp``. It rebuilt the platform, synthesis, every layout stage, the ECO
round, the GDS and the hand-off views, ran the whole sign-off configuration,
which rewrote ``runs/signoff.csv``, and ran the project's own checks. The
commits after ``0c8dca2`` change documents, records, the testbench and the
model check, and no input of the layout.

Run
===

The table below gives the stages of the run and their times.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Ended
     - Duration
   * - Synthesis to GDS (``make pnr-final``)
     - 12:48:43
     - 6 min
   * - Hand-off views (``make views``)
     - 12:53:45
     - 5 min
   * - Sign-off (``signoff run ... -j 8 --record``)
     - 13:49
     - 55 min
   * - Own checks (``make checks``)
     - 13:58:05
     - 9 min

The whole run took 75 minutes, from 12:42:46 to 13:58:05. The routed DEF of
the run equals, byte for byte, the one that the working
tree built from the same commit (MD5 ``c43e4db69d9c041c8ec244c95afd4774``).

Verdict
=======

Sign-off ended as below. Record had nothing to compare, since the run
recorded its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  ir           2 of 2 items passed, 2630 s
   PASS  mutants      2 of 2 items passed, 3018 s
   PASS  clocks       16 of 16 items passed, 3327 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tours_ipb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup slack at SS
     - +38.2 ps
   * - Hold slack at FF
     - +3.1 ps
   * - clk_l2 port registers from their mean arrival, SS
     - 33.5 ps (sign-off limit 58.8 ps)
   * - Static IR drop, VDD and VSS
     - 1.87%, 1.83%
   * - Power on the workload run
     - 20.43 mW, 15.27 mW of it the macros' stated figures
   * - Cells, placed and legal
     - 56,326 standard cells and 9 macros
   * - Die and core area
     - 32,123 um2, 30,255 um2
   * - Filter decisions per 1,000 cycles
     - 1,000
   * - Mutants caught
     - 5 survivors named, both bars met

The project's own checks gave the lines below.

.. code-block:: text

   PASS floorplan      0 misses (placed design), M7 straps 29.8% of the tracks (set 30%)
   PASS final_layout   0 misses (final design), seven chains of 2,103 flops and one of 84
   PASS gds_layers     0 shapes above M7 among 727926 in build/pnr/6_final.gds
   PASS slvt_share     4.0% SLVT (2225 of 56326 standard cells, limit 35%)
   PASS four_state     no unknown control output after power-up or after leaving shift
   PASS scan_shift     64 bits through each of 8 chains, 14805 flops, longest chain 2103
   PASS idle_power     idle 5.9% at SS (0.576 of 9.692 mW), 2.3% at TT (0.268 of 11.708 mW), limit 15%

Release Bars
============

``signoff run signoff/tours_ipb.toml --release`` ran on the same layout, built
in the working tree at commit ``0c8dca2``, at ``-j 4``. It started at 12:50
and took 94 minutes, while the records were written, and its record check
read the ``runs/signoff.csv`` that the release run had written. It ended as
below, with the release bars applied and 41 figures within 2% of that file.

.. code-block:: text

   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS tours_ipb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rows of ``signoff/pending`` are the project's own items and fail no
sign-off check, so the release bars pass with them open.

Against the README
==================

Every figure of the README's table of targets comes from this run, from its
testbench runs at commit ``0c8dca2``, or from ``make bench-entries`` and
``checks/cell_classes.py`` on the same layout, so the README and the run agree
by construction. The port registers' 33.5 ps at SS exceeds the 30 ps that the
specification sets for the tree, although sign-off's own limit is 58.8 ps, and
the README lists it as open.

Not Checked
===========

The kit has no antenna rules and no LVS deck, so sign-off traces metal only
for those, and its DRC deck ran on a sample of the die's windows. Every path
and figure through the macros rests on their typical-only views. The views'
GDS was not run through DRC or LVS.
