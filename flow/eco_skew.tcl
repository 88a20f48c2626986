source flow/settings.tcl
source flow/settings_route.tcl
source flow/access_nets.tcl

# CLOCK SKEW WITHIN A LANE, ON THE ROUTED TREE
# The ECO round balances each lane's leaves on estimated wires for the clock nets it edits, and its
# slew repair then splits the leaf nets whose far pins are slow: the leaf driver and its copy move
# to the centres of their halves, but the BUFx2 delay stages that the skew repair put ahead of the
# driver stay where the driver stood, and the copy's own stages are placed there too. A BUFx2
# stage then drives a long wire to the moved leaf driver. On revision B's final database eight
# such stages drive 41 to 50 um, all in lane 0 at the corner where the second particle buffer meets
# its bank, and the routed wire there holds about three times the capacitance of its estimate
# (clock_skew_eco_134: 16.7 fF routed against 5.9 fF estimated), so the stage takes 56 ps, hands
# the leaf driver a 120 ps edge, and its registers arrive 50 to 60 ps after the lane's bulk. The
# base has four such stages (22 to 48 um), also in lane 0.
# This stage mends it on the extracted wires of the database it reads:
#   - a delay stage whose one load is farther than the reach below takes a stronger buffer, so
#     that the long wire has a driver fit for it;
#   - a register of another lane on a leaf that two lanes share moves to a leaf of its own lane
#     that carries the same clock source (the same clock gate, or the ungated root); every
#     register's source is compared before and after the edits, and a change stops the stage;
#   - each tree node whose leaves are all below their lanes' windows (the span of the window's
#     width that holds the most of a lane's registers) gains BUFx2 stages ahead of it, one whose
#     leaves are all above loses stages, and a late leaf with none takes its clock ahead of its
#     parent. The stages are whole, and a node is edited only where the setup slack of the paths
#     that the edit shortens covers the change and a margin.
#   - the registers of clk_core on port paths form one more group, "port", beside their lanes:
#     the specification's clock budget holds each of them to 30 ps from the clock's mean arrival
#     (scripts/check_clocks.tcl), so every one of them on a leaf must lie within the port margin
#     of the mean late arrival of all clk_core registers, and the node edits above bring a leaf
#     or node whose port registers are all early, or all late, into that span.
# The edited clock nets are then timed on their placement estimate (as in the ECO round, which is
# close for a stage beside its load), hold endpoints that the edits take below 0 ps are repaired,
# and only the touched nets are routed again, as in the last-repairs stage. With nothing to mend,
# the database and its extraction are copied unchanged.

set skew_reach 10.0                      ;# um, from a delay stage to its one load
set skew_window 24.0                     ;# ps at SS below the bound; the limit is 30 at each corner
set skew_stage_delay 20.0                ;# ps at SS for one BUFx2 stage beside its load (run
                                         ;# eco-route read 20 to 21 on staged leaves)
set skew_tolerance 3.0                   ;# ps past the window before an edit is taken back
set skew_setup_margin 10.0               ;# ps of setup left on a path that an edit shortens
set skew_hold_margin 8.0                 ;# ps, reached by the hold repair
set skew_fix_setup_margin 3.0            ;# ps, kept by the hold repair
set skew_route_iterations $route_iterations

# A pass number names the new stages and the reports, so that a second pass can run on the route
# and extraction of the first in a session of its own; make runs one.
set pass $::env(ECO_SKEW_PASS)
set input $::env(ECO_SKEW_IN)
set input_spef $::env(ECO_SKEW_IN_SPEF)
set output $::env(ECO_SKEW_OUT)

