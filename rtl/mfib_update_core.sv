module mfib_update_core
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic core_ready,
  input  logic scan_en,

  input  logic request,
  input  logic [15:0] command,
  input  logic [255:0] stage,
  output logic acknowledge,
  output logic pending,
  output logic ready,

  output logic cmd_valid,
  output logic [1:0] cmd_table,
  output logic [1:0] cmd_way,
  output logic [3:0] cmd_memory,
  output logic [7:0] cmd_row,
  output logic [255:0] cmd_data,
  input  logic cmd_taken,

  input  logic drop_event,
  input  logic error_event,
  output logic [15:0] wait_count,
  output logic [15:0] drop_count,
  output logic [15:0] error_count
);

  logic request_sync;
  logic request_previous;
  logic copy;
  logic taken;
  logic valid_next;
  logic acknowledge_next;

  // request edge
  // the synchronizer and the previous level reset high, so that a request still raised across a core reset is not a new edge
  mfib_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
      ready <= 1'b0;
    end else begin
      request_previous <= request_sync;
      ready <= core_ready;
    end
  end

  assign copy = request_sync & !request_previous & ready;

  // command copy
  logic copy_enable;
  logic field_clk;

  assign copy_enable = copy | !core_rst_n;

  mfib_clock_gate u_field_gate (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!core_rst_n) begin
      cmd_table <= 2'd0;
      cmd_way <= 2'd0;
      cmd_memory <= 4'd0;
      cmd_row <= 8'd0;
    end else begin
      cmd_table <= command[1:0];
      cmd_way <= command[3:2];
      cmd_memory <= command[7:4];
      cmd_row <= command[15:8];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_data
    logic data_clk;
    logic [31:0] held;

    mfib_clock_gate u_data_gate (
      .clk(clk),
      .enable(copy_enable),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!core_rst_n) begin
        held <= 32'd0;
      end else begin
        held <= stage[32*i +: 32];
      end
    end

    assign cmd_data[32*i +: 32] = held;
  end

  // handshake
  assign taken = cmd_valid & cmd_taken;
  assign valid_next = copy | (cmd_valid & !cmd_taken);
  assign acknowledge_next = (taken | acknowledge) & request_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      acknowledge <= 1'b0;
      pending <= 1'b0;
    end else begin
      cmd_valid <= valid_next;
      acknowledge <= acknowledge_next;
      pending <= valid_next | acknowledge_next;
    end
  end

  // counters
  logic drop_seen;
  logic error_seen;
  logic copied;
  logic waiting;

  assign waiting = cmd_valid & (cmd_table == TABLE_WAY) & !cmd_taken;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_seen <= 1'b0;
      error_seen <= 1'b0;
      copied <= 1'b0;
    end else begin
      drop_seen <= drop_event;
      error_seen <= error_event;
      copied <= copy;
    end
  end

  // a way write restarts the count in its first cycle, and that cycle counts when the write waits in it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_count <= 16'd0;
    end else if (copied & (cmd_table == TABLE_WAY)) begin
      wait_count <= {15'd0, waiting};
    end else if (waiting & (wait_count != 16'hffff)) begin
      wait_count <= wait_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_seen & (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_count <= 16'd0;
    end else if (error_seen & (error_count != 16'hffff)) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
