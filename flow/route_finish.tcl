set checkpoint [string trim [read [open $::env(RESULTS_DIR)/8_route_kept.txt]]]
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "route: finishing $checkpoint"

# one more call from the kept wires where they still have violations
set drc_report $results/reports/route_drc.rpt
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations violations in the kept route"
if {$violations > 0 && [info exists detail_route_finish_options]} {
  file copy -force $drc_report $results/reports/route_drc_kept.rpt
  detailed_route -output_drc $drc_report -verbose 1 {*}$detail_route_finish_options
  puts "route: [detailed_route_num_drvs] violations after a further call"
}

# the markers that the router's passes left are mended where the wires around them allow
set markers [mend_route_markers]
puts "route: $markers markers left after mending"

check_placement
global_connect

# write before extraction, which drops the router's patches
write_db $results/8_route.odb
write_def $results/8_route.def

# a layout with shorts left by the router cannot be extracted: it is kept as it is, without
# parasitics, so that its faults can be judged, and timing is read on the global routes
file delete $results/8_route.spef
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "route: no extraction, the layout has faults: $message"
  estimate_parasitics -global_routing
  puts "global routes, not extracted"
} else {
  write_spef $results/8_route.spef
  read_spef $results/8_route.spef
  puts "extracted routes"
}
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "cells: [llength [[ord::get_db_block] getInsts]]"
