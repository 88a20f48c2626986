source flow/settings.tcl
source flow/settings_route.tcl

read_db $build/3_place.odb
set lib_corners {SS FF}
source flow/corners.tcl
set_dont_use $dont_use
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at M2's resistance. The tree runs on M4 to M7, so M5 stands
# for it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from their lane's
# registers. Their clock pins are taken off before the tree and hung on the register tree after.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# CLOCK TREES
# The builder's dummy loads stop it with CTS-0118 once two corners are loaded, so it balances
# with buffers alone.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc early_arrival {pin_name} {
  set early ""
  foreach vertex [[sta::find_pin [string map {\\ {}} $pin_name]] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$early eq "" || $arrival < $early} {
        set early $arrival
      }
    }
  }
  if {$early eq "" || $early <= 0.0} {
    error "cts: no clock arrival at $pin_name"
  }
  return $early
}

set dbu [$block getDbUnitsPerMicron]
source flow/groups.tcl
source flow/clock_balance.tcl
source flow/clock_recentre.tcl
detailed_placement

# SRAM CLOCK TAPS
# Each SRAM takes the clk_core tree net, near its clock pin, whose early arrival is closest to the
# lane registers' mean less the SRAM lead. The lead gives the SRAM inputs their hold time from
# registers that launch on the same edge. Early arrivals are the fast corner's.
proc tree_nets {root_net} {
  # Buffers and inverters below the root, without passing a clock gate
  set nets [list $root_net]
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The arrivals are searched only once timing is updated.
sta::set_cmd_scene [sta::find_scene FF]
report_worst_slack -min > /dev/null
set taps {}
foreach net [tree_nets [$block findNet clk_core]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  lappend taps [list $net [early_arrival "[$inst getName]/[[$driver getMTerm] getName]"] $x $y]
}

# Registers outside the lanes set the front-end SRAMs' reference.
proc lane_of {inst} {
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    return $lane
  }
  return shared
}

set lane_arrivals [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    dict lappend lane_arrivals [lane_of $inst] [early_arrival "[$inst getName]/CLK"]
  }
}

# The taps that arrive early enough lie near the trunk, far from most SRAMs, so each SRAM gets a
# buffer at its tap and a second at its clock pin, joined by one long wire. The estimate of the
# branch's delay is corrected by the measured arrival, and the tap chosen again, twice.
proc lane_mean {inst} {
  set arrivals [dict get $::lane_arrivals [lane_of $inst]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc choose_tap {inst correction} {
  set target [expr {[lane_mean $inst] - $::sram_clock_lead}]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  foreach tap $::taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $::sram_tap_distance} {
      continue
    }
    set predicted [expr {$arrival + $::sram_branch_delay + $::sram_wire_delay * $distance + $correction}]
    set cost [expr {abs($target - $predicted) + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $predicted $tap_x $tap_y]
    }
  }
  if {$best eq ""} {
    error "cts: no clock net within $::sram_tap_distance um of [$inst getName]"
  }
  return [lrange $best 1 end]
}

set db [ord::get_db]
set tap_master [$db findMaster $sram_tap_buffer]
set pin_master [$db findMaster $sram_pin_buffer]
set branches {}
set index 0
foreach entry $srams {
  set inst [lindex $entry 0]
  lassign [choose_tap $inst 0.0] net predicted tap_x tap_y
  lassign [[$inst findITerm clk] getAvgXY] found x y

  set tap_buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_branch_$index"]
  $branch setSigType CLOCK
  [$tap_buffer findITerm A] connect $net
  [$tap_buffer findITerm Y] connect $branch

  set pin_buffer [odb::dbInst_create $block $pin_master "sram_clock_pin_$index"]
  $pin_buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $pin_buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "sram_clock_leaf_$index"]
  $leaf setSigType CLOCK
  [$pin_buffer findITerm A] connect $branch
  [$pin_buffer findITerm Y] connect $leaf
  [$inst findITerm clk] connect $leaf
  lappend branches [list $inst $tap_buffer $predicted 0.0]
  incr index
}

# SRAM LEAD
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -min > /dev/null
  set lead_report [open $build/reports/cts_sram_lead.txt w]
  puts $lead_report "sram lane_mean_ps sram_ps lead_ps"
  set next {}
  foreach branch $branches {
    lassign $branch inst tap_buffer predicted correction
    set mean [lane_mean $inst]
    set arrival [early_arrival "[$inst getName]/clk"]
    puts $lead_report [format "%s %.1f %.1f %.1f" [$inst getName] $mean $arrival [expr {$mean - $arrival}]]
    set correction [expr {$correction + $arrival - $predicted}]
    if {$round < 2} {
      lassign [choose_tap $inst $correction] net predicted tap_x tap_y
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect $net
      $tap_buffer setLocation $tap_x $tap_y
      $tap_buffer setPlacementStatus PLACED
    }
    lappend next [list $inst $tap_buffer $predicted $correction]
  }
  set branches $next
  close $lead_report
}
puts "cts: SRAM leads\n[exec cat $build/reports/cts_sram_lead.txt]"

source flow/scan_reorder.tcl

# REPAIR
# The constraints are read again now that the tree is built, so that the port budgets count from
# the registers' mean arrival. The scan enable is left free here so that hold is repaired on the
# shift paths too.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_buffers]

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
source flow/check_supplies.tcl

# REPORTS
estimate_parasitics -placement
set reports $build/reports
set out [open $reports/cts_timing.txt w]
foreach corner $lib_corners {
  puts $out [format "%s setup_ps %.1f hold_ps %.1f" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
}
close $out
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
puts "cts: [exec cat $reports/cts_timing.txt]"

write_db $build/4_cts.odb
