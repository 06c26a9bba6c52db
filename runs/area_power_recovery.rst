.. ------------------------------------------------------------------------------
.. area_power_recovery.rst  release 1.3, recovery of area and power
.. ------------------------------------------------------------------------------

===========================
Area and Power Recovery
===========================

.. sectnum::
   :suffix: .

Release 1.3 lays the block out again from RTL that holds the training turns of
release 1.2, with the outline, pins and pin order of release 1.2. This record
gives the layout of release 1.2 by class, the causes found, each trial and
what it gained, and the release run's figures. Every trial ran the whole flow
on the RTL of release 1.3 with ``NUM_CORES=8`` or 4, which gave the same
placement and clock tree.

Release 1.2 by Class
====================

The tables below come from ``checks/cell_classes.py`` on release 1.2's routed
netlist and from ``checks/power_classes.py`` on the same netlist and the
sign-off run of the ECO configuration of release 1.2 (workload, ``func``, SS).
The register clock pins are the flops' internal power with every flop pin but
the clock held at toggle density 0, in a second session on sign-off's inputs,
which first reproduced sign-off's 1.9203 mW of flop power.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Cells
     - mW
     - Share
   * - clock tree buffers
     - 936
     - 1.4147
     - 27.8%
   * - clock gates
     - 224
     - 0.2312
     - 4.5%
   * - register clock pins
     - 14,846
     - 1.2735
     - 25.0%
   * - registers
     - 14,846
     - 0.6468
     - 12.7%
   * - hold cells
     - 4,010
     - 0.0627
     - 1.2%
   * - repair buffers
     - 6,457
     - 0.7607
     - 14.9%
   * - other logic
     - 29,765
     - 0.7036
     - 13.8%
   * - standard cells
     - 56,238
     - 5.0933
     - 100%
   * - macros
     - 9
     - 15.2542
     -

The next table sorts release 1.2's hold cells by the end that each mends,
followed forward through hold cells, buffers and inverters.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - End
     - Cells
     - mW
   * - scan link (SI)
     - 2,945
     - 0.0078
   * - fill data input
     - 507
     - 0.0097
   * - macro input
     - 458
     - 0.0445
   * - other flop D input
     - 100
     - 0.0007

The clock network took 57% of the standard cells' power. The root clock
gate's branch (197 buffers, 218 clock gates and 1,063 registers below it,
open 83% of the workload) took 1.72 mW. The 232 leaf buffers with fewer than
12 sinks took 0.92 mW, 0.43 mW of it in the 61 that feed clock gates, mostly
BUFx10 to BUFx16f cells that toggle in most cycles. The hold cells took only
1.2%, so the hold margin is an area matter.

Causes
======

Hold margin
-----------

The flow repaired hold after the clock tree to 10 ps at every end, because at
4 ps sign-off had found misses at the data macros' write data. On release
1.1's routed layout, sign-off's timing session was reproduced to 0.01 ps, and
the flow's sessions were compared with it end by end. The table below gives
the flow's hold slack less sign-off's at the ends within 25 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ends
     - Placement estimate, median / 90% / 99% (ps)
     - Router's extraction, median / 99% / max (ps)
   * - data macro write data
     - +5.9 / +13.0 / +19.5
     - +3.4 / +6.9 / +8.1
   * - scan links
     - +0.4 / +2.5 / +5.5
     - +0.7 / +3.2 / +6.7
   * - fill data inputs
     - -4.2 / +5.3 / +15.1
     - -1.4 / +2.1 / +3.5
   * - other register inputs
     - +2.1 / +6.8 / +17.8
     - +0.3 / +4.3 / +6.4

The whole gap on the routed layout is the extraction. From the same rules the
router's extraction gives 14.9% more capacitance than OpenROAD's, which
sign-off runs, and sign-off's SPEF read into the flow's timer agrees with
sign-off to 0.1 ps at the median. The 10% derate on the macros' typical-only
views does not reach their hold check in either timer, and timing two corners
in one session changes no macro end. Apart from the margin, the global
routing stage's slew repair had sized 21 hold cells on write data nets into
two data macros up to BUFx2, which took about 45 ps of hold from each of 42
macro inputs. The five worst of sign-off's macro ends were among them.

Macro clocks
------------

The tag macros were clocked 4 to 53 ps after the registers' mean in releases
1.1 and 1.2. Their buffer was a copy of the nearest leaf buffer, no smaller
than BUFx4f, and a tag loads it with two clock pins of 25 fF: on the placement
of ``13c46e6`` the BUFx4f took 112 ps and drove the pins at 145 ps of slew at
SS. The clock tree step now sizes each macro's buffer for the aim.

