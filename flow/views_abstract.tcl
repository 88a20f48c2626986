source flow/settings.tcl

read_db $::env(DB)
set full $::env(OUT).full
write_abstract_lef -bloat_occupied_layers $full

# OBSTRUCTIONS
# The tool blocks the whole outline on every layer that holds a shape, the implants and both
# mesh layers too. M1 to M8 are kept, M8 for the block's mesh straps. M9 is left open because an
# obstruction there would cover the supply pins.
set kept {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $full]
set output [open $::env(OUT) w]
set section ""
set layer ""
set blocked {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $kept} {
      lappend blocked $layer
    }
  }
  if {$section ne "obs" || [regexp {^\s*OBS\s*$} $line] || $layer in $kept} {
    puts $output $line
  }
}
close $input
close $output
file delete $full

if {$blocked ne $kept} {
  error "views: abstract blocks $blocked, expected $kept"
}
puts "views: abstract with obstructions on [join $blocked {, }]"
