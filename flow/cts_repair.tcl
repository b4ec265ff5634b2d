# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair on the built clock trees
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $build/4_2_chains.odb
set_flow_settings
set_flow_layers
set_flow_padding

# The port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The setup margins of the tree and global route stages are derived in the
# plan (section 7.5). Global route read about 9 ps better than the routed
# extraction, and the kit update took another 32 ps.
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 40
repair_hold -setup_margin 40 -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts 0
