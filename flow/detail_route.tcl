# Jericho-PKE detailed routing

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
read_design $flow_build/grt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

# Fill the rows before routing
# Fill cells placed now are routed around; decap cells are left out, since
# their Metal1 breaks spacing to wires drawn before them.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Route on Metal1 to Metal5
# The guides keep signals on Metal2 to Metal5 and clocks on Metal4 and
# Metal5; Metal1 serves pin access only. TopMetal1 and TopMetal2 carry no
# signal.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route \
  -output_drc $flow_build/drt_violations.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

write_db $flow_build/route_first.odb

# Repair antennas that the detailed wires break, up to three rounds
# The fill comes out while the diodes are placed and goes back before the
# wires are routed again.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $flow_build/drt_violations.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $flow_build/drt_antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set violations [detailed_route_num_drvs]
puts "router violations $violations, antenna repair rounds $round"

write_db $flow_build/route.odb
