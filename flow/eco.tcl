source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
set ::clock_tree_built 1
set reports $build/eco
set rules {ss max ff min}

# EXTRACTION
# One corner in a session of its own. Extraction drops the router's patches from the database in memory, so
# the session that edits and writes the layout never extracts.
if {[info exists ::env(ECO_EXTRACT)]} {
    lassign $::env(ECO_EXTRACT) stage corner
    read_db $build/$stage.odb
    define_process_corner -ext_model_index 0 [dict get $rules $corner]
    extract_parasitics -ext_model_file $kit_rcx([dict get $rules $corner])
    write_spef $reports.$stage.$corner.spef
    exit 0
}

proc extract {stage} {
    global reports
    set jobs {}
    foreach corner {ss ff} {
        set log $reports.$stage.$corner.log
        lappend jobs $log [open |[list env ECO_EXTRACT=[list $stage $corner] THREADS=1 timeout 1800 \
            openroad -no_init -exit [info script] >& $log] w]
    }
    foreach {log job} $jobs {
        if {[catch {close $job}]} { error "extraction failed, see $log" }
    }
}

proc read_parasitics {stage} {
    global reports
    foreach corner {ss ff} {
        read_spef -corner $corner $reports.$stage.$corner.spef
    }
}

# Worst setup and hold slack (ns), failing endpoints, slew and capacitance violations and antenna nets.
proc misses {file} {
    report_to $file {
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_tns -min
        report_check_types -max_slew -max_capacitance -violators
    }
    dict create setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        setup_endpoints [sta::endpoint_violation_count max] hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        antennas [check_antennas -report_file $file.antenna]
}

proc summary {label found} {
    puts [format "eco: %s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), %d slew, %d capacitance,\
        %d antenna nets" $label [dict get $found setup] [dict get $found setup_endpoints] [dict get $found hold] \
        [dict get $found hold_endpoints] [dict get $found slew] [dict get $found capacitance] [dict get $found antennas]]
}

# ROUTED LAYOUT
file delete $reports.drc.rpt {*}[glob -nocomplain $reports.congestion.*.rpt]
extract route
read_db $build/route.odb
load_timing
relax_scan_controls

# The flow's own fanout limit is lifted here. New nets have no extracted parasitics, so the buffers that split
# the scan enable and reset trees against it were sized on bare pins, and 552 pins broke the slew limit once
# those nets were routed (run route 1). Sign-off sets no fanout limit.
set_max_fanout 10000 [current_design]
read_parasitics route
set block [ord::get_db_block]
set before [misses $reports.before.rpt]
summary "routed layout" $before

