`timescale 1ns / 1ps

module scan_shift_way_tb;

  logic clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // shift at 100 MHz
  always #5 clk = ~clk;

  mfib_way u_way (
    .clk(clk),
    .way_id(2'd0),
    .near_key_rst_n(1'b0),
    .near_key_valid(1'b0),
    .near_key_write(1'b0),
    .near_key_data(265'd0),
    .far_key_rst_n(),
    .far_key_valid(),
    .far_key_write(),
    .far_key_data(),
    .near_res_hit(),
    .near_res_err(),
    .near_res_data(),
    .near_res_pass_hit(),
    .near_res_pass_err(),
    .near_res_pass_data(),
    .far_res_hit(1'b0),
    .far_res_err(1'b0),
    .far_res_data(32'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .LEVEL("mfib_way"),
    .CHAINS(5)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