Leakage
-------

On the first trial the standard cells took 5.2576 mW, 0.16 mW more than
release 1.2, and the leakage had grown from 0.354 to 0.489 mW. The trial held
3,112 SLVT and 7,638 LVT cells against release 1.2's 1,847 and 5,703, set by
synthesis (2,573 SLVT) and by setup repair.

Trials
======

The table below gives each trial. Cells are standard cells without spare,
fill, tap and decap cells. Setup and hold are sign-off's, ``func`` at SS and
FF, where sign-off ran; "flow" marks the flow's own final report.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 20

   * - Trial and change
     - Hold cells
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Cell power (mW)
     - Result
   * - release 1.2
     - 4,010
     - 56,238
     - +31.9
     - +1.7
     - 5.0933
     - reference
   * - 1: no margin at the clock tree step, macros +10 ps
     - 2,340
     - 54,574
     - +28.4
     - +1.5
     - 5.2576
     - hold cells on ``fill_id[4]`` ahead of its port buffer took 56 ps of
       setup; leakage up
   * - 2: as 1 with 4 ps
     - 2,590
     - not counted
     - +41.8
     - +0.1
     - not run
     - 250 hold cells more than trial 1
   * - 3: spares, macro buffers sized, density 0.52, hold repair keeps
       20 ps of setup
     - 2,153
     - 54,204
     - +66.2
     - -1.2
     - 5.4170
     - fill inputs missed hold after the ECO round on the router's
       extraction; global routing no longer overflowed
   * - 4: macros +15 ps, slew and hold again after the clock tree,
       fill inputs relieved, filter macro at the mean, global routing
       setup aim 25 ps
     - 3,468
     - 55,588
     - not run
     - not run
     - not run
     - 833 hold cells at macro inputs
   * - 5: ECO round on OpenROAD's extraction without via resistance,
       aim 2 ps, threshold recovery with a floor of 25 ps
     - 2,618
     - 54,721
     - +18.4
     - -4.0
     - 5.0061
     - leakage 0.240 mW; setup lost to recovery; ``fill_id[3]`` left
       short by the setup kept by hold repair
   * - 6: macros +6 ps
     - 2,161
     - 54,285
     - not run
     - not run
     - not run
     - 358 hold cells at macro inputs; the ECO round's extraction still
       lacked the vias' resistance, so its hold was not trusted
   * - 7: ECO round on the extraction of the hand-off SPEF (vias' resistance
       included), aim 5 ps, hold repair there free to take setup, setup
       repaired again after it, recovery floor 45 ps, clock gates and leaf
       buffers resized
     - 3,199
     - 55,317
     - +35.5
     - +4.9
     - not run
     - 1,089 hold cells in the ECO round, 2,052 at scan links in all
   * - release: as 7 with the ECO round aimed 2 ps past zero, global
       routing mending only misses beyond 5 ps, setup aimed at 35 ps in the
       ECO round
     - 2,330
     - 54,448
     - +35.3
     - +1.8
     - 4.940
     - every target but the power goal

Clock Gates
===========

The power goal was still missed by 0.101 mW on the layout of ``6ac2242``, so
the clock gates were measured next. On that layout's sign-off inputs (its
routed database, sign-off's SS parasitics and its workload activity), the
cells below were swapped in one OpenROAD session and the standard cells'
power summed again, with no timing kept. The session first gave sign-off's
own 4.9401 mW.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Cells swapped
     - Cells
     - mW
   * - SLVT clock gates to LVT
     - 106
     - -0.0834
   * - SLVT clock gates to RVT
     - 106
     - -0.1095
   * - every clock gate to RVT
     - 221
     - -0.1352
   * - ICGx6p67DC gates to ICGx3 RVT
     - 93
     - -0.1969
   * - SDFHx2 to SDFHx4 flops to SDFHx1
     - 404
     - -0.0123
   * - the same, and every LVT and SLVT flop to RVT
     - 560
     - -0.0272

