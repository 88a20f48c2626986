source flow/settings.tcl

read_db $build/2_pdn.odb

# FEED POINTS
# One point on an M9 strap of each rail every 40 um along x and y, on the strap nearest that
# spot. The points are printed as the [power] sources of the sign-off configuration.
set pitch 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "power_sources: no M9 strap on $net_name"
  }
  set points {}
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set px [expr {min(max($x, $sx0 + 0.1), $sx1 - 0.1)}]
        set py [expr {min(max($y, $sy0 + 0.1), $sy1 - 0.1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} [lindex $best 1] [lindex $best 2]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
