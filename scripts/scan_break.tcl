# Copy of a stitched database with one scan connection cut, which the scan shift simulation must catch

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Next flop on the chain, through port and hold buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# The scan input of the chain's hundredth flop is left open
set net [[$block findBTerm "scan_in\[$::env(SCAN_BREAK_CHAIN)\]"] getNet]
for {set step 1} {$step <= 100} {incr step} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    utl::error FLW 931 "Scan break: chain $::env(SCAN_BREAK_CHAIN) ends after [expr {$step - 1}] flops."
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
utl::info FLW 932 "Scan break: scan input of [$flop getName] left open."

write_db $::env(SCAN_BROKEN_DB)
