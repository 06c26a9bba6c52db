.. ------------------------------------------------------------------------------
.. release_1_2.rst         clean-checkout sign-off of release 1.2
.. ------------------------------------------------------------------------------

===========
Release 1.2
===========

.. sectnum::
   :suffix: .

Release 1.2 is the routed block of release 1.1 with the filter's training
turns added by a functional ECO (run record "Filter ECO: Training Turns").
It rests on one run of ``make signoff`` from a clean clone of commit
``e4347ee``, with an empty build folder, ``NUM_CORES=6`` and
``SIGNOFF_FLAGS=--record``. The run rebuilt the platform, synthesis, every
layout stage of release 1.1 and its views, then the ECO on the released
database, its views and the synthesis of its patched RTL. It ran both
sign-off configurations side by side, four jobs each, and the project's own
checks on both layouts.

Run
===

The table below gives the stages of the run and their times.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Ended
     - Duration
   * - Synthesis of the released RTL
     - 23:31:53
     - 1 min
   * - Release layout to GDS (``make pnr-final``)
     - 23:36:55
     - 5 min
   * - Release hand-off views (``make views``)
     - 23:39:59
     - 3 min
   * - ECO on the released database to GDS (``make eco-layout``)
     - 23:41:11
     - 1 min
   * - ECO hand-off views, synthesis of the patched RTL, picture
     - 23:45:02
     - 4 min
   * - Sign-off of the release configuration (four jobs)
     - 00:47:14
     - 62 min
   * - Sign-off of the ECO configuration (four jobs, side by side)
     - 00:49:25
     - 64 min
   * - Own checks of the release layout (``make checks``)
     - 00:56:43
     - 7 min
   * - Own checks of the ECO's layout (``make eco-checks``)
     - 01:04:30
     - 8 min

The run started at 23:31:15 and ended with exit 0 at 01:04:30. The routed
DEF of each layout equals the one built from the same scripts in the
working tree before the run.

Sign-off
========

Both configurations ended in SIGNOFF PASS. The release configuration
passed 28 checks, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. The ECO configuration passed 29 checks, its frozen
check among them, with antenna, rebuilt, levels, faults and record having
nothing to judge. Its goals passed: the switch case lost no update in its
late window, the filter run lost 225 updates per 1,000 cycles, the workload
decided no candidate without its counter, and the ECO added 243 cells
against 260. With ``--record`` each run wrote its figures to
``runs/signoff.csv``, 39 for the release and 46 for the ECO. The release's
figures equal those recorded for release 1.1.

The mutant check of the ECO's configuration, on the patched RTL and the
ECO's testbench, left the four survivors of release 1.1 (0, 2, 11 and 102),
none in the changed logic.

``signoff run signoff/tours_ipb_eco.toml --release`` on the same build, run
once both configurations had written their figures, ended in SIGNOFF PASS
in 53 minutes with eight jobs: 30 checks passed, the record check among
them with 48 figures within 2% of ``runs/signoff.csv``, and antenna,
rebuilt, levels and faults had nothing to judge.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS tours_ipb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of the main branch at ``8801298``, with an
empty environment and ``HOME``, passed in 19 min 54 s.

Figures
=======

The table below compares the release layout with the ECO's, from the two
sign-off reports of the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Setup slack, ``func`` at SS
     - +64.9 ps
     - +31.9 ps
   * - Hold slack, at FF
     - +2.1 ps
     - +1.7 ps
   * - clk_l2 port registers from their mean, SS, TT, FF
     - 16.6, 14.9, 17.0 ps
     - 16.5, 14.8, 17.0 ps
   * - Static IR drop, VDD and VSS
     - 1.86%, 1.83%
     - 1.86%, 1.83%
   * - Power, workload run
     - 20.35 mW
     - 20.35 mW
   * - Standard cells, cell area
     - 55,995, 9,710 um2
     - 56,238, 9,746 um2
   * - Cells added, moved, removed, resized
     - -
     - 243, 0, 0, 0
   * - Nets routed again
     - -
     - 376
   * - Filter run, updates lost per 1,000 cycles
     - 337 of 369
     - 225 of 368

Own checks
==========

Every own check passed on both layouts. On the ECO's layout: the final
layout against the floorplan and scan targets (the clk_l2 chains within 17
flops of each other, the longest 2,120), no shape above M7, SLVT 3.3% (1,861
of 56,238), four-state with no unknown control output, the scan flush of 64
bits through each of the 8 chains (14,846 flops), idle power 5.6% at SS and
2.3% at TT, the probe build's wait checks (longest dirty time 63 cycles,
longest held update 17, 73 of 1,114 first turns deferring), and the two
equivalence proofs (the patched RTL's synthesis against its RTL in 18 s,
the routed netlist against that synthesis register by register in 9 s).

Not run or open
===============

The items of ``signoff/pending`` stay open: the filter's training loss, the
deferral of held updates, and the two unproved mutants. The capture mode is
outside the sign-off configuration, as in release 1.1, and the macros' views
are typical-only. The hand-off views of the ECO were built by the release's
rules and not compared with sign-off again, and DRC and LVS were not run on
the views GDS.
