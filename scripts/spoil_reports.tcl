# Bad databases for the layout reports

set folder $::env(SPOIL_FOLDER)
set database $::env(REPORT_DATABASE)
file mkdir $folder
if {![file readable $database]} {
  error "cannot read $database"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Shrink the core by 10 um across
set core [$block getCoreArea]
set right [$core xMax]
$core set_xhi [expr {$right - 10 * $dbu}]
$block setCoreArea $core
write_db $folder/core_area.odb
puts "Wrote $folder/core_area.odb with the core 10 um narrower"
$core set_xhi $right
$block setCoreArea $core

# Move the loads of other leaf clock nets onto one
# That leaf then drives far more than the fanout limit of 8, from the
# smallest buffer, so that its slew breaks the kit's limit as well.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [[$inst findITerm X] getNet]
  }
}
if {[llength $leaves] < 3} {
  error "found [llength $leaves] leaf clock buffers"
}
set keeper [lindex $leaves 0]
set moved {}
foreach donor [lrange $leaves 1 end] {
  foreach iterm [$donor getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [llength $moved] < 300} {
      $iterm disconnect
      $iterm connect $keeper
      lappend moved [list $iterm $donor]
    }
  }
}
set driver [[$keeper getFirstOutput] getInst]
set strong [$driver getMaster]
$driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $folder/clock_fanout.odb
puts "Wrote $folder/clock_fanout.odb with [llength $moved] loads moved onto [$keeper getName], now [llength [$keeper getITerms]] pins, driven by sg13g2_buf_1"
$driver swapMaster $strong
foreach pair $moved {
  lassign $pair iterm donor
  $iterm disconnect
  $iterm connect $donor
}

# Slow every buffer of the cfg_clk tree
# Each becomes a delay cell, so that cfg_clk arrives late at both corners.
# The tree's wires are taken out too, since extraction breaks on wires that
# no longer meet the swapped cells' pins.
set weak [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set nets [list [[$block findBTerm cfg_clk] getNet]]
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
    if {![$inst swapMaster $weak]} {
      error "cannot swap [$inst getName] to sg13g2_dlygate4sd3_1"
    }
    foreach tree_net [list $net $output] {
      if {$tree_net ne "NULL" && [$tree_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$tree_net getWire]
      }
    }
    incr swapped
  }
}
write_db $folder/clock_delay.odb
puts "Wrote $folder/clock_delay.odb with $swapped cfg_clk buffers swapped to sg13g2_dlygate4sd3_1"
