source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
source flow/libraries.tcl
read_verilog $build/1_synth.v
link_design fmm_engine
set_dont_use $dont_use

# SCAN FLOPS
source flow/scan_swap.tcl

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# CORE SIZE
# The outline stays as fixed at RTL freeze, and the floorplan check holds the netlist's starting
# utilization in it to the targets. Revision B keeps the base width and lowers the north edge.
set site_width 0.054
set core_width [dict get $outline width]
set base_height [dict get $outline base]
set revb_height [dict get $outline revb]
set core_height [expr {$variant eq "revb" ? $revb_height : $base_height}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# The rows end on the row pitch below the top edge. The core keeps its full height, so that
# north macros are flush with it and have their pins on M4 tracks.
$block setCoreArea [odb::Rect x \
  [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]

set start_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: %s core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $variant $core_width $core_height $cell_area $macro_area [expr {100 * $start_utilization}]]
puts [format "floorplan: base height %.3f um, revb height %.3f um" $base_height $revb_height]

# MACRO COLUMNS
# From west to east: the two particle buffers around the front-end channel, then one column
# pair per lane around its channel, then the east zone.
set buffers [get_cells -filter "ref_name == fakeram_256x128" *]
set banks [get_cells -filter "ref_name == fakeram_256x64" *]
set buffer_master [[ord::get_db] findMaster fakeram_256x128]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set lane_count [expr {[llength $banks] / 4}]
set buffer_east_x [snap [expr {$core_x0 + $buffer_width + $front_channel}] $site_width]
set lanes_x0 [snap_up [expr {$buffer_east_x + $buffer_width}] $site_width]
set spare [expr {$core_x1 - $lanes_x0 - 2 * $lane_count * $bank_width - $east_zone}]
set lane_channel [expr {floor($spare / $lane_count / $site_width) * $site_width}]
if {$lane_channel < $front_channel} {
  error "floorplan: lane channel of $lane_channel um is too narrow for the core width"
}
set lane_pitch [snap_up [expr {2 * $bank_width + $lane_channel}] $site_width]
set east_x0 [expr {$lanes_x0 + $lane_count * $lane_pitch}]
puts [format "floorplan: lane channel %.3f um, east zone %.3f um" $lane_channel [expr {$core_x1 - $east_x0}]]

# Macros sit on the site grid, so abutting backs may keep a gap of less than a site.
proc lane_x {lane} {
  return [expr {$::lanes_x0 + $lane * $::lane_pitch}]
}

proc east_bank_x {lane} {
  return [expr {[lane_x $lane] + floor(($::lane_pitch - $::bank_width) / $::site_width) * $::site_width}]
}

proc channel_x {lane} {
  return [expr {[lane_x $lane] + $::bank_width}]
}

# PARTICLE BUFFERS
# The west buffer is mirrored against the west edge and the east one is not, so both pin
# edges face the front-end channel.
foreach cell $buffers {
  set name [[sta::sta_to_db_inst $cell] getName]
  regexp {u_buffer_(\d)} $name -> index
  set y [expr {$core_y1 - $buffer_height}]
  if {$index == 0} {
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $buffer_east_x $y] -orientation R0 -exact
  }
}

# EXPANSION BANKS
# Banks 0 and 1 of a lane are against the north edge, banks 2 and 3 against the south edge.
# Even banks take the west column mirrored and odd banks the east column, so each pair
# faces the lane channel.
foreach cell $banks {
  set name [[sta::sta_to_db_inst $cell] getName]
  regexp {gen_lane\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]} $name -> lane bank
  set y [expr {$bank < 2 ? $core_y1 - $bank_height : $core_y0}]
  if {$bank % 2 == 0} {
    place_macro -macro_name $name -location [list [lane_x $lane] $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [east_bank_x $lane] $y] -orientation R0 -exact
  }
}

# LANE 0 CORNER
# Cells are kept out of a strip on each side of the corner where the east particle buffer meets
# lane 0's south-west bank. In revision B the two macros close M1 to M4 there, and the wires
# leaving the west zone need the room to climb to M6 and spread out over the macros. The boxes
# stop short of the row end caps.
if {$variant eq "revb"} {
  set corner_keepout 10.0
  set corner_x [expr {$buffer_east_x + $buffer_width}]
  set buffer_y0 [expr {$core_y1 - $buffer_height}]
  set bank_y1 [expr {$core_y0 + $bank_height}]
  set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
  set row_end [expr {floor(($lanes_x0 - $macro_halo) / $site_width + 1e-9) * $site_width - $endcap_width}]
  set row_start [expr {[snap_up [expr {$corner_x + $macro_halo}] $site_width] + $endcap_width}]
  create_blockage -region [list [expr {$corner_x - $corner_keepout}] $core_y0 $row_end $buffer_y0]
  create_blockage -region [list $row_start $bank_y1 [expr {$lanes_x0 + $corner_keepout}] [expr {$bank_y1 + $corner_keepout}]]
}

# PIN SLOTS
# Pin tracks under a power strap are skipped, so that no pin runs into a strap end at the core
# edge. Positions use the revision B outline where it is the tighter one, so that west, east and
# south pins are the same in both revisions.
set revb_y1 [expr {$core_y0 + $revb_height}]
set buffer_bottom [expr {$revb_y1 - $buffer_height}]
set middle_bottom [expr {$core_y0 + $bank_height}]
set middle_top [expr {$revb_y1 - $bank_height}]

