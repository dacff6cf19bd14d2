module mfib_way_merge
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [10:6] stage_valid,

  input  logic west_outer_hit,
  input  logic west_outer_err,
  input  logic [RESULT_BITS-1:0] west_outer_data,
  input  logic west_inner_hit,
  input  logic west_inner_err,
  input  logic [RESULT_BITS-1:0] west_inner_data,
  input  logic east_inner_hit,
  input  logic east_inner_err,
  input  logic [RESULT_BITS-1:0] east_inner_data,
  input  logic east_outer_hit,
  input  logic east_outer_err,
  input  logic [RESULT_BITS-1:0] east_outer_data,

  output logic sg_hit,
  output logic sg_err,
  output logic [RESULT_BITS-1:0] sg_data,
  output logic star_hit,
  output logic star_err,
  output logic [RESULT_BITS-1:0] star_data
);

  // one gate per side covers the inner results at edges 7 and 8 and the
  // outer results at edges 9 and 10
  logic port_enable;

  assign port_enable = stage_valid[6] | stage_valid[7] | stage_valid[8] | stage_valid[9];

  // west port registers
  logic west_clk;
  logic way0_hit;
  logic way0_err;
  logic [RESULT_BITS-1:0] way0_data;
  logic way1_hit;
  logic way1_err;
  logic [RESULT_BITS-1:0] way1_data;

  mfib_clock_gate u_west_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    way0_hit <= west_outer_hit;
    way0_err <= west_outer_err;
    way0_data <= west_outer_data;
    way1_hit <= west_inner_hit;
    way1_err <= west_inner_err;
    way1_data <= west_inner_data;
  end

  // east port registers
  logic east_clk;
  logic way2_hit;
  logic way2_err;
  logic [RESULT_BITS-1:0] way2_data;
  logic way3_hit;
  logic way3_err;
  logic [RESULT_BITS-1:0] way3_data;

  mfib_clock_gate u_east_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    way2_hit <= east_inner_hit;
    way2_err <= east_inner_err;
    way2_data <= east_inner_data;
    way3_hit <= east_outer_hit;
    way3_err <= east_outer_err;
    way3_data <= east_outer_data;
  end

  // inner pair merge and delay
  logic inner_clk;
  logic inner_hit;
  logic inner_err;
  logic [RESULT_BITS-1:0] inner_data;
  logic delayed_hit;
  logic delayed_err;
  logic [RESULT_BITS-1:0] delayed_data;

  mfib_clock_gate u_inner_gate (
    .clk(clk),
    .enable(stage_valid[7] | stage_valid[8] | stage_valid[9]),
    .test_enable(scan_en),
    .gated_clk(inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    inner_hit <= way1_hit | way2_hit;
    inner_err <= way1_err | way2_err;
    inner_data <= way1_hit ? way1_data : way2_data;
    delayed_hit <= inner_hit;
    delayed_err <= inner_err;
    delayed_data <= inner_data;
  end

  // lowest way that hit
  logic merge_hit;
  logic merge_err;
  logic [RESULT_BITS-1:0] merge_data;

  assign merge_hit = way0_hit | delayed_hit | way3_hit;
  assign merge_err = way0_err | delayed_err | way3_err;
  assign merge_data = way0_hit ? way0_data : (delayed_hit ? delayed_data : way3_data);

  // (S,G) merge register at edge 10
  logic sg_clk;

  mfib_clock_gate u_sg_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(scan_en),
    .gated_clk(sg_clk)
  );

  always_ff @(posedge sg_clk) begin
    sg_hit <= merge_hit;
    sg_err <= merge_err;
    sg_data <= merge_data;
  end

  // (*,G) merge register at edge 11
  logic star_clk;

  mfib_clock_gate u_star_gate (
    .clk(clk),
    .enable(stage_valid[10]),
    .test_enable(scan_en),
    .gated_clk(star_clk)
  );

  always_ff @(posedge star_clk) begin
    star_hit <= merge_hit;
    star_err <= merge_err;
    star_data <= merge_data;
  end

endmodule
