# Global route: repair reads the constraints as after the tree

estimate_parasitics -placement
source $::env(IOCU_FLOW_DIR)/modes.tcl

# hold buffers, as after the tree
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
