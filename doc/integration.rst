.. ------------------------------------------------------------------------------
.. integration.rst         integration notes for the chip team
.. ------------------------------------------------------------------------------

=============================
Tours-IPB Integration Notes
=============================

.. sectnum::
   :suffix: .

Tours-IPB is the L2-side instruction prefetch buffer of one server core, and
the server die carries one instance for each core. It is a flat hard block with
nine SRAM macros on ASAP7 with the metal stack cut to M1 to M7, on a die of
219.51 by 146.34 um. The L1I connects on the north edge, the L2 on the south
edge, and the prefetcher, APB and scan on the west edge. The east edge has no pins. Behaviour at the ports is given in
"Tours-IPB Ports and Registers" and the design in "Tours-IPB Specification".

The hand-off layout is that of release 1.0, built by ``make signoff`` from a
clean checkout of commit ``0c8dca2`` (run record "Release 1.0"). It is 219.51
by 146.34 um and holds 56,326 standard cells and nine SRAM macros.


Clocks and Resets
=================

Clocks
------

The block has the two clock pins listed in the table below, at the places
that the DEF of the hand-off layout gives. Neither clock is divided or
generated inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 12 34

   * - Pin
     - Edge and place
     - Functional mode
     - Shift and capture
     - Contents
   * - ``clk_l2``
     - south, M5, x = 116.556 um
     - 850 MHz (1176.47 ps)
     - 100 MHz
     - every port except APB, scan chains 0 to 6
   * - ``pclk``
     - west, M4, y = 97.932 um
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

Clock arrival
-------------

The port budgets count from the mean clock arrival at the block's registers,
so the chip must time its side of a port against the clock at those registers
and not at the pin. The table below gives that arrival on the layout of
``b86095e``, read with OpenSTA from the netlist and SPEF of the views under the functional
constraints, which derate by 5%. The arrival of one flop is taken as the mean
of its early and late arrival of the rising edge. The port registers are the
flops that end a path from an input port or start a path to an output port.
The reading was made by a short script in the build folder, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 20 40

   * - Clock
     - Corner
     - Flops
     - Mean arrival (ps)
     - Port registers (ps)
   * - ``clk_l2``
     - SS
     - 14,159
     - 261.6
     - 244.8 to 275.0
   * - ``clk_l2``
     - FF
     - 14,159
     - 145.8
     - 130.3 to 153.7
   * - ``pclk``
     - SS
     - 84
     - 95.7
     - 94.6 to 96.4
   * - ``pclk``
     - FF
     - 84
     - 53.0
     - 51.5 to 53.9

Sign-off's clocks check of the release run put the clk_l2 port registers
within 33.5 ps of their mean arrival at SS (251.9 ps), 20.1 ps at TT and
17.6 ps at FF, within its limit of 58.8 ps but over the 30 ps that the
specification sets for the tree, and the pclk port registers within 1.2 ps.
The table above was not read again on the hand-off layout. The timing models
carry the clock tree in their arcs and as minimum and maximum clock tree path
arcs on ``clk_l2`` and ``pclk``, from which the chip's clock tree can be
balanced against the neighbours' flops.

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
     - south, next to ``clk_l2``
     - two flops on clk_l2, and two flops on pclk that drive
       ``STATUS.L2_IN_RESET``
   * - ``presetn``
     - west, next to ``pclk``
     - two flops on pclk

Each synchronizer is a pair of scan flops with a synchronous reset, since no
ASAP7 scan flop has an asynchronous one. A domain enters reset within 3 cycles
of its pin falling and leaves it within 3 cycles of the pin rising. A reset pin
must therefore stay low for at least 3 cycles of its running clock, and a reset
asserted while its clock is stopped takes effect only when the clock starts.
The path from each reset pin to its first synchronizer flop is bounded at
1000 ps and is not timed against either clock.

The table below gives what a reset of each domain does, and when the first
access after it is taken.

