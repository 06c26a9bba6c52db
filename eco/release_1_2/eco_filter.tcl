# ------------------------------------------------------------------------------
# eco_filter.tcl     Training turns added to the routed filter
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design release.odb release.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The released cells and each net's pins are noted, so that released cells
# are never resized, moved or buffered, and the nets whose pins change are
# routed again.
set layout [expr {![info exists ::env(ECO_EDIT_ONLY)]}]
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
if {$layout} {
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Queries on the released netlist
# ------------------------------------------------------------------------------
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# The driving iterm, or nothing for a net driven by a port
proc driver_or_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Instance names as the database keeps them, with escaped brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# The driving cell of a net, which must be of the given function
proc driver_cell {net function} {
    set inst [[driver_of $net] getInst]
    if {![string match "${function}x*" [master_of $inst]]} {
        error "ECO: net [$net getName] is driven by [master_of $inst], expected $function"
    }
    return $inst
}

proc is_sequential {inst} {
    return [regexp {^(SDF|DFF|ICG|fake|TIE)} [master_of $inst]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Whether a cell's logic cone forward reaches one of the given pins
# (instance/pin names) before any register
proc reaches {inst targets} {
    set seen [dict create]
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach net [output_nets $cell] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $targets "[$load getName]/[[$iterm getMTerm] getName]"]} {
                    return 1
                }
                if {![is_sequential $load]} {
                    lappend stack $load
                }
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
set eco_cells {}
set eco_count 0
set lib_suffix _ASAP7_75t_R

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

# A new cell with its inputs on the given nets. The output gets a new net,
# which is returned.
proc add_cell {function name inputs {master ""}} {
    if {$master eq ""} {
        set master ${function}$::lib_suffix
    }
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master eco_$name]
    if {$inst eq "NULL"} {
        error "ECO: cell eco_$name exists"
    }
    lappend ::eco_cells $inst
    foreach {pin net} $inputs {
        [pin_of $inst $pin] connect $net
    }
    set output {}
    foreach mterm [$lib_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [new_net eco_${name}_out]
            [pin_of $inst [$mterm getName]] connect $output
        }
    }
    return $output
}

# A new scan register named as synthesis names it
proc add_register {name data clock enable {master SDFHx1_ASAP7_75t_R}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: register $name exists"
    }
    lappend ::eco_cells $inst
    [pin_of $inst D] connect $data
    [pin_of $inst CLK] connect $clock
    [pin_of $inst SE] connect $enable
    set output [new_net "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    [pin_of $inst QN] connect $output
    return $inst
}

