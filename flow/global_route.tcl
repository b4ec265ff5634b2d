# ----------------------------------------------------------------------------
# global_route.tcl : global routing of eqm, with repair on its parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $build/4_cts.odb
set_flow_settings
set_flow_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Capacity held back a layer. At 0.25 on every layer (run R04) M2 was 47%
# full and M5 22%, and the first pass of detailed routing left 34,844
# markers, most of them end-of-line and spacing on M2 and M3. At 0.50 on M2
# and 0.45 on M3 (run R05a) the queue table overflowed until 60 extra
# iterations, and timing repair then stalled in the incremental maze route.
# The thin layers keep a third of their tracks, and the upper ones, which
# were a third full or less, give theirs up.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt
global_connect

# No timing repair here. Each repair move reroutes its nets by the
# incremental maze router, which on this design ran for over 20 minutes
# without one finished move (runs R05a and R05).

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_stage 5_1_grt 0
