set checkpoint 3_scan_swap
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
write_def $results/4_global_place.def
