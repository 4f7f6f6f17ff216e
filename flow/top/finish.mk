# slc_top finishing settings

# Partition layout
# Before the partition has its final GDS, the merged GDS leaves slc_part
# empty and the merge says so. That GDS is for viewing only. The platform
# sets its own list after this file, hence the override.
export TOP_PART_GDS ?=
ifeq ($(strip $(TOP_PART_GDS)),)
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|slc_part
endif
