# spmv_engine scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test controls
# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high because scan bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released because shift runs with every domain out of reset. With
# test_mode bypassing the synchronizers, a free reset pin would reach the ready, valid,
# pready and irq outputs as data in one combinational path.
set_case_analysis 1 [get_ports {rst_n presetn}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the y RAMs by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core clock ports, half the period outside
# The last scan chain holds the pclk flops, all other chains are on clk.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [get_ports -filter "direction == input" {nz_t* rl_t* x_t* y_tready}]
set core_outputs [get_ports {nz_tready rl_tready x_tready y_tvalid y_tlast y_tdata*}]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock ports, half the period outside
set apb_inputs [get_ports [list paddr* psel penable pwrite pwdata* "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list prdata* pready pslverr irq "scan_out\[$apb_chain\]"]]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# test controls, half the period outside
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# APB bridge crossings
# Bound the request, address and write data from pclk to clk to one core period. The clk
# side reads them only after the request toggle has passed its two-flop synchronizer, so
# no hold check applies.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the acknowledge, read data and interrupt from clk to pclk to one core period. The
# pclk side samples them only after the acknowledge or interrupt synchronizer, so no hold
# check applies.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
