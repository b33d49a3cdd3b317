# Clock tree report at one corner

set corner $::env(REPORT_CORNER)
set session_name clock_trees
source scripts/report_session.tcl
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Read the kit's slew and fanout limits from the Liberty files
# OpenSTA keeps them from Tcl, so each pin's max_transition, or its
# library's default, is read from the text.
set slew_limits [dict create]
set max_fanout ""
foreach file $liberty_files {
  set liberty [open $file]
  set default_slew ""
  set cell ""
  set pin ""
  foreach line [split [read $liberty] "\n"] {
    regexp {^\s*default_max_transition\s*:\s*"?([0-9.]+)} $line -> default_slew
    if {[regexp {^\s*default_max_fanout\s*:\s*"?([0-9.]+)} $line -> value]} {
      set max_fanout [expr {$max_fanout eq "" ? $value : min($max_fanout, $value)}]
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell] && $default_slew ne ""} {
      dict set slew_limits $cell $default_slew
    }
    regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin
    if {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      dict set slew_limits $cell/$pin $value
    }
  }
  close $liberty
}
if {$max_fanout eq "" || ![dict exists $slew_limits sg13g2_buf_8]} {
  error "no slew or fanout limits found in the Liberty files"
}
puts "Kit limits: max_transition [dict get $slew_limits sg13g2_buf_8] ns at the buffers, max_fanout [format %g $max_fanout]"

# Insertion delay at the registers
# Latencies are midway between early and late, as in the port budgets.
# Clock gates and SRAMs are left out here and reported on their own.
puts "Insertion delay at $corner"
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
foreach clock {core_clk cfg_clk} {
  if {![dict exists $arrivals $clock]} {
    report 0 "$clock reaches no register"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "  %-8s %5d registers, min %.3f ns, mean %.3f ns, max %.3f ns, skew %.3f ns" \
    $clock [llength $times] $least $mean $most [expr {$most - $least}]]
}

# Match the two trees
# Paths between the clocks are timed as synchronous, so their trees are
# built to equal insertion delay within 150 ps.
if {[dict size $means] == 2} {
  set difference [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]
  report [expr {abs($difference) <= 0.150}] [format "core_clk mean minus cfg_clk mean %.3f ns (within 0.150)" $difference]
}

# SRAM clock pins against the registers
puts "SRAM clock pins"
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
  if {[llength $pin] != 1} {
    report 0 "[$inst getName] has no A_CLK pin in the timing view"
    continue
  }
  set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $latency]} {
    report 0 "[$inst getName]/A_CLK has no clock arrival"
    continue
  }
  set clock [lindex [dict keys $latency] 0]
  set time [expr {[lindex [dict values [dict get $latency $clock]] 0] * 1e9}]
  set offset [expr {$time - [dict get $means $clock]}]
  puts [format "  %-28s %s %.3f ns, %+.3f ns from the registers' mean" [$inst getName] $clock $time $offset]
  incr sram_count
}
report [expr {$sram_count == 6}] "$sram_count SRAM clock pins timed (6)"

# Walk the clock nets from the ports
# Buffers, inverters and clock gates pass the clock on. Antenna diodes
# are no loads for the fanout limit.
proc walk_clock {net visited} {
  upvar $visited seen
  if {[dict exists $seen [get_full_name $net]]} return
  dict set seen [get_full_name $net] $net
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_s?lgcp_} $master] && $pin_name eq "CLK")} {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin]] {
        set next [get_nets -quiet -of_objects $output]
        if {[get_property $output direction] eq "output" && [llength $next] && $next ne "NULL"} {
          walk_clock $next seen
        }
      }
    }
  }
}

puts "Clock nets"
foreach clock {core_clk cfg_clk} {
  set clock_nets [dict create]
  set port_net [[$block findBTerm $clock] getNet]
  walk_clock [get_nets [$port_net getName]] clock_nets
  set crowded {}
  set slow_pins {}
  set worst_fanout 0
  set worst_ratio 0.0
  set worst_pin ""
  dict for {name net} $clock_nets {
    set loads 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] eq "output"} {
          incr loads
        }
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "input" && ![string match sg13g2_antenna* $master]} {
        incr loads
      }
      if {[dict exists $slew_limits $master/$pin_name]} {
        set limit [dict get $slew_limits $master/$pin_name]
      } elseif {[dict exists $slew_limits $master]} {
        set limit [dict get $slew_limits $master]
      } else {
        error "no Liberty limits for $master"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend slow_pins [format "%s %.3f ns (%.3f)" [get_full_name $pin] $slew $limit]
      }
      if {$slew / $limit > $worst_ratio} {
        set worst_ratio [expr {$slew / $limit}]
        set worst_pin [format "%s %.3f ns of %.3f" [get_full_name $pin] $slew $limit]
      }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
    if {$loads > $max_fanout} {
      lappend crowded "$name $loads"
    }
  }
  puts [format "  %-8s %d nets, largest fanout %d, highest slew %s" $clock [dict size $clock_nets] $worst_fanout $worst_pin]
  report [expr {[dict size $clock_nets] > 1 && ![llength $crowded]}] \
    [string trim "$clock: [llength $crowded] nets over [format %g $max_fanout] loads [lrange $crowded 0 4]"]
  report [expr {$worst_pin ne "" && ![llength $slow_pins]}] \
    [string trim "$clock: [llength $slow_pins] clock pins over the kit's max_transition [lrange $slow_pins 0 4]"]
}

if {$failures} {
  puts "report_clock_trees at $corner: $failures failed"
  exit 1
}
puts "report_clock_trees at $corner: all passed"
