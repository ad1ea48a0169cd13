source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
set ::clock_tree_built 1
read_db $build/cts.odb
load_timing
relax_scan_controls
set block [ord::get_db_block]
set reports $build/route
puts "route: [remove_dangling] cells without loads removed"

# Global routing with congestion allowed, so that a crowded run still gives its report. The total
# overflow is read back from the tool's own table, and the stage stops on any. Without -resistance_aware the
# router left the clock nets' layer range and detoured them on met1 and met2 round the crowded band below the
# north macro row: a two-load net of the tree took 2.8 mm of route and the registers' arrivals spread over
# 1.7 ns at ss. The flag holds for one call, so every incremental route repeats it.
proc global_route_checked {args} {
    global reports
    utl::teeStringBegin
    global_route -allow_congestion -resistance_aware -congestion_iterations 100 -verbose {*}$args
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
        error "no congestion table in the global router's output"
    }
    return $overflow
}

# GLOBAL ROUTE
# Reserve on the lower layers for the detailed router. The heavier set that speeds it up on smaller
# blocks (0.6, 0.45, 0.2, 0.15) had not cleared its overflow after 23 rounds and 15 minutes here, so the
# lighter set under which this flat block with its SRAMs routes is kept.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
set overflow [global_route_checked -congestion_report_file $reports.congestion.rpt]
puts "route: global overflow $overflow"
if {$overflow > 0} {
    save_stage global_route
    error "global routing left an overflow of $overflow, see $reports.congestion.rpt"
}

# Each change on the routed estimates is legalized with only its changed nets routed again.
proc legalize_and_route {} {
    global_route -start_incremental -resistance_aware
    detailed_placement
    global_route -end_incremental -resistance_aware
    estimate_parasitics -global_routing
}

# CLOCK ON ROUTED ESTIMATES
# The taps are balanced again on the global routes' parasitics, which part from the placement estimates by
# branch. A round changes only the delay cell in front of a tap, and only those nets are routed again, so the
# routes that the arrivals were measured on stay. The incremental route starts ahead of the change, since the
# router crashed in detailed placement on a net that it had not seen (signal 11 in addDirtyNet). Balancing every cluster cell again here did not converge in
# run route 2, since each round of delay cells moved the routes it was measured on.
estimate_parasitics -global_routing
clock_spread
set tap_tolerance 0.04                 ;# ns at ss
set regions [tap_regions]
set latest [tap_latest $regions]
set targets [tap_targets $regions $latest]
puts [format "route: tap target %.3f ns for ring_clk at ss" [dict get $targets ring_clk]]
write_taps $regions $latest $reports.taps_before.rpt "global routing estimates before rebalancing"
for {set round 0} {$round < 4} {incr round} {
    global_route -start_incremental -resistance_aware
    set changes [rebalance_taps $regions $latest $targets $tap_tolerance clock_route_balance]
    detailed_placement
    global_route -end_incremental -resistance_aware
    puts "route: round $round, $changes tap delay cells changed"
    if {$changes == 0} { break }
    estimate_parasitics -global_routing
    set latest [tap_latest $regions]
}
write_taps $regions $latest $reports.taps.rpt "global routing estimates after rebalancing"
clock_spread

# REPAIR ON ROUTED ESTIMATES
report_to $reports.before_repair.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
# Slew and capacitance are repaired on placement estimates. On the routed ones every repeater routed its net
# again, and repair_design had not left its first batch of nets after 8 minutes, twice (run route 4). The
# incremental route starts ahead of this repair, so that the router learns the repeaters' new nets. Started
# after it, the router crashed in detailed placement on a new repeater's net (signal 11 in addDirtyNet, run
# route 6).
set_dont_use {sky130_fd_sc_hd__clkdlybuf4* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
estimate_parasitics -placement
global_route -start_incremental -resistance_aware
repair_design
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin $repair_hold_margin -allow_setup_violations
legalize_and_route
connect_supplies
estimate_parasitics -global_routing
clock_spread

# READ LATCH MARGIN
# The read clock delay cells grow if the routed tree took the margin.
set read_margin 0.10                   ;# ns
set read_delays {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlymetal6s6s_1
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__dlygate4sd3_1}
set read_delay_cells {}
foreach inst [$block getInsts] {
    if {[string match read_clock_delay_* [$inst getName]]} { lappend read_delay_cells $inst }
}
set worst [write_read_margins [read_margins] $reports.read_latch.rpt "global routing estimates"]
foreach delay_master $read_delays {
    if {$worst >= $read_margin} { break }
    set current [[[lindex $read_delay_cells 0] getMaster] getName]
    if {[lsearch $read_delays $current] >= [lsearch $read_delays $delay_master]} { continue }
    foreach cell $read_delay_cells { $cell swapMaster [master $delay_master] }
    legalize_and_route
    set worst [write_read_margins [read_margins] $reports.read_latch.rpt "global routing estimates"]
}
puts [format "route: worst read latch margin %.3f ns" $worst]
if {$worst < $read_margin} {
    error "read latches close less than $read_margin ns before clk1 rises, see $reports.read_latch.rpt"
}

# ANTENNAS
# The diodes load several thousand nets and cost about 1 ns of setup on the routed estimates. The
# resizer stops with EST-0104 on any repair after repair_antennas, so that loss is left to the repair on
# the extracted layout in the ECO stage.
repair_antennas_serial sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies
puts "route: [detoured_nets $reports.detours.rpt] nets routed longer than twice their span and 500 um"

estimate_parasitics -global_routing
report_to $reports.global.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# The detailed route follows in this session: started from the saved database, it found pins that no guide
# reached (DRT-0222).
save_stage global_route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    puts "route: stopped after global routing"
    exit 0
}

# DETAILED ROUTE
proc route_violations {} {
    global reports
    if {![file exists $reports.drc.rpt]} { return 0 }
    set file [open $reports.drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
detailed_route -output_drc $reports.drc.rpt -verbose 1

# ANTENNAS AFTER ROUTING
# The detailed route leaves about a hundred nets over the ratio where its wires differ from the guides. Each
# round puts diodes on those nets and routes the changes again.
set round 0
while {[check_antennas] > 0 && $round < 3} {
    repair_antennas_serial sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports.drc.rpt -verbose 1
    incr round
}
set antenna_nets [check_antennas -report_file $reports.antenna.rpt]
set violations [route_violations]
puts "route: $violations detailed routing violations, $antenna_nets antenna nets after $round repair rounds"

# FILL
# The antenna repair places its diodes without the tie cells' padding, and a diode beside a spare island's tie
# cell would stop the placement check. The padding guards npc.2 beside logic cells, which the DRC judges on the
# layout, so the check leaves it out, as in the ECO stage.
set_placement_padding -masters [lindex $kit_tie 0] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage route
write_def $build/route.def
report_to $reports.area.rpt {
    report_design_area
}
if {$violations > 0} { error "$violations detailed routing violations, see $reports.drc.rpt" }
