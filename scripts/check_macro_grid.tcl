# Macro grid check

set database $::env(CHECK_DATABASE)
puts "Checking $database"
if {![file readable $database]} {
  puts "check_macro_grid: cannot read $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "check_macro_grid: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_macro_grid: $database holds no block"
  exit 1
}
set dbu [expr {double([$block getDefUnits])}]

# A Metal5 wire counts as a strap over a macro where at least this much of
# its length lies over the macro. The grid's via stacks leave short Metal5
# landing pads, which must not pass for straps.
set strap_length_um 10.0

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {inner outer} {
  expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1]
    && [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

proc layer_name {layer} {
  if {$layer eq "NULL"} {
    return ""
  }
  return [$layer getName]
}

# Gather the supply shapes by net
# Wires are kept by layer, and vias by the pair of layers they join, with
# the box of their cuts and their number of cuts. A generated via's cuts
# are centred in its outline.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
    lappend supply_nets [$net getName]
  }
}
if {[llength $supply_nets] == 0} {
  puts "check_macro_grid: $database has no supply wiring"
  exit 1
}
foreach name $supply_nets {
  set net [$block findNet $name]
  foreach key {Metal5 TopMetal1 Metal4-Metal5 Metal5-TopMetal1} {
    dict set shapes "$name $key" {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        set layer [layer_name [$box getTechLayer]]
        if {$layer in {Metal5 TopMetal1}} {
          dict lappend shapes "$name $layer" $rect
        }
        continue
      }
      set via [$box getBlockVia]
      set cuts 1
      set cut_box $rect
      if {$via ne "NULL"} {
        set bottom [layer_name [$via getBottomLayer]]
        set top [layer_name [$via getTopLayer]]
        if {[$via hasParams]} {
          set params [$via getViaParams]
          set rows [$params getNumCutRows]
          set columns [$params getNumCutCols]
          set cuts [expr {$rows * $columns}]
          set width [expr {$columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]}]
          set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set cut_box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        }
      } else {
        set via [$box getTechVia]
        set bottom [layer_name [$via getBottomLayer]]
        set top [layer_name [$via getTopLayer]]
      }
      set key "$bottom-$top"
      if {$key in {Metal4-Metal5 Metal5-TopMetal1}} {
        dict lappend shapes "$name $key" [list $cut_box $cuts]
      }
    }
  }
}

# Check every macro
set failures 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set outline [$inst getBBox]
  set macro_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  puts [format "%s (%s, %s)" $name [[$inst getMaster] getName] [$inst getOrient]]
  set problems {}

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin is not connected"
      continue
    }
    set net_name [$net getName]
    if {$net_name ni $supply_nets} {
      lappend problems "$pin is on $net_name, which has no supply wiring"
      continue
    }

    # Find the net's Metal5 straps over the macro
    set straps {}
    foreach rect [dict get $shapes "$net_name Metal5"] {
      if {![overlaps $rect $macro_box]} continue
      set across_x [expr {(min([lindex $rect 2], [lindex $macro_box 2]) - max([lindex $rect 0], [lindex $macro_box 0])) / $dbu}]
      set across_y [expr {(min([lindex $rect 3], [lindex $macro_box 3]) - max([lindex $rect 1], [lindex $macro_box 1])) / $dbu}]
      if {max($across_x, $across_y) >= $strap_length_um} {
        lappend straps $rect
      }
    }

    # Keep the straps that reach TopMetal1 through vias whose cuts lie on
    # both the strap and a TopMetal1 wire
    set top_straps {}
    set top_cuts 0
    foreach strap $straps {
      set joined 0
      foreach via [dict get $shapes "$net_name Metal5-TopMetal1"] {
        lassign $via cut_box cuts
        if {![inside $cut_box $strap]} continue
        foreach wire [dict get $shapes "$net_name TopMetal1"] {
          if {[inside $cut_box $wire]} {
            set joined 1
            incr top_cuts $cuts
            break
          }
        }
      }
      if {$joined} {
        lappend top_straps $strap
      }
    }

    # Join each pin shape by Via4 cuts that lie on both the pin and a strap
    # that reaches TopMetal1
    set pin_shapes 0
    set joined_shapes 0
    set pin_cuts 0
    set pin_vias 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[layer_name $layer] ne "Metal4"} continue
      incr pin_shapes
      set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set joined 0
      foreach via [dict get $shapes "$net_name Metal4-Metal5"] {
        lassign $via cut_box cuts
        if {![inside $cut_box $pin_box]} continue
        foreach strap $top_straps {
          if {[inside $cut_box $strap]} {
            set joined 1
            incr pin_vias
            incr pin_cuts $cuts
            break
          }
        }
      }
      incr joined_shapes $joined
    }

    puts [format "  %-10s on %-4s %3d Metal5 straps, %3d of them joined to TopMetal1 by %5d cuts, %3d of %3d pin shapes joined by %5d arrays of %6d cuts" \
      $pin $net_name [llength $straps] [llength $top_straps] $top_cuts $joined_shapes $pin_shapes $pin_vias $pin_cuts]
    if {$pin_shapes == 0} {
      lappend problems "$pin has no Metal4 shape"
    } elseif {[llength $straps] == 0} {
      lappend problems "no $net_name strap on Metal5 over the macro for $pin"
    } elseif {[llength $top_straps] == 0} {
      lappend problems "no $net_name strap over the macro is joined to TopMetal1"
    } elseif {$joined_shapes < $pin_shapes} {
      lappend problems "[expr {$pin_shapes - $joined_shapes}] of $pin_shapes shapes of $pin are not joined by Via4 to a strap that reaches TopMetal1"
    }
  }

  if {[llength $problems] == 0} {
    puts "  pass  $name"
  } else {
    foreach problem $problems {
      puts "  FAIL  $name: $problem"
    }
    incr failures
  }
}

if {$macros == 0} {
  puts "check_macro_grid: no macros in $database"
  exit 1
}
if {$failures > 0} {
  puts "check_macro_grid: FAIL, $failures of $macros macros without a joined Metal5 grid"
  exit 1
}
puts "check_macro_grid: PASS, $macros macros with Metal5 straps joined to their supply pins and to TopMetal1"
