.. ------------------------------------------------------------------------------
.. views.rst               hand-off views against the layout and sign-off
.. ------------------------------------------------------------------------------

==================================
Hand-off Views of the Routed Block
==================================

.. sectnum::
   :suffix: .

The hand-off views of Tours-IPB were built from the routed block and compared
with the layout that they came from and with sign-off. The layout was built by
``make pnr-final`` in an empty build folder at commit ``b86095e``, whose RTL is
that of ``2643f43``, and the views by ``make views`` with the scripts of
``395c4ee``. Sign-off's slack group on that layout (``signoff run
signoff/tours_ipb.toml --only slack``) passed its 36 items with a setup slack
of +41.1 ps at SS and a hold slack of +1.9 ps at FF, the figures of the line
invalidation run. The comparisons were made by short scripts in the build
folder, which are not kept.

.. image:: tours_ipb_floorplan.png
   :width: 600
   :alt: Floorplan of the routed block, cells coloured by unit

Cause and Fix
=============

The first views took their parasitics from the router's own extraction. On the
same DEF it gave 106.1 pF of total net capacitance, against 92.3 pF in the
SPEF that sign-off extracts, while the resistance of the nets compared agreed
within 2%. The SPEF target now extracts with OpenROAD from the DEF, with the
platform's via resistances on the cut layers, as sign-off does. Its file equals
sign-off's ``SS.spef`` apart from the date line. Each Liberty file is written
from the SPEF of its corner, so the models followed.

The timing model holds nominal arcs. The block's constraints derate cell and
net delays by 5%, and the model writer leaves these derates out, as it leaves
out the clock uncertainty. Used as written, the model read the hold of the
output ports 16 to 32 ps better than sign-off at SS and 10 to 18 ps better at
FF, because its early clock-to-output arcs lack the 0.95 derate. With the same
5% derate set on the model at the level above, every compared port came within
5.3 ps of sign-off. The header of each Liberty file and its ``comment``
attribute now say that this derate must be applied.

The table below compares the views before and after these changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First views
     - These views
   * - Total net capacitance in the SPEF
     - 106.1 pF
     - 92.3 pF, equal to sign-off's
   * - Output hold at SS, model less sign-off
     - not compared
     - +16.1 to +31.8 ps as written, +1.2 to +3.6 ps derated
   * - Port slack at SS and FF, derated model less sign-off
     - not compared
     - -5.3 to +3.6 ps
   * - Macro cells in the GDS
     - empty references
     - outline and LEF pins, labelled
   * - Make targets
     - one for all views
     - one for each view

Abstract Against the DEF
========================

The abstract is 219.510 by 146.340 um, the die area of the final DEF. The table
below counts the signal pins on each edge of both.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Edge
     - LEF pins
     - DEF pins
     - Layer
   * - North
     - 600
     - 600
     - M5
   * - South
     - 1,165
     - 1,165
     - M5
   * - West
     - 197
     - 197
     - M4
   * - East
     - 0
     - 0
     -

Every signal pin has the same layer and rectangle in both files. The supply
pins are the 46 VDD and 47 VSS straps on M7, each 0.544 um wide over the whole
height, which are the 93 M7 stripes of the DEF. The obstructions cover the
whole die on M1 to M7 and on the six threshold-voltage implant layers.
OpenROAD reads the abstract as one block with 1,964 pins and 13 obstructions.

Liberty Against Sign-Off
========================

The Liberty model was placed in a wrapper netlist and timed in OpenSTA with
sign-off's clocks, uncertainty, BUFx4 drivers and 4 fF loads. Each port's
external delay counted from the arrival of sign-off's reference register for
clk_l2 or pclk at that corner (clk_l2 at 238.0 ps early and 285.3 ps late at SS,
131.5 ps and 160.2 ps at FF). Sign-off's report lists only the worst path of
each endpoint, which for some inputs starts at another port or register (the
worst path of ``dmd_valid``, to ``u_core.u_demand.ready_q``, is not listed).
The sign-off figures were therefore taken by timing sign-off's own database,
SPEF and constraints in OpenROAD from or to each port. That timing reproduced
every figure that sign-off's report does list, such as 379.7 ps of setup at
``prom_valid``.