# Moves one input pin to another net
proc move_pin {inst pin net} {
    set iterm [pin_of $inst $pin]
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Released nets the change reads
# ------------------------------------------------------------------------------
set filter u_core.u_filter
set counters u_core.u_counters.g_counter

# Decision read: decide_early takes the inverse of the read request, made by
# NOR2(hit, NAND2(valid, not forwarded))
set early      [find_inst "$filter.decide_early\$_DFF_P_"]
set read_inv   [driver_cell [net_of $early D] INV]
set read_net   [net_of $read_inv A]
set read_nor   [driver_cell $read_net NOR2]
set valid_nand ""
foreach pin {A B} {
    set net [net_of $read_nor $pin]
    set cell [[driver_of $net] getInst]
    if {[string match NAND2x* [master_of $cell]]} {
        set valid_nand $cell
        set hit_net [net_of $read_nor [expr {$pin eq "A" ? "B" : "A"}]]
    }
}
if {$valid_nand eq ""} {
    error "ECO: no NAND2 into the read request"
}

set port_valid [find_inst "u_core.u_cand_port.valid\$_DFF_P_"]
set valid_pin ""
foreach pin {A B} {
    set cell [[driver_of [net_of $valid_nand $pin]] getInst]
    if {[string match INVx* [master_of $cell]] && [net_of $cell A] eq [net_of $port_valid QN]} {
        set valid_pin $pin
    }
}
if {$valid_pin eq ""} {
    error "ECO: the read request's NAND2 does not take the candidate's valid"
}
set valid_net [net_of $valid_nand $valid_pin]
set fresh_net [net_of $valid_nand [expr {$valid_pin eq "A" ? "B" : "A"}]]

# Synchronized reset, inverted: the other input of read_valid's AND2
set read_valid [find_inst "$filter.read_valid\$_DFF_P_"]
set read_and   [driver_cell [net_of $read_valid D] AND2]
set reset_n_net ""
foreach pin {A B} {
    if {[net_of $read_and $pin] ne [net_of [find_inst "$filter.u_read_gate.u_icg"] ENA]} {
        set reset_n_net [net_of $read_and $pin]
    }
}

# Clean state of every entry and the slots
set dirty_qn {}
set dirty_d  {}
for {set i 0} {$i < 8} {incr i} {
    set flop [find_inst "$filter.entry_dirty\[$i\]\$_DFF_P_"]
    lappend dirty_qn [net_of $flop QN]
}
set slot_qn {}
for {set s 0} {$s < 2} {incr s} {
    lappend slot_qn [net_of [find_inst "$filter.slot_valid\[$s\]\$_DFF_P_"] QN]
}

# The AND of all clean bits, built by an AND5 and an AND4 from the dirty flops
set all_clean ""
foreach iterm [[lindex $dirty_qn 0] getITerms] {
    set cell [$iterm getInst]
    if {[string match AND5x* [master_of $cell]]} {
        set all_clean [lindex [output_nets $cell] 0]
        set all_clean_cells [list $cell]
        foreach pin {A B C D E} {
            set source [[driver_of [net_of $cell $pin]] getInst]
            if {[string match AND4x* [master_of $source]]} {
                lappend all_clean_cells $source
            }
        }
    }
}
if {$all_clean eq ""} {
    error "ECO: no AND of the clean bits"
}

# Port pins of the filter macro, and the pins that only the victim choice
# reaches
set ram [find_inst "$filter.u_ram.u_ram"]
set port_pins [dict create]
foreach iterm [$ram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(wd_in|addr_in|ce_in|we_in)} $pin]} {
        dict set port_pins "[$ram getName]/$pin" 1
    }
}
set victim_pins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$filter.*" $name]} continue
    if {[string match "*.u_gate.u_icg" $name]} {
        dict set victim_pins "$name/ENA" 1
    } elseif {[regexp {(victim_start|word_q|data_q)} $name] && [is_sequential $inst]} {
        dict set victim_pins "$name/D" 1
    }
}

# ------------------------------------------------------------------------------
# Turn state
# ------------------------------------------------------------------------------
set clock_net [net_of [find_inst "$filter.entry_valid\[0\]\$_DFF_P_"] CLK]
set scan_net  [net_of [find_inst "$filter.entry_valid\[0\]\$_DFF_P_"] SE]
set tie_low   [add_cell TIELOx1 tie_low {}]

# Registers first, so that their outputs can be read; their data inputs are
# connected below
set wait_regs {}
for {set b 0} {$b < 3} {incr b} {
    lappend wait_regs [add_register [escaped "$filter.turn_wait\[$b\]\$_DFF_P_"] $tie_low $clock_net $scan_net]
}
set second_reg [add_register "$filter.turn_second\$_DFF_P_" $tie_low $clock_net $scan_net]
set pointer_regs {}
for {set b 0} {$b < 3} {incr b} {
    lappend pointer_regs [add_register [escaped "$filter.turn_pointer\[$b\]\$_DFFE_PP_"] $tie_low $clock_net $scan_net]
}
set wait_qn    [lmap reg $wait_regs {net_of $reg QN}]
set pointer_qn [lmap reg $pointer_regs {net_of $reg QN}]
set second_qn  [net_of $second_reg QN]

