# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM HALOS DURING THE GRID
# pdngen reads an instance's halo without the instance's orientation, so on
# an SRAM flipped to face north its 40 um halo lands on the pin edge, and the
# rows along that edge got no vias down to Metal1. The grid is built with the
# pin-edge halo on every side; supply_pads.tcl puts the placement halos back.
source $::env(VIREO_FLOORPLAN)
set ::vireo_sram_halos {}
set halo_dbu [expr {round($halo_pin * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        utl::error FLW 1040 "SRAM [$inst getName] has no halo before the grid."
    }
    dict set ::vireo_sram_halos [$inst getName] [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    odb::dbBox_destroy $halo
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# CORE GRID
# The ring's straps to the pads are redrawn after the grid, so that only the
# core supply pads feed it. The pad supplies run in the pad ring by abutment.
# The ring's sides are wider than 5 um and run the whole core, so VDD and
# VSS stand 5 um apart, the TopMetal2 space for such lines (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and reach up to
# the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
