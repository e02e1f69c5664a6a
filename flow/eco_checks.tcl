# CHECK REPORTS
# The timer offers no list of slew, capacitance and fanout checks, so they
# are read from report_check_types, one check at a time. A line that does
# not parse stops the session.
proc eco_check_report {check args} {
    sta::redirect_string_begin
    report_check_types -$check {*}$args -max_count 1000000 -digits 4
    set text [sta::redirect_string_end]

    set found {}
    set headers 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
        if {$line eq [string map {_ { }} $check]} {
            incr headers
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]*)\s*\((VIOLATED|MET)\)$} $line -> pin limit value slack status]} {
            utl::error FLW 970 "report_check_types -$check: unparsed line '$line'."
        }
        lappend found [list $pin $limit $value $status]
    }
    if {[llength $found] && $headers != 1} {
        utl::error FLW 971 "report_check_types -$check: $headers headers for [llength $found] pins."
    }
    return $found
}

# Outside pins of the output pads face the board, and sign-off holds them to
# their pad's tables.
proc eco_board_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"}
}

# Database net of a pin or port, and whether the pin faces the board.
proc eco_db_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set iterm [sta::sta_to_db_pin $pin]
        return [list [$iterm getNet] [eco_board_pin $iterm]]
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 972 "$name is no pin or port."
    }
    list [$port getNet] 0
}

# Antenna diodes load a net but are no fanout.
proc eco_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# VIOLATIONS
# Each {kind class pin limit value}, class signal or clock, over the corners
# loaded.
proc eco_violations {} {
    set found {}
    foreach {kind check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
        foreach item [eco_check_report $check -violators] {
            lassign $item name limit value
            lassign [eco_db_net $name] net board
            if {$board} continue
            if {$net eq "NULL"} {
                utl::error FLW 973 "$kind violator $name is on no net."
            }
            if {$kind eq "fanout"} {
                set value [eco_fanout $net]
                if {$value <= $limit} continue
            }
            set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
            lappend found [list $kind $class $name $limit $value]
        }
    }
    return $found
}

proc eco_count {violations kind class} {
    llength [lsearch -all -index 0 [lsearch -all -inline -index 1 $violations $class] $kind]
}

# Whether every slew and capacitance on a net keeps the margin, a fraction
# of each limit, and its fanout is within the limit.
proc eco_net_clean {net margin} {
    foreach check {max_slew max_capacitance} {
        foreach item [eco_check_report $check -net $net] {
            lassign $item name limit value
            if {[lindex [eco_db_net $name] 1]} continue
            if {$value > $limit * (1.0 - $margin)} { return 0 }
        }
    }
    foreach item [eco_check_report max_fanout -net $net] {
        lassign $item name limit
        if {[eco_fanout [sta::sta_to_db_net $net]] > $limit} { return 0 }
    }
    return 1
}

# SLACK
# Worst slack and the endpoints under a bound, in ns.
proc eco_slack {side {bound 0.0}} {
    set worst [sta::worst_slack_cmd $side]
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
    set ends {}
    foreach path $paths {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    list [expr {$worst * 1e9}] $ends
}

# CHANGES
# Every edit is written as a command that later sessions replay on the
# routed database, so that the routing session sees each edit happen.
# Replay comes ahead of any parasitics: a resize after read_spef leaves the
# estimator's update pending, and the next insert_buffer stops on EST-0104.
# Buffers are numbered in the order they were made: @N as a driver names
# the output of the Nth.
set ::eco_made {}
set ::eco_split {}
set ::eco_new_nets {}

proc eco_pin_name {spec} {
    if {[regexp {^@(\d+)$} $spec -> index]} {
        set inst [lindex $::eco_made $index]
        return [get_full_name [get_pins -of_objects [get_cells $inst] -filter "direction==output"]]
    }
    return $spec
}

# Net of a pin or port, by name.
proc eco_net_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return [get_nets -of_objects $pin] }
    get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]
}

# A buffer after a driver, ahead of all its loads or of those listed. The
# driver's net keeps its name on the loads' side, and its extracted
# parasitics no longer fit it.
proc eco_insert {cell driver loads location name} {
    set net [eco_net_of [eco_pin_name $driver]]
    lappend ::eco_split [get_full_name $net]
    set placed [list -location $location -buffer_name $name -net_name ${name}_net]
    if {[llength $loads] == 1} {
        set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] {*}$placed]
    } elseif {[llength $loads]} {
        set inst [insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $loads] {*}$placed]
    } else {
        set inst [insert_buffer -buffer_cell $cell -net $net {*}$placed]
    }
    foreach other [get_nets -of_objects [get_pins -of_objects $inst]] {
        if {[get_full_name $other] ne [get_full_name $net]} { lappend ::eco_new_nets [get_full_name $other] }
    }
    lappend ::eco_made [get_full_name $inst]
    return [get_full_name $inst]
}

