# ------------------------------------------------------------------------------
# floorplan.tcl      Frozen die and core, cell bar
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is fixed, so that every netlist is placed in the same die. The
# core is 526 rows of 3,945 sites. The bottom margin of 8 rows is also a whole
# number of M4 tracks, so macros placed on every eighth row keep their M4 pins
# on track. The side margin is 1.5 times as wide, which keeps the die at 3:2.
set die_area  {0 0 219.510 146.340}
set core_area {3.240 2.160 216.270 144.180}

set ::env(DIE_AREA)  $die_area
set ::env(CORE_AREA) $core_area

# ------------------------------------------------------------------------------
# Cell bar
# ------------------------------------------------------------------------------
# The floorplan step repairs timing before any stock step has read the flow's
# cell list, so the list is applied here. Without it that repair swapped about
# 6,800 cells to barred xp33 and xp67 sizes, most of which stayed to the end.
set_dont_use $::env(DONT_USE_CELLS)
