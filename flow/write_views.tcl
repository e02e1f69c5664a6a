source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl

# Each session loads one corner, because with several loaded,
# write_timing_model gives the fast view the slow clock-to-output delays.
set ::env(CORNERS) $::env(VIREO_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIREO_CORNER)
set views $::env(VIEWS_DIR)
read_db $::env(ODB_FILE)
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_func.sdc

# ABSTRACT AND NETLIST
# Written once, by the first corner's session, and ahead of the extraction,
# which rewrites the routed wires. The netlist keeps the antenna diodes,
# because the extracted networks pass through their pins.
if {[env_var_exists_and_non_empty VIEWS_ABSTRACT]} {
    write_abstract_lef -bloat_occupied_layers $views/vireo.lef
    set removed {}
    foreach master [find_physical_only_masters] {
        if {[[[ord::get_db] findMaster $master] getType] ne "CORE_ANTENNACELL"} {
            lappend removed $master
        }
    }
    write_verilog -remove_cells $removed $views/vireo.v
}

# EXTRACTION
# The kit qualifies one OpenRCX rule set, the platform's. Its minimum,
# nominal and maximum rules made with open tools are marked experimental in
# its LibreLane settings, so every corner takes the same extraction.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vireo_$corner.spef
file delete vireo.totCap

# PORT NETS
# Each port's pin is a bond pad lying on its pad cell's pad pin, so the port
# nets have no wire and the extraction leaves them out. They are added as a
# short between their pins, so that a reader finds every loaded net
# annotated.
set names {}
set spef [open $views/vireo_$corner.spef]
while {[gets $spef line] >= 0 && $line ne "*PORTS"} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names [string map {\\ {}} $name] $index
    }
}
close $spef
set direction {INPUT I OUTPUT O INOUT B}
set added 0
set spef [open $views/vireo_$corner.spef a]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    puts $spef "\n*D_NET [dict get $names [$net getName]] 0\n*CONN"
    set nodes {}
    foreach bterm [$net getBTerms] {
        puts $spef "*P [$bterm getName] [dict get $direction [$bterm getIoType]]"
        lappend nodes [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {[is_physical_only_master [$instance getMaster]]} continue
        set mterm [$iterm getMTerm]
        set node [dict get $names [$instance getName]]:[$mterm getName]
        puts $spef "*I $node [dict get $direction [$mterm getIoType]]"
        lappend nodes $node
    }
    puts $spef "*RES"
    set count 0
    foreach node [lrange $nodes 1 end] {
        puts $spef "[incr count] [lindex $nodes 0] $node 0"
    }
    puts $spef "*END"
    incr added
}
close $spef
utl::info FLW 1070 "$added nets without wires added to vireo_$corner.spef."
read_spef $views/vireo_$corner.spef

# TIMING MODEL
# The model takes arcs only from clocks defined on ports, and treats a clock
# on an output as a source of its own. clk_half is therefore taken out, so
# that the head and laser registers are timed from clk through their gate,
# and the forwarded clocks are taken out after the abstract's SDC is written,
# so that head_clk and laser_clk get clock-to-output arcs from clk.
delete_generated_clock [get_clocks clk_half]
if {[env_var_exists_and_non_empty VIEWS_ABSTRACT]} {
    write_sdc -no_timestamp $views/vireo_abstract.sdc
}
delete_generated_clock [get_clocks {head_clk laser_clk}]
write_timing_model -library_name vireo_$corner -cell_name vireo $views/vireo_$corner.lib
