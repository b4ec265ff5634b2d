# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off SDC of one mode of eqm
# ----------------------------------------------------------------------------
set source   $::env(VIEWS_FROM)
set out      $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(VIEWS_LIBS)
set mode     $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Layout at every corner
# ----------------------------------------------------------------------------
# The registers that the budgets count from are chosen with all three
# corners loaded, so one SDC serves them all.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_db $source/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/eqm.spef
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/eqm_$mode.sdc

set reference_notes {}
foreach clock {clk aclk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  set name [get_full_name $pin]
  set reference($clock) "\[list -clock $clock -reference_pin \[get_pins {[string map [list {[} {\[} {]} {\]}] $name]}\]\]"
  set means {}
  foreach corner $corners {
    lappend means [format %.1f [mean_clock_arrival $clock $corner]]
  }
  lappend reference_notes "# $clock: $name (mean [join $means {, }] ps)"
}

# ----------------------------------------------------------------------------
# Hand-off text
# ----------------------------------------------------------------------------
# The mode's file with the common one in its place, without the sign-off
# helper, with each mean arrival replaced by its register, and without the
# drivers and loads, which the level above brings.
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lrange $lines 3 end]
}

set ruler "# [string repeat - 76]"
set body {}
set dropped {}
set skip 0
set text [read_lines constraints/eqm_$mode.sdc]
for {set i 0} {$i < [llength $text]} {incr i} {
  set line [lindex $text $i]
  if {$line eq "source constraints/eqm_common.sdc"} {
    set text [concat [lrange $text 0 $i] [read_lines constraints/eqm_common.sdc] [lrange $text [expr {$i + 1}] end]]
    continue
  }
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }
  if {$line eq $ruler && [lindex $text [expr {$i + 1}]] eq "# Drivers and loads"} {
    set skip 1
    incr i 2
    continue
  }
  if {$skip} {
    if {$line eq $ruler} {
      set skip 0
    } else {
      if {[string trim $line] ne ""} {
        lappend dropped $line
      }
      continue
    }
  }
  if {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
    set line [string map [list "\[at_mean_arrival $clock\]" $reference($clock)] $line]
  }
  lappend body $line
  if {[string match "create_clock -name aclk *" $line]} {
    lappend body "set_propagated_clock \[all_clocks\]"
  }
}
if {![llength $dropped] || [string match "*at_mean_arrival*" [join $body \n]]} {
  error "views_sdc: the constraints no longer have the layout this script expects"
}

set channel [open $out/eqm_$mode.sdc w]
puts $channel $ruler
puts $channel "# eqm_$mode.sdc : $mode mode of eqm for integration"
puts $channel $ruler
puts $channel "# Written by flow/views_sdc.tcl from constraints/eqm_$mode.sdc and"
puts $channel "# constraints/eqm_common.sdc for the layout of $source."
puts $channel "# Times are in ps and capacitances in fF."
puts $channel "#"
puts $channel "# Port budgets count from the clock at the register whose arrival is"
puts $channel "# nearest the mean of its tree at SS, TT and FF:"
puts $channel [join $reference_notes \n]
puts $channel "#"
puts $channel "# The block was closed with these drivers and loads, which the level"
puts $channel "# above replaces with its own:"
foreach line $dropped {
  puts $channel "#   $line"
}
puts $channel [join $body \n]
close $channel
puts "views_sdc: $mode written, [llength $body] lines"
