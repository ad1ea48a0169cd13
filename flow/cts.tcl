source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
read_db $build/scan_stitch.odb
load_timing
set block [ord::get_db_block]
set reports $build/cts

# Every register and latch sits one cell below the tree: its own clock gate, or a cluster buffer for the
# ungated ones. The tree reaches these cluster cells alone, and a final pass balances their registers. Left to
# itself, the tree builder put the gates on a separate, deeper tree and skewed the two by up to 2 ns.
set cluster_limit 16
set cluster_span 400.0                 ;# um, half perimeter of a cluster
set gate_master sky130_fd_sc_hd__sdlclkp_4
set cluster_master sky130_fd_sc_hd__clkbuf_16
set drive_master sky130_fd_sc_hd__clkbuf_16
set read_root_master sky130_fd_sc_hd__clkbuf_16
set root_master sky130_fd_sc_hd__clkbuf_16
set tree_masters {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Read clock delay cells in the order of their falling delay at ff, where the latch margin is smallest.
set read_delays {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlymetal6s6s_1
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__dlygate4sd3_1}
set read_margin 0.15                   ;# ns, read latch closing ahead of clk1 at each corner, derated
set balance_tolerance 0.08             ;# ns at ss

# READ CLOCKS
# In each SRAM wrapper the read latches must close (ring_clk falling) before clk1 rises through the wrapper's
# inverter, or the macro drops dout1 first. Both hang from one root buffer per wrapper, which is the latches'
# cluster buffer, and the inverter follows a delay cell. The delay must also cover the 10% derate spread on the
# shared tree above the root, which the plain inverter delay does not.
set wrappers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_read_clock.u_cell $name]} {
        lappend wrappers [string range $name 0 end-[string length u_read_clock.u_cell]] $inst
    }
}
if {[llength $wrappers] != 18} { error "[expr {[llength $wrappers] / 2}] SRAM read clock inverters, expected 9" }
set read_delay_cells {}
set wrapper_number 0
foreach {prefix inverter} $wrappers {
    set latches {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $prefix $name] == 0 && [string match *g_latch* $name]} {
            lappend latches [$inst findITerm GATE]
        }
    }
    if {[llength $latches] == 0} { error "no read latches in $prefix" }
    set inverter_input [$inverter findITerm A]
    set clock_net [$inverter_input getNet]
    foreach latch $latches {
        if {[$latch getNet] ne $clock_net} { error "[[$latch getInst] getName] is not on the inverter's clock net" }
    }
    set root [drive_through $read_root_master read_clock_root_$wrapper_number $clock_net \
        [concat $latches [list $inverter_input]]]
    set delay [drive_through [lindex $read_delays 0] read_clock_delay_$wrapper_number \
        [[$root findITerm X] getNet] [list $inverter_input]]
    lappend read_delay_cells $delay
    incr wrapper_number
}

# MACRO WRITE CLOCKS
# clk0 gets a cluster buffer of its own, one cell below the tree like the registers that write it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [$inst findITerm clk0]
    drive_through $cluster_master [$inst getName]_write_clock [$pin getNet] [list $pin]
}

# CLOCK GATES
# Each gate is copied once for every cluster of its registers, and every copy drives its cluster through a
# buffer. Driven by the gate alone, 5,407 of 5,989 gated clock pins had over 150 ps of slew at tt (run route 1).
set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    $gate swapMaster [master $gate_master]
    set out_net [[$gate findITerm GCLK] getNet]
    $out_net setSigType CLOCK
    set groups [clusters [loads_of $out_net] $cluster_limit $cluster_span]
    place_at $gate {*}[centre [lindex $groups 0]]
    set part 1
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [master $gate_master] [$gate getName]_copy$part]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect [new_clock_net [$out_net getName]_copy$part]
        move_loads $group [[$copy findITerm GCLK] getNet]
        place_at $copy {*}[centre $group]
        incr part
        incr copies
    }
}
# The gates are taken in database order. Sorted as Tcl handles, that is by address, they made the drive buffers
# in another order in every run, and two builds of one commit parted from there (run repeat 1).
foreach gate [gate_cells] {
    set out_net [[$gate findITerm GCLK] getNet]
    drive_through $drive_master [$gate getName]_drive $out_net [loads_of $out_net]
}

# FREE REGISTERS
set cluster_count 0
foreach root {ring_clk apb_clk} {
    set net [$block findNet $root]
    set free {}
    foreach pin [loads_of $net] {
        if {[regexp {__(s(e)?df|dlx)} [[[$pin getInst] getMaster] getName]]} { lappend free $pin }
    }
    foreach group [clusters $free $cluster_limit $cluster_span] {
        drive_through $cluster_master clock_cluster_$cluster_count $net $group
        incr cluster_count
    }
}
puts "clock: [llength $gates] gates with $copies copies, $cluster_count register clusters, $wrapper_number read clock roots"

