// Pixel input FIFO from clk_pix to clk_core, sixteen entries of 14 bits with Gray-coded 5-bit
// pointers. The core side pops one entry in every cycle in which the synchronized write pointer
// shows one, so the FIFO only holds the synchronizer delay. Each side is cleared synchronously
// while the other domain is in reset.

module dre_pix_fifo (
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,

  output logic        pixel_valid,
  output logic [11:0] pixel_data,
  output logic        pixel_sof,
  output logic        pixel_sol,
  output logic        pixel_reset,
  output logic        overflow_event
);

  logic [13:0] entry [16];

  logic       core_alive;
  logic [4:0] read_gray_sync;
  logic [4:0] read_gray_seen;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic       full;
  logic       overflow_toggle;

  logic       pixel_alive;
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_seen;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic       empty;
  logic       toggle_sync;
  logic       toggle_delayed;
  logic       toggle_seen;

  // Pixel side
  dre_sync u_core_alive_sync (
    .clk   (clk_pix),
    .rst_n (pix_rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  dre_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (clk_pix),
    .rst_n (pix_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_binary_next = write_binary + 5'd1;
  assign full = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});

  // The read pointer is used one cycle after its synchronizer. A core reset can change all of its
  // bits at once, and the delay makes core_alive fall before an inconsistent pointer is used.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_gray_seen  <= '0;
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      read_gray_seen <= read_gray_sync;
      if (!core_alive) begin
        write_binary    <= '0;
        write_gray      <= '0;
        overflow_toggle <= 1'b0;
      end else if (pix_valid) begin
        if (full) begin
          overflow_toggle <= ~overflow_toggle;
        end else begin
          write_binary <= write_binary_next;
          write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
      end
    end
  end

  // Entry storage
  always_ff @(posedge clk_pix) begin
    if (core_alive && pix_valid && !full) begin
      entry[write_binary[3:0]] <= {pix_sof, pix_sol, pix_data};
    end
  end

  // Core side
  dre_sync u_pixel_alive_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (pix_rst_n),
    .q     (pixel_alive)
  );

  dre_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  dre_sync u_overflow_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (toggle_sync)
  );

  assign read_binary_next = read_binary + 5'd1;
  assign empty = (read_gray == write_gray_seen);
  assign pixel_reset = ~pixel_alive;

  // Pointer and toggle are used one cycle after their synchronizers, so that pixel_alive falls
  // before a pointer or toggle changed by a pixel reset is used.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
      read_binary     <= '0;
      read_gray       <= '0;
      pixel_valid     <= 1'b0;
      pixel_data      <= '0;
      pixel_sof       <= 1'b0;
      pixel_sol       <= 1'b0;
      toggle_delayed  <= 1'b0;
      toggle_seen     <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      toggle_delayed  <= toggle_sync;
      toggle_seen     <= toggle_delayed;
      overflow_event  <= pixel_alive & (toggle_delayed != toggle_seen);
      if (!pixel_alive) begin
        read_binary <= '0;
        read_gray   <= '0;
        pixel_valid <= 1'b0;
      end else if (!empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        pixel_valid <= 1'b1;
        {pixel_sof, pixel_sol, pixel_data} <= entry[read_binary[3:0]];
      end else begin
        pixel_valid <= 1'b0;
      end
    end
  end

endmodule
