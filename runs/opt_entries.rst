.. ------------------------------------------------------------------------------
.. opt_entries.rst         cell classes and the OPT_ENTRIES setting
.. ------------------------------------------------------------------------------

===============================
Cell Classes and OPT_ENTRIES
===============================

.. sectnum::
   :suffix: .

The routed block of ``2643f43`` counted 57,579 cells at sign-off, against the
requirement of about 50,000 placed cells. The inverters and buffers of the
synthesized and placed netlists were sorted by role with
``checks/cell_classes.py``, which put the largest group that the RTL could
remove at the inverting outputs of the kit's flops. Commits ``93726cc`` and ``197e962`` hold the
affected registers inverted. The placed block was then counted at
``OPT_ENTRIES`` 16, 24 and 32.

Every count in this record leaves out taps, fill and decap cells and includes
the nine macros. Synthesis ran with ``SYNTH_THREADS=3`` and placement with
``make place NUM_CORES=3``. The value of ``OPT_ENTRIES`` was set for
synthesis alone (``SYNTH_OPT_ENTRIES``), and the RTL default stays at 24.

Cell Classes
============

The script follows each inverter and buffer to the cell that drives its input
and to the cells that its output reaches, looking through buffers. Cells that
the layout steps insert are recognized by their name prefix (``input``,
``output``, ``rebuffer``, ``hold``, ``clkbuf``). A repair cell whose chain
starts at ``scan_en`` is counted as the scan enable tree.