.. list-table::
   :header-rows: 1
   :widths: 13 31 28 28

   * - Reset
     - Inside the block
     - At the ports
     - First access after it
   * - ``rst_l2_n`` alone
     - Lines, outstanding entries, queues, pipelines, counters and parity
       injection are cleared, and the 8 cascade credits are restored. The
       filter counters are set to 2 by a sweep of 256 cycles. The APB
       registers keep their values and are transferred to clk_l2 after the
       release.
     - ``cand_ready``, ``fill_ready`` and ``dmd_ready`` are low, and no line
       invalidation is taken, from the first cycle of the synchronized reset
       until initialization ends. Transfers in flight are lost.
     - Initialization ends within 300 clk_l2 cycles of the release, with pclk
       running and ``presetn`` high. A transfer waiting at a port is taken in
       the first cycle in which its ready is high, and the first candidate is
       filtered with the programmed settings.
   * - ``presetn`` alone
     - The APB registers return to their reset values, which are then
       transferred to clk_l2. Commands not yet sent are dropped.
     - ``apb_pready`` is low during the reset. Traffic on the clk_l2 ports and
       the counters go on.
     - The pclk domain leaves reset within 3 pclk cycles of the release. An
       access that starts in the first pclk cycle after that completes
       normally, and an access started earlier waits with ``apb_pready`` low
       and then completes.
   * - both
     - as for each reset alone
     - as for each reset alone
     - The clk_l2 ports open only after the reset values have been
       transferred.

The testbench's ``reset_l2`` and ``reset_apb`` runs apply each reset alone, in
mid-traffic, and with a transfer waiting for the first cycle after it. Run in
the simulator on the RTL of ``2643f43`` with the testbench of ``a677684``
(seed 1), ``reset_l2`` saw ``cand_ready``, ``fill_ready`` and ``dmd_ready``
rise 259 clk_l2 cycles after ``rst_l2_n`` rose, and took the waiting transfer
at each port in that cycle. Both runs passed.

The L1I, L2 and prefetcher must share ``rst_l2_n``. While it is asserted they
hold their valids and ``casc_credit`` low, and after it they return no fill or
credit for a request or cascade made before it.

Both resets must be asserted when the block leaves scan, because shift and
capture modes hold both synchronized resets inactive and the flops keep the
last pattern. ``rst_l2_n`` and ``presetn`` are asserted before ``scan_mode`` and
``scan_en`` return to 0, and are held for at least 3 cycles of each clock after
``scan_mode`` has fallen, with both clocks running.


Credit Loop and Grant
=====================

Cascade credits
---------------

The cascade port has no ready, and the L2 must take every line with
``casc_valid`` high. The block holds ``CASC_CREDITS`` = 8 credits after a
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
       accepted per cycle.
   * - later than 4 cycles
     - A promotion waits until its normal-priority cascade has a credit, so a
       hit can take more than 6 cycles to promote. ``dmd_ready`` falls when 6
       lookups hold claims. No line is lost.
   * - withheld
     - Promotions and their cascades stop, then ``dmd_ready`` falls.
       ``fill_ready`` stays high, and each waiting line is cascaded once
       credits return.

The promotion rates that the testbench measured on this loop are listed in
"Tours-IPB Specification", Figures.

Promotion grant
---------------

``prom_valid`` is a request to the L1I fill multiplexer and ``prom_grant`` is
its grant. A promotion is transferred in each cycle in which both are high,
and the multiplexer may raise ``prom_grant`` in any cycle, whether or not
``prom_valid`` is high. The block holds ``prom_valid`` and the payload until
the grant. The latency of 6 cycles and one promotion a cycle need
``prom_grant`` high. While it is low, up to 7 hits wait for their promotion,
one in the output register and 6 in the buffer, and ``dmd_ready`` then stays
low. Each hit is promoted once after the grant returns.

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
the scan controls, and the line invalidations of the next section) are listed
in "Tours-IPB Ports and Registers", section 3.5.


Line Invalidation and L2 Ordering
=================================

