module mfib_way_channel
  import mfib_pkg::*;
#(
  parameter int FIRST_MEMORY = 0,
  parameter int MEMORIES = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [MEMORIES-1:0] enable,
  input  logic [MEMORIES-1:0] write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  input  logic capture,
  input  logic [KEY_BITS-1:0] probe_key,
  output logic [128*MEMORIES-1:0] bucket,
  output logic [4*MEMORIES-1:0] key_equal,
  output logic [4*MEMORIES-1:0] parity_ok
);

  // key bits that any slot keeps in this channel's memories
  function automatic logic [KEY_BITS-1:0] used_key_bits();
    logic [KEY_BITS-1:0] used;
    int memory;

    used = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < KEY_BITS; k++) begin
        memory = (SLOT_BITS * s + slot_bit(SLOT_KEY_LSB + k)) / 128;
        if (memory >= FIRST_MEMORY && memory < FIRST_MEMORY + MEMORIES) begin
          used[k] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  localparam logic [KEY_BITS-1:0] USED = used_key_bits();

  logic key_clk;
  logic [KEY_BITS-1:0] key;

  // key copy
  mfib_clock_gate u_key_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  for (genvar k = 0; k < KEY_BITS; k++) begin : g_key
    if (USED[k]) begin : g_copy
      logic copy;

      always_ff @(posedge key_clk) begin
        copy <= probe_key[k];
      end

      assign key[k] = copy;
    end else begin : g_none
      assign key[k] = 1'b0;
    end
  end

  // memories, bucket registers and partial compares
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    mfib_way_bank #(
      .MEMORY(FIRST_MEMORY + m)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(enable[m]),
      .write(write[m]),
      .address(address),
      .write_data(write_data),
      .capture(capture),
      .key(key),
      .row(bucket[128*m +: 128]),
      .key_equal(key_equal[4*m +: 4]),
      .parity_ok(parity_ok[4*m +: 4])
    );
  end

endmodule
