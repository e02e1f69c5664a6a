proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set odb_file $::env(ODB)
set tech_lef [setting TECH_LEF $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set scale [setting EM_SCALE 1.25]
set limit_pct [setting EM_LIMIT_PCT 70.0]
set report_file [setting EM_REPORT build/power/em.rpt]
file delete $report_file

# WORKLOADS
# Each workload and the folder that holds its NET.current.csv or NET.em.csv.
# The functional currents come from the sign-off IR check, the others from
# the mode IR script.
set folders [dict create \
    functional [setting FUNC_IR build/signoff/vireo/ir] \
    shift [setting SHIFT_DIR build/power/shift] \
    capture [setting CAPTURE_DIR build/power/capture] \
    mbist [setting MBIST_DIR build/power/mbist]]
set workloads {}
foreach workload [setting EM_WORKLOADS {functional shift}] {
    if {![dict exists $folders $workload]} {
        utl::error FLW 991 "Unknown workload $workload in EM_WORKLOADS, known are [dict keys $folders]."
    }
    lappend workloads $workload [dict get $folders $workload]
}

# DC LIMITS
# Routing layers are limited in mA per um of width. The kit's cut values
# (0.4 mA on a 0.19 um Via1) are taken per cut, not per um2 of cut.
set channel [open $tech_lef]
set dc_limit {}
set layer {}
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer {}
    } elseif {$layer ne {} && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set dc_limit $layer $value
    }
}
close $channel
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $dc_limit $layer]} {
        utl::error FLW 981 "$tech_lef gives no DC current limit for $layer."
    }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {50 * $dbu}]

# GRID SHAPES
# Wires, vias and instance supply pins of each supply net, in 50 um tiles.
proc tiles {x1 y1 x2 y2} {
    upvar tile tile
    set keys {}
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
            lappend keys $tx,$ty
        }
    }
    return $keys
}

