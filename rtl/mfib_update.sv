module mfib_update (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic sens_clk,
  output logic sensor_enable,
  output logic sensor_start,
  output logic [5:0] sensor_trim,
  input  logic [9:0] sensor_temp,
  input  logic [7:0] sensor_volt,
  input  logic sensor_done,

  input  logic clk,
  input  logic core_rst_n,
  input  logic core_ready,
  output logic cmd_valid,
  output logic [1:0] cmd_table,
  output logic [1:0] cmd_way,
  output logic [3:0] cmd_memory,
  output logic [7:0] cmd_row,
  output logic [255:0] cmd_data,
  input  logic cmd_taken,
  input  logic drop_event,
  input  logic error_event,

  input  logic scan_en
);

  logic [15:0] command;
  logic [255:0] stage;
  logic request;
  logic acknowledge;
  logic pending;
  logic ready;

  logic [15:0] wait_count;
  logic [15:0] drop_count;
  logic [15:0] error_count;
  logic [15:0] wait_count_copy;
  logic [15:0] drop_count_copy;
  logic [15:0] error_count_copy;

  logic sensor_ready;
  logic [31:0] sensor_control;
  logic [31:0] sensor_data;
  logic sensor_control_write;

  mfib_update_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .command(command),
    .stage(stage),
    .request(request),
    .core_acknowledge(acknowledge),
    .core_pending(pending),
    .core_ready(ready),
    .wait_count(wait_count_copy),
    .drop_count(drop_count_copy),
    .error_count(error_count_copy),
    .sensor_ready(sensor_ready),
    .sensor_control(sensor_control),
    .sensor_data(sensor_data),
    .sensor_control_write(sensor_control_write)
  );

  mfib_update_core u_core (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .request(request),
    .command(command),
    .stage(stage),
    .acknowledge(acknowledge),
    .pending(pending),
    .ready(ready),
    .cmd_valid(cmd_valid),
    .cmd_table(cmd_table),
    .cmd_way(cmd_way),
    .cmd_memory(cmd_memory),
    .cmd_row(cmd_row),
    .cmd_data(cmd_data),
    .cmd_taken(cmd_taken),
    .drop_event(drop_event),
    .error_event(error_event),
    .wait_count(wait_count),
    .drop_count(drop_count),
    .error_count(error_count)
  );

  mfib_update_snapshot u_snapshot (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .wait_count(wait_count),
    .drop_count(drop_count),
    .error_count(error_count),
    .wait_count_copy(wait_count_copy),
    .drop_count_copy(drop_count_copy),
    .error_count_copy(error_count_copy)
  );

  mfib_sensor_if u_sensor (
    .pclk(pclk),
    .presetn(presetn),
    .sens_clk(sens_clk),
    .scan_en(scan_en),
    .control_write(sensor_control_write),
    .control_enable(apb_pwdata[0]),
    .control_start(apb_pwdata[1]),
    .control_trim(apb_pwdata[13:8]),
    .ready(sensor_ready),
    .control_read(sensor_control),
    .data_read(sensor_data),
    .sensor_enable(sensor_enable),
    .sensor_start(sensor_start),
    .sensor_trim(sensor_trim),
    .sensor_temp(sensor_temp),
    .sensor_volt(sensor_volt),
    .sensor_done(sensor_done)
  );

endmodule
