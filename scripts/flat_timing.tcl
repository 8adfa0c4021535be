# Flat timing of kokanee_vpu through its partitions, one mode and one corner a session (sta)

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_vmem}
set stem "$mode $corner"

proc fail {message} {
  global failures
  incr failures
  puts "FLAT FAIL $message"
}

proc target {name measured limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "FLAT TARGET %-34s %-12s %-12s %s" $name $measured $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc stop {message} {
  puts "FLAT FAIL $message"
  puts "FLAT TIMING FAIL $::stem"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

# Inputs
set netlists [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(VMEM_NETLIST)]
set parasitics [list $::env(TOP_SPEF) {} $::env(LANE_SPEF) u_lane0 $::env(LANE_SPEF) u_lane1 \
  $::env(LANE_SPEF) u_lane2 $::env(LANE_SPEF) u_lane3 $::env(VMEM_SPEF) u_vmem]
set sdc $::env(SDC)
set offset_limit $::env(PORT_OFFSET_LIMIT)
foreach path [concat $netlists [dict keys $parasitics] $sdc $::env(LIB_FILES)] {
  require_file $path
}

# Libraries and netlists
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design kokanee_vpu
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "$partition is not linked to its own netlist"
  }
}

# Parasitics
# Each partition's names keep their slashes as part of the name, and OpenSTA finds them below the
# instance only with its own divider left at '/', whatever divider the file states.
proc read_parasitics {} {
  foreach {spef path} $::parasitics {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_parasitics

# Constraints
# The top's SDC has no SRAMs of its own, so the partitions' SRAM derates are set again here. The
# clock state follows the inputs: propagated on a built tree, ideal on placed databases.
source /opt/signoff/sdc.tcl
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set_operating_conditions -analysis_type on_chip_variation
source $sdc
foreach sram {fakeram7_256x32 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$sram]
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's loads reach the reduced nets only once the parasitics are read again. OpenSTA adds a
# second reading to the first unless the delays were computed in between, so they are computed first.
worst_slack -max
read_parasitics

# Annotation
# The tree's dummy loads drive no net, yet count as unannotated drivers, so only drivers with a
# load count here.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set annotation [open $report_dir/annotation.txt]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
  stop "the parasitic annotation report can't be read"
}
set section ""
set loaded {}
foreach line [split $annotation_text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "part"}]
  } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "the parasitic annotation report names $name, which is not in the design"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
}
puts "FLAT NOTE $stem: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 2]"
}

# Path groups
# Inside a partition a path starts and ends in its leaf cells. Across the boundary it passes a
# partition pin. The top's own paths start and end in the top's cells and ports.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_name $pin] ne "vclk"} {
      lappend boundary $pin
    }
  }
}
set top_cells {}
foreach cell [get_cells *] {
  if {[get_name $cell] ni $partitions} {
    lappend top_cells $cell
  }
}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::partitions ? $first : "top"}]
}

proc worst_ten {found} {
  return [lrange [lsort -real -index 0 $found] 0 9]
}

# OpenSTA frees the path ends of a query at the next one, so each is read out at once as
# {slack startpoint endpoint levels}. Each path group gives its own ten.
proc paths {delay args} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start [get_full_name [get_property $end startpoint]]
    # The pins run from the endpoint back through the startpoint into the clock network.
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    set last [lsearch -exact $names $start]
    set levels [lsort -unique [lmap name [lrange $names 0 [expr {$last < 0 ? "end" : $last}]] { level_of $name }]]
    lappend found [list [get_property $end slack] $start [get_full_name [get_property $end endpoint]] $levels]
  }
  return [worst_ten $found]
}