# Training waits while an entry is dirty or a slot holds an update. A cycle
# with the wait count at 7 is a first turn, taken from the count alone, since
# the clean bits already run late into the macro's write data.
set waits      [add_cell NAND3x1 train_waits [list A $all_clean B [lindex $slot_qn 0] C [lindex $slot_qn 1]]]
set any_slot   [add_cell NAND2x1 any_slot [list A [lindex $slot_qn 0] B [lindex $slot_qn 1]]]
set first      [add_cell NOR3x1 turn_first [list A [lindex $wait_qn 0] B [lindex $wait_qn 1] C [lindex $wait_qn 2]]]
set not_first  [add_cell OR3x1 turn_first_n [list A [lindex $wait_qn 0] B [lindex $wait_qn 1] C [lindex $wait_qn 2]]]
set second     [add_cell INVx1 turn_second [list A $second_qn]]
set not_turn   [add_cell AND2x2 turn_n [list A $not_first B $second_qn]]
set turn       [add_cell INVx1 turn [list A $not_turn]]

# Wait count: up by one while training waits, cleared otherwise and at a
# first turn
set count_on   [add_cell AND3x1 wait_count [list A $waits B $not_first C $reset_n_net]]
set low_pair   [add_cell NOR2x1 wait_low_pair [list A [lindex $wait_qn 0] B [lindex $wait_qn 1]]]
set wait_next0 [add_cell AND2x2 wait_next0 [list A $count_on B [lindex $wait_qn 0]]]
set wait_sum1  [add_cell XOR2x1 wait_sum1 [list A [lindex $wait_qn 1] B [lindex $wait_qn 0]]]
set wait_next1 [add_cell AND2x2 wait_next1 [list A $count_on B $wait_sum1]]
set wait_sum2  [add_cell XNOR2x1 wait_sum2 [list A [lindex $wait_qn 2] B $low_pair]]
set wait_next2 [add_cell AND2x2 wait_next2 [list A $count_on B $wait_sum2]]
foreach reg $wait_regs net [list $wait_next0 $wait_next1 $wait_next2] {
    move_pin $reg D $net
}

# Second turn after a first turn that leaves an update waiting: slot 1
# holds one, or slot 0 does while the first turn writes back
set second_next_reg $second_reg

# Turn pointer: the next entry at every first turn
set pointer {}
foreach qn $pointer_qn b {0 1 2} {
    lappend pointer [add_cell INVx1 pointer$b [list A $qn]]
}
set pointer_low_pair [add_cell NOR2x1 pointer_low_pair [list A [lindex $pointer_qn 0] B [lindex $pointer_qn 1]]]
set pointer_step [list \
    [lindex $pointer_qn 0] \
    [add_cell XOR2x1 pointer_sum1 [list A [lindex $pointer_qn 1] B [lindex $pointer_qn 0]]] \
    [add_cell XNOR2x1 pointer_sum2 [list A [lindex $pointer_qn 2] B $pointer_low_pair]]]
foreach reg $pointer_regs now $pointer step $pointer_step b {0 1 2} {
    set choice [add_cell AO22x1 pointer_choice$b [list A1 $first A2 $step B1 $not_first B2 $now]]
    move_pin $reg D [add_cell AND2x2 pointer_next$b [list A $choice B $reset_n_net]]
}

# Entry at the turn pointer, low when chosen
set chosen_n {}
for {set i 0} {$i < 8} {incr i} {
    set bits {}
    foreach b {0 1 2} {
        lappend bits [expr {($i >> $b) & 1 ? [lindex $pointer $b] : [lindex $pointer_qn $b]}]
    }
    lappend chosen_n [add_cell NAND3x1 chosen_n$i [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]]]
}

