# ----------------------------------------------------------------------------
# final_timing.tcl : threshold swaps for setup on the filled layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]
read_db $build/6_1_fill.odb
set block [ord::get_db_block]
set_flow_settings
set_flow_layers
if {[info exists ::env(RC_DIR)]} {
  source $::env(RC_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The kit update bans some cells, which no swap may bring back.
if {[info exists ::env(BANNED_CELLS)]} {
  set handle [open $::env(BANNED_CELLS)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [llength $line] == 0} continue
    set_dont_use [get_lib_cells -quiet [lindex $line 0]]
  }
  close $handle
}

foreach corner {slow fast} {
  read_spef -corner $corner $build/6_1_fill.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set figures [list "filled" [timing_figures]]

# ----------------------------------------------------------------------------
# Threshold swaps for setup
# ----------------------------------------------------------------------------
# Routing the whole design again moved setup by 40 ps from the repair's
# figures on R12, and by 69 ps in the kit update ECO (run E13). The kit's threshold flavours share one
# layout, so a swap to a faster flavour needs no new wire, and the
# extraction stays valid. The resizer's swaps removed the wires of the 35
# nets on the swapped cells through the global router's callbacks (run
# R12), so this session only finds the swaps and lists them, and
# flow/apply_swaps.py makes them on the database outside OpenROAD's own.
# The incremental mode is opened because those callbacks otherwise fail on
# the first swap.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The swaps aim at the plan's setup margin after routing (30 ps, plan,
# section 7.5): the routing of the repair's changes can leave a path under
# it that a faster flavour of its cells brings back without a new wire.
global_route -start_incremental
repair_timing -setup -setup_margin 30 -sequence vt_swap
lappend figures "swapped" [timing_figures]

set handle [open $build/6_2_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    error "the threshold swaps added $name"
  }
  if {[dict get $masters $name] ne $master} {
    puts $handle "$name [dict get $masters $name] $master"
  }
}
close $handle

set report [open $build/reports/6_final_timing.txt w]
puts $report "timing, ps     setup WNS  setup TNS  hold WNS SS  hold TNS SS  hold WNS FF  hold TNS FF"
foreach {label values} $figures {
  puts $report [format "%-12s %11.1f %10.1f %12.1f %12.1f %12.1f %12.1f" $label {*}$values]
}
close $report
