source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
set ::clock_tree_built 1
set reports $build/eco1

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
load_timing

# NETLISTS
# Yosys writes one pin a line, and the flat netlist has no assign statement. An escaped name keeps its brackets,
# which the database escapes.
proc db_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string map {\[ \\\[ \] \\\]} [string range $text 1 end]]
    }
    return $text
}

proc read_netlist {path} {
    set cells [dict create]
    set wires [dict create]
    set file [open $path]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(wire|input|output)\s+(\[[0-9:]+\]\s+)?(\S+( )?)\s*;} $line -> - range name]} {
            set name [db_name $name]
            if {$range eq ""} {
                dict set wires $name 1
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                for {set bit $low} {$bit <= $high} {incr bit} { dict set wires "$name\[$bit\]" 1 }
            }
        } elseif {[regexp {^\s+(sky130_\S+)\s+(\\\S+ |\S+)\s*\($} $line -> master name]} {
            set cell [db_name $name]
            dict set cells $cell master $master
            dict set cells $cell pins {}
        } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            if {[string index $net 0] ne "\{"} { dict set cells $cell pins $pin [db_name $net] }
        } elseif {[regexp {^\s*\);} $line]} {
            set cell ""
        }
    }
    close $file
    if {[dict size $cells] == 0} { error "no cells read from $path" }
    list $cells $wires
}

lassign [read_netlist $::env(ECO_NETLIST)] new_cells new_wires
lassign [read_netlist $::env(ECO_OLD_NETLIST)] old_cells old_wires

# Drivers and loads of the new netlist, from the kit's pin directions
set new_driver [dict create]
set new_loads [dict create]
dict for {name cell} $new_cells {
    set master [master [dict get $cell master]]
    dict for {pin net} [dict get $cell pins] {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "$name: [dict get $cell master] has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set new_driver $net [list $name $pin]
        } else {
            dict lappend new_loads $net [list $name $pin]
        }
    }
}

proc is_macro {master} { expr {$master in $::kit_srams} }
proc is_sequential {master} { regexp {__(s?df|dl|sdlclkp)} $master }
proc is_buffer {master} { regexp {__(clk)?(dly)?buf_|__dlygate|__dlymetal} $master }

# CHANGED NETS
# The comparison lists the nets that it could not prove equal, by their gate-level name: a wire, or an
# instance's pin. A macro's outputs are free in the comparison, so they are never proved and are left out.
set frontier {}
set unproven 0
set file [open $::env(ECO_PROOF)]
set proof [read $file]
close $file
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $proof -> proven unproven]
    && ![regexp {Found (\d+) \$equiv cells.*Equivalence successfully proven} $proof -> proven]} {
    error "no result in $::env(ECO_PROOF)"
}
set listed 0
foreach line [split $proof \n] {
    if {![string match "*Unproven \$equiv*" $line]} { continue }
    if {![regexp {:\s+\\?(\S+)_gold( \[\d+\])?\s+\\?(\S+)_gate( \[\d+\])?\s*$} $line -> - - name bit]} {
        error "unparsed line in $::env(ECO_PROOF): $line"
    }
    incr listed
    set name [string map {\[ \\\[ \] \\\]} $name][string trim $bit]
    set dot [string last . $name]
    set inst [string range $name 0 $dot-1]
    set pin [string range $name $dot+1 end]
    regsub {\[(\d+)\]$} $pin {[\1]} pin
    if {[dict exists $new_cells $inst] && [is_macro [dict get $new_cells $inst master]] && [regexp {^dout} $pin]} {
        continue
    }
    if {[dict exists $new_cells $inst] && [dict exists $new_cells $inst pins $pin]} {
        lappend frontier [list pin $inst $pin [dict get $new_cells $inst pins $pin]]
    } elseif {[dict exists $new_wires $name]} {
        lappend frontier [list net "" "" $name]
    } else {
        error "unproven $name is neither a pin nor a wire of the new netlist"
    }
}
if {$listed != $unproven} { error "$listed unproven nets listed, $unproven counted" }
set frontier_nets [dict create]
foreach item $frontier { dict set frontier_nets [lindex $item 3] 1 }

