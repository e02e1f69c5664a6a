proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# The mode names the SDC and the workload; the shift mode is the default.
set mode [setting IR_MODE shift]
set odb_file $::env(ODB)
set sdc_file [setting IR_SDC constraints/vireo_$mode.sdc]
set vcd_file [setting IR_VCD [expr {$mode eq "shift" ? "build/gatesim/scan_shift.vcd" : ""}]]
set spef_file [setting SPEF [file rootname $odb_file].spef]
set out_dir [setting OUT_DIR build/power/$mode]
set limit [setting IR_LIMIT_PCT 1.6]
set annotated_min [setting ANNOTATED_MIN_PCT 95.0]
if {$vcd_file eq {}} {
    utl::error FLW 979 "IR_VCD names no $mode workload."
}
file mkdir $out_dir
file delete $out_dir/ir.rpt
set_thread_count [setting THREADS 4]

# Runs a script and returns what it printed, passing on any error.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$code} {
        return -options $options $result
    }
    return $text
}

# TYPICAL CORNER
# Same corner as the sign-off power and IR checks, so that the workloads
# compare.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_views {}
foreach size {512x64 512x32 512x16} {
    lappend sram_views $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty [lindex $sram_views end]
}
read_db $odb_file
read_sdc $sdc_file

# KIT RESISTANCES
# The flow's set_layer_rc values are kept in the database as the layers' own
# resistance. They are put back to the technology LEF's values, per square
# and per cut, as the sign-off IR check takes them.
set tech_lef [setting TECH_LEF $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set tech [ord::get_db_tech]
set channel [open $tech_lef]
set layer {}
set restored {}
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer {}
    } elseif {$layer ne {} && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        [$tech findLayer $layer] setResistance $value
        lappend restored $layer
    }
}
close $channel
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {$layer ni $restored} {
        utl::error FLW 970 "$tech_lef gives no resistance for $layer."
    }
}

# PARASITICS
# Placement estimates use wire RC alone. Layer RC is never set here, so that
# the grid keeps the technology LEF's resistances.
if {[file exists $spef_file]} {
    read_spef $spef_file
    set wire_note "extracted ([file tail $spef_file])"
} else {
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
    set wire_note "estimated from placement, no [file tail $spef_file]"
}

# VCD SCOPE
# The scope is the instance whose variables include the chip's test pins and
# which holds u_core.
proc find_scope {vcd_file} {
    set channel [open $vcd_file]
    set path {}
    set found {}
    set pins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
            if {[lindex $path end] ne "" && $name eq "u_core"} {
                set pins_here [dict get $pins [join $path /]]
                if {"scan_en" in $pins_here && "test_mode" in $pins_here} {
                    lappend found [join $path /]
                }
            }
            lappend path $name
            dict set pins [join $path /] {}
        } elseif {[regexp {^\s*\$upscope} $line]} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\s*\$var\s+\S+\s+\S+\s+\S+\s+([^\s\[]+)} $line -> name]} {
            dict lappend pins [join $path /] $name
        } elseif {[string match *\$enddefinitions* $line]} {
            break
        }
    }
    close $channel
    if {[llength $found] != 1} {
        utl::error FLW 971 "$vcd_file: [llength $found] scopes hold u_core with scan_en and test_mode ($found); set IR_SCOPE."
    }
    return [lindex $found 0]
}

