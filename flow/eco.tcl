# Jericho-PKE repair on the routed layout

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl

set ::clock_tree_built 1
read_design $flow_build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Read extracted parasitics
extract_routed $flow_build/eco_before.spef
set summary [open $flow_build/eco_timing.txt w]
puts $summary "Repair on the routed layout, extracted parasitics at maximum RC"
puts $summary "before: worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "before: total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "before: worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "before: worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
global_route -start_incremental

# Buffer the registers hung on clock trunk nets
# The tree builder left a few registers on nets that drive leaf buffers,
# up to 300 um from the driver, where their clock slew passed 150 ps at the
# typical corner. Each gets a clock buffer of its own beside it, which also
# brings its arrival nearer the leaves' one buffer later.
set trunk_registers 0
foreach net [$block getNets] {
  set driver ""
  set buffers 0
  set register_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend register_pins $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || $buffers == 0} {
    continue
  }
  foreach iterm $register_pins {
    incr trunk_registers
    set box [[$iterm getInst] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
      -buffer_cell sg13g2_buf_2 -location [list $x $y] \
      -buffer_name clkbuf_trunk_$trunk_registers -net_name clknet_trunk_$trunk_registers
  }
}
puts "Buffered $trunk_registers registers on clock trunk nets"

# Repair slew and load
# Long wires from the SRAM outputs and to the result port broke the
# Liberty limits once extracted, which the global-route estimate hid.
repair_design -slew_margin 15 -cap_margin 15

# Repair setup, then hold
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose

# Count the new, resized and moved cells and the nets whose pins changed
set changed_cells 0
set unrouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set unrouted [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set unrouted $name 1
  }
}
puts "Changed $changed_cells cells and [dict size $unrouted] nets"
global_route -end_incremental -congestion_report_file $flow_build/eco_congestion.rpt

# Take out every signal wire and route again from the guides
# The router cannot read back its own off-grid access wires at the SRAM
# pins (DRT-1010, non-orthogonal wire), so no old wire is kept.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route all nets
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $flow_build/eco_violations.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $flow_build/eco_violations.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $flow_build/eco_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $flow_build/eco.odb

# Report timing after repair
extract_routed $flow_build/eco_after.spef
puts $summary "trunk registers buffered $trunk_registers, cells changed $changed_cells, nets changed [dict size $unrouted]"
puts $summary "router violations [detailed_route_num_drvs], antenna repair rounds $round"
report_clock_arrivals $summary
puts $summary "worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/eco_timing.txt]]