proc under_strap {layer position} {
  if {![dict exists $::straps $layer]} {
    return 0
  }
  dict with ::straps $layer {
    set phase [expr {fmod($position - $::core_margin - $offset, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    set reach [expr {2 * $width + $spacing + $::pin_clearance / 4}]
    return [expr {$phase > $pitch - $::pin_clearance / 4 || $phase < $reach}]
  }
}

proc slots {layer low high step} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  set index 0
  foreach track $tracks {
    set center [expr {$track / double($::dbu)}]
    if {$center < $low || $center > $high || [under_strap $layer $center]} {
      continue
    }
    if {$index % $step == 0} {
      lappend found [format %.3f $center]
    }
    incr index
  }
  return $found
}

proc place_on_edge {ports edge layer positions} {
  set half [expr {$::pin_length / 2}]
  foreach port $ports position [lrange $positions 0 [expr {[llength $ports] - 1}]] {
    if {$position eq ""} {
      error "floorplan: no room on the $edge edge for $port"
    }
    switch $edge {
      west  { set location [list $half $position] }
      east  { set location [list [expr {$::die_x1 - $half}] $position] }
      south { set location [list $position $half] }
      north { set location [list $position [expr {$::die_y1 - $half}]] }
    }
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    set size [expr {$edge in {west east} ? [list $::pin_length $width] : [list $width $::pin_length]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}

proc bus {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# THROUGH BUS
# Both edges use the same M6 tracks, bit 0 lowest and valid on top.
set tbus_slots [slots M6 [expr {$core_y0 + $pin_clearance}] $buffer_bottom 1]
set tbus_in [concat [bus tbus_in_data 0 255] tbus_in_valid]
set tbus_out [concat [bus tbus_out_data 0 255] tbus_out_valid]
place_on_edge $tbus_in west M6 [lrange $tbus_slots 0 256]
place_on_edge $tbus_out east M6 [lrange $tbus_slots 0 256]

# PARTICLE INPUT
set part [concat [bus part_data 0 127] part_valid part_ready]
set part_slots [slots M4 $core_y0 [expr {$buffer_bottom - $pin_clearance}] 2]
place_on_edge $part west M4 [lrange $part_slots end-[expr {[llength $part] - 1}] end]

# POTENTIAL OUTPUT
set pot [concat [bus pot_data 0 63] pot_valid pot_ready]
set pot_slots [slots M4 $middle_bottom $middle_top 2]
set first [expr {([llength $pot_slots] - [llength $pot]) / 2}]
place_on_edge $pot east M4 [lrange $pot_slots $first end]

# SOUTH EDGE
# Free stretches of the south edge: the west zone, each lane channel and the east zone.
set south_slots [slots M5 $core_x0 [expr {$lanes_x0 - $pin_clearance}] 2]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set low [expr {[channel_x $lane] + $pin_clearance}]
  set high [expr {[east_bank_x $lane] - $pin_clearance}]
  lappend south_slots {*}[slots M5 $low $high 2]
}
lappend south_slots {*}[slots M5 [expr {$east_x0 + $pin_clearance}] $core_x1 2]

proc take_slots {count center} {
  set nearest 0
  set distance inf
  foreach slot $::south_slots {
    if {abs($slot - $center) < $distance} {
      set distance [expr {abs($slot - $center)}]
      set nearest [lsearch -exact $::south_slots $slot]
    }
  }
  set first [expr {max(0, min($nearest - $count / 2, [llength $::south_slots] - $count))}]
  set taken [lrange $::south_slots $first [expr {$first + $count - 1}]]
  set ::south_slots [lreplace $::south_slots $first [expr {$first + $count - 1}]]
  return $taken
}

proc channel_middle {lane} {
  return [expr {([channel_x $lane] + [east_bank_x $lane]) / 2}]
}

# Clocks, resets and test controls enter at the middle of the south edge.
set controls {clk_core clk_fabric rst_core_n rst_fabric_n scan_en test_mode}
place_on_edge $controls south M5 [take_slots [llength $controls] [expr {$die_x1 / 2}]]

# The expansion port serves every lane, so it sits in the two middle channels.
set exp_req [concat exp_req_valid exp_req_ready exp_req_write [bus exp_req_addr 0 12] [bus exp_req_data 0 63]]
set exp_rsp [concat exp_rsp_valid exp_rsp_ready [bus exp_rsp_data 0 63]]
set middle_lane [expr {$lane_count / 2}]
place_on_edge $exp_req south M5 [take_slots [llength $exp_req] [channel_middle [expr {$middle_lane - 1}]]]
place_on_edge $exp_rsp south M5 [take_slots [llength $exp_rsp] [channel_middle $middle_lane]]

set ahb [concat ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] \
  [bus ahb_hburst 0 2] [bus ahb_hprot 0 3] [bus ahb_hwdata 0 31] ahb_hready ahb_hreadyout ahb_hresp \
  [bus ahb_hrdata 0 31]]
set ahb_center [channel_middle [expr {$lane_count - 1}]]
place_on_edge $ahb south M5 [take_slots [llength $ahb] $ahb_center]

# Core chains are stitched in strips from west to east, and each pair of scan ports sits below
# its strip. The fabric chain's ports sit beside the AHB pins.
set core_chains [dict get $scan_chains clk_core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set center [expr {$core_x0 + ($chain + 0.5) * $core_width / $core_chains}]
  place_on_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 [take_slots 2 $center]
}
place_on_edge [list "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"] south M5 [take_slots 2 $ahb_center]

# NORTH EDGE
# North pins sit in the middle lane channel and keep their x in revision B.
set north [concat leaf_done_valid leaf_done_ready [bus leaf_done_leaf 0 6] irq]
set north_lane [expr {$middle_lane - 1}]
set north_slots [slots M5 [channel_x $north_lane] [east_bank_x $north_lane] 2]
set first [expr {([llength $north_slots] - [llength $north]) / 2}]
place_on_edge $north north M5 [lrange $north_slots $first end]

write_db $build/2_floorplan.odb
