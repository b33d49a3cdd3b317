# Libraries and design

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set flow_build $::env(FLOW_BUILD)
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# Read the database, or the netlist with its LEFs
proc read_design {source} {
  global platform_dir sram_dir sram_macros
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
      read_lef $sram_dir/lef/$macro.lef
    }
    read_verilog $source
    link_design jericho_pke
  }

  # Time both modes with one set of constraints
  # The functional constraints are read with scan_en and test_mode left free,
  # so that repair sees the scan and test paths of the shift mode as well.
  utl::teeStringBegin
  read_sdc $::env(PROJECT_DIR)/constraints/jericho_pke_func.sdc
  set messages [utl::teeStringEnd]
  if {[string match *WARNING* $messages]} {
    error "the constraints match nothing somewhere"
  }
  unset_case_analysis [get_ports {test_mode scan_en}]

  source $platform_dir/setRC.tcl
}
