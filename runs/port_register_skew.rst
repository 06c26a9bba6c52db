.. ------------------------------------------------------------------------------
.. port_register_skew.rst  clk_l2 port registers against their mean arrival
.. ------------------------------------------------------------------------------

==================
Port Register Skew
==================

.. sectnum::
   :suffix: .

The specification's clock structure balances the free and gated branches of
clk_l2 to within 30 ps at the port registers, measured from the mean clock
arrival of all registers. On the layout of release 1.0 (``0c8dca2``), sign-off's
clocks check read the port registers within 33.5 ps of that mean at SS, 20.1 ps
at TT and 17.6 ps at FF. Sign-off's own limit of 58.8 ps was met, so the miss
was one of the specification only. This record gives the cause, the change to
``flow/post_cts.tcl`` and the figures before and after.

Outliers
========

The arrivals were read in an OpenSTA session on sign-off's database of the
release layout, with its parasitics of each corner and the functional
constraints. The arrival of a register is the mean of its early and late
arrival of the rising edge. Port registers are those that end a path from an
input or start a path to an output, with ``scan_en`` held low as in sign-off's
functional mode. That reading gives 2,605 port registers on clk_l2, where
sign-off counts 2,604. The one more is ``u_l2_reset_sync.stage1``, which only
the reset pin reaches, and which sign-off leaves out.

The table below lists every group of port registers, by clock leaf, that lies
more than 15 ps from the mean at some corner. The root gate's branch is
``_014903_``, and the other gated branches start at unit clock gates.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 13 13 14

   * - Leaf net
     - Port registers
     - Leaf buffer, fanout
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clknet_leaf_113__014903_``
     - 1
     - BUFx5, 5
     - +33.5
     - +20.1
     - +12.2
   * - ``clknet_leaf_141..150__014903_``
     - 30
     - BUFx3 to BUFx6f, 7 to 12
     - +16.3 to +19.7
     - +8.7 to +10.9
     - +4.8 to +6.3
   * - ``clknet_leaf_12_clk_l2``
     - 1
     - BUFx12f, 2
     - -16.6
     - -15.1
     - -14.9
   * - ``clknet_leaf_11_clk_l2``
     - 1
     - BUFx6f, 1
     - -15.4
     - -14.3
     - -14.5
   * - ``clknet_leaf_8__014974_``
     - 4
     - BUFx8, 4
     - -15.3 to -15.1
     - -15.6 to -15.4
     - -16.3 to -16.1
   * - ``clknet_leaf_7__014973_``
     - 16
     - BUFx12f, 32
     - -15.1 to -14.5
     - -15.3 to -14.7
     - -15.7 to -15.1
   * - ``clknet_leaf_8_clk_l2``, ``clknet_leaf_9_clk_l2``
     - 2
     - BUFx5, 8 and 13
     - -14.8, -13.1
     - -16.4, -15.2
     - -18.4, -17.6

The cause of each group is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers
     - Cause
   * - ``u_core.u_demand.queue_hit[2]``
     - It lies below ``clkbuf_3_4__f__014903_``, a BUFx4f that also fed the
       clock buffer of tag way 1 through 60 um of wire. That load delayed
       every register below the BUFx4f by about 25 ps, and 133 of them lay
       over 25 ps after the mean at SS. Taking the tag buffer's input off the
       net in a session of the clock tree step's database moved the register
       from 300.6 to 275.6 ps, against a mean of 264.4 ps. The register is
       placed 18 um from its leaf buffer, among tag array registers.
   * - ``u_core.u_opt.sent``, ``order_count``, ``order_id[22]``,
       ``preq_valid``
     - They lie below ``clkbuf_leaf_22__014903_``, a BUFx10 whose net fed the
       clock buffer of data pair 1, half 1, through 30 um of wire, which
       added 6.4 ps below it. Leaf 142 is a BUFx3 with ten loads.
   * - ``u_core.credit_q``, ``u_core.cand_ready_q``,
       ``u_l2_reset_sync.stage1`` and ``stage2``
     - Free branch. It has no root gate and one buffer fewer, and the tree
       builder balances it against the gated branch only coarsely.
       ``cand_ready_q`` is alone on its leaf, 40 um from the leaf buffer.
   * - ``u_core.u_fill.g_entry[0..1].data_q``
     - Behind the fill entries' own clock gates, which hang on the free
       branch, with two buffers after the gate.

No late register was moved away from its cluster by placement or the ECO
round. ``queue_hit[2]`` stayed within 0.2 um of its detailed placement up to
the final layout. The early groups lie within 19 ps of the mean at every
corner and were left as they are.

Fix
===

Each macro clock pin is driven by a buffer of its own beside the pins, fed
from a net of the tree within 60 um, and the feed was chosen by its arrival
alone. The buffer's input and its wire load the feed, and that delay reaches
every register below it. The feed is now chosen among the eight that fit the
aim best. For each, the delay that the buffer adds at a register below the
feed is measured on the placement's wires, with and without the buffer's
input on the net. A feed that adds more than 8 ps is passed over, and among
the others the feed with the least sum of that delay and its miss of the aim
is taken. After the macro clocks, the step now reports the port registers
against the mean at both corners, found as above.