# CLOCK ON EXTRACTED PARASITICS
# The route stage balances the taps on the global router's estimates, and the extracted arrivals depart from those
# by more from cluster to cluster: in run route 13 the ring_clk registers came out at 2.759 to 3.507 ns at ss on
# the routed layout's extraction (3.111 to 3.651 on the estimates), skew 0.748 against the target of 0.50, while
# the final layout after the ECO stood within -0.039 to +0.022 ns of that extraction, register by register
# (standard deviation 0.006). So the clusters are balanced here, on the extraction of the routed layout, so that
# none lies more than clock_window below the latest cluster. Where a tap has such clusters and all of its
# clusters can move, one delay cell in front of the tap raises them together, as far as the latest of them
# allows; each cluster still low after that gets a delay cell of its own in front of its input. In run route 14
# a cell for every low cluster took 509 cells; on its routed layout this order takes about 150. Each cell is
# chosen by its nominal delay at ss, then swapped for the next smaller or larger one where the registers below it,
# measured in place from the cell's input with a wire estimate on each changed net, leave the window. The first
# form of this step measured each cell alone, without the wires: on route 14's routed layout a delay cell in front
# of a wrapper's read group, on a 202 um net, read 0.407 ns and moved the latches by 0.90 ns once routed, and the
# skew came out at 0.793 ns. With the present measure, the 685 clusters that lay behind the same cells as in that
# run read within -0.077 to +0.092 ns of their routed and extracted arrivals (mean -0.016, standard deviation
# 0.027). The cells of a cluster lie within 0.013 ns of each other (run route 13). The window of 0.38 ns leaves
# 0.12 ns of the 0.50 ns target for both. Only delay is added: the latest clusters stay as they are. The read latch
# roots and the SRAM write clocks are left alone, since the read latch margin and the SRAM timing rest on them, and
# so are the taps above them. A wrapper's read group (root, twins and feed buffer) moves as a whole instead, by a
# delay cell in front of all of it, or in front of its tap where the tap drives nothing else: in run route 14 the
# latches of three wrappers were the earliest registers, at 2.958 to 3.04 ns against a latest of 3.566.
set clock_window 0.38                   ;# ns at ss
set clock_cells 0
proc ring_clusters {} {
    set sinks {}
    foreach sink [cluster_cells] {
        if {![string match *_write_clock [[$sink getInst] getName]]} { lappend sinks $sink }
    }
    set all [dict get [cluster_arrivals $sinks] ring_clk]
    set latest [tcl::mathfunc::max {*}[dict values $all]]
    set movable [dict create]
    dict for {sink time} $all {
        if {![string match read_clock_root_* [[$sink getInst] getName]]} { dict set movable $sink $time }
    }
    list $latest $movable $all
}
proc clock_delay_cell {need room aim} {
    set best ""
    foreach {cell delay} $::tap_delay_cells {
        if {$delay < $need || $delay > $room} { continue }
        if {$best eq "" || abs($delay - $aim) < abs([lindex $best 1] - $aim)} { set best [list $cell $delay] }
    }
    return [lindex $best 0]
}
# Wire of a net whose pins changed. Such a net loses its extracted parasitics, and with bare pins a delay cell
# that drives a long net reads far too fast: in front of the read group of one wrapper, on a 202 um net, a
# dlymetal6s2s_1 read 0.407 ns in place and moved the latches by 0.90 ns once routed (trial on run route 14's
# routed layout). So each changed net gets a lumped wire capacitance from its pins' bounding box: 0.15 fF/um put
# that group within 0.036 ns and three others within 0.026 ns of their routed arrivals. The figure lies just
# above what the extraction gives the tap net of that group (25.6 fF on a 202 um box, 0.127 fF/um). The loads
# are taken off again once the clock step ends, before the repairs, which see bare pins as before.
set wire_cap_per_um 0.00015             ;# pF/um
set estimated_nets [dict create]
proc estimate_wire {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set_load [expr {$span * $::wire_cap_per_um}] [get_nets [$net getName]]
    dict set ::estimated_nets [$net getName] 1
}
proc clear_wire_estimates {} {
    dict for {name -} $::estimated_nets {
        if {[[ord::get_db_block] findNet $name] ne "NULL"} { set_load 0.0 [get_nets $name] }
    }
    set ::estimated_nets [dict create]
}
proc clock_front {cell name net pins} {
    set front [drive_through $cell $name $net $pins]
    estimate_wire $net
    estimate_wire [[$front findITerm X] getNet]
    return $front
}

