=============================
Tours-IPB Integration Notes
=============================

.. sectnum::
   :suffix: .

Tours-IPB is the L2-side instruction prefetch buffer of one server core, and
the server die carries one instance for each core. It is a flat hard block of
about 50,000 standard cells and nine SRAM macros on ASAP7 with the metal stack
cut to M1 to M7. The die is 219.51 by 146.34 um. The L1I connects on the north
edge, the L2 on the south edge, and the prefetcher, APB and scan on the west
edge. The east edge has no pins. Behaviour at the ports is given in
"Tours-IPB Ports and Registers" and the design in "Tours-IPB Specification".


Clocks and Resets
=================

Clocks
------

The block has the two clock pins listed in the table below. Neither clock is
divided or generated inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 14 34

   * - Pin
     - Edge
     - Functional mode
     - Shift mode
     - Contents
   * - ``clk_l2``
     - south, near the centre
     - 850 MHz (1176.47 ps)
     - 100 MHz
     - every port except APB, scan chains 0 to 6
   * - ``pclk``
     - west
     - 100 MHz
     - 100 MHz
     - APB registers, scan chain 7

``clk_l2`` is a quarter of the DDR5-6800 memory clock to which the uncore
locks, so the fill port crosses no synchronizer. The L1I, L2 and prefetcher
must drive and sample their ports on the same clock. ``pclk`` is asynchronous
to ``clk_l2`` and crosses inside the block by a handshake, so the two clocks
may come from unrelated sources.

``clk_l2`` must run whenever ``rst_l2_n`` is high. The APB side learns that
clk_l2 has stopped only through ``rst_l2_n``, so with clk_l2 stopped outside
reset a configuration write stays pending (``STATUS.CFG_PENDING`` = 1) and a
counter read fails after 64 pclk cycles. ``clk_l2`` may be stopped while
``rst_l2_n`` is low, for example while software configures the block before
clk_l2 starts. The block gates its own clock tree while it is idle, so
shallow core sleep can leave clk_l2 running for snoops.

Resets
------

The two reset pins are listed in the table below. Both are active low and may
be asserted and released at any time with respect to either clock.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Pin
     - Edge
     - Synchronizers
   * - ``rst_l2_n``
     - south, near the centre
     - two flops on clk_l2, and two flops on pclk that drive
       ``STATUS.L2_IN_RESET``
   * - ``presetn``
     - west
     - two flops on pclk

Each synchronizer is a pair of scan flops with a synchronous reset, since no
ASAP7 scan flop has an asynchronous one. A domain enters reset within 3 cycles
of its pin falling and leaves it within 3 cycles of the pin rising. A reset pin
must therefore stay low for at least 3 cycles of its running clock, and a reset
asserted while its clock is stopped takes effect only when the clock starts.
The path from each reset pin to its first synchronizer flop is bounded at
1000 ps and is not timed against either clock.

The table below gives what a reset of each domain does.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Inside the block
     - At the ports
   * - ``rst_l2_n`` alone
     - Lines, outstanding entries, queues, pipelines, counters and parity
       injection are cleared, and the 8 cascade credits are restored. The
       filter counters are set to 2 by a sweep of 256 cycles. The APB
       registers keep their values and are transferred to clk_l2 after the
       release.
     - ``cand_ready``, ``fill_ready`` and ``dmd_ready`` are low from the first
       cycle of the synchronized reset until initialization ends, within 300
       clk_l2 cycles of the release with pclk running and ``presetn`` high.
       Transfers in flight are lost.
   * - ``presetn`` alone
     - The APB registers return to their reset values, which are then
       transferred to clk_l2. Commands not yet sent are dropped.
     - ``apb_pready`` is low during the reset. Traffic on the clk_l2 ports and
       the counters go on.
   * - both
     - as for each reset alone
     - The clk_l2 ports open only after the reset values have been
       transferred.

The L1I, L2 and prefetcher must share ``rst_l2_n``. While it is asserted they
hold their valids and ``casc_credit`` low, and after it they return no fill or
credit for a request or cascade made before it.

Both resets must be asserted when the block leaves shift mode, because shift
mode holds both synchronized resets inactive and every flop keeps the last
pattern. ``rst_l2_n`` and ``presetn`` are asserted before ``scan_mode`` and
``scan_en`` return to 0, and are held for at least 3 cycles of each clock after
``scan_mode`` has fallen, with both clocks running.


Credit Loop and Grant
=====================

Cascade credits
---------------