# New registers are those the old netlist lacks.
set new_registers {}
dict for {name cell} $new_cells {
    if {[is_sequential [dict get $cell master]] && ![dict exists $old_cells $name]} { lappend new_registers $name }
}
set removed_registers {}
dict for {name cell} $old_cells {
    if {[is_sequential [dict get $cell master]] && ![dict exists $new_cells $name]} { lappend removed_registers $name }
}
if {[llength $removed_registers] > 0} { error "registers removed by the change are not handled: $removed_registers" }
puts "eco1: [llength $frontier] changed nets, [llength $new_registers] new registers: $new_registers"

# CHANGED REGISTERS
# A proof that stopped at a changed net took that net as equal, so everything that the changed nets and the new
# registers reach through logic is suspect. Every register, latch, clock gate or macro input on a suspect net
# gets its cone from the new netlist.
set suspect [dict create]
foreach net [dict keys $frontier_nets] { dict set suspect $net 1 }
foreach name $new_registers {
    dict for {pin net} [dict get $new_cells $name pins] {
        if {[dict exists $new_driver $net] && [lindex [dict get $new_driver $net] 0] eq $name} { dict set suspect $net 1 }
    }
}
set queue [dict keys $suspect]
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {![dict exists $new_loads $net]} { continue }
    foreach load [dict get $new_loads $net] {
        lassign $load cell pin
        set master [dict get $new_cells $cell master]
        if {[is_sequential $master] || [is_macro $master]} { continue }
        dict for {output next} [dict get $new_cells $cell pins] {
            if {[dict get $new_driver $next] ne [list $cell $output] || [dict exists $suspect $next]} { continue }
            dict set suspect $next 1
            lappend queue $next
        }
    }
}
set endpoints {}
dict for {net -} $suspect {
    if {![dict exists $new_loads $net]} { continue }
    foreach load [dict get $new_loads $net] {
        lassign $load cell pin
        set master [dict get $new_cells $cell master]
        if {([is_sequential $master] || [is_macro $master]) && $cell ni $new_registers} { lappend endpoints $load }
    }
}
foreach port [dict keys $new_wires] {
    if {[dict exists $suspect $port] && [$block findBTerm $port] ne "NULL"} { error "output $port is changed, which the ECO does not handle" }
}
set endpoints [lsort -unique $endpoints]
puts "eco1: [dict size $suspect] suspect nets, [llength $endpoints] register inputs to drive from the new netlist"

# CONE BOUNDS
# The full fan-in cones of the changed register inputs and of the new registers' data inputs, in the new netlist up
# to registers, macros and ports, and in release 1.1's database up to registers, latches, clock gates, macros and
# ports. Every copied gate lies in the first and every tap buffer drives one of its nets; every cell that the
# change leaves without a load lies in the second. The report gives the sizes, from which the release note derives
# the bounds of the sign-off's cells_added and cells_removed goals.
proc new_cone {nets} {
    global new_driver new_cells
    set cells [dict create]
    set seen [dict create]
    set queue $nets
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} { continue }
        dict set seen $net 1
        if {![dict exists $new_driver $net]} { continue }
        set cell [lindex [dict get $new_driver $net] 0]
        set master [dict get $new_cells $cell master]
        if {[is_sequential $master] || [is_macro $master]} { continue }
        dict set cells $cell 1
        dict for {pin input} [dict get $new_cells $cell pins] {
            if {[dict exists $new_driver $input] && [lindex [dict get $new_driver $input] 0] eq $cell} { continue }
            lappend queue $input
        }
    }
    list [dict size $cells] [dict size $seen]
}

proc db_cone {iterms} {
    set cells [dict create]
    set seen [dict create]
    set queue [lmap iterm $iterms { $iterm getNet }]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} { continue }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # Hold delay cells (dlygate, dlymetal) are buffers, though their names start as a latch's do.
        if {[[$inst getMaster] isBlock] || ([is_sequential $master] && ![is_buffer $master])} { continue }
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
        }
    }
    return [dict keys $cells]
}

