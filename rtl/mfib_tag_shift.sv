module mfib_tag_shift (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request_valid,
  input  logic request_forced,
  input  logic [7:0] request_iif,
  input  logic [7:0] request_rpf_iif,
  input  logic [15:0] request_tag,
  input  logic write_strobe,

  output logic [12:6] stage_valid,
  output logic [6:1] write_stage,
  output logic stage11_write,
  output logic stage11_forced,
  output logic [7:0] stage11_iif,
  output logic stage11_rpf_match,
  output logic [7:0] stage12_iif,
  output logic [15:0] stage12_tag
);

  localparam int FIRST = 2;
  localparam int LAST = 12;

  // valid bits
  logic [LAST:FIRST] valid;
  logic [LAST-1:FIRST-1] load;

  assign load = {valid[LAST-1:FIRST], request_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load;
    end
  end

  // trie and bitmap write strobe
  logic [11:2] write_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_chain <= '0;
    end else begin
      write_chain <= {write_chain[10:2], write_strobe};
    end
  end

  assign write_stage = {write_chain[6:2], write_strobe};
  assign stage11_write = write_chain[11];

  // carried fields
  logic forced_chain [FIRST-1:LAST-1];
  logic rpf_match_chain [FIRST-1:LAST-1];
  logic [7:0] iif_chain [FIRST-1:LAST];
  logic [15:0] tag_chain [FIRST-1:LAST];

  assign forced_chain[FIRST-1] = request_forced;
  assign rpf_match_chain[FIRST-1] = request_iif == request_rpf_iif;
  assign iif_chain[FIRST-1] = request_iif;
  assign tag_chain[FIRST-1] = request_tag;

  for (genvar s = FIRST; s <= LAST; s++) begin : g_stage
    logic stage_clk;
    logic [7:0] iif;
    logic [15:0] tag;

    mfib_clock_gate u_gate (
      .clk(clk),
      .enable(load[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      iif <= iif_chain[s-1];
      tag <= tag_chain[s-1];
    end

    assign iif_chain[s] = iif;
    assign tag_chain[s] = tag;

    // checks end at the priority merge
    if (s < LAST) begin : g_check
      logic forced;
      logic rpf_match;

      always_ff @(posedge stage_clk) begin
        forced <= forced_chain[s-1];
        rpf_match <= rpf_match_chain[s-1];
      end

      assign forced_chain[s] = forced;
      assign rpf_match_chain[s] = rpf_match;
    end
  end

  assign stage_valid = valid[12:6];
  assign stage11_forced = forced_chain[11];
  assign stage11_iif = iif_chain[11];
  assign stage11_rpf_match = rpf_match_chain[11];
  assign stage12_iif = iif_chain[12];
  assign stage12_tag = tag_chain[12];

endmodule
