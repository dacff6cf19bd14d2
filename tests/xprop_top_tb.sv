`timescale 1ns / 1ps

module xprop_top_tb;

  // The core reset is held for 20 edges and then runs past the 256-cycle
  // clear. The APB reset is held for 4 pclk edges.
  localparam int CORE_RELEASE_EDGE = 20;
  localparam int CORE_LAST_EDGE = 300;
  localparam int CORE_FIRST_CHECKED_EDGE = 4;
  localparam int APB_RELEASE_EDGE = 4;
  localparam int APB_LAST_EDGE = 30;
  localparam int APB_FIRST_CHECKED_EDGE = 1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic res_valid;
  logic [15:0] res_tag;
  logic [31:0] res_data;
  logic [1:0] res_kind;
  logic res_rpf_ok;
  logic res_err;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  int unknown = 0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #10 sens_clk = ~sens_clk;

  mfib u_mfib (
    .clk(clk),
    .pclk(pclk),
    .sens_clk(sens_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .req_valid(1'b0),
    .req_vrf(8'd0),
    .req_src(128'd0),
    .req_grp(128'd0),
    .req_iif(8'd0),
    .req_rpf_iif(8'd0),
    .req_tag(16'd0),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_kind(res_kind),
    .res_rpf_ok(res_rpf_ok),
    .res_err(res_err),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(28'd0),
    .scan_out()
  );

  task automatic check(input string name, input logic is_unknown, input string clock, input int edge_count);
    if (is_unknown) begin
      unknown++;
      if (unknown <= 8) begin
        $display("xprop: mfib %s unknown after %s edge %0d", name, clock, edge_count);
      end
    end
  endtask

  initial begin
    fork
      // A core reset takes effect at the third edge after the first that
      // sees rst_n low, so the result port is judged from the fourth on.
      for (int edge_count = 1; edge_count <= CORE_LAST_EDGE; edge_count++) begin
        @(posedge clk);
        if (edge_count == CORE_RELEASE_EDGE) begin
          rst_n <= 1'b1;
        end
        @(negedge clk);
        if (edge_count >= CORE_FIRST_CHECKED_EDGE) begin
          check("res_valid", $isunknown(res_valid), "clk", edge_count);
          check("res_tag", $isunknown(res_tag), "clk", edge_count);
          check("res_data", $isunknown(res_data), "clk", edge_count);
          check("res_kind", $isunknown(res_kind), "clk", edge_count);
          check("res_rpf_ok", $isunknown(res_rpf_ok), "clk", edge_count);
          check("res_err", $isunknown(res_err), "clk", edge_count);
        end
      end

      // presetn is synchronous to pclk and acts at the first edge
      for (int edge_count = 1; edge_count <= APB_LAST_EDGE; edge_count++) begin
        @(posedge pclk);
        if (edge_count == APB_RELEASE_EDGE) begin
          presetn <= 1'b1;
        end
        @(negedge pclk);
        if (edge_count >= APB_FIRST_CHECKED_EDGE) begin
          check("apb_prdata", $isunknown(apb_prdata), "pclk", edge_count);
          check("apb_pready", $isunknown(apb_pready), "pclk", edge_count);
          check("apb_pslverr", $isunknown(apb_pslverr), "pclk", edge_count);
        end
      end
    join

    $display("xprop: mfib result port checked after clk edges %0d to %0d, rst_n released at edge %0d",
             CORE_FIRST_CHECKED_EDGE, CORE_LAST_EDGE, CORE_RELEASE_EDGE);
    $display("xprop: mfib APB port checked after pclk edges %0d to %0d, presetn released at edge %0d",
             APB_FIRST_CHECKED_EDGE, APB_LAST_EDGE, APB_RELEASE_EDGE);
    if (unknown > 0) begin
      $error("xprop: mfib has %0d unknown outputs after reset", unknown);
    end else begin
      $display("xprop: mfib has no unknown output after reset");
    end
    $finish;
  end

endmodule
