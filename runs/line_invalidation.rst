.. ------------------------------------------------------------------------------
.. line_invalidation.rst   layout and sign-off after the line invalidation
.. ------------------------------------------------------------------------------

=============================================
Line Invalidation: Routed Block and Sign-Off
=============================================

.. sectnum::
   :suffix: .

A second review of the plan found that a prefetched line modified by a store
elsewhere could be cascaded into the L2 after the store (case A1 of "Tours-IPB
Design Review"). Commit ``64b5da2`` added the ``fill_inv_`` port and its
sequencer, and ``3d59eac`` placed the 42 new pins on the south edge. The RTL of
``2643f43`` was taken to GDS by ``make pnr-final views`` and run through the
whole sign-off configuration with ``--record``, which ended in SIGNOFF PASS.

.. image:: tours_ipb_routed.png
   :width: 480
   :alt: Routed block, M7 wires and macro outlines

Size
====

The change added a 40-bit port register, the sequencer, the compares against
the promotion and cascade buffers, and counter 19. The table below compares
the synthesized and laid-out block with the recorded run before it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``2c3e8ab``
     - ``2643f43``
   * - Cells after synthesis
     - 44,753
     - 45,481
   * - Registers
     - 14,164
     - 14,243
   * - Placed cells (sign-off's count)
     - 56,686
     - 57,579
   * - Standard-cell area (um2)
     - 9,404
     - 9,531
   * - Die height (um)
     - 145.80
     - 146.34
   * - Utilization
     - 54.9%
     - 54.9%

The larger synthesized area made the die 0.54 um (two rows) taller, so the north ends of
the M7 straps moved from y = 145.528 to 146.068 um, and the grid gained one
VSS strap. The feed points in the sign-off configuration were regenerated from
the routed database with ``make grid-sources`` (92 points on VDD and 94 on
VSS).

Result
======

The main figures of the sign-off run are given below, with the run before the
change for comparison.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - ``2c3e8ab``
     - ``2643f43``
     - Limit
   * - Setup slack, ``func``, SS
     - +48.9 ps
     - +41.1 ps
     - 0
   * - Hold slack, FF
     - +2.6 ps
     - +1.9 ps
     - 0
   * - Port registers from the mean arrival (``port_skew_ns``)
     - 23.8 ps
     - 16.8 ps
     - 30 ps (plan)
   * - Static IR drop, edge-fed
     - 1.96%
     - 1.93% (12.2 mV)
     - 2.5%
   * - Power in the workload run, cells and macros
     - 20.7 mW
     - 20.7 mW (macros 15.3 mW)
     -
   * - Global routing overflow against derated capacity
     - 150 edges
     - 27 edges
     -
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0
     - 0
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 85%, 70%

Sign-off's lines for the timing, IR and mutant checks were these.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 404 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1430 s
           note: survivor 107 (control): rtl/ipb_opt.sv:134: u_core.u_opt.dmd_valid
                 stuck at 0 in 'dmd_valid & active[i]', in the logic of
                 u_core.u_opt.dmd_hit
   SIGNOFF PASS tours_ipb: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

Survivor 107 disables the demand compare of one outstanding entry. The
testbench never made a lookup meet entry 21, so a new case in the races run
(``a677684``) holds all 24 entries outstanding and looks each one up. It fails
on the mutant for every entry, and passes on the RTL. The sign-off run above
was made before that case was added. The mutant check of the CI run on
``8584627``, which has it, found no survivor 107, and caught 93.3% of all
mutants and 95.0% of those in control logic. The three survivors left are a
redundant condition, a scan-only test enable and a power-only root-gate
enable.

The project's own checks passed on the same layout: SLVT at 3.3% of 57,579
cells, idle power at 5.9% of the workload's at SS and 2.5% at TT, the flush of
all eight chains (14,243 flops, longest chain 2,023), the four-state runs, no
shape above M7, and the floorplan and scan targets.
