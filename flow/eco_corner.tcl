set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
source flow/$design/settings.tcl

set_thread_count $::env(NUM_THREADS)

# a route without extraction passes on unchanged, as in the ECO stage
if {![file exists $results/$from.spef]} {
  puts "eco $::env(VIEW_CORNER): no extraction in $results/$from.spef, so the layout passes on unchanged"
  foreach suffix {odb def} {
    file copy -force $results/$from.$suffix $results/$to.$suffix
  }
  file delete $results/$to.spef
  exit 0
}

# One corner, with the route's wires read before the constraints, and the port budgets and
# constant bank outputs of flat timing at this corner and mode, so that the pass repairs what
# flat timing and the sign-off's timing both read.
read_db $results/$from.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $results/$from.spef
set ::clock_tree_built 1
source flow/flat_view.tcl
read_sdc $::env(SDC_FILE)
flat_view_constants
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
source $::env(ECO_HOOK)
source flow/port_buffers.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_pass {title} {
  puts "eco $::env(VIEW_CORNER), $::env(TIMING_MODE): $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}
report_pass "before, extracted"

repair_on_routes_closing $eco_setup_margin $hold_margin $hold_cells $detail_route_options
set violations [detailed_route_num_drvs]
check_placement
global_connect
write_db $results/$to.odb
write_def $results/$to.def

# the pass is taken back when its route is not clean or cannot be extracted
file delete $results/$to.spef
if {$violations > 0
    || [catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  puts "eco $::env(VIEW_CORNER): the pass left $violations router violations, so it is taken back"
  foreach suffix {odb def spef} {
    file copy -force $results/$from.$suffix $results/$to.$suffix
  }
  exit 0
}
write_spef $results/$to.spef
read_spef $results/$to.spef
report_pass "after, extracted"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cells: [llength [[ord::get_db_block] getInsts]]"
