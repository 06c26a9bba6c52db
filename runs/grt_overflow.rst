.. ------------------------------------------------------------------------------
.. grt_overflow.rst        tag band congestion and layer shares
.. ------------------------------------------------------------------------------

=========================
Global Routing Overflow
=========================

.. sectnum::
   :suffix: .

Global routing of ``b86095e`` ended with 27 gcell edges over their derated
capacity (150 on ``2c3e8ab``), each one track over, and the flow went on to
detailed routing. The detailed router found room for them, but the overflow
was not understood and nothing stopped a worse one. This record gives where it
was, its cause, the floorplan and layer changes that removed it, and the stop
that the flow now makes on any overflow.

.. image:: grt_overflow_before.png
   :width: 600
   :alt: Tag band of b86095e with the 27 overflowing gcells marked

The picture shows the tag band of ``b86095e`` at the clock tree stage, with
each overflowing gcell of the congestion report drawn 0.4 um larger in red. It
was made by ``make pnr-congestion-picture`` with that layout's DEF and report.

Where
=====

Twenty-six of the 27 edges lie in the tag band and one at the foot of the
high channel. The final congestion report of the stage gave the counts by
layer in the table of section 5, and the report file listed edges such as
these::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (62.7000, 108.8700) - (63.2700, 109.4400) on Layer -
    violation type: Horizontal congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (64.9800, 116.8500) - (65.5500, 117.4200) on Layer -

Fourteen lie in the strip between the tags and the data row, below the
back-to-back tags of ways 1 and 2 (x 53.8 to 66.0 um), most of them in the
gcell columns at x = 57.0 and 62.7 um. Twelve lie over tags 2 and 3, where
only M6 runs east to west.

Cause
=====

The tags block M1 to M4, so over them only M6 runs east to west. They stood
centred in the north band (y 112.32 to 129.12 um), and the tag logic was
placed level with them: the line state registers (four arrays of 128) lay at
x 41 to 72 um and y 97 to 132 um, from the tenth to the ninetieth percentile,
around the tag pair, while the compare logic sat in the two tag channels. Its
routes therefore crossed the tag row. In the routed block, 1,026 wires
crossed x = 60 um between the data row and the top of the core: 584 in the
15.8 um strip below the tags (M4 at 262 of about 264 tracks after derating),
184 on M6 over the tags (7 tracks a gcell), and 258 in the strip above, which
was less than half full. Of the nets crossing there, 893 span less than
60 um.

The two columns at x = 57.0 and 62.7 um hold core M5 straps. Their vias down
to the M2 rails take M4 tracks in every row, so the router counts 15 to 18
horizontal tracks there against 23 to 28 beside them. Over the tags, the M6
share of 20% left 7 of the 9 tracks of a gcell, while the detailed router
filled 183 of the 230 free M6 tracks over the tag pair (80%) with no
violation.

The 512-bit buses, the pin spread and the strap share were checked as well.
Two vertical edges overflowed, one at the high channel and one below the tag
pair, and M5 and M7 were under 30% used, so the buses past the data row were
not the cause.

Fix
===

The tags now sit at the top of the core, under the ``dmd_`` pins, on the
highest eighth row that holds them (y = 125.28 um). The line state then lies
at y 100 to 124 um, below them, and the east-west routes of the tag logic have
one strip of 28.8 um with every layer. With the layer shares of ``b86095e``,
a global route alone, without timing, left 5 edges on this placement, where
the centred tags left 18.

The layer shares now follow what each layer loses to pin access and via
landings, since the router already takes the straps, rails and macro
obstructions off its count. The via landings per mm of track were counted in
the routed block of ``b86095e``. The reasons stand in ``flow/pre_grt.tcl``
and in the specification (Floorplan, Routing layers).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Layer
     - Before
     - After
     - Landings per mm
     - Tracks kept a gcell, after
   * - M2
     - 25%
     - 25%
     - 496
     - 10 to 11 of 14 to 15
   * - M3
     - 25%
     - 25%
     - 415
     - 11 of 15 to 16
   * - M4
     - 20%
     - 15%
     - 235
     - 10 of 12
   * - M5
     - 25%
     - 15%
     - 109
     - 10 of 12
   * - M6
     - 20%
     - 10%
     - 78
     - 8 of 9
   * - M7
     - 25%
     - 10%
     - 28
     - 8 of 9

The flow now stops when global routing overflows. ``flow/post_grt.tcl`` runs
at the end of the global routing stage and after the incremental route of the
ECO round, and fails if the router left a congestion marker. The markers and
congestion reports of an earlier route are cleared first, because a route
without overflow writes no report and leaves the old markers in place. The
stop was seen to fail the stage on each of the overflowing runs below.

