// Egress refill that turns calendar positions into four-block bursts for the shim.
module fsr_refill #(
  parameter int NUM_FLOWS = 64
) (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         scan_en,   // test enable of the clock gates
  input  logic         core_run,
  input  logic [1:0]   phase,

  // EGRESS PORT
  input  logic         eg_req_valid,
  input  logic [7:0]   eg_req_pos,
  output logic         eg_valid,
  output logic         eg_first,
  output logic [131:0] eg_data,

  // QUEUE CONTROL
  output logic         look_valid,
  output logic [5:0]   look_flow,
  input  logic         look_nonempty,
  input  logic         look_bank,
  input  logic [7:0]   look_row,
  input  logic         look_en,
  output logic         pop_valid,
  output logic [5:0]   pop_flow,

  // BUFFER READ
  output logic         rd_req,
  output logic         rd_bank,
  output logic [7:0]   rd_row,
  input  logic [289:0] rd_row_data,

  // SCHEDULER
  input  logic         res_valid,
  input  logic [5:0]   res_flow,
  input  logic [15:0]  res_inc_a,
  input  logic [15:0]  res_inc_b,
  input  logic         res_va,
  input  logic         res_vb,
  input  logic         sched_ready,
  output logic         page_valid,
  output logic         page_act,
  output logic         pend,
  output logic         pend_page,

  // CONFIG AGENT
  input  logic         cal_ce,
  input  logic         cal_we,
  input  logic         cal_page,
  input  logic [5:0]   cal_addr,
  input  logic [27:0]  cal_wdata,
  output logic [27:0]  cal_rdata,
  input  logic         sw_req,
  input  logic         sw_page,

  // EVENTS
  output logic         ev_switch,
  output logic         ev_rderr,
  output logic         ev_pos,
  output logic         ev_ovr
);

  localparam logic [7:0]  POSITIONS = 8'd160;
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 64'h0000_0000_0000_001E};

  // EDGE REGISTERS
  logic       req_valid;
  logic [7:0] req_pos;
  logic [1:0] run_delay;  // core_run two edges late, in step with in_ready

  always_ff @(posedge clk_core) begin
    if (rst) begin
      req_valid <= 1'b0;
      run_delay <= 2'b00;
    end else begin
      req_valid <= eg_req_valid;
      run_delay <= {run_delay[0], core_run};
    end
  end

  always_ff @(posedge clk_core) begin
    req_pos <= eg_req_pos;
  end

  // REQUEST ACCEPTANCE
  logic s1_valid;
  logic ready_seen;  // sched_ready retimed into clk_core
  logic switch_hold;
  logic accept;
  logic overrun;
  logic pos_ok;
  logic switch_now;
  logic read_page;
  logic read_cal;

  assign accept = req_valid & run_delay[1] & ~s1_valid;
  assign overrun = req_valid & run_delay[1] & s1_valid;
  assign pos_ok = req_pos < POSITIONS;
  assign switch_now = accept & (req_pos == 8'd0) & pend & ready_seen & ~switch_hold;
  assign read_page = switch_now ? pend_page : page_act;
  assign read_cal = accept & pos_ok & (page_valid | switch_now);

  // PAGE STATE
  logic sw_accept;

  assign sw_accept = sw_req & ~pend & ~(page_valid & (sw_page == page_act));

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= sched_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      page_valid <= 1'b0;
      page_act <= 1'b0;
      pend <= 1'b0;
      pend_page <= 1'b0;
      switch_hold <= 1'b0;
    end else begin
      if (switch_now) begin
        page_valid <= 1'b1;
        page_act <= pend_page;
        pend <= 1'b0;
      end else if (sw_accept) begin
        pend <= 1'b1;
        pend_page <= sw_page;
      end

      // A stale sched_ready from the last switch must not start another one.
      if (switch_now) begin
        switch_hold <= 1'b1;
      end else if (!ready_seen) begin
        switch_hold <= 1'b0;
      end
    end
  end

  // CALENDAR RAMS
  logic        own_a;
  logic        own_b;
  logic        cal_a_ce;
  logic        cal_a_we;
  logic [5:0]  cal_a_addr;
  logic [27:0] cal_a_rdata;
  logic        cal_b_ce;
  logic        cal_b_we;
  logic [5:0]  cal_b_addr;
  logic [27:0] cal_b_rdata;
  logic        cal_read_page;

  assign own_a = (page_valid & ~page_act) | (pend & ~pend_page);
  assign own_b = (page_valid & page_act) | (pend & pend_page);

  assign cal_a_ce = own_a ? (read_cal & ~read_page) : (cal_ce & ~cal_page);
  assign cal_a_we = ~own_a & cal_we;
  assign cal_a_addr = own_a ? req_pos[7:2] : cal_addr;

  assign cal_b_ce = own_b ? (read_cal & read_page) : (cal_ce & cal_page);
  assign cal_b_we = ~own_b & cal_we;
  assign cal_b_addr = own_b ? req_pos[7:2] : cal_addr;

  fsr_sram_64x28 u_cal_a (
    .clk   (clk_core),
    .ce    (cal_a_ce),
    .we    (cal_a_we),
    .addr  (cal_a_addr),
    .wdata (cal_wdata),
    .rdata (cal_a_rdata)
  );

  fsr_sram_64x28 u_cal_b (
    .clk   (clk_core),
    .ce    (cal_b_ce),
    .we    (cal_b_we),
    .addr  (cal_b_addr),
    .wdata (cal_wdata),
    .rdata (cal_b_rdata)
  );

  always_ff @(posedge clk_core) begin
    cal_read_page <= cal_page;
  end

  assign cal_rdata = cal_read_page ? cal_b_rdata : cal_a_rdata;

  // STAGE 1, CALENDAR READ
  logic       s1_read;
  logic [1:0] s1_entry;
  logic       s1_page;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_read <= read_cal;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_entry <= req_pos[1:0];
    s1_page <= read_page;
  end

  // STAGE 2, CALENDAR ENTRY
  logic [27:0]          cal_word;
  logic [6:0]           entry;
  logic                 entry_use;
  logic                 s2_valid;
  logic                 s2_use;
  logic [5:0]           s2_flow;
  logic [NUM_FLOWS-1:0] s2_pick_a;  // one-hot flow select, page A increments
  logic [NUM_FLOWS-1:0] s2_pick_b;  // one-hot flow select, page B increments

  assign cal_word = s1_page ? cal_b_rdata : cal_a_rdata;

  assign entry = (s1_entry == 2'd0) ? cal_word[6:0] :
                 (s1_entry == 2'd1) ? cal_word[13:7] :
                 (s1_entry == 2'd2) ? cal_word[20:14] :
                 cal_word[27:21];

  assign entry_use = s1_read & entry[6] & ({1'b0, entry[5:0]} < 7'(NUM_FLOWS));

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_use <= 1'b0;
      s2_pick_a <= '0;
      s2_pick_b <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_use <= entry_use;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        s2_pick_a[f] <= entry_use & ~s1_page & (entry[5:0] == 6'(f));
        s2_pick_b[f] <= entry_use & s1_page & (entry[5:0] == 6'(f));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    s2_flow <= entry[5:0];
  end

  // The queue head is looked up only in cycles with look_valid, and qctl's walker takes the port in the others.
  assign look_valid = s2_valid;
  assign look_flow = s2_flow;

  // PER-FLOW STATE
  logic [NUM_FLOWS-1:0][15:0] acc;
  logic [NUM_FLOWS-1:0][15:0] inc_a;
  logic [NUM_FLOWS-1:0][15:0] inc_b;
  logic [15:0]                acc_pick;
  logic [15:0]                inc_pick;

  // The 64-way selection is an AND-OR over one-hot selects and has the whole cycle to itself.
  always_comb begin
    acc_pick = '0;
    inc_pick = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      acc_pick = acc_pick | (acc[f] & {16{s2_pick_a[f] | s2_pick_b[f]}});
      inc_pick = inc_pick | (inc_a[f] & {16{s2_pick_a[f]}}) | (inc_b[f] & {16{s2_pick_b[f]}});
    end
  end

  // STAGE 3, FLOW STATE
  logic        s3_valid;
  logic        s3_use;
  logic [5:0]  s3_flow;
  logic [16:0] s3_sum;        // {carry, new acc}
  logic        s3_en;
  logic        s3_nonempty;
  logic        s3_bank;
  logic [7:0]  s3_row;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_use <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_use <= s2_use;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_flow <= s2_flow;
    s3_sum <= {1'b0, acc_pick} + {1'b0, inc_pick};
    s3_en <= look_en;
    s3_nonempty <= look_nonempty;
    s3_bank <= look_bank;
    s3_row <= look_row;
  end

  // CARRY AND GRANT
  // The sum is formed in stage 3, so only the grant and the pop decode in qctl remain in the
  // cycle that ends at t0+4.
  logic update;
  logic grant;

  assign update = s3_use & s3_en;
  assign grant = update & s3_sum[16] & s3_nonempty;

  assign pop_valid = grant;
  assign pop_flow = s3_flow;

  // INCREMENT WRITE-BACK
  // Results are written only in the last clk_core cycle of a clk_div4 period (multicycle 4 from
  // the scheduler). The strobe comes from its own register because it fans out to every flow.
  logic       inc_strobe;
  logic       result_valid;  // scheduler result flags and flow retimed into clk_core
  logic       result_va;
  logic       result_vb;
  logic [5:0] result_flow;
  logic       inc_write;
  logic       write_a;
  logic       write_b;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      inc_strobe <= 1'b0;
    end else begin
      inc_strobe <= phase == 2'd2;
    end
  end

  // The increment gates take their enables from clk_core copies of the result flags and flow,
  // so that no enable path starts at a clk_div4 register. The copies are one-period paths and
  // have settled a cycle after the clk_div4 edge, well ahead of the strobe.
  always_ff @(posedge clk_core) begin
    result_valid <= res_valid;
    result_va <= res_va;
    result_vb <= res_vb;
    result_flow <= res_flow;
  end

  assign inc_write = inc_strobe & result_valid;
  assign write_a = inc_write & result_va;
  assign write_b = inc_write & result_vb;

  // PER-FLOW GATES
  // The state of a flow is written at t0+4 and read again at t0+5 at the earliest, so no bypass.
  // The increments have no reset, so their gates take the write strobes alone.
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : g_flow
    logic flow_update;
    logic flow_result;
    logic acc_load;
    logic inc_load_a;
    logic inc_load_b;
    logic gclk_acc;
    logic gclk_inc_a;
    logic gclk_inc_b;

    assign flow_update = update & (s3_flow == 6'(f));
    assign flow_result = result_flow == 6'(f);
    assign acc_load = rst | flow_update;
    assign inc_load_a = write_a & flow_result;
    assign inc_load_b = write_b & flow_result;

    // Accumulator
    fsr_icg u_icg_acc (
      .clk     (clk_core),
      .en      (acc_load),
      .test_en (scan_en),
      .gclk    (gclk_acc)
    );

    always_ff @(posedge gclk_acc) begin
      if (rst) begin
        acc[f] <= '0;
      end else begin
        acc[f] <= s3_sum[15:0];
      end
    end

    // Page A increment
    fsr_icg u_icg_inc_a (
      .clk     (clk_core),
      .en      (inc_load_a),
      .test_en (scan_en),
      .gclk    (gclk_inc_a)
    );

    always_ff @(posedge gclk_inc_a) begin
      inc_a[f] <= res_inc_a;
    end

    // Page B increment
    fsr_icg u_icg_inc_b (
      .clk     (clk_core),
      .en      (inc_load_b),
      .test_en (scan_en),
      .gclk    (gclk_inc_b)
    );

    always_ff @(posedge gclk_inc_b) begin
      inc_b[f] <= res_inc_b;
    end
  end

  // BUFFER READ REQUEST
  // Held until the next clk_div2 edge, where the bank macro takes it.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      rd_req <= 1'b0;
    end else if (grant) begin
      rd_req <= 1'b1;
    end else if (phase[0]) begin
      rd_req <= 1'b0;
    end
  end

  logic gclk_read;

  fsr_icg u_icg_read (
    .clk     (clk_core),
    .en      (grant),
    .test_en (scan_en),
    .gclk    (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    rd_bank <= s3_bank;
    rd_row <= s3_row;
  end

  // STAGES 4 TO 8, WAIT FOR THE ROW
  logic [8:4]      delay_valid;
  logic [8:4]      delay_grant;
  logic [8:4][5:0] delay_flow;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      delay_valid <= '0;
      delay_grant <= '0;
    end else begin
      delay_valid <= {delay_valid[7:4], s3_valid};
      delay_grant <= {delay_grant[7:4], grant};
    end
  end

  always_ff @(posedge clk_core) begin
    delay_flow <= {delay_flow[7:4], s3_flow};
  end

  // STAGE 9, ROW CHECKS
  logic [15:0] parity_calc;
  logic        row_error;
  logic        s9_valid;
  logic        s9_grant;
  logic        s9_error;
  logic [255:0] s9_payload;
  logic [7:0]  s9_sync;
  logic [3:0]  s9_lanes;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int part = 0; part < 4; part++) begin
        parity_calc[4 * lane + part] = ^rd_row_data[64 * lane + 16 * part +: 16];
      end
    end
  end

  assign row_error = (rd_row_data[289:284] != delay_flow[8]) | (parity_calc != rd_row_data[283:268]);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s9_valid <= 1'b0;
      s9_grant <= 1'b0;
      s9_error <= 1'b0;
    end else begin
      s9_valid <= delay_valid[8];
      s9_grant <= delay_grant[8];
      s9_error <= delay_grant[8] & row_error;
    end
  end

  always_ff @(posedge clk_core) begin
    s9_payload <= rd_row_data[255:0];
    s9_sync <= rd_row_data[263:256];
    s9_lanes <= rd_row_data[267:264];
  end

  // STAGE 10, IDLE FILL
  logic [3:0][65:0] block;
  logic             s10_valid;
  logic [3:0][65:0] s10_block;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!s9_grant || s9_error || !s9_lanes[lane]) begin
        block[lane] = IDLE_BLOCK;
      end else begin
        block[lane] = {s9_sync[2 * lane +: 2], s9_payload[64 * lane +: 64]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
    end
  end

  // Three gates per lane of 66 bits, on s9_valid alone because the blocks have no reset.
  for (genvar lane = 0; lane < 4; lane++) begin : g_block_lane
    for (genvar part = 0; part < 3; part++) begin : g_part
      logic gclk;

      fsr_icg u_icg_block (
        .clk     (clk_core),
        .en      (s9_valid),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        s10_block[lane][22 * part +: 22] <= block[lane][22 * part +: 22];
      end
    end
  end

  // EGRESS OUTPUT REGISTERS
  // eg_first also marks that the second half of the block follows in the next cycle.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      eg_valid <= 1'b0;
      eg_first <= 1'b0;
      eg_data <= '0;
    end else if (s10_valid) begin
      eg_valid <= 1'b1;
      eg_first <= 1'b1;
      eg_data <= {s10_block[1], s10_block[0]};
    end else if (eg_first) begin
      eg_valid <= 1'b1;
      eg_first <= 1'b0;
      eg_data <= {s10_block[3], s10_block[2]};
    end else begin
      eg_valid <= 1'b0;
      eg_first <= 1'b0;
      eg_data <= '0;
    end
  end

  // EVENT PULSES
  // A row read error is the stage 9 error flag itself.
  assign ev_rderr = s9_error;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ev_switch <= 1'b0;
      ev_pos <= 1'b0;
      ev_ovr <= 1'b0;
    end else begin
      ev_switch <= switch_now;
      ev_pos <= accept & ~pos_ok;
      ev_ovr <= overrun;
    end
  end

  `ifndef SYNTHESIS
  // CHECKS ARMED AFTER THE FIRST RESET
  // A simulation may start from any register state, and rst follows rst_core_n only once the
  // reset synchronizer has clocked it through. The checks below are armed from the first clk_core
  // edge after the first reset of this domain ends, so a random or all-ones start does not fire them.
  bit mc_reset_seen = 1'b0;
  bit mc_armed = 1'b0;
  always @(posedge clk_core) begin
    if (rst) mc_reset_seen <= 1'b1;
    mc_armed <= mc_reset_seen && !rst;
  end

  // MULTICYCLE CHECKS
  // The scheduler's results hold over the whole clk_div4 period, and the increments are written
  // only in its last clk_core cycle.
  results_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(phase == 2'd3) |-> $stable({res_valid, res_flow, res_inc_a, res_inc_b, res_va, res_vb}));
  increments_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(phase == 2'd3) |-> ($stable(inc_a) && $stable(inc_b)));
  `endif

endmodule
