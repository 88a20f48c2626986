source flow/settings.tcl
source flow/settings_route.tcl
# The ECO round's clock skew repair (TRIAL_SCRIPT) is run on placement estimates of a clock tree
# or global-route database (TRIAL_DB), outside the flow, and the groups' late rising arrivals at
# SS are printed before and after it. The estimate leaves out routing detours, so its figures
# compare two forms of the repair and do not predict the routed tree.
read_db $::env(TRIAL_DB)
set lib_corners {SS TT FF}
source flow/corners.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(TRIAL_OUT)
file mkdir $reports
estimate_parasitics -placement
proc estimate_clock_edits {} {
  estimate_parasitics -placement
  return "placement estimate of every net"
}
proc figures {label} {
  report_worst_slack -max > /dev/null
  set all {}
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [$pin instance]
    if {[get_name [$inst cell]] in $::sram_masters} { continue }
    set t [get_property $pin arrival_max_rise]
    lappend all $t
    dict set arrivals [get_full_name $inst] $t
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  if {![info exists ::port_names]} {
    set data_inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni {clk_core clk_fabric rst_core_n rst_fabric_n}} { lappend data_inputs $port }
    }
    set ::port_names {}
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} { lappend ::port_names [get_full_name [$pin instance]] }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port]} { lappend ::port_names [get_full_name [$pin instance]] }
    }
  }
  set worst 0; set wname -; set lo 1e9; set hi -1e9
  foreach name $::port_names {
    if {![dict exists $arrivals $name]} { continue }
    set t [dict get $arrivals $name]
    if {abs($t-$mean) > $worst} { set worst [expr {abs($t-$mean)}]; set wname $name }
  }
  set groups [dict create]
  dict for {name t} $arrivals {
    if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} { dict lappend groups lane$lane $t } else { dict lappend groups shared $t }
  }
  set line "$label: mean [format %.1f $mean], port worst [format %.1f $worst] ($wname, [llength $::port_names] names)"
  dict for {g ts} [lsort -stride 2 $groups] {
    set s [lsort -real $ts]
    append line [format " %s %.1f-%.1f (%.1f)" $g [lindex $s 0] [lindex $s end] [expr {[lindex $s end]-[lindex $s 0]}]]
  }
  puts "trial: $line"
  puts "trial: SS setup [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene SS] max]*1e12}]] FF hold [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene FF] min]*1e12}]]"
}
figures before
source $::env(TRIAL_SCRIPT)
figures after
puts "trial: stages $skew_added"
