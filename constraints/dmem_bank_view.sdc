create_clock -name clk -period 1111 [get_ports clk]

# on-chip variation inside the bank, carried into its timing view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram models have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# The view is written without driving cells, loads, port delays or clock
# uncertainty, which the top's constraints give. bist_en and scan_en stay free,
# so that one view serves every mode of the top.
