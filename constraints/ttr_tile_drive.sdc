# Outside drivers of every ttr_tile input, the clock included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
