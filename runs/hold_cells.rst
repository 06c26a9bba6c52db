.. ------------------------------------------------------------------------------
.. hold_cells.rst          cells added by the tree, hold and routing repair
.. ------------------------------------------------------------------------------

=====================================
Cells Added After Placement
=====================================

.. sectnum::
   :suffix: .

The block places at 51,374 cells on the RTL of ``3af7372``, counted without
taps, fill and decap and with the nine macros. The layout steps after placement
added 5,072 cells more on that commit's scripts by global routing, nearly all of
them clock tree buffers and hold buffers. This record gives the cause of each
class, the changes to the flow scripts, and the counts before and after.

The counts come from ``checks/cell_classes.py`` on a netlist written from each
saved database (``flow/write_netlist.tcl``). Each hold buffer was followed
forward, through other hold cells, buffers and inverters, to the pins that it
finally drives, which sorts it by the kind of end that it mends. That sort was
made in a session of its own on the saved databases and is not part of the
flow. Both layouts share the same synthesis and placement (``make pnr-place
NUM_CORES=6``), so every difference below comes from the clock tree step on.

Causes
======

Hold repair after global routing
--------------------------------

The global routing stage found 6 ends that missed hold and inserted 705
buffers. Nearly all of them went to ends that had met hold, mostly scan links
(337), write data pins of the data macros (152) and fill data inputs (148).
The router's hold repair keeps slack in hand at ends that already meet its
margin, and the margin of -1 ps did not stop it. Run with the option that
limits it to ends that miss, on the same clock tree database, it logged::

    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.

The option is set by a hook that the clock tree step, the global routing stage
and the ECO round source ahead of their repair (tools/README.rst, section 7).

Hold margin after the clock tree
--------------------------------

The clock tree step repaired hold to 10 ps on placement estimates. It found
4,093 ends under that margin and inserted 4,097 cells, with those of the setup
pass before it. The hold uncertainty of 8 ps is already in
the constraints, so the margin only has to cover the change from placement
estimates to extracted wires. Global routing and the ECO round now mend the ends
that miss after that change, each on its own wires and without padding, so the
margin was cut to 4 ps. The step then found 2,424 ends under the margin and
inserted 2,119 cells. Global routing found 26 misses (worst -10.1 ps, a fill
data input) and added 45 cells. The ECO round on the flow's own extraction
found 221 ends under its aim of 5 ps (worst -12.8 ps before the round) and added
204, and left the worst hold at +5.1 ps.

Scan links
----------

Scan links took 3,088 of the 4,097 cells after the clock tree. A link joins a
flop's QN to the next flop's SI with little wire, so hold depends on the skew
between the two clock leaves and on the derates of their unshared branches.
The largest groups were links between promotion buffer entries (1,100),
between cascade slots (468) and between the two (492). The bits of the entries
lie side by side, and each entry has its own clock gate, so a short walk
alternates between gates.

The walk after the tree already preferred to stay on one leaf. It now also
takes a change to a leaf that arrives at least 10 ps earlier at the fast corner
at no cost, since the capture clock then leads the launch by more than the
derates take. The log of the clock tree step gave::

    Scan order: 12482 links between leaves before, 7447 after
    Scan order: 12179 links into a leaf that does not lead by 10.0 ps before, 6989 after
    Scan order: 56266 um of chain before, 63789 um after

The older walk left 7,410 links between leaves, all of them counted as late, so
the arrival order turned about 450 late links into leading ones. Most of the
drop in scan link cells comes from the margin, and 1,389 remain after the
clock tree.

Fill data inputs
----------------

The fill data inputs took 595 cells for 512 bits after the tree. Their minimum
input delay is 0 from the register nearest the mean arrival, and that register
is timed with the early derate while the fill register is captured with the
late one, with no shared clock path between them to give back. For
``fill_data[106]`` at the fast corner the report read::

    155.6   u_core.u_opt.g_entry[15].line_q[14]$_DFF_P_/CLK (reference, early)
    182.6   u_core.u_fill.g_entry[1].data_q[106]$_DFF_P_/CLK (capture, late)
      8.0   clock uncertainty
      7.7   library hold time

