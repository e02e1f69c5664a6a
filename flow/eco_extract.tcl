# EXTRACTION
# One extraction with the platform's rules, scaled to the corners as
# sign-off scales it: capacitance 12% over nominal at slow, 12% under at
# fast. No database is written here, because extract_parasitics rewrites the
# routed wires in memory.
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF_DIR)/nominal.spef
write_spef $nominal
file delete $::env(DESIGN_NAME).totCap

# CORNER COPIES
set file [open $nominal]
set text [read $file]
close $file
if {[regsub -all -line {^\*C_UNIT 1 PF$} $text {} unused] != 1} {
    utl::error FLW 960 "$nominal: no single *C_UNIT 1 PF line to scale."
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set file [open $::env(ECO_SPEF_DIR)/$corner.spef.part w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    file rename -force $::env(ECO_SPEF_DIR)/$corner.spef.part $::env(ECO_SPEF_DIR)/$corner.spef
}
file delete $nominal
utl::info FLW 961 "Parasitics of [file tail $::env(ECO_ODB)] at slow, typ and fast in $::env(ECO_SPEF_DIR)."
