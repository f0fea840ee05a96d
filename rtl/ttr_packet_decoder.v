// Packet decoder: gap-word checks, written-row mask, commit mark, active bank and ready.
// A gap word is checked in the cycle after it is taken, while it sits in the link register and the
// rest of the pipe advances (stage 2). Accepted writes are strobed into the SRAMs and breakpoint
// registers at the end of that cycle. The orbit boundary is found at stage 1 of the first data word
// after a gap, where the bank flips if a commit stands and the last gap word was idle.
module ttr_packet_decoder (
  input          clk,
  input          scan_en,
  input          reset,
  input          enable,
  input          link_enable,
  input          link_gap,
  input  [287:0] packet,
  output reg     active_bank,
  output reg     ready,
  output         flip,
  output [3:0]   table_write,
  output [1:0]   break_write
);

  // packet fields
  wire [3:0] opcode;
  wire [1:0] table_index;
  wire [4:0] drawer_index;
  wire       idle;

  assign opcode = packet[271:268];
  assign table_index = packet[265:264];
  assign drawer_index = packet[260:256];
  assign idle = ~|packet;

  // boundary and flip at stage 1
  reg  gap_word;
  reg  commit_mark;
  wire boundary;

  assign boundary = link_enable & ~link_gap & gap_word;
  assign flip = boundary & idle & commit_mark;

  always @(posedge clk) begin
    if (reset) begin
      gap_word <= 1'b0;
      active_bank <= 1'b0;
      ready <= 1'b0;
    end else if (link_enable) begin
      gap_word <= link_gap;
      active_bank <= active_bank ^ flip;
      ready <= ready | flip;
    end
  end

  // packet checks at stage 2
  wire crc_match;

  ttr_packet_crc u_crc (
    .packet (packet),
    .match  (crc_match)
  );

  reg  [95:0] row_mask;
  reg         break_mask;
  wire        write_row;
  wire        write_break;
  wire        commit;
  wire        mask_full;
  wire        packet_error;
  wire        packet_cycle;
  wire        accepted;

  assign write_row = opcode == 4'd1;
  assign write_break = opcode == 4'd2;
  assign commit = opcode == 4'd3;
  assign mask_full = (&row_mask) & break_mask;
  assign packet_error = ~crc_match
                      | ~(write_row | write_break | commit)
                      | (write_row & drawer_index[4] & drawer_index[3])
                      | (commit & ~mask_full)
                      | ((write_row | write_break) & commit_mark);
  assign packet_cycle = enable & gap_word & ~idle;
  assign accepted = packet_cycle & ~packet_error & ~reset;

  // write strobes, always into the shadow bank
  genvar table_number;
  generate
    for (table_number = 0; table_number < 4; table_number = table_number + 1) begin : g_table_write
      assign table_write[table_number] = accepted & write_row & (table_index == table_number);
    end
  endgenerate

  assign break_write[0] = accepted & write_break & active_bank;
  assign break_write[1] = accepted & write_break & ~active_bank;

  // row of the mask, table-major
  wire [95:0] row_select;

  genvar drawer_number;
  generate
    for (table_number = 0; table_number < 4; table_number = table_number + 1) begin : g_mask_table
      for (drawer_number = 0; drawer_number < 24; drawer_number = drawer_number + 1) begin : g_mask_drawer
        assign row_select[24*table_number + drawer_number] = write_row
                                                            & (table_index == table_number)
                                                            & (drawer_index == drawer_number);
      end
    end
  endgenerate

  // mask and commit mark
  reg [95:0] row_mask_next;
  reg        break_mask_next;
  reg        commit_mark_next;

  always @* begin
    row_mask_next = row_mask;
    break_mask_next = break_mask;
    commit_mark_next = commit_mark;
    if (packet_cycle) begin
      if (packet_error) begin
        row_mask_next = 96'd0;
        break_mask_next = 1'b0;
        commit_mark_next = 1'b0;
      end else begin
        row_mask_next = row_mask | row_select;
        break_mask_next = break_mask | write_break;
        commit_mark_next = commit_mark | commit;
      end
    end
    // The boundary overrides the last gap word, which may be checked at the same edge.
    if (boundary) begin
      commit_mark_next = 1'b0;
      if (~idle | commit_mark) begin
        row_mask_next = 96'd0;
        break_mask_next = 1'b0;
      end
    end
  end

  wire mask_clk;

  ttr_clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (enable | link_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always @(posedge mask_clk) begin
    if (reset) begin
      row_mask <= 96'd0;
      break_mask <= 1'b0;
      commit_mark <= 1'b0;
    end else begin
      row_mask <= row_mask_next;
      break_mask <= break_mask_next;
      commit_mark <= commit_mark_next;
    end
  end

endmodule
