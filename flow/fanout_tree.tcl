# ----------------------------------------------------------------------------
# fanout_tree.tcl : planned buffer tree of a high-fanout net
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------
# Each point is {iterm x y}. A group is split at its median along its wider
# side until it has at most max_count points in a box of at most max_span
# (half perimeter, database units).
proc cluster_points {points max_count max_span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && $width + $height <= $max_span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [cluster_points [lrange $sorted $half end] $max_count $max_span]]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# levels holds {master max_count max_span_um} from the leaves up. Every
# level clusters the inputs of the level below (the sinks, for the leaves)
# and drives each cluster from a buffer at its centre. The root net drives
# what the last level leaves. Returns the tree's nets.
proc build_fanout_tree {root_net prefix levels} {
  set block [$root_net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [iterm_point $iterm]
    }
  }
  set nets {}
  set level 0
  foreach spec $levels {
    lassign $spec master_name max_count max_span
    set master [[ord::get_db] findMaster $master_name]
    set clusters [cluster_points $points $max_count [expr {round($max_span * $dbu)}]]
    set points {}
    set index 0
    foreach cluster $clusters {
      set name ${prefix}_${level}_${index}
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      set count [llength $cluster]
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root_net
      lappend points [list $input [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      lappend nets $net
      incr index
    }
    puts [format "fanout tree %s: level %d, %d buffers of %s" $prefix $level \
      [llength $clusters] $master_name]
    incr level
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Worst slew at the loads of a planned tree, over both corners
proc report_tree_slew {name nets} {
  set worst 0.0
  set worst_pin ""
  set loads 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      incr loads
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set handle [open $::env(BUILD_DIR)/reports/${name}.txt w]
  puts $handle [format "%-12s nets %d, loads %d, worst slew %.1f ps at %s" \
    $name [llength $nets] $loads $worst $worst_pin]
  close $handle
}
