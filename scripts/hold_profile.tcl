# ----------------------------------------------------------------------------
# hold_profile.tcl : hold misses at FF by kind of endpoint
# ----------------------------------------------------------------------------
# Reads HOLD_ODB after the clock tree, with placement parasitics, and sorts
# each endpoint that misses hold (with the flow's 10 ps margin) into a scan
# hop within one leaf clock net, a scan hop across leaf nets, a data pin, a
# macro pin or another pin. Prints one line a kind and a slack histogram.
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(HOLD_ODB)
set_flow_settings
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_of {inst} {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]]
  return [get_full_name $net]
}

set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 10]
set kinds [dict create si_same 0 si_across 0 data 0 macro 0 other 0]
set hist [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set start [get_property $path startpoint]
  if {[get_property $inst is_macro]} {
    dict incr kinds macro
  } elseif {[string match */SI $name]} {
    set source [get_cells -of_objects $start]
    if {[leaf_of $source] eq [leaf_of $inst]} {
      dict incr kinds si_same
    } else {
      dict incr kinds si_across
    }
  } elseif {[string match */D $name]} {
    dict incr kinds data
  } else {
    dict incr kinds other
  }
  dict incr hist [expr {int(floor([get_property $path slack] / 10.0)) * 10}]
}
puts "hold endpoints under 10 ps at FF: [llength $paths]"
dict for {kind count} $kinds { puts [format "  %-10s %6d" $kind $count] }
foreach bin [lsort -integer [dict keys $hist]] {
  puts [format "  slack %5d to %5d ps: %6d" $bin [expr {$bin + 10}] [dict get $hist $bin]]
}
