# Spare cells

# One cluster of spares: the seven kinds, with the inputs that each ties low
# The flop's reset is tied high, so that a metal change can use it as it is.
set spare_kinds {
  inv   sg13g2_inv_1     {A}
  buf   sg13g2_buf_1     {A}
  nand2 sg13g2_nand2_1   {A B}
  nor2  sg13g2_nor2_1    {A B}
  a21o  sg13g2_a21o_1    {A1 A2 B1}
  mux2  sg13g2_mux2_1    {A0 A1 S}
  flop  sg13g2_sdfrbpq_1 {D SCD SCE CLK}
}

# Make one cluster of spares and their ties at a point, unplaced
# Every tie drives at most eight pins, the library's fanout limit. A tie's
# net must not share its cell's name, or a SPEF reader takes the net's
# nodes for the cell's pins and leaves the net without parasitics.
proc make_spare_cluster {index x y} {
  global spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low_pins {}
  set high_pins {}
  set cells {}
  foreach {kind master_name inputs} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_$kind"]
    lappend cells $inst
    foreach pin $inputs {
      lappend low_pins [$inst findITerm $pin]
    }
    if {$kind eq "flop"} {
      lappend high_pins [$inst findITerm RESET_B]
    }
  }
  set tie_index 0
  foreach {pins master_name output} [list $low_pins sg13g2_tielo L_LO $high_pins sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_tie_$tie_index"]
      set net [odb::dbNet_create $block "spare_${index}_tied_$tie_index"]
      [$tie findITerm $output] connect $net
      foreach pin [lrange $pins $first [expr {$first + 7}]] {
        $pin connect $net
      }
      lappend cells $tie
      incr tie_index
    }
  }
  set dbu [$block getDefUnits]
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Spread clusters over the standard-cell area and legalize only them
# The clusters stand on a grid over the core, less the points inside a
# macro and its halo. Every other cell is locked while the legalizer finds
# the spares free sites near their points.
proc place_spare_cells {share halo} {
  global spare_kinds
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set logic_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
      incr logic_cells
    }
  }
  set kinds [expr {[llength $spare_kinds] / 3}]
  set wanted [expr {max(1, int(round($share * $logic_cells / $kinds)))}]

  # Find the free grid points, refining the grid until there are enough
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
        [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
    }
  }
  for {set columns 4} {1} {incr columns} {
    set rows [expr {max(2, int(round($columns / 1.6)))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        set free 1
        foreach box $blocked {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
    if {[llength $points] >= $wanted} break
  }

  # Take evenly spaced points and make a cluster at each
  set step [expr {[llength $points] / double($wanted)}]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set spares {}
  for {set index 0} {$index < $wanted} {incr index} {
    lassign [lindex $points [expr {int($index * $step)}]] x y
    lappend spares {*}[make_spare_cluster $index $x $y]
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  # Join the supplies, then keep the spares from repair
  # global_connect leaves the pins of a do-not-touch cell alone, so the
  # spares are joined before they are marked.
  global_connect
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  puts [format "Placed %d spare clusters, %d cells with their ties, on a %d x %d grid, for %d logic cells" \
    $wanted [llength $spares] $columns $rows $logic_cells]
  return $spares
}
