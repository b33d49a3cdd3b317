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

# Extract a copy of the routed database in a session of its own
# extract_parasitics rewrites each net's wire as ordered paths, which the
# detailed router then misreads at off-track SRAM pins (DRT-1010). In the
# session that had just routed, it also read the SRAM output nets about 10%
# lighter than a fresh session did (62.6 against 69.9 fF on the layout of
# b977ab6), and setup 0.2 to 0.27 ns better than the final stage. A copy
# read in a session of its own matches the final stage and sign-off.
proc extract_copy {spef} {
  set stem [file rootname $spef]
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "source \$::env(PROJECT_DIR)/flow/load.tcl"
  puts $script "source \$::env(PROJECT_DIR)/flow/extract.tcl"
  puts $script "read_db $stem.odb"
  puts $script "extract_routed $spef"
  close $script
  file delete $spef
  puts "Extracting $stem.odb in a session of its own"
  if {[catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -log $stem.log -exit $stem.tcl >/dev/null 2>@1} message]} {
    error "extraction of $stem.odb failed (see $stem.log): $message"
  }
  if {![file exists $spef]} {
    error "extraction of $stem.odb wrote no $spef"
  }
  file delete $stem.odb $stem.tcl
  read_spef $spef
}
