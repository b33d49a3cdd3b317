# Jericho-PKE hand-off views for one corner
#
# Each corner's timing view is written in an OpenROAD session of its own,
# with only that corner's Liberty loaded: with several corners in one
# session, the fast view takes the slow corner's clock-to-output and hides
# hold misses at the top. The session of the slow corner also writes the
# abstract LEF.
#
# VIEW_CORNER is slow or fast; VIEW_DIR is the output folder, VIEW_WORK
# the folder of the session's own files.

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set flow_build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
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
# which the top's own drivers then count again. The drivers are put back
# before the clock arrivals are measured below.
set sdc_in [open $::env(PROJECT_DIR)/constraints/jericho_pke_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set drivers {}
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
set sdc_file $work_dir/jericho_pke_views_$corner.sdc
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

# Put the input drivers back, as sign-off reads them
# The clock pins have a driver too, and its delay is part of every arrival
# that the port budgets count from.
set driver_file $work_dir/jericho_pke_drivers_$corner.sdc
set driver_out [open $driver_file w]
puts $driver_out [join $drivers "\n"]
close $driver_out
read_sdc $driver_file
read_spef $view_dir/jericho_pke_$corner.spef

# Measure the registers' clock arrivals
# A port budget counts from the register whose clock arrival, midway
# between early and late, lies nearest the mean of all registers. Its -max
# figures take that register's late arrival and its -min figures the early
# one. Macros are left out.
set arrival_file $work_dir/clock_arrival_$corner.txt
set arrival_out [open $arrival_file w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend registers [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
  }
  if {![llength $registers]} {
    error "no register is clocked by $name"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [lindex $register 3]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set nearest {}
  set distance {}
  foreach register [lsort -index 0 $registers] {
    set off [expr {abs([lindex $register 3] - $mean)}]
    if {$distance eq "" || $off < $distance} {
      set nearest $register
      set distance $off
    }
  }
  lassign $nearest pin early late
  set line [format "%s %s registers %d mean %.4f early %.4f late %.4f pin %s" \
    $name $corner [llength $registers] $mean $early $late $pin]
  puts $line
  puts $arrival_out $line
}
close $arrival_out