# Swaps each front cell one step along the ladder while the latest register arrival below it leaves the window,
# and takes out a smallest cell that still puts it above. fronts is {cell {sink {before below} ...}}: for each
# cluster cell input below the cell, its latest register arrival before the cell went in, and how far those
# registers lay below the pin that the cell now drives. The net that feeds a new cell loses its extracted
# parasitics, and with a lumped load in their place everything on it reads early, so each sink is measured from
# the cell's input pin down: before + (registers - cell input) - below. That counts the cell, its output wire and
# the slower input slew that it gives the clock buffers below it, and leaves the wires above as the routes have
# them. Returns {sink arrival} as measured after at most three rounds; a cell taken out is listed in
# removed_fronts, and its sinks keep their arrival before. low_check 0 leaves the low side alone.
set removed_fronts [dict create]
proc take_out_front {name} {
    set front [[ord::get_db_block] findInst $name]
    set output [[$front findITerm X] getNet]
    set input [[$front findITerm A] getNet]
    move_loads [loads_of $output] $input
    odb::dbInst_destroy $front
    odb::dbNet_destroy $output
    estimate_wire $input
    dict set ::removed_fronts $name 1
}
proc front_arrivals {fronts} {
    set sinks {}
    dict for {name entries} $fronts { lappend sinks {*}[dict keys $entries] }
    set registers [dict get [cluster_arrivals $sinks] ring_clk]
    set measured [dict create]
    dict for {name entries} $fronts {
        set removed [dict exists $::removed_fronts $name]
        if {!$removed} {
            set front [[ord::get_db_block] findInst $name]
            set input [arrival [get_pins [[$front findITerm A] getName]] rise max ss "ring_clk ^"]
        }
        dict for {sink entry} $entries {
            lassign $entry before below
            dict set measured $sink [expr {$removed ? $before
                : $before + [dict get $registers $sink] - $input - $below}]
        }
    }
    return $measured
}
proc settle_fronts {fronts low high low_check} {
    set ladder [dict keys $::tap_delay_cells]
    for {set round 0} {$round <= 3} {incr round} {
        set measured [front_arrivals $fronts]
        if {$round == 3} { break }
        set swaps 0
        dict for {name entries} $fronts {
            if {[dict exists $::removed_fronts $name]} { continue }
            set front [[ord::get_db_block] findInst $name]
            set times [lmap sink [dict keys $entries] { dict get $measured $sink }]
            set index [lsearch -exact $ladder [[$front getMaster] getName]]
            if {[tcl::mathfunc::max {*}$times] > $high && $index == 0} {
                take_out_front $name
                incr swaps
            } elseif {[tcl::mathfunc::max {*}$times] > $high} {
                $front swapMaster [master [lindex $ladder $index-1]]
                incr swaps
            } elseif {$low_check && [tcl::mathfunc::min {*}$times] < $low && $index < [llength $ladder] - 1} {
                $front swapMaster [master [lindex $ladder $index+1]]
                incr swaps
            }
        }
        if {$swaps == 0} { break }
    }
    return $measured
}

