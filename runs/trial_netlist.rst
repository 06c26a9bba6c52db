.. ------------------------------------------------------------------------------
.. trial_netlist.rst       first synthesis and placement at full size
.. ------------------------------------------------------------------------------

======================================
Trial Netlist: Synthesis and Placement
======================================

.. sectnum::
   :suffix: .

The first synthesis took the whole design, every unit and all nine macros,
at 850 MHz with ``OPT_ENTRIES`` = 24. It was run on the working tree just
before the RTL was first committed (``ef2c734``), and the same netlist was
placed on the designed floorplan. This record gives the cell count that sets
``OPT_ENTRIES``, the first timing and the changes they called for.

Synthesis
=========

Synthesis at the slow corner with LVT and SLVT gave the figures below. The
slack figures are the synthesis estimate and an OpenSTA run with ideal clocks
and no wires.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells (nine macros included)
     - 42,092
   * - Flops, clock gates
     - 12,877, 213
   * - Area: standard cells, macros
     - 6,811 um2, 6,743 um2 (Liberty)
   * - SLVT share
     - 7.8%
   * - Slack, synthesis estimate
     - +3 ps
   * - WNS, TNS (OpenSTA, ideal clocks)
     - -140 ps, -3,996 ps

The worst paths started at the fill buffer's read pointer and ran through the
fill and allocation arbitration (444 ps) into one select that drove 80 write
pins of the tag register files (495 ps):

.. code-block:: text

   -140.0   20  u_core.u_tag.g_way[*].u_ram.u_regfile/waddr_in[*]   from u_core.u_fill.read_ptr
   -139.7  176  u_core.u_tag.g_way[*].u_ram.u_regfile/wdata_in[*]   from u_core.u_fill.read_ptr
    -18.9    4  u_core.u_data.g_pair[*].g_half[*].u_ram.u_ram/addr_in[*]

Placement
=========

The netlist was placed on a 207.36 by 138.24 um core (213.84 by 142.56 um die,
3:2) at 47.7% utilization from synthesis, with scan flops swapped in after the
floorplan. Placement and repair raised utilization to 53.2%. Timing at the
slow corner in ``func``, with scan flops, clock gates, 5% OCV and 35 ps of
uncertainty, missed by 43.9 ps (TNS -165.4 ps, 7 endpoints), within the 59 ps
that the trial allowed. Every miss started at the ``prom_grant`` pin, which
reached the promotion counter through about 20 gates. Global placement
overflow was 0.0985 and no hold check failed.

Changes
=======

The RTL was changed for both path groups before the first full pass. The
tag write port and the bank address now take a registered one-hot select of
the next fill, and port events are counted from registered copies, so that
no pin reaches a counter adder. In the synthesis of ``44ae699`` the write port
no longer appears among the 200 worst endpoints.

OPT_ENTRIES
===========

The number of outstanding entries was to be set between 16 and 32 so that
the placed block comes nearest 50,000 cells. The table below gives the cells
after placement (taps excluded, macros included) for the RTL of ``44ae699``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``OPT_ENTRIES``
     - Synthesized cells
     - Placed cells
     - Prefetch lines per cycle
   * - 16
     - not recorded
     - 50,909
     - 0.26
   * - 20
     - 43,647
     - not placed
     - 0.32
   * - 24
     - 44,720
     - 51,568
     - 0.39

The setting moves the block by about 80 placed cells an entry, far less than
the requirements assumed, because the table's compare logic is small beside
the 512-bit promotion, cascade and fill buffers. The promotion queue grew to
seven lines after this trial, for the burst throughput goal, which added about
1,100 flops. ``OPT_ENTRIES`` stays at 24: 16 comes nearer 50,000 by 659 cells
(1.3%) but cuts the sustained prefetch bandwidth by a third, and the testbench
at 16 failed three runs (``backpressure``, ``races`` and ``filter``). The
``races`` and ``filter`` runs assume 24 entries in their stimulus. The
``backpressure`` failure (``fill_ready`` fell while credits were withheld) was
not investigated and is listed as an open weakness of smaller tables.
