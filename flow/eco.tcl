source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/5_route.odb
# Typical joins slow and fast, since sign-off judges hold at each of the three.
set lib_corners {SS TT FF}
source flow/corners.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports

# EXTRACTED PARASITICS
# The routed wires, extracted with the kit's rules as sign-off does, are read for each corner.
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_route.spef
}

proc slack_line {label} {
  set line $label
  foreach corner $::lib_corners {
    append line [format " %s setup_ps %.1f hold_ps %.1f" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  return $line
}

set eco_report [open $reports/eco.txt w]
puts $eco_report [slack_line before]

# SNAPSHOT
# Each instance's master, location and orientation, and each net's pins, as routed.
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set inst_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_key $net]
  }
}

# REPAIR
# Small margins, since the parasitics are sign-off's own.
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -start_incremental
source flow/clock_skew_eco.tcl
source flow/clock_slew_eco.tcl

# WIRE LOAD OF NEW CLOCK NETS
# Nets made by the clock edits have no extracted wire, and read as bare pin loads they hid clock
# lateness from hold repair in run eco-split. Each gets the capacitance of its half perimeter at
# the platform's clock wire estimate until the closing extraction. A placement estimate cannot
# serve here, because with the incremental global route open, setup repair then builds its trees
# from global routes and stops (RSZ-0074).
set clock_wire_cap 0.1445                ;# fF per um
set clock_loaded_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $net_before [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set sta_net [sta::find_net [string map {\\ {}} [$net getName]]]
  set_load -wire_load [expr {$half_perimeter * $clock_wire_cap}] $sta_net
  lappend clock_loaded_nets $sta_net
}
puts $eco_report "new clock nets given a wire load: [llength $clock_loaded_nets]"

# The whole design is routed again below, so slew is repaired with a margin.
set eco_slew_margin 10                   ;# percent of the limit
# test_mode is held at 0 in the functional constraints, and repair skips a net under case
# analysis, so its tree is freed for the design repair alone (slew and capacitance).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
source flow/long_wire_eco.tcl
# The whole design is routed again below, which moves setup slack by a few picoseconds either
# way, so setup is repaired to a margin that covers it.
set eco_reroute_setup_margin 8           ;# ps
repair_timing -setup -skip_pin_swap -setup_margin [expr {max($eco_setup_margin, $eco_reroute_setup_margin)}]
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -setup_margin 0 -hold_margin [expr {max($eco_hold_margin, $skew_hold_margin)}] -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_buffers]

# LEGALIZATION
# Cells that kept their master stay where they are, so only new and resized cells move.
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq [inst_key $inst]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed_insts
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose

# WIRES TO REDO
# Nets that gained or lost a pin, or one of whose cells moved or changed master, are counted.
# Every signal and clock wire is then destroyed and routed again from the incremental global
# route's guides. Destroying only the touched nets' wires stopped the router in its third
# iteration with DRT-1231 (a pin without access point) on scan pins of cells the ECO had not
# touched: pin access runs again over the whole design, and the kept wires of untouched nets
# reached pins whose access had changed next to legalized cells. The router's ECO pass already
# assigned tracks for every net and took as long as a first route, so the whole route costs no
# more time, and it leaves no wire at a stale access point.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    dict set moved $name 1
  }
}
set touched_nets 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_key $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  incr touched_nets $touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $eco_report "changed_cells $changed_insts nets_touched $touched_nets wires_destroyed $destroyed"

# ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_drc.rpt]]]
puts $eco_report "violations $violations"

write_db $build/5_eco.odb

# RESULT
# The database is written first, since extraction drops the router's patches. The patched wires
# are extracted again for the closing figures.
foreach sta_net $clock_loaded_nets {
  set_load -wire_load 0 $sta_net
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_eco.spef
}
puts $eco_report [slack_line after]
close $eco_report
puts "eco: [exec cat $reports/eco.txt]"
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
if {$violations} {
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}
