.. ------------------------------------------------------------------------------
.. queue_drops_short_resets.rst  queue drops and short clk_l2 resets
.. ------------------------------------------------------------------------------

=========================================
Queue Drops and Short clk_l2 Resets
=========================================

.. sectnum::
   :suffix: .

Two faults of the RTL of release 1.3 (commit ``2d17ecc``) were found against
"Tours-IPB Ports and Registers". Both were present at 16, 24 and 32 entries,
and both needed the block laid out again.

Candidates Dropped Behind the Queue Head
========================================

The allocation queue was a ring of four entries, written at the tail and
emptied only at the head. A candidate that a lookup dropped, or whose line its
tag read found present, kept its entry until it reached the head, and the
queue counted as full with three live candidates in it. While the head waited
for a free table entry, or while lookups held the tag read port, a new
candidate was dropped for lack of room and never requested. Its duplicate
event (counter 2) was also made only at the head.

Two phases at the end of the races run test this at every place behind the
head. In the first, line P is valid, every table entry waits for a held fill,
and candidates A, C and D are offered with P among them, one a cycle, with P
at place 0 to 3. A new candidate E follows 5, 8 or 14 cycles after the first.
In the second, a lookup in every cycle holds the tag read port, a lookup of
one of four queued candidates drops it, and E follows 2 or 8 cycles later.
Both check the requests and their order and counters 2, 3, 5 and 14 exactly.
On the RTL of ``2d17ecc`` the races run failed at every size, for instance at
24 entries:

.. code-block:: text

   CHECK FAILED cycle 11523: line present at queue place 1, new candidate 5 cycles after the first: no request for E (000001772a), dropped though P's place was free
   CHECK FAILED cycle 22633: lookup of the candidate at queue place 1, new candidate 2 cycles later: no prefetch request for 000001f42c
   CHECK FAILED cycle 22916: lookup of the candidate at queue place 1, new candidate 2 cycles later: counter 3 rose by 1, expected 0

Commit ``f04030e`` keeps the four entries in fixed slots with an age matrix
of six flops. A candidate takes the lowest free slot, the head and the tag
read take the oldest, and a drop by a lookup, at the tag read or for a busy
set at the head frees the slot in its own cycle, where the candidate decided
in that cycle can take it. The duplicate event is counted at the drop. A line
found present is dropped in the cycle after its tag read data, so with P at
place 3 and E 5 cycles after the first candidate, E is decided before P's
read completes and is still dropped for lack of room. The phase accepts
either outcome there, with the counters of the outcome taken.

A clk_l2 Reset that pclk Does Not See
=====================================

``rst_l2_n`` may be low for 3 clk_l2 cycles, shorter than one pclk period.
The crossing's clk_l2 side cleared ``cfg_ack`` and ``snap_ack`` in reset, but
the pclk side held its request until it saw the acknowledge. After such a
reset the same configuration transfer was captured again, so its commands
ran twice (a data parity injection that one line had taken was armed again
for the next), and the counter snapshot was loaded again while pclk was
loading ``apb_prdata`` from it.

Two phases at the end of the reset_l2 run test this. The first writes
``CMD.INJECT_DATA_PARITY``, releases a held fill 0 to 30 cycles later, looks
the line up, and puts a 3-cycle reset between two pclk edges 3 to 6 cycles
after its promotion. Where that line took the injection, a later line must be
promoted without the error and cascaded, and counter 17 must stay 0. The
second counts 511 candidates and reads ``COUNT[0]`` with such a reset after
pclk edge 1 to 5 of the read. The read must complete without an error and
return 511, or 0 only from a snapshot taken after the reset. On the RTL of
``2d17ecc`` the reset_l2 run failed at every size:

.. code-block:: text

   MODEL MISMATCH cycle 16338: promotion of 0000000299 with prom_err 1, expected 0
   CHECK FAILED cycle 16387: fill 20 cycles after INJECT_DATA_PARITY, then a short reset: the injection that 0000000298 took before the reset was armed again after it
   CHECK FAILED cycle 23529: count read with a short reset 3 pclk edges and 0.4 ns after its setup: read returned 00000000, expected 000001ff (reset after pclk edge +3, pready from edge +5)

