create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 3333 [get_ports hclk]

# on-chip variation in the top, which the view's setup and hold arcs carry
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The view is written without driving cells, loads, port delays, clock
# uncertainty or the exceptions between clk, hclk and rst_n, which the
# surrounding design's constraints give. scan_en, test_mode and the bist select
# register stay free, so that one view serves every mode.
