# Copy of the tree database without the trunk rule

read_db $::env(RULE_DATABASE)
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
if {!$cleared} {
  error "no net carries the trunk rule in $::env(RULE_DATABASE)"
}
puts "Took the trunk rule off $cleared nets"
write_db $::env(RULE_COPY)
