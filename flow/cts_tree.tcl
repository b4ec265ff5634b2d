# ----------------------------------------------------------------------------
# cts_tree.tcl : clock trees of clk and aclk
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
read_db $build/3_place.odb
set_flow_settings
set_flow_layers
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The SRAMs stay on the tree, where the builder gives them a macro branch.
# On the full design their clock arrived 0 to 95 ps ahead of the mean flop
# at SS, which is the early tap that their 55 ps of hold wants. Joining them
# to a register-tree net after the build put all four descriptor SRAMs on
# one wide net and clocked them 350 ps late (run R03).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# aclk insertion delay
# ----------------------------------------------------------------------------
# The builder balances each clock on its own, and the small aclk tree came
# out 187 ps ahead of clk at SS, which breaks hold on every path from the AXI
# front end into the register file. Buffers at the aclk root bring its mean
# register arrival up to that of clk.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set target [mean_arrival clk]
set aclk_net [get_nets aclk]
for {set stage 0} {$stage < 24} {incr stage} {
  set gap [expr {$target - [mean_arrival aclk]}]
  puts "aclk balance: stage $stage, aclk $gap ps ahead of clk"
  if {$gap < 10.0} break
  insert_buffer -net $aclk_net -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name aclk_delay_$stage -net_name aclk_delay_net_$stage
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The chains are stitched again along the built tree (scan_reorder.py)
# before timing repair, so that no hold buffers go in for hops that change.
detailed_placement
global_connect
write_db $build/4_1_tree.odb
