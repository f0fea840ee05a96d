# ttr_top functional mode for the top's timing models (ps, fF)
# As ttr_top_func.sdc, less the clock's outside driver, which would be counted
# into every arc, and less the clock uncertainty, which the next level applies
# once to each path through the top's pins. scan_en stays free, so that the
# models keep the scan paths, and the next level holds it in each of its modes.

# Clock
set period 891
create_clock -name clk -period $period [get_ports clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a single Liberty view (0.7 V, 25 C), so its arcs get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link input, south edge
set link_inputs [get_ports {link_data[*]}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Crossing sequencer controls and reset, west end of the feeder strip
set control_inputs [get_ports {link_enable link_gap rst_n}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Trigger serializers, north edge
set trigger_outputs [get_ports {trig_data[*]}]
set_output_delay {*}$outside -max 360 $trigger_outputs
set_output_delay {*}$outside -min 0 $trigger_outputs

# Scan ports, 30% of the period
set scan_budget [expr {0.3 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
