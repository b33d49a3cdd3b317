# Trunk rule check

source $::env(PROJECT_DIR)/pke4/clock_tree.tcl
set database $::env(CHECK_DATABASE)
puts "check_trunk_rule: reading $database"
read_db $database
set tech [ord::get_db_tech]

# Every trunk net needs a rule with at least twice each layer's spacing
set trunk [dict get [walk_clock_trees] trunk]
if {![llength $trunk]} {
  error "check_trunk_rule: the walk found no trunk net"
}
set missing {}
set narrow {}
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    lappend missing [$net getName]
    continue
  }
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      lappend narrow "[$net getName] ([$rule getName] on $layer_name)"
      break
    }
  }
}
foreach name [lrange $missing 0 9] {
  puts "  no rule: $name"
}
foreach entry [lrange $narrow 0 9] {
  puts "  spacing under twice the layer's: $entry"
}
if {[llength $missing] || [llength $narrow]} {
  puts "check_trunk_rule: FAIL, [llength $missing] of [llength $trunk] trunk nets without a rule, [llength $narrow] with too little spacing"
  exit 1
}
puts "check_trunk_rule: pass, all [llength $trunk] trunk nets route at twice the spacing or more"
