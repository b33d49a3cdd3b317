# Nets across macros

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Count the nets whose pins lie on opposite sides of a macro
# Such a net spans the macro in one direction and overlaps it in the
# other, so it must detour round the macro or cross it on Metal5.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set total 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set crossing 0
  set clock_crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set x_low 1e12
    set x_high -1e12
    set y_low 1e12
    set y_high -1e12
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pins -1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set location [[$iterm getInst] getLocation]
        lassign $location x y
      }
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
      incr pins
    }
    if {$pins < 2} continue
    set across_y [expr {$y_low < $bottom && $y_high > $top && $x_high > $left && $x_low < $right}]
    set across_x [expr {$x_low < $left && $x_high > $right && $y_high > $bottom && $y_low < $top}]
    if {$across_x || $across_y} {
      incr crossing
      if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        incr clock_crossing
      }
    }
  }
  puts [format "%-26s %-5s %5d nets across, %3d of them clock nets" [$macro getName] [$macro getOrient] $crossing $clock_crossing]
  incr total $crossing
}
puts "nets across a macro: $total"
