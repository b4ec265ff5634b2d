# ----------------------------------------------------------------------------
# sram_taps.tcl : SRAM clock taps on the placement estimate and once routed
# ----------------------------------------------------------------------------
# Run: STAGE_DB=... STAGE_SPEF=... openroad -exit scripts/sram_taps.tcl
# The lead is given on two means of clk: the scan flops' late arrival,
# which the tree stage judges the taps on, and the plan's measure of
# scripts/clock_report.tcl (every register, midway between early and late).
source flow/common.tcl
read_db $::env(STAGE_DB)
set_flow_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc flop_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc plan_mean {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend values [expr {[dict get $corners slow] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc driver_pin {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  error "net [get_full_name $net] has no driver"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc report_taps {label} {
  report_worst_slack -max
  set flops [flop_mean]
  set plan [plan_mean]
  puts [format "%s: clk mean at SS, scan flops late %.1f ps, plan's measure %.1f ps" $label $flops $plan]
  puts [format "%-34s %-22s %8s %8s %8s %10s %10s" sram branch driver tap_in pin lead_flops lead_plan]
  set srams {}
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    lappend srams [get_full_name $cell]
  }
  foreach sram [lsort $srams] {
    set pin [get_pins $sram/clk]
    set tap [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]
    set tap_in [get_pins [get_full_name $tap]/A]
    set branch [get_nets -of_objects $tap_in]
    puts [format "%-34s %-22s %8.1f %8.1f %8.1f %10.1f %10.1f" $sram [get_full_name $branch] \
      [arrival [driver_pin $branch]] [arrival $tap_in] [arrival $pin] \
      [expr {$flops - [arrival $pin]}] [expr {$plan - [arrival $pin]}]]
  }
}

estimate_parasitics -placement
report_taps "placement estimate"
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
report_taps "extraction"
