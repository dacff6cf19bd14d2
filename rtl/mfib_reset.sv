module mfib_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic west_rst_n,
  output logic east_rst_n
);

  logic synced_rst_n;

  // the synchronizer takes no reset, because its input is the reset
  mfib_sync u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(synced_rst_n)
  );

  // tree registers
  always_ff @(posedge clk) begin
    core_rst_n <= synced_rst_n;
    west_rst_n <= synced_rst_n;
    east_rst_n <= synced_rst_n;
  end

endmodule
