set block [ord::get_db_block]

# The netlists name a cell as its path joined by '/', the database escapes
# brackets and some slashes, so cells are looked up without the escapes.
set ::eco11_insts [dict create]
foreach inst [$block getInsts] {
    dict set ::eco11_insts [string map {\\ {}} [$inst getName]] $inst
}
proc eco11_inst {name} {
    if {![dict exists $::eco11_insts $name]} {
        utl::error FLW 1102 "Cell $name of the patched netlist is not in the database."
    }
    dict get $::eco11_insts $name
}

proc eco11_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::eco11_new_cells {}
set ::eco11_old_d {}
set ::eco11_touched {}

# NETS AND CELLS OF THE COPIED CONES
proc eco11_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 1101 "Net $name exists already."
    }
    return $net
}

proc eco11_pin_net {name pin} {
    set inst [eco11_inst $name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc eco11_port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 1103 "Port $name of the patched netlist is not in the database."
    }
    $port getNet
}

proc eco11_cell {name master_name pins} {
    upvar #0 nets nets
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1104 "No master $master_name."
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1105 "Cell $name exists already."
    }
    foreach {pin bit} $pins {
        [$inst findITerm $pin] connect [dict get $nets $bit]
    }
    lappend ::eco11_new_cells $inst
    return $inst
}

# A new cell with the structure of a release cell starts where the release
# placed that cell, if the cell is still in the database.
set ::eco11_hints [dict create]
proc eco11_hint {name old} {
    if {![dict exists $::eco11_insts $old]} return
    set inst [[ord::get_db_block] findInst $name]
    dict set ::eco11_hints $inst [eco11_centre [dict get $::eco11_insts $old]]
}

proc eco11_move_d {name bit} {
    upvar #0 nets nets
    set inst [eco11_inst $name]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $bit]
    if {$old ne "NULL"} { lappend ::eco11_old_d [$old getName] }
}

# A cut release net (eco/cones.py --cut) gives its loads, other than the
# new cells, antenna diodes and the scan input of the next flop of a chain,
# to the new net that replaces it; the release net is then swept like a
# register input that moved, which leaves a register's output in place.
set ::eco11_cut_loads 0
proc eco11_move_loads {name pin bit} {
    upvar #0 nets nets
    set iterm [[eco11_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        utl::error FLW 1106 "Cut net at $name/$pin has no net in the database."
    }
    set new [dict get $nets $bit]
    foreach load [$old getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[lsearch -exact $::eco11_new_cells $inst] >= 0} continue
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "SCD"} continue
        $load disconnect
        $load connect $new
        incr ::eco11_cut_loads
    }
    if {[llength [$old getBTerms]]} {
        utl::error FLW 1107 "Cut net [$old getName] drives a port."
    }
    lappend ::eco11_old_d [$old getName]
}

source $::env(ECO11_CONES)
utl::info FLW 1110 "[llength $::eco11_new_cells] cells copied, [llength $::eco11_old_d] register inputs and cut nets moved, $::eco11_cut_loads loads of cut nets moved."

# SWEEP
# Starting from the nets that the moved D pins left, a net with no load but
# antenna diodes goes, with its diodes, and so does its driver once none of
# its outputs drives anything. The nets that lose a load are rerouted.
proc eco11_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr count }
    }
    return $count
}

proc eco11_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential]} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl[hl]|dllr|s?lgcp)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [eco11_loads $net] > 0} { return 0 }
    }
    return 1
}

set work $::eco11_old_d
set removed_cells 0
set removed_diodes 0
set removed_nets 0
set lost {}
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[eco11_loads $net] > 0} {
        dict set lost [$net getName] $net
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $inst
            incr removed_diodes
        }
    }
    if {$driver eq "NULL" || ![eco11_sweepable $driver]} {
        dict set lost [$net getName] $net
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
        lappend inputs [$input getName]
    }
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {$output ne "NULL" && [$iterm isOutputSignal]} {
            dict unset lost [$output getName]
            odb::dbNet_destroy $output
            incr removed_nets
        }
    }
    odb::dbInst_destroy $driver
    incr removed_cells
    lappend work {*}$inputs
}
utl::info FLW 1111 "$removed_cells cells, $removed_diodes antenna diodes and $removed_nets nets swept; [dict size $lost] nets lost a load."
dict for {name net} $lost {
    lappend ::eco_moved_nets $net
}

