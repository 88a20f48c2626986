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

# WIRES OF EDITED CLOCK NETS
# A clock net made by the clock edits has no extracted wire, and one that gained or lost a pin
# keeps the extraction of its old pins, with no wire to a new one. In run eco-rvt the three nets
# that fed new BUFx2 stages read 0.0 ps of wire to those stages and 2.0, 4.7 and 2.7 ps once
# routed, so hold repair saw their registers clocked about 11 ps early and left a scan hop 1 ps
# short. Each such net takes its placement estimate (a Steiner tree of its pins at the platform's
# wire RC, flow/eco_clock_estimate.tcl, run on the edited database in a session of its own) in
# place of its extraction, and every other net keeps its extraction (flow/spef_merge.py); the
# merged file is read at each corner until the closing extraction. The clock skew repair calls
# this after its edits, so that its closing figures and the slew repair after it read the
# estimates, and the stage calls it again after the slew repair.
proc estimate_clock_edits {} {
  set new 0
  set edited 0
  set names {}
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::net_before $name]} {
      incr new
    } elseif {[dict get $::net_before $name] ne [net_key $net]} {
      incr edited
    } else {
      continue
    }
    set sta_net [sta::find_net [string map {\\ {}} $name]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: clock net $name not found in the timing graph"
    }
    lappend names $name
    lappend nets $sta_net
  }
  if {[llength $names] == 0} {
    return "none"
  }
  set before [clock_load_arrival $nets]
  set stem $::build/eco_clock_edits
  write_db $stem.odb
  set file [open $stem.nets w]
  puts $file [join $names "\n"]
  close $file
  file delete -force $stem.estimate.spef
  set ::env(ECO_ESTIMATE_DB) $stem.odb
  set ::env(ECO_ESTIMATE_SPEF) $stem.estimate.spef
  exec openroad -threads 4 -no_init -exit flow/eco_clock_estimate.tcl >& $stem.estimate.log
  exec python3 flow/spef_merge.py $::build/5_route.spef $stem.estimate.spef $stem.nets $stem.spef >& $stem.merge.log
  puts "eco: [exec cat $stem.merge.log]"
  foreach corner $::lib_corners {
    read_spef -corner $corner $stem.spef
  }
  return [format "%d new, %d edited, their loads' mean late arrival %.1f ps before and %.1f after" \
    $new $edited $before [clock_load_arrival $nets]]
}

proc clock_load_arrival {nets} {
  report_worst_slack -max > /dev/null
  set sum 0.0
  set count 0
  foreach sta_net $nets {
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        error "eco: unreadable clock arrival '$time' at [get_full_name $pin]"
      }
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# REPAIR
# Small margins, since the parasitics are sign-off's own.
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -start_incremental
source flow/clock_skew_eco.tcl
source flow/clock_slew_eco.tcl
puts $eco_report "clock nets given an estimated wire: [estimate_clock_edits]"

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

# ENDPOINTS ACROSS LEAVES
# The clock nets edited above are timed on placement estimates, and the whole design is routed
# again below. In run eco-estimate the routed clock arrivals at FF came out from 22.0 ps earlier to
# 5.0 ps later than the estimates the repair above saw, by whole gated subtrees at once (the
# registers under the edited leaves clkbuf_leaf_13 and clkbuf_leaf_25 and their clock gates moved
# 10 to 22 ps earlier together). A hold check between two registers of one leaf net moves with
# both and lost at most 5.0 ps of slack from repair to route; one between registers of two leaf
# nets, or from an input, lost up to 17.1 ps, and a lane 2 scan hop repaired to the 10 ps margin
# ended at -0.081 ps. So register data pins whose launch is a register on another clock net, or
# an input, take a wider margin here; setup keeps the margin of the repair above, which the route
# needs. For this pass alone every other endpoint below that margin is set aside by a hold false
# path, which is removed after it; the hold false paths are counted before and after, and the
# stage stops if the count differs.
set cross_leaf_hold_margin 20.0          ;# ps

proc hold_ends_below {margin} {
  set ends [dict create]
  foreach corner $::lib_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {![dict exists $ends $name]} {
        dict set ends $name [list $pin [get_property $end startpoint]]
      }
    }
  }
  return $ends
}