The gates were large and SLVT because the clock tree step's setup repair
met the gates' enable checks with them: its first pass found its worst ends
at clock gate enables, at -97 ps. In a session of the ECO round on the routed
block, an SLVT ICGx6p67DC made LVT clocked its registers about 6 ps later at
SS and made RVT about 18 ps later, and RVT took up to 45 ps from its enable
check. The DC gates also load the leaf that feeds them with 5.75 fF at the
clock pin against 2.13 fF for ICGx1 to ICGx5. The trials below change the
gates in the ECO round ahead of its hold repair, which mends the ends that a
later clock leaves short (specification, sections 9 and 10.1). Power is the
standard cells' from sign-off's ``power`` check, and slack from its ``slack``
check, each run with ``--only`` on the trial's layout.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 12 12 10 10

   * - Trial and change
     - Gates
     - Hold cells
     - Cells
     - Slack (ps)
     - Cell power (mW)
     - Result
   * - 8: clock tree step picks leaf buffers and gates by least power,
       larger cells allowed at a higher threshold; ECO round takes each gate
       to the first cell, RVT before LVT and from its own size down, that
       keeps 45 ps of setup and moves no sink by more than 8 ps
     - 107
     - 2,475
     - 54,795
     - hold -4.4 at FF
     - 4.9386
     - ``fill_data[0]`` short of hold: the registers' mean had moved and
       the constraints were not read again; the new tree's leaves took
       0.031 mW more
   * - 9: tree step as released, spare gates held from the tree on;
       constraints read again after the gates
     - 110
     - 2,448
     - 54,821
     - setup +43.0, hold +0.2
     - 4.9200
     - gates -0.066 mW, but 34 ICGx3 became ICGx2p67DC, whose clock pin
       cost their leaves 0.030 mW
   * - 10: as 9, 20 ps and a floor of 35 ps
     - 219
     - 2,616
     - 54,989
     - hold -0.8 at FF
     - 4.8924
     - gates -0.110 mW; 168 more hold cells than trial 9
   * - 11: the tree of ``6ac2242``; each gate takes the cell of least power
       by the timer at the clock's activity, of any size at its threshold
       or a higher one, that keeps 45 ps and moves no sink by more than 8 ps
     - 176
     - 2,373
     - 54,491
     - setup +41.5, hold +1.1
     - 4.8260
     - gates -0.090 mW against ``6ac2242``; the release layout, power
       goal met (sections below)

Trials 8 to 10 rebuilt the clock tree, and each came out with 100 to 200
more hold and repair cells than ``6ac2242`` before the ECO round, which is
the spread of one tree against another, so trial 11 kept the tree of
``6ac2242``. The flops were left as they were: all of them together held
0.027 mW.

Release Layout
==============

The release layout is that of ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of ``d14bf70`` with an empty build folder, ``NUM_CORES=8``
(layout and views in 32 minutes). ``d14bf70`` changes the flow of
``e6e655c`` in no file; a first such build of ``e6e655c``, whose sign-off
runs were cut off, had logged the same hold cells, clock gate changes and
threshold changes. The synthesis, placement, clock tree and routing equal
those of ``6ac2242``: a clean build of ``ddcadbc``, whose spare cells carry
their planned masters, logged the same hold cells in the clock tree step,
and so did this run. The clock tree step logged the lines below, as in the
first release run of ``6ac2242``.

.. code-block:: text

   Clock cells: 195 of 328 leaf buffers and clock gates made smaller or less leaky
   Macro clock: ...g_pair[0].g_half[0] at 259.0 ps, -25.5 ps from the registers' mean
   Macro clock: ...g_pair[0].g_half[1] at 268.7 ps, -15.8 ps from the registers' mean
   Macro clock: ...g_pair[1].g_half[0] at 262.4 ps, -22.1 ps from the registers' mean
   Macro clock: ...g_pair[1].g_half[1] at 264.0 ps, -20.5 ps from the registers' mean
   Macro clock: u_core.u_filter       at 277.7 ps,  -6.8 ps from the registers' mean
   Macro clock: u_core.u_tag.g_way[0] at 257.0 ps, -27.5 ps from the registers' mean
   Macro clock: u_core.u_tag.g_way[1] at 257.7 ps, -26.9 ps from the registers' mean
   Macro clock: u_core.u_tag.g_way[2] at 268.2 ps, -16.4 ps from the registers' mean
   Macro clock: u_core.u_tag.g_way[3] at 274.4 ps, -10.1 ps from the registers' mean

These arrivals are the flow's, at SS on the placement's wires. Every tag
macro is now clocked ahead of the registers' mean, where releases 1.1 and 1.2
clocked them 4 to 53 ps after it. Tag way 3 lands 10 ps short of the aim of
20 ps and the filter macro 6.8 ps ahead of its aim at the mean, because the
feeds within 60 um arrive in steps that the buffer's size does not fully
trim. The ECO round's clock gate recovery came after these lines and clocks
the registers below 176 gates up to 8 ps later at SS, which moves the
registers' mean later and every macro further ahead of it by that mean's
shift, which was not logged.

