module mfib_way_bank
  import mfib_pkg::*;
#(
  parameter int MEMORY = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  input  logic capture,
  input  logic [KEY_BITS-1:0] key,
  output logic [127:0] row,
  output logic [3:0] key_equal,
  output logic [3:0] parity_ok
);

  localparam int ROW_BITS = 128;
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = ROW_BITS / GROUP_BITS;

  // key bit stored in bit i of this memory's row, or -1
  function automatic int key_bit(input int i);
    int bucket_bit;
    int found;

    bucket_bit = ROW_BITS * MEMORY + i;
    found = -1;
    if (bucket_bit < SLOTS * SLOT_BITS) begin
      for (int k = 0; k < KEY_BITS; k++) begin
        if (slot_bit(SLOT_KEY_LSB + k) == bucket_bit % SLOT_BITS) begin
          found = k;
        end
      end
    end
    return found;
  endfunction

  logic [ROW_BITS-1:0] read_data;
  logic bucket_clk;

  mfib_sram_256x128 u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  mfib_clock_gate u_bucket_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(bucket_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (ROW_BITS * MEMORY + GROUP_BITS * g < SLOTS * SLOT_BITS) begin : g_used
      logic [GROUP_BITS-1:0] bucket;
      logic [GROUP_BITS-2:0] match;

      always_ff @(posedge bucket_clk) begin
        bucket <= read_data[GROUP_BITS*g +: GROUP_BITS];
      end

      // bit 31 is parity, and data bits outside the key always match
      for (genvar b = 0; b < GROUP_BITS - 1; b++) begin : g_bit
        localparam int KEY_BIT = key_bit(GROUP_BITS * g + b);

        if (KEY_BIT >= 0) begin : g_key
          assign match[b] = bucket[b] ~^ key[KEY_BIT];
        end else begin : g_other
          assign match[b] = 1'b1;
        end
      end

      assign row[GROUP_BITS*g +: GROUP_BITS] = bucket;
      assign key_equal[g] = &match;
      assign parity_ok[g] = ~^bucket;
    end else begin : g_unused
      assign row[GROUP_BITS*g +: GROUP_BITS] = '0;
      assign key_equal[g] = 1'b1;
      assign parity_ok[g] = 1'b1;
    end
  end

endmodule
