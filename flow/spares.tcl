source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_common.tcl
suppress_message ORD 2011
read_db $build/scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGISTERS
set registers {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    incr logic_cells
    if {[regexp {__s(e)?df} [$master getName]]} { lappend registers [list [$inst getName] {*}[middle $inst]] }
}
set registers [lsort -index 0 $registers]
if {[llength $registers] == 0} { error "no scan flops in $build/scan_stitch.odb" }

# ISLAND SITES
# The core is cut into squares of the island pitch, and every square that holds registers gets an island at their
# centroid, moved out of the macros and their channels. A register still beyond the reach of every island then
# gets an island of its own, farthest first.
set island_pitch 250.0                 ;# um
set island_reach 250.0                 ;# um, Manhattan, register to the nearest island centre
set core [$block getCoreArea]
set squares [dict create]
foreach entry $registers {
    lassign $entry name x y
    set key [list [expr {int(($y - [$core yMin]) / ($island_pitch * $dbu))}] \
        [expr {int(($x - [$core xMin]) / ($island_pitch * $dbu))}]]
    dict lappend squares $key [list $x $y]
}
set sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend sites [legal_spot [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set square_sites [llength $sites]

proc nearest_site {x y} {
    set best ""
    foreach site $::sites {
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

while 1 {
    set worst 0
    set worst_entry ""
    foreach entry $registers {
        lassign $entry name x y
        set distance [nearest_site $x $y]
        if {$distance > $worst} {
            set worst $distance
            set worst_entry $entry
        }
    }
    if {[um $worst] <= $island_reach} { break }
    lappend sites [legal_spot {*}[lrange $worst_entry 1 2]]
}
set worst_register [lindex $worst_entry 0]

# ISLAND CONTENTS
# The inverting gates and the buffer are of drive 2, since an ECO most often puts them on a long new net.
set island_cells {
    flop_0 sky130_fd_sc_hd__sdfrtp_1
    flop_1 sky130_fd_sc_hd__sdfrtp_1
    nand2 sky130_fd_sc_hd__nand2_2
    nor2 sky130_fd_sc_hd__nor2_2
    inverter sky130_fd_sc_hd__inv_2
    buffer sky130_fd_sc_hd__buf_2
    mux2 sky130_fd_sc_hd__mux2_1
    and2 sky130_fd_sc_hd__and2_1
    or2 sky130_fd_sc_hd__or2_1
    xor2 sky130_fd_sc_hd__xor2_1
}
set tie_master [master [lindex $kit_tie 0]]

# TIES
# Every input is tied low except a flop's RESET_B, which is tied high. A tie output drives two pins at most,
# since the ECO stage splits every tie net that reaches more and would then run its repair on a layout that
# needs none.
proc tie {island pin level} {
    global block tie_master ties kit_tie
    set field [expr {$level ? 1 : 2}]
    set index 0
    foreach entry $ties {
        if {[lindex $entry $field] < 2} { break }
        incr index
    }
    if {$index == [llength $ties]} {
        lappend ties [list [odb::dbInst_create $block $tie_master spare_${island}_tie_$index] 0 0]
    }
    set inst [lindex $ties $index 0]
    set output [$inst findITerm [lindex $kit_tie $field]]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_[expr {$level ? "high" : "low"}]]
    }
    $pin connect [$output getNet]
    lset ties $index $field [expr {[lindex $ties $index $field] + 1}]
}

set spares {}
set island 0
foreach site $sites {
    set ties {}
    set members {}
    foreach {role cell} $island_cells {
        set inst [odb::dbInst_create $block [master $cell] spare_${island}_$role]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            tie $island $iterm [expr {[[$iterm getMTerm] getName] eq "RESET_B"}]
        }
    }
    foreach entry $ties { lappend members [lindex $entry 0] }
    foreach inst $members {
        $inst setLocation {*}[lmap value $site { expr {int($value)} }]
        $inst setPlacementStatus PLACED
        lappend spares [list $inst $site]
    }
    incr island
}

# PLACEMENT
# Every other cell is locked while the spares are legalized, so that only the spares take free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# FIXING
# The spares are FIRM, so that no later legalization moves them, and dont_touch with their tie nets, which keeps
# the resizer and the ECO stage's tie split away from them. A dont_touch flop on a clock net can stop the tree
# builder (ODB-0370), but the spare flops' clock pins are tied, so the builder never reaches them.
set farthest 0.0
set flops 0
set gates 0
set tie_cells 0
foreach entry $spares {
    lassign $entry inst site
    $inst setPlacementStatus FIRM
    lassign [middle $inst] x y
    set farthest [expr {max($farthest, [um [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]])}]
    $inst setDoNotTouch 1
    set cell [[$inst getMaster] getName]
    if {[string match *__sdfrtp_* $cell]} {
        incr flops
    } elseif {$cell eq [lindex $kit_tie 0]} {
        incr tie_cells
    } else {
        incr gates
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

puts [format "spares: %d islands, %d on a %.0f um pitch and %d for reach" [llength $sites] $square_sites \
    $island_pitch [expr {[llength $sites] - $square_sites}]]
puts [format "spares: %d cells, %d flops and %d gates, with %d tie cells" [expr {$flops + $gates + $tie_cells}] \
    $flops $gates $tie_cells]
puts [format "spares: %.2f%% of the %d logic cells, %.2f%% with the tie cells" \
    [expr {100.0 * ($flops + $gates) / $logic_cells}] $logic_cells \
    [expr {100.0 * ($flops + $gates + $tie_cells) / $logic_cells}]]
puts [format "spares: worst register %.0f um from its nearest island (%s), reach %.0f um" [um $worst] \
    $worst_register $island_reach]
puts [format "spares: farthest cell %.1f um from its island centre" $farthest]

save_stage spares
