# Hold at FF: a spare delay cell in front of the top's worst hold end. Release
# 1.2 had it at the scan input of the row 1 copy of offset_east_s3[23] (+5.9 ps),
# release 1.3 at the scan input of merge_s12[50] in the output merge (+8.4 ps);
# on release 1.4's base it is address bit 4 of the gain SRAM u_gain_a (+8.9 ps),
# from table_address[4] through the buffer load_slew11239, which stands 20 um
# below the pin. The spare is picked near that buffer, since the SRAM's own
# centre lies far inside the macro.
#
# A delay cell holds its output through some 24 kohm, and driving the SRAM pin
# itself it put a new SRAM control net over the glitch bar (26.7% of VDD). So a
# spare buffer of the same cluster drives the pin, and the delay cell drives
# only the short net into that buffer. The delay goes after load_slew11239,
# because that buffer's net also feeds addr_in[4] of the other three SRAMs.

set sram u_gain_a.u_macro
set pin {addr_in[4]}
eco_watch $sram $pin
set delay [eco_pick_spare delay load_slew11239]
set buffer [eco_pick_spare buf [$delay getName]]
eco_insert_before [eco_iterm $sram $pin] $buffer
eco_insert_before [eco_iterm [$buffer getName] A] $delay
