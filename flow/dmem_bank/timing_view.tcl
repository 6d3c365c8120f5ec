set checkpoint 6_detail_place
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# one corner in this session: with several loaded, each view would take the slow clock-to-output
set corner $::env(VIEW_CORNER)
file mkdir $results/views
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