The buffer holds lines that neither the L2 nor the coherence directory
tracks, so the L2 must invalidate a line here before it completes a store to
it or gives another cache ownership of it. This applies to each line that the
L2 has returned by a fill, and to each line whose prefetch request it has
taken and not yet answered. The L2 raises ``fill_inv_valid`` with the line
address on ``fill_inv_paddr`` and holds both until ``fill_inv_ready``, which
the block raises for one cycle once the line, its outstanding fill, its queued
cascades and any promotion copy not yet sent are gone. This takes at most 24
cycles and waits for neither ``prom_grant`` nor ``casc_credit``. The three
pins are timed with the other south ports (``fill_``).

A cascade of the line transferred in or before the cycle of ``fill_inv_ready``
is older than the store. The L2 must therefore drop the line from itself, and
back-invalidate the L1I, after that cycle, so that a promotion already offered
to the L1I with the old data is discarded there under assumption 1 of
`Assumptions on the L1I`_. While an invalidation is in progress,
``dmd_ready`` and ``fill_ready`` are low, so each invalidation costs the L1I up
to about 15 lookup cycles. ``INVALIDATE_ALL`` stays for software.


Port Budgets
============

Every port except the clocks and resets has a register next to its pin. The
budgets count from the mean clock arrival at the block's registers, which
`Clock arrival`_ gives. The table below gives the external delay that the chip
may use, for inputs and outputs alike, at the slow corner (SS, 0.63 V, 100 C).
The minimum delay of each port is 0 from the same point.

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
     - 470.6 functional, 4000 shift and capture
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - W
     - pclk
     - 4000
     -

The time left inside is the period less the setup uncertainty of 35 ps, an
on-chip variation allowance of 5% of the period and the external delay, as
"Tours-IPB Specification", Timing Budget, derives it. Hold is checked with an
uncertainty of 8 ps at the slow and fast corners. In shift and capture modes
every port has an external delay of 4000 ps, 40% of the 10 ns period of its
clock.


Scan
====

Modes and chains
----------------

The block has full scan with eight chains and the three modes of the table
below. The test modes run both clocks at 100 MHz. In both, ``scan_mode`` holds
every clock gate transparent and both synchronized resets inactive.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Flops take
   * - functional
     - 0
     - 0
     - their functional inputs, at 850 MHz on clk_l2
   * - shift
     - 1
     - 1
     - the previous flop of their chain
   * - capture
     - 1
     - 0
     - their functional inputs, on one pulse of their clock

Capture is constrained at 100 MHz for stuck-at patterns. No at-speed capture
is constrained, so transition patterns must not be applied to the block. The
clocks stay asynchronous in capture mode, and a pattern that pulses both
clocks must mask every flop that a crossing of "Tours-IPB Specification",
section 8.1, feeds. The reset pins still reach the first flops of their
synchronizers, which capture them like any other flop.

Chains 0 to 6 hold the clk_l2 flops and chain 7 the pclk flops, so no chain
crosses a clock. The chains are stitched by location after global placement.
The clk_l2 flops are split into seven bands of equal count by height, and each
band is walked in rows that start and end at the west edge, where the scan
pins are. After the clock tree is built each chain is walked again to keep its
links on one clock leaf, with its first and last flops unchanged. The first
stage of a synchronizer never ends a chain.

Each link joins the QN output of a flop to the SI input of the next, so each
flop inverts the bit that it passes on, and inverters added by timing repair
on some links add to the count. A chain's output is the complement of its
input when the number of inversions along it is odd. The table below gives
each chain as ``checks/scan_chains.py`` traces it from the netlist of the
hand-off layout. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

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

Scan enable
-----------

``scan_en`` drives the SE pin of each scan flop and the test enable of the
clock gates through a tree of buffers behind the buffers at the pin. The
stitch builds the tree with a buffer for each run of 24 flops along a chain
and a buffer for each 24 of those, and timing repair has sized and split it
since. ``scan_en`` and ``scan_mode`` are timed at 40% of the shift period
(4 ns), and the chip's distribution of these controls must fit the rest of
that budget. Each sign-off mode holds both at the values of the table in
`Modes and chains`_, so the change of ``scan_en`` between shift and capture is
timed by none of them. The layout flow times ``scan_en`` into the clk_l2
flops at the functional clock with an external delay of 470.6 ps, far tighter
than the test clock.


Supply Pins and IR Drop
=======================

Straps
------

