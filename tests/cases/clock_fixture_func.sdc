# clock_fixture, functional mode (ps)
create_clock -name clk_root -period 888.888 [get_ports clk_root]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_mode]

# Divided clocks on the scan mux outputs
create_generated_clock -name clk_half -source [get_ports clk_root] -divide_by 2 \
  [get_pins u_clock_reset.u_mux_half.u_cell/Y]
create_generated_clock -name clk_quarter -source [get_ports clk_root] -divide_by 4 \
  [get_pins u_clock_reset.u_mux_quarter.u_cell/Y]

# The fixture's one pclk path, into the table address, is left untimed.
set_clock_groups -asynchronous -group pclk -group {clk_root clk_half clk_quarter}

set_input_delay -clock clk_quarter 1600 [get_ports data_in]
set_input_delay -clock clk_root 300 [get_ports rst_n]
set_input_delay -clock pclk 4000 [get_ports rst_n] -add_delay
set_output_delay -clock clk_quarter 1780 [get_ports data_out*]
