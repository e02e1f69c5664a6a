# DECAPS IN THE WIDE GAPS, AHEAD OF DETAILED ROUTING
# The kit's Activ density rule (AFil.g2: at least 25% in each 800 um
# window) failed in run 14 on the window from (1600, 400) to (2400, 1200)
# at 24.64%, 2,300 um2 short: the 53% outline leaves whitespace there
# beside the keep-out, which takes no fill. A decap cell carries half its
# area in Activ (sg13g2_decap_8: 6.36 of 12.70 um2), a filler cell less
# than a third (sg13g2_fill_2: 1.07 of 3.63 um2). Placed before detailed
# routing, the router sees them. Each row gap at least decap_min_gap wide,
# less decap_margin at both ends, takes sg13g2_decap_8 cells over
# decap_share of its length, evenly spaced; in run 14's routing database
# that is about 70,000 um2 of decap in that window, some 14,000 um2 more
# Activ than filler cells there. Gaps between logic cells stay free for the
# cells that the ECO stage sizes or adds beside their drivers. Set
# VIREO_DECAP_DRY_RUN to count without placing.
set decap_min_gap 100.0
set decap_margin 5.0
set decap_share 0.25
set decap_cell sg13g2_decap_8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dry [expr {[info exists ::env(VIREO_DECAP_DRY_RUN)] && $::env(VIREO_DECAP_DRY_RUN)}]

set master [$db findMaster $decap_cell]
if {$master eq "NULL"} {
    utl::error FLW 1080 "Decap cell $decap_cell is not in the libraries."
}
set min_gap [expr {round($decap_min_gap * $dbu)}]
set margin [expr {round($decap_margin * $dbu)}]

# Occupied spans of each row: placed instances, and placement blockages.
set rows [$block getRows]
set row_index {}
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_index [$box yMin] $row
}
# Rows by y, so that each instance looks only at the rows it overlaps. The
# flow sources this file inside a procedure, so the procedure below reads
# the rows from the global namespace.
set ::decap_row_index $row_index
set ::decap_row_ys [lsort -integer [dict keys $row_index]]
proc rows_between {yMin yMax} {
    set found {}
    foreach y $::decap_row_ys {
        if {$y >= $yMax} break
        foreach row [dict get $::decap_row_index $y] {
            if {[[$row getBBox] yMax] > $yMin} { lappend found $row }
        }
    }
    return $found
}
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row [rows_between [$box yMin] [$box yMax]] {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [rows_between [$box yMin] [$box yMax]] {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}

# Gaps, then decaps from the left end of each gap after the margin, on the
# row's site grid.
set placed 0
set gaps 0
set area 0.0
foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set spans_here [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
    lappend spans_here [list [$box xMax] [$box xMax]]
    set cursor [$box xMin]
    foreach span [lsort -integer -index 0 $spans_here] {
        lassign $span xMin xMax
        # Spans are gathered by y alone, so those of the next row segment
        # at the same height are cut off at this segment's end.
        if {$xMin > [$box xMax]} { set xMin [$box xMax] }
        if {$xMin - $cursor >= $min_gap} {
            incr gaps
            set start [expr {$cursor + $margin}]
            set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
            set end [expr {$xMin - $margin}]
            set width [$master getWidth]
            set pitch [expr {int(ceil($width / $decap_share / $site)) * $site}]
            while {$start + $width <= $end} {
                if {!$dry} {
                    set inst [odb::dbInst_create $block $master "decap_[incr placed]"]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $start [$box yMin]
                    $inst setPlacementStatus FIRM
                } else {
                    incr placed
                }
                set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
                set start [expr {$start + $pitch}]
            }
        }
        if {$xMax > $cursor} { set cursor $xMax }
        if {$cursor >= [$box xMax]} break
    }
}
utl::info FLW 1081 [format "%d decap cells, %.0f um2, in %d row gaps of %.1f um or more%s." \
    $placed $area $gaps $decap_min_gap [expr {$dry ? " (counted, not placed)" : ""}]]
if {!$dry} {
    global_connect
}
