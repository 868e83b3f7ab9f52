// Top-level testbench of the disk registration engine

`timescale 1ns/1ps

// Module under test and the WINDOWS value it must read back (dre32 and 32 at level dre32)
`ifndef BENCH_DUT
  `define BENCH_DUT dre
`endif
`ifndef BENCH_WINDOWS
  `define BENCH_WINDOWS 17
`endif

module dre_tb;

  // Cases
  localparam int IMAGES = 9;
  localparam int IMAGE_WORK0 = 0;
  localparam int IMAGE_WORK1 = 1;
  localparam int IMAGE_WORK2 = 2;
  localparam int IMAGE_EDGE = 3;
  localparam int IMAGE_CLIP = 4;
  localparam int IMAGE_CORNER = 5;
  localparam int IMAGE_FLAT = 6;
  localparam int IMAGE_LATTICE = 7;
  localparam int IMAGE_RIM = 8;

  localparam int SETTINGS = 16;
  localparam int SET_WORK = 0;
  localparam int SET_WORK_B = 1;
  localparam int SET_EDGE = 2;
  localparam int SET_CLIP = 3;
  localparam int SET_CORNER = 4;
  localparam int SET_OVERLAP = 5;
  localparam int SET_BADMATRIX = 6;
  localparam int SET_CLAMPME = 7;
  localparam int SET_WIDE = 8;
  localparam int SET_NARROW = 9;
  localparam int SET_SHIFT0 = 10;
  localparam int SET_SHIFT1 = 11;
  localparam int SET_SHIFT6 = 12;
  localparam int SET_SHIFT7 = 13;
  localparam int SET_EXACT = 14;
  localparam int SET_EXACT_B = 15;

  localparam string CASES = "tests/cases";
  string image_names [IMAGES] = '{"work0", "work1", "work2", "edge", "clip", "corner", "flat",
                                  "lattice", "rim"};
  string settings_names [SETTINGS] = '{"work", "work_b", "edge", "clip", "corner", "overlap",
                                       "badmatrix", "clampme", "wide", "narrow", "shift0", "shift1",
                                       "shift6", "shift7", "exact", "exact_b"};

  localparam int PIXELS = 65536;
  localparam int CLOSING_STEPS = 257;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_WRITES = 128;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_APPLY = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_FRAME_SKIP = 8'h05;
  localparam logic [7:0] ADDR_FRAME_ABORT = 8'h06;
  localparam logic [7:0] ADDR_RECORD_COUNT = 8'h07;
  localparam logic [7:0] ADDR_APPLY_FRAME = 8'h08;
  localparam logic [7:0] ADDR_WINDOWS = 8'h09;
  localparam logic [7:0] ADDR_DISK_CYCLES_MAX = 8'h0A;
  localparam logic [7:0] ADDR_PASS_GAP_MAX = 8'h0B;
  localparam logic [7:0] ADDR_RADIUS = 8'h10;
  localparam logic [7:0] ADDR_GRAD_SHIFT = 8'h11;
  localparam logic [7:0] ADDR_MATRIX0 = 8'h12;
  localparam logic [7:0] ADDR_MATRIX1 = 8'h13;
  localparam logic [7:0] ADDR_WIN_ENABLE0 = 8'h14;
  localparam logic [7:0] ADDR_WIN_ENABLE1 = 8'h15;
  localparam logic [7:0] ADDR_WIN_ORIGIN = 8'h40;
  localparam logic [7:0] ADDR_SETTINGS_LAST = 8'h6F;

  localparam logic [31:0] ID_VALUE = 32'h44524531;
  localparam int EXPECTED_WINDOWS = `BENCH_WINDOWS;

  localparam int STATUS_FIFO_OVERFLOW = 0;
  localparam int STATUS_LINE_ERROR = 1;
  localparam int STATUS_LOCKED_WRITE = 2;

  // Pixel faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_NO_SOL = 1;
  localparam int FAULT_EXTRA_SOL = 2;

  // Reader modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks, in ps; clk_core takes +period_ns
  localparam longint CORE_PHASE_PS = 1300;
  localparam longint PIX_PHASE_PS = 3700;
  localparam longint CFG_PHASE_PS = 11100;
  localparam longint PIX_HALF_PS = 5000;
  localparam longint CFG_HALF_PS = 25000;
  localparam longint CFG_PERIOD_PS = 2 * CFG_HALF_PS;
  localparam longint RESET_MIN_PS = 250000;

  // clk_core takes +period_ns to the picosecond, high for the longer half of an odd period
  longint core_period_ps = 8695;
  longint core_high_ps = 4348;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_pix = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [11:0] pix_data = 12'h0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = 10'h0;
  logic [9:0]  scan_out;

  `BENCH_DUT dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Port monitors
  logic armed = 1'b0;
  int   register_port_errors;
  int   result_port_errors;

  dre_reg_monitor u_reg_monitor (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .errors     (register_port_errors)
  );

  dre_result_monitor u_result_monitor (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .errors     (result_port_errors)
  );

  // Bench state
  string       test_name;
  int          errors = 0;
  int          windows = EXPECTED_WINDOWS;
  realtime     deadline_ns = 6.0e6;

  logic [11:0] images [IMAGES][PIXELS];
  bit          image_loaded [IMAGES];
  logic [63:0] records [IMAGES][SETTINGS][MAX_RECORDS];
  int          record_total [IMAGES][SETTINGS];
  logic [39:0] settings_writes [SETTINGS][MAX_WRITES];
  int          settings_total [SETTINGS];

  typedef struct {
    int number;
    int image;
  } frame_t;

  frame_t      expected_frames [$];
  int          expected_index = 0;
  int          load_frames [$];
  int          load_settings [$];
  int          records_accepted = 0;
  int          records_checked = 0;
  int          fitted_records = 0;
  bit [63:0]   windows_returned [int];

  int          ready_mode = READY_LOW;
  int          ready_percent = 50;

  int          pixel_frame = 0;
  int          pixel_position = 0;
  bit          stop_frame = 1'b0;

  event        request_raised;
  event        ack_seen;
  event        reset_released;
  realtime     request_time;
  realtime     ack_time;
  realtime     reset_assert_time;
  realtime     reset_release_time;
  int          cfg_resets = 0;
  int          reset_pulses = 0;
  longint      pix_edges = 0;
  longint      core_edges = 0;
  longint      first_record_edge [int];

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.3f us %s: %s", $realtime / 1000.0, test_name, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f us %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("window %0d x %0d.%02d y %0d.%02d r %0d.%02d score %0d lsb %0d status %b",
                     record[63:58], record[57:50], record[49:44], record[43:36], record[35:30],
                     record[29:26], record[25:20], record[19:5], record[4], record[3:0]);
  endfunction

  // Clocks
  initial begin
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      clock_edge();
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      clock_edge();
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    #(PIX_PHASE_PS / 1000.0);
    forever begin
      clk_pix = 1'b1;
      clock_edge();
      #(PIX_HALF_PS / 1000.0);
      clk_pix = 1'b0;
      clock_edge();
      #(PIX_HALF_PS / 1000.0);
    end
  end

  initial begin
    #(CFG_PHASE_PS / 1000.0);
    forever begin
      clk_cfg = 1'b1;
      clock_edge();
      #(CFG_HALF_PS / 1000.0);
      clk_cfg = 1'b0;
      clock_edge();
      #(CFG_HALF_PS / 1000.0);
    end
  end

  // Inside an integer cast, $realtime reads as whole nanoseconds under Verilator 5.046, so the
  // time is taken into a variable first
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit near_clock(longint t, longint phase, longint half);
    longint rest;
    if (t < phase)
      return 1'b0;
    rest = (t - phase) % half;
    return rest <= 40 || rest >= half - 40;
  endfunction

  function automatic bit near_edge(longint t);
    return near_clock(t, CORE_PHASE_PS, core_period_ps) ||
           near_clock(t, CORE_PHASE_PS + core_high_ps, core_period_ps) ||
           near_clock(t, PIX_PHASE_PS, PIX_HALF_PS) || near_clock(t, CFG_PHASE_PS, CFG_HALF_PS);
  endfunction

  // Reader
  always @(posedge clk_core) begin
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= ($urandom % 100) < ready_percent;
    endcase
  end

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run still going at %0.1f us", $realtime / 1000.0));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_image(input int image);
    logic [15:0] buffer [PIXELS];
    string       path;
    if (image_loaded[image])
      return;
    path = {CASES, "/frames/", image_names[image], ".hex"};
    if (!file_exists(path)) begin
      fail({"missing frame file ", path});
      return;
    end
    for (int i = 0; i < PIXELS; i++)
      buffer[i] = 16'hF000;
    $readmemh(path, buffer);
    for (int i = 0; i < PIXELS; i++) begin
      if (buffer[i][15:12] != 4'h0) begin
        fail($sformatf("frame file %s has no pixel %0d", path, i));
        return;
      end
      images[image][i] = buffer[i][11:0];
    end
    image_loaded[image] = 1'b1;
  endtask

  task automatic load_cases();
    logic [63:0] record_buffer [MAX_RECORDS];
    logic [39:0] write_buffer [MAX_WRITES];
    string       path;
    for (int f = 0; f < IMAGES; f++)
      image_loaded[f] = 1'b0;
    for (int s = 0; s < SETTINGS; s++) begin
      path = {CASES, "/settings/", settings_names[s], ".hex"};
      settings_total[s] = -1;
      if (!file_exists(path)) begin
        fail({"missing settings file ", path});
        continue;
      end
      for (int i = 0; i < MAX_WRITES; i++)
        write_buffer[i] = 40'h0;
      $readmemh(path, write_buffer);
      for (int i = 0; i < MAX_WRITES; i++) begin
        settings_writes[s][i] = write_buffer[i];
        if (write_buffer[i] == {40{1'b1}}) begin
          settings_total[s] = i;
          break;
        end
      end
      if (settings_total[s] < 0)
        fail({"settings file without end marker ", path});
    end
    for (int f = 0; f < IMAGES; f++) begin
      for (int s = 0; s < SETTINGS; s++) begin
        path = {CASES, "/records/", image_names[f], ".", settings_names[s], ".hex"};
        record_total[f][s] = -1;
        if (!file_exists(path)) begin
          fail({"missing records file ", path});
          continue;
        end
        for (int i = 0; i < MAX_RECORDS; i++)
          record_buffer[i] = 64'h0;
        $readmemh(path, record_buffer);
        for (int i = 0; i < MAX_RECORDS; i++) begin
          records[f][s][i] = record_buffer[i];
          if (record_buffer[i] == {64{1'b1}}) begin
            record_total[f][s] = i;
            break;
          end
        end
        if (record_total[f][s] < 0)
          fail({"records file without end marker ", path});
      end
    end
  endtask

  // The case files hold records for every window the model builds; a window at or above
  // WINDOWS is never enabled, so its records are dropped
  function automatic void select_windows();
    int kept;
    for (int f = 0; f < IMAGES; f++)
      for (int s = 0; s < SETTINGS; s++) begin
        kept = 0;
        for (int i = 0; i < record_total[f][s]; i++)
          if (int'(records[f][s][i][63:58]) < windows) begin
            records[f][s][kept] = records[f][s][i];
            kept++;
          end
        if (record_total[f][s] >= 0)
          record_total[f][s] = kept;
      end
  endfunction

  // Register values
  function automatic logic [31:0] enable_mask(int half);
    int count;
    count = windows - 32 * half;
    if (count <= 0)
      return 32'h0;
    if (count >= 32)
      return 32'hFFFFFFFF;
    return (32'h1 << count) - 32'h1;
  endfunction

  function automatic bit is_origin(logic [7:0] address);
    return address >= ADDR_WIN_ORIGIN && address <= ADDR_SETTINGS_LAST;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_WINDOWS: return windows;
      ADDR_RADIUS: return 32'h00000305;
      ADDR_GRAD_SHIFT: return 32'h4;
      ADDR_MATRIX0: return 32'h00004000;
      ADDR_MATRIX1: return 32'h40000000;
      default: begin
        if (is_origin(address) && address - ADDR_WIN_ORIGIN < windows)
          return 32'h00000606;
        return 32'h0;
      end
    endcase
  endfunction

  // Bits that a read returns of a programmed value
  function automatic logic [31:0] writable_mask(logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h1;
      ADDR_RADIUS: return 32'h00000707;
      ADDR_GRAD_SHIFT: return 32'h7;
      ADDR_MATRIX0: return 32'hFFFFFFFF;
      ADDR_MATRIX1: return 32'hFFFFFFFF;
      ADDR_WIN_ENABLE0: return enable_mask(0);
      ADDR_WIN_ENABLE1: return enable_mask(1);
      default: begin
        if (is_origin(address) && address - ADDR_WIN_ORIGIN < windows)
          return 32'h0000FFFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_settings(logic [7:0] address);
    return address >= ADDR_RADIUS && address <= ADDR_SETTINGS_LAST;
  endfunction

  // Programmed value of a settings address after a settings file
  function automatic logic [31:0] settings_value(int set, logic [7:0] address);
    logic [31:0] value;
    value = reset_value(address);
    for (int i = 0; i < settings_total[set]; i++)
      if (settings_writes[set][i][39:32] == address)
        value = settings_writes[set][i][31:0] & writable_mask(address);
    return value;
  endfunction

  // The bench observes the outputs and drives the inputs 1 ns after each rising edge
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic pix_cycle();
    @(posedge clk_pix);
    #1;
  endtask

  // Register port host
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed,
                          input bit immediate = 1'b0, input int hold_cycles = 0);
    int resets_at_start;
    int pulses_at_start;
    int waited;
    int edges;
    completed = 1'b0;
    read_data = 32'h0;

    // The host never raises a request while its own reset is low
    if (rst_cfg_n !== 1'b1)
      while (rst_cfg_n !== 1'b1)
        @(rst_core_n or rst_pix_n or rst_cfg_n);
    else if (!immediate)
      cfg_cycle();
    if (reg_ack !== 1'b0) begin
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 20) begin
        cfg_cycle();
        waited++;
      end
      if (reg_ack !== 1'b0) begin
        fail("reg_ack still high before a new request");
        return;
      end
    end

    resets_at_start = cfg_resets;
    pulses_at_start = reset_pulses;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    request_time = $realtime;
    ->request_raised;

    // Acknowledge; a core reset holds it back
    waited = 0;
    edges = 0;
    forever begin
      cfg_cycle();
      edges++;
      if (cfg_resets != resets_at_start)
        return;
      if (reg_ack === 1'b1)
        break;
      if (rst_core_n === 1'b1)
        waited++;
      if (waited > 100) begin
        if (write)
          fail($sformatf("no reg_ack for a write of address %h", address));
        else
          fail($sformatf("no reg_ack for a read of address %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    ack_time = $realtime;
    read_data = reg_rdata;
    completed = 1'b1;
    if (!immediate && reset_pulses == pulses_at_start && request_time > reset_release_time + 200.0 &&
        (edges < 4 || edges > 5))
      fail($sformatf("reg_ack rose %0d clk_cfg cycles after reg_req, not 4 to 5", edges));
    ->ack_seen;

    repeat (hold_cycles) begin
      cfg_cycle();
      if (cfg_resets != resets_at_start)
        return;
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      cfg_cycle();
      if (cfg_resets != resets_at_start)
        return;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 20) begin
        fail($sformatf("reg_ack stays high after reg_req fell, address %h", address));
        return;
      end
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    transfer(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write of address %h not completed", address));
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    transfer(1'b0, address, 32'h0, data, completed);
    if (!completed)
      fail($sformatf("read of address %h not completed", address));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected,
                           input string what, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", what, address, data,
                     expected, mask));
  endtask

  task automatic check_status_bit(input int position, input bit expected, input string what);
    reg_check(ADDR_STATUS, expected << position, what, 32'h1 << position);
  endtask

  // Settings and APPLY
  task automatic write_settings(input int set);
    for (int i = 0; i < settings_total[set]; i++)
      reg_write_word(settings_writes[set][i][39:32], settings_writes[set][i][31:0]);
  endtask

  task automatic apply_settings(input int set);
    write_settings(set);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b0, "settings written while APPLY was clear");
    reg_write_word(ADDR_APPLY, 32'h1);
    load_settings.push_back(set);
    load_frames.push_back(-1);
  endtask

  // Polls APPLY until a frame has loaded, and notes which one
  task automatic await_load(input int expected_frame = -1, input int low = -1, input int high = -1);
    logic [31:0] data;
    int          polls;
    polls = 0;
    forever begin
      reg_read_word(ADDR_APPLY, data);
      if (data[0] === 1'b0)
        break;
      polls++;
      if (polls > 2000) begin
        fail("APPLY.PENDING never clears");
        return;
      end
      #2000;
    end
    reg_read_word(ADDR_APPLY_FRAME, data);
    if (load_frames.size() == 0 || load_frames[$] != -1) begin
      fail("APPLY cleared with no APPLY outstanding");
      return;
    end
    if (load_frames.size() > 1 && int'(data) <= load_frames[$-1])
      fail($sformatf("APPLY_FRAME %0d is not after the previous load %0d", data,
                     load_frames[$-1]));
    if (expected_frame >= 0 && int'(data) != expected_frame)
      fail($sformatf("APPLY_FRAME is %0d, expected %0d", data, expected_frame));
    if (low >= 0 && (int'(data) < low || int'(data) > high))
      fail($sformatf("APPLY_FRAME is %0d, expected %0d to %0d", data, low, high));
    load_frames[$] = int'(data);
    note($sformatf("settings %s loaded by frame %0d", settings_names[load_settings[$]], data));
  endtask

  function automatic int settings_of(int number);
    int set;
    set = -1;
    for (int i = 0; i < load_frames.size(); i++)
      if (load_frames[i] >= 0 && load_frames[i] <= number)
        set = load_settings[i];
    return set;
  endfunction

  // Expected records
  function automatic void expect_frame(int number, int image);
    frame_t frame;
    frame.number = number;
    frame.image = image;
    expected_frames.push_back(frame);
  endfunction

  function automatic int head_total();
    int set;
    set = settings_of(expected_frames[0].number);
    if (set < 0)
      return -1;
    return record_total[expected_frames[0].image][set];
  endfunction

  function automatic void check_record(logic [63:0] got);
    frame_t      frame;
    int          set;
    logic [63:0] expected;
    records_accepted++;
    if (got[0])
      fitted_records++;
    while (expected_frames.size() > 0 && head_total() == 0)
      void'(expected_frames.pop_front());
    if (expected_frames.size() == 0) begin
      fail($sformatf("unexpected record %h (%s)", got, describe(got)));
      return;
    end
    frame = expected_frames[0];
    set = settings_of(frame.number);
    if (set < 0) begin
      fail($sformatf("record for frame %0d, which loaded no settings", frame.number));
      return;
    end
    if (expected_index == 0)
      first_record_edge[frame.number] = core_edges;
    expected = records[frame.image][set][expected_index];
    expected[4] = frame.number[0];
    if (got === expected)
      windows_returned[frame.number][got[63:58]] = 1'b1;
    else
      fail($sformatf("frame %0d (%s.%s) record %0d: got %h (%s), expected %h (%s)",
                     frame.number, image_names[frame.image], settings_names[set], expected_index,
                     got, describe(got), expected, describe(expected)));
    expected_index++;
    records_checked++;
    if (expected_index >= record_total[frame.image][set]) begin
      note($sformatf("frame %0d (%s.%s): %0d records checked", frame.number,
                     image_names[frame.image], settings_names[set], expected_index));
      void'(expected_frames.pop_front());
      expected_index = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    if (armed && rst_core_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1)
      check_record(res_data);
  end

  // Pixels
  task automatic drive_pixel(input int image, input int index, input bit sof, input bit sol);
    if (sof)
      pixel_frame++;
    pixel_position = index;
    pix_valid = 1'b1;
    pix_data = images[image][index];
    pix_sof = sof;
    pix_sol = sol;
  endtask

  task automatic drive_idle();
    pix_valid = 1'b0;
    pix_data = 12'h0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
  endtask

  task automatic send_frame(input int image, input int first = 0, input int last = PIXELS - 1,
                            input int fault = FAULT_NONE, input int fault_index = -1,
                            input int gap_percent = 0);
    bit sol;
    load_image(image);
    stop_frame = 1'b0;
    for (int index = first; index <= last && !stop_frame; index++) begin
      if (gap_percent > 0) begin
        while (($urandom % 100) < gap_percent) begin
          drive_idle();
          pix_cycle();
        end
      end
      sol = index % 256 == 0;
      if (index == fault_index && fault == FAULT_NO_SOL)
        sol = 1'b0;
      if (index == fault_index && fault == FAULT_EXTRA_SOL)
        sol = 1'b1;
      drive_pixel(image, index, index == 0, sol);
      pix_cycle();
    end
    drive_idle();
  endtask

  task automatic send_trailing(input int count);
    for (int i = 0; i < count; i++) begin
      pix_valid = 1'b1;
      pix_data = 12'h123;
      pix_sof = 1'b0;
      pix_sol = 1'b0;
      pix_cycle();
    end
    drive_idle();
  endtask

  // Rising edges since time zero
  always @(posedge clk_pix)
    pix_edges++;

  // clk_core edges up to and including clk_pix edge number pix_edge
  function automatic longint core_edges_at(longint pix_edge);
    return (PIX_PHASE_PS - CORE_PHASE_PS + 2 * PIX_HALF_PS * pix_edge) / core_period_ps + 1;
  endfunction

  // Holds the pixel port idle until the next pixel would reach the engine at least `cycles`
  // core cycles after the one taken at clk_pix edge `last_edge`. A clk_pix cycle holds one or
  // two clk_core edges, so the distance is `cycles` or one more.
  task automatic idle_core_cycles(input longint last_edge, input int cycles);
    while (core_edges_at(pix_edges) - core_edges_at(last_edge) < cycles)
      pix_cycle();
    note($sformatf("next pixel %0d core cycles after the last one",
                   core_edges_at(pix_edges) - core_edges_at(last_edge)));
  endtask

  // Under Verilator the expression of every wait, one for each call of a task, is evaluated in
  // every delta cycle, and this took about 45% of a run. Waits between threads therefore loop on
  // one of three shared event lists: pixels, the run's own flags and the resets.
  task automatic wait_pixel(input int serial, input int position);
    while (!(pixel_frame > serial || (pixel_frame == serial && pixel_position >= position)))
      @(pixel_frame or pixel_position);
  endtask

  // Resets
  task automatic pulse_reset(input bit core, input bit pixel, input bit bridge,
                             input longint length_ps);
    longint start;
    start = now_ps();
    while (near_edge(start) || near_edge(start + length_ps))
      start += 17;
    #((start - now_ps()) / 1000.0);
    if (bridge) begin
      rst_cfg_n = 1'b0;
      reg_req = 1'b0;
      cfg_resets++;
    end
    if (pixel)
      rst_pix_n = 1'b0;
    if (core) begin
      rst_core_n = 1'b0;
      records_accepted = 0;
      load_frames.delete();
      load_settings.delete();
    end
    reset_assert_time = $realtime;
    reset_pulses++;
    #(length_ps / 1000.0);
    if (bridge)
      rst_cfg_n = 1'b1;
    if (pixel)
      rst_pix_n = 1'b1;
    if (core)
      rst_core_n = 1'b1;
    reset_release_time = $realtime;
    ->reset_released;
  endtask

  // Reset edges against clock edges
  // Every edge of a reset port is measured against the last clock edge before it and the first
  // one after it, of either polarity. Times are taken as realtime values, not through now_ps(), so
  // that the measurement does not share the arithmetic of the placement above.
  localparam realtime EDGE_BOUND_NS = 0.040;

  realtime     clock_edge_time = -1.0e9;
  realtime     reset_edge_time;
  realtime     reset_edge_before;
  bit          reset_edge_open = 1'b0;
  string       reset_edge_name;
  logic [2:0]  reset_levels = 3'b000;
  bit          print_reset_edges = 1'b0;
  int          reset_edges = 0;
  realtime     reset_edge_nearest = 1.0e9;

  function automatic void close_reset_edge(realtime after);
    realtime nearest;
    nearest = after < reset_edge_before ? after : reset_edge_before;
    reset_edge_open = 1'b0;
    reset_edges++;
    if (nearest < reset_edge_nearest)
      reset_edge_nearest = nearest;
    if (print_reset_edges)
      note($sformatf("reset edge %0.3f ns (%s): nearest clock edge %0d ps away",
                     reset_edge_time, reset_edge_name, longint'(nearest * 1000.0)));
    if (nearest < EDGE_BOUND_NS)
      fail($sformatf("reset edge at %0.3f ns (%s) is %0d ps from a clock edge", reset_edge_time,
                     reset_edge_name, longint'(nearest * 1000.0)));
  endfunction

  always @(rst_core_n or rst_pix_n or rst_cfg_n) begin
    realtime now;
    string   name;
    now = $realtime;
    name = "";
    if (rst_core_n !== reset_levels[2])
      name = {name, rst_core_n === 1'b1 ? " rst_core_n rises" : " rst_core_n falls"};
    if (rst_pix_n !== reset_levels[1])
      name = {name, rst_pix_n === 1'b1 ? " rst_pix_n rises" : " rst_pix_n falls"};
    if (rst_cfg_n !== reset_levels[0])
      name = {name, rst_cfg_n === 1'b1 ? " rst_cfg_n rises" : " rst_cfg_n falls"};
    reset_levels = {rst_core_n, rst_pix_n, rst_cfg_n};
    if (name != "") begin
      if (reset_edge_open && now == reset_edge_time) begin
        reset_edge_name = {reset_edge_name, name};
      end else begin
        if (reset_edge_open)
          close_reset_edge(1.0e9);
        reset_edge_time = now;
        reset_edge_before = now - clock_edge_time;
        reset_edge_name = name.substr(1, name.len() - 1);
        reset_edge_open = 1'b1;
      end
    end
  end

  // Called by the clock generators at every edge, which costs less than a process of its own
  function automatic void clock_edge();
    realtime now;
    now = $realtime;
    clock_edge_time = now;
    if (reset_edge_open)
      close_reset_edge(now - reset_edge_time);
  endfunction

  // Power-up reset, then a second one. In a two-state simulation the reset synchronizers
  // start at zero, so only the second gives flops with a gated clock the falling edge of
  // their asynchronous reset.
  task automatic power_up();
    logic [31:0] data;
    #100;
    armed = 1'b1;
    #200.537;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    #200;
    pulse_reset(1'b1, 1'b1, 1'b1, 300000);
    repeat (4) cfg_cycle();
    reg_read_word(ADDR_WINDOWS, data);
    windows = int'(data);
    if (windows < 17 || windows > 48) begin
      fail($sformatf("WINDOWS reads %0d", windows));
      windows = EXPECTED_WINDOWS;
    end
    select_windows();
  endtask

  // End of a run
  task automatic drain(input realtime limit_ns = 2.0e6);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (expected_frames.size() > 0 && $realtime < give_up) begin
      if (head_total() == 0)
        void'(expected_frames.pop_front());
      else
        #1000;
    end
    if (expected_frames.size() > 0)
      fail($sformatf("frame %0d: %0d records received before the time limit",
                     expected_frames[0].number, expected_index));
    // Room for one more disk, which must not come
    #30000;
  endtask

  task automatic finish_run();
    logic [31:0] data;
    handover_summary();
    reg_check(ADDR_RECORD_COUNT, records_accepted, "RECORD_COUNT against records taken");
    reg_read_word(ADDR_STATUS, data);
    if (data[STATUS_FIFO_OVERFLOW] !== 1'b0)
      fail("STATUS.FIFO_OVERFLOW is set");
    if (data[10:8] !== 3'b000)
      fail($sformatf("banks or lane still busy at the end, STATUS %h", data));
    errors += register_port_errors + result_port_errors;
    note($sformatf("%0d records checked", records_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Cross-thread steps of a run
  bit          frame_gate = 1'b0;
  int          host_step = 0;
  bit          race_frames_sent = 1'b0;
  bit          traffic_on = 1'b0;
  bit          restart_frame = 1'b0;
  logic [31:0] origin_shadow [64];
  logic [31:0] grad_expected;
  int          outcomes [4][4];

  task automatic wait_step(input int step);
    while (host_step != step)
      @(host_step or frame_gate or race_frames_sent);
  endtask

  task automatic wait_gate();
    while (!frame_gate)
      @(host_step or frame_gate or race_frames_sent);
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_pix_n";
      1: return "rst_cfg_n";
      2: return "rst_core_n";
      default: return "all resets";
    endcase
  endfunction

  task automatic check_registers(input string what, input logic [7:0] skip_address = 8'hFF,
                                 input int set = -1);
    logic [31:0] expected;
    for (int a = 0; a < 256; a++) begin
      if (a > ADDR_WIN_ENABLE1 && a < ADDR_WIN_ORIGIN)
        continue;
      if (a >= ADDR_WIN_ORIGIN + windows && a <= ADDR_SETTINGS_LAST)
        continue;
      if (a > ADDR_SETTINGS_LAST)
        continue;
      if (a == skip_address || a == ADDR_STATUS || a == ADDR_CTRL || a == ADDR_APPLY ||
          (a >= ADDR_FRAME_COUNT && a <= ADDR_APPLY_FRAME) || a == ADDR_DISK_CYCLES_MAX ||
          a == ADDR_PASS_GAP_MAX)
        continue;
      expected = set >= 0 && is_settings(a) ? settings_value(set, a) : reset_value(a);
      reg_check(a, expected, what);
    end
  endtask

  // Three back-to-back frames at full rate, every window enabled
  task automatic run_workload();
    logic [31:0] disk_cycles;
    logic [31:0] pass_gap;
    logic [31:0] skipped;
    int          returned;
    bit          every;
    deadline_ns = 4.0e6;
    for (int f = 0; f < 3; f++)
      load_image(IMAGE_WORK0 + f);
    ready_mode = READY_HIGH;
    apply_settings(SET_WORK);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        for (int f = 0; f < 3; f++) begin
          expect_frame(f + 1, IMAGE_WORK0 + f);
          send_frame(IMAGE_WORK0 + f);
        end
      end
      begin
        await_load(1);

        // Same settings again, with APPLY landing close to frame 2's load point
        write_settings(SET_WORK);
        wait_pixel(2, 160);
        reg_write_word(ADDR_APPLY, 32'h1);
        load_settings.push_back(SET_WORK);
        load_frames.push_back(-1);
        await_load(-1, 2, 3);
      end
    join
    drain();

    reg_read_word(ADDR_DISK_CYCLES_MAX, disk_cycles);
    reg_read_word(ADDR_PASS_GAP_MAX, pass_gap);
    reg_read_word(ADDR_FRAME_SKIP, skipped);
    $display("FIGURE disk_cycles %0d", disk_cycles);
    $display("FIGURE pass_gap_cycles %0d", pass_gap);
    $display("FIGURE dropped_frames %0d", skipped);

    // Windows whose record matched the model in each of the three frames
    returned = 0;
    for (int w = 0; w < 64; w++) begin
      every = 1'b1;
      for (int f = 1; f <= 3; f++)
        every &= windows_returned.exists(f) && windows_returned[f][w];
      returned += int'(every);
    end
    $display("FIGURE windows %0d", returned);
    if (returned != windows)
      fail($sformatf("%0d of the %0d windows returned a record in every frame", returned, windows));
    if (skipped != 0)
      fail($sformatf("FRAME_SKIP is %0d at full frame rate", skipped));
    if (fitted_records > 0 && disk_cycles < 6 * 256)
      fail($sformatf("DISK_CYCLES_MAX %0d is shorter than six passes", disk_cycles));
    if (disk_cycles > 2112)
      fail($sformatf("DISK_CYCLES_MAX %0d is over 2,112", disk_cycles));
    if (pass_gap == 0 || pass_gap > 96)
      fail($sformatf("PASS_GAP_MAX %0d is not within 1 to 96", pass_gap));
    reg_check(ADDR_FRAME_COUNT, 3, "frames started");
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted");
  endtask

  // Reset values, access types, APPLY and the clamps
  task automatic run_regs();
    logic [31:0] expected;
    logic [31:0] pattern;
    logic [31:0] data;
    deadline_ns = 3.0e6;
    load_image(IMAGE_WORK0);
    if (windows != EXPECTED_WINDOWS)
      fail($sformatf("WINDOWS is %0d, expected %0d", windows, EXPECTED_WINDOWS));

    // Reset values
    for (int a = 0; a < 256; a++)
      reg_check(a, reset_value(a), "reset value");

    // All ones to every address but APPLY
    for (int a = 0; a < 256; a++)
      if (a != ADDR_APPLY)
        reg_write_word(a, 32'hFFFFFFFF);
    for (int a = 0; a < 256; a++) begin
      expected = writable_mask(a);
      if (a == ADDR_ID || a == ADDR_WINDOWS)
        expected = reset_value(a);
      reg_check(a, expected, "after all ones");
    end

    // Both polarities of a pattern on the programmed registers
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int a = 0; a < 256; a++) begin
        pattern = (32'hA5C3_5A3C ^ {4{8'(a)}}) ^ {32{polarity[0]}};
        if (writable_mask(a) != 0)
          reg_write_word(a, pattern);
      end
      for (int a = 0; a < 256; a++) begin
        pattern = (32'hA5C3_5A3C ^ {4{8'(a)}}) ^ {32{polarity[0]}};
        if (writable_mask(a) != 0)
          reg_check(a, pattern & writable_mask(a), "pattern");
      end
    end

    // Zeros, then ones, to every other address but APPLY leave the pattern as it was
    for (int fill = 0; fill < 2; fill++) begin
      for (int a = 0; a < 256; a++)
        if (writable_mask(a) == 0 && a != ADDR_APPLY)
          reg_write_word(a, {32{fill[0]}});
      for (int a = 0; a < 256; a++) begin
        pattern = ~(32'hA5C3_5A3C ^ {4{8'(a)}});
        if (writable_mask(a) != 0)
          reg_check(a, pattern & writable_mask(a), "pattern after writes to other addresses");
      end
    end
    reg_write_word(ADDR_CTRL, 32'h0);

    // APPLY, LOCKED_WRITE and W1C
    reg_write_word(ADDR_APPLY, 32'h0);
    reg_check(ADDR_APPLY, 32'h0, "APPLY after writing 0");
    write_settings(SET_CLAMPME);
    reg_write_word(ADDR_APPLY, 32'h1);
    load_settings.push_back(SET_CLAMPME);
    load_frames.push_back(-1);
    reg_check(ADDR_APPLY, 32'h1, "APPLY after writing 1");
    reg_write_word(ADDR_APPLY, 32'h0);
    reg_check(ADDR_APPLY, 32'h1, "APPLY after writing 0 while pending");
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_write_word(8'h70, 32'hFFFFFFFF);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b0, "writes outside 0x10 to 0x6F while pending");
    reg_write_word(8'h20, 32'hFFFFFFFF);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b1, "write to unused 0x20 while pending");
    reg_write_word(ADDR_STATUS, 32'h4);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b0, "LOCKED_WRITE after W1C");
    reg_write_word(ADDR_SETTINGS_LAST, 32'hFFFFFFFF);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b1, "write to the last origin address while pending");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_write_word(ADDR_RADIUS, 32'h00000204);
    reg_write_word(ADDR_WIN_ORIGIN + 5, 32'h00001234);
    reg_write_word(ADDR_WIN_ENABLE0, 32'h0);
    reg_write_word(ADDR_MATRIX1, 32'h12345678);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b1, "settings writes while pending");
    check_registers("settings after locked writes", 8'hFF, SET_CLAMPME);
    reg_write_word(ADDR_STATUS, 32'h0);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b1, "STATUS after writing 0");
    reg_write_word(ADDR_STATUS, 32'hFFFFFFFB);
    check_status_bit(STATUS_LOCKED_WRITE, 1'b1, "STATUS after writing 1 to other bits");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after clearing LOCKED_WRITE");

    // One frame with the clamped settings, read back as written
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
      end
      begin
        await_load(1);
        check_registers("settings after the load", 8'hFF, SET_CLAMPME);
        wait_pixel(1, 40000);
        reg_check(ADDR_STATUS, 32'h100, "STATUS while bank 0 captures", 32'h707);
        wait_pixel(1, PIXELS - 1);
        #20000;
        reg_check(ADDR_STATUS, 32'h500, "STATUS while bank 0 is fitted", 32'h707);
      end
    join
    drain();

    reg_check(ADDR_FRAME_COUNT, 1, "frames started");
    reg_check(ADDR_FRAME_SKIP, 0, "frames skipped");
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted");
    reg_check(ADDR_APPLY_FRAME, 1, "APPLY_FRAME");
    reg_check(ADDR_APPLY, 0, "APPLY after the load");
    reg_read_word(ADDR_DISK_CYCLES_MAX, data);
    if (data == 0)
      fail("DISK_CYCLES_MAX is zero after a frame");
    reg_write_word(ADDR_DISK_CYCLES_MAX, 32'h5A5A5A5A);
    reg_check(ADDR_DISK_CYCLES_MAX, 0, "DISK_CYCLES_MAX after a write");
    reg_read_word(ADDR_PASS_GAP_MAX, data);
    if (data == 0)
      fail("PASS_GAP_MAX is zero after a frame");
    reg_write_word(ADDR_PASS_GAP_MAX, 32'h0);
    reg_check(ADDR_PASS_GAP_MAX, 0, "PASS_GAP_MAX after a write");
    reg_check(ADDR_ID, ID_VALUE, "ID");
  endtask

  // Core reset in mid-frame and mid-transfer
  task automatic run_reset_core();
    logic [31:0] data;
    bit          completed;
    deadline_ns = 3.0e6;
    load_image(IMAGE_WORK1);
    load_image(IMAGE_CORNER);
    ready_mode = READY_HIGH;
    apply_settings(SET_CORNER);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        send_frame(IMAGE_WORK1, 0, 49999);
        wait_gate();
        expect_frame(1, IMAGE_CORNER);
        send_frame(IMAGE_CORNER);
      end
      begin
        await_load(1);
        wait_pixel(1, 30000);

        // The write waits through the reset and is carried out after it
        fork
          transfer(1'b1, ADDR_WIN_ORIGIN + 3, 32'h00003A2B, data, completed);
          begin
            @(request_raised);
            #13.3;
            pulse_reset(1'b1, 1'b0, 1'b0, 1000000);
          end
        join
        if (!completed)
          fail("write across rst_core_n not completed");
        else if (ack_time < reset_release_time)
          fail("write across rst_core_n acknowledged before the reset ended");
        note("register readback after rst_core_n");
        reg_check(ADDR_WIN_ORIGIN + 3, 32'h00003A2B, "write carried out after rst_core_n");
        check_registers("reset values after rst_core_n", ADDR_WIN_ORIGIN + 3);
        for (int a = ADDR_CTRL; a <= ADDR_PASS_GAP_MAX; a++)
          if (a != ADDR_WINDOWS)
            reg_check(a, 0, "control and counters after rst_core_n");

        // A read raised as the reset ends
        fork
          pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_PS);
          begin
            @(reset_released);
            transfer(1'b0, ADDR_WIN_ORIGIN + 3, 32'h0, data, completed, 1'b1);
          end
        join
        if (!completed || data !== 32'h00000606)
          fail($sformatf("read in the first cycle after rst_core_n returned %h", data));
        check_registers("reset values after the second rst_core_n");
        reg_check(ADDR_STATUS, 0, "STATUS after the second rst_core_n");

        // A good frame, isolated, with the corner windows
        apply_settings(SET_CORNER);
        reg_write_word(ADDR_CTRL, 32'h1);
        frame_gate = 1'b1;
        await_load(1);
      end
    join
    drain();
    reg_check(ADDR_FRAME_COUNT, 1, "frames started");
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted");
  endtask

  // Pixel reset in mid-frame and mid-transfer
  task automatic run_reset_pix();
    logic [31:0] data;
    bit          completed;
    deadline_ns = 4.0e6;
    load_image(IMAGE_CLIP);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    apply_settings(SET_CLIP);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        send_frame(IMAGE_CLIP);
        send_frame(IMAGE_CLIP, 1);
        if (restart_frame) begin
          expect_frame(2, IMAGE_CLIP);
          send_frame(IMAGE_CLIP);
        end
      end
      begin
        await_load(1);
        wait_pixel(1, 30000);

        // Frame 1 is cut by the reset, and the next frame starts as it ends
        fork
          transfer(1'b1, ADDR_WIN_ORIGIN + 12, 32'h00005C17, data, completed);
          begin
            @(request_raised);
            #107.1;
            pulse_reset(1'b0, 1'b1, 1'b0, 1000000);
            stop_frame = 1'b1;
            drive_pixel(IMAGE_CLIP, 0, 1'b1, 1'b1);
          end
        join
        if (!completed)
          fail("write across rst_pix_n not completed");
        reg_check(ADDR_WIN_ORIGIN + 12, 32'h00005C17, "write across rst_pix_n");
        reg_check(ADDR_CTRL, 1, "CTRL after rst_pix_n");
        reg_check(ADDR_APPLY_FRAME, 1, "APPLY_FRAME after rst_pix_n");
        check_registers("settings after rst_pix_n", ADDR_WIN_ORIGIN + 12, SET_CLIP);

        // Whether the frame that starts in the first cycle is taken
        wait_pixel(2, 3000);
        reg_read_word(ADDR_FRAME_COUNT, data);
        // Pixels in the first clk_pix cycles after the release are discarded
        if (data == 2) begin
          fail("frame starting in the first clk_pix cycle after rst_pix_n was captured");
          expect_frame(2, IMAGE_CLIP);
        end else begin
          if (data != 1)
            fail($sformatf("FRAME_COUNT is %0d after rst_pix_n", data));
          restart_frame = 1'b1;
          stop_frame = 1'b1;
        end
        reg_check(ADDR_FRAME_ABORT, 1, "frame cut by rst_pix_n");
        check_status_bit(STATUS_FIFO_OVERFLOW, 1'b0, "pixels during rst_pix_n");
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "pixels discarded after rst_pix_n");
      end
    join
    drain();
    reg_check(ADDR_FRAME_COUNT, 2, "frames started");
    reg_check(ADDR_FRAME_ABORT, 1, "frames aborted");
    run_test_mode_resets();
  endtask

  // Resets in test mode, where they bypass the synchronizers
  task automatic run_test_mode_resets();
    logic [31:0] data;
    bit          completed;
    int          serial;
    test_mode = 1'b1;
    reg_check(ADDR_ID, ID_VALUE, "ID in test mode");
    reg_check(ADDR_CTRL, 1, "CTRL in test mode");

    // rst_cfg_n, then a read in the first cycle after it
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
    transfer(1'b0, ADDR_APPLY_FRAME, 32'h0, data, completed, 1'b1);
    if (!completed || data !== 32'h1)
      fail($sformatf("read in the first cycle after rst_cfg_n in test mode returned %h", data));
    reg_check(ADDR_CTRL, 1, "CTRL after rst_cfg_n in test mode");

    // rst_pix_n in mid-frame aborts the capture, and the next frame is captured
    serial = pixel_frame + 1;
    frame_gate = 1'b0;
    fork
      begin
        send_frame(IMAGE_CLIP, 0, 39999);
        wait_gate();
        expect_frame(4, IMAGE_CLIP);
        send_frame(IMAGE_CLIP);
      end
      begin
        wait_pixel(serial, 30000);
        pulse_reset(1'b0, 1'b1, 1'b0, 1000000);
        wait_pixel(serial, 39999);
        #2000;
        reg_check(ADDR_FRAME_COUNT, 3, "frames started in test mode");
        reg_check(ADDR_FRAME_ABORT, 2, "capture cut by rst_pix_n in test mode");
        reg_check(ADDR_STATUS, 32'h0, "STATUS after rst_pix_n in test mode", 32'h703);
        frame_gate = 1'b1;
      end
    join
    drain();
    reg_check(ADDR_FRAME_COUNT, 4, "frames started in test mode");
    reg_check(ADDR_FRAME_ABORT, 2, "frames aborted in test mode");

    // rst_core_n clears the register file and the counters
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_PS);
    check_registers("reset values after rst_core_n in test mode");
    for (int a = ADDR_CTRL; a <= ADDR_PASS_GAP_MAX; a++)
      if (a != ADDR_WINDOWS)
        reg_check(a, 0, "control and counters after rst_core_n in test mode");
    test_mode = 1'b0;
  endtask

  // Register reset in mid-frame and mid-transfer
  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] readback;
    bit          completed;
    bit          read_completed;
    deadline_ns = 3.0e6;
    load_image(IMAGE_EDGE);
    ready_mode = READY_HIGH;
    apply_settings(SET_EDGE);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_EDGE);
        send_frame(IMAGE_EDGE);
      end
      begin
        await_load(1);
        wait_pixel(1, 20000);

        // Reset before the acknowledge, then a read as it ends
        old_value = settings_value(SET_EDGE, ADDR_WIN_ORIGIN + 7);
        fork
          transfer(1'b1, ADDR_WIN_ORIGIN + 7, 32'h00004D21, data, completed);
          begin
            @(request_raised);
            #159.1;
            pulse_reset(1'b0, 1'b0, 1'b1, 1000000);
            transfer(1'b0, ADDR_WIN_ORIGIN + 7, 32'h0, readback, read_completed, 1'b1);
          end
        join
        if (!read_completed)
          fail("read in the first cycle after rst_cfg_n not completed");
        else if (completed && readback !== 32'h00004D21)
          fail($sformatf("acknowledged write lost by rst_cfg_n, reads %h", readback));
        else if (readback !== 32'h00004D21 && readback !== old_value)
          fail($sformatf("write cut by rst_cfg_n left %h, expected %h or %h", readback,
                         old_value, 32'h00004D21));
        else
          note($sformatf("write cut by rst_cfg_n was %s", readback === old_value ?
                         "dropped" : "applied"));

        // Reset while reg_ack is high, then a write as it ends
        fork
          transfer(1'b1, ADDR_WIN_ORIGIN + 8, 32'h00006E42, data, completed, 1'b0, 6);
          begin
            @(ack_seen);
            #61.7;
            pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
            transfer(1'b1, ADDR_WIN_ORIGIN + 9, 32'h00007F53, data, read_completed, 1'b1);
          end
        join
        if (!read_completed)
          fail("write in the first cycle after rst_cfg_n not completed");
        reg_check(ADDR_WIN_ORIGIN + 8, 32'h00006E42, "write acknowledged before rst_cfg_n");
        reg_check(ADDR_WIN_ORIGIN + 9, 32'h00007F53, "write in the first cycle after rst_cfg_n");

        // The register file keeps its contents
        for (int a = ADDR_RADIUS; a <= ADDR_WIN_ENABLE1; a++)
          reg_check(a, settings_value(SET_EDGE, a), "settings after rst_cfg_n");
        for (int k = 10; k < windows; k++)
          reg_check(ADDR_WIN_ORIGIN + k, settings_value(SET_EDGE, ADDR_WIN_ORIGIN + k),
                    "settings after rst_cfg_n");
        reg_check(ADDR_CTRL, 1, "CTRL after rst_cfg_n");
        reg_check(ADDR_APPLY, 0, "APPLY after rst_cfg_n");
        reg_check(ADDR_APPLY_FRAME, 1, "APPLY_FRAME after rst_cfg_n");
        reg_check(ADDR_FRAME_COUNT, 1, "FRAME_COUNT after rst_cfg_n");
        reg_check(ADDR_ID, ID_VALUE, "ID after rst_cfg_n");
      end
    join
    drain();
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted");
  endtask

  // One reset trial of the sweep: a write, a reset of the minimum length, the first access
  task automatic reset_trial(input int kind, input int position, input int trial);
    bit          core;
    bit          pixel;
    bit          bridge;
    int          window;
    int          other;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] observed;
    bit          completed;
    bit          first_completed;
    bit          host_done;
    bit          first_done;
    bit          allow_old;
    bit          allow_value;
    bit          allow_reset;
    realtime     write_request;
    realtime     write_ack;
    longint      phase_ps;

    core = kind >= 2;
    pixel = kind == 0 || kind == 3;
    bridge = kind == 1 || kind == 3;
    window = trial % windows;
    other = (trial + 7) % windows;
    old_value = origin_shadow[window];
    value = {16'h0, 8'(8'h20 + trial), 8'(8'h90 + trial)};
    other_value = {16'h0, 8'(8'h60 + trial), 8'(8'h31 + trial)};
    phase_ps = (longint'(trial) * 13370) % CFG_PERIOD_PS;
    host_done = 1'b0;
    first_done = 1'b0;
    completed = 1'b0;
    write_ack = 0.0;

    cfg_cycle();
    fork
      begin
        if (position < 0)
          repeat (-position) cfg_cycle();
        transfer(1'b1, ADDR_WIN_ORIGIN + window, value, data, completed);
        write_request = request_time;
        write_ack = ack_time;
        host_done = 1'b1;
      end
      begin
        if (position >= 0) begin
          @(request_raised);
          #((position * CFG_PERIOD_PS + phase_ps) / 1000.0);
        end else begin
          #(phase_ps / 1000.0);
        end
        pulse_reset(core, pixel, bridge, RESET_MIN_PS);
        if (host_done) begin
          if (trial % 2 == 0)
            transfer(1'b0, ADDR_WIN_ORIGIN + window, 32'h0, first_data, first_completed, 1'b1);
          else
            transfer(1'b1, ADDR_WIN_ORIGIN + other, other_value, first_data, first_completed,
                     1'b1);
          first_done = 1'b1;
        end
      end
    join
    if (!first_done) begin
      if (trial % 2 == 0)
        transfer(1'b0, ADDR_WIN_ORIGIN + window, 32'h0, first_data, first_completed);
      else
        transfer(1'b1, ADDR_WIN_ORIGIN + other, other_value, first_data, first_completed);
    end
    if (!first_completed)
      fail($sformatf("trial %0d: first access after %s not completed", trial,
                     reset_name(kind)));

    // Outcomes allowed for the write
    allow_old = 1'b0;
    allow_value = 1'b0;
    allow_reset = 1'b0;
    case (kind)
      0: begin
        allow_value = 1'b1;
        if (!completed)
          fail($sformatf("trial %0d: write across rst_pix_n not completed", trial));
      end
      1: begin
        allow_value = 1'b1;
        allow_old = !completed;
      end
      2: begin
        // An acknowledge seen before the reset ends means the access was done before it
        if (!completed)
          fail($sformatf("trial %0d: write across rst_core_n not completed", trial));
        if (write_ack > reset_release_time)
          allow_value = 1'b1;
        else
          allow_reset = 1'b1;
      end
      default: begin
        if (completed && write_request >= reset_release_time)
          allow_value = 1'b1;
        else
          allow_reset = 1'b1;
      end
    endcase

    if (core) begin
      for (int k = 0; k < 64; k++)
        origin_shadow[k] = k < windows ? 32'h00000606 : 32'h0;
      grad_expected = 32'h4;
    end
    if (trial % 2 == 0) begin
      observed = first_data;
    end else begin
      origin_shadow[other] = other_value;
      reg_read_word(ADDR_WIN_ORIGIN + window, observed);
      reg_check(ADDR_WIN_ORIGIN + other, other_value, $sformatf(
                "trial %0d: write in the first cycle after the reset", trial));
    end
    if (!((allow_value && observed === value) || (allow_old && observed === old_value) ||
          (allow_reset && observed === 32'h00000606)))
      fail($sformatf("trial %0d (%s, position %0d): origin %0d reads %h; allowed %s%s%s",
                     trial, reset_name(kind), position, window, observed,
                     allow_value ? $sformatf("written %h ", value) : "",
                     allow_old ? $sformatf("old %h ", old_value) : "",
                     allow_reset ? "reset 00000606" : ""));
    origin_shadow[window] = observed;
    if (observed === value)
      outcomes[kind][0]++;
    else if (allow_reset)
      outcomes[kind][2]++;
    else
      outcomes[kind][1]++;
    if (completed && write_ack > reset_assert_time && write_ack < reset_release_time)
      outcomes[kind][3]++;

    // Registers that only a core reset clears
    reg_check(ADDR_GRAD_SHIFT, grad_expected, $sformatf("trial %0d: GRAD_SHIFT", trial));
    if (core) begin
      reg_check(ADDR_CTRL, 0, $sformatf("trial %0d: CTRL after the reset", trial));
      reg_write_word(ADDR_GRAD_SHIFT, 32'h6);
      reg_write_word(ADDR_CTRL, 32'h1);
      grad_expected = 32'h6;
    end
    check_status_bit(STATUS_FIFO_OVERFLOW, 1'b0, $sformatf("trial %0d: no overflow", trial));
  endtask

  // One point of the reset sweep across the FIFO
  // A pix_sof pixel is written at a clk_pix edge, and the reset falls in core cycle `cycle` of
  // the word's crossing while row 0 goes on streaming through it. The word may be taken or
  // discarded, but never taken twice, and no pixel of the stream may overflow the FIFO or count as
  // a line error.
  int          fifo_hits [2][8];
  int          fifo_taken [8];
  longint      fifo_first [2][8];
  longint      fifo_last [2][8];

  // First clk_core rising edge after t
  function automatic longint next_core_rise(longint t);
    if (t < CORE_PHASE_PS)
      return CORE_PHASE_PS;
    return CORE_PHASE_PS + ((t - CORE_PHASE_PS) / core_period_ps + 1) * core_period_ps;
  endfunction

  // The word waits for the clk_pix edge, of the next 16, that lies farthest from every clk_core
  // rising edge, so that core cycle 0 holds two trials at any ratio that drifts. Trials stand at
  // one quarter and three quarters of their core cycle, measured from the edges that bound it.
  task automatic fifo_trial(input bit core, input int cycle_placed, input bit late, input int trial);
    longint      pix_edge_ps;
    longint      word_edge_ps;
    longint      gap_ps;
    longint      room_ps;
    longint      best_room_ps;
    longint      cycle_start_ps;
    longint      cycle_length_ps;
    longint      offset_ps;
    longint      fall_ps;
    int          wait_cycles;
    logic [31:0] count_before;
    logic [31:0] abort_before;
    logic [31:0] count;
    logic [31:0] abort;
    realtime     write_time;
    realtime     reset_offset;
    longint      write_edges;
    longint      cycle;
    bit          stream_done;
    bit          taken;
    string       name;
    string       outcome;

    name = core ? "rst_core_n" : "rst_pix_n";
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_read_word(ADDR_FRAME_COUNT, count_before);
    reg_read_word(ADDR_FRAME_ABORT, abort_before);

    // The word's clk_pix edge
    pix_cycle();
    wait_cycles = 0;
    best_room_ps = -1;
    gap_ps = 0;
    for (int i = 0; i < 16; i++) begin
      pix_edge_ps = PIX_PHASE_PS + 2 * PIX_HALF_PS * (pix_edges + i);
      room_ps = next_core_rise(pix_edge_ps) - pix_edge_ps;
      if (core_period_ps - room_ps < room_ps)
        room_ps = core_period_ps - room_ps;
      if (room_ps > best_room_ps) begin
        best_room_ps = room_ps;
        wait_cycles = i;
        gap_ps = next_core_rise(pix_edge_ps) - pix_edge_ps;
      end
    end
    if (best_room_ps < 200)
      fail($sformatf("fifo trial %0d: no clk_pix edge of the next 16 lies 200 ps from every clk_core edge",
                     trial));
    repeat (wait_cycles) pix_cycle();
    word_edge_ps = PIX_PHASE_PS + 2 * PIX_HALF_PS * pix_edges;
    if (cycle_placed == 0) begin
      cycle_start_ps = 0;
      cycle_length_ps = gap_ps;
    end else begin
      cycle_start_ps = gap_ps + longint'(cycle_placed - 1) * core_period_ps;
      cycle_length_ps = core_period_ps;
    end
    offset_ps = cycle_start_ps + (late ? 3 : 1) * cycle_length_ps / 4;

    // The word, then the reset
    drive_pixel(IMAGE_LATTICE, 0, 1'b1, 1'b1);
    @(posedge clk_pix);
    write_time = $realtime;
    write_edges = core_edges;
    if (now_ps() != word_edge_ps)
      fail($sformatf("fifo trial %0d: the word's clk_pix edge came at %0d ps, not at %0d ps", trial,
                     now_ps(), word_edge_ps));
    stream_done = 1'b0;
    fork
      begin
        #1;
        for (int index = 1; !stream_done; index++) begin
          drive_pixel(IMAGE_LATTICE, index, 1'b0, 1'b0);
          pix_cycle();
        end
        drive_idle();
      end
      begin
        #(offset_ps / 1000.0);
        pulse_reset(core, !core, 1'b0, RESET_MIN_PS);
        repeat (5) pix_cycle();
        stream_done = 1'b1;
      end
      begin
        while (rst_core_n !== 1'b0 && rst_pix_n !== 1'b0)
          @(rst_core_n or rst_pix_n or rst_cfg_n);
        reset_offset = $realtime - write_time;
        cycle = core_edges - write_edges;
      end
    join
    if (cycle > 7)
      cycle = 7;
    fifo_hits[core][cycle]++;
    fall_ps = longint'(reset_offset * 1000.0) - cycle_start_ps;
    if (cycle != cycle_placed)
      fail($sformatf("fifo trial %0d: %s fell in core cycle %0d, placed in %0d", trial, name, cycle,
                     cycle_placed));
    if (fall_ps < fifo_first[core][cycle])
      fifo_first[core][cycle] = fall_ps;
    if (fall_ps > fifo_last[core][cycle])
      fifo_last[core][cycle] = fall_ps;

    // What the reset left
    reg_read_word(ADDR_FRAME_COUNT, count);
    reg_read_word(ADDR_FRAME_ABORT, abort);
    taken = 1'b0;
    outcome = "counters cleared";
    if (core) begin
      if (count !== 32'h0 || abort !== 32'h0)
        fail($sformatf("fifo trial %0d: FRAME_COUNT %0d, FRAME_ABORT %0d after rst_core_n", trial,
                       count, abort));
      reg_check(ADDR_CTRL, 32'h0, $sformatf("fifo trial %0d: CTRL after rst_core_n", trial));
      reg_write_word(ADDR_CTRL, 32'h1);
    end else begin
      taken = count != count_before;
      if (count - count_before > 1 || abort - abort_before != count - count_before)
        fail($sformatf("fifo trial %0d: FRAME_COUNT %0d to %0d, FRAME_ABORT %0d to %0d across rst_pix_n",
                       trial, count_before, count, abort_before, abort));
      outcome = "word discarded";
      if (taken) begin
        outcome = "word taken";
        fifo_taken[cycle]++;
      end
      if (cycle >= 6 && !taken)
        fail($sformatf("fifo trial %0d: word written %0d core cycles before rst_pix_n was not taken",
                       trial, cycle));
    end
    note($sformatf("fifo trial %0d: %s %0d ps after the word's clk_pix edge, in core cycle %0d, %0d ps into it: %s",
                   trial, name, longint'(reset_offset * 1000.0), cycle, fall_ps, outcome));
    reg_check(ADDR_STATUS, 32'h0, $sformatf("fifo trial %0d: STATUS after %s", trial, name), 32'h703);

    // The FIFO afterwards: a frame start and three more pixels of row 0
    pix_cycle();
    for (int index = 0; index < 4; index++) begin
      drive_pixel(IMAGE_LATTICE, index, index == 0, index == 0);
      pix_cycle();
    end
    drive_idle();
    reg_check(ADDR_FRAME_COUNT, count + 1, $sformatf("fifo trial %0d: frame start after %s", trial,
                                                     name));
    reg_check(ADDR_STATUS, 32'h0, $sformatf("fifo trial %0d: pixels after %s", trial, name), 32'h3);
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_check(ADDR_FRAME_ABORT, abort + 1, $sformatf("fifo trial %0d: capture ended by CTRL", trial));
  endtask

  // Resets at the minimum length, swept across a register transfer
  task automatic run_reset_min();
    logic [31:0] data;
    int          trial;
    int          started;
    deadline_ns = 3.0e6;
    load_image(IMAGE_LATTICE);
    load_image(IMAGE_WORK2);
    ready_mode = READY_HIGH;
    for (int k = 0; k < 64; k++)
      origin_shadow[k] = k < windows ? 32'h00000606 : 32'h0;
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 4; i++)
        outcomes[kind][i] = 0;
    reg_write_word(ADDR_GRAD_SHIFT, 32'h6);
    grad_expected = 32'h6;
    reg_write_word(ADDR_CTRL, 32'h1);
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on)
          send_frame(IMAGE_LATTICE, 0, 256 * (2 + $urandom % 12) - 1);
      end
      begin
        trial = 0;
        for (int kind = 0; kind < 4; kind++)
          for (int position = -4; position < 12; position++) begin
            reset_trial(kind, position, trial);
            trial++;
          end
        for (int kind = 0; kind < 4; kind++)
          note($sformatf("%s: write applied %0d, dropped %0d, cleared %0d, acknowledged in reset %0d",
                         reset_name(kind), outcomes[kind][0], outcomes[kind][1],
                         outcomes[kind][2], outcomes[kind][3]));
        traffic_on = 1'b0;
      end
    join

    // The same resets swept across a pixel word's crossing of the FIFO, two trials in each core
    // cycle from the word's clk_pix edge to seven core cycles after it
    reg_write_word(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fifo_hits[kind][i] = 0;
        fifo_first[kind][i] = 64'd1 << 40;
        fifo_last[kind][i] = -1;
      end
      fifo_taken[i] = 0;
    end
    trial = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int point = 0; point < 16; point++) begin
        fifo_trial(kind == 1, point / 2, point % 2 == 1, trial);
        trial++;
      end
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 8; i++) begin
        if (fifo_hits[kind][i] == 0)
          fail($sformatf("the FIFO sweep of %s missed core cycle %0d", kind ? "rst_core_n" :
                         "rst_pix_n", i));
        else if (fifo_hits[kind][i] < 2 || fifo_last[kind][i] - fifo_first[kind][i] < 50)
          fail($sformatf("the FIFO sweep of %s met core cycle %0d at one point only", kind ?
                         "rst_core_n" : "rst_pix_n", i));
      end
    for (int i = 0; i < 8; i++)
      note($sformatf("FIFO sweep, core cycle %0d: rst_pix_n %0d trials (word taken in %0d), rst_core_n %0d trials",
                     i, fifo_hits[0][i], fifo_taken[i], fifo_hits[1][i]));
    reg_write_word(ADDR_CTRL, 32'h1);
    note($sformatf("%0d reset edges, the nearest %0d ps from a clock edge", reset_edges,
                   longint'(reset_edge_nearest * 1000.0)));

    // A good frame afterwards
    #5000;
    reg_read_word(ADDR_FRAME_COUNT, data);
    started = int'(data);
    apply_settings(SET_CLIP);
    fork
      begin
        expect_frame(started + 1, IMAGE_WORK2);
        send_frame(IMAGE_WORK2);
      end
      await_load(started + 1);
    join
    drain();
  endtask

  // Resets at the minimum length from a random start state
  // The simulator fills the engine's flops and SRAM words at random. The resets are released at
  // time zero, before any clock edge, so that each reset below is the first to meet that state.
  task automatic run_random_start();
    logic [31:0] data;
    bit          completed;
    bit          read_done;
    int          seed;
    int          serial;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_cfg_n = 1'b1;
    deadline_ns = 2.5e6;

    // The engine's own assertions hold only after a reset, so they are off until rst_cfg_n and
    // rst_core_n have both acted
    $assertoff;
    print_reset_edges = 1'b1;
    if ($value$plusargs("start_seed=%d", seed))
      note($sformatf("random start seed %0d", seed));
    else
      note("no random start seed given");
    load_image(IMAGE_LATTICE);
    load_image(IMAGE_WORK1);

    // Every reset synchronizer releases in the free run, so that each reset below gives its
    // domain a falling edge
    #400;

    // rst_cfg_n alone: reg_ack and reg_rdata stay zero through it
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, RESET_MIN_PS);
      begin
        while (rst_cfg_n !== 1'b0)
          @(rst_core_n or rst_pix_n or rst_cfg_n);
        while (rst_cfg_n === 1'b0) begin
          @(posedge clk_cfg or posedge rst_cfg_n);
          if (rst_cfg_n === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
            fail($sformatf("reg_ack %b, reg_rdata %h during rst_cfg_n", reg_ack, reg_rdata));
        end
      end
    join

    // A read in the first cycle after it. The core side has not been reset yet and may hold a
    // random access that never ends, so after 20 cycles the core reset is given and the read must
    // then be carried out.
    read_done = 1'b0;
    fork
      begin
        transfer(1'b0, ADDR_ID, 32'h0, data, completed, 1'b1);
        read_done = 1'b1;
      end
      begin
        repeat (20) cfg_cycle();
        if (!read_done) begin
          note("read after rst_cfg_n waits for the core side, so rst_core_n is given");
          pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_PS);
        end
      end
    join
    if (!completed || data !== ID_VALUE)
      fail($sformatf("read of ID in the first cycle after rst_cfg_n returned %h", data));

    // rst_core_n alone, with a read raised as it ends
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, RESET_MIN_PS);
      begin
        while (rst_core_n !== 1'b0)
          @(rst_core_n or rst_pix_n or rst_cfg_n);
        #20;
        armed = 1'b1;
      end
      begin
        @(reset_released);
        transfer(1'b0, ADDR_GRAD_SHIFT, 32'h0, data, completed, 1'b1);
      end
    join
    if (!completed || data !== 32'h4)
      fail($sformatf("read of GRAD_SHIFT in the first cycle after rst_core_n returned %h", data));
    $asserton;
    reg_read_word(ADDR_WINDOWS, data);
    windows = int'(data);
    if (windows < 17 || windows > 48) begin
      fail($sformatf("WINDOWS reads %0d", windows));
      windows = EXPECTED_WINDOWS;
    end
    select_windows();
    check_registers("reset values after rst_core_n");
    for (int a = ADDR_CTRL; a <= ADDR_PASS_GAP_MAX; a++)
      if (a != ADDR_WINDOWS)
        reg_check(a, 0, "control, status and counters after rst_core_n");

    // rst_pix_n alone in mid-frame, with a read raised as it ends
    reg_write_word(ADDR_GRAD_SHIFT, 32'h6);
    reg_write_word(ADDR_CTRL, 32'h1);
    serial = pixel_frame + 1;
    fork
      send_frame(IMAGE_LATTICE, 0, 2559);
      begin
        wait_pixel(serial, 1500);
        pulse_reset(1'b0, 1'b1, 1'b0, RESET_MIN_PS);
        transfer(1'b0, ADDR_FRAME_ABORT, 32'h0, data, completed, 1'b1);
      end
    join
    if (!completed || data !== 32'h1)
      fail($sformatf("read of FRAME_ABORT in the first cycle after rst_pix_n returned %h", data));
    reg_check(ADDR_FRAME_COUNT, 1, "frames started before rst_pix_n");
    reg_check(ADDR_CTRL, 1, "CTRL after rst_pix_n");
    reg_check(ADDR_GRAD_SHIFT, 6, "GRAD_SHIFT after rst_pix_n");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after rst_pix_n", 32'h703);

    // All three in mid-frame, with a write raised as they end
    serial = pixel_frame + 1;
    fork
      send_frame(IMAGE_LATTICE, 0, 2559);
      begin
        wait_pixel(serial, 1500);
        pulse_reset(1'b1, 1'b1, 1'b1, RESET_MIN_PS);
        transfer(1'b1, ADDR_WIN_ORIGIN + 5, 32'h00002B3C, data, completed, 1'b1);
      end
    join
    if (!completed)
      fail("write in the first cycle after all three resets not completed");
    reg_check(ADDR_WIN_ORIGIN + 5, 32'h00002B3C, "write raised as all three resets ended");
    check_registers("reset values after all three resets", ADDR_WIN_ORIGIN + 5);
    for (int a = ADDR_CTRL; a <= ADDR_PASS_GAP_MAX; a++)
      if (a != ADDR_WINDOWS)
        reg_check(a, 0, "control, status and counters after all three resets");

    // A checked frame
    ready_mode = READY_HIGH;
    apply_settings(SET_EDGE);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
      end
      await_load(1);
    join
    drain();
    reg_check(ADDR_FRAME_COUNT, 1, "frames started after the resets");
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted after the resets");
    note($sformatf("%0d reset edges, the nearest %0d ps from a clock edge", reset_edges,
                   longint'(reset_edge_nearest * 1000.0)));
  endtask

  // Reader held off so that exactly one frame finds no free bank
  task automatic run_skip();
    deadline_ns = 5.0e6;
    load_image(IMAGE_WORK0);
    load_image(IMAGE_WORK1);
    load_image(IMAGE_WORK2);
    load_image(IMAGE_CORNER);
    ready_mode = READY_LOW;
    apply_settings(SET_WORK);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        expect_frame(2, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
        send_frame(IMAGE_WORK2);
        expect_frame(4, IMAGE_CORNER);
        send_frame(IMAGE_CORNER);
      end
      begin
        await_load(1);

        // Pending through the skipped frame, so frame 4 loads it
        wait_pixel(2, 1000);
        apply_settings(SET_CORNER);

        wait_pixel(3, 1500);
        reg_check(ADDR_STATUS, 32'h700, "STATUS as frame 3 starts", 32'h700);
        reg_check(ADDR_FRAME_SKIP, 1, "frame 3 skipped");
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        await_load(4);
      end
    join
    drain();
    reg_check(ADDR_FRAME_SKIP, 1, "frames skipped");
    reg_check(ADDR_FRAME_COUNT, 4, "frames started");
    reg_check(ADDR_FRAME_ABORT, 0, "frames aborted");
  endtask

  // ENABLE cleared in mid-frame and set again, then cleared after a frame's last pixel
  task automatic run_disable();
    deadline_ns = 4.0e6;
    load_image(IMAGE_WORK0);
    load_image(IMAGE_WORK1);
    load_image(IMAGE_LATTICE);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    apply_settings(SET_WORK_B);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        send_frame(IMAGE_WORK0, 0, 39999);
        expect_frame(2, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
        wait_gate();
        send_frame(IMAGE_LATTICE, 0, 4999);
        host_step = 1;
      end
      begin
        await_load(1);
        wait_pixel(1, 15000);
        reg_write_word(ADDR_CTRL, 32'h0);
        #3000;
        reg_check(ADDR_FRAME_ABORT, 1, "capture aborted by ENABLE");
        reg_check(ADDR_STATUS, 32'h0, "bank freed by the abort", 32'h707);
        wait_pixel(1, 25000);
        reg_write_word(ADDR_CTRL, 32'h1);

        // Frame 2's pixels have all arrived, so it is not aborted
        wait_pixel(2, PIXELS - 1);
        repeat (3) pix_cycle();
        reg_write_word(ADDR_CTRL, 32'h0);
        frame_gate = 1'b1;
        wait_step(1);
        #3000;
        reg_check(ADDR_FRAME_COUNT, 2, "frames started, none while disabled");
        reg_check(ADDR_FRAME_ABORT, 1, "frames aborted");
      end
    join
    drain();
    check_status_bit(STATUS_FIFO_OVERFLOW, 1'b0, "after disable and enable");
    check_status_bit(STATUS_LINE_ERROR, 1'b0, "pixels discarded while disabled");
  endtask

  // Cases from the design review: disks past the score range, an edge, clipped rings and hot
  // pixels, singular fits
  task automatic run_review();
    longint last_edge [2];
    longint latency [2];
    deadline_ns = 5.5e6;
    load_image(IMAGE_RIM);
    load_image(IMAGE_EDGE);
    load_image(IMAGE_CLIP);
    load_image(IMAGE_FLAT);
    load_image(IMAGE_WORK0);
    ready_mode = READY_HIGH;
    apply_settings(SET_CORNER);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_RIM);
        send_frame(IMAGE_RIM);
        last_edge[0] = pix_edges - 1;

        // The first pixel of frame 2 comes in the first or second cycle after the closing steps
        idle_core_cycles(last_edge[0], CLOSING_STEPS + 1);
        expect_frame(2, IMAGE_RIM);
        send_frame(IMAGE_RIM);
        last_edge[1] = pix_edges - 1;
        expect_frame(3, IMAGE_EDGE);
        send_frame(IMAGE_EDGE);
        expect_frame(4, IMAGE_CLIP);
        send_frame(IMAGE_CLIP);
        expect_frame(5, IMAGE_FLAT);
        send_frame(IMAGE_FLAT);
        expect_frame(6, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        send_trailing(7);
        host_step = 1;
      end
      begin
        await_load(1);
        wait_pixel(2, 1000);
        apply_settings(SET_EDGE);
        await_load(3);
        apply_settings(SET_CLIP);
        await_load(4);
        apply_settings(SET_WORK);
        await_load(5);
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "four clean frames");
        apply_settings(SET_BADMATRIX);
        await_load(6);
        wait_step(1);
        #3000;
        check_status_bit(STATUS_LINE_ERROR, 1'b1, "pixels past the end of frame 6");
      end
    join
    drain();
    reg_check(ADDR_FRAME_ABORT, 0, "complete frames not aborted");

    // Frames 1 and 2 are alike and each finds the lane idle, so their first records must
    // come equally soon after their last pixels
    if (!first_record_edge.exists(1) || !first_record_edge.exists(2)) begin
      fail("no record of frame 1 or 2 to time");
      return;
    end
    for (int f = 0; f < 2; f++)
      latency[f] = first_record_edge[f + 1] - core_edges_at(last_edge[f]);
    note($sformatf("first record %0d and %0d core cycles after the last pixel of frames 1 and 2",
                   latency[0], latency[1]));
    if (latency[0] != latency[1])
      fail($sformatf("first records of frames 1 and 2 %0d and %0d core cycles after their last pixels",
                     latency[0], latency[1]));
  endtask

  // Settings changed between frames by APPLY in mid-frame
  task automatic run_change();
    deadline_ns = 6.5e6;
    load_image(IMAGE_WORK0);
    load_image(IMAGE_WORK1);
    load_image(IMAGE_LATTICE);
    load_image(IMAGE_WORK2);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    apply_settings(SET_WORK);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        expect_frame(2, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
        expect_frame(3, IMAGE_LATTICE);
        send_frame(IMAGE_LATTICE);
        expect_frame(4, IMAGE_WORK2);
        send_frame(IMAGE_WORK2);
        expect_frame(5, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        expect_frame(6, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
        expect_frame(7, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
      end
      begin
        await_load(1);
        wait_pixel(1, 30000);
        apply_settings(SET_WORK_B);
        await_load(2);
        wait_pixel(2, 30000);
        apply_settings(SET_OVERLAP);
        await_load(3);

        // The two radii that no other case uses, INNER 5 and OUTER 3
        wait_pixel(3, 30000);
        apply_settings(SET_WIDE);
        await_load(4);
        wait_pixel(4, 30000);
        apply_settings(SET_NARROW);
        await_load(5);

        // A matrix whose inverse divides without remainder
        wait_pixel(5, 30000);
        apply_settings(SET_EXACT);
        await_load(6);

        // Equal, even and positive x steps t0 and t1 end on a rounding boundary of the center
        wait_pixel(6, 30000);
        apply_settings(SET_EXACT_B);
        await_load(7);
      end
    join
    drain();
  endtask

  // Early pix_sof, wrong pix_sol and pixels past the end of a frame
  task automatic run_frame_errors();
    deadline_ns = 3.0e6;
    load_image(IMAGE_LATTICE);
    ready_mode = READY_HIGH;
    apply_settings(SET_CORNER);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        send_frame(IMAGE_LATTICE, 0, 78 * 256 - 1);
        send_frame(IMAGE_LATTICE, 0, 4095, FAULT_NO_SOL, 10 * 256);
        wait_step(1);
        send_frame(IMAGE_LATTICE, 0, 5999, FAULT_EXTRA_SOL, 12 * 256 + 100);
        wait_step(2);
        send_frame(IMAGE_LATTICE, 0, 599, FAULT_NO_SOL, 0);
        wait_step(3);
        expect_frame(5, IMAGE_LATTICE);
        send_frame(IMAGE_LATTICE, 0, PIXELS - 1, FAULT_NONE, -1, 10);
        send_frame(IMAGE_LATTICE, 0, 99, FAULT_EXTRA_SOL, 3);
        host_step = 4;
      end
      begin
        await_load(1);

        // Frame 1 ended by frame 2's pix_sof at a row start
        wait_pixel(2, 100);
        #2000;
        reg_check(ADDR_FRAME_ABORT, 1, "frame ended by an early pix_sof");
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "early pix_sof at a row start");

        // Frame 2: row 10 without pix_sol
        wait_pixel(2, 4095);
        #2000;
        reg_check(ADDR_FRAME_ABORT, 2, "frame with a missing pix_sol");
        check_status_bit(STATUS_LINE_ERROR, 1'b1, "missing pix_sol");
        reg_write_word(ADDR_STATUS, 32'h2);
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "LINE_ERROR after W1C");
        host_step = 1;

        // Frame 3: pix_sol on column 100
        wait_pixel(3, 5999);
        #2000;
        reg_check(ADDR_FRAME_ABORT, 3, "frame with pix_sol on column 100");
        check_status_bit(STATUS_LINE_ERROR, 1'b1, "pix_sol on column 100");
        reg_write_word(ADDR_STATUS, 32'h2);
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "LINE_ERROR after W1C");
        host_step = 2;

        // Frame 4: pix_sof without pix_sol counts and is aborted at once
        wait_pixel(4, 599);
        #2000;
        reg_check(ADDR_FRAME_COUNT, 4, "pix_sof without pix_sol starts a frame");
        reg_check(ADDR_FRAME_ABORT, 4, "pix_sof without pix_sol");
        check_status_bit(STATUS_LINE_ERROR, 1'b1, "pix_sof without pix_sol");
        reg_write_word(ADDR_STATUS, 32'h2);
        host_step = 3;

        // Frame 6 follows frame 5 at once and is aborted before its load point, so the
        // APPLY written during frame 5 stays pending
        wait_pixel(5, 20000);
        apply_settings(SET_EDGE);
        wait_step(4);
        #3000;
        reg_check(ADDR_FRAME_COUNT, 6, "frames started");
        reg_check(ADDR_FRAME_ABORT, 5, "frame aborted before its load point");
        reg_check(ADDR_APPLY, 1, "APPLY after a frame aborted before its load point");
        reg_check(ADDR_APPLY_FRAME, 1, "APPLY_FRAME after a frame aborted before its load point");
        check_status_bit(STATUS_LINE_ERROR, 1'b1, "pix_sol on column 3");
      end
    join
    drain();
  endtask


  // Hand-over latency at the ports
  //
  // Core cycle k runs from rising edge k to edge k+1, counting edges from 1. S is the first core
  // edge after the clk_pix edge that writes a frame's last pixel, found from the bench's own clock
  // phases, so an edge pair at the same instant is settled exactly (the core flop samples the old
  // pointer). A record that shows on res_valid in cycle c after a cycle without res_valid entered
  // the result port in cycle c-1.

  // Front end and lane timing (specification, "Closing steps", "The lane", "Timing of a disk")
`ifndef FRONT_END_DEPTH_SHIFT
  `define FRONT_END_DEPTH_SHIFT 0
`endif
  // FRONT_END_DEPTH_SHIFT moves the depth only to show the check failing on a wrong figure
  localparam int FRONT_END_DEPTH = 276 + `FRONT_END_DEPTH_SHIFT;
  localparam int TAKE_DELAY = 2;
  localparam int RELEASE_DELAY = 3;
  localparam int STOP_RECORD = 387;
  localparam int SINGULAR_STOP_RECORD = 359;
  localparam int PASS_PERIOD = 331;
  localparam int PASSES = 6;
  localparam int SINGULAR_BANK_RECORD = 11;
  localparam int SINGULAR_BANK_LOOKUP = 6;

  localparam logic [3:0] RECORD_FITTED = 4'b0001;
  localparam logic [3:0] RECORD_SINGULAR = 4'b0010;
  localparam logic [3:0] RECORD_OUTSIDE = 4'b0100;
  localparam logic [3:0] RECORD_RANGE = 4'b1000;

  typedef struct {
    int     image;
    longint last_edge;
  } port_frame_t;

  port_frame_t port_frames [$];
  longint      handover_core_edges = 0;
  longint      handover_pix_edges = 0;
  int          port_index = -1;
  bit          port_clean;
  bit          port_match [IMAGES];
  bit          seen_valid = 1'b0;
  bit          seen_pop = 1'b0;
  longint      last_record_cycle = -1;
  bit          last_record_clean;
  int          handover_latency [string];
  int          handover_first [string];
  int          handover_count [string];
  int          handovers_timed = 0;
  int          handovers_compared = 0;
  int          handovers_open = 0;

  // Frames that arrive whole and clean at the pixel port, by image and last pixel
  always @(posedge clk_pix) begin
    handover_pix_edges++;
    if (rst_pix_n !== 1'b1) begin
      port_index = -1;
    end else if (pix_valid === 1'b1) begin
      if (pix_sof === 1'b1) begin
        port_index = 0;
        port_clean = pix_sol === 1'b1;
        for (int i = 0; i < IMAGES; i++)
          port_match[i] = image_loaded[i];
      end else if (port_index >= 0) begin
        port_index++;
        port_clean &= pix_sol === (port_index % 256 == 0);
      end
      // One pixel in 64 tells the images apart and keeps the check cheap
      if (port_index >= 0) begin
        if (port_index % 64 == 0 || port_index == PIXELS - 1)
          for (int i = 0; i < IMAGES; i++)
            port_match[i] &= images[i][port_index] === pix_data;
        if (port_index == PIXELS - 1) begin
          for (int i = 0; i < IMAGES; i++)
            if (port_clean && port_match[i]) begin
              port_frames.push_back('{image: i, last_edge: handover_pix_edges - 1});
              break;
            end
          port_index = -1;
        end
      end
    end
  end

  always @(posedge clk_core)
    handover_core_edges++;

  // Between edges the outputs are settled and the record checker has taken every earlier
  // record, so the record in the output entry is the next one it expects
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      seen_valid = 1'b0;
      seen_pop = 1'b0;
      last_record_cycle = -1;
    end else begin
      if (res_valid === 1'b1 && (!seen_valid || seen_pop))
        handover_record(handover_core_edges, !seen_valid, res_data);
      seen_pop = res_valid === 1'b1 && res_ready === 1'b1;
      seen_valid = res_valid === 1'b1;
    end
  end

  function automatic int frame_total(int position);
    int set;
    set = settings_of(expected_frames[position].number);
    if (set < 0)
      return -1;
    return record_total[expected_frames[position].image][set];
  endfunction

  function automatic bit singular_matrix(int set);
    logic [31:0] row0;
    logic [31:0] row1;
    longint      determinant;
    row0 = set < 0 ? reset_value(ADDR_MATRIX0) : settings_value(set, ADDR_MATRIX0);
    row1 = set < 0 ? reset_value(ADDR_MATRIX1) : settings_value(set, ADDR_MATRIX1);
    determinant = longint'($signed(row0[15:0])) * longint'($signed(row1[31:16]))
                - longint'($signed(row0[31:16])) * longint'($signed(row1[15:0]));
    return determinant <= 0;
  endfunction

  // Cycles from the take to the entry of a bank's first record. A disk that stops early may end
  // after any of the six passes, which the ports do not show, so the check returns the pass that
  // fits (0 for a singular bank), or -1 and the rule that none fits.
  function automatic int first_record_pass(logic [63:0] record, bit bank_singular, int latency,
                                           output string rule);
    int first;
    int figure;
    if (record[3:0] == RECORD_SINGULAR && bank_singular) begin
      figure = SINGULAR_BANK_LOOKUP + int'(record[63:58]);
      if (figure < SINGULAR_BANK_RECORD)
        figure = SINGULAR_BANK_RECORD;
      rule = $sformatf("%0d for a singular bank", figure);
      return latency == figure ? 0 : -1;
    end
    if (record[3:0] == RECORD_FITTED) begin
      figure = STOP_RECORD + (PASSES - 1) * PASS_PERIOD;
      rule = $sformatf("%0d for a fitted disk", figure);
      return latency == figure ? PASSES : -1;
    end
    if (record[3:0] == RECORD_SINGULAR)
      first = SINGULAR_STOP_RECORD;
    else if (record[3:0] == RECORD_OUTSIDE || record[3:0] == RECORD_RANGE)
      first = STOP_RECORD;
    else begin
      rule = "a record with one status bit";
      return -1;
    end
    rule = $sformatf("%0d plus %0d for each pass after the first", first, PASS_PERIOD);
    for (int n = 1; n <= PASSES; n++)
      if (latency == first + (n - 1) * PASS_PERIOD)
        return n;
    return -1;
  endfunction

  function automatic void handover_record(longint cycle, bit clean, logic [63:0] record);
    int     head;
    int     set;
    int     found;
    int     pass;
    string  rule;
    longint complete;
    longint lane_free;
    longint take;
    int     latency;
    string  key;
    string  kind;
    string  figure;
    frame_t frame;

    head = 0;
    while (head < expected_frames.size() && frame_total(head) == 0)
      head++;
    if (head < expected_frames.size() && (head > 0 || expected_index == 0)) begin
      frame = expected_frames[head];
      handover_seen[frame.number] = cycle;
      set = settings_of(frame.number);
      key = set < 0 ? image_names[frame.image] :
            {image_names[frame.image], ".", settings_names[set]};
      found = -1;
      for (int i = port_frames.size() - 1; i >= 0 && found < 0; i--)
        if (port_frames[i].image == frame.image)
          found = i;
      if (found < 0) begin
        fail($sformatf("hand-over of frame %0d (%s): no whole frame of its image seen at the pixel port",
                       frame.number, key));
      end else begin
        complete = core_edges_at(port_frames[found].last_edge) + 1 + FRONT_END_DEPTH;
        lane_free = last_record_cycle < 0 ? -1 : last_record_cycle - 1 + RELEASE_DELAY;
        for (int i = 0; i <= found; i++)
          void'(port_frames.pop_front());
        if (!clean) begin
          handovers_open++;
          note($sformatf("hand-over of frame %0d (%s) not timed: its first record waited behind another",
                         frame.number, key));
        end else if (lane_free > complete && !last_record_clean) begin
          handovers_open++;
          note($sformatf("hand-over of frame %0d (%s) not timed: the previous bank's last record waited behind another",
                         frame.number, key));
        end else begin
          take = (lane_free > complete ? lane_free : complete) + TAKE_DELAY;
          latency = int'(cycle - 1 - take);
          if (lane_free > complete)
            kind = "bank waited for the lane";
          else if (lane_free == complete)
            kind = "lane freed as the bank completed";
          else
            kind = "lane idle at completion";
          handovers_timed++;
          pass = first_record_pass(record, singular_matrix(set), latency, rule);
          figure = $sformatf("hand-over of frame %0d (%s), %s: first record (status %b) entered the result port %0d cycles after the take",
                             frame.number, key, kind, record[3:0], latency);
          if (pass < 0)
            fail($sformatf("%s, expected %s", figure, rule));
          else if (pass > 0)
            note($sformatf("%s, as specified for pass %0d", figure, pass));
          else
            note($sformatf("%s, as specified for a singular bank", figure));
          if (!handover_latency.exists(key)) begin
            handover_latency[key] = latency;
            handover_first[key] = frame.number;
            handover_count[key] = 1;
          end else begin
            handovers_compared++;
            handover_count[key]++;
            if (latency != handover_latency[key])
              fail($sformatf("hand-over of frame %0d (%s): first record %0d cycles after the take, frame %0d had %0d",
                             frame.number, key, latency, handover_first[key], handover_latency[key]));
          end
        end
      end
    end
    last_record_cycle = cycle;
    last_record_clean = clean;
  endfunction

  task automatic handover_summary();
    note($sformatf("hand-overs: %0d timed against the specification, %0d of them also compared with an earlier one of the same case, %0d not timed",
                   handovers_timed, handovers_compared, handovers_open));
    foreach (handover_latency[key])
      note($sformatf("hand-over latency of %s: %0d cycles, %0d hand-overs from frame %0d", key,
                     handover_latency[key], handover_count[key], handover_first[key]));
    if (handovers_timed == 0)
      fail("no hand-over could be timed at the ports");
  endtask

  // Races that the interface settles
  //
  // A register access is carried out in core cycle E+2, where E is the first core edge after
  // the clk_cfg edge that takes reg_req: two synchronizer flops, then the copy into the core
  // side's own flops. A pixel counts from cycle S+1, where S is the first core edge after its
  // clk_pix edge, two cycles before the pop that the specification gives, so every offset is
  // two more than it would be from the pop. The verdicts compare a read sweep and a write sweep
  // counted alike and do not depend on it. Both follow from the clock phases, so a trial sets the distance between a register access and an event
  // to the cycle by its choice of clk_cfg edge and clk_pix edge, or of the res_ready pulse that
  // lets a waiting record into the result port. The cycle in which the event then changes a
  // register is not specified, so every race has two sweeps across the same event: a read,
  // which shows that cycle, and the write whose outcome the interface gives for it.
  localparam int RACE_APPLY_READ = 0;
  localparam int RACE_APPLY_WRITE = 1;
  localparam int RACE_W1C_READ = 2;
  localparam int RACE_W1C_WRITE = 3;
  localparam int RACE_DISK_READ = 4;
  localparam int RACE_DISK_CLEAR = 5;
  localparam int RACE_GAP_READ = 6;
  localparam int RACE_GAP_CLEAR = 7;
  localparam int RACE_SWEEPS = 8;
  localparam int RACE_TRIALS = 7;

  // A record that waits for the result port is let in by a res_ready pulse, and the next
  // disk's first pass gap then ends about this many cycles later. The specification gives no
  // figure, so it was found by coarser sweeps, and the sweep below must bracket it.
  localparam int GAP_AFTER_POP = 345;

  // Longest disk and the lane's start-up before its first patch read, with room to spare
  localparam int DISK_LIMIT = 2112 + 300;

  string  race_names [RACE_SWEEPS] = '{"APPLY read", "APPLY write", "STATUS read", "W1C write",
                                       "DISK_CYCLES_MAX read", "DISK_CYCLES_MAX clear",
                                       "PASS_GAP_MAX read", "PASS_GAP_MAX clear"};
  int     race_first [RACE_SWEEPS] = '{0, 0, 1, 1, -1, -1, -3, -3};
  bit     race_before [RACE_SWEEPS] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  bit     race_outcome [RACE_SWEEPS][RACE_TRIALS];
  longint race_cfg_edges = 0;
  longint race_last_pop;
  longint handover_seen [int];
  int     race_frame = 0;

  always @(posedge clk_cfg)
    race_cfg_edges++;

  function automatic longint first_core_edge_after(longint t);
    if (t < CORE_PHASE_PS)
      return 1;
    return (t - CORE_PHASE_PS) / core_period_ps + 2;
  endfunction

  // A clk_cfg or clk_pix edge on a core edge would leave the order to the simulator
  function automatic bit on_core_edge(longint t);
    return t >= CORE_PHASE_PS && (t - CORE_PHASE_PS) % core_period_ps == 0;
  endfunction

  function automatic longint cfg_edge_ps(longint edge_number);
    return CFG_PHASE_PS + (edge_number - 1) * CFG_PERIOD_PS;
  endfunction

  function automatic longint pix_edge_ps(longint edge_number);
    return PIX_PHASE_PS + (edge_number - 1) * 2 * PIX_HALF_PS;
  endfunction

  function automatic longint access_cycle(longint cfg_edge);
    return first_core_edge_after(cfg_edge_ps(cfg_edge)) + 2;
  endfunction

  function automatic longint pop_cycle(longint pix_edge);
    return first_core_edge_after(pix_edge_ps(pix_edge)) + 1;
  endfunction

  // A transfer whose reg_req is taken at clk_cfg edge `edge_number`
  task automatic timed_transfer(input bit write, input logic [7:0] address,
                                input logic [31:0] data, input longint edge_number,
                                output logic [31:0] read_data);
    bit completed;
    if (race_cfg_edges >= edge_number - 1)
      fail($sformatf("timed request for clk_cfg edge %0d scheduled too late", edge_number));
    while (race_cfg_edges < edge_number - 1) begin
      @(posedge clk_cfg);
      #0.1;
    end
    #1;
    transfer(write, address, data, read_data, completed, 1'b1);
    if (!completed)
      fail($sformatf("timed transfer to address %h not completed", address));
  endtask

  task automatic drive_at(input longint edge_number, input bit sof, input bit sol);
    while (handover_pix_edges < edge_number - 1) begin
      @(posedge clk_pix);
      #0.1;
    end
    #1;
    pix_valid = 1'b1;
    pix_data = 12'h100;
    pix_sof = sof;
    pix_sol = sol;
  endtask

  // res_ready high for the one cycle before core edge `edge_number`
  task automatic pulse_ready(input longint edge_number);
    if (handover_core_edges >= edge_number - 2)
      fail($sformatf("res_ready pulse for core edge %0d scheduled too late", edge_number));
    while (handover_core_edges < edge_number - 2) begin
      @(posedge clk_core);
      #0.1;
    end
    @(negedge clk_core);
    ready_mode = READY_HIGH;
    while (handover_core_edges < edge_number - 1) begin
      @(posedge clk_core);
      #0.1;
    end
    @(negedge clk_core);
    ready_mode = READY_LOW;
  endtask

  function automatic void race_note(int sweep, int offset, logic [31:0] data);
    note($sformatf("%s, access %0d cycles after the event: reads %h", race_names[sweep], offset,
                   data));
  endfunction

  // One APPLY or W1C trial: a frame whose first pixel, or whose sixth pixel with a wrong
  // pix_sol, is popped `offset` cycles before the access
  task automatic race_pixel_trial(input int sweep, input int trial);
    longint      cfg_edge;
    longint      pix_edge;
    longint      earliest_pix;
    int          offset;
    int          pixels_before;
    bit          found;
    bit          bit_value;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] result;

    offset = race_first[sweep] + trial;
    pixels_before = sweep >= RACE_W1C_READ ? 5 : 0;
    address = sweep >= RACE_W1C_READ ? ADDR_STATUS : ADDR_APPLY;

    // APPLY pending before an APPLY trial, LINE_ERROR clear before a W1C trial
    if (sweep < RACE_W1C_READ) begin
      reg_read_word(ADDR_APPLY, data);
      if (data[0] !== 1'b1)
        reg_write_word(ADDR_APPLY, 32'h1);
    end else begin
      check_status_bit(STATUS_LINE_ERROR, 1'b0, $sformatf("%s trial %0d starts clear",
                                                          race_names[sweep], trial));
    end

    found = 1'b0;
    earliest_pix = handover_pix_edges + 20 + pixels_before;
    cfg_edge = race_cfg_edges + 6;
    pix_edge = 0;
    for (int tries = 0; tries < 40 && !found; tries++) begin
      if (!on_core_edge(cfg_edge_ps(cfg_edge))) begin
        pix_edge = earliest_pix;
        while (pop_cycle(pix_edge) < access_cycle(cfg_edge) - offset)
          pix_edge++;
        found = pop_cycle(pix_edge) == access_cycle(cfg_edge) - offset &&
                !on_core_edge(pix_edge_ps(pix_edge));
      end
      if (!found)
        cfg_edge++;
    end
    if (!found) begin
      fail($sformatf("%s: no clock edges give offset %0d", race_names[sweep], offset));
      return;
    end

    fork
      begin
        case (sweep)
          RACE_APPLY_READ: timed_transfer(1'b0, ADDR_APPLY, 32'h0, cfg_edge, data);
          RACE_APPLY_WRITE: timed_transfer(1'b1, ADDR_APPLY, 32'h1, cfg_edge, data);
          RACE_W1C_READ: timed_transfer(1'b0, ADDR_STATUS, 32'h0, cfg_edge, data);
          default: timed_transfer(1'b1, ADDR_STATUS, 32'h2, cfg_edge, data);
        endcase
      end
      begin
        drive_at(pix_edge - pixels_before, 1'b1, 1'b1);
        for (int i = 1; i <= 7; i++)
          drive_at(pix_edge - pixels_before + i, 1'b0, i == pixels_before);
        while (handover_pix_edges < pix_edge - pixels_before + 7) begin
          @(posedge clk_pix);
          #0.1;
        end
        #1;
        drive_idle();
      end
    join

    if (sweep == RACE_APPLY_WRITE || sweep == RACE_W1C_WRITE)
      reg_read_word(address, result);
    else
      result = data;
    race_frame++;

    // Every APPLY trial frame starts with APPLY pending and must take it
    if (sweep < RACE_W1C_READ)
      reg_check(ADDR_APPLY_FRAME, race_frame, $sformatf("%s trial frame %0d takes the pending APPLY",
                                                        race_names[sweep], race_frame));

    bit_value = sweep < RACE_W1C_READ ? result[0] : result[STATUS_LINE_ERROR];
    race_outcome[sweep][trial] = bit_value;
    race_note(sweep, offset, result);
    if (sweep >= RACE_W1C_READ)
      reg_write_word(ADDR_STATUS, 32'h2);
  endtask

  // One trial on the lane: the record that waits for the result port is let in by a res_ready
  // pulse, which ends a disk measurement at once and starts the next disk, whose first pass
  // gap ends GAP_AFTER_POP cycles later
  task automatic race_lane_trial(input int sweep, input int trial, input longint earliest_pop);
    longint      cfg_edge;
    longint      pop;
    int          offset;
    int          reference;
    logic [7:0]  address;
    logic [31:0] data;

    offset = race_first[sweep] + trial;
    address = sweep >= RACE_GAP_READ ? ADDR_PASS_GAP_MAX : ADDR_DISK_CYCLES_MAX;
    reference = sweep >= RACE_GAP_READ ? GAP_AFTER_POP : 0;

    // A read trial starts from zero, cleared after the last measurement before the pulse
    while (handover_core_edges < earliest_pop - 200) begin
      @(posedge clk_core);
      #0.1;
    end
    if (sweep == RACE_DISK_READ || sweep == RACE_GAP_READ)
      reg_write_word(address, 32'h0);

    cfg_edge = race_cfg_edges + 6;
    while (on_core_edge(cfg_edge_ps(cfg_edge)) ||
           access_cycle(cfg_edge) - offset - reference < earliest_pop ||
           access_cycle(cfg_edge) - offset - reference < handover_core_edges + 8)
      cfg_edge++;
    pop = access_cycle(cfg_edge) - offset - reference;

    fork
      pulse_ready(pop);
      begin
        if (sweep == RACE_DISK_READ || sweep == RACE_GAP_READ)
          timed_transfer(1'b0, address, 32'h0, cfg_edge, data);
        else
          timed_transfer(1'b1, address, 32'h0, cfg_edge, data);
      end
    join
    if (sweep == RACE_DISK_CLEAR || sweep == RACE_GAP_CLEAR)
      reg_read_word(address, data);

    race_outcome[sweep][trial] = data != 0;
    race_note(sweep, offset, data);
    if (data > (sweep >= RACE_GAP_READ ? 96 : 2112))
      fail($sformatf("%s reads %0d, over the specification's bound", race_names[sweep], data));
    race_last_pop = pop;
  endtask

  // Offset of the first trial whose outcome is no longer the one before the event
  function automatic int race_switch(int sweep);
    int first;
    first = RACE_TRIALS;
    for (int i = 0; i < RACE_TRIALS; i++)
      if (race_outcome[sweep][i] != race_before[sweep] && first == RACE_TRIALS)
        first = i;
    for (int i = first; i < RACE_TRIALS; i++)
      if (race_outcome[sweep][i] == race_before[sweep])
        fail($sformatf("%s: outcomes switch more than once", race_names[sweep]));
    if (first == 0 || first == RACE_TRIALS)
      fail($sformatf("%s: no switch inside offsets %0d to %0d", race_names[sweep],
                     race_first[sweep], race_first[sweep] + RACE_TRIALS - 1));
    return race_first[sweep] + first;
  endfunction

  // The write's switch against the read's: the APPLY write wins in the cycle the frame takes
  // APPLY, so it keeps APPLY pending from one cycle before the read sees it clear. The event
  // wins over W1C, and the new measurement over the clearing write, so those switch together.
  task automatic race_verdict(input int read, input int write, input int expected, input string rule);
    int read_switch;
    int write_switch;
    read_switch = race_switch(read);
    write_switch = race_switch(write);
    note($sformatf("%s switches at offset %0d, %s at %0d", race_names[read], read_switch,
                   race_names[write], write_switch));
    if (write_switch - read_switch != expected)
      fail($sformatf("%s switches at offset %0d, expected %0d from the %s at %0d (%s)",
                     race_names[write], write_switch, read_switch + expected,
                     race_names[read], read_switch, rule));
  endtask

  task automatic race_lane_intervals(input int first_interval, input int edge_number, input int number);
    longint earliest;
    while (!handover_seen.exists(number))
      #1000;
    earliest = handover_seen[number] + 2 * DISK_LIMIT;
    for (int i = first_interval; i < first_interval + edge_number; i++) begin
      if (i == 13) begin
        // The last trial on this bank waits for the next frame's last pixel, so that the bank
        // completes while the lane is busy
        while (!race_frames_sent)
          @(host_step or frame_gate or race_frames_sent);
        apply_settings(SET_SHIFT7);
        earliest = handover_core_edges + 20;
      end
      race_lane_trial(RACE_DISK_READ + i % 4, i / 4, earliest);
      earliest = race_last_pop + DISK_LIMIT;
    end
  endtask

  // Races at the register port, the rare GRAD_SHIFT values and hand-overs of one case after
  // aborts in the other bank and into a busy lane
  task automatic run_races();
    logic [31:0] data;
    int          aborted;
    deadline_ns = 7.0e6;
    load_image(IMAGE_WORK0);
    load_image(IMAGE_WORK1);
    load_image(IMAGE_WORK2);
    load_image(IMAGE_CORNER);
    ready_mode = READY_HIGH;
    apply_settings(SET_SHIFT1);
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      begin
        expect_frame(1, IMAGE_WORK1);
        send_frame(IMAGE_WORK1);
        expect_frame(2, IMAGE_WORK2);
        send_frame(IMAGE_WORK2);
        expect_frame(3, IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        host_step = 1;
        wait_step(2);
        send_frame(IMAGE_WORK0);
        send_frame(IMAGE_WORK0);
        race_frames_sent = 1'b1;
        wait_step(3);
        send_frame(IMAGE_CORNER);
        host_step = 4;
      end
      begin
        await_load(1);
        wait_pixel(1, 1000);
        apply_settings(SET_SHIFT6);
        await_load(2);
        wait_pixel(2, 1000);
        apply_settings(SET_SHIFT0);
        await_load(3);

        // Frames of a few pixels into bank 1 while frame 3 is fitted from bank 0. Each APPLY
        // trial frame is ended by the next one's pix_sof in the middle of row 0.
        wait_step(1);
        #5000;
        race_frame = 3;
        reg_read_word(ADDR_FRAME_ABORT, data);
        aborted = int'(data);
        for (int i = 0; i < 2 * RACE_TRIALS; i++) begin
          race_pixel_trial(RACE_W1C_READ + i % 2, i / 2);
          if (i == 0)
            reg_check(ADDR_STATUS, 32'h500, "bank 1 freed by the line error while bank 0 is fitted",
                      32'h700);
        end
        reg_check(ADDR_FRAME_ABORT, aborted + 2 * RACE_TRIALS, "W1C trial frames aborted");
        race_verdict(RACE_W1C_READ, RACE_W1C_WRITE, 0, "the event wins");
        for (int i = 0; i < RACE_TRIALS; i++) begin
          race_pixel_trial(RACE_APPLY_READ, i);
          if (i == 0)
            reg_check(ADDR_STATUS, 32'h700, "bank 1 captures while bank 0 is fitted", 32'h700);
        end
        reg_check(ADDR_FRAME_ABORT, aborted + 3 * RACE_TRIALS - 1,
                  "APPLY trial frames ended by an early pix_sof");
        check_status_bit(STATUS_LINE_ERROR, 1'b0, "early pix_sof in the middle of a row");
        load_settings.push_back(SET_SHIFT0);
        load_frames.push_back(race_frame);

        // Frame 3's case twice more: into bank 0 again after the aborts in bank 1, then into
        // bank 1 while bank 0 waits for the reader
        while (expected_frames.size() > 0)
          #1000;
        ready_mode = READY_LOW;
        expect_frame(race_frame + 1, IMAGE_WORK0);
        expect_frame(race_frame + 2, IMAGE_WORK0);
        host_step = 2;
        wait_pixel(4, 1000);
        reg_check(ADDR_STATUS, 32'h100, "frame after the trial frames in bank 0", 32'h300);
        race_lane_intervals(0, 14, race_frame + 1);
        ready_mode = READY_HIGH;
        while (expected_frames.size() == 0 || expected_frames[0].number != race_frame + 2)
          #1000;
        ready_mode = READY_LOW;
        expect_frame(race_frame + 3, IMAGE_CORNER);
        host_step = 3;
        await_load(race_frame + 3);
        race_lane_intervals(14, 14, race_frame + 2);
        ready_mode = READY_HIGH;
        race_verdict(RACE_DISK_READ, RACE_DISK_CLEAR, 0, "the new measurement is kept");
        race_verdict(RACE_GAP_READ, RACE_GAP_CLEAR, 0, "the new measurement is kept");

        // The APPLY writes last, into bank 1 while the corner frame is fitted from bank 0
        wait_step(4);
        #5000;
        race_frame += 3;
        for (int i = 0; i < RACE_TRIALS; i++)
          race_pixel_trial(RACE_APPLY_WRITE, i);
        reg_write_word(ADDR_CTRL, 32'h0);
        reg_check(ADDR_FRAME_ABORT, aborted + 4 * RACE_TRIALS,
                  "APPLY trial frames ended by an early pix_sof and by ENABLE");
        race_verdict(RACE_APPLY_READ, RACE_APPLY_WRITE, -1, "the APPLY write wins");
      end
    join
    drain();
    reg_check(ADDR_FRAME_COUNT, race_frame, "frames started");
    reg_check(ADDR_FRAME_SKIP, 0, "frames skipped");
  endtask

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
      core_high_ps = (core_period_ps + 1) / 2;
    end
    note($sformatf("clk_core period %0d ps, high %0d ps", core_period_ps, core_high_ps));
    load_cases();
    if (test_name != "random_start")
      power_up();
    case (test_name)
      "workload": run_workload();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_pix": run_reset_pix();
      "reset_cfg": run_reset_cfg();
      "reset_min": run_reset_min();
      "random_start": run_random_start();
      "skip": run_skip();
      "disable": run_disable();
      "review": run_review();
      "change": run_change();
      "frame_errors": run_frame_errors();
      "races": run_races();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
