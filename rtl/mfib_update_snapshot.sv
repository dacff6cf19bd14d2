module mfib_update_snapshot (
  input  logic clk,
  input  logic core_rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,

  input  logic [15:0] wait_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] error_count,

  output logic [15:0] wait_count_copy,
  output logic [15:0] drop_count_copy,
  output logic [15:0] error_count_copy
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic running;
  logic running_sync;

  // core side
  logic [5:0] settle;
  logic load;
  logic held_clk;
  logic [47:0] held;

  mfib_sync u_sync_snapshot_acknowledge (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // a core reset drops the request while the APB side may still copy on it for up to three pclk cycles,
  // so the held value is not reset and loads start 64 cycles after the reset, once that copy is over
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle <= 6'd0;
      running <= 1'b0;
    end else begin
      if (!running) begin
        settle <= settle + 6'd1;
      end
      running <= running | (&settle);
    end
  end

  assign load = running & !request & !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  mfib_clock_gate u_held_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {error_count, drop_count, wait_count};
  end

  // apb side
  logic copy;
  logic copy_clk;

  mfib_sync u_sync_snapshot_request (
    .clk(pclk),
    .rst_n(presetn),
    .d(request),
    .q(request_sync)
  );

  mfib_sync u_sync_snapshot_running (
    .clk(pclk),
    .rst_n(presetn),
    .d(running),
    .q(running_sync)
  );

  // a request raised before or during presetn stands through it with a value from before the reset,
  // so the first request after presetn is acknowledged without a copy
  logic stale;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      stale <= 1'b1;
    end else if (request_sync & !acknowledge) begin
      stale <= 1'b0;
    end
  end

  assign copy = request_sync & !acknowledge & running_sync & !stale;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // the copies read zero while the core is in reset or settling, which also overwrites a copy taken from
  // a request left over from before the reset
  mfib_clock_gate u_copy_gate (
    .clk(pclk),
    .enable(copy | !presetn | !running_sync),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!presetn | !running_sync) begin
      wait_count_copy <= 16'd0;
      drop_count_copy <= 16'd0;
      error_count_copy <= 16'd0;
    end else begin
      wait_count_copy <= held[15:0];
      drop_count_copy <= held[31:16];
      error_count_copy <= held[47:32];
    end
  end

endmodule
