.. ------------------------------------------------------------------------------
.. barred_cells.rst        small cells that the cell list bars
.. ------------------------------------------------------------------------------

============================
Barred Cells in the Layout
============================

.. sectnum::
   :suffix: .

The flow's cell list (``DONT_USE_CELLS`` in ``flow/config.mk``) bars the
small ``xp`` sizes, among them the xp33 and xp67 inverters, NAND2 and NOR2
gates. Synthesis bars the same list, yet the final layout of ``b86095e`` held
3,341 of these cells. This record gives the step that placed them, the fix, and
the check that now holds the final layout to the list.

Cause
=====

The cells were counted in the DEF of every saved stage. The synthesized netlist
has none. The first floorplan step already holds 6,802, and no later step adds
any.

The floorplan step of the stock flow repairs setup on wire-load estimates
without reading the cell list, and the project's hook that runs ahead of that
repair did not set it either. Every later stage (global placement, resizing,
clock tree, global routing and the ECO round) sets the list before it
repairs. On
``b86095e`` the floorplan repair swapped most of the netlist from LVT to RVT
and took the small sizes on the way::

    final |  20 | 42650 |  106 |  0 |  17 |  +0.0% |  16.570 |  0.0 |  0 |
    Resized 42650 instances: 700 up, 0 up match, 0 down, 41950 VT

Placement and repair later resized about half of them, but a barred cell that
is already placed is left as it is, so 3,341 reached the GDS. Reading the
constraints again after the clock tree, as ``flow/post_cts.tcl`` does, was
tested on a placed database and keeps the bar.

Fix
===

``flow/floorplan.tcl``, the hook ahead of the floorplan repair, now sets the
cell list. The same repair then swapped 45,342 cells, 44,382 of them
to another threshold voltage, and took no barred size.

Two kinds of cell on the list are placed on purpose, and the reason for each
stands in ``flow/config.mk`` and in the check. The HB hold cells are freed for
hold repair alone, after the clock tree and in the ECO round, because they give
more delay for their area than buffers. FILLERxp5 fills the one-site gaps after
routing.

The floorplan check (``checks/check_floorplan.py``) reads the list from
``flow/config.mk`` and fails on any placed cell that matches it, other than
those two. ``make pnr-check`` runs it on the placed DEF, and ``make checks``
runs it again on the final DEF. The case ``tests/cases/check_floorplan/
barred_cell.def`` holds one INVxp33 beside an inverter, a hold cell and a fill
cell, and ``make pnr-check`` requires that the check fails on it with that one
miss::

    MISS  barred cells placed: 1, such as 1 INVxp33_ASAP7_75t_R
    1 misses

The same case without the INVxp33 passes.

Results
=======

The table below counts the barred cells in each saved stage, before the fix on
``b86095e`` and after it, with the frozen outline and the tag and routing
changes of run record "Global Routing Overflow".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Before
     - After
   * - Synthesized netlist
     - 0
     - 0
   * - Floorplan (``2_1_floorplan``)
     - 6,802
     - 0
   * - Placed (``3_5_place_dp``)
     - 3,897
     - 0
   * - Clock tree (``4_1_cts``)
     - 3,347
     - 0
   * - Final (``6_final``)
     - 3,341
     - 0
   * - Hold cells kept on purpose, final
     - 3,479
     - 3,632
   * - FILLERxp5 kept on purpose, final
     - 19,710
     - 20,015

The 3,341 cells of the final layout before the fix were 1,815 INVxp33, 1,187
INVxp67, 189 NAND2xp67 and 150 NOR2xp67. The barred sizes were replaced by
the x1 sizes, so standard-cell area rose from 9,636 to 9,699 um2 at the final
stage (0.7%, part of it from the other changes of that run).

Not Checked
===========

The check reads cell names only. It does not tell a barred cell that a script
places by name from one that a repair picks, so a hook that inserts a barred
master on purpose needs its own entry in the check.