The move of the tags also exposed a weak point in ``flow/post_cts.tcl``. The
macro clock buffers copy the nearest leaf buffer of the tree, which was now a
BUFx2, and these drove each tag's two clock pins at 383 ps of slew, over the
limit of 320 ps, with the tags clocked 60 ps late. The buffers are now at
least BUFx4f, and the tags are clocked 15 to 22 ps ahead of the registers'
mean, except way 0, which is 14 ps behind it.

Trials
======

Each trial below was judged at global routing, on the RTL and netlist of
``b86095e``. Overflow is given for the first route of the stage and for its
end, after repair.

.. list-table::
   :header-rows: 1
   :widths: 44 22 17 17

   * - Floorplan
     - Shares M2 to M7 (%)
     - First route
     - End
   * - ``b86095e``, tags centred
     - 25 25 20 25 20 25
     - 27
     - 27
   * - Pairs 16 um apart, centred
     - 25 25 20 25 20 25
     - 27
     - 24
   * - Tags two thirds up the band
     - 25 25 20 25 20 25
     - 10
     - 9
   * - Same
     - 25 25 20 20 15 15
     - 21
     - 19
   * - Same
     - 25 25 20 20 10 10
     - 2
     - 5
   * - Same, tag channels 20 um
     - 25 25 20 20 10 10
     - 1
     - 2
   * - Same, tag channels 16 um
     - 25 25 15 15 10 10
     - 0
     - 0
   * - Same, larger macro clock buffers
     - 25 25 15 15 10 10
     - 1
     - 1
   * - Same, half-density strip under the tags
     - 25 25 15 15 10 10
     - 1
     - 5
   * - Tags at the top
     - 25 25 15 15 10 10
     - 0
     - 0

Spacing the pairs apart gave the tag logic a middle gap, from which it crossed
tag 1 on M6 instead. A share of 15% on M6 left it at 7 tracks a gcell, as 20%
did, and the overflow moved. With the tags two thirds up, the last one to five
edges came and went with the 600 to 900 hold cells that repair adds after the
first route, at the south corners of the tag channels and in the M5 strap
columns.

Results
=======

The table below compares the two layouts. Timing is the flow's final report,
at the slow corner for setup and the fast one for hold, and sign-off's slack
and electrical checks (``--only slack,electrical``) on the final DEF. The line
invalidation run, whose layout gave the same overflow, is the sign-off figure
before. A second build from the committed scripts gave the same final DEF.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``b86095e``
     - After
   * - Overflowing gcell edges, end of global routing
     - 27 (M2 2, M3 2, M4 8, M6 15)
     - 0
   * - Overflowing gcell edges, ECO round
     - not checked
     - 0
   * - Global routing wire length
     - 742,597 um
     - 734,519 um
   * - Detailed router violations, time
     - 0, 22 s
     - 0, 16 s
   * - Setup WNS, flow's final report
     - +32.6 ps
     - +35.8 ps
   * - Hold, flow's final report
     - +4.1 ps
     - +4.2 ps
   * - Setup and hold, sign-off
     - +41.1 ps, +1.9 ps
     - +64.4 ps, +5.3 ps
   * - Sign-off's electrical check
     - passed
     - passed, 13 of 13 items
   * - Standard-cell area
     - 9,636 um2
     - 9,699 um2
   * - M6 strap share read by the floorplan check
     - 15.4%
     - 15.9%

The M6 share that the check reads rose because the grid now keeps one short
M6 strap over the tag pair at y = 142.67 um, which joins the tags' own grid.
The check counts straps, not their length, and allows one point.

Not Checked
===========

Only sign-off's slack and electrical checks were run on the new layout. Its
lines were these::

    PASS  electrical   13 of 13 items passed, 675 s
    PASS  slack        36 of 36 items passed, 677 s
    figures: period_ns=1.1765 setup_slack_ns=0.064411 hold_slack_ns=0.005306

The static IR drop of the grid with the tags moved, the clock checks and the
rest of sign-off were not run. The ``dmd_`` and ``prom_`` port paths now pass
over the tags on M5 and M7, and sign-off's slack check covers their budgets.

At the clock tree step the macro clocks landed from 44.5 ps ahead of the
registers' mean (P0hi) to 47.2 ps behind it (tag of way 2), on placement
estimates, against an aim of 20 ps ahead. The passes of ``flow/post_cts.tcl``
found no feed within 60 um nearer the aim. P0hi is beyond the 40 ps that the
specification (Clock Structure) allows. Timing was met, and this was left as
it is.

The trials were single runs, so a share or placement that came within one
edge of zero may not hold for another netlist. The trial with the pairs apart
ran on a floorplan database from before the cell-list fix.