# ACTIVITY
set block [ord::get_db_block]
if {$vcd_file eq "default"} {
    set activity_note "default activity, not the $mode workload"
} else {
    if {![file exists $vcd_file]} {
        utl::error FLW 972 "No $mode workload at $vcd_file."
    }
    set scope [setting IR_SCOPE {}]
    if {$scope eq {}} {
        set scope [find_scope $vcd_file]
    }

    # PIN NAMES
    # The flat netlist's simulation dumps nets, named as escaped identifiers,
    # and read_vcd only matches pins. Every pin of a dumped net is declared
    # again under the net's own code, named as the database names it.
    set net_pins {}
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        if {[llength $pins]} {
            dict set net_pins [string map {\\ {}} [$net getName]] $pins
        }
    }
    set pin_vcd $out_dir/[file rootname [file tail $vcd_file]].pins.vcd
    set original [open $vcd_file]
    set target [open $pin_vcd w]
    set path {}
    set matched 0
    while {[gets $original line] >= 0} {
        puts $target $line
        if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
            lappend path $name
        } elseif {[regexp {^\s*\$upscope} $line]} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\s*\$var\s+(\S+)\s+1\s+(\S+)\s+\\?(\S+)\s+\$end} $line -> type code name]
                  && [join $path /] eq $scope && [dict exists $net_pins $name]} {
            foreach pin [dict get $net_pins $name] {
                puts $target "\$var $type 1 $code $pin \$end"
            }
            incr matched
        } elseif {[string match *\$enddefinitions* $line]} {
            break
        }
    }
    fcopy $original $target
    close $original
    close $target
    if {!$matched} {
        utl::error FLW 978 "No net of $vcd_file under $scope is in the database."
    }

    read_vcd -scope $scope $pin_vcd
    set annotation [captured { report_activity_annotation }]
    set counts {}
    foreach {- source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
        dict set counts $source $count
    }
    if {![dict exists $counts vcd]} {
        utl::error FLW 973 "Cannot read the activity annotation report:\n$annotation"
    }
    set from_vcd [dict get $counts vcd]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {$total ? 100.0 * $from_vcd / $total : 0.0}]
    if {$share < $annotated_min} {
        utl::error FLW 974 [format "%.1f%% of pins annotated from %s (scope %s), %.0f%% needed." $share $vcd_file $scope $annotated_min]
    }
    set activity_note [format "%s, scope %s, %.1f%% of pins annotated" [file tail $vcd_file] $scope $share]
}

# POWER
set pads {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        lappend pads [$inst getName]
    }
}
set power_report [captured { report_power }]
set channel [open $out_dir/power.rpt w]
puts $channel $power_report
close $channel
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> - - - total_power]} {
    utl::error FLW 975 "No total in the power report."
}

# PAD POWER
# Pad power is left out of the grid, as in the sign-off IR check. A power set
# by set_pdnsim_inst_power replaces the instance's own, so each pad is set to
# zero. A negative value would turn the pads into current sources.
set pad_power 0.0
foreach name $pads {
    set inst [get_cells $name]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set pad_power [expr {$pad_power + $power}]
    set_pdnsim_inst_power -inst $name -power 0.0
}
set power_line [format "power %.2f mW, %.2f mW of it in %d pads and left out of the grid; activity: %s; wires: %s" \
    [expr {$total_power * 1e3}] [expr {$pad_power * 1e3}] [llength $pads] $activity_note $wire_note]
puts $power_line
set results [list "mode $mode, [file tail $sdc_file]" $power_line "SRAM views $sram_views"]
set channel [open $out_dir/activity.txt w]
puts $channel "[file normalize $odb_file]\n$activity_note"
close $channel

# STATIC DROP
# Each rail is fed at its block pins on the bond pads of the core supply pads,
# as the sign-off IR check feeds it.
set failures {}
foreach {net pad_cell} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    set supply_pads [llength [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $pad_cell ? $inst : [continue]}
    }]]
    if {!$pins || $pins != $supply_pads} {
        utl::error FLW 976 "$net has $pins block pins on $supply_pads $pad_cell pads."
    }
    set grid_report [captured {
        analyze_power_grid -net $net -enable_em -em_outfile $out_dir/$net.em.csv \
            -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.error.rpt
    }]
    puts $grid_report
    if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} $grid_report -> supply] ||
        ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $grid_report -> drop]} {
        utl::error FLW 977 "No IR result for $net."
    }
    # Ground is solved at 0 V, so its share is taken of the power rail's supply.
    if {$net eq "VDD"} { set vdd $supply }
    set percent [expr {100.0 * $drop / $vdd}]
    set message [format "%s worst drop %.2f mV, %.3f%% of %.2f V, limit %.2f%%" $net [expr {$drop * 1e3}] $percent $vdd $limit]
    if {$percent < $limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        lappend failures $net
    }
    puts "$verdict ${mode}_ir: $message"
    lappend results "$verdict ${mode}_ir: $message"
}

# RESULT FILE
# The lines above are kept beside the currents for the report by mode.
set channel [open $out_dir/ir.rpt w]
puts $channel [join $results \n]
close $channel

if {$vcd_file eq "default"} {
    puts "No verdict: default activity stands in for the $mode workload."
    exit 2
}
if {[llength $failures]} {
    exit 1
}
