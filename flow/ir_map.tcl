set checkpoint $::env(CHECKPOINT)

# The top's map runs in openroad on the stage's DEF. It feeds each of a bank's pin shapes at
# the shape's centre, as the sign-off does. The layout tool's own solver does not, and read the
# top 3.5 times below the sign-off on the same layout (run 17).
if {[info exists ::env(IR_FROM_DEF)]} {
  set design $::env(DESIGN_NAME)
  set results $::env(RESULTS_DIR)
  source flow/$design/settings.tcl
  set_thread_count $::env(NUM_THREADS)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $results/$checkpoint.def
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source flow/load.tcl
}
source flow/ir_analysis.tcl

# wires for the switching power, as the hot-spot stage has them
if {[file exists $results/$checkpoint.spef]} {
  read_spef $results/$checkpoint.spef
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

set dir $results/ir/$checkpoint
file mkdir $dir
set model [ir_set_power]
set result [ir_analyze $dir]

# the top adds each block's own drop, from the block's map of the same stage
set block_own {}
if {[info exists ::env(IR_BLOCK_SUMMARY)]} {
  set block_own [ir_read_summary $::env(IR_BLOCK_SUMMARY)]
}
ir_write_summary $dir/summary.txt \
  "$design at $checkpoint: static IR at $ir_scale times the virus power, SS, [ir_corner] corner" \
  $model $result $block_own
puts [read [open $dir/summary.txt]]
