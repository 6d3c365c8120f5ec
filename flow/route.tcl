set checkpoint 7_cts
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

file mkdir $results/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/congestion.rpt -verbose {*}$global_route_options

estimate_parasitics -global_routing
puts "global routes"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min

# repair on the global routes, and route the moved cells again.
# the extra sram hold of the tree stage is not asked again, because here it only cost setup into the srams
global_route -start_incremental

# slew, load and fan-out on the routes, the static nets free as at the tree stage
if {$route_repair_design} {
  lift_static_nets $static_ports $static_pins
  repair_design {*}$repair_design_options
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# setup repair here may take its own options, or be left to the tree stage and the ECO stage
if {![info exists route_repair_setup] || $route_repair_setup} {
  if {[info exists route_repair_timing_options]} {
    repair_timing -setup -setup_margin $setup_margin {*}$route_repair_timing_options
  } else {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
  }
}
restore_port_buffers $port_buffer
repair_hold_inside $hold_margin $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "global routes after repair"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_wns -min
report_tns -min

# a trial stops here, to be judged on its global routes
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  set hold_cells_placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_cells_placed
    }
  }
  puts "global route only: [llength [[ord::get_db_block] getInsts]] cells, $hold_cells_placed hold buffers"
  write_db $results/8_global_route.odb
  exit 0
}

# the technology LEF has no antenna rules, so this only confirms that none apply
check_antennas

detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1 {*}$detail_route_options
set first_violations [detailed_route_num_drvs]

# A second call starts from the first one's wires with its cost schedule afresh. It can also
# leave more violations than it started from (506 to 1,588 on the top of run 29), so the
# route that goes on is the call's with fewer, finished by flow/route_finish.tcl.
set kept 8_route_calls
if {[info exists detail_route_again_options] && $first_violations > 0} {
  write_db $results/8_route_first.odb
  file copy -force $results/reports/route_drc.rpt $results/reports/route_drc_first.rpt
  puts "route: $first_violations violations left, routing again from these wires"
  detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1 {*}$detail_route_again_options
  set second_violations [detailed_route_num_drvs]
  if {$second_violations > $first_violations} {
    puts "route: the second call left $second_violations violations and the first $first_violations, so the first call's route goes on"
    file copy -force $results/reports/route_drc.rpt $results/reports/route_drc_second.rpt
    file copy -force $results/reports/route_drc_first.rpt $results/reports/route_drc.rpt
    set kept 8_route_first
  }
}
if {$kept eq "8_route_calls"} {
  write_db $results/8_route_calls.odb
}
set channel [open $results/8_route_kept.txt w]
puts $channel $kept
close $channel
