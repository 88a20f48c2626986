source flow/settings.tcl
source flow/settings_route.tcl

read_db $::env(FINAL_INPUT)

# CLOCK TREE THRESHOLD
# Wire repair on the clock nets may pick SLVT buffers, and the tree must be LVT. The flavours
# share their footprint and pins, so the swap needs no new routing.
set db [ord::get_db]
set block [ord::get_db_block]
set queue [list [$block findNet clk_core] [$block findNet clk_fabric]]
set seen [dict create]
set swapped 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] ||
        ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} lvt_name]} {
      $inst swapMaster [$db findMaster $lvt_name]
      incr swapped
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "final: $swapped SLVT clock cells swapped to LVT"

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires. Each threshold
# flavour needs fillers of its own implant. RVT is present only when the hold swaps used it.
set fillers [concat $filler_cells [string map {_L _SL} $filler_cells]]
if {[$db findMaster [string map {_L _R} [lindex $filler_cells 0]]] ne "NULL"} {
  lappend fillers {*}[string map {_L _R} $filler_cells]
}
filler_placement $fillers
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
