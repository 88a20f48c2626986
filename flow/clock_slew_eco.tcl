# CLOCK-PIN SLEW AT THE TYPICAL CORNER, ON EXTRACTED PARASITICS
# Sourced by the ECO stage after the clock skew repair. The specification limits the slew at each
# register clock pin to 60 ps at TT. On the routed tree the leaf nets that miss it are bound by
# their wires: in run eco-route their BUFx12 drivers switched in 13 to 24 ps, while the far pins
# of leaves that span 40 to 50 um saw 62 to 73 ps. A stronger driver does not shorten the wire, so
# each such leaf is split in two across its longer side: the driver keeps one half, and a copy
# of it, fed like the driver, takes the other. Each of the two is placed at the centre of its
# half and legalized with the other new and changed cells. In run eco-split the copy hung on the
# last BUFx2 skew stage beside the driver, and that stage, driving two leaf buffers, made both
# halves 30 to 40 ps late.
# A leaf net whose pins the skew repair has just edited is read on its estimated wire here; the
# report lists the nets that were judged.

set clock_slew_split 52.0                ;# ps at TT on the routed extraction; the reroute moves it

set slew_scenes [list [sta::find_scene TT]]

proc slew_tt {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $::slew_scenes max 0 4]
      if {![string is double -strict $text]} {
        error "eco: unreadable slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  # The kit's Liberty is in ps; a figure below one would be in ns.
  return $worst
}

report_worst_slack -max > /dev/null
set slew_nets [dict create]
set slew_pins 0
foreach clock {clk_core clk_fabric} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    incr slew_pins
    set slew [slew_tt $pin]
    if {$slew > $clock_slew_split} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set name [$net getName]
      if {![dict exists $slew_nets $name] || [dict get $slew_nets $name] < $slew} {
        dict set slew_nets $name $slew
      }
    }
  }
}
if {$slew_pins == 0} {
  error "eco: no register clock pin found for the clock slew repair"
}

set slew_report [open $reports/eco_clock_slew.txt w]
puts $slew_report "register clock pins judged: $slew_pins, at TT, limit of the split $clock_slew_split ps"
set slew_split 0
dict for {name slew} $slew_nets {
  set net [$block findNet $name]
  set driver_term [$net getFirstOutput]
  if {$driver_term eq "NULL"} {
    puts $slew_report [format "  %s %.1f ps: no driver, kept" $name $slew]
    continue
  }
  set driver [$driver_term getInst]
  set master [$driver getMaster]
  if {![string match BUF* [$master getName]]} {
    puts $slew_report [format "  %s %.1f ps: driven by %s, kept" $name $slew [$master getName]]
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver_term} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    puts $slew_report [format "  %s %.1f ps: %d sink, kept" $name $slew [llength $sinks]]
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set keep [lrange $sorted 0 [expr {$half - 1}]]
  set move [lrange $sorted $half end]

  set copy_name clock_slew_eco_$slew_split
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  # The copy gets its own chain of as many skew stages as the driver has ahead of it, from the net
  # that feeds the first of them, so that each stage still drives one leaf buffer.
  set feed [[$driver findITerm A] getNet]
  set stages 0
  while {[$feed getFirstOutput] ne "NULL"} {
    set stage [[$feed getFirstOutput] getInst]
    if {![string match clock_skew_eco_* [$stage getName]]} {
      break
    }
    set feed [[$stage findITerm A] getNet]
    incr stages
  }
  lassign [$driver getLocation] driver_x driver_y
  for {set index 0} {$index < $stages} {incr index} {
    set stage [odb::dbInst_create $block $skew_stage_master ${copy_name}_stage_$index]
    set stage_net [odb::dbNet_create $block ${copy_name}_stage_${index}_net]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $driver_x $driver_y
    $stage setPlacementStatus PLACED
    set feed $stage_net
  }
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  foreach sink $move {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst group} [list $driver $keep $copy $move] {
    set cx 0.0
    set cy 0.0
    foreach sink $group {
      set cx [expr {$cx + double([lindex $sink 1]) / [llength $group]}]
      set cy [expr {$cy + double([lindex $sink 2]) / [llength $group]}]
    }
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
    $inst setPlacementStatus PLACED
  }
  incr slew_split
  puts $slew_report [format "  %s %.1f ps: %d pins over %.1f x %.1f um, %d moved to %s" $name $slew \
    [llength $sinks] [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}] [llength $move] $copy_name]
  puts $slew_report [format "    %s fed through %d stages of its own" $copy_name $stages]
}
puts $slew_report "$slew_split leaf nets split"
close $slew_report
puts "eco: clock slew\n[exec cat $reports/eco_clock_slew.txt]"
