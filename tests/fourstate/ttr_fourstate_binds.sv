// Control registers of the RTL watched after reset
// An unknown if condition takes its else branch in RTL, so an unreset ready
// or valid bit can still give the empty result at the ports. Watching the
// registers themselves shows it.
bind ttr_packet_decoder ttr_register_watch #(.WIDTH(1), .NAME("packet decoder ready")) u_watch_ready (
  .clk (clk), .reset (reset), .value (ready));
bind ttr_packet_decoder ttr_register_watch #(.WIDTH(1), .NAME("packet decoder active_bank")) u_watch_bank (
  .clk (clk), .reset (reset), .value (active_bank));
bind ttr_packet_decoder ttr_register_watch #(.WIDTH(1), .NAME("packet decoder gap_word")) u_watch_gap (
  .clk (clk), .reset (reset), .value (gap_word));
bind ttr_packet_decoder ttr_register_watch #(.WIDTH(1), .NAME("packet decoder commit_mark")) u_watch_commit (
  .clk (clk), .reset (reset), .value (commit_mark));
bind ttr_packet_decoder ttr_register_watch #(.WIDTH(97), .NAME("packet decoder written-row mask")) u_watch_mask (
  .clk (clk), .reset (reset), .value ({break_mask, row_mask}));
bind ttr_table_store ttr_register_watch #(.WIDTH(5), .NAME("table store drawer_count")) u_watch_count (
  .clk (clk), .reset (reset), .value (drawer_count));
bind ttr_valid_pipe ttr_register_watch #(.WIDTH(11), .NAME("valid pipe valid_stage")) u_watch_valid (
  .clk (clk), .reset (reset), .value (valid_stage));
