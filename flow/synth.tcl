# Synthesis with flop names

set flow_dir [file dirname [file normalize [info script]]]
set flop_names_file $::env(OBJECTS_DIR)/flop_names.ys

# Sign-off's rtl check names each RTL register after the first of its output
# net's names in sort order, while Yosys names a flop after the net that it
# drives, mostly the port of the module that assigns it. On registers that look
# alike, such as the tag channels' hit and way_valid, the check then pairs the
# wrong flops, and every register that they feed fails. ORFS's synth script has
# no hook before flop mapping, so its rename step and its netlist writer are
# wrapped. The names are chosen while every net name is still there and given
# only to the written netlist, so that ABC maps the same design.
proc renames {args} {
    global flow_dir flop_names_file
    yosys rename {*}$args

    # Write the flops and every net name from a copy, because the JSON writer
    # sorts the design and ABC would then map it differently.
    set nets_file $::env(OBJECTS_DIR)/flop_nets.json
    yosys design -push-copy
    yosys select {t:$_*DFF*} w:*
    yosys write_json -selected $nets_file
    yosys design -pop

    # choose the new names
    exec python3 $flow_dir/flop_names.py $nets_file > $flop_names_file 2>@stderr
}

proc write_verilog {args} {
    global flop_names_file

    # rename the flops
    yosys script $flop_names_file

    yosys write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