set cone_nets {}
foreach endpoint $endpoints {
    lassign $endpoint cell pin
    lappend cone_nets [dict get $new_cells $cell pins $pin]
}
foreach name $new_registers {
    dict for {pin net} [dict get $new_cells $name pins] {
        if {$pin in {CLK RESET_B SET_B} || ([dict exists $new_driver $net] && [lindex [dict get $new_driver $net] 0] eq $name)} {
            continue
        }
        lappend cone_nets $net
    }
}
lassign [new_cone $cone_nets] new_cone_cells new_cone_nets
set old_cone [db_cone [lmap endpoint $endpoints { [$block findInst [lindex $endpoint 0]] findITerm [lindex $endpoint 1] }]]
puts "eco1: new cones $new_cone_cells gates on $new_cone_nets nets, old cones in release 1.1's database [llength $old_cone] cells"

# CUT POINTS
# A named net of both netlists that is not suspect is taken from the database as it stands.
proc is_cut {net} {
    global new_wires old_wires suspect
    expr {[dict exists $new_wires $net] && [dict exists $old_wires $net] && ![dict exists $suspect $net]
        && ![string match _* $net]}
}

proc db_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name of both netlists is not in the database" }
    return $net
}

# A flow buffer (one the old netlist lacks) only repeats its input. The pin to rewire is the input of the chain
# of such buffers that serves this pin alone, so that its hold buffers stay in front of it.
proc chain_input {iterm} {
    global old_cells
    while 1 {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [loads_of $net]] != 1} { return $iterm }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]] || [dict exists $old_cells [$inst getName]]} { return $iterm }
        set iterm [$inst findITerm A]
    }
}

# CONE COPY
# New cells are named eco1_cell_N and new nets eco1_net_N. A new register keeps its name and becomes its scan
# twin, and its inputs are joined once every cell exists.
set copied [dict create]
set created {}
set new_count 0
set pending_registers {}

proc create_cell {name master} {
    global block created
    set inst [odb::dbInst_create $block [master $master] $name]
    if {$inst eq "NULL"} { error "could not create $name" }
    lappend created $inst
    return $inst
}

# A cut point reaches the new gates through a tap buffer of its own, so that the existing net gains one load and
# the resizer can size and buffer the new net without touching the existing one. Clock, reset and scan pins of the
# new registers join their trees directly.
set taps [dict create]
proc copy_net {net} {
    global copied new_driver new_cells new_count pending_registers block taps
    if {[dict exists $copied $net]} { return [dict get $copied $net] }
    if {[is_cut $net]} {
        set tap [create_cell eco1_tap_[incr new_count] sky130_fd_sc_hd__buf_2]
        [$tap findITerm A] connect [db_net $net]
        set output [odb::dbNet_create $block eco1_tap_net_$new_count]
        [$tap findITerm X] connect $output
        dict set taps $net $tap
        dict set copied $net $output
        return $output
    }
    if {![dict exists $new_driver $net]} { error "net $net of the new netlist has no driver and is no cut point" }
    lassign [dict get $new_driver $net] cell pin
    set master [dict get $new_cells $cell master]
    if {[is_macro $master]} { error "net $net is driven by macro $cell, which the ECO cannot copy" }
    if {[is_sequential $master]} {
        if {[$block findInst $cell] ne "NULL"} { error "register output $net of $cell is suspect" }
        regexp {__(.*)$} $master -> flop
        set inst [create_cell $cell sky130_fd_sc_hd__s$flop]
        lappend pending_registers $cell
        set target [odb::dbNet_create $block $net]
    } else {
        set inst [create_cell eco1_cell_[incr new_count] $master]
        set target [odb::dbNet_create $block eco1_net_$new_count]
    }
    if {$target eq "NULL"} { error "could not create a net for $net" }
    [$inst findITerm $pin] connect $target
    dict set copied $net $target
    if {![is_sequential $master]} {
        dict for {input source} [dict get $new_cells $cell pins] {
            if {$input eq $pin} { continue }
            [$inst findITerm $input] connect [copy_net $source]
        }
    }
    return $target
}

# SNAPSHOT
proc snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        dict set nets [$net getName] [lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] \
            [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $nets
}

# Cells whose outputs reach nothing but antenna diodes
proc unused_cells {} {
    set unused {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            if {[llength [$net getBTerms]] > 0} { incr used; continue }
            foreach other [$net getITerms] {
                if {$other ne $iterm && ![string match *__diode* [[[$other getInst] getMaster] getName]]} { incr used; break }
            }
        }
        if {$outputs > 0 && $used == 0} { lappend unused $inst }
    }
    return $unused
}

