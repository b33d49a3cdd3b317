# Parasitics of the routed layout

# Extract the routed wires and load them into the timer
# The flow's set_layer_rc leaves 2 ohm a cut in the database, a tenth of the
# technology LEF's figure, so the LEF's cut resistances are set first. The
# rules are nominal, so capacitance is scaled by 1.12 to stand for the slow
# corner's maximum RC.
proc extract_routed {spef} {
  global platform_dir
  set tech [ord::get_db_tech]
  set tech_file [open $platform_dir/lef/sg13g2_tech.lef]
  set layer_name ""
  foreach line [split [read $tech_file] "\n"] {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
      }
    }
  }
  close $tech_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef $spef
}
