# both corners, as in the final stage, so that each port budget refers to the register nearest the
# mean clock arrival at SS and at FF
set checkpoint 9_final
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

file mkdir $results/views
write_sdc $results/views/${design}_$::env(TIMING_MODE).sdc