The cascade port has no ready, and the L2 must take every line with
``casc_valid`` high. The block holds ``CASC_CREDITS`` = 8 credits after every
clk_l2 reset, spends one for each line, and gets one back for each cycle with
``casc_credit`` high. The L2 must return each credit within 4 cycles of taking
its line, so the credit for a line transferred in cycle t comes back in cycle
t + 4 at the latest.

The block registers ``casc_credit`` at the pin, so a credit returned in cycle
t + 4 carries another line in cycle t + 6 at the earliest. A credit is away for
at most 6 cycles, and 8 credits carry one cascade a cycle. Each lookup in
flight holds a claim on one credit from its acceptance until its miss decision
or until its normal-priority cascade leaves. A claim may count a credit that is
still out at the L2, since that credit comes back within the loop. The block
allows at most 6 claims, one for each entry of the promotion buffer. A
low-priority line leaves only while the block holds at least 2 credits and more
credits than claims, so unused victims do not take the credits that
promotions need.

The table below gives the effect of the L2's credit return.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Credit return
     - Effect
   * - within 4 cycles
     - A hit is promoted within 6 cycles of its lookup, and one lookup is
       accepted every cycle.
   * - later than 4 cycles
     - A promotion waits until its normal-priority cascade has a credit, so a
       hit can take more than 6 cycles to promote. ``dmd_ready`` falls when 6
       lookups hold claims. No line is lost.
   * - withheld
     - Promotions and their cascades stop, then ``dmd_ready`` falls.
       ``fill_ready`` stays high, and every waiting line is cascaded once
       credits return.

Promotion grant
---------------

``prom_valid`` is a request to the L1I fill multiplexer and ``prom_grant`` is
its grant. A promotion is transferred in every cycle in which both are high,
and the multiplexer may raise ``prom_grant`` in any cycle, whether or not
``prom_valid`` is high. The block holds ``prom_valid`` and the payload until
the grant. The latency of 6 cycles and one promotion a cycle need
``prom_grant`` high. While it is low, up to 7 hits wait for their promotion,
one in the output register and 6 in the buffer, and ``dmd_ready`` then stays
low. Every hit is promoted exactly once after the grant returns.

Assumptions on the L1I
----------------------

The block relies on the L1I as follows.

1. The L1I discards a promotion of a line that the L2 has back-invalidated
   since that line's normal-priority cascade. The cascade leaves no later than
   its promotion, so during a long grant stall the L2 can evict the line and
   back-invalidate the L1I before the promotion arrives.
2. The L1I never installs a promotion with ``prom_err`` = 1, and fetches the
   line from the L2 instead. The block does not cascade such a line.

The other assumptions on the neighbours (one fill for each prefetch request,
the scan controls, and the line invalidations below) are listed in
"Tours-IPB Ports and Registers", section 3.5.

Line invalidation from the L2
-----------------------------

The buffer holds lines that neither the L2 nor the coherence directory
tracks, so the L2 must invalidate a line here before it completes a store to
it or gives another cache ownership of it. This applies to every line that
the L2 has returned by a fill, and to every line whose prefetch request it has
taken and not yet answered. The L2 raises ``fill_inv_valid`` with the line
address on ``fill_inv_paddr`` and holds both until ``fill_inv_ready``, which
the block raises for one cycle once the line, its outstanding fill, its queued
cascades and any promotion copy not yet sent are gone. This takes at most 24
cycles and waits for neither ``prom_grant`` nor ``casc_credit``. The three
pins are timed with the other south ports (``fill_``).

A cascade of the line transferred in or before the cycle of ``fill_inv_ready``
is older than the store. The L2 must therefore drop the line from itself, and
back-invalidate the L1I, after that cycle, so that a promotion already offered
to the L1I with the old data is discarded there under assumption 1 above.
While an invalidation is in progress, ``dmd_ready`` and ``fill_ready`` are
low, so each invalidation costs the L1I up to about 15 lookup cycles.
``INVALIDATE_ALL`` stays for software.


Port Budgets
============

