# ----------------------------------------------------------------------------
# views_layout.tcl : netlists, DEF, SPEF and abstract LEF of eqm
# ----------------------------------------------------------------------------
set source $::env(VIEWS_FROM)
set out    $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

read_db $source/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlists and DEF
# ----------------------------------------------------------------------------
# The timing netlist leaves out fillers and taps, which have no Liberty.
# The netlist with supplies keeps them for LVS at the level above.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/eqm.v
write_verilog -include_pwr_gnd $out/eqm_pg.v
write_def $out/eqm.def

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# The grid marks only the M9 straps as supply pins. The M8 straps below
# them join the pins too, so the level above can connect on either layer.
foreach name {VDD VSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $bpin [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $out/eqm_box.lef

# The abstract obstructs the bounding box on every layer, notch included.
# Each obstruction is redrawn as the L of the die area, so the notch stays
# free for the neighbours that the cluster places there.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size] - 1} {incr i} {
  set point [$points get $i]
  lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}
set box [$block getDieArea]
set box_rect [format "RECT  %g %g %g %g ;" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

set input  [open $out/eqm_box.lef]
set output [open $out/eqm.lef w]
set in_obstruction 0
set redrawn 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  }
  if {$in_obstruction && [string trim $line] eq $box_rect} {
    set line "     POLYGON  $outline ;"
    incr redrawn
  }
  puts $output $line
}
close $input
close $output
file delete $out/eqm_box.lef
if {$redrawn == 0} {
  error "views_layout: no obstruction of the bounding box found to redraw"
}
puts "abstract LEF: $redrawn layers obstructed over the L"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it comes
# after the DEF and the LEF.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $out/eqm.spef
