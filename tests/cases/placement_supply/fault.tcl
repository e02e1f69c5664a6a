# A cell whose supply pin no global connection reaches.
clear_global_connect
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst findITerm VDD] ne "NULL"} break
}
[$inst findITerm VDD] disconnect
puts "[$inst getName]/VDD disconnected"
