// Patch store, two banks of single-port macros with the lane's read path. Window k lives in macro
// k / 16 of its bank. The capturing bank takes the tracker's writes and the lane's bank serves
// reads, which leave three cycles after the request through a read register at the macro's pins
// and the bank mux register.

module dre_patch_store #(
  parameter int WINDOWS = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [(WINDOWS+15)/16-1:0]       write_valid,
  input  logic [(WINDOWS+15)/16-1:0]       write_bank,
  input  logic [(WINDOWS+15)/16-1:0][8:0]  write_address,
  input  logic [(WINDOWS+15)/16-1:0][63:0] write_data,

  input  logic                             read_bank,
  input  logic                             patch_read,
  input  logic [5:0]                       patch_window,
  input  logic [4:0]                       patch_word,
  output logic [63:0]                      patch_data
);

  localparam int MACROS = (WINDOWS + 15) / 16;

  if ((WINDOWS < 17) || (WINDOWS > 48)) begin : g_windows_check
    $error("dre_patch_store is laid out for 17 to 48 windows, two or three macros per bank");
  end

  // Macro controls, write from the capturing bank or read for the lane
  logic [1:0][MACROS-1:0]       macro_enable;
  logic [1:0][MACROS-1:0]       macro_write;
  logic [1:0][MACROS-1:0][8:0]  macro_address;
  logic [1:0][MACROS-1:0][63:0] macro_read_data;
  logic [1:0][MACROS-1:0]       read_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        read_here[b][m]     = patch_read & (read_bank == b[0]) & (patch_window[5:4] == 2'(m));
        macro_write[b][m]   = write_valid[m] & (write_bank[m] == b[0]);
        macro_enable[b][m]  = macro_write[b][m] | read_here[b][m];
        macro_address[b][m] = macro_write[b][m] ? write_address[m] : {patch_window[3:0], patch_word};
      end
    end
  end

  dre_sram_1p512x64 u_ps_b0m0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_data[0]),
    .read_data  (macro_read_data[0][0])
  );

  dre_sram_1p512x64 u_ps_b0m1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_data[1]),
    .read_data  (macro_read_data[0][1])
  );

  dre_sram_1p512x64 u_ps_b1m0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_data[0]),
    .read_data  (macro_read_data[1][0])
  );

  dre_sram_1p512x64 u_ps_b1m1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_data[1]),
    .read_data  (macro_read_data[1][1])
  );

  if (MACROS > 2) begin : g_third_macro
    dre_sram_1p512x64 u_ps_b0m2 (
      .clk        (clk),
      .enable     (macro_enable[0][MACROS-1]),
      .write      (macro_write[0][MACROS-1]),
      .address    (macro_address[0][MACROS-1]),
      .write_data (write_data[MACROS-1]),
      .read_data  (macro_read_data[0][MACROS-1])
    );

    dre_sram_1p512x64 u_ps_b1m2 (
      .clk        (clk),
      .enable     (macro_enable[1][MACROS-1]),
      .write      (macro_write[1][MACROS-1]),
      .address    (macro_address[1][MACROS-1]),
      .write_data (write_data[MACROS-1]),
      .read_data  (macro_read_data[1][MACROS-1])
    );
  end

  // Read register at the macro pins, then the bank mux register
  logic [1:0][MACROS-1:0][63:0] read_register;
  logic [2:0]                   macro_select;
  logic [2:0]                   register_select;
  logic [63:0]                  selected_data;

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (register_select == {b[0], 2'(m)}) begin
          selected_data = read_register[b][m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_register <= macro_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_select    <= '0;
      register_select <= '0;
      patch_data      <= '0;
    end else begin
      macro_select    <= {read_bank, patch_window[5:4]};
      register_select <= macro_select;
      patch_data      <= selected_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_port_check
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      write_or_read: assert property (@(posedge clk) disable iff (!rst_n)
        !(macro_write[b][m] && read_here[b][m]));
    end
  end

endmodule
