======================================
Hold Repair After the Clock Tree Step
======================================

.. sectnum::
   :suffix: .

A first clock tree run on the placed block, with timing repaired in
``POST_CTS_TCL`` to a hold margin of 20 ps at the fast corner, inserted 8,994
hold buffers. The plan budgets about 5,000 cells for hold buffers and port
buffers together. This record gives the cause and the changes to
``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/pre_grt.tcl`` and
``flow/eco.tcl`` that took the count to 2,222 with hold met at sign-off.

Cause
=====

Most of the repaired ends did not miss hold at all. Before repair, the scan
links and the fill inputs made up most of the ends under 20 ps at the fast
corner, as the table below shows for the tree of the current placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Below 0 ps
     - 0 to 10 ps
     - 10 to 20 ps
   * - Scan inputs (SI)
     - 346
     - 2,284
     - 4,325
   * - Fill port registers (D)
     - 996
     - 24
     - 14
   * - Macro inputs
     - 236
     - 407
     - 231
   * - Other data inputs (D)
     - 35
     - 73
     - 262

Four effects add up in this table and after it.

1. A scan link joins a flop's QN to the next flop's SI with almost no wire.
   The chains were stitched by place alone, so 10,288 of the 12,853 links
   joined flops on different leaves of the tree, most of them behind different
   clock gates. On the unshared part of the two clock paths the 5% derates of
   the constraints take about 15 ps at the fast corner, which leaves such a
   link 0 to 20 ps of slack. The 20 ps margin then padded almost every one.
2. The fill data inputs have a minimum input delay of 0 from the mean clock
   arrival and reach their registers through the port buffer alone. Each needs
   one hold cell. The HB hold cells fall under the platform's bar on small
   cells, so buffers were chained instead.
3. The macros had their own tree. Hung on the register tree through a copy of
   the nearest leaf buffer, fed from that leaf's own input, they were clocked
   35 to 109 ps after the registers' mean at the slow corner with sign-off's
   parasitics, since a feed chosen by place alone says nothing of its wire.
   Each macro input needs about 50 ps of hold, so a late macro clock costs hold
   cells at every input.
4. The repair pads ends that meet the margin narrowly as well as those that
   miss it. After global routing it added 1,222 to 1,484 more buffers at
   margins of 5 and 10 ps, where only 2 to 31 ends missed.

Changes
=======

The macro clock pins are taken off the clock net before the tree is built. Each
macro then gets a buffer beside its pins, fed from the net of the tree within
60 um whose arrival puts the macro 20 ps ahead of the registers' mean, found in
up to three passes on the placement's wires. The macros' read paths gain the
same time, and setup into them has about 900 ps to spare.

After the tree, each scan chain is walked again with a preference for staying
on one clock leaf. Each link goes to one of the next 30 flops of the placed
order, the nearest once a change of leaf is priced at 10 um. The first and last
flop of each chain keep their places. The HB cells are freed for hold repair
alone. The margin is 10 ps at the clock tree step, and just under zero on
global routes and in the ECO round, so that only real misses get cells there.

Results
=======

The table below gives the hold cells of the clock tree step for each change.
The first run was made on the netlist before the last synthesis, and the
others on the current placement and tree.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Clock tree step
     - Margin (ps)
     - Links between leaves
     - Hold cells
   * - First run, chains by place
     - 20
     - 10,288
     - 8,994
   * - HB cells freed, macros on the register tree
     - 20
     - 10,288
     - 8,355
   * - Chains walked again by leaf
     - 20
     - 5,577
     - 4,890
   * - Margin of 10 ps
     - 10
     - 5,577
     - 2,865
   * - Macros clocked 20 ps ahead of the mean
     - 10
     - 5,577
     - 2,214

Global routing then added no cell, and the ECO round on sign-off's parasitics
added 8, for 2,222 in the routed block. The chains grew from 42.0 mm to
50.2 mm. With sign-off's parasitics the macros are clocked 13 to 33 ps ahead of
the mean at the slow corner and 18 to 27 ps ahead at the fast one. Sign-off's
slack check before the ECO round reported one port input missing hold::

    fail hold/func/FF: -0.00017 ns (at least 0), fill_data[235] to
         u_core.u_fill.g_entry[1].data_q[235]$_DFF_P_/D; 1 of 27385 endpoints miss

After the round it passed, with the figures in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sign-off figure
     - First routed run
     - Current run
   * - Setup slack, func, SS
     - 36.0 ps
     - 43.2 ps
   * - Hold slack, FF, before the ECO round
     - -2.0 ps
     - -0.2 ps
   * - Hold slack, FF, after the ECO round
     - not run
     - 3.7 ps
   * - Hold cells in the block
     - 3,391
     - 2,222

The flow's own extraction gave hold about 4 ps better than sign-off on the same
layout, so the ECO round is run on sign-off's parasitics. Sign-off's clock
check also passed on the current run. Its port registers lie at most 25.6 ps
from the mean arrival at the slow corner, against its limit of 58.8 ps and the
plan's 30 ps for the free and gated branches.

Open Points
===========

A walk that kept every leaf together gave 1,482 hold cells but made the chains
2.6 times as long, which cost 188 ps of setup on the flops whose QN feeds a
long link. That walk was not kept. A tree of LVT buffers cut the insertion
delay from 304 to 323 ps down to 227 to 246 ps, but needed 2,355 hold cells
against 2,214 and leaks more, so the tree keeps the cells that the tree
builder picks. A clock tree step with a margin just under zero, which would
leave the remaining misses to the ECO round, was not tried.
