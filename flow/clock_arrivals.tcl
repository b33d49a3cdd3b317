# Register clock arrivals

# Report the spread and mean of the registers' clock arrivals by clock and
# corner. Clock gates and SRAMs are left out, as in the port budgets, so
# this reads the skew that report_clock_skew overstates at the gates.
proc report_clock_arrivals {{channel stdout}} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%s at %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $corner [llength $values] [expr {$least * 1e9}] [expr {$most * 1e9}] [expr {$mean * 1e9}] [expr {($most - $least) * 1e9}]]
    }
  }
}
