.. ------------------------------------------------------------------------------
.. capture_mode.rst        scan capture mode constraints and their timing
.. ------------------------------------------------------------------------------

========================
Capture Mode Constraints
========================

.. sectnum::
   :suffix: .

The block had constraints for the functional and the shift mode only, so
capture cycles, with ``scan_mode`` at 1 and ``scan_en`` at 0, were timed by
no constraint. ``constraints/capture.sdc`` (commit ``5060dc5``) adds the
capture mode, and ``signoff/tours_ipb.toml`` (commit ``853626e``) timed and
searched it beside the other two until the mode was taken out again (section
"Limits of the Mode"). The mode was judged on the release layout of
``0c8dca2``, from a copy of the release build folder, with the command below.
It ran the checks that read the constraints, and no other check. It took
2 hours 20 minutes, almost all of it in the sdc check.

::

   signoff run signoff/tours_ipb.toml --only slack,electrical,crossings,sdc,constrained,exceptions \
       --out build/so_capture -j 3

The Mode
========

In capture mode every flop takes its functional input on one pulse of its
clock. ``scan_mode`` keeps every clock gate open through its test enable and
holds both synchronized resets inactive, as in shift mode, and ``scan_en`` at
0 selects the functional input of each scan flop. The constraints are those of
the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Constraint
     - Value
     - Reason
   * - ``clk_l2``, ``pclk``
     - 10,000 ps each, uncertainty 35 ps setup and 8 ps hold
     - stuck-at capture at the scan frequency of the requirements. No at-speed
       capture is constrained.
   * - ``scan_mode``, ``scan_en``
     - case analysis 1 and 0
     - the values of the mode
   * - every port
     - 4,000 ps input and output, minimum 0, from the mean clock arrival
     - 40% of the period, as in shift mode
   * - ``rst_l2_n``, ``presetn``
     - maximum delay 1,000 ps, clock latency ignored
     - the pins still reach the first flops of their synchronizers and stay
       asynchronous to both clocks
   * - crossings between ``pclk`` and ``clk_l2``
     - maximum delay 1,000 ps, no hold check
     - the clocks stay asynchronous. The flops hold a scanned-in state, so the
       handshake no longer keeps the held words stable, and a pattern that
       pulses both clocks must mask every flop that a crossing feeds.

Drivers, loads and derates are those of the other modes. The mode needs no
exception of its own. The case analysis on ``scan_mode`` removes the paths of
the synchronized resets and opens the clock gates.

Results
=======

The table below gives the verdict of each check of the run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Verdict
     - Items
   * - slack
     - pass
     - 54 of 54, 18 of them in capture mode
   * - electrical
     - pass
     - 19 of 19
   * - crossings
     - pass
     - 7 of 7, the capture netlist searched
   * - constrained
     - pass
     - 26 of 26
   * - exceptions
     - pass
     - 3 of 3, 21 exceptions over 321 endpoints (14 over 214 before)
   * - sdc
     - fail
     - 27 of 33, six items of the capture mode

The worst capture items of the slack check are the lines below.

::

   PASS setup/capture/SS  0.74854 ns (at least 0), u_cfg_cdc.held_enable$_DFFE_PP_/QN to u_cfg_cdc.l2_cfg_enable$_DFFE_PP_/D
   PASS hold/capture/SS   0.009882 ns (at least 0), u_core.u_counters.g_counter[15].g_count.count_n_q[0]$_DFF_P_/QN
                          to u_core.u_counters.g_counter[1].g_count.count_n_q[1]$_DFF_P_/SI
   PASS hold/capture/FF   0.003058 ns (at least 0), u_core.u_dmd_port.data[3]$_DFF_P_/QN
                          to u_core.u_cand.g_entry[1].words_q[52]$_DFFE_PP_/SI

The table below gives the worst setup and hold slack of each mode at each
corner. Before this change the capture column was not timed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slack (ps)
     - func
     - shift
     - capture
   * - setup, SS
     - +38.2
     - +748.5
     - +748.5
   * - setup, TT
     - +220.4
     - +838.7
     - +838.7
   * - setup, FF
     - +319.2
     - +884.7
     - +884.7
   * - hold, SS
     - +9.9
     - +9.9
     - +9.9
   * - hold, TT
     - +6.2
     - +6.2
     - +6.2
   * - hold, FF
     - +3.1
     - +3.1
     - +3.1