remove_fillers
set unused_before [lmap inst [unused_cells] { $inst getName }]
set nets_before [snapshot]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental -resistance_aware

# NEW DRIVERS
foreach endpoint $endpoints {
    lassign $endpoint cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "$cell of the new netlist is not in the database" }
    set iterm [chain_input [$inst findITerm $pin]]
    set net [copy_net [dict get $new_cells $cell pins $pin]]
    $iterm disconnect
    $iterm connect $net
    puts "eco1: $cell/$pin driven from the new netlist through [$iterm getName]"
}

# Inputs of the new registers
foreach name $pending_registers {
    set inst [$block findInst $name]
    dict for {pin net} [dict get $new_cells $name pins] {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} { continue }
        if {$pin in {CLK RESET_B SET_B}} {
            if {![is_cut $net]} { error "$name/$pin is on $net, which is no net of release 1.1" }
            [$inst findITerm $pin] connect [db_net $net]
        } else {
            [$inst findITerm $pin] connect [copy_net $net]
        }
    }
}
if {[llength $pending_registers] != [llength $new_registers]} {
    error "[llength $pending_registers] new registers copied, [llength $new_registers] in the new netlist"
}

# UNUSED LOGIC
# The old drivers of the changed nets and the gates behind them. Their antenna diodes stay in place, unconnected:
# repair_antennas names a new diode by the count of those that exist, so after a removal it took a name in use
# and crashed (a segmentation fault in its diode placement, run eco 1).
set removed 0
set removed_names {}
set floating_diodes {}
while 1 {
    set unused {}
    foreach inst [unused_cells] {
        if {[$inst getName] ni $unused_before} { lappend unused $inst }
    }
    if {[llength $unused] == 0} { break }
    foreach inst $unused {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
        foreach net $nets {
            foreach iterm [$net getITerms] {
                lappend floating_diodes [[$iterm getInst] getName]
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }
}
puts "eco1: [llength $created] cells copied, $removed cells without loads removed, [llength $floating_diodes] of their diodes left unconnected"

# PLACEMENT
# New cells start at the centre of the pins that they reach and move there again with their new neighbours, five
# times. Legalization then moves only them, every existing cell locked.
proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} { continue }
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne "NULL"} { lappend points [$driver getInst] }
            foreach bterm [$net getBTerms] { lappend points $bterm }
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend points [$other getInst] }
        }
        foreach bterm [$net getBTerms] { lappend points $bterm }
    }
    return $points
}

proc centre_of {objects positions} {
    set xs {}
    set ys {}
    foreach object $objects {
        if {[dict exists $positions $object]} {
            lassign [dict get $positions $object] x y
        } else {
            set box [$object getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set positions [dict create]
for {set round 0} {$round < 5} {incr round} {
    foreach inst $created {
        set points [pin_points $inst]
        if {$round == 0} { set points [lmap point $points { expr {$point in $created ? [continue] : $point} }] }
        set centre [centre_of $points $positions]
        if {$centre ne ""} { dict set positions $inst $centre }
    }
}
foreach inst $created {
    if {![dict exists $positions $inst]} { error "[$inst getName] reaches no placed pin" }
    place_at $inst {*}[dict get $positions $inst]
}

# NEAREST COPIES
# A cut point behind a buffer tree (clock, reset, scan enable, fanout repair) is taken from the copy whose driver
# is nearest. A clock pin takes a net that already clocks flip-flops. Only buffers of release 1.1 make copies: a
# tap buffer counted as one gave its own input its output, a loop, in a trial of this stage.
proc copies {net} {
    global created
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer [[$inst getMaster] getName]] || $inst in $created} { continue }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $found} { lappend found $output }
        }
    }
    return $found
}

proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc nearest_copy {net iterm} {
    lassign [location $iterm] x y
    set best $net
    set best_distance ""
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
    foreach candidate [copies $net] {
        if {$clock_pin && ![clocks_flops $candidate]} { continue }
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} { continue }
        lassign [location $driver] x0 y0
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$clock_pin && $best_distance eq ""} { error "no clock leaf net behind [$net getName] for [$iterm getName]" }
    return $best
}

set created_names [lmap inst $created { $inst getName }]
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
        set driver [driver_of $net]
        if {$driver ne "NULL" && [[$driver getInst] getName] in $created_names} { continue }
        set nearest [nearest_copy $net $iterm]
        if {$nearest ne $net} {
            $iterm disconnect
            $iterm connect $nearest
        }
    }
}

