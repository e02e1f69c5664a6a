read_db $::env(CELLS_ODB)
set stream [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set place [$inst getLocation]
    puts $stream "[$inst getName] [[$inst getMaster] getName] [lindex $place 0] [lindex $place 1] [$inst getOrient]"
}
close $stream
