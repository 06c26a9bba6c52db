===================================
Edge-Fed Grid Analysis at Floorplan
===================================

.. sectnum::
   :suffix: .

The top feeds Tours-IPB on M7 only, at the north and south ends of the M7
straps. This run judged the grid of the floorplan script with that feed alone,
against the specification's static IR limit of 2.5% on each rail (15.75 mV at
0.63 V), and set the M6 and M7 strap share and the M5 strap widths from the
result.

Set-up
======

``make grid-ir`` copies the placed database of the floorplan run, replaces its
grid with the one that ``flow/pdn.tcl`` builds, and runs analyze_power_grid on
each rail at the slow corner. Each M7 strap gets one source square, as wide as
the strap, at each end and none elsewhere. The layer resistances are the
platform's, as the flow's database holds them (0.463, 0.380 and 0.401 ohm a
square on M5, M6 and M7). No set_layer_rc was added, since the stack has no
layer above M7. The loads are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Power (mW)
     - Drawn at
   * - Data macros (4)
     - 3.0 each
     - macro supply pins
   * - Tag macros (4)
     - 0.6 each
     - macro supply pins
   * - Filter macro
     - 0.8
     - macro supply pins
   * - Standard cells (46,681)
     - 15.0
     - every cell, in proportion to its area
   * - Total
     - 30.2
     - 47.9 mA on each rail

The standard-cell power is an estimate. Static timing of the placed netlist at
SS (0.63 V, 100 C), with placement parasitics, ideal clocks and the default
activity of 10% a cycle, gives 12.5 mW, of which 0.14 mW is the clock group. A
trial clock tree on a copy of the database (718 buffers, 42 mm of wire) raised
the clock group to 2.7 mW. Together that is about 15 mW, half as much again as
the 10 mW of the earlier estimate in the specification (Power Grid).

Cause
=====

With the first grid (M6 15%, M7 20%, M5 straps 0.12 um wide and 0.504 um over
the data row) the worst drop was 21.7 mV (3.45%) on VDD and 21.1 mV (3.35%) on
VSS. The drop grows with the distance from the fed edges, from about 5 mV in
the rows next to the north and south edges to 18 to 22 mV across the data row,
and little of it is local. The current reaches the middle on the vertical
layers only. At 25 um from the south edge the VDD current ran 15.0 mA on M7
and 3.0 mA on M5, while M6 runs east to west and only joins them. The drop
therefore falls with the conductance of the M7 straps and of the M5 straps
between the data row and the edges. Inside the data row the 0.504 um M5 straps
carry a third to a half of the remaining vertical current, so they were kept.

Variants
========

Three variants were run at 15 mW of cells. The table below gives the worst
drop of each rail, with the share taken over the strap pitch.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 21 21

   * - Grid
     - M6
     - M7
     - M5 core (um)
     - VDD
     - VSS
   * - First grid
     - 15%
     - 20.0%
     - 0.12
     - 21.7 mV, 3.45%
     - 21.1 mV, 3.35%
   * - A, M7 alone
     - 15%
     - 32.8%
     - 0.12
     - 14.5 mV, 2.30%
     - 14.1 mV, 2.23%
   * - B, M7 and M5
     - 15%
     - 30.1%
     - 0.216
     - 14.5 mV, 2.30%
     - 14.1 mV, 2.24%
   * - C, B with M6 reduced
     - 10%
     - 31.9%
     - 0.216
     - 14.9 mV, 2.36%
     - 15.0 mV, 2.37%

Variants A and B give the same drop. B was chosen because it takes 2.7 points
less of M7, on which the 512-bit buses cross the data row, and puts the
difference into core M5 straps, which stop at the data macros. Variant C shows
that M6 cannot be given back. Its straps join the macros' M5 grids to M7, and
at a 14 um pitch the worst VSS points moved onto the data and tag macros.

In the floorplan script the pitch is now derived from the share of the die's
tracks, which is how CI measures it, and is kept to an even number of tracks.
That made the pitches 9.088 um on M6 and 4.608 um on M7, against 9.408 and
4.672 um in variant B, and CI reads 15.3% and 29.6%. The grid as written gave
these lines in ``ir_drop.txt``::

    Net   Drop (mV)  Drop (%)    x (um)    y (um)  Instance
    VDD       14.31      2.27    107.47     70.99  u_core.u_data.g_pair\[1\].g_half\[0\].u_ram.u_ram
    VSS       13.46      2.14    107.47     70.61  u_core.u_data.g_pair\[1\].g_half\[0\].u_ram.u_ram

Result
======

The chosen grid has M6 and M7 straps 0.544 um wide at shares of 15% and 30%,
core M5 straps of 0.216 um and M5 straps of 0.504 um over the data row. The
table below gives its worst drop at three standard-cell powers. The limit holds
on both rails up to about 19.5 mW of cells, 30% above the estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Cells (mW)
     - VDD
     - VSS
   * - 10
     - 12.7 mV, 2.02%
     - 12.0 mV, 1.90%
   * - 15
     - 14.3 mV, 2.27%
     - 13.5 mV, 2.14%
   * - 20
     - 15.9 mV, 2.52%
     - 15.0 mV, 2.38%

Each rail has 45 M7 straps, which carry 0.82 to 1.21 mA each at the estimate,
and at most 0.66 mA at one end. ``make grid-sources`` writes the feed points of
the sign-off configuration from the same straps. The rebuilt grid passed the
router's checker (drt::check_drc, also with fixed pairs) with no violation,
and the flow's grid step ran with the new script on a copy of the floorplan
database.

Not Checked
===========

The standard-cell power comes from default activity, not from the workload.
With the trial tree propagated, the same activity reads 33 mW, because every
register then takes the clock in every cycle. At that power this grid would
drop about 20 mV (3.2%). Sign-off's ir check on the workload settles it.

The cells' power is spread by area, so hot spots in the channels are not
resolved. The effect of the wider share on routing was not checked. The
floorplan must be rerun with the new script and routed before the share is
final. Only the SS corner at 0.63 V was analysed, and current density was not
judged, since the kit gives no limits.

OpenROAD's own analyze_power_grid, run on the same grid read from DEF for
comparison, gave 51% with the edge feed and 12.6% with sources over the whole
M7 layer. With its M6 and M7 resistance divided by 17 (0.544 over 0.032 um)
its average drop fell from 151 to 16 mV, so it appears to price a wide strap at
the layer's minimum width. A hand estimate of the M7 straps alone (105 ohm end
to end, 1.07 mA each, fed at both ends) gives 14 mV, in line with the figures
above.