# ------------------------------------------------------------------------------
# Decision in a turn
# ------------------------------------------------------------------------------
# The candidate's valid reaches the read request only outside turns, so the
# port goes to training. A candidate that would have read is decided with 2.
set valid_outside [add_cell AND2x2 valid_outside_turn [list A $valid_net B $not_turn]]
move_pin $valid_nand $valid_pin $valid_outside

set hit_n   [add_cell INVx1 hit_n [list A $hit_net]]
set skipped [add_cell AND4x1 skipped [list A $valid_net B $fresh_net C $hit_n D $turn]]
set skipped_n [add_cell INVx1 skipped_n [list A $skipped]]

foreach bit {0 1} {
    set flop [find_inst "$filter.decide_counter\[$bit\]\$_DFF_P_"]
    set old [net_of $flop D]
    if {$bit == 1} {
        move_pin $flop D [add_cell OR2x2 decide_counter$bit [list A $old B $skipped]]
    } else {
        move_pin $flop D [add_cell AND2x2 decide_counter$bit [list A $old B $skipped_n]]
    }
}

# ------------------------------------------------------------------------------
# Dirty entries as the port sees them
# ------------------------------------------------------------------------------
# A first turn sees only the entry at the turn pointer and a second turn none.
# Held inverted like the flops' outputs: high is clean.
set clean_seen {}
for {set i 0} {$i < 8} {incr i} {
    lappend clean_seen [add_cell AO211x2 clean_seen$i [list A1 $first A2 [lindex $chosen_n $i] B $second C [lindex $dirty_qn $i]]]
}
set seen_low  [add_cell AND4x1 all_clean_seen_low [lrange [concat {*}[lmap pin {A B C D} net [lrange $clean_seen 0 3] {list $pin $net}]] 0 end]]
set seen_high [add_cell AND4x1 all_clean_seen_high [lrange [concat {*}[lmap pin {A B C D} net [lrange $clean_seen 4 7] {list $pin $net}]] 0 end]]
set all_clean_seen [add_cell AND2x2 all_clean_seen [list A $seen_low B $seen_high]]

# Loads of the clean bits that reach the macro's port belong to the write-back
# choice. The AND of all clean bits keeps its raw inputs, since the root clock
# gate's enable reads it too, and its port loads move instead.
set moved_loads 0
for {set i 0} {$i < 8} {incr i} {
    foreach iterm [[lindex $dirty_qn $i] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_sequential $load] || [lsearch $all_clean_cells $load] >= 0 || [lsearch $eco_cells $load] >= 0} continue
        if {[reaches $load $port_pins]} {
            if {[reaches $load $victim_pins]} {
                error "ECO: [$load getName] reaches both the port and the victim choice"
            }
            move_pin $load [[$iterm getMTerm] getName] [lindex $clean_seen $i]
            incr moved_loads
        }
    }
}
foreach iterm [$all_clean getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[lsearch $eco_cells $load] >= 0} continue
    if {[reaches $load $port_pins]} {
        move_pin $load [[$iterm getMTerm] getName] $all_clean_seen
        incr moved_loads
    }
}
puts "ECO: $moved_loads port loads of the clean bits moved"

set no_wait_left [add_cell OA21x2 no_wait_left [list A1 [lindex $slot_qn 0] A2 $all_clean_seen B [lindex $slot_qn 1]]]
set wait_left [add_cell INVx1 wait_left [list A $no_wait_left]]
move_pin $second_next_reg D [add_cell AND3x1 second_next [list A $first B $wait_left C $reset_n_net]]

# ------------------------------------------------------------------------------
# Entry freed by a first turn
# ------------------------------------------------------------------------------
# While a slot holds an update, the entry at the turn pointer is invalid from
# the next cycle, unless a word is placed in it or an update changes it, which
# is its clock gate's enable.
set no_release [add_cell NAND2x1 no_release [list A $first B $any_slot]]
for {set i 0} {$i < 8} {incr i} {
    set flop [find_inst "$filter.entry_valid\[$i\]\$_DFF_P_"]
    set gate [find_inst "$filter.g_entry\[$i\].u_gate.u_icg"]
    set old [net_of $flop D]
    move_pin $flop D [add_cell OA31x2 entry_kept$i [list A1 $no_release A2 [lindex $chosen_n $i] A3 [net_of $gate ENA] B1 $old]]
}