# The clock net at a register pin's CLK, or nothing for a port or a cell with no CLK pin.
proc register_clock_net {pin} {
  if {![regexp {/} [get_full_name $pin]]} {
    return ""
  }
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc hold_false_paths {} {
  set file $::build/eco_cross_leaf.sdc
  write_sdc $file
  set count [llength [regexp -all -inline -line {^set_false_path .*-hold} [exec cat $file]]]
  file delete $file
  return $count
}

proc worst_hold_of {pins} {
  set line ""
  foreach corner $::lib_corners {
    set worst ""
    foreach pin $pins {
      set ends [find_timing_paths -to $pin -path_delay min -corner $corner]
      if {[llength $ends] == 0} {
        error "eco: no hold path to [get_full_name $pin]"
      }
      set slack [get_property [lindex $ends 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %s %.1f ps" $corner $worst]
  }
  return $line
}

set cross {}
set others {}
dict for {name ends} [hold_ends_below $cross_leaf_hold_margin] {
  lassign $ends pin start
  set capture_net [register_clock_net $pin]
  set launch_net [register_clock_net $start]
  set port_launch [expr {![regexp {/} [get_full_name $start]]}]
  if {$capture_net ne "" && [regexp {/(D|SI)$} $name] && ($port_launch || ($launch_net ne "" && $launch_net ne $capture_net))} {
    lappend cross $pin
  } else {
    lappend others $pin
  }
}
puts $eco_report [format "endpoints below %.0f ps: %d across leaves, %d others set aside" \
  $cross_leaf_hold_margin [llength $cross] [llength $others]]
if {[llength $cross] > 0} {
  puts $eco_report "worst hold across leaves before:[worst_hold_of $cross]"
  set exceptions_before [hold_false_paths]
  set cells_before [llength [$block getInsts]]
  if {[llength $others] > 0} {
    set_false_path -hold -to $others
    if {[hold_false_paths] != $exceptions_before + 1} {
      error "eco: the hold false path of the pass across leaves was not taken"
    }
  }
  repair_timing -hold -setup_margin [expr {max($eco_setup_margin, $eco_reroute_setup_margin)}] \
    -hold_margin $cross_leaf_hold_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $others] > 0} {
    unset_path_exceptions -hold -to $others
  }
  if {[hold_false_paths] != $exceptions_before} {
    error "eco: the pass across leaves left [expr {[hold_false_paths] - $exceptions_before}] hold false paths behind"
  }
  puts $eco_report [format "hold buffers across leaves: %d" [expr {[llength [$block getInsts]] - $cells_before}]]
  puts $eco_report "worst hold across leaves after:[worst_hold_of $cross]"
}
puts $eco_report [slack_line "after hold repair"]
set_dont_use [get_lib_cells $hold_buffers]

# CLOCK ARRIVALS AS REPAIRED
# Each register's clock arrival, late (the slow corner's) and early (the fast corner's), as timing
# repair saw it. The closing extraction compares them with the routed wires, which shows how far
# the estimates of the edited clock nets were off.
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [list \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
set arrivals_repaired [clock_arrivals]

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_eco.spef
}
puts $eco_report [slack_line after]
set shifts {}
dict for {name times} [clock_arrivals] {
  if {![dict exists $arrivals_repaired $name]} {
    continue
  }
  lassign [dict get $arrivals_repaired $name] late early
  lassign $times late_routed early_routed
  foreach value [list $late $early $late_routed $early_routed] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "eco: unreadable clock arrival '$value' at $name"
    }
  }
  lappend shifts [list [expr {$early_routed - $early}] [expr {$late_routed - $late}] $name]
}
if {[llength $shifts] == 0} {
  error "eco: no register clock arrival to compare"
}
set shifts [lsort -real -index 0 $shifts]
set sum 0.0
foreach shift $shifts {
  set sum [expr {$sum + [lindex $shift 0]}]
}
puts $eco_report [format "clock arrival routed minus as repaired, early (FF): %d registers, mean %.1f ps, from %.1f to %.1f ps" \
  [llength $shifts] [expr {$sum / [llength $shifts]}] [lindex $shifts 0 0] [lindex $shifts end 0]]
foreach shift [lrange [lreverse $shifts] 0 9] {
  puts $eco_report [format "  later by %.1f ps early, %.1f ps late: %s" {*}$shift]
}
close $eco_report
puts "eco: [exec cat $reports/eco.txt]"
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
if {$violations} {
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}
