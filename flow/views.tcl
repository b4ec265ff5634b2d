# ----------------------------------------------------------------------------
# views.tcl : Liberty of eqm at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the level above.
set source   $::env(VIEWS_FROM)
set out      $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(VIEWS_LIBS)
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The hand-off SDC sets no driving cell. write_timing_model sets aside port
# delays, loads and derates but keeps driving cells, and the clock port's
# driver would count into every arc.
read_db $source/6_final.odb
read_spef $out/eqm.spef
read_sdc $out/eqm_func.sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name eqm_$corner $out/eqm_$corner.model

# The supply nets come out as plain input pins. They are written as
# supply pins at the corner's voltage, as the kit's cells have them.
set channel [open $out/eqm_$corner.model]
set text [read $channel]
close $channel
file delete $out/eqm_$corner.model

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nominal voltage in the model of $corner"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$supplies"]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set plain "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub $plain $text $supply text]} {
    error "views: no supply pin $name in the model of $corner"
  }
}

set channel [open $out/eqm_$corner.lib w]
puts -nonewline $channel $text
close $channel
