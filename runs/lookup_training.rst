.. ------------------------------------------------------------------------------
.. lookup_training.rst     release 1.5: one training update per lookup, scan
..                         order by clock leaf, hold round
.. ------------------------------------------------------------------------------

==========================================
Lookup Training with Several Candidates
==========================================

.. sectnum::
   :suffix: .

Release 1.5 mends one fault of release 1.4: a demand lookup that met two or
more candidates of its line trained the filter counter at the OR of their
indices, which can be the counter of an unrelated PC. This record gives the
fault, the mend and its test, and the layout of the mended RTL, on which the
flow's scan order and a new hold round brought the block back under its cell
target and met hold. Its release run missed one sign-off goal, the
standard-cell power at the workload. The record then splits that power,
gives the recoveries tried against it and the power round that met the goal,
and a second release run, whose audit of the functional timing ran past
sign-off's time-out, so release 1.5 is not signed off.

A Lookup Meeting Several Candidates
===================================

"Tours-IPB Ports and Registers", section 4.1, trains a counter up on a demand
lookup that meets a candidate of its line before allocation, and section 6
lets a lookup transferred from the cycle before a candidate to the cycle
after it meet it. A lookup's tag read is compared in one cycle against the
candidates in the allocation queue, in the filter decision stage and in the
filter read's port register. ``rtl/ipb_cand_pipe.sv`` of release 1.4 formed
the training index as the OR of the indices of every candidate met in that
cycle, and ``rtl/ipb_demand.sv`` made one update with it. With candidates of
PC indices 0x701 and 0x702 met together, the update went to 0x703.

Commit ``e3ff246`` trains only the oldest candidate met: the queue entry that
matches, since the queue holds a line at most once, else the decision stage,
else the port register. The lookup still makes one update, and counter 14
counts it once. A lookup that is the first to mark an outstanding entry trains
that entry's counter only, as before. An assertion holds that at most one
queue entry matches. The reference model (``25d454a``) trains the same
counter, and counts a candidate transferred in the cycle before the lookup as
met for certain only where it surely passed the filter. "Ports and
Registers", sections 4.1 and 4.3, now say which counter a lookup trains
(``db7ff41``, ``9ea5e19``).

The races run of the testbench gained five phases (``610c0d2``), each a
lookup that meets two or three candidates of its line, with different PCs,
at ``THRESHOLD`` 3: filtered candidates at the decision and the filter read;
a queued candidate with one at the decision; a queued one with one at the
filter read; all three; and lookups one cycle before, in and after the
candidate's cycle. After each, a candidate of a fresh line with each PC shows
which counters trained, and counter 14 must rise by one.

