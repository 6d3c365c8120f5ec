# the layout tool buffers nets over hardened blocks and into their inputs against switching
# neighbours unless told not to; no limit of the specification asks for it, and at the top
# it cost some 12,000 buffers in the channels
set_signoff_parts -noise_cures 0

# hold repair pads the ends that meet its margin narrowly as well, unless told to pad
# only those that miss it; settings name the choice by the key
set hold_padding_options {all {} missed_only -hold_missed_only}

# the router's own finishing pass on a routed design: it mends the markers that the
# passes left where the wires around them allow, and returns the count left
proc mend_route_markers {} {
  return [finish_route]
}

# Repair on the routed design in rounds, each with its own routing and extraction, a round
# that leaves the route or the timing worse being taken back by the tool. The port nets keep
# their one buffer, and hold padding may use the kit's hold buffers meanwhile.
proc repair_on_routes {setup_margin hold_margin hold_cells route_options} {
  set nets [input_port_nets]
  set_dont_touch $nets
  unset_dont_use [get_lib_cells $hold_cells]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [hold_padding_args] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args $route_options
  set_dont_use [get_lib_cells $hold_cells]
  unset_dont_touch $nets
}
