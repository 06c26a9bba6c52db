# ------------------------------------------------------------------------------
# pdn.tcl            Power grid on M1 to M7
# ------------------------------------------------------------------------------

# The top feeds the block only at the north and south ends of its M7 straps,
# and these values come from the drop at that feed. With 15 mW of cells and the
# macros' stated power, the worst drop is 2.27% on VDD at 0.63 V, and the
# specification's 2.5% holds up to about 19 mW of cells.
set m6_share      0.15
set m7_share      0.30
set m5_width      0.216
set data_m5_width 0.504

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitch from the share
# ------------------------------------------------------------------------------
# A strap takes the tracks under it and under the wide-metal spacing on each
# side. The share counts those tracks over the whole die, while the straps stop
# at the core, so the pair pitch is scaled by the core's part of the die. It is
# kept to an even number of tracks, which puts VDD and VSS on the same phase.
set strap_width   0.544
set strap_spacing 0.072

proc strap_pitch {layer_name share strap_width strap_spacing} {
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set track  [expr {double([$layer getPitch]) / $dbu}]
    set tracks [expr {int(ceil(($strap_width + 2 * $strap_spacing) / $track - 1e-6))}]
    set core   [$block getCoreArea]
    set die    [$block getDieArea]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set fraction [expr {double([$core dy]) / [$die dy]}]
    } else {
        set fraction [expr {double([$core dx]) / [$die dx]}]
    }
    set pitch [expr {2 * round($tracks * $fraction / $share) * $track}]
    puts [format "Grid: %s straps %.3f um wide take %d tracks each, pair pitch %.3f um" \
        $layer_name $strap_width $tracks $pitch]
    return $pitch
}

set m6_pitch [strap_pitch M6 $m6_share $strap_width $strap_spacing]
set m7_pitch [strap_pitch M7 $m7_share $strap_width $strap_spacing]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M7 straps are the block's supply pins and run to the north and south
# edges, where the top's grid meets them.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width \
    -spacing [expr {$m6_pitch / 2 - $strap_width}] -pitch $m6_pitch -offset 0.544
add_pdn_stripe -grid core -layer M7 -width $strap_width \
    -spacing [expr {$m7_pitch / 2 - $strap_width}] -pitch $m7_pitch -offset 0.544 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays put V6 cuts 34 nm apart, under the 45 nm that the
# rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The data row lies farthest from both fed edges, so its M5 straps are wider.
define_pdn_grid -name data_banks -voltage_domains CORE -macro \
    -cells fakeram7_64x256 -halo {0.5 0.0 0.5 0.0}
add_pdn_stripe -grid data_banks -layer M5 -width $data_m5_width -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid data_banks -layers {M4 M5}
add_pdn_connect -grid data_banks -layers {M5 M6}

define_pdn_grid -name small_macros -voltage_domains CORE -macro \
    -cells {fakeregfile_32x46 fakeram7_256x32} -halo {0.5 0.0 0.5 0.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.5
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
