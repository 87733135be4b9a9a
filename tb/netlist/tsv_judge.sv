// TSV command word and write valid of one vault with no traffic, judged from the first rise of rst_core_n
`timescale 1ns / 1ps

module tsv_judge #(
  parameter int VAULT = -1
) (
  input logic         rst_core_n,
  input logic         clk_d2,
  input logic         clk_d4,
  input logic [127:0] cmd,
  input logic         wr_valid,
  output int          words,
  output int          precharges,
  output int          errors
);

  localparam int REPORTED_ERRORS = 5;
  localparam logic [31:0] PRECHARGE_ALL = {3'd5, 29'd0};

  // port names of the vault netlist, or of vault VAULT at the top
  string name = (VAULT < 0) ? "tsv" : $sformatf("tsv%0d", VAULT);

  bit fallen = 1'b0;
  bit judging = 1'b0;

  initial begin
    errors = 0;
    words = 0;
    precharges = 0;
  end

  always @(negedge rst_core_n) fallen = 1'b1;

  always @(posedge rst_core_n) begin
    if (fallen) begin
      judging = 1'b1;
    end
  end

  // The DRAM takes the word on the port at each clk_d4 edge. With every valid input low a vault may
  // send only no-operation slots and the precharge all that follows a reset.
  always @(posedge clk_d4) begin
    if (judging) begin
      words++;
      for (int slot = 0; slot < 4; slot++) begin
        if (cmd[32*slot +: 32] === PRECHARGE_ALL) begin
          precharges++;
        end else if (cmd[32*slot +: 32] !== 32'd0) begin
          errors++;
          if (errors <= REPORTED_ERRORS) begin
            $error("%s_cmd slot %0d is %h at clk_d4 edge %0d after the first release", name, slot,
                   cmd[32*slot +: 32], words);
          end
        end
      end
    end
  end

  always @(posedge clk_d2) begin
    if (judging && wr_valid !== 1'b0) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $error("%s_wr_valid is %b at a clk_d2 edge after the first release", name, wr_valid);
      end
    end
  end

endmodule
