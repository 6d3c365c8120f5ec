create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# bist mode: the bist select register holds 1, so its QN output is 0
set_case_analysis 0 [get_pins {u_bist.bist_en$_*/QN}]
# functional use: test mode low, so the port gating follows the core reset synchronizer
set_case_analysis 0 [get_ports test_mode]
# bist at speed: scan enable low, as in functional use, so no shift path is timed at speed
set_case_analysis 0 [get_ports scan_en]

source constraints/dmem_drive.sdc
source constraints/dmem_ports.sdc

# clk and hclk are asynchronous: a crossing into clk is bounded by one clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous: no hold check from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous: a crossing into hclk is bounded by one hclk period
set_max_delay 3333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous: no hold check from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asynchronous: into the clk reset synchronizer and the port gating, bounded by one clk period
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# rst_n is asynchronous: into the hclk synchronizer of the core reset, bounded by one hclk period
set_max_delay 3333 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
# rst_n is asynchronous: no removal or hold check
set_false_path -hold -from [get_ports rst_n]

# bist at speed: the scan inputs reach only SI pins and every SE pin follows scan_en, so with scan_en
# low no setup path from scan_in is used (make check-scan-inputs proves both on the final
# netlists). Hold from scan_in is still checked.
set_false_path -setup -from [get_ports scan_in*]
