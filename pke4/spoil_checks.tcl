# Spoiled copies for the derivative's own checks

source $::env(PROJECT_DIR)/pke4/clock_tree.tcl
set folder $::env(SPOIL_FOLDER)
file mkdir $folder
read_db $::env(SPOIL_DATABASE)
set block [ord::get_db_block]
set trees [walk_clock_trees]
set leaf [dict get $trees leaf]
set trunk [dict get $trees trunk]

# Find a leaf net that a buffer drives, and a register on it
proc buffered_leaf {leaf} {
  foreach net $leaf {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_cell_kind [$driver getInst]] ne "buffer"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        return [list $driver $iterm]
      }
    }
  }
  error "no buffered leaf net with a register"
}
lassign [buffered_leaf $leaf] driver register_clock
set trunk_net [[[$driver getInst] findITerm A] getNet]

# Hang one register on the trunk net above its leaf buffer
$register_clock disconnect
$register_clock connect $trunk_net
puts "spoil: [pin_name $register_clock] moved onto [$trunk_net getName]"
write_db $folder/trunk_register.odb
$register_clock disconnect
$register_clock connect [$driver getNet]

# Take the rule off one trunk net
set bare [lindex $trunk 0]
set rule [$bare getNonDefaultRule]
$bare setNonDefaultRule NULL
puts "spoil: no rule on [$bare getName]"
write_db $folder/trunk_rule.odb
if {$rule ne "NULL"} {
  $bare setNonDefaultRule $rule
}

# Put a spare flop on a scan chain and another on a clock net
set chained [$block findInst spare_0_flop]
set clocked [$block findInst spare_1_flop]
if {$chained eq "NULL" || $clocked eq "NULL"} {
  error "no spare flops spare_0_flop and spare_1_flop"
}
$chained setDoNotTouch 0
$clocked setDoNotTouch 0
set scan_input [[$register_clock getInst] findITerm SCD]
set chain_net [$scan_input getNet]
[$chained findITerm SCD] disconnect
[$chained findITerm SCD] connect $chain_net
set spliced [odb::dbNet_create $block spoil_spare_chain]
[$chained findITerm Q] connect $spliced
$scan_input disconnect
$scan_input connect $spliced
[$clocked findITerm CLK] disconnect
[$clocked findITerm CLK] connect [$driver getNet]
puts "spoil: spare_0_flop spliced into the chain before [pin_name $scan_input], spare_1_flop/CLK on [[$driver getNet] getName]"
write_db $folder/spares.odb
