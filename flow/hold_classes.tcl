# Run from the top of the checkout. HOLD_CLASSES_OUT is the path of the reports less their endings.
source $::env(KIT_DIR)/kit.tcl
set build $::env(FLOW_BUILD)
set out $::env(HOLD_CLASSES_OUT)

# FINAL LAYOUT AT FF IN SHIFT MODE
read_db $build/final.odb
read_liberty $kit_lib(ff_n40C_1v95)
foreach lib $kit_sram_libs { read_liberty $lib }
read_spef $build/eco.final.ff.spef
set ::clock_tree_built 1
read_sdc constraints/txp_shift.sdc
set block [ord::get_db_block]

# NETLIST WALKS
# Names lose the escapes of the database, so that they compare with the scan order and the timer's names.
proc plain {name} { string map {\\ {}} $name }

# A buffer here is any cell with the two signal pins A and X: buffers, clock buffers and delay cells.
proc is_buffer {inst} {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    expr {[lsort $names] eq {A X}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_port {object} { string match *dbBTerm* $object }

# First driver behind a buffer that is not a buffer itself
proc source_of {inst} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    while {$driver ne "NULL" && ![is_port $driver] && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

# Input pins and output ports that a buffer reaches through further buffers. Antenna diodes are left out.
proc loads_of {inst} {
    set loads {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [string match *__diode_* [[$load getMaster] getName]]} { continue }
                if {[is_buffer $load]} {
                    lappend next [[$load findITerm X] getNet]
                } else {
                    lappend loads $iterm
                }
            }
            foreach bterm [$net getBTerms] { lappend loads $bterm }
        }
        set nets $next
    }
    return $loads
}

# SCAN ORDER
# Each chain flop's predecessor, the flop whose Q feeds its SCD in shift
set predecessor [dict create]
set file [open $build/scan_order.txt]
set previous ""
while {[gets $file line] >= 0} {
    if {[string match #* $line]} { continue }
    lassign $line chain position clock flop
    if {$position > 0} { dict set predecessor $flop $previous }
    set previous $flop
}
close $file

# REGISTER PINS
set data_pins [dict create]
foreach pin [all_registers -data_pins] { dict set data_pins [plain [get_full_name $pin]] 1 }

# CLASSES
# The resizer names its hold buffers hold<n>. Each is classed once, in this order: from an input port; through a
# lockup latch; delaying its flop's successor on a chain (whatever else it drives); to an SRAM pin; to register
# data pins; other. Loads on logic count by the register pins that the logic reaches.
set classes {input_port lockup_crossing scan_shift_link sram_pin register_to_register other}
set counts [dict create]
foreach class $classes { dict set counts $class 0 }
set shift_with_data 0
set other_kinds [dict create]
set buffered [dict create]
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]] || ![is_buffer $inst]} { continue }
    set origin [source_of $inst]
    set origin_name [expr {$origin eq "NULL" ? "-" : [plain [$origin getName]]}]
    set origin_cell [expr {$origin eq "NULL" || [is_port $origin] ? "" : [plain [[$origin getInst] getName]]}]

    set ends {}
    set macro 0
    set outputs 0
    foreach load [loads_of $inst] {
        if {[is_port $load]} {
            incr outputs
            continue
        }
        set name [plain [$load getName]]
        if {[[[$load getInst] getMaster] isBlock]} {
            incr macro
        } elseif {[dict exists $data_pins $name]} {
            lappend ends $name
        } else {
            # Flat, end points only, no level limits, not through disabled arcs or constants
            foreach pin [sta::find_fanout_pins [list [sta::find_pin [$load getName]]] 1 1 0 0 0 0] {
                set pin_name [plain [get_full_name $pin]]
                if {[dict exists $data_pins $pin_name]} { lappend ends $pin_name }
            }
        }
    }
    set ends [lsort -unique $ends]

    set link ""
    foreach end $ends {
        if {![regexp {^(.*)/SCD$} $end -> flop] || ![dict exists $predecessor $flop]} { continue }
        if {[dict get $predecessor $flop] eq $origin_cell} { set link $end }
    }
    if {$origin ne "NULL" && [is_port $origin]} {
        set class input_port
    } elseif {[string match scan_lockup_* $origin_cell] || [lsearch -glob $ends scan_lockup_*] >= 0} {
        set class lockup_crossing
    } elseif {$link ne ""} {
        set class scan_shift_link
        dict set buffered $link 1
        if {[llength $ends] > 1} { incr shift_with_data }
    } elseif {$macro > 0} {
        set class sram_pin
    } elseif {[llength $ends] > 0 && $outputs == 0} {
        set class register_to_register
    } else {
        set class other
        dict incr other_kinds [expr {$outputs > 0 ? "output port" : "no register pin"}]
    }
    dict incr counts $class
    lappend rows [list [$inst getName] $class $origin_name [join $ends ,]]
}

