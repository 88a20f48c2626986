# CLOCK BUFFER RE-CENTRING
# The tree builder puts a buffer whose sinks' centre falls on a macro at the macro's edge, and it
# takes an edge without regard to where the sinks lie. On revision B's layout of this RTL it put
# lane 0's gated-tree buffers on the west edge of the second particle buffer (x 28.9 um), with
# their registers on the east side between x 46 and 64 um, and the front-end leaves on the east
# edge of lane 0's bank 0 (x 62.4 um), with their registers in the front-end channel to the west.
# Legalization then stacked some forty tree buffers in one column of the 10 um front-end channel,
# the first global route counted 220 wires against 26 tracks there, and the routed leaf wires
# took up to four times their pins' half perimeter: lane 0's factor unit was clocked 119 ps
# later than its repair assumed (run revb-repair-route).
#
# Each tree buffer goes to the median of its loads' pins, leaves first and then each level up,
# where it lies more than the reach below from that median or on a macro. A median on a macro or
# its halo goes to the side of the macro with the least wire to the loads. The builder's delay
# buffers (delaybuf_*) stay where it put them, since their wires are part of its balance.
set recentre_reach 8.0                   ;# um from the loads' median

proc recentre_loads {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lassign [$load getAvgXY] found x y
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc recentre_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set half [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $half]
  }
  return [expr {([lindex $sorted [expr {$half - 1}]] + [lindex $sorted $half]) / 2.0}]
}

proc recentre_wire {x y points} {
  set sum 0
  foreach point $points {
    set sum [expr {$sum + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }
  return $sum
}

# Macro outlines with their halo, in database units
set recentre_halo [expr {int(($macro_halo + 0.5) * $dbu)}]
set recentre_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend recentre_macros [list [expr {[$box xMin] - $recentre_halo}] [expr {[$box yMin] - $recentre_halo}] \
      [expr {[$box xMax] + $recentre_halo}] [expr {[$box yMax] + $recentre_halo}]]
  }
}
set recentre_core [$block getCoreArea]

proc recentre_on_macro {x y} {
  foreach macro $::recentre_macros {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $macro
    }
  }
  return ""
}

proc recentre_off_macros {x y points} {
  set macro [recentre_on_macro $x $y]
  if {$macro eq ""} {
    return [list $x $y]
  }
  lassign $macro x0 y0 x1 y1
  set best ""
  foreach side [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $side side_x side_y
    if {$side_x <= [$::recentre_core xMin] || $side_x >= [$::recentre_core xMax] ||
        $side_y <= [$::recentre_core yMin] || $side_y >= [$::recentre_core yMax]} {
      continue
    }
    set wire [recentre_wire $side_x $side_y $points]
    if {$best eq "" || $wire < [lindex $best 0]} {
      set best [list $wire $side_x $side_y]
    }
  }
  if {$best eq ""} {
    error "cts: no side of a macro left for a clock buffer at $x $y"
  }
  return [lrange $best 1 2]
}

# Tree buffers: buffers and inverters that drive a clock net, with their depth below the first
# cell that is not one (a port, a clock gate).
proc recentre_is_tree_buffer {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc recentre_depth {inst} {
  set depth 0
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}

set recentre_buffers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && [recentre_is_tree_buffer $inst]} {
    lappend recentre_buffers [list $inst [recentre_depth $inst]]
  }
}
set recentre_moved 0
set recentre_farthest 0.0
set recentre_report [open $build/reports/cts_recentre.txt w]
puts $recentre_report "buffer from_x from_y to_x to_y loads (um)"
foreach entry [lsort -integer -decreasing -index 1 $recentre_buffers] {
  set inst [lindex $entry 0]
  set points [recentre_loads $inst]
  if {![llength $points]} {
    continue
  }
  set x [recentre_median [lmap point $points {lindex $point 0}]]
  set y [recentre_median [lmap point $points {lindex $point 1}]]
  lassign [recentre_off_macros $x $y $points] x y
  lassign [$inst getLocation] old_x old_y
  set half_width [expr {[[$inst getMaster] getWidth] / 2}]
  set centre_x [expr {$old_x + $half_width}]
  set distance [expr {(abs($x - $centre_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance <= $recentre_reach && [recentre_on_macro $centre_x $old_y] eq ""} {
    continue
  }
  $inst setLocation [expr {int($x) - $half_width}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  puts $recentre_report [format "%s %.1f %.1f %.1f %.1f %d" [$inst getName] [expr {$centre_x / double($dbu)}] \
    [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $points]]
  incr recentre_moved
  set recentre_farthest [expr {max($recentre_farthest, $distance)}]
}
close $recentre_report
puts [format "cts: %d of %d clock tree buffers moved to their loads, farthest %.1f um" \
  $recentre_moved [llength $recentre_buffers] $recentre_farthest]