The supply pins are the M7 straps of VDD and VSS. They run from the south edge
to the north edge across the whole block, and the chip's grid can meet them
only at those two ends, since the block has no layer above M7. The table
below gives the straps of the hand-off layout, as its DEF and LEF hold them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - VDD
     - VSS
   * - Layer, direction
     - M7, north to south
     - M7, north to south
   * - Width
     - 0.544 um
     - 0.544 um
   * - Straps
     - 46
     - 47
   * - Centre of the first and last strap
     - x = 6.088 and 213.448 um
     - x = 3.784 and 215.752 um
   * - Pitch
     - 4.608 um
     - 4.608 um

The block must be placed so that a chip M7 strap of the same net continues
each block strap beyond the south and north edges, and each strap must be fed
at both ends. The abstract obstructs M1 to M7 over the whole die, so no chip
wire passes over the block.

Strap currents
--------------

The currents below are those of sign-off's ir check on the hand-off layout
of commit ``0c8dca2``, which fed each rail at the ends of the M7 straps alone
at 0.63 V. The loads were the power that sign-off measured on the testbench's
workload in the same run, 20.43 mW in all. The nine macros draw
15.27 mW of it at the specification's figures and the standard cells
5.16 mW. The sentences and the table below are generated by ``python3
flow/strap_currents.py build/signoff/tours_ipb/ir`` from the current files of
that check. Each row pairs a VDD strap with the VSS strap 2.304 um west of it,
and the last VSS strap has no VDD partner.

.. generated by flow/strap_currents.py from build/signoff/tours_ipb/ir

VDD has 46 straps, which carry 32.42 mA in all, 14.80 mA at the south edge and
17.62 mA at the north edge. One strap carries at most 0.848 mA, and one end at
most 0.537 mA.

