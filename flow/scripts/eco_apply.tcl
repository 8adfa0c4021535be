# Functional ECO on the routed database: the edits from eco_cones.py, placed and routed incrementally
# Only new cells move, new flops join the clock leaf and scan chain of a neighbouring flop, and only the
# nets whose pins changed are routed again. Nothing here extracts, since that drops the router's patches.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ECO_CLEAR_NDR=1: the nets lose the tree's non-default rules (double spacing) before routing. A fresh
# router session holds the clock roots' existing wires to that rule against the rails and finds hundreds
# of markers on an unchanged database, which it then cannot clear. The wires keep the spacing that the
# first session gave them; wires routed here get the LEF's.
if {[env_var_equals ECO_CLEAR_NDR 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 990 "ECO: $cleared nets lose their non-default rule."
}

remove_fillers
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set location_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Edits
# Nets that gain or lose a pin are routed again, and so are all nets of the new cells.
set touched [dict create]
set added {}
set removed 0

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "ECO: no net $name."
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "ECO: no cell $name."
  }
  return $inst
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_cell {name master} {
  global block db added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 974 "ECO: no master $master."
  }
  odb::dbInst_create $block $cell $name
  lappend added $name
}

proc eco_connect {inst pin net} {
  set net [find_net $net]
  [[find_inst $inst] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net]
  $iterm connect $net
  touch $net
}

proc eco_port {port net} {
  global block
  set bterm [$block findBTerm $port]
  touch [$bterm getNet]
  $bterm disconnect
  set net [find_net $net]
  $bterm connect $net
  touch $net
}

proc eco_remove {name} {
  global removed touched
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
  incr removed
}

proc eco_place {name x y} {
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A new flop follows its neighbour in the chain, whose scan loads move behind it. The chains invert at
# every flop, so the new flop's QN serves as its scan output like every other one.
proc eco_chain {name neighbour} {
  set flop [find_inst $name]
  set link [[[find_inst $neighbour] findITerm QN] getNet]
  set output [[$flop findITerm QN] getNet]
  set moved 0
  foreach iterm [$link getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])
        || ($pin eq "D" && [$inst getName] eq "scan_lockup")
        || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
  }
  if {$moved != 1} {
    utl::error FLW 975 "ECO: $neighbour has $moved scan loads, one expected."
  }
  [$flop findITerm SI] connect $link
  touch $link
  touch $output
}

source $::env(ECO_EDITS)
global_connect
utl::info FLW 976 "ECO: [llength $added] cells added, $removed removed, [dict size $touched] nets with changed pins."

# Placement of the new cells
# Every other cell is locked while the placer legalizes, so that its wires stay where the router left them.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $location_before $name] && [dict get $location_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
utl::info FLW 977 "ECO: $moved cells of revision A moved."

# Routing
# Nets with changed pins lose their wires and get new guides.
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Routing every net again: each signal and clock net loses its wires and is routed from its global route,
# which the untouched nets keep from revision A. Placement, netlist and the clock tree's cells stay as they
# are; a net that would be left without a global route stops it.
proc route_all_nets {reason} {
  global block
  set rerouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 988 "ECO: [llength $unguided] nets without a global route, such as [lindex $unguided 0]."
  }
  utl::info FLW 989 "ECO: every net routed again from its global route, $rerouted nets without their wires ($reason)."
}
set route_all [env_var_equals ECO_ROUTE_ALL 1]
if {$route_all} {
  route_all_nets "ECO_ROUTE_ALL"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A pin that the router's new pin access puts out of reach of a kept wire stops it with DRT-1231, on nets
# that the ECO did not touch. On the vector memory, routing that net again from there did not converge
# (1,475 markers in the third pass, revb-a): the router's fresh pin access disagrees with more of the old
# wires than the one it names. Every net is then routed again, once; after that, only the named net.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  if {!$route_all} {
    route_all_nets "$pin lost its access point"
    set route_all 1
    continue
  }
  set slash [string last / $pin]
  set net [[[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 978 "ECO: [$net getName] routed again, since $pin lost its access point."
}
utl::info FLW 979 "ECO: [detailed_route_num_drvs] router markers after the ECO."

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
orfs_write_db $::env(ECO_RESULT_DB)