The hold cells by step were 1,620 after the clock tree (97 in setup repair,
1,469 and 54 in the two hold passes), 169 at global routing and 584 in the
ECO round, which found its worst end at -19.6 ps before the round on
sign-off's parasitics. The round gave ``spare_filter_70`` its ICGx3 back and
changed 176 of the 224 clock gates, which the timer put at 0.146 mW less at
the clock's activity. It then raised the threshold of 4,545 SLVT cells to LVT
and 7,195 LVT cells to RVT. The table below sorts the 2,373 hold cells by
the end each mends. The first release run of ``6ac2242`` had 541 in the ECO
round and 2,330 in all, with 1,346 at scan links and 588 at fill inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - End
     - Release 1.2
     - Release 1.3
   * - scan link (SI)
     - 2,945
     - 1,415
   * - fill data input
     - 507
     - 565
   * - macro input
     - 458
     - 187
   * - other flop D input
     - 100
     - 206
   * - all
     - 4,010
     - 2,373

The spare cells are marked on the routed block below (``make
picture-spares``). The two larger groups stand beside the filter's update
slots and beside counter 16, and the eleven others on a grid over the core.

.. image:: tours_ipb_spares.png
   :width: 560
   :alt: The 419 spare cells in 13 groups on the routed block

Capture Mode
============

The capture mode (``scan_mode`` 1, ``scan_en`` 0, both clocks at 100 MHz,
every port at 40% of the period) is the third mode of sign-off's
configuration, and sign-off times it at every corner. The layout's repair
reads ``scan_mode`` as 0, so the routed netlist was also proved equal to the
RTL with ``scan_mode`` held at 1 and ``scan_en`` at 0, in the two steps of the
functional proof: the synthesis netlist against the RTL, and the routed
netlist against the synthesis register by register. On release 1.2's routed
netlist both steps ended EQUIVALENT (25.8 s and 12.0 s). On the release
layout of 1.3 both functional and both capture proofs ended EQUIVALENT
(``make checks``, check ``capture_equivalence``). A copy of the routed netlist
with the tag hit gate's test enable tied low passed the functional proof and
ended NOT-EQUIVALENT at that gate in the capture proof, as the check requires.
The RTL reads ``scan_mode`` in two places only, the clock gates' test enable
and the bypass of the three reset synchronizers. The repair reading
``scan_mode`` as 0 was therefore seen to change nothing that only holds in
functional mode. Shift mode is covered by the scan shift simulation through
all eight chains, which passed on the release netlist with the spares in
place, as did the four-state simulation.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 NUM_CORES=8`` from a
clean checkout of ``d14bf70`` with an empty build folder built the layout and
the views in 32 minutes, ran sign-off's ``--record`` run, which wrote
``runs/signoff.csv``, and the own checks beside it, which all passed
(``make checks``: floorplan, final layout, GDS layers, pin table, cell
classes, SLVT share 1.0%, four-state, scan shift, probe waits 63 and 17
cycles, equivalence in functional and capture mode, idle power 4.4% at SS
and 2.2% at TT). Sign-off refuses ``--record`` and ``--release`` in one run ("CI and
releases compare figures with the record; write it in a run of your own"),
so ``signoff run signoff/tours_ipb.toml --release -j 5 -D layout=...`` ran
beside it on the same layout, from a second checkout where sign-off's
``lock`` check compares the locked files, and its ``record`` check compares with the file that the first run
wrote. The ``--record`` run ended in SIGNOFF PASS with 27 checks passed in
80 minutes (lock and record not applicable there). The ``--release`` run
ended in SIGNOFF PASS with 29 checks passed in 133 minutes, ``lock`` (3
items) and ``record`` (49 items) among them, and frozen, antenna, rebuilt,
levels and faults not applicable. Its ``sdc`` check passed its 33 items, the
capture mode's audit among them.

.. code-block:: text

   PASS  goals        10 of 10 items passed
   PASS  record       49 of 49 items passed
   SIGNOFF PASS tours_ipb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths of the release layout are given below, from sign-off's
reports of the ``--record`` run.

.. code-block:: text

   setup func SS    +41.5 ps  u_core.u_tag.hit_line[3] -> u_core.u_filter.g_entry[4].u_gate.u_icg (enable)
                    +43.4 ps  u_core.u_tag.hit_line[3] -> u_core.u_filter.g_entry[4].data_q[14]
                    +44.4 ps  fill_id[0] -> u_core.u_fill.head_select[3]
   hold  func FF     +1.1 ps  u_core.u_dmd_port.valid -> u_core.u_demand.prom_free[2]
                     +1.2 ps  u_core.u_casc.g_slot[1].data_q[163] -> u_core.u_casc.g_slot[0].data_q[163]
   hold  func SS     +3.6 ps  fill_inv_paddr[31] -> u_core.u_invalidate.u_port.data[25]
   hold  capture FF  +1.1 ps  the same path as in func
   setup capture SS +731.7 ps u_cfg_cdc.snapshot[3] -> u_apb_regs.apb_prdata[3] (max delay, 1 ns)

Setup at SS is +41.5 ps against release 1.2's +31.9 ps, on the filter's
entry 4 clock gate enable from the tag hit line. The port path from
``fill_id`` to the fill buffer's head select, worst in the first release run
of ``6ac2242`` at +35.3 ps, comes third at +44.4 ps. Hold is +1.1 ps at FF in
every mode, on a register-to-register path of the demand port, and +3.6 ps
at SS. At TT, setup is +229.6 ps and hold +4.7 ps. In capture
and shift mode the clocks run at 100 MHz, so the worst setup is the
clock-crossing path under its maximum delay of 1 ns, +731.7 ps at SS. These
figures are read from sign-off's timing reports (``timing/MODE/CORNER``) of
the ``--record`` run.

Power
=====

Sign-off's power check of the ``--record`` run passed its items, and its
goal ``standard_cell_power_mw`` gave 4.826 mW against the bound of
4.8386 mW, 5.2% below release 1.2's 5.0933 mW. Total power at the workload
is 20.08 mW, of which the standard cells' leakage is 0.225 mW (0.354 mW in
release 1.2). The table below is ``make power-classes``
(``checks/power_classes.py``) on that run's report and the routed netlist,
beside the table of release 1.2 above. It sums to sign-off's ``power_mw`` of
20.0775 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 22 14

   * - Class
     - Release 1.2 cells
     - Release 1.2 (mW)
     - Release 1.3 cells
     - Release 1.3 (mW)
   * - clock tree buffers
     - 936
     - 1.4147
     - 794
     - 1.3068
   * - clock gates
     - 224
     - 0.2312
     - 224
     - 0.1519
   * - register clock pins
     - 14,846
     - 1.2735
     - 14,846
     - 1.2672
   * - registers
     - 14,846
     - 0.6468
     - 14,846
     - 0.6457
   * - hold cells
     - 4,010
     - 0.0627
     - 2,373
     - 0.0378
   * - repair buffers
     - 6,457
     - 0.7607
     - 6,756
     - 0.7686
   * - other logic
     - 29,765
     - 0.7036
     - 29,498
     - 0.6473
   * - spare cells
     - 0
     - 0
     - 419
     - 0.0007
   * - standard cells
     - 56,238
     - 5.0933
     - 54,491 and 419 spares
     - 4.8260
   * - macros
     - 9
     - 15.2542
     - 9
     - 15.2515

