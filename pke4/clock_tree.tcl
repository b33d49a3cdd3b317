# Clock tree queries

# Sort a cell on a clock net by what it does there
proc clock_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_antenna* {return diode}
    sg13g2_buf* - sg13g2_inv* {return buffer}
    sg13g2_slgcp* - sg13g2_lgcp* {return gate}
    default {return sink}
  }
}

# Nets on a cell's outputs
proc output_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Walk both trees from their ports
# Returns a dict with the trunk nets (those that drive a tree buffer), the
# leaf nets (those that drive only registers, macros and clock gates) and
# the register and macro clock pins that hang on a trunk net. A clock gate
# may stand on either kind of net, and roots a tree of its own.
proc walk_clock_trees {{ports {core_clk cfg_clk}}} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set trunk {}
  set leaf {}
  set trunk_sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [clock_cell_kind $inst] {
        diode {}
        buffer {
          # A buffer or inverter with no output net is a dummy load
          set outputs [output_nets $inst]
          if {[llength $outputs]} {
            incr drivers
            lappend queue {*}$outputs
          }
        }
        gate {
          lappend queue {*}[output_nets $inst]
        }
        sink {
          lappend sinks $iterm
        }
      }
    }
    if {$drivers} {
      lappend trunk $net
      lappend trunk_sinks {*}$sinks
    } else {
      lappend leaf $net
    }
  }
  return [dict create trunk $trunk leaf $leaf trunk_sinks $trunk_sinks]
}

# Name a pin as instance/pin
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Split clock nets over the library's fanout limit
# The loads of such a net are cut by place into groups of eight at most,
# and each group gets a buffer of the driver's size at its centre. Returns
# the number of nets split.
proc split_clock_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set trees [walk_clock_trees]
  set split_nets 0
  foreach net [concat [dict get $trees trunk] [dict get $trees leaf]] {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 8 || $driver eq ""} continue
    incr split_nets
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set by_x [lsort -integer -index 1 $loads]
    set group 0
    for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
      set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start 8} {
        set members [lrange $column $start [expr {$start + 7}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          lassign $member iterm x y
          lappend pins [pin_name $iterm]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        incr group
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pins] -buffer_cell [[$driver getMaster] getName] \
          -location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]] \
          -buffer_name clkbuf_split_${split_nets}_$group -net_name clknet_split_${split_nets}_$group
      }
    }
    puts "Split [$net getName], [llength $loads] loads, into $group groups"
  }
  return $split_nets
}
