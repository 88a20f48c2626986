source flow/settings.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {rule ok figure limit} {
  puts [format "%s %-26s %s | %s" [expr {$ok eq "info" ? "INFO" : $ok ? "PASS" : "FAIL"}] $rule $figure $limit]
  if {$ok ne "info" && !$ok} {
    incr ::failures
  }
}

# LIMITS
set slvt_limit 0.28

# Physical-only cells pass in any flavour when the kit draws them in one flavour only.
set physical_only {^(TAPCELL|FILLER|DECAP)}
set kit_masters {}
foreach lef $cell_lefs {
  set file [open $lef]
  foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $file]] {
    lappend kit_masters $name
  }
  close $file
}

# COUNT BY FLAVOUR
# Every instance counts, taps included and fill left out. Macros have no flavour and are left out.
# RVT is the hold stage's slowest flavour for data-path buffers and inverters, and is not capped.
set counts [dict create L 0 SL 0 R 0 single 0 other 0]
set others [dict create]
set rvt_misplaced {}
set exempt [dict create]
set macros 0
set physical 0
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  if {[regexp $physical_only $master]} {
    incr physical
  }

  # Fill goes in after routing and is not counted as an instance.
  if {[regexp {^FILLER} $master]} {
    incr fill
    continue
  }
  set base $master
  set flavour other
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour
  if {$flavour in {L SL R}} {
    dict incr counts $flavour
    if {$flavour eq "R" && ![regexp {^(INV|BUF|HB)} $base]} {
      lappend rvt_misplaced "[$inst getName] $master"
    }
    continue
  }
  if {[regexp $physical_only $master] && "${base}_ASAP7_75t_L" ni $kit_masters && "${base}_ASAP7_75t_SL" ni $kit_masters} {
    dict incr exempt $master
    dict incr counts single
    continue
  }
  dict incr counts other
  dict incr others $master
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "vt: no standard cells in $database"
}

set lvt [dict get $counts L]
set slvt [dict get $counts SL]
set rvt [dict get $counts R]
result vt_instances info "$total instances ($physical taps, fill and decap, of which $fill fill left out), $macros macros left out" -
result vt_lvt_share info [format "%.2f%% (%d)" [expr {100.0 * $lvt / $total}] $lvt] -
result vt_rvt_share info [format "%.2f%% (%d)" [expr {100.0 * $rvt / $total}] $rvt] -
result vt_rvt_cells [expr {[llength $rvt_misplaced] == 0}] \
  [string trim "[llength $rvt_misplaced] not buffers or inverters [lrange $rvt_misplaced 0 1]"] 0
result vt_slvt_share [expr {$slvt <= $slvt_limit * $total}] \
  [format "%.2f%% (%d)" [expr {100.0 * $slvt / $total}] $slvt] [format "at most %.0f%%" [expr {100 * $slvt_limit}]]
set listed [lrange [dict keys $others] 0 3]
result vt_other_flavours [expr {[dict get $counts other] == 0}] [string trim "[dict get $counts other] $listed"] 0
if {[dict size $exempt]} {
  result vt_single_flavour_cells info "[dict get $counts single] [dict keys $exempt]" -
}

# FLIP-FLOPS AND CLOCK TREE
# The tree is followed from each clock port through buffers, inverters and clock gates.
set tree [dict create]
foreach port {clk_core clk_fabric} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $tree $inst]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        dict set tree $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set bad {}
foreach inst [dict keys $tree] {
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
    lappend bad "[$inst getName] [[$inst getMaster] getName]"
  }
}
result vt_clock_tree_not_lvt [expr {[llength $bad] == 0}] \
  [string trim "[llength $bad] of [dict size $tree] tree cells [lrange $bad 0 1]"] 0

set flops 0
set bad {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {![string match *_ASAP7_75t_L $master]} {
      lappend bad "[$inst getName] $master"
    }
  }
}
result vt_flops_not_lvt [expr {[llength $bad] == 0}] \
  [string trim "[llength $bad] of $flops flip-flops [lrange $bad 0 1]"] 0

if {$failures} {
  error "vt: $failures rules fail"
}
puts "vt: every rule passes"
