module mfib_way
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic [1:0] way_id,
  input  logic near_key_rst_n,
  input  logic near_key_valid,
  input  logic near_key_write,
  input  logic [KEY_BITS-1:0] near_key_data,
  output logic far_key_rst_n,
  output logic far_key_valid,
  output logic far_key_write,
  output logic [KEY_BITS-1:0] far_key_data,
  output logic near_res_hit,
  output logic near_res_err,
  output logic [RESULT_BITS-1:0] near_res_data,
  output logic near_res_pass_hit,
  output logic near_res_pass_err,
  output logic [RESULT_BITS-1:0] near_res_pass_data,
  input  logic far_res_hit,
  input  logic far_res_err,
  input  logic [RESULT_BITS-1:0] far_res_data,
  input  logic scan_en,
  input  logic [WAY_CHAINS-1:0] scan_in,
  output logic [WAY_CHAINS-1:0] scan_out
);

  // two columns of two memories on each channel
  localparam int CHANNEL_MEMORIES = 4;
  localparam int CHANNELS = (SRAMS + CHANNEL_MEMORIES - 1) / CHANNEL_MEMORIES;

  logic key_rst_n;
  logic key_valid;
  logic key_write;
  logic [KEY_BITS-1:0] key_data;

  logic clearing;
  logic [7:0] clear_row;

  logic probe;
  logic write_way;
  logic [7:0] hash;
  logic [SRAMS-1:0] memory_enable;
  logic [SRAMS-1:0] memory_write;
  logic [7:0] memory_address;
  logic [127:0] memory_write_data;

  logic probe_read;
  logic probe_bucket;
  logic probe_key_clk;
  logic [KEY_BITS-1:0] probe_key;

  logic [128*SRAMS-1:0] bucket;
  logic [4*SRAMS-1:0] key_equal;
  logic [4*SRAMS-1:0] parity_ok;

  logic slot_hit;
  logic slot_error;
  logic [RESULT_BITS-1:0] slot_result;

  // key register and forward
  always_ff @(posedge clk) begin
    key_rst_n <= near_key_rst_n;
    key_valid <= near_key_valid;
    key_write <= near_key_write;
    key_data <= near_key_data;
  end

  assign far_key_rst_n = key_rst_n;
  assign far_key_valid = key_valid;
  assign far_key_write = key_write;
  assign far_key_data = key_data;

  // clear after reset
  always_ff @(posedge clk) begin
    if (!key_rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // bucket index
  mfib_way_hash u_hash (
    .way_id(way_id),
    .key(key_data),
    .bucket_index(hash)
  );

  // memory address and enables
  assign probe = key_valid & key_rst_n & !clearing;
  assign write_way = key_write & key_rst_n & !clearing & (key_data[WRITE_WAY_LSB +: 2] == way_id);

  for (genvar m = 0; m < SRAMS; m++) begin : g_enable
    logic write_memory;

    assign write_memory = write_way & (key_data[WRITE_MEMORY_LSB +: 4] == 4'(m));
    assign memory_enable[m] = probe | write_memory | (clearing & key_rst_n);
    assign memory_write[m] = write_memory | clearing;
  end

  always_comb begin
    if (clearing) begin
      memory_address = clear_row;
    end else if (key_write) begin
      memory_address = key_data[WRITE_ROW_LSB +: 8];
    end else begin
      memory_address = hash;
    end
  end

  assign memory_write_data = clearing ? '0 : key_data[127:0];

  // probe key, one edge behind the key register
  mfib_clock_gate u_probe_key_gate (
    .clk(clk),
    .enable(probe),
    .test_enable(scan_en),
    .gated_clk(probe_key_clk)
  );

  always_ff @(posedge probe_key_clk) begin
    probe_key <= key_data;
  end

  always_ff @(posedge clk) begin
    if (!key_rst_n) begin
      probe_read <= 1'b0;
      probe_bucket <= 1'b0;
    end else begin
      probe_read <= probe;
      probe_bucket <= probe_read;
    end
  end

  // memories, bucket registers and partial compares
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int FIRST = CHANNEL_MEMORIES * c;
    localparam int COUNT = SRAMS - FIRST < CHANNEL_MEMORIES ? SRAMS - FIRST : CHANNEL_MEMORIES;

    mfib_way_channel #(
      .FIRST_MEMORY(FIRST),
      .MEMORIES(COUNT)
    ) u_channel (
      .clk(clk),
      .scan_en(scan_en),
      .enable(memory_enable[FIRST +: COUNT]),
      .write(memory_write[FIRST +: COUNT]),
      .address(memory_address),
      .write_data(memory_write_data),
      .capture(probe_read),
      .probe_key(probe_key),
      .bucket(bucket[128*FIRST +: 128*COUNT]),
      .key_equal(key_equal[4*FIRST +: 4*COUNT]),
      .parity_ok(parity_ok[4*FIRST +: 4*COUNT])
    );
  end

  // slot select
  mfib_way_select u_select (
    .probe(probe_bucket),
    .bucket(bucket[SLOTS*SLOT_BITS-1:0]),
    .key_equal(key_equal[SLOTS*SLOT_GROUPS-1:0]),
    .parity_ok(parity_ok[SLOTS*SLOT_GROUPS-1:0]),
    .hit(slot_hit),
    .error(slot_error),
    .result(slot_result)
  );

  // result register
  always_ff @(posedge clk) begin
    if (!key_rst_n) begin
      near_res_hit <= 1'b0;
      near_res_err <= 1'b0;
      near_res_data <= '0;
    end else begin
      near_res_hit <= slot_hit;
      near_res_err <= slot_error;
      near_res_data <= slot_result;
    end
  end

  // outer way result pass-through
  always_ff @(posedge clk) begin
    near_res_pass_hit <= far_res_hit;
    near_res_pass_err <= far_res_err;
    near_res_pass_data <= far_res_data;
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