read_db $input
set lib_corners {SS TT FF}
source flow/corners.tcl
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $lib_corners {
  read_spef -corner $corner $input_spef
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
set stage_master [[ord::get_db] findMaster $clock_balance_buffer]

proc slack_line {label} {
  set line $label
  foreach corner $::lib_corners {
    append line [format " %s setup_ps %.1f hold_ps %.1f" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  return $line
}

# ARRIVALS
# The latest rising arrival over the loaded corners (the slow corner's, with its derate), in ps.
proc late_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_skew: pin $name not found in the timing graph"
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late <= 0.0 || $late > 1e6} {
    error "eco_skew: no clock arrival at $name"
  }
  return $late
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc lane_of {inst} {
  if {[regexp {^gen_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    return lane$lane
  }
  return ""
}

# Each leaf driver of a register clock pin, with the late arrivals of its registers by lane (and
# "other" for registers outside the lanes).
proc leaves {} {
  report_worst_slack -max > /dev/null
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getName]
    set lane [lane_of $inst]
    if {[dict exists $::port_set [string map {\\ {}} [$inst getName]]]} {
      dict set result $driver port [concat [expr {[dict exists $result $driver port] ? [dict get $result $driver port] : {}}] [late_arrival $pin]]
    }
    if {$lane eq ""} {
      dict set result $driver other 1
    } else {
      dict set result $driver $lane [concat [expr {[dict exists $result $driver $lane] ? [dict get $result $driver $lane] : {}}] [late_arrival $pin]]
    }
  }
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The latest and earliest leaves of each lane, by their registers' latest and earliest arrival.
proc lane_extremes {count} {
  set lines {}
  dict for {driver lanes} [leaves] {
    dict for {lane values} $lanes {
      if {$lane ne "other"} {
        set sorted [lsort -real $values]
        lappend lines [list $lane [lindex $sorted 0] [lindex $sorted end] $driver [llength $values]]
      }
    }
  }
  set text {}
  foreach lane [lsort -unique [lmap line $lines {lindex $line 0}]] {
    set mine [lsearch -all -inline -index 0 $lines $lane]
    foreach line [lrange [lsort -real -decreasing -index 2 $mine] 0 [expr {$count - 1}]] {
      lappend text [format "  %s late leaf %.1f-%.1f ps %s (%d)" {*}$line]
    }
    foreach line [lrange [lsort -real -increasing -index 1 $mine] 0 [expr {$count - 1}]] {
      lappend text [format "  %s early leaf %.1f-%.1f ps %s (%d)" {*}$line]
    }
  }
  return [join $text "\n"]
}

proc lane_line {label} {
  set times [dict create]
  dict for {driver lanes} [leaves] {
    dict for {lane values} $lanes {
      if {$lane ne "other"} {
        dict lappend times $lane {*}$values
      }
    }
  }
  set line $label
  dict for {lane values} [lsort -stride 2 $times] {
    set sorted [lsort -real $values]
    append line [format " %s %.1f-%.1f (%.1f)" $lane [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return $line
}

# TREE
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc parent {inst} {
  set pin [clock_input $inst]
  if {$pin eq "" || [$pin getNet] eq "NULL" || [[$pin getNet] getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[[$pin getNet] getFirstOutput] getInst]
}

# A delay stage: a BUFx2 of the ECO round's skew repair, of its slew repair's copies, or of this
# stage.
proc is_stage {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_balance_buffer &&
                [regexp {^(clock_skew_eco_\d+|clock_slew_eco_\d+_stage_\d+|eco_skew_\d+_\d+)$} [$inst getName]]}]
}

# The one load of an instance's output, or nothing.
proc one_load {inst} {
  set net [[clock_output $inst] getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay stages right ahead of an instance, nearest first, each driving only the next.
proc stages_ahead {inst} {
  set chain {}
  set up [parent $inst]
  while {$up ne "" && [is_stage $up] && [one_load $up] eq $inst} {
    lappend chain $up
    set inst $up
    set up [parent $inst]
  }
  return $chain
}

# CLOCK GATING
# The cell whose edge a clock net carries: up from the net's driver through buffers and
# inverters, the first other cell (a clock gate) or, at the top, the root net, with the count of
# inverters on the way. A register may move only between leaves of the same source, since a leaf
# behind another gate stops its clock whenever that gate's enable is low. Every register's source
# is taken before the edits and compared after them (see below).
proc clock_source {net} {
  set inverters 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list net [$net getName] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inverters
    } elseif {![regexp {^BUF} $master]} {
      return [list cell [$inst getName] $inverters]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list undriven [$inst getName] $inverters]
    }
  }
}

proc register_sources {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {[is_register $inst]} {
      set net [[$inst findITerm CLK] getNet]
      dict set result [$inst getName] [expr {$net eq "NULL" ? "none" : [clock_source $net]}]
    }
  }
  return $result
}

# Stops the stage if any register's clock source differs from the one taken before the edits.
proc check_sources {label} {
  set changed 0
  set after [register_sources]
  dict for {name source} $::sources_before {
    if {![dict exists $after $name] || [dict get $after $name] ne $source} {
      puts $::skew_report "  clock source changed: $name from {$source} to {[expr {[dict exists $after $name] ? [dict get $after $name] : {no register}}]}"
      incr changed
    }
  }
  puts $::skew_report "clock sources $label: [dict size $after] registers, $changed changed"
  flush $::skew_report
  if {$changed || [dict size $after] != [dict size $::sources_before]} {
    error "eco_skew: $changed registers' clock sources changed $label, see the report"
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc xy {inst} {
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# PORT REGISTERS
# As in scripts/check_clocks.tcl: the clk_core registers at the end of a path from a data input,
# and at the start of a path to an output (the worst path of each end). The registers of
# clk_fabric on port paths are left to the tree, which holds that clock's registers within a
# few picoseconds of each other. The timer frees a search's path ends at the next search, so each
# is read before the next.
set port_margin 22.0                     ;# ps at SS each side of the mean; the limit is 30 at each corner
set core_registers [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set core_registers [get_full_name [$pin instance]] 1
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_fabric rst_core_n rst_fabric_n}} {
    lappend data_inputs $port
  }
}
set port_set [dict create]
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
    if {[dict exists $core_registers $name]} {
      dict set port_set $name 1
    }
  }
}
if {[dict size $port_set] == 0} {
  error "eco_skew: no clk_core register on a port path"
}

# The mean late arrival of every clk_core register (the SRAMs aside), and the port registers'
# span around it.
proc core_mean {} {
  report_worst_slack -max > /dev/null
  set values {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst] && [dict exists $::core_registers [string map {\\ {}} [$inst getName]]]} {
      lappend values [late_arrival [$inst findITerm CLK]]
    }
  }
  if {[llength $values] == 0} {
    error "eco_skew: no clk_core register arrival"
  }
  return [mean $values]
}
proc port_line {label} {
  set mean [core_mean]
  set worst 0.0
  set worst_name -
  set count 0
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_register $inst] && [dict exists $::port_set $name]} {
      set offset [expr {[late_arrival [$inst findITerm CLK]] - $mean}]
      incr count
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  return [format "%s clk_core mean %.1f ps, %d port registers, farthest %+.1f ps (%s)" $label $mean $count $worst $worst_name]
}

set skew_report [open $reports/eco_skew_$pass.txt w]
puts $skew_report "pass $pass: input $input with $input_spef"
puts $skew_report [slack_line before]
puts $skew_report [lane_line "lane late rising arrival at SS, earliest-latest (spread), ps, before:"]
puts $skew_report [lane_extremes 4]
puts $skew_report [port_line "port registers, late rising arrival at SS, before:"]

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

# The incremental global route starts before any edit, so that it gives guides to every net made
# or changed below: started after the edits, it gives none to the nets of new cells that
# legalization leaves where they stand, and those nets get no wire.
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -start_incremental

# Every register's clock source before the edits, for check_sources.
set sources_before [register_sources]