On the RTL of release 1.4 (``rtl/ipb_cand_pipe.sv`` of ``4e3143f`` in a
checkout of the testbench's commit) ``make bench-entries`` failed the races
run at 16, 24 and 32 entries with 10 check failures and 5 model mismatches
each, and passed the other 33 runs. At 24 entries:

.. code-block:: text

   CHECK FAILED cycle 28311: filtered at the decision and the filter read: candidates with the oldest index 701 filtered at THRESHOLD 3
   CHECK FAILED cycle 28311: filtered at the decision and the filter read: candidate with index 703 passed at THRESHOLD 3
   CHECK FAILED cycle 28427: queue and decision: candidate with index 713 passed at THRESHOLD 3
   CHECK FAILED cycle 28543: queue and filter read: candidate with index 723 passed at THRESHOLD 3
   CHECK FAILED cycle 28659: queue, decision and filter read: candidate with index 737 passed at THRESHOLD 3
   CHECK FAILED cycle 28776: three consecutive cycles: candidate with index 747 passed at THRESHOLD 3
   MODEL MISMATCH cycle 31012: cycle 28262: prefetch of 0000027db8 with counter 2 below threshold 3 and probes off
   BENCH FAIL races: 10 check failures, 5 model mismatches

With ``e3ff246`` all 36 runs pass. The counter 14 check was seen to fail on a
copy of the RTL that makes no training update ("counter 14 is 107, expected
108"). The five phases add about 2,200 cycles to the races run.

First Layout of the Mended RTL
==============================

A clean checkout of ``e3ff246`` laid out with the flow of release 1.4
(``make pnr-final views NUM_CORES=8``) gave 55,463 standard cells, over the
specification's target of 54,600, and sign-off's slack check missed hold at
FF at 4 of 31,359 ends:

.. code-block:: text

   hold -0.865 ps at FF, u_core.u_prom.g_entry[5].line_q[0] QN to u_core.u_casc.g_slot[2].line_q[0]/SI (func, shift, capture)

Setup at SS was +42.6 ps. Synthesis gave 45,677 cells, 414 more than
release 1.4, 388 of them inverters, most at flop outputs in the candidate
pipeline and the filter; the mend itself adds a 12-bit two-way select. The
worst setup path now runs from ``u_core.u_tag.rd_line[11]`` through the
line compare and the select into ``u_core.u_demand.up_index``. The block
placed at 52,570 cells in place of 51,998, and hold cells rose from 1,907 to
2,287, with scan links taking 1,443 of them in place of 978.

Scan order by clock leaf
------------------------

The clock tree step walks each chain again after the tree is built. Its walk
took the nearest of the next 30 flops of the placed order, with a change of
leaf priced at 10 um of wire. On this layout it left 7,656 links between
leaves and 7,346 into a leaf that does not lead by 10 ps at FF, and each such
link has almost no wire, so the derates on the two leaves' unshared branches
took its hold slack. Commit ``521ea4f`` walks each chain leaf by leaf: it
visits all of its flops on one leaf, nearest first, before it moves to the
nearest flop of another leaf, with a leaf that leads by 10 ps free and any
other priced at 10 um as before. The clock tree step's log on the same
placement:

.. code-block:: text

   Scan order: 12203 links between leaves before, 1631 after
   Scan order: 11966 links into a leaf that does not lead by 10.0 ps before, 1541 after
   Scan order: 45893 um of chain before, 62357 um after

The step's hold repair inserted 809 cells in place of 1,622, and the routed
block's scan link hold cells fell from 1,443 to 265. The chains grew by
4.8 mm of wire.

Hold round
----------

The ECO round repairs hold on sign-off's parasitics and then routes the nets
that it changed again, so their ends see wires that its repair did not read.
The miss above was one of them. Commit ``521ea4f`` adds a hold round after
the ECO round (``flow/eco_hold.tcl``): it extracts the round's block as
sign-off does, mends only the ends that miss hold, to the aim of 2 ps, with
every cell locked, and routes the nets whose pins changed. On the first
layout it logged:

.. code-block:: text

   ECO hold: 13 ends under zero, worst -1.06 ps
   [INFO RSZ-0046] Found 48 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.

On the layout with the new scan order it found no end under zero (worst
+1.57 ps) and changed nothing, and sign-off's slack check on that layout
passed with setup +43.5 ps at SS and hold +1.7 ps at FF.

First Release Run
=================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_CORES=8`` on a
clean checkout of ``82036fe`` with an empty build folder built every stage
and ran sign-off's ``--record`` run and the project's own checks. Every own
check passed. Sign-off ended as below, with every check passed but the goals:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 394 s
   PASS  clocks       24 of 24 items passed, 2359 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail standard_cell_power_mw: 4.8758 (at most 4.8386)
   SIGNOFF FAIL tours_ipb (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures give setup +43.5 ps at SS and hold +1.7 ps at FF. The run
rewrote ``runs/signoff.csv`` in its own checkout; that file was not taken
into the repository, which keeps release 1.4's record. The ``--release`` run
was not made.

The table below compares the layout with release 1.4's release run
(``b754c84``). The cell counts are ``checks/cell_classes.py``'s on the
routed netlist, and the power by class is ``make power-classes``'s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``b754c84``
     - ``82036fe``
   * - setup slack, ``func`` at SS
     - +41.6 ps
     - +43.5 ps
   * - hold slack at FF, every mode
     - +1.1 ps
     - +1.7 ps
   * - standard-cell power at the workload
     - 4.793 mW
     - 4.876 mW
   * - hold cells (scan links, fill inputs, macro inputs, other)
     - 1,907 (978, 679, 44, 206)
     - 1,141 (265, 516, 199, 161)
   * - standard cells, placed / routed
     - 51,998 / 54,582
     - 52,570 / 54,409
   * - synthesis cells (sign-off's ``synth_cells``)
     - not taken from the record
     - 45,668
   * - repair buffers and their power
     - 6,944, 0.7919 mW
     - 7,232, 0.8397 mW
   * - other logic and its power
     - 29,888, 0.6138 mW
     - 30,166, 0.6420 mW
   * - hold cells' power
     - 0.0249 mW
     - 0.0376 mW

The power rose by 0.083 mW, of which the repair buffers take 0.048 mW and
the other logic 0.028 mW, and release 1.4 had met the goal by 0.046 mW. The
cause was not traced: the larger synthesis of the mended RTL, the repair
buffers of its new critical path and the longer scan links, which toggle
with their flops in the functional mode, are candidates, and none was
measured alone.

Power at the Workload
=====================

``make platform`` and ``make pnr-final views NUM_CORES=8`` in a work tree at
``d4eaaf5``, whose flow is that of ``82036fe``, gave the same layout again,
and ``signoff run signoff/tours_ipb.toml --only slack,power`` on it gave
setup +43.5 ps, hold +1.7 ps and 4.876 mW of standard-cell power, as in the
release run. Sign-off takes the power with the SS Liberty, where the
standard cells leak 0.251 mW: the 1,464 SLVT cells 0.066 mW and the 23,370
LVT cells 0.070 mW. The trials below changed cells in a session of the
router on that layout, with sign-off's SS parasitics, the functional
constraints and propagated clocks (worst setup 43.06 ps there, against
sign-off's 43.50 ps), and then replayed the changes with ``replace_cell``
in a copy of sign-off's own power script, with its activity and
parasitics. Power is that of the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial on the routed layout of ``d4eaaf5``
     - Cells changed
     - Worst setup in the session
     - Standard-cell power
   * - none
     - 0
     - 43.06 ps
     - 4.8758 mW
   * - threshold recovery from 45 ps of slack, floor 45 ps
     - 99 SLVT, 450 LVT
     - 43.06 ps
     - 4.8663 mW
   * - threshold recovery from 35 ps, floor 35 ps
     - 223 SLVT, 730 LVT
     - 34.16 ps
     - 4.8549 mW
   * - threshold recovery from 25 ps, floor 25 ps
     - 270 SLVT, 968 LVT
     - 24.21 ps
     - 4.8470 mW
   * - the router's power recovery (``repair_timing -recover_power 100``),
       setup margin 25, 30, 35 or 40 ps
     - 0: each took all of its changes back
     - 43.06 ps
     - not taken
   * - next smaller sizes of the same function and threshold, from 45 ps,
       floor 45 ps, slew at the loads within 250 ps
     - 3,349
     - 32.89 ps
     - 4.8220 mW

The cells on the slowest paths keep their low thresholds, so threshold
recovery alone missed the goal even at a floor of 25 ps. The smaller
sizes saved 0.054 mW: 1,846 buffers 0.039 mW in their own power, 984
inverters 0.007 mW, 200 flops 0.002 mW, 319 other gates 0.0004 mW, and the
cells that drive them 0.006 mW through smaller input loads. Setup repair
sizes a cell up for the worst path through it at that moment and does not
size it back once later moves have given that path slack. The session's
worst setup fell to 32.89 ps although each change kept 45 ps at the
changed cell's pins; the cause was not traced, and the session estimates
the wires of nets whose pins changed.

Commit ``2240141`` added a size recovery to the ECO round after its last
setup repair, and started the threshold recovery at 45 ps in place of 60 ps.
Made for every kind of gate, it made 4,764 cells smaller and routed 8,811
nets again, and global routing left two gcell edges one track over their
derated capacity, with free tracks on both, so the overflow check stopped
the round. Limited to buffers and inverters it made 3,593 cells smaller,
routed 6,000 nets again and stopped at two edges, one of them at the same
place (57.0, 103.2 um) with the same nets. Commit ``35a9587`` routed the
nets that the congestion report names at such an edge once more, with the
other routes in place and the markers cleared, up to three times: the
first pass left one edge one track over, and the second none. That round
then routed, and the hold round found no end under zero (worst +0.18 ps)
and changed nothing. ``signoff run signoff/tours_ipb.toml --only
slack,power`` on this layout gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 933 s
   PASS  power        4 of 4 items passed, 1140 s
   figures: power_mw=20.122 period_ns=1.1765 setup_slack_ns=0.002519 hold_slack_ns=0.00017

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``d4eaaf5``
     - with the size recovery
   * - setup slack, ``func`` at SS
     - +43.5 ps
     - +2.5 ps
   * - hold slack at FF
     - +1.7 ps
     - +0.17 ps
   * - standard-cell power at the workload
     - 4.8758 mW
     - 4.8717 mW
   * - internal and switching power
     - 2.6477 and 2.0272 mW
     - 2.6260 and 1.9896 mW
   * - leakage power
     - 0.2513 mW
     - 0.3065 mW
   * - threshold recovery: SLVT to LVT, LVT to RVT
     - 4,198 and 7,570
     - 3,342 and 6,100

The smaller sizes took 0.059 mW off the internal and switching power, as the
trial on the routed layout had measured, but the threshold recovery after
detailed routing found the slack already spent and left 856 more SLVT and
1,470 more LVT cells, which leaked 0.055 mW more, so the power fell by 0.004
mW only. Setup fell to +2.5 ps, under the specification's floor of release
1.2's +31.9 ps ("Tours-IPB Specification", Hold margins). The trial had shown
about 10 ps of that loss within its session, before any net was routed again;
the worst paths of the routed layout were not read, so the cause of the rest
is not known. Commit ``97af343`` takes both changes out again, and the flow is
that of ``82036fe``. The power goal stays missed and listed in
``signoff/pending``. By reasoning from these figures, not by a trial: the
threshold and size recoveries draw on the same setup slack, so a recovery that
weighs a threshold raise against a smaller size for each cell by the power
each saves, made before detailed routing rather than in the ECO round, is the
next candidate.

Not run: the macros have typical-only views, so the IR drop, the power and
every path through a macro are estimates. The hold round was seen to mend
misses only on the first layout of ``e3ff246``, which was judged by the
router's log and not by sign-off; on the release layout it found none. The
new scan order was not compared with the old one on any RTL but that of
``e3ff246``. The differences in synthesis between release 1.4 and the mended
RTL beyond the select were not traced further.

The Power Round
===============

The worst path of the layout with the size recovery in the ECO round, read
afterwards from sign-off's report of that run, ran through ``INVx1`` cells
that drove 13 fF at 174 and 209 ps of slew; which of its cells the recovery
had changed was not traced. A session of the router on the routed layout of ``d4eaaf5``, with sign-off's SS
parasitics and the functional constraints, compared a path before and after
the smaller sizes of the first trial (buffers and inverters only, off the
clock network): the path from ``u_core.u_tag.rd_line[3]`` to
``u_core.u_demand.ready_q`` had the same cells and loads, but its slack fell
from 44.4 to 33.3 ps, because the slew at the outputs of its full adders had
grown from 60 to 77 ps and from 83 to 101 ps. The timer carries the worst
slew of a gate's inputs to its output, and smaller cells on the adders' other
inputs, whose own paths kept their slack, had slowed those inputs. A check at
the changed cell's own pins does not see this. Two more faults of the check
were found in the library: ``BUFx3`` and ``BUFx5`` load their input with
0.588 fF against 0.511 fF for ``BUFx4``, and ``BUFx6f`` with 1.119 fF against
0.796 fF for ``BUFx8``, so such a step slows the driver's other paths.

Trials in that session, with the power replayed in a copy of sign-off's power
script with its activity and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial on the routed layout of ``d4eaaf5``, from and with a floor of
       45 ps unless given
     - Cells changed
     - Worst setup in the session
     - Standard-cell power
   * - none
     - 0
     - 43.06 ps
     - 4.8758 mW
   * - smaller buffers and inverters off the clock network, checked at
       their own pins, slew within 250 ps
     - 2,794
     - 33.32 ps
     - 4.8290 mW
   * - the same, checked at the cells they drive too
     - 2,766
     - 42.67 ps
     - 4.8289 mW
   * - the same from and with a floor of 40 ps
     - 2,864
     - 39.02 ps
     - 4.8266 mW
   * - checked at the driven cells, then thresholds raised from 45 ps with a
       floor of 40 ps, also checked at the driven cells
     - 2,766, then 137 SLVT and 636 LVT
     - 40.01 ps
     - 4.8151 mW
   * - the same with the slew within 150 ps and no size that loads its
       driver more
     - 1,981, then 135 SLVT and 643 LVT
     - 40.05 ps
     - 4.8271 mW

Commit ``f321557`` adds a power round between the ECO round and the hold
round ("Tours-IPB Specification", Power). It reads the ECO round's block with
parasitics extracted as sign-off extracts them, makes buffers and inverters
smaller from 45 ps with a floor of 45 ps, checked at the cells they drive
too, and routes the nets on their pins again. The hold round, on its own
extraction of that block, then raises thresholds from 45 ps with a floor of
40 ps before its hold repair. The threshold recovery of the ECO round is
unchanged. Both trials below ran from the ECO round of the layout of
``f321557``'s flow, whose worst setup on its extraction was 43.06 ps as on
``d4eaaf5``, and were judged by ``signoff run signoff/tours_ipb.toml --only
slack,power``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - slew within 250 ps
     - slew within 150 ps
   * - buffers and inverters made smaller
     - 2,591
     - 1,696
   * - nets routed again
     - 4,148
     - 2,699
   * - thresholds raised in the hold round, SLVT and LVT
     - 166 and 687
     - 158 and 697
   * - worst setup and hold in the hold round's session
     - 34.81 and 0.94 ps
     - 37.74 and 0.30 ps
   * - setup slack, ``func`` at SS, sign-off
     - +35.3 ps
     - +37.8 ps
   * - worst hold slack, sign-off
     - +0.9 ps, at FF
     - +0.8 ps, at SS
   * - standard-cell power at the workload, sign-off
     - 4.7836 mW
     - 4.8090 mW

With a slew limit of 250 ps the worst path of the hold round's session ran
through ``rebuffer4476``, a ``BUFx5`` made a ``BUFx2`` that drove 35 loads
with 28.1 fF at 220 ps of slew; the path had kept 45 ps in the power round
and read 34.5 ps once the net was routed again. The limit of 150 ps keeps
such drivers larger, and the second trial kept 2.5 ps more of setup for
0.025 mW more power, still 0.030 mW under the goal. In both trials the power
fell further than the session had estimated (4.8151 and 4.8271 mW); the
routed nets were not compared with the estimate, so the cause is not known.
Hold kept less than on ``d4eaaf5`` (+1.7 ps), since the smaller loads speed
the drivers' other paths and the hold round mends only ends under zero.

Release Run of the Power Round
==============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 NUM_CORES=8`` on a
clean checkout of ``a42d1a4`` with an empty build folder built every stage,
ran sign-off's ``--record`` run and the project's own checks, which all
passed. The power round and the hold round repeated the second trial
exactly (1,696 cells made smaller, 2,699 nets routed again, 158 and 697
thresholds raised, worst hold 0.30 ps in the hold round's session).
Sign-off ended as below:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1208 s
   PASS  power        4 of 4 items passed, 2162 s
   ERROR sdc          0 of 1 items passed, 5043 s
           error run: openroad had not finished after 60 minutes
   ERROR clocks       0 of 1 items passed, 5043 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail pending/*: nothing fails under the pending row tours_ipb:goals: remove the row
   SIGNOFF FAIL tours_ipb (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The standard-cell power goal passed at 4.809 mW. The goals check failed only
on the pending row of that goal, which is now removed. The clocks, sdc,
constrained and exceptions checks share one audit of the functional timing
at SS, which had read 1,184 of the 1,920 input ports after hold when the
60-minute time-out ended it, where the whole clocks check of ``82036fe``
took 39 minutes. The cause was not traced. The configuration now triples
every time-out, and the four checks are listed in ``signoff/pending``. A run
of those four checks alone with that setting on the same build, beside the
CI run, had not reached the input ports' entries after hold within 50
minutes, and was stopped unfinished. The ``--release``
run was not made, and ``runs/signoff.csv`` keeps release 1.4's record.

The picture below shows the M7 wires of this run's routed block over the
macro outlines.

.. image:: tours_ipb_routed_1_5.png
   :width: 480
   :alt: M7 wires of release 1.5's routed block over the macro outlines

The table below compares the layout with the first release run, with the
cell counts of ``checks/cell_classes.py`` and the power by class of ``make
power-classes``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``82036fe``
     - ``a42d1a4``
   * - setup slack, ``func`` at SS
     - +43.5 ps
     - +37.8 ps
   * - hold slack, worst mode and corner
     - +1.7 ps
     - +0.8 ps (SS), +1.5 ps at FF
   * - standard-cell power at the workload
     - 4.876 mW
     - 4.809 mW
   * - leakage power
     - 0.251 mW
     - 0.233 mW
   * - hold cells, standard cells
     - 1,141, 54,409
     - 1,141, 54,409
   * - repair buffers' power
     - 0.8397 mW
     - 0.7943 mW
   * - other logic's power
     - 0.6420 mW
     - 0.6235 mW
   * - static IR drop
     - not taken from the record
     - 1.90%

Not run: the ``--release`` run, and a verdict of the clocks, sdc,
constrained and exceptions checks on this layout. The routed nets of the
power round were not compared with the session's estimate.
