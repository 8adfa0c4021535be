# Router markers left by the top's ECO pass, routed again
# When the ECO's router pass stops on a pin without an access point (DRT-1231), eco_top.tcl starts a new
# router pass, and a new pass holds the clock roots' existing wires to the tree's non-default spacing
# against the rails and cannot clear what it finds (eco-stage-a, and revision B's vector memory, whose
# patch routes clean only without those rules). In clean-c that left 350 markers, 336 of them metal
# spacing between a gated clock's root and VDD or VSS on M1 and M2. Here every net loses the tree's
# non-default rules, as in revision B's vector memory patch, the nets that the ECO's router report names
# lose their wires, and the router routes them again with the technology LEF's rules. A database whose
# report names no net goes on unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]

set report $::env(ECO_DRC_REPORT)
if {![file readable $report]} {
  utl::error FLW 991 "Reroute: the router report $report is missing."
}
# Net names in the report keep their escapes, so the sources are split on blanks, not read as a list
set nets [dict create]
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source [split [string trim $sources] " "] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 992 "Reroute: no net $name in the database."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets $name $net
  }
}
close $stream

if {![dict size $nets]} {
  utl::info FLW 993 "Reroute: the ECO's router report names no signal net; the database goes on unchanged."
  write_db $::env(ECO_RESULT_DB)
  write_def $::env(ECO_RESULT_DEF)
  exit
}

set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
remove_fillers
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 994 "Reroute: $cleared nets lose their non-default rule, [dict size $nets] nets named in the router report lose their wires."

# A pin that the new pass puts out of reach of a kept wire stops it with DRT-1231: that net loses its
# wires too, and it starts again, as in the ECO's own pass.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_reroute_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt > $::env(ECO_ROUTE_ATTEMPTS) || ![llength $pins]} {
    error $message
  }
  # Every pin that the pass names loses its net's wires, not only the first (clean-f: two in one pass)
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "Reroute: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 996 "Reroute: [$net getName] routed again, since $pin lost its access point."
  }
}
set markers [detailed_route_num_drvs]
utl::info FLW 995 "Reroute: $markers router markers."

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_RESULT_DB)
write_def $::env(ECO_RESULT_DEF)
