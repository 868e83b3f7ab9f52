// Stand-alone testbench of the lane's divider against vectors from the reference model

module dre_lane_div_tb;

  localparam int ERRORS_SHOWN = 20;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               wide = 1'b0;
  logic signed [45:0] numerator = '0;
  logic [35:0]        divisor = '0;
  logic signed [15:0] quotient;
  logic               done;

  dre_lane_div dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .wide      (wide),
    .numerator (numerator),
    .divisor   (divisor),
    .quotient  (quotient),
    .done      (done)
  );

  always #5 clk = ~clk;

  // Vectors
  int                 vector_count;
  logic               vector_wide[$];
  logic signed [45:0] vector_numerator[$];
  logic [35:0]        vector_divisor[$];
  logic signed [15:0] vector_quotient[$];
  string              vector_class[$];

  task automatic read_vectors(input string path);
    int     file;
    int     fields;
    int     flag;
    logic [47:0] numerator_bits;
    logic [35:0] divisor_bits;
    logic [15:0] quotient_bits;
    logic [8*24-1:0] kind;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("DIV BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    fields = $fscanf(file, "%d\n", vector_count);
    if (fields != 1 || vector_count <= 0) begin
      $display("DIV BENCH FAIL: no vector count in %s", path);
      $fatal(1);
    end
    for (int index = 0; index < vector_count; index++) begin
      fields = $fscanf(file, "%h %h %h %h %s\n", flag, numerator_bits, divisor_bits, quotient_bits,
                       kind);
      if (fields != 5 || flag > 1) begin
        $display("DIV BENCH FAIL: line %0d of %s does not parse", index + 2, path);
        $fatal(1);
      end
      vector_wide.push_back(flag[0]);
      vector_numerator.push_back(numerator_bits[45:0]);
      vector_divisor.push_back(divisor_bits);
      vector_quotient.push_back(quotient_bits);
      vector_class.push_back($sformatf("%0s", kind));
    end
    $fclose(file);
  endtask

  // Checker
  // Every start taken at an edge expects done at the edge 2 + digits later, and done at any other
  // edge is an error.
  longint             edge_count = 0;
  longint             due_edge[$];
  int                 due_vector[$];
  int                 errors = 0;
  int                 checked = 0;
  int                 checked_wide = 0;
  int                 checked_class[string];
  int                 errors_class[string];
  int                 driven_vector = -1;

  task automatic report(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("DIV BENCH ERROR: edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic string describe(input int index);
    return $sformatf("vector %0d (%0s, numerator %0d, divisor %0d, %0s)", index,
                     vector_wide[index] ? "wide" : "narrow", vector_numerator[index],
                     vector_divisor[index], vector_class[index]);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_edge.delete();
      due_vector.delete();
    end else begin
      edge_count++;

      if (due_edge.size() > 0 && due_edge[0] < edge_count) begin
        report($sformatf("no done for %s", describe(due_vector[0])));
        void'(due_edge.pop_front());
        void'(due_vector.pop_front());
      end

      if (done) begin
        if (due_edge.size() == 0 || due_edge[0] != edge_count) begin
          report("done without a division due");
        end else begin
          if (quotient !== vector_quotient[due_vector[0]]) begin
            errors_class[vector_class[due_vector[0]]]++;
            report($sformatf("%s: quotient %0d, expected %0d", describe(due_vector[0]), quotient,
                             vector_quotient[due_vector[0]]));
          end
          checked++;
          checked_wide += int'(vector_wide[due_vector[0]]);
          checked_class[vector_class[due_vector[0]]]++;
          void'(due_edge.pop_front());
          void'(due_vector.pop_front());
        end
      end

      if (start) begin
        due_edge.push_back(edge_count + 2 + (wide ? 8 : 6));
        due_vector.push_back(driven_vector);
      end
    end
  end

  // Driver
  // Inputs change at the falling edge. Between starts they carry random values, since the
  // divider must hold the operands it took at start.
  int back_to_back = 0;
  int gaps = 0;

  task automatic scramble();
    wide      = 1'($urandom);
    numerator = {14'($urandom), 32'($urandom)};
    divisor   = {4'($urandom), 32'($urandom)};
  endtask

  task automatic run_vector(input int index, input bit follow);
    int wait_cycles;

    start         = 1'b1;
    wide          = vector_wide[index];
    numerator     = vector_numerator[index];
    divisor       = vector_divisor[index];
    driven_vector = index;
    @(negedge clk);
    start = 1'b0;
    scramble();

    // The next start falls into the done cycle, or a few cycles after it
    wait_cycles = vector_wide[index] ? 9 : 7;
    if (!follow) begin
      wait_cycles += 1 + $urandom_range(2);
      gaps++;
    end else begin
      back_to_back++;
    end
    repeat (wait_cycles) begin
      @(negedge clk);
      scramble();
    end
  endtask

  initial begin
    string path;
    int    reset_vector;
    int    repeated;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("DIV BENCH FAIL: no +vectors=FILE");
      $fatal(1);
    end
    read_vectors(path);

    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Every vector
    for (int index = 0; index < vector_count; index++) begin
      run_vector(index, $urandom_range(1) == 1);
    end
    repeat (3) @(negedge clk);

    // Reset in the middle of a division, which must then give no done
    reset_vector = 0;
    start         = 1'b1;
    wide          = vector_wide[reset_vector];
    numerator     = vector_numerator[reset_vector];
    divisor       = vector_divisor[reset_vector];
    driven_vector = reset_vector;
    @(negedge clk);
    start = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Idle for longer than a count from zero through all 16 values would take
    repeat (24) @(negedge clk);

    // The divider works again after the reset
    repeated = vector_count < 16 ? vector_count : 16;
    for (int index = 0; index < repeated; index++) begin
      run_vector(index, index % 2 == 0);
    end
    repeat (12) @(negedge clk);

    if (checked != vector_count + repeated) begin
      report($sformatf("%0d divisions checked, %0d driven", checked, vector_count + repeated));
    end
    foreach (checked_class[kind]) begin
      $display("DIV BENCH: class %0s, %0d checked, %0d wrong", kind, checked_class[kind],
               errors_class.exists(kind) ? errors_class[kind] : 0);
    end
    if (errors > 0) begin
      $display("DIV BENCH FAIL: %0d errors in %0d divisions", errors, checked);
      $fatal(1);
    end
    $display("DIV BENCH PASS: %0d divisions checked (%0d wide, %0d narrow), %0d started in the done cycle, %0d after a gap, one reset in a division",
             checked, checked_wide, checked - checked_wide, back_to_back, gaps);
    $finish;
  end

endmodule
