# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, which costs
# hundreds of hold buffers. The pins are taken off vclk here and join a register leaf after the tree.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {![llength $port] || ![get_property [lindex $port 0] is_register_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree."
