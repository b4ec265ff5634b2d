# ----------------------------------------------------------------------------
# untouched_paths.tcl : endpoint slack on paths an ECO left alone
# ----------------------------------------------------------------------------
# Run: STAGE_DB=... STAGE_SPEF=... MODE=func|scan_shift SLACK_TABLE=OUT.txt \
#      [TOUCHED=touched.txt REFERENCE=TABLE.txt] openroad -exit scripts/untouched_paths.tcl
source flow/common.tcl
read_db $::env(STAGE_DB)
set_flow_settings
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set checks {max slow min slow min fast}
if {$::env(MODE) eq "scan_shift"} {
  read_sdc $::env(SCAN_SDC)
  set checks {min slow min fast}
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Touched cells and nets
# ----------------------------------------------------------------------------
# Names are compared without the escapes of their brackets, which the
# database keeps and timing reports drop.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set touched {}
if {[info exists ::env(TOUCHED)]} {
  set handle [open $::env(TOUCHED)]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set touched [lindex $line 0],[plain [lindex $line 1]] 1
  }
  close $handle
  if {[dict size $touched] == 0} {
    error "no touched cell or net read from $::env(TOUCHED)"
  }
}

# A path is touched when a pin of its launch clock, data or capture clock
# path is on a touched cell or net.
proc path_touched {path_end} {
  global touched
  foreach path [list [$path_end path] [$path_end target_clk_path]] {
    if {$path eq "NULL" || $path eq ""} continue
    foreach pin [$path pins] {
      if {[dict exists $touched cell,[plain [get_full_name [$pin instance]]]]} {
        return 1
      }
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""
          && [dict exists $touched net,[plain [get_full_name $net]]]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------
set table [open $::env(SLACK_TABLE) w]
set rows {}
foreach {check corner} $checks {
  foreach path_end [find_timing_paths -path_delay $check -corner $corner \
                      -group_path_count 30000 -endpoint_path_count 1] {
    set endpoint [plain [get_full_name [$path_end pin]]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set flag [expr {[dict size $touched] ? [path_touched $path_end] : 0}]
    puts $table [format "%s %s %s %.2f %d" $check $corner $endpoint $slack $flag]
    lappend rows [list $check $corner $endpoint $slack $flag]
  }
}
close $table
if {![info exists ::env(REFERENCE)]} {
  exit
}

# ----------------------------------------------------------------------------
# Comparison with the frozen design
# ----------------------------------------------------------------------------
# The reference table comes from the frozen design with the same list of
# touched cells and nets, and an endpoint counts as untouched only when its
# worst path is untouched in both designs.
set reference {}
set handle [open $::env(REFERENCE)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line check corner endpoint slack flag
  if {!$flag} {
    dict set reference $check,$corner,$endpoint $slack
  }
}
close $handle

# The last three columns count the untouched endpoints within 50 ps of
# failing in the frozen design.
puts [format "%-5s %-6s %9s %9s %10s %10s %10s %10s %10s %9s %9s %10s %10s" check corner \
  endpoints untouched "worst, ps" untouched frozen "most down" "most up" "over 5 ps" \
  "near" "near down" "near up"]
foreach {check corner} $checks {
  set count 0
  set untouched 0
  set worst ""
  set worst_untouched ""
  set frozen ""
  set down 0.0
  set up 0.0
  set near 0
  set near_down 0.0
  set near_up 0.0
  set moved 0
  foreach row $rows {
    lassign $row row_check row_corner endpoint slack flag
    if {$row_check ne $check || $row_corner ne $corner} continue
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$flag || ![dict exists $reference $check,$corner,$endpoint]} continue
    incr untouched
    set move [expr {$slack - [dict get $reference $check,$corner,$endpoint]}]
    if {[dict get $reference $check,$corner,$endpoint] < 50.0} {
      incr near
      set near_down [expr {min($near_down, $move)}]
      set near_up [expr {max($near_up, $move)}]
    }
    set down [expr {min($down, $move)}]
    set up [expr {max($up, $move)}]
    if {abs($move) > 5.0} {
      incr moved
    }
    if {$worst_untouched eq "" || $slack < $worst_untouched} {
      set worst_untouched $slack
      set frozen [dict get $reference $check,$corner,$endpoint]
    }
  }
  if {$untouched == 0} {
    error "no untouched endpoint for $check at $corner"
  }
  puts [format "%-5s %-6s %9d %9d %10.1f %10.1f %10.1f %+10.1f %+10.1f %9d %9d %+10.1f %+10.1f" \
    $check $corner $count $untouched $worst $worst_untouched $frozen $down $up $moved \
    $near $near_down $near_up]
}
