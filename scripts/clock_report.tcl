# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of clk and aclk per corner
# ----------------------------------------------------------------------------
# Run: STAGE_DB=... [STAGE_SPEF_SLOW=... STAGE_SPEF_FAST=...] openroad -exit scripts/clock_report.tcl
source flow/common.tcl
read_db $::env(STAGE_DB)
set_flow_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_SPEF_SLOW)]} {
  read_spef -corner slow $::env(STAGE_SPEF_SLOW)
  read_spef -corner fast $::env(STAGE_SPEF_FAST)
} else {
  estimate_parasitics -placement
}

# Latency of every register's active edge, midway between early and late,
# by corner, from the mean-arrival procedures that the SDC sources.
set latencies [::clock_arrival::latencies]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]

# Targets of the plan (section 5.1): mean insertion at SS at most a third
# of the core period, register spread at SS at most a tenth of it, and the
# two trees' means within 10 ps of each other at both corners.
set period 1162.574
set insertion_limit [expr {$period / 3}]
set spread_limit [expr {$period / 10}]
set balance_limit 10.0
set failures {}

# Registers at the ports: each capture of an input and each launch of an
# output.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[string match SDFH* [get_property $cell ref_name]]} { dict set port_registers [get_full_name $cell] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  if {[string match SDFH* [get_property $cell ref_name]]} { dict set port_registers [get_full_name $cell] 1 }
}

set means {}
foreach corner {slow fast} {
  foreach clock {clk aclk} {
    set values {}
    set port_values {}
    dict for {pin corners} [dict get $latencies $clock] {
      set value [expr {[dict get $corners $corner] * 1e12}]
      lappend values $value
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_values $value }
    }
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    dict set means $corner $clock $mean
    puts [format "%-5s %-5s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %6.1f ps" \
      $corner $clock $count [lindex $values 0] $mean [lindex $values end] $spread]
    if {[llength $port_values]} {
      set worst 0.0
      foreach value $port_values { set worst [expr {max($worst, abs($value - $mean))}] }
      puts [format "%-5s %-5s port registers %6d  farthest from the mean %6.1f ps" \
        $corner $clock [llength $port_values] $worst]
    }
    if {$corner eq "slow" && $mean > $insertion_limit} {
      lappend failures [format "%s mean insertion %.1f ps at SS over %.1f ps" $clock $mean $insertion_limit]
    }
    if {$corner eq "slow" && $spread > $spread_limit} {
      lappend failures [format "%s register spread %.1f ps at SS over %.1f ps" $clock $spread $spread_limit]
    }
  }
  set gap [expr {abs([dict get $means $corner aclk] - [dict get $means $corner clk])}]
  puts [format "%-5s aclk mean against clk mean %6.1f ps" $corner $gap]
  if {$gap > $balance_limit} {
    lappend failures [format "aclk mean %.1f ps from clk at %s, over %.1f ps" $gap $corner $balance_limit]
  }
}

# SRAM clock pins, at the slow corner
foreach pin $macro_pins {
  puts [format "slow  macro %-40s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

foreach failure $failures { puts "CLOCK FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "CLOCK PASS: insertion, spread and balance within the plan's targets"
