# ttr_tile clock, by mode (ps)
array set ttr_period {func 891 shift 10000}

create_clock -name clk -period $ttr_period($ttr_mode) [get_ports clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
