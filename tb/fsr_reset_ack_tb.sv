module fsr_reset_ack_tb;

  // CLOCKS
  // One low phase of hclk is stretched before each trial, so the trials see hclk edges at
  // eight places between the clk_core edges.
  logic clk_core = 0;
  logic hclk = 0;
  realtime hclk_stretch = 0.0;

  initial forever #0.5 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever begin
      hclk = 1;
      #2.5;
      hclk = 0;
      #(2.5 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  // TIME
  // The time is read into a real variable first, because Verilator takes $realtime inside an
  // arithmetic expression as whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // PORTS
  logic rst_core_n = 0;
  logic hresetn = 0;
  logic in_valid = 0;
  logic in_start = 0;
  logic [127:0] in_data = '0;
  logic [7:0] in_parity = '0;
  wire in_ready;
  logic eg_req_valid = 0;
  logic [7:0] eg_req_pos = '0;
  wire eg_valid;
  wire eg_first;
  wire [131:0] eg_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  wire [7:0] scan_out;

  fsr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .in_parity(in_parity),
    .in_ready(in_ready),
    .eg_req_valid(eg_req_valid),
    .eg_req_pos(eg_req_pos),
    .eg_valid(eg_valid),
    .eg_first(eg_first),
    .eg_data(eg_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CAL_A = 12'h400;
  localparam logic [11:0] ADDR_FLOW = 12'h100;
  localparam logic [11:0] ADDR_RATE_A = 12'h600;
  localparam logic [31:0] ID_VALUE = 32'h4653_5201;
  localparam int CAL_WORDS = 40;

  // The refused write goes to the last calendar word, which holds a pattern that is read back
  // after every trial.
  localparam int PROBE_WORD = 39;
  localparam logic [31:0] PROBE_VALUE = 32'h0a5c_3e17;

  // STATUS with page A active and no switch pending. Bit 3 (sched_ready) is left out of the
  // comparison because its value with no page incoming is not specified.
  localparam logic [31:0] STATUS_MASK = 32'hffff_fff7;
  localparam logic [31:0] STATUS_PAGE_A = 32'h0000_0001;
  localparam logic [31:0] STATUS_NO_PAGE = 32'h0000_0000;

  // TRIAL TIMING
  // The address phase is taken 18 hclk periods after the trial starts, and rst_core_n is held
  // low from the swept offset until RELEASE_PS after the address phase, so no access of a trial
  // is ever executed after the reset.
  localparam int LEAD_CYCLES = 18;
  localparam int RELEASE_PS = 160000;
  localparam int HCLK_SEEN_PS = 25000;   // the hclk domain has seen the core in reset
  localparam int OKAY_WAITS = 5;
  localparam int ERROR_WAITS = 6;
  localparam int WATCHDOG_CYCLES = 64;

  localparam int KIND_STATUS = 0;
  localparam int KIND_CAL = 1;

  // BUS MASTER
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", now_ps() / 1000.0, text);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata, output int waits,
                            output longint taken, output longint done);
    int resp_cycle;

    // Inputs change and outputs are sampled at the falling edge, so both are stable at the
    // rising edge that the slave uses.
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > WATCHDOG_CYCLES) hang($sformatf("address phase of 0x%03h never taken", addr));
      @(negedge hclk);
    end
    @(posedge hclk);
    taken = now_ps();

    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    resp_cycle = -1;
    while (!ahb_hreadyout) begin
      if (ahb_hrdata != 32'd0) fail($sformatf("hrdata 0x%08h in a wait state of 0x%03h", ahb_hrdata, addr));
      if (ahb_hresp && resp_cycle < 0) resp_cycle = waits;
      waits++;
      if (waits > WATCHDOG_CYCLES) hang($sformatf("no response to 0x%03h after %0d hclk cycles", addr, waits));
      @(negedge hclk);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && (waits == 0 || resp_cycle != waits - 1))
      fail($sformatf("ERROR response to 0x%03h not in two cycles (%0d waits, hresp from wait %0d)", addr, waits, resp_cycle));
    if (!error && resp_cycle >= 0)
      fail($sformatf("OKAY response to 0x%03h with hresp high in wait %0d", addr, resp_cycle));
    if (write && rdata != 32'd0) fail($sformatf("hrdata 0x%08h at the end of a write to 0x%03h", rdata, addr));
    @(posedge hclk);
    done = now_ps();
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int waits;
    longint taken;
    longint done;
    ahb_access(1'b1, addr, wdata, error, rdata, waits, taken, done);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output bit error, output logic [31:0] rdata);
    int waits;
    longint taken;
    longint done;
    ahb_access(1'b0, addr, 32'd0, error, rdata, waits, taken, done);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata);
    bit error;
    ahb_write(addr, wdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h answered ERROR", wdata, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    bit error;
    logic [31:0] rdata;
    ahb_read(addr, error, rdata);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", addr));
    else if ((rdata & mask) != value) fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under 0x%08h", addr, rdata, value, mask));
  endtask

  // EGRESS REQUESTS
  // Position 0 is asked for every fourth cycle, so a requested page switch takes effect soon
  // after the scheduler's pass.
  initial begin
    forever begin
      @(posedge clk_core);
      eg_req_valid <= 1'b1;
      @(posedge clk_core);
      eg_req_valid <= 1'b0;
      repeat (2) @(posedge clk_core);
    end
  end

  // PAGE A ACTIVE
  // Called with the core out of reset and no page active. The probe word must still hold its
  // pattern, since every refused write before was answered ERROR.
  task automatic activate_page_a();
    bit error;
    logic [31:0] rdata;
    int polls;

    expect_read(ADDR_CAL_A + 12'(4 * PROBE_WORD), 32'h0fff_ffff, PROBE_VALUE);
    expect_read(ADDR_STATUS, STATUS_MASK, STATUS_NO_PAGE);
    expect_write(ADDR_CTRL, 32'h0000_0001);

    polls = 0;
    do begin
      repeat (4) @(posedge hclk);
      ahb_read(ADDR_STATUS, error, rdata);
      if (error) fail("STATUS read answered ERROR while the switch to page A is pending");
      polls++;
      if (polls > 200) hang($sformatf("page A not active after %0d STATUS reads, last 0x%08h", polls, rdata));
    end while ((rdata & 32'h0000_0007) != 32'h0000_0001);
    if ((rdata & STATUS_MASK) != STATUS_PAGE_A) fail($sformatf("STATUS 0x%08h with page A active", rdata));
  endtask

  // HCLK PHASE
  // Ends at an hclk rising edge that lies phase_ps after a clk_core rising edge.
  task automatic set_hclk_phase(input int phase_ps);
    longint next_ps;
    longint shift_ps;

    @(posedge hclk);
    next_ps = now_ps() + 5000;
    shift_ps = ((phase_ps + 500 - next_ps) % 1000 + 1000) % 1000;
    hclk_stretch = shift_ps / 1000.0;
    @(posedge hclk);
    if ((now_ps() - 500) % 1000 != phase_ps) fail($sformatf("hclk phase not set to %0d ps", phase_ps));
  endtask

  // RESULTS
  int trials [2];
  int okay_right [2];
  int okay_wrong [2];
  int error_hclk [2];
  int error_agent [2];
  int okay_first [2];
  int okay_last [2];
  int status_bit3 [2];
  int waits_most [2];

  // TRIAL
  // A trial starts at an hclk rising edge. The reset falls offset_ps after the edge that takes
  // the address phase, and the response is judged against what the interface specification
  // allows for where the reset fell.
  task automatic run_trial(input int kind, input int offset_ps);
    longint planned;
    longint fall;
    longint rise;
    longint taken;
    longint done;
    longint edge2;
    bit error;
    logic [31:0] rdata;
    int waits;
    bit late;
    bit early;
    bit in_reset;
    string name;

    planned = now_ps() + LEAD_CYCLES * 5000;
    fall = planned + offset_ps;
    rise = planned + RELEASE_PS;
    if (kind == KIND_STATUS) name = $sformatf("STATUS read at reset offset %0.2f ns", offset_ps / 1000.0);
    else name = $sformatf("refused CAL_A write at reset offset %0.2f ns", offset_ps / 1000.0);

    fork
      begin
        #((fall - now_ps()) / 1000.0);
        rst_core_n = 0;
        repeat (3) @(posedge clk_core);
        edge2 = now_ps();
        #((rise - now_ps()) / 1000.0);
        rst_core_n = 1;
      end
      begin
        repeat (LEAD_CYCLES - 1) @(posedge hclk);
        if (kind == KIND_STATUS) ahb_access(1'b0, ADDR_STATUS, 32'd0, error, rdata, waits, taken, done);
        else ahb_access(1'b1, ADDR_CAL_A + 12'(4 * PROBE_WORD), 32'h0123_4567, error, rdata, waits, taken, done);
      end
    join
    if (taken != planned) fail($sformatf("%s: address phase taken at %0d ps, planned %0d ps", name, taken, planned));

    // Late: the reset fell after the response. Early: the hclk domain has seen the core in reset
    // before the address phase. In reset: the core was in reset (from e2) when the address
    // phase was taken, so the access cannot have been executed before the reset.
    late = fall > done;
    early = planned - fall >= HCLK_SEEN_PS;
    in_reset = edge2 <= taken;

    trials[kind]++;
    if (waits > waits_most[kind]) waits_most[kind] = waits;
    if (!error) begin
      if (kind == KIND_CAL) fail($sformatf("%s: OKAY, the write must be refused", name));
      else if ((rdata & STATUS_MASK) != STATUS_PAGE_A) fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", name, rdata, STATUS_PAGE_A));
      else if (in_reset) fail($sformatf("%s: OKAY for an access taken with the core in reset", name));
      if (kind == KIND_CAL || (rdata & STATUS_MASK) != STATUS_PAGE_A || in_reset) okay_wrong[kind]++;
      else begin
        okay_right[kind]++;
        status_bit3[rdata[3]]++;
        if (okay_right[kind] == 1) okay_first[kind] = offset_ps;
        okay_last[kind] = offset_ps;
      end
      if (late && waits != OKAY_WAITS) fail($sformatf("%s: OKAY after %0d wait states, expected %0d", name, waits, OKAY_WAITS));
    end else begin
      if (kind == KIND_STATUS && late) fail($sformatf("%s: ERROR for a read completed before the reset", name));
      if (kind == KIND_CAL && late && waits != ERROR_WAITS) fail($sformatf("%s: ERROR after %0d wait states, expected %0d", name, waits, ERROR_WAITS));
      if (early && waits != 1) fail($sformatf("%s: ERROR after %0d wait states, expected 1 with the core seen in reset", name, waits));
      if (waits == 1) error_hclk[kind]++;
      else error_agent[kind]++;
    end

    repeat (10) @(posedge hclk);
  endtask

  // SWEEP
  int from_ps = -80000;
  int to_ps = 120000;
  int step_ps = 100;
  int offsets;
  int num_flows = 0;   // found from the FLOW registers
  bit flow_error;
  logic [31:0] flow_data;

  task automatic finish_bench();
    $display("STATUS read: %0d reset offsets, %0d OKAY with the right data (offsets %0.2f to %0.2f ns), %0d ERROR (%0d decided in hclk, %0d from the agent), %0d OKAY with wrong data",
             trials[KIND_STATUS], okay_right[KIND_STATUS], okay_first[KIND_STATUS] / 1000.0, okay_last[KIND_STATUS] / 1000.0,
             error_hclk[KIND_STATUS] + error_agent[KIND_STATUS], error_hclk[KIND_STATUS], error_agent[KIND_STATUS], okay_wrong[KIND_STATUS]);
    $display("refused CAL_A write: %0d reset offsets, %0d ERROR (%0d decided in hclk, %0d from the agent), %0d OKAY",
             trials[KIND_CAL], error_hclk[KIND_CAL] + error_agent[KIND_CAL], error_hclk[KIND_CAL], error_agent[KIND_CAL], okay_wrong[KIND_CAL]);
    $display("longest response: %0d wait states for STATUS, %0d for CAL_A", waits_most[KIND_STATUS], waits_most[KIND_CAL]);
    $display("STATUS sched_ready in OKAY reads: %0d at 0, %0d at 1", status_bit3[0], status_bit3[1]);
    $display("sweep %0.2f to %0.2f ns from the address phase in %0d ps steps, hclk edges 40 to 915 ps after clk_core, %0d errors",
             from_ps / 1000.0, (to_ps - step_ps) / 1000.0, step_ps, errors);
    if (errors == 0 && trials[KIND_STATUS] == offsets && trials[KIND_CAL] == offsets) begin
      $display("RESET ACK PASS");
      $finish;
    end else begin
      $display("RESET ACK FAIL");
      $fatal(1, "reset sweep failed");
    end
  endtask

  task automatic hang(input string text);
    fail($sformatf("bus hang: %s", text));
    finish_bench();
  endtask

  initial begin
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    offsets = (to_ps - from_ps + step_ps - 1) / step_ps;
    if (step_ps <= 0 || offsets <= 0 || from_ps < -(LEAD_CYCLES - 2) * 5000 || to_ps > RELEASE_PS - 20000) begin
      $display("ERROR sweep %0d to %0d ps in %0d ps steps does not fit the trial", from_ps, to_ps, step_ps);
      $display("RESET ACK FAIL");
      $fatal(1);
    end

    // BRING-UP
    repeat (4) @(posedge hclk);
    hresetn = 1;
    rst_core_n = 1;
    repeat (10) @(posedge hclk);
    expect_read(ADDR_ID, 32'hffff_ffff, ID_VALUE);

    // FLOW[f] answers ERROR from f = NUM_FLOWS on, and 0x200 past the FLOW block always does
    flow_error = 0;
    for (int flow = 0; int'(ADDR_FLOW) + 4 * flow <= 'h200; flow++) begin
      ahb_read(ADDR_FLOW + 12'(4 * flow), flow_error, flow_data);
      if (flow_error) break;
      num_flows++;
    end
    if (!flow_error || num_flows == 0) fail($sformatf("FLOW count not found (%0d registers answered OKAY)", num_flows));
    $display("INFO NUM_FLOWS %0d", num_flows);
    for (int flow = 0; flow < num_flows; flow++) expect_write(ADDR_RATE_A + 12'(4 * flow), 32'd0);
    for (int word = 0; word < CAL_WORDS; word++) expect_write(ADDR_CAL_A + 12'(4 * word), word == PROBE_WORD ? PROBE_VALUE : 32'd0);

    // TRIALS
    // hclk phases step by 125 ps, so no hclk edge and no reset edge meets a clk_core edge.
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = 0; index < offsets; index++) begin
        activate_page_a();
        set_hclk_phase(40 + 125 * ((3 * index + kind) % 8));
        run_trial(kind, from_ps + index * step_ps);
      end
    end
    activate_page_a();
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #1;
    #(50000.0 + 3000.0 * 2 * offsets);
    fail("simulation time limit");
    finish_bench();
  end

endmodule
