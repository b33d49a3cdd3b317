# Carry loop timing

set corner slow
set session_name carry_loop
source scripts/report_session.tcl

# Apply the on-chip variation
# CARRY_LOOP_DERATE raises the late derate for a what-if run.
set late_derate 1.05
if {[info exists ::env(CARRY_LOOP_DERATE)] && $::env(CARRY_LOOP_DERATE) ne ""} {
  set late_derate $::env(CARRY_LOOP_DERATE)
}
set_timing_derate -late -cell_delay -net_delay $late_derate
set_timing_derate -early -cell_delay -net_delay 0.95
puts "Derates: late $late_derate, early 0.95, on cells and nets"

# Read extra constraints for a what-if run
if {[info exists ::env(CARRY_LOOP_SDC)] && $::env(CARRY_LOOP_SDC) ne ""} {
  puts "Reading $::env(CARRY_LOOP_SDC)"
  read_sdc $::env(CARRY_LOOP_SDC)
}

# Find each element's loop registers
# The loop starts at the carry-save product registers, the registered high
# half, the carry register and the pass-start flag, and ends at the carry
# register. The high half's own add is timed by sign-off, not here.
set sources {ab_sum ab_carry qn_sum qn_carry high_part loop_sum}
set ends {loop_sum}
set loop_clock_pins [dict create]
set loop_data_pins [dict create]
set register_count [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^g_element\[(\d+)\]\.u_element\.(\w+)\[(\d+)\]} $name -> element register bit]} continue
  set is_flag [expr {$register eq "first_pipe" && $bit == 3}]
  if {$register ni $sources && !$is_flag} continue
  dict incr register_count $element,$register
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "CLK"} {
      dict lappend loop_clock_pins $element $pin
    }
    if {$pin_name eq "D" && $register in $ends} {
      dict lappend loop_data_pins $element $pin
    }
  }
}

set failures 0
set elements [lsort -integer [dict keys $loop_clock_pins]]
if {![llength $elements]} {
  puts "FAIL  no carry loop registers found"
  exit 1
}
if {[lindex $elements end] != [llength $elements] - 1} {
  puts "FAIL  elements [join $elements ,] are not numbered from 0"
  incr failures
}

# Time every loop endpoint of each element
# Each must be a single-cycle core_clk path, captured one period after launch.
set period 7.518
set summary {}
foreach element $elements {
  puts "Element $element"
  set counts {}
  foreach register [concat $sources first_pipe] {
    set count [expr {[dict exists $register_count $element,$register] ? [dict get $register_count $element,$register] : 0}]
    lappend counts "$register $count"
    if {$count == 0 || ($register eq "loop_sum" && $count != 18)} {
      puts "FAIL  element $element has $count $register registers"
      incr failures
    }
  }
  puts "  registers: [join $counts {, }]"
  if {![dict exists $loop_data_pins $element]} {
    lappend summary [format "element %d: no loop endpoints FAIL" $element]
    incr failures
    continue
  }
  set from [dict get $loop_clock_pins $element]
  set worst_slack ""
  set worst_report ""
  set bad_endpoints {}
  foreach pin [dict get $loop_data_pins $element] {
    sta::redirect_string_begin
    report_checks -from $from -to $pin -path_delay max -format full_clock_expanded -digits 3
    set report [sta::redirect_string_end]

    # Read the launch and capture edges and the slack
    set edges [regexp -all -inline -line {([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $report]
    if {![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack] || [llength $edges] != 8} {
      lappend bad_endpoints "[get_full_name $pin] (no single clocked path)"
      continue
    }
    lassign $edges - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
    set cycle [expr {$capture_time - $launch_time}]
    if {$launch_clock ne "core_clk" || $capture_clock ne "core_clk" || abs($cycle - $period) > 0.001} {
      lappend bad_endpoints "[get_full_name $pin] ($launch_clock $launch_time to $capture_clock $capture_time)"
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_report $report
      set worst_cycle $cycle
    }
  }
  if {$worst_report ne ""} {
    puts $worst_report
  }
  foreach endpoint $bad_endpoints {
    puts "FAIL  element $element: $endpoint is not a single-cycle core_clk path"
  }
  set ok [expr {$worst_slack ne "" && $worst_slack >= 0 && ![llength $bad_endpoints]}]
  if {!$ok} {
    incr failures
  }
  lappend summary [format "element %s: %d endpoints, worst slack %s ns, capture %s ns after launch, %d not single-cycle %s" \
    $element [llength [dict get $loop_data_pins $element]] \
    [expr {$worst_slack eq "" ? "none" : $worst_slack}] \
    [expr {$worst_slack eq "" ? "none" : [format %.3f $worst_cycle]}] \
    [llength $bad_endpoints] [expr {$ok ? "pass" : "FAIL"}]]
}

# Summarize
puts "Carry loop at $corner, late derate $late_derate, parasitics $parasitics"
foreach line $summary {
  puts "  $line"
}
if {$failures} {
  puts "report_carry_loop: FAIL"
  exit 1
}
puts "report_carry_loop: pass"
