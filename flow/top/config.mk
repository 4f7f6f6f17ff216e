# slc_top layout settings

export DESIGN_NAME = slc_top
export DESIGN_NICKNAME = slc_top
export PLATFORM = ihp-sg13g2

# Project paths
# SLC_ROOT is the checkout, given by the make include. The partition views
# and the netlist come from the build folder.
SLC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLC_TOP_FLOW = $(SLC_ROOT)/flow/top
export WORK_HOME ?= $(SLC_ROOT)/build/top
export TOP_PART_LEF ?= $(WORK_HOME)/part/slc_part.lef
export TOP_PART_SLOW_LIB ?= $(WORK_HOME)/part/slc_part_slow.lib
export TOP_PART_FAST_LIB ?= $(WORK_HOME)/part/slc_part_fast.lib
export SDC_FILE ?= $(SLC_ROOT)/constraints/slc_top.sdc

# Input hold repaired 0.1 ns beyond the budget (constraints/slc_top_common.sdc)
export SLC_INPUT_HOLD_MARGIN = 0.1
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Macro views
SLC_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLC_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lef/$(m).lef) $(TOP_PART_LEF)
export ADDITIONAL_GDS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/gds/$(m).gds) $(TOP_PART_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(TOP_PART_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLC_MACROS),$(SLC_SRAM)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(TOP_PART_FAST_LIB)

# Time every layout step at the slow corner, and repair hold at the fast one
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Outline
# The L follows from the partition's size, the spine and the channels.
export DIE_AREA = $(shell tclsh $(SLC_TOP_FLOW)/outline.tcl $(TOP_PART_LEF) die)
export CORE_AREA = $(shell tclsh $(SLC_TOP_FLOW)/outline.tcl $(TOP_PART_LEF) core)

# Synthesis buffers
# Remove them at the floorplan without repairing timing there, since a repair
# on ideal wires only adds buffers that global placement takes out again.
export REMOVE_ABC_BUFFERS = 1

# Tracks and routing layers
# The top routes signals up to TopMetal1 and keeps TopMetal2 for power.
export MAKE_TRACKS = $(SLC_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(SLC_TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Pins by interface
# No pad ring is loaded, because the pins stand on the die's edge.
export FOOTPRINT_TCL = $(SLC_TOP_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Scan twins, swapped after the floorplan
export POST_FLOORPLAN_TCL = $(SLC_ROOT)/flow/common/scan_swap.tcl
export SLC_SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# Macros and placement regions
# The hooks set their own keep-outs, so the macro placer adds none.
export MACRO_PLACEMENT_TCL = $(SLC_TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(SLC_TOP_FLOW)/regions.tcl
export SLC_BANK_PATTERNS = u_spine0.* u_spine1.* u_spine2.* u_spine3.*
export SLC_LINK_PATTERN = u_link_fifo.*

# Rows and keep-outs
export TAPCELL_TCL = $(SLC_TOP_FLOW)/rows.tcl

# Power grid
export PDN_TCL = $(SLC_TOP_FLOW)/pdn.tcl

# Scan chains stitched by location after a first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLC_TOP_FLOW)/scan_stitch.tcl
export SLC_SYNC_FIRST_STAGE = *stage1*

# Global placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Keep no repairs of the timing-driven placement
# Its repairs time estimated wires under ideal clocks. In release 1.0 they
# kept 6,516 buffers, over 3,000 of them in the region above the spine, away
# from the spine's long wires. Setup is repaired behind the tree and on the
# global routes, where the wires and the clock are known.
export GPL_KEEP_OVERFLOW = 0

# Spare cells and static trees, made after global placement and protected
# from then on
include $(SLC_ROOT)/flow/common/spares.mk
include $(SLC_ROOT)/flow/common/trees.mk
export SLC_TREE_ROW_REGISTERS = u_frame_fifo.*
export SLC_TREE_ROW_LOADS = 128
export POST_GLOBAL_PLACE_TCL = $(SLC_TOP_FLOW)/post_global_place.tcl

# Repeaters on the broadcast buses along the spine, planned after the static
# trees (physical plan, Spine repeaters)
export SLC_SPINE_LOADS = *.part_bc_* *.u_aux_gate.* *.u_r_gate.*
export SLC_SPINE_LOAD_PINS = D GATE
export SLC_SPINE_SLEW = 0.6
export SLC_SPINE_PITCH = 1300
export SLC_SPINE_WIRE_CAP = 0.000205
export SLC_SPINE_BUFFERS = sg13g2_buf_2:0.187:860 sg13g2_buf_4:0.372:1320 sg13g2_buf_8:0.748:1520 \
    sg13g2_buf_16:1.493:1540

# Tie cells shared once the resize has merged its own
include $(SLC_ROOT)/flow/common/tie_share.mk
export POST_RESIZE_TCL = $(SLC_ROOT)/flow/common/tie_share.tcl

# Slew and load repair after placement
export POST_DETAIL_PLACE_TCL = $(SLC_TOP_FLOW)/repair_place.tcl

# Clock tree, routing and finishing
include $(SLC_TOP_FLOW)/cts.mk
include $(SLC_TOP_FLOW)/route.mk
include $(SLC_TOP_FLOW)/finish.mk
