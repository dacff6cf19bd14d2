`timescale 1ns / 1ps

module xprop_way_tb;

  // reset held for 8 edges, then 300 edges of run, more than the clear
  localparam int RELEASE_EDGE = 8;
  localparam int LAST_EDGE = 310;
  localparam int FIRST_CHECKED_EDGE = 3;

  logic clk = 1'b0;
  logic near_key_rst_n = 1'b0;
  logic far_key_rst_n;
  logic far_key_valid;
  logic far_key_write;
  logic near_res_hit;
  logic near_res_err;
  logic [31:0] near_res_data;
  logic near_res_pass_hit;
  logic near_res_pass_err;
  logic [31:0] near_res_pass_data;
  int unknown = 0;

  always #0.5 clk = ~clk;

  mfib_way u_way (
    .clk(clk),
    .way_id(2'd0),
    .near_key_rst_n(near_key_rst_n),
    .near_key_valid(1'b0),
    .near_key_write(1'b0),
    .near_key_data(265'd0),
    .far_key_rst_n(far_key_rst_n),
    .far_key_valid(far_key_valid),
    .far_key_write(far_key_write),
    .far_key_data(),
    .near_res_hit(near_res_hit),
    .near_res_err(near_res_err),
    .near_res_data(near_res_data),
    .near_res_pass_hit(near_res_pass_hit),
    .near_res_pass_err(near_res_pass_err),
    .near_res_pass_data(near_res_pass_data),
    .far_res_hit(1'b0),
    .far_res_err(1'b0),
    .far_res_data(32'd0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out()
  );

  task automatic check(input string name, input logic is_unknown, input int edge_count);
    if (is_unknown) begin
      unknown++;
      if (unknown <= 8) begin
        $display("xprop: mfib_way %s unknown after edge %0d", name, edge_count);
      end
    end
  endtask

  // The way registers its reset input at the first edge and resets its
  // logic at the second, so the outputs are judged from the third edge on.
  initial begin
    for (int edge_count = 1; edge_count <= LAST_EDGE; edge_count++) begin
      @(posedge clk);
      if (edge_count == RELEASE_EDGE) begin
        near_key_rst_n <= 1'b1;
      end
      @(negedge clk);
      if (edge_count >= FIRST_CHECKED_EDGE) begin
        check("far_key_rst_n", $isunknown(far_key_rst_n), edge_count);
        check("far_key_valid", $isunknown(far_key_valid), edge_count);
        check("far_key_write", $isunknown(far_key_write), edge_count);
        check("near_res_hit", $isunknown(near_res_hit), edge_count);
        check("near_res_err", $isunknown(near_res_err), edge_count);
        check("near_res_data", $isunknown(near_res_data), edge_count);
        check("near_res_pass_hit", $isunknown(near_res_pass_hit), edge_count);
        check("near_res_pass_err", $isunknown(near_res_pass_err), edge_count);
        check("near_res_pass_data", $isunknown(near_res_pass_data), edge_count);
      end
    end
    $display("xprop: mfib_way outputs checked after edges %0d to %0d, reset released at edge %0d",
             FIRST_CHECKED_EDGE, LAST_EDGE, RELEASE_EDGE);
    if (unknown > 0) begin
      $error("xprop: mfib_way has %0d unknown outputs after reset", unknown);
    end else begin
      $display("xprop: mfib_way has no unknown output after reset");
    end
    $finish;
  end

endmodule
