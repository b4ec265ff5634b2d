# ----------------------------------------------------------------------------
# final.tcl : fill and extraction of eqm
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
set start_db $build/5_4_route.odb
if {[info exists ::env(START_DB)]} {
  set start_db $::env(START_DB)
}
read_db $start_db
set_flow_settings
set_flow_layers
set rc_dir $platform
if {[info exists ::env(RC_DIR)]} {
  source $::env(RC_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set rc_dir $::env(RC_DIR)
}

# Fillers only: decap cells placed after routing can break the spacing
# to wires. Each threshold's rows take that threshold's fillers.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $build/6_1_fill.spef
