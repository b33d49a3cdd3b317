# Spoiled copy for the macro grid check

set database $::env(SPOIL_DATABASE)
set folder $::env(SPOIL_FOLDER)
read_db $database
set block [ord::get_db_block]
file mkdir $folder

# Remove the Via4 array on one supply pin of the exponent macro
set macro [$block findInst u_mem_exponent.u_macro]
if {$macro eq "NULL"} {
  error "no u_mem_exponent.u_macro in $database"
}
set outline [$macro getBBox]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
    if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]
      || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
    puts "Removing the Via4 array at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) on VSS"
    odb::dbSBox_destroy $box
    set removed 1
    break
  }
  if {$removed} break
}
if {!$removed} {
  error "no Via4 array on VSS over u_mem_exponent.u_macro in $database"
}
write_db $folder/via4.odb
