`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sens_clk = 1'b0;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  // all three clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #5 sens_clk = ~sens_clk;

  mfib u_mfib (
    .clk(clk),
    .pclk(pclk),
    .sens_clk(sens_clk),
    .rst_n(1'b0),
    .presetn(1'b0),
    .req_valid(1'b0),
    .req_vrf(8'd0),
    .req_src(128'd0),
    .req_grp(128'd0),
    .req_iif(8'd0),
    .req_rpf_iif(8'd0),
    .req_tag(16'd0),
    .res_valid(),
    .res_tag(),
    .res_data(),
    .res_kind(),
    .res_rpf_ok(),
    .res_err(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .LEVEL("mfib"),
    .CHAINS(28),
    .WAYS(4)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
