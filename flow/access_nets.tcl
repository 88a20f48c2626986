# PINS WITHOUT AN ACCESS POINT
# The clock skew and last-repairs stages keep every wire that their edits do not touch, and the
# detailed router can stop with DRT-1231 at a pin whose net keeps its wires. flow/access_retry.py
# then lists that pin and runs the stage again; the stage destroys the wires of every signal net
# of each listed cell (or of each listed port's net), so that the router gives them new access.
# The list is a file of the build folder that the driver empties before the stage's first run;
# a missing list, an unread line or a name that is not in the database stops the stage.
proc access_list_nets {block path stage} {
  if {![file exists $path]} {
    error "$stage: list of pins without an access point $path not found (flow/access_retry.py writes it)"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set nets {}
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)$} [string trim $line] -> owner term]} {
      error "$stage: unread line of $path: '$line'"
    }
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $term]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$stage: port $term of $path not found"
      }
      if {[lsearch -exact $nets [[$bterm getNet] getName]] < 0} {
        lappend nets [[$bterm getNet] getName]
      }
      continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "$stage: cell $owner of $path not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}
