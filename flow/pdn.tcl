# Izar-DSP power grid: Metal1 rails, TopMetal1 straps, Metal5 over the banks
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path 2_1_floorplan.odb]
global_connections
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps
# The TopMetal1 straps run across the whole block to its edges and are its supply pins.
# The top level feeds them where its TopMetal2 straps cross.
define_pdn_grid -name core -voltage_domains Core -pins $::env(STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(STRAP_LAYER)]

# SRAM banks
# The banks bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Horizontal Metal5 stripes
# cross all of them, at a pitch that puts at least two VDD stripes over the short VDD!
# columns in either orientation, and the straps above pick the stripes up. The bank grid's
# halo stays a little inside the placement halo. At the full 20 um, pdngen drops the via
# stacks of the rail nearest each bank row, whose Metal5 pads come closer than the Metal5
# spacing to the halo line.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELL) -grid_over_boundary \
  -voltage_domains Core -halo [lrepeat 4 $::env(SRAM_GRID_HALO)]
add_pdn_stripe -grid sram -layer $::env(MACRO_STRIPE_LAYER) -width $::env(MACRO_STRIPE_WIDTH) \
  -pitch $::env(MACRO_STRIPE_PITCH) -offset $::env(MACRO_STRIPE_OFFSET)
add_pdn_connect -grid sram -layers [list Metal4 $::env(MACRO_STRIPE_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(MACRO_STRIPE_LAYER) $::env(STRAP_LAYER)]

pdngen
global_connections
save_stage 2_floorplan.odb
