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
macros.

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
``model_check.rst``                model check of the line protocol, and tag
                                   parity at a line invalidation
=================================  ==============================================

``signoff.csv`` holds the figures that sign-off recorded for the line
invalidation run, which ended in SIGNOFF PASS, and against which its ``record`` check
compares later runs.