# A tap buffer stands beside the driver of the net that it taps, so that the existing net, which the repair below
# leaves alone, gains only a short stub, and the tap's own output carries the distance to the new gates. Placed at
# the centre of its pins, the taps left 336 slew misses on existing nets at the placement estimate.
foreach tap [dict values $taps] {
    set driver [driver_of [[$tap findITerm A] getNet]]
    if {$driver eq "NULL"} { continue }
    place_at $tap {*}[location $driver]
}

# SCAN
# Each new flip-flop goes into a chain after its nearest ring-domain flip-flop whose successor is one too, and
# takes the nearest copy of scan_en.
set chains [dict create]
set file [open $::env(ECO_SCAN_ORDER)]
while {[gets $file line] >= 0} {
    if {[string match #* $line]} { continue }
    lassign $line chain position clock flop
    dict lappend chains $chain [list $clock [string map {\[ \\\[ \] \\\]} $flop]]
}
close $file
if {[dict size $chains] != 8} { error "[dict size $chains] chains read from $::env(ECO_SCAN_ORDER)" }

set scan_en [$block findNet scan_en]
foreach name $pending_registers {
    set inst [$block findInst $name]
    lassign [location [$inst findITerm CLK]] x y
    set best ""
    dict for {chain members} $chains {
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] clock flop
            lassign [lindex $members $index+1] next_clock next_flop
            if {$clock ne "ring_clk" || $next_clock ne "ring_clk"} { continue }
            lassign [location [[$block findInst $flop] findITerm CLK]] x0 y0
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $index $next_flop] }
        }
    }
    lassign $best - chain index next_flop
    set next_input [[$block findInst $next_flop] findITerm SCD]
    [$inst findITerm SCD] connect [$next_input getNet]
    $next_input disconnect
    $next_input connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [nearest_copy $scan_en [$inst findITerm SCE]]
    dict set chains $chain [linsert [dict get $chains $chain] $index+1 [list ring_clk $name]]
    puts "eco1: $name placed in chain $chain at position [expr {$index + 1}], before $next_flop"
}

# REPAIR OF THE NEW LOGIC
# The copied gates are sized for no wire, and the cut points that they reach lie across the die. With every existing
# net dont_touch, and every existing cell but those with a pin on a new net, the resizer sizes and buffers only the
# new logic, on placement estimates.
set new_nets [dict create]
foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]]} {
        $net setDoNotTouch 1
    } else {
        dict set new_nets $net 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { continue }
    set joined 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $new_nets [$iterm getNet]]} { set joined 1 }
    }
    if {!$joined} { $inst setDoNotTouch 1 }
}
set_max_fanout 10000 [current_design]
estimate_parasitics -placement
set_dont_use {sky130_fd_sc_hd__clkdlybuf4* sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Timing repair is left to the frozen repair stage, on extracted wires: on placement estimates the existing paths
# read up to 5.7 ns short, and repair_timing then resized 202 existing cells in spite of their dont_touch flag.
# An existing cell that changed master all the same gets its own back.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { continue }
    set master [lindex [dict get $cells_before $name] 1]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [master $master]
        incr restored
    }
}
puts "eco1: $restored existing cells given their own master back"
estimate_parasitics -placement
# The names carry escaped brackets, which get_pins would read as a pattern.
set changed_pins {}
foreach name [concat [lmap endpoint $endpoints { join $endpoint / }] [lmap name $pending_registers { string cat $name /D }]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no timing pin $name" }
    lappend changed_pins $pin
}
report_to $reports.placed.rpt {
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -to $changed_pins -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay min -to $changed_pins -group_path_count 20 -endpoint_path_count 1 -format end
}
puts [format "eco1: placed estimate: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# The frozen repair stage inserts diodes and buffers on routed nets, which dont_touch would stop.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
set resized {}
foreach inst $locked {
    lassign [dict get $cells_before [$inst getName]] location master
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { lappend resized [$inst getName] }
}
if {$moved > 0} { error "$moved existing cells moved in legalization" }

# ROUTE CHANGES
# Only the nets whose pins changed lose their wires. A rerouted net can find one of its pins without an access
# point (DRT-1231), where the wires of a neighbour that was left alone cover it. The make rule then adds the pin to
# eco1_no_access.txt and runs the stage again, and the nets of that pin's cell are routed afresh as well.
set no_access [dict create]
if {[file exists $build/eco1_no_access.txt]} {
    set file [open $build/eco1_no_access.txt]
    foreach pin [split [string trim [read $file]] \n] {
        dict set no_access [file dirname $pin] 1
    }
    close $file
}
set nets_after [snapshot]
set rerouted 0
set freed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_after $name] || [$net getWire] eq "NULL"} { continue }
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    set beside 0
    foreach iterm [$net getITerms] {
        if {[dict exists $no_access [[$iterm getInst] getName]]} { set beside 1 }
    }
    if {$touched || $beside} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        if {!$touched} { incr freed }
    }
}
puts "eco1: $freed nets beside [dict size $no_access] pins without access routed again"