Three variants were run to the clock tree step on the same placement. The
table below gives the port registers' spread with the flow's estimate, the
arrival of the tag macros against the mean at the slow corner, and the hold
cells that the step inserted.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Clock tree step
     - Slow (ps)
     - Fast (ps)
     - Tag macros (ps)
     - Hold cells
   * - Release 1.0, feed by arrival alone
     - -14.0 to +36.2
     - -16.8 to +13.4
     - -0.1 to +57.2
     - 3,757
   * - Feed within 4 ps of added delay, else the lightest
     - -12.6 to +11.9
     - -16.2 to +8.3
     - +51.2 to +52.7
     - 3,685
   * - Buffer beside the feed's driver, wire behind the buffer
     - -12.5 to +17.1
     - -16.1 to +8.9
     - +27.9 to +71.9
     - 4,146
   * - Feed by the sum of miss and added delay, at most 8 ps (kept)
     - -13.8 to +12.9
     - -16.7 to +10.4
     - +0.6 to +51.9
     - 3,678

The first variant passed over the feed of tag way 3, which added 4.1 ps, and
put that macro 52 ps late. The second left the tag macros up to 72 ps late and
added 389 hold cells. The third was kept. Its log at the clock tree step gave::

    Macro clock: u_core.u_tag.g_way\[1\].u_ram.u_regfile at 310.0 ps, +47.6 ps from the registers' mean, 6.5 ps added below its feed
    Port registers: 2605 at the slow corner, -13.8 to +12.9 ps from the mean of 14721 registers (u_core.u_prom.port_data_n[345]$_DFF_P_/CLK, u_core.u_opt.preq_paddr_n[27]$_DFF_P_/CLK)
    Port registers: 2605 at the fast corner, -16.7 to +10.4 ps from the mean of 14721 registers (u_l2_reset_sync.stage1$_DFF_P_/CLK, u_core.u_opt.preq_paddr_n[27]$_DFF_P_/CLK)

At global routing, read with the router's estimate in a session of the saved
stage, the port registers lay within -16.3 to +19.4 ps at the slow corner and
-13.5 to +15.1 ps at the fast one. The release tree, routed again in the same
way, gave -16.2 to +38.9 and -15.4 to +15.3. Global routing had no overflow.

Results
=======

The layout was rebuilt from the clock tree step on the placement of the
release (``make pnr-cts``, ``pnr-grt`` and ``pnr-final`` with
``NUM_CORES=8``), with the flow's ECO round on its own extraction, and timed
by ``signoff run signoff/tours_ipb.toml --only slack,electrical,clocks -j 8``.
A second build from the clock tree step at ``f0b2ab5`` gave the same routed
DEF byte for byte (MD5 ``b95361abd8f5b0ff10d127ae25215976``). The table below
compares the two sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sign-off figure
     - Release 1.0 (``0c8dca2``)
     - Flow of ``f0b2ab5``
   * - clk_l2 port registers from their mean, SS
     - 33.5 ps
     - 16.6 ps
   * - clk_l2 port registers from their mean, TT
     - 20.1 ps
     - 14.9 ps
   * - clk_l2 port registers from their mean, FF
     - 17.6 ps
     - 17.0 ps
   * - Mean clk_l2 arrival, SS
     - 251.9 ps
     - 251.7 ps
   * - Clock skew over all registers (sign-off's figure)
     - 50.1 ps
     - 34.1 ps
   * - Setup slack, SS
     - +38.2 ps
     - +64.9 ps
   * - Hold slack, FF
     - +3.1 ps
     - +2.1 ps
   * - Placed cells and their area
     - 56,326, 9,738.5 um2
     - 55,995, 9,710.0 um2
   * - Router DRC count, global routing overflow
     - 0, 0
     - 0, 0

Sign-off ended in SIGNOFF PARTIAL with the three checks passed. Its clocks
check gave the items below for clk_l2 in the functional mode.

.. code-block:: text

   pass port_skew/func/SS/clk_l2: 0.016595 ns (at most 0.058824), u_core.credit_q$_DFF_P_/CLK at 0.2351, mean 0.2517; 0 of 2604 port registers over
   pass port_skew/func/TT/clk_l2: 0.014858 ns (at most 0.058824), u_core.credit_q$_DFF_P_/CLK at 0.1656, mean 0.1805; 0 of 2604 port registers over
   pass port_skew/func/FF/clk_l2: 0.017042 ns (at most 0.058824), u_l2_reset_sync.stage2$_DFF_P_/CLK at 0.1238, mean 0.1408; 0 of 2604 port registers over

The release run had given the item below at SS.

.. code-block:: text

   pass port_skew/func/SS/clk_l2: 0.033537 ns (at most 0.058824), u_core.u_demand.queue_hit[2]$_DFFE_PP_/CLK at 0.2854, mean 0.2519; 0 of 2604 port registers over

The port registers now lie within 30 ps of the mean at every corner, and the
farthest are the early registers of the free branch. ``queue_hit[2]`` is
clocked 11.9 ps after the mean at SS, against 33.5 ps before.

Read as the outliers were, with sign-off's parasitics, the macros are clocked
as the table below gives against the registers' mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro clock pins
     - Release 1.0 (ps)
     - Flow of ``f0b2ab5`` (ps)
   * - Data macros
     - -30.2 to +4.4
     - -39.6 to -9.0
   * - Filter macro
     - -16.2
     - -15.9
   * - Tag macros
     - +3.4 to +59.7
     - +4.1 to +52.5

Not Checked
===========

Only the slack, electrical and clocks checks of sign-off were run on this
layout. The other checks, among them equivalence, the hand-off views and the
project's own checks were not run again. The figures that the release run
recorded for sign-off's record check (setup slack, clock and port skew, placed
cells) differ from this layout by more than the 2% that it allows, so that
check will fail on a full run until they are recorded again. The figures through the macros rest on their typical-only
views. Three tag macros are clocked 44 to 60 ps after the registers' mean in
both layouts, which the specification's clock structure does not address, and
data pair 1, half 0 is now clocked 39.6 ps early, just inside the 40 ps that it
allows.
