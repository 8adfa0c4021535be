# vclk arrivals at the registers that face the partitions, and at the partitions' own port registers

source /opt/signoff/sdc.tcl

if {![info exists ::timing_corner]} {
  set ::timing_corner [lindex $::env(CORNERS) 0]
}

# Late vclk arrival at a pin at the slow corner, in ps
proc clock_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times vclk $::timing_corner] * 1e12}]
}

# The partition's insertion delay at the slow corner, in ps: the median clock-to-output of its view at the
# smallest load, less the port flop and buffer that a view written without a clock tree shows
proc partition_insertion {inst} {
  set master [[$inst getMaster] getName]
  set file [lsearch -inline -glob $::env(WC_LIB_FILES) */${master}_*.lib]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)}
  set delays {}
  foreach {all delay} [regexp -all -inline $pattern $text] {
    lappend delays $delay
  }
  set delays [lsort -real $delays]
  return [expr {[lindex $delays [expr {([llength $delays] - 1) / 2}]] - $::env(PARTITION_PORT_STAGE)}]
}

# Flops on a net, through buffers and inverters, towards its driver or its loads
proc net_registers {net toward_driver {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$toward_driver != [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] != $toward_driver && [$other getNet] ne "NULL"} {
          lappend found {*}[net_registers [$other getNet] $toward_driver [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc report_partition_clocks {} {
  set mean [mean_clock_arrival vclk $::timing_corner]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst findITerm vclk] getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set pin [clock_arrival $name/vclk]
    set insertion [partition_insertion $inst]

    # Top registers on the partition's ports
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "vclk"} {
        continue
      }
      foreach register [net_registers [$iterm getNet] [$iterm isInputSignal]] {
        dict set registers $register 1
      }
    }
    set offsets {}
    foreach register [dict keys $registers] {
      if {![catch {clock_arrival $register} arrival]} {
        lappend offsets [expr {$arrival - $mean}]
      }
    }
    set offsets [lsort -real $offsets]
    utl::info FLW 924 [format "%s %s: pin %.1f ps, insertion %.1f ps, port registers %+.1f ps from the mean %.1f ps; %d top registers on its ports from %+.1f to %+.1f ps." \
      $::timing_corner $name $pin $insertion [expr {$pin + $insertion - $mean}] $mean [llength $offsets] \
      [lindex $offsets 0] [lindex $offsets end]]
  }
}
