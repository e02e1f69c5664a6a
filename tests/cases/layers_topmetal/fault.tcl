read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# NET
set net {}
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && ![$candidate isSpecial] && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
    }
}
if {$net eq {}} {
    utl::error FLW 968 "$::env(ODB) holds no routed signal net."
}

# TOPMETAL1 SEGMENT
# A 20 um segment at the core centre, far from every pad.
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "[$net getName]: TopMetal1 segment from ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um, 20 um east"

write_db $::env(FAULTY_ODB)