# SETUP SLACK OF THE PATHS AN EDIT SHORTENS
# Delaying a leaf shortens the paths its registers launch; speeding it up shortens the paths they
# capture. The worst setup slack over the loaded corners, in ps, or a large figure with no path.
proc leaf_registers {driver} {
  set insts {}
  foreach iterm [[[clock_output [$::block findInst $driver]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

proc worst_setup {driver side} {
  set pins {}
  foreach inst [leaf_registers $driver] {
    set name [string map {\\ {}} [$inst getName]]
    if {$side eq "launch"} {
      lappend pins [sta::find_pin $name/CLK]
    } else {
      foreach mterm {D SI SE} {
        set pin [sta::find_pin $name/$mterm]
        if {$pin ne "" && $pin ne "NULL"} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    return 1e6
  }
  set paths [expr {$side eq "launch" ? [find_timing_paths -from $pins -path_delay max] : [find_timing_paths -to $pins -path_delay max]}]
  if {[llength $paths] == 0} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "eco_skew: unreadable setup slack '$slack' at leaf $driver"
  }
  return $slack
}

# FAR STAGES
# A stage farther than the reach from its load takes the stronger buffer, of those below, that
# clocks the registers under that load earliest on the extracted wires (the long wire stays and
# only pin capacitances change, so the timer reads it at once). Moving the whole chain beside the
# load instead (runs 3 and 4 of runs/eco-skew.rst) put the long wire on the driver ahead of the
# chain, and in run 4 the router took that wire through the crowded corner at 37.8 fF, 125 ps at
# the far end.
set skew_far_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc first_register_under {inst} {
  set seen 0
  while {$inst ne "" && $seen < 20} {
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        return [[$iterm getInst] findITerm CLK]
      }
    }
    set next ""
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [clock_input [$iterm getInst]] ne ""} {
        set next [$iterm getInst]
        break
      }
    }
    set inst $next
    incr seen
  }
  return ""
}
set upsized_far 0
foreach inst [$block getInsts] {
  if {![is_stage $inst]} {
    continue
  }
  set load [one_load $inst]
  if {$load eq "" || [distance $inst $load] <= $skew_reach} {
    continue
  }
  set pin [first_register_under $load]
  if {$pin eq ""} {
    puts $skew_report [format "far stage %s %.1f um from %s: no register found under it, kept" [$inst getName] [distance $inst $load] [$load getName]]
    continue
  }
  report_worst_slack -max > /dev/null
  set first [late_arrival $pin]
  set best [$inst getMaster]
  set best_time $first
  foreach candidate $skew_far_buffers {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    report_worst_slack -max > /dev/null
    set time [late_arrival $pin]
    if {$time < $best_time - 1.0} {
      set best [$inst getMaster]
      set best_time $time
    }
  }
  $inst swapMaster $best
  report_worst_slack -max > /dev/null
  puts $skew_report [format "far stage %s %.1f um from %s at %s: %s, register %s clocked at %.1f ps, was %.1f" \
    [$inst getName] [distance $inst $load] [$load getName] [xy $load] [$best getName] \
    [[$pin getInst] getName] $best_time $first]
  incr upsized_far
}
puts $skew_report "$upsized_far far stages resized"

# LANE BOUNDS AND LEAVES
set all_leaves [leaves]
set bounds [dict create]
set counted [dict create]
dict for {driver lanes} $all_leaves {
  dict for {lane values} $lanes {
    if {$lane ni {other port}} {
      dict lappend counted $lane {*}$values
    }
  }
}
# Each lane's window is the span of the window's width that holds the most of its counted
# registers; its bound is the window's top.
dict for {lane values} $counted {
  set sorted [lsort -real $values]
  set best 0
  set top [lindex $sorted end]
  set last 0
  for {set first 0} {$first < [llength $sorted]} {incr first} {
    while {$last + 1 < [llength $sorted] && [lindex $sorted [expr {$last + 1}]] <= [lindex $sorted $first] + $skew_window} {
      incr last
    }
    if {$last - $first + 1 > $best} {
      set best [expr {$last - $first + 1}]
      set top [expr {[lindex $sorted $first] + $skew_window}]
    }
  }
  dict set bounds $lane $top
  puts $skew_report [format "%s: %d of %d counted registers within %.1f to %.1f ps" $lane $best [llength $sorted] \
    [expr {$top - $skew_window}] $top]
}
puts $skew_report "bounds: [lsort -stride 2 $bounds]"
proc port_span {} {
  set mean [core_mean]
  set ::port_low [expr {$mean - $::port_margin}]
  set ::port_high [expr {$mean + $::port_margin}]
}
port_span
puts $skew_report [format "port registers: %.1f to %.1f ps" $port_low $port_high]

# The range of whole stages that brings a group's registers on a leaf into its window: the mean
# of a lane's registers into the lane's window, and every port register into the port span.
proc group_range {group values} {
  if {$group eq "port"} {
    set sorted [lsort -real $values]
    return [list [expr {int(ceil(($::port_low - [lindex $sorted 0]) / $::skew_stage_delay))}] \
      [expr {int(floor(($::port_high - [lindex $sorted end]) / $::skew_stage_delay))}]]
  }
  set time [mean $values]
  set bound [dict get $::bounds $group]
  return [list [expr {int(ceil(($bound - $::skew_window - $time) / $::skew_stage_delay))}] \
    [expr {int(floor(($bound - $time) / $::skew_stage_delay))}]]
}

# Whether a group's registers on a leaf lie beyond its window by more than the tolerance: late
# is 1, early -1, within 0.
proc group_side {group values} {
  set sorted [lsort -real $values]
  if {$group eq "port"} {
    set early [lindex $sorted 0]
    set late [lindex $sorted end]
    set low $::port_low
    set high $::port_high
  } else {
    set early [mean $values]
    set late $early
    set high [dict get $::bounds $group]
    set low [expr {$high - $::skew_window}]
  }
  if {$late > $high + $::skew_tolerance} {
    return 1
  }
  if {$early < $low - $::skew_tolerance} {
    return -1
  }
  return 0
}

# STAGE EDITS
set added 0
set removed 0
proc add_stages {inst count} {
  set pin [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name eco_skew_${::pass}_$::added
    set stage [odb::dbInst_create $::block $::stage_master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    set feed [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    incr ::added
  }
}

# The stages right ahead of the instance go, nearest first.
proc remove_stages {inst count} {
  for {set index 0} {$index < $count} {incr index} {
    set stage [lindex [stages_ahead $inst] 0]
    set feed [[$stage findITerm A] getNet]
    set net [[$stage findITerm Y] getNet]
    set pin [clock_input $inst]
    $pin disconnect
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $pin connect $feed
    incr ::removed
  }
}

# The mean arrival of each lane's registers on a leaf, as " laneN time (count)".
proc leaf_detail {lanes} {
  set detail {}
  dict for {lane values} $lanes {
    if {$lane ne "other"} {
      append detail [format " %s %.1f ps (%d)" $lane [mean $values] [llength $values]]
    }
  }
  return $detail
}

# Whole stages: a positive count adds and a negative one removes. Each lane on a leaf gives the
# range of counts that keeps its mean within its window, and a tree node's range is the common part
# of its leaves' ranges (a leaf of registers outside the lanes sets none). Nodes are taken from the
# root down, and a node whose leaves are all early, or all late, is edited ahead of it by the
# fewest stages that bring them all into their windows; the leaves below then count the change.
set ranges [dict create]
set offsets [dict create]
set below [dict create]
set depth [dict create]
dict for {driver lanes} $all_leaves {
  set low -1000
  set high 1000
  dict for {lane values} $lanes {
    if {$lane eq "other"} {
      continue
    }
    lassign [group_range $lane $values] group_low group_high
    set low [expr {max($low, $group_low)}]
    set high [expr {min($high, $group_high)}]
  }
  dict set ranges $driver [list $low $high]
  dict set offsets $driver 0
  set path {}
  set inst [$block findInst $driver]
  while {$inst ne ""} {
    if {![is_stage $inst]} {
      lappend path [$inst getName]
    }
    set inst [parent $inst]
  }
  set level [llength $path]
  foreach node $path {
    dict lappend below $node $driver
    dict set depth $node $level
    incr level -1
  }
}

# SHARED LEAVES
# A leaf that clocks registers of two lanes whose windows it cannot meet at once keeps the lane
# with the most registers on it; each register of another lane (at most a few) moves to the
# nearest leaf that clocks only its own lane, sits within that lane's window and has room under the
# tree's cluster size, within the distance below.
set skew_rehome_registers 4
set skew_rehome_distance 30.0            ;# um from the register to the leaf driver
set rehomed 0
proc leaf_sinks {driver} {
  set count 0
  foreach iterm [[[clock_output [$::block findInst $driver]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# A shared leaf whose registers could not all move that way is split instead when one of its lanes
# needs a later clock and every other group on it may stay: that lane's registers on the leaf move
# to a new leaf buffer behind the shared leaf, fed by the shared leaf's output (so the clock source
# stays) and placed at their centre, which delays them by about one stage. The new leaf is a BUFx2
# stage for up to the rehome count of registers and a copy of the shared leaf's buffer above it.
# Its registers' arrivals are read once it is connected, and it counts as a leaf below the shared
# leaf, so the node edits below keep both in their windows. On the base revision's final database
# of run repair-layout, lane 1 had 9 registers on three leaves of the ungated tree that clock
# mostly lane 2 (clkbuf_leaf_78, _79 and _129), 45 to 50 ps ahead of the lane's latest registers,
# and 19 on clkbuf_leaf_98 beside one register of lane 2, with no leaf of lane 1 within the reach
# above. A first form of this split fed the new leaf from the shared leaf's input net: that net
# then took a placement estimate in place of its extraction, which read its far leaves 30 ps late,
# and the shared leaves' own lanes moved out of their windows.
set split_leaves [dict create]
proc split_later_lane {driver} {
  set driver_inst [$::block findInst $driver]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    return 0
  }
  report_worst_slack -max > /dev/null
  set groups [dict create]
  set members [dict create]
  set ports [dict create]
  foreach inst [leaf_registers $driver] {
    set lane [lane_of $inst]
    set time [late_arrival [$inst findITerm CLK]]
    if {$lane ne ""} {
      dict lappend groups $lane $time
      dict lappend members $lane $inst
    }
    if {[dict exists $::port_set [string map {\\ {}} [$inst getName]]]} {
      dict lappend ports [expr {$lane eq "" ? "other" : $lane}] $time
    }
  }
  set later {}
  dict for {lane values} $groups {
    lassign [group_range $lane $values] low high
    if {$low >= 1 && $high >= 1} {
      lappend later $lane
    } elseif {[group_side $lane $values] != 0} {
      return 0
    }
  }
  if {[llength $later] != 1} {
    return 0
  }
  set lane [lindex $later 0]
  # Port registers that stay must lie in the port span, and those that move must allow a stage.
  dict for {owner values} $ports {
    if {$owner ne $lane && [group_side port $values] != 0} {
      return 0
    }
    if {$owner eq $lane} {
      lassign [group_range port $values] low high
      if {$high < 1} {
        return 0
      }
    }
  }
  set insts [dict get $members $lane]
  set master [expr {[llength $insts] <= $::skew_rehome_registers ? $::stage_master : [$driver_inst getMaster]}]
  set name eco_skew_${::pass}_leaf_[dict size $::split_leaves]
  set leaf [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [[clock_output $driver_inst] getNet]
  [$leaf findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr ::rehomed
  }
  $leaf setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $leaf setPlacementStatus PLACED
  report_worst_slack -max > /dev/null
  set new_groups [dict create]
  foreach inst $insts {
    set time [late_arrival [$inst findITerm CLK]]
    dict lappend new_groups $lane $time
    if {[dict exists $::port_set [string map {\\ {}} [$inst getName]]]} {
      dict lappend new_groups port $time
    }
  }
  set low -1000
  set high 1000
  dict for {group values} $new_groups {
    lassign [group_range $group $values] group_low group_high
    set low [expr {max($low, $group_low)}]
    set high [expr {min($high, $group_high)}]
  }
  dict set ::ranges $name [list $low $high]
  dict set ::offsets $name 0
  dict set ::all_leaves $name $new_groups
  dict set ::below $name [list $name]
  dict set ::depth $name [expr {[dict get $::depth $driver] + 1}]
  dict for {node drivers} $::below {
    if {$node ne $name && $driver in $drivers} {
      dict lappend ::below $node $name
    }
  }
  dict set ::split_leaves $name $driver
  set sorted [lsort -real [dict get $new_groups $lane]]
  puts $::skew_report [format "  leaf %s: its %d registers of %s move to new leaf %s (%s) behind it, now %.1f-%.1f ps" \
    $driver [llength $insts] $lane $name [$master getName] [lindex $sorted 0] [lindex $sorted end]]
  return 1
}
dict for {driver lanes} $all_leaves {
  lassign [dict get $ranges $driver] low high
  if {$low <= $high} {
    continue
  }
  set counts {}
  dict for {lane values} $lanes {
    if {$lane ni {other port}} {
      lappend counts [list $lane [llength $values]]
    }
  }
  if {[llength $counts] < 2} {
    # One lane with port registers whose span it cannot meet: no register can move.
    continue
  }
  set keep [lindex [lsort -integer -decreasing -index 1 $counts] 0 0]
  set movers {}
  foreach inst [leaf_registers $driver] {
    set lane [lane_of $inst]
    if {$lane ne "" && $lane ne $keep} {
      lappend movers $inst
    }
  }
  if {[llength $movers] > $skew_rehome_registers} {
    puts $skew_report [format "  leaf %s: %d registers outside %s, too many to move" $driver [llength $movers] $keep]
    continue
  }
  set done 1
  set unhomed {}
  foreach inst $movers {
    set lane [lane_of $inst]
    set best ""
    set best_distance 0
    dict for {other other_lanes} $all_leaves {
      if {$other eq $driver || [dict keys $other_lanes] ne [list $lane]} {
        continue
      }
      lassign [dict get $ranges $other] other_low other_high
      set other_inst [$block findInst $other]
      if {$other_low > 0 || $other_high < 0 || ![string match BUF* [[$other_inst getMaster] getName]]
          || [leaf_sinks $other] >= $cts_cluster_size
          || [clock_source [[clock_output $other_inst] getNet]] ne [clock_source [[$inst findITerm CLK] getNet]]} {
        continue
      }
      set d [distance $inst $other_inst]
      if {$d <= $skew_rehome_distance && ($best eq "" || $d < $best_distance)} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} {
      lappend unhomed $inst
      continue
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect [[clock_output [$block findInst $best]] getNet]
    incr rehomed
    puts $skew_report [format "  register %s moves from leaf %s to leaf %s, %.1f um away" [$inst getName] $driver $best $best_distance]
  }
  if {[llength $unhomed]} {
    if {![split_later_lane $driver]} {
      foreach inst $unhomed {
        puts $skew_report [format "  leaf %s: no leaf of %s behind the same clock source within %.0f um for %s" \
          $driver [lane_of $inst] $skew_rehome_distance [$inst getName]]
      }
      set done 0
    }
  }
  if {$done} {
    # The leaf's range is now that of the groups left on it: its lanes and its port registers.
    report_worst_slack -max > /dev/null
    set kept_groups [dict create]
    foreach inst [leaf_registers $driver] {
      set time [late_arrival [$inst findITerm CLK]]
      if {[lane_of $inst] ne ""} {
        dict lappend kept_groups [lane_of $inst] $time
      }
      if {[dict exists $port_set [string map {\\ {}} [$inst getName]]]} {
        dict lappend kept_groups port $time
      }
    }
    set low -1000
    set high 1000
    dict for {group values} $kept_groups {
      lassign [group_range $group $values] group_low group_high
      set low [expr {max($low, $group_low)}]
      set high [expr {min($high, $group_high)}]
    }
    dict set ranges $driver [list $low $high]
    dict set all_leaves $driver $kept_groups
  }
}
puts $skew_report "registers moved to a leaf of their own lane: $rehomed"

proc node_range {node} {
  set low -1000
  set high 1000
  foreach driver [dict get $::below $node] {
    lassign [dict get $::ranges $driver] leaf_low leaf_high
    set offset [dict get $::offsets $driver]
    set low [expr {max($low, $leaf_low - $offset)}]
    set high [expr {min($high, $leaf_high - $offset)}]
  }
  return [list $low $high]
}

proc node_detail {node} {
  set times [dict create]
  foreach driver [dict get $::below $node] {
    dict for {lane values} [dict get $::all_leaves $driver] {
      if {$lane ne "other"} {
        dict lappend times $lane {*}$values
      }
    }
  }
  set detail [format " (%d leaves)" [llength [dict get $::below $node]]]
  dict for {lane values} [lsort -stride 2 $times] {
    set sorted [lsort -real $values]
    append detail [format " %s %.1f-%.1f ps (%d)" $lane [lindex $sorted 0] [lindex $sorted end] [llength $values]]
  }
  return $detail
}

# EARLIER FEED FOR A LATE NODE
# A late node with no stage ahead of it can take its clock from an earlier net of the tree
# nearby instead. The span of shifts, in ps, that brings every group on every leaf below the
# node into its window, counting the stages already added above it:
proc node_shift_span {node} {
  set low -1e6
  set high 1e6
  foreach driver [dict get $::below $node] {
    set offset [expr {[dict get $::offsets $driver] * $::skew_stage_delay}]
    dict for {group values} [dict get $::all_leaves $driver] {
      if {$group eq "other"} {
        continue
      }
      set sorted [lsort -real $values]
      if {$group eq "port"} {
        set group_low [expr {$::port_low - [lindex $sorted 0]}]
        set group_high [expr {$::port_high - [lindex $sorted end]}]
      } else {
        set bound [dict get $::bounds $group]
        set group_low [expr {$bound - $::skew_window - [mean $values]}]
        set group_high [expr {$bound - [mean $values]}]
      }
      set low [expr {max($low, $group_low - $offset)}]
      set high [expr {min($high, $group_high - $offset)}]
    }
  }
  return [list $low $high]
}

# The pin's latest rising arrival, in ps.
proc pin_arrival {iterm} {
  return [late_arrival $iterm]
}

# Whether an instance lies in the tree below a node (the node itself included).
proc under_node {inst node} {
  while {$inst ne ""} {
    if {[$inst getName] eq $node} {
      return 1
    }
    set inst [parent $inst]
  }
  return 0
}

# A feed net: a net of the tree as the stage found it (not a delay stage's), that drives only
# clock buffers, inverters and gates (no register), fewer than the limit below, from a buffer or
# inverter within the reach of the node, carrying the same
# clock source and polarity as the node's own input, outside the node's subtree, whose driver's
# output arrives so that the node's shift (with the wire's delay estimated per um) falls inside
# its span with the margin below. The nearest such net is taken.
set feed_reach 40.0                      ;# um from the feed net's driver to the node
set feed_loads 8                         ;# clock cells on a feed net, at most, before the edit
set feed_wire_delay 0.3                  ;# ps per um of the new wire, estimated
set feed_margin 4.0                      ;# ps inside the span on each side
proc feed_net {node inst low high} {
  set pin [clock_input $inst]
  set own [$pin getNet]
  set source [clock_source $own]
  set arrival [pin_arrival $pin]
  set best ""
  set best_distance 0
  set best_shift 0
  foreach net [$::block getNets] {
    if {$net eq $own || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [is_stage $driver]
        || ![dict exists $::net_before [$net getName]]} {
      continue
    }
    set d [distance $driver $inst]
    if {$d > $::feed_reach} {
      continue
    }
    set cells 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[clock_input [$iterm getInst]] eq ""} {
          incr registers
        } else {
          incr cells
        }
      }
    }
    if {$registers || $cells >= $::feed_loads || [under_node $driver $node]} {
      continue
    }
    if {[clock_source $net] ne $source} {
      continue
    }
    set shift [expr {[pin_arrival [clock_output $driver]] + $::feed_wire_delay * $d - $arrival}]
    if {$shift < $low + $::feed_margin || $shift > $high - $::feed_margin} {
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
      set best_shift $shift
    }
  }
  return [list $best $best_distance $best_shift]
}

set kept 0
set edits [dict create]
set reparented [dict create]
set fed 0
set fed_nodes [dict create]              ;# node -> delay stages added ahead of it in the rounds
# The latest arrival of any register below a node, in a leaves dictionary.
proc node_latest {node leaves} {
  set latest 0.0
  foreach driver [dict get $::below $node] {
    if {![dict exists $leaves $driver]} {
      continue
    }
    dict for {group values} [dict get $leaves $driver] {
      if {$group ne "other"} {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
      }
    }
  }
  return $latest
}
set latest_before [dict create]          ;# a leaf that takes its clock ahead of its parent -> its latest arrival before
set nodes [lsort -integer -stride 2 -index 1 $depth]
foreach {node level} $nodes {
  lassign [node_range $node] low high
  if {$low <= 0 && $high >= 0} {
    continue
  }
  set inst [$block findInst $node]
  if {$low > $high} {
    # Only a leaf is reported: above it, a node with leaves on both sides is the usual case.
    if {[llength [dict get $below $node]] == 1 && [dict get $below $node] eq $node} {
      puts $skew_report [format "  leaf %s%s: its lanes' windows disagree, kept" $node [node_detail $node]]
      incr kept
    }
    continue
  }
  if {$low > 0} {
    set count $low
  } else {
    set count [expr {max($high, -[llength [stages_ahead $inst]])}]
    if {$count == 0} {
      # A late node with no stage ahead of it takes an earlier feed nearby if there is one.
      lassign [node_shift_span $node] shift_low shift_high
      if {$shift_high < 0} {
        lassign [feed_net $node $inst $shift_low $shift_high] feed feed_distance feed_shift
        if {$feed ne ""} {
          set pin [clock_input $inst]
          set from [$pin getNet]
          set from_driver [[$from getFirstOutput] getInst]
          set from_name [$from_driver getName]
          $pin disconnect
          $pin connect $feed
          incr fed
          dict set fed_nodes $node 0
          if {[$from getITermCount] == 1 && [regexp {^(BUF|INV)} [[$from_driver getMaster] getName]]} {
            # The old driver is left with no load, and goes with its output net.
            [$from_driver findITerm A] disconnect
            [$from_driver findITerm Y] disconnect
            odb::dbInst_destroy $from_driver
            odb::dbNet_destroy $from
            dict set reparented $node ""
            set gone ", which is left with no load and removed"
          } else {
            dict set reparented $node [$from getName]
            set gone ""
          }
          set stages [expr {int(round($feed_shift / $skew_stage_delay))}]
          foreach driver [dict get $below $node] {
            dict set offsets $driver [expr {[dict get $offsets $driver] + $stages}]
          }
          puts $skew_report [format "  node %s%s: span %.1f to %.1f ps, takes its clock from %s (driver %.1f um away, %+.1f ps estimated) in place of %s%s" \
            $node [node_detail $node] $shift_low $shift_high [$feed getName] $feed_distance $feed_shift $from_name $gone]
          continue
        }
      }
      if {[llength [dict get $below $node]] == 1 && [dict get $below $node] eq $node} {
        # A late leaf buffer with no stage ahead of it, that may lose a stage's delay or more,
        # takes its clock from its parent's input instead, which skips the parent buffer.
        set up [parent $inst]
        if {$low <= -1 && $up ne "" && [string match BUF* [[$up getMaster] getName]] && [string match BUF* [[$inst getMaster] getName]]} {
          dict set latest_before $node [node_latest $node $all_leaves]
          set pin [clock_input $inst]
          set from [$pin getNet]
          set to [[clock_input $up] getNet]
          $pin disconnect
          $pin connect $to
          set parent_name [$up getName]
          if {[$from getITermCount] == 1} {
            # The parent is left with no load, and goes with its output net.
            [$up findITerm A] disconnect
            [$up findITerm Y] disconnect
            odb::dbInst_destroy $up
            odb::dbNet_destroy $from
            dict set reparented $node ""
            puts $skew_report [format "  leaf %s%s: takes its clock ahead of %s, which is left with no load and removed" $node [node_detail $node] $parent_name]
          } else {
            dict set reparented $node [$from getName]
            puts $skew_report [format "  leaf %s%s: takes its clock ahead of %s" $node [node_detail $node] $parent_name]
          }
          continue
        }
        puts $skew_report [format "  leaf %s%s: no stage to remove, kept" $node [node_detail $node]]
        incr kept
      }
      continue
    }
  }
  set slack 1e6
  foreach driver [dict get $below $node] {
    set slack [expr {min($slack, [worst_setup $driver [expr {$count > 0 ? "launch" : "capture"}]])}]
  }
  set change [expr {abs($count) * $skew_stage_delay}]
  if {$slack < $change + $skew_setup_margin} {
    set fit [expr {int(floor(($slack - $skew_setup_margin) / $skew_stage_delay))}]
    puts $skew_report [format "  node %s%s: %+d stages wanted, setup slack %.1f ps allows %d" $node [node_detail $node] $count $slack [expr {max($fit, 0)}]]
    if {$fit <= 0} {
      incr kept
      continue
    }
    set count [expr {$count > 0 ? $fit : -$fit}]
  }
  if {$count > 0} {
    add_stages $inst $count
  } else {
    remove_stages $inst [expr {-$count}]
  }
  foreach driver [dict get $below $node] {
    dict set offsets $driver [expr {[dict get $offsets $driver] + $count}]
  }
  dict set edits $node $count
  puts $skew_report [format "  node %s%s: %+d stages, setup slack %.1f ps" $node [node_detail $node] $count $slack]
}
puts $skew_report "stages added $added, removed $removed at [dict size $edits] nodes; [dict size $reparented] nodes take their clock one level up or from an earlier feed ($fed of them from a feed); leaves out of their window kept as they are: $kept"
check_sources "after the clock edits"
flush $skew_report

if {$upsized_far + $added + $removed + $rehomed + [dict size $reparented] == 0} {
  puts $skew_report "nothing to mend: the database and its extraction are copied unchanged"
  close $skew_report
  puts "eco_skew: [exec cat $reports/eco_skew_$pass.txt]"
  file copy -force $input $output.odb
  file copy -force $input_spef $output.spef
  exit
}

# WIRES OF EDITED CLOCK NETS
# The new and edited clock nets, and those with a moved cell on them, take their placement
# estimate in place of their extraction (as in the ECO round: flow/eco_clock_estimate.tcl in a
# session of its own, merged by flow/spef_merge.py).
proc estimate_edits {label} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set edited [expr {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_key $net]}]
    # A cell that moved makes its nets' extraction stale; one that only changed master does not.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $::inst_before [$inst getName]] && [lindex [dict get $::inst_before [$inst getName]] 1] ne [lindex [inst_key $inst] 1]} {
        set edited 1
      }
    }
    if {$edited} {
      lappend names $name
    }
  }
  set stem $::build/eco_skew_edits_$::pass
  write_db $stem.odb
  set file [open $stem.nets w]
  puts $file [join $names "\n"]
  close $file
  file delete -force $stem.estimate.spef
  set ::env(ECO_ESTIMATE_DB) $stem.odb
  set ::env(ECO_ESTIMATE_SPEF) $stem.estimate.spef
  exec openroad -threads 4 -no_init -exit flow/eco_clock_estimate.tcl >& $stem.estimate.log
  exec python3 flow/spef_merge.py $::input_spef $stem.estimate.spef $stem.nets $stem.spef >& $stem.merge.log
  puts $::skew_report "$label: [llength $names] clock nets given an estimated wire: [exec cat $stem.merge.log]"
  foreach corner $::lib_corners {
    read_spef -corner $corner $stem.spef
  }
  puts $::skew_report [slack_line "$label, estimated"]
  puts $::skew_report [lane_line "$label, lanes estimated:"]
  flush $::skew_report
}
estimate_edits "after the clock edits"

