set checkpoint $::env(ROUTED)
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

filler_placement $filler_cells
global_connect
check_placement -verbose

# cell count and area without taps and fillers
set block [ord::get_db_block]
set logic_cells 0
set filler_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    incr filler_count
  } elseif {$master ne $tap_cell} {
    incr logic_cells
  }
}
puts "final: $logic_cells cells and macros, $filler_count fillers"
report_design_area

write_db $results/9_final.odb
write_def $results/9_final.def
write_sdc $results/9_final.sdc
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/9_final.v
