source flow/settings.tcl
source flow/settings_route.tcl
source flow/access_nets.tcl

# LAST REPAIRS ON THE ROUTED DATABASE
# The ECO round routes the whole design again, so a few items can still miss the sign-off limits
# once its route is extracted. This stage finds them on the extracted wires of the ECO round and
# mends each one locally: only the nets that an edit touches, and the nets named for a layout
# marker, are routed again; every other wire stays as it is.
#   - hold below 0 ps at any corner: the hold repair, with every other endpoint set aside;
#   - slew over the pin's limit at any corner (a data net): a buffer halfway to the pins over it;
#   - slew over the specification's 60 ps at a register clock pin at TT: a clock buffer halfway
#     between the leaf driver and its registers, which then drives them all;
#   - a spacing marker that the router did not count: the nets listed for this revision in
#     flow/eco_fix_reroute.txt lose their wires and are routed again, unless the clock skew stage
#     before this one has routed them again already (it reads the same list, and it routes only
#     when it edits; its database then differs from the one it read).
# It reads the clock skew stage's database and extraction. With nothing to mend that database is
# copied unchanged.

set fix_hold_margin 8.0                  ;# ps, reached at every corner by the hold repair
set fix_setup_margin 3.0                 ;# ps, kept by the hold repair
set clock_pin_slew_limit 60.0            ;# ps at TT, the specification's limit at a register clock pin
set fix_slew_buffer BUFx4_ASAP7_75t_L
# Router iterations, counted from 0 to this number, as many as the main route allows. The clock
# tree's non-default rule is set aside on the nets that keep their wires while the router runs
# (see ROUTE).
set fix_route_iterations $route_iterations
set fix_clock_buffer BUFx12_ASAP7_75t_L

read_db $build/5_eco_skew.odb
set lib_corners {SS TT FF}
source flow/corners.tcl
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The clock skew stage writes the extraction of its own route, or a copy of the ECO round's when
# it edits nothing (the threshold swaps between them keep every wire).
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_eco_skew.spef
}
# The constraints are read after the extraction: their port budgets take as reference the register
# at the mean clock arrival when they are read, and with the extraction loaded that is the register
# that sign-off takes. Read before it, on the base revision's last-repairs database of run
# repair-layout, they took another register, 10 ps earlier, and the input path from
# exp_req_addr[12] read +6.3 ps of setup at SS where sign-off reads -3.9 ps.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

proc slack_line {label} {
  set line $label
  foreach corner $::lib_corners {
    append line [format " %s setup_ps %.1f hold_ps %.1f" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  return $line
}

# FINDINGS
# Hold endpoints below the margin at any corner, with their worst slack in ps (the constraints'
# time unit, in which the timer reads and gives slack).
proc hold_ends_below {margin} {
  report_worst_slack -min > /dev/null
  set ends [dict create]
  foreach corner $::lib_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "eco_fix: unreadable hold slack '$slack' at $name"
      }
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 0] > $slack} {
        dict set ends $name [list $slack $pin]
      }
    }
  }
  return $ends
}

# Pins over their slew limit at one corner, from the timer's own table. A line of the table that
# is not read stops the stage.
proc slew_violations {corner} {
  set file $::reports/eco_fix_slew_$corner.txt
  report_check_types -max_slew -violators -corner $corner > $file
  set text [exec cat $file]
  set pins [dict create]
  set in_table 0
  foreach line [split $text "\n"] {
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq ""} {
      set in_table [expr {$in_table && [string trim $line] ne ""}]
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "eco_fix: unread line of the slew table at $corner: '$line'"
    }
    dict set pins $pin [list $limit $slew]
  }
  return $pins
}

proc slew_tt {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf [list [sta::find_scene TT]] max 0 4]
      if {![string is double -strict $text]} {
        error "eco_fix: unreadable slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Register clock pins over the limit at TT, by leaf net.
proc clock_slew_nets {} {
  report_worst_slack -max > /dev/null
  set nets [dict create]
  set count 0
  foreach clock {clk_core clk_fabric} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      incr count
      set slew [slew_tt $pin]
      if {$slew > $::clock_pin_slew_limit} {
        set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        dict lappend nets $name [list [get_full_name $pin] $slew]
      }
    }
  }
  if {$count == 0} {
    error "eco_fix: no register clock pin found"
  }
  return $nets
}

