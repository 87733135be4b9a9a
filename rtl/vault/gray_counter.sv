// Gray-coded event counter, one step at most a cycle
module gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             step,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] next_binary;

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
  end

  assign next_binary = binary + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      gray <= '0;
    end else if (step) begin
      gray <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
