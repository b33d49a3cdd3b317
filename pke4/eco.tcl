# Jericho-PKE4 repair on the routed layout

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl

# Keep the routed wires of the nets on a non-default rule
# The detailed router routes again the nets that carry a non-default rule
# in every run, even where nothing near them changed. A second run on
# release 1.0's unchanged final database moved the wires of 32 clock nets,
# 31 of them on such rules, and of none with the rules taken off. Each
# round therefore takes the rule off the nets that keep their wires while
# it routes, and puts it back after.
rename route_again release_route_again
proc route_again {violations_file antennas_file} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend held $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Holding the wires of [expr {[llength $held] / 2}] nets on a non-default rule"
  set rounds [release_route_again $violations_file $antennas_file]
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }
  return $rounds
}

# Give the clock nets their wires back after antenna repair
# repair_antennas takes out the wires of every net on a cell that gets a
# diode, that cell's clock nets included, and the router then routes them
# anew. In the first round a diode on a clock gate's enable pin moved the
# trunk net to that gate (clknet_leaf_3_core_clk) along its whole length.
# A clock net whose pins are unchanged therefore gets its wire back before
# the router runs.
rename repair_antennas release_repair_antennas
proc repair_antennas {args} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      lappend saved $net $copy [net_pins $net]
    }
  }
  set result [release_repair_antennas {*}$args]
  set restored {}
  foreach {net copy pins} $saved {
    if {[$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
      $copy attach $net
      lappend restored [$net getName]
    } else {
      odb::dbWire_destroy $copy
    }
  }
  puts "Antenna repair gave [llength $restored] clock nets their wires back: [lrange $restored 0 9]"
  return $result
}

# Run one round in this session
# Each round reads the last round's database in a session of its own and
# writes its own, so that a later round can be run again from it. In one
# session the second round's setup repair built buffer trees on the first
# round's partial global routes and stopped (RSZ-0074), also with the
# global routes cleared between the rounds.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set start $flow_build/route.odb
} else {
  set start $flow_build/eco_round[expr {$round - 1}].odb
}
set ::clock_tree_built 1
read_design $start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep every register at its size
# A register of another size moves, and its clock net with it. The tree
# stage left no register on a trunk net, so no round buffers a clock net.
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_sdf* */sg13g2_df* */sg13g2_dlh* */sg13g2_dll*}]

# Repair what an extracted copy still misses
# The round holds the clock nets, legalizes only new and resized cells and
# routes only the nets whose pins changed or moved. A round whose copy
# leaves nothing to repair changes nothing and writes the final database,
# as does the third round after its repair.
if {$round == 1} {
  set summary [open $flow_build/eco_timing.txt w]
  puts $summary "Repair on the routed layout by ECO rounds, extracted parasitics at maximum RC"
} else {
  set summary [open $flow_build/eco_timing.txt a]
}
# Leave setup alone after the first round
# In the later rounds every setup move that changed a cell crashed OpenROAD
# (signal 11 in the global router's callbacks or guide reader, on guides
# that miss the first round's new cells), while slew repair did not. Setup
# must then hold from the first round's repair, and sign-off judges it.
if {$round > 1} {
  rename repair_timing release_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      puts "Setup repair left out after the first round"
      return
    }
    return [release_repair_timing {*}$args]
  }
}

set clean [repair_incremental $round $summary]
if {!$clean && $round < 3} {
  write_db $flow_build/eco_round$round.odb
  close $summary
  exit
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
