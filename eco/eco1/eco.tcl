# Jericho-PKE ECO 1, fault-injection lock

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl

set eco_build $::env(ECO1_BUILD)
set ::clock_tree_built 1
read_design $flow_build/final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Time the release layout on an extracted copy
file mkdir $eco_build
set summary [open $eco_build/eco_timing.txt w]
puts $summary "ECO 1 on the release 1.0 database, extracted parasitics at maximum RC"
extract_copy $eco_build/release.spef
write_timing_figures $summary "before"

# Look up an instance, a net or a pin, and stop if it is missing
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the release database"
  }
  return $inst
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the release database"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name on [$inst getName]"
  }
  return $iterm
}

# The register of a register-file bit, by its synthesized name
# The database keeps a bus bit's brackets escaped, as inject\[0\].
set register_file {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend register_file $inst
  }
}

proc register {name} {
  global register_file
  set prefix "u_regs.[string map {\[ \\\[ \] \\\]} $name]\$_"
  set found {}
  foreach inst $register_file {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register for u_regs.$name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Follow a net back through buffers to the net that its logic drives
proc root_net {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [[pin [$iterm getInst] A] getNet]
  }
}

# The nets of a buffer tree, its root first
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        lappend nets [[pin $inst X] getNet]
      }
    }
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pick the copy of a signal with room for another load nearest a place
# A port's own net only feeds its input buffer, so a port gives the nets of
# its buffers. The kit's fanout limit is 8.
proc signal_copy {net place} {
  set best "NULL"
  set best_distance 0
  foreach candidate [tree_nets $net] {
    if {[llength [$candidate getBTerms]] > 0 || [load_count $candidate] >= 8} {
      continue
    }
    set source [driver $candidate]
    set here [center [$source getInst]]
    set gap [distance $here $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no copy of [$net getName] has room for another load"
  }
  return $best
}

# Note the release's cells and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Find the register file's cells
set inject_registers {}
for {set bit 0} {$bit < 31} {incr bit} {
  lappend inject_registers [register "inject\[$bit\]"]
}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend inject_registers [register "inject_multiply\[$bit\]"]
}
set word_bits {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend word_bits [[pin [register "write_word\[$bit\]"] Q] getNet]
}
set address_held [[pin [register write_address_held] Q] getNet]
set data_held [[pin [register write_data_held] Q] getNet]
set lock_bit [[pin [register "write_value\[31\]"] Q] getNet]
set start_request [[pin [register start_request] Q] getNet]
set start_accept [net start_accept]
set read_ready [[pin [register s_axi_arready] Q] getNet]
set response_register [register "s_axi_bresp\[1\]"]
set read_register [register "s_axi_rdata\[31\]"]

# The synchronous clear of the injection registers
# Synthesis folded the clear into the a21oi ahead of each register's D pin,
# on B1. Every one of them must hang on one buffer tree.
set clear_pins {}
set clear_root ""
foreach inst $inject_registers {
  set gate [[driver [[pin $inst D] getNet]] getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_a21oi_1"} {
    error "[$inst getName] has [[$gate getMaster] getName] ahead of its D pin, not the a21oi of a synchronous clear"
  }
  set root [root_net [[pin $gate B1] getNet]]
  if {$clear_root eq ""} {
    set clear_root $root
  } elseif {$root ne $clear_root} {
    error "the injection registers' clears come from [$clear_root getName] and [$root getName]"
  }
  lappend clear_pins [pin $gate B1]
}
puts "ECO 1: [llength $inject_registers] injection registers, cleared from [$clear_root getName]"

# Place new cells at first beside what they join
set register_file_center [center [lindex $inject_registers 0]]
set new_cells {}

proc add_cell {master name place} {
  global new_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot make $name of $master"
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

# A new net takes its cell's name with _net added, since a net and an
# instance of one name make the SPEF's node names ambiguous.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  return $net
}

# Join a new cell's inputs to nets, given as pin and net pairs
proc join_pins {inst pairs} {
  foreach {name net} $pairs {
    [pin $inst $name] connect $net
  }
}