set new_nets 0
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name]} { incr new_nets }
}
puts "eco1: $rerouted nets with changed pins lose their wires, $new_nets new nets"
global_route -end_incremental -resistance_aware -congestion_report_file $reports.congestion.rpt
detailed_route -output_drc $reports.drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type} [exec cat $reports.drc.rpt]]

# FILL
set_placement_padding -masters [lindex $kit_tie 0] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies
if {$violations > 0} {
    save_stage eco1_failed
    error "$violations detailed routing violations, see $reports.drc.rpt and eco1_failed.odb"
}

# SCAN CHAIN LISTS
set file [open $build/scan_chains.txt w]
puts $file "# generated by flow/eco1.tcl from $::env(ECO_SCAN_ORDER) and the ECO's new flip-flops"
puts $file "# chain length first last, instance names as in the netlist hierarchy"
set lengths {}
dict for {chain members} $chains {
    lappend lengths [llength $members]
    puts $file [format "%d %d %s %s" $chain [llength $members] [string map {\\ {}} [lindex $members 0 1]] \
        [string map {\\ {}} [lindex $members end 1]]]
}
close $file
set file [open $build/scan_order.txt w]
puts $file "# generated by flow/eco1.tcl from $::env(ECO_SCAN_ORDER) and the ECO's new flip-flops"
puts $file "# chain position clock flop, position 0 next to scan_in"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $file [format "%d %d %s %s" $chain $position [lindex $member 0] [string map {\\ {}} [lindex $member 1]]]
        incr position
    }
}
close $file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} { error "chain lengths $shortest to $longest differ by more than 5%" }

# REPORT
set masters [dict create]
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [string match *__fill_* [[$inst getMaster] getName]]} { continue }
    dict incr masters [[$inst getMaster] getName]
    incr added
}
set file [open $reports.rpt w]
puts $file "# generated by flow/eco1.tcl"
puts $file "changed nets: [llength $frontier]"
foreach item $frontier { puts $file "  [lindex $item 3]" }
puts $file "new registers: $new_registers"
puts $file "cells added: $added, of them [llength $created] copied from the new netlist"
dict for {master count} $masters { puts $file [format "  %-36s %d" $master $count] }
puts $file "existing cells resized: [llength $resized]"
foreach name [lsort $resized] { puts $file "  $name" }
puts $file "antenna diodes left unconnected: [llength $floating_diodes]"
foreach name [lsort $floating_diodes] { puts $file "  $name" }
puts $file "full cones in the new netlist: $new_cone_cells gates on $new_cone_nets nets, with [llength $new_registers] new registers"
puts $file "full cones in release 1.1's database: [llength $old_cone] cells"
puts $file "tap buffers: [dict size $taps]"
set outside [lmap name $removed_names { expr {$name in $old_cone ? [continue] : $name} }]
puts $file "removed cells outside the old cones: [llength $outside]"
puts $file "cells removed: $removed"
foreach name [lsort $removed_names] { puts $file "  $name" }
puts $file "nets with changed pins rerouted: $rerouted, new nets: $new_nets"
puts $file "chain lengths: $lengths"
close $file
puts "eco1: $added cells added ([llength $created] copied), $removed removed, $rerouted nets rerouted, $new_nets new, chain lengths $lengths"

save_stage route
write_def $build/route.def.tmp
file rename -force $build/route.def.tmp $build/route.def
