source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
set ::clock_tree_built 1
set reports $build/eco2
set start $::env(ECO_START)

# HOLD ON THE NEW LINKS
# One mode in a session of its own, at ff, on the edited database before routing. The new nets have no wires
# yet, so every net is estimated from the placement. Each link's flops share one clock leaf, so the estimate
# moves launch and capture alike.
if {[info exists ::env(ECO2_HOLD)]} {
    set mode $::env(ECO2_HOLD)
    define_corners ss ff
    read_liberty -corner ss $kit_lib(ss_100C_1v60)
    read_liberty -corner ff $kit_lib(ff_n40C_1v95)
    foreach lib $kit_sram_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
    read_db $build/eco2_edit.odb
    set_wire_parasitics
    estimate_parasitics -placement
    if {$mode eq "func"} {
        read_constraints constraints/txp_scan_off.sdc
        read_constraints constraints/txp_func.sdc
    } else {
        read_constraints constraints/txp_shift.sdc
    }
    foreach pin $::env(ECO2_HOLD_PINS) {
        set path [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $pin]] 0]
        if {$path eq ""} { error "no hold path to $pin" }
        puts [format "eco2: hold %s ff %s %.3f ns" $mode $pin [get_property $path slack]]
    }
    exit 0
}

# EDIT LIST
proc read_edits {path} {
    set cells {}
    set connections {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim [lindex [split $line #] 0] " ;\t"]
        if {$line eq ""} { continue }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            cell { lappend cells [lrange $words 1 2] }
            connect { lappend connections [lrange $words 1 2] }
            default { error "$path:$number: not an edit: $line" }
        }
        if {[llength $words] != 3} { error "$path:$number: expected three words: $line" }
    }
    close $file
    list $cells $connections
}
lassign [read_edits $::env(ECO2_EDITS)] cells connections

read_db $start
set block [ord::get_db_block]
load_timing
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# SNAPSHOT
# Place and master of every cell, and the pins of every signal net, to show that only wires change.
proc snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    list $nets $places
}
lassign [snapshot] nets_before places_before
set cells_before [llength [$block getInsts]]

# The router found no access point on pins beside the fill cells in a trial on run route 15's database (DRT-1231),
# and every route of the flow runs without fill. The fill is therefore taken out for the route and put back after
# it, where the cells that nothing moved leave it exactly as it was, which the check below holds.
remove_fillers

global_route -start_incremental -resistance_aware

# SPARES
# A used spare keeps its place and master, loses dont_touch and takes its function's name.
set renamed {}
foreach entry $cells {
    lassign $entry spare name
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "no spare cell $spare in $start" }
    if {![string match spare_* $spare] || [string match spare_*_tie_* $spare]} { error "$spare is not a spare gate or flop" }
    if {[$block findInst $name] ne "NULL"} { error "$name already exists in $start" }
    $inst setDoNotTouch 0
    $inst rename $name
    dict set renamed $name $spare
}

# CONNECTIONS
set changed [dict create]
foreach entry $connections {
    lassign $entry pin_name net_name
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { error "no cell for $pin_name" }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL"} { error "no pin $pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed $net_name 1
}

# A tie output left without a load is taken off its net, so that no net is left with a driver alone.
set emptied {}
dict for {name -} $changed {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match spare_*_tie_* [[[lindex $iterms 0] getInst] getName]]} {
        set tie [[lindex $iterms 0] getInst]
        $tie setDoNotTouch 0
        [lindex $iterms 0] disconnect
        $tie setDoNotTouch 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        dict unset changed $name
        lappend emptied $name
    }
}

# Tie nets that still hold spare pins keep dont_touch.
dict for {name -} $changed {
    if {[string match spare_*_tie_* $name]} { [$block findNet $name] setDoNotTouch 1 }
}

