source flow/settings.tcl
source flow/settings_route.tcl

# LAST SETUP MISSES BY THRESHOLD SWAP
# The ECO round routes the whole design again, which leaves a few setup misses of some
# picoseconds at SS. Here cells on those paths trade their LVT flavour for SLVT. The flavours share
# their footprint, pins and obstructions and differ only in the implant layer, so the routed wires
# stay as they are and the extraction of the ECO round still holds: no cell moves and no wire is
# redone. A swap is kept only when it raises its endpoint's setup slack and leaves the worst hold
# slack at TT and FF no lower than it was or than the hold floor.

# SETTINGS
set vt_setup_target 3.0                  ;# ps at SS, the slack sought at every endpoint
set vt_hold_floor 1.0                    ;# ps, hold slack a swap may reach at TT and FF
set vt_max_swaps 200                     ;# a bound on the work, far above the expected count

read_db $build/5_eco.odb
set lib_corners {SS TT FF}
source flow/corners.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
foreach corner $lib_corners {
  read_spef -corner $corner $build/5_eco.spef
}
set reports $build/reports
set db [ord::get_db]

proc worst {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}

proc slack_line {label} {
  set line $label
  foreach corner $::lib_corners {
    append line [format " %s setup_ps %.1f hold_ps %.1f" $corner [worst $corner max] [worst $corner min]]
  }
  return $line
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -corner SS]
  if {[llength $ends] == 0} {
    error "eco_vt: no path to [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# The SLVT master of an LVT cell that is free to use, or nothing.
proc slvt_master {inst} {
  set name [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} fast]} {
    return ""
  }
  if {[regexp {^(HB|DLY|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$fast]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return $fast
}

set report [open $reports/eco_vt.txt w]
puts $report [slack_line before]
# The annotation is read before any swap, so that a swap that drops a net's parasitics shows.
report_parasitic_annotation > $reports/eco_vt_annotation_before.txt

set swaps 0
set tried [dict create]
while {$swaps < $vt_max_swaps} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $vt_setup_target]
  if {[llength $ends] == 0} {
    break
  }
  # The path ends are read out first: the next timing query frees them.
  set paths {}
  foreach end $ends {
    # Cells of the data path, the slowest stage first. The points start at the launching
    # register's clock pin, so the clock network is not among them.
    set stages {}
    set last_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list [expr {$arrival - $last_arrival}] [get_full_name [get_cells -of_objects $pin]]]
      }
      set last_arrival $arrival
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $stages]
  }
  set progress 0
  foreach path $paths {
    lassign $path endpoint_name stages
    set endpoint [get_pins -quiet $endpoint_name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set name [lindex $stage 1]
      set inst [get_cells $name]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set fast [slvt_master $inst]
      if {$fast eq ""} {
        continue
      }
      set slow [get_property $inst ref_name]
      set setup_before [endpoint_slack $endpoint]
      set hold_before [dict create TT [worst TT min] FF [worst FF min]]
      replace_cell $inst $fast
      set setup_after [endpoint_slack $endpoint]
      set keep [expr {$setup_after > $setup_before}]
      foreach corner {TT FF} {
        set floor [expr {min([dict get $hold_before $corner], $vt_hold_floor)}]
        if {[worst $corner min] < $floor} {
          set keep 0
        }
      }
      if {$keep} {
        incr swaps
        set progress 1
        puts $report [format "swap %s %s -> %s endpoint %s setup_ps %.1f -> %.1f" $name $slow $fast \
          $endpoint_name $setup_before $setup_after]
        break
      } else {
        replace_cell $inst $slow
      }
    }
  }
  if {!$progress} {
    break
  }
}

puts $report "setup swaps $swaps"

# LAST HOLD MISSES BY THRESHOLD SWAP
# The ECO round's hold repair times the clock nets it has just edited without their wires, so
# registers behind a split or staged leaf can come out short of hold once routed. Cells on those
# paths move one flavour slower, SLVT to LVT and then LVT to RVT, which slows them with no wire
# touched. RVT is taken only for inverters and buffers, whose RVT timing is loaded for the port
# driver, and never for flip-flops or the clock tree. The kit's RVT abstracts differ from the LVT
# ones only in the threshold implant layer. A swap is kept only when it raises its endpoint's hold
# slack and leaves the worst setup slack at SS no lower than it was or than the setup target.
set vt_hold_target 2.0                   ;# ps at each corner
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

proc hold_slack {pin corner} {
  set ends [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {[llength $ends] == 0} {
    error "eco_vt: no hold path to [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# The next slower master of a data-path cell, or nothing.
proc slower_master {inst} {
  set name [get_property $inst ref_name]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slow]} {
    set cells [get_lib_cells -quiet */$slow]
    if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
      return ""
    }
    return $slow
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slow] && [regexp {^(INV|BUF|HB)} $name]} {
    if {[llength [get_lib_cells -quiet */$slow]] == 0 || [[ord::get_db] findMaster $slow] eq "NULL"} {
      return ""
    }
    return $slow
  }
  return ""
}

set hold_swaps 0
set hold_tried [dict create]
while {$hold_swaps < $vt_max_swaps} {
  set paths {}
  foreach corner $lib_corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $vt_hold_target] {
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend paths [list $corner [get_full_name [get_property $end endpoint]] [lrange $cells 1 end]]
    }
  }
  if {[llength $paths] == 0} {
    break
  }
  set progress 0
  foreach path $paths {
    lassign $path corner endpoint_name cells
    set endpoint [get_pins -quiet $endpoint_name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports $endpoint_name]
    }
    foreach name $cells {
      set inst [get_cells $name]
      set fast [get_property $inst ref_name]
      if {[dict exists $hold_tried "$name $fast"]} {
        continue
      }
      dict set hold_tried "$name $fast" 1
      set slow [slower_master $inst]
      if {$slow eq ""} {
        continue
      }
      set hold_before [hold_slack $endpoint $corner]
      set setup_floor [expr {min([worst SS max], $vt_setup_target)}]
      replace_cell $inst $slow
      set hold_after [hold_slack $endpoint $corner]
      if {$hold_after > $hold_before && [worst SS max] >= $setup_floor} {
        incr hold_swaps
        set progress 1
        puts $report [format "hold swap %s %s -> %s endpoint %s %s hold_ps %.1f -> %.1f" $name $fast $slow \
          $endpoint_name $corner $hold_before $hold_after]
      } else {
        replace_cell $inst $fast
      }
    }
  }
  if {!$progress} {
    break
  }
}
puts $report "hold swaps $hold_swaps"

report_parasitic_annotation > $reports/eco_vt_annotation_after.txt
puts $report [slack_line after]
close $report
puts "eco_vt: [exec cat $reports/eco_vt.txt]"
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_vt_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/eco_vt_hold_paths.txt

write_db $build/5_eco_vt.odb

# Swapped cells keep their nets' parasitics; a swap that lost them would show here.
set unannotated_before [exec cat $reports/eco_vt_annotation_before.txt]
set unannotated_after [exec cat $reports/eco_vt_annotation_after.txt]
if {$unannotated_before ne $unannotated_after} {
  error "eco_vt: parasitic annotation changed by the swaps, see $reports/eco_vt_annotation_after.txt"
}
if {[worst SS max] < 0} {
  error "eco_vt: setup at SS still [format %.1f [worst SS max]] ps after $swaps swaps"
}
foreach corner $lib_corners {
  if {[worst $corner min] < 0} {
    puts [format "eco_vt: hold at %s still %.1f ps after %d swaps" $corner [worst $corner min] $hold_swaps]
  }
}
