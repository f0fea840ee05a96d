// Unknown-value watch on a control register, armed by the reset of its module
module ttr_register_watch #(
  parameter WIDTH = 1,
  parameter string NAME = "register"
) (
  input             clk,
  input             reset,
  input [WIDTH-1:0] value
);

  import ttr_fourstate_pkg::*;

  register_watch watch;
  bit armed;

  initial begin
    armed = 1'b0;
    watch = new(NAME);
    watches.push_back(watch);
  end

  // A register is loaded at the edge that samples its reset high, so it
  // must be known from the falling edge that follows.
  always @(posedge clk) begin
    if (reset === 1'b1) armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (armed) begin
      watch.checked++;
      if ($isunknown(value)) watch.unknown++;
    end
  end

endmodule
