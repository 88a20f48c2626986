# LONG SIGNAL WIRES
# Sourced by the ECO stage after design repair. The through-bus nets from the port buffers cross
# most of the core to a single load, and four of them missed the 320 ps slew limit at SS in runs
# eco-route and eco-split. Design repair judges a wire by the layer estimate, which rates them far
# below their extracted slew, so it leaves them whole. Each single-load net longer than the length
# below whose extracted slew at SS is above the threshold gets one repeater halfway along.
# Run eco-wire repaired every wire over 100 um instead, with 600 small buffers, and lost 80 ps of
# setup and 17 ps of hold to the longer route that they caused.

set long_wire_length 100.0               ;# um from driver to load
set long_wire_slew 256.0                 ;# ps at SS, 80% of the limit, since the reroute moves it
set long_wire_buffer BUFx6f_ASAP7_75t_L

proc long_wire_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

report_worst_slack -max > /dev/null
set long_wire_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength $iterms] != 2} {
    continue
  }
  set load [lindex $iterms [expr {[lindex $iterms 0] eq $driver ? 1 : 0}]]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
  if {$length <= $long_wire_length} {
    continue
  }
  set pin [long_wire_pin $load]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: no timing pin for [[$load getInst] getName]"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco: unreadable slew '$slew' at [get_full_name $pin]"
  }
  if {$slew > $long_wire_slew} {
    lappend long_wire_nets [list $net $load $length $slew [expr {($driver_x + $load_x) / 2.0 / $dbu}] \
      [expr {($driver_y + $load_y) / 2.0 / $dbu}] [get_full_name $pin]]
  }
}

set long_wire_report [open $reports/eco_long_wires.txt w]
puts $long_wire_report "single-load nets over $long_wire_length um with slew over $long_wire_slew ps: [llength $long_wire_nets]"
foreach entry $long_wire_nets {
  lassign $entry net load length slew x y load_name
  insert_buffer -buffer_cell [lindex [get_lib_cells $long_wire_buffer] 0] -net [sta::find_net [string map {\\ {}} [$net getName]]] \
    -location [list $x $y] -buffer_name long_wire_eco_ -net_name long_wire_eco_net_
  set repeater [[[$load getNet] getFirstOutput] getInst]
  if {[[$repeater getMaster] getName] ne $long_wire_buffer} {
    error "eco: no repeater inserted on [$net getName]"
  }
  puts $long_wire_report [format "  %s %.1f um %.1f ps to %s, %s at (%.1f, %.1f)" [$net getName] $length $slew \
    $load_name [$repeater getName] $x $y]
}
close $long_wire_report
puts "eco: long wires\n[exec cat $reports/eco_long_wires.txt]"