proc kept_fronts {fronts} {
    llength [lmap name [dict keys $fronts] { expr {[dict exists $::removed_fronts $name] ? [continue] : 1} }]
}
proc front_master {name} {
    string map {sky130_fd_sc_hd__ {}} [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc clock_on_extraction {file} {
    global clock_window clock_cells reports
    lassign [ring_clusters] latest arrivals all
    set low [expr {$latest - $clock_window}]
    set high [expr {$latest - 0.03}]
    set first [tcl::mathfunc::min {*}[dict values $all]]
    set front_of [dict create]
    set block [ord::get_db_block]

    # Arrival at each cluster cell input and tap input before any change, so that each cell's effect can be
    # measured from the pin that it takes over
    set regions [dict filter [tap_regions] script {tap entry} { expr {[lindex $entry 0] eq "ring_clk"} }]
    set pin_at [dict create]
    foreach pin [concat [dict keys $all] [lmap tap [dict keys $regions] { $tap findITerm A }]] {
        dict set pin_at $pin [arrival [get_pins [$pin getName]] rise max ss "ring_clk ^"]
    }

    # Read groups: a wrapper's read root, its twins and its feed buffer share one input net, and the latches and
    # clk1 both hang below them, so one delay cell in front of the whole group moves both and keeps their
    # relation. The group moves only as far as its latest latch allows.
    # A twin on an input net of its own, without the feed buffer, moves its latches alone and takes from its
    # wrapper's read latch margin, measured here before any change: it moves by at most the margin at ss less
    # 0.10 ns (the route stage's floor), and by at most twice the margin at ff less 0.05 ns, since a delay at ff
    # is well under half of the same delay at ss.
    set margin_at [dict create]
    foreach entry [read_margins] {
        lassign $entry wrapper corner - - margin
        dict set margin_at $wrapper $corner $margin
    }
    set read_caps [dict create]
    set read_fronts [dict create]
    set read_nets [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^read_clock_root_(\d+)(_twin\d+)?$} [$inst getName] -> number]} { continue }
        set net [[$inst findITerm A] getNet]
        if {[dict exists $read_nets [$net getName]]} { continue }
        dict set read_nets [$net getName] 1
        set group {}
        set sinks {}
        set feed 0
        foreach load [loads_of $net] {
            if {![regexp "^read_clock_(root|feed)_${number}(_twin\\d+)?\$" [[$load getInst] getName] -> kind]} { continue }
            lappend group $load
            if {$kind eq "feed"} { set feed 1 }
            if {[dict exists $all $load]} { lappend sinks $load }
        }
        if {[llength $sinks] == 0} { error "read clock root [$inst getName] has no latch arrival" }
        set values [lmap sink $sinks { dict get $all $sink }]
        set earliest [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        if {$earliest >= $low} { continue }
        set room [expr {$latest - 0.05 - $last}]
        if {!$feed} {
            set wrapper ""
            foreach load [loads_of [[[[lindex $sinks 0] getInst] findITerm X] getNet]] {
                if {[regexp {^(.*)g_latch\\?\[\d+\\?\]\.u_latch$} [[$load getInst] getName] -> wrapper]} { break }
            }
            set wrapper [string map {\\ {}} $wrapper]
            if {![dict exists $margin_at $wrapper]} { error "no read latch margin for the wrapper of [$inst getName]" }
            set cap [expr {min([dict get $margin_at $wrapper ss] - 0.10, 2 * ([dict get $margin_at $wrapper ff] - 0.05))}]
            set room [expr {min($room, $cap)}]
        }
        set cell [clock_delay_cell 0.0 $room [expr {min($room, $low + $clock_window / 4 - $earliest)}]]
        if {$cell eq ""} { continue }
        # Where the group is all that its tap drives, the cell goes in front of the tap and drives that one input,
        # so that a weak delay cell does not drive the tap's wire (202 um for one wrapper in run route 14)
        set driver [driver_of $net]
        set entries [dict create]
        if {$driver ne "NULL" && [llength [loads_of $net]] == [llength $group]
                && [regexp {^clock_tap_} [[$driver getInst] getName]]} {
            set input [[$driver getInst] findITerm A]
            foreach sink $sinks {
                dict set entries $sink [list [dict get $all $sink] [expr {[dict get $all $sink] - [dict get $pin_at $input]}]]
            }
            set front [clock_front $cell clock_extracted_read_$clock_cells [$input getNet] [list $input]]
        } else {
            foreach sink $sinks {
                dict set entries $sink [list [dict get $all $sink] [expr {[dict get $all $sink] - [dict get $pin_at $sink]}]]
            }
            set front [clock_front $cell clock_extracted_read_$clock_cells $net $group]
        }
        incr clock_cells
        dict set read_fronts [$front getName] $entries
        if {!$feed} { dict set read_caps [$front getName] $cap }
        foreach sink $sinks { dict set front_of $sink [$front getName] }
    }
    set times $all
    set measured [settle_fronts $read_fronts $low $high 1]
    dict for {name cap} $read_caps {
        if {[dict exists $::removed_fronts $name]} { continue }
        set shift [tcl::mathfunc::max {*}[lmap {sink entry} [dict get $read_fronts $name] {
            expr {[dict get $measured $sink] - [lindex $entry 0]} }]]
        if {$shift > $cap} {
            take_out_front $name
            puts [format "eco: read group front %s moved a twin by %.3f ns, over %.3f ns of its margin, taken out" \
                $name $shift $cap]
            dict for {sink entry} [dict get $read_fronts $name] { dict set measured $sink [lindex $entry 0] }
        }
    }
    set times [dict merge $times $measured]
    dict for {name entries} $read_fronts {
        set before [lmap {sink entry} $entries { lindex $entry 0 }]
        set after [lmap sink [dict keys $entries] { dict get $measured $sink }]
        puts [format "eco: read group front %s %s, latches %.3f to %.3f ns before, %.3f to %.3f ns after" $name \
            [expr {[dict exists $::removed_fronts $name] ? "taken out" : [front_master $name]}] \
            [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
            [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
    }

    # Taps whose clusters can all move, with one of them low
    set tap_fronts [dict create]
    dict for {tap entry} $regions {
        lassign $entry clock sinks
        if {$clock ne "ring_clk" || [llength $sinks] == 0} { continue }
        if {[llength [lmap sink $sinks { expr {[dict exists $arrivals $sink] ? [continue] : 1} }]] > 0} { continue }
        set values [lmap sink $sinks { dict get $arrivals $sink }]
        set earliest [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        if {$earliest >= $low} { continue }
        set room [expr {$latest - 0.05 - $last}]
        set cell [clock_delay_cell 0.0 $room [expr {min($room, $low + $clock_window / 4 - $earliest)}]]
        if {$cell eq ""} { continue }
        set input [$tap findITerm A]
        set entries [dict create]
        foreach sink $sinks {
            dict set entries $sink [list [dict get $arrivals $sink] [expr {[dict get $arrivals $sink] - [dict get $pin_at $input]}]]
        }
        set front [clock_front $cell clock_extracted_tap_$clock_cells [$input getNet] [list $input]]
        incr clock_cells
        dict set tap_fronts [$front getName] $entries
        foreach sink $sinks { dict set front_of $sink [$front getName] }
    }
    set times [dict merge $times [settle_fronts $tap_fronts $low $high 0]]

    # Clusters still low with the read group and tap cells in place
    set changed [dict create]
    dict for {sink time} $arrivals {
        set time [dict get $times $sink]
        if {$time >= $low} { continue }
        set cell [clock_delay_cell [expr {$low - $time}] [expr {$latest - 0.05 - $time}] \
            [expr {$low + $clock_window / 4 - $time}]]
        if {$cell eq ""} { error "no delay cell for cluster [[$sink getInst] getName], [format %.3f $time] ns" }
        set entries [dict create $sink [list $time [expr {[dict get $all $sink] - [dict get $pin_at $sink]}]]]
        set front [clock_front $cell clock_extracted_balance_$clock_cells [$sink getNet] [list $sink]]
        incr clock_cells
        dict set changed [$front getName] $entries
        dict lappend front_of $sink [$front getName]
    }
    set predicted [dict merge $times [settle_fronts $changed $low $high 1]]
    clear_wire_estimates

    set channel [open $file w]
    puts $channel "# generated by flow/eco.tcl: ring_clk delay cells put in on the routed layout's extraction, latest\
        register ns at ss before and as measured after from each cell's input, with lumped wire estimates on the\
        changed nets"
    puts $channel [format "# latest cluster %.3f ns, lower bound %.3f ns" $latest $low]
    foreach {sink time} [lrange [lsort -stride 2 -index 1 -real $predicted] 0 19] {
        puts $channel [format "# among the earliest after: %s %.3f ns" [$sink getName] $time]
    }
    puts $channel [format "%-60s %-40s %8s %8s %8s" "cluster cell input" "delay cells" before after change]
    dict for {sink time} $all {
        if {![dict exists $front_of $sink]} { continue }
        set cells [lmap name [dict get $front_of $sink] {
            expr {[dict exists $::removed_fronts $name] ? [continue] : [front_master $name]} }]
        if {[llength $cells] == 0} { continue }
        puts $channel [format "%-60s %-40s %8.3f %8.3f %8.3f" [$sink getName] [join $cells +] $time \
            [dict get $predicted $sink] [expr {[dict get $predicted $sink] - $time}]]
    }
    close $channel
    puts [format "eco: clock on extraction: ring_clk clusters %.3f to %.3f ns at ss, %d read group, %d tap and %d\
        cluster delay cells, then %.3f to %.3f ns as measured, see %s" $first $latest \
        [kept_fronts $read_fronts] [kept_fronts $tap_fronts] [kept_fronts $changed] \
        [tcl::mathfunc::min {*}[dict values $predicted]] [tcl::mathfunc::max {*}[dict values $predicted]] $file]
    return [expr {[kept_fronts $read_fronts] + [kept_fronts $tap_fronts] + [kept_fronts $changed]}]
}
lassign [ring_clusters] clock_latest - clock_arrivals
set clock_early 0
dict for {sink time} $clock_arrivals {
    if {$time < $clock_latest - $clock_window} { incr clock_early }
}
puts [format "eco: routed layout: latest ring_clk cluster %.3f ns at ss, %d clusters more than %.2f ns before it" \
    $clock_latest $clock_early $clock_window]

# TIE NETS
# Synthesis gives every constant pin a tie cell of its own. A tie net that still reaches several pins (one HI
# net reached 41 pins across the die with 49 diodes on it in run route 3, and broke the slew limit, which the
# resizer does not repair on a constant net) is split here, each load with a tie cell beside it, the diodes
# too. The diodes are kept: removed in this session, they crashed the router's antenna repair later on (a
# segmentation fault in its diode placement).
proc tie_nets {} {
    global kit_tie
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $kit_tie 0]} { continue }
        foreach port [lrange $kit_tie 1 2] {
            set net [[$inst findITerm $port] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 3} { lappend nets $net }
        }
    }
    return $nets
}
set long_ties [llength [tie_nets]]

set timing_misses [expr {[dict get $before setup] < 0.0 || [dict get $before hold] < 0.0
    || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || $long_ties > 0 || $clock_early > 0}]
if {!$timing_misses && [dict get $before antennas] == 0} {
    file copy -force $build/route.odb $build/final.odb.tmp
    file rename -force $build/final.odb.tmp $build/final.odb
    file copy -force $build/route.def $build/final.def
    puts "eco: nothing to fix, final.odb is route.odb"
    exit 0
}

# SNAPSHOT
# Pins of every net, and place and master of every cell, to find what the repair touched.
proc snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    list $nets $cells
}

