# bizerte_vjr, scan shift mode (ASAP7 units: ps and fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is high while shifting
# It is held at the scan flops' SE pins and not at the port. A clock gate whose SE is held
# high passes no rising edge in the timer, which would leave every register behind it untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# scan_en reaches the clock gates' SE pins, and changes only between shift and capture
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 3000 [get_ports scan_in[7]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[7]]
set_output_delay {*}$apb -max 3000 [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[7]]

# Functional ports on clk
# They are quiet while shifting and keep a fifth of the period each way.
set core_inputs [get_ports {desc_tvalid desc_tdata[*] *_disp_ready *_vrd_valid *_vrd_data[*] rel_credit}]
set core_outputs [get_ports {desc_tready *_disp_valid *_disp_data[*] *_vrd_ready rel_valid rel_data[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets
# rst_n only feeds reset synchronisers, so its wire is bounded below one functional clk period
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# A synchroniser's first stage has no hold relation to an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]
# presetn only feeds reset synchronisers on both clocks, so it gets the same bound
set_max_delay -ignore_clock_latency 1000 -from [get_ports presetn]
# A synchroniser's first stage has no hold relation to an asynchronous pin.
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# No chain crosses between the clocks, and functional crossings keep their functional bound
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
# The receiving synchroniser takes any phase, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Held settings and policy data into the core must settle before the synchronised request
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchroniser takes any phase, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
