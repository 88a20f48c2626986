# CLOCK SKEW WITHIN EACH LANE, ON EXTRACTED PARASITICS
# Sourced by the ECO stage once the routed wires' parasitics are read. The tree builder and the
# leaf balance after it see placement estimates only, and the routed tree spreads more than they
# show. Here each lane's registers are compared on the routed wires themselves:
# - a leaf above the lane's late share gets stronger buffers (its driver and the one ahead);
# - a clock gate of one lane far from its leaf driver, with late registers, takes a nearer ungated
#   net of the tree that leads it;
# - an ungated leaf of a few registers that is still the lane's latest by some picoseconds is
#   dissolved into the nearest ungated leaf that arrives in the window;
# - a leaf whose registers arrive earlier than the lane's bound less the target window gets BUFx2
#   stages ahead of it, placed at the highest driver whose leaves all need them, so that a clock
#   gate's subtree is delayed as one.
# Arrivals are the latest rising ones over the loaded corners, which is the slow corner's. The
# clk_core registers outside the lanes form one more group, and every group is held to the window
# below the latest lane's bound.

# SETTINGS
# Kept here rather than with the route settings, whose change would rebuild from the clock tree.
set skew_late_share 0.99                 ;# leaves above this share of a lane's registers are late
set skew_bound_share 1.0                 ;# the lane's upper bound once late leaves are resized
set skew_window 20.0                     ;# ps at SS below the bound; the limit is 30 at each corner
set skew_stage_delay 20.0                ;# ps at SS for one BUFx2 stage ahead of a leaf driver, as
                                         ;# routed and extracted (17.5 planned; run eco-route read 20
                                         ;# to 21 on staged leaves)