# Layers and cuts of a via, and its enclosures, which the grid treats as wire.
proc via_shapes {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    lassign [$box getViaXY] x y
    set cut_layer {}
    set cuts 0
    set metal {}
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
            incr cuts
        } else {
            lappend metal [list [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts $metal
}

set wires {}
set vias {}
set pins {}
set grid_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                lassign [via_shapes $box] bottom top cut_layer cuts metal
                dict set grid_layers $net_name $cut_layer 1
                foreach key [tiles {*}$rect] {
                    dict lappend vias $net_name,$bottom,$top,$key [list {*}$rect $cut_layer $cuts]
                }
                foreach enclosure $metal {
                    set rect [lassign $enclosure layer]
                    foreach key [tiles {*}$rect] {
                        dict lappend wires $net_name,$layer,$key $rect
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                dict set grid_layers $net_name $layer 1
                foreach key [tiles {*}$rect] {
                    dict lappend wires $net_name,$layer,$key $rect
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach key [tiles {*}$rect] {
            dict lappend pins $net_name,$key $rect
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach key [tiles {*}$rect] {
                    dict lappend pins $net_name,$key $rect
                }
            }
        }
    }
}

# Width across a straight segment: the union of the wires that hold all of it.
proc segment_width {net layer x0 y0 x1 y1} {
    upvar wires wires tile tile
    if {$x0 != $x1 && $y0 != $y1} { return 0 }
    set key $net,$layer,[expr {($x0 + $x1) / 2 / $tile}],[expr {($y0 + $y1) / 2 / $tile}]
    if {![dict exists $wires $key]} { return 0 }
    set spans {}
    foreach rect [dict get $wires $key] {
        lassign $rect xa ya xb yb
        if {min($x0, $x1) < $xa || max($x0, $x1) > $xb || min($y0, $y1) < $ya || max($y0, $y1) > $yb} continue
        lappend spans [expr {$y0 == $y1 ? [list $ya $yb] : [list $xa $xb]}]
    }
    set width 0
    set reach {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$reach eq {} || $low > $reach} {
            incr width [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr width [expr {$high - $reach}]
            set reach $high
        }
    }
    return $width
}

# Widest wire of a layer over a point, by its narrow side.
proc wire_at {net layer x y} {
    upvar wires wires tile tile
    set key $net,$layer,[expr {$x / $tile}],[expr {$y / $tile}]
    set width 0
    if {[dict exists $wires $key]} {
        foreach rect [dict get $wires $key] {
            lassign $rect xa ya xb yb
            if {$x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb} {
                set width [expr {max($width, min($xb - $xa, $yb - $ya))}]
            }
        }
    }
    return $width
}

proc on_pin {net x y} {
    upvar pins pins tile tile
    set key $net,[expr {$x / $tile}],[expr {$y / $tile}]
    if {![dict exists $pins $key]} { return 0 }
    foreach rect [dict get $pins $key] {
        lassign $rect xa ya xb yb
        if {$x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb} { return 1 }
    }
    return 0
}

# Cuts of the via between two layers nearest the middle of a resistor. The
# grid solver may put a via's two nodes at neighbouring nodes of its layers,
# just outside the via, so the search reaches 1 um beyond the two nodes.
proc via_cuts {net bottom top x0 y0 x1 y1} {
    upvar vias vias tile tile dbu dbu
    set reach $dbu
    set xa [expr {min($x0, $x1) - $reach}]
    set xb [expr {max($x0, $x1) + $reach}]
    set ya [expr {min($y0, $y1) - $reach}]
    set yb [expr {max($y0, $y1) + $reach}]
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    set best {}
    foreach key [lsort -unique [tiles $xa $ya $xb $yb]] {
        if {![dict exists $vias $net,$bottom,$top,$key]} continue
        foreach via [dict get $vias $net,$bottom,$top,$key] {
            lassign $via vxa vya vxb vyb layer count
            if {$vxb < $xa || $vxa > $xb || $vyb < $ya || $vya > $yb} continue
            set distance [expr {hypot(($vxa + $vxb) / 2.0 - $xm, ($vya + $vyb) / 2.0 - $ym)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $layer $count]
            }
        }
    }
    if {$best eq {}} {
        return {{} 0}
    }
    lrange $best 1 2
}

proc layer_order {a b} {
    upvar 1 tech tech
    expr {[[$tech findLayer $a] getNumber] - [[$tech findLayer $b] getNumber]}
}

# SEGMENT CURRENTS
# Each row is one grid resistor: two end points with layer and position in
# um, and its current in A. A resistor on one layer that no wire holds joins
# an instance or block pin to the grid. It stands for the pin's own metal, so
# it is counted but not judged.
set header_words {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location} {Node1 Y location} Current}
set failures {}
set results {}
foreach {workload folder} $workloads {
    foreach net_name {VDD VSS} {
        set file {}
        foreach candidate [list $folder/$net_name.current.csv $folder/$net_name.em.csv] {
            if {[file exists $candidate]} { set file $candidate }
        }
        if {$file eq {}} {
            utl::error FLW 982 "No $workload currents for $net_name in $folder."
        }
        if {[file mtime $file] < [file mtime $odb_file]} {
            utl::error FLW 983 "$file is older than $odb_file."
        }
        # The mode IR script notes its database and activity beside its currents.
        if {$workload ne "functional"} {
            set channel [open $folder/activity.txt]
            lassign [split [read -nonewline $channel] \n] source activity
            close $channel
            if {$source ne [file normalize $odb_file] || [string match default* $activity]} {
                utl::error FLW 990 "$folder holds currents of $source with $activity."
            }
        }
        set channel [open $file]
        gets $channel header
        set columns [lmap word [split $header ,] {string trim $word}]
        if {$columns ne $header_words} {
            utl::error FLW 984 "$file: unknown columns: $header"
        }
        set rows 0
        set joins 0
        set join_current 0.0
        set worst {}
        while {[gets $channel line] >= 0} {
            if {$line eq ""} continue
            set fields [split $line ,]
            if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
                utl::error FLW 985 "$file: cannot read \"$line\""
            }
            lassign $fields layer0 x0 y0 layer1 x1 y1 current
            incr rows
            set x0 [expr {round($x0 * $dbu)}]
            set y0 [expr {round($y0 * $dbu)}]
            set x1 [expr {round($x1 * $dbu)}]
            set y1 [expr {round($y1 * $dbu)}]
            set milliamps [expr {abs($current) * 1e3 * $scale}]
            if {$layer0 eq $layer1} {
                set width [segment_width $net_name $layer0 $x0 $y0 $x1 $y1]
                # A resistor that crosses from one wire into another that
                # overlaps it takes the narrower of the two.
                if {!$width} {
                    set width [expr {min([wire_at $net_name $layer0 $x0 $y0], [wire_at $net_name $layer0 $x1 $y1])}]
                }
                if {!$width} {
                    if {![on_pin $net_name $x0 $y0] && ![on_pin $net_name $x1 $y1]} {
                        utl::error FLW 987 "$file: neither wire nor pin of $net_name holds \"$line\""
                    }
                    incr joins
                    set join_current [expr {max($join_current, $milliamps)}]
                    continue
                }
                set limit_layer $layer0
                set ratio [expr {$milliamps / ([dict get $dc_limit $layer0] * double($width) / $dbu)}]
                set what [format "%.2f um wide" [expr {double($width) / $dbu}]]
            } else {
                if {[layer_order $layer0 $layer1] < 0} {
                    lassign [list $layer0 $layer1] bottom top
                } else {
                    lassign [list $layer1 $layer0] bottom top
                }
                lassign [via_cuts $net_name $bottom $top $x0 $y0 $x1 $y1] limit_layer cuts
                if {!$cuts} {
                    utl::error FLW 988 "$file: no $net_name via from $bottom to $top under \"$line\""
                }
                set ratio [expr {$milliamps / $cuts / double([dict get $dc_limit $limit_layer])}]
                set what "$cuts cuts"
            }
            if {![dict exists $worst $limit_layer] || $ratio > [lindex [dict get $worst $limit_layer] 0]} {
                dict set worst $limit_layer [list $ratio $milliamps $what \
                    [format "(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]]
            }
        }
        close $channel
        set missing [lmap layer [dict keys [dict get $grid_layers $net_name]] {
            expr {[dict exists $worst $layer] ? [continue] : $layer}
        }]
        if {[llength $missing]} {
            utl::error FLW 989 "$file has no current on $net_name layers [lsort $missing]."
        }

        puts [format "%s %s: %d resistors in %s, %d pin joins not judged (at most %.3f mA)" \
            $workload $net_name $rows [file tail $file] $joins $join_current]
        foreach layer [lsort -command layer_order [dict keys $worst]] {
            lassign [dict get $worst $layer] ratio milliamps what place
            set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "cut" : "um"}]
            set message [format "%s %s %s %.1f%% of %s mA/%s (%.3f mA at %.2f times, %s, at %s)" \
                $workload $net_name $layer [expr {100.0 * $ratio}] [dict get $dc_limit $layer] $unit \
                $milliamps $scale $what $place]
            if {100.0 * $ratio > $limit_pct} {
                set verdict FAIL
                lappend failures $workload/$net_name/$layer
            } else {
                set verdict PASS
            }
            puts "$verdict em: $message"
            lappend results "$verdict em: $message"
        }
    }
}

# RESULT FILE
# The verdict lines are kept for the report by mode, misses included.
set names [dict keys $workloads]
if {[llength $failures]} {
    set summary "Current density above $limit_pct% of the DC limit: $failures"
} else {
    set summary "Current density within $limit_pct% of the DC limit on every layer of the workloads [join $names {, }]."
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "workloads [join $names { }], database [file normalize $odb_file]"
puts $channel [join $results \n]
puts $channel $summary
close $channel

puts $summary
if {[llength $failures]} {
    exit 1
}
