module mfib_trie
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request_live,
  input  logic [7:0] request_vrf,
  input  logic [127:0] request_grp,

  input  logic clear_write,
  input  logic [7:0] clear_row,

  input  logic [TRIE_LEVELS-1:0] write_strobe,
  input  logic [1:0] cmd_table,
  input  logic [3:0] cmd_memory,
  input  logic [7:0] cmd_row,
  input  logic [63:0] cmd_data,
  output logic trie_taken,

  output logic range_valid,
  output logic range_err,
  output logic [RESULT_BITS-1:0] range_data
);

  localparam int LEVELS = TRIE_LEVELS;

  // trie index of the group
  logic ipv4_mapped;
  logic [31:0] group_index;

  assign ipv4_mapped = request_grp[127:32] == 96'h0000_0000_0000_0000_0000_ffff;
  assign group_index = ipv4_mapped ? request_grp[31:0] : request_grp[127:96];

  // walk state between levels
  logic walk_live [LEVELS+1];
  logic walk_reached [1:LEVELS];
  logic walk_found [1:LEVELS];
  logic walk_err [1:LEVELS];
  logic [RESULT_BITS-1:0] walk_result [1:LEVELS];
  logic [7:0] walk_row [LEVELS];
  logic [7:0] walk_tag [1:LEVELS-1];
  logic [7:0] stage_row [LEVELS-1];
  logic stage_clk [LEVELS];

  assign walk_live[0] = request_live;
  assign walk_row[0] = request_vrf;

  // remaining stride bits
  logic [31:0] index_after0;
  logic [23:0] index_after1;
  logic [17:0] index_after2;
  logic [11:0] index_after3;
  logic [5:0] index_after4;
  logic [7:0] stride [1:LEVELS-1];

  assign stride[1] = index_after0[31:24];
  assign stride[2] = {2'b00, index_after1[23:18]};
  assign stride[3] = {2'b00, index_after2[17:12]};
  assign stride[4] = {2'b00, index_after3[11:6]};
  assign stride[5] = {2'b00, index_after4[5:0]};

  // command decode
  logic trie_command;
  logic [LEVELS-1:0] level_write;

  assign trie_command = cmd_table == TABLE_TRIE;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    logic live;
    logic reached;
    logic found;
    logic err;
    logic [RESULT_BITS-1:0] result;
    logic [7:0] tag;

    // stage register at edge 2 + k
    mfib_clock_gate u_gate (
      .clk(clk),
      .enable(walk_live[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live <= 1'b0;
      end else begin
        live <= walk_live[k];
      end
    end

    if (k < LEVELS - 1) begin : g_row
      logic [7:0] row;

      always_ff @(posedge stage_clk[k]) begin
        row <= walk_row[k];
      end

      assign stage_row[k] = row;
    end

    if (k == 0) begin : g_root
      assign reached = 1'b1;
      assign found = 1'b0;
      assign err = 1'b0;
      assign result = '0;
      assign tag = stage_row[0];
    end else begin : g_inner
      always_ff @(posedge stage_clk[k]) begin
        reached <= walk_reached[k];
        found <= walk_found[k];
        err <= walk_err[k];
        result <= walk_result[k];
        tag <= walk_tag[k];
      end
    end

    // level memory
    logic memory_enable;
    logic memory_write;
    logic [7:0] memory_address;
    logic [63:0] memory_data;
    logic [63:0] read_data;

    assign level_write[k] = write_strobe[k] & trie_command & (cmd_memory == 4'(k));
    assign memory_enable = walk_live[k] | level_write[k] | clear_write;
    assign memory_write = level_write[k] | clear_write;
    assign memory_address = walk_live[k] ? walk_row[k] : (clear_write ? clear_row : cmd_row);
    assign memory_data = clear_write ? 64'd0 : cmd_data;

    mfib_sram_256x64 u_sram (
      .clk(clk),
      .enable(memory_enable),
      .write(memory_write),
      .address(memory_address),
      .write_data(memory_data),
      .read_data(read_data)
    );

    // row check
    logic parity_good;
    logic tag_match;
    logic row_match;
    logic take_result;

    assign parity_good = ~^read_data;
    assign tag_match = read_data[TRIE_TAG_LSB+7:TRIE_TAG_LSB] == tag;
    assign row_match = reached & parity_good & tag_match;
    assign take_result = row_match & read_data[TRIE_VALID];

    assign walk_live[k+1] = live;
    assign walk_reached[k+1] = row_match & read_data[TRIE_CHILD];
    assign walk_found[k+1] = found | take_result;
    assign walk_err[k+1] = err | (reached & ~parity_good);
    assign walk_result[k+1] = take_result ? read_data[RESULT_BITS-1:0] : result;

    if (k < LEVELS - 1) begin : g_next
      assign walk_row[k+1] = read_data[TRIE_BASE_LSB+7:TRIE_BASE_LSB] + stride[k+1];
      assign walk_tag[k+1] = stage_row[k];
    end
  end

  assign trie_taken = |level_write;

  // stride registers
  always_ff @(posedge stage_clk[0]) begin
    index_after0 <= group_index;
  end

  always_ff @(posedge stage_clk[1]) begin
    index_after1 <= index_after0[23:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    index_after2 <= index_after1[17:0];
  end

  always_ff @(posedge stage_clk[3]) begin
    index_after3 <= index_after2[11:0];
  end

  always_ff @(posedge stage_clk[4]) begin
    index_after4 <= index_after3[5:0];
  end

  // result register at edge 8
  logic result_clk;
  logic result_live;
  logic result_found;
  logic result_err;
  logic [RESULT_BITS-1:0] result_data;

  mfib_clock_gate u_result_gate (
    .clk(clk),
    .enable(walk_live[LEVELS]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_found <= walk_found[LEVELS];
    result_err <= walk_err[LEVELS];
    result_data <= walk_result[LEVELS];
  end

  // the next request's result can load at edge 10, so the priority merge
  // reads a copy taken at that edge
  logic hold_clk;
  logic hold_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_live <= 1'b0;
      hold_enable <= 1'b0;
    end else begin
      result_live <= walk_live[LEVELS];
      hold_enable <= result_live;
    end
  end

  mfib_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    range_valid <= result_found;
    range_err <= result_err;
    range_data <= result_data;
  end

endmodule
