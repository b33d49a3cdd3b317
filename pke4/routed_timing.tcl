# Timing of a routed database on extracted parasitics

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl

set ::clock_tree_built 1
read_design $flow_build/route.odb
set_propagated_clock [all_clocks]

# Extract a copy and report the clock arrivals and slack
extract_copy $flow_build/route_timing.spef
set summary [open $flow_build/route_timing.txt w]
puts $summary "Detailed route, extracted parasitics at maximum RC"
report_clock_arrivals $summary
write_timing_figures $summary "routed"
close $summary
puts [read [open $flow_build/route_timing.txt]]
