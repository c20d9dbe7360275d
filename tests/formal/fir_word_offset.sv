// FIR word index offset against the design

module fir_word_offset
  import dbe_filter_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              restart,
  input  logic [3:0]        frame_cycle,
  input  logic signed [15:0] sample_in
);

  logic signed [FIR_OUT_WIDTH-1:0] data_design;
  logic signed [FIR_OUT_WIDTH-1:0] data_offset;
  logic                            valid_design;
  logic                            valid_offset;

  fir_decim design_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .restart     (restart),
    .frame_cycle (frame_cycle),
    .sample_in   (sample_in),
    .fir_data    (data_design),
    .fir_valid   (valid_design)
  );

  fir_decim_offset offset_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .restart     (restart),
    .frame_cycle (frame_cycle),
    .sample_in   (sample_in),
    .fir_data    (data_offset),
    .fir_valid   (valid_offset)
  );

  // Give each macro of the offset copy the data of the design's macro, as one memory seen 8 words along
  always_comb begin
    assume (offset_copy.u_delay_a.macro_data0 == design_copy.u_delay_a.macro_data0);
    assume (offset_copy.u_delay_a.macro_data1 == design_copy.u_delay_a.macro_data1);
    assume (offset_copy.u_delay_b.macro_data0 == design_copy.u_delay_b.macro_data0);
    assume (offset_copy.u_delay_b.macro_data1 == design_copy.u_delay_b.macro_data1);
  end

  // Note the first clear, from which the offset copy addresses its macros 8 words along
  logic cleared;
  logic [7:0] offset;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      cleared <= 1'b1;
    end
  end

  assign offset = cleared ? 8'd8 : 8'd0;

  // Check every macro access and both outputs
  always_comb begin
    assert (offset_copy.enable_a0 == design_copy.enable_a0);
    assert (offset_copy.enable_b0 == design_copy.enable_b0);
    assert (offset_copy.enable_a1 == design_copy.enable_a1);
    assert (offset_copy.enable_b1 == design_copy.enable_b1);
    assert (offset_copy.write0 == design_copy.write0);
    assert (offset_copy.staging_a == design_copy.staging_a);
    assert (offset_copy.staging_b == design_copy.staging_b);
    if (design_copy.enable_a0) begin
      assert (offset_copy.address_a0 == design_copy.address_a0 + offset);
    end
    if (design_copy.enable_b0) begin
      assert (offset_copy.address_b0 == design_copy.address_b0 + offset);
    end
    if (design_copy.enable_a1) begin
      assert (offset_copy.address_a1 == design_copy.address_a1 + offset);
    end
    if (design_copy.enable_b1) begin
      assert (offset_copy.address_b1 == design_copy.address_b1 + offset);
    end
    assert (valid_offset == valid_design);
    assert (data_offset == data_design);
  end

  // Pair the rest of the state, which makes the proof inductive
  always_comb begin
    assert (offset_copy.word_index == design_copy.word_index + offset);
    assert (offset_copy.fill == design_copy.fill);
    assert (offset_copy.slot1 == design_copy.slot1);
    assert (offset_copy.slot2 == design_copy.slot2);
    assert (offset_copy.slot3 == design_copy.slot3);
    assert (offset_copy.select_delayed1 == design_copy.select_delayed1);
    assert (offset_copy.select_delayed2 == design_copy.select_delayed2);
    assert (offset_copy.coefficients == design_copy.coefficients);
    assert (offset_copy.sum_low == design_copy.sum_low);
    assert (offset_copy.sum_high == design_copy.sum_high);
    assert (offset_copy.u_delay_a.read_data0 == design_copy.u_delay_a.read_data0);
    assert (offset_copy.u_delay_a.read_data1 == design_copy.u_delay_a.read_data1);
    assert (offset_copy.u_delay_b.read_data0 == design_copy.u_delay_b.read_data0);
    assert (offset_copy.u_delay_b.read_data1 == design_copy.u_delay_b.read_data1);
    assert (offset_copy.u_slot1_gate.u_gate.enable_latch == design_copy.u_slot1_gate.u_gate.enable_latch);
    assert (offset_copy.u_slot2_gate.u_gate.enable_latch == design_copy.u_slot2_gate.u_gate.enable_latch);
    assert (offset_copy.u_slot3_gate.u_gate.enable_latch == design_copy.u_slot3_gate.u_gate.enable_latch);
    assert (offset_copy.u_staging_gate.u_gate.enable_latch == design_copy.u_staging_gate.u_gate.enable_latch);
    assert (offset_copy.u_sum_gate.u_gate.enable_latch == design_copy.u_sum_gate.u_gate.enable_latch);
    assert (offset_copy.u_out_gate.u_gate.enable_latch == design_copy.u_out_gate.u_gate.enable_latch);
  end

  for (genvar mac = 0; mac < FIR_MACS; mac++) begin : g_pair
    always_comb begin
      assert (offset_copy.g_mac[mac].u_mac.pair == design_copy.g_mac[mac].u_mac.pair);
      assert (offset_copy.g_mac[mac].u_mac.product_high == design_copy.g_mac[mac].u_mac.product_high);
      assert (offset_copy.g_mac[mac].u_mac.product_low == design_copy.g_mac[mac].u_mac.product_low);
      assert (offset_copy.g_mac[mac].u_mac.accumulator == design_copy.g_mac[mac].u_mac.accumulator);
    end
  end

endmodule
