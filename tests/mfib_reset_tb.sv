`timescale 1ns/1ps

module mfib_reset_tb;

  // registers and status bits
  localparam bit [11:0] ADDR_STATUS = 12'h000;
  localparam bit [11:0] ADDR_COMMAND = 12'h004;
  localparam bit [11:0] ADDR_DROP_COUNT = 12'h00c;
  localparam bit [11:0] ADDR_STAGE = 12'h020;
  localparam bit [11:0] ADDR_SENSOR_CTRL = 12'h040;
  localparam bit [11:0] ADDR_SENSOR_DATA = 12'h044;
  localparam int BUSY = 0;
  localparam int CLEARED = 1;
  localparam int CORE_READY = 2;
  localparam int SENSOR_READY = 3;

  localparam real PCLK_PERIOD = 10.0;
  localparam real SENS_PERIOD = 20.0;
  localparam int COUNT_MAX = 65535;

  // a counter read may return what the core held up to 20 pclk cycles
  // before it completes, and the window adds two edges for the bench's own
  // sampling and the clk cycles by which the core counts behind a request
  localparam int HISTORY_EDGES = 22;
  localparam int ZERO_EDGES = 8;
  localparam int CODE_EDGES = 60;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [7:0] req_vrf = '0;
  logic [127:0] req_src = '0;
  logic [127:0] req_grp = '0;
  logic [7:0] req_iif = '0;
  logic [7:0] req_rpf_iif = '0;
  logic [15:0] req_tag = '0;
  logic res_valid;
  logic [15:0] res_tag;
  logic [31:0] res_data;
  logic [1:0] res_kind;
  logic res_rpf_ok;
  logic res_err;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  mfib dut (
    .clk(clk),
    .pclk(pclk),
    .sens_clk(sens_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_src(req_src),
    .req_grp(req_grp),
    .req_iif(req_iif),
    .req_rpf_iif(req_rpf_iif),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_kind(res_kind),
    .res_rpf_ok(res_rpf_ok),
    .res_err(res_err),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test = "counter_reset";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
  end

  // clocks
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #0.37;
    forever begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    #2.71;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // the power-up run draws the first sens_clk edge from its seed (0.1 to
  // 20.1 ns), because a random start state alone does not reach every order
  // of the first edges of the three clocks
  initial begin
    string name;
    int number;
    real first_edge;
    name = "";
    number = 1;
    first_edge = 6.13;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", number));
    if (name == "sensor_power_up") begin
      first_edge = 0.1 + real'((number * 7919) % 20001) / 1000.0;
    end
    #(first_edge);
    forever begin
      sens_clk = 1'b1;
      #(SENS_PERIOD / 2.0);
      sens_clk = 1'b0;
      #(SENS_PERIOD / 2.0);
    end
  end

  // random numbers
  bit [31:0] random_state = 32'h1f12_3bb5;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int n);
    return int'(random32() % 32'(n));
  endfunction

  // failures
  int errors = 0;
  string where = "";

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.2f ns: %s%s", $realtime, text, where);
  endfunction

  // request traffic in about 60% of clk cycles, or one request every second
  // cycle (paced), or a single request that a task has set up (a probe)
  bit traffic_on = 1'b0;
  bit paced_on = 1'b0;
  bit paced_phase = 1'b0;
  bit probe_due = 1'b0;
  logic [7:0] probe_vrf;
  logic [127:0] probe_grp;
  logic [15:0] probe_tag;

  // A paced request's group has bit 3 of every trie stride set, so that over
  // rows whose child base is 0 its walk reads no row below 8 and never row 32
  // of a level (see run_trie_clear).
  function automatic bit [31:0] paced_group(bit [31:0] g);
    g[27] = 1'b1;
    g[21] = 1'b1;
    g[15] = 1'b1;
    g[9] = 1'b1;
    g[3] = 1'b1;
    return g;
  endfunction

  always @(negedge clk) begin
    if (probe_due) begin
      probe_due = 1'b0;
      req_valid <= 1'b1;
      req_vrf <= probe_vrf;
      req_src <= {random32(), random32(), random32(), random32()};
      req_grp <= probe_grp;
      req_iif <= 8'(random32());
      req_rpf_iif <= 8'(random32());
      req_tag <= probe_tag;
    end else if (traffic_on && below(10) < 6) begin
      req_valid <= 1'b1;
      req_vrf <= 8'(random32());
      req_src <= {random32(), random32(), random32(), random32()};
      req_grp <= {random32(), random32(), random32(), random32()};
      req_iif <= 8'(random32());
      req_rpf_iif <= 8'(random32());
      req_tag <= 16'(random32());
    end else if (paced_on && paced_phase) begin
      req_valid <= 1'b1;
      req_vrf <= 8'(random32());
      req_src <= {random32(), random32(), random32(), random32()};
      req_grp <= {paced_group(random32()), random32(), random32(), random32()};
      req_iif <= 8'(random32());
      req_rpf_iif <= 8'(random32());
      req_tag <= 16'(random32());
    end else begin
      req_valid <= 1'b0;
    end
    paced_phase = paced_on & ~paced_phase;
  end

  // drop count
  bit core_open = 1'b0;
  bit last_accepted = 1'b0;
  int drop_count = 0;

  always @(posedge clk) begin
    if (core_open && req_valid) begin
      if (last_accepted) begin
        last_accepted = 1'b0;
        if (drop_count < COUNT_MAX) begin
          drop_count++;
        end
      end else begin
        last_accepted = 1'b1;
      end
    end else begin
      last_accepted = 1'b0;
    end
  end

  // counter history
  int pclk_edges = 0;
  int drop_history [32] = '{default: 0};

  always @(posedge pclk) begin
    pclk_edges++;
    drop_history[pclk_edges % 32] = drop_count;
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  end

  // apb requester
  // every task below starts and ends 2 ns after a pclk rising edge, where the
  // bench changes presetn and the APB inputs
  int rise_edge = -1000;

  task automatic next_cycle();
    @(posedge pclk);
    #2.0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit slverr, output int done_edge);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : random32();
    next_cycle();
    apb_penable = 1'b1;
    @(negedge pclk);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready %b in the access phase of a transfer to %h", apb_pready, address));
    end
    if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
      fail($sformatf("apb_prdata %h apb_pslverr %b in a transfer to %h", apb_prdata, apb_pslverr, address));
    end
    read_data = apb_prdata;
    slverr = apb_pslverr;
    done_edge = pclk_edges + 1;
    next_cycle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value, output int done_edge);
    bit slverr;
    apb_transfer(1'b0, address, '0, value, slverr, done_edge);
    if (slverr) begin
      fail($sformatf("read of %h completed with apb_pslverr", address));
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, output bit slverr,
                           output int done_edge);
    bit [31:0] ignored;
    apb_transfer(1'b1, address, value, ignored, slverr, done_edge);
  endtask

  // presetn low for this many pclk edges, returning in the cycle in which it rises
  task automatic apb_reset(int cycles);
    presetn = 1'b0;
    idle(cycles);
    presetn = 1'b1;
    rise_edge = pclk_edges + 1;
  endtask

  task automatic wait_status(int index, real timeout);
    bit [31:0] status;
    int done_edge;
    real start = $realtime;
    forever begin
      apb_read(ADDR_STATUS, status, done_edge);
      if (status[index] === 1'b1) begin
        break;
      end
      if ($realtime - start > timeout) begin
        fail($sformatf("STATUS bit %0d still low after %0.0f ns", index, timeout));
        break;
      end
    end
  endtask

  // both resets at the start, then the core's clear
  task automatic bring_up();
    idle(4);
    presetn = 1'b1;
    rise_edge = pclk_edges + 1;
    @(negedge clk);
    rst_n = 1'b1;
    next_cycle();
    wait_status(CORE_READY, 2000.0);
    wait_status(SENSOR_READY, 2000.0);
    core_open = 1'b1;
  endtask

  // counters after an APB reset
  int zero_edge_max = 0;

  function automatic void check_drop_count(bit [31:0] value, int done_edge);
    int low = drop_count;
    int high = drop_count;
    int after = done_edge - rise_edge;
    for (int j = 1; j <= HISTORY_EDGES; j++) begin
      if (drop_history[(done_edge - j) % 32] < low) begin
        low = drop_history[(done_edge - j) % 32];
      end
    end
    if (value == 0 && after <= ZERO_EDGES) begin
      if (after > zero_edge_max) begin
        zero_edge_max = after;
      end
      return;
    end
    if (value[31:16] != 0 || int'(value) < low || int'(value) > high) begin
      fail($sformatf("DROP_COUNT reads %0d at pclk edge E + %0d, expected %0d to %0d", value, after, low, high));
    end
  endfunction

  task automatic read_drop_count();
    bit [31:0] value;
    int done_edge;
    apb_read(ADDR_DROP_COUNT, value, done_edge);
    check_drop_count(value, done_edge);
  endtask

  task automatic run_counter_reset();
    int lengths [10] = '{41, 20, 16, 1, 2, 3, 24, 30, 17, 5};
    bring_up();
    traffic_on = 1'b1;
    idle(30);
    foreach (lengths[n]) begin
      for (int start = 0; start < 3; start++) begin
        where = $sformatf(" (presetn of %0d cycles, first read %0d cycles later)", lengths[n], start);
        repeat (1 + below(4)) begin
          read_drop_count();
        end
        idle(10 + below(12));
        apb_reset(lengths[n]);
        idle(start);
        repeat (18) begin
          read_drop_count();
        end
      end
    end
    traffic_on = 1'b0;
    $display("DROP_COUNT at %0d, read 0 up to pclk edge E + %0d", drop_count, zero_edge_max);
  endtask

  // sensor control after an APB reset
  task automatic check_sensor_ctrl(int trim);
    bit [31:0] value;
    int done_edge;
    apb_read(ADDR_SENSOR_CTRL, value, done_edge);
    if (value !== (32'h0000_0001 | (32'(trim) << 8))) begin
      fail($sformatf("SENSOR_CTRL reads %h after a write of enable and trim %h was taken", value, trim));
    end
  endtask

  // a taken write of enable and start must read back and deliver its code
  int taken_after = 0;
  int code_after = 0;

  task automatic sensor_converts(int trim, int taken_edge);
    bit [31:0] code = 32'h8000_0000 | (32'(180 + trim) << 16) | 32'(400 + trim);
    bit [31:0] value = '0;
    int done_edge = pclk_edges;
    check_sensor_ctrl(trim);
    while (!value[31] && done_edge <= taken_edge + CODE_EDGES) begin
      apb_read(ADDR_SENSOR_DATA, value, done_edge);
      if (value != 0 && value != code) begin
        fail($sformatf("SENSOR_DATA reads %h, expected 0 or %h", value, code));
        return;
      end
    end
    taken_after = taken_edge - rise_edge;
    code_after = -1;
    if (!value[31]) begin
      fail($sformatf("no sensor code %0d pclk cycles after the SENSOR_CTRL write taken at edge %0d (E + %0d)",
                     CODE_EDGES, taken_edge, taken_edge - rise_edge));
      return;
    end
    code_after = done_edge - rise_edge;
    check_sensor_ctrl(trim);
    apb_read(ADDR_STATUS, value, done_edge);
    if (value[SENSOR_READY] !== 1'b1) begin
      fail($sformatf("sensor ready low %0d pclk cycles after the SENSOR_CTRL write", done_edge - taken_edge));
    end
  endtask

  // writes of enable and start back to back until one is taken
  task automatic sensor_start_at_once(int trim);
    bit slverr = 1'b1;
    int done_edge;
    int first = pclk_edges;
    while (slverr) begin
      apb_write(ADDR_SENSOR_CTRL, 32'h0000_0003 | (32'(trim) << 8), slverr, done_edge);
      if (slverr && pclk_edges - first > 200) begin
        fail("every SENSOR_CTRL write refused for 200 pclk cycles after presetn");
        return;
      end
    end
    sensor_converts(trim, done_edge);
  endtask

  // STATUS polled for sensor ready, which must stay high until a write is taken
  task automatic sensor_start_when_ready(int trim);
    bit [31:0] status;
    bit slverr;
    int done_edge;
    int first = pclk_edges;
    apb_read(ADDR_STATUS, status, done_edge);
    if (status[SENSOR_READY] !== 1'b0) begin
      fail($sformatf("sensor ready reads %b at pclk edge E + %0d", status[SENSOR_READY], done_edge - rise_edge));
    end
    while (status[SENSOR_READY] !== 1'b1) begin
      if (pclk_edges - first > 200) begin
        fail("sensor ready still low 200 pclk cycles after presetn");
        return;
      end
      apb_read(ADDR_STATUS, status, done_edge);
    end
    repeat (below(3)) begin
      apb_read(ADDR_STATUS, status, done_edge);
      if (status[SENSOR_READY] !== 1'b1) begin
        fail($sformatf("sensor ready fell at pclk edge E + %0d with no write taken", done_edge - rise_edge));
      end
    end
    apb_write(ADDR_SENSOR_CTRL, 32'h0000_0003 | (32'(trim) << 8), slverr, done_edge);
    if (slverr) begin
      fail($sformatf("SENSOR_CTRL write refused at pclk edge E + %0d after sensor ready was read",
                     done_edge - rise_edge));
      return;
    end
    sensor_converts(trim, done_edge);
  endtask

  task automatic sensor_start(bit poll, int trim);
    if (poll) begin
      sensor_start_when_ready(trim);
    end else begin
      sensor_start_at_once(trim);
    end
  endtask

  // two short presetn pulses, so that the second meets the sensor domain
  // still leaving the reset of the first
  task automatic run_sensor_reset();
    int trim;
    int cases = 0;
    int taken_first = 1000;
    int taken_last = 0;
    bring_up();
    for (int gap = 1; gap <= 30; gap++) begin
      for (int width = 1; width <= 2; width++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int poll = 0; poll < 2; poll++) begin
            trim = (4 * gap + 2 * width + phase + 17 * poll) % 64;
            where = $sformatf(" (pulses of %0d, gap %0d, phase %0d, %s)", width, gap, phase,
                              poll ? "polled" : "at once");
            idle(6 + below(4));
            if (pclk_edges % 2 != phase) begin
              next_cycle();
            end
            apb_reset(width);
            idle(gap);
            apb_reset(width);
            next_cycle();
            sensor_start(poll[0], trim);
            cases++;
            if (taken_after < taken_first) begin
              taken_first = taken_after;
            end
            if (taken_after > taken_last) begin
              taken_last = taken_after;
            end
          end
        end
      end
    end
    $display("%0d sensor reset cases, writes taken from pclk edge E + %0d to E + %0d", cases, taken_first,
             taken_last);
  endtask

  // presetn low at the first pclk edge alone, and rst_n low throughout
  task automatic run_sensor_power_up();
    next_cycle();
    presetn = 1'b1;
    rise_edge = pclk_edges + 1;
    next_cycle();
    sensor_start(seed % 2 == 0, 6'h27);
    if (code_after > 0) begin
      $display("SENSOR_CTRL write taken at pclk edge E + %0d, its code read at E + %0d", taken_after, code_after);
    end
  endtask

  // trie rows after a core reset in traffic
  // Every core reset clears every table (Interface, section Core reset), but
  // a lookup reaches a row below level 0 only through a row above it, and
  // level 0 is cleared too. So rows are written at levels 1 to 5 before the
  // reset, and after it software writes a chain of rows again, down to the
  // parent of each old row, and looks the old row up through it.
  localparam bit [7:0] CHAIN_VRF = 8'ha5;
  localparam bit [7:0] CHAIN_ROW = 8'd32;
  localparam int OLD_ROWS = 6;

  function automatic bit [63:0] trie_row(bit [7:0] tag, bit child, bit [7:0] base, bit valid,
                                        bit [31:0] result);
    bit [63:0] row;
    row = '0;
    row[31:0] = result;
    row[32] = valid;
    row[40:33] = base;
    row[41] = child;
    row[49:42] = tag;
    row[63] = ^row[62:0];
    return row;
  endfunction

  // the tag of a row on the chain at a level, the row index of its parent
  function automatic bit [7:0] chain_tag(int level);
    return level == 1 ? CHAIN_VRF : CHAIN_ROW;
  endfunction

  // results: of the chain's row at a level, and of an old row
  function automatic bit [31:0] chain_result(int level);
    return 32'hc0c0_0000 | 32'(level);
  endfunction

  function automatic bit [31:0] old_result(int round, int level, int row);
    return 32'hc0de_0000 | (32'(round) << 12) | (32'(level) << 8) | 32'(row);
  endfunction

  // busy and cleared low, so that commands are taken
  task automatic open_commands();
    bit [31:0] status;
    bit slverr;
    int done_edge;
    real start = $realtime;
    apb_write(ADDR_STATUS, 32'h0000_0002, slverr, done_edge);
    forever begin
      apb_read(ADDR_STATUS, status, done_edge);
      if (status[BUSY] === 1'b0 && status[CLEARED] === 1'b0 && status[CORE_READY] === 1'b1) begin
        break;
      end
      if (status[CLEARED] === 1'b1) begin
        apb_write(ADDR_STATUS, 32'h0000_0002, slverr, done_edge);
      end
      if ($realtime - start > 2000.0) begin
        fail($sformatf("STATUS reads %h 2000 ns after cleared was written", status));
        break;
      end
    end
  endtask

  task automatic trie_write(int level, int row, bit [63:0] data);
    bit [31:0] status;
    bit slverr;
    int done_edge;
    real start;
    for (int i = 0; i < 2; i++) begin
      apb_write(ADDR_STAGE + 12'(4 * i), data[32*i +: 32], slverr, done_edge);
      if (slverr) begin
        fail($sformatf("STAGE%0d write refused", i));
      end
    end
    apb_write(ADDR_COMMAND, 32'd1 | (32'(level) << 4) | (32'(row) << 8), slverr, done_edge);
    if (slverr) begin
      fail($sformatf("COMMAND write of trie level %0d row %0d refused", level, row));
      return;
    end
    start = $realtime;
    forever begin
      apb_read(ADDR_STATUS, status, done_edge);
      if (status[BUSY] === 1'b0) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        fail($sformatf("busy still set 2000 ns after the command of trie level %0d row %0d", level, row));
        break;
      end
    end
  endtask

  // level 0 row CHAIN_VRF and row CHAIN_ROW of levels 1 to 4, each with a
  // result, a child and child base 0
  task automatic write_chain();
    trie_write(0, CHAIN_VRF, trie_row(CHAIN_VRF, 1'b1, 8'd0, 1'b1, chain_result(0)));
    for (int level = 1; level <= 4; level++) begin
      trie_write(level, CHAIN_ROW, trie_row(chain_tag(level), 1'b1, 8'd0, 1'b1, chain_result(level)));
    end
  endtask

  // one lookup down the chain to row 'row' of level 'level', checked at the
  // result ports; from a posedge of pclk to one again
  task automatic trie_probe(int level, int row, bit [31:0] expected, string expectation);
    bit [7:0] stride [1:5];
    int waited = 0;
    for (int j = 1; j <= 5; j++) begin
      stride[j] = j < level ? CHAIN_ROW : (j == level ? 8'(row) : 8'd7);
    end
    @(posedge clk);
    probe_vrf = CHAIN_VRF;
    probe_grp = {stride[1], stride[2][5:0], stride[3][5:0], stride[4][5:0], stride[5][5:0],
                 random32(), random32(), random32()};
    probe_tag = 16'(random32());
    probe_due = 1'b1;
    do begin
      @(negedge clk);
      waited++;
    end while (res_valid !== 1'b1 && waited < 40);
    if (res_valid !== 1'b1) begin
      fail($sformatf("no result for the lookup of trie level %0d row %0d", level, row));
    end else if (res_tag !== probe_tag || res_kind !== 2'd1 || res_data !== expected || res_err !== 1'b0
                 || res_rpf_ok !== 1'b1) begin
      fail($sformatf({"lookup of trie level %0d row %0d gives tag %h kind %0d data %h err %b rpf_ok %b, ",
                      "expected tag %h kind 1 data %h err 0 rpf_ok 1 (%s)"}, level, row, res_tag, res_kind,
                     res_data, res_err, res_rpf_ok, probe_tag, expected, expectation));
    end
    next_cycle();
  endtask

  // Two rounds, with the reset at either phase of the paced requests, so
  // that the trie stages that hold a request when the reset arrives are 0, 2
  // and 4 in one round and 1, 3 and 5 in the other. After each a lookup of
  // each old row must end at the chain's row above it, whose result it
  // gives.
  task automatic run_trie_clear();
    bit [31:0] status;
    int done_edge;
    int probes = 0;
    bring_up();
    open_commands();
    for (int round = 0; round < 2; round++) begin
      where = $sformatf(" (round %0d)", round);
      for (int level = 1; level <= 5; level++) begin
        for (int row = 0; row < OLD_ROWS; row++) begin
          trie_write(level, row, trie_row(chain_tag(level), 1'b0, 8'd0, 1'b1, old_result(round, level, row)));
        end
      end
      write_chain();
      for (int level = 1; level <= 5; level++) begin
        for (int row = 0; row < OLD_ROWS; row++) begin
          trie_probe(level, row, old_result(round, level, row), "the row as written");
          probes++;
        end
      end
      // paced requests, and a core reset among them
      @(posedge clk);
      paced_on = 1'b1;
      repeat (40 + round) begin
        @(negedge clk);
      end
      rst_n = 1'b0;
      repeat (8) begin
        @(negedge clk);
      end
      paced_on = 1'b0;
      repeat (200) begin
        @(negedge clk);
      end
      next_cycle();
      apb_read(ADDR_STATUS, status, done_edge);
      if (status[CORE_READY] !== 1'b0) begin
        fail($sformatf("core ready reads %b in a core reset", status[CORE_READY]));
      end
      @(negedge clk);
      rst_n = 1'b1;
      next_cycle();
      wait_status(CORE_READY, 2000.0);
      open_commands();
      write_chain();
      for (int level = 1; level <= 5; level++) begin
        for (int row = 0; row < OLD_ROWS; row++) begin
          trie_probe(level, row, chain_result(level - 1),
                     $sformatf("the chain's row at level %0d, since the reset cleared the row below it", level - 1));
          probes++;
        end
      end
    end
    where = "";
    $display("%0d trie lookups over two core resets in paced requests", probes);
  endtask

  // watchdog on simulated time
  initial begin
    real limit;
    string name;
    limit = 100000.0;
    name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "sensor_reset") begin
      limit = 600000.0;
    end else if (name == "sensor_power_up") begin
      limit = 20000.0;
    end
    #(limit);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #0.1;
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(random32());
    case (test)
      "counter_reset": run_counter_reset();
      "sensor_reset": run_sensor_reset();
      "sensor_power_up": run_sensor_power_up();
      "trie_clear": run_trie_clear();
      default: fail($sformatf("no run named %s", test));
    endcase
    idle(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
