// Frame sequencing in the core domain. Popped pixels are checked against the raster and passed
// to the front end as pixel steps, and a complete frame is followed by its 257 closing steps. At
// its load point a frame's bank is pointed at one of two settings copies, the last one loaded or,
// when APPLY brings new settings, the one that the other bank does not use. Complete banks go to
// the lane in capture order with a two-cycle lookup of window data.

module dre_frame #(
  parameter int WINDOWS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pixel_valid,
  input  logic [11:0]                   pixel_data,
  input  logic                          pixel_sof,
  input  logic                          pixel_sol,
  input  logic                          pixel_reset,

  input  logic                          enable,
  input  logic                          apply_pending,
  output logic                          apply_taken,
  input  logic [2:0]                    prog_outer,
  input  logic [2:0]                    prog_inner,
  input  logic [2:0]                    prog_shift,
  input  logic [15:0]                   prog_m00,
  input  logic [15:0]                   prog_m01,
  input  logic [15:0]                   prog_m10,
  input  logic [15:0]                   prog_m11,
  input  logic [WINDOWS-1:0]            prog_enable,
  input  logic [WINDOWS*16-1:0]         prog_origin,

  output logic [31:0]                   frame_count,
  output logic [31:0]                   frame_skip,
  output logic [31:0]                   frame_abort,
  output logic [31:0]                   apply_frame,
  output logic                          line_error_event,
  output logic                          bank0_busy,
  output logic                          bank1_busy,

  output logic                          front_enable,
  output logic                          pixel_step,
  output logic [11:0]                   step_pixel,
  output logic [7:0]                    step_column,
  output logic [7:0]                    step_row,
  output logic                          step_capture,
  output logic                          step_bank,
  output logic [1:0]                    step_epoch,
  output logic                          close_step,
  output logic [7:0]                    close_column,
  output logic [7:0]                    close_row,
  output logic                          close_last,
  output logic                          close_capture,
  output logic                          close_bank,
  output logic [1:0]                    close_epoch,

  output logic [1:0]                    bank_copy,
  output logic [1:0][2:0]               copy_shift,
  output logic [1:0][2:0]               copy_outer,
  output logic [1:0][2:0]               copy_inner,
  output logic [1:0][WINDOWS-1:0]       copy_enable,
  output logic [1:0][WINDOWS-1:0][15:0] copy_origin,

  output logic [1:0]                    capture_live,
  output logic [1:0][1:0]               capture_epoch,
  output logic                          capture_abort,
  input  logic                          capture_done,
  input  logic                          capture_done_bank,

  output logic                          bank_ready,
  input  logic                          bank_take,
  input  logic                          bank_done,
  output logic                          lane_bank,
  output logic [2:0]                    lane_outer,
  output logic [2:0]                    lane_inner,
  output logic [15:0]                   lane_m00,
  output logic [15:0]                   lane_m01,
  output logic [15:0]                   lane_m10,
  output logic [15:0]                   lane_m11,
  output logic                          lane_frame_lsb,

  input  logic [5:0]                    window_select,
  output logic                          window_enable,
  output logic [7:0]                    window_ox,
  output logic [7:0]                    window_oy,
  output logic [14:0]                   window_peak_score,
  output logic [7:0]                    window_peak_x,
  output logic [7:0]                    window_peak_y,
  input  logic [1:0][WINDOWS-1:0][14:0] peak_score,
  input  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_x,
  input  logic [1:0][WINDOWS-1:0][3:0]  peak_offset_y
);

  localparam logic [1:0] STREAM_IDLE   = 2'd0;
  localparam logic [1:0] STREAM_ACTIVE = 2'd1;
  localparam logic [1:0] STREAM_DONE   = 2'd2;

  localparam logic [1:0] BANK_FREE      = 2'd0;
  localparam logic [1:0] BANK_CAPTURING = 2'd1;
  localparam logic [1:0] BANK_COMPLETE  = 2'd2;
  localparam logic [1:0] BANK_FITTING   = 2'd3;

  localparam logic [15:0] CLOSE_FIRST = 16'hFEFF;
  localparam logic [15:0] CLOSE_LAST  = 16'hFFFF;

  function automatic logic [2:0] clamp_outer(input logic [2:0] value);
    if (value < 3'd3) begin
      return 3'd3;
    end else if (value > 3'd6) begin
      return 3'd6;
    end
    return value;
  endfunction

  function automatic logic [2:0] clamp_inner(input logic [2:0] value, input logic [2:0] outer);
    if (value < 3'd1) begin
      return 3'd1;
    end else if (value > outer - 3'd1) begin
      return outer - 3'd1;
    end
    return value;
  endfunction

  function automatic logic [7:0] clamp_coordinate(input logic [7:0] value);
    if (value < 8'd6) begin
      return 8'd6;
    end else if (value > 8'd234) begin
      return 8'd234;
    end
    return value;
  endfunction

  logic [1:0]  stream_state;
  logic [7:0]  column;
  logic [7:0]  row;
  logic        stream_capture;
  logic        stream_bank;
  logic [1:0]  stream_epoch;
  logic [1:0]  epoch;
  logic [1:0]  bank_state [2];
  logic [1:0]  frame_lsb;
  logic        closing;
  logic [15:0] close_position;
  logic        deferred;
  logic        deferred_bank;
  logic [31:0] deferred_number;
  logic        last_loaded;
  logic        apply_consumed;
  logic        fit_next;
  logic [4:0]  drain;
  logic [1:0]  abort_increment;

  // Pixel classification
  logic popped;
  logic stream_active;
  logic start;
  logic start_line_error;
  logic frame_pixel;
  logic column_error;
  logic good_pixel;
  logic last_pixel;
  logic extra_pixel;
  logic line_error;
  logic end_current;
  logic abort_current;

  assign popped           = pixel_valid & enable & ~pixel_reset;
  assign stream_active    = (stream_state == STREAM_ACTIVE);
  assign start            = popped & pixel_sof;
  assign start_line_error = start & ~pixel_sol;
  assign frame_pixel      = popped & ~pixel_sof & stream_active;
  assign column_error     = pixel_sol != (column == 8'd0);
  assign good_pixel       = frame_pixel & ~column_error;
  assign last_pixel       = good_pixel & (column == 8'd255) & (row == 8'd255);
  assign extra_pixel      = popped & ~pixel_sof & (stream_state == STREAM_DONE);
  assign line_error       = (frame_pixel & column_error) | start_line_error | extra_pixel;
  assign end_current      = stream_active & (~enable | pixel_reset | start | (frame_pixel & column_error));
  assign abort_current    = end_current & stream_capture;

  // Bank choice at a frame start
  logic [1:0] bank_free;
  logic       new_bank;
  logic       new_capture;
  logic       abort_new;
  logic [1:0] epoch_next;
  logic [31:0] frame_number;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = (bank_state[b] == BANK_FREE)
                   | (abort_current & (stream_bank == b[0]))
                   | (bank_done & (lane_bank == b[0]) & (bank_state[b] == BANK_FITTING));
    end
  end

  assign new_bank     = ~bank_free[0];
  assign new_capture  = bank_free[0] | bank_free[1];
  assign abort_new    = start_line_error & new_capture;
  assign epoch_next   = epoch + 2'd1;
  assign frame_number = frame_count + 32'd1;

  // Load point
  logic        load_now;
  logic        cancel_deferred;
  logic        load;
  logic        load_bank;
  logic [31:0] load_number;
  logic        apply_effective;
  logic        take_apply;

  assign load_now        = start & new_capture & ~closing;
  assign cancel_deferred = deferred & abort_current;
  assign load            = load_now | (deferred & ~closing & ~cancel_deferred);
  assign load_bank       = load_now ? new_bank : deferred_bank;
  assign load_number     = load_now ? frame_number : deferred_number;
  assign apply_effective = apply_pending & ~apply_consumed;
  assign take_apply      = load & apply_effective;

  // Stream and closing steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state   <= STREAM_IDLE;
      column         <= '0;
      row            <= '0;
      stream_capture <= 1'b0;
      stream_bank    <= 1'b0;
      stream_epoch   <= '0;
      epoch          <= '0;
      closing        <= 1'b0;
      close_position <= '0;
      pixel_step     <= 1'b0;
      step_pixel     <= '0;
      step_column    <= '0;
      step_row       <= '0;
      step_capture   <= 1'b0;
      step_bank      <= 1'b0;
      step_epoch     <= '0;
      close_step     <= 1'b0;
      close_column   <= '0;
      close_row      <= '0;
      close_last     <= 1'b0;
      close_capture  <= 1'b0;
      close_bank     <= 1'b0;
      close_epoch    <= '0;
    end else begin

      // Raster position
      if (start) begin
        stream_state   <= start_line_error ? STREAM_IDLE : STREAM_ACTIVE;
        column         <= 8'd1;
        row            <= 8'd0;
        stream_capture <= new_capture & ~start_line_error;
        stream_bank    <= new_bank;
        stream_epoch   <= epoch_next;
        epoch          <= epoch_next;
      end else if (end_current) begin
        stream_state <= STREAM_IDLE;
      end else if (last_pixel) begin
        stream_state <= STREAM_DONE;
      end else if (good_pixel) begin
        column <= column + 8'd1;
        if (column == 8'd255) begin
          row <= row + 8'd1;
        end
      end else if ((stream_state == STREAM_DONE) && (!enable || pixel_reset)) begin
        stream_state <= STREAM_IDLE;
      end

      // Pixel steps
      pixel_step <= good_pixel | (start & ~start_line_error);
      if (start) begin
        step_pixel   <= pixel_data;
        step_column  <= 8'd0;
        step_row     <= 8'd0;
        step_capture <= new_capture;
        step_bank    <= new_bank;
        step_epoch   <= epoch_next;
      end else if (good_pixel) begin
        step_pixel   <= pixel_data;
        step_column  <= column;
        step_row     <= row;
        step_capture <= stream_capture;
        step_bank    <= stream_bank;
        step_epoch   <= stream_epoch;
      end

      // Closing steps, one per cycle after the last pixel
      if (last_pixel) begin
        closing        <= 1'b1;
        close_position <= CLOSE_FIRST;
        close_capture  <= stream_capture;
        close_bank     <= stream_bank;
        close_epoch    <= stream_epoch;
      end else if (closing) begin
        close_position <= close_position + 16'd1;
        if (close_position == CLOSE_LAST) begin
          closing <= 1'b0;
        end
      end
      close_step   <= closing;
      close_column <= close_position[7:0];
      close_row    <= close_position[15:8];
      close_last   <= closing & (close_position == CLOSE_LAST);
    end
  end

  // Bank states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      frame_lsb     <= '0;
      capture_epoch <= '0;
      fit_next      <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && new_capture && (new_bank == b[0])) begin
          bank_state[b]    <= abort_new ? BANK_FREE : BANK_CAPTURING;
          frame_lsb[b]     <= frame_number[0];
          capture_epoch[b] <= epoch_next;
        end else if (bank_free[b]) begin
          bank_state[b] <= BANK_FREE;
        end else if (capture_done && (capture_done_bank == b[0]) && (bank_state[b] == BANK_CAPTURING)) begin
          bank_state[b] <= BANK_COMPLETE;
        end else if (bank_take && (lane_bank == b[0]) && (bank_state[b] == BANK_COMPLETE)) begin
          bank_state[b] <= BANK_FITTING;
        end
      end

      // Capture order for the lane
      if (bank_take) begin
        fit_next <= ~lane_bank;
      end else if (capture_done && (bank_state[~capture_done_bank] != BANK_COMPLETE)) begin
        fit_next <= capture_done_bank;
      end
    end
  end

  assign capture_live[0] = (bank_state[0] == BANK_CAPTURING);
  assign capture_live[1] = (bank_state[1] == BANK_CAPTURING);
  assign bank0_busy      = (bank_state[0] != BANK_FREE);
  assign bank1_busy      = (bank_state[1] != BANK_FREE);

  // Counters, events and the deferred load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_skip       <= '0;
      frame_abort      <= '0;
      abort_increment  <= '0;
      apply_frame      <= '0;
      apply_taken      <= 1'b0;
      apply_consumed   <= 1'b0;
      line_error_event <= 1'b0;
      capture_abort    <= 1'b0;
      deferred         <= 1'b0;
      deferred_bank    <= 1'b0;
      deferred_number  <= '0;
      drain            <= '0;
      front_enable     <= 1'b0;
    end else begin
      if (start) begin
        frame_count <= frame_number;
      end
      if (start && !new_capture) begin
        frame_skip <= frame_skip + 32'd1;
      end
      // The abort count lands a cycle late, which keeps the abort decision out of the adder
      abort_increment <= {1'b0, abort_current} + {1'b0, abort_new};
      frame_abort     <= frame_abort + {30'd0, abort_increment};

      // A host APPLY that wins the cycle of apply_taken keeps PENDING set for the next load
      apply_taken <= take_apply;
      if (take_apply) begin
        apply_frame    <= load_number;
        apply_consumed <= 1'b1;
      end else if (apply_taken || !apply_pending) begin
        apply_consumed <= 1'b0;
      end

      line_error_event <= line_error;
      capture_abort    <= abort_current | abort_new;

      if (start && new_capture && closing && !abort_new) begin
        deferred        <= 1'b1;
        deferred_bank   <= new_bank;
        deferred_number <= frame_number;
      end else if (load || cancel_deferred) begin
        deferred <= 1'b0;
      end

      // Keep the front-end clocks running until every step has left the pipelines
      if (good_pixel || start || closing) begin
        drain <= 5'd31;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
      front_enable <= enable | closing | (drain != 5'd0)
                    | (bank_state[0] == BANK_CAPTURING) | (bank_state[1] == BANK_CAPTURING);
    end
  end

  // Settings copies, loaded with clamping
  logic [2:0]               load_outer;
  logic [2:0]               load_inner;
  logic [WINDOWS-1:0][15:0] load_origin;
  logic [1:0][15:0]         copy_m00;
  logic [1:0][15:0]         copy_m01;
  logic [1:0][15:0]         copy_m10;
  logic [1:0][15:0]         copy_m11;
  logic                     other_busy;
  logic                     load_copy;

  assign load_outer = clamp_outer(prog_outer);
  assign load_inner = clamp_inner(prog_inner, load_outer);
  assign other_busy = (bank_state[~load_bank] != BANK_FREE);

  always_comb begin
    for (int k = 0; k < WINDOWS; k++) begin
      load_origin[k][7:0]  = clamp_coordinate(prog_origin[16*k +: 8]);
      load_origin[k][15:8] = clamp_coordinate(prog_origin[16*k+8 +: 8]);
    end
    if (!take_apply) begin
      load_copy = last_loaded;
    end else if (other_busy) begin
      load_copy = ~bank_copy[~load_bank];
    end else begin
      load_copy = ~last_loaded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_copy   <= '0;
      last_loaded <= 1'b0;
    end else if (load) begin
      bank_copy[load_bank] <= load_copy;
      last_loaded          <= load_copy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        copy_outer[c]  <= 3'd5;
        copy_inner[c]  <= 3'd3;
        copy_shift[c]  <= 3'd4;
        copy_m00[c]    <= 16'h4000;
        copy_m01[c]    <= 16'h0000;
        copy_m10[c]    <= 16'h0000;
        copy_m11[c]    <= 16'h4000;
        copy_enable[c] <= '0;
        for (int k = 0; k < WINDOWS; k++) begin
          copy_origin[c][k] <= 16'h0606;
        end
      end
    end else if (take_apply) begin
      copy_outer[load_copy]  <= load_outer;
      copy_inner[load_copy]  <= load_inner;
      copy_shift[load_copy]  <= prog_shift;
      copy_m00[load_copy]    <= prog_m00;
      copy_m01[load_copy]    <= prog_m01;
      copy_m10[load_copy]    <= prog_m10;
      copy_m11[load_copy]    <= prog_m11;
      copy_enable[load_copy] <= prog_enable;
      copy_origin[load_copy] <= load_origin;
    end
  end

  // Lane hand-over
  logic fitting_any;
  logic fitting_bank;
  logic lane_copy;

  assign lane_copy = bank_copy[lane_bank];

  assign fitting_any  = (bank_state[0] == BANK_FITTING) | (bank_state[1] == BANK_FITTING);
  assign fitting_bank = (bank_state[1] == BANK_FITTING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bank      <= 1'b0;
      bank_ready     <= 1'b0;
      lane_outer     <= '0;
      lane_inner     <= '0;
      lane_m00       <= '0;
      lane_m01       <= '0;
      lane_m10       <= '0;
      lane_m11       <= '0;
      lane_frame_lsb <= 1'b0;
    end else begin
      lane_bank      <= fitting_any ? fitting_bank : fit_next;
      bank_ready     <= ~fitting_any & ~bank_take & (bank_state[fit_next] == BANK_COMPLETE);
      lane_outer     <= copy_outer[lane_copy];
      lane_inner     <= copy_inner[lane_copy];
      lane_m00       <= copy_m00[lane_copy];
      lane_m01       <= copy_m01[lane_copy];
      lane_m10       <= copy_m10[lane_copy];
      lane_m11       <= copy_m11[lane_copy];
      lane_frame_lsb <= frame_lsb[lane_bank];
    end
  end

  // Hand-over latency
  // A complete bank is taken in the second cycle after the first one in which it is complete
  // and no bank is being fitted (specification, "The lane").
  handover_on_time: assert property (@(posedge clk) disable iff (!rst_n)
    !fitting_any && !bank_take && (bank_state[0] == BANK_COMPLETE || bank_state[1] == BANK_COMPLETE)
    && $past(!fitting_any && !bank_take
             && (bank_state[0] == BANK_COMPLETE || bank_state[1] == BANK_COMPLETE))
    |=> bank_take);
  handover_not_early: assert property (@(posedge clk) disable iff (!rst_n)
    bank_take |-> $past(!fitting_any && (bank_state[lane_bank] == BANK_COMPLETE), 1)
                  && $past(!fitting_any && !bank_take
                           && (bank_state[0] == BANK_COMPLETE || bank_state[1] == BANK_COMPLETE), 2));

  // Window lookup, two cycles from window_select
  logic [5:0]  select;
  logic        select_inside;
  logic [15:0] select_origin;
  logic [3:0]  select_offset_x;
  logic [3:0]  select_offset_y;
  logic [14:0] select_score;
  logic        select_enable;

  assign select_inside = ({26'd0, select} < WINDOWS);

  always_comb begin
    select_origin   = '0;
    select_offset_x = '0;
    select_offset_y = '0;
    select_score    = '0;
    select_enable   = 1'b0;
    for (int k = 0; k < WINDOWS; k++) begin
      if (select == k[5:0]) begin
        select_origin   = copy_origin[lane_copy][k];
        select_offset_x = peak_offset_x[lane_bank][k];
        select_offset_y = peak_offset_y[lane_bank][k];
        select_score    = peak_score[lane_bank][k];
        select_enable   = copy_enable[lane_copy][k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select            <= '0;
      window_enable     <= 1'b0;
      window_ox         <= '0;
      window_oy         <= '0;
      window_peak_score <= '0;
      window_peak_x     <= '0;
      window_peak_y     <= '0;
    end else begin
      select            <= window_select;
      window_enable     <= select_enable & select_inside;
      window_ox         <= select_origin[7:0];
      window_oy         <= select_origin[15:8];
      window_peak_score <= select_score;
      window_peak_x     <= select_origin[7:0] + {4'd0, select_offset_x};
      window_peak_y     <= select_origin[15:8] + {4'd0, select_offset_y};
    end
  end

endmodule
