# ----------------------------------------------------------------------------
# clock_pin_skew.tcl : slack of the paths between clk and aclk
# ----------------------------------------------------------------------------
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $views/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Block as handed off, functional mode
# ----------------------------------------------------------------------------
read_verilog $views/eqm.v
link_design eqm
read_spef $views/eqm.spef
read_sdc $views/eqm_func.sdc

# ----------------------------------------------------------------------------
# Worst slack of each direction
# ----------------------------------------------------------------------------
# A path from one clock to the other gains or loses exactly the skew
# between the two clock pins, so these four slacks bound that skew.
proc worst {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -sort_by_slack]
  if {![llength $ends]} {
    return [format "%-5s to %-5s %-5s no path" $from $to $side]
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  return [format "%-5s to %-5s %-5s %7.1f ps  %s to %s" $from $to $side $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts "clock_pin_skew: $views at $corner"
foreach {from to} {clk aclk aclk clk} {
  foreach side {max min} {
    puts [worst $from $to $side]
  }
}
