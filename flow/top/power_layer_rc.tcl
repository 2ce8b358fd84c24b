# Top final report hook

# Set the power layers' resistance
# Give M8 and M9 the extraction rules' sheet resistance, since the platform leaves them at zero and PSM-0021 stops the report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename nets that share an instance's name
# Verilog gives instances and nets one namespace, and the kept port
# buffers of top run 10 (port_out_N) drove nets of their own names, so
# Yosys could not read the final netlist. The nets get a suffix before
# the final database and netlist are written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 979 "final: $renamed nets renamed apart from instances of their names"
