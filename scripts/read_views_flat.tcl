# ----------------------------------------------------------------------------
# read_views_flat.tcl : eqm netlist and SPEF in sta against its Liberty
# ----------------------------------------------------------------------------
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set reports  $views/read_back

proc fail {message} {
  error "read_views_flat: $message"
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The SEQ files are the run-time copies that the views were written with.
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
# Block as handed off
# ----------------------------------------------------------------------------
read_verilog $views/eqm.v
link_design eqm
read_spef $views/eqm.spef
read_sdc $views/eqm_$mode.sdc

set channel [open $views/eqm_$mode.sdc]
set sdc [split [read $channel] \n]
close $channel
set environment {}
foreach line $sdc {
  if {[regexp {^#   (set_driving_cell .*|set_load .*)$} $line -> command]} {
    lappend environment $command
  }
}
if {[llength $environment] != 2} {
  fail "eqm_$mode.sdc lists no sign-off drivers and loads"
}

# The Liberty's arcs are read under the same load as the flat block.
set_load [lindex [regexp -inline {set_load ([0-9.]+)} [join $environment]] 1] [all_outputs]

# ----------------------------------------------------------------------------
# Arcs as the Liberty defines them
# ----------------------------------------------------------------------------
# Clock-to-output is the arrival at the port. A setup or hold arc is the
# data delay from the port against the clock delay at the register, plus
# the register's own check, taken at the endpoint that binds.
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc port_arc {name arc edge} {
  set port [get_ports $name]
  switch $arc {
    c2o_max -
    c2o_min {
      set side [expr {$arc eq "c2o_max" ? "max" : "min"}]
      set ends [find_timing_paths -${edge}_to $port -path_delay $side]
      if {[llength $ends] != 1} {
        fail "no $side path to $name"
      }
      return [ps [[lindex $ends 0] data_arrival_time]]
    }
    setup -
    hold {
      set side [expr {$arc eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "no $side path from $name"
      }
      set worst ""
      foreach end $ends {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[ps [$end data_arrival_time]] - $start}]
        set clock [ps [$end target_clk_delay]]
        set check [ps [$end margin]]
        set value [expr {$arc eq "setup" ? $data - $clock + $check : $clock - $data + $check}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      return $worst
    }
  }
}

# The Liberty models the functional mode alone.
set spread ""
if {$mode eq "func"} {
  set samples {}
  set channel [open $reports/liberty_$corner.tsv]
  while {[gets $channel line] >= 0} {
    lappend samples [split $line \t]
  }
  close $channel
  if {![llength $samples]} {
    fail "no arcs in liberty_$corner.tsv"
  }

  foreach sample $samples {
    lassign $sample name clock arc edge
    set derated($name,$arc,$edge) [port_arc $name $arc $edge]
  }
  unset_timing_derate
  foreach sample $samples {
    lassign $sample name clock arc edge
    set plain($name,$arc,$edge) [port_arc $name $arc $edge]
  }

  # The Liberty gives each output one clock-to-output arc, the latest, which
  # the level above also takes for hold. Its largest gap to the earliest
  # arrival is read over every output.
  set spread 0.0
  set spread_port ""
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early] && $late - $early > $spread} {
        set spread [expr {$late - $early}]
        set spread_port [get_full_name $port]
      }
    }
  }

  set table [open $reports/compare_$corner.txt w]
  puts $table [format "%-20s %-5s %-8s %-5s %9s %9s %9s %9s" \
    Port Clock Arc Edge Liberty Flat Change "Flat OCV"]
  foreach sample $samples {
    lassign $sample name clock arc edge liberty
    set flat $plain($name,$arc,$edge)
    puts $table [format "%-20s %-5s %-8s %-5s %9.1f %9.1f %+9.1f %9.1f" \
      $name $clock $arc $edge $liberty $flat [expr {$liberty - $flat}] $derated($name,$arc,$edge)]
  }
  close $table
}

# ----------------------------------------------------------------------------
# Worst slack as signed off
# ----------------------------------------------------------------------------
# The derates of the hand-off SDC and the block's sign-off drivers and
# loads come back for the block's worst slack.
foreach line $sdc {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
foreach command $environment {
  eval $command
}
set report [open $reports/slack_${mode}_$corner.txt w]
foreach {check side} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $report [format "worst %-5s slack %6.2f ps from %s to %s" $check [ps [$end slack]] $start $finish]
}
if {$spread ne ""} {
  puts $report [format "largest clock-to-output spread without derates %.1f ps at %s" $spread $spread_port]
}
close $report
puts "read_views_flat: $mode read back at $corner"
