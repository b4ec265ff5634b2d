# ----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_db $build/$::env(CI_ODB)
set_flow_settings

set mode   $::env(CI_MODE)
set block  [ord::get_db_block]
set failed {}
set lines  {}

proc record {name problems} {
  upvar #0 failed failed lines lines
  if {[llength $problems]} {
    lappend failed $name
    lappend lines [format "%-26s FAIL  %s" $name [join [lrange $problems 0 9] "; "]]
  } else {
    lappend lines [format "%-26s pass" $name]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the SDC is read is a name that matches nothing.
set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SCAN_SDC)}]
tee -variable sdc_log -quiet [list read_sdc $sdc]
record "$mode: sdc matches" [regexp -all -inline -line {^\[WARNING.*$} $sdc_log]
estimate_parasitics -placement

# Both modes run every check, unconstrained endpoints and registers
# without a clock included.
tee -variable setup_log -quiet { check_setup -verbose }
record "$mode: check_setup" [regexp -all -inline -line {^Warning.*$} $setup_log]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc inside_polygon {x y points} {
  set inside 0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set ax [$a getX]
    set ay [$a getY]
    set bx [$b getX]
    set by [$b getY]
    if {$ax == $bx && min($ay, $by) <= $y && $y < max($ay, $by) && $x < $ax} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

if {$mode eq "func"} {
  set core [[$block getCoreAreaPolygon] getPoints]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "$name turned [$inst getOrient]"
    }
    # Corners are probed half a unit inside so that edges on the core count.
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
      set x [expr {$x == [$box xMin] ? $x + 0.5 : $x - 0.5}]
      set y [expr {$y == [$box yMin] ? $y + 0.5 : $y - 0.5}]
      if {![inside_polygon $x $y $core]} {
        lappend problems "$name leaves the core"
        break
      }
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend problems "no macro found"
  }
  record "macros legal" $problems

  # --------------------------------------------------------------------------
  # Supplies
  # --------------------------------------------------------------------------
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  # Global placement leaves cells off their rows, so the grid is checked
  # for its own shapes only.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend problems "$net grid: $message"
    }
  }
  record "supplies connected" $problems
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set handle [open $build/reports/ci_checks_$mode.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failed]} {
  error "ci checks failed: [join $failed {, }]"
}
