# GROUP TREE BALANCE
# The builder balances each group gate's subtree on its own, and the four
# came out up to 1.1 ns apart (run 06). Paths between regions then lose
# that skew, so delay cells go ahead of the early gates' clock pins until
# every group's mean register latency is within a step of the latest.
set block [ord::get_db_block]

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set name [string map {\\ {}} [$driver getName]]
        if {[regexp {u_clk_rst/u_gate_g[0-3]/u_icg$} $name]} { return $driver }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Every fifth register of each group stands for it.
set samples {}
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[incr count] % 5} continue
    set gate [clock_root $inst]
    if {$gate eq ""} continue
    dict lappend samples [$gate getName] [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"]
}
if {[dict size $samples] != 4} { utl::error FLW 980 "Found [dict size $samples] group gates, expected 4." }

proc group_latencies {samples} {
    set result {}
    dict for {gate pins} $samples {
        set total 0.0
        foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
        dict set result $gate [expr {$total / [llength $pins]}]
    }
    return $result
}

set step 0.15
set ::vireo_balance_cells 0
for {set round 0} {$round < 12} {incr round} {
    set latencies [group_latencies $samples]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    utl::info FLW 981 "Group latencies (ns): [join [lmap {gate value} $latencies {format %.3f $value}] {, }]"
    set late {}
    dict for {gate value} $latencies {
        set short [expr {$latest - $value}]
        if {$short < $step} continue
        set inst [$block findInst $gate]
        set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set clock [$inst findITerm CLK]
        set feed [$clock getNet]
        set name "clock_balance_$::vireo_balance_cells"
        incr ::vireo_balance_cells
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set box [$inst getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        $clock disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm X] connect $net
        $clock connect $net
        lappend late $gate
    }
    if {![llength $late]} break
    estimate_parasitics -placement
}
utl::info FLW 982 "$::vireo_balance_cells delay cells ahead of the group gates."

# CLOCK GENERATOR REGISTERS
# The phase counter and the forwarded-clock toggles hang on a short branch of
# their own, about 2 ns ahead of the group trees (run 07). The toggles are
# port registers in the test modes, where every port register must lie
# within 0.5 ns of the mean arrival. Delay
# cells go ahead of the branch's first buffer until the toggles are within a
# step of the groups' mean, less the lead kept for head and laser hold.
set generators {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_core/u_clk_rst/* $name] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {[clock_root $inst] ne ""} continue
    lappend generators $inst
}
set toggles [lmap inst $generators {
    expr {[regexp {_toggle} [$inst getName]] ? [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"] : [continue]}
}]
if {[llength $toggles] != 2} { utl::error FLW 1010 "Found [llength $toggles] forwarded-clock toggles, expected 2." }

# First buffer of the branch, below the clock pad.
set branch [[[lindex $generators 0] findITerm CLK] getNet]
set head NULL
for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isPad]} break
    set head $driver
    set branch [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
}
if {$head eq "NULL"} { utl::error FLW 1011 "No buffer between the clock pad and the generator registers." }

set lead 0.4
set generator_cells 0
for {set round 0} {$round < 12} {incr round} {
    set target [expr {[tcl::mathfunc::max {*}[dict values [group_latencies $samples]]] - $lead}]
    set arrival 0.0
    foreach pin $toggles { set arrival [expr {$arrival + [get_property $pin arrival_max_rise] / [llength $toggles]}] }
    utl::info FLW 1012 [format "Generator registers at %.3f ns, target %.3f ns." $arrival $target]
    set short [expr {$target - $arrival}]
    if {$short < $step} break
    set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set input [lindex [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set feed [$input getNet]
    set name "clock_generator_delay_$generator_cells"
    incr generator_cells
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set box [$head getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input connect $net
    set head $delay
    estimate_parasitics -placement
}
utl::info FLW 1013 "$generator_cells delay cells ahead of the clock generator registers."

# TEST CLOCK MUXES
# In the test modes the vector and SPI registers take group 0's clock through
# their muxes. Fed from a leaf of group 0's tree, they came 0.5 ns after the
# mean of the port registers in capture (run 11). Each mux's test input moves
# up group 0's tree one buffer at a time while its registers stay later than
# the groups' mean by more than a step. The flow times these registers on
# their own clocks, through the other mux input, which gives their tree's
# latency below the mux.
proc mux_branch_latency {mux} {
    set functional [get_pins -of_objects [get_cells $mux] -filter "lib_pin_name==A0"]
    set test [get_pins -of_objects [get_cells $mux] -filter "lib_pin_name==A1"]
    set output [[db_inst $mux] findITerm X]
    set total 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set registers [clock_registers $iterm]
        foreach pin $registers {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} { utl::error FLW 1015 "$mux clocks no register." }
    return [expr {[get_property $test arrival_max_rise] + $total / $count - [get_property $functional arrival_max_rise]}]
}

# Database instance by its unescaped name.
proc db_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
    }
    return NULL
}

# Register clock pins below a clock net's load pin, across buffers.
proc clock_registers {iterm} {
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"]
    }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend found {*}[clock_registers $sink] }
        }
    }
    return $found
}

set mean [expr {[tcl::mathop::+ {*}[dict values [group_latencies $samples]]] / 4.0}]
foreach mux {u_core/u_clk_rst/u_vec_clk_mux/u_mux u_core/u_clk_rst/u_spi_clk_mux/u_mux} {
    set inst [db_inst $mux]
    if {$inst eq "NULL"} { utl::error FLW 1014 "No clock mux $mux." }
    set test [$inst findITerm A1]
    for {set level 0} {$level < 16} {incr level} {
        set latency [mux_branch_latency $mux]
        utl::info FLW 1016 [format "%s test branch at %.3f ns, groups' mean %.3f ns." $mux $latency $mean]
        if {$latency - $mean < $step} break
        set driver NULL
        foreach iterm [[$test getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
        set feed NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
        }
        $test disconnect
        $test connect $feed
        estimate_parasitics -placement
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
