# Timing session for the layout reports

# The caller sets corner (slow or fast) and session_name before sourcing this.
set database $::env(REPORT_DATABASE)
set report_build $::env(REPORT_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
file mkdir $report_build

# Read the one corner's libraries
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix.lib]
foreach macro $sram_macros {
  lappend liberty_files $sram_dir/lib/${macro}_$sram_suffix.lib
}
foreach file $liberty_files {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  puts "Reading $file"
  read_liberty $file
}

# Read the database
if {![file readable $database]} {
  error "cannot read $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$database holds no placed design"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_macros} {
    error "no $corner timing view for the macro $master"
  }
}

# Count the signal nets with detailed wires
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# Extract the detailed wires, or estimate from the global routes
# The flow's set_layer_rc leaves 2 ohm a cut in the database, a tenth of
# the technology LEF's figure, so the LEF's cut resistances are put back
# before extraction. Nothing is written to the database.
if {$routed_nets > 0} {
  set tech_lef $platform_dir/lef/sg13g2_tech.lef
  set tech_file [open $tech_lef]
  set layer_name ""
  set cut_resistances {}
  set tech [ord::get_db_tech]
  foreach line [split [read $tech_file] "\n"] {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer_name ne ""} {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
        lappend cut_resistances "$layer_name $ohms"
      }
    }
  }
  close $tech_file
  puts "Cut resistances from $tech_lef: [join $cut_resistances {, }] ohm"
  set parasitics "extracted from $routed_nets routed nets"
  set spef $report_build/${session_name}_$corner.spef
  puts "Extracting $routed_nets routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {[grt::have_routes]} {
  set parasitics "estimated from global routes, since the database has no detailed wires"
  puts "NOTE: $database has no detailed wires, so parasitics are estimated from its global routes"
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
} else {
  error "$database has neither detailed nor global routes"
}

# Read the functional constraints against the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/jericho_pke_func.sdc
set messages [utl::teeStringEnd]
if {[string match *WARNING* $messages]} {
  error "the constraints match nothing somewhere"
}
set_propagated_clock [all_clocks]
puts "Timing $database at $corner, parasitics $parasitics"
