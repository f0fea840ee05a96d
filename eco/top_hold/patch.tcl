# Hold at FF: a spare delay cell in front of the top's worst hold end, the
# scan input of the row 1 copy of offset_east_s3[23], which release 1.2
# signed off at +5.9 ps

set endpoint {u_table_store.g_row[1].offset_east_s3[23]$_DFF_P_}
eco_watch $endpoint SI
set delay [eco_pick_spare delay $endpoint]
eco_insert_before [eco_iterm $endpoint SI] $delay
