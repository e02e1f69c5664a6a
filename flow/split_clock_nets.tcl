# WIDE CLOCK NETS
# The tree builder left the spi_sclk root buffer driving 16 buffers (run 07),
# twice the kit's fanout limit. The loads of any clock net over the limit are
# split by position among new buffers of the driver's own size, one level
# below it, so that every branch keeps the same depth.
set block [ord::get_db_block]
set limit 8
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $limit || $driver eq "NULL" || [[$driver getMaster] isPad]} continue
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set placed [lsort -integer -index 1 [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    utl::info FLW 1020 "[$net getName]: [llength $loads] loads split into $groups branches."
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set chunk [lrange $placed $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $chunk {lindex $item 1}]] / [llength $chunk] / double([$block getDbUnitsPerMicron])}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $chunk {lindex $item 2}]] / [llength $chunk] / double([$block getDbUnitsPerMicron])}]
        set pins [lmap item $chunk {
            set iterm [lindex $item 0]
            get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name==[[$iterm getMTerm] getName]"
        }]
        set name "clock_split_$added"
        insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        incr added
    }
}
if {$added} {
    foreach inst [$block getInsts] {
        if {[string match clock_split_* [$inst getName]]} { [[$inst getFirstOutput] getNet] setSigType CLOCK }
    }
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 1021 "$added buffers below wide clock nets."