Every port except the clocks and resets has a register next to its pin. The
budgets count from the mean clock arrival at the block's registers, so the
chip times a port against the clock at those registers and not at the clock
pin. The table below gives the external delay that the chip may use, for
inputs and outputs alike, at the slow corner (SS, 0.63 V, 100 C). The minimum
delay of every port is 0 from the same point.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 20 28

   * - Ports
     - Edge
     - Clock
     - External (ps)
     - Left inside (ps)
   * - ``dmd_``, ``prom_``
     - N
     - clk_l2
     - 500
     - 582.6
   * - ``fill_``, ``preq_``, ``casc_``
     - S
     - clk_l2
     - 470
     - 612.6
   * - ``cand_``
     - W
     - clk_l2
     - 640
     - 442.6
   * - ``apb_``
     - W
     - pclk
     - 4000
     - 5465
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``scan_mode``
     - W
     - clk_l2
     - 470.6 functional, 4000 shift
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - W
     - pclk
     - 4000
     -

The time left inside is the period less the setup uncertainty of 35 ps, an
on-chip variation allowance of 5% of the period and the external delay, as
"Tours-IPB Specification", Timing Budget, derives it. Hold is checked with an
uncertainty of 8 ps at the slow and fast corners.

On the routed block of the run recorded in ``runs/signoff.csv`` (commit
``2643f43``), from which the views of section 6 were written, and with
sign-off parasitics, the mean clk_l2 arrival at the registers is 261.6 ps at
the slow corner and 145.8 ps at the fast corner. The port registers lie within
16.8 ps of that mean. The Liberty models carry this insertion delay in their arcs.


Scan
====

Modes and chains
----------------

The block has full scan with eight chains. In shift mode ``scan_mode`` and
``scan_en`` are 1, both clocks run at 100 MHz, every clock gate is transparent
and both synchronized resets are held inactive. In functional mode both
controls are 0. No capture mode is constrained.

Chains 0 to 6 hold the clk_l2 flops and chain 7 the pclk flops, so no chain
crosses a clock. The chains are stitched by location after global placement.
The clk_l2 flops are split into seven bands of equal count by height, and each
band is walked in rows that start and end at the west edge, where the scan
pins are. After the clock tree is built each chain is walked again to keep its
links on one clock leaf, with its first and last flops unchanged. The first
stage of a synchronizer never ends a chain.

Each link joins the QN output of a flop to the SI input of the next, so every
flop inverts the bit that it passes on, and inverters added by timing repair
on some links add to the count. A chain's output is the complement of its
input when the number of inversions along it is odd. The table below gives
each chain as traced from the netlist of the final layout (commit ``2643f43``)
by ``checks/scan_chains.py``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 18 42

   * - Chain
     - Clock
     - Flops
     - Inversions
     - ``scan_out`` after the chain's length in shift cycles
   * - 0
     - clk_l2
     - 2,022
     - 2,028
     - same as the bit shifted in
   * - 1
     - clk_l2
     - 2,023
     - 2,027
     - complement of the bit shifted in
   * - 2
     - clk_l2
     - 2,023
     - 2,029
     - complement of the bit shifted in
   * - 3
     - clk_l2
     - 2,022
     - 2,030
     - same as the bit shifted in
   * - 4
     - clk_l2
     - 2,023
     - 2,037
     - complement of the bit shifted in
   * - 5
     - clk_l2
     - 2,023
     - 2,057
     - complement of the bit shifted in
   * - 6
     - clk_l2
     - 2,023
     - 2,033
     - complement of the bit shifted in
   * - 7
     - pclk
     - 84
     - 84
     - same as the bit shifted in

The chains hold 14,243 flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``.

Scan enable
-----------

``scan_en`` drives the SE pin of every scan flop and the test enable of the
clock gates through a tree of buffers behind the buffers at the pin. The
stitch builds the tree with a
buffer for each run of 24 flops along a chain and a buffer for each 24 of
those, and timing repair has sized and split it since. ``scan_en`` and
``scan_mode`` are timed at 40% of the shift period (4 ns), and the chip's
distribution of these controls must fit the rest of that budget. In the
sign-off functional mode both are held at 0.


Supply Pins
===========

The supply pins are the M7 straps of VDD and VSS. They run from the south edge
to the north edge across the whole block, and the chip's grid can meet them only
at those two ends, since the block has no layer above M7. Every strap must be
fed at both ends. The table below gives the straps of the routed block of
commit ``2643f43``, from which the views were written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Layer
     - M7, north to south
   * - Width
     - 0.544 um
   * - Pitch of a VDD and VSS pair
     - 4.608 um, 30% of the M7 tracks
   * - Straps
     - 46 VDD from x = 6.088 um, 47 VSS from x = 3.784 um
   * - Ends
     - y = 0 and y = 146.34 um

