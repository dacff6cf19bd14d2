module mfib_result
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic sg_hit,
  input  logic sg_err,
  input  logic [RESULT_BITS-1:0] sg_data,
  input  logic star_hit,
  input  logic star_err,
  input  logic [RESULT_BITS-1:0] star_data,
  input  logic range_valid,
  input  logic range_err,
  input  logic [RESULT_BITS-1:0] range_data,

  input  logic stage11_valid,
  input  logic stage11_forced,
  input  logic [7:0] stage11_iif,
  input  logic stage11_rpf_match,
  input  logic stage12_valid,
  input  logic [7:0] stage12_iif,
  input  logic [15:0] stage12_tag,

  input  logic clear_write,
  input  logic [7:0] clear_row,

  input  logic write_strobe,
  input  logic [1:0] cmd_table,
  input  logic [5:0] cmd_row,
  input  logic [255:0] cmd_data,
  output logic bitmap_taken,

  output logic res_valid,
  output logic [15:0] res_tag,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [1:0] res_kind,
  output logic res_rpf_ok,
  output logic res_err
);

  // priority merge
  logic live;
  logic any_hit;
  logic [1:0] winner_kind;
  logic [RESULT_BITS-1:0] winner_data;
  logic [1:0] rpf_mode;
  logic rpf_direct;
  logic use_bitmap;

  assign live = stage11_valid & ~stage11_forced;
  assign any_hit = live & (sg_hit | star_hit | range_valid);

  always_comb begin
    if (!any_hit) begin
      winner_kind = KIND_MISS;
      winner_data = '0;
    end else if (sg_hit) begin
      winner_kind = KIND_S_G;
      winner_data = sg_data;
    end else if (star_hit) begin
      winner_kind = KIND_STAR_G;
      winner_data = star_data;
    end else begin
      winner_kind = KIND_RANGE;
      winner_data = range_data;
    end
  end

  // direct reverse-path checks
  assign rpf_mode = winner_data[31:30];

  always_comb begin
    case (rpf_mode)
      2'd0: rpf_direct = stage11_iif == winner_data[29:22];
      2'd1: rpf_direct = 1'b0;
      2'd2: rpf_direct = stage11_rpf_match;
      default: rpf_direct = 1'b1;
    endcase
  end

  assign use_bitmap = any_hit & (rpf_mode == 2'd1);

  // priority register at edge 12
  logic priority_clk;
  logic [1:0] priority_kind;
  logic [RESULT_BITS-1:0] priority_data;
  logic priority_err;
  logic priority_rpf;
  logic priority_bitmap;

  mfib_clock_gate u_priority_gate (
    .clk(clk),
    .enable(stage11_valid),
    .test_enable(scan_en),
    .gated_clk(priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    priority_kind <= winner_kind;
    priority_data <= winner_data;
    priority_err <= live & (sg_err | star_err | range_err);
    priority_rpf <= any_hit & rpf_direct;
    priority_bitmap <= use_bitmap;
  end

  // bitmap memory
  logic clear_bitmap;
  logic bitmap_enable;
  logic bitmap_write;
  logic [5:0] bitmap_address;
  logic [255:0] bitmap_data;
  logic [255:0] bitmap_row;

  assign clear_bitmap = clear_write & (clear_row[7:6] == 2'd0);
  assign bitmap_taken = write_strobe & (cmd_table == TABLE_BITMAP);
  assign bitmap_enable = use_bitmap | bitmap_taken | clear_bitmap;
  assign bitmap_write = bitmap_taken | clear_bitmap;
  assign bitmap_address = use_bitmap ? winner_data[27:22] : (clear_bitmap ? clear_row[5:0] : cmd_row);
  assign bitmap_data = clear_bitmap ? 256'd0 : cmd_data;

  mfib_sram_64x256 u_bitmap (
    .clk(clk),
    .enable(bitmap_enable),
    .write(bitmap_write),
    .address(bitmap_address),
    .write_data(bitmap_data),
    .read_data(bitmap_row)
  );

  // result register at edge 13
  always_ff @(posedge clk) begin
    if (!rst_n || !stage12_valid) begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_data <= '0;
      res_kind <= KIND_MISS;
      res_rpf_ok <= 1'b0;
      res_err <= 1'b0;
    end else begin
      res_valid <= 1'b1;
      res_tag <= stage12_tag;
      res_data <= priority_data;
      res_kind <= priority_kind;
      res_rpf_ok <= priority_bitmap ? bitmap_row[stage12_iif] : priority_rpf;
      res_err <= priority_err;
    end
  end

endmodule
