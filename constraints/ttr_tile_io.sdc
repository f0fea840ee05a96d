# ttr_tile port budgets
# Each delay is the top's share of the period, counted from the mean clock
# arrival at the tile's registers. In shift mode every port gets the scan share.
array set ttr_top_share {
    func,table   0.60  func,enable  0.40  func,result  0.70  func,scan  0.30
    shift,table  0.30  shift,enable 0.30  shift,result 0.30  shift,scan 0.30
}
proc ttr_budget {kind} {
    global ttr_top_share ttr_period ttr_mode
    expr {$ttr_top_share($ttr_mode,$kind) * $ttr_period($ttr_mode)}
}

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link and table inputs
set table_inputs [get_ports {tower_data[*] gain_data[*] offset_data[*] drawer_data[*] walk_data[*] walk_break[*]}]
set_input_delay {*}$outside -max [ttr_budget table] $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs

# Pipeline enable
set_input_delay {*}$outside -max [ttr_budget enable] [get_ports pipe_enable]
set_input_delay {*}$outside -min 0 [get_ports pipe_enable]

# Result to the output merge
set_output_delay {*}$outside -max [ttr_budget result] [get_ports {result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_data[*]}]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [ttr_budget scan] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [ttr_budget scan] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
