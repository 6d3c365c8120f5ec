set checkpoint 6_detail_place
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

puts "mode $::env(TIMING_MODE), constraints $::env(SDC_FILE), slow corner, placement parasitics, ideal clocks"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every endpoint has a constraint in this mode
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "mode $::env(TIMING_MODE): unconstrained endpoints"
}
