// Shared multiply-accumulate of the lane's solver. An operation issued in one cycle shows in
// the accumulator four cycles later: operand registers, two partial products, their sum,
// then the accumulate. A product wider than 18 bits is taken in two halves, the upper one
// loaded 14 places up. A flush drops the operations still in flight.

module dre_lane_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic [2:0]         operation,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [39:0] accumulator
);

  localparam logic [2:0] OPERATION_NONE      = 3'd0;
  localparam logic [2:0] OPERATION_LOAD      = 3'd1;
  localparam logic [2:0] OPERATION_ADD       = 3'd2;
  localparam logic [2:0] OPERATION_SUB       = 3'd3;
  localparam logic [2:0] OPERATION_LOAD_HIGH = 3'd4;

  // Operand registers
  logic [2:0]         operation_0;
  logic signed [17:0] a_0;
  logic signed [17:0] b_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_0 <= OPERATION_NONE;
      a_0         <= '0;
      b_0         <= '0;
    end else begin
      operation_0 <= flush ? OPERATION_NONE : operation;
      a_0         <= a;
      b_0         <= b;
    end
  end

  // Partial products on the halves of b
  logic signed [9:0]  b_low;
  logic signed [8:0]  b_high;
  logic [2:0]         operation_1;
  logic signed [27:0] low_product;
  logic signed [26:0] high_product;

  assign b_low  = $signed({1'b0, b_0[8:0]});
  assign b_high = b_0[17:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_1  <= OPERATION_NONE;
      low_product  <= '0;
      high_product <= '0;
    end else begin
      operation_1  <= flush ? OPERATION_NONE : operation_0;
      low_product  <= a_0 * b_low;
      high_product <= a_0 * b_high;
    end
  end

  // Product
  logic [2:0]         operation_2;
  logic signed [35:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_2 <= OPERATION_NONE;
      product     <= '0;
    end else begin
      operation_2 <= flush ? OPERATION_NONE : operation_1;
      product     <= (36'(high_product) <<< 9) + 36'(low_product);
    end
  end

  // Accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      case (operation_2)
        OPERATION_LOAD:      accumulator <= 40'(product);
        OPERATION_ADD:       accumulator <= accumulator + 40'(product);
        OPERATION_SUB:       accumulator <= accumulator - 40'(product);
        OPERATION_LOAD_HIGH: accumulator <= 40'(product) <<< 14;
        default:             accumulator <= accumulator;
      endcase
    end
  end

endmodule