# DETAILED ROUTE
# A pin left without an access point stops the router (DRT-1231). The nets of that pin's cell are routed
# again, up to five times.
# A pin that the router finds without an access point stops it (DRT-1231) on nets that were not touched. Its
# error line never reaches this session, so the make rule reads it from the log, adds the pin to
# eco_no_access.txt and runs the stage again, which then routes that cell's nets afresh as well.
set no_access [dict create]
if {[file exists $build/eco_no_access.txt]} {
    set file [open $build/eco_no_access.txt]
    foreach pin [split [string trim [read $file]] \n] {
        dict set no_access [file dirname $pin] 1
    }
    close $file
}

proc route_details {} {
    global reports
    detailed_route -output_drc $reports.drc.rpt -verbose 1
}

# INCREMENTAL GLOBAL ROUTE
# Each incremental route names its congestion report at its start, to work around an OpenROAD fault. The router
# takes the name only when a route sets it up, as -start_incremental does on a routed layout, and keeps a pointer
# to the freed name after the command, so a name given with -end_incremental was lost and the next route wrote its
# report under a garbage name in the working folder (run eco 1).
proc congestion_report {label} {
    global reports
    return $reports.congestion.[string map {" " _} $label].rpt
}

# The router replaces its congestion markers only when it finds congestion, and writes the report from whatever
# markers the block holds, so those of an earlier route, saved in route.odb too, are removed first.
proc start_route {label} {
    set report [congestion_report $label]
    file delete $report
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    global_route -start_incremental -resistance_aware -congestion_report_file $report
}

