module mfib
  import mfib_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic sens_clk,
  input  logic rst_n,
  input  logic presetn,

  input  logic req_valid,
  input  logic [7:0] req_vrf,
  input  logic [127:0] req_src,
  input  logic [127:0] req_grp,
  input  logic [7:0] req_iif,
  input  logic [7:0] req_rpf_iif,
  input  logic [15:0] req_tag,

  output logic res_valid,
  output logic [15:0] res_tag,
  output logic [RESULT_BITS-1:0] res_data,
  output logic [1:0] res_kind,
  output logic res_rpf_ok,
  output logic res_err,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset
  logic core_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  mfib_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n)
  );

  // commands from the update unit
  logic cmd_valid;
  logic [1:0] cmd_table;
  logic [1:0] cmd_way;
  logic [3:0] cmd_memory;
  logic [7:0] cmd_row;
  logic [255:0] cmd_data;
  logic cmd_taken;
  logic way_taken;
  logic trie_taken;
  logic bitmap_taken;
  logic write_strobe;
  logic [6:1] write_stage;
  logic stage11_write;

  assign cmd_taken = way_taken | trie_taken | bitmap_taken;

  // request stage
  logic west_key_valid;
  logic west_key_write;
  logic [KEY_BITS-1:0] west_key_data;
  logic east_key_valid;
  logic east_key_write;
  logic [KEY_BITS-1:0] east_key_data;
  logic request_valid;
  logic request_forced;
  logic request_live;
  logic [7:0] request_vrf;
  logic [127:0] request_grp;
  logic [7:0] request_iif;
  logic [7:0] request_rpf_iif;
  logic [15:0] request_tag;
  logic clear_write;
  logic [7:0] clear_row;
  logic core_ready;
  logic drop_event;

  mfib_request u_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_src(req_src),
    .req_grp(req_grp),
    .req_iif(req_iif),
    .req_rpf_iif(req_rpf_iif),
    .req_tag(req_tag),
    .cmd_valid(cmd_valid),
    .cmd_table(cmd_table),
    .cmd_way(cmd_way),
    .cmd_memory(cmd_memory),
    .cmd_row(cmd_row),
    .cmd_data(cmd_data[127:0]),
    .way_taken(way_taken),
    .write_strobe(write_strobe),
    .write_end(stage11_write),
    .west_key_valid(west_key_valid),
    .west_key_write(west_key_write),
    .west_key_data(west_key_data),
    .east_key_valid(east_key_valid),
    .east_key_write(east_key_write),
    .east_key_data(east_key_data),
    .request_valid(request_valid),
    .request_forced(request_forced),
    .request_live(request_live),
    .request_vrf(request_vrf),
    .request_grp(request_grp),
    .request_iif(request_iif),
    .request_rpf_iif(request_rpf_iif),
    .request_tag(request_tag),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .core_ready(core_ready),
    .drop_event(drop_event)
  );

  // tag and interfaces beside the pipeline
  logic [12:6] stage_valid;
  logic stage11_forced;
  logic [7:0] stage11_iif;
  logic stage11_rpf_match;
  logic [7:0] stage12_iif;
  logic [15:0] stage12_tag;

  mfib_tag_shift u_tag_shift (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_forced(request_forced),
    .request_iif(request_iif),
    .request_rpf_iif(request_rpf_iif),
    .request_tag(request_tag),
    .write_strobe(write_strobe),
    .stage_valid(stage_valid),
    .write_stage(write_stage),
    .stage11_write(stage11_write),
    .stage11_forced(stage11_forced),
    .stage11_iif(stage11_iif),
    .stage11_rpf_match(stage11_rpf_match),
    .stage12_iif(stage12_iif),
    .stage12_tag(stage12_tag)
  );

  // group-range trie
  logic range_valid;
  logic range_err;
  logic [RESULT_BITS-1:0] range_data;

  mfib_trie u_trie (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_live(request_live),
    .request_vrf(request_vrf),
    .request_grp(request_grp),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .write_strobe(write_stage),
    .cmd_table(cmd_table),
    .cmd_memory(cmd_memory),
    .cmd_row(cmd_row),
    .cmd_data(cmd_data[63:0]),
    .trie_taken(trie_taken),
    .range_valid(range_valid),
    .range_err(range_err),
    .range_data(range_data)
  );

  // west ways
  logic way0_rst_n;
  logic way0_valid;
  logic way0_write;
  logic [KEY_BITS-1:0] way0_key;
  logic way0_hit;
  logic way0_err;
  logic [RESULT_BITS-1:0] way0_data;
  logic way1_hit;
  logic way1_err;
  logic [RESULT_BITS-1:0] way1_data;
  logic way1_pass_hit;
  logic way1_pass_err;
  logic [RESULT_BITS-1:0] way1_pass_data;

  mfib_way u_way0 (
    .clk(clk),
    .way_id(2'd0),
    .near_key_rst_n(way0_rst_n),
    .near_key_valid(way0_valid),
    .near_key_write(way0_write),
    .near_key_data(way0_key),
    .far_key_rst_n(),
    .far_key_valid(),
    .far_key_write(),
    .far_key_data(),
    .near_res_hit(way0_hit),
    .near_res_err(way0_err),
    .near_res_data(way0_data),
    .near_res_pass_hit(),
    .near_res_pass_err(),
    .near_res_pass_data(),
    .far_res_hit(1'b0),
    .far_res_err(1'b0),
    .far_res_data('0),
    .scan_en(scan_en),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0])
  );

  mfib_way u_way1 (
    .clk(clk),
    .way_id(2'd1),
    .near_key_rst_n(west_rst_n),
    .near_key_valid(west_key_valid),
    .near_key_write(west_key_write),
    .near_key_data(west_key_data),
    .far_key_rst_n(way0_rst_n),
    .far_key_valid(way0_valid),
    .far_key_write(way0_write),
    .far_key_data(way0_key),
    .near_res_hit(way1_hit),
    .near_res_err(way1_err),
    .near_res_data(way1_data),
    .near_res_pass_hit(way1_pass_hit),
    .near_res_pass_err(way1_pass_err),
    .near_res_pass_data(way1_pass_data),
    .far_res_hit(way0_hit),
    .far_res_err(way0_err),
    .far_res_data(way0_data),
    .scan_en(scan_en),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5])
  );

  // east ways
  logic way3_rst_n;
  logic way3_valid;
  logic way3_write;
  logic [KEY_BITS-1:0] way3_key;
  logic way2_hit;
  logic way2_err;
  logic [RESULT_BITS-1:0] way2_data;
  logic way2_pass_hit;
  logic way2_pass_err;
  logic [RESULT_BITS-1:0] way2_pass_data;
  logic way3_hit;
  logic way3_err;
  logic [RESULT_BITS-1:0] way3_data;

  mfib_way u_way2 (
    .clk(clk),
    .way_id(2'd2),
    .near_key_rst_n(east_rst_n),
    .near_key_valid(east_key_valid),
    .near_key_write(east_key_write),
    .near_key_data(east_key_data),
    .far_key_rst_n(way3_rst_n),
    .far_key_valid(way3_valid),
    .far_key_write(way3_write),
    .far_key_data(way3_key),
    .near_res_hit(way2_hit),
    .near_res_err(way2_err),
    .near_res_data(way2_data),
    .near_res_pass_hit(way2_pass_hit),
    .near_res_pass_err(way2_pass_err),
    .near_res_pass_data(way2_pass_data),
    .far_res_hit(way3_hit),
    .far_res_err(way3_err),
    .far_res_data(way3_data),
    .scan_en(scan_en),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10])
  );

  mfib_way u_way3 (
    .clk(clk),
    .way_id(2'd3),
    .near_key_rst_n(way3_rst_n),
    .near_key_valid(way3_valid),
    .near_key_write(way3_write),
    .near_key_data(way3_key),
    .far_key_rst_n(),
    .far_key_valid(),
    .far_key_write(),
    .far_key_data(),
    .near_res_hit(way3_hit),
    .near_res_err(way3_err),
    .near_res_data(way3_data),
    .near_res_pass_hit(),
    .near_res_pass_err(),
    .near_res_pass_data(),
    .far_res_hit(1'b0),
    .far_res_err(1'b0),
    .far_res_data('0),
    .scan_en(scan_en),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15])
  );

  // spine chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:4*WAY_CHAINS] = '0;

  // way merge
  logic sg_hit;
  logic sg_err;
  logic [RESULT_BITS-1:0] sg_data;
  logic star_hit;
  logic star_err;
  logic [RESULT_BITS-1:0] star_data;

  mfib_way_merge u_way_merge (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid(stage_valid[10:6]),
    .west_outer_hit(way1_pass_hit),
    .west_outer_err(way1_pass_err),
    .west_outer_data(way1_pass_data),
    .west_inner_hit(way1_hit),
    .west_inner_err(way1_err),
    .west_inner_data(way1_data),
    .east_inner_hit(way2_hit),
    .east_inner_err(way2_err),
    .east_inner_data(way2_data),
    .east_outer_hit(way2_pass_hit),
    .east_outer_err(way2_pass_err),
    .east_outer_data(way2_pass_data),
    .sg_hit(sg_hit),
    .sg_err(sg_err),
    .sg_data(sg_data),
    .star_hit(star_hit),
    .star_err(star_err),
    .star_data(star_data)
  );

  // priority merge, reverse path and result
  mfib_result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sg_hit(sg_hit),
    .sg_err(sg_err),
    .sg_data(sg_data),
    .star_hit(star_hit),
    .star_err(star_err),
    .star_data(star_data),
    .range_valid(range_valid),
    .range_err(range_err),
    .range_data(range_data),
    .stage11_valid(stage_valid[11]),
    .stage11_forced(stage11_forced),
    .stage11_iif(stage11_iif),
    .stage11_rpf_match(stage11_rpf_match),
    .stage12_valid(stage_valid[12]),
    .stage12_iif(stage12_iif),
    .stage12_tag(stage12_tag),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .write_strobe(stage11_write),
    .cmd_table(cmd_table),
    .cmd_row(cmd_row[5:0]),
    .cmd_data(cmd_data),
    .bitmap_taken(bitmap_taken),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_kind(res_kind),
    .res_rpf_ok(res_rpf_ok),
    .res_err(res_err)
  );

  // sensor
  logic sensor_enable;
  logic sensor_start;
  logic [5:0] sensor_trim;
  logic [9:0] sensor_temp;
  logic [7:0] sensor_volt;
  logic sensor_done;

  tvsense u_sensor (
    .clk(sens_clk),
    .en(sensor_enable),
    .start(sensor_start),
    .trim(sensor_trim),
    .temp(sensor_temp),
    .volt(sensor_volt),
    .done(sensor_done)
  );

  // update unit
  mfib_update u_update (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sens_clk(sens_clk),
    .sensor_enable(sensor_enable),
    .sensor_start(sensor_start),
    .sensor_trim(sensor_trim),
    .sensor_temp(sensor_temp),
    .sensor_volt(sensor_volt),
    .sensor_done(sensor_done),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_table(cmd_table),
    .cmd_way(cmd_way),
    .cmd_memory(cmd_memory),
    .cmd_row(cmd_row),
    .cmd_data(cmd_data),
    .cmd_taken(cmd_taken),
    .drop_event(drop_event),
    .error_event(res_err),
    .scan_en(scan_en)
  );

endmodule
