# ----------------------------------------------------------------------------
# place_detail.tcl : port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_db $build/3_2_chains.odb
set_flow_settings
set_flow_layers
set_flow_padding
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Buffers and repair
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, and the scan inputs, whose
# only loads are scan pins that the function mode holds off, so the test
# inputs get their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
for {set chain 0} {$chain < 16} {incr chain} {
  insert_buffer -net [get_nets "scan_in\[$chain\]"] \
    -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_in_input_$chain -net_name scan_in_buffered_$chain
}
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Both modes hold scan_en constant, so the resizer leaves its pins (11,220
# in run R17) alone. Its own buffer tree, built with the case analysis
# lifted, left leaves of 68 pins whose routed slew broke the limit at FF
# (run R13). The tree is planned here instead, with leaves bounded in
# fanout and span, and the resizer may not touch it later.
source [file join [file dirname [info script]] fanout_tree.tcl]
set block [ord::get_db_block]
set scan_input [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set scan_net [[[$scan_input getInst] findITerm Y] getNet]
set scan_tree_nets [build_fanout_tree $scan_net scan_en_tree {
  {BUFx4f_ASAP7_75t_L  20  40}
  {BUFx8_ASAP7_75t_L   12 150}
  {BUFx12f_ASAP7_75t_L  8 400}
  {BUFx12f_ASAP7_75t_L  8 400}
}]
# global_connect passes over don't-touch cells, which left every tree
# buffer without supply pins (run R14), so it runs first.
global_connect
foreach net $scan_tree_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement

repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] reports.tcl]
estimate_parasitics -placement
report_stage place
report_tree_slew scan_en_tree $scan_tree_nets
