# Spare cell check

source $::env(PROJECT_DIR)/pke4/clock_tree.tcl
source $::env(PROJECT_DIR)/pke4/spares.tcl
set database $::env(CHECK_DATABASE)
puts "check_spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set failures {}
set supply_failures {}

# Tell whether a pin's net is driven by a tie cell alone
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Collect the clock nets and the nets that feed a scan input
set trees [walk_clock_trees]
set clock_nets [dict create]
foreach net [concat [dict get $trees trunk] [dict get $trees leaf]] {
  dict set clock_nets [$net getName] 1
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && ![string match spare_* [$inst getName]]} {
    incr logic_cells
  }
}

# Check each spare by its cluster and kind
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} continue
  lappend spares $inst
  dict lappend clusters $cluster $kind
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "$name is not placed in the core"
  }
  if {![$inst isDoNotTouch]} {
    lappend failures "$name may be removed by repair"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend supply_failures "[pin_name $iterm] is on no supply"
      }
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend failures "$name drives [$net getName]"
      }
    } elseif {![tied $iterm]} {
      lappend failures "[pin_name $iterm] is not tied"
    }
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend failures "[pin_name $iterm] is on the clock net [$net getName]"
    }
  }
}
# The spares' tie cells need their supplies too
foreach inst [$block getInsts] {
  if {![string match spare_*_tie_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
      lappend supply_failures "[pin_name $iterm] is on no supply"
    }
  }
}

set kinds {}
foreach {kind master inputs} $spare_kinds {
  lappend kinds $kind
}
dict for {cluster members} $clusters {
  if {[lsort $members] ne [lsort $kinds]} {
    lappend failures "cluster $cluster holds [lsort $members], not [lsort $kinds]"
  }
}

# No spare may stand on a scan chain
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
  foreach other [[$scan_data getNet] getITerms] {
    if {[$other isOutputSignal] && [string match spare_* [[$other getInst] getName]] && ![string match spare_*_tie_* [[$other getInst] getName]]} {
      lappend failures "[[$other getInst] getName] feeds the scan input of [$inst getName]"
    }
  }
}

# Judge the count, about 1% of the cells
set share [expr {100.0 * [llength $spares] / $logic_cells}]
puts [format "check_spares: %d spares in %d clusters, %.2f%% of %d cells" [llength $spares] [dict size $clusters] $share $logic_cells]
if {$share < 0.8 || $share > 1.25} {
  lappend failures [format "%.2f%% of the cells are spares, not about 1%%" $share]
}

# Write the list with places
if {[info exists ::env(SPARE_LIST)]} {
  set list [open $::env(SPARE_LIST) w]
  puts $list "# Spare cells of [file tail $database]: instance, cell, lower left x and y in um, orientation"
  puts $list "# Inputs are tied low, the flop's RESET_B high; outputs are open"
  set by_name [dict create]
  foreach inst $spares {
    dict set by_name [$inst getName] $inst
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    puts $list [format "%-20s %-18s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
  }
  close $list
  puts "check_spares: wrote $::env(SPARE_LIST)"
}

# Report the connection faults first, then the supplies
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
foreach failure [lrange $supply_failures 0 9] {
  puts "  $failure"
}
if {[llength $supply_failures]} {
  puts "  [llength $supply_failures] supply pins of spares and their ties on no supply net"
}
set failures [concat $failures $supply_failures]
if {[llength $failures] || ![llength $spares]} {
  puts "check_spares: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_spares: pass, every spare is placed, tied, on no chain and no clock net"
