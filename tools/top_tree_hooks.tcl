# laypnr's evening out of the top's clock tree on its global routes
# The global routes to the tile clock pins behind the SRAMs wind through the crowded
# strip there, and one tile's registers came 115 ps apart from the rest before this.
repair_clock_tree -max_skew 15
