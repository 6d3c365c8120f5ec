source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# commands and store buses: edge-1 registers in the top, some 300 um along the spine
set_input_delay {*}$outside -max 611 [get_ports {rst_n bist_clear cmd_* enq_* st_data* st_be* dma_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_clear cmd_* enq_* st_data* st_be* dma_data*}]

# static settings and test controls from the top
set_input_delay {*}$outside -max 611 [get_ports {bist_en inj_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {bist_en inj_* scan_en test_mode scan_in*}]

# read results and bist flags: edge-5 return registers of the top, beside the bank
set_output_delay {*}$outside -max 444 [get_ports {rd_* bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_* bist_fail*}]

# scan outputs
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
