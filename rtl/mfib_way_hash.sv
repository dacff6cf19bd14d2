module mfib_way_hash
  import mfib_pkg::*;
(
  input  logic [1:0] way_id,
  input  logic [KEY_BITS-1:0] key,
  output logic [7:0] bucket_index
);

  localparam logic [3:0][7:0] POLYNOMIALS = {8'hD5, 8'h2F, 8'h1D, 8'h07};

  // run the serial crc at elaboration on symbolic key bits, which turns each remainder
  // bit into one balanced xor tree instead of a 265-step chain
  function automatic logic [7:0][KEY_BITS-1:0] crc_terms(input logic [7:0] polynomial);
    logic [7:0][KEY_BITS-1:0] remainder;
    logic [KEY_BITS-1:0] feedback;

    remainder = '0;
    for (int b = KEY_BITS - 1; b >= 0; b--) begin
      feedback = remainder[7];
      feedback[b] = !feedback[b];
      for (int i = 7; i > 0; i--) begin
        remainder[i] = polynomial[i] ? remainder[i-1] ^ feedback : remainder[i-1];
      end
      remainder[0] = polynomial[0] ? feedback : '0;
    end
    return remainder;
  endfunction

  logic [3:0][7:0] crc;

  for (genvar w = 0; w < 4; w++) begin : g_polynomial
    localparam logic [7:0][KEY_BITS-1:0] TERMS = crc_terms(POLYNOMIALS[w]);

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign crc[w][i] = ^(key & TERMS[i]);
    end
  end

  assign bucket_index = crc[way_id];

endmodule
