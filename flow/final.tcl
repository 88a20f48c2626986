source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_route.odb

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
source flow/check_supplies.tcl

# ANTENNAS
set reports $build/reports
check_antennas -report_file $reports/final_antenna.rpt

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "final: written"
