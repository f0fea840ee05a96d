// Scan shift check of every chain against the chain table
module ttr_scan_check #(
  parameter CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam MARGIN = 64;
  localparam MAX_SHIFTS = 4096;

  int length [CHAINS];
  int inverts [CHAINS];
  logic pattern [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];
  int failures = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Chain table
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverts;
    int listed = 0;

    foreach (length[c]) length[c] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL chain table: no +chains=FILE");
      $fatal(1, "no chain table");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL chain table: cannot read %s", path);
      $fatal(1, "no chain table");
    end
    while ($fscanf(handle, "%d %d %d", chain, chain_length, chain_inverts) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL chain table: chain %0d is not a port of this level (%0d chains)", chain, CHAINS);
        $fatal(1, "bad chain table");
      end
      length[chain] = chain_length;
      inverts[chain] = chain_inverts;
      listed++;
    end
    $fclose(handle);
    foreach (length[c]) begin
      if (length[c] <= 0 || length[c] + MARGIN >= MAX_SHIFTS) begin
        $display("FAIL chain table: chain %0d has no usable length (%0d)", c, length[c]);
        $fatal(1, "bad chain table");
      end
    end
    if (listed != CHAINS) begin
      $display("FAIL chain table: %0d rows for %0d chains", listed, CHAINS);
      $fatal(1, "bad chain table");
    end
  endtask

  // Shift pattern
  // A 16-bit LFSR with its own seed for each chain. Unlike a repeated 0011,
  // it matches itself at no other lag, so a chain one or four cells longer or
  // crossed with another chain cannot pass.
  task automatic make_patterns(int shifts);
    logic [15:0] state;

    foreach (length[c]) begin
      state = 16'hACE1 ^ (16'(c) * 16'h9E37);
      if (state == 16'h0) state = 16'h1;
      for (int k = 0; k < shifts; k++) begin
        pattern[c][k] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // Gated outputs
  task automatic check_gated(string when);
    int wrong = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== 1'b0) wrong++;
    end
    if (wrong == 0) begin
      $display("PASS scan_out with scan_en low %s: 0 on all %0d chains", when, CHAINS);
    end else begin
      $display("FAIL scan_out with scan_en low %s: %0d of %0d chains not 0 (%b)", when, wrong, CHAINS, scan_out);
      failures++;
    end
  endtask

  // Lag and polarity at which a chain's output repeats its input
  function automatic void measure(int c, int shifts, output int lag, output int polarity);
    lag = -1;
    polarity = -1;
    for (int d = 1; d <= shifts - MARGIN / 2 && lag < 0; d++) begin
      for (int p = 0; p < 2 && lag < 0; p++) begin
        bit matched = 1;
        for (int m = d; m < shifts && matched; m++) begin
          if (seen[c][m] !== (pattern[c][m - d] ^ 1'(p))) matched = 0;
        end
        if (matched) begin
          lag = d;
          polarity = p;
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int shifts;
    int lag;
    int polarity;

    scan_en = 1'b0;
    scan_in = '0;
    read_table();
    longest = 0;
    foreach (length[c]) longest = (length[c] > longest) ? length[c] : longest;
    shifts = longest + MARGIN;
    make_patterns(shifts);

    // Functional mode from the unknown start
    repeat (3) @(negedge clk);
    check_gated("from the start");

    // Shift
    // seen[c][k] is the output after k shift edges, and scan_in[c] carries
    // pattern[c][k] into edge k, so a chain of n cells gives
    // seen[c][k] = pattern[c][k - n], inverted when n is odd.
    for (int k = 0; k < shifts; k++) begin
      if (k > 0) @(negedge clk);
      scan_en = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end

    // Each chain against its table row
    for (int c = 0; c < CHAINS; c++) begin
      measure(c, shifts, lag, polarity);
      if (lag < 0) begin
        $display("FAIL chain %0d: the pattern never reached scan_out[%0d] (table: %0d cells)", c, c, length[c]);
        failures++;
      end else if (lag != length[c]) begin
        $display("FAIL chain %0d: pattern out after %0d shifts, table gives %0d", c, lag, length[c]);
        failures++;
      end else if (polarity != inverts[c]) begin
        $display("FAIL chain %0d: %0d cells shift %s, table expects %s", c, lag,
                 polarity ? "inverted" : "true", inverts[c] ? "inverted" : "true");
        failures++;
      end else if (polarity != length[c] % 2) begin
        $display("FAIL chain %0d: %0d cells shift %s, but every cell inverts", c, lag,
                 polarity ? "inverted" : "true");
        failures++;
      end else begin
        $display("PASS chain %0d: %0d cells, shifts %s", c, lag, polarity ? "inverted" : "true");
      end
    end

    // Functional mode with the chains full
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    check_gated("after shifting");

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, shifts);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d failures", failures);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