# The overflow is read from the router's own table, as in the route stage. The report lists the gcell edges over
# their capacity in the router's two-dimensional grid, which were six after the route stage's first global route
# although its table gave 0.
proc end_route {label} {
    global most_overflow
    utl::teeStringBegin
    global_route -end_incremental -resistance_aware -verbose
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "no congestion table in the global router's output"
    }
    set most_overflow [expr {max($most_overflow, $overflow)}]
    set report [congestion_report $label]
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers eq "NULL"} {
        puts "eco: $label: global overflow $overflow, no congested gcell edge"
        return
    }
    if {![file exists $report]} { error "the global router wrote no congestion report to $report" }
    puts "eco: $label: global overflow $overflow, [$markers getMarkerCount] congested gcell edges, see $report"
}

# LEGALIZE AND ROUTE CHANGES
# Called inside an incremental global route, after the edits, with the snapshot taken before them.
proc route_changes {before label} {
    global block kit_tie no_access reports
    lassign $before nets_before cells_before
    set rerouted 0
    # Cells that the repair left alone are locked, so that legalization moves only new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New and moved cells keep a site from their neighbours. Abutted, they left a neighbour's pin without an
    # access point and stopped the router (DRT-1231).
    set_placement_padding -global -left 1 -right 1
    set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or whose cells moved or changed size are routed again. So are the
    # data nets of their neighbours in the same and the adjacent rows: the router otherwise stopped on a
    # neighbour's pin that the new cell had left without an access point (DRT-1231).
    lassign [snapshot] nets_after cells_after
    set moved [dict create]
    dict for {name entry} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} { dict set moved $name 1 }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set near [dict create]
    dict for {name -} $moved {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - [$box getDY] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        dict for {y members} $rows {
            if {$y < $y0 || $y > $y1} { continue }
            foreach inst $members {
                set other [$inst getBBox]
                if {[$other xMax] >= $x0 && [$other xMin] <= $x1} { dict set near [$inst getName] 1 }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_after $name] || [$net getWire] eq "NULL"} { continue }
        set touched [expr {![dict exists $nets_before $name]
            || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {[dict exists $moved $cell] || [dict exists $no_access $cell]
                || ([dict exists $near $cell] && [$net getSigType] ne "CLOCK")} {
                set touched 1
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $label: [dict size $moved] cells new, resized or moved, [dict size $near] beside them, $rerouted nets to route again"
    end_route $label
    route_details
    return $rerouted
}

# REPAIR
# Only what missed is repaired. A layout that misses only antennas goes straight to the diodes below.
remove_fillers
set most_overflow 0
if {$timing_misses} {
    lassign [snapshot] nets_before cells_before
    start_route repair
    if {$clock_early > 0} { clock_on_extraction $reports.clock.rpt }
    set_dont_use {sky130_fd_sc_hd__clkdlybuf4*}

    foreach port [lrange $kit_tie 1 2] {
        repair_tie_fanout -separation 2 [lindex $kit_tie 0]/$port
    }
    puts "eco: $long_ties tie nets split, [llength [tie_nets]] left"

    # CLOCK LEAVES
    # The read latches beside three SRAMs and five group-table entries had up to 164 ps of clock slew at tt
    # against 150 ps (run route 3). A buffer that drives registers or latches and leaves one of their clock pins
    # at 0.20 ns or more at ss gets a twin on the same input, which takes half of its pins by position, so that
    # the pins keep their place in the tree.
    set leaf_limit 0.20                    ;# ns at ss
    set twins 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(clock_cluster_|read_clock_root_)|_drive$} $name]} { continue }
        set net [[$inst findITerm X] getNet]
        set loads [loads_of $net]
        set worst 0.0
        foreach load $loads {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {[llength $loads] < 2 || $worst < $leaf_limit} { continue }
        lassign [halves $loads] - moved
        drive_through [[$inst getMaster] getName] ${name}_twin [[$inst findITerm A] getNet] $moved
        incr twins
    }
    puts "eco: $twins clock leaf buffers given a twin"

    # The resizer sizes a new buffer on estimated wires, and a buf_1 that it put in front of 26 clock gate
    # enables reached 6.4 ns of slew once routed. Slew and setup repair therefore use buffers of drive 4 and
    # up, with margins, and only hold repair may take the small ones.
    set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
    set_dont_use $small_buffers
    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    # Setup and hold as they stand after the clock's delay cells and the slew repair.
    if {[sta::worst_slack_cmd max] < 0.0} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100
    }
    unset_dont_use $small_buffers
    if {[sta::worst_slack_cmd min] < 0.0} {
        repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    }

    route_changes [list $nets_before $cells_before] repair
}