VSS has 47 straps, which carry 32.42 mA in all, 14.41 mA at the south edge and
18.01 mA at the north edge. One strap carries at most 0.933 mA, and one end at
most 0.632 mA.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pair
     - VDD x (um)
     - VDD south (mA)
     - VDD north (mA)
     - VSS x (um)
     - VSS south (mA)
     - VSS north (mA)
   * - 0
     - 6.088
     - 0.268
     - 0.315
     - 3.784
     - 0.251
     - 0.271
   * - 1
     - 10.696
     - 0.264
     - 0.307
     - 8.392
     - 0.248
     - 0.273
   * - 2
     - 15.304
     - 0.264
     - 0.316
     - 13.000
     - 0.247
     - 0.279
   * - 3
     - 19.912
     - 0.268
     - 0.338
     - 17.608
     - 0.248
     - 0.291
   * - 4
     - 24.520
     - 0.268
     - 0.358
     - 22.216
     - 0.251
     - 0.312
   * - 5
     - 29.128
     - 0.270
     - 0.393
     - 26.824
     - 0.255
     - 0.352
   * - 6
     - 33.736
     - 0.273
     - 0.429
     - 31.432
     - 0.259
     - 0.439
   * - 7
     - 38.344
     - 0.278
     - 0.435
     - 36.040
     - 0.269
     - 0.490
   * - 8
     - 42.952
     - 0.284
     - 0.453
     - 40.648
     - 0.270
     - 0.430
   * - 9
     - 47.560
     - 0.292
     - 0.479
     - 45.256
     - 0.273
     - 0.414
   * - 10
     - 52.168
     - 0.302
     - 0.527
     - 49.864
     - 0.279
     - 0.445
   * - 11
     - 56.776
     - 0.306
     - 0.534
     - 54.472
     - 0.287
     - 0.629
   * - 12
     - 61.384
     - 0.311
     - 0.537
     - 59.080
     - 0.295
     - 0.632
   * - 13
     - 65.992
     - 0.316
     - 0.530
     - 63.688
     - 0.304
     - 0.629
   * - 14
     - 70.600
     - 0.321
     - 0.508
     - 68.296
     - 0.316
     - 0.600
   * - 15
     - 75.208
     - 0.326
     - 0.495
     - 72.904
     - 0.314
     - 0.462
   * - 16
     - 79.816
     - 0.332
     - 0.502
     - 77.512
     - 0.315
     - 0.464
   * - 17
     - 84.424
     - 0.335
     - 0.480
     - 82.120
     - 0.318
     - 0.531
   * - 18
     - 89.032
     - 0.335
     - 0.465
     - 86.728
     - 0.320
     - 0.540
   * - 19
     - 93.640
     - 0.336
     - 0.429
     - 91.336
     - 0.324
     - 0.442
   * - 20
     - 98.248
     - 0.338
     - 0.402
     - 95.944
     - 0.330
     - 0.404
   * - 21
     - 102.856
     - 0.340
     - 0.384
     - 100.552
     - 0.337
     - 0.387
   * - 22
     - 107.464
     - 0.342
     - 0.373
     - 105.160
     - 0.329
     - 0.371
   * - 23
     - 112.072
     - 0.348
     - 0.375
     - 109.768
     - 0.328
     - 0.364
   * - 24
     - 116.680
     - 0.345
     - 0.365
     - 114.376
     - 0.327
     - 0.359
   * - 25
     - 121.288
     - 0.342
     - 0.357
     - 118.984
     - 0.327
     - 0.357
   * - 26
     - 125.896
     - 0.340
     - 0.353
     - 123.592
     - 0.327
     - 0.356
   * - 27
     - 130.504
     - 0.340
     - 0.351
     - 128.200
     - 0.330
     - 0.357
   * - 28
     - 135.112
     - 0.340
     - 0.349
     - 132.808
     - 0.332
     - 0.356
   * - 29
     - 139.720
     - 0.341
     - 0.346
     - 137.416
     - 0.326
     - 0.350
   * - 30
     - 144.328
     - 0.346
     - 0.348
     - 142.024
     - 0.326
     - 0.344
   * - 31
     - 148.936
     - 0.345
     - 0.337
     - 146.632
     - 0.326
     - 0.339
   * - 32
     - 153.544
     - 0.343
     - 0.330
     - 151.240
     - 0.328
     - 0.334
   * - 33
     - 158.152
     - 0.343
     - 0.326
     - 155.848
     - 0.330
     - 0.331
   * - 34
     - 162.760
     - 0.343
     - 0.323
     - 160.456
     - 0.340
     - 0.332
   * - 35
     - 167.368
     - 0.342
     - 0.321
     - 165.064
     - 0.337
     - 0.327
   * - 36
     - 171.976
     - 0.343
     - 0.321
     - 169.672
     - 0.330
     - 0.322
   * - 37
     - 176.584
     - 0.346
     - 0.325
     - 174.280
     - 0.327
     - 0.318
   * - 38
     - 181.192
     - 0.342
     - 0.317
     - 178.888
     - 0.325
     - 0.315
   * - 39
     - 185.800
     - 0.339
     - 0.313
     - 183.496
     - 0.324
     - 0.313
   * - 40
     - 190.408
     - 0.337
     - 0.311
     - 188.104
     - 0.322
     - 0.312
   * - 41
     - 195.016
     - 0.335
     - 0.310
     - 192.712
     - 0.328
     - 0.315
   * - 42
     - 199.624
     - 0.334
     - 0.310
     - 197.320
     - 0.319
     - 0.311
   * - 43
     - 204.232
     - 0.333
     - 0.312
     - 201.928
     - 0.311
     - 0.308
   * - 44
     - 208.840
     - 0.335
     - 0.318
     - 206.536
     - 0.305
     - 0.305
   * - 45
     - 213.448
     - 0.333
     - 0.317
     - 211.144
     - 0.301
     - 0.303
   * - 46
     -
     -
     -
     - 215.752
     - 0.293
     - 0.299

IR-drop share
-------------

In a hierarchy the drops of the levels add, so the chip's static IR budget is
shared out between the chip's grid and the block. The block's limit is 2.5%
of each rail, counted from the ends of the M7 straps. The chip must reserve
that 2.5% for the block and hold the drop of the chip grid, from its supply to
the strap ends, to the rest of its budget. The table below gives the drop that
sign-off's ir check measured on the hand-off layout at the power of
`Strap currents`_.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Limit
     - Worst drop
     - Average drop
   * - VDD
     - 2.5% (15.75 mV)
     - 11.8 mV (1.87%)
     - 5.66 mV
   * - VSS
     - 2.5% (15.75 mV)
     - 11.6 mV (1.83%)
     - 5.48 mV