# NO CELL CHANGED
# Every cell but the fill is held to its place and master here, and the fill after the route.
proc unchanged {places_before places_after renamed skip} {
    dict for {name entry} $places_after {
        set old [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
        if {![dict exists $places_before $old] || [dict get $places_before $old] ne $entry} {
            error "$name is new, moved or resized"
        }
    }
    set expected 0
    dict for {name entry} $places_before {
        if {$skip eq "" || ![string match $skip [lindex $entry 1]]} { incr expected }
    }
    if {[dict size $places_after] != $expected} {
        error "[expr {$expected - [dict size $places_after]}] cells are missing"
    }
}
lassign [snapshot] nets_after places_after
unchanged $places_before $places_after $renamed *__fill_*

# Every input of a used spare must now be driven, by a functional net or still by its tie.
dict for {name spare} $renamed {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [driver_of $net] eq "NULL"} { error "$name/[[$iterm getMTerm] getName] is not driven" }
    }
}
set file [open $reports.nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# SCAN CHAIN LISTS
# A used spare flop sits in its chain after the flop that drives its SCD, and must drive the SCD of the flop that
# followed that one. Both lists are written again for the checks.
proc plain {name} { string map {\\ ""} $name }
set order {}
foreach line [split [string trim [exec cat $::env(ECO_SCAN_ORDER)]] \n] {
    if {[string match #* $line]} { continue }
    lappend order [regexp -all -inline {\S+} $line]
}
dict for {name spare} $renamed {
    set flop [$block findInst $name]
    if {![regexp {__sdf} [[$flop getMaster] getName]]} { continue }
    set before [plain [[[driver_of [[$flop findITerm SCD] getNet]] getInst] getName]]
    set index [lsearch -index 3 -exact $order $before]
    if {$index < 0} { error "$before, which drives the SCD of $name, is on no chain" }
    lassign [lindex $order $index] chain position clock
    set next [lindex $order [expr {$index + 1}]]
    if {[lindex $next 0] eq $chain} {
        set after [$block findInst [string map [list {[} {\[} {]} {\]}] [lindex $next 3]]]
        if {[[[$after findITerm SCD] getNet] getName] ne [[[$flop findITerm Q] getNet] getName]} {
            error "$name does not drive the SCD of [lindex $next 3], the next flop of chain $chain"
        }
    }
    set order [linsert $order [expr {$index + 1}] [list $chain 0 $clock [plain $name]]]
    puts "eco2: $name joins chain $chain after $before"
}
set chains [dict create]
set file [open $build/scan_order.txt w]
puts $file "# generated by flow/eco2.tcl from $::env(ECO_SCAN_ORDER) and the used spare flops"
puts $file "# chain position clock flop, position 0 next to scan_in"
foreach entry $order {
    lassign $entry chain - clock flop
    set position [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    dict lappend chains $chain $flop
    puts $file "$chain $position $clock $flop"
}
close $file
set file [open $build/scan_chains.txt w]
puts $file "# generated by flow/eco2.tcl from $::env(ECO_SCAN_ORDER) and the used spare flops"
puts $file "# chain length first last, instance names as in the netlist hierarchy"
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    puts $file "$chain [llength $flops] [lindex $flops 0] [lindex $flops end]"
}
close $file

# Hold on the new links before routing, in both modes, from sessions of their own on this database.
write_db $build/eco2_edit.odb
set hold_pins {u_regs.add_disable_reg/SCD u_regs.add_disable_reg/D u_regs.grp_wr_en_reg/SCD}
foreach mode {func shift} {
    set log $reports.hold_$mode.log
    if {[catch {exec env ECO2_HOLD=$mode ECO2_HOLD_PINS=$hold_pins THREADS=1 \
            timeout 1800 openroad -no_init -exit [info script] >& $log}]} {
        error "hold reading in $mode failed, see $log"
    }
    foreach line [split [exec cat $log] \n] {
        if {[string match "eco2: hold*" $line]} { puts $line }
    }
}

# ROUTE
# Wires of every changed net are removed, and only those nets are routed again. The router can stop on a pin
# that it finds without an access point (DRT-1231), on a cell that the edit did not touch. The make rule then adds
# the pin to eco2_no_access.txt and runs the stage again, and every net of that cell is routed afresh as well.
# A detailed route of release 2.0's final database with no edit at all stopped so, on the reset pin of a group
# table flop (run eco 3).
set reroute $changed
if {[file exists $build/eco2_no_access.txt]} {
    foreach pin [split [string trim [exec cat $build/eco2_no_access.txt]] \n] {
        foreach iterm [[$block findInst [file dirname $pin]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
        }
    }
}
set rerouted 0
dict for {name -} $reroute {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# Each round ends the incremental global route and routes in detail. A net that the detailed route leaves over an
# antenna ratio, a neighbour that the router moved included, has its wires removed and goes through one more round,
# in which long runs move up a layer where a gate would see too much metal below it (jumpers only: no diode may be
# added). With the jumpers in the first round, the router stopped on a new pin (DRT-1231, run eco 3).
proc end_round {jumpers} {
    utl::teeStringBegin
    global_route -end_incremental -resistance_aware -verbose
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "no congestion table in the global router's output"
    }
    if {$overflow > 0} { error "global overflow $overflow after the edit" }
    if {$jumpers} {
        repair_antennas_serial sky130_fd_sc_hd__diode_2 -jumper_only -iterations 1 -ratio_margin 10
    }
    detailed_route -output_drc $::reports.drc.rpt -verbose 1
    return $overflow
}

proc antenna_nets {file} {
    set count [check_antennas -report_file $file]
    set nets [regexp -all -inline -line {^Net: \S+} [exec cat $file]]
    if {[llength $nets] != $count} { error "$count antenna nets but [llength $nets] in $file" }
    lmap entry $nets { lindex $entry 1 }
}

set overflow [end_round 0]
set round 1
set antenna_reroutes {}
while {[llength [set over [antenna_nets $reports.antenna_round$round.rpt]]] > 0 && $round < 3} {
    puts "eco2: round $round leaves [llength $over] antenna nets: [join $over {, }]"
    global_route -start_incremental -resistance_aware
    foreach name $over {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend antenna_reroutes $name
    }
    end_round 1
    incr round
}

set violations 0
if {[file exists $reports.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $reports.drc.rpt]]
}
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "eco2: [dict size $renamed] spare cells used, [llength $connections] pins connected, $rerouted nets routed again,\
    [llength $emptied] tie nets emptied, global overflow $overflow, $round routing rounds, [llength $antenna_reroutes]\
    nets routed again for antennas, $violations routing violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
    save_stage eco2_failed
    error "$violations routing violations and $antennas antenna nets, see $reports.drc.rpt, $reports.antenna.rpt"
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
lassign [snapshot] - places_final
unchanged $places_before $places_final $renamed ""
puts "eco2: [dict size $places_final] cells in the places and masters of release 2.0, fill included"

# RESULT
save_stage final
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

set file [open $reports.rpt w]
puts $file "# generated by flow/eco2.tcl from $start and $::env(ECO2_EDITS)"
puts $file "# spare cell, name in release 2.1, master, centre in um"
dict for {name spare} $renamed {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $file [format "%-20s %-32s %-28s %9.3f %9.3f" $spare $name [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
puts $file "# nets routed again"
puts $file [join [lsort [dict keys $changed]] \n]
puts $file "# tie nets emptied and removed"
puts $file [join $emptied \n]
close $file
