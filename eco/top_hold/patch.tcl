# Hold at FF: a spare delay cell in front of the top's worst hold end. Release
# 1.2 had it at the scan input of the row 1 copy of offset_east_s3[23] (+5.9 ps);
# on release 1.3's base it is the scan input of merge_s12[50] in the second
# half of the output merge (+8.4 ps), fed from merge_s12[25] of the first half.

set endpoint {u_output_merge.g_half[1].merge_s12[50]$_DFF_P_}
eco_watch $endpoint SI
set delay [eco_pick_spare delay $endpoint]
eco_insert_before [eco_iterm $endpoint SI] $delay
