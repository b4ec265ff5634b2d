# ----------------------------------------------------------------------------
# clock_slew.tcl : clock pin slew of the routed trees at TT
# ----------------------------------------------------------------------------
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# The clock pin slew limit (60 ps) holds at the typical corner, which the
# other stages do not load, so this step reads the TT views alone.
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# The kit update ECO runs this step on the frozen final database, with
# the RC of the updated kit.
set start_db $build/5_route.odb
if {[info exists ::env(START_DB)]} {
  set start_db $::env(START_DB)
}
set rc_dir $platform
if {[info exists ::env(RC_DIR)]} {
  set rc_dir $::env(RC_DIR)
}
read_db $start_db
source $rc_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# The extraction also serves the repair step that follows.
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $build/5_3_route.spef
read_spef $build/5_3_route.spef

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# The leaf nets over the queue table run 45 to 135 um, and their wires set
# the slew: a leaf buffer of twice the drive took the worst pin of its
# net from 71.4 to 65.7 ps (run R12). A leaf net whose sinks exceed the
# target is therefore split. A second buffer of the same cell, fed from
# the same net as the first, takes one of two groups of the sinks found by
# two-means (split_leaf in reroute.tcl) and is placed at their centre. The target leaves 3 ps for the rerouted
# nets.
set slew_target 57.0
set sinks [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]

proc worst_sink {found} {
  if {[llength $found] == 0} {
    return "none"
  }
  lassign [lindex $found 0] pin slew
  return [format "%.1f ps at %s" $slew [get_full_name $pin]]
}

proc slow_sinks {sinks target} {
  set found {}
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend found [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

set before [slow_sinks $sinks $slew_target]
set nets {}
foreach entry $before {
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $entry 0]]]
  dict lappend nets [$net getName] [lindex $entry 1]
}

# The repair step splits the listed nets, within its incremental routing.
set report [open $build/reports/5_3_clock_slew.txt w]
set split_list [open $build/5_3_clock_split.txt w]
puts $report [format "clock pins read              %d" [llength $sinks]]
puts $report [format "over %.0f ps at TT             %d, worst %s" $slew_target [llength $before] [worst_sink $before]]
puts $report "leaf nets to split           [dict size $nets]"
dict for {name slews} $nets {
  puts $report [format "  %-70s %2d pins over, worst %.1f ps" $name [llength $slews] [tcl::mathfunc::max {*}$slews]]
  puts $split_list $name
}
close $report
close $split_list
