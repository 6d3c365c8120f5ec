set checkpoint 9_final
source flow/load.tcl

# pins and supply straps of the block, every layer it routes on closed over its area
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
