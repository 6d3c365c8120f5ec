set top $env(DESIGN_NAME)
set out $env(RESULTS_DIR)/synth
file mkdir $out

set_thread_count $env(NUM_THREADS)

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
# dffhqx4 has no scan twin, scan flops go in after the floorplan, and rvt serves the clock gate alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R}

# registers keep their names, values and polarity, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
# the return crossbar's merges keep their borders, but the netlist stays flat
set_design_rules -same_polarity -soft_dont_touch

# hardened partitions stay instances
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages
report_results
report_cell_usage
# one module for the layout, the merges' cells named by their path
write_netlist -flat -paths $out/$top.v
