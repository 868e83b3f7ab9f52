// Sequential signed divider of the lane, radix 4, truncating toward zero. It divides by a
// positive divisor and saturates the quotient, to 16 bits for the matrix inverse (wide) or to
// +-2047 for a Gauss-Newton step. The first digit cycle also checks whether the quotient
// overflows the digits at all. The quotient shows 2 + digits cycles after start.

module dre_lane_div (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               wide,
  input  logic signed [45:0] numerator,
  input  logic [35:0]        divisor,
  output logic signed [15:0] quotient,
  output logic               done
);

  localparam int WIDTH = 48;

  // Operands at start
  logic [45:0]      numerator_magnitude;
  logic [WIDTH-1:0] divisor_extended;
  logic [WIDTH-1:0] divisor_start;
  logic [WIDTH-1:0] triple_start;

  assign numerator_magnitude = numerator[45] ? 46'(-numerator) : 46'(numerator);
  assign divisor_extended    = WIDTH'(divisor);
  assign divisor_start       = wide ? (divisor_extended << 14) : (divisor_extended << 10);
  assign triple_start        = divisor_start + (divisor_start << 1);

  // Digit selection against one, two and three times the divisor at the digit's place
  logic             running;
  logic             finishing;
  logic             first;
  logic [3:0]       count;
  logic             negative;
  logic             wide_run;
  logic             saturated;
  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] triple;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] quadruple;
  logic [WIDTH:0]   difference_single;
  logic [WIDTH:0]   difference_double;
  logic [WIDTH:0]   difference_triple;
  logic [15:0]      magnitude;
  logic [1:0]       digit;
  logic [WIDTH-1:0] remainder_next;

  assign double    = single << 1;
  assign quadruple = single << 2;

  assign difference_single = {1'b0, remainder} - {1'b0, single};
  assign difference_double = {1'b0, remainder} - {1'b0, double};
  assign difference_triple = {1'b0, remainder} - {1'b0, triple};

  always_comb begin
    if (!difference_triple[WIDTH]) begin
      digit          = 2'd3;
      remainder_next = difference_triple[WIDTH-1:0];
    end else if (!difference_double[WIDTH]) begin
      digit          = 2'd2;
      remainder_next = difference_double[WIDTH-1:0];
    end else if (!difference_single[WIDTH]) begin
      digit          = 2'd1;
      remainder_next = difference_single[WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = remainder;
    end
  end

  // Saturation and sign
  logic [15:0] limit;
  logic [15:0] magnitude_limited;

  always_comb begin
    if (!wide_run) begin
      limit = 16'd2047;
    end else if (negative) begin
      limit = 16'd32768;
    end else begin
      limit = 16'd32767;
    end
  end

  assign magnitude_limited = (saturated || magnitude > limit) ? limit : magnitude;

  // The matrix determinant fits 32 bits and a solve determinant 36, which keeps four
  // times the first divisor multiple inside the remainder width.
  always_ff @(posedge clk) begin
    if (start && wide) begin
      assert (divisor[35:32] == '0)
        else $error("lane divider: wide divisor over 32 bits");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      first     <= 1'b0;
      count     <= '0;
      negative  <= 1'b0;
      wide_run  <= 1'b0;
      saturated <= 1'b0;
      remainder <= '0;
      single    <= '0;
      triple    <= '0;
      magnitude <= '0;
      quotient  <= '0;
      done      <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      finishing <= 1'b0;
      first     <= 1'b1;
      count     <= wide ? 4'd8 : 4'd6;
      negative  <= numerator[45];
      wide_run  <= wide;
      saturated <= 1'b0;
      remainder <= WIDTH'(numerator_magnitude);
      single    <= divisor_start;
      triple    <= triple_start;
      magnitude <= '0;
      done      <= 1'b0;
    end else if (running) begin
      first     <= 1'b0;
      count     <= count - 4'd1;
      remainder <= remainder_next;
      single    <= single >> 2;
      triple    <= triple >> 2;
      magnitude <= {magnitude[13:0], digit};
      if (first) begin
        saturated <= remainder >= quadruple;
      end
      if (count == 4'd1) begin
        running   <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      quotient  <= negative ? -$signed(magnitude_limited) : $signed(magnitude_limited);
      done      <= 1'b1;
    end else begin
      done      <= 1'b0;
    end
  end

endmodule