proc findings {} {
  set hold [dict create]
  dict for {name entry} [hold_ends_below 0.0] {
    set slack [lindex $entry 0]
    if {$slack < 0.0} {
      dict set hold $name $slack
    }
  }
  set slew [dict create]
  foreach corner $::lib_corners {
    dict for {pin values} [slew_violations $corner] {
      lassign $values limit value
      if {![dict exists $slew $pin] || [lindex [dict get $slew $pin] 1] < $value} {
        dict set slew $pin [list $limit $value $corner]
      }
    }
  }
  return [list $hold $slew [clock_slew_nets]]
}

proc report_findings {file label found} {
  lassign $found hold slew clock
  puts $file "$label: [dict size $hold] hold endpoints below 0 ps, [dict size $slew] pins over their slew limit, [dict size $clock] clock leaf nets over $::clock_pin_slew_limit ps at TT"
  dict for {name slack} $hold {
    puts $file [format "  hold %s %.2f ps" $name $slack]
  }
  dict for {pin values} $slew {
    puts $file [format "  slew %s %.1f ps against %.1f at %s" $pin [lindex $values 1] [lindex $values 0] [lindex $values 2]]
  }
  dict for {net pins} $clock {
    foreach entry $pins {
      puts $file [format "  clock slew %s %.1f ps on %s" [lindex $entry 0] [lindex $entry 1] $net]
    }
  }
}

# The clock skew stage copies its input when it edits nothing; otherwise it has routed the listed
# nets again with its own edits.
foreach name {5_eco_vt.odb 5_eco_skew.odb} {
  if {![file exists $build/$name]} {
    error "eco_fix: $build/$name not found"
  }
}
set skew_routed [expr {[catch {exec cmp -s $build/5_eco_vt.odb $build/5_eco_skew.odb}] != 0}]
set reroute {}
set listed 0
set file [open flow/eco_fix_reroute.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+\S} $line -> variant name]} {
    error "eco_fix: unread line of flow/eco_fix_reroute.txt: '$line'"
  }
  if {$variant eq $::env(VARIANT)} {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_fix: net $name of flow/eco_fix_reroute.txt not found"
    }
    incr listed
    if {!$skew_routed} {
      lappend reroute $name
    }
  }
}
close $file

set fix_report [open $reports/eco_fix.txt w]
puts $fix_report "input build/$::env(VARIANT)/5_eco_skew.odb; listed nets $listed, [expr {$skew_routed ? {routed again by the clock skew stage} : {to route again here}}]"
puts $fix_report [slack_line before]
set found [findings]
report_findings $fix_report found $found
flush $fix_report
lassign $found hold_found slew_found clock_found
if {[dict size $hold_found] + [dict size $slew_found] + [dict size $clock_found] + [llength $reroute] == 0} {
  puts $fix_report "nothing to mend: the routed database is copied unchanged"
  close $fix_report
  puts "eco_fix: [exec cat $reports/eco_fix.txt]"
  file copy -force $build/5_eco_skew.odb $build/5_eco_fix.odb
  file copy -force $build/5_eco_skew.spef $build/5_eco_fix.spef
  exit
}

# SNAPSHOT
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

set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -start_incremental

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A buffer placed halfway between the net's driver and the centroid of the given loads, which it
# then drives. The net keeps its driver and its other loads.
proc buffer_halfway {net loads master name} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_fix: net [$net getName] has no driver"
  }
  lassign [pin_xy $driver] dx dy
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set cx [expr {$cx + double($x) / [llength $loads]}]
    set cy [expr {$cy + double($y) / [llength $loads]}]
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  $inst setLocation [expr {int(($dx + $cx) / 2)}] [expr {int(($dy + $cy) / 2)}]
  $inst setPlacementStatus PLACED
  return [format "%s (%s) at %.1f %.1f um, %d loads, driver at %.1f %.1f um" $name $master \
    [expr {($dx + $cx) / 2 / $::dbu}] [expr {($dy + $cy) / 2 / $::dbu}] [llength $loads] \
    [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}]]
}

