.. ------------------------------------------------------------------------------
.. README.rst              functional ECOs that the layout no longer needs
.. ------------------------------------------------------------------------------

====
ECOs
====

The layout is built from ``rtl/`` alone, so no ECO of this folder is part of
the build or of CI. Each ECO is kept as its scripts and patches, copied
unchanged from the commit at which it runs, and is rebuilt by checking out
that commit and running ``make signoff`` there.

The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Folder
     - Runs at
     - Contents
   * - ``release_1_2``
     - ``e4347ee``
     - Release 1.2's functional ECO on the routed block of release 1.1: the
       filter's training turns and counter 20 as patches to the RTL and to
       the testbench and model (``filter_turns_rtl.patch``,
       ``filter_turns_tb.patch``), the design description of the patched
       copy (``design.json``), the layout script of the ECO
       (``eco_filter.tcl``, at ``flow/`` in that commit), and its sign-off
       configuration and limits (``tours_ipb_eco.toml`` and
       ``tours_ipb_eco.limits.toml``, at ``signoff/`` in that commit). Run
       record "Filter ECO: Training Turns".