The table below gives the slack in ps of a few ports of each interface, setup
at SS and hold at FF. The model is shown as written and with the 5% derate set
on it.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 12

   * - Port
     - Edge, direction
     - SS setup, sign-off
     - SS setup, model
     - SS setup, derated
     - FF hold, sign-off
     - FF hold, model
     - FF hold, derated
   * - ``dmd_valid``
     - N, in
     - 137.2
     - 141.5
     - 140.5
     - 36.0
     - 32.3
     - 31.7
   * - ``prom_grant``
     - N, in
     - 121.5
     - 122.5
     - 120.7
     - 12.7
     - 12.8
     - 11.8
   * - ``dmd_ready``
     - N, out
     - 277.9
     - 303.7
     - 272.6
     - 134.1
     - 151.8
     - 137.3
   * - ``prom_valid``
     - N, out
     - 379.7
     - 403.4
     - 377.2
     - 91.9
     - 106.2
     - 93.9
   * - ``fill_valid``
     - S, in
     - 152.1
     - 149.1
     - 148.0
     - 63.4
     - 59.7
     - 59.1
   * - ``fill_data[100]``
     - S, in
     - 444.4
     - 448.8
     - 447.8
     - 22.3
     - 18.5
     - 17.9
   * - ``casc_credit``
     - S, in
     - 493.0
     - 496.8
     - 495.4
     - 12.8
     - 9.9
     - 9.2
   * - ``fill_ready``
     - S, out
     - 359.4
     - 382.8
     - 354.1
     - 109.1
     - 125.5
     - 112.3
   * - ``casc_data[200]``
     - S, out
     - 478.3
     - 498.5
     - 475.6
     - 68.9
     - 82.0
     - 70.9
   * - ``cand_valid``
     - W, in
     - 173.4
     - 174.9
     - 173.0
     - 32.9
     - 32.8
     - 31.8
   * - ``cand_pc[20]``
     - W, in
     - 273.5
     - 277.7
     - 276.6
     - 25.3
     - 21.8
     - 21.1
   * - ``cand_ready``
     - W, out
     - 219.8
     - 242.6
     - 215.4
     - 107.5
     - 123.9
     - 110.7
   * - ``apb_psel``
     - W, in
     - 5356.2
     - 5358.8
     - 5357.9
     - 50.5
     - 47.7
     - 47.3
   * - ``apb_pready``
     - W, out
     - 5736.5
     - 5748.3
     - 5732.3
     - 84.5
     - 94.7
     - 87.1
   * - ``apb_prdata[5]``
     - W, out
     - 5762.5
     - 5773.6
     - 5758.8
     - 73.3
     - 82.9
     - 75.9

Over the 23 ports compared at both corners, the derated model read setup
between 5.3 ps worse and 3.3 ps better than sign-off, and hold between 4.6 ps
worse and 3.6 ps better. Hold reads better at every output, by 1.2 to 3.6 ps,
and at one input (``dmd_paddr[30]`` at SS, by 1.4 ps), so the level above can
see up to 3.6 ps more hold at these ports than sign-off does.

Of the 1,962 port bits, 1,924 have arcs, each related to ``clk_l2`` or
``pclk``. The 38 without arcs are ``scan_en`` and ``scan_mode``, which the
functional mode holds at 0, and the 36 input bits that the block does not
read (``apb_paddr[1:0]``, ``apb_pwdata[31:4]``, ``cand_paddr[5:0]``).
``rst_l2_n`` and ``presetn`` carry setup and hold arcs to their first
synchronizer flops, although the block bounds those paths only by a maximum
delay of 1000 ps. The three Liberty files read into OpenSTA without error.

GDS Against the Stack
=====================

The GDS has one top cell, ``tours_ipb``, whose extent is the die, and 296
cells, none of them empty. The three macro cells hold their outline and their
LEF pins (556, 1,930 and 523 shapes). The table below counts the shapes of the
flattened layout on each layer of the stack and above it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - GDS layer
     - Shapes
     - In the stack
   * - V0
     - 18/0
     - 4,425,229
     - yes
   * - M1
     - 19/0
     - 1,202,488
     - yes
   * - V1
     - 21/0
     - 2,767,324
     - yes
   * - M2
     - 20/0
     - 847,963
     - yes
   * - V2
     - 25/0
     - 357,878
     - yes
   * - M3
     - 30/0
     - 640,545
     - yes
   * - V3
     - 35/0
     - 173,362
     - yes
   * - M4
     - 40/0
     - 298,933
     - yes
   * - V4
     - 45/0
     - 113,183
     - yes
   * - M5
     - 50/0
     - 163,912
     - yes
   * - V5
     - 55/0
     - 81,321
     - yes
   * - M6
     - 60/0
     - 64,100
     - yes
   * - V6
     - 65/0
     - 87,065
     - yes
   * - M7
     - 70/0
     - 23,398
     - yes
   * - V7, M8, V8, M9
     - 75/0, 80/0, 85/0, 90/0
     - 0
     - no

