module mfib_way_select
  import mfib_pkg::*;
(
  input  logic probe,
  input  logic [SLOTS*SLOT_BITS-1:0] bucket,
  input  logic [SLOTS*SLOT_GROUPS-1:0] key_equal,
  input  logic [SLOTS*SLOT_GROUPS-1:0] parity_ok,
  output logic hit,
  output logic error,
  output logic [RESULT_BITS-1:0] result
);

  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_wins;
  logic [SLOTS-1:0][RESULT_BITS-1:0] slot_result;

  // per slot hit and result field
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;
    logic valid;
    logic key_match;
    logic parity_good;

    assign slot = bucket[SLOT_BITS*s +: SLOT_BITS];
    assign valid = slot[slot_bit(SLOT_VALID)];
    assign key_match = &key_equal[SLOT_GROUPS*s +: SLOT_GROUPS];
    assign parity_good = &parity_ok[SLOT_GROUPS*s +: SLOT_GROUPS];
    assign slot_hit[s] = probe & valid & key_match & parity_good;

    for (genvar i = 0; i < RESULT_BITS; i++) begin : g_result
      assign slot_result[s][i] = slot[slot_bit(SLOT_RESULT_LSB + i)];
    end
  end

  // lowest slot wins
  assign slot_wins[0] = slot_hit[0];

  for (genvar s = 1; s < SLOTS; s++) begin : g_priority
    assign slot_wins[s] = slot_hit[s] & ~|slot_hit[s-1:0];
  end

  always_comb begin
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result = result | ({RESULT_BITS{slot_wins[s]}} & slot_result[s]);
    end
  end

  assign hit = |slot_hit;
  assign error = probe & ~&parity_ok;

endmodule