Setup in both test modes is set by the 1,000 ps bound on the crossings, and
every clocked path has more than 5 ns to spare. Hold does not depend on the
period, and capture times the functional paths on the same clock tree, with
fewer paths than the functional mode. A short script in the build folder, which
is not kept, compared sign-off's hold slack of each endpoint in the two modes
and found no endpoint worse in capture mode.
Of the 32,484 hold endpoints, 271 were better at SS and 267 at FF. At SS, 40 of
them had their worst functional path from the second flop of a reset
synchronizer, and gained up to 194.8 ps when ``scan_mode`` cut those paths.
The others gained less than 0.1 ps. Capture hold equals shift hold at every
endpoint at SS, and at all but 14 at TT and one at FF, because both modes hold
the resets inactive and the timer checks hold at both the D and the SI pin of
a scan flop whatever its SE pin holds.

No hold miss was found, so the flow needs no change for this layout. Because
every capture path is also a functional path on the same clock tree, the
flow's functional hold repair also covers capture.

Limits of the Mode
==================

The sdc check failed in capture mode, because the specification's limits in
``signoff/tours_ipb.limits.toml`` name only the functional and the shift mode.
Its failing items are the lines below.

::

   fail period/capture: clk_l2: 10 ns (at most 1.17647, the design's target_ns, where no [[timing.clock]] gives its period_ns)
   fail uncertainty/capture: clk_l2, pclk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.035])
   fail input_delay/capture: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 715 more: no [[timing.port]] gives input_ns
   fail output_delay/capture: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 1199 more: no [[timing.port]] gives output_ns
   fail driver/capture: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 719 more: ... no [[timing.port]] gives its driver
   fail load/capture: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 1199 more: no [[timing.port]] gives load_ff

The early run of sign-off on the placed DEF (``--early``) failed on the same
six items. The limits file is not changed here. A copy of it in the build
folder with ``capture`` added to the modes of five entries (the shift entry of
``clk_l2``, the entry of ``pclk``, the ``scan_*`` ports, the clock and reset
ports, and every other port in shift mode) passed all 33 items of the sdc check
in an early run, in which exceptions and constrained passed as well. Until the
limits have such entries, sign-off and its early run fail on the capture mode.

A whole sign-off run with the mode in the configuration, on the layout of
``2e9c8f5``, failed on the same six items and passed every other check. The
mode was therefore taken out of ``signoff/tours_ipb.toml`` again in
``62adfbc``. ``constraints/capture.sdc`` stays, and ``make views`` still
writes its resolved copy, but sign-off judges only the functional and shift
modes in every run.

Paths of the Test Controls
==========================

A short script in the build folder, which is not kept, read the layout with
sign-off's parasitics and the capture constraints, and gave the figures of the
table below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Paths
     - SS
     - FF
   * - second reset synchronizer flops, worst hold (only the scan link
       remains)
     - +41.5 ps
     - +14.9 ps
   * - clock gate enables (ENA), worst hold
     - +114.8 ps
     - +60.1 ps
   * - clock gate test enables (SE) at 1
     - 223 of 223
     - 223 of 223
   * - ``scan_en`` left free, worst setup
     - +5,407.1 ps
     - +5,648.5 ps
   * - ``scan_en`` left free, worst hold
     - +75.6 ps
     - +38.7 ps

Sign-off holds ``scan_en`` in every mode, so the change of ``scan_en`` between
the last shift and the capture pulse is timed by none of its modes. The last two
rows show these paths with the case analysis on ``scan_en`` removed, against
the 4,000 ps budget of the port. They are figures of a probe, not of
sign-off.

Crossings
=========

The crossings check searched the capture netlist, where it had searched only
the functional one, since it takes the shift mode as a pure shift. It found
the same 55 crossings in capture as in the functional mode and matched them to
the existing entries. The three reset crossings pass under the reset scheme
with no entry for the test modes, because the RTL does not bypass the
synchronizer in scan mode. It gates the output of the second flop with
``scan_mode``, and the pin still reaches only the first flop.

Not Checked
===========

At-speed capture of ``clk_l2`` is not constrained, and the block supports no
transition patterns. The capture mode is not in the sign-off configuration,
because its sdc check fails until the limits name the mode, so only the run
above timed it. No capture pattern was generated or simulated, so the
masking of the crossings rests on the rule stated in the integration notes.
No timing model of the capture mode is written. The whole sign-off
configuration was not run with the new mode, and the checks left out of the
run above, among them ``corners``, ``clocks`` and ``record``, did not see it.
Paths through the macros are estimates, because their timing views are
typical only.
