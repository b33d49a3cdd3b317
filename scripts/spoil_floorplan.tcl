# Bad inputs for the floorplan check

set folder $::env(SPOIL_FOLDER)
file mkdir $folder
read_db $::env(SPOIL_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Move u_mem_ladder 30 um west, into its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_mem_ladder[./]u_macro} [$inst getName]]} {
    set ladder $inst
  }
}
lassign [$ladder getLocation] x y
$ladder setPlacementStatus PLACED
$ladder setLocation [expr {$x - 30 * $dbu}] $y
$ladder setPlacementStatus FIRM
write_db $folder/macro.odb
puts "Wrote $folder/macro.odb with [$ladder getName] moved 30 um west"
$ladder setPlacementStatus PLACED
$ladder setLocation $x $y
$ladder setPlacementStatus FIRM

# Move op_valid from the west edge to the north edge
set bpin [lindex [[$block findBTerm op_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer Metal2] $x [expr {[$die yMax] - $height}] [expr {$x + $height}] [$die yMax]
write_db $folder/pin.odb
puts "Wrote $folder/pin.odb with op_valid on the north edge"
