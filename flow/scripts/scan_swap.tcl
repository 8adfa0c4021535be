# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Pipelined scan enable
# Its stages stay plain flops. The last one feeds no other stage, and synthesis puts an
# inverter behind its QN, so the enable is the net behind that inverter.
proc stage_output {inst} {
  set net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set inverter [[lindex $loads 0] getInst]
  if {[string match INV* [[$inverter getMaster] getName]]} {
    return [[$inverter findITerm Y] getNet]
  }
  return $net
}

set stages {}
foreach inst [$block getInsts] {
  if {[string match "*scan_enable*" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend stages $inst
  }
}
set last_stages {}
foreach stage $stages {
  set feeds_stage 0
  foreach iterm [[stage_output $stage] getITerms] {
    if {[lsearch -exact $stages [$iterm getInst]] >= 0} {
      set feeds_stage 1
    }
  }
  if {!$feeds_stage} {
    lappend last_stages $stage
  }
}
if {[llength $last_stages] != 1} {
  utl::error FLW 913 "Scan swap: [llength $stages] scan enable stages with [llength $last_stages] last ones, one expected."
}
set scan_enable [stage_output [lindex $last_stages 0]]

# The clock gates' test enables show that the net has the enable's polarity
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 914 "Scan swap: clock gate [$inst getName] has its test enable on [[[$inst findITerm SE] getNet] getName], not on [$scan_enable getName]."
  }
}

# Scan twins: plain flop, scan flop, and whether the plain one drives Q
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s 0
  {^DFFHQx(4)_ASAP7_75t_(\w+)$}      SDFHx%s_ASAP7_75t_%s 1
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} SDFLx%s_ASAP7_75t_%s 0
  {^DFFLQx(4)_ASAP7_75t_(\w+)$}      SDFLx%s_ASAP7_75t_%s 1
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {pattern scan_name has_q} $twins {
    if {[regexp $pattern $master_name -> drive vt]} {
      set twin [format $scan_name $drive $vt]
      break
    }
  }
  if {$twin eq ""} {
    continue
  }

  # Synchronizer first stages and the scan enable's stages stay plain flops
  set name [$inst getName]
  if {[string match "*sync_stage1*" $name] || [lsearch -exact $stages $inst] >= 0} {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$flop findITerm CLK] connect [dict get $connections CLK]
  [$flop findITerm D] connect [dict get $connections D]
  [$flop findITerm SE] connect $scan_enable

  # A flop with Q gets an inverter behind the scan flop's QN, so that its loads see the same value
  if {$has_q} {
    set q_net [dict get $connections Q]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  } else {
    set qn_net [dict get $connections QN]
    [$flop findITerm QN] connect $qn_net
  }

  # The scan input loops back to the flop's own QN until the chains are stitched
  [$flop findITerm SI] connect $qn_net
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops, $inverted with an output inverter, [llength $kept] synchronizer and scan enable stages kept, enable on [$scan_enable getName]."
