# Checks flow/access_nets.tcl on a placed database (DB): a list that names a flip-flop's pin gives
# every signal net of the flip-flop, one that names a port gives the port's net, one with both
# gives both once each, and a missing list, an unread line, an unknown cell and an unknown port
# each stop it with an error.
source flow/access_nets.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set folder [file join $::env(TMPDIR) access_nets_[pid]]
file mkdir $folder
set failures {}
set cases 0

proc write_list {path lines} {
  set file [open $path w]
  puts $file "# test list"
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# A scan flip-flop whose data, scan and clock pins all have nets (the scan chains are stitched in
# global placement), and its signal nets.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set flop NULL
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [llength [lsort -unique [signal_nets $inst]]] >= 4} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  puts "access_nets: no scan flip-flop with four signal nets in $::env(DB)"
  exit 1
}
set expected [lsort -unique [signal_nets $flop]]
set port [lindex [$block getBTerms] 0]
set port_net [[$port getNet] getName]

# The flip-flop alone, the port alone, and both: each gives exactly its nets.
foreach {name lines want} [list \
    flop [list "[$flop getName]/D"] $expected \
    port_alone [list "PIN/[$port getName]"] [list $port_net] \
    both [list "[$flop getName]/SE" "PIN/[$port getName]"] [concat $expected [list $port_net]]] {
  incr cases
  write_list $folder/$name.txt $lines
  if {[catch {access_list_nets $block $folder/$name.txt test} nets]} {
    lappend failures "$name: $nets"
  } elseif {[lsort $nets] ne [lsort -unique $want]} {
    lappend failures "$name: nets '$nets', expected '[lsort -unique $want]'"
  }
}

foreach {name lines pattern} [list \
    unread {"two words/A"} "unread line" \
    cell {"u_not_in_the_design/A"} "cell u_not_in_the_design of" \
    port {"PIN/not_a_port"} "port not_a_port of"] {
  incr cases
  write_list $folder/$name.txt $lines
  if {![catch {access_list_nets $block $folder/$name.txt test} message]} {
    lappend failures "$name: no error, nets '$message'"
  } elseif {![string match "*$pattern*" $message]} {
    lappend failures "$name: wrong error '$message'"
  }
}
incr cases
if {![catch {access_list_nets $block $folder/missing.txt test} message]} {
  lappend failures "missing list: no error"
} elseif {![string match "*not found*" $message]} {
  lappend failures "missing list: wrong error '$message'"
}
file delete -force $folder

foreach failure $failures {
  puts "FAIL $failure"
}
puts "access_nets: [expr {$cases - [llength $failures]}] of $cases cases pass ([$flop getName]: [llength $expected] nets)"
exit [expr {[llength $failures] > 0}]
