// Result port: a two-entry skid buffer between the lane and the reader. The output entry drives
// res_valid and res_data from flops, and the second entry catches the record that the lane
// offered in the cycle the reader stalled, so in_ready comes from a flop and never from res_ready.

module dre_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        record_accepted
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        push;
  logic        pop;

  assign in_ready = ~skid_valid;
  assign push     = in_valid & ~skid_valid;
  assign pop      = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid       <= 1'b0;
      res_data        <= '0;
      skid_valid      <= 1'b0;
      skid_data       <= '0;
      record_accepted <= 1'b0;
    end else begin
      record_accepted <= pop;

      // Output entry, all zeros while empty
      if (!res_valid || pop) begin
        if (skid_valid) begin
          res_valid <= 1'b1;
          res_data  <= skid_data;
        end else if (push) begin
          res_valid <= 1'b1;
          res_data  <= in_data;
        end else begin
          res_valid <= 1'b0;
          res_data  <= '0;
        end
      end

      // Skid entry
      if (skid_valid && pop) begin
        skid_valid <= 1'b0;
      end else if (push && res_valid && !pop) begin
        skid_valid <= 1'b1;
        skid_data  <= in_data;
      end
    end
  end

  res_data_zero_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !res_valid |-> res_data == '0);
  res_held_until_ready: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid && !res_ready |=> res_valid && $stable(res_data));
  skid_behind_output: assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid |-> res_valid);

endmodule
