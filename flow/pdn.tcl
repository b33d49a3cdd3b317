# Jericho-PKE power grid

source $::env(PROJECT_DIR)/flow/load.tcl
read_design $flow_build/floorplan.odb
set block [ord::get_db_block]

# Join the supplies
# The SRAM array supply VDDARRAY! runs from the same VDD as the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 carries the block's supply pins. TopMetal2 belongs to the top
# level and stays empty, so the grid has no ring. Over the logic, Metal5
# runs parallel to the Metal1 rails and cannot be joined to them, so the
# rails go straight up to TopMetal1 and Metal5 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Sort the macros by orientation
# The grids take instance names as regular expressions, so each name is
# anchored and its dots escaped.
set flat_macros {}
set turned_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pattern "^[string map {. \\.} [$inst getName]]\$"
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned_macros $pattern
  } else {
    lappend flat_macros $pattern
  }
}

# Strap the macros that lie flat
# Their supply pins run upright on Metal4, so dense Metal5 straps cross
# them and TopMetal1 joins those to the core grid.
define_pdn_grid -name wide_macros -macro -instances $flat_macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid wide_macros -layer Metal5 -width 2.0 -pitch 12.6 -offset 4.2
add_pdn_connect -grid wide_macros -layers {Metal4 Metal5}
add_pdn_connect -grid wide_macros -layers {Metal5 TopMetal1}

# Join the turned macros
# Turned, their Metal4 supply pins run across, so the core grid's TopMetal1
# straps cross them and are joined to them directly.
define_pdn_grid -name turned_macros -macro -instances $turned_macros -halo 2.0
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}

pdngen

write_db $flow_build/pdn.odb
