# Scan flop swap

# ASAP7's scan_replace crashes, so every plain rising-edge flop is rebuilt as
# the SDFH of the same drive and Vt. SDFH has QN only, as DFFHQN has. Flops
# with an asynchronous reset have no scan twin and stay as they are.
# The reset synchronizers stay off the chains too, so that no chain passes
# through or ends on a synchronizer stage.
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "port scan_en not found"
}
set scan_en_net [$scan_en_port getNet]

# Rebuild each flop on its scan twin
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    if {[string match *_reset_sync.* [$inst getName]]} {
        incr skipped
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}
if {$skipped != 4} {
    error "expected 4 synchronizer flops, found $skipped"
}
puts "sf: swapped $swapped flops to scan flops, left $skipped synchronizer flops plain"
