set checkpoint 9_final
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# the routed block with its extracted wires, so that the view holds the tree's insertion delay
set corner $::env(VIEW_CORNER)
read_spef $results/views/${design}_$corner.spef

# one corner in this session: with several loaded, each view would take the slow clock-to-output
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
