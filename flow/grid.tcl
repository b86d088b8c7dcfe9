# ------------------------------------------------------------------
# grid.tcl  Power grid from the M1 rails to M9 supply straps
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid, supply pins on M9
# ------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs 0.9 um from each 5.4 um step: at 0.3 um, the pair stood 0.24
# um east of the third slot stack's edge without pins, where M4-M5 vias
# break M4's wide-metal spacing to the SRAMs' obstruction, and pass-9's
# ECO route left 4 markers (runs/pass-10.rst, section 1.2). At 0.9 um
# every such edge keeps 0.8 um or more (flow/check_floorplan.tcl).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAMs, whose supply pins are M4 bars across the macro
# ------------------------------------------------------------------
set sram_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_cells} {
        lappend sram_cells $master
    }
}
# The SRAM grid keeps half a row less than the placement halo. The top
# rail of the last row under a slot stack lies on the halo's edge, and
# with the full halo pdngen left out its via stacks to M5: release 1.0's
# VSS rail at y 52.38 had 11 crossings without one and dropped 2.11%.
set grid_halo [expr {$halo - 0.135}]
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