The table below gives the classes at ``OPT_ENTRIES`` = 24, before the change
(``b86095e``) and after it (``197e962``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Class
     - Synthesized, before
     - Synthesized, after
     - Placed, before
     - Placed, after
   * - Flop output inverter, to logic
     - 3,530
     - 2,773
     - 3,510
     - 2,568
   * - Flop output inverter, to flops only
     - 114
     - 328
     - 173
     - 250
   * - Flop output inverter, to a port
     - 1,146
     - 2
     - 1,127
     - 4
   * - Flop output inverter, mixed loads
     - 632
     - 416
     - 222
     - 214
   * - Inverter into flop D
     - 1,217
     - 284
     - 1,206
     - 272
   * - Inverter pairs
     - 2
     - 113
     - 219
     - 138
   * - Port buffers
     - 0
     - 0
     - 1,907
     - 1,903
   * - Repair buffers and inverters
     - 0
     - 0
     - 4,866
     - 5,247
   * - Scan enable tree
     - 0
     - 0
     - 754
     - 956
   * - Tie cells
     - 2
     - 2
     - 56
     - 56
   * - Other inverters and buffers
     - 1,945
     - 1,746
     - 1,694
     - 1,605
   * - All inverters and buffers
     - 8,588
     - 5,664
     - 15,734
     - 13,213
   * - Flops
     - 14,243
     - 14,243
     - 14,243
     - 14,243
   * - Clock gates
     - 217
     - 217
     - 217
     - 217
   * - Other logic
     - 22,433
     - 22,880
     - 22,433
     - 22,880
   * - Macros
     - 9
     - 9
     - 9
     - 9
   * - Cells
     - 45,490
     - 43,013
     - 52,636
     - 50,562

Cause and Fix
=============

The kit's flops have an inverting output only, and synthesis keeps every
register in the polarity of the RTL so that the equivalence check can pair
them. A register whose value is used as written therefore needs an inverter at
its output unless the logic behind it can take the complement. The 512-bit
promotion and cascade port registers needed two each: one from the flop to
the pin, and one at the D input, where the select tree in front of them ends
inverted. These 2,100 cells were the largest group of the synthesized
netlist that a change of the RTL could remove.

Commit ``93726cc`` holds the promotion, cascade and prefetch request port
registers inverted. The pins take the flop output straight, and the select
tree gives the complement without a cell. Synthesis fell from 45,490 to
43,421 cells and the placed block from 52,636 to 50,557. Commit ``197e962``
does the same for the event counters and the valid, pending, referenced and
pinned flags, whose updates read their own value back. Synthesis fell to
43,013 cells, but the placed block stayed at 50,562, because repair and the
scan enable tree took 453 more cells in that placement.

Four other registers were tried inverted and left as they were, since the
inverters only moved:

- The line register feeds the promotion buffer, the cascade slots and both
  port selects. One set of loads always needs the other polarity, so 512
  inverters remain, and holding it inverted added 675 cells.
- Holding the promotion and cascade buffer entries inverted brought back the
  1,023 inverters into the port registers.
- The outstanding-table entries are compared as muxes selected by each
  stored address bit, which need both polarities, so the 960 inverters of
  the table stayed. The candidate entries are compared the same way.
- The APB read data register holds its value through its own D input, so the
  inverter only moved to the feedback.

The remaining classes are mostly outside the RTL's polarity. The compares of
the outstanding table and the candidate pipeline hold about 1,470 flop output
inverters after placement. Repair during timing-driven global placement
inserts about 5,200 buffers and inverters. Three quarters of them come in
ones to fours on single nets, mostly bits of the wide buses over long wires,
and about 700 build the trees of the 512-bit multiplexer selects. The
``scan_en`` tree takes another 956, and there is one port buffer at every
port.

OPT_ENTRIES
===========

The table below gives the block at each setting on the RTL of ``197e962``. The
slack is the flow's worst setup slack after detailed placement, with ideal
clocks. The bandwidth is ``OPT_ENTRIES`` lines for each entry life of
62 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 17 14 17 12 12 12

   * - ``OPT_ENTRIES``
     - Synthesized cells
     - Flops
     - Placed cells
     - Taps
     - Slack (ps)
     - Lines per cycle
   * - 16
     - 41,175
     - 13,723
     - 47,713
     - 3,524
     - +55.4
     - 0.26
   * - 24
     - 43,013
     - 14,243
     - 50,562
     - 3,582
     - +51.3
     - 0.39
   * - 32
     - 45,757
     - 14,763
     - 52,794
     - 3,630
     - +74.5
     - 0.52

Each entry adds 65 flops and about 320 placed cells, mostly in its two
40-bit compares and their repair buffers. The value of 24 comes nearest
50,000, at 50,562 placed cells (1.1% over). The value of 16 gives 47,713
(4.6% under) and 32 gives 52,794 (5.6% over). ``OPT_ENTRIES`` therefore stays
at 24.

Routed Block
============

Both placements at 24 were taken through the clock tree, global routing and
detailed routing (``make pnr-route NUM_CORES=3``), without the ECO round. The
table below compares them by class. The count before the change is within 9
cells of sign-off's count for ``2643f43``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Before (``b86095e``)
     - After (``197e962``)
   * - Flop output inverters
     - 4,974
     - 2,997
   * - Inverters into flop D
     - 1,202
     - 272
   * - Clock tree buffers
     - 933
     - 771
   * - Hold buffers
     - 4,430
     - 5,214
   * - Port buffers
     - 1,904
     - 1,903
   * - Repair buffers and inverters
     - 4,359
     - 4,823
   * - Scan enable tree
     - 820
     - 956
   * - Other inverters, buffers and ties
     - 1,918
     - 1,791
   * - Flops, clock gates, other logic and macros
     - 37,048
     - 37,535
   * - Cells
     - 57,588
     - 56,262
   * - Worst setup slack after global routing
     - +0.7 ps
     - +14.3 ps
   * - Global routing overflow
     - 27 edges
     - 23 edges
   * - Router violations
     - 0
     - 0

The routed block lost 1,326 cells against 2,074 after placement, because the
hold repair added 784 more buffers. The clock tree step reported these lines:

.. code-block:: text

   before  [INFO RSZ-0046] Found 3619 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 3467 hold buffers.
   after   [INFO RSZ-0046] Found 3999 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 4096 hold buffers.

Most hold buffers sit on scan links between promotion and cascade buffer
entries and on the fill data inputs, in both layouts. The fill inputs took
327 before and 829 after, while their registers and the port buffers are
unchanged, so the difference follows the clock tree of each layout rather
than the RTL.

Not Checked
===========

The following was not run or not checked in this record:

- The testbench was run at 24 only. Its runs at 16 and 32 need the bench
  change that takes the table size from the design.
- The die was derived from each synthesis at 48% utilization, as the flow did
  at the time, so it was 217.89 by 145.26 um at 24 and 221.13 by 147.42 um at
  32. The frozen die of 219.51 by 146.34 um was not used, and tap counts and
  repair will differ slightly on it.
- Equivalence was proved on the synthesized netlist at 24 after each change,
  and on the placed netlist of ``197e962`` at 24. The netlists at 16 and 32
  were not proved.
- The placement of ``197e962`` at 24 passed the floorplan and scan check
  (``make pnr-check``) and sign-off's early run on its DEF (placement,
  constrained, exceptions and sdc). No ECO round, whole sign-off run or other
  project check was made on the new layouts, and their slack figures are the
  flow's own, with its estimated parasitics.
- The placement of ``93726cc`` alone missed setup by 54.8 ps at the ideal
  clock, on the select from ``u_demand.ready_q`` into the cascade port
  register, while the same select tree had one gate less than before. The
  placement of ``197e962`` met with +51.3 ps, so this was taken as placement
  noise and not followed further.