In ``f04030e`` the configuration acknowledge holds through a clk_l2 reset and
takes no new transfer during it, and the snapshot acknowledge has no reset
and is set only outside reset. A snapshot cut off by the reset is taken again
after it. The reference model now takes a fill while a data injection still
crosses, or the first fill after a reset that such an injection crossed, as
one that may or may not take it, and the line's promotion settles which.

Function Results
================

The table below gives the testbench before and after the change. Each run
was made in the simulator at 16, 24 and 32 entries (``make bench-entries``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - ``2d17ecc``
     - ``f04030e``
   * - races, queue phases (20 cases)
     - fails at every size
     - passes
   * - reset_l2, short-reset phases (26 cases)
     - fails at every size
     - passes
   * - the other ten runs
     - pass
     - pass
   * - filter run, training updates lost per 1,000 cycles
     - 225 of 368
     - 225 of 368

The filter run's figures did not move. None of its candidates is dropped as
a duplicate, and its other drops in the queue are at the head. With ``+filter_stream`` set to 10,000 and 20,000
cycles at ``96b2246`` the filter run lost 2,394 of 3,758 and 4,795 of 7,490
updates, so its steady-state loss is 240 of 373 updates per 1,000 cycles.
The four-state simulation of the RTL passed, with ``cfg_ack`` and
``snap_ack`` out of reset.

Layout
======

The block was laid out again from ``rtl/`` with the flow unchanged.
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``e120234``
built every stage and ended in SIGNOFF PASS, and every check of the project
passed. Sign-off's clocks check, however, put 13 port registers 32.6 to
35.2 ps ahead of the registers' mean at SS, against the 30 ps that the
specification sets for the tree, and inside sign-off's limit of 58.8 ps.

.. code-block:: text

   port_skew/func/SS/clk_l2 0.035211 ns (at most 0.058824), u_core.u_demand.ready_q$_DFF_P_/CLK at 0.2798, mean 0.315; 0 of 2603 port registers over

All 13 hang on two small leaves of the free branch, ``clknet_leaf_13_clk_l2``
(the fill buffer's control flops and ``u_fill.ready_q``) and
``clknet_leaf_14_clk_l2`` (``u_demand.ready_q`` and the demand and
invalidation port valids), each driven by a BUFx3. The clock tree step had
read the port registers at -13.3 to +17.2 ps on the placement's wires. The
same arrivals read in the router on the hand-off extraction gave -35.2 ps,
as sign-off did, and the next earliest port register was at -20.4 ps.

Commit ``b754c84`` adds a step to the ECO round, after its clock gate
recovery and ahead of its hold repair. It finds the port registers as the
clock tree step does and, for each buffered leaf whose port registers lie
more than 25 ps (``ECO_PORT_EARLY``) ahead of the mean at SS, puts a BUFx2
before the leaf's driver. Of the cells tried on the driver itself, a BUFx2
moved the leaf only 6 to 8 ps, and the HB delay cells took the slew at the
registers to 95 to 150 ps at SS. On the routed database of ``e120234`` the
round inserted the two buffers, and the port registers came to -20.5 to
+24.6 ps at SS on the hand-off extraction, with sign-off's setup, hold and
power unchanged (+41.6 ps, +1.1 ps at FF, 4.793 mW).

Release Run
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 NUM_CORES=8`` on a
clean checkout of ``b754c84`` with an empty build folder built every stage in
16 minutes. Sign-off's ``--record`` run ended as below, and every check of
the project passed.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 537 s
   PASS  clocks       24 of 24 items passed, 2337 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tours_ipb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tours_ipb.toml --release -j 10`` on the same build,
from a second checkout where the ``lock`` check compares the locked files,
ended in SIGNOFF PASS with 29 checks passed in 41 minutes, ``lock`` (3
items) and ``record`` (49 items) among them.

The ECO round's new step found the same two leaves and inserted the same two
buffers as on the trial:

.. code-block:: text

   ECO: leaf clknet_leaf_14_clk_l2 at -35.2 ps, a buffer before clkbuf_leaf_14_clk_l2
   ECO: leaf clknet_leaf_13_clk_l2 at -32.6 ps, a buffer before clkbuf_leaf_13_clk_l2
   ECO: port registers -19.9 to +23.1 ps from the registers' mean at SS

The table below compares the release run with release 1.3's (``d14bf70``)
and with the first layout of the mended RTL (``e120234``). Every figure is
sign-off's but the cell counts, which are ``checks/cell_classes.py``'s on
the routed netlist. Figures through a macro are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``d14bf70``
     - ``e120234``
     - ``b754c84``
   * - setup slack, ``func`` at SS
     - +41.5 ps
     - +41.6 ps
     - +41.6 ps
   * - hold slack at FF, every mode
     - +1.1 ps
     - +1.1 ps
     - +1.1 ps
   * - clk_l2 port registers from their mean, SS / TT / FF
     - 23.7 / 17.5 / 14.6 ps
     - 35.2 / 23.7 / 18.1 ps
     - 24.7 / 20.2 / 18.1 ps
   * - standard-cell power at the workload
     - 4.826 mW
     - 4.792 mW
     - 4.793 mW
   * - static IR drop, VDD / VSS
     - 1.83% / 1.80%
     - 1.87% / 1.81%
     - 1.87% / 1.81%
   * - hold cells
     - 2,373
     - 1,908
     - 1,907
   * - standard cells, placed / routed
     - 51,642 / 54,491
     - 51,998 / 54,581
     - 51,998 / 54,582
   * - standard-cell area
     - 9,681 um2
     - 9,709 um2
     - 9,709 um2

The worst setup path at SS runs from ``u_core.u_fill.read_ptr`` into the
write port of tag way 3 (+41.6 ps), then ``u_core.u_tag.down_line[5]`` to a
filter cache entry (+43.5 ps) and ``u_core.u_tag.rd_line[0]`` to
``u_core.u_demand.up_index[5]`` (+43.9 ps). The worst hold ends are the
cascade slots' data flops at FF (+1.1 ps), as in release 1.3. The port
register farthest from the mean is now a late one,
``u_core.u_casc.port_data_n[200]`` at +24.7 ps at SS.

The placed block grew by 356 cells, mostly the queue's slot muxes and the
age matrix, and the routed block by 91. Hold cells fell by 466: 978 mend
scan links in place of 1,415, 44 mend macro inputs in place of 187, and 679
mend fill data inputs in place of 565, with 206 at other ends in both. The
clock tree step clocked the data macros 19.4 to 24.9 ps ahead of the
registers' mean on the placement's wires, where release 1.3 had them 15.8 to
25.5 ps ahead. No setting of the flow changed between the two layouts but
the ECO round's new step, so these differences come from the placement and
clock tree of the changed netlist. They were not traced further.

``make power-classes`` split the 4.793 mW as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells in ``b754c84``
     - ``d14bf70`` (mW)
     - ``b754c84`` (mW)
   * - clock tree buffers
     - 775
     - 1.3068
     - 1.2939
   * - clock gates
     - 224
     - 0.1519
     - 0.1569
   * - register clock pins
     - 14,844
     - 1.2672
     - 1.2688
   * - registers
     - 14,844
     - 0.6457
     - 0.6424
   * - hold cells
     - 1,907
     - 0.0378
     - 0.0249
   * - repair buffers
     - 6,944
     - 0.7686
     - 0.7919
   * - other logic
     - 29,888
     - 0.6473
     - 0.6138

Not run: the macros have typical-only views, so the IR drop, the power and
every path through a macro are estimates. The trial of the ECO step on the
routed database of ``e120234`` was judged by sign-off's slack, electrical
and power checks and by the arrivals read in the router, not by a whole
sign-off run. The clock tree step's own port register report still reads
the placement's wires and was left as it is.
