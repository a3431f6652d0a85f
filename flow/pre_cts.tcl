# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5 to M7
# The platform estimates clock wires at 51 ohm/um, close to M2. Clock nets
# are routed above M3, so the tree's buffers are spaced for the upper layers.
set_wire_rc -clock -layers {M5 M6 M7}

# Take the SRAM clock gates off the tree
# Each SRAM's clock gate is placed beside the SRAM's clock pin and fed from
# the core clock's trunk level above the taps.
set ::sf_sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate ""
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            } else {
                incr loads
            }
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || $loads != 1} {
        error "macro [$inst getName] is not clocked by a clock gate of its own"
    }
    lappend ::sf_sram_gates [list $gate $pin]
    [$gate findITerm CLK] disconnect
}
puts "sf: [llength $::sf_sram_gates] SRAM clock gates taken off the tree"

# Take the clock divider off the tree
# The register that drives the divided clock is reconnected to the root net,
# so the ctl_clk tree starts near the clock entry and is not balanced against
# the core registers.
set mux [$block findInst u_clock_reset.u_ctl_clk_mux]
if {$mux eq "NULL"} {
    error "control clock mux u_clock_reset.u_ctl_clk_mux not found"
}
set divider [$mux findITerm A1]
set chain [list $mux]
for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach iterm [[$divider getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        lappend chain $driver
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
    set divider [$driver findITerm A]
}
if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
    error "the control clock mux is not driven by the divider register"
}
set divider $driver
set ::sf_divider_clock_pin [$divider findITerm CLK]
set ::sf_divider_clock_net [[$::sf_divider_clock_pin getNet] getName]
$::sf_divider_clock_pin disconnect
puts "sf: divider [$divider getName] taken off net $::sf_divider_clock_net"

# Place the divider and the clock mux at the clock entry
# The ctl_clk path then starts from a short stub of the root net instead of
# wherever the placer left the control logic.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMin] + 2 * [$block getDbUnitsPerMicron]}]
foreach inst $chain {
    $inst setLocation $entry_x $entry_y
}
detailed_placement
foreach inst $chain {
    lassign [$inst getLocation] x y
    puts [format "sf: %s placed at %.2f %.2f" [$inst getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# Build both clock trees
source [file join [file dirname [info script]] clock_tree.tcl]
