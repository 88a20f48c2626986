source flow/settings.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_gplace.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {rule ok figure limit} {
  puts [format "%s %-22s %s | %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $figure $limit]
  if {!$ok} {
    incr ::failures
  }
}

proc faults {bad {noun faults}} {
  return [string trim "[llength $bad] $noun [lrange $bad 0 3]"]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box {object} {
  set rect [expr {[string match *dbBox* $object] ? $object : [$object getBBox]}]
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlap {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

set core [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]] \
  [um [[$block getCoreArea] xMax]] [um [[$block getCoreArea] yMax]]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] \
  [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set macro_area 0.0
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# STARTING UTILIZATION
# The netlist entering floorplan is read from the floorplan database, before taps and repair.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb
set start_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {$start_area / ($core_area - $macro_area)}]
set target [dict get $utilization $variant]
result utilization [expr {abs($start_utilization - $target) <= $utilization_tolerance}] \
  [format "%.2f%%" [expr {100 * $start_utilization}]] \
  [format "%.1f%% +/- %.1f" [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
set width [dict get $outline width]
set height [dict get $outline $variant]
result outline [expr {abs($core_x1 - $core_x0 - $width) < 1e-6 && abs($core_y1 - $core_y0 - $height) < 1e-6}] \
  [format "core %.3f x %.3f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] \
  [format "%.3f x %.3f um, fixed at RTL freeze" $width $height]

# MACROS
# Each macro is R0 or MY, inside the core, on the site grid in x and the M4 track grid in y,
# flush with the north or the south edge, and clear of every other macro.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set bad {}
foreach macro $macros {
  set name [$macro getName]
  lassign [box $macro] x0 y0 x1 y1
  set on_grid [expr {abs(($x0 - $core_x0) / $site_width - round(($x0 - $core_x0) / $site_width)) < 1e-6 &&
    abs($y0 / 0.048 - round($y0 / 0.048)) < 1e-6}]
  set inside [expr {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6}]
  set flush [expr {abs($y1 - $core_y1) < 1e-6 || abs($y0 - $core_y0) < 1e-6}]
  if {[$macro getOrient] ni {R0 MY} || !$on_grid || !$inside || !$flush || ![$macro isFixed]} {
    lappend bad "$name [$macro getOrient] [$macro getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box $macro] [box $other]]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
result macro_placement [expr {[llength $bad] == 0}] "[faults $bad], [llength $macros] macros" "0 faults"

# Every macro's pin edge faces a channel at least as wide as the front-end channel.
set bad {}
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set face [expr {[$macro getOrient] eq "MY" ? [list $x1 $y0 [expr {$x1 + $front_channel}] $y1] : [list [expr {$x0 - $front_channel}] $y0 $x0 $y1]}]
  foreach other $macros {
    if {$other ne $macro && [overlap $face [box $other] -1e-3]} {
      lappend bad "[$macro getName] faces [$other getName]"
    }
  }
}
result macro_pin_channels [expr {[llength $bad] == 0}] [faults $bad] "0 faults, channels of $front_channel um"

# KEEP-OUTS
# No row comes within the halo of a macro. Once cells are legalized, no cell does either.
set bad {}
foreach row [$block getRows] {
  foreach macro $macros {
    if {[overlap [box $row] [box $macro] [expr {$macro_halo - 1e-3}]]} {
      lappend bad "[$row getName] by [$macro getName]"
    }
  }
}
# Cells count as legalized when every one sits on a site and a row.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set legalized 1
foreach cell $cells {
  lassign [box $cell] x0 y0
  if {abs(($x0 - $core_x0) / $site_width - round(($x0 - $core_x0) / $site_width)) > 1e-6 ||
      abs(($y0 - $core_y0) / $row_height - round(($y0 - $core_y0) / $row_height)) > 1e-6} {
    set legalized 0
    break
  }
}
foreach cell [expr {$legalized ? $cells : {}}] {
  foreach macro $macros {
    if {[overlap [box $cell] [box $macro] [expr {$macro_halo - 1e-3}]]} {
      lappend bad "[$cell getName] by [$macro getName]"
    }
  }
}
result macro_keepouts [expr {[llength $bad] == 0}] "[faults $bad], [expr {$legalized ? "rows and cells" : "rows"}]" \
  "0 faults, halo $macro_halo um"

# PIN SIDES AND LAYERS
set sides {
  west  M6 {tbus_in_*}
  west  M4 {part_*}
  east  M6 {tbus_out_*}
  east  M4 {pot_*}
  south M5 {exp_* ahb_* clk_* rst_* scan_en test_mode scan_in* scan_out*}
  north M5 {leaf_done_* irq}
}
proc pin_shape {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  return [list [[$shape getTechLayer] getName] [box $shape]]
}
proc edge_of {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  foreach {edge hit} [list west [expr {$x0 <= $dx0}] east [expr {$x1 >= $dx1}] south [expr {$y0 <= $dy0}] north [expr {$y1 >= $dy1}]] {
    if {$hit} {
      return $edge
    }
  }
  return inside
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side layer patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected [list $side $layer]
      }
    }
  }
  lassign [pin_shape $bterm] layer rect
  if {[list [edge_of $rect] $layer] ne $expected} {
    lappend bad "$name [edge_of $rect] $layer"
  }
  incr checked
}
result pin_sides [expr {[llength $bad] == 0}] [faults $bad "of $checked pins misplaced"] 0

# Through-bus pins sit at equal heights on both edges, bit 0 lowest.
set bad {}
set previous -1
for {set bit 0} {$bit < 256} {incr bit} {
  set west_y [lindex [pin_shape [$block findBTerm "tbus_in_data\[$bit\]"]] 1 1]
  set east_y [lindex [pin_shape [$block findBTerm "tbus_out_data\[$bit\]"]] 1 1]
  if {abs($west_y - $east_y) > 1e-6 || $west_y <= $previous} {
    lappend bad $bit
  }
  set previous $west_y
}
result through_bus_heights [expr {[llength $bad] == 0}] [faults $bad "of 256 bits uneven or out of order"] 0

# MACRO CLEARANCE IN BOTH OUTLINES
# A west, east or south pin must not face a macro that stands against its edge, by at least the
# pin clearance. The other revision differs only in its north edge, and the north macros move
# with that edge.
set other [expr {$variant eq "base" ? "revb" : "base"}]
set other_height [dict get $outline $other]
set shift [expr {$core_y1 - ($core_y0 + $other_height)}]
set outlines {}
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  lappend outlines [list $x0 $y0 $x1 $y1]
  if {abs($y1 - $core_y1) < 1e-6} {
    lappend outlines [list $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]]
  } else {
    lappend outlines [list $x0 $y0 $x1 $y1]
  }
}
set bad {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_shape $bterm] layer rect
  lassign $rect x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge [edge_of $rect]
  foreach outline $outlines {
    lassign $outline mx0 my0 mx1 my1
    switch $edge {
      west {
        set blocked [expr {abs($mx0 - $core_x0) < 1e-6 && $y > $my0 - $pin_clearance + 1e-6 && $y < $my1 + $pin_clearance - 1e-6}]
      }
      east {
        set blocked [expr {abs($mx1 - $core_x1) < 1e-6 && $y > $my0 - $pin_clearance + 1e-6 && $y < $my1 + $pin_clearance - 1e-6}]
      }
      south {
        set blocked [expr {abs($my0 - $core_y0) < 1e-6 && $x > $mx0 - $pin_clearance + 1e-6 && $x < $mx1 + $pin_clearance - 1e-6}]
      }
      default {
        set blocked 0
      }
    }
    if {$blocked} {
      lappend bad [$bterm getName]
      break
    }
  }
}
result pin_clearance [expr {[llength $bad] == 0}] [format "%s, %s shifted %.3f um" [faults $bad {pins too close}] $other $shift] \
  "0 pins within $pin_clearance um"

