set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source flow/$design/settings.tcl

# the netlist of a routed stage for flat timing, without taps and fillers
read_db $results/$::env(CHECKPOINT).odb
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/$::env(CHECKPOINT).v
