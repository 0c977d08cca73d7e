# Lebrija-TSI synthesis settings

export DESIGN_NAME     = tsi
export DESIGN_NICKNAME = tsi
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources
export VERILOG_FILES      ?= $(patsubst $(PROJECT_DIR)/rtl/%,$(PROJECT_DIR)/build/src/rtl/%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# Macros at every corner
export ADDITIONAL_LEFS      = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export CORNERS              = slow fast

# Flat netlist, mapped for area. The default ABC script gives slower logic on
# this kit, and the buffers that ABC adds are removed again at the floorplan.
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS     = 1
