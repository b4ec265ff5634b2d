# ----------------------------------------------------------------------------
# gate_lead.tcl : clock gates' early clock against their enable slack
# ----------------------------------------------------------------------------
# Run: STAGE_DB=... STAGE_SPEF=... openroad -exit scripts/gate_lead.tcl
# The lead is that of the gate's CLK pin on the mean late arrival of the clk
# scan flops at SS, with the gated registers counted through clock buffers.
source flow/common.tcl
read_db $::env(STAGE_DB)
set_flow_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
report_worst_slack -max

proc gated_registers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    # a dummy load of the tree builder (clkload*) drives nothing
    if {[string match clkload* [[$iterm getInst] getName]]} { return 0 }
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  set count 0
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count [gated_registers [$inst findITerm Y]]
    } else {
      incr count
    }
  }
  return $count
}

set sum 0.0
set flops 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr flops
}
set mean [expr {$sum / $flops}]
puts [format "clk scan flops %d, mean late arrival at SS %.1f ps" $flops $mean]

set rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set clock_pin [get_pins $name/CLK]
  if {[llength [get_property $clock_pin clocks]] == 0} continue
  set registers [gated_registers [[sta::sta_to_db_inst $gate] findITerm GCLK]]
  set arrival [get_property $clock_pin arrival_max_rise]
  set slack [get_property [get_pins $name/ENA] slack_max]
  lappend rows [list $name $registers $arrival [expr {$mean - $arrival}] $slack]
}
puts [format "clock gates timed on clk or aclk: %d" [llength $rows]]
puts [format "%-58s %9s %9s %8s %9s" gate registers clk_pin lead ena_slack]
foreach row [lsort -real -index 4 $rows] {
  lassign $row name registers arrival lead slack
  if {$slack >= 60.0} break
  puts [format "%-58s %9d %9.1f %8.1f %9.1f" $name $registers $arrival $lead $slack]
}
puts [format "%-16s %6s %9s %9s %9s" "gated registers" gates lead_min lead_mean slack_min]
foreach {low high} {1 4 5 12 13 24 25 48 49 128} {
  set leads {}
  set slacks {}
  foreach row $rows {
    lassign $row name registers arrival lead slack
    if {$registers < $low || $registers > $high} continue
    lappend leads $lead
    lappend slacks $slack
  }
  if {[llength $leads] == 0} continue
  puts [format "%-16s %6d %9.1f %9.1f %9.1f" "$low to $high" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [tcl::mathfunc::min {*}$slacks]]
}