# CLOCK-PIN SLEW
set count 0
dict for {name pins} $clock_found {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco_fix: clock leaf $name is not driven by a buffer"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  puts $fix_report "clock buffer: [buffer_halfway $net $loads $fix_clock_buffer eco_fix_clock_$count]"
  incr count
}

# DATA SLEW
set count 0
set slew_by_net [dict create]
dict for {pin values} $slew_found {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    error "eco_fix: pin $pin of the slew table not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_fix: slew over the limit on clock net [$net getName] at $pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {[$iterm isOutputSignal]} {
    error "eco_fix: slew over the limit at the driver pin $pin"
  }
  dict lappend slew_by_net [$net getName] $iterm
}
dict for {name loads} $slew_by_net {
  puts $fix_report "slew buffer: [buffer_halfway [$block findNet $name] $loads $fix_slew_buffer eco_fix_slew_$count]"
  incr count
}

# HOLD
# The hold repair sees only the endpoints below 0 ps: every other endpoint below the margin is set
# aside by a hold false path for this pass, which is removed after it. The hold false paths are
# counted before and after, and the stage stops if the count differs.
proc hold_false_paths {} {
  set file $::build/eco_fix_hold.sdc
  write_sdc $file
  set count [llength [regexp -all -inline -line {^set_false_path .*-hold} [exec cat $file]]]
  file delete $file
  return $count
}
set hold_now [hold_ends_below $fix_hold_margin]
set repair {}
set others {}
dict for {name entry} $hold_now {
  lassign $entry slack pin
  if {$slack < 0.0} {
    lappend repair $pin
    puts $fix_report [format "  to repair: %s %.2f ps" $name $slack]
  } else {
    lappend others $pin
  }
}
puts $fix_report [format "hold endpoints below %.0f ps after the slew edits: %d below 0 ps, %d set aside" \
  $fix_hold_margin [llength $repair] [llength $others]]
