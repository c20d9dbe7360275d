// FIR stage against release 2.2's, one cycle later

module fir_stage
  import dbe_filter_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_chirp,
  input  logic              hb1_valid,
  input  logic signed [15:0] sample_in
);

  logic [3:0]                      frame_design;
  logic [3:0]                      frame_reference;
  logic                            restart_design;
  logic                            restart_reference;
  logic                            tag_design;
  logic                            tag_reference;
  logic signed [FIR_OUT_WIDTH-1:0] data_design;
  logic signed [FIR_OUT_WIDTH-1:0] data_reference;
  logic                            valid_design;
  logic                            valid_reference;

  // Start from a reset of two cycles or more, from any state
  // Later resets may be of any length.
  logic [1:0] edges = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = (edges == 2'd2);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Check the frame control after the first reset edge
  // Induction could otherwise start between the two reset edges, from a state that no reset leaves.
  always_comb begin
    assert (edges != 2'd3);
    if (edges == 2'd1) begin
      assert (frame_design == frame_reference);
      assert (restart_design == restart_reference);
      assert (u_ctrl_design.tag == u_ctrl_reference.tag);
      assert (u_ctrl_design.frame_locked == u_ctrl_reference.frame_locked);
    end
  end

  // Frame control of both releases on the same chirps
  decim_ctrl u_ctrl_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_chirp  (sample_chirp),
    .hb1_valid     (hb1_valid),
    .frame_cycle   (frame_design),
    .hb1_keep      (),
    .hb2_keep      (),
    .restart       (restart_design),
    .rephase_event (),
    .frame_locked  (),
    .chirp_tag     (tag_design)
  );

  decim_ctrl_reference u_ctrl_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_chirp  (sample_chirp),
    .hb1_valid     (hb1_valid),
    .frame_cycle   (frame_reference),
    .hb1_keep      (),
    .hb2_keep      (),
    .restart       (restart_reference),
    .rephase_event (),
    .frame_locked  (),
    .chirp_tag     (tag_reference)
  );

  // FIR stages in functional mode, on the same samples
  fir_decim design_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .restart     (restart_design),
    .frame_cycle (frame_design),
    .sample_in   (sample_in),
    .fir_data    (data_design),
    .fir_valid   (valid_design)
  );

  fir_decim_reference reference_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .restart     (restart_reference),
    .frame_cycle (frame_reference),
    .sample_in   (sample_in),
    .fir_data    (data_reference),
    .fir_valid   (valid_reference)
  );

  // Give both copies the same macro read data
  // Read data is free, so the proof holds for any memory contents. The accesses of both copies are checked
  // to be equal below, which is what makes this assumption hold for a real memory.
  always_comb begin
    assume (design_copy.u_delay_a.macro_data0 == reference_copy.u_delay_a.macro_data0);
    assume (design_copy.u_delay_a.macro_data1 == reference_copy.u_delay_a.macro_data1);
    assume (design_copy.u_delay_b.macro_data0 == reference_copy.u_delay_b.macro_data0);
    assume (design_copy.u_delay_b.macro_data1 == reference_copy.u_delay_b.macro_data1);
  end

  // Give both copies the same products
  // The script cuts the MAC multipliers free, because no installed engine decides a 17 x 18 bit multiply split two
  // ways. The partial products of release 3.0 must then add up to the two half products of release 2.2, as they do
  // when both multiply the same pair and coefficient. Pairs and coefficients are checked equal here, and the
  // product bench compares the products for every pair and every coefficient of the package.
  for (genvar mac = 0; mac < FIR_MACS; mac++) begin : g_product
    logic signed [FIR_PAIR_WIDTH+FIR_COEF_WIDTH-1:0] split3;
    logic signed [FIR_ACC_WIDTH-1:0]                 split2;

    assign split3 = ((FIR_PAIR_WIDTH + FIR_COEF_WIDTH)'(design_copy.g_mac[mac].u_mac.product_high) <<< 12)
                  + ((FIR_PAIR_WIDTH + FIR_COEF_WIDTH)'(design_copy.g_mac[mac].u_mac.product_middle) <<< 6)
                  + (FIR_PAIR_WIDTH + FIR_COEF_WIDTH)'(design_copy.g_mac[mac].u_mac.product_low);
    assign split2 = (FIR_ACC_WIDTH'(reference_copy.g_mac[mac].u_mac.product_high) <<< 9)
                  + FIR_ACC_WIDTH'(reference_copy.g_mac[mac].u_mac.product_low);

    // Hold the reference's products and accumulator for one cycle
    logic signed [FIR_ACC_WIDTH-1:0] split2_before;
    logic signed [FIR_ACC_WIDTH-1:0] accumulator_before;

    always_ff @(posedge clk) begin
      split2_before <= split2;
      accumulator_before <= reference_copy.accumulators[mac];
    end

    always_comb begin
      assume (FIR_ACC_WIDTH'(split3) == split2);
      if (started) begin
        assert (design_copy.g_mac[mac].u_mac.pair == reference_copy.g_mac[mac].u_mac.pair);
        assert (design_copy.coefficients[mac] == reference_copy.coefficients[mac]);
      end
    end
  end

  // Hold the reference outputs for one cycle
  logic                            reset_before;
  logic                            valid_before;
  logic signed [FIR_OUT_WIDTH-1:0] data_before;
  logic                            tag_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    valid_before <= valid_reference;
    data_before <= data_reference;
    tag_before <= tag_reference;
  end

  // Check the frame, the macro accesses and the outputs
  // In the first cycle of a reset release 2.2 can still raise fir_valid, which bb_if ignores while in reset.
  // Release 3.0 raises it one cycle later, when the reset has cleared it, so that sample is not compared.
  always_comb begin
    if (started) begin
      assert (frame_design == frame_reference);
      assert (restart_design == restart_reference);
      assert (design_copy.enable_a0 == reference_copy.enable_a0);
      assert (design_copy.enable_b0 == reference_copy.enable_b0);
      assert (design_copy.enable_a1 == reference_copy.enable_a1);
      assert (design_copy.enable_b1 == reference_copy.enable_b1);
      assert (design_copy.write0 == reference_copy.write0);
      assert (design_copy.address_a0 == reference_copy.address_a0);
      assert (design_copy.address_b0 == reference_copy.address_b0);
      assert (design_copy.address_a1 == reference_copy.address_a1);
      assert (design_copy.address_b1 == reference_copy.address_b1);
      assert (design_copy.staging_a == reference_copy.staging_a);
      assert (design_copy.staging_b == reference_copy.staging_b);
      assert (valid_design == (valid_before && !reset_before));
      if (valid_design) begin
        assert (data_design == data_before);
        assert (tag_design == tag_before);
      end
    end
  end

  // Hold the reference's frame decodes and sums for one cycle
  logic [3:0]                      frame_before;
  logic                            clear_before;
  logic                            start_before;
  logic signed [FIR_ACC_WIDTH-1:0] sum_low_before;
  logic signed [FIR_ACC_WIDTH-1:0] sum_high_before;

  always_ff @(posedge clk) begin
    frame_before <= frame_reference - 4'd5;
    clear_before <= !rst_n || restart_reference;
    start_before <= (frame_reference - 4'd5 == 4'd4);
    sum_low_before <= reference_copy.sum_low;
    sum_high_before <= reference_copy.sum_high;
  end

  // Reach an output, a restart and a sample of data
  always_comb begin
    cover (started && valid_design);
    cover (started && restart_design);
    cover (started && valid_design && data_design != '0);
  end

  // Pair the rest of the state, which makes the proof inductive
  always_comb begin
    if (started) begin
      assert (u_ctrl_design.tag == u_ctrl_reference.tag);
      assert (u_ctrl_design.frame_locked == u_ctrl_reference.frame_locked);
      assert (tag_design == (tag_before && !reset_before));
      assert (design_copy.word_index == reference_copy.word_index);
      assert (design_copy.fill == reference_copy.fill);
      assert (design_copy.slot1 == reference_copy.slot1);
      assert (design_copy.slot2 == reference_copy.slot2);
      assert (design_copy.slot3 == reference_copy.slot3);
      assert (design_copy.select_delayed1 == reference_copy.select_delayed1);
      assert (reference_copy.select_delayed1[0][1] != 2'd2);
      assert (reference_copy.select_delayed1[1][0] != 2'd2);
      assert (reference_copy.select_delayed2[0][1] != 2'd2);
      assert (reference_copy.select_delayed2[1][0] != 2'd2);
      assert (design_copy.u_delay_a.read_data0 == reference_copy.u_delay_a.read_data0);
      assert (design_copy.u_delay_a.read_data1 == reference_copy.u_delay_a.read_data1);
      assert (design_copy.u_delay_b.read_data0 == reference_copy.u_delay_b.read_data0);
      assert (design_copy.u_delay_b.read_data1 == reference_copy.u_delay_b.read_data1);
      assert (design_copy.u_slot1_gate.u_gate.enable_latch == reference_copy.u_slot1_gate.u_gate.enable_latch);
      assert (design_copy.u_slot2_gate.u_gate.enable_latch == reference_copy.u_slot2_gate.u_gate.enable_latch);
      assert (design_copy.u_slot3_gate.u_gate.enable_latch == reference_copy.u_slot3_gate.u_gate.enable_latch);
      assert (design_copy.u_staging_gate.u_gate.enable_latch == reference_copy.u_staging_gate.u_gate.enable_latch);
      assert (design_copy.sum_enable == (frame_before == 4'd3));
      assert (design_copy.out_enable == (frame_before == 4'd4 && !reset_before));
      if (design_copy.out_enable) begin
        assert (design_copy.sum_low == sum_low_before);
        assert (design_copy.sum_high == sum_high_before);
      end
    end
  end

  for (genvar mac = 0; mac < FIR_MACS; mac++) begin : g_mac_state
    localparam int PORT = mac / 2;
    localparam int STAGED = (PORT == 0) ? 0 : 1;

    always_comb begin
      if (started) begin
        assert (design_copy.g_mac[mac].select_memory_a == (reference_copy.select_delayed2[PORT][0] == 2'd1));
        assert (design_copy.g_mac[mac].select_memory_b == (reference_copy.select_delayed2[PORT][1] == 2'd1));
        assert (design_copy.g_mac[mac].select_staging == (reference_copy.select_delayed2[PORT][STAGED] == 2'd2));
        assert (design_copy.g_mac[mac].u_mac.start == start_before);
        assert (FIR_ACC_WIDTH'(design_copy.g_mac[mac].u_mac.partial_sum)
                == (clear_before ? FIR_ACC_WIDTH'(0) : g_product[mac].split2_before));
        assert (design_copy.g_mac[mac].u_mac.accumulator
                == (clear_before ? FIR_ACC_WIDTH'(0) : g_product[mac].accumulator_before));
      end
    end
  end

endmodule
