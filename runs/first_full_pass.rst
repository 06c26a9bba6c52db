.. ------------------------------------------------------------------------------
.. first_full_pass.rst     first whole sign-off of the routed block
.. ------------------------------------------------------------------------------

==========================================
First Full Pass: Routed Block and Sign-Off
==========================================

.. sectnum::
   :suffix: .

The RTL of ``32694cf`` was taken from synthesis to GDS by ``make pnr-final
views`` with the flow of ``bbcf978``, and the whole sign-off configuration was
run on the result in both modes at the slow, typical and fast corners. Two
earlier routed layouts of older RTL had been run through sign-off on the way
there, and their failing lines led to the RTL changes listed below.

.. image:: tours_ipb_routed.png
   :width: 480
   :alt: Routed block, M7 wires and macro outlines

Earlier Passes
==============

The first routed layout was built from the trial netlist. Sign-off failed it
on four checks. Its power and gate-level runs failed because that netlist
predated fixes that the testbench had since found. The structure check named
unread inputs, which are now listed with their reason. Hold missed by 0.17 ps
on one fill input:

.. code-block:: text

   FAIL  slack      hold/func/FF: -0.00017 ns, fill_data[235] to
                    u_core.u_fill.g_entry[1].data_q[235]$_DFF_P_/D
   FAIL  structure  unread_input: 8 unread inputs not listed under [[allow]]
   ERROR power      the workload test=workload fails on the final netlist

The layout of ``44ae699`` passed slack in every mode and corner but failed the
crossing check on the reset synchronizer. The RTL had used its first stage to
close the ready outputs a cycle early:

.. code-block:: text

   FAIL  crossings  reset/rst_l2_n: stage 1 of 2 (u_l2_reset_sync.stage1) must
                    feed one flip-flop of its own clock and nothing else, and
                    feeds u_core.cand_ready_q, u_core.u_demand.ready_q, ...

Commit ``3406bf5`` gates each ready output with the synchronized reset
instead. Commit ``32694cf`` then fixed a fault that a new testbench phase had
found: a fill that carried the id of a request still shown at the port was
installed instead of counted as stray.

Result
======

Every check that applies passed in ``build/signoff/full3`` except ``record``,
which needs a first row in ``runs/signoff.csv``. The main figures are given
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Setup slack, ``func``, SS
     - +65.2 ps
     - 0
   * - Hold slack, FF
     - +3.1 ps
     - 0
   * - Port registers from the mean arrival (``port_skew_ns``)
     - 14.4 ps
     - 30 ps (plan)
   * - Clock insertion delay at SS, skew
     - 290 ps, 35 ps
     -
   * - Clock slew at TT
     - 31.5 ps
     - 60 ps
   * - Static IR drop, edge-fed
     - 1.92% (12.1 mV)
     - 2.5%
   * - Power in the workload run, cells and macros
     - 20.7 mW (macros 15.3 mW)
     -
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0
   * - Placed cells, utilization
     - 56,287, 54.9%
     - about 50,000
   * - Coverage of lines and branches
     - 99.0%, 99.3%
     - 90%
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 85%, 70%

The project's own checks passed on the same layout (``make checks``): the
floorplan and scan targets on the placed design, no shape above M7, SLVT at
5.4% of the cells, the four-state runs from power-up and on leaving shift
mode, the flush of all eight chains, and idle power at 6.7% of the workload's
at SS and 2.4% at TT.

Cells by Class
==============

The table below counts the cells of the placed and the final layout by class,
taps, fill and decap left out. Hold cells and port buffers, which the plan
put at about 5,000 together, came to 6,682 in the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - After placement
     - Final
   * - Flops (scan)
     - 14,164
     - 14,164
   * - Clock gates
     - 215
     - 215
   * - Clock tree buffers
     - 0
     - 666
   * - Hold cells and hold buffers
     - 0
     - 4,858
   * - Port buffers
     - 1,881
     - 1,824
   * - Other buffers and inverters
     - 12,729
     - 12,287
   * - Other logic
     - 22,001
     - 22,273
   * - Macros
     - 9
     - 9
   * - Total
     - 50,999
     - 56,296

Recorded Pass
=============

Finding C1 of the review of the credit claims changed the promotion queue
(``2c3e8ab``). The block was built again from that RTL and the whole
configuration was run with ``--record``, which wrote ``runs/signoff.csv``. It
ended in SIGNOFF PASS, with setup slack +48.9 ps at SS, hold slack +2.6 ps at
FF, port registers within 23.8 ps of the mean arrival and an IR drop of 1.96%.
The project's own checks passed on it, with idle power at 5.9% of the
workload's at SS and 2.3% at TT and SLVT at 4.0% of the cells.

Left Unchecked
==============

The kit has no antenna rules and no LVS deck, so sign-off traced the GDS's
metal to the cell pins and extracted no device. The DRC deck ran on 66 of the
die's 330 windows. The macros have typical timing views only, so every path
through them is an estimate, and their power is the specification's figure
rather than a model's. The three macros are black boxes in DRC and LVS.
Capture mode is not constrained, since the modes are ``func`` and ``shift``
only.
