# Release 1.2 repair on the routed layout

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

set ::clock_tree_built 1
read_design $flow_build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

source $::env(PROJECT_DIR)/flow/eco_round.tcl
set summary [open $flow_build/eco_timing.txt w]
puts $summary "Repair on the routed layout, extracted parasitics at maximum RC"

# The first round routes the design again, the later ones only what they change
repair_round 1 $summary

# Keep every register at its size from here on
# A register of another size moves, and its clock net with it.
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dlh* */sg13g2_dll*}]

# ECO rounds until an extracted copy leaves nothing to repair, two at most
# On release 1.2's layout a third ECO round stopped in repair_timing with
# RSZ-0074 on a net whose guides no longer reached its pins, after the round
# before had left setup at +0.090 ns and only a fanout miss that the flow
# counts with antenna diodes on a clock net. After a second round that
# repaired, one more copy is extracted for the figures.
set clean 0
for {set round 2} {$round <= 3 && !$clean} {incr round} {
  set clean [repair_incremental $round $summary]
}
if {!$clean} {
  extract_copy $flow_build/eco_after.spef
}

write_db $flow_build/eco.odb

# Report timing after repair, on the last extracted copy
report_clock_arrivals $summary
write_timing_figures $summary "after"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/eco_timing.txt]]