# A register clock pin moved from the net it is on to another clock net,
# named as the database names it. Both nets lose their extracted
# parasitics, as a split net does, and the routing session routes both
# again.
set ::eco_moved_nets {}
proc eco_move_sink {pin net} {
    set sta_pin [get_pins $pin]
    set iterm [sta::sta_to_db_pin $sta_pin]
    set new [[ord::get_db_block] findNet $net]
    if {$new eq "NULL"} {
        utl::error FLW 976 "Clock net $net is not in the design."
    }
    set old [$iterm getNet]
    lappend ::eco_split [get_full_name [get_nets -of_objects $sta_pin]]
    $iterm disconnect
    $iterm connect $new
    lappend ::eco_split [get_full_name [get_nets -of_objects $sta_pin]]
    lappend ::eco_moved_nets $old $new
}

# A buffer taken out of a path by the resizer, which joins its two nets and
# estimates the joined one. The setup stage judges the removal this way. The
# cell comes as the timer's object, because a database name inside a
# generate block (g_cell\[7\].u_cell) matches no get_cells pattern.
proc eco_remove_buffer {name cells} {
    if {[llength $cells] != 1 || [[ord::get_db_block] findInst $name] eq "NULL"} {
        utl::error FLW 979 "Buffer $name is not in the design."
    }
    set inst [sta::sta_to_db_inst $cells]
    set feed NULL
    set own NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set own [$iterm getNet] }
    }
    if {$feed eq "NULL" || $own eq "NULL"} {
        utl::error FLW 979 "Buffer $name has no input or output net."
    }
    lappend ::eco_split [$feed getName] [$own getName]
    # remove_buffers strips every buffer when its list matches nothing, so
    # the cell was matched above.
    remove_buffers $cells
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        utl::error FLW 979 "The resizer kept buffer $name."
    }
}

# The same removal as later sessions replay it: the buffer's loads go onto
# the net that feeds it, and the buffer and its own net are deleted. The
# resizer's removal stops the incremental global router on GRT-0703, while
# this one leaves it a joined net to route again.
proc eco_bypass {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 979 "Buffer $name is not in the design."
    }
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 979 "Buffer $name has no input or output net."
    }
    set feed [$input getNet]
    set own [$output getNet]
    if {[llength [$own getBTerms]]} {
        utl::error FLW 979 "Buffer $name drives a port."
    }
    lappend ::eco_split [$feed getName] [$own getName]
    foreach iterm [$own getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $feed
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $own
    lappend ::eco_moved_nets $feed
}

# A driver as a later session finds it: a buffer made here by its number.
proc eco_driver_spec {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} { return [get_full_name $pin] }
    set index [lsearch -exact $::eco_made [get_full_name $cell]]
    expr {$index < 0 ? [get_full_name $pin] : "@$index"}
}

proc eco_replay {files} {
    foreach file $files {
        uplevel #0 [list source $file]
    }
}

# Extracted parasitics of every net that no edit split. The split nets keep
# the placement estimate, so estimate_parasitics must come first.
proc eco_read_spef {spef scratch} {
    set skip {}
    foreach name $::eco_split {
        if {$name ni $::eco_new_nets} { dict set skip [string map {\\ {}} $name] 1 }
    }
    set stream [open $spef]
    set text [read $stream]
    close $stream
    set header [string range $text 0 [string first "\n*D_NET " $text]]
    set starts {}
    foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $header] {
        if {![dict exists $skip [string map {\\ {}} $name]]} continue
        set start [string first "\n*D_NET $index " $text]
        if {$start < 0} {
            utl::error FLW 978 "$spef names $name but has no parasitics for it."
        }
        lappend starts $start
    }
    if {[llength $starts] != [dict size $skip]} {
        utl::error FLW 977 "[dict size $skip] split nets, [llength $starts] found in $spef."
    }
    set kept {}
    set from 0
    foreach start [lsort -integer $starts] {
        lappend kept [string range $text $from $start]
        set from [expr {[string first "\n*END\n" $text $start] + 6}]
    }
    lappend kept [string range $text $from end]
    set stream [open $scratch w]
    puts -nonewline $stream [join $kept ""]
    close $stream
    read_spef $scratch
    file delete $scratch
}

# Cells with the same name but for a higher drive number, the same pins and
# no dont-use pattern, weakest first.
proc eco_stronger_cells {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} { return {} }
    set pins [lsort [lmap mterm [$master getMTerms] { list [$mterm getName] [$mterm getIoType] }]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> other_drive] || $other_drive <= $drive} continue
            set dont_use 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern [$other getName]]} { set dont_use 1 }
            }
            if {$dont_use} continue
            if {[lsort [lmap mterm [$other getMTerms] { list [$mterm getName] [$mterm getIoType] }]] ne $pins} continue
            lappend found [list $other_drive [$other getName]]
        }
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}