# PLACEMENT
# Each new cell starts at the centre of the placed cells it connects to,
# with cells that join only other new cells taken in later passes.

set spot $::eco11_hints
set pending {}
foreach inst $::eco11_new_cells {
    if {![dict exists $spot $inst]} {
        lappend pending $inst
    }
}
utl::info FLW 1115 "[dict size $spot] new cells start at the release cell of the same structure."
for {set pass 0} {$pass < 50 && [llength $pending]} {incr pass} {
    set next {}
    set found [dict create]
    foreach inst $pending {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $spot $neighbour]} {
                    lassign [dict get $spot $neighbour] x y
                } elseif {$neighbour ni $::eco11_new_cells} {
                    lassign [eco11_centre $neighbour] x y
                } else {
                    continue
                }
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        if {$count} {
            dict set found $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        } else {
            lappend next $inst
        }
    }
    set spot [dict merge $spot $found]
    set pending $next
}
if {[llength $pending]} {
    utl::error FLW 1112 "[llength $pending] new cells join nothing placed."
}

# Those starting spots scatter a cone: a gate between a register in one unit
# and a register in another lands halfway, and the next gate of the same
# chain elsewhere, so that run 18's nets of one or two loads carried 30 to
# 75 fF and its cones lost 13 ns of setup at the slow corner. Each new cell
# is therefore moved, pass by pass, to the mean of the centres of its nets,
# the centre of a net taken over its other pins (placed cells where they
# are, new cells where the last pass put them), until a pass moves cells
# by 0.05 um on average. Nets of more than 30 pins, such as selects with
# hundreds of loads, are left out of the mean.
set net_pins 30
set links [dict create]
dict for {inst place} $spot {
    if {[dict exists $::eco11_hints $inst]} continue
    set entries {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $net_pins} continue
        set fixed_x 0
        set fixed_y 0
        set fixed 0
        set movable {}
        foreach other $iterms {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $spot $neighbour]} {
                lappend movable $neighbour
            } else {
                lassign [eco11_centre $neighbour] x y
                set fixed_x [expr {$fixed_x + $x}]
                set fixed_y [expr {$fixed_y + $y}]
                incr fixed
            }
        }
        if {$fixed + [llength $movable]} {
            lappend entries [list $fixed_x $fixed_y $fixed $movable]
        }
    }
    dict set links $inst $entries
}
foreach {inst place} $spot {
    lassign $place x y
    set px($inst) $x
    set py($inst) $y
}
for {set pass 0} {$pass < 200} {incr pass} {
    set shift 0.0
    dict for {inst entries} $links {
        if {![llength $entries]} continue
        set sx 0.0
        set sy 0.0
        foreach entry $entries {
            lassign $entry fixed_x fixed_y fixed movable
            set nx $fixed_x
            set ny $fixed_y
            foreach other $movable {
                set nx [expr {$nx + $px($other)}]
                set ny [expr {$ny + $py($other)}]
            }
            set count [expr {$fixed + [llength $movable]}]
            set sx [expr {$sx + double($nx) / $count}]
            set sy [expr {$sy + double($ny) / $count}]
        }
        set x [expr {$sx / [llength $entries]}]
        set y [expr {$sy / [llength $entries]}]
        set shift [expr {$shift + abs($x - $px($inst)) + abs($y - $py($inst))}]
        set px($inst) $x
        set py($inst) $y
    }
    if {$shift < 0.05 * [$block getDbUnitsPerMicron] * [dict size $links]} break
}
utl::info FLW 1114 [format "Net-centre placement of the new cells stopped after %d passes, moving %.2f um a cell in the last." \
    [expr {$pass + 1}] [expr {$shift / [dict size $links] / [$block getDbUnitsPerMicron]}]]
dict for {inst place} $spot {
    dict set spot $inst [list [expr {round($px($inst))}] [expr {round($py($inst))}]]
}
dict for {inst place} $spot {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
utl::info FLW 1113 "[dict size $spot] new cells placed beside their logic."
