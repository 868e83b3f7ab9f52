// Register file of the engine on clk_core. An access from the bridge is carried out in the
// cycle of access_valid, and its read value is registered and returned with access_done one
// cycle later. The programmed settings (0x10 to 0x6F) sit behind one clock gate opened by a
// settings write, and they are locked while APPLY.PENDING waits for a frame's load point.

module dre_regs #(
  parameter int WINDOWS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_done,
  output logic [31:0]            access_read_data,

  output logic [2:0]             prog_outer,
  output logic [2:0]             prog_inner,
  output logic [2:0]             prog_shift,
  output logic [15:0]            prog_m00,
  output logic [15:0]            prog_m01,
  output logic [15:0]            prog_m10,
  output logic [15:0]            prog_m11,
  output logic [WINDOWS-1:0]     prog_enable,
  output logic [WINDOWS*16-1:0]  prog_origin,
  output logic                   enable,
  output logic                   apply_pending,
  input  logic                   apply_taken,

  input  logic [31:0]            frame_count,
  input  logic [31:0]            frame_skip,
  input  logic [31:0]            frame_abort,
  input  logic [31:0]            apply_frame,
  input  logic                   overflow_event,
  input  logic                   line_error_event,
  input  logic                   bank0_busy,
  input  logic                   bank1_busy,
  input  logic                   lane_busy,
  input  logic                   record_accepted,
  input  logic                   disk_cycles_valid,
  input  logic [15:0]            disk_cycles,
  input  logic                   pass_gap_valid,
  input  logic [15:0]            pass_gap
);

  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL            = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY           = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_COUNT     = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_SKIP      = 8'h05;
  localparam logic [7:0] ADDRESS_FRAME_ABORT     = 8'h06;
  localparam logic [7:0] ADDRESS_RECORD_COUNT    = 8'h07;
  localparam logic [7:0] ADDRESS_APPLY_FRAME     = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOWS         = 8'h09;
  localparam logic [7:0] ADDRESS_DISK_CYCLES_MAX = 8'h0A;
  localparam logic [7:0] ADDRESS_PASS_GAP_MAX    = 8'h0B;
  localparam logic [7:0] ADDRESS_RADIUS          = 8'h10;
  localparam logic [7:0] ADDRESS_GRAD_SHIFT      = 8'h11;
  localparam logic [7:0] ADDRESS_MATRIX0         = 8'h12;
  localparam logic [7:0] ADDRESS_MATRIX1         = 8'h13;
  localparam logic [7:0] ADDRESS_WIN_ENABLE0     = 8'h14;
  localparam logic [7:0] ADDRESS_WIN_ENABLE1     = 8'h15;
  localparam logic [7:0] ADDRESS_SETTINGS_FIRST  = 8'h10;
  localparam logic [7:0] ADDRESS_SETTINGS_LAST   = 8'h6F;
  localparam logic [1:0] ORIGIN_PAGE             = 2'b01;

  localparam logic [31:0] ID_VALUE = 32'h4452_4531;

  // Access decode

  logic       write;
  logic       settings_range;
  logic       settings_write;
  logic       locked_write;
  logic [5:0] origin_index;
  logic       origin_address;

  assign write          = access_valid & access_write;
  assign settings_range = (access_address >= ADDRESS_SETTINGS_FIRST) & (access_address <= ADDRESS_SETTINGS_LAST);
  assign settings_write = write & settings_range & ~apply_pending;
  assign locked_write   = write & settings_range & apply_pending;
  assign origin_index   = access_address[5:0];
  assign origin_address = access_address[7:6] == ORIGIN_PAGE;

  // Control and status

  logic        overflow_flag;
  logic        line_error_flag;
  logic        locked_write_flag;
  logic [31:0] record_count;
  logic [15:0] disk_cycles_max;
  logic [15:0] pass_gap_max;
  logic        status_write;
  logic        disk_cycles_clear;
  logic        pass_gap_clear;

  assign status_write      = write & (access_address == ADDRESS_STATUS);
  assign disk_cycles_clear = write & (access_address == ADDRESS_DISK_CYCLES_MAX);
  assign pass_gap_clear    = write & (access_address == ADDRESS_PASS_GAP_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable            <= 1'b0;
      apply_pending     <= 1'b0;
      overflow_flag     <= 1'b0;
      line_error_flag   <= 1'b0;
      locked_write_flag <= 1'b0;
      record_count      <= '0;
      disk_cycles_max   <= '0;
      pass_gap_max      <= '0;
    end else begin
      if (write && access_address == ADDRESS_CTRL) begin
        enable <= access_write_data[0];
      end

      // A host APPLY is never lost, so it wins over a load point in the same cycle
      if (write && access_address == ADDRESS_APPLY && access_write_data[0]) begin
        apply_pending <= 1'b1;
      end else if (apply_taken) begin
        apply_pending <= 1'b0;
      end

      // Sticky flags, a new event wins over write 1 to clear
      if (overflow_event) begin
        overflow_flag <= 1'b1;
      end else if (status_write && access_write_data[0]) begin
        overflow_flag <= 1'b0;
      end

      if (line_error_event) begin
        line_error_flag <= 1'b1;
      end else if (status_write && access_write_data[1]) begin
        line_error_flag <= 1'b0;
      end

      if (locked_write) begin
        locked_write_flag <= 1'b1;
      end else if (status_write && access_write_data[2]) begin
        locked_write_flag <= 1'b0;
      end

      if (record_accepted) begin
        record_count <= record_count + 32'd1;
      end

      // Longest measurements, a measurement in the clearing cycle is kept
      if (disk_cycles_valid && (disk_cycles_clear || disk_cycles > disk_cycles_max)) begin
        disk_cycles_max <= disk_cycles;
      end else if (disk_cycles_clear) begin
        disk_cycles_max <= '0;
      end

      if (pass_gap_valid && (pass_gap_clear || pass_gap > pass_gap_max)) begin
        pass_gap_max <= pass_gap;
      end else if (pass_gap_clear) begin
        pass_gap_max <= '0;
      end
    end
  end

  // Programmed settings on the gated clock

  logic                     settings_clk;
  logic [WINDOWS-1:0][15:0] window_origin;

  dre_clk_gate u_settings_gate (
    .clk     (clk),
    .enable  (settings_write),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_outer  <= 3'd5;
      prog_inner  <= 3'd3;
      prog_shift  <= 3'd4;
      prog_m00    <= 16'h4000;
      prog_m01    <= 16'h0000;
      prog_m10    <= 16'h0000;
      prog_m11    <= 16'h4000;
      prog_enable <= '0;
      for (int k = 0; k < WINDOWS; k++) begin
        window_origin[k] <= 16'h0606;
      end
    end else begin
      if (settings_write && access_address == ADDRESS_RADIUS) begin
        prog_outer <= access_write_data[2:0];
        prog_inner <= access_write_data[10:8];
      end

      if (settings_write && access_address == ADDRESS_GRAD_SHIFT) begin
        prog_shift <= access_write_data[2:0];
      end

      if (settings_write && access_address == ADDRESS_MATRIX0) begin
        prog_m00 <= access_write_data[15:0];
        prog_m01 <= access_write_data[31:16];
      end

      if (settings_write && access_address == ADDRESS_MATRIX1) begin
        prog_m10 <= access_write_data[15:0];
        prog_m11 <= access_write_data[31:16];
      end

      for (int k = 0; k < WINDOWS; k++) begin
        if (settings_write && access_address == (k < 32 ? ADDRESS_WIN_ENABLE0 : ADDRESS_WIN_ENABLE1)) begin
          prog_enable[k] <= access_write_data[k % 32];
        end
      end

      for (int k = 0; k < WINDOWS; k++) begin
        if (settings_write && origin_address && origin_index == 6'(k)) begin
          window_origin[k] <= access_write_data[15:0];
        end
      end
    end
  end

  assign prog_origin = window_origin;

  // Read path

  logic [63:0]       enable_read;
  logic [63:0][15:0] origin_read;
  logic [31:0]       read_value;

  assign enable_read = 64'(prog_enable);

  always_comb begin
    origin_read = '0;
    for (int k = 0; k < WINDOWS; k++) begin
      origin_read[k] = window_origin[k];
    end
  end

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID:              read_value = ID_VALUE;
      ADDRESS_CTRL:            read_value[0] = enable;
      ADDRESS_APPLY:           read_value[0] = apply_pending;
      ADDRESS_STATUS: begin
        read_value[0]  = overflow_flag;
        read_value[1]  = line_error_flag;
        read_value[2]  = locked_write_flag;
        read_value[8]  = bank0_busy;
        read_value[9]  = bank1_busy;
        read_value[10] = lane_busy;
      end
      ADDRESS_FRAME_COUNT:     read_value = frame_count;
      ADDRESS_FRAME_SKIP:      read_value = frame_skip;
      ADDRESS_FRAME_ABORT:     read_value = frame_abort;
      ADDRESS_RECORD_COUNT:    read_value = record_count;
      ADDRESS_APPLY_FRAME:     read_value = apply_frame;
      ADDRESS_WINDOWS:         read_value = 32'(WINDOWS);
      ADDRESS_DISK_CYCLES_MAX: read_value[15:0] = disk_cycles_max;
      ADDRESS_PASS_GAP_MAX:    read_value[15:0] = pass_gap_max;
      ADDRESS_RADIUS: begin
        read_value[2:0]  = prog_outer;
        read_value[10:8] = prog_inner;
      end
      ADDRESS_GRAD_SHIFT:      read_value[2:0] = prog_shift;
      ADDRESS_MATRIX0:         read_value = {prog_m01, prog_m00};
      ADDRESS_MATRIX1:         read_value = {prog_m11, prog_m10};
      ADDRESS_WIN_ENABLE0:     read_value = enable_read[31:0];
      ADDRESS_WIN_ENABLE1:     read_value = enable_read[63:32];
      default: begin
        if (origin_address) begin
          read_value[15:0] = origin_read[origin_index];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  // Read data has no reset, so the value under the bridge's acknowledge never changes on a core reset
  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_read_data <= read_value;
    end
  end

endmodule
