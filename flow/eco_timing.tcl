source $::env(VIREO_FLOW_DIR)/checks.tcl
source $::env(VIREO_FLOW_DIR)/eco_checks.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set directory $::env(ECO_REPORT_DIR)/${mode}_$corner
file mkdir $directory

foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF_DIR)/$corner.spef
read_sdc_strictly $::env(VIREO_ROOT)/constraints/vireo_$mode.sdc

# ANNOTATION
# Only nets without wires (ports on their bond pads, dummy clock loads) may
# lack parasitics. Any other, or a net that the SPEF covers in part, means
# that the SPEF is not this database's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 976 "report_parasitic_annotation gave no count of partially annotated drivers."
}
set wired 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [lindex [eco_db_net $name] 0]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired || $partial} {
    utl::error FLW 974 "$corner.spef leaves $wired routed nets without parasitics and $partial in part."
}

set violations [eco_violations]
lassign [eco_slack max] setup setup_ends
lassign [eco_slack min] hold hold_ends

# SUMMARY
set stream [open $directory/summary.txt w]
foreach kind {slew capacitance fanout} {
    foreach class {signal clock} {
        puts $stream "count $mode $corner $kind $class [eco_count $violations $kind $class]"
    }
}
puts $stream [format "slack %s %s setup %.4f %d" $mode $corner $setup [dict size $setup_ends]]
puts $stream [format "slack %s %s hold %.4f %d" $mode $corner $hold [dict size $hold_ends]]
foreach item $violations {
    puts $stream "violation $mode $corner [join $item]"
}
dict for {pin slack} $hold_ends {
    puts $stream "hold_end $mode $corner $pin $slack"
}
dict for {pin slack} $setup_ends {
    puts $stream "setup_end $mode $corner $pin $slack"
}
close $stream
utl::info FLW 975 [format "%s %s: %d slew, %d capacitance, %d fanout on signal nets, setup %.3f ns, hold %.3f ns." \
    $mode $corner [eco_count $violations slew signal] [eco_count $violations capacitance signal] \
    [eco_count $violations fanout signal] $setup $hold]
