# One scan flop clocked by a net that nothing drives.
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [odb::dbNet_create $block fault_clock]
puts "[$inst getName]/CLK on fault_clock"
