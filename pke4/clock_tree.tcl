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
