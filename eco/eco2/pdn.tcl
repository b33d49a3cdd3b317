# Jericho-PKE power grid with Metal5 over every macro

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
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned_macros $inst
  } else {
    lappend flat_macros "^[string map {. \\.} [$inst getName]]\$"
  }
}

# Strap the macros that lie flat
# Their supply pins run upright on Metal4, so dense Metal5 straps cross
# them and TopMetal1 joins those to the core grid.
define_pdn_grid -name wide_macros -macro -instances $flat_macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid wide_macros -layer Metal5 -width 2.0 -pitch 12.6 -offset 4.2
add_pdn_connect -grid wide_macros -layers {Metal4 Metal5}
add_pdn_connect -grid wide_macros -layers {Metal5 TopMetal1}

# Strap the turned macros along their pins
# Turned, their Metal4 supply pins run across, as Metal5 does, 5.62 um
# apart over the array but irregularly over the control block, so no single
# pitch lands on them. Each pin column gets a Metal5 strap of its own,
# centred on it and joined along its length by Via4. A strap is 118.78 um
# long, so it crosses at least two TopMetal1 straps of its net. The straps
# end at the outline, which leaves the signal pins' edge as it was.
set dbu [$block getDefUnits]
set strap_width 2.0
foreach inst $turned_macros {
  set name [$inst getName]
  set grid "turned_[string map {. _} $name]"
  define_pdn_grid -name $grid -macro -instances "^[string map {. \\.} $name]\$" -halo 0 -grid_over_boundary
  set bottom [[$inst getBBox] yMin]

  # Collect the pin columns by net
  # VDD! and VDDARRAY! share columns, so a column is kept once per net.
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} continue
      dict set columns [list [$rect yMin] [$rect yMax]] $net
    }
  }

  # Lay one strap on each column
  # The offset is the strap's centre above the outline. pdngen wants a
  # pitch even for a single strap, so the pins' own 11.24 um is given.
  foreach column [lsort -integer -index 0 [dict keys $columns]] {
    lassign $column low high
    set offset [expr {(($low + $high) / 2.0 - $bottom) / $dbu}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch 11.24 -offset $offset \
      -number_of_straps 1 -nets [dict get $columns $column]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts [format "%s: %d Metal5 straps of %.2f um on its pin columns" $name [dict size $columns] $strap_width]
}

pdngen

write_db $flow_build/pdn.odb
