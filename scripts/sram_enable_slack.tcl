# SRAM enable slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "sram_enable_slack: reading $::env(REPORT_ODB)"
read_db $::env(REPORT_ODB)

# Set the port budgets from the built tree, as after the tree stage
set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read routed parasitics or estimate from placement
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    set_wire_rc -clock -layers {M5 M6 M7}
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts [format "sram_enable_slack: worst setup %.1f ps" [sta::worst_slack -max]]

# Report the worst path to each kind of enable pin
foreach pattern {*u_sram*u_clock_gate.u_icg/ENA *u_sram*/ce_in} {
    set worst 1e9
    set worst_pin ""
    set pins [get_pins -quiet -hierarchical $pattern]
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] == 0} continue
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        puts "sram_enable_slack: $pattern [llength $pins] pins, no timed path"
        continue
    }
    puts [format "sram_enable_slack: %s %d pins, worst %.1f ps at %s" $pattern [llength $pins] $worst $worst_pin]
    report_checks -to $worst_pin -path_delay max -format full_clock_expanded -digits 1
}
