source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_drc.rpt]]]
puts "route: $violations violations left"

write_db $build/5_route.odb
