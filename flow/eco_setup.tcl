source flow/settings.tcl
source flow/settings_route.tcl

# LAST SETUP MISSES, TIMED ONE CORNER PER SESSION
# The repair stages before this one time SS, TT and FF in one session, and sign-off times each
# corner in a session of its own, with its extraction read before the constraints. This stage
# times as sign-off does, one corner per session:
#   step setup (SS): cells on paths below the setup target trade their LVT flavour for SLVT, as in
#     the threshold-swap stage (flow/eco_vt.tcl). A swap is kept when it raises its endpoint's
#     setup slack and leaves the worst hold slack at SS no lower than it was or than the floor.
#   step hold (TT, then FF, each alone): every hold path below the floor that runs through a
#     swapped cell gets that cell back, until no such path is left.
#   step report (SS alone again): setup and hold after the steps, written to the report; a setup
#     miss left at SS fails the stage.
# The flavours share their footprint, pins and obstructions, so no wire changes and the extraction
# of the last-repairs stage still holds. The swaps are listed in $build/eco_setup_swaps.txt
# between the steps.

# SETTINGS
set setup_target 3.0                     ;# ps at SS, the slack sought at every endpoint
set hold_floor 1.0                       ;# ps, hold slack a swap may reach at any corner
set max_swaps 200                        ;# a bound on the work, far above the expected count

set step $::env(ECO_SETUP_STEP)
set corner [expr {$step eq "hold" ? $::env(ECO_SETUP_CORNER) : "SS"}]
set input [expr {$step eq "setup" ? "$build/5_eco_fix.odb" : "$build/5_eco_setup.odb"}]
set swaps_file $build/eco_setup_swaps.txt
set reports $build/reports

read_db $input
set lib_corners [list $corner]
source flow/corners.tcl
set_dont_use $dont_use
read_spef -corner $corner $build/5_eco_fix.spef
# The constraints are read after the extraction, as sign-off reads them: their port budgets take
# as reference the register at the mean clock arrival when they are read.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]

proc worst {kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $::corner] $kind] * 1e12}]
}

proc slack_line {label} {
  return [format "%s %s setup_ps %.1f hold_ps %.1f" $label $::corner [worst max] [worst min]]
}

proc endpoint_slack {pin kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind -corner $::corner]
  if {[llength $ends] == 0} {
    error "eco_setup: no $kind path to [get_full_name $pin]"
  }
  # In the constraints' time unit, ps.
  return [get_property [lindex $ends 0] slack]
}

proc find_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  return $pin
}

# The SLVT master of an LVT cell that is free to use, or nothing.
proc slvt_master {inst} {
  set name [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} fast]} {
    return ""
  }
  if {[regexp {^(HB|DLY|TAP|FILL|DECAP|ICG)} $name]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$fast]
  if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return $fast
}

proc read_swaps {} {
  set swaps [dict create]
  set in [open $::swaps_file]
  foreach line [split [read $in] \n] {
    if {[llength $line] == 3} {
      dict set swaps [lindex $line 0] [lrange $line 1 2]
    } elseif {[string trim $line] ne ""} {
      error "eco_setup: unparsed line in $::swaps_file: $line"
    }
  }
  close $in
  return $swaps
}

proc write_swaps {swaps} {
  set out [open $::swaps_file w]
  dict for {name masters} $swaps {
    puts $out [list $name {*}$masters]
  }
  close $out
}

if {$step eq "setup"} {
  set report [open $reports/eco_setup.txt w]
  puts $report "input $input with $build/5_eco_fix.spef, one corner per session"
  puts $report [slack_line before]
  set hold_start [worst min]
  set swaps [dict create]
  set tried [dict create]
  while {[dict size $swaps] < $max_swaps} {
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_target]
    if {[llength $ends] == 0} {
      break
    }
    # The path ends are read out first: the next timing query frees them.
    set paths {}
    foreach end $ends {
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
      set endpoint [find_endpoint $endpoint_name]
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        set name [lindex $stage 1]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [get_cells $name]
        set fast [slvt_master $inst]
        if {$fast eq ""} {
          continue
        }
        set slow [get_property $inst ref_name]
        set setup_before [endpoint_slack $endpoint max]
        set hold_before [worst min]
        replace_cell $inst $fast
        set setup_after [endpoint_slack $endpoint max]
        if {$setup_after > $setup_before && [worst min] >= min($hold_before, $hold_floor)} {
          dict set swaps $name [list $slow $fast]
          set progress 1
          puts $report [format "swap %s %s -> %s endpoint %s setup_ps %.1f -> %.1f" $name $slow $fast \
            $endpoint_name $setup_before $setup_after]
          break
        }
        replace_cell $inst $slow
      }
    }
    if {!$progress} {
      break
    }
  }
  puts $report "setup swaps [dict size $swaps]"
  puts $report [slack_line after]
  close $report
  write_swaps $swaps
  write_db $build/5_eco_setup.odb
  puts "eco_setup: [exec cat $reports/eco_setup.txt]"
} elseif {$step eq "hold"} {
  set report [open $reports/eco_setup.txt a]
  set swaps [read_swaps]
  puts $report [slack_line "hold step, [dict size $swaps] swaps in,"]
  set reverted 0
  while 1 {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_floor]
    set back {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $swaps $name] && $name ni $back} {
            lappend back $name [get_full_name [get_property $end endpoint]] [get_property $end slack]
          }
        }
      }
    }
    if {![llength $back]} {
      break
    }
    foreach {name endpoint_name slack} $back {
      if {![dict exists $swaps $name]} {
        continue
      }
      lassign [dict get $swaps $name] slow fast
      replace_cell [get_cells $name] $slow
      dict unset swaps $name
      incr reverted
      puts $report [format "revert %s %s -> %s, hold at %s %.1f ps at %s" $name $fast $slow $corner $slack $endpoint_name]
    }
  }
  puts $report [slack_line "hold step, $reverted reverted,"]
  close $report
  write_swaps $swaps
  write_db $build/5_eco_setup.odb
  puts "eco_setup: hold at $corner: $reverted swaps reverted, [dict size $swaps] kept"
} elseif {$step eq "report"} {
  set swaps [read_swaps]
  set report [open $reports/eco_setup.txt a]
  puts $report "swaps kept [dict size $swaps]"
  puts $report [slack_line after]
  close $report
  report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_setup_paths.txt
  puts "eco_setup: [exec cat $reports/eco_setup.txt]"
  if {[worst max] < 0} {
    error "eco_setup: setup at SS still [format %.1f [worst max]] ps, see $reports/eco_setup_paths.txt"
  }
} else {
  error "eco_setup: unknown step $step"
}
