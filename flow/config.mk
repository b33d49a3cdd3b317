# Jericho-PKE synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = jericho_pke
export DESIGN_NICKNAME = jericho_pke
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  pke_reset_sync.sv \
  pke_clock_gate.sv \
  pke_sram_256x48.sv \
  pke_sram_256x16.sv \
  pke_regs.sv \
  pke_operand_in.sv \
  pke_bank_port.sv \
  pke_exponent_port.sv \
  pke_head.sv \
  pke_element.sv \
  pke_tail.sv \
  pke_sequencer.sv \
  pke_result_out.sv \
  jericho_pke.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/jericho_pke_func.sdc

# Memories
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast

# Map for the slow corner, where the design is timed for setup.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Map with the speed script. The area script turned the sequencer's 32-bit
# cycle counter into a ripple chain, 1.96 ns short after placement, where the
# speed script came within 22 ps. Its extra buffers are removed at the floorplan.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Threads
export NUM_CORES = 4