# Revision B keeps the base positions of west, east and south pins, and the x of north pins.
set base_db_file build/base/2_floorplan.odb
if {$variant eq "revb" && [file exists $base_db_file]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_db_file
  set base_block [[$base_db getChip] getBlock]
  set base_top [um [[$base_block getDieArea] yMax]]
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_shape $bterm] layer rect
    lassign [pin_shape [$base_block findBTerm [$bterm getName]]] base_layer base_rect
    if {[edge_of $rect] eq "north"} {
      lassign $base_rect bx0 by0 bx1 by1
      set base_rect [list $bx0 [expr {$by0 - $base_top + [lindex $die 3]}] $bx1 [expr {$by1 - $base_top + [lindex $die 3]}]]
    }
    foreach a $rect b $base_rect {
      if {abs($a - $b) > 1e-6 || $layer ne $base_layer} {
        lappend bad [$bterm getName]
        break
      }
    }
  }
  result frozen_pins [expr {[llength $bad] == 0}] [faults $bad {pins moved}] 0
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies. The settings and pins are
# checked here, and the routed wires by the sign-off routing check.
set bad {}
foreach setting [list $signal_layers $clock_layers] {
  set top [lindex [split $setting -] end]
  if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend bad "setting $setting"
  }
}
foreach bterm [$block getBTerms] {
  lassign [pin_shape $bterm] layer rect
  if {[$bterm getSigType] ni {POWER GROUND} && [[$tech findLayer $layer] getRoutingLevel] > 7} {
    lappend bad "pin [$bterm getName] $layer"
  }
}
result routing_layers [expr {[llength $bad] == 0}] "[faults $bad], signals $signal_layers, clocks $clock_layers" \
  "0 faults above $top_signal_layer"

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to its scan_out port. Its flops
# must share one clock root, the chain count per clock must match, every scan flop must be in a
# chain, and no chain may end on a flop that samples another clock.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}
proc driving_flop_clock {net} {
  while {$net ne "NULL" && $net ne ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          return [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Repair buffers may sit between a flop and the next SI pin or the scan_out port, so the walk
# passes through buffers and inverters.
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
set bad {}
set counts [dict create]
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set root ""
  set length 0
  set last ""
  while {1} {
    set next ""
    set loads [buffered_loads $net]
    foreach load $loads {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set flop_root [clock_root [[$next findITerm CLK] getNet]]
    if {$root eq ""} {
      set root $flop_root
    } elseif {$flop_root ne $root} {
      lappend bad "chain $index mixes $root and $flop_root"
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend bad "chain $index loops"
      break
    }
  }
  if {[lsearch $loads [$block findBTerm "scan_out\[$index\]"]] < 0} {
    lappend bad "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [driving_flop_clock [[$last findITerm D] getNet]] ni [list "" $root]} {
    lappend bad "chain $index ends on synchronizer [$last getName]"
  }
  dict incr counts $root
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend bad "$chained of $scan_flops scan flops in chains"
}
if {$counts ne $scan_chains} {
  lappend bad "chains per clock $counts"
}
result scan_chains [expr {[llength $bad] == 0}] "[faults $bad], $counts, $chained flops" $scan_chains

if {$failures} {
  error "floorplan: $failures rules fail"
}
puts "floorplan: every rule passes"
