# Area and utilization report

set database $::env(REPORT_DATABASE)
set expected_width $::env(CORE_WIDTH_UM)
set expected_height $::env(CORE_HEIGHT_UM)
if {![file readable $database]} {
  error "cannot read $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no design"
}
set dbu [expr {double([$block getDefUnits])}]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0 || $die_width <= 0 || $die_height <= 0} {
  error "$database has no outline"
}

# Sum the cells by kind
# Fill and decap cells are left out of the cell area, everything else
# placed in the rows counts.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cell_count 0
set macro_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0 || $macro_count == 0} {
  error "$database has $cell_count cells and $macro_count macros"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "  die         %9.2f x %8.2f um, %10.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  core        %9.2f x %8.2f um, %10.0f um2" $core_width $core_height $core_area]
puts [format "  cells       %6d, %10.0f um2" $cell_count $cell_area]
puts [format "  macros      %6d, %10.0f um2" $macro_count $macro_area]
puts [format "  fill, decap %6d, %10.0f um2" $fill_count $fill_area]
puts [format "  utilization %.1f%% of the core (53%% at RTL freeze)" $utilization]

# Hold the core to the frozen outline, within one site
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set site_height [expr {[$site getHeight] / $dbu}]
set width_ok [expr {abs($core_width - $expected_width) <= $site_width}]
set height_ok [expr {abs($core_height - $expected_height) <= $site_height}]
puts [format "  frozen core %9.2f x %8.2f um, site %.2f x %.2f um" $expected_width $expected_height $site_width $site_height]
if {!$width_ok || !$height_ok} {
  puts [format "report_utilization: FAIL, core %.2f x %.2f um is not the frozen outline" $core_width $core_height]
  exit 1
}
puts "report_utilization: pass"
