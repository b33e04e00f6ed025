module fsr_tb;
  import fsr_model_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk_core = 0;
  logic hclk = 0;
  logic rst_core_n = 0;
  logic hresetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // hclk is asynchronous to clk_core, so its edges are offset from the core edges
  initial begin
    #(1.3);
    forever #(2.5) hclk = ~hclk;
  end

  // PORTS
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
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic ahb_hready_hold = 0;   // another slave's wait state on the bus

  assign ahb_hready = ahb_hreadyout & ~ahb_hready_hold;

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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_EVENTS = 12'h00c;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_IRQ_STATUS = 12'h014;
  localparam logic [11:0] A_CNT = 12'h020;
  localparam logic [11:0] A_FLOW = 12'h100;
  localparam logic [11:0] A_CAL_A = 12'h400;
  localparam logic [11:0] A_CAL_B = 12'h500;
  localparam logic [11:0] A_RATE_A = 12'h600;
  localparam logic [11:0] A_RATE_B = 12'h700;
  localparam logic [31:0] ID_VALUE = 32'h4653_5201;

  // RATE WORDS
  localparam logic [27:0] RATE_WORD_GO = {4'd0, 1'b1, 3'd0, 4'd0, 16'hffff};     // inc clamps at 65535
  localparam logic [27:0] RATE_WORD_STOP = {4'd0, 1'b1, 3'd0, 4'd15, 16'h0000};  // inc stays 0
  localparam logic [27:0] RATE_WORD_OFF = 28'd0;

  // INGRESS ERROR KINDS
  localparam int ERR_NONE = 0;
  localparam int ERR_PAR_LAST = 1;
  localparam int ERR_PAR_MID = 2;
  localparam int ERR_PAR_HDR = 3;
  localparam int ERR_COUNT = 4;
  localparam int ERR_CUT = 5;
  localparam int ERR_FLOW = 6;
  localparam int ERR_CUT_PAR = 7;

  // REQUEST MODES
  localparam int REQ_OFF = 0;
  localparam int REQ_LINE = 1;     // every second cycle, positions in order
  localparam int REQ_RANDOM = 2;   // random spacing, positions in order
  localparam int REQ_WILD = 3;     // random spacing and positions, overruns, positions past 159
  localparam int REQ_FLOOD = 4;    // every cycle until one is taken, then REQ_LINE

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int bench_errors = 0;
  int num_flows = 64;
  fsr_model model;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR bench at cycle %0d: %s", cycle, text);
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 60000;

  initial begin
    wait (cycle >= watchdog_cycles);
    $display("ERROR watchdog: %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // INGRESS STREAM
  typedef struct {
    bit valid;
    bit start;
    logic [127:0] data;
    logic [7:0] parity;
  } in_word_t;

  in_word_t in_queue[$];
  bit ingress_enable = 0;
  bit header_noise = 0;
  int gen_uid = 1;
  int blocks_offered = 0;
  int ready_low_run = 0;
  int ready_low_max = 0;
  bit ready_watch = 0;

  function automatic logic [63:0] block_payload(int uid, int flow, int block);
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    return {1'b1, uid[14:0], flow[5:0], block[3:0], noise[37:0]};
  endfunction

  function automatic in_word_t make_word(bit start, logic [127:0] data);
    in_word_t w;
    w.valid = 1;
    w.start = start;
    w.data = data;
    w.parity = word_parity(data);
    return w;
  endfunction

  function automatic in_word_t gap_word();
    in_word_t w;
    w.valid = 0;
    w.start = 0;
    w.data = '0;
    w.parity = '0;
    return w;
  endfunction

  // One unit, with an optional error; arg is the bad count, flow, word or cut length, and
  // hold is a number of idle cycles after its first row
  function automatic void push_unit(int flow, int count, int error = ERR_NONE, int arg = 0, int gap_pct = 0, int hold = 0);
    logic [127:0] header;
    in_word_t w;
    int uid = gen_uid++;
    int words = count / 2;
    int bad_word = -1;
    int flip;
    header = '0;
    if (header_noise) header[95:11] = {$urandom, $urandom, $urandom};
    header[5:0] = flow;
    header[10:6] = count;
    header[127:96] = $urandom;
    if (error == ERR_COUNT) begin
      header[10:6] = arg;
      words = $urandom_range(9, 0);
    end
    if (error == ERR_FLOW) header[5:0] = arg;
    if (error == ERR_CUT) words = arg;
    if (error == ERR_CUT_PAR) begin
      words = arg;
      bad_word = 0;
    end
    if (error == ERR_PAR_LAST) bad_word = words - 1;
    if (error == ERR_PAR_MID) bad_word = arg;
    w = make_word(1, header);
    flip = $urandom_range(7, 0);
    if (error == ERR_PAR_HDR) w.parity[flip] ^= 1'b1;
    in_queue.push_back(w);
    for (int k = 0; k < words; k++) begin
      logic [127:0] data;
      data = {block_payload(uid, flow, 2*k + 1), block_payload(uid, flow, 2*k)};
      w = make_word(0, data);
      flip = $urandom_range(7, 0);
      if (k == bad_word) w.parity[flip] ^= 1'b1;
      if (gap_pct > 0 && $urandom_range(99, 0) < gap_pct) in_queue.push_back(gap_word());
      if (k == 2) push_gap(hold);
      in_queue.push_back(w);
    end
  endfunction

  function automatic void push_stray(int words);
    for (int k = 0; k < words; k++) in_queue.push_back(make_word(0, {block_payload(0, 0, 0), block_payload(0, 0, 1)}));
  endfunction

  function automatic void push_gap(int cycles);
    for (int k = 0; k < cycles; k++) in_queue.push_back(gap_word());
  endfunction

  // BACKGROUND TRAFFIC
  bit traffic_on = 0;
  int traffic_flows[$];
  int traffic_index = 0;
  int traffic_count_pct[3] = '{25, 25, 50};   // share of units with 8, 12 and 16 blocks
  int traffic_error_pct = 0;
  int traffic_gap_pct = 0;
  int paced_flow[$];
  int paced_count[$];
  int paced_period[$];
  int paced_next[$];

  function automatic int random_count();
    int pick = $urandom_range(99, 0);
    if (pick < traffic_count_pct[0]) return 8;
    if (pick < traffic_count_pct[0] + traffic_count_pct[1]) return 12;
    return 16;
  endfunction

  function automatic void traffic_unit();
    int flow;
    int count;
    int error = ERR_NONE;
    int arg = 0;
    if (traffic_flows.size() == 0) return;
    if (traffic_index >= traffic_flows.size()) begin
      traffic_flows.shuffle();
      traffic_index = 0;
    end
    flow = traffic_flows[traffic_index];
    traffic_index++;
    count = random_count();
    if (traffic_error_pct > 0 && $urandom_range(99, 0) < traffic_error_pct) begin
      case ($urandom_range(3, 0))
        0: error = ERR_PAR_LAST;
        1: begin
          error = ERR_PAR_MID;
          arg = $urandom_range(count / 2 - 2, 0);
        end
        2: begin
          error = ERR_CUT;
          arg = $urandom_range(count / 2 - 1, 1);
        end
        default: begin
          error = ERR_COUNT;
          arg = 4 * $urandom_range(7, 0) + 2 * $urandom_range(1, 0);
          if (arg == 8 || arg == 12 || arg == 16) arg = 20;
        end
      endcase
    end
    push_unit(flow, count, error, arg, traffic_gap_pct);
    // a cut unit needs the next header, even when traffic stops behind it
    if (error == ERR_CUT) push_unit(flow, random_count(), ERR_NONE, 0, traffic_gap_pct);
  endfunction

  function automatic void traffic_step();
    foreach (paced_flow[i]) begin
      if (cycle >= paced_next[i]) begin
        push_unit(paced_flow[i], paced_count[i]);
        paced_next[i] += paced_period[i];
      end
    end
    if (traffic_on && in_queue.size() < 24) traffic_unit();
  endfunction

  // EGRESS REQUESTS
  int req_mode = REQ_OFF;
  int req_next_pos = 0;
  int req_wait = 0;
  bit hold_pos0 = 0;
  bit req_holding = 0;
  int wild_pos_pct = 10;
  int wild_overrun_pct = 5;
  fsr_request expect_queue[$];
  int requests_taken = 0;
  int requests_sent = 0;

  // OUTPUT CHECKS
  bit eg_check_on = 0;
  int eg_quiet_from = 0;
  logic [131:0] burst_first_half;
  int latency_good = 0;
  int latency_first_bad = -1;
  int latency_phase_good [2] = '{0, 0};
  int data_blocks_window = 0;
  int window_start = -1;
  int window_end = -1;

  // CORE RESET STATE
  bit core_reset_assert = 0;
  bit core_reset_release = 0;
  int core_reset_edge = -1;
  int core_release_edge = -1;
  int core_up_cycle = -1;

  function automatic void egress_monitor();
    fsr_request r;
    if (!eg_check_on || cycle < eg_quiet_from) return;
    while (expect_queue.size() > 0 && expect_queue[0].t0 + 12 < cycle) begin
      bench_fail($sformatf("burst of request t0=%0d was never seen", expect_queue[0].t0));
      void'(expect_queue.pop_front());
    end
    r = (expect_queue.size() > 0) ? expect_queue[0] : null;
    if (r != null && r.t0 + 11 == cycle) begin
      if (eg_valid !== 1'b1 || eg_first !== 1'b1) begin
        bench_fail($sformatf("request t0=%0d pos %0d: no first burst cycle at launch edge %0d (eg_valid %b eg_first %b)", r.t0, r.pos, cycle, eg_valid, eg_first));
        if (latency_first_bad < 0) latency_first_bad = 0;
      end else begin
        latency_good++;
        latency_phase_good[r.t0 % 2]++;
      end
      burst_first_half = eg_data;
    end else if (r != null && r.t0 + 12 == cycle) begin
      logic [65:0] blocks [4];
      int count;
      if (eg_valid !== 1'b1 || eg_first !== 1'b0) bench_fail($sformatf("request t0=%0d: second burst cycle wrong (eg_valid %b eg_first %b)", r.t0, eg_valid, eg_first));
      blocks[0] = burst_first_half[65:0];
      blocks[1] = burst_first_half[131:66];
      blocks[2] = eg_data[65:0];
      blocks[3] = eg_data[131:66];
      count = model.burst(r, blocks);
      if (window_start >= 0 && r.t0 + 11 >= window_start && (window_end < 0 || r.t0 + 11 < window_end)) data_blocks_window += count;
      void'(expect_queue.pop_front());
    end else begin
      if (eg_valid !== 1'b0 || eg_first !== 1'b0 || eg_data !== '0) begin
        bench_fail($sformatf("egress active outside a burst (eg_valid %b eg_first %b)", eg_valid, eg_first));
        if (eg_first === 1'b1 && latency_first_bad < 0) begin
          if (r != null) latency_first_bad = cycle - r.t0;
          else latency_first_bad = 0;
        end
      end
    end
  endfunction

  function automatic void request_step();
    int pos;
    int spacing;
    fsr_request r;
    eg_req_valid = 0;
    eg_req_pos = $urandom;
    if (req_mode == REQ_OFF) return;
    if (req_mode == REQ_FLOOD) begin
      eg_req_valid = 1;
      eg_req_pos = req_next_pos;
      r = model.request(cycle + 1, req_next_pos);
      requests_sent++;
      if (r.taken) begin
        expect_queue.push_back(r);
        requests_taken++;
        req_next_pos = (req_next_pos + 1) % POSITIONS;
        req_mode = REQ_LINE;
        req_wait = 1;
      end
      return;
    end
    if (req_wait > 0) begin
      req_wait--;
      return;
    end
    if (req_mode == REQ_WILD) begin
      if ($urandom_range(99, 0) < wild_pos_pct) pos = $urandom_range(255, POSITIONS);
      else pos = $urandom_range(POSITIONS - 1, 0);
      if (pos == 0 && hold_pos0) pos = 1;
    end else begin
      pos = req_next_pos;
      if (pos == 0 && hold_pos0) begin
        req_holding = 1;
        return;
      end
      req_next_pos = (req_next_pos + 1) % POSITIONS;
    end
    req_holding = 0;
    eg_req_valid = 1;
    eg_req_pos = pos;
    requests_sent++;
    r = model.request(cycle + 1, pos);
    if (r.taken) begin
      expect_queue.push_back(r);
      requests_taken++;
    end
    case (req_mode)
      REQ_LINE: spacing = 2;
      REQ_RANDOM: spacing = ($urandom_range(1, 0) == 1) ? 2 : $urandom_range(6, 3);
      default: spacing = ($urandom_range(99, 0) < wild_overrun_pct) ? 1 : $urandom_range(4, 2);
    endcase
    req_wait = spacing - 1;
  endfunction

  function automatic void ingress_step();
    in_word_t w;
    if (!ingress_enable || in_queue.size() == 0) begin
      in_valid = 0;
      in_start = $urandom;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_parity = $urandom;
      return;
    end
    w = in_queue[0];
    in_valid = w.valid;
    in_start = w.valid ? w.start : $urandom;
    in_data = w.valid ? w.data : {$urandom, $urandom, $urandom, $urandom};
    in_parity = w.valid ? w.parity : $urandom;
    if (!w.valid) begin
      void'(in_queue.pop_front());
      return;
    end
    if (in_ready === 1'b1) begin
      if (model.core_up) model.word_taken(w.start, w.data, w.parity, cycle + 1);
      else bench_fail("bench: ingress word taken before the core was seen up");
      if (!w.start) blocks_offered += 2;
      void'(in_queue.pop_front());
    end
  endfunction

  // All core-side stimulus and checks run here, in a fixed order, once per clk_core cycle
  always @(negedge clk_core) begin
    egress_monitor();

    // reset of the core domain
    if (core_reset_assert) begin
      core_reset_assert = 0;
      rst_core_n = 0;
      core_reset_edge = cycle + 1;
      model.core_reset(cycle + 1);
      while (expect_queue.size() > 0 && expect_queue[$].t0 + 12 >= core_reset_edge) void'(expect_queue.pop_back());
      eg_quiet_from = core_reset_edge + 5;
      ingress_enable = 0;
      in_queue.delete();
    end
    if (core_reset_release) begin
      core_reset_release = 0;
      rst_core_n = 1;
      core_release_edge = cycle + 1;
    end
    if (rst_core_n === 1'b0 && core_reset_edge >= 0 && cycle >= core_reset_edge + 4 && in_ready !== 1'b0)
      bench_fail("in_ready high while the core domain is in reset");
    if (rst_core_n === 1'b1 && !model.core_up && core_release_edge >= 0 && cycle > core_release_edge + 8)
      bench_fail($sformatf("in_ready still low %0d cycles after the core reset ended", cycle - core_release_edge));
    if (rst_core_n === 1'b1 && !model.core_up && core_release_edge >= 0 && in_ready === 1'b1) begin
      model.set_core_up(cycle + 1);
      core_up_cycle = cycle + 1;
      eg_check_on = 1;
    end

    // in_ready low streaks while traffic is offered
    if (ready_watch && model.core_up && in_queue.size() > 0 && in_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run > ready_low_max) ready_low_max = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    traffic_step();
    ingress_step();
    request_step();
    model.tick(cycle);
  end

  // AHB MASTER
  typedef struct {
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    bit sel;
  } ahb_op_t;

  typedef struct {
    logic [31:0] rdata;
    bit err;
    bit done;
    int c_start;
    int c_end;
  } ahb_res_t;

  bit ahb_busy = 0;
  bit hclk_check_on = 0;
  int hreset_low = 0;

  function automatic ahb_op_t op(logic [11:0] addr, bit write, logic [31:0] wdata = 0, logic [2:0] size = 3'd2, bit sel = 1);
    ahb_op_t o;
    o.addr = addr;
    o.write = write;
    o.wdata = wdata;
    o.size = size;
    o.sel = sel;
    return o;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = $urandom;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = 3'd2;
    ahb_hburst = $urandom;
    ahb_hprot = $urandom;
  endfunction

  function automatic void ahb_drive(ahb_op_t o);
    ahb_hsel = o.sel;
    ahb_htrans = 2'b10;
    ahb_haddr = o.addr;
    ahb_hwrite = o.write;
    ahb_hsize = o.size;
    ahb_hburst = $urandom;
    ahb_hprot = $urandom;
  endfunction

  // Runs the transfers back to back, pipelined, and stops when hresetn falls
  task automatic ahb_run(input ahb_op_t ops[$], output ahb_res_t res[$]);
    int n = ops.size();
    int next = 0;
    int data_phase = -1;
    int address_phase = -1;
    bit ready_before = 1;
    bit error_first = 0;
    int waits = 0;
    ahb_res_t blank;
    blank.rdata = '0;
    blank.err = 0;
    blank.done = 0;
    blank.c_start = -1;
    blank.c_end = -1;
    res.delete();
    for (int i = 0; i < n; i++) res.push_back(blank);
    ahb_busy = 1;
    while (1) begin
      bit ready;
      bit read_end;
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_drive_idle();
        break;
      end
      if (ready_before) begin
        data_phase = address_phase;
        if (data_phase >= 0) res[data_phase].c_start = cycle;
        if (next < n) begin
          address_phase = next;
          next++;
          ahb_drive(ops[address_phase]);
        end else begin
          address_phase = -1;
          ahb_drive_idle();
        end
        waits = 0;
      end
      ahb_hwdata = (data_phase >= 0 && ops[data_phase].write) ? ops[data_phase].wdata : $urandom;
      ready = (ahb_hreadyout === 1'b1);
      read_end = 0;
      if (data_phase >= 0) begin
        if (ready) begin
          if (ahb_hresp === 1'b1) begin
            if (!error_first) bench_fail($sformatf("AHB 0x%03h: ERROR without its first cycle", ops[data_phase].addr));
            res[data_phase].err = 1;
            read_end = !ops[data_phase].write;
          end else begin
            if (error_first) bench_fail($sformatf("AHB 0x%03h: ERROR first cycle not followed by its second", ops[data_phase].addr));
            if (!ops[data_phase].write) begin
              res[data_phase].rdata = ahb_hrdata;
              read_end = 1;
            end
          end
          res[data_phase].done = 1;
          res[data_phase].c_end = cycle;
          data_phase = -1;
          error_first = 0;
        end else begin
          if (error_first && ahb_hresp !== 1'b1) bench_fail("AHB ERROR first cycle not followed by its second");
          error_first = (ahb_hresp === 1'b1);
          waits++;
          if (waits > 1000) begin
            bench_fail($sformatf("AHB 0x%03h: no response in %0d hclk cycles", ops[data_phase].addr, waits));
            ahb_drive_idle();
            break;
          end
        end
      end else if (!ready || ahb_hresp !== 1'b0) begin
        bench_fail("AHB slave not ready or responding outside a data phase");
      end
      if (!read_end && ahb_hrdata !== '0) bench_fail($sformatf("hrdata 0x%08h outside the last cycle of a read", ahb_hrdata));
      ready_before = ready;
      if (data_phase < 0 && address_phase < 0 && next >= n) break;
    end
    // the last transfer completes at the next edge
    @(posedge hclk);
    ahb_busy = 0;
  endtask

  // bus and interrupt while no transfer runs
  always @(negedge hclk) begin
    if (hresetn === 1'b0) hreset_low++;
    else hreset_low = 0;
    if (hclk_check_on && !ahb_busy && (hresetn === 1'b1 || hreset_low >= 4)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        bench_fail($sformatf("idle AHB slave drives hreadyout %b hresp %b hrdata 0x%08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    if (hclk_check_on && hreset_low >= 4 && irq !== 1'b0) bench_fail("irq high during hresetn");
  end

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit err);
    ahb_op_t ops[$];
    ahb_res_t res[$];
    ops.push_back(op(addr, 1, data));
    ahb_run(ops, res);
    err = res[0].err || !res[0].done;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit err);
    ahb_op_t ops[$];
    ahb_res_t res[$];
    ops.push_back(op(addr, 0));
    ahb_run(ops, res);
    data = res[0].rdata;
    err = res[0].err || !res[0].done;
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    bit err;
    ahb_write(addr, data, err);
    if (err) bench_fail($sformatf("AHB write 0x%03h = 0x%08h got ERROR", addr, data));
  endtask

  task automatic write_error(logic [11:0] addr, logic [31:0] data);
    bit err;
    ahb_write(addr, data, err);
    if (!err) bench_fail($sformatf("AHB write 0x%03h = 0x%08h got OKAY, ERROR expected", addr, data));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    bit err;
    logic [31:0] data;
    ahb_read(addr, data, err);
    if (err) bench_fail($sformatf("AHB read 0x%03h got ERROR", addr));
    else if ((data & mask) !== (expected & mask)) bench_fail($sformatf("AHB read 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic read_error(logic [11:0] addr);
    bit err;
    logic [31:0] data;
    ahb_read(addr, data, err);
    if (!err) bench_fail($sformatf("AHB read 0x%03h got OKAY, ERROR expected", addr));
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // CONFIGURATION
  logic [27:0] cal_build [2][CAL_WORDS];
  logic [27:0] rate_build [2][FLOW_SLOTS];

  function automatic void cal_clear(int page);
    for (int w = 0; w < CAL_WORDS; w++) cal_build[page][w] = '0;
  endfunction

  function automatic void cal_set(int page, int pos, int flow, bit valid = 1);
    cal_build[page][pos / 4][7 * (pos % 4) +: 7] = {valid, flow[5:0]};
  endfunction

  function automatic void rate_clear(int page);
    for (int f = 0; f < FLOW_SLOTS; f++) rate_build[page][f] = RATE_WORD_OFF;
  endfunction

  function automatic logic [27:0] rate_free(int base, int target, int gain);
    return {4'd0, 1'b1, gain[2:0], target[3:0], base[15:0]};
  endfunction

  // Positions in random order, count of them for each flow
  function automatic void cal_assign_random(int page, int flows[$], int counts[$]);
    int positions[$];
    int index = 0;
    for (int p = 0; p < POSITIONS; p++) positions.push_back(p);
    positions.shuffle();
    cal_clear(page);
    foreach (flows[i]) begin
      for (int k = 0; k < counts[i]; k++) begin
        cal_set(page, positions[index], flows[i]);
        index++;
      end
    end
  endfunction

  task automatic write_calendar(int page);
    for (int w = 0; w < CAL_WORDS; w++) begin
      write_ok((page ? A_CAL_B : A_CAL_A) + 12'(4 * w), {4'd0, cal_build[page][w]});
      model.cal[page][w] = cal_build[page][w];
      model.cal_known[page][w] = 1;
    end
  endtask

  task automatic write_rates(int page);
    for (int f = 0; f < num_flows; f++) begin
      write_ok((page ? A_RATE_B : A_RATE_A) + 12'(4 * f), {4'd0, rate_build[page][f]});
      model.rate[page][f] = rate_build[page][f];
      model.rate_known[page][f] = 1;
    end
  endtask

  task automatic write_page(int page);
    write_calendar(page);
    write_rates(page);
  endtask

  function automatic logic [31:0] status_expected();
    return {28'd0, 1'b0, model.pend, model.page_act, model.page_valid};
  endfunction

  // Software asks for the switch, waits for sched_ready, and lets the shim reach position 0
  int ctrl_cycle = 0;

  task automatic request_switch(int page);
    bit err;
    ahb_op_t ops[$];
    ahb_res_t res[$];
    hold_pos0 = 1;
    if (req_mode == REQ_LINE || req_mode == REQ_RANDOM) wait (req_holding);
    ops.push_back(op(A_CTRL, 1, {30'd0, page[0], 1'b1}));
    ahb_run(ops, res);
    if (res[0].err || !res[0].done) bench_fail($sformatf("CTRL switch to page %0d got ERROR", page));
    else begin
      model.ctrl_switch(page, res[0].c_start);
      ctrl_cycle = res[0].c_start;
    end
  endtask

  task automatic wait_sched_ready();
    bit err;
    logic [31:0] data;
    int polls = 0;
    logic [31:0] expected;
    while (1) begin
      expected = status_expected();
      ahb_read(A_STATUS, data, err);
      if (err) bench_fail("STATUS read got ERROR");
      else if (data[2:0] !== expected[2:0]) bench_fail($sformatf("STATUS 0x%08h while a switch is pending, expected 0x%01h in bits 2:0", data, expected[2:0]));
      // one flow a clk_div4 cycle, so a full pass takes four cycles a flow
      if (!err && data[3] && cycle < ctrl_cycle + 4 * (num_flows + 2))
        bench_fail($sformatf("sched_ready set %0d cycles after the switch request, before a full scheduler pass", cycle - ctrl_cycle));
      if (!err && data[3]) break;
      polls++;
      if (polls > 400) begin
        bench_fail("sched_ready never set");
        break;
      end
      hclk_wait(2);
    end
    model.sched_ready_seen(cycle);
  endtask

  // The shim may go on from any position, so the switch is also seen to wait for position 0
  task automatic release_switch();
    int start = cycle;
    if (req_mode != REQ_WILD && $urandom_range(1, 0) == 1) req_next_pos = $urandom_range(POSITIONS - 1, 1);
    hold_pos0 = 0;
    if (req_mode != REQ_OFF) begin
      while (model.pend && cycle < start + 1000) core_wait(1);
      if (model.pend) bench_fail("no request for position 0 reached the switch");
    end
  endtask

  task automatic activate(int page);
    request_switch(page);
    wait_sched_ready();
    release_switch();
  endtask

  // NUM_FLOWS is found from the FLOW registers, so the bench overrides no parameter
  task automatic probe_flows();
    bit err;
    logic [31:0] data;
    int low = 1;
    int high = 64;
    ahb_read(A_FLOW + 12'(4 * 63), data, err);
    if (!err) begin
      num_flows = 64;
    end else begin
      // smallest count whose last flow answers
      while (low < high) begin
        int middle = (low + high) / 2;
        ahb_read(A_FLOW + 12'(4 * (middle - 1)), data, err);
        if (err) high = middle;
        else low = middle + 1;
      end
      num_flows = low - 1;
    end
    model.num_flows = num_flows;
    read_error(A_FLOW + 12'(4 * 64));
    $display("INFO NUM_FLOWS %0d", num_flows);
  endtask

  function automatic void pick_flows(int count, ref int flows[$]);
    int all[$];
    for (int f = 0; f < num_flows; f++) all.push_back(f);
    all.shuffle();
    flows.delete();
    for (int i = 0; i < count && i < all.size(); i++) flows.push_back(all[i]);
  endfunction

  // REGISTER CHECKS
  task automatic check_counters();
    bit err;
    logic [31:0] data;
    model.settle();
    for (int c = 0; c < 6; c++) begin
      ahb_read(A_CNT + 12'(4 * c), data, err);
      if (err) bench_fail($sformatf("counter %0d read got ERROR", c));
      else if (int'(data[15:0]) < model.count_low[c] || int'(data[15:0]) > model.count_high[c])
        bench_fail($sformatf("counter at 0x%03h reads %0d, expected %0d to %0d", A_CNT + 12'(4 * c), data[15:0], model.count_low[c], model.count_high[c]));
    end
    ahb_read(A_EVENTS, data, err);
    if (err) bench_fail("EVENTS read got ERROR");
    else if ((data[7:0] & model.events_must) !== model.events_must || (data[7:0] & ~model.events_may) !== 8'd0)
      bench_fail($sformatf("EVENTS 0x%02h, expected bits 0x%02h set and none outside 0x%02h", data[7:0], model.events_must, model.events_may));
  endtask

  task automatic check_status();
    read_expect(A_STATUS, status_expected(), 32'h0000_0007);
  endtask

  task automatic check_flow_register(int f);
    bit err;
    logic [31:0] data;
    int low;
    int high;
    bit enabled;
    model.settle();
    model.flow_rows(f, low, high);
    enabled = model.page_valid && model.rate_known[model.page_act][f] && model.rate[model.page_act][f][23];
    ahb_read(A_FLOW + 12'(4 * f), data, err);
    if (err) bench_fail($sformatf("FLOW[%0d] read got ERROR", f));
    else if (int'(data[3:0]) < low || int'(data[3:0]) > high || data[7:4] !== 4'd0 || data[8] !== enabled)
      bench_fail($sformatf("FLOW[%0d] = 0x%03h, expected committed rows %0d to %0d, none reserved, enabled %0d", f, data[8:0], low, high, enabled));
  endtask

  // While traffic runs only the enable bit and the ranges are known
  task automatic check_flow_enable(int f);
    bit err;
    logic [31:0] data;
    bit enabled;
    enabled = model.page_valid && model.rate_known[model.page_act][f] && model.rate[model.page_act][f][23];
    ahb_read(A_FLOW + 12'(4 * f), data, err);
    if (err) bench_fail($sformatf("FLOW[%0d] read got ERROR", f));
    else if (data[3:0] > 4'd8 || data[7:4] > 4'd8 || data[8] !== enabled)
      bench_fail($sformatf("FLOW[%0d] = 0x%03h with traffic running, expected enabled %0d", f, data[8:0], enabled));
  endtask

  task automatic clear_counters_and_events();
    for (int c = 0; c < 6; c++) begin
      write_ok(A_CNT + 12'(4 * c), 32'd0);
      model.clear_counter(c);
    end
    write_ok(A_EVENTS, 32'h0000_00ff);
    model.clear_events(8'hff);
  endtask

  // Stops ingress and lets every drainable flow empty at the line request rate
  task automatic drain(int flows[$]);
    int rounds = 2;
    int start;
    traffic_on = 0;
    paced_flow.delete();
    paced_count.delete();
    paced_period.delete();
    paced_next.delete();
    start = cycle;
    while (in_queue.size() > 0 && cycle < start + 4000) core_wait(1);
    core_wait(200);
    model.settle();
    if (req_mode != REQ_LINE) begin
      req_mode = REQ_LINE;
      req_wait = 1;
    end
    foreach (flows[i]) begin
      int low;
      int high;
      int positions = 0;
      int inc;
      int needed;
      logic [27:0] word;
      if (!model.page_valid) continue;
      for (int p = 0; p < POSITIONS; p++) if (cal_flow_model(p) == flows[i]) positions++;
      word = model.rate[model.page_act][flows[i]];
      inc = increment_at_one(word);
      model.flow_rows(flows[i], low, high);
      if (positions == 0 || inc <= 0 || high == 0) continue;
      needed = (high * 65536 + inc * positions - 1) / (inc * positions) + 2;
      if (needed > rounds) rounds = needed;
    end
    if (rounds > 10) rounds = 10;
    core_wait(rounds * 2 * POSITIONS + 40);
    model.settle();
    foreach (flows[i]) begin
      if (drainable(flows[i])) begin
        check_flow_register(flows[i]);
        model.flow_drained(flows[i]);
      end
    end
  endtask

  function automatic int cal_flow_model(int pos);
    logic [6:0] entry;
    entry = model.cal[model.page_act][pos / 4][7 * (pos % 4) +: 7];
    return entry[6] ? int'(entry[5:0]) : -1;
  endfunction

  function automatic int increment_at_one(logic [27:0] word);
    longint inc;
    inc = longint'(word[15:0]) + (1 - longint'(word[19:16])) * (longint'(1) << (word[22:20] + 4));
    if (!word[23]) return 0;
    if (inc > 65535) inc = 65535;
    if (inc < 0) inc = 0;
    return int'(inc);
  endfunction

  function automatic bit drainable(int f);
    int positions = 0;
    if (!model.page_valid) return 0;
    for (int p = 0; p < POSITIONS; p++) if (cal_flow_model(p) == f) positions++;
    return positions > 0 && increment_at_one(model.rate[model.page_act][f]) >= 4096;
  endfunction

  // RESETS
  task automatic start_core_reset();
    core_reset_assert = 1;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // The bench holds a header and a request on the ports so that both meet the first cycle of in_ready
  task automatic end_core_reset(int flow, int count);
    in_queue.delete();
    push_unit(flow, count);
    ingress_enable = 1;
    req_mode = REQ_FLOOD;
    req_next_pos = 0;
    core_reset_release = 1;
    @(negedge clk_core);
    wait (model.core_up);
    core_wait(2);
  endtask

  task automatic power_on_reset();
    rst_core_n = 0;
    hresetn = 0;
    core_reset_edge = 0;
    eg_check_on = 0;
    hclk_wait(6);
    hclk_check_on = 1;
    hresetn = 1;
    hclk_wait(2);
  endtask

  // TESTS
  int flows_used[$];

  task automatic first_core_start(bit flood);
    // the core comes out of reset with a unit and a request waiting on the ports
    in_queue.delete();
    if (flood) begin
      push_unit(0, 8);
      ingress_enable = 1;
      req_mode = REQ_FLOOD;
    end else begin
      ingress_enable = 1;
      req_mode = REQ_LINE;
    end
    req_next_pos = 0;
    core_reset_release = 1;
    wait (model.core_up);
    core_wait(4);
    if (flood && core_up_cycle >= 0) $display("INFO first ingress word and request taken at edge %0d, %0d edges after reset ended", core_up_cycle, core_up_cycle - core_release_edge);
    wait_core_registers();
  endtask

  // Core-side registers answer ERROR until core_run has crossed into hclk
  task automatic wait_core_registers();
    bit err;
    logic [31:0] data;
    int tries = 0;
    while (1) begin
      ahb_read(A_STATUS, data, err);
      if (!err) break;
      tries++;
      if (cycle > core_up_cycle + 60) begin
        bench_fail("core-side registers still answer ERROR 60 cycles after the core reset ended");
        break;
      end
    end
    $display("INFO first STATUS read after the core reset: %0d ERROR answers before OKAY", tries);
    if (!err && data[2:0] !== 3'b000) bench_fail($sformatf("STATUS 0x%08h after a core reset: no page may be active or pending", data));
  endtask

  task automatic standard_setup(int page, int flow_count, int positions_each);
    int counts[$];
    pick_flows(flow_count, flows_used);
    for (int i = 0; i < flow_count; i++) counts.push_back(positions_each);
    cal_assign_random(page, flows_used, counts);
    rate_clear(page);
    foreach (flows_used[i]) rate_build[page][flows_used[i]] = RATE_WORD_GO;
    write_page(page);
  endtask

  task automatic test_workload();
    int start;
    int traffic_cycles = 16000;
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    standard_setup(0, 20, 8);
    activate(0);
    traffic_flows = flows_used;
    traffic_count_pct = '{20, 20, 60};
    traffic_on = 1;
    ready_watch = 1;
    start = cycle;
    window_start = start + 2000;
    core_wait(traffic_cycles);
    window_end = cycle;
    traffic_on = 0;
    drain(flows_used);
    check_counters();
    check_status();
    $display("INFO ingress data blocks %0d, longest in_ready low %0d cycles", blocks_offered, ready_low_max);
    $display("FIGURE data_blocks_per_cycle %0.4f", real'(data_blocks_window) / real'(window_end - window_start));
  endtask

  // Sustained traffic on every flow, from a buffer filled to the last rows that admission
  // allows. The bench cannot see the banks, so the rows held are read from FLOW.
  task automatic sum_flow_rows(output int held, output int held_most);
    bit err;
    logic [31:0] data;
    held = 0;
    held_most = 0;
    foreach (flows_used[i]) begin
      ahb_read(A_FLOW + 12'(4 * flows_used[i]), data, err);
      if (err) bench_fail($sformatf("FLOW[%0d] read got ERROR", flows_used[i]));
      held += int'(data[3:0]) + int'(data[7:4]);
      if (int'(data[3:0]) + int'(data[7:4]) > held_most) held_most = int'(data[3:0]) + int'(data[7:4]);
    end
  endtask

  task automatic test_workload_all();
    int counts[$];
    int start;
    int held;
    int held_most;
    int certain;
    int dropped;
    int traffic_cycles = 16000;
    bit err;
    logic [31:0] data;
    real rate;
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(num_flows, flows_used);
    foreach (flows_used[i]) counts.push_back(0);
    for (int p = 0; p < POSITIONS; p++) counts[p % num_flows]++;
    cal_assign_random(0, flows_used, counts);
    rate_clear(0);
    foreach (flows_used[i]) rate_build[0][flows_used[i]] = RATE_WORD_GO;
    write_page(0);

    // full buffer
    request_switch(0);
    wait_sched_ready();
    ready_watch = 1;
    foreach (flows_used[i]) begin
      push_unit(flows_used[i], 16);
      push_unit(flows_used[i], 16);
    end
    while (in_queue.size() > 0) core_wait(1);
    core_wait(100);
    model.settle();
    sum_flow_rows(held, held_most);
    $display("INFO buffer filled: %0d of %0d rows held, %0d to %0d units refused, longest in_ready low %0d cycles", held, FIFO_ROWS * num_flows, model.count_low[CNT_DROP], model.count_high[CNT_DROP], ready_low_max);
    if (ready_low_max > 8) bench_fail($sformatf("in_ready low for %0d cycles while the buffer filled", ready_low_max));
    ready_low_max = 0;

    // The 160 positions ask 2.0 blocks a cycle and the mix brings 13.6 blocks in 7.8 words
    // (1.74 a cycle), so the ingress sets the rate. With list entries in step with positions
    // every flow is offered 87% of what it takes, and the goal of 1.5625 is 90% of the ingress.
    release_switch();
    traffic_flows.delete();
    foreach (flows_used[i]) for (int k = 0; k < counts[i]; k++) traffic_flows.push_back(flows_used[i]);
    traffic_count_pct = '{20, 20, 60};
    traffic_on = 1;
    start = cycle;
    window_start = start + 2000;
    core_wait(traffic_cycles);
    window_end = cycle;
    sum_flow_rows(held, held_most);
    traffic_on = 0;
    ready_watch = 0;
    drain(flows_used);

    ahb_read(A_CNT + 12'(4 * CNT_DROP), data, err);
    if (err) bench_fail("CNT_DROP read got ERROR");
    check_counters();
    check_status();
    certain = 0;
    dropped = 0;
    foreach (flows_used[i]) begin
      certain += model.flows[flows_used[i]].certain;
      dropped += model.flows[flows_used[i]].dropped;
    end
    rate = real'(data_blocks_window) / real'(window_end - window_start);
    $display("INFO all %0d flows: %0d data blocks in %0d cycles, %0.4f data blocks per cycle", num_flows, data_blocks_window, window_end - window_start, rate);
    $display("INFO rows held at the end of the window: %0d in all, at most %0d in one flow", held, held_most);
    $display("INFO drops: CNT_DROP %0d (model %0d to %0d), %0d units refused and %0d admitted for certain", data[15:0], model.count_low[CNT_DROP], model.count_high[CNT_DROP], dropped, certain);
    $display("INFO ingress data blocks %0d, longest in_ready low with traffic %0d cycles", blocks_offered, ready_low_max);
    if (rate < 1.5625) bench_fail($sformatf("%0.4f data blocks per cycle with all %0d flows active, below 1.5625", rate, num_flows));
    if (ready_low_max > 8) bench_fail($sformatf("in_ready low for %0d cycles with traffic on every flow", ready_low_max));
  endtask

  task automatic test_latency();
    int counts[$];
    bit err;
    logic [31:0] data;
    watchdog_cycles = 40000;
    first_core_start(1);
    probe_flows();
    pick_flows(24, flows_used);
    foreach (flows_used[i]) counts.push_back(i < 8 ? 4 : (i < 16 ? 6 : 8));
    cal_assign_random(0, flows_used, counts);
    rate_clear(0);
    foreach (flows_used[i]) rate_build[0][flows_used[i]] = RATE_WORD_GO;
    write_page(0);
    req_mode = REQ_RANDOM;
    activate(0);
    traffic_flows = flows_used;
    traffic_on = 1;
    core_wait(4000);
    req_mode = REQ_WILD;
    core_wait(5000);
    req_mode = REQ_RANDOM;
    core_wait(2000);
    req_mode = REQ_LINE;
    req_wait = 2;
    core_wait(1000);
    drain(flows_used);
    check_counters();
    if (latency_phase_good[0] == 0 || latency_phase_good[1] == 0) bench_fail("requests of one clk_div2 phase never seen");
    $display("INFO bursts at latency 11: %0d at even edges, %0d at odd edges", latency_phase_good[0], latency_phase_good[1]);

    // interrupt from the POS and OVERRUN events
    write_ok(A_IRQ_ENABLE, 32'h0000_0040);
    read_expect(A_IRQ_ENABLE, 32'h0000_0040, 32'h0000_00ff);
    hclk_wait(4);
    if (irq !== 1'b1) bench_fail("irq low with POS set and enabled");
    read_expect(A_IRQ_STATUS, {24'd0, model.events_must}, {24'd0, 8'h40 | model.events_must | ~model.events_may});
    write_ok(A_EVENTS, 32'h0000_0040);
    model.clear_events(8'h40);
    hclk_wait(6);
    if (irq !== 1'b0) bench_fail("irq high after POS was cleared");
    ahb_read(A_IRQ_STATUS, data, err);
    if (err || data[6] !== 1'b0 || data[7] !== model.events_must[7]) bench_fail($sformatf("IRQ_STATUS 0x%08h after POS was cleared", data));
    write_ok(A_IRQ_ENABLE, 32'h0000_0080);
    hclk_wait(4);
    if (irq !== 1'b1) bench_fail("irq low with OVERRUN set and enabled");
    write_ok(A_IRQ_ENABLE, 32'h0000_0000);
    hclk_wait(4);
    if (irq !== 1'b0) bench_fail("irq high with every event disabled");
    write_ok(A_CNT + 12'(4 * CNT_POS), 32'd0);
    model.clear_counter(CNT_POS);
    check_counters();
  endtask

  // Writes to the outgoing page while the switch happens
  int around_words[$];
  logic [27:0] around_values[$];

  task automatic writes_around_switch(int page, int flow_x, int flow_y, int switches_before);
    ahb_op_t ops[$];
    ahb_res_t res[$];
    logic [27:0] value;
    int word;
    // swap two flows in a few calendar words, one write at a time
    for (int i = 0; i < 12; i++) begin
      word = $urandom_range(CAL_WORDS - 1, 0);
      value = cal_build[page][word];
      for (int e = 0; e < 4; e++) begin
        if (value[7*e +: 7] == {1'b1, flow_x[5:0]}) value[7*e +: 7] = {1'b1, flow_y[5:0]};
        else if (value[7*e +: 7] == {1'b1, flow_y[5:0]}) value[7*e +: 7] = {1'b1, flow_x[5:0]};
      end
      ops.delete();
      ops.push_back(op((page ? A_CAL_B : A_CAL_A) + 12'(4 * word), 1, {4'd0, value}));
      ahb_run(ops, res);
      judge_around(res[0], page, word, value, switches_before);
      hclk_wait($urandom_range(3, 0));
    end
  endtask

  // A write that ends before the switch must get ERROR, one that starts well after it OKAY
  function automatic void judge_around(ahb_res_t res, int page, int word, logic [27:0] value, int switches_before);
    bit switched = model.switch_count > switches_before;
    bit ended_before = !switched || res.c_end < model.switch_edge - 2;
    bit started_after = switched && res.c_start > model.switch_edge + 16;
    if (!res.done) return;
    if (ended_before && !res.err) bench_fail($sformatf("write to CAL word %0d of the active page got OKAY", word));
    if (started_after && res.err) bench_fail($sformatf("write to CAL word %0d of the page left %0d cycles earlier got ERROR", word, res.c_start - model.switch_edge));
    if (!res.err) begin
      cal_build[page][word] = value;
      model.cal[page][word] = value;
    end
  endfunction

  task automatic test_switch();
    int flow_f;
    int flow_g;
    int flow_k;
    int flow_l;
    int flow_h;
    int others[$];
    int counts[$];
    int positions[$];
    int index;
    int all[$];
    int switches;
    int switch_cycle;
    ahb_op_t ops[$];
    ahb_res_t res[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(16, all);
    flow_f = all[0];
    flow_g = all[1];
    flow_k = all[2];
    flow_l = all[3];
    flow_h = all[4];
    for (int i = 5; i < 16; i++) others.push_back(all[i]);

    // page A: F on 16 positions at about half rate, G on 8
    cal_clear(0);
    rate_clear(0);
    for (int p = 0; p < POSITIONS; p++) positions.push_back(p);
    positions.shuffle();
    index = 0;
    for (int k = 0; k < 16; k++) cal_set(0, positions[index++], flow_f);
    for (int k = 0; k < 8; k++) cal_set(0, positions[index++], flow_g);
    for (int k = 0; k < 8; k++) cal_set(0, positions[index++], flow_k);
    for (int k = 0; k < 8; k++) cal_set(0, positions[index++], flow_l);
    foreach (others[i]) for (int k = 0; k < 8; k++) cal_set(0, positions[index++], others[i]);
    rate_build[0][flow_f] = rate_free(32768, 0, 0);
    rate_build[0][flow_g] = RATE_WORD_GO;
    rate_build[0][flow_k] = RATE_WORD_GO;
    rate_build[0][flow_l] = RATE_WORD_GO;
    foreach (others[i]) rate_build[0][others[i]] = RATE_WORD_GO;

    // page B: F on 8 evenly spaced positions, G on 16, H only here, K stopped until its late write
    cal_clear(1);
    rate_clear(1);
    for (int k = 0; k < 8; k++) cal_set(1, 20 * k + 3, flow_f);
    positions.delete();
    for (int p = 0; p < POSITIONS; p++) if (p % 20 != 3) positions.push_back(p);
    positions.shuffle();
    index = 0;
    for (int k = 0; k < 16; k++) cal_set(1, positions[index++], flow_g);
    for (int k = 0; k < 8; k++) cal_set(1, positions[index++], flow_h);
    for (int k = 0; k < 8; k++) cal_set(1, positions[index++], flow_k);
    for (int k = 0; k < 8; k++) cal_set(1, positions[index++], flow_l);
    foreach (others[i]) for (int k = 0; k < 6; k++) cal_set(1, positions[index++], others[i]);
    rate_build[1][flow_f] = RATE_WORD_GO;
    rate_build[1][flow_g] = RATE_WORD_GO;
    rate_build[1][flow_h] = RATE_WORD_GO;
    rate_build[1][flow_k] = RATE_WORD_STOP;
    rate_build[1][flow_l] = RATE_WORD_GO;
    foreach (others[i]) rate_build[1][others[i]] = RATE_WORD_GO;

    write_page(0);
    write_page(1);
    activate(0);
    traffic_flows = others;
    traffic_flows.push_back(flow_g);
    traffic_flows.push_back(flow_k);
    traffic_flows.push_back(flow_l);
    traffic_on = 1;
    paced_flow.push_back(flow_f);
    paced_count.push_back(16);
    paced_period.push_back(200);
    paced_next.push_back(cycle + 50);

    // accesses to the active and the inactive page
    read_error(A_CAL_A + 12'(4 * 5));
    write_error(A_CAL_A + 12'(4 * 5), 32'd0);
    read_error(A_RATE_A + 12'(4 * flow_g));
    write_error(A_RATE_A + 12'(4 * flow_g), 32'd0);
    read_expect(A_CAL_B + 12'(4 * 7), {4'd0, cal_build[1][7]}, 32'h0fff_ffff);
    read_expect(A_RATE_B + 12'(4 * flow_k), {4'd0, rate_build[1][flow_k]}, 32'h0fff_ffff);
    write_error(A_CTRL, 32'h0000_0001);
    core_wait(3000);

    // F empties before the switch
    paced_flow.delete();
    paced_count.delete();
    paced_period.delete();
    paced_next.delete();
    core_wait(1500);

    // a late write that lands, the switch request, and a write that must not land
    hold_pos0 = 1;
    wait (req_holding);
    ops.delete();
    ops.push_back(op(A_RATE_B + 12'(4 * flow_k), 1, {4'd0, RATE_WORD_GO}));
    ops.push_back(op(A_CTRL, 1, 32'h0000_0003));
    ops.push_back(op(A_RATE_B + 12'(4 * flow_l), 1, {4'd0, RATE_WORD_STOP}));
    ops.push_back(op(A_CAL_B + 12'(4 * 9), 1, 32'd0));
    ops.push_back(op(A_CAL_B + 12'(4 * 9), 0));
    ops.push_back(op(A_RATE_B + 12'(4 * flow_l), 0));
    ops.push_back(op(A_CTRL, 1, 32'h0000_0003));
    ops.push_back(op(A_CTRL, 1, 32'h0000_0001));
    ahb_run(ops, res);
    if (res[0].err) bench_fail("RATE_B write before the switch request got ERROR");
    else begin
      rate_build[1][flow_k] = RATE_WORD_GO;
      model.rate[1][flow_k] = RATE_WORD_GO;
    end
    if (res[1].err) bench_fail("CTRL switch to B got ERROR");
    else begin
      model.ctrl_switch(1, res[1].c_start);
      ctrl_cycle = res[1].c_start;
    end
    for (int i = 2; i < 8; i++) if (!res[i].err) bench_fail($sformatf("access %0d to the incoming page or CTRL while pending got OKAY", i));
    read_expect(A_CTRL, 32'h0000_0003, 32'h0000_0003);
    wait_sched_ready();

    // the switch, with writes to page A running across it
    switches = model.switch_count;
    fork
      begin
        hclk_wait($urandom_range(6, 0));
        release_switch();
      end
      writes_around_switch(0, flow_g, flow_l, switches);
    join
    check_status();
    switch_cycle = model.switch_edge;
    paced_flow.push_back(flow_f);
    paced_count.push_back(16);
    paced_period.push_back(213);
    paced_next.push_back(cycle + 20);
    traffic_flows.push_back(flow_h);
    core_wait(4000);

    // F went from 16 to 8 positions with an empty FIFO, and may lose no unit
    model.settle();
    begin
      fsr_flow fs = model.flows[flow_f];
      int lost = fs.count_since(fs.drop_headers, switch_cycle);
      int certain = fs.count_since(fs.certain_headers, switch_cycle);
      if (lost > 0) bench_fail($sformatf("flow F lost %0d units after the switch", lost));
      if (certain == 0) bench_fail("flow F had no unit that the model could hold to admission after the switch");
      $display("INFO flow F after the switch: %0d units certain to be admitted, %0d lost", certain, lost);
    end

    // back to A, which now carries the writes that got OKAY
    rate_build[0][flow_f] = RATE_WORD_GO;
    write_ok(A_RATE_A + 12'(4 * flow_f), {4'd0, RATE_WORD_GO});
    model.rate[0][flow_f] = RATE_WORD_GO;
    traffic_flows.delete();
    traffic_flows = others;
    traffic_flows.push_back(flow_g);
    traffic_flows.push_back(flow_l);
    activate(0);
    core_wait(3000);
    drain(all);
    check_counters();
    check_status();
  endtask

  // A core reset of the given length starts the given number of cycles into a CAL_A write.
  // The bus must not wait for the end of a long reset.
  task automatic reset_during_access(int length, int offset);
    ahb_op_t ops[$];
    ahb_res_t res[$];
    int release_cycle = 0;
    ops.push_back(op(A_CAL_A + 12'(4 * $urandom_range(CAL_WORDS - 1, 0)), 1, 32'd0));
    fork
      ahb_run(ops, res);
      begin
        core_wait(offset);
        core_reset_assert = 1;
        core_wait(length);
        in_queue.delete();
        req_mode = REQ_LINE;
        core_reset_release = 1;
        release_cycle = cycle;
        @(negedge clk_core);
        wait (model.core_up);
      end
    join
    if (!res[0].done) bench_fail($sformatf("CAL_A write never completed across a core reset of %0d cycles at offset %0d", length, offset));
    else if (length >= 200 && res[0].c_end > release_cycle)
      bench_fail($sformatf("CAL_A write started %0d cycles before a core reset of %0d cycles was answered only after the reset ended", offset, length));
    core_wait(60);
  endtask

  task automatic test_core_reset();
    int counts[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    standard_setup(0, 16, 8);
    counts = {10, 10, 10, 10, 6, 6, 6, 6, 8, 8, 8, 8, 8, 8, 8, 8};
    cal_assign_random(1, flows_used, counts);
    rate_clear(1);
    foreach (flows_used[i]) rate_build[1][flows_used[i]] = RATE_WORD_GO;
    write_page(1);
    activate(0);
    traffic_flows = flows_used;
    traffic_on = 1;
    core_wait(2000);
    activate(1);
    core_wait(1500);

    // core reset in mid-traffic, with core-side AHB writes running across it
    traffic_on = 0;
    fork
      begin
        ahb_op_t ops[$];
        ahb_res_t res[$];
        int errors = 0;
        for (int i = 0; i < 24; i++) ops.push_back(op(A_CAL_A + 12'(4 * i), 1, {4'd0, 28'($urandom)}));
        ahb_run(ops, res);
        foreach (res[i]) begin
          if (!res[i].done) bench_fail($sformatf("CAL_A write %0d never completed across the core reset", i));
          errors += res[i].err;
        end
        $display("INFO core-side writes across the core reset: %0d of 24 answered ERROR", errors);
        if (errors == 0) bench_fail("no core-side write answered ERROR across the core reset");
      end
      begin
        hclk_wait($urandom_range(12, 4));
        start_core_reset();
      end
    join
    core_wait(40);
    read_error(A_STATUS);
    write_error(A_CTRL, 32'h0000_0001);
    read_error(A_CAL_A);
    write_error(A_CAL_B + 12'd4, 32'd0);
    read_error(A_CNT);
    read_error(A_FLOW);
    read_expect(A_ID, ID_VALUE);
    write_ok(A_IRQ_ENABLE, 32'h0000_0003);
    read_expect(A_IRQ_ENABLE, 32'h0000_0003, 32'h0000_00ff);
    core_wait(20);
    end_core_reset(flows_used[0], 16);

    // first access after the reset: ERROR only while core_run crosses to hclk
    wait_core_registers();
    check_counters();

    // short core resets, from the shortest legal one, at several points of a core-side access
    for (int i = 0; i < 10; i++) begin
      int length = (i < 3) ? 3 + i : ((i < 8) ? 4 * i : 300);
      int offset = (i < 8) ? $urandom_range(24, 0) : 12 + 6 * (i - 8);
      reset_during_access(length, offset);
    end
    ingress_enable = 1;
    wait_core_registers();
    check_counters();
    core_wait(300);

    // both pages written again, B with another calendar
    traffic_flows = flows_used;
    counts = {6, 6, 6, 6, 12, 12, 12, 12, 8, 8, 8, 8, 8, 8, 8, 8};
    cal_assign_random(1, flows_used, counts);
    write_page(1);
    write_page(0);
    traffic_on = 1;
    activate(1);
    core_wait(4000);
    drain(flows_used);
    check_counters();
    check_status();
  endtask

  task automatic test_ahb_reset();
    bit err;
    logic [31:0] data;
    ahb_op_t ops[$];
    ahb_res_t res[$];
    logic [27:0] old_word;
    logic [27:0] new_word;
    logic [31:0] expected;
    int counts[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    standard_setup(0, 16, 10);
    for (int i = 0; i < 16; i++) counts.push_back(10);
    cal_assign_random(1, flows_used, counts);
    rate_clear(1);
    foreach (flows_used[i]) rate_build[1][flows_used[i]] = RATE_WORD_GO;
    write_page(1);
    activate(0);
    traffic_flows = flows_used;
    traffic_on = 1;
    write_ok(A_IRQ_ENABLE, 32'h0000_0001);
    hclk_wait(6);
    if (irq !== 1'b1) bench_fail("irq low with SWITCH_DONE set and enabled");
    core_wait(2000);

    // hresetn falls during a write to the inactive page
    old_word = cal_build[1][11];
    new_word = cal_build[1][11];
    new_word[6:0] = cal_build[1][12][6:0];
    ops.push_back(op(A_CAL_B + 12'(4 * 11), 1, {4'd0, new_word}));
    fork
      ahb_run(ops, res);
      begin
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 0;
      end
    join
    hclk_wait(20);

    // the first access after hresetn, in the first cycle after it ends
    expected = status_expected();
    @(negedge hclk);
    hresetn = 1;
    // the port's reset ends at h2, two synchronizer edges after the pin rises
    @(negedge hclk);
    ahb_read(A_STATUS, data, err);
    if (err) bench_fail("STATUS read in the first cycle after hresetn got ERROR");
    else if (data[2:0] !== expected[2:0]) bench_fail($sformatf("STATUS 0x%08h after hresetn, the core keeps its page", data));
    read_expect(A_IRQ_ENABLE, 32'h0, 32'h0000_00ff);
    read_expect(A_ID, ID_VALUE);
    hclk_wait(4);
    read_expect(A_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001);
    if (irq !== 1'b0) bench_fail("irq high after hresetn cleared IRQ_ENABLE");

    // the interrupted write landed or not, and the page is writable again
    ahb_read(A_CAL_B + 12'(4 * 11), data, err);
    if (err) bench_fail("CAL_B read after hresetn got ERROR");
    else if (data[27:0] !== old_word && data[27:0] !== new_word) bench_fail($sformatf("CAL_B word 11 = 0x%07h after an interrupted write, neither old nor new", data[27:0]));
    write_ok(A_CAL_B + 12'(4 * 11), {4'd0, old_word});
    model.cal[1][11] = old_word;
    read_expect(A_CAL_B + 12'(4 * 11), {4'd0, old_word}, 32'h0fff_ffff);
    core_wait(1500);

    // hresetn alone while idle, then a write in the first cycle after it
    @(negedge hclk);
    hresetn = 0;
    hclk_wait(10);
    @(negedge hclk);
    hresetn = 1;
    @(negedge hclk);
    write_ok(A_IRQ_ENABLE, 32'h0000_0001);
    read_expect(A_IRQ_ENABLE, 32'h0000_0001, 32'h0000_00ff);
    hclk_wait(6);
    if (irq !== 1'b1) bench_fail("irq low with SWITCH_DONE set and enabled after hresetn");
    activate(1);
    core_wait(3000);
    drain(flows_used);
    check_counters();
    check_status();
  endtask

  task automatic test_ingress_errors();
    int go_flows[$];
    int flow_stop;
    int flow_off;
    int all[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(8, all);
    for (int i = 0; i < 6; i++) go_flows.push_back(all[i]);
    flow_stop = all[6];
    flow_off = all[7];
    rate_clear(0);
    foreach (go_flows[i]) rate_build[0][go_flows[i]] = RATE_WORD_GO;
    rate_build[0][flow_stop] = RATE_WORD_STOP;
    cal_clear(0);
    begin
      int positions[$];
      int index = 0;
      for (int p = 0; p < POSITIONS; p++) positions.push_back(p);
      positions.shuffle();
      for (int k = 0; k < 8; k++) cal_set(0, positions[index++], flow_stop);
      foreach (go_flows[i]) for (int k = 0; k < 16; k++) cal_set(0, positions[index++], go_flows[i]);
    end
    write_page(0);
    activate(0);
    write_ok(A_IRQ_ENABLE, 32'h0000_0004);
    clear_counters_and_events();

    // header errors, each followed by stray words
    header_noise = 1;
    push_unit(go_flows[0], 8, ERR_COUNT, 0);
    push_unit(go_flows[0], 8, ERR_COUNT, 4);
    push_unit(go_flows[0], 8, ERR_COUNT, 5);
    push_unit(go_flows[0], 8, ERR_COUNT, 10);
    push_unit(go_flows[0], 8, ERR_COUNT, 20);
    push_unit(go_flows[0], 8, ERR_COUNT, 31);
    push_unit(go_flows[1], 16, ERR_PAR_HDR);
    push_unit(go_flows[1], 12, ERR_PAR_HDR);
    if (num_flows < 64) push_unit(go_flows[1], 8, ERR_FLOW, 63);
    push_unit(go_flows[2], 16);
    push_stray(5);
    push_unit(go_flows[2], 12);
    core_wait(600);
    hclk_wait(4);
    if (irq !== 1'b1) bench_fail("irq low with HDR set and enabled");
    check_counters();

    // parity errors in the last word and in a middle word, and the next unit whole
    push_unit(go_flows[3], 16, ERR_PAR_LAST);
    push_unit(go_flows[3], 16);
    push_unit(go_flows[4], 12, ERR_PAR_MID, 2);
    push_unit(go_flows[4], 8);
    push_unit(go_flows[5], 8, ERR_PAR_LAST);
    push_unit(go_flows[5], 16, ERR_PAR_MID, 0);
    push_unit(go_flows[5], 12);
    core_wait(800);
    check_counters();

    // units cut short by the next header, one with a parity error before the cut
    push_unit(go_flows[0], 16, ERR_CUT, 7);
    push_unit(go_flows[0], 16);
    push_unit(go_flows[1], 12, ERR_CUT, 1);
    push_unit(go_flows[1], 12);
    push_unit(go_flows[2], 8, ERR_CUT_PAR, 2);
    push_unit(go_flows[2], 8);
    push_unit(go_flows[3], 16, ERR_CUT, 4, 30);
    push_unit(go_flows[3], 8);
    core_wait(800);
    check_counters();

    // FIFO full at the header: the stop flow takes 8 rows, then drops whole units
    push_unit(flow_stop, 16);
    push_unit(flow_stop, 16);
    push_gap(40);
    push_unit(flow_stop, 16);
    push_unit(flow_stop, 8);
    push_unit(flow_stop, 12, ERR_NONE, 0, 50);
    push_unit(flow_off, 16);
    core_wait(600);
    check_flow_register(flow_stop);
    check_counters();
    clear_counters_and_events();
    check_counters();
    hclk_wait(6);
    if (irq !== 1'b0) bench_fail("irq high after EVENTS were cleared");

    // random errors over running traffic
    header_noise = 0;
    traffic_flows = go_flows;
    traffic_error_pct = 20;
    traffic_gap_pct = 10;
    traffic_on = 1;
    core_wait(6000);
    drain(go_flows);
    check_flow_register(flow_stop);
    check_counters();
  endtask

  task automatic test_ahb_errors();
    bit err;
    logic [31:0] data;
    ahb_op_t ops[$];
    ahb_res_t res[$];
    logic [11:0] unmapped[$];
    logic [31:0] values[$];
    logic [31:0] expected;
    int counts[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    read_expect(A_ID, ID_VALUE);
    check_status();
    read_expect(A_CTRL, 32'h0, 32'h0000_0001);

    // addresses outside the map
    unmapped = {12'h018, 12'h01c, 12'h038, 12'h03c, 12'h040, 12'h0fc, 12'h200, 12'h2fc, 12'h3fc,
                 12'h4a0, 12'h4fc, 12'h5a0, 12'h5fc, 12'h800, 12'h9f0, 12'hffc};
    if (num_flows < 64) begin
      unmapped.push_back(A_FLOW + 12'(4 * num_flows));
      unmapped.push_back(A_RATE_A + 12'(4 * num_flows));
      unmapped.push_back(A_RATE_B + 12'(4 * 63));
    end
    foreach (unmapped[i]) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], $urandom);
    end

    // sizes and alignment
    write_ok(A_IRQ_ENABLE, 32'h0000_005a);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ops.delete();
      ops.push_back(op(A_IRQ_ENABLE, 1, 32'h0000_00ff, size[2:0]));
      ops.push_back(op(A_CAL_B, 0, 0, size[2:0]));
      ahb_run(ops, res);
      if (!res[0].err || !res[1].err) bench_fail($sformatf("transfer of size %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ops.delete();
      ops.push_back(op(A_IRQ_ENABLE + 12'(offset), 1, 32'h0000_00ff));
      ops.push_back(op(A_ID + 12'(offset), 0));
      ahb_run(ops, res);
      if (!res[0].err || !res[1].err) bench_fail($sformatf("transfer at offset %0d got OKAY", offset));
    end
    read_expect(A_IRQ_ENABLE, 32'h0000_005a, 32'h0000_00ff);

    // a transfer without hsel, and one held by another slave's wait state, do nothing
    ops.delete();
    ops.push_back(op(A_IRQ_ENABLE, 1, 32'h0000_0011, 3'd2, 0));
    ahb_run(ops, res);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_IRQ_ENABLE;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_hready_hold = 1;
    @(negedge hclk);
    ahb_drive_idle();
    ahb_hwdata = 32'h0000_0022;
    @(negedge hclk);
    ahb_hready_hold = 0;
    read_expect(A_IRQ_ENABLE, 32'h0000_005a, 32'h0000_00ff);

    // every page readable and writable while none is active, back to back
    for (int page = 0; page < 2; page++) begin
      ops.delete();
      values.delete();
      for (int w = 0; w < CAL_WORDS; w++) begin
        values.push_back({4'd0, 28'($urandom)});
        ops.push_back(op((page ? A_CAL_B : A_CAL_A) + 12'(4 * w), 1, values[w]));
      end
      for (int w = 0; w < CAL_WORDS; w++) ops.push_back(op((page ? A_CAL_B : A_CAL_A) + 12'(4 * w), 0));
      ahb_run(ops, res);
      for (int w = 0; w < CAL_WORDS; w++) begin
        if (res[w].err || res[CAL_WORDS + w].err) bench_fail($sformatf("CAL page %0d word %0d access got ERROR", page, w));
        else if (res[CAL_WORDS + w].rdata[27:0] !== values[w][27:0]) bench_fail($sformatf("CAL page %0d word %0d reads 0x%07h, wrote 0x%07h", page, w, res[CAL_WORDS + w].rdata[27:0], values[w][27:0]));
      end
      ops.delete();
      values.delete();
      for (int f = 0; f < num_flows; f++) begin
        values.push_back({4'd0, 28'($urandom)});
        ops.push_back(op((page ? A_RATE_B : A_RATE_A) + 12'(4 * f), 1, values[f]));
        ops.push_back(op((page ? A_RATE_B : A_RATE_A) + 12'(4 * f), 0));
      end
      ahb_run(ops, res);
      for (int f = 0; f < num_flows; f++) begin
        if (res[2*f].err || res[2*f + 1].err) bench_fail($sformatf("RATE page %0d flow %0d access got ERROR", page, f));
        else if (res[2*f + 1].rdata[27:0] !== values[f][27:0]) bench_fail($sformatf("RATE page %0d flow %0d reads 0x%07h, wrote 0x%07h", page, f, res[2*f + 1].rdata[27:0], values[f][27:0]));
      end
    end

    // active, incoming and pending
    standard_setup(0, 12, 8);
    rate_clear(1);
    for (int i = 0; i < 12; i++) counts.push_back(8);
    cal_assign_random(1, flows_used, counts);
    foreach (flows_used[i]) rate_build[1][flows_used[i]] = RATE_WORD_GO;
    write_page(1);
    activate(0);
    traffic_flows = flows_used;
    traffic_on = 1;
    write_error(A_CTRL, 32'h0000_0001);
    read_error(A_CAL_A);
    write_error(A_CAL_A + 12'(4 * 39), 32'd0);
    read_error(A_RATE_A + 12'(4 * flows_used[0]));
    write_error(A_RATE_A + 12'(4 * flows_used[1]), 32'd0);
    read_expect(A_RATE_B + 12'(4 * flows_used[2]), {4'd0, rate_build[1][flows_used[2]]}, 32'h0fff_ffff);
    foreach (flows_used[i]) check_flow_enable(flows_used[i]);
    request_switch(1);
    write_error(A_CTRL, 32'h0000_0003);
    write_error(A_CTRL, 32'h0000_0001);
    read_error(A_CAL_B + 12'(4 * 3));
    write_error(A_CAL_B + 12'(4 * 3), 32'd0);
    read_error(A_RATE_B + 12'(4 * flows_used[0]));
    write_error(A_RATE_B + 12'(4 * flows_used[0]), 32'd0);
    read_error(A_CAL_A + 12'(4 * 3));
    read_expect(A_CTRL, 32'h0000_0003, 32'h0000_0003);
    wait_sched_ready();
    release_switch();
    check_status();
    read_expect(A_CTRL, 32'h0, 32'h0000_0001);
    core_wait(400);
    read_expect(A_CAL_A + 12'(4 * 3), {4'd0, cal_build[0][3]}, 32'h0fff_ffff);
    read_error(A_CAL_B + 12'(4 * 3));

    // errors and OKAY answers mixed back to back
    expected = status_expected();
    ops.delete();
    ops.push_back(op(A_ID, 0));
    ops.push_back(op(12'h018, 0));
    ops.push_back(op(A_STATUS, 0));
    ops.push_back(op(A_CAL_B, 1, 0));
    ops.push_back(op(A_IRQ_ENABLE, 1, 32'h0000_0081));
    ops.push_back(op(A_IRQ_ENABLE, 0));
    ops.push_back(op(A_CTRL, 1, 32'h0000_0003));
    ops.push_back(op(A_ID, 0));
    ahb_run(ops, res);
    if (res[0].err || res[0].rdata !== ID_VALUE) bench_fail("ID in a back-to-back sequence");
    if (!res[1].err) bench_fail("unmapped read in a back-to-back sequence got OKAY");
    if (res[2].err || res[2].rdata[2:0] !== expected[2:0]) bench_fail("STATUS in a back-to-back sequence");
    if (!res[3].err) bench_fail("write to the active page in a back-to-back sequence got OKAY");
    if (res[4].err || res[5].err || res[5].rdata[7:0] !== 8'h81) bench_fail("IRQ_ENABLE in a back-to-back sequence");
    if (!res[6].err) bench_fail("CTRL switch to the active page got OKAY");
    if (res[7].err || res[7].rdata !== ID_VALUE) bench_fail("ID after errors in a back-to-back sequence");
    write_ok(A_IRQ_ENABLE, 32'h0);

    // counters clear on write
    req_mode = REQ_WILD;
    core_wait(1500);
    req_mode = REQ_LINE;
    req_wait = 2;
    traffic_on = 0;
    while (in_queue.size() > 0) core_wait(1);
    core_wait(300);
    check_counters();
    for (int c = 0; c < 6; c++) begin
      write_ok(A_CNT + 12'(4 * c), $urandom);
      model.clear_counter(c);
    end
    check_counters();
    core_wait(500);
    drain(flows_used);
    check_counters();
  endtask

  task automatic test_reassign();
    int flow_x;
    int order[$];
    int others[$];
    int all[$];
    int counts[$];
    int switch_cycle;
    first_core_start(0);
    probe_flows();
    // Both per-flow loops switch pages for every flow, and each switch waits out scheduler
    // passes of four cycles a flow, so a turn costs about 1,100 cycles and 27 more for each
    // flow (123,863 cycles in all at 48 flows, 189,178 at 64). The bound is 1.5 times that.
    watchdog_cycles = 20000 + num_flows * (1600 + 40 * num_flows);
    pick_flows(13, all);
    flow_x = all[0];
    for (int i = 1; i < 13; i++) others.push_back(all[i]);

    // A: X for its first client on 16 positions; B: X disabled on its old positions
    counts = {16};
    for (int i = 0; i < 12; i++) counts.push_back(10);
    cal_assign_random(0, all, counts);
    rate_clear(0);
    foreach (all[i]) rate_build[0][all[i]] = RATE_WORD_GO;
    for (int w = 0; w < CAL_WORDS; w++) cal_build[1][w] = cal_build[0][w];
    rate_clear(1);
    foreach (others[i]) rate_build[1][others[i]] = RATE_WORD_GO;
    rate_build[1][flow_x] = {4'd0, 1'b0, 3'd0, 4'd0, 16'hffff};
    write_page(0);
    write_page(1);
    activate(0);
    traffic_flows = all;
    traffic_on = 1;
    core_wait(3000);

    // X stops, units for it are dropped, its rows flushed
    activate(1);
    switch_cycle = cycle;
    core_wait(900);
    check_flow_register(flow_x);

    // X goes to a new client on other positions of A
    counts = {20, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10};
    cal_assign_random(0, all, counts);
    write_calendar(0);
    traffic_on = 0;
    while (in_queue.size() > 0) core_wait(1);
    core_wait(100);
    activate(0);
    traffic_on = 1;
    core_wait(4000);
    drain(all);
    check_counters();
    check_status();

    // every flow on both pages, all enabled
    pick_flows(num_flows, order);
    counts.delete();
    foreach (order[i]) counts.push_back(0);
    for (int p = 0; p < POSITIONS; p++) counts[p % num_flows]++;
    cal_assign_random(1, order, counts);
    for (int w = 0; w < CAL_WORDS; w++) cal_build[0][w] = cal_build[1][w];
    for (int page = 0; page < 2; page++) begin
      rate_clear(page);
      foreach (order[i]) rate_build[page][order[i]] = RATE_WORD_GO;
    end
    write_page(1);
    activate(1);
    core_wait(20);
    write_page(0);
    traffic_gap_pct = 50;
    traffic_flows = order;
    traffic_on = 1;

    // Each flow in turn is disabled at a switch while a unit of it has one row written and its
    // last words are held back for longer than a scheduler pass, so the flush meets the write
    // stage. A flow disabled at one switch is enabled again two switches later.
    for (int k = 0; k < num_flows; k++) begin
      int hold = 240;
      int page = k % 2;
      int flow = order[k];
      int start;
      int low;
      int high;
      bit err;
      logic [31:0] data;

      traffic_flows.delete();
      foreach (order[i]) if (i < k - 2 || i > k) traffic_flows.push_back(order[i]);
      foreach (order[i]) begin
        logic [27:0] word;
        word = (i == k || i == k - 1) ? RATE_WORD_OFF : RATE_WORD_GO;
        if (model.rate[page][order[i]] !== word) begin
          write_ok((page ? A_RATE_B : A_RATE_A) + 12'(4 * order[i]), {4'd0, word});
          rate_build[page][order[i]] = word;
          model.rate[page][order[i]] = word;
        end
      end

      // the flow enabled again must be empty
      if (k >= 2) begin
        start = cycle;
        while (1) begin
          ahb_read(A_FLOW + 12'(4 * order[k - 2]), data, err);
          if (!err && data[7:0] == 8'd0) break;
          if (cycle > start + 2000) begin
            bench_fail($sformatf("FLOW[%0d] = 0x%03h, still not empty %0d cycles after it was disabled", order[k - 2], data[8:0], cycle - model.disable_edge[order[k - 2]]));
            break;
          end
        end
      end

      // room for two units of the flow
      start = cycle;
      model.flow_rows(flow, low, high);
      while (high > 2 && cycle < start + 2000) begin
        core_wait(10);
        model.flow_rows(flow, low, high);
      end

      request_switch(page);
      wait_sched_ready();
      traffic_on = 0;
      while (in_queue.size() > 0) core_wait(1);
      push_unit(flow, 16);
      push_unit(flow, 8, ERR_NONE, 0, 0, hold);
      while (in_queue.size() > hold + 2) core_wait(1);
      core_wait(12);
      hold_pos0 = 0;
      while (model.pend) core_wait(1);
      traffic_flows.delete();
      foreach (order[i]) if (i < k - 1 || i > k) traffic_flows.push_back(order[i]);
      traffic_on = 1;
    end
    core_wait(600);
    traffic_on = 0;
    drain(order);
    check_counters();
    check_status();

    flush_meets_write(order);
    check_counters();
    check_status();
  endtask

  // Polls FLOW[f] until it shows the given committed and reserved rows
  task automatic wait_flow_rows(int f, int committed, int reserved, int limit);
    bit err;
    logic [31:0] data;
    int start = cycle;
    while (1) begin
      ahb_read(A_FLOW + 12'(4 * f), data, err);
      if (!err && int'(data[3:0]) == committed && int'(data[7:4]) == reserved) break;
      if (cycle > start + limit) begin
        bench_fail($sformatf("FLOW[%0d] = 0x%03h, expected %0d committed and %0d reserved rows within %0d cycles", f, data[8:0], committed, reserved, limit));
        break;
      end
    end
  endtask

  // The shim asks for position 0 only when the switch is ready and stops right after it, so
  // no row is read around the switch
  task automatic switch_quiet(int page);
    int start;
    req_mode = REQ_OFF;
    request_switch(page);
    wait_sched_ready();
    req_next_pos = 0;
    req_wait = 0;
    hold_pos0 = 0;
    req_mode = REQ_LINE;
    start = cycle;
    while (model.pend && cycle < start + 100) core_wait(1);
    req_mode = REQ_OFF;
    if (model.pend) bench_fail($sformatf("switch to page %0d not made at position 0", page));
  endtask

  // Each flow in turn is disabled at a switch while it holds two committed rows and a unit
  // with one row written, and K, whose rows lie below, is disabled with it. The egress stays
  // quiet, so rows are taken lowest first and G gets the flow's first committed row after the
  // first flush. A head not left on the unit's first row makes the second flush free that row
  // of G, and H is then written over it.
  task automatic flush_meets_write(int order[$]);
    int n = order.size();
    for (int j = 0; j < n; j++) begin
      int page = j % 2;
      int flow = order[j];
      int flow_g = order[(j + 1) % n];
      int flow_h = order[(j + 2) % n];
      int flow_k = order[(j + 3) % n];
      int start;
      int low_g;
      int high_g;
      int low_h;
      int high_h;

      // incoming page: the flow and K disabled
      req_mode = REQ_OFF;
      foreach (order[i]) begin
        logic [27:0] word;
        word = (i == j || i == (j + 3) % n) ? RATE_WORD_OFF : RATE_WORD_GO;
        if (model.rate[page][order[i]] !== word) begin
          write_ok((page ? A_RATE_B : A_RATE_A) + 12'(4 * order[i]), {4'd0, word});
          rate_build[page][order[i]] = word;
          model.rate[page][order[i]] = word;
        end
      end

      // rows of K, two committed rows of the flow, and its unit held after one row
      wait_flow_rows(flow, 0, 0, 200);
      wait_flow_rows(flow_k, 0, 0, 200);
      ingress_enable = 1;
      push_unit(flow_k, 8);
      push_unit(flow, 8);
      push_unit(flow, 8, ERR_NONE, 0, 0, 8);
      while (in_queue.size() > 10) core_wait(1);
      ingress_enable = 0;
      wait_flow_rows(flow_k, 2, 0, 200);
      wait_flow_rows(flow, 2, 2, 200);

      // both disabled at the switch, two passes after the last one, first flush
      while (cycle < model.switch_edge + 640) core_wait(10);
      switch_quiet(page);
      wait_flow_rows(flow_k, 0, 0, 8 * num_flows);
      wait_flow_rows(flow, 0, 2, 8 * num_flows);

      // the held unit completes and G follows it, second flush, then H
      ingress_enable = 1;
      push_unit(flow_g, 12);
      wait_flow_rows(flow, 0, 0, 8 * num_flows);
      push_unit(flow_h, 8);
      while (in_queue.size() > 0) core_wait(1);
      core_wait(40);

      // G and H read out
      req_next_pos = $urandom_range(POSITIONS - 1, 0);
      req_wait = 0;
      req_mode = REQ_LINE;
      start = cycle;
      while (1) begin
        model.flow_rows(flow_g, low_g, high_g);
        model.flow_rows(flow_h, low_h, high_h);
        if (high_g == 0 && high_h == 0) break;
        if (cycle > start + 4 * POSITIONS * 2) begin
          bench_fail($sformatf("flows %0d and %0d still hold rows %0d cycles after the flush of flow %0d", flow_g, flow_h, cycle - start, flow));
          break;
        end
        core_wait(10);
      end
      req_mode = REQ_OFF;
      core_wait(20);
    end
  endtask

  task automatic test_bank_pressure();
    int counts[$];
    int running[$];
    int held[$];
    watchdog_cycles = 70000;
    first_core_start(0);
    probe_flows();
    pick_flows(num_flows, flows_used);
    foreach (flows_used[i]) counts.push_back(0);
    for (int p = 0; p < POSITIONS; p++) counts[p % num_flows]++;
    cal_assign_random(0, flows_used, counts);
    rate_clear(0);
    foreach (flows_used[i]) rate_build[0][flows_used[i]] = RATE_WORD_GO;
    write_page(0);

    request_switch(0);
    wait_sched_ready();

    // Many units fail after three rows are written, so a row that a release misses would soon
    // leave too few free rows for the fill below
    for (int i = 0; i < 300; i++) push_unit(flows_used[i % num_flows], 16, ERR_PAR_LAST);
    while (in_queue.size() > 0) core_wait(1);
    core_wait(200);
    check_counters();

    // every flow filled to eight rows before the page is active
    ready_watch = 1;
    foreach (flows_used[i]) begin
      push_unit(flows_used[i], 16);
      push_unit(flows_used[i], 16);
    end
    while (in_queue.size() > 0) core_wait(1);
    core_wait(100);
    for (int i = 0; i < 6; i++) check_flow_register(flows_used[i]);
    $display("INFO buffer filled to %0d rows, longest in_ready low %0d cycles", 8 * num_flows, ready_low_max);
    if (ready_low_max > 8) bench_fail($sformatf("in_ready low for %0d cycles while the buffer filled", ready_low_max));
    ready_low_max = 0;

    // line-rate reads with line-rate writes
    release_switch();
    traffic_flows = flows_used;
    traffic_on = 1;
    core_wait(7000);
    $display("INFO longest in_ready low with reads running %0d cycles", ready_low_max);
    if (ready_low_max > 8) bench_fail($sformatf("in_ready low for %0d cycles with reads running", ready_low_max));

    // failed units release rows while the buffer stays full; the walker may hold in_ready low
    ready_watch = 0;
    traffic_error_pct = 15;
    core_wait(4000);
    traffic_on = 0;
    drain(flows_used);
    check_counters();

    // B: twelve running flows, the others enabled without positions
    foreach (flows_used[i]) begin
      if (i < 12) running.push_back(flows_used[i]);
      else held.push_back(flows_used[i]);
    end
    counts.delete();
    foreach (running[i]) counts.push_back(0);
    for (int p = 0; p < POSITIONS; p++) counts[p % running.size()]++;
    cal_assign_random(1, running, counts);
    rate_clear(1);
    foreach (flows_used[i]) rate_build[1][flows_used[i]] = RATE_WORD_GO;
    write_page(1);
    activate(1);

    // The lowest free row is always taken, so the held rows push the running flows' rows up
    // the banks. The held share grows in steps and moves that boundary through the lower three
    // quarters of each bank, where a live row wrongly marked free is soon written over.
    traffic_flows = running;
    traffic_error_pct = 0;
    traffic_on = 1;
    for (int step = 0; step < held.size(); step += 3) begin
      for (int i = step; i < step + 3 && i < held.size(); i++) begin
        push_unit(held[i], 16);
        push_unit(held[i], 16);
      end
      core_wait(500);
    end
    $display("INFO %0d flows held at eight rows under %0d running flows", held.size(), running.size());

    // A: every flow on the calendar again, so the held rows are read back
    activate(0);
    drain(flows_used);
    check_counters();
  endtask

  task automatic test_commit_order();
    int all[$];
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(4, all);

    // A: four flows interleaved, each asked every eighth cycle
    cal_clear(0);
    for (int p = 0; p < POSITIONS; p++) cal_set(0, p, all[p % 4]);
    rate_clear(0);
    foreach (all[i]) rate_build[0][all[i]] = RATE_WORD_GO;
    // B: one flow on every position, asked every second cycle
    cal_clear(1);
    for (int p = 0; p < POSITIONS; p++) cal_set(1, p, all[0]);
    rate_clear(1);
    rate_build[1][all[0]] = RATE_WORD_GO;
    write_page(0);
    write_page(1);

    // Rows wait in every FIFO before the first visit, so a design whose acc starts at zero
    // spends its one allowed idle there and no later miss goes unseen.
    request_switch(0);
    wait_sched_ready();
    foreach (all[i]) push_unit(all[i], 16);
    while (in_queue.size() > 0) core_wait(1);
    core_wait(COMMIT_SLACK + 20);
    release_switch();
    traffic_flows = all;
    traffic_error_pct = 25;
    traffic_on = 1;
    core_wait(5000);
    traffic_error_pct = 0;
    traffic_on = 0;
    while (in_queue.size() > 0) core_wait(1);
    activate(1);
    traffic_flows.delete();
    traffic_flows.push_back(all[0]);
    traffic_on = 1;
    core_wait(3000);
    traffic_error_pct = 15;
    core_wait(3000);
    traffic_on = 0;
    while (in_queue.size() > 0) core_wait(1);
    core_wait(100);

    // A again, one flow on 128 positions offered more than they carry, so the flow is granted
    // at nearly every visit for about 4000 visits, while acc wraps only once in 65536
    cal_clear(0);
    for (int p = 0; p < POSITIONS; p++) if (p % 5 != 4) cal_set(0, p, all[1]);
    rate_clear(0);
    rate_build[0][all[1]] = RATE_WORD_GO;
    write_page(0);
    activate(0);
    traffic_flows.delete();
    traffic_flows.push_back(all[1]);
    traffic_count_pct = '{0, 0, 100};
    traffic_error_pct = 0;
    traffic_on = 1;
    core_wait(10500);
    drain(all);
    check_counters();
  endtask

  task automatic test_mixrates();
    int all[$];
    int r2_flows[$];
    int free_flows[$];
    int go_flows[$];
    int flow_stop;
    int positions[$];
    int index;
    int used = 0;
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(24, all);
    for (int i = 0; i < 3; i++) r2_flows.push_back(all[i]);
    for (int i = 3; i < 7; i++) free_flows.push_back(all[i]);
    flow_stop = all[7];
    for (int i = 8; i < 24; i++) go_flows.push_back(all[i]);

    // three 5G flows on evenly spaced positions, one for each unit size
    cal_clear(0);
    rate_clear(0);
    for (int i = 0; i < 3; i++) for (int k = 0; k < 8; k++) cal_set(0, 20 * k + 2 * i, r2_flows[i]);
    for (int p = 0; p < POSITIONS; p++) if (!(p % 20 < 6 && p % 2 == 0)) positions.push_back(p);
    positions.shuffle();
    index = 0;
    foreach (free_flows[i]) for (int k = 0; k < 6 + 2 * i; k++) cal_set(0, positions[index++], free_flows[i]);
    for (int k = 0; k < 4; k++) cal_set(0, positions[index++], flow_stop);
    foreach (go_flows[i]) begin
      int share = (i < 4) ? 1 : ((i < 8) ? 3 : ((i < 12) ? 6 : 12));
      for (int k = 0; k < share && index < positions.size(); k++) cal_set(0, positions[index++], go_flows[i]);
    end
    foreach (r2_flows[i]) rate_build[0][r2_flows[i]] = RATE_WORD_GO;
    rate_build[0][free_flows[0]] = rate_free(32768, 2, 0);
    rate_build[0][free_flows[1]] = rate_free(16384, 4, 3);
    rate_build[0][free_flows[2]] = rate_free(60000, 1, 1);
    rate_build[0][free_flows[3]] = rate_free(8192, 0, 7);
    rate_build[0][flow_stop] = RATE_WORD_STOP;
    foreach (go_flows[i]) rate_build[0][go_flows[i]] = RATE_WORD_GO;
    write_page(0);
    activate(0);

    // each 5G flow at exactly its share: 8 rows a round
    paced_flow = r2_flows;
    paced_count = {8, 12, 16};
    paced_period = {80, 120, 160};
    paced_next = {cycle + 10, cycle + 30, cycle + 50};
    traffic_flows = go_flows;
    foreach (free_flows[i]) traffic_flows.push_back(free_flows[i]);
    traffic_flows.push_back(flow_stop);
    traffic_error_pct = 5;
    traffic_on = 1;
    core_wait(9000);
    drain(all);
    check_counters();
    foreach (r2_flows[i]) begin
      if (model.flows[r2_flows[i]].dropped > 0) bench_fail($sformatf("5G flow %0d with units of %0d blocks at its share lost %0d units", r2_flows[i], paced_count_of(i), model.flows[r2_flows[i]].dropped));
      $display("INFO 5G flow %0d: %0d units admitted for certain, %0d dropped", r2_flows[i], model.flows[r2_flows[i]].certain, model.flows[r2_flows[i]].dropped);
    end
  endtask

  task automatic test_accumulator();
    int flow_x;
    int all[$];
    int counts[$];
    int start_acc;
    int start;
    int unchecked;
    watchdog_cycles = 40000;
    first_core_start(0);
    probe_flows();
    pick_flows(num_flows, all);
    flow_x = all[0];
    counts = {16};
    for (int i = 1; i < num_flows; i++) counts.push_back(2);

    // B: every flow at a small increment with an empty FIFO, so each acc climbs by a known step
    cal_assign_random(1, all, counts);
    rate_clear(1);
    rate_build[1][flow_x] = rate_free(8, 0, 0);
    for (int i = 1; i < num_flows; i++) rate_build[1][all[i]] = rate_free(64, 0, 0);
    // A: every flow at 65535, which carries at every visit until acc is back at zero
    cal_assign_random(0, all, counts);
    rate_clear(0);
    foreach (all[i]) rate_build[0][all[i]] = RATE_WORD_GO;
    write_page(0);
    write_page(1);
    activate(1);
    core_wait(300);

    // A lost increment bit moves the first idle burst of a flow well ahead of the one that acc
    // predicts, and the flow has rows queued by then. X also reaches its predicted idle.
    activate(0);
    start_acc = model.acc[flow_x];
    $display("INFO flow %0d acc %0d at the switch to A, first idle expected after %0d visits", flow_x, start_acc, start_acc);
    foreach (all[i]) if (!model.acc_known[all[i]]) bench_fail($sformatf("acc of flow %0d is not known at the switch", all[i]));
    // The ingress brings a unit of 3.25 rows every 7.5 cycles on average, and a flow on 2
    // positions takes 2 rows every 320 cycles. In a traffic list of 140 entries every other
    // flow is offered one unit in 1,050 cycles, half what it takes, so the buffer stays far
    // below full. X fills the rest of the list (76 entries at 64 flows), about 4.8 times what
    // its 16 positions take, so it always has rows queued. Its own admissions at a full FIFO
    // stay undecided in the model, so the idle counts only when it falls inside a unit.
    traffic_flows = all;
    while (traffic_flows.size() < 140) traffic_flows.push_back(flow_x);
    traffic_on = 1;
    start = cycle;
    while (model.flows[flow_x].exact_idles == 0 && cycle < start + 24 * (start_acc + 40)) core_wait(20);
    core_wait(200);
    drain(all);
    check_counters();
    $display("INFO flow %0d: %0d carries and %0d idle bursts checked against acc", flow_x, model.flows[flow_x].exact_carries, model.flows[flow_x].exact_idles);
    if (model.flows[flow_x].exact_idles == 0) bench_fail($sformatf("flow %0d never reached its predicted idle burst with rows queued", flow_x));
    unchecked = 0;
    foreach (all[i]) if (model.flows[all[i]].exact_carries == 0) unchecked++;
    if (unchecked > 0) bench_fail($sformatf("%0d flows sent no row that acc predicted", unchecked));
  endtask

  function automatic int paced_count_of(int i);
    return 8 + 4 * i;
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    ahb_drive_idle();
    $display("INFO test %s seed %0d clk_core period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    core_wait(16);
    case (test_name)
      "workload": test_workload();
      "workload_all": test_workload_all();
      "latency": test_latency();
      "switch": test_switch();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "ingress_errors": test_ingress_errors();
      "ahb_errors": test_ahb_errors();
      "reassign": test_reassign();
      "bank_pressure": test_bank_pressure();
      "commit_order": test_commit_order();
      "mixrates": test_mixrates();
      "accumulator": test_accumulator();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    if (test_name == "workload") begin
      if (latency_first_bad >= 0) $display("FIGURE latency_cycles %0d", latency_first_bad);
      else if (latency_good > 0) $display("FIGURE latency_cycles 11");
    end
    $display("INFO cycles %0d, requests %0d taken of %0d, bursts %0d with data and %0d idle, units delivered %0d, latency 11 seen %0d times",
             cycle, requests_taken, requests_sent, model.data_bursts, model.idle_bursts, model.units_delivered, latency_good);
    if (latency_good == 0) bench_fail("no burst was checked");
    if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else begin
      $display("INFO %0d bench errors, %0d model errors", bench_errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