The layer check on the views GDS printed ``PASS gds_layers: 0 shapes above M7
among 751587 in build/views/tours_ipb.gds``. The pin and label datatypes of
M1 to M7 and the device layers below M1, which the platform's layer map does
not name, were not compared.

Netlist and Constraints
=======================

The netlist holds 57,588 instances, the 57,579 cells that sign-off counts and
the nine macros. Their names and masters equal those of sign-off's export of
the DEF, and of the DEF's components without its 94,199 tap and fill cells.
The three SPEF files are equal, because the platform has one set of
extraction rules.

The SDC of each mode is written as sign-off reads it, in a slow-corner
session, with the port budgets resolved against a reference register. For pclk
the register is sign-off's own at SS. For clk_l2 it is
``u_core.u_demand.prom_free[2]`` where sign-off took
``u_core.u_dmd_port.data[15]``, and their mean arrivals at SS are 0.002 ps
apart. Sign-off's run at FF takes other registers, and there the SDC's
registers lie 2.6 ps (clk_l2) and 0.03 ps (pclk) before sign-off's.

Not Checked
===========

The typical Liberty, the shift-mode SDC and the sign-off runs at TT and in
shift mode were not compared. No shift-mode timing model is written, so scan
timing at the level above has no model. DRC and LVS were not run on the views
GDS, and its macro cells are abstracts that a chip merge must replace with the
memories' layouts. The abstract carries no antenna data. Sign-off does not read
these views, so only this record ties them to the layout of ``b86095e``.

Release Layout
==============

The comparison was repeated on the views of release 1.0, which ``make
signoff`` built from a clean checkout of commit ``0c8dca2``. The LEF, Liberty
and GDS were read against that build's final DEF and sign-off's own database,
SPEF and constraints. The scripts stayed in the build folder and are not kept.

Abstract
--------

The abstract is 219.510 by 146.340 um, the die area of the final DEF. The
table below counts the signal pins on each edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Edge
     - LEF pins
     - DEF pins
     - Layer
   * - North
     - 600
     - 600
     - M5
   * - South
     - 1,165
     - 1,165
     - M5
   * - West
     - 197
     - 197
     - M4
   * - East
     - 0
     - 0
     -

All 1,962 signal pins have the same layer and rectangle in both files. The DEF
holds 46 VDD and 47 VSS stripes on M7, 0.544 um wide over the whole height.
The supply pins of the abstract are these straps together with a 0.032 um
stub at the top and bottom edge of each, 138 VDD and 141 VSS rectangles, which
are exactly the shapes of the DEF's VDD and VSS pins. The obstructions cover
the whole die on M1 to M7 and on the six threshold-voltage implant layers.

Liberty Against Sign-Off
------------------------

The Liberty model was placed in a wrapper netlist and timed in OpenSTA with
sign-off's clocks, uncertainty, BUFx4 drivers and 4 fF loads at the corner.
Each external delay was counted from the arrival of the reference register
that sign-off uses for that port and corner, late for setup and early for
hold. At SS these are 272.9 and 230.9 ps for clk_l2 and 92.4 and 77.5 ps for
pclk, at FF 153.8 and 128.4 ps and 51.1 and 43.4 ps. The sign-off figures came
from timing sign-off's database, SPEF and constraints in OpenROAD from or to
each port. That timing matched the 16 slacks of four outputs that sign-off
lists, setup and hold at SS and FF, within 0.1 ps (``prom_valid``, for one,
at 381.1 ps of setup at SS and 90.4 ps of hold at FF).

Note that the model carries the clock insertion delay in its clock tree path
arcs, which a timer uses only when the clock is propagated. The clock ports
must also be driven as the block's are, because sign-off's BUFx4 driver adds
about 20 ps at ``clk_l2``. Without that driver the derated model read 21 to
31 ps more setup at the outputs than sign-off. The derate was applied as ``set_timing_derate
-early 0.95`` and ``-late 1.05`` on the wrapper after the model was read. It
scales the model's clock-to-output arcs but not its setup and hold values.