# ------------------------------------------------------------------------------
# Counter 20: candidates decided without their counter
# ------------------------------------------------------------------------------
# Counter 20 is a copy of counter 21, which counts a one-bit event too. Its
# cells are copied with their masters, on their own nets, and the nets they
# share with other counters (the reset tree) are shared again.
set gate_model [find_inst "$counters\[21\].g_count.u_gate.u_icg"]
set model [string range [$gate_model getName] 0 end-[string length ".u_gate.u_icg"]]
set copy  [string map [list [escaped {[21]}] [escaped {[20]}]] $model]

set model_regs {}
foreach inst [$block getInsts] {
    if {[string first "$model." [$inst getName]] == 0} {
        lappend model_regs $inst
    }
}

# Registers and clock gate of the copy
set gate_copy [odb::dbInst_create $block [$gate_model getMaster] "$copy.u_gate.u_icg"]
lappend eco_cells $gate_copy
[pin_of $gate_copy CLK] connect [net_of $gate_model CLK]
[pin_of $gate_copy SE] connect [net_of $gate_model SE]
set gated_clock [new_net eco_counter20_gclk]
[pin_of $gate_copy GCLK] connect $gated_clock

set copy_of [dict create]
dict set copy_of [$gate_model getName] $gate_copy
set net_copy [dict create]
foreach inst $model_regs {
    set name [$inst getName]
    if {![string match {*$_DFF_P_} $name]} continue
    set new_name [string map [list $model $copy] $name]
    set clock [expr {[string match *count_n_q* $name] ? $gated_clock : [net_of $inst CLK]}]
    set reg [add_register $new_name $tie_low $clock [net_of $inst SE] [master_of $inst]]
    dict set copy_of $name $reg
    dict set net_copy [[net_of $inst QN] getName] [net_of $reg QN]
}

# Combinational cells that serve counter 21 alone
set ends {}
foreach inst $model_regs {
    if {[string match *count_n_q* [$inst getName]]} {
        lappend ends [net_of $inst D]
    }
}
lappend ends [net_of $gate_model ENA]
set cone [dict create]
set stack $ends
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set source [driver_or_port $net]
    if {$source eq ""} continue
    set cell [$source getInst]
    if {[is_sequential $cell] || [dict exists $cone [$cell getName]]} continue
    dict set cone [$cell getName] $cell
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
        }
    }
}
set end_pins [dict create]
foreach inst $model_regs {
    if {[string match *count_n_q* [$inst getName]]} {
        dict set end_pins "[$inst getName]/D" 1
    }
}
dict set end_pins "[$gate_model getName]/ENA" 1
set shrinking 1
while {$shrinking} {
    set shrinking 0
    foreach name [dict keys $cone] {
        set cell [dict get $cone $name]
        foreach net [output_nets $cell] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {![dict exists $cone [[$iterm getInst] getName]] && ![dict exists $end_pins $load]} {
                    dict unset cone $name
                    set shrinking 1
                    break
                }
            }
            if {![dict exists $cone $name]} break
        }
    }
}
puts "ECO: counter 21 has [dict size $cone] cells of its own"

