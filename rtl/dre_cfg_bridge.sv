// Bridge from the host's four-phase register port on clk_cfg to the register file on clk_core.
// The clk_cfg side holds the host's address, direction and data and raises a request level,
// which crosses to clk_core and starts one access there. The clk_core side raises an
// acknowledge level when the access is done and lowers it once the request has fallen, so a
// reset on either side returns both levels to idle and never looks like a request or a done.

module dre_cfg_bridge (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // Host side, clk_cfg

  logic        request;
  logic        acknowledge;
  logic        acknowledge_cfg;
  logic        launch;
  logic        finish;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;

  // A new request waits until the previous acknowledge has returned to zero
  assign launch = reg_req & ~request & ~reg_ack & ~acknowledge_cfg;
  assign finish = request & acknowledge_cfg;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end

      if (finish && !hold_write) begin
        reg_rdata <= access_read_data;
      end else if (!reg_ack || !reg_req) begin
        reg_rdata <= '0;
      end
    end
  end

  // Held transfer, no reset so that a reset on either side never changes an access in flight.
  // A cfg reset also clears the acknowledge copy, so the first launch after it relies on the
  // minimum reset length to outlast an access that the core had already started.
  always_ff @(posedge clk_cfg) begin
    if (launch) begin
      hold_write      <= reg_write;
      hold_address    <= reg_addr;
      hold_write_data <= reg_wdata;
    end
  end

  dre_sync u_acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_cfg)
  );

  // Register file side, clk_core

  logic request_core;
  logic busy;
  logic start;

  dre_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // A core reset clears busy and acknowledge, and a request still high afterwards is carried
  // out again. The request falls within four clk_cfg cycles of the acknowledge rising, which
  // the minimum reset length outlasts, so an acknowledged access is never repeated.
  assign start = request_core & ~busy & ~acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      access_valid <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Transfer copy, loaded only while the request level holds the clk_cfg flops still
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write      <= hold_write;
      access_address    <= hold_address;
      access_write_data <= hold_write_data;
    end
  end

  // Four-phase protocol at the port
  reg_ack_holds: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    reg_ack && reg_req |=> reg_ack);
  reg_ack_rises_on_done: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    $rose(reg_ack) |-> $past(finish));
  reg_rdata_zero_without_ack: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    !reg_ack |-> reg_rdata == '0);
  request_waits_for_done: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    request && !acknowledge_cfg |=> request);

  // One access at a time on the core side
  access_done_when_busy: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    access_done |-> busy);
  access_valid_single: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    access_valid |=> !access_valid);

endmodule
