module mfib_update_apb
  import mfib_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic [15:0] command,
  output logic [255:0] stage,
  output logic request,
  input  logic core_acknowledge,
  input  logic core_pending,
  input  logic core_ready,

  input  logic [15:0] wait_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] error_count,

  input  logic sensor_ready,
  input  logic [31:0] sensor_control,
  input  logic [31:0] sensor_data,
  output logic sensor_control_write
);

  localparam logic [9:0] WORD_STATUS = 10'h000;
  localparam logic [9:0] WORD_COMMAND = 10'h001;
  localparam logic [9:0] WORD_WAIT_COUNT = 10'h002;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h003;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h004;
  localparam logic [9:0] WORD_CONFIG = 10'h005;
  localparam logic [6:0] WORD_STAGE = 7'h01;
  localparam logic [9:0] WORD_SENSOR_CONTROL = 10'h010;
  localparam logic [9:0] WORD_SENSOR_DATA = 10'h011;

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(SRAMS), 4'd0, 4'(SLOTS)};

  logic acknowledge_sync;
  logic pending_sync;
  logic core_ready_sync;
  logic busy;
  logic cleared;
  logic [1:0] settle;
  logic settled;
  logic [7:0][31:0] stage_word;

  // core status
  mfib_sync u_sync_acknowledge (
    .clk(pclk),
    .rst_n(presetn),
    .d(core_acknowledge),
    .q(acknowledge_sync)
  );

  mfib_sync u_sync_pending (
    .clk(pclk),
    .rst_n(presetn),
    .d(core_pending),
    .q(pending_sync)
  );

  mfib_sync u_sync_core_ready (
    .clk(pclk),
    .rst_n(presetn),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // address decode
  logic access;
  logic write;
  logic [9:0] word;
  logic aligned;
  logic hit_status;
  logic hit_command;
  logic hit_wait_count;
  logic hit_drop_count;
  logic hit_error_count;
  logic hit_config;
  logic hit_stage;
  logic hit_sensor_control;
  logic hit_sensor_data;
  logic mapped;

  assign access = apb_psel & apb_penable & presetn;
  assign write = access & apb_pwrite;
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;

  assign hit_status = aligned & (word == WORD_STATUS);
  assign hit_command = aligned & (word == WORD_COMMAND);
  assign hit_wait_count = aligned & (word == WORD_WAIT_COUNT);
  assign hit_drop_count = aligned & (word == WORD_DROP_COUNT);
  assign hit_error_count = aligned & (word == WORD_ERROR_COUNT);
  assign hit_config = aligned & (word == WORD_CONFIG);
  assign hit_stage = aligned & (word[9:3] == WORD_STAGE);
  assign hit_sensor_control = aligned & (word == WORD_SENSOR_CONTROL);
  assign hit_sensor_data = aligned & (word == WORD_SENSOR_DATA);

  assign mapped = hit_status
                | hit_command
                | hit_wait_count
                | hit_drop_count
                | hit_error_count
                | hit_config
                | hit_stage
                | hit_sensor_control
                | hit_sensor_data;

  // command check
  logic [1:0] new_table;
  logic [3:0] new_memory;
  logic [7:0] new_row;
  logic in_range;
  logic command_refused;
  logic command_accept;
  logic stage_write;

  assign new_table = apb_pwdata[1:0];
  assign new_memory = apb_pwdata[7:4];
  assign new_row = apb_pwdata[15:8];

  always_comb begin
    case (new_table)
      TABLE_WAY: in_range = new_memory < 4'(SRAMS);
      TABLE_TRIE: in_range = new_memory < 4'(TRIE_LEVELS);
      TABLE_BITMAP: in_range = (new_memory == 4'd0) & (new_row < 8'd64);
      default: in_range = 1'b0;
    endcase
  end

  assign command_refused = busy | cleared | !core_ready_sync | !in_range;
  assign command_accept = write & hit_command & !command_refused;
  assign stage_write = write & hit_stage & !busy;
  assign sensor_control_write = write & hit_sensor_control & sensor_ready;

  // response
  logic refused;
  logic [31:0] read_data;

  assign refused = !mapped
                 | (apb_pwrite & hit_command & command_refused)
                 | (apb_pwrite & hit_stage & busy)
                 | (apb_pwrite & hit_sensor_control & !sensor_ready);

  always_comb begin
    read_data = '0;
    if (hit_status) begin
      read_data[3:0] = {sensor_ready, core_ready_sync, cleared, busy};
    end
    if (hit_command) begin
      read_data[15:0] = command;
    end
    if (hit_wait_count) begin
      read_data[15:0] = wait_count;
    end
    if (hit_drop_count) begin
      read_data[15:0] = drop_count;
    end
    if (hit_error_count) begin
      read_data[15:0] = error_count;
    end
    if (hit_config) begin
      read_data = CONFIG_VALUE;
    end
    if (hit_stage) begin
      read_data = stage_word[word[2:0]];
    end
    if (hit_sensor_control) begin
      read_data = sensor_control;
    end
    if (hit_sensor_data) begin
      read_data = sensor_data;
    end
  end

  // pready is presetn itself, so that it is also low in the first cycle of a reset
  assign apb_pready = presetn;
  assign apb_pslverr = access & refused;
  assign apb_prdata = (access & !apb_pwrite) ? read_data : '0;

  // staging row, not reset
  for (genvar i = 0; i < 8; i++) begin : g_stage
    logic stage_clk;
    logic [31:0] held;

    mfib_clock_gate u_stage_gate (
      .clk(pclk),
      .enable(stage_write & (word[2:0] == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= apb_pwdata;
    end

    assign stage_word[i] = held;
  end

  assign stage = stage_word;

  // command register, not reset
  logic command_clk;

  mfib_clock_gate u_command_gate (
    .clk(pclk),
    .enable(command_accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= apb_pwdata[15:0];
  end

  // command handshake
  assign settled = settle == 2'd3;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // busy comes out of reset set and clears only when refilled synchronizers show the core idle,
  // because the core may still hold a command accepted before the reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      busy <= 1'b1;
    end else if (command_accept) begin
      request <= 1'b1;
      busy <= 1'b1;
    end else if (request) begin
      if (acknowledge_sync | !core_ready_sync) begin
        request <= 1'b0;
      end
    end else if (busy & settled & !acknowledge_sync & !pending_sync) begin
      busy <= 1'b0;
    end
  end

  // status
  // cleared follows core ready only once settled, because the synchronizer reads low while it refills
  // after presetn
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cleared <= 1'b1;
    end else if (settled & !core_ready_sync) begin
      cleared <= 1'b1;
    end else if (write & hit_status & apb_pwdata[1]) begin
      cleared <= 1'b0;
    end
  end

endmodule