# CLOCK TREE
# The tree builder balances the cluster cells as plain sinks, without a tree of its own under them.
foreach sink [cluster_cells] {
    set cell [$sink getInst]
    set output [expr {[$cell findITerm X] ne "NULL" ? [$cell findITerm X] : [$cell findITerm GCLK]}]
    cts::set_skip_clock_nets [$output getNet]
}
foreach gate [gate_cells] {
    cts::set_skip_clock_nets [[[$block findInst [$gate getName]_drive] findITerm X] getNet]
}
foreach cell $read_delay_cells {
    cts::set_skip_clock_nets [[$cell findITerm X] getNet]
}

# The tree builder splits the die until a region holds no more sinks than the design's fanout limit, or 15
# without a smaller one, and its leaf buffers then drove up to 17 cluster cells over 1.4 mm (run route 2). A
# limit of 6 for the tree alone gives one level more and short leaf nets. Obstruction-aware placement of the
# tree's buffers is off, since it moved the whole western half of the tree east of the descriptor SRAM, up to
# 1,450 um from the cells that each buffer drives, and those nets reached 2.6 ns of slew once routed.
set tree_fanout 6
set_max_fanout $tree_fanout [current_design]
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
detailed_placement
clock_tree_synthesis -root_buf $root_master -buf_list $tree_masters -sink_clustering_enable -repair_clock_nets \
    -no_insertion_delay -dont_use_dummy_load -no_obstruction_aware
detailed_placement

# TREE BUFFERS
# The builder places its buffers on an H-tree drawn over the die, and many of those points fall inside an SRAM.
# Each buffer moves to the centre of what it drives instead, from the leaves up, so that no net of the tree
# reaches further than its own loads.
set tree_buffers [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { dict set tree_buffers [$inst getName] $inst }
}
set depth [dict create]
set pending [dict keys $tree_buffers]
while {[llength $pending] > 0} {
    set waiting {}
    foreach name $pending {
        set level 0
        set ready 1
        foreach load [loads_of [[[dict get $tree_buffers $name] findITerm X] getNet]] {
            set child [[$load getInst] getName]
            if {![dict exists $tree_buffers $child]} { continue }
            if {![dict exists $depth $child]} { set ready 0; break }
            set level [expr {max($level, [dict get $depth $child] + 1)}]
        }
        if {$ready} { dict set depth $name $level } else { lappend waiting $name }
    }
    if {[llength $waiting] == [llength $pending]} { error "clock tree buffers drive each other in a loop" }
    set pending $waiting
}
foreach name [lsort -command {apply {{a b} { expr {[dict get $::depth $a] - [dict get $::depth $b]} }}} \
        [dict keys $depth]] {
    set inst [dict get $tree_buffers $name]
    place_at $inst {*}[centre [loads_of [[$inst findITerm X] getNet]]]
}
detailed_placement
set distances {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    lassign [location $output] x y
    lassign [centre [loads_of [$output getNet]]] load_x load_y
    lappend distances [list [expr {(abs($x - $load_x) + abs($y - $load_y)) / 1000.0}] [$inst getName]]
}
set distances [lsort -real -decreasing -index 0 $distances]
puts [format "clock: %d tree buffers, farthest %.0f um from the centre of its loads (%s)" [llength $distances] \
    {*}[lindex $distances 0]]

# The builder puts a buffer with a single load on each branch of its second level. Moved to the centre of that
# load, it drives no wire and only adds its own delay, 0.33 ns at ss on every ring_clk path (run route 3), so it
# goes and its load takes its input net.
set removed {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output_net [[$inst findITerm X] getNet]
    set loads [loads_of $output_net]
    if {[llength $loads] != 1} { continue }
    lappend removed [$inst getName]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    move_loads $loads $input_net
}
puts "clock: [llength $removed] tree buffers with a single load removed: [lsort $removed]"

