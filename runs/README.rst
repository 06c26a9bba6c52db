.. ------------------------------------------------------------------------------
.. README.rst              table of layout and sign-off runs
.. ------------------------------------------------------------------------------

====
Runs
====

Each row below is one run of the flow that decided something. Setup and hold
are the worst slack at the slow and fast corner in ``func``, from the flow's
own report unless the row names sign-off. Overflow is the global router's
count of gcell edges over their derated capacity. DRC is the router's count
after detailed routing. Area is standard-cell area, without the 6,984 um2 of
macros. A run that stopped before layout has "not run" in the layout columns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 10 8 12

   * - Run
     - RTL
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), cells
   * - trial netlist
     - tree before ``ef2c734``
     - placement
     - -43.9
     - -165.4
     - met
     - 0.0985 (placer)
     - not routed
     - 6,811 (synthesis), 46,746
   * - first routed layout
     - tree before ``ef2c734``
     - GDS, sign-off
     - +36.0 (sign-off)
     - 0
     - -0.17 (sign-off)
     - 9 edges
     - 0
     - 8,571, 50,599
   * - credit loop
     - ``44ae699``
     - GDS, sign-off
     - +45.9
     - 0
     - met (sign-off)
     - not recorded
     - 0
     - not recorded
   * - first full pass
     - ``32694cf``
     - GDS, sign-off
     - +65.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 9 edges
     - 0
     - 9,388, 56,287
   * - recorded pass
     - ``2c3e8ab``
     - GDS, sign-off
     - +48.9 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 150 edges
     - 0
     - 9,404, 56,686
   * - line invalidation
     - ``2643f43``
     - GDS, sign-off
     - +41.1 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 27 edges
     - 0
     - 9,531, 57,579
   * - hand-off views
     - ``2643f43``, built at ``b86095e``
     - GDS, views, sign-off slack
     - +41.1 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 27 edges
     - 0
     - not recorded, 57,579
   * - testbench at 16, 24, 32 entries
     - ``e4eec5c``
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - promotions with victims
     - ``e4eec5c``
     - RTL simulation, synthesis
     - +2 (synthesis estimate)
     - not run
     - not run
     - not run
     - not run
     - not recorded, 45,385 after synthesis
   * - cell classes
     - ``197e962``
     - detailed routing
     - +14.3 (global routing)
     - 0
     - +7.8 (global routing)
     - 23 edges
     - 0
     - 9,597, 56,262
   * - layout of ``b86095e`` rebuilt
     - ``64b5da2``
     - GDS
     - +32.6
     - 0
     - +4.1
     - 27 edges
     - 0
     - 9,636, 57,579
   * - tag band trials (8 runs)
     - ``64b5da2``
     - global routing
     - not recorded
     - not recorded
     - not recorded
     - 1 to 24 edges
     - not routed
     - not recorded
   * - tags at the top, cell list barred (flow ``d810499``)
     - ``64b5da2``
     - GDS, sign-off slack and electrical
     - +64.4 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 9,699, 57,699
   * - hold cells, scripts before (``3af7372``)
     - ``3af7372``
     - global routing
     - +18.9 (global routing)
     - 0
     - met (global routing)
     - 0
     - not routed
     - not recorded, 56,446
   * - hold cells (flow ``ca72a11``)
     - ``3af7372``
     - GDS, sign-off slack and electrical
     - +63.0 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     - 9,711, 54,391
   * - filter decisions
     - ``6c6d665``
     - placement
     - +89.3
     - 0
     - +3.6 (ideal clocks)
     - 0.0995 (placer)
     - not routed
     - 9,142, 56,036
   * - release 1.0
     - ``0c8dca2``
     - GDS, sign-off, clean checkout
     - +38.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0 edges
     - 0
     - 9,739, 56,326
   * - mutant tests
     - ``0c8dca2``, testbench ``7c66143``
     - RTL simulation, sign-off function checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - port register skew (flow ``f0b2ab5``)
     - ``0c8dca2``
     - GDS, sign-off slack, electrical and clocks
     - +64.9 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0 edges
     - 0
     - 9,710, 55,995
   * - capture mode (constraints ``5060dc5``)
     - ``0c8dca2``
     - sign-off timing and crossings on the release layout
     - +38.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - not run
     - not run
     - not recorded, 56,326
   * - release 1.1
     - ``2e9c8f5``, sign-off at ``62adfbc``
     - GDS, sign-off, clean checkout
     - +64.9 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0 edges
     - 0
     - 9,710, 55,995
   * - filter ECO, first turn gated by the wait
     - ECO patch before review case T4 was settled
     - ECO on the routed block, sign-off timing
     - -109.7 (sign-off)
     - not recorded
     - +1.4 (sign-off)
     - 0 edges
     - 0
     - not recorded, 243 added
   * - release 1.2, filter ECO
     - ECO of ``e4347ee``
     - ECO on the routed block, sign-off, clean checkout
     - +31.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0 edges
     - 0
     - 9,746, 56,238
   * - recovery trial 1, no hold margin after the tree
     - ``13c46e6``
     - GDS, sign-off timing and power
     - +28.4 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 2 edges, stage check passed over
     - not recorded
     - not recorded, 54,574
   * - recovery trial 3, spares, macro buffers sized, density 0.52
     - ``13c46e6`` with spares
     - GDS, sign-off timing and power
     - +66.2 (sign-off)
     - 0
     - -1.2 (sign-off)
     - 0 edges
     - not recorded
     - not recorded, 54,204
   * - recovery trial 5, ECO round on OpenROAD extraction, threshold recovery
     - ``13c46e6`` with spares
     - GDS, sign-off timing and power
     - +18.4 (sign-off)
     - 0
     - -4.0 (sign-off, SS)
     - 0 edges
     - not recorded
     - not recorded, 54,721
   * - recovery trial 7, extraction with vias, ECO aim 5 ps
     - ``13c46e6`` with spares
     - GDS, sign-off timing
     - +35.5 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0 edges
     - not recorded
     - not recorded, 55,317
   * - first release run of 1.3, power goal missed
     - ``6ac2242``
     - GDS, sign-off, clean checkout
     - +35.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0 edges
     - 0
     - not recorded, 54,448
   * - release 1.3, clock gates of the ECO round (trial 11)
     - ``d14bf70``
     - GDS, sign-off, clean checkout
     - +41.5 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0 edges
     - 0
     - 9,681 (sign-off), 54,491
   * - mended queue and crossing, port registers 35.2 ps early
     - ``e120234``
     - GDS, sign-off, clean checkout
     - +41.6 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0 edges
     - 0
     - 9,709 (sign-off), 54,581
   * - release 1.4, early port leaves delayed in the ECO round
     - ``b754c84``
     - GDS, sign-off, clean checkout
     - +41.6 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0 edges
     - 0
     - 9,709 (sign-off), 54,582
   * - release run of release 1.5 (power goal missed)
     - ``82036fe``
     - GDS, sign-off
     - +43.5 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0 edges
     - 0
     - 9,722 (sign-off), 54,409
   * - power round, slew within 250 ps
     - ``e3ff246``
     - GDS, sign-off slack and power
     - +35.3 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0 edges
     - 0
     - not recorded
   * - power round, slew within 150 ps
     - ``e3ff246``
     - GDS, sign-off slack and power
     - +37.8 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0 edges
     - 0
     - not recorded
   * - release run of release 1.5, power round (audit past the time-out)
     - ``a42d1a4``
     - GDS, sign-off, clean checkout
     - +37.8 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0 edges
     - 0
     - 9,653 (sign-off), 54,409

