source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/4_cts.odb
set lib_corners {SS FF}
source flow/corners.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
set reports $build/reports
# The router writes its congestion report when the first pass overflows, before the extra
# iterations that may remove the overflow, and leaves it in place when they do. The overflow is
# therefore read from the final congestion table (GRT-0096) of the route's own output, and the
# report is kept under a name of its own beside it.
proc final_overflow {text label} {
  set total ""
  set final 0
  foreach line [split $text "\n"] {
    if {[string match "*GRT-0096*" $line]} {
      set final 1
    } elseif {$final && [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> h v total]} {
      set final 0
    }
  }
  if {$total eq ""} {
    error "grt: no final congestion table in the output of $label"
  }
  return $total
}
file delete -force $reports/grt_congestion.rpt $reports/grt_congestion_first.rpt $reports/grt_congestion_incremental.rpt
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_first.rpt
set first_overflow [final_overflow [utl::teeStringEnd] "the first global route"]
puts "grt: first global route, final overflow $first_overflow"

# REPAIR
# Repair runs on global-route parasitics, and the changed nets are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_buffers]
global_connect
detailed_placement
# The incremental route prints no congestion table; it writes its report only when overflow
# remains after it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_incremental.rpt
check_placement -verbose
source flow/check_supplies.tcl

# REPORTS
estimate_parasitics -global_routing
set out [open $reports/grt_timing.txt w]
foreach corner $lib_corners {
  puts $out [format "%s setup_ps %.1f hold_ps %.1f" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
}
close $out
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
puts "grt: [exec cat $reports/grt_timing.txt]"

write_db $build/5_grt.odb

# Overflow stops the flow here, after the database is written for inspection.
if {$first_overflow > 0} {
  error "grt: the first global route ends with an overflow of $first_overflow, see $reports/grt_congestion_first.rpt"
}
if {[file exists $reports/grt_congestion_incremental.rpt]} {
  error "grt: the incremental route after repair overflows, see $reports/grt_congestion_incremental.rpt"
}
puts "grt: no overflow"