foreach name [dict keys $cone] {
    set cell [dict get $cone $name]
    set new [odb::dbInst_create $block [$cell getMaster] "eco_counter20_$name"]
    lappend eco_cells $new
    dict set copy_of $name $new
    foreach net [output_nets $cell] {
        dict set net_copy [$net getName] [new_net "eco_counter20_net[$net getName]"]
    }
}
foreach name [dict keys $cone] {
    set cell [dict get $cone $name]
    set new [dict get $copy_of $name]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $net_copy [$net getName]]} {
            [pin_of $new $pin] connect [dict get $net_copy [$net getName]]
        } elseif {[$iterm isInputSignal]} {
            [pin_of $new $pin] connect $net
        }
    }
}
foreach inst $model_regs {
    set name [$inst getName]
    if {![string match *count_n_q* $name]} continue
    set source [net_of $inst D]
    move_pin [dict get $copy_of $name] D [dict get $net_copy [$source getName]]
}
[pin_of $gate_copy ENA] connect [dict get $net_copy [[net_of $gate_model ENA] getName]]

# Its event, registered like every counter's and cleared in reset: a
# candidate decided without its counter, and no step of two
move_pin [dict get $copy_of "$model.[escaped {step[0]}]\$_DFF_P_"] D \
    [add_cell AND2x2 skipped_step [list A $skipped B $reset_n_net]]

