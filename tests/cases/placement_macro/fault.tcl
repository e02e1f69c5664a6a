# The first SRAM turned by a quarter, fixed again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
puts "[$inst getName] turned to [$inst getOrient]"
