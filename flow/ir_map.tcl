set checkpoint $::env(CHECKPOINT)
source flow/load.tcl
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