# ANTENNAS
# Rerouted nets can break the ratio again, and the routed layout may have kept a few. The first two rounds put
# diodes on the nets over it and route them again. A diode does not help a gate whose own met1 piece is over the
# ratio when the router joins the diode on met2, and five such rounds left net8381 at 757 against 400 (run route
# 2). From the third round on, each gate still over the ratio therefore gets a buffer beside it, which gives the
# gate a short net of its own. The buffer's input then carries the long wire, so it is a buf_8, whose input gate
# (0.7425 um2) is larger than those it shields. With buf_2 buffers (0.159 um2), nine of them in three rounds,
# net13415 ended at 641 against 400 on the input of one of them, antenna_buffer16518 (run route 8).
proc antenna_gates {report} {
    set gates {}
    set pin ""
    foreach line [split [exec cat $report] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin [expr {[string match *diode* $master] ? "" : $name}]
        } elseif {[string match *(VIOLATED)* $line] && $pin ne "" && $pin ni $gates} {
            lappend gates $pin
        }
    }
    return $gates
}

proc antenna_rounds {} {
    global block reports antenna_buffers
    set round 0
    while {[check_antennas -report_file $reports.antenna_round.rpt] > 0 && $round < 5} {
        set gates [antenna_gates $reports.antenna_round.rpt]
        if {$round < 2 || [llength $gates] == 0} {
            repair_antennas_serial sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
            route_details
        } else {
            set before_buffers [snapshot]
            start_route "antenna buffers"
            foreach gate $gates {
                # The report gives the database's name, with bus brackets escaped. get_pins took that name for a
                # pattern and matched nothing on a clock gate copy's SCE pin (run route 7), so the pin is found by name.
                set iterm [$block findITerm $gate]
                set pin [sta::find_pin $gate]
                if {$iterm eq "NULL" || $pin eq "NULL"} {
                    puts "eco: antenna gate $gate not found, left to the diodes"
                    continue
                }
                lassign [$iterm getAvgXY] - x y
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name antenna_buffer \
                    -net_name antenna_buffer_net
                incr antenna_buffers
            }
            route_changes $before_buffers "antenna buffers"
        }
        incr round
    }
    return $round
}
set antenna_buffers 0
set round [antenna_rounds]

