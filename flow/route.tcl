# Jericho-PKE global routing

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl

# Read the port budgets against the built tree
set ::clock_tree_built 1
read_design $flow_build/cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep the platform's excluded cells out of repair
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Check the tracks from the floorplan
# The floorplan puts them on the cells' 0.48 x 0.42 um grid, since the
# platform's own tracks miss it and slow routing.
set dbu [$block getDefUnits]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x_pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set y_pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  if {$x_pitch != round(0.48 * $dbu) || $y_pitch != round(0.42 * $dbu)} {
    error "$layer tracks are $x_pitch x $y_pitch database units apart, not 0.48 x 0.42 um"
  }
}

# Route signals on Metal2 to Metal5 and clocks on Metal4 and Metal5
# Metal1 holds the rails and the cells' pins, so it is left to pin access.
# Clock nets that straddle an SRAM must go round it, since no allowed
# vertical layer crosses one. On Metal2 and Metal3, which signals fill and
# which have four and two times Metal4's resistance, such detours came out
# up to 2 mm long and made their leaves 1.1 ns late.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Reserve routing space by layer
# Metal2 and Metal3 are kept sparse, which leaves the detailed router room
# at the pins and shortens its run.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
global_route -congestion_iterations 30 -congestion_report_file $flow_build/grt_congestion.rpt -verbose

# Note the slack before repair
estimate_parasitics -global_routing
set summary [open $flow_build/grt_timing.txt w]
puts $summary "Global routing, propagated clocks, global-route parasitics"
puts $summary "before repair: worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "before repair: worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Repair with global-route parasitics
# Long nets to the ports read up to 1 ns slower with routed wires than
# with the placement estimate, so slew, setup and hold are repaired again
# and the changed nets rerouted.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -verbose
set buffers_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_repair.rpt -verbose

# Repair antennas on the global routes
# Diodes go beside the gates whose wires break the technology's ratios;
# the detailed router later checks and repairs what remains.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $flow_build/grt_antennas.rpt

write_db $flow_build/grt.odb

# Report timing after repair
estimate_parasitics -global_routing
report_clock_arrivals $summary
puts $summary "worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $summary "hold buffers added $hold_buffers"
puts $summary "design area [sta::format_area [rsz::design_area] 0] um2, utilization [format %.1f [expr {100 * [rsz::utilization]}]]%"
close $summary
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/grt_timing.txt]]
