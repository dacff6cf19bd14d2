module mfib_request
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  input  logic [7:0] req_vrf,
  input  logic [127:0] req_src,
  input  logic [127:0] req_grp,
  input  logic [7:0] req_iif,
  input  logic [7:0] req_rpf_iif,
  input  logic [15:0] req_tag,

  input  logic cmd_valid,
  input  logic [1:0] cmd_table,
  input  logic [1:0] cmd_way,
  input  logic [3:0] cmd_memory,
  input  logic [7:0] cmd_row,
  input  logic [127:0] cmd_data,
  output logic way_taken,
  output logic write_strobe,
  input  logic write_end,

  output logic west_key_valid,
  output logic west_key_write,
  output logic [KEY_BITS-1:0] west_key_data,
  output logic east_key_valid,
  output logic east_key_write,
  output logic [KEY_BITS-1:0] east_key_data,

  output logic request_valid,
  output logic request_forced,
  output logic request_live,
  output logic [7:0] request_vrf,
  output logic [127:0] request_grp,
  output logic [7:0] request_iif,
  output logic [7:0] request_rpf_iif,
  output logic [15:0] request_tag,

  output logic clear_write,
  output logic [7:0] clear_row,
  output logic core_ready,

  output logic drop_event
);

  logic accept;
  logic request_clk;
  logic [127:0] request_src;
  logic clearing;

  // request register
  assign accept = req_valid & ~request_valid;

  mfib_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_forced <= clearing;
    request_vrf <= req_vrf;
    request_src <= req_src;
    request_grp <= req_grp;
    request_iif <= req_iif;
    request_rpf_iif <= req_rpf_iif;
    request_tag <= req_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      request_valid <= accept;
      drop_event <= req_valid & request_valid;
    end
  end

  assign request_live = request_valid & ~request_forced;

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing & rst_n;
  assign core_ready = ~clearing;

  // probe sequence
  logic star_next;
  logic probe_next;
  logic [KEY_BITS-1:0] probe_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      star_next <= 1'b0;
    end else begin
      star_next <= request_live;
    end
  end

  assign probe_next = request_live | star_next;

  assign probe_key[264] = ~star_next;
  assign probe_key[263:256] = request_vrf;
  assign probe_key[255:128] = star_next ? 128'd0 : request_src;
  assign probe_key[127:0] = request_grp;

  // way writes
  logic way_command;
  logic west_write;
  logic east_write;
  logic [KEY_BITS-1:0] write_key;

  assign way_command = cmd_valid & (cmd_table == TABLE_WAY) & core_ready & ~probe_next;
  assign west_write = way_command & ~cmd_way[1];
  assign east_write = way_command & cmd_way[1];
  assign way_taken = way_command;

  assign write_key[KEY_BITS-1:WRITE_WAY_LSB+2] = '0;
  assign write_key[WRITE_WAY_LSB+1:WRITE_WAY_LSB] = cmd_way;
  assign write_key[WRITE_MEMORY_LSB+3:WRITE_MEMORY_LSB] = cmd_memory;
  assign write_key[WRITE_ROW_LSB+7:WRITE_ROW_LSB] = cmd_row;
  assign write_key[127:0] = cmd_data;

  // trie and bitmap writes
  // a strobe stays in flight until it leaves the side pipeline, so that a command enters once and no
  // late strobe can meet the next command
  logic table_command;
  logic write_in_flight;

  assign table_command = cmd_valid & ((cmd_table == TABLE_TRIE) | (cmd_table == TABLE_BITMAP)) & core_ready;
  assign write_strobe = table_command & ~request_valid & ~write_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_in_flight <= 1'b0;
    end else if (write_strobe) begin
      write_in_flight <= 1'b1;
    end else if (write_end) begin
      write_in_flight <= 1'b0;
    end
  end

  // west key register
  logic west_clk;

  mfib_clock_gate u_west_gate (
    .clk(clk),
    .enable(probe_next | west_write),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_key_data <= probe_next ? probe_key : write_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_key_valid <= 1'b0;
      west_key_write <= 1'b0;
    end else begin
      west_key_valid <= probe_next;
      west_key_write <= west_write;
    end
  end

  // east key register
  logic east_clk;

  mfib_clock_gate u_east_gate (
    .clk(clk),
    .enable(probe_next | east_write),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_key_data <= probe_next ? probe_key : write_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_key_valid <= 1'b0;
      east_key_write <= 1'b0;
    end else begin
      east_key_valid <= probe_next;
      east_key_write <= east_write;
    end
  end

endmodule