# SLEW ON THE ROUTED WIRES
# The resizer buffers a net along its Steiner tree, which knows no detour. A buf_8 net of 0.7 mm span that the
# router took 3.0 mm round the crowded band above the descriptor macro kept 2.29 ns of slew at ss after the
# repair, and a second repair_design on the extracted layout changed no cell (run route 7). So the layout is
# extracted again, and each net that is still over the slew limit gets a buf_8 halfway between its driver and
# the centre of its loads, which then drives all of the loads: each half is about half as long as the wire it
# replaces. At most two rounds.
proc slew_nets {file} {
    report_to $file {
        report_check_types -max_slew -violators
    }
    set nets {}
    set pins 0
    foreach line [split [exec cat $file] \n] {
        if {![string match *VIOLATED* $line]} { continue }
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "unparsed slew report line in $file: $line"
        }
        incr pins
        # A port is not split here; the count after the ECO shows it.
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
        if {$net ne "NULL"} { set net [sta::sta_to_db_net $net] }
        if {$net eq "NULL"} {
            puts "eco: slew pin $name left alone: no cell pin on a net of the database"
            continue
        }
        if {$net ni $nets} { lappend nets $net }
    }
    if {$pins != [sta::max_slew_violation_count]} {
        error "$pins pins read from $file, [sta::max_slew_violation_count] over the slew limit"
    }
    return $nets
}

set slew_buffers 0
for {set slew_round 1} {$slew_round <= 2} {incr slew_round} {
    save_stage eco_round
    extract eco_round
    read_parasitics eco_round
    set nets [slew_nets $reports.slew_round$slew_round.rpt]
    puts "eco: slew round $slew_round: [sta::max_slew_violation_count] pins on [llength $nets] nets over the slew limit"
    if {[llength $nets] == 0} { break }
    set before_buffers [snapshot]
    start_route "slew round $slew_round"
    foreach net $nets {
        set name [$net getName]
        set driver [driver_of $net]
        set loads [loads_of $net]
        # A clock net belongs to the tree, and a net that a port drives has no cell to split from: both are
        # left as they are, and the count after the ECO shows them.
        if {$driver eq "NULL" || [llength $loads] == 0 || [$net getSigType] eq "CLOCK"} {
            puts "eco: slew net $name left alone: no cell driver, no load or a clock net"
            continue
        }
        lassign [location $driver] x0 y0
        lassign [centre $loads] x1 y1
        lassign [legal_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
        set pins [lmap load $loads { sta::find_pin [$load getName] }]
        if {"NULL" in $pins} { error "a load pin of slew net $name is not known to the timer" }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slew_buffer -net_name slew_buffer_net
        incr slew_buffers
    }
    route_changes $before_buffers "slew round $slew_round"
    incr round [antenna_rounds]
}
set violations 0
if {[file exists $reports.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $reports.drc.rpt]]
}
puts "eco: $violations detailed routing violations after $round antenna rounds, $antenna_buffers antenna buffers,\
    $slew_buffers slew buffers, global overflow at most $most_overflow"

# FILL
# The router's antenna repair places its diodes without the tie cells' padding, and two diodes beside a tie cell
# stopped the placement check here (run route 5). The padding guards npc.2 beside logic cells, which the DRC
# judges on the layout, so the check leaves it out.
set_placement_padding -masters [lindex $kit_tie 0] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

# A layout with routing violations is kept apart, so that make does not take it for the final one.
if {$violations > 0} {
    save_stage eco_failed
    error "$violations detailed routing violations, see $reports.drc.rpt and eco_failed.odb"
}
save_stage final
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

# RESULT
extract final
read_parasitics final
set after [misses $reports.after.rpt]
summary "before" $before
summary "after" $after
