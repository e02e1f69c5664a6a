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

proc eco11_move_d {name bit} {
    upvar #0 nets nets
    set inst [eco11_inst $name]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $bit]
    if {$old ne "NULL"} { lappend ::eco11_old_d [$old getName] }
}

source $::env(ECO11_CONES)
utl::info FLW 1110 "[llength $::eco11_new_cells] cells copied, [llength $::eco11_old_d] register inputs moved."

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
proc eco11_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spot [dict create]
set pending $::eco11_new_cells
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
dict for {inst place} $spot {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
utl::info FLW 1113 "[dict size $spot] new cells placed beside their logic."
