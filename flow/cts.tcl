set checkpoint 6_detail_place
source flow/load_corners.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size
report_clock_skew
report_clock_latency

# the registers that capture input ports clocked one buffer early, within the port skew
# that the budgets allow, so that hold from a port with no delay needs little padding
if {[llength $early_clock_gates]} {
  clock_one_buffer_earlier $early_clock_gates
  estimate_parasitics -placement
}

# the top's chains restitched leaf by leaf now that the leaves are known
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source flow/scan_reorder.tcl
  order_scan_chains_by_leaf $scan_first_chain $scan_chains
  estimate_parasitics -placement
}

# port budgets follow the tree, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder left the banks' registers some 25 ps before the top's (run 26, flat
# timing), which cost the slot ports' hold against the mean of all registers, so each
# bank's clock pin is delayed by buffers until its registers meet the top's mean
if {[info exists block_clock_pins] && [llength $block_clock_pins]} {
  set view [lsearch -inline -glob $::env(LIB_FILES) $block_clock_view]
  delay_block_clock_pins clk [lmap pin [get_pins $block_clock_pins] {get_full_name $pin}] $view \
    $block_clock_buffer $block_clock_most_buffers
}

puts "after the tree, before repair"
report_wns
report_tns
report_worst_slack -min

repair_design {*}$repair_design_options

# nets held by case analysis in every mode get their trees too
if {[llength $static_ports] || [llength $static_pins]} {
  lift_static_nets $static_ports $static_pins
  repair_design {*}$repair_design_options
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# the srams have one view, so their clock pins get extra hold uncertainty during repair.
# A pin's uncertainty replaces the clock's, hence the constraints' 10 ps on top.
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {[llength $macros]} {
  set macro_clock_pins [get_pins -of_objects $macros -filter "name == clk"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set_clock_uncertainty -hold [expr {10 + $macro_hold_margin}] $macro_clock_pins
}
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
restore_port_buffers $port_buffer
repair_hold_inside $hold_margin $hold_cells

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
if {[llength $macros]} {
  puts "after repair, with $macro_hold_margin ps more hold at the sram clock pins"
  report_worst_slack -min
  report_wns -min
  report_tns -min
  report_checks -path_delay min -to $macro_inputs -digits 1
  unset_clock_uncertainty -hold $macro_clock_pins
}
puts "after repair, constraints as written"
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

write_db $results/7_cts.odb
write_def $results/7_cts.def
write_sdc $results/7_cts.sdc
