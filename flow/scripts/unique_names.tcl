# Nets that share an instance's name get a suffix
# Databases whose clock hooks named a buffer and its output net alike can't be written as Verilog that
# Yosys reads, so such nets are renamed on the final database. Connectivity and layout are unchanged.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 940 "Unique names: $renamed nets renamed."

if {$renamed} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_verilog $::env(RESULTS_DIR)/6_final.v
}
