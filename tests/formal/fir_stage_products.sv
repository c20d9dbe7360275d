// MAC products of release 3.0 against release 2.2

module fir_stage_products;
  import dbe_filter_pkg::*;

  logic                            clk = 1'b0;
  logic signed [15:0]              sample_a;
  logic signed [15:0]              sample_b;
  logic signed [FIR_COEF_WIDTH-1:0] coefficient;
  logic signed [FIR_COEF_WIDTH-1:0] coefficient_next;
  logic signed [FIR_ACC_WIDTH-1:0] sum_design;
  logic signed [FIR_ACC_WIDTH-1:0] sum_reference;
  logic signed [FIR_ACC_WIDTH-1:0] reference_before;
  logic signed [FIR_ACC_WIDTH-1:0] expected [4];
  longint                          compared = 0;
  longint                          mismatches = 0;

  // Both MACs restart their sum in every cycle, so each accumulator holds one product
  fir_mac #(
    .PAIR_WIDTH (FIR_PAIR_WIDTH),
    .COEF_WIDTH (FIR_COEF_WIDTH),
    .ACC_WIDTH  (FIR_ACC_WIDTH)
  ) u_design (
    .clk         (clk),
    .rst_n       (1'b1),
    .restart     (1'b0),
    .sample_a    (sample_a),
    .sample_b    (sample_b),
    .coefficient (coefficient),
    .start_next  (1'b1),
    .accumulator (sum_design)
  );

  fir_mac_reference #(
    .PAIR_WIDTH (FIR_PAIR_WIDTH),
    .COEF_WIDTH (FIR_COEF_WIDTH),
    .ACC_WIDTH  (FIR_ACC_WIDTH)
  ) u_reference (
    .clk         (clk),
    .rst_n       (1'b1),
    .restart     (1'b0),
    .sample_a    (sample_a),
    .sample_b    (sample_b),
    .coefficient (coefficient),
    .start       (1'b1),
    .accumulator (sum_reference)
  );

  // Present the coefficient one cycle after its pair, as fir_decim does
  always @(posedge clk) begin
    coefficient <= coefficient_next;
    reference_before <= sum_reference;
    expected[0] <= FIR_ACC_WIDTH'(FIR_PAIR_WIDTH'(sample_a) + FIR_PAIR_WIDTH'(sample_b)) * FIR_ACC_WIDTH'(coefficient_next);
    for (int stage = 1; stage < 4; stage++) begin
      expected[stage] <= expected[stage - 1];
    end
  end

  // Apply one pair and coefficient, then compare the product that leaves both MACs
  task automatic apply(input logic signed [FIR_PAIR_WIDTH-1:0] pair, input logic signed [FIR_COEF_WIDTH-1:0] value);
    sample_a = 16'(pair >>> 1);
    sample_b = 16'(pair - FIR_PAIR_WIDTH'(sample_a));
    coefficient_next = value;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (compared >= 4 && (sum_design !== reference_before || sum_design !== expected[3])) begin
      mismatches++;
      if (mismatches <= 4) begin
        $display("products: %0d from release 3.0, %0d from release 2.2, %0d expected", sum_design, reference_before,
                 expected[3]);
      end
    end
    compared++;
  endtask

  initial begin
    int values [$];

    // Take every coefficient of the package and zero, the idle slot's
    for (int tap = 0; tap < 30; tap++) begin
      values.push_back(int'($signed(FIR_EVEN_COEFFICIENTS[tap * FIR_COEF_WIDTH +: FIR_COEF_WIDTH])));
      values.push_back(int'($signed(FIR_ODD_COEFFICIENTS[tap * FIR_COEF_WIDTH +: FIR_COEF_WIDTH])));
    end
    values.push_back(0);

    // Multiply every pair that two samples can form by each of them
    $display("products: %0d coefficients, every pair from -65536 to 65534", values.size());
    foreach (values[index]) begin
      for (int pair = -65536; pair <= 65534; pair++) begin
        apply(FIR_PAIR_WIDTH'(pair), FIR_COEF_WIDTH'(values[index]));
      end
    end

    // Try random coefficients over the whole 18-bit range
    $display("products: 4000000 random coefficients");
    for (int count = 0; count < 4000000; count++) begin
      logic signed [FIR_PAIR_WIDTH-1:0] pair;
      pair = FIR_PAIR_WIDTH'($urandom);
      if (pair == FIR_PAIR_WIDTH'(65535)) begin
        pair = '0;
      end
      apply(pair, FIR_COEF_WIDTH'($urandom));
    end

    $display("products: %0d compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "products: the three-way split differs from release 2.2's");
    end
    $finish;
  end

endmodule