The port buffer gives about 14 ps of the 42.7 ps that the path needs, so each
bit needs one hold cell of about 28 ps. These cells serve the function. The
fill registers arrive within 5 ps of the mean at the fast corner, so the cause
is the derate over about 170 ps of tree and not a late branch. Clocking the
fill entries early enough to save the cell would move them about 30 ps ahead
of the mean, against the 30 ps that the specification (Clock Structure) allows
at the port registers, and would take the same time from the fill writes into
the data macros. That was not tried. With the lower margin, a single HB cell
now serves most bits, and the count fell to 576 after the tree and 599 in the
final layout.

Macro inputs and clock arrivals
-------------------------------

The macro inputs took 246 cells after the tree at 10 ps and 17 at 4 ps, because
most of their ends lay between the two margins. The macros are clocked through
the buffers of ``flow/post_cts.tcl``, which the flow placed at these arrivals
from the registers' mean at the slow corner, on placement estimates::

    data macros and filter   -27.5 to -4.1 ps
    tags, ways 0 to 3        +23.2, +52.7, +27.3, -21.0 ps

No macro is more than 40 ps early, as the specification (Clock Structure)
requires. The ways 0 to 2 of the tags are late, because within 60 um of the
top edge only late leaves of the tree can feed their buffers. A trial that
widened the search to 120 and 180 um placed three tags 43.1 to 46.4 ps early,
beyond the limit, in both versions tried, so it was not kept. A late tag costs
hold cells at its own inputs only (at most 31 on every macro together in the
final layout), and setup into the tags gains the same time.

Clock tree buffers
------------------

The clock tree has 840 buffers on ``clk_l2`` and 3 on ``pclk``, for 14,733 and
84 sinks. Of the 737 leaf buffers of ``clk_l2``, about 220 drive fewer than 12
sinks, because each of the 219 clock gates starts a branch of its own. These
buffers serve the function, and the tree was not changed.

Results
=======

The table below gives the cells by class at each saved stage, before the
changes (scripts of ``3af7372``) and after them (``ca72a11``). Final is the
layout after the ECO round, without fill cells. The nine macro clock buffers
are counted under other cells. The layout before the changes was not taken
past global routing.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10

   * - Class
     - Placed
     - Tree, before
     - Tree, after
     - Global route, before
     - Global route, after
     - Final, before
     - Final, after
   * - Clock tree buffers
     - 0
     - 843
     - 843
     - 843
     - 843
     - not run
     - 843
   * - Hold cells
     - 0
     - 4,097
     - 2,119
     - 4,802
     - 2,164
     - not run
     - 2,368
   * - Repair buffers and inverters
     - 4,595
     - 4,328
     - 4,327
     - 4,246
     - 4,330
     - not run
     - 4,330
   * - Scan enable tree
     - 784
     - 682
     - 784
     - 682
     - 784
     - not run
     - 784
   * - Other cells
     - 45,995
     - 45,911
     - 46,066
     - 45,873
     - 46,066
     - not run
     - 46,066
   * - Cells
     - 51,374
     - 55,861
     - 54,139
     - 56,446
     - 54,187
     - not run
     - 54,391

The table below sorts the hold cells by the ends that they mend.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Ends
     - Tree, before
     - Tree, after
     - Global route, before
     - Global route, after
     - Final, after
   * - Scan links (SI)
     - 3,088
     - 1,390
     - 3,429
     - 1,415
     - 1,598
   * - Fill data inputs
     - 595
     - 576
     - 743
     - 586
     - 599
   * - Macro inputs
     - 246
     - 17
     - 403
     - 27
     - 31
   * - Other flop D inputs
     - 167
     - 136
     - 221
     - 136
     - 140
   * - Other
     - 1
     - 0
     - 6
     - 0
     - 0

Sign-off
========

The final layout was checked with ``signoff run signoff/tours_ipb.toml --only
slack,electrical,clocks -j 4`` on its DEF. The lines below are from its
output::

    PASS  electrical   13 of 13 items passed, 585 s
    PASS  slack        36 of 36 items passed, 588 s

The clocks check had not reported after 30 minutes, its audit step still
running, when this record was written. Setup slack at SS was +63.0 ps and hold
at FF +0.9 ps in the ``func`` mode reports.

