// Walk segment count S (WALK_SEGMENTS) of Olivine-TTR, 8 to 16, the one source of it at both levels.
// ttr_top, its table store, ttr_tile and the tile's walk select each take S from this define and have
// no parameter for it, so the top and its tiles always elaborate at the same count. A build sets
// another count by defining TTR_WALK_SEGMENTS for all its sources (for example
// +define+TTR_WALK_SEGMENTS=12); without that, S is 16.
`ifndef TTR_WALK_SEGMENTS
`define TTR_WALK_SEGMENTS 16
`endif
