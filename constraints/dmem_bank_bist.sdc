create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram models have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# bist mode: raw 288-bit access and compare at speed
set_case_analysis 1 [get_ports bist_en]
# scan enable is low outside shift, as at the top, so no shift path is timed at speed
set_case_analysis 0 [get_ports scan_en]

source constraints/dmem_bank_drive.sdc
source constraints/dmem_bank_ports.sdc