# SHIFT LINKS AT FF
# For every chain link, the clock's earliest arrival at the launching flop and its latest at the capturing flop, as
# the hold check takes them with the derates, and the Q to SCD delay that the check asks for: the required time
# less the launch arrival, which holds the capturing flop's hold time and the uncertainty.
set flops [dict create]
foreach inst [$block getInsts] { dict set flops [plain [$inst getName]] $inst }

proc earliest_clock {inst} {
    set pin [sta::find_pin [[$inst findITerm CLK] getName]]
    set earliest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match {*(clock prop)*} [$path tag]]} { continue }
        set time [expr {[$path arrival] * 1e9}]
        if {$earliest eq "" || $time < $earliest} { set earliest $time }
    }
    $paths finish
    if {$earliest eq ""} { error "no clock arrival at [get_full_name $pin]" }
    return $earliest
}

set scd_pins {}
dict for {flop entry} $predecessor {
    if {![dict exists $flops $flop]} { error "chain flop $flop is not in the database" }
    lappend scd_pins [sta::find_pin [[[dict get $flops $flop] findITerm SCD] getName]]
}
set timing [dict create]
set through_latches 0
foreach end [find_timing_paths -path_delay min -to $scd_pins -group_path_count 100000 -endpoint_path_count 1] {
    set start [plain [get_full_name [[[$end path] start_path] pin]]]
    regexp {^(.*)/[^/]+$} $start -> launcher
    set launcher [dict get $flops $launcher]
    if {[$launcher findITerm CLK] eq "NULL"} {
        incr through_latches
        continue
    }
    regexp {^(.*)/SCD$} [plain [get_full_name [$end pin]]] -> capturer
    set capturer [dict get $flops $capturer]
    set launch [earliest_clock $launcher]
    set capture [expr {[$end target_clk_delay] * 1e9}]
    set shared [expr {[[$launcher findITerm CLK] getNet] eq [[$capturer findITerm CLK] getNet]}]
    dict set timing [plain [get_full_name [$end pin]]] [list $start $shared $launch $capture \
        [expr {[$end data_required_time] * 1e9 - $launch}] [expr {[$end slack] * 1e9}]]
}
set channel [open $out.links.tsv w]
puts $channel "# capturing SCD, launching Q, buffered, one clock net, launch and capture clock (ns), capture minus\
    launch, Q to SCD delay asked for, hold slack"
set differences [dict create 0 {} 1 {}]
set asked [dict create 0 {} 1 {}]
set shared_count [dict create 0 0 1 0]
dict for {pin entry} $timing {
    lassign $entry start shared launch capture need slack
    set held [dict exists $buffered $pin]
    dict lappend differences $held [expr {$capture - $launch}]
    dict lappend asked $held $need
    dict incr shared_count $held $shared
    puts $channel [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $pin $start $held $shared $launch $capture \
        [expr {$capture - $launch}] $need $slack]
}
close $channel

set channel [open $out.buffers.tsv w]
puts $channel "# hold buffer, class, source pin, register data pins delayed"
foreach row $rows { puts $channel [join $row \t] }
close $channel

# SUMMARY
proc spread {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} { return "none" }
    format "%.3f to %.3f ns, median %.3f, mean %.3f, 90%% below %.3f" [lindex $values 0] [lindex $values end] \
        [lindex $values [expr {$count / 2}]] [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [lindex $values [expr {int(0.9 * $count)}]]
}
set channel [open $out.txt w]
puts $channel "# generated by flow/hold_classes.tcl from $build/final.odb and eco.final.ff.spef, shift mode at ff"
set total 0
foreach class $classes {
    puts $channel [format "%-22s %6d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
}
puts $channel [format "%-22s %6d" total $total]
puts $channel "scan shift links that also delay other register pins: $shift_with_data"
puts $channel "other: $other_kinds"
puts $channel "chain links timed: [dict size $timing] of [llength $scd_pins], $through_latches through a lockup latch\
    left out"
foreach {held label} {1 "with a hold buffer" 0 "without"} {
    puts $channel "links $label: [llength [dict get $differences $held]], [dict get $shared_count $held] of them on one\
        clock net"
    puts $channel "  capture minus launch clock: [spread [dict get $differences $held]]"
    puts $channel "  Q to SCD delay asked for: [spread [dict get $asked $held]]"
}
close $channel
puts "hold_classes: $total hold buffers written to $out.txt"
