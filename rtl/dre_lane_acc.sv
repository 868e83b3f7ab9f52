// Weighted moments of one pass in nine 40-bit accumulators. Each pixel's values are
// multiplied by its band weight in one stage, and the first term of a pass replaces the
// sums instead of adding to them. Between passes the solver keeps its own working values in
// the same registers through the write port.

module dre_lane_acc (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               term_valid,
  input  logic               term_first,
  input  logic               term_last,
  input  logic [7:0]         term_weight,
  input  logic signed [10:0] term_u,
  input  logic signed [10:0] term_v,
  input  logic [12:0]        term_uu,
  input  logic signed [12:0] term_uv,
  input  logic [12:0]        term_vv,
  input  logic signed [12:0] term_e,
  input  logic signed [15:0] term_ue,
  input  logic signed [15:0] term_ve,

  input  logic [8:0]         write_enable,
  input  logic [39:0]        write_data,

  output logic [8:0][39:0]   sums,
  output logic               pass_done
);

  // Weighting
  logic signed [8:0]  weight;
  logic [2:0]         tag_5;
  logic [7:0]         weight_5;
  logic signed [19:0] weighted_u;
  logic signed [19:0] weighted_v;
  logic [20:0]        weighted_uu;
  logic signed [21:0] weighted_uv;
  logic [20:0]        weighted_vv;
  logic signed [21:0] weighted_e;
  logic signed [24:0] weighted_ue;
  logic signed [24:0] weighted_ve;

  assign weight = $signed({1'b0, term_weight});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_5       <= '0;
      weight_5    <= '0;
      weighted_u  <= '0;
      weighted_v  <= '0;
      weighted_uu <= '0;
      weighted_uv <= '0;
      weighted_vv <= '0;
      weighted_e  <= '0;
      weighted_ue <= '0;
      weighted_ve <= '0;
    end else begin
      tag_5       <= {term_valid, term_first, term_last};
      weight_5    <= term_weight;
      weighted_u  <= term_u * weight;
      weighted_v  <= term_v * weight;
      weighted_uu <= term_uu * term_weight;
      weighted_uv <= term_uv * weight;
      weighted_vv <= term_vv * term_weight;
      weighted_e  <= term_e * weight;
      weighted_ue <= term_ue * weight;
      weighted_ve <= term_ve * weight;
    end
  end

  // Terms in accumulator order
  logic [8:0][39:0] terms;

  assign terms[0] = 40'(weight_5);
  assign terms[1] = 40'(weighted_u);
  assign terms[2] = 40'(weighted_v);
  assign terms[3] = 40'(weighted_uu);
  assign terms[4] = 40'(weighted_uv);
  assign terms[5] = 40'(weighted_vv);
  assign terms[6] = 40'(weighted_e);
  assign terms[7] = 40'(weighted_ue);
  assign terms[8] = 40'(weighted_ve);

  // Accumulators
  for (genvar k = 0; k < 9; k++) begin : g_sum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sums[k] <= '0;
      end else if (tag_5[2] && tag_5[1]) begin
        sums[k] <= terms[k];
      end else if (tag_5[2]) begin
        sums[k] <= sums[k] + terms[k];
      end else if (write_enable[k]) begin
        sums[k] <= write_data;
      end
    end
  end

  assign pass_done = tag_5[2] && tag_5[0];

  // The solver writes only while no pass runs
  always_ff @(posedge clk) begin
    if (tag_5[2]) begin
      assert (write_enable == '0)
        else $error("lane accumulator written during a pass");
    end
  end

endmodule