# OVERSHOOT
# A stage's delay depends on the driver it feeds, so an edited node with a leaf that the estimate
# puts more than the tolerance beyond its window is taken one stage back toward where it was, and
# the edits are estimated again, for a few rounds.
set skew_rounds 3
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set now [leaves]
  # The edits move the clock's mean too, and the port span follows it.
  port_span
  set changed 0
  dict for {node count} $edits {
    if {$count == 0} {
      continue
    }
    set over 0
    set under 0
    foreach driver [dict get $below $node] {
      if {![dict exists $now $driver]} {
        continue
      }
      dict for {lane values} [dict get $now $driver] {
        if {$lane eq "other"} {
          continue
        }
        set side [group_side $lane $values]
        if {$side > 0} {
          set over 1
        }
        if {$side < 0} {
          set under 1
        }
      }
    }
    set inst [$block findInst $node]
    if {$count > 0 && $over} {
      remove_stages $inst 1
      dict set edits $node [expr {$count - 1}]
    } elseif {$count < 0 && $under} {
      add_stages $inst 1
      dict set edits $node [expr {$count + 1}]
    } elseif {$count > 0 && $under && !$over && [dict exists $split_leaves $node] && $count < 3
              && [worst_setup $node launch] >= $skew_stage_delay + $skew_setup_margin} {
      # A new leaf that the estimate still puts early takes one more stage.
      add_stages $inst 1
      dict set edits $node [expr {$count + 1}]
    } else {
      continue
    }
    puts $skew_report [format "  round %d: node %s, now %+d stages" $round $node [dict get $edits $node]]
    incr changed
  }
  # A node on an earlier feed whose leaves the estimate puts early takes a delay stage ahead of
  # it, and one put late loses one of those stages again.
  dict for {node count} $fed_nodes {
    set over 0
    set under 0
    foreach driver [dict get $below $node] {
      if {![dict exists $now $driver]} {
        continue
      }
      dict for {lane values} [dict get $now $driver] {
        if {$lane eq "other"} {
          continue
        }
        set side [group_side $lane $values]
        if {$side > 0} {
          set over 1
        }
        if {$side < 0} {
          set under 1
        }
      }
    }
    set inst [$block findInst $node]
    if {$under && !$over && $count < 3} {
      add_stages $inst 1
      dict set fed_nodes $node [expr {$count + 1}]
    } elseif {$over && !$under && $count > 0} {
      remove_stages $inst 1
      dict set fed_nodes $node [expr {$count - 1}]
    } else {
      continue
    }
    puts $skew_report [format "  round %d: node %s on its feed, now %+d stages" $round $node [dict get $fed_nodes $node]]
    incr changed
  }
  dict for {node from} $reparented {
    if {$from eq "" || [dict exists $fed_nodes $node]} {
      continue
    }
    set under 0
    foreach driver [dict get $below $node] {
      if {![dict exists $now $driver]} {
        continue
      }
      dict for {lane values} [dict get $now $driver] {
        if {$lane ne "other" && [group_side $lane $values] < 0} {
          set under 1
        }
      }
    }
    # Taking the clock ahead of a parent that stands at the end of a long net puts the leaf on
    # that net, which can make it later (run repair-layout: clock_split_1 from 484 to 537 ps on
    # the estimate); such a leaf goes back as well.
    if {[dict exists $latest_before $node] && [node_latest $node $now] > [dict get $latest_before $node] + $skew_tolerance} {
      set under 1
    }
    if {$under && [$block findNet $from] ne "NULL"} {
      set pin [clock_input [$block findInst $node]]
      $pin disconnect
      $pin connect [$block findNet $from]
      dict set reparented $node ""
      puts $skew_report [format "  round %d: node %s takes its clock from %s again" $round $node $from]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_edits "after round $round"
}
puts $skew_report [lane_extremes 4]
puts $skew_report [port_line "port registers, late rising arrival at SS, after the edits:"]
flush $skew_report

# HOLD
# Endpoints that the edits took below 0 ps are repaired to the margin, with every other endpoint
# set aside by a hold false path for this pass, which is removed after it; the hold false paths
# are counted before and after, and the stage stops if the count differs.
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
        error "eco_skew: unreadable hold slack '$slack' at $name"
      }
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 0] > $slack} {
        dict set ends $name [list $slack $pin]
      }
    }
  }
  return $ends
}
proc hold_false_paths {} {
  set file $::build/eco_skew_hold_$::pass.sdc
  write_sdc $file
  set count [llength [regexp -all -inline -line {^set_false_path .*-hold} [exec cat $file]]]
  file delete $file
  return $count
}
set repair {}
set others {}
dict for {name entry} [hold_ends_below $skew_hold_margin] {
  lassign $entry slack pin
  if {$slack < 0.0} {
    lappend repair $pin
  } else {
    lappend others $pin
  }
}
puts $skew_report [format "hold endpoints below %.0f ps after the edits: %d below 0 ps, %d set aside" \
  $skew_hold_margin [llength $repair] [llength $others]]