The records below give the cause and the fix of each run that changed the
design or the flow.

=================================  ==============================================
Record                             Subject
=================================  ==============================================
``trial_netlist.rst``              first synthesis and placement, ``OPT_ENTRIES``
``clock_tree_hold.rst``            hold cells after the clock tree
``grid_ir_floorplan.rst``          M6 and M7 strap share from the edge-fed grid
``first_full_pass.rst``            the first whole sign-off of the routed block
``line_invalidation.rst``          the block with the ``fill_inv_`` port, signed off
``views.rst``                      hand-off views against the layout and sign-off
``bench_entries.rst``              the testbench at 16, 24 and 32 entries
``promotions_victims.rst``         the cascade port shared by promotions and victims
``opt_entries.rst``                cells by class, inverted registers, ``OPT_ENTRIES``
``barred_cells.rst``               small barred cells placed by the floorplan repair
``grt_overflow.rst``               tag band overflow, tag placement, layer shares
``hold_cells.rst``                 cells added by the tree, hold and routing repair
``cascade_parity_head.rst``        a victim that fails parity at the cascade head
``filter_decisions.rst``           every candidate decided, filter word cache
``invalidation_parity.rst``        tag parity on a line invalidation's read
``release_1_0.rst``                clean-checkout sign-off of release 1.0
``release_1_1.rst``                clean-checkout sign-off of release 1.1
``model_check.rst``                model check of the line protocol, and tag
                                   parity at a line invalidation
``mutant_tests.rst``               review cases K2 and K3, the mutant survivors
``port_register_skew.rst``         clk_l2 port registers against their mean
                                   arrival, macro clock feeds
``capture_mode.rst``               scan capture mode constrained and timed
``eco_filter_turns.rst``           the filter's training turns as a functional
                                   ECO on the routed block
``release_1_2.rst``                clean-checkout sign-off of release 1.2
``area_power_recovery.rst``        release 1.3: hold margins, clock cells,
                                   threshold recovery, spare cells, and the
                                   clean-checkout sign-off
``queue_drops_short_resets.rst``   release 1.4: queue drops and short clk_l2
                                   resets mended, early port leaves, and the
                                   clean-checkout sign-off
``lookup_training.rst``            release 1.5: one training update per
                                   lookup, scan order by clock leaf, hold
                                   round, a first clean-checkout sign-off
                                   that missed the power goal, the
                                   recoveries tried against that miss, the
                                   power round, and the clean-checkout
                                   sign-off
=================================  ==============================================

``signoff.csv`` holds the figures that sign-off recorded in the release run
of release 1.4 (``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``b754c84``), against which the ``record`` check compares later
runs. Its ``tours_ipb_eco`` rows were recorded for release 1.2's ECO
configuration, which runs at ``e4347ee``.

``tours_ipb_spares.png`` is generated by ``make picture-spares``
(``flow/picture.tcl`` with the list of spare cells) from the routed DEF of
``b754c84``. ``tours_ipb_eco.png`` is release 1.2's picture of its ECO's
cells, made by the ECO's own target at ``e4347ee`` (``eco/``).

``tours_ipb_routed_1_5.png`` is generated by ``make pnr-final``
(``flow/picture.tcl``) from the routed DEF of the release run of
``a42d1a4``.

``tours_ipb_floorplan.png`` is generated by ``make picture``
(``flow/picture_units.py``) from the routed DEF of ``b754c84``.
Cells whose names carry no unit, mostly gates of the flat synthesis, take the
unit that most of their neighbours on nets of up to 16 pins have.