if {[llength $repair] > 0} {
  set exceptions_before [hold_false_paths]
  set cells_before [llength [$block getInsts]]
  if {[llength $others] > 0} {
    set_false_path -hold -to $others
    if {[hold_false_paths] != $exceptions_before + 1} {
      error "eco_fix: the hold false path was not taken"
    }
  }
  unset_dont_use [get_lib_cells $hold_buffers]
  repair_timing -hold -setup_margin $fix_setup_margin -hold_margin $fix_hold_margin \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells $hold_buffers]
  if {[llength $others] > 0} {
    unset_path_exceptions -hold -to $others
  }
  if {[hold_false_paths] != $exceptions_before} {
    error "eco_fix: the hold pass left [expr {[hold_false_paths] - $exceptions_before}] hold false paths behind"
  }
  puts $fix_report [format "hold buffers: %d" [expr {[llength [$block getInsts]] - $cells_before}]]
}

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    lassign [$inst getLocation] x y
    puts $fix_report [format "  new or changed cell %s %s at %.3f %.3f um" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
flush $fix_report

# WIRES TO REDO
# Only the nets that gained or lost a pin, or one of whose cells moved or changed master, and the
# listed nets lose their wires.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    dict set moved $name 1
  }
}
# The cells beside a new or moved cell (within one site pitch of rows above and below, and 1 um
# to each side) get new pin access points once it stands there, and a kept wire that reaches an
# old one stops the router with DRT-1231 (a pin without access point). Their nets lose their
# wires too, and so does every signal net of a cell at whose pin an earlier run of this stage on
# the same input stopped the router with DRT-1231 (flow/access_retry.py, flow/access_nets.tcl).
set near_margin_x [expr {1 * $dbu}]
set near_margin_y [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? $dbu : [[[lindex [$block getRows] 0] getSite] getHeight]}]
set boxes {}
dict for {name flag} $moved {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $near_margin_x}] [expr {[$box yMin] - $near_margin_y}] \
    [expr {[$box xMax] + $near_margin_x}] [expr {[$box yMax] + $near_margin_y}]]
}
set beside [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict set beside $name 1
      break
    }
  }
}
puts $fix_report "cells beside a new or moved cell: [dict size $beside]"
set access_nets [access_list_nets $block $build/eco_fix_access.txt eco_fix]
puts $fix_report "nets of cells at pins without an access point: [llength $access_nets]"
lappend reroute {*}$access_nets
set redo {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_key $net]
                     || [lsearch -exact $reroute $name] >= 0}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set name_of_inst [[$iterm getInst] getName]
      if {[dict exists $moved $name_of_inst] || [dict exists $beside $name_of_inst]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend redo $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $fix_report "changed_cells $changed_insts nets_routed_again [llength $redo]: [lsort $redo]"
flush $fix_report
# ECO_FIX_STOP=1 ends the stage here, to judge the edits without the route; nothing is written.
if {[info exists ::env(ECO_FIX_STOP)] && $::env(ECO_FIX_STOP) eq "1"} {
  close $fix_report
  puts "eco_fix: [exec cat $reports/eco_fix.txt]"
  exit 1
}

# ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt
# The clock tree's non-default rule (twice the spacing on M2 to M5) stays on the nets that are
# routed again, but is taken off the nets that keep their wires while the router runs and put
# back before the database is written. Read back from disk, those nets' kept wires and pin stubs
# show the router's rule check spacing markers against that rule (1,369 of the 1,385 markers
# after iteration 1 of run 5 named a clock net, and 476 of the 508 nets with the rule were named),
# and each iteration ripped up nets beside them all over the die. Their wires do not change.
set ndr_kept [dict create]
set redo_names [dict create]
foreach name $redo {
  dict set redo_names $name 1
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $redo_names [$net getName]]} {
    dict set ndr_kept [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts $fix_report "clock non-default rule set aside during the route on [dict size $ndr_kept] nets that keep their wires"
flush $fix_report
detailed_route -output_drc $reports/eco_fix_drc.rpt -droute_end_iter $fix_route_iterations -verbose 1
dict for {name rule} $ndr_kept {
  [$block findNet $name] setNonDefaultRule $rule
}
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_fix_drc.rpt]]]
puts $fix_report "router markers after iterations 0 to $fix_route_iterations: $violations"

# MARKERS NEAR THE ROUTED NETS
# The router's own rule check, run again over each routed net's extent and 2 um around it, lists
# any marker that names one of them. It is a report, not a check: on a database read back from
# disk this check also marks short M2 stubs (spacing and end-of-line keep-out, 8 in a 14 by 12 um
# window around the corner-spacing marker of run revb-eco) that the router's last iteration and
# the sign-off command's routing check do not count, so the sign-off command judges.
set near 0
set index 0
foreach name $redo {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set margin [expr {2 * $dbu}]
  set file $reports/eco_fix_check_drc.rpt
  drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    -output_file $file -marker_name eco_fix_[incr index]
  foreach {all type srcs} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} [exec cat $file]] {
    if {[lsearch -exact [split [string trim $srcs] " "] "net:$name"] >= 0} {
      puts $fix_report "  marker $type: $srcs"
      incr near
    }
  }
}
puts $fix_report "markers naming a routed net: $near"

write_db $build/5_eco_fix.odb

# RESULT
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco_fix.spef
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_eco_fix.spef
}
puts $fix_report [slack_line after]
set found_after [findings]
report_findings $fix_report "after the route" $found_after
close $fix_report
puts "eco_fix: [exec cat $reports/eco_fix.txt]"
lassign $found_after hold_after slew_after clock_after
if {[dict size $hold_after] + [dict size $slew_after] + [dict size $clock_after]} {
  # make removes the failed target, so a copy is kept to be read.
  file copy -force $build/5_eco_fix.odb $build/5_eco_fix.failed.odb
  error "eco_fix: items left after the route, see $reports/eco_fix.txt"
}
