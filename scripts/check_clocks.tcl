source flow/settings.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
read_db $database
source flow/libraries.tcl
set block [ord::get_db_block]
set failures 0

proc result {rule ok figure limit} {
  puts [format "%s %-26s %s | %s" [expr {$ok eq "info" ? "INFO" : $ok ? "PASS" : "FAIL"}] $rule $figure $limit]
  if {$ok ne "info" && !$ok} {
    incr ::failures
  }
}

# LIMITS
set insertion_target 300.0               ;# ps, reported only
set lane_skew_limit 30.0                 ;# ps, every corner
set port_offset_limit 30.0               ;# ps from the clock's mean, every corner
set sram_lead_limit 50.0                 ;# ps, judged at FF

# PARASITICS
# Extracted once the database holds routed wires, and estimated from placement before that. A net
# left without wires would be timed with no load, so a partly routed database fails here.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
source $platform/setRC.tcl
if {$routed} {
  # The extractor keeps its results in the database; timing sees them only once they are
  # written as SPEF and read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/check_clocks_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  result parasitics_$corner [expr {$unrouted == 0}] \
    "extracted with rcx_patterns.rules, $routed nets routed, $unrouted not" "every net routed"
} else {
  estimate_parasitics -placement
  result parasitics_$corner info "placement estimate, no routing" -
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $func_sdc

# ARRIVALS
# A pin's arrival is taken midway between its early and late rise, so the OCV derates cancel and
# every pin is compared on the same side.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "clocks: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {times} {
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

set registers [dict create]
set srams [dict create]
foreach clock {clk_core clk_fabric} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[get_name [$inst cell]] in $sram_masters} {
      dict set srams [get_full_name $inst] [arrival $pin]
    } else {
      dict lappend registers $clock [list [get_full_name $inst] [arrival $pin]]
    }
  }
}

# INSERTION DELAY AND SKEW PER CLOCK
foreach clock {clk_core clk_fabric} {
  if {![dict exists $registers $clock]} {
    error "clocks: no register on $clock"
  }
  set times [lmap entry [dict get $registers $clock] {lindex $entry 1}]
  lassign [spread $times] early mean late
  result insertion_${clock}_$corner info \
    [format "min %.1f, mean %.1f, max %.1f ps, %d registers" $early $mean $late [llength $times]] \
    [format "about %.0f ps" $insertion_target]
  result skew_${clock}_$corner info [format "%.1f ps" [expr {$late - $early}]] -
}

# PORT REGISTERS
# The port budgets count from each clock's mean arrival over its registers (SRAMs aside), so a
# register on a port path is judged by its distance from that mean. Paths from the resets are
# left out, since they are bounded without clock latency.
set arrivals [dict create]
foreach clock {clk_core clk_fabric} {
  foreach entry [dict get $registers $clock] {
    dict set arrivals [lindex $entry 0] [list $clock [lindex $entry 1]]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_fabric rst_core_n rst_fabric_n}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
# The timer frees a search's path ends at the next search, so each is read before the next.
foreach side {endpoint startpoint} {
  if {$side eq "endpoint"} {
    set paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name 1
    }
  }
}
foreach clock {clk_core clk_fabric} {
  set times [lmap entry [dict get $registers $clock] {lindex $entry 1}]
  set mean [lindex [spread $times] 1]
  set count 0
  set worst 0.0
  set worst_name -
  foreach name [dict keys $port_registers] {
    lassign [dict get $arrivals $name] own time
    if {$own ne $clock} {
      continue
    }
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  if {!$count} {
    error "clocks: no port register on $clock"
  }
  result port_registers_${clock}_$corner [expr {$worst <= $port_offset_limit}] \
    [format "%.1f ps from the mean, %d registers, worst %s" $worst $count $worst_name] \
    [format "at most %.0f ps" $port_offset_limit]
}

# SKEW WITHIN EACH LANE
# Registers are grouped by name, so the front end's share of each lane is not counted in it.
set groups [dict create]
foreach entry [dict get $registers clk_core] {
  lassign $entry name time
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend groups lane$lane $time
  } elseif {[string match u_front_end.* $name]} {
    dict lappend groups front_end $time
  }
}
set lanes [lsort [lsearch -all -inline [dict keys $groups] lane*]]
if {![llength $lanes]} {
  error "clocks: no register named gen_lane\[N\]"
}
foreach lane $lanes {
  lassign [spread [dict get $groups $lane]] early mean late
  result ${lane}_skew_$corner [expr {$late - $early <= $lane_skew_limit}] \
    [format "%.1f ps, %d registers" [expr {$late - $early}] [llength [dict get $groups $lane]]] \
    [format "at most %.0f ps" $lane_skew_limit]
}

# SRAM CLOCKS AHEAD OF THEIR REGISTERS
# Each bank is compared with the mean of its lane's registers, and the two particle buffers with
# the mean of the front end's.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    incr placed
  }
}
result sram_clocked_$corner [expr {$placed > 0 && [dict size $srams] == $placed}] \
  "[dict size $srams] of $placed SRAMs" "every SRAM"
set leads [dict create]
dict for {name time} $srams {
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    set group lane$lane
  } elseif {[string match u_front_end.* $name]} {
    set group front_end
  } else {
    error "clocks: SRAM $name belongs to no lane"
  }
  lassign [spread [dict get $groups $group]] early mean late
  set lead [expr {$mean - $time}]
  if {![dict exists $leads $group] || $lead < [lindex [dict get $leads $group] 0]} {
    dict set leads $group [list $lead $name]
  }
}
dict for {group worst} [lsort -stride 2 $leads] {
  lassign $worst lead name
  result sram_lead_${group}_$corner [expr {$corner eq "FF" ? $lead >= $sram_lead_limit : "info"}] \
    [format "%.1f ps, %s" $lead $name] [format "at least %.0f ps at FF" $sram_lead_limit]
}

if {$failures} {
  error "clocks: $failures rules fail at $corner"
}
puts "clocks: every rule passes at $corner"
