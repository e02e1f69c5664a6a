source $::env(VIREO_FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems 0

# CONSTRAINT NAMES
read_sdc_strictly $::env(VIREO_SDC)

# UNCONSTRAINED ENDPOINTS
# Whether an endpoint has a required time does not depend on delays, so the
# search runs on unit delays and skips the delay calculation on the placement
# parasitics, which was most of this check's time. The stage's calculator is
# set back after the search.
set_delay_calculator unit
set unconstrained [unconstrained_endpoints]
set_delay_calculator [expr {[env_var_equals LIB_MODEL CCS] ? "prima" : "dmp_ceff_elmore"}]
if {[llength $unconstrained]} {
    utl::warn FLW 932 "[llength $unconstrained] endpoints are unconstrained, for example [lrange $unconstrained 0 9]."
    incr problems
}

# MACROS
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::warn FLW 933 "$name is not fixed."
        incr problems
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        utl::warn FLW 934 "$name is turned to [$inst getOrient]."
        incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 935 "$name reaches outside the core."
        incr problems
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::warn FLW 936 "$name is off the manufacturing grid."
        incr problems
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
        if {[$box xMin] < $ox2 && $ox1 < [$box xMax] && [$box yMin] < $oy2 && $oy1 < [$box yMax]} {
            utl::warn FLW 937 "$name overlaps $other."
            incr problems
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SUPPLY PINS
# Cells added since the grid was built are joined first. Each master's
# supply pins are listed once and looked up by name on its instances.
global_connect
set supply_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supply_pins $master]} {
        dict set supply_pins $master [concat {*}[lmap mterm [$master getMTerms] {
            set type [$mterm getSigType]
            expr {$type in {POWER GROUND} ? [list [$mterm getName] $type] : [continue]}
        }]]
    }
    foreach {pin type} [dict get $supply_pins $master] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            utl::warn FLW 938 "[$inst getName]/$pin is not on a $type net."
            incr problems
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        incr problems
    }
}

if {$problems} {
    utl::error FLW 939 "Placement check found $problems problems."
}
puts "Placement check passed."
