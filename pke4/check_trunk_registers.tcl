# Trunk register check

source $::env(PROJECT_DIR)/pke4/clock_tree.tcl
set database $::env(CHECK_DATABASE)
puts "check_trunk_registers: reading $database"
read_db $database

# Walk the trees and list the sinks on trunk nets
set trees [walk_clock_trees]
set trunk [dict get $trees trunk]
set leaf [dict get $trees leaf]
set sinks [dict get $trees trunk_sinks]
puts "check_trunk_registers: [llength $trunk] trunk nets, [llength $leaf] leaf nets"
if {![llength $trunk] || ![llength $leaf]} {
  error "check_trunk_registers: the walk found no tree"
}
foreach iterm [lrange $sinks 0 19] {
  puts "  on a trunk net: [pin_name $iterm] on [[$iterm getNet] getName]"
}
if {[llength $sinks]} {
  puts "check_trunk_registers: FAIL, [llength $sinks] registers or macros on trunk nets"
  exit 1
}
puts "check_trunk_registers: pass, every register and macro hangs on a leaf net"
