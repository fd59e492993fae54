# clock_fixture, scan shift mode (ps)
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]

set_input_delay -clock scan_clk 2000 [get_ports {data_in rst_n}]
set_output_delay -clock scan_clk 2000 [get_ports data_out*]
