# Clock arrival at the top's own registers, one corner a session, for the integration notes
# Reads a sign-off folder's final database and extracted parasitics with the partitions' timing views of
# the corner, as make targets does, and prints the mean and range of vclk at the top's flops (the scan
# lockup latches left out), at the mesh link's two register stages, and the mean of ring_clk.

proc stop {message} {
  puts "ARRIVALS FAIL: $message"
  exit 1
}
foreach path [concat $::env(SPEF) $::env(DB) $::env(LIB_FILES)] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set corner $::env(CORNER)

# The extracted file of a flat layout names its divider; the reader must split names only there.
proc read_parasitics {spef} {
  set stream [open $spef]
  set divider ""
  while {[gets $stream line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  if {$divider eq ""} {
    stop "$spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
worst_slack -max
read_parasitics $::env(SPEF)

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
proc summary {name values} {
  if {![llength $values]} {
    stop "no register in $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "ARRIVALS %s %s registers %d mean %.1f min %.1f max %.1f ps" $::corner $name [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

foreach clock {vclk ring_clk} {
  set groups($clock) {}
}
set groups(stage1) {}
set groups(stage2) {}
set latches 0
foreach clock {vclk ring_clk} {
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {vpu_lane vpu_vmem} || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set time [latency $pin]
    lappend groups($clock) $time
    if {$clock eq "vclk" && [string match u_mesh_stage1/* $name]} {
      lappend groups(stage1) $time
    } elseif {$clock eq "vclk" && [string match u_mesh_stage2/* $name]} {
      lappend groups(stage2) $time
    }
  }
}
summary vclk $groups(vclk)
summary mesh_stage1 $groups(stage1)
summary mesh_stage2 $groups(stage2)
summary ring_clk $groups(ring_clk)
puts "ARRIVALS DONE $corner"
