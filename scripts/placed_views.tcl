# Netlist and estimated parasitics of a placed database, laid out like a sign-off run's folder

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set out $::env(VIEWS_DIR)
file mkdir $out/layout $out/parasitics

# Names
# The tree builder escapes the slashes of names under a kept module, and the extracted files keep
# them plain, so they are made plain here as well.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
write_db $out/layout/final.odb

# Netlist without physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v

# Parasitics
# Placement estimates have one set of layer values, so every corner gets the same file. Names that
# hold a slash get the divider '|', as in the extracted files, so that the reader takes the slash
# as part of the name.
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
set spef [open $out/parasitics/estimate.spef]
set text [read $spef]
close $spef
file delete $out/parasitics/estimate.spef
set ports [string first "*D_NET" $text]
if {[regexp -line {^\*D_NET \S*[^\\\s]/} [string range $text $ports [expr {$ports + 2000000}]]]} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
foreach corner $::env(CORNERS) {
  set spef [open $out/parasitics/$corner.spef w]
  puts -nonewline $spef $text
  close $spef
}
puts "PLACED VIEWS [$block getName]: $out/layout, parasitics for $::env(CORNERS)"
