# Jericho-PKE hand-off views for one corner
#
# Each corner's timing view is written in an OpenROAD session of its own,
# with only that corner's Liberty loaded: with several corners in one
# session, the fast view takes the slow corner's clock-to-output and hides
# hold misses at the top. The session of the slow corner also writes the
# abstract LEF.
#
# VIEW_CORNER is slow or fast; VIEW_DIR is the output folder.

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set flow_build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

# Only this corner's Liberty
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_library macro_corner
read_liberty $platform_dir/lib/$cell_library.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_${macro_corner}.lib
}
read_db $flow_build/final.odb

# Read the functional constraints without set_driving_cell
# write_timing_model counts an input's driving cell into every arc from it,
# which the top's own drivers then count again.
set sdc_in [open $::env(PROJECT_DIR)/constraints/jericho_pke_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend kept $line
  }
}
set sdc_file $view_dir/jericho_pke_views_$corner.sdc
set sdc_out [open $sdc_file w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Extract the routed wires
# The slow view uses the maximum RC of the flow's extraction (nominal rules,
# capacitance times 1.12); the fast view takes the nominal figures back, so
# that its clock-to-output is not lengthened.
source $::env(PROJECT_DIR)/flow/extract.tcl
extract_routed $view_dir/jericho_pke_$corner.spef
if {$corner eq "fast"} {
  adjust_rc -cc_factor [expr {1 / 1.12}] -gndc_factor [expr {1 / 1.12}]
  write_spef $view_dir/jericho_pke_$corner.spef
  read_spef $view_dir/jericho_pke_$corner.spef
}

# Timing view
write_timing_model -library_name jericho_pke_$corner $view_dir/jericho_pke_$corner.lib
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Abstract LEF, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/jericho_pke.lef
}
