// Sequencer of the refinement lane, on the ungated clock. It takes a complete bank, lets the
// solver invert the bank's matrix, and fits the enabled windows in index order while a
// scanner looks up the next enabled window in the background. For each pass it reads the
// patch one word every eight cycles and feeds one pixel a cycle. It builds each record,
// holds it until the result port takes it, and measures disk time and pass gaps.

module dre_lane_seq #(
  parameter int WINDOWS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank_ready,
  output logic        bank_take,
  output logic        bank_done,
  input  logic [2:0]  bank_outer,
  input  logic [2:0]  bank_inner,
  input  logic        bank_frame_lsb,

  output logic [5:0]  window_select,
  input  logic        window_enable,
  input  logic [7:0]  window_ox,
  input  logic [7:0]  window_oy,
  input  logic [14:0] window_peak_score,
  input  logic [7:0]  window_peak_x,
  input  logic [7:0]  window_peak_y,

  output logic        patch_read,
  output logic [5:0]  patch_window,
  output logic [4:0]  patch_word,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  output logic        lane_busy,
  output logic        disk_cycles_valid,
  output logic [15:0] disk_cycles,
  output logic        pass_gap_valid,
  output logic [15:0] pass_gap,

  output logic        datapath_enable,
  output logic        invert_start,
  output logic        disk_start,
  output logic [7:0]  origin_x,
  output logic [7:0]  origin_y,
  output logic [7:0]  peak_x,
  output logic [7:0]  peak_y,
  output logic [9:0]  start_radius,
  output logic        word_load,
  output logic        pixel_valid,
  output logic [7:0]  pixel_index,

  input  logic        invert_done,
  input  logic        bank_singular,
  input  logic        read_start,
  input  logic        disk_end,
  input  logic [3:0]  disk_status,
  input  logic [13:0] center_x,
  input  logic [13:0] center_y,
  input  logic [9:0]  fit_radius
);

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_SETUP    = 3'd1;
  localparam logic [2:0] STATE_DISPATCH = 3'd2;
  localparam logic [2:0] STATE_DISK     = 3'd3;
  localparam logic [2:0] STATE_RECORD   = 3'd4;

  localparam logic [3:0] STATUS_FITTED   = 4'b0001;
  localparam logic [3:0] STATUS_SINGULAR = 4'b0010;

  logic [2:0] state;
  logic [1:0] setup_wait;
  logic       bank_start;
  logic       dispatch;
  logic       accepted;

  // The bank's settings and lookup are used from two cycles after bank_take, so that the
  // hand-over has settled whatever register stages lie behind them.
  assign bank_start = state == STATE_SETUP && setup_wait == 2'd1;
  assign accepted   = rec_valid && rec_ready;

  // Window scanner
  // The lookup answers two cycles after a select, so two selects are in flight while the
  // scanner walks one window a cycle. A hit drops them and parks the index after the hit.
  logic        scan_active;
  logic        scan_none;
  logic        scan_issue;
  logic        scan_hit;
  logic [5:0]  scan_index;
  logic        flight_valid_1;
  logic        flight_valid_2;
  logic [5:0]  flight_index_1;
  logic [5:0]  flight_index_2;
  logic        next_valid;
  logic [5:0]  next_index;
  logic [7:0]  next_ox;
  logic [7:0]  next_oy;
  logic [7:0]  next_px;
  logic [7:0]  next_py;
  logic [14:0] next_score;

  assign scan_issue = scan_active && scan_index < 6'(WINDOWS);
  assign scan_hit   = flight_valid_2 && window_enable;
  assign dispatch   = state == STATE_DISPATCH && next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active    <= 1'b0;
      scan_none      <= 1'b0;
      scan_index     <= '0;
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
      flight_index_1 <= '0;
      flight_index_2 <= '0;
      next_valid     <= 1'b0;
      next_index     <= '0;
      next_ox        <= '0;
      next_oy        <= '0;
      next_px        <= '0;
      next_py        <= '0;
      next_score     <= '0;
    end else if (bank_start) begin
      scan_active    <= 1'b1;
      scan_none      <= 1'b0;
      scan_index     <= '0;
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
      next_valid     <= 1'b0;
    end else if (scan_hit) begin
      scan_active    <= 1'b0;
      scan_index     <= flight_index_2 + 6'd1;
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
      next_valid     <= 1'b1;
      next_index     <= flight_index_2;
      next_ox        <= window_ox;
      next_oy        <= window_oy;
      next_px        <= window_peak_x;
      next_py        <= window_peak_y;
      next_score     <= window_peak_score;
    end else begin
      flight_valid_1 <= scan_issue;
      flight_index_1 <= scan_index;
      flight_valid_2 <= flight_valid_1;
      flight_index_2 <= flight_index_1;
      if (scan_issue) begin
        scan_index <= scan_index + 6'd1;
      end
      if (scan_active && !scan_issue && !flight_valid_1 && !flight_valid_2) begin
        scan_active <= 1'b0;
        scan_none   <= 1'b1;
      end
      if (dispatch) begin
        next_valid  <= 1'b0;
        scan_active <= !scan_none;
      end
    end
  end

  assign window_select = scan_index;

  // Window under fit
  logic [5:0]  current_index;
  logic [14:0] current_score;
  logic [9:0]  radius_start;

  assign radius_start = {1'b0, 4'(bank_outer) + 4'(bank_inner), 5'b00000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= '0;
      current_score <= '0;
      origin_x      <= '0;
      origin_y      <= '0;
      peak_x        <= '0;
      peak_y        <= '0;
    end else if (dispatch) begin
      current_index <= next_index;
      current_score <= next_score;
      origin_x      <= next_ox;
      origin_y      <= next_oy;
      peak_x        <= next_px;
      peak_y        <= next_py;
    end
  end

  assign start_radius = radius_start;
  assign patch_window = current_index;

  // Bank and disk sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      setup_wait   <= '0;
      bank_take    <= 1'b0;
      bank_done    <= 1'b0;
      invert_start <= 1'b0;
      disk_start   <= 1'b0;
      rec_valid    <= 1'b0;
      rec_data     <= '0;
    end else begin
      bank_take    <= 1'b0;
      bank_done    <= 1'b0;
      invert_start <= 1'b0;
      disk_start   <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (bank_ready) begin
            state      <= STATE_SETUP;
            setup_wait <= 2'd2;
            bank_take  <= 1'b1;
          end
        end
        STATE_SETUP: begin
          if (setup_wait != 2'd0) begin
            setup_wait <= setup_wait - 2'd1;
          end
          if (bank_start) begin
            invert_start <= 1'b1;
          end
          if (setup_wait == 2'd0 && invert_done) begin
            state <= STATE_DISPATCH;
          end
        end
        STATE_DISPATCH: begin
          if (next_valid && bank_singular) begin
            state     <= STATE_RECORD;
            rec_valid <= 1'b1;
            rec_data  <= {next_index, next_px, 6'b000000, next_py, 6'b000000, radius_start,
                          next_score, bank_frame_lsb, STATUS_SINGULAR};
          end else if (next_valid) begin
            state      <= STATE_DISK;
            disk_start <= 1'b1;
          end else if (scan_none) begin
            state     <= STATE_IDLE;
            bank_done <= 1'b1;
          end
        end
        STATE_DISK: begin
          if (disk_end && disk_status == STATUS_FITTED) begin
            state     <= STATE_RECORD;
            rec_valid <= 1'b1;
            rec_data  <= {current_index, center_x, center_y, fit_radius, current_score,
                          bank_frame_lsb, disk_status};
          end else if (disk_end) begin
            state     <= STATE_RECORD;
            rec_valid <= 1'b1;
            rec_data  <= {current_index, peak_x, 6'b000000, peak_y, 6'b000000, radius_start,
                          current_score, bank_frame_lsb, disk_status};
          end
        end
        STATE_RECORD: begin
          if (rec_ready) begin
            state     <= STATE_DISPATCH;
            rec_valid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign lane_busy       = state != STATE_IDLE;
  assign datapath_enable = state != STATE_IDLE;

  // Pass timing: read word k at cycle 8k, load it at 8k+3, pixel n at n+4
  logic       pass_running;
  logic [8:0] pass_cycle;
  logic       running_next;
  logic [8:0] cycle_next;

  assign running_next = read_start || (pass_running && pass_cycle != 9'd259);
  assign cycle_next   = read_start ? 9'd0 : pass_cycle + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_cycle   <= '0;
      patch_read   <= 1'b0;
      patch_word   <= '0;
      word_load    <= 1'b0;
      pixel_valid  <= 1'b0;
      pixel_index  <= '0;
    end else begin
      pass_running <= running_next;
      pass_cycle   <= running_next ? cycle_next : 9'd0;
      patch_read   <= running_next && cycle_next[2:0] == 3'd0 && cycle_next < 9'd256;
      patch_word   <= cycle_next[7:3];
      word_load    <= running_next && cycle_next[2:0] == 3'd3 && cycle_next < 9'd256;
      pixel_valid  <= running_next && cycle_next >= 9'd4 && cycle_next <= 9'd259;
      pixel_index  <= 8'(cycle_next - 9'd4);
    end
  end

  // Measurements
  // A disk counts from its first patch read to the cycle its record is taken, both
  // included, and leaves out cycles in which the result port holds the record. A pass gap
  // counts the cycles without a pixel between two passes of one disk.
  logic        disk_first_read;
  logic        disk_counting;
  logic [15:0] disk_count;
  logic        gap_counting;
  logic [15:0] gap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disk_first_read   <= 1'b0;
      disk_counting     <= 1'b0;
      disk_count        <= '0;
      disk_cycles_valid <= 1'b0;
      disk_cycles       <= '0;
    end else begin
      disk_cycles_valid <= 1'b0;
      if (disk_start) begin
        disk_first_read <= 1'b1;
        disk_counting   <= 1'b0;
      end else if (read_start && disk_first_read) begin
        disk_first_read <= 1'b0;
        disk_counting   <= 1'b1;
        disk_count      <= '0;
      end else if (disk_counting && accepted) begin
        disk_counting     <= 1'b0;
        disk_cycles_valid <= 1'b1;
        disk_cycles       <= disk_count + 16'd1;
      end else if (disk_counting && !rec_valid && disk_count != '1) begin
        disk_count <= disk_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_counting   <= 1'b0;
      gap_count      <= '0;
      pass_gap_valid <= 1'b0;
      pass_gap       <= '0;
    end else begin
      pass_gap_valid <= 1'b0;
      if (disk_start) begin
        gap_counting <= 1'b0;
      end else if (pixel_valid && pixel_index == 8'd255) begin
        gap_counting <= 1'b1;
        gap_count    <= '0;
      end else if (pixel_valid && pixel_index == 8'd0 && gap_counting) begin
        gap_counting   <= 1'b0;
        pass_gap_valid <= 1'b1;
        pass_gap       <= gap_count;
      end else if (gap_counting && gap_count != '1) begin
        gap_count <= gap_count + 16'd1;
      end
    end
  end

endmodule
