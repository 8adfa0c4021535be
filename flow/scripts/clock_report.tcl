# Clock arrival at the registers and the SRAMs, per corner, from the tree as timed

source /opt/signoff/sdc.tcl

proc tree_report {file_name} {
  set out [open $file_name w]
  set all [::clock_arrival::latencies]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    set times {}
    set macro_times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        if {[dict exists $registers $clock $pin]} {
          dict lappend times $corner $time
        } else {
          dict lappend macro_times $corner $time
        }
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "clock %s corner %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $values] [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] \
        [expr {($high - $low) * 1e12}]]
      if {[dict exists $macro_times $corner]} {
        set macros [dict get $macro_times $corner]
        append line [format " srams %d sram_min_ps %.1f sram_max_ps %.1f" [llength $macros] \
          [expr {[tcl::mathfunc::min {*}$macros] * 1e12}] [expr {[tcl::mathfunc::max {*}$macros] * 1e12}]]
      }
      puts $out $line
      puts "TREE $line"
    }
  }
  close $out
}
