module mfib_sensor_if (
  input  logic pclk,
  input  logic presetn,
  input  logic sens_clk,
  input  logic scan_en,

  input  logic control_write,
  input  logic control_enable,
  input  logic control_start,
  input  logic [5:0] control_trim,
  output logic ready,
  output logic [31:0] control_read,
  output logic [31:0] data_read,

  output logic sensor_enable,
  output logic sensor_start,
  output logic [5:0] sensor_trim,
  input  logic [9:0] sensor_temp,
  input  logic [7:0] sensor_volt,
  input  logic sensor_done
);

  logic reset_request;
  logic reset_acknowledge_sync;
  logic reset_busy;
  logic sens_reset;
  logic sens_rst_n;

  logic held_enable;
  logic held_start;
  logic [5:0] held_trim;
  logic control_request;
  logic control_request_sync;
  logic control_acknowledge;
  logic control_acknowledge_sync;

  logic code_capture;
  logic code_clk;
  logic [9:0] code_temp;
  logic [7:0] code_volt;
  logic code_request;
  logic code_request_sync;
  logic code_acknowledge;
  logic code_acknowledge_sync;

  // sensor domain reset
  // the request is held past presetn until the sensor domain answers, so that a one-cycle presetn still reaches it
  // the answer is taken only from eight pclk cycles after presetn, when both synchronizers hold samples of this
  // request alone, because before that they can still show a level from power-up or from an earlier request
  localparam logic [3:0] RESET_HOLD = 4'd8;

  logic [3:0] reset_age;
  logic reset_aged;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reset_age <= 4'd0;
    end else if (!reset_aged) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  assign reset_aged = reset_age == RESET_HOLD;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reset_request <= 1'b1;
    end else if (reset_aged & reset_acknowledge_sync) begin
      reset_request <= 1'b0;
    end
  end

  // the sensor domain resets from this synchronizer, which has no reset itself
  mfib_sync u_sync_sensor_reset (
    .clk(sens_clk),
    .rst_n(1'b1),
    .d(reset_request),
    .q(sens_reset)
  );

  assign sens_rst_n = !sens_reset;

  mfib_sync u_sync_sensor_reset_acknowledge (
    .clk(pclk),
    .rst_n(presetn),
    .d(sens_reset),
    .q(reset_acknowledge_sync)
  );

  assign reset_busy = reset_request | reset_acknowledge_sync;

  // control, apb side
  // the held control is cleared only once the sensor domain is in reset, because a copy can still be taken from it until then
  always_ff @(posedge pclk) begin
    if (reset_acknowledge_sync) begin
      held_enable <= 1'b0;
      held_start <= 1'b0;
      held_trim <= 6'd0;
    end else if (control_write) begin
      held_enable <= control_enable;
      held_start <= control_start;
      held_trim <= control_trim;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      control_request <= 1'b0;
    end else if (control_write) begin
      control_request <= 1'b1;
    end else if (control_acknowledge_sync) begin
      control_request <= 1'b0;
    end
  end

  mfib_sync u_sync_control_acknowledge (
    .clk(pclk),
    .rst_n(presetn),
    .d(control_acknowledge),
    .q(control_acknowledge_sync)
  );

  assign ready = !reset_busy & !control_request & !control_acknowledge_sync;

  always_comb begin
    control_read = '0;
    if (!reset_request) begin
      control_read[0] = held_enable;
      control_read[13:8] = held_trim;
    end
  end

  // control, sensor side
  logic control_copy;

  mfib_sync u_sync_control_request (
    .clk(sens_clk),
    .rst_n(sens_rst_n),
    .d(control_request),
    .q(control_request_sync)
  );

  assign control_copy = control_request_sync & !control_acknowledge;

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      control_acknowledge <= 1'b0;
    end else begin
      control_acknowledge <= control_request_sync;
    end
  end

  // launched on the falling edge, because the sensor needs its inputs held
  // 0.5 ns after its rising edge
  always_ff @(negedge sens_clk) begin
    if (!sens_rst_n) begin
      sensor_enable <= 1'b0;
      sensor_start <= 1'b0;
      sensor_trim <= 6'd0;
    end else begin
      sensor_start <= control_copy & held_start & held_enable;
      if (control_copy) begin
        sensor_enable <= held_enable;
        sensor_trim <= held_trim;
      end
    end
  end

  // codes, sensor side
  // a code that arrives while the previous one is still in transfer is dropped
  assign code_capture = sens_rst_n & sensor_done & !code_request & !code_acknowledge_sync;

  mfib_clock_gate u_code_gate (
    .clk(sens_clk),
    .enable(code_capture),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_temp <= sensor_temp;
    code_volt <= sensor_volt;
  end

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      code_request <= 1'b0;
    end else if (code_capture) begin
      code_request <= 1'b1;
    end else if (code_acknowledge_sync) begin
      code_request <= 1'b0;
    end
  end

  mfib_sync u_sync_code_acknowledge (
    .clk(sens_clk),
    .rst_n(sens_rst_n),
    .d(code_acknowledge),
    .q(code_acknowledge_sync)
  );

  // codes, apb side
  logic code_copy;
  logic data_clk;
  logic data_arrived;
  logic [9:0] data_temp;
  logic [7:0] data_volt;

  mfib_sync u_sync_code_request (
    .clk(pclk),
    .rst_n(presetn),
    .d(code_request),
    .q(code_request_sync)
  );

  // a request left over from before a reset is acknowledged but not copied
  assign code_copy = code_request_sync & !code_acknowledge & !reset_busy;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      code_acknowledge <= 1'b0;
    end else begin
      code_acknowledge <= code_request_sync;
    end
  end

  mfib_clock_gate u_data_gate (
    .clk(pclk),
    .enable(code_copy | !presetn),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!presetn) begin
      data_arrived <= 1'b0;
      data_temp <= 10'd0;
      data_volt <= 8'd0;
    end else begin
      data_arrived <= 1'b1;
      data_temp <= code_temp;
      data_volt <= code_volt;
    end
  end

  assign data_read = {data_arrived, 7'd0, data_volt, 6'd0, data_temp};

endmodule