The block's static IR limit of 2.5% on each rail counts from the strap ends. The
drop of the chip's grid up to those ends adds to it, and must come out of the
chip's own share of the supply budget. The table below gives the current of
each strap from the edge-fed grid analysis (run record "Edge-Fed Grid Analysis
at Floorplan"), at 0.63 V with 15.2 mW of macros and 15.0 mW of standard cells
spread by area. The standard-cell power is an estimate from default activity,
so these currents are estimates. Each rail carries 47.94 mA in all, at most
1.205 mA in one strap and at most 0.66 mA at one end. That analysis ran on the
floorplan of the trial netlist, with 45 straps of each net on a die 142.56 um
tall, so the table has no row for the straps that the routed block has beyond
those.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Pair
     - VDD x (um)
     - VDD south (mA)
     - VDD north (mA)
     - VSS x (um)
     - VSS south (mA)
     - VSS north (mA)
   * - 0
     - 6.088
     - 0.475
     - 0.543
     - 3.784
     - 0.440
     - 0.498
   * - 1
     - 10.696
     - 0.470
     - 0.540
     - 8.392
     - 0.437
     - 0.500
   * - 2
     - 15.304
     - 0.476
     - 0.551
     - 13.000
     - 0.440
     - 0.510
   * - 3
     - 19.912
     - 0.489
     - 0.567
     - 17.608
     - 0.450
     - 0.528
   * - 4
     - 24.520
     - 0.499
     - 0.568
     - 22.216
     - 0.465
     - 0.546
   * - 5
     - 29.128
     - 0.510
     - 0.568
     - 26.824
     - 0.484
     - 0.559
   * - 6
     - 33.736
     - 0.520
     - 0.571
     - 31.432
     - 0.506
     - 0.564
   * - 7
     - 38.344
     - 0.527
     - 0.577
     - 36.040
     - 0.531
     - 0.575
   * - 8
     - 42.952
     - 0.531
     - 0.587
     - 40.648
     - 0.527
     - 0.574
   * - 9
     - 47.560
     - 0.534
     - 0.603
     - 45.256
     - 0.521
     - 0.582
   * - 10
     - 52.168
     - 0.535
     - 0.618
     - 49.864
     - 0.518
     - 0.596
   * - 11
     - 56.776
     - 0.529
     - 0.628
     - 54.472
     - 0.518
     - 0.613
   * - 12
     - 61.384
     - 0.529
     - 0.634
     - 59.080
     - 0.521
     - 0.630
   * - 13
     - 65.992
     - 0.534
     - 0.635
     - 63.688
     - 0.531
     - 0.645
   * - 14
     - 70.600
     - 0.541
     - 0.635
     - 68.296
     - 0.548
     - 0.657
   * - 15
     - 75.208
     - 0.551
     - 0.636
     - 72.904
     - 0.547
     - 0.644
   * - 16
     - 79.816
     - 0.564
     - 0.638
     - 77.512
     - 0.551
     - 0.636
   * - 17
     - 84.424
     - 0.570
     - 0.633
     - 82.120
     - 0.556
     - 0.629
   * - 18
     - 89.032
     - 0.568
     - 0.620
     - 86.728
     - 0.563
     - 0.621
   * - 19
     - 93.640
     - 0.566
     - 0.610
     - 91.336
     - 0.570
     - 0.616
   * - 20
     - 98.248
     - 0.564
     - 0.603
     - 95.944
     - 0.579
     - 0.617
   * - 21
     - 102.856
     - 0.562
     - 0.598
     - 100.552
     - 0.585
     - 0.618
   * - 22
     - 107.464
     - 0.559
     - 0.596
     - 105.160
     - 0.568
     - 0.600
   * - 23
     - 112.072
     - 0.553
     - 0.597
     - 109.768
     - 0.553
     - 0.591
   * - 24
     - 116.680
     - 0.533
     - 0.588
     - 114.376
     - 0.536
     - 0.584
   * - 25
     - 121.288
     - 0.514
     - 0.574
     - 118.984
     - 0.519
     - 0.579
   * - 26
     - 125.896
     - 0.502
     - 0.564
     - 123.592
     - 0.507
     - 0.573
   * - 27
     - 130.504
     - 0.497
     - 0.556
     - 128.200
     - 0.506
     - 0.571
   * - 28
     - 135.112
     - 0.499
     - 0.550
     - 132.808
     - 0.506
     - 0.563
   * - 29
     - 139.720
     - 0.506
     - 0.546
     - 137.416
     - 0.502
     - 0.547
   * - 30
     - 144.328
     - 0.520
     - 0.546
     - 142.024
     - 0.507
     - 0.538
   * - 31
     - 148.936
     - 0.524
     - 0.539
     - 146.632
     - 0.517
     - 0.533
   * - 32
     - 153.544
     - 0.528
     - 0.533
     - 151.240
     - 0.527
     - 0.533
   * - 33
     - 158.152
     - 0.529
     - 0.528
     - 155.848
     - 0.539
     - 0.536
   * - 34
     - 162.760
     - 0.528
     - 0.521
     - 160.456
     - 0.550
     - 0.543
   * - 35
     - 167.368
     - 0.526
     - 0.514
     - 165.064
     - 0.545
     - 0.536
   * - 36
     - 171.976
     - 0.524
     - 0.504
     - 169.672
     - 0.533
     - 0.517
   * - 37
     - 176.584
     - 0.519
     - 0.490
     - 174.280
     - 0.523
     - 0.498
   * - 38
     - 181.192
     - 0.495
     - 0.458
     - 178.888
     - 0.510
     - 0.474
   * - 39
     - 185.800
     - 0.474
     - 0.432
     - 183.496
     - 0.493
     - 0.449
   * - 40
     - 190.408
     - 0.456
     - 0.413
     - 188.104
     - 0.478
     - 0.429
   * - 41
     - 195.016
     - 0.442
     - 0.400
     - 192.712
     - 0.471
     - 0.421
   * - 42
     - 199.624
     - 0.431
     - 0.392
     - 197.320
     - 0.454
     - 0.408
   * - 43
     - 204.232
     - 0.425
     - 0.389
     - 201.928
     - 0.446
     - 0.403
   * - 44
     - 208.840
     - 0.425
     - 0.390
     - 206.536
     - 0.460
     - 0.415

Hand-off Views
==============

The views are written by ``make views`` from the final database of the layout.
Each corner is written in a session of its own, because with several corners
loaded the fast model took the slow clock-to-output. A session reads the
corner's standard-cell Liberty, the macro Liberty, the final database and the
functional constraints without their ``set_driving_cell`` lines, extracts the
parasitics, writes the SPEF, reads it back and writes the Liberty timing model.
The driving cells are left out because a timing model counts the clock port's
driver into every arc, and the level above would then read hold from this block
about 25 ps better than flat timing does. The slow session also writes the
abstract, the netlist and the functional constraints, and a fourth session
writes the shift-mode constraints. The GDS is a copy of the final stream.

The files are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tours_ipb.gds``
     - layout on M1 to M7. The nine macros are references to cells that the
       stream does not define, since the kit's memories have no layout, and
       the chip's merge supplies them.
   * - ``tours_ipb.lef``
     - abstract with signal pins, obstructions and the M7 supply straps as
       pins
   * - ``tours_ipb.v``
     - netlist without fill and tap cells
   * - ``tours_ipb_slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``tours_ipb_typical.lib``
     - timing model at TT, 0.70 V, 25 C
   * - ``tours_ipb_fast.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``tours_ipb_slow.spef``, ``tours_ipb_typical.spef``,
       ``tours_ipb_fast.spef``
     - parasitics for each corner
   * - ``tours_ipb_func.sdc``
     - functional-mode constraints as resolved on the routed block
   * - ``tours_ipb_shift.sdc``
     - shift-mode constraints as resolved on the routed block

The platform gives one set of extraction rules, so the three SPEF files hold
the same parasitics up to rounding. The macros have a typical timing view only,
which serves at every corner, so every path through a macro is an estimate.
No arc of the timing models passes through a macro, since every port has a
register next to its pin.


Open Items
==========

The items below are open after the sign-off run recorded in
``runs/signoff.csv``.

1. The strap currents of section 5 come from the grid estimate at 15 mW of
   standard-cell power. Sign-off's power check on the workload run gave
   20.7 mW in all, 15.3 mW of it in the macros at the specification's figures,
   so the cells drew about 5.4 mW and the table overstates the currents.
2. No capture mode is constrained, so capture cycles with ``scan_mode`` = 1
   and ``scan_en`` = 0 are not timed.
3. The kit has no antenna rules and no LVS deck. Sign-off traces the metal and
   vias of the GDS to the cells' pins and takes the macros as their LEF pins,
   and its DRC deck runs on a sample of the die's windows.
4. The macros have typical timing views only, so every path through them is
   an estimate.
5. The latency bound of 6 cycles from lookup to promotion holds only while the
   L2 returns each credit within 4 cycles of taking a line. A later return
   delays promotions but loses none.