set skew_rehome_sinks 8                  ;# registers at most in a late leaf that is dissolved
set skew_rehome_distance 30.0            ;# um from its registers' centre to the leaf that takes them
set skew_hold_margin 10.0                ;# ps, the ECO's hold margin after these edits (see below)
set skew_upsize_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc skew_clock_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc skew_parent {inst} {
  set pin [skew_clock_pin $inst]
  if {$pin eq "" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc skew_late {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set late [get_property [sta::find_pin [string map {\\ {}} $name]] arrival_max_rise]
  if {![string is double -strict $late] || $late <= 0.0 || $late > 1e6} {
    error "eco: no clock arrival at $name"
  }
  return $late
}

# GROUPS
# Each lane is a group, and every other clk_core register belongs to the group "shared"; clk_fabric
# registers are left out. The port budgets count from the mean arrival of every clk_core register,
# so the shared registers are brought into the same window as the lanes.
set skew_core_registers [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set skew_core_registers [get_full_name [$pin instance]] 1
}

proc skew_group {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[dict exists $::skew_core_registers $name]} {
    return shared
  }
  return ""
}

# Leaf drivers of registers, each with the mean late arrival of its registers per group, and
# "other" where it also clocks a register outside the groups.
proc skew_leaves {} {
  set times [dict create]
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getName]
    set group [skew_group $inst]
    if {$group eq ""} {
      dict set result $driver other 1
      continue
    }
    dict lappend times [list $driver $group] [skew_late $pin]
  }
  dict for {key values} $times {
    lassign $key driver group
    dict set result $driver $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

proc skew_register_times {} {
  set times [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set group [skew_group $inst]
    if {$group ne ""} {
      dict lappend times $group [skew_late [$inst findITerm CLK]]
    }
  }
  return $times
}

proc skew_line {label} {
  set line $label
  dict for {lane times} [lsort -stride 2 [skew_register_times]] {
    set sorted [lsort -real $times]
    append line [format " %s %.1f-%.1f (%.1f)" $lane [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return $line
}

proc skew_insert_stages {inst count} {
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clock_skew_eco_$::skew_added
    set pin [skew_clock_pin $inst]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $::block $::skew_stage_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::skew_added
  }
}

# Stages go ahead of the highest driver whose leaves all need them; every leaf driver of the
# clock is in $needed, with 0 where it needs none.
proc skew_place_stages {needed} {
  set least [dict create]
  set parents [dict create]
  dict for {driver count} $needed {
    set inst [$::block findInst $driver]
    while {$inst ne ""} {
      set name [$inst getName]
      if {![dict exists $least $name] || $count < [dict get $least $name]} {
        dict set least $name $count
      }
      set parent [skew_parent $inst]
      dict set parents $name [expr {$parent eq "" ? "" : [$parent getName]}]
      set inst $parent
    }
  }
  set total 0
  dict for {name count} $least {
    set above 0
    set parent [dict get $parents $name]
    if {$parent ne ""} {
      set above [dict get $least $parent]
    }
    if {$count > $above} {
      skew_insert_stages [$::block findInst $name] [expr {$count - $above}]
      incr total [expr {$count - $above}]
    }
  }
  return $total
}

# Upper bound of each lane: the arrival below which the given share of its registers lie.
proc skew_bounds {share} {
  set bounds [dict create]
  dict for {lane times} [skew_register_times] {
    set sorted [lsort -real $times]
    dict set bounds $lane [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
  }
  return $bounds
}

# Every group takes the latest lane's bound, so that the lanes and the shared registers share one
# window. A lane balanced to a bound of its own can sit tens of picoseconds from the others, and
# its port registers as far from the clock's mean, where the port budgets count from.
proc skew_common {bounds} {
  set common 0.0
  dict for {group bound} $bounds {
    if {[string match lane* $group]} {
      set common [expr {max($common, $bound)}]
    }
  }
  return [dict map {group bound} $bounds {set common}]
}

set dbu [$block getDbUnitsPerMicron]
set skew_stage_master [[ord::get_db] findMaster $clock_balance_buffer]
set skew_added 0
set skew_resized 0
set skew_report [open $reports/eco_clock_skew.txt w]
puts $skew_report "lane late rising arrival at SS, earliest-latest (spread), ps"
report_worst_slack -max > /dev/null
puts $skew_report [skew_line before]
set bounds [skew_common [skew_bounds $skew_late_share]]
if {[dict size $bounds] == 0} {
  error "eco: no lane register found for the clock skew repair"
}
puts $skew_report "upper bounds: $bounds"

# A buffer is tried at each stronger size, and the one that clocks the pin earliest is kept.
proc skew_upsize {inst pin} {
  set first_master [$inst getMaster]
  set best_master $first_master
  set best [skew_late $pin]
  foreach candidate $::skew_upsize_buffers {
    set master [[ord::get_db] findMaster $candidate]
    if {[$master getWidth] <= [$first_master getWidth]} {
      continue
    }
    $inst swapMaster $master
    report_worst_slack -max > /dev/null
    set time [skew_late $pin]
    if {$time < $best - 1.0} {
      set best $time
      set best_master $master
    }
  }
  $inst swapMaster $best_master
  return [expr {$best_master ne $first_master}]
}

proc skew_latest {count {order -decreasing}} {
  set lines {}
  dict for {driver lanes} [skew_leaves] {
    dict for {lane time} $lanes {
      if {$lane ne "other"} {
        lappend lines [list $time $lane $driver [[[$::block findInst $driver] getMaster] getName]]
      }
    }
  }
  return [lrange [lsort -real $order -index 0 $lines] 0 [expr {$count - 1}]]
}

# LATE LEAVES
# A buffer leaf driver above its lane's bound is tried at each stronger size, and the fastest kept.
set leaves [skew_leaves]
dict for {driver lanes} $leaves {
  set late 0
  dict for {lane time} $lanes {
    if {$lane ne "other" && $time > [dict get $bounds $lane]} {
      set late 1
    }
  }
  set inst [$block findInst $driver]
  if {!$late} {
    continue
  }
  set pin ""
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [[$iterm getInst] findITerm CLK]
      break
    }
  }
  if {$pin eq ""} {
    continue
  }
  foreach candidate_inst [list $inst [skew_parent $inst]] {
    if {$candidate_inst eq "" || ![string match BUF* [[$candidate_inst getMaster] getName]]} {
      continue
    }
    if {[skew_upsize $candidate_inst $pin]} {
      incr skew_resized
    }
  }
}
puts $skew_report "$skew_resized buffers of late leaves resized"
report_worst_slack -max > /dev/null
puts $skew_report [skew_line "after upsizing"]
foreach line [skew_latest 12] {
  puts $skew_report [format "  late leaf %.1f ps %s %s %s" {*}$line]
}

proc skew_gated {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set inst [skew_parent $inst]
  }
  return 0
}

proc skew_root {inst} {
  while {[set parent [skew_parent $inst]] ne ""} {
    set inst $parent
  }
  return $inst
}

# CLOCK GATES ON LONG WIRES
# The tree builder can hang clock gates of two lanes on one ungated leaf. On revision B's routed
# database of run revb-recentre, lane 1's response gate stood 45 um from its leaf driver, beside
# lane 2's gate, on 157 um of routed wire, and its registers came out about 45 ps after the rest
# of lane 1, where no resize or stage can reach. A gate of one lane whose registers arrive more
# than half the window after the lane's median, and which stands farther than the reach from its
# driver, takes its clock from an ungated net of the same tree whose driver stands within the
# reach: the one that brings the registers' mean nearest the lane's median, and at least the gain
# nearer than before. Its registers keep their clock source.
set skew_gate_reach 20.0                 ;# um from a gate's clock pin to its leaf driver
set skew_gate_gain 5.0                   ;# ps at least, of lead and of gain towards the median

proc skew_gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc skew_output_late {inst} {
  set name "[$inst getName]/Y"
  set late [get_property [sta::find_pin [string map {\\ {}} $name]] arrival_max_rise]
  if {![string is double -strict $late] || $late <= 0.0 || $late > 1e6} {
    error "eco: no clock arrival at $name"
  }
  return $late
}

proc skew_distance {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

set gate_medians [skew_bounds 0.5]
set leaf_drivers {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [skew_gated $driver]} {
    continue
  }
  lappend leaf_drivers $output
}
set gate_moves {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set feed [$net getFirstOutput]
  set driver [$feed getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [skew_gated $driver]} {
    continue
  }
  set reach [skew_distance $pin $feed]
  if {$reach <= $skew_gate_reach || [llength [$net getITerms]] < 3} {
    continue
  }
  set lanes [dict create]
  set times {}
  foreach register [skew_gate_registers $gate] {
    set lane ""
    regexp {^gen_lane\[(\d+)\]\.} [string map {\\ {}} [[$register getInst] getName]] -> lane
    dict set lanes lane$lane 1
    lappend times [skew_late $register]
  }
  if {[dict size $lanes] != 1 || [dict keys $lanes] eq "lane" || [llength $times] == 0} {
    continue
  }
  set lane [dict keys $lanes]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set median [dict get $gate_medians $lane]
  if {$mean < $median + $skew_window / 2.0} {
    continue
  }
  set arrival [skew_late $pin]
  set root [skew_root $driver]
  set best ""
  set best_distance 0
  set best_error 0
  foreach output $leaf_drivers {
    set candidate [$output getInst]
    if {$candidate eq $driver || [skew_root $candidate] ne $root} {
      continue
    }
    set distance [skew_distance $pin $output]
    if {$distance > $skew_gate_reach || [llength [[$output getNet] getITerms]] > $cts_cluster_size} {
      continue
    }
    set lead [expr {$arrival - [skew_output_late $candidate]}]
    if {$lead < $skew_gate_gain} {
      continue
    }
    set error [expr {abs($mean - $lead - $median)}]
    if {$error > $mean - $median - $skew_gate_gain} {
      continue
    }
    if {$best eq "" || $error < $best_error - 1.0 || ($error < $best_error + 1.0 && $distance < $best_distance)} {
      set best $output
      set best_distance $distance
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts $skew_report [format "  gate %s: %.1f um from its driver, %s mean %.1f ps (median %.1f), no net within %.0f um leads it" \
      [$gate getName] $reach $lane $mean $median $skew_gate_reach]
    continue
  }
  lappend gate_moves [list $pin [$best getNet] $reach $best_distance $lane $mean $median $arrival]
}
set gate_sources {}
foreach move $gate_moves {
  lassign $move pin target reach distance lane mean median arrival
  set source [[$pin getNet] getName]
  lappend gate_sources $source
  $pin disconnect
  $pin connect $target
  puts $skew_report [format "  gate %s: %.1f um from its driver on %s, %s mean %.1f ps (median %.1f), clock pin %.1f ps; takes %s, %.1f um away" \
    [[$pin getInst] getName] $reach $source $lane $mean $median $arrival [$target getName] $distance]
}
puts $skew_report "clock gates given a nearer leaf: [llength $gate_moves]"

# A net whose gates all left it goes with its buffer, and so on up the tree. On revision B's
# routed database of commit 1107fc1 every gate on delaynet_35_clk_core left it, and the wire
# estimate of the edited nets stopped on its driver, left without a load.
proc skew_remove_unloaded {net} {
  set removed {}
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![regexp {^(BUF|INV)} [[[$output getInst] getMaster] getName]]} {
      break
    }
    set driver [$output getInst]
    set feed [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    [$driver findITerm A] disconnect
    $output disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
  }
  return $removed
}
foreach source [lsort -unique $gate_sources] {
  set net [$block findNet $source]
  if {$net eq "NULL"} {
    continue
  }
  set removed [skew_remove_unloaded $net]
  if {[llength $removed]} {
    puts $skew_report "  $source: left without a load, its drivers removed: $removed"
  }
}
if {[llength $gate_moves]} {
  puts $skew_report "clock nets given an estimated wire: [estimate_clock_edits]"
  report_worst_slack -max > /dev/null
  foreach move $gate_moves {
    lassign $move pin target reach distance lane mean
    set times {}
    foreach register [skew_gate_registers [$pin getInst]] {
      lappend times [skew_late $register]
    }
    puts $skew_report [format "  gate %s: registers' mean %.1f ps before, %.1f after (estimated)" \
      [[$pin getInst] getName] $mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  puts $skew_report [skew_line "after the gates moved (edited nets estimated)"]
}

# An edit to a net's pins leaves that net's extraction without a wire to the new pins. So the plan
# below is drawn from the resized but otherwise unedited tree, in one pass, and the edits are made
# after it. The edited and new clock nets then get estimated wires (estimate_clock_edits, in the
# ECO stage), so the figures after the edits rest on estimates for those nets. The routed and
# extracted result is judged by the own clock check. The hold repair that follows keeps a wider
# margin for the estimates' error.

# LATE SMALL LEAVES
# An ungated leaf of a few registers that is still the latest of its lane after resizing hangs
# on a long wire. Its registers move to the nearest ungated leaf of the same clock tree that
# arrives within the window, and the emptied driver is removed.
proc skew_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set leaves [skew_leaves]
set bounds [skew_bounds $skew_bound_share]
set moves {}
set all_latest [skew_latest 100000]
dict for {lane bound} $bounds {
  if {$lane eq "shared"} {
    continue
  }
  # The second-latest leaf of the lane sets the bound that the latest would join.
  set latest {}
  foreach line $all_latest {
    if {[lindex $line 1] eq $lane} {
      lappend latest $line
    }
  }
  if {[llength $latest] < 2} {
    continue
  }
  lassign [lindex $latest 0] time - driver
  set next [lindex $latest 1 0]
  set inst [$block findInst $driver]
  if {$time - $next < 5.0 || ![string match BUF* [[$inst getMaster] getName]] || [skew_gated $inst]} {
    puts $skew_report [format "  %s: latest of %s at %.1f ps, kept (next %.1f ps, gated or not a buffer)" $driver $lane $time $next]
    continue
  }
  set sinks [skew_sinks $inst]
  if {[llength $sinks] == 0 || [llength $sinks] > $skew_rehome_sinks || [llength [[[$inst findITerm Y] getNet] getITerms]] != [llength $sinks] + 1} {
    puts $skew_report [format "  %s: latest of %s at %.1f ps, kept (%d registers)" $driver $lane $time [llength $sinks]]
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set cx [expr {$cx + double($x) / [llength $sinks]}]
    set cy [expr {$cy + double($y) / [llength $sinks]}]
  }
  set root [skew_root $inst]
  set best ""
  set best_distance 0
  dict for {other other_lanes} $leaves {
    if {$other eq $driver || ![dict exists $other_lanes $lane]} {
      continue
    }
    set other_time [dict get $other_lanes $lane]
    if {$other_time > $next} {
      continue
    }
    set other_inst [$block findInst $other]
    if {![string match BUF* [[$other_inst getMaster] getName]] || [skew_gated $other_inst] || [skew_root $other_inst] ne $root} {
      continue
    }
    if {[llength [skew_sinks $other_inst]] + [llength $sinks] > $cts_cluster_size} {
      continue
    }
    lassign [$other_inst getLocation] ox oy
    set distance [expr {(abs($ox - $cx) + abs($oy - $cy)) / double($dbu)}]
    if {$distance <= $skew_rehome_distance && ($best eq "" || $distance < $best_distance)} {
      set best $other_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts $skew_report [format "  %s: no ungated leaf within %.0f um in the window" $driver $skew_rehome_distance]
    continue
  }
  lappend moves [list $inst $best $best_distance]
  dict set bounds $lane $next
  dict unset leaves $driver
}
set bounds [skew_common $bounds]
puts $skew_report "upper bounds: $bounds"

# EARLY LEAVES
# Whole BUFx2 stages, enough to bring each leaf's mean over its lane's bound less the window.
proc skew_needed {leaves bounds} {
  set needed [dict create]
  dict for {driver lanes} $leaves {
    set need ""
    dict for {lane time} $lanes {
      if {$lane eq "other"} {
        continue
      }
      set floor [expr {[dict get $bounds $lane] - $::skew_window}]
      set count [expr {$time >= $floor ? 0 : int(ceil(($floor - $time) / $::skew_stage_delay))}]
      if {$need eq "" || $count < $need} {
        set need $count
      }
    }
    dict set needed $driver [expr {$need eq "" ? 0 : $need}]
  }
  return $needed
}
set added [skew_place_stages [skew_needed $leaves $bounds]]

# The late leaves are dissolved last, once the plan no longer reads timing.
set skew_rehomed 0
foreach move $moves {
  lassign $move inst best distance
  set driver [$inst getName]
  set target [[$best findITerm Y] getNet]
  set sinks [skew_sinks $inst]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $target
  }
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr skew_rehomed [llength $sinks]
  puts $skew_report [format "  %s: %d registers moved to %s, %.1f um away" $driver [llength $sinks] [$best getName] $distance]
}
# REGISTERS ON TREE NODES
# The tree builder can hang a register on a net that also drives tree buffers, a level above the
# leaves. On revision B's routed database of run revb-recentre one register of lane 0
# (u_bank_ctrl.read_bank_2[1]) sat on clknet_4_2__leaf_clk_core_regs beside seven leaf buffers,
# about 80 ps ahead of its lane's other registers, and set the lane's spread: no stage can go
# ahead of that net without delaying the leaves below it. Each such register is given a leaf of
# its own, a BUFx2 on that net beside it that drives it alone, so that the second pass below
# gives that leaf the stages it needs like any other early leaf. The clock source stays.
set skew_own_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set registers {}
  set tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set tree 1
    }
  }
  if {!$tree} {
    continue
  }
  foreach register $registers {
    set name clock_own_leaf_$skew_own_leaves
    set buffer [odb::dbInst_create $block $skew_stage_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $register disconnect
    $register connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$register getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr skew_own_leaves
    puts $skew_report "  [[$register getInst] getName] on tree net [$net getName]: own leaf $name"
  }
}
puts $skew_report "registers on tree nets given a leaf of their own: $skew_own_leaves"

puts $skew_report "clock nets given an estimated wire: [estimate_clock_edits]"
report_worst_slack -max > /dev/null
puts $skew_report [skew_line [format "after %d stages and %d registers moved (edited nets estimated)" $added $skew_rehomed]]

# SECOND PASS
# A stage ahead of a leaf driver puts a lighter BUFx2 input on the parent net in place of the leaf
# buffer's, so the leaves left on that net speed up: in run eco-route unstaged leaves under staged
# gates came out 5 to 12 ps earlier than the plan. With the edited nets estimated, the leaves are
# judged again against the same bounds, and those still below the window get their stages.
set added_again [skew_place_stages [skew_needed [skew_leaves] $bounds]]
puts $skew_report "second pass: $added_again stages"
if {$added_again > 0} {
  puts $skew_report "clock nets given an estimated wire: [estimate_clock_edits]"
  report_worst_slack -max > /dev/null
  puts $skew_report [skew_line "after the second pass (edited nets estimated)"]
}
foreach line [skew_latest 12 -increasing] {
  puts $skew_report [format "  early leaf %.1f ps %s %s %s" {*}$line]
}
close $skew_report
puts "eco: $skew_added clock stages\n[exec cat $reports/eco_clock_skew.txt]"
