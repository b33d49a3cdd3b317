# Jericho-PKE final database and views

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

set ::clock_tree_built 1
read_design $flow_build/eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Connect and check the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Write the views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $flow_build/final.v

# Report timing with extracted parasitics
extract_routed $flow_build/final.spef
set summary [open $flow_build/final_timing.txt w]
puts $summary "Final layout, propagated clocks, extracted parasitics at maximum RC, both corners in one session"
report_clock_arrivals $summary
puts $summary "worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $summary "design area [sta::format_area [rsz::design_area] 0] um2, utilization [format %.1f [expr {100 * [rsz::utilization]}]]%"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/final_timing.txt]]