# CLOCK ROOTS
# The builder puts each root at the centre of its tree. The ring_clk root sat about 1,240 um below its pin on the
# north edge, so the chip's clock driver carried that wire, with 0.66 ns at ss and a slew of 0.81 ns into the root
# (run route 8). Each root moves to its pin and drives the wire itself, which took 0.44 ns off the mean ring_clk
# arrival at ss at the tree stage (run clock 1).
foreach clock {ring_clk apb_clk} {
    set root [$block findInst clkbuf_0_$clock]
    set pin [lindex [[$block findBTerm $clock] getBPins] 0]
    set box [$pin getBBox]
    place_at $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
detailed_placement
foreach clock {ring_clk apb_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    lassign [location [[$block findInst clkbuf_0_$clock] findITerm A]] x y
    puts [format "clock: %s root %.0f um from its pin" $clock \
        [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]]
}

# LEAF NETS
# A leaf net's slew follows its wire more than its pin count. On run route 3, routed leaf nets of up to 200 um
# half perimeter reached at most 0.18 ns at ss (about 0.12 ns at tt), and those of 200 to 520 um up to 0.26 ns,
# beyond the 150 ps clock pin limit at tt. A leaf driver whose pins span more than 200 um is split by position,
# and each further part gets a twin of the driver on the same input net. The twins are made after the tree, so
# that the builder balances as few sinks as before, which kept the tree one level shallower.
set leaf_span 200.0                    ;# um, half perimeter
set leaf_twins 0
set read_feeds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clock_cluster_|read_clock_root_)|_drive$} $name]} { continue }
    set sinks {}
    set others {}
    foreach load [loads_of [[$inst findITerm X] getNet]] {
        if {[[$load getMTerm] getName] in {CLK GATE clk0}} { lappend sinks $load } else { lappend others $load }
    }
    set groups [clusters $sinks 1000000 $leaf_span]

    # A read root's delay cell sits at the SRAM's clock pin, up to 270 um from the latches, and on run route 8
    # the two read roots whose net it stretched to 320 and 420 um reached 0.20 ns at ss once routed. Where it
    # would take the nearest part beyond the span, that part stays with the root and a feed buffer beside the root
    # drives the delay cell alone, so that the clk1 path keeps the root's stage count.
    set feed ""
    foreach load $others {
        lassign [location $load] x y
        set nearest 0
        set best ""
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [centre [lindex $groups $index]] group_x group_y
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        set joined [concat [lindex $groups $nearest] [list $load]]
        if {[string match read_clock_delay_* [[$load getInst] getName]] && [span $joined] > $leaf_span} {
            regexp {_([0-9]+)$} [[$load getInst] getName] -> number
            set feed [drive_through [[$inst getMaster] getName] read_clock_feed_$number [[$inst findITerm A] getNet] \
                [list $load]]
            lappend read_feeds $feed $inst
            set groups [concat [lrange $groups $nearest $nearest] [lreplace $groups $nearest $nearest]]
        } else {
            lset groups $nearest $joined
        }
    }
    if {[llength $groups] < 2 && $feed eq ""} { continue }
    place_at $inst {*}[centre [lindex $groups 0]]
    if {$feed ne ""} { place_at $feed {*}[location [$inst findITerm A]] }
    set part 1
    foreach group [lrange $groups 1 end] {
        if {[string match *_drive $name]} {
            # A gate drive's twin gets a copy of the gate too, since the gate itself drives only a short net.
            set gate [[driver_of [[$inst findITerm A] getNet]] getInst]
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$part]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect [new_clock_net [$copy getName]_clk]
            place_at $copy {*}[centre $group]
            drive_through [[$inst getMaster] getName] [$copy getName]_drive [[$copy findITerm GCLK] getNet] $group
        } else {
            drive_through [[$inst getMaster] getName] ${name}_twin$part [[$inst findITerm A] getNet] $group
        }
        incr part
        incr leaf_twins
    }
}
puts "clock: $leaf_twins leaf drivers split for nets over $leaf_span um, [expr {[llength $read_feeds] / 2}] read delay cells fed apart"
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
relax_scan_controls
set_max_fanout $::max_fanout [current_design]
estimate_parasitics -placement

# BALANCE
set sinks [cluster_cells]
set targets [dict map {clock arrivals} [cluster_arrivals $sinks] { tcl::mathfunc::max {*}[dict values $arrivals] }]
for {set round 0} {$round < 6} {incr round} {
    if {[balance_round $sinks $targets $balance_tolerance clock_balance] == 0} { break }
    estimate_parasitics -placement
}
puts [format "clock: %d balance cells in %d rounds, ring_clk target %.3f ns at ss" $balance_count $round \
    [dict get $targets ring_clk]]

# A feed buffer follows its root onto the net behind the root's balance cells.
foreach {feed root} $read_feeds {
    move_loads [list [$feed findITerm A]] [[$root findITerm A] getNet]
}
detailed_placement
estimate_parasitics -placement
clock_spread

# READ LATCH MARGIN
# The delay cell ahead of each read clock inverter is the smallest that leaves the margin everywhere.
foreach delay_master $read_delays {
    foreach cell $read_delay_cells {
        $cell swapMaster [master $delay_master]
    }
    estimate_parasitics -placement
    set margins [read_margins]
    set worst [write_read_margins $margins $reports.read_latch.rpt "wires estimated from placement"]
    puts [format "clock: read delay %s, worst latch margin %.3f ns" $delay_master $worst]
    if {$worst >= $read_margin} { break }
}
if {$worst < $read_margin} { error "read latches close less than $read_margin ns before clk1 rises" }
save_stage cts_tree

# REPAIR
# Setup at ss and hold at ff, both corners loaded with the SRAM views. Delay cells serve hold only.
report_to $reports.before_repair.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
set_dont_use {sky130_fd_sc_hd__clkdlybuf4* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin $repair_hold_margin -allow_setup_violations

detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
clock_spread
report_to $reports.timing.rpt {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    endpoint_summary
    report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3
    report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 3
}
report_to $reports.checks.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to $reports.area.rpt {
    report_design_area
}

save_stage cts
