source $::env(KIT_DIR)/kit.tcl
set corner $::env(ECO2_CORNER)
set_thread_count 4
read_liberty $kit_lib($corner)
foreach lib $kit_sram_libs { read_liberty $lib }
read_db $::env(ECO2_DB)
read_spef $::env(ECO2_SPEF)
set ::clock_tree_built 1
read_sdc constraints/txp_scan_off.sdc
read_sdc constraints/txp_func.sdc

# SLACK THROUGH THE PINS
# A report for the choice of insertion points, not a check. Names as the database holds them, brackets escaped.
foreach name [split $::env(ECO2_PINS) " "] {
    set pin [get_pins $name]
    if {$pin eq ""} { error "no pin $name" }
    puts [format "eco2_slack: %s func %-40s setup %s hold %s" $corner $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