if {[llength $repair] > 0} {
  set exceptions_before [hold_false_paths]
  set cells_before [llength [$block getInsts]]
  if {[llength $others] > 0} {
    set_false_path -hold -to $others
    if {[hold_false_paths] != $exceptions_before + 1} {
      error "eco_skew: the hold false path was not taken"
    }
  }
  unset_dont_use [get_lib_cells $hold_buffers]
  repair_timing -hold -setup_margin $skew_fix_setup_margin -hold_margin $skew_hold_margin \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells $hold_buffers]
  if {[llength $others] > 0} {
    unset_path_exceptions -hold -to $others
  }
  if {[hold_false_paths] != $exceptions_before} {
    error "eco_skew: the hold pass left [expr {[hold_false_paths] - $exceptions_before}] hold false paths behind"
  }
  puts $skew_report [format "hold buffers: %d" [expr {[llength [$block getInsts]] - $cells_before}]]
}
puts $skew_report [slack_line "after hold repair, estimated"]
flush $skew_report

# LEGALIZATION
# Cells that kept their master stay where they are, so only new, moved and resized cells move.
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
    puts $skew_report [format "  new or changed cell %s %s at %.3f %.3f um" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# WIRES TO REDO
# As in the last-repairs stage: the nets that gained or lost a pin, or one of whose cells moved
# or changed master, the nets of the cells beside a new or moved cell (within a row above and
# below and 1 um to each side, whose pin access points change), and the listed nets lose their
# wires.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    dict set moved $name 1
  }
}
set near_margin_x [expr {1 * $dbu}]
set near_margin_y [[[lindex [$block getRows] 0] getSite] getHeight]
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
# The nets listed for this revision in flow/eco_fix_reroute.txt (the last-repairs stage's list)
# lose their wires too, and so does every signal net of a cell at whose pin an earlier run of this
# stage on the same input stopped the router with DRT-1231 (flow/access_nets.tcl).
set reroute {}
set file [open flow/eco_fix_reroute.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+\S} $line -> variant name]} {
    error "eco_skew: unread line of flow/eco_fix_reroute.txt: '$line'"
  }
  if {$variant eq $::env(VARIANT)} {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_skew: net $name of flow/eco_fix_reroute.txt not found"
    }
    lappend reroute $name
  }
}
close $file
set access_nets [access_list_nets $block $build/eco_skew_access.txt eco_skew]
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
puts $skew_report "changed_cells $changed_insts cells_beside [dict size $beside] listed_nets [llength $reroute] (of cells at pins without an access point [llength $access_nets]) nets_routed_again [llength $redo]"
flush $skew_report
check_sources "before the route"

