# slc_part layout settings

export DESIGN_NAME = slc_part
export DESIGN_NICKNAME = slc_part
export PLATFORM = ihp-sg13g2

# Project paths
# SLC_ROOT is the checkout, given by the make include.
SLC_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SDC_FILE = $(SLC_ROOT)/constraints/slc_part.sdc
export SLC_SDC_FILE = $(SDC_FILE)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# SRAM views
SLC_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

# Corners
export CORNERS = slow fast

# Stage settings
include $(SLC_ROOT)/flow/part/floorplan.mk
include $(SLC_ROOT)/flow/part/place.mk
include $(SLC_ROOT)/flow/part/cts.mk
include $(SLC_ROOT)/flow/part/route.mk
