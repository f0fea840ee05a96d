# Hold at FF: a spare delay cell in front of the tile's worst hold end. Releases
# 1.2 and 1.3 had it at the scan input of tower_s2[62] (+11.0 and +11.1 ps); on
# release 1.4's base, whose route ends with the hold step under the crosstalk
# bound, it is the scan input of break_s4[4] (+9.9 ps), and on release 1.5's
# base the scan input of g_reading[0].u_correct.time_s6[1] (+10.9 ps).

set endpoint {g_reading[0].u_correct.time_s6[1]$_DFF_P_}
eco_watch $endpoint SI
set delay [eco_pick_spare delay $endpoint]
eco_insert_before [eco_iterm $endpoint SI] $delay
