# The passes at one corner after the ECO rounds: as repair_on_routes, but a round stands for
# any gain, and a narrow miss at the end may take a shorter way for a late net that goes round
# or move the late register's clock.
proc repair_on_routes_closing {setup_margin hold_margin hold_cells route_options} {
  set nets [input_port_nets]
  set_dont_touch $nets
  unset_dont_use [get_lib_cells $hold_cells]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
    -hold_args [hold_padding_args] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args $route_options
  set_dont_use [get_lib_cells $hold_cells]
  unset_dont_touch $nets
}