proc report_paths {report title delay args} {
  set stream [open $report a]
  puts $stream "\n==== $title\n"
  close $stream
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

foreach {check delay} {setup max hold min} {
  set report $report_dir/${check}_paths.rpt
  file delete $report

  # Worst and total slack
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts [format "FLAT SLACK %s %s worst %.1f ps, total %.1f ps" $stem $check $worst $total]
  target "${check}_${mode}_${corner}_ps" [format %.1f $worst] ">= 0" [expr {$worst >= 0}]

  # Path groups
  set inside {}
  foreach partition $partitions {
    set cells [get_cells $partition/*]
    lappend inside {*}[paths $delay -from $cells -to $cells]
    report_paths $report "inside $partition" $delay -from $cells -to $cells
  }
  set top_from [concat $top_cells [all_inputs]]
  set top_to [concat $top_cells [all_outputs]]
  set groups [list inside [worst_ten $inside] across [paths $delay -through $boundary] \
    top [paths $delay -from $top_from -to $top_to]]
  report_paths $report "across partition pins" $delay -through $boundary
  report_paths $report "top only" $delay -from $top_from -to $top_to

  # Ten worst paths of each group
  set group_worst {}
  dict for {group found} $groups {
    if {![llength $found]} {
      puts "FLAT NOTE $stem $check: no $group paths"
      continue
    }
    lappend group_worst [lindex $found 0 0]
    foreach path $found {
      lassign $path slack start finish levels
      if {$group eq "inside" && [llength $levels] != 1} {
        fail "$stem $check: the path from $start to $finish leaves its partition"
      }
      puts [format "FLAT PATH %s %-5s %-6s %8.1f %s -> %s" $stem $check $group $slack $start $finish]
    }
  }

  # The groups must hold the worst path, or a kind of path went unreported.
  if {[llength $group_worst] && [tcl::mathfunc::min {*}$group_worst] > $worst + 0.05} {
    fail [format "%s %s: the worst path (%.1f ps) lies in none of the groups" $stem $check $worst]
  }
}

# Clock offsets at partition ports
# Registers on paths through a partition pin, on either side, should be clocked within 30 ps of
# the mean arrival over every vclk flop, since the functional port budgets count from that mean.
# SRAMs are left out of the mean, as in the SDC's own.
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

if {$mode ne "func"} {
  puts "FLAT NOTE $stem: clock offsets at partition ports are judged in func"
} elseif {!$propagated} {
  target "port_register_offset_${corner}_ps" "ideal" "<= $offset_limit" 0
  puts "FLAT NOTE $stem: clocks are ideal, so no offsets were measured"
} else {
  set srams {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    lappend srams [get_full_name $pin]
  }
  set latencies {}
  foreach pin [all_registers -clock vclk -clock_pins] {
    set name [get_full_name $pin]
    if {$name ni $srams} {
      dict set latencies $name [latency $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]

  set port_registers {}
  foreach end [find_timing_paths -path_delay max -through $boundary -group_path_count 1000000 -endpoint_path_count 1] {
    foreach clock_path [list [[$end path] start_path] [$end target_clk_path]] {
      if {$clock_path eq "NULL"} {
        continue
      }
      set name [get_full_name [$clock_path pin]]
      if {[dict exists $latencies $name]} {
        dict set port_registers $name [dict get $latencies $name]
      }
    }
  }
  if {![dict size $port_registers]} {
    fail "$stem: no registers were found at partition ports"
  }
  set worst_offset 0.0
  set worst_pin ""
  dict for {name arrival} $port_registers {
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $name
    }
  }
  puts [format "FLAT NOTE %s: mean vclk arrival %.1f ps over %d flops, %d of them at partition ports" \
    $stem $mean [dict size $latencies] [dict size $port_registers]]
  puts [format "FLAT NOTE %s: farthest port register %s at %+.1f ps" $stem $worst_pin $worst_offset]
  target "port_register_offset_${corner}_ps" [format %.1f [expr {abs($worst_offset)}]] "<= $offset_limit" \
    [expr {abs($worst_offset) <= $offset_limit}]
}

if {$failures} {
  puts "FLAT TIMING FAIL $stem: $failures failures, reports in $report_dir"
  exit 1
}
puts "FLAT TIMING PASS $stem: reports in $report_dir"
