# Hold at FF: a spare delay cell in front of the top's worst hold end. Release
# 1.2 had it at the scan input of the row 1 copy of offset_east_s3[23] (+5.9 ps),
# release 1.3 at the scan input of merge_s12[50] in the output merge (+8.4 ps);
# on release 1.4's base it is address bit 4 of the gain SRAM u_gain_a (+8.9 ps),
# from table_address[4] through the buffer load_slew11239, which stands 20 um
# below the pin. On release 1.5's base it is the scan input of
# u_enable_reset.row_enable[2] (+9.5 ps), fed from g_row[2].break_s3[150].
#
# On an SRAM pin a delay cell alone, which holds its output through some
# 24 kohm, put a new SRAM control net over the glitch bar (26.7% of VDD on
# release 1.4), so there a spare buffer of the same cluster drove the pin and
# the delay cell only the short net into it. The end on release 1.5 is a
# flop's scan input, so the delay cell drives it directly.

set endpoint {u_enable_reset.row_enable[2]$_DFF_P_}
eco_watch $endpoint SI
set delay [eco_pick_spare delay $endpoint]
eco_insert_before [eco_iterm $endpoint SI] $delay
