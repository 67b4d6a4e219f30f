# flitrx scan shift mode (times in ps, loads in fF)

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock pins: the specification's clock slew limit, at every corner
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Shift on: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Core ports
set core_inputs [get_ports {phy_* io_ready cache_ready mem_ready}]
set core_outputs [get_ports -filter "direction == output" {io_* cache_* mem_* tx_*}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan ports. Chains 0 to 14 are clocked by clk and chain 15 by reg_clk.
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_edge [expr {$chain < 15 ? $core_edge : $register_edge}]
  set_input_delay {*}$chain_edge -max 2000 [get_ports scan_in[$chain]]
  set_input_delay {*}$chain_edge -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$chain_edge -max 2000 [get_ports scan_out[$chain]]
  set_output_delay {*}$chain_edge -min 0 [get_ports scan_out[$chain]]
}

# Resets
# rst_n and reg_rst_n are asynchronous and only reach the first stage of reset_sync, so each has a bound
# of half the shift period beside its budget, and no hold check.
# The clock of each reset's input delay only names the domain that samples it, since the timer
# counts an endpoint reached from an unclocked port as unconstrained.
set_input_delay {*}$core_edge -max 2000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$register_edge -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0 [get_ports reg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port to core
# The two clocks stay asynchronous in shift. The request level crosses by a synchronizer, and address and
# data are held while it is high, so the crossing needs a bound and no hold check.
set register_to_core [get_cells {u_reg_port.request_level* u_reg_port.address_hold* u_reg_port.write_hold* u_reg_port.wdata_hold*}]
set_max_delay 1000 -ignore_clock_latency -from $register_to_core -to [get_clocks clk]
set_false_path -hold -from $register_to_core -to [get_clocks clk]

# Core to register port
# The acknowledge and interrupt levels cross by synchronizers, and the read data is held while the
# acknowledge is high, so the crossing needs the same bound.
set core_to_register [get_cells {u_err_counters.acknowledge_level* u_err_counters.irq_level* u_err_counters.rdata_hold*}]
set_max_delay 1000 -ignore_clock_latency -from $core_to_register -to [get_clocks reg_clk]
set_false_path -hold -from $core_to_register -to [get_clocks reg_clk]