The worst hold path at FF is a scan link from ``u_core.u_data.line_data[231]``
to ``u_core.u_fill.g_entry[1].data_q[225]`` (SI), whose capture arrives 33 ps
after its launch, at +0.9 ps. Global routing ended without overflow, and the
router reported no violation after detailed routing or after the ECO round.
The floorplan check passed on the placed and on the final DEF (0 misses).

The table below compares the figures with the last recorded run ("tags at the
top", on older RTL).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before (``d810499``)
     - After (``ca72a11``)
   * - Setup slack, sign-off, SS
     - +64.4 ps
     - +63.0 ps
   * - Hold slack, sign-off, FF
     - +5.3 ps
     - +0.9 ps
   * - Setup slack, flow's final report
     - +35.8 ps
     - +45.8 ps
   * - Hold cells, final
     - 3,632
     - 2,368
   * - Cells, final
     - 57,699
     - 54,391

Not Checked
===========

The following was not run or is open:

- The layout before the changes was taken to global routing only, so its final
  counts are not given. The last recorded final layout (57,699 cells) was built
  on older RTL with 574 fewer flops and is not comparable by class.
- Sign-off's hold margin fell from +5.3 ps to +0.9 ps. The ECO round ran on the
  flow's own extraction with an aim of 5 ps. A round on sign-off's parasitics
  (``PNR_ECO_SPEF``) was not run and would restore a margin at a few more
  cells.
- The final layout was built from scripts that equal ``ca72a11`` apart from
  comments and make dependencies. ``make pnr-check`` therefore placed the block
  again from the same netlist before its check, which passed with 0 misses and
  failed on both bad cases as required. That new placement was not taken
  through the later stages.
- Sign-off's clocks check did not finish in the time of this run, so the clock
  slew and port register skew of the new layout are unchecked.
- Equivalence of the routed netlist, the rest of sign-off and the project's
  other checks (``make checks``) were not run on the new layout.
- The arrival order of the scan walk was judged on one layout only. It removed
  about 450 late links, and its share of the drop in hold cells was not
  separated from that of the margin.
- Each fill data bit still needs one hold cell, and the tags are clocked up to
  52.7 ps after the registers' mean on placement estimates. Both are explained
  above and left as they are.

Margin Restored
===============

The 4 ps margin did not hold once the filter word cache and the fourth
cascade slot were laid out. On the layouts of ``98487ac`` and ``3af7372`` the
ECO round met 328 to 1,837 hold misses on the flow's extraction, and sign-off
still found misses of 1.2 to 7.9 ps at the fast corner, every one from a fill
entry register into the write data of a data macro, which asks 50 ps of hold.
The lines below are from the layout of ``dc1b522``.

.. code-block:: text

   fail hold/func/FF: -0.003987 ns (at least 0), u_core.u_fill.g_entry[0].data_q[313]$_DFF_P_/QN to u_core.u_data.g_pair[0].g_half[1].u_ram.u_ram/wd_in[57]; 3 of 31282 endpoints miss
   0.0500    0.2309   library hold time

Three changes followed, each from those reports. The margin after the clock
tree is 10 ps again. The ECO round keeps 10 ps more hold at the 13 macro
clock pins, because sign-off read those paths up to 10 ps worse than the
flow's single-corner extraction. It also repairs slew after its hold cells,
since three hold cells were just over the 320 ps limit, and then repairs hold
once more, because that slew repair resized 64 cells on hold paths. On the
layout of ``0c8dca2`` the round met 410 misses, inserted 310 hold cells, found
9 misses again after the slew repair, and ended at +3.8 ps on its own
extraction with the macro margin included. The table below gives the routed
count by class (``checks/cell_classes.py``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - ``ca72a11`` (4 ps)
     - ``0c8dca2`` (10 ps)
   * - Hold cells
     - 2,368
     - 4,177
   * - Clock tree buffers
     - 843
     - 927
   * - Routed cells
     - 54,391
     - 56,335

The two layouts differ in RTL as well (filter word cache, fourth cascade
slot), so only the hold cells compare directly. Sign-off's result on the
layout of ``0c8dca2`` is in run record "Release 1.0".