# ECO_SKEW_STOP=1 ends the stage here, to judge the edits without the route; nothing is written.
if {[info exists ::env(ECO_SKEW_STOP)] && $::env(ECO_SKEW_STOP) eq "1"} {
  close $skew_report
  puts "eco_skew: [exec cat $reports/eco_skew_$pass.txt]"
  exit 1
}

# ROUTE
# The clock tree's non-default rule is set aside on the nets that keep their wires while the router
# runs, and put back before the database is written, as in the last-repairs stage (read back from
# disk, their kept wires show the router's rule check spacing markers against the rule). The clock
# nets routed again are routed without it and keep none: routed with it, they stopped the router
# with DRT-1231 (no access point) at an untouched pin. Any other stop with DRT-1231 is handled by
# flow/access_retry.py, which runs the stage again with that pin's cell listed.
global_route -end_incremental -congestion_report_file $reports/eco_skew_congestion_$pass.rpt
set ndr_kept [dict create]
set ndr_dropped 0
set redo_names [dict create]
foreach name $redo {
  dict set redo_names $name 1
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[dict exists $redo_names [$net getName]]} {
    incr ndr_dropped
  } else {
    dict set ndr_kept [$net getName] $rule
  }
  $net setNonDefaultRule NULL
}
puts $skew_report "clock non-default rule set aside during the route on [dict size $ndr_kept] nets that keep their wires, and taken off $ndr_dropped nets routed again"
flush $skew_report
detailed_route -output_drc $reports/eco_skew_drc_$pass.rpt -droute_end_iter $skew_route_iterations -verbose 1
dict for {name rule} $ndr_kept {
  [$block findNet $name] setNonDefaultRule $rule
}
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_skew_drc_$pass.rpt]]]
puts $skew_report "router markers after iterations 0 to $skew_route_iterations: $violations"
# A net of two or more pins without a wire would be timed with no load; the stage stops on one.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $skew_report "nets without a wire: [llength $unrouted] $unrouted"

write_db $output.odb

# RESULT
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
foreach corner $lib_corners {
  read_spef -corner $corner $output.spef
}
puts $skew_report [slack_line after]
puts $skew_report [lane_line "lanes after the route:"]
puts $skew_report [lane_extremes 4]
puts $skew_report [port_line "port registers after the route:"]
close $skew_report
puts "eco_skew: [exec cat $reports/eco_skew_$pass.txt]"
set setup_worst 0.0
foreach corner $lib_corners {
  set setup_worst [expr {min($setup_worst, [sta::worst_slack_scene [sta::find_scene $corner] max])}]
}
if {$violations || [llength $unrouted] || $setup_worst < 0.0} {
  file copy -force $output.odb $output.failed.odb
  file delete $output.odb
  error "eco_skew: $violations router markers, [llength $unrouted] nets without a wire, worst setup [expr {$setup_worst * 1e12}] ps after the route, see $reports/eco_skew_$pass.txt"
}