The clock tree buffers took 0.108 mW less, with 142 fewer buffers and 195 of
the 328 leaf buffers and clock gates made smaller or less leaky at the clock
tree step; the clock gates 0.079 mW, with the ECO round's gate recovery; the other logic 0.056 mW, with the threshold recovery;
and the hold cells 0.025 mW. The register clock pins and the registers,
which the RTL sets, stayed within 0.01 mW of release 1.2. The repair buffers
took 0.008 mW more. Behind the root gate, 607 buffers take 1.155 mW and the
218 clock gates below it 0.036 mW of their own; the leaf buffers of 1 to 4
clock gates take 0.285 mW, and the 104 inner buffers 0.248 mW.

Not Checked
===========

- The power goal is met by 0.013 mW only (4.826 against 4.8386 mW). The
  trunk of the clock tree and the 607 buffers behind the root gate, 1.155 mW,
  were left as built; merging or moving up the 218 gates below the root gate
  was not tried.
- Trials 2, 4 and 6 were not signed off, and trial 7's power was not
  measured. Trials 8 to 10 were signed off with ``--only`` for slack and
  power alone.
- The scan reorder's rule that prices a change of leaf (review case L11) was
  not changed, and the 1,415 scan-link hold cells were not analysed further.
- The macro clock offsets are the flow's, on the placement's wires, before
  the ECO round moved the registers' mean; sign-off's ``clocks`` check does
  not report them by macro.
- Glitch power is left out of sign-off's power, whose activity comes from a
  run without cell delays, and the macros' power is the specification's.
