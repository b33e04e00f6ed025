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
  localparam logic [11:0] ADDR_CNT_HDR = 12'h024;
  localparam logic [11:0] ADDR_CAL_A = 12'h400;
  localparam logic [11:0] ADDR_CAL_B = 12'h500;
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
  localparam real SHORT_TRIAL_NS = 10000.0;

  localparam int KIND_STATUS = 0;
  localparam int KIND_CAL = 1;
  localparam int KIND_CTRL_BEHIND = 2;
  localparam int KIND_COUNT_BEHIND = 3;
  localparam int KIND_CTRL_IN_RESET = 4;
  localparam int KIND_SERVED = 5;
  localparam int KIND_AGAIN = 6;
  localparam int KINDS = 7;

  // BUS MASTER
  int errors = 0;
  int trial_kind = KIND_STATUS;
  int kind_errors [KINDS];

  // Every kind prints its first few errors, so a failing kind does not hide the next one.
  task automatic fail(input string text);
    errors++;
    kind_errors[trial_kind]++;
    if (errors <= 20 || kind_errors[trial_kind] <= 6) $display("ERROR at %0.3f ns: %s", now_ps() / 1000.0, text);
  endtask

  // TRANSFER QUEUE
  // Each address phase goes on the bus in the cycle after the one before it is taken, so
  // transfers run back to back. With until_okay set, nothing is issued after the first OKAY
  // response except a transfer already on the bus, which AHB does not allow to be withdrawn.
  localparam int QUEUE_SIZE = 40;
  bit queue_write [QUEUE_SIZE];
  logic [11:0] queue_addr [QUEUE_SIZE];
  logic [31:0] queue_wdata [QUEUE_SIZE];
  bit queue_error [QUEUE_SIZE];
  logic [31:0] queue_rdata [QUEUE_SIZE];
  int queue_waits [QUEUE_SIZE];
  longint queue_taken [QUEUE_SIZE];
  longint queue_done [QUEUE_SIZE];

  task automatic ahb_queue(inout int count, input bit until_okay);
    int address = 0;   // next transfer for the address bus
    int data = -1;     // transfer in its data phase
    int address_waits = 0;
    int waits = 0;
    int resp_cycle = -1;
    bit ready;
    bit held = 0;
    bit stop = 0;

    // Inputs change and outputs are sampled at the falling edge, so both are stable at the
    // rising edge that the slave uses.
    forever begin
      @(negedge hclk);
      ahb_hwdata = (data >= 0 && queue_write[data]) ? queue_wdata[data] : 32'd0;
      ready = ahb_hreadyout;

      // data phase
      if (data >= 0 && !ready) begin
        if (ahb_hrdata != 32'd0) fail($sformatf("hrdata 0x%08h in a wait state of 0x%03h", ahb_hrdata, queue_addr[data]));
        if (ahb_hresp && resp_cycle < 0) resp_cycle = waits;
        waits++;
        if (waits > WATCHDOG_CYCLES) hang($sformatf("no response to 0x%03h after %0d hclk cycles", queue_addr[data], waits));
      end else if (data >= 0) begin
        queue_error[data] = ahb_hresp;
        queue_rdata[data] = ahb_hrdata;
        queue_waits[data] = waits;
        queue_done[data] = now_ps() + 2500;
        if (ahb_hresp && (waits == 0 || resp_cycle != waits - 1))
          fail($sformatf("ERROR response to 0x%03h not in two cycles (%0d waits, hresp from wait %0d)", queue_addr[data], waits, resp_cycle));
        if (!ahb_hresp && resp_cycle >= 0)
          fail($sformatf("OKAY response to 0x%03h with hresp high in wait %0d", queue_addr[data], resp_cycle));
        if (queue_write[data] && ahb_hrdata != 32'd0)
          fail($sformatf("hrdata 0x%08h at the end of a write to 0x%03h", ahb_hrdata, queue_addr[data]));
        if (until_okay && !ahb_hresp) stop = 1;
        data = -1;
      end

      // address phase
      if (address < count && (held || !stop)) begin
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = queue_addr[address];
        ahb_hwrite = queue_write[address];
        ahb_hsize = 3'd2;
        held = 1;
        if (ready) begin
          queue_taken[address] = now_ps() + 2500;
          data = address;
          waits = 0;
          resp_cycle = -1;
          address++;
          address_waits = 0;
          held = 0;
        end else begin
          address_waits++;
          if (address_waits > WATCHDOG_CYCLES) hang($sformatf("address phase of 0x%03h never taken", queue_addr[address]));
        end
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        if (data < 0) break;
      end
    end
    count = address;
    @(posedge hclk);
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata, output int waits,
                            output longint taken, output longint done);
    int count = 1;

    queue_write[0] = write;
    queue_addr[0] = addr;
    queue_wdata[0] = wdata;
    ahb_queue(count, 1'b0);
    error = queue_error[0];
    rdata = queue_rdata[0];
    waits = queue_waits[0];
    taken = queue_taken[0];
    done = queue_done[0];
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
  int trials [KINDS];
  int okay_right [KINDS];
  int okay_wrong [KINDS];
  int error_hclk [KINDS];
  int error_agent [KINDS];
  int okay_first [KINDS];
  int okay_last [KINDS];
  int status_bit3 [2];
  int waits_most [KINDS];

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

  // CORE RESET EDGES
  longint reset_low_edge = 0;    // e0 of the last assertion
  longint reset_high_edge = 0;   // e0 of the last release
  bit reset_sampled = 0;

  always @(posedge clk_core) begin
    if (rst_core_n != reset_sampled) begin
      if (rst_core_n) reset_high_edge = now_ps();
      else reset_low_edge = now_ps();
      reset_sampled = rst_core_n;
    end
  end

  // rst_core_n changes half a clk_core period before an edge, so edge0 is the first edge that
  // samples it low and the reset lasts length edges.
  task automatic pulse_core_reset(input longint edge0, input int length);
    if (edge0 - 500 < now_ps()) fail($sformatf("reset at %0d ps planned in the past", edge0));
    #((edge0 - 500 - now_ps()) / 1000.0);
    rst_core_n = 0;
    #((edge0 + 1000 * length - 500 - now_ps()) / 1000.0);
    rst_core_n = 1;
  endtask

  task automatic check_reset_edges(input string name, input longint edge0, input int length);
    if (reset_low_edge != edge0 || reset_high_edge != edge0 + 1000 * length)
      fail($sformatf("%s: reset sampled low at %0d ps and high at %0d ps, planned %0d ps and %0d ps",
                     name, reset_low_edge, reset_high_edge, edge0, edge0 + 1000 * length));
  endtask

  function automatic string response(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // STATUS POLL
  task automatic poll_status(output bit served, output logic [31:0] status, output longint taken, output int first);
    int count = QUEUE_SIZE;

    for (int slot = 0; slot < QUEUE_SIZE; slot++) begin
      queue_write[slot] = 1'b0;
      queue_addr[slot] = ADDR_STATUS;
      queue_wdata[slot] = 32'd0;
    end
    ahb_queue(count, 1'b1);
    served = 0;
    status = 32'd0;
    taken = 0;
    first = -1;
    for (int slot = 0; slot < count && !served; slot++) begin
      if (!queue_error[slot]) begin
        served = 1;
        status = queue_rdata[slot];
        taken = queue_taken[slot];
        first = slot;
      end
    end
    if (!served) fail($sformatf("STATUS not answered OKAY in %0d back-to-back reads", count));
  endtask

  // IDLE CORE RESET
  // Every trial of the short core resets starts from a long reset with the bus idle, which the
  // hclk domain is sure to see, so a fault left by one trial does not spill into the next.
  localparam int IDLE_RESET_EDGES = 40;

  task automatic reset_core_idle();
    bit served;
    logic [31:0] status;
    longint taken;
    int first;

    @(negedge clk_core);
    rst_core_n = 0;
    repeat (IDLE_RESET_EDGES) @(negedge clk_core);
    rst_core_n = 1;
    repeat (2) @(posedge hclk);
    poll_status(served, status, taken, first);
    if (served && (status & 32'h0000_0005) != 32'd0) fail($sformatf("STATUS 0x%08h after a reset with the bus idle", status));
  endtask

  // HEADER ERRORS
  // A header with block count 0 is ignored and counts in CNT_HDR. Its parity bits are those of
  // an all-zero word.
  task automatic send_header_errors(input int count);
    int sent = 0;
    int cycles = 0;

    in_start = 1;
    in_data = '0;
    in_parity = '0;
    while (sent < count) begin
      @(negedge clk_core);
      in_valid = 1;
      if (in_ready) sent++;
      cycles++;
      if (cycles > 100) begin
        fail("in_ready low for 100 cycles with the core running");
        break;
      end
    end
    @(negedge clk_core);
    in_valid = 0;
    in_start = 0;
  endtask

  // RESULTS OF THE SHORT CORE RESETS
  int planned [KINDS];
  int count_zero = 0;
  int pending_after [KINDS];
  int active_after [KINDS];
  int step_trials [KINDS][10];
  int step_failed [KINDS][10];
  localparam int SERVED_PLACES = 20;
  localparam int LONG_RESET_EDGES = 40;  // seen in hclk well before its release
  localparam int LONG_SLOT = 9;          // its row in the tables below
  int served_least [10][SERVED_PLACES];  // hclk cycles by reset length and place of e2
  int served_first_edge [10];            // the read at the first hclk edge after e2 answered OKAY
  int served_trials [10];

  function automatic int length_slot(input int length);
    return length == LONG_RESET_EDGES ? LONG_SLOT : length;
  endfunction
  int served_caught_most = -1;           // latest first OKAY after a reset that caught an access

  // CORE RESET BEHIND A PIPELINED ACCESS
  // A CAL_B write is followed by a refused CTRL write, or a FLOW read by a CNT_HDR read, so the
  // second waits in its data phase for the first. The pair first runs without a reset to find
  // where the second address phase is taken at this hclk phase. It then runs again with e2
  // between delay and delay + 1 ns after that edge.
  localparam int PAIR_LEAD = 4;
  localparam int DELAY_MOST = 6;
  localparam int LENGTH_LEAST = 3;
  localparam int LENGTH_MOST = 8;
  localparam int BEHIND_PHASES = 4;

  task automatic load_pair(input int kind, input int word, input logic [31:0] value, input int flow);
    queue_write[0] = kind == KIND_CTRL_BEHIND;
    queue_write[1] = kind == KIND_CTRL_BEHIND;
    queue_wdata[0] = kind == KIND_CTRL_BEHIND ? value : 32'd0;
    queue_wdata[1] = kind == KIND_CTRL_BEHIND ? 32'h0000_0001 : 32'd0;
    queue_addr[0] = kind == KIND_CTRL_BEHIND ? ADDR_CAL_B + 12'(4 * word) : ADDR_FLOW + 12'(4 * flow);
    queue_addr[1] = kind == KIND_CTRL_BEHIND ? ADDR_CTRL : ADDR_CNT_HDR;
  endtask

  task automatic run_behind_trial(input int kind, input int index, input int delay, input int length, input int phase);
    int phase_ps = 40 + 125 * phase;
    int word = index % CAL_WORDS;
    logic [31:0] value;
    logic [31:0] headers;
    int errors_before;
    int count;
    longint spacing;
    longint first_ps;
    longint second_ps;
    longint edge0;
    bit first_error;
    longint first_taken;
    bit second_error;
    logic [31:0] second_rdata;
    int second_waits;
    longint second_taken;
    bit served;
    logic [31:0] status;
    longint taken;
    int first;
    string name;

    value = (32'h0a00_0000 + 32'(index) * 32'h0001_0203) & 32'h0fff_ffff;
    headers = 32'(2 + index % 5);
    if (kind == KIND_CTRL_BEHIND) name = "CTRL write behind a CAL_B write";
    else name = "CNT_HDR read behind a FLOW read";
    name = $sformatf("%s, e2 %0.3f ns after its address phase, reset %0d edges, hclk %0d ps after clk_core",
                     name, (1000 * (delay + 1) - phase_ps) / 1000.0, length, phase_ps);
    errors_before = errors;

    reset_core_idle();
    activate_page_a();
    if (kind == KIND_COUNT_BEHIND) send_header_errors(headers);
    set_hclk_phase(phase_ps);

    // without a reset
    load_pair(kind, word, value, index % num_flows);
    count = 2;
    repeat (2) @(posedge hclk);
    ahb_queue(count, 1'b0);
    if (kind == KIND_CTRL_BEHIND && (queue_error[0] || !queue_error[1]))
      fail($sformatf("%s: without a reset the CAL_B write gave %s and the CTRL write %s, expected OKAY and ERROR",
                     name, response(queue_error[0]), response(queue_error[1])));
    if (kind == KIND_COUNT_BEHIND && (queue_error[0] || queue_error[1] || queue_rdata[1] != headers))
      fail($sformatf("%s: without a reset the FLOW read gave %s and the CNT_HDR read %s with %0d, expected OKAY and OKAY with %0d",
                     name, response(queue_error[0]), response(queue_error[1]), queue_rdata[1], headers));
    spacing = queue_taken[1] - queue_taken[0];
    if (kind == KIND_COUNT_BEHIND) expect_read(ADDR_CNT_HDR, 32'hffff_ffff, headers);

    // with the reset
    repeat (4) @(posedge hclk);
    first_ps = now_ps() + 5000 * PAIR_LEAD;
    second_ps = first_ps + spacing;
    edge0 = second_ps - phase_ps + 1000 * (delay - 1);
    load_pair(kind, word, value, index % num_flows);
    count = 2;
    fork
      pulse_core_reset(edge0, length);
      begin
        repeat (PAIR_LEAD - 1) @(posedge hclk);
        ahb_queue(count, 1'b0);
      end
    join
    first_error = queue_error[0];
    first_taken = queue_taken[0];
    second_error = queue_error[1];
    second_rdata = queue_rdata[1];
    second_waits = queue_waits[1];
    second_taken = queue_taken[1];
    if (first_taken != first_ps || second_taken != second_ps)
      fail($sformatf("%s: address phases taken at %0d and %0d ps, planned %0d and %0d ps", name, first_taken, second_taken, first_ps, second_ps));
    check_reset_edges(name, edge0, length);

    trials[kind]++;
    if (second_waits > waits_most[kind]) waits_most[kind] = second_waits;
    if (second_error) begin
      if (second_waits == 1) error_hclk[kind]++;
      else error_agent[kind]++;
    end else if (kind == KIND_CTRL_BEHIND) begin
      okay_wrong[kind]++;
      fail($sformatf("%s: OKAY, expected ERROR", name));
    end else if (second_rdata == headers) begin
      okay_right[kind]++;
    end else begin
      okay_wrong[kind]++;
      if (second_rdata == 32'd0) count_zero++;
      fail($sformatf("%s: OKAY with %0d, expected ERROR or OKAY with %0d", name, second_rdata, headers));
    end

    // after the reset
    poll_status(served, status, taken, first);
    if (served && int'((taken - (edge0 + 1000 * (length + 2)) + 4999) / 5000) > served_caught_most)
      served_caught_most = int'((taken - (edge0 + 1000 * (length + 2)) + 4999) / 5000);
    if (served && status[2]) begin
      pending_after[kind]++;
      fail($sformatf("%s: switch pending after the reset (STATUS 0x%08h)", name, status));
    end
    if (served && status[0]) begin
      active_after[kind]++;
      fail($sformatf("%s: page active after the reset (STATUS 0x%08h)", name, status));
    end
    if (kind == KIND_CTRL_BEHIND && !first_error) expect_read(ADDR_CAL_B + 12'(4 * word), 32'h0fff_ffff, value);
    if (kind == KIND_COUNT_BEHIND) expect_read(ADDR_CNT_HDR, 32'hffff_ffff, 32'd0);
    step_trials[kind][delay]++;
    if (errors > errors_before) step_failed[kind][delay]++;
  endtask

  // ACCESS TAKEN IN A CORE RESET
  // A switch request with no page active has its address phase edges_before clk_core edges
  // plus the hclk phase after e0. The trial fits when that edge lies 1 to 6 ns after e2 and e1
  // of the release comes 0 to 4 ns after it.
  localparam int SINGLE_LEAD = 4;

  function automatic bit in_reset_fits(input int length, input int edges_before, input int phase);
    int phase_ps = 40 + 125 * phase;
    int after_edge2 = 1000 * (edges_before - 2) + phase_ps;
    int to_release = 1000 * (length + 1 - edges_before) - phase_ps;
    return after_edge2 >= 1000 && after_edge2 <= 6000 && to_release >= 0 && to_release <= 4000;
  endfunction

  task automatic run_in_reset_trial(input int length, input int edges_before, input int phase);
    int phase_ps = 40 + 125 * phase;
    int errors_before;
    int count;
    longint address_ps;
    longint edge0;
    bit error;
    int waits;
    longint taken;
    bit served;
    logic [31:0] status;
    longint status_taken;
    int first;
    string name;

    name = $sformatf("switch request %0.3f ns after e2, reset %0d edges, e1 of the release %0.3f ns after the address phase",
                     (1000 * (edges_before - 2) + phase_ps) / 1000.0, length, (1000 * (length + 1 - edges_before) - phase_ps) / 1000.0);
    errors_before = errors;

    reset_core_idle();
    set_hclk_phase(phase_ps);
    address_ps = now_ps() + 5000 * SINGLE_LEAD;
    edge0 = address_ps - phase_ps - 1000 * edges_before;
    queue_write[0] = 1'b1;
    queue_addr[0] = ADDR_CTRL;
    queue_wdata[0] = 32'h0000_0001;
    count = 1;
    fork
      pulse_core_reset(edge0, length);
      begin
        repeat (SINGLE_LEAD - 1) @(posedge hclk);
        ahb_queue(count, 1'b0);
      end
    join
    error = queue_error[0];
    waits = queue_waits[0];
    taken = queue_taken[0];
    if (taken != address_ps) fail($sformatf("%s: address phase taken at %0d ps, planned %0d ps", name, taken, address_ps));
    check_reset_edges(name, edge0, length);

    trials[KIND_CTRL_IN_RESET]++;
    if (waits > waits_most[KIND_CTRL_IN_RESET]) waits_most[KIND_CTRL_IN_RESET] = waits;
    if (error) begin
      if (waits == 1) error_hclk[KIND_CTRL_IN_RESET]++;
      else error_agent[KIND_CTRL_IN_RESET]++;
    end else begin
      okay_wrong[KIND_CTRL_IN_RESET]++;
      fail($sformatf("%s: OKAY, expected ERROR", name));
    end

    // after the reset
    poll_status(served, status, status_taken, first);
    if (served && status[2]) begin
      pending_after[KIND_CTRL_IN_RESET]++;
      fail($sformatf("%s: switch pending after the reset (STATUS 0x%08h)", name, status));
    end
    if (served && status[0]) begin
      active_after[KIND_CTRL_IN_RESET]++;
      fail($sformatf("%s: page active after the reset (STATUS 0x%08h)", name, status));
    end
    step_trials[KIND_CTRL_IN_RESET][length]++;
    if (errors > errors_before) step_failed[KIND_CTRL_IN_RESET][length]++;
  endtask

  // SERVED AGAIN
  // With the bus idle, a reset of length edges is released and STATUS is read back to back
  // from the start-th hclk edge after e2 of the release. A read answered ERROR takes two hclk
  // cycles, so starting at the first and at the second edge finds the first edge served.
  // Places 0 to 19 put e2 of the release at 250 ps steps over one hclk period.
  task automatic run_served_trial(input int length, input int start, input int place);
    int phase_ps = 40 + 250 * (place % 4);
    int edge_index;
    int cycles;
    longint edge0;
    longint release_edge2;
    longint planned_ps;
    bit served;
    logic [31:0] status;
    longint taken;
    int first;
    string name;

    name = $sformatf("STATUS after a reset of %0d edges, place %0d, reads from hclk edge %0d", length, place, start);

    reset_core_idle();
    set_hclk_phase(phase_ps);
    edge0 = now_ps() - phase_ps + 1000 * (3 + place / 4);
    release_edge2 = edge0 + 1000 * (length + 2);
    edge_index = int'((release_edge2 - now_ps()) / 5000) + start;
    planned_ps = now_ps() + 5000 * edge_index;
    fork
      pulse_core_reset(edge0, length);
      begin
        repeat (edge_index - 1) @(posedge hclk);
        poll_status(served, status, taken, first);
      end
    join
    if (queue_taken[0] != planned_ps) fail($sformatf("%s: first read taken at %0d ps, planned %0d ps", name, queue_taken[0], planned_ps));
    check_reset_edges(name, edge0, length);

    trials[KIND_SERVED]++;
    served_trials[length_slot(length)]++;
    if (served) begin
      cycles = int'((taken - release_edge2 + 4999) / 5000);
      if (cycles < served_least[length_slot(length)][place]) served_least[length_slot(length)][place] = cycles;
      if (start == 1 && first == 0) served_first_edge[length_slot(length)]++;
      if ((status & 32'h0000_0005) != 32'd0) begin
        okay_wrong[KIND_SERVED]++;
        fail($sformatf("%s: STATUS 0x%08h, expected no page active and no switch pending", name, status));
      end else okay_right[KIND_SERVED]++;
    end
  endtask

  // RESET SOON AFTER ANOTHER
  // A long reset with the bus idle is released, and a second reset of length edges is sampled
  // low gap clk_core edges after e2 of that release, so for small gaps it is released before
  // the hclk domain has seen the first release. Places 0 to 19 put e2 of the first release
  // at 250 ps steps over one hclk period. STATUS is then read back to back from the
  // start-th hclk edge after e2 of the second release. The interface specification allows
  // ERROR only for an address phase at most AGAIN_BOUND_PS after that e2. A read answered
  // ERROR after wait states other than one was refused by the agent, which is running
  // with the refusal still set: the port-visible mark of the run flag kept high through
  // the second reset.
  localparam int AGAIN_GAP_LEAST = -1;
  localparam int AGAIN_GAP_MOST = 9;
  localparam int AGAIN_SPAN_MOST = 12;     // gap + length at most: e2 of the second release at most 14 ns after the first
  localparam int AGAIN_STARTS = 5;
  localparam int AGAIN_PLACES = 20;
  localparam int AGAIN_BOUND_PS = 66000;
  int again_error_latest = -1;             // latest ERROR address phase after e2, ps
  int again_okay_latest = -1;              // latest first OKAY address phase after e2, ps
  int again_agent_refused = 0;             // trials with a read after e2 refused by the agent
  int again_agent_latest = -1;             // latest such read's address phase after e2, ps

  function automatic bit again_fits(input int gap, input int length);
    return gap >= AGAIN_GAP_LEAST && gap <= AGAIN_GAP_MOST && gap + length <= AGAIN_SPAN_MOST;
  endfunction

  task automatic run_again_trial(input int gap, input int length, input int place, input int start);
    int phase_ps = 40 + 250 * (place % 4);
    int edge_index;
    int count;
    int after_ps;
    bit refused;
    longint first_edge0;
    longint second_edge0;
    longint release_edge2;
    longint planned_ps;
    int errors_before;
    string name;

    name = $sformatf("STATUS after a reset of %0d edges sampled %0d edges after e2 of a long reset's release, place %0d, reads from hclk edge %0d",
                     length, gap, place, start);
    errors_before = errors;

    reset_core_idle();
    set_hclk_phase(phase_ps);
    first_edge0 = now_ps() - phase_ps + 1000 * (3 + place / 4);
    second_edge0 = first_edge0 + 1000 * (LONG_RESET_EDGES + 2 + gap);
    release_edge2 = second_edge0 + 1000 * (length + 2);
    edge_index = int'((release_edge2 - now_ps()) / 5000) + start;
    planned_ps = now_ps() + 5000 * edge_index;
    for (int slot = 0; slot < QUEUE_SIZE; slot++) begin
      queue_write[slot] = 1'b0;
      queue_addr[slot] = ADDR_STATUS;
      queue_wdata[slot] = 32'd0;
    end
    count = QUEUE_SIZE;
    fork
      begin
        pulse_core_reset(first_edge0, LONG_RESET_EDGES);
        pulse_core_reset(second_edge0, length);
      end
      begin
        repeat (edge_index - 1) @(posedge hclk);
        ahb_queue(count, 1'b1);
      end
    join
    if (queue_taken[0] != planned_ps) fail($sformatf("%s: first read taken at %0d ps, planned %0d ps", name, queue_taken[0], planned_ps));
    check_reset_edges(name, second_edge0, length);

    trials[KIND_AGAIN]++;
    refused = 0;
    for (int slot = 0; slot < count; slot++) begin
      after_ps = int'(queue_taken[slot] - release_edge2);
      if (queue_waits[slot] > waits_most[KIND_AGAIN]) waits_most[KIND_AGAIN] = queue_waits[slot];
      if (queue_error[slot]) begin
        if (after_ps > again_error_latest) again_error_latest = after_ps;
        if (queue_waits[slot] == 1) error_hclk[KIND_AGAIN]++;
        else begin
          error_agent[KIND_AGAIN]++;
          refused = 1;
          if (after_ps > again_agent_latest) again_agent_latest = after_ps;
        end
        if (after_ps > AGAIN_BOUND_PS)
          fail($sformatf("%s: read %0d taken %0.3f ns after e2 of the second release answered ERROR, later than %0.3f ns",
                         name, slot, after_ps / 1000.0, AGAIN_BOUND_PS / 1000.0));
      end else begin
        if (after_ps > again_okay_latest) again_okay_latest = after_ps;
        if ((queue_rdata[slot] & 32'h0000_0005) != 32'd0) begin
          okay_wrong[KIND_AGAIN]++;
          fail($sformatf("%s: STATUS 0x%08h, expected no page active and no switch pending", name, queue_rdata[slot]));
        end else okay_right[KIND_AGAIN]++;
      end
    end
    if (refused) again_agent_refused++;
    if (count == 0 || queue_error[count - 1]) fail($sformatf("%s: STATUS not answered OKAY in %0d back-to-back reads", name, count));
    step_trials[KIND_AGAIN][length]++;
    if (errors > errors_before) step_failed[KIND_AGAIN][length]++;
  endtask

  function automatic string step_text(input int kind, input int low, input int high, input bit span);
    string text = "";
    for (int step = low; step <= high; step++) begin
      if (step > low) text = {text, ", "};
      if (span) text = {text, $sformatf("%0d to %0d ns", step, step + 1)};
      else text = {text, $sformatf("%0d edges", step)};
      text = {text, $sformatf(" %0d of %0d", step_failed[kind][step], step_trials[kind][step])};
    end
    return text;
  endfunction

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
    $display("sweep %0.2f to %0.2f ns from the address phase in %0d ps steps, hclk edges 40 to 915 ps after clk_core",
             from_ps / 1000.0, (to_ps - step_ps) / 1000.0, step_ps);

    $display("CTRL write behind a CAL_B write: %0d trials, %0d ERROR (%0d decided in hclk, %0d from the agent), %0d OKAY, %0d with a switch pending after the reset, %0d with a page active after the reset",
             trials[KIND_CTRL_BEHIND], error_hclk[KIND_CTRL_BEHIND] + error_agent[KIND_CTRL_BEHIND], error_hclk[KIND_CTRL_BEHIND], error_agent[KIND_CTRL_BEHIND],
             okay_wrong[KIND_CTRL_BEHIND], pending_after[KIND_CTRL_BEHIND], active_after[KIND_CTRL_BEHIND]);
    $display("CTRL write behind a CAL_B write, failing trials by e2 after its address phase: %s", step_text(KIND_CTRL_BEHIND, 0, DELAY_MOST, 1));
    $display("CNT_HDR read behind a FLOW read: %0d trials, %0d ERROR (%0d decided in hclk, %0d from the agent), %0d OKAY with the count before the reset, %0d OKAY with another value (%0d with 0), %0d with a switch pending after the reset, %0d with a page active after the reset",
             trials[KIND_COUNT_BEHIND], error_hclk[KIND_COUNT_BEHIND] + error_agent[KIND_COUNT_BEHIND], error_hclk[KIND_COUNT_BEHIND], error_agent[KIND_COUNT_BEHIND],
             okay_right[KIND_COUNT_BEHIND], okay_wrong[KIND_COUNT_BEHIND], count_zero, pending_after[KIND_COUNT_BEHIND], active_after[KIND_COUNT_BEHIND]);
    $display("CNT_HDR read behind a FLOW read, failing trials by e2 after its address phase: %s", step_text(KIND_COUNT_BEHIND, 0, DELAY_MOST, 1));
    $display("switch request taken in a core reset: %0d trials, %0d ERROR (%0d decided in hclk, %0d from the agent), %0d OKAY, %0d with a switch pending after the reset, %0d with a page active after the reset",
             trials[KIND_CTRL_IN_RESET], error_hclk[KIND_CTRL_IN_RESET] + error_agent[KIND_CTRL_IN_RESET], error_hclk[KIND_CTRL_IN_RESET], error_agent[KIND_CTRL_IN_RESET],
             okay_wrong[KIND_CTRL_IN_RESET], pending_after[KIND_CTRL_IN_RESET], active_after[KIND_CTRL_IN_RESET]);
    $display("switch request taken in a core reset, failing trials by reset length: %s", step_text(KIND_CTRL_IN_RESET, LENGTH_LEAST, LENGTH_MOST, 0));
    $display("longest response: %0d wait states for the CTRL write behind CAL_B, %0d for CNT_HDR, %0d for the switch request in reset",
             waits_most[KIND_CTRL_BEHIND], waits_most[KIND_COUNT_BEHIND], waits_most[KIND_CTRL_IN_RESET]);
    for (int slot = LENGTH_LEAST; slot <= LONG_SLOT; slot++) begin
      int earliest = 1000;
      int latest = -1;
      int length = slot == LONG_SLOT ? LONG_RESET_EDGES : slot;
      if (served_trials[slot] == 0) continue;
      for (int place = 0; place < SERVED_PLACES; place++) begin
        if (served_least[slot][place] < earliest) earliest = served_least[slot][place];
        if (served_least[slot][place] < 1000 && served_least[slot][place] > latest) latest = served_least[slot][place];
      end
      $display("served again after a reset of %0d edges: first OKAY STATUS address phase %0d to %0d hclk cycles after e2 of the release over %0d places of e2 (%0d trials), read at the first hclk edge after e2 OKAY in %0d of %0d",
               length, earliest, latest, SERVED_PLACES, served_trials[slot], served_first_edge[slot], SERVED_PLACES);
    end
    $display("served again after a reset that caught a CTRL write or CNT_HDR read: first OKAY STATUS address phase at most %0d hclk cycles after e2 of the release",
             served_caught_most);
    $display("STATUS reads after a short or long idle reset: %0d trials, %0d OKAY with no page active and no switch pending, %0d OKAY with other data",
             trials[KIND_SERVED], okay_right[KIND_SERVED], okay_wrong[KIND_SERVED]);
    $display("reset soon after another: %0d trials (second reset of %0d to %0d edges, %0d to %0d edges after e2 of a long reset's release), %0d OKAY with no page active and no switch pending, %0d OKAY with other data, %0d ERROR (%0d decided in hclk, %0d from the agent)",
             trials[KIND_AGAIN], LENGTH_LEAST, LENGTH_MOST, AGAIN_GAP_LEAST, AGAIN_GAP_MOST, okay_right[KIND_AGAIN], okay_wrong[KIND_AGAIN],
             error_hclk[KIND_AGAIN] + error_agent[KIND_AGAIN], error_hclk[KIND_AGAIN], error_agent[KIND_AGAIN]);
    $display("reset soon after another: latest ERROR address phase %0.3f ns and latest first OKAY %0.3f ns after e2 of the second release (ERROR allowed to %0.3f ns), %0d trials with a read after e2 refused by the agent (latest %0.3f ns), longest response %0d wait states",
             again_error_latest / 1000.0, again_okay_latest / 1000.0, AGAIN_BOUND_PS / 1000.0, again_agent_refused, again_agent_latest / 1000.0, waits_most[KIND_AGAIN]);
    $display("reset soon after another, failing trials by second reset length: %s", step_text(KIND_AGAIN, LENGTH_LEAST, LENGTH_MOST, 0));
    if (again_agent_refused == 0) fail("reset soon after another: no trial had a read after e2 of the second release refused by the agent, so the run flag was never kept high through a reset");
    $display("%0d errors", errors);

    if (errors == 0 && trials[KIND_STATUS] == offsets && trials[KIND_CAL] == offsets && trials[KIND_CTRL_BEHIND] == planned[KIND_CTRL_BEHIND]
        && trials[KIND_COUNT_BEHIND] == planned[KIND_COUNT_BEHIND] && trials[KIND_CTRL_IN_RESET] == planned[KIND_CTRL_IN_RESET]
        && trials[KIND_SERVED] == planned[KIND_SERVED] && trials[KIND_AGAIN] == planned[KIND_AGAIN]) begin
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
    planned[KIND_CTRL_BEHIND] = (DELAY_MOST + 1) * (LENGTH_MOST - LENGTH_LEAST + 1) * BEHIND_PHASES;
    planned[KIND_COUNT_BEHIND] = planned[KIND_CTRL_BEHIND];
    for (int length = LENGTH_LEAST; length <= LENGTH_MOST; length++)
      for (int phase = 0; phase < 8; phase++)
        for (int edges_before = 0; edges_before <= LENGTH_MOST + 1; edges_before++)
          if (in_reset_fits(length, edges_before, phase)) planned[KIND_CTRL_IN_RESET]++;
    planned[KIND_SERVED] = (LENGTH_MOST - LENGTH_LEAST + 2) * SERVED_PLACES * 2;
    for (int gap = AGAIN_GAP_LEAST; gap <= AGAIN_GAP_MOST; gap++)
      for (int length = LENGTH_LEAST; length <= LENGTH_MOST; length++)
        if (again_fits(gap, length)) planned[KIND_AGAIN] += AGAIN_PLACES * AGAIN_STARTS;
    foreach (served_least[length, place]) served_least[length][place] = 1000;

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
      trial_kind = kind;
      for (int index = 0; index < offsets; index++) begin
        activate_page_a();
        set_hclk_phase(40 + 125 * ((3 * index + kind) % 8));
        run_trial(kind, from_ps + index * step_ps);
      end
    end
    activate_page_a();

    // SHORT CORE RESETS
    // Each combination of e2 delay and reset length sees four of the eight hclk phases, odd
    // and even combinations taking the other four.
    for (int kind = KIND_CTRL_BEHIND; kind <= KIND_COUNT_BEHIND; kind++) begin
      int index = 0;
      trial_kind = kind;
      for (int delay = 0; delay <= DELAY_MOST; delay++)
        for (int length = LENGTH_LEAST; length <= LENGTH_MOST; length++)
          for (int turn = 0; turn < BEHIND_PHASES; turn++) begin
            run_behind_trial(kind, index, delay, length, (2 * turn + delay + length) % 8);
            index++;
          end
    end

    trial_kind = KIND_CTRL_IN_RESET;
    for (int length = LENGTH_LEAST; length <= LENGTH_MOST; length++)
      for (int phase = 0; phase < 8; phase++)
        for (int edges_before = 0; edges_before <= LENGTH_MOST + 1; edges_before++)
          if (in_reset_fits(length, edges_before, phase)) run_in_reset_trial(length, edges_before, phase);

    trial_kind = KIND_SERVED;
    for (int slot = LENGTH_LEAST; slot <= LENGTH_MOST + 1; slot++)
      for (int place = 0; place < SERVED_PLACES; place++)
        for (int start = 1; start <= 2; start++) run_served_trial(slot > LENGTH_MOST ? LONG_RESET_EDGES : slot, start, place);

    trial_kind = KIND_AGAIN;
    for (int gap = AGAIN_GAP_LEAST; gap <= AGAIN_GAP_MOST; gap++)
      for (int length = LENGTH_LEAST; length <= LENGTH_MOST; length++)
        if (again_fits(gap, length))
          for (int place = 0; place < AGAIN_PLACES; place++)
            for (int start = 1; start <= AGAIN_STARTS; start++) run_again_trial(gap, length, place, start);

    reset_core_idle();
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #1;
    #(50000.0 + 3000.0 * 2 * offsets + SHORT_TRIAL_NS * (planned[KIND_CTRL_BEHIND] + planned[KIND_COUNT_BEHIND] + planned[KIND_CTRL_IN_RESET] + planned[KIND_SERVED] + planned[KIND_AGAIN]));
    fail("simulation time limit");
    finish_bench();
  end

endmodule
