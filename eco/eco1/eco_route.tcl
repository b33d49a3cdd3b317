# Jericho-PKE ECO 1, routing of the changed nets and the final views

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl

set eco_build $::env(ECO1_BUILD)
set ::clock_tree_built 1
read_design $eco_build/edited.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}
set changed [read_names $eco_build/changed_nets.txt]

# Take out the changed nets' wires and route them
# The global router takes up only the nets without a detailed wire. The
# detailed router also moves pin-access vias of a few nets that the ECO did
# not change, clock nets among them. Holding every other net as a special
# net kept them, but left 19 to 22 violations at pins of the new cells that
# no iteration removed, so that is not done here.
set clock_rerouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no changed net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_rerouted $name
  }
}
grt::clear
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -congestion_report_file $eco_build/route_congestion.rpt
global_connect
detailed_route -output_drc $eco_build/route_violations.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the detailed router left $violations violations (see $eco_build/route_violations.rpt)"
}

# Check the new wires
if {[check_antennas -report_file $eco_build/route_antennas.rpt]} {
  error "the rerouted nets break the antenna rules (see $eco_build/route_antennas.rpt)"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
puts "ECO 1: [llength $changed] nets rerouted, [llength $clock_rerouted] of them clock nets: $clock_rerouted"

# Time the changed layout on an extracted copy
set summary [open $eco_build/eco_timing.txt a]
extract_copy $eco_build/eco_after.spef
write_timing_figures $summary "after"
report_clock_arrivals $summary

# Report the paths through the new gates
# These are cfg_clk paths, except those from start_accept, which the
# sequencer launches on core_clk.
set change_pins [get_pins {eco1_*/* u_regs.inject_lock$_SDFFE_PN0P_/D}]
foreach {delay corner} {max slow min fast min slow} {
  utl::redirectStringBegin
  report_checks -path_delay $delay -corner $corner -through $change_pins -format end -group_path_count 1
  set paths [utl::redirectStringEnd]
  puts $paths
  set worst ""
  foreach {line slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \((?:VIOLATED|MET)\)\s*$} $paths] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path through the change at $corner"
  }
  puts $summary "after: worst $delay slack through the change at $corner $worst ns"
}
flush $summary
if {![timing_clean]} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  error "the ECO leaves timing or electrical misses (see $eco_build/eco_timing.txt)"
}
close $summary

# Write the final database and views
# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $eco_build/final.v
file copy -force $eco_build/eco_after.spef $eco_build/final.spef

# Record the rerouted nets
set record [open $eco_build/eco_changes.txt a]
puts $record "nets rerouted: [llength $changed]"
puts $record "clock nets rerouted: [llength $clock_rerouted] ($clock_rerouted)"
foreach name [lsort $changed] {
  puts $record "net rerouted: $name"
}
close $record
puts [read [open $eco_build/eco_changes.txt]]
puts [read [open $eco_build/eco_timing.txt]]