# Counter read: counter 20 joins the selected value when the held index is 20
set index_qn {}
for {set b 0} {$b < 5} {incr b} {
    lappend index_qn [net_of [find_inst "u_cfg_cdc.l2_cnt_index\[$b\]\$_DFFE_PP_"] QN]
}
set index_high [add_cell NOR2x1 index20_high [list A [lindex $index_qn 4] B [lindex $index_qn 2]]]
set index20 [add_cell AND4x1 index20 [list A $index_high B [lindex $index_qn 3] C [lindex $index_qn 1] D [lindex $index_qn 0]]]
for {set b 0} {$b < 32} {incr b} {
    set snapshot [find_inst "u_cfg_cdc.snapshot\[$b\]\$_DFFE_PP_"]
    set load_cell [[driver_of [net_of $snapshot D]] getInst]
    set value_pin ""
    foreach iterm [$load_cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [driver_or_port [$iterm getNet]] eq ""} continue
        set cell [[driver_of [$iterm getNet]] getInst]
        if {![is_sequential $cell] && [reaches $cell [dict create "[$snapshot getName]/D" 1]]} {
            set counters_seen 0
            foreach leaf [$cell getITerms] {
                if {[$leaf isInputSignal] && [$leaf getNet] ne "NULL" && [driver_or_port [$leaf getNet]] ne ""} {
                    set source [[driver_of [$leaf getNet]] getInst]
                    if {[string match *count_n_q* [$source getName]] || ![is_sequential $source]} {
                        set counters_seen 1
                    }
                }
            }
            if {$counters_seen && [[$iterm getNet] getITermCount] == 2} {
                lappend value_pin [[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $value_pin] != 1} {
        error "ECO: counter value into snapshot bit $b not found ($value_pin)"
    }
    set count_reg [dict get $copy_of "$model.[escaped count_n_q\[$b\]]\$_DFF_P_"]
    set value [net_of $load_cell $value_pin]
    move_pin $load_cell $value_pin [add_cell AO21x1 value20_$b [list A1 $index20 A2 [net_of $count_reg QN] B $value]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The new registers join chains of released registers beside them, just ahead
# of one of them, so that every register stays on a chain. The filter's and
# the two halves of counter 20's go to three different chains, which keeps
# the clk_l2 chains within 17 flops of each other.
proc join_chain {next_flop flops} {
    set source [net_of $next_flop SI]
    foreach flop $flops {
        [pin_of $flop SI] connect $source
        set source [net_of $flop QN]
    }
    move_pin $next_flop SI $source
}

# The scan input port at the head of a register's chain
proc chain_head {flop} {
    set net [net_of $flop SI]
    for {set step 0} {$step < 100000} {incr step} {
        set source [driver_or_port $net]
        if {$source eq ""} {
            return [$net getName]
        }
        set cell [$source getInst]
        if {[$cell findITerm SI] ne "NULL"} {
            set net [net_of $cell SI]
        } else {
            set net [net_of $cell A]
        }
    }
    error "ECO: no chain head for [$flop getName]"
}

set counter_regs {}
foreach name [lsort -dictionary [dict keys $copy_of]] {
    set reg [dict get $copy_of $name]
    if {[string match {*$_DFF_P_} [$reg getName]]} {
        lappend counter_regs $reg
    }
}
set half [expr {[llength $counter_regs] / 2}]
set groups [list \
    [concat $wait_regs [list $second_reg] $pointer_regs] \
    [lrange $counter_regs 0 [expr {$half - 1}]] \
    [lrange $counter_regs $half end]]

# Released registers to join ahead of: the filter's valid flops for the
# filter's group, the count flops of the other counters for counter 20
set filter_next {}
for {set i 0} {$i < 8} {incr i} {
    lappend filter_next [find_inst "$filter.entry_valid\[$i\]\$_DFF_P_"]
}
# For counter 20, the released scan registers nearest counter 21's clock gate
lassign [$gate_model getLocation] gate_x gate_y
set nearby {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [master_of $inst]] || ![dict exists $released [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend nearby [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $inst]
}
set counter_next [lmap pair [lrange [lsort -integer -index 0 $nearby] 0 400] {lindex $pair 1}]
set heads_used {}
foreach group $groups candidates [list $filter_next $counter_next $counter_next] {
    set chosen ""
    foreach flop $candidates {
        set head [chain_head $flop]
        if {$head ni $heads_used} {
            set chosen $flop
            lappend heads_used $head
            break
        }
    }
    if {$chosen eq ""} {
        error "ECO: no chain left for a group of new registers"
    }
    join_chain $chosen $group
    puts "ECO: [llength $group] registers joined chain $head ahead of [$chosen getName]"
}

puts "ECO: [llength $eco_cells] cells added"

if {!$layout} {
    write_verilog $::env(RESULTS_DIR)/eco_edit.v
    exit
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each new cell goes first to the mean place of the cells on its nets, in a
# few rounds so that cells fed only by new cells follow them.
set is_new [dict create]
foreach inst $eco_cells {
    dict set is_new [$inst getName] 1
}
set where [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $eco_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                set name [$cell getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $where $name]} continue
                    lassign [dict get $where $name] x y
                } else {
                    lassign [$cell getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set where [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

# Fill and decaps make way around each place, then the new cells are legalized
# with every released cell locked
set window_x [expr {4 * [$block getDbUnitsPerMicron]}]
set window_y [expr {2 * 270 * [$block getDbUnitsPerMicron] / 1000}]
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill_cells $inst
    }
}
set near [dict create]
foreach name [dict keys $where] {
    lassign [dict get $where $name] x y
    dict set near [expr {$x / $window_x}],[expr {$y / $window_y}] 1
}
set removed 0
foreach inst $fill_cells {
    lassign [$inst getLocation] x y
    set grid_x [expr {$x / $window_x}]
    set grid_y [expr {$y / $window_y}]
    set hit 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $near [expr {$grid_x + $dx}],[expr {$grid_y + $dy}]]} {
                set hit 1
            }
        }
    }
    if {$hit} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "ECO: $removed fill cells removed around the new cells"

foreach inst $eco_cells {
    set name [$inst getName]
    if {![dict exists $where $name]} {
        error "ECO: no place for $name"
    }
    lassign [dict get $where $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}
set ::env(HOLD_SLACK_MARGIN) 10
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
repair_timing_helper -setup
set_dont_use [get_lib_cells */HB*]
legalize_new
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "ECO: $changed nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_filter.rpt
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    error "ECO: global routing left [$category getMarkerCount] congestion markers"
}

detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_filter_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_filter.log \
    -droute_end_iter 64 \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Every cell that the released layout lacks, the repair's buffers too
set channel [open $::env(REPORTS_DIR)/eco_filter_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel "[$inst getName] [master_of $inst]"
    }
}
close $channel
