module fsr_page_b_tb;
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
    .ahb_hsize(3'd2),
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
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_FLOW = 12'h100;
  localparam logic [11:0] A_CAL_A = 12'h400;
  localparam logic [11:0] A_CAL_B = 12'h500;
  localparam logic [11:0] A_RATE_A = 12'h600;
  localparam logic [11:0] A_RATE_B = 12'h700;

  localparam logic [27:0] RATE_WORD_GO = {4'd0, 1'b1, 3'd0, 4'd0, 16'hffff};

  // Flows whose page-B increments are read back on page A
  int probe_flows[3] = '{11, 25, 44};
  int probe_base[3] = '{3, 5, 7};

  // RUN STATE
  int num_flows = 0;   // found from the FLOW registers
  int seed = 1;
  int cycle = 0;
  int bench_errors = 0;
  fsr_model model;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR bench at cycle %0d: %s", cycle, text);
  endfunction

  // WATCHDOG
  initial begin
    wait (cycle >= 30000);
    $display("ERROR watchdog: still running at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // INGRESS UNITS
  typedef struct {
    bit start;
    logic [127:0] data;
  } in_word_t;

  in_word_t in_queue[$];
  bit traffic_on = 0;
  int queued_units [FLOW_SLOTS] = '{default: 0};
  int unit_id = 1;

  function automatic logic [63:0] block_payload(int uid, int flow, int block);
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    return {1'b1, uid[14:0], flow[5:0], block[3:0], noise[37:0]};
  endfunction

  // Units of 16 blocks, a header word and eight data words
  function automatic void push_unit(int flow);
    in_word_t w;
    int uid = unit_id++;
    w.start = 1;
    w.data = '0;
    w.data[5:0] = flow[5:0];
    w.data[10:6] = 5'd16;
    w.data[127:96] = $urandom;
    in_queue.push_back(w);
    for (int k = 0; k < 8; k++) begin
      w.start = 0;
      w.data = {block_payload(uid, flow, 2 * k + 1), block_payload(uid, flow, 2 * k)};
      in_queue.push_back(w);
    end
  endfunction

  // At most two units of a flow are held or queued, so every unit finds room and is admitted
  function automatic void ingress_step();
    if (traffic_on) begin
      foreach (probe_flows[i]) begin
        int flow;
        flow = probe_flows[i];
        if (queued_units[flow] + model.flows[flow].units.size() < 2) begin
          push_unit(flow);
          queued_units[flow]++;
        end
      end
    end
    if (in_queue.size() == 0) begin
      in_valid = 0;
      in_start = 0;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_parity = $urandom;
      return;
    end
    in_valid = 1;
    in_start = in_queue[0].start;
    in_data = in_queue[0].data;
    in_parity = word_parity(in_queue[0].data);
    if (in_ready === 1'b1) begin
      model.word_taken(in_start, in_data, in_parity, cycle + 1);
      if (in_start) queued_units[in_data[5:0]]--;
      void'(in_queue.pop_front());
    end
  endfunction

  // EGRESS REQUESTS
  // One request every second cycle, positions in order, parked at position 0 while hold_pos0 is set
  bit requests_on = 0;
  bit hold_pos0 = 0;
  bit req_holding = 0;
  bit req_wait = 0;
  int req_next_pos = 0;
  fsr_request expect_queue[$];

  function automatic void request_step();
    fsr_request r;
    eg_req_valid = 0;
    eg_req_pos = $urandom;
    if (!requests_on) return;
    if (req_wait) begin
      req_wait = 0;
      return;
    end
    if (req_next_pos == 0 && hold_pos0) begin
      req_holding = 1;
      return;
    end
    req_holding = 0;
    eg_req_valid = 1;
    eg_req_pos = 8'(req_next_pos);
    r = model.request(cycle + 1, req_next_pos);
    if (r.taken) expect_queue.push_back(r);
    else bench_fail($sformatf("model refused the request for position %0d", req_next_pos));
    req_next_pos = (req_next_pos + 1) % POSITIONS;
    req_wait = 1;
  endfunction

  // EGRESS CHECK
  logic [131:0] first_half;
  int bursts_checked = 0;

  function automatic void egress_monitor();
    fsr_request r;
    while (expect_queue.size() > 0 && expect_queue[0].t0 + 12 < cycle) begin
      bench_fail($sformatf("burst of request t0=%0d was never seen", expect_queue[0].t0));
      void'(expect_queue.pop_front());
    end
    r = (expect_queue.size() > 0) ? expect_queue[0] : null;
    if (r != null && r.t0 + 11 == cycle) begin
      if (eg_valid !== 1'b1 || eg_first !== 1'b1)
        bench_fail($sformatf("request t0=%0d pos %0d: no first burst cycle (eg_valid %b eg_first %b)", r.t0, r.pos, eg_valid, eg_first));
      first_half = eg_data;
    end else if (r != null && r.t0 + 12 == cycle) begin
      logic [65:0] blocks [4];
      if (eg_valid !== 1'b1 || eg_first !== 1'b0)
        bench_fail($sformatf("request t0=%0d: second burst cycle wrong (eg_valid %b eg_first %b)", r.t0, eg_valid, eg_first));
      blocks[0] = first_half[65:0];
      blocks[1] = first_half[131:66];
      blocks[2] = eg_data[65:0];
      blocks[3] = eg_data[131:66];
      void'(model.burst(r, blocks));
      bursts_checked++;
      void'(expect_queue.pop_front());
    end else if (model.core_up && (eg_valid !== 1'b0 || eg_first !== 1'b0 || eg_data !== '0)) begin
      bench_fail($sformatf("egress active outside a burst (eg_valid %b eg_first %b)", eg_valid, eg_first));
    end
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && !model.core_up && in_ready === 1'b1) model.set_core_up(cycle + 1);
    if (model.core_up) egress_monitor();
    if (model.core_up) ingress_step();
    request_step();
    model.tick(cycle);
  end

  // AHB MASTER
  // One transfer at a time, address phase then data phase until hreadyout
  task automatic ahb_transfer(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata, output bit err, output int start);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : '0;
    start = cycle;
    for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits > 1000) begin
        bench_fail($sformatf("AHB 0x%03h: no response", addr));
        break;
      end
      @(negedge hclk);
    end
    err = (ahb_hresp === 1'b1);
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int start;
    ahb_transfer(addr, 1, data, rdata, err, start);
    if (err) bench_fail($sformatf("AHB write 0x%03h = 0x%08h got ERROR", addr, data));
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // CONFIGURATION
  logic [27:0] cal_build [2][CAL_WORDS];
  logic [27:0] rate_build [2][FLOW_SLOTS];

  function automatic void cal_set(int page, int pos, int flow, bit valid);
    cal_build[page][pos / 4][7 * (pos % 4) +: 7] = {valid, flow[5:0]};
  endfunction

  function automatic logic [27:0] rate_fixed(int base);
    return {4'd0, 1'b1, 3'd0, 4'd0, base[15:0]};
  endfunction

  task automatic write_page(int page);
    for (int w = 0; w < CAL_WORDS; w++) begin
      write_ok((page ? A_CAL_B : A_CAL_A) + 12'(4 * w), {4'd0, cal_build[page][w]});
      model.cal[page][w] = cal_build[page][w];
      model.cal_known[page][w] = 1;
    end
    for (int f = 0; f < num_flows; f++) begin
      write_ok((page ? A_RATE_B : A_RATE_A) + 12'(4 * f), {4'd0, rate_build[page][f]});
      model.rate[page][f] = rate_build[page][f];
      model.rate_known[page][f] = 1;
    end
  endtask

  // Invalid entries name flow 11, which must leave its accumulator unchanged
  function automatic void build_page_b();
    int positions[$];
    int others[$];
    int index = 0;
    for (int p = 0; p < POSITIONS; p++) positions.push_back(p);
    positions.shuffle();
    for (int w = 0; w < CAL_WORDS; w++) cal_build[1][w] = 28'($urandom) & 28'h7ef_dfbf;
    foreach (probe_flows[i]) for (int k = 0; k < 8; k++) cal_set(1, positions[index++], probe_flows[i], 1);
    for (int k = 0; k < 8; k++) cal_set(1, positions[index++], 11, 0);
    for (int f = 0; f < num_flows; f++) if (f != 11 && f != 25 && f != 44) others.push_back(f);
    foreach (others[i]) for (int k = 0; k < 2; k++) cal_set(1, positions[index++], others[i], 1);
    foreach (others[i]) rate_build[1][others[i]] = rate_fixed(9 + 2 * i);
    foreach (probe_flows[i]) rate_build[1][probe_flows[i]] = rate_fixed(probe_base[i]);
  endfunction

  // Probe flows every 40 cycles, so a unit waits longer than the commit slack before its first row
  function automatic void build_page_a();
    for (int w = 0; w < CAL_WORDS; w++) cal_build[0][w] = '0;
    for (int k = 0; k < 8; k++) begin
      cal_set(0, 20 * k, 11, 1);
      cal_set(0, 20 * k + 2, 11, 0);
      cal_set(0, 20 * k + 6, 25, 1);
      cal_set(0, 20 * k + 12, 44, 1);
    end
    for (int f = 0; f < num_flows; f++) rate_build[0][f] = RATE_WORD_GO;
  endfunction

  // FLOW COUNT
  // FLOW[f] answers ERROR from f = NUM_FLOWS on, and 0x200 past the FLOW block always does
  task automatic find_flows();
    logic [31:0] data;
    bit err = 0;
    int start;
    for (int f = 0; int'(A_FLOW) + 4 * f <= 'h200; f++) begin
      ahb_transfer(A_FLOW + 12'(4 * f), 0, 0, data, err, start);
      if (err) break;
      num_flows++;
    end
    if (!err || num_flows == 0) bench_fail($sformatf("FLOW count not found (%0d registers answered OKAY)", num_flows));
    model.num_flows = num_flows;
    $display("INFO NUM_FLOWS %0d", num_flows);
  endtask

  // PAGE SWITCH
  task automatic wait_core_registers();
    logic [31:0] data;
    bit err = 1;
    int start;
    for (int tries = 0; err && tries < 40; tries++) ahb_transfer(A_STATUS, 0, 0, data, err, start);
    if (err) bench_fail("core-side registers still answer ERROR");
  endtask

  task automatic activate(int page);
    logic [31:0] data;
    bit err;
    int start;
    hold_pos0 = 1;
    wait (req_holding);
    ahb_transfer(A_CTRL, 1, {30'd0, page[0], 1'b1}, data, err, start);
    if (err) bench_fail($sformatf("CTRL switch to page %0d got ERROR", page));
    else model.ctrl_switch(page, start);
    for (int polls = 0; polls < 400; polls++) begin
      ahb_transfer(A_STATUS, 0, 0, data, err, start);
      if (!err && data[3]) break;
      repeat (2) @(negedge hclk);
    end
    if (err || !data[3]) bench_fail("sched_ready never set");
    model.sched_ready_seen(cycle);
    hold_pos0 = 0;
    start = cycle;
    while (model.pend && cycle < start + 1000) core_wait(1);
    if (model.pend || model.page_act != page[0]) bench_fail($sformatf("page %0d did not become active", page));
  endtask

  // MAIN
  initial begin
    int start;
    int flow;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    // resets
    repeat (6) @(negedge hclk);
    hresetn = 1;
    repeat (2) @(negedge hclk);
    core_wait(16);
    rst_core_n = 1;
    wait (model.core_up);
    requests_on = 1;
    wait_core_registers();
    find_flows();

    // page B, every flow at its own fixed increment with an empty FIFO
    build_page_b();
    build_page_a();
    write_page(1);
    write_page(0);
    activate(1);
    core_wait(2 * 2 * POSITIONS);

    // page A, every flow at 65535, so each probe flow carries until its acc from page B runs out
    activate(0);
    foreach (probe_flows[i]) begin
      flow = probe_flows[i];
      if (!model.acc_known[flow]) bench_fail($sformatf("acc of flow %0d is not known at the switch", flow));
      $display("INFO flow %0d acc %0d at the switch to page A", flow, model.acc[flow]);
    end
    traffic_on = 1;
    start = cycle;
    while (cycle < start + 10000) begin
      bit done;
      done = 1;
      foreach (probe_flows[i]) if (model.flows[probe_flows[i]].exact_idles == 0) done = 0;
      if (done) break;
      core_wait(20);
    end
    traffic_on = 0;
    core_wait(400);
    requests_on = 0;
    core_wait(20);

    foreach (probe_flows[i]) begin
      flow = probe_flows[i];
      $display("INFO flow %0d: %0d carries and %0d idle bursts checked against acc", flow, model.flows[flow].exact_carries, model.flows[flow].exact_idles);
      if (model.flows[flow].exact_idles == 0) bench_fail($sformatf("flow %0d never reached its predicted idle burst with rows queued", flow));
    end
    $display("INFO cycles %0d, bursts checked %0d, %0d with data", cycle, bursts_checked, model.data_bursts);
    if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else begin
      $display("INFO %0d bench errors, %0d model errors", bench_errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
