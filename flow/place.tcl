# Jericho-PKE placement

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/scan_chains.tcl
read_design $flow_build/pdn.odb
set block [ord::get_db_block]

# Keep the platform's excluded cells out of repair
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Route signals on Metal2 to Metal5
# The placer's congestion estimate gets only the platform's light derating.
# The router's heavier adjustments belong to the routing stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Place globally
# The low target density spreads the cells as far as the free rows allow,
# since the placer raises it to what the cell area needs.
global_placement -density 0.6 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Share tie cells among nearby pins
# Synthesis ties the reset pin of every flop without a reset, and the
# floorplan gives each such pin a tie cell of its own. After global
# placement, the ties in each square share one cell for up to eight pins.
proc share_tie_cells {master_name square max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set side [expr {$square * $dbu}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {int($x / $side)}] [expr {int($y / $side)}]" [list $x $inst $net $loads]
  }

  set kept 0
  set removed 0
  dict for {key entries} $groups {
    set keeper_net NULL
    set count 0
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry x inst net loads
      if {$keeper_net eq "NULL" || $count + [llength $loads] > $max_loads} {
        set keeper_net $net
        set count [llength $loads]
        incr kept
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$master_name: $kept tie cells kept, $removed removed"
}

share_tie_cells sg13g2_tiehi 40.0 8
share_tie_cells sg13g2_tielo 40.0 8

# Put each SRAM output's capture register beside its pin
# The read path leaves about 1.5 ns, and the SRAM outputs may drive 64 fF
# at most. The placer pulls capture registers toward the logic that reads
# them, which left some 250 um of wire on an output. Each register that is
# the only load of an output goes just outside the halo, facing its pin,
# and legalization puts it on the nearest free row.
set dbu [$block getDefUnits]
set reach [expr {round(22.0 * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set register [[lindex $loads 0] getInst]
    if {![$register isPlaced] || [$register isFixed]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distances [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
      west {set x [expr {[$box xMin] - $reach - [[$register getMaster] getWidth]}]}
      east {set x [expr {[$box xMax] + $reach}]}
      south {set y [expr {[$box yMin] - $reach - [[$register getMaster] getHeight]}]}
      north {set y [expr {[$box yMax] + $reach}]}
    }
    $register setLocation $x $y
    incr captured
  }
}
puts "Placed $captured capture registers beside their SRAM output pins"

# Stitch the scan chains by location
stitch_scan_chains 8 30.0

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"

# Legalize
detailed_placement
optimize_mirroring

# Repair setup again where legalization moved cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose
set gaps [sta::redirect_string_end]
if {$gaps ne ""} {
  puts $gaps
  error "the constraints leave gaps"
}

write_db $flow_build/place.odb

# Report timing before the clock tree, with ideal clocks
estimate_parasitics -placement
set summary [open $flow_build/place_timing.txt w]
set design_area [sta::format_area [rsz::design_area] 0]
set utilization [format %.1f [expr {100 * [rsz::utilization]}]]
puts $summary "Placement, slow corner, ideal clocks, placement parasitics"
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "total negative slack [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "design area $design_area um2, utilization $utilization%"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/place_timing.txt]]
