proc fail {message} {
    puts "clock_latency: FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECKS_BUILD)]} { fail "CHECKS_BUILD is not set" }
set out $::env(CHECKS_BUILD)/clock_latency
set corners {ss tt ff}

# CORNERS SIDE BY SIDE
# Without a corner the script only joins the tables that the sessions of each corner wrote.
if {![info exists ::env(CLOCK_LATENCY_CORNER)]} {
    set rows {}
    foreach corner $corners {
        set path $out/$corner.tsv
        if {![file readable $path]} { fail "missing $path" }
        set file [open $path]
        set lines [split [string trim [read $file]] \n]
        close $file
        if {$rows eq ""} { set rows [lmap line $lines { lrange [split $line \t] 0 2 }] }
        if {[llength $lines] != [llength $rows]} { fail "$path has other rows than $out/[lindex $corners 0].tsv" }
        foreach line $lines row $rows {
            set fields [split $line \t]
            if {[llength $fields] != 7 || [lrange $fields 0 2] ne $row} { fail "$path: unexpected row: $line" }
            dict lappend figures $row {*}[lrange $fields 3 6]
        }
    }
    set table [open $out/clock_latency.rpt w]
    puts $table "Clock arrival in ns at ss, tt and ff: min, mean, max and skew (max - min) over the pins"
    set heading [format "%-9s %-10s %6s" clock pins count]
    foreach corner $corners { append heading [format "   %7s %6s %6s %6s" "$corner min" mean max skew] }
    puts $table $heading
    foreach row $rows {
        set line [format "%-9s %-10s %6d" {*}$row]
        foreach {minimum mean maximum skew} [dict get $figures $row] {
            append line [format "   %7.3f %6.3f %6.3f %6.3f" $minimum $mean $maximum $skew]
        }
        puts $table $line
    }
    close $table
    puts [exec cat $out/clock_latency.rpt]

    # TARGETS
    # ring_clk registers at ss, mean and max minus min
    foreach variable {CLOCK_LATENCY_MAX CLOCK_SKEW_MAX} {
        if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
            fail "$variable is not set to a number"
        }
    }
    set found ""
    foreach key [dict keys $figures] {
        if {[lrange $key 0 1] eq {ring_clk registers}} { set found $key }
    }
    if {$found eq ""} { fail "no ring_clk register row in $out/ss.tsv" }
    lassign [dict get $figures $found] - mean - skew
    set misses {}
    if {$mean > $::env(CLOCK_LATENCY_MAX)} {
        lappend misses [format "mean insertion delay %.3f ns over %.2f ns" $mean $::env(CLOCK_LATENCY_MAX)]
    }
    if {$skew > $::env(CLOCK_SKEW_MAX)} {
        lappend misses [format "skew %.3f ns over %.2f ns" $skew $::env(CLOCK_SKEW_MAX)]
    }
    if {[llength $misses] > 0} { fail "ring_clk registers at ss: [join $misses {, }]" }
    puts [format "clock_latency: ring_clk registers at ss: mean %.3f ns (target %.2f), skew %.3f ns (target %.2f)" \
        $mean $::env(CLOCK_LATENCY_MAX) $skew $::env(CLOCK_SKEW_MAX)]
    exit 0
}

# ONE CORNER
set corner $::env(CLOCK_LATENCY_CORNER)
if {![dict exists {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]} { fail "unknown corner $corner" }
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
foreach variable {CLOCK_LATENCY_DB CLOCK_LATENCY_SPEF KIT_DIR THREADS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$corner: $variable is not set" }
}
set database $::env(CLOCK_LATENCY_DB)
set spef $::env(CLOCK_LATENCY_SPEF)
set kit $::env(KIT_DIR)/kit.tcl
set constraints {constraints/txp_scan_off.sdc constraints/txp_func.sdc}
foreach path [concat [list $database $spef $kit] $constraints] {
    if {![file readable $path]} { fail "$corner: missing $path" }
}

# DESIGN AND LIBRARIES
source $kit
set_thread_count $::env(THREADS)
read_liberty $kit_lib($library)
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_db $database

# Functional mode with the clocks propagated, as after the clock tree
set ::clock_tree_built 1
foreach sdc $constraints {
    read_sdc $sdc
}

# A SPEF whose names do not match the database leaves nets without wires, and only warns.
utl::teeStringBegin
read_spef $spef
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) \S+\].*$} $messages problem]} { fail "$corner: $spef: $problem" }

# ARRIVALS
# Each pin's figure is the late arrival of its rising edge, derated as the constraints say, less the time of
# the clock edge it comes from. An SRAM's clk1 rises on the falling edge of ring_clk, through the wrapper's
# inverter, so it counts from that edge.
sta::worst_slack_cmd max
set rows {}
set extremes {}
foreach clock_name {ring_clk apb_clk} {
    set clock [sta::find_clock $clock_name]
    if {$clock in {NULL ""}} { fail "$corner: no clock $clock_name" }
    lassign [$clock waveform] rise_time fall_time
    set times [dict create registers {} {sram clk0} {} {sram clk1} {}]
    set names [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set name [get_full_name $pin]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path in {NULL ""} || ![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge]} {
            fail "$corner: no propagated clock arrival at $name"
        }
        if {$source ne $clock_name} { fail "$corner: $name is clocked by $source, not $clock_name" }
        set time [expr {[$path arrival] * 1e9 - ($edge eq "^" ? $rise_time : $fall_time) * 1e9}]
        set kind registers
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set kind "sram [get_property $pin lib_pin_name]"
            if {![dict exists $times $kind]} { fail "$corner: unexpected macro clock pin $name" }
        }
        dict lappend times $kind $time
        dict set names $kind $time $name
    }
    if {[llength [dict get $times registers]] == 0} { fail "$corner: no register or latch clock pins on $clock_name" }
    set sram [concat [dict get $times {sram clk0}] [dict get $times {sram clk1}]]
    if {[llength $sram] > 0} { dict set times all [concat [dict get $times registers] $sram] }

    foreach kind [dict keys $times] {
        set values [dict get $times $kind]
        if {[llength $values] == 0} { continue }
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $clock_name $kind [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
        if {$kind ne "all"} {
            lappend extremes [list $clock_name $kind earliest [dict get $names $kind $minimum] $minimum]
            lappend extremes [list $clock_name $kind latest [dict get $names $kind $maximum] $maximum]
        }
    }
}

if {[lsearch -index 1 $rows {sram *}] < 0} { fail "$corner: no SRAM clk0 or clk1 pins on any clock" }

# REPORT
set table [open $out/$corner.tsv w]
foreach row $rows {
    puts $table [format "%s\t%s\t%d\t%.6f\t%.6f\t%.6f\t%.6f" {*}$row]
}
close $table

set report [open $out/$corner.rpt w]
puts $report "Clock arrival in ns at $corner ($library) on $database with $spef"
puts $report "The SRAM clock pins load the tree as their typical view gives."
puts $report [format "%-9s %-10s %6s %7s %7s %7s %7s" clock pins count min mean max skew]
foreach row $rows {
    puts $report [format "%-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
}
puts $report ""
foreach entry $extremes {
    puts $report [format "%-9s %-10s %-9s %7.3f  %s" {*}[lrange $entry 0 2] [lindex $entry 4] [lindex $entry 3]]
}
close $report
puts [exec cat $out/$corner.rpt]
puts "clock_latency: $corner: [llength $rows] rows written to $out/$corner.tsv"
