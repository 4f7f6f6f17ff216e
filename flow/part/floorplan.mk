# slc_part floorplan settings

# Outline
# The width is the planned 1.70 mm, which leaves a pin field of about 830 um
# between the 512x32 SRAMs and their halos. The height follows from the
# utilization target on the final layout, counted with the scan flops in
# place. The tree, the hold and slew repairs and the diodes added 9.4% to the
# cell area between the floorplan and the first routed layout, which came out
# 57.2% utilized, so the floorplan allows 10% for them.
#
# From release 2.0 the outline is held at release 1.0's 1,699.68 x 922.32 um,
# which the top's floorplan and the die-area goal fix. With release 1.2's
# change and the SRAMs' own input registers, the target asked for 7.6 um
# more height, so the layout comes out a point above 54%.
export PRE_FLOORPLAN_TCL = $(SLC_ROOT)/flow/part/outline.tcl
export SLC_DIE_WIDTH = 1700
export SLC_DIE_HEIGHT = 922.32
export SLC_UTILIZATION = 0.54
export SLC_BACKEND_GROWTH = 0.10
export SLC_MIN_LOGIC_HEIGHT = 120
export SLC_CORE_MARGIN = 3.84 3.78

# Synthesis buffers
# Remove them at the floorplan without repairing timing there, since a repair
# on ideal wires only adds buffers that global placement takes out again.
export REMOVE_ABC_BUFFERS = 1

# Tracks and global routing layers
export MAKE_TRACKS = $(SLC_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(SLC_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins on the north edge between the 512x32 SRAMs
# A pin script would otherwise make the flow load the kit's pad views, which
# a partition has no use for.
export FOOTPRINT_TCL = $(SLC_ROOT)/flow/part/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export SLC_PIN_LAYER = Metal4

# Scan twins, swapped after the floorplan
export POST_FLOORPLAN_TCL = $(SLC_ROOT)/flow/common/scan_swap.tcl
export SLC_SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# Macros and halos (x y, microns)
export MACRO_PLACEMENT_TCL = $(SLC_ROOT)/flow/part/macros.tcl
export MACRO_PLACE_HALO = 20 40

# Rows cut round the macro halos
export TAPCELL_TCL = $(SLC_ROOT)/flow/common/rows.tcl

# Power grid
export PDN_TCL = $(SLC_ROOT)/flow/part/pdn.tcl