The chip should budget the block at its limit and not at the measured drop,
because the measured drop follows the workload's activity and the macros'
stated power, and a later layout may use the margin. The chip's drop is
counted to the worst of the strap ends. The block's figure holds all ends at
one voltage, and with unequal ends no point in the block is worse than the
worst end by more than the block's drop. A difference between the south
and north edges also drives current through the block. One M7 strap measures
about 108 ohm end to end (269 squares at the platform's 0.401 ohm a square),
so the 46 VDD straps alone conduct about 0.43 mA for each millivolt between
the edges. The chip's analysis should therefore model the straps, or keep the
two edges close.


Hand-off Views
==============

The views are built by ``make views`` from the final layout, each by a make
target of its own (``views-gds``, ``views-lef``, ``views-netlist``,
``views-spef``, ``views-lib``, ``views-sdc``) and each in a session of its own.
A Liberty session reads one corner's standard-cell Liberty, the macro Liberty,
the final database, the SPEF of that corner and the functional constraints
without their ``set_driving_cell`` lines. The driving cells are left out
because a timing model counts the clock port's driver into every arc. With
several corners loaded in one session, the fast model took the slow
clock-to-output, which would hide hold misses at the level above. The SPEF is
extracted from the final DEF as sign-off extracts it, and equals sign-off's
parasitics.

The files are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tours_ipb.gds``
     - layout on M1 to M7 with the standard cells. The kit's memories have no
       layout, so each of the three macro cells holds its outline and its LEF
       pins, drawn and labelled, without obstructions. The chip's merge must
       replace these cells with the memories' layouts, not add to them.
   * - ``tours_ipb.lef``
     - abstract with the signal pins on the north, south and west edges, the
       M7 supply straps as pins, and obstructions over the whole die on M1 to
       M7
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
     - functional-mode constraints as sign-off reads them, resolved on the
       routed block
   * - ``tours_ipb_shift.sdc``
     - shift-mode constraints as sign-off reads them, resolved on the routed
       block
   * - ``tours_ipb_capture.sdc``
     - capture-mode constraints, resolved on the routed block (sign-off does
       not judge this mode)

The timing models are of the functional mode, in which ``scan_en`` and
``scan_mode`` are held at 0 and have no arcs. Their setup, hold and output arcs
count from the clock pins and hold the clock tree's insertion delay, but they
are nominal. The level above must set the block's 5% derate, early and late, on
cell and net delays of this cell, and its own clock uncertainty. With that
derate the models came within 5.3 ps of sign-off's port slack at SS and FF,
and read the hold of outputs up to 3.6 ps better than sign-off (run record
"Hand-off Views of the Routed Block"). ``rst_l2_n`` and ``presetn`` carry setup
and hold arcs to their first synchronizer flops, which the level above should
replace by the bound on the reset pins given in `Resets`_. No timing model of
the shift or capture mode is written.

The platform gives one set of extraction rules, so the three SPEF files hold
the same parasitics. The macros have a typical timing view only, which serves
at every corner, so every path through a macro is an estimate. No arc of the
timing models passes through a macro, since every port has a register next to
its pin.


Stack Script
============

The M1 to M7 platform is derived from an installed ASAP7 platform of
OpenROAD-flow-scripts by ``setup/derive_platform.tcl``, which needs only
tclsh. The chip team runs it on its copy of the kit as follows.

.. code-block:: sh

   FLOW_HOME=/path/to/flow tclsh setup/derive_platform.tcl /path/to/asap7_m7

The script reads the kit from ``$FLOW_HOME/platforms/asap7`` and writes the
derived platform to the folder given, which it deletes first. Without
``FLOW_HOME`` it reads ``/opt/orfs/flow``, and without a folder it writes
``build/platform/asap7_m7`` in the checkout, which the flow takes as its
``PLATFORM_DIR``. ``make platform FLOW_HOME=/path/to/flow`` runs it into that
default folder. Make reruns the script only when the script has changed or its
output is missing, so ``build/platform`` must be removed after ``FLOW_HOME``
is changed.

The derived folder is a copy of the kit's platform with the changes of the
table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``lef/asap7_tech_1x_m7.lef``
     - replaces ``asap7_tech_1x_201209.lef``, without the layers V7, M8, V8,
       M9, V9 and Pad and the vias and via rules that touch them (VIA78,
       VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9)
   * - ``setRC.tcl``
     - no layer RC for the removed layers
   * - ``openRoad/make_tracks.tcl``
     - no routing tracks on the removed layers
   * - ``config.mk``
     - ``TECH_LEF`` names the derived LEF, and ``MAX_ROUTING_LAYER`` is fixed
       at M7
   * - ``KLayout/asap7.lyt``
     - base path and LEF file in the derived folder, and no layer map entry or
       connection of the removed layers
   * - ``KLayout/asap7.lyp``
     - no display entries for GDS layers 75 to 95
   * - ``macros/*.lib``
     - new copies of the three macros' Liberty without internal power and
       with zero leakage, timing unchanged

The script stops with an error when one of its edits finds no match or more
than one in the kit, when a macro Liberty does not strip cleanly, or when a
set-up file still names a removed layer, so a changed kit cannot give a partly
cut platform. ``make check-stack`` then checks that the derived technology LEF
ends at M7. The macro Liberty copies serve the block's power and IR
analysis, which adds the stated power of each macro. The chip's power analysis
must therefore read the kit's macro Liberty, or add the macro power itself.

At commit ``89db956`` the script was run on a copy of the installed kit under
another ``FLOW_HOME``. The platform that it gave differs from the one derived
from the installed kit only in the paths written into ``config.mk`` and
``asap7.lyt``, and ``checks/check_stack_lef.tcl`` printed
``check_stack_lef: PASS, 14 routing and cut layers, V0 to M7`` on its LEF.


Open Items
==========

The items below are open on the hand-off layout. Those of the block are kept
with their figures in ``signoff/pending``.

1. The filter decides one candidate per cycle, but with trigger PCs spread
   over all 256 filter words it loses 337 of 371 training updates per 1,000
   cycles, because decisions take the single port of the counter macro. With
   every word cache entry dirty when the stream moves to new words, the loss
   has no bound until a cycle without a candidate.
2. The latency bound of 6 cycles from lookup to promotion holds only while the
   L2 returns each credit within 4 cycles of taking a line. A later return
   delays promotions but loses none.
3. The block places at 51,223 cells and routes at 56,004, against the
   requirements' estimate of about 50,000, with ``OPT_ENTRIES`` at 24. The
   hold cells (4,010) and the clock tree (927) make most of the difference.
4. Capture is constrained at 100 MHz for stuck-at patterns only, and no
   at-speed capture is constrained. The change of ``scan_en`` between shift
   and capture is timed by no sign-off mode, because each holds it constant.
   A probe on the hand-off layout read at least 38.7 ps of hold and 5.4 ns of
   setup on those paths. The specification's limits give clocks and ports for
   the functional and shift modes only, and sign-off's sdc check fails on any
   other mode, so the sign-off configuration leaves the capture mode out. The
   capture constraints were timed once, on the layout of release 1.0, with
   setup and hold met at SS, TT and FF (run record "Capture Mode
   Constraints").
5. The kit has no antenna rules and no LVS deck. Sign-off traces the metal and
   vias of the GDS to the cells' pins and takes the macros as their LEF pins,
   and its DRC deck runs on a sample of the die's windows.
6. The macros have typical timing views only, so every path through them is
   an estimate. Their power in the IR analysis is the specification's figure,
   not a measurement, so the strap currents and drops are estimates too.
7. No shift-mode timing model is written, and DRC and LVS were not run on the
   views GDS, whose macro cells are abstracts (`Hand-off Views`_).
8. The kit gives no current density limits, so the strap currents were not
   judged for electromigration. The chip must check the current at each
   strap end against its current density rules.
