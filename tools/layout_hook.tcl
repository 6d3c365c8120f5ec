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