proc place_of_nets {nets} {
  set count 0
  set x 0
  set y 0
  foreach net $nets {
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set here [center [$source getInst]]
    set x [expr {$x + [lindex $here 0]}]
    set y [expr {$y + [lindex $here 1]}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Decode a write of INJECT or INJECT_MUL
# Both addresses share word bits 5 to 1 (00101), and the write applies
# once address and data are both held.
set place [place_of_nets [concat [lrange $word_bits 1 5] [list $address_held $data_held]]]
set word_low_zero [add_cell sg13g2_nor3_1 eco1_word_low_zero $place]
set word_low_zero_net [add_net eco1_word_low_zero]
join_pins $word_low_zero [list A [signal_copy [lindex $word_bits 5] $place] B [signal_copy [lindex $word_bits 4] $place] \
  C [signal_copy [lindex $word_bits 2] $place] Y $word_low_zero_net]
set injection_word_n [add_cell sg13g2_nand4_1 eco1_injection_word_n $place]
set injection_word_n_net [add_net eco1_injection_word_n]
join_pins $injection_word_n [list A $word_low_zero_net B [signal_copy [lindex $word_bits 3] $place] \
  C [signal_copy [lindex $word_bits 1] $place] D [signal_copy $address_held $place] Y $injection_word_n_net]
set injection_write [add_cell sg13g2_nor2b_1 eco1_injection_write $place]
set injection_write_net [add_net eco1_injection_write]
join_pins $injection_write [list A $injection_word_n_net B_N [signal_copy $data_held $place] Y $injection_write_net]

# Decode the write that sets LOCK: INJECT (word bit 0 low) with data bit 31
set lock_data_n [add_cell sg13g2_nand2_1 eco1_lock_data_n $place]
set lock_data_n_net [add_net eco1_lock_data_n]
join_pins $lock_data_n [list A $injection_write_net B [signal_copy $lock_bit $place] Y $lock_data_n_net]
set lock_request [add_cell sg13g2_nor2_1 eco1_lock_request $place]
set lock_request_net [add_net eco1_lock_request]
join_pins $lock_request [list A $lock_data_n_net B [signal_copy [lindex $word_bits 0] $place] Y $lock_request_net]

# The LOCK register, a scan flop like every other register
# It takes the name that synthesis gives it, so that the equivalence check
# pairs it with the patched RTL's register.
set lock [add_cell sg13g2_sdfrbpq_1 {u_regs.inject_lock$_SDFFE_PN0P_} $register_file_center]
set lock_net [add_net u_regs.inject_lock]
[pin $lock Q] connect $lock_net

# LOCK stays set once written, until the synchronous clear of a cfg reset
set lock_next [add_cell sg13g2_or2_1 eco1_lock_next $place]
set lock_next_net [add_net eco1_lock_next]
join_pins $lock_next [list A $lock_net B $lock_request_net X $lock_next_net]
set clear_budget [dict create]
foreach tree_net [tree_nets $clear_root] {
  dict set clear_budget [$tree_net getName] [load_count $tree_net]
}
set lock_d [add_cell sg13g2_nor2b_1 eco1_lock_d $place]
set lock_d_net [add_net eco1_lock_d]
join_pins $lock_d [list B_N $lock_next_net Y $lock_d_net]
[pin $lock D] connect $lock_d_net

# Clear the injection setup on a cfg reset, on the write that sets LOCK and
# while LOCK is set
set injection_clear [add_cell sg13g2_or2_2 eco1_injection_clear $place]
set injection_clear_net [add_net eco1_injection_clear]
join_pins $injection_clear [list B $lock_next_net X $injection_clear_net]

# Answer SLVERR to a write of INJECT or INJECT_MUL while LOCK is set
# The response register keeps its own decode and adds this case, which a
# START accepted in the same cycle still overrides with OKAY.
set place [place_of_nets [list [[pin $response_register D] getNet] $start_request $start_accept]]
set locked_write_n [add_cell sg13g2_nand2_1 eco1_locked_write_n $place]
set locked_write_n_net [add_net eco1_locked_write_n]
join_pins $locked_write_n [list A $lock_net B $injection_write_net Y $locked_write_n_net]
set start_taken [add_cell sg13g2_and2_1 eco1_start_taken $place]
set start_taken_net [add_net eco1_start_taken]
join_pins $start_taken [list A [signal_copy $start_request $place] B [signal_copy $start_accept $place] X $start_taken_net]
set locked_error [add_cell sg13g2_nor3_1 eco1_locked_error $place]
set locked_error_net [add_net eco1_locked_error]
join_pins $locked_error [list B $start_taken_net C $locked_write_n_net Y $locked_error_net]
set response_d [[pin $response_register D] getNet]
set response_or [add_cell sg13g2_or2_1 eco1_response_error $place]
set response_or_net [add_net eco1_response_error]
[pin $response_register D] disconnect
join_pins $response_or [list A $response_d B $locked_error_net X $response_or_net]
[pin $response_register D] connect $response_or_net

# Read LOCK as bit 31 of INJECT (byte address 0x28, word 001010)
set address_bits {}
for {set bit 2} {$bit < 8} {incr bit} {
  lappend address_bits [[$block findBTerm "s_axi_araddr\[$bit\]"] getNet]
}
set arvalid [[$block findBTerm s_axi_arvalid] getNet]
set place [place_of_nets [list [[pin $read_register D] getNet] $read_ready]]
set read_high_zero [add_cell sg13g2_nor3_1 eco1_read_high_zero $place]
set read_high_zero_net [add_net eco1_read_high_zero]
join_pins $read_high_zero [list A [signal_copy [lindex $address_bits 5] $place] B [signal_copy [lindex $address_bits 4] $place] \
  C [signal_copy [lindex $address_bits 2] $place] Y $read_high_zero_net]
set read_lock_n [add_cell sg13g2_nand4_1 eco1_read_lock_n $place]
set read_lock_n_net [add_net eco1_read_lock_n]
join_pins $read_lock_n [list A $read_high_zero_net B [signal_copy [lindex $address_bits 3] $place] \
  C [signal_copy [lindex $address_bits 1] $place] D $lock_net Y $read_lock_n_net]
set read_fire_n [add_cell sg13g2_nand2_1 eco1_read_fire_n $place]
set read_fire_n_net [add_net eco1_read_fire_n]
join_pins $read_fire_n [list A [signal_copy $arvalid $place] B [signal_copy $read_ready $place] Y $read_fire_n_net]
set read_lock [add_cell sg13g2_nor4_1 eco1_read_lock $place]
set read_lock_net [add_net eco1_read_lock]
join_pins $read_lock [list B $read_lock_n_net C $read_fire_n_net D [signal_copy [lindex $address_bits 0] $place] Y $read_lock_net]
set read_d [[pin $read_register D] getNet]
set read_or [add_cell sg13g2_or2_1 eco1_read_data $place]
set read_or_net [add_net eco1_read_data]
[pin $read_register D] disconnect
join_pins $read_or [list A $read_d B $read_lock_net X $read_or_net]
[pin $read_register D] connect $read_or_net

# Move the injection registers' clears to the new clear
# A buffer of the clear tree that feeds only these pins moves whole, with
# its input. The other pins get new buffers, seven at most each, in groups
# along the register file.
set target_pins [dict create]
foreach iterm $clear_pins {
  dict set target_pins [[$iterm getInst] getName] 1
}
proc feeds_only_targets {net} {
  global target_pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $target_pins [$inst getName]] && [[$iterm getMTerm] getName] eq "B1"} {
      continue
    }
    if {[is_buffer $inst] && [feeds_only_targets [[pin $inst X] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}
set moved_buffers {}
set loose_pins {}
foreach tree_net [tree_nets $clear_root] {
  if {[feeds_only_targets $tree_net]} {
    continue
  }
  foreach iterm [$tree_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer $inst] && [feeds_only_targets [[pin $inst X] getNet]]} {
      lappend moved_buffers $inst
    } elseif {[dict exists $target_pins [$inst getName]] && [[$iterm getMTerm] getName] eq "B1"} {
      lappend loose_pins $iterm
    }
  }
}

# Hang the new gates that need the cfg reset's clear on the clear tree
# Each takes the tree net with room nearest to it, among the nets that stay
# on the tree. The injection registers' pins leave their tree nets below, so
# those nets are counted without them.
foreach iterm $clear_pins {
  set name [[$iterm getNet] getName]
  dict set clear_budget $name [expr {[dict get $clear_budget $name] - 1}]
}
set clear_sources {}
foreach tree_net [tree_nets $clear_root] {
  if {![feeds_only_targets $tree_net] && [llength [$tree_net getBTerms]] == 0} {
    lappend clear_sources $tree_net
  }
}
foreach {inst name} [list $lock_d A $injection_clear A $locked_error A $read_lock A] {
  set here [center $inst]
  set best ""
  foreach tree_net $clear_sources {
    set tree_name [$tree_net getName]
    if {[dict get $clear_budget $tree_name] >= 8} {
      continue
    }
    set gap [distance [center [[driver $tree_net] getInst]] $here]
    if {$best eq "" || $gap < $best_gap} {
      set best $tree_net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no net of the clear tree has room for [$inst getName]/$name"
  }
  [pin $inst $name] connect $best
  dict set clear_budget [$best getName] [expr {[dict get $clear_budget [$best getName]] + 1}]
}

# Move the clears
foreach inst $moved_buffers {
  [pin $inst A] disconnect
  [pin $inst A] connect $injection_clear_net
}
set loose_pins [lsort -command {apply {{a b} {
  set pa [center [$a getInst]]
  set pb [center [$b getInst]]
  expr {[lindex $pa 1] == [lindex $pb 1] ? [lindex $pa 0] - [lindex $pb 0] : [lindex $pa 1] - [lindex $pb 1]}
}}} $loose_pins]
set groups [expr {([llength $loose_pins] + 6) / 7}]
set group_size [expr {([llength $loose_pins] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $loose_pins [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set x 0
  set y 0
  foreach iterm $members {
    set here [center [$iterm getInst]]
    set x [expr {$x + [lindex $here 0]}]
    set y [expr {$y + [lindex $here 1]}]
  }
  set count [llength $members]
  set buffer [add_cell sg13g2_buf_1 eco1_injection_clear_buffer_$group [list [expr {$x / $count}] [expr {$y / $count}]]]
  set buffer_net [add_net eco1_injection_clear_$group]
  join_pins $buffer [list A $injection_clear_net X $buffer_net]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $buffer_net
  }
}
foreach tree_net [tree_nets $clear_root] {
  if {[load_count $tree_net] == 0} {
    error "the clear tree net [$tree_net getName] was left without a load"
  }
}
puts "ECO 1: [llength $moved_buffers] clear buffers moved whole, [llength $loose_pins] clear pins on $groups new buffers"

# Join LOCK to the scan chain of the nearest register-file register
# It goes between that register and the next one of its chain, on the same
# cfg_clk leaf, so the chain keeps one clock and gains one flop.
set lock_place [center $lock]
set neighbour ""
foreach inst $register_file {
  set clock_net [[pin $inst CLK] getNet]
  if {![string match *cfg_clk* [$clock_net getName]] || [load_count $clock_net] >= 8} {
    continue
  }
  set next_scan ""
  foreach iterm [[[pin $inst Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next_scan $iterm
    }
  }
  if {$next_scan eq "" || [load_count [[pin $inst SCE] getNet]] >= 8} {
    continue
  }
  set gap [distance [center $inst] $lock_place]
  if {$neighbour eq "" || $gap < $neighbour_gap} {
    set neighbour $inst
    set neighbour_gap $gap
    set neighbour_next $next_scan
  }
}
if {$neighbour eq ""} {
  error "no register-file register to chain LOCK after"
}
join_pins $lock [list CLK [[pin $neighbour CLK] getNet] SCE [[pin $neighbour SCE] getNet] SCD [[pin $neighbour Q] getNet]]
$neighbour_next disconnect
$neighbour_next connect $lock_net
puts "ECO 1: LOCK chained after [$neighbour getName], before [[$neighbour_next getInst] getName], clocked by [[[pin $lock CLK] getNet] getName]"

# Tie the unused asynchronous reset high, like every other register
set tie ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set tie_net [[pin $inst L_HI] getNet]
  if {$tie_net eq "NULL" || [load_count $tie_net] >= 8} {
    continue
  }
  set gap [distance [center $inst] [center $neighbour]]
  if {$tie eq "" || $gap < $tie_gap} {
    set tie $tie_net
    set tie_gap $gap
  }
}
[pin $lock RESET_B] connect $tie

# Move LOCK beside its scan neighbour
set lock_place [center $neighbour]
$lock setLocation [lindex $lock_place 0] [lindex $lock_place 1]

# Legalize the new cells in free sites
# Only fill cells beside each new cell are taken out, in a window that
# grows with the cell's width, every other cell is locked, and the gaps
# left over are filled again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set removed_fill {}
foreach inst $new_cells {
  set here [$inst getLocation]
  set width [[$inst getMaster] getWidth]
  set margin [expr {6 * $dbu + 3 * $width / 2}]
  set rows [expr {$width > 10 * $dbu ? 2 : 1}]
  set x_low [expr {[lindex $here 0] - $margin}]
  set x_high [expr {[lindex $here 0] + $margin + $width}]
  set y_low [expr {[lindex $here 1] - $rows * $row_height}]
  set y_high [expr {[lindex $here 1] + ($rows + 1) * $row_height}]
  foreach fill [$block getInsts] {
    if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} {
      continue
    }
    set box [$fill getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix eco1_fill_ {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
puts "ECO 1: [llength $new_cells] cells placed, [llength $removed_fill] fill cells taken out"

# Find the cells and nets that changed
proc changed_nets {} {
  global pins_before
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
set moved_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved_cells $name
  }
}
if {[llength $moved_cells] > 0 || [llength $resized_cells] > 0} {
  error "the ECO moved [llength $moved_cells] and resized [llength $resized_cells] cells of the release"
}

# Hand the changed nets to the routing session
set changed [open $eco_build/changed_nets.txt w]
foreach net [changed_nets] {
  puts $changed [$net getName]
}
close $changed

# Record what changed in the cells
set record [open $eco_build/eco_changes.txt w]
puts $record "ECO 1 changes on the release 1.0 database"
set logic_added 0
set fill_added 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill_added
    continue
  }
  incr logic_added
  lassign [$inst getLocation] x y
  puts $record "cell added: [$inst getName] [[$inst getMaster] getName] at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] um"
}
puts $record "logic cells added: $logic_added"
puts $record "fill cells taken out: [llength $removed_fill]"
puts $record "fill cells added: $fill_added"
puts $record "cells moved: [llength $moved_cells], cells resized: [llength $resized_cells]"
puts $record "scan: LOCK after [$neighbour getName], before [[$neighbour_next getInst] getName]"
close $record
close $summary
write_db $eco_build/edited.odb
