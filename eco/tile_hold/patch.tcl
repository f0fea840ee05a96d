# Hold at FF: a spare delay cell in front of the tile's worst hold end, the
# scan input of tower_s2[62], which release 1.2 signed off at +11.0 ps and
# release 1.3 at +11.1 ps

set endpoint {tower_s2[62]$_DFF_P_}
eco_watch $endpoint SI
set delay [eco_pick_spare delay $endpoint]
eco_insert_before [eco_iterm $endpoint SI] $delay