The table below gives the slack in ps, setup at SS and hold at FF, for the
model as written and with the derate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 12

   * - Port
     - Edge, direction
     - SS setup, sign-off
     - SS setup, model
     - SS setup, derated
     - FF hold, sign-off
     - FF hold, model
     - FF hold, derated
   * - ``dmd_valid``
     - N, in
     - 278.6
     - 280.8
     - 280.0
     - 17.8
     - 14.9
     - 14.4
   * - ``prom_grant``
     - N, in
     - 126.3
     - 136.9
     - 135.1
     - 8.8
     - 9.5
     - 8.5
   * - ``dmd_ready``
     - N, out
     - 251.5
     - 279.0
     - 247.2
     - 92.2
     - 106.4
     - 94.2
   * - ``prom_valid``
     - N, out
     - 381.1
     - 404.7
     - 379.2
     - 90.4
     - 103.7
     - 91.7
   * - ``fill_valid``
     - S, in
     - 165.6
     - 163.6
     - 162.6
     - 46.5
     - 39.0
     - 38.4
   * - ``fill_data[100]``
     - S, in
     - 473.3
     - 476.0
     - 475.2
     - 22.4
     - 19.4
     - 18.9
   * - ``casc_credit``
     - S, in
     - 494.5
     - 497.3
     - 496.4
     - 24.2
     - 21.3
     - 20.8
   * - ``fill_ready``
     - S, out
     - 324.5
     - 350.1
     - 320.4
     - 105.2
     - 120.2
     - 107.4
   * - ``casc_data[200]``
     - S, out
     - 485.2
     - 505.2
     - 483.3
     - 65.7
     - 77.7
     - 67.0
   * - ``cand_valid``
     - W, in
     - 161.2
     - 163.8
     - 162.8
     - 20.1
     - 17.5
     - 16.9
   * - ``cand_pc[20]``
     - W, in
     - 308.0
     - 310.6
     - 309.6
     - 26.6
     - 24.0
     - 23.4
   * - ``cand_ready``
     - W, out
     - 273.7
     - 293.9
     - 269.8
     - 51.0
     - 63.1
     - 53.1
   * - ``apb_psel``
     - W, in
     - 5337.8
     - 5339.1
     - 5338.4
     - 49.5
     - 38.7
     - 38.3
   * - ``apb_pready``
     - W, out
     - 5751.7
     - 5763.9
     - 5749.3
     - 76.3
     - 84.5
     - 77.7
   * - ``apb_prdata[5]``
     - W, out
     - 5762.2
     - 5774.1
     - 5759.9
     - 71.1
     - 78.9
     - 72.4

Over these 15 ports the derated model read setup at SS between 4.3 ps worse
and 8.8 ps better than sign-off, and hold at FF between 11.2 ps worse and
2.2 ps better. The largest optimistic figures are the setup of ``prom_grant``
(8.8 ps) and the hold of the outputs (1.3 to 2.2 ps), so the level above can
see that much more margin at these ports than sign-off does. The other two
checks were also read. Setup at FF and hold at SS came within 4.0 ps of
sign-off, except the hold of ``apb_psel`` at SS, which the model read 20.6 ps
worse. The cause of the ``prom_grant`` and ``apb_psel`` differences was not
traced.

GDS
---

The views GDS has one top cell, ``tours_ipb``, whose extent is the die, and
293 cells, none of them empty. The three macro cells hold their outline and
their LEF pins (556, 1,930 and 523 shapes). The table below counts the shapes
of the flattened layout on each layer of the stack and above it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - GDS layer
     - Shapes
     - In the stack
   * - V0
     - 18/0
     - 4,459,202
     - yes
   * - M1
     - 19/0
     - 1,210,220
     - yes
   * - V1
     - 21/0
     - 2,776,286
     - yes
   * - M2
     - 20/0
     - 848,770
     - yes
   * - V2
     - 25/0
     - 357,302
     - yes
   * - M3
     - 30/0
     - 637,012
     - yes
   * - V3
     - 35/0
     - 171,866
     - yes
   * - M4
     - 40/0
     - 288,395
     - yes
   * - V4
     - 45/0
     - 108,475
     - yes
   * - M5
     - 50/0
     - 146,558
     - yes
   * - V5
     - 55/0
     - 77,511
     - yes
   * - M6
     - 60/0
     - 52,668
     - yes
   * - V6
     - 65/0
     - 83,593
     - yes
   * - M7
     - 70/0
     - 17,855
     - yes
   * - V7, M8, V8, M9
     - 75/0, 80/0, 85/0, 90/0
     - 0
     - no

The release build's layer check ran on the routed GDS, not on the views GDS,
and printed ``PASS gds_layers: 0 shapes above M7 among 727926 in
build/pnr/6_final.gds``.

Not Compared
------------

The netlist, the SPEF files, the SDC of both modes, the typical Liberty and
the timing at TT were not compared on the release views. Only 15 ports were
timed, and only through the worst path from or to each. The pin and label
datatypes and the device layers below M1 were not compared, and DRC and LVS
were not run on the views GDS.
