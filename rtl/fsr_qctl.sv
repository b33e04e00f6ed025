// Per-flow queue control with row order lists, bank free maps and unit admission.
module fsr_qctl #(
  parameter int NUM_FLOWS = 64
) (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,   // test enable of the clock gates
  input  logic [1:0]  phase,

  // PAGE STATE
  input  logic        page_valid,
  input  logic        page_act,
  input  logic        pend,
  input  logic        pend_page,

  // ADMISSION
  input  logic        adm_req,
  input  logic [5:0]  adm_flow,
  input  logic [2:0]  adm_rows,
  output logic        adm_ok,

  // BUFFER
  output logic [7:0]  next_free0,
  output logic [7:0]  next_free1,
  output logic        more_free_bank,
  output logic        walker_busy,
  input  logic        alloc_valid,
  input  logic        alloc_bank,
  input  logic [7:0]  alloc_row,
  input  logic [5:0]  alloc_flow,
  input  logic        alloc_last_ok,
  input  logic [2:0]  alloc_unit_rows,
  input  logic        rel_valid,
  input  logic [5:0]  rel_flow,
  input  logic [2:0]  rel_unit_rows,

  // REFILL
  input  logic        look_valid,
  input  logic [5:0]  look_flow,
  output logic        look_nonempty,
  output logic        look_bank,
  output logic [7:0]  look_row,
  output logic        look_en,
  input  logic        pop_valid,
  input  logic [5:0]  pop_flow,

  // SCHEDULER
  input  logic        res_valid,
  input  logic [5:0]  res_flow,
  input  logic        res_en_a,
  input  logic        res_en_b,
  input  logic        res_va,
  input  logic        res_vb,
  input  logic [5:0]  sched_flow,
  output logic [3:0]  fill_snap,

  // CONFIG AGENT
  input  logic [5:0]  stat_flow,
  output logic [3:0]  stat_ccnt,
  output logic [3:0]  stat_rcnt,
  output logic        stat_en
);

  localparam int SLOTS = 8;
  localparam int ROWS = 256;
  localparam int PAIRS = (NUM_FLOWS + 1) / 2;

  function automatic logic in_range(input logic [5:0] flow);
    return {1'b0, flow} < 7'(NUM_FLOWS);
  endfunction

  // Lowest free row of a bank, as a balanced tree of eight levels.
  function automatic logic [7:0] first_free(input logic [ROWS-1:0] map);
    logic [ROWS-1:0] found;
    logic [7:0]      index [ROWS];
    for (int i = 0; i < ROWS; i++) begin
      found[i] = map[i];
      index[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (ROWS >> (level + 1)); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | (8'd1 << level));
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return index[0];
  endfunction

  // PER-FLOW STATE
  // Packed, so that synthesis keeps them as flops when each word and each pair of flows is
  // written under its own clock gate.
  logic [NUM_FLOWS-1:0][2:0]            head;   // order list position of the oldest row
  logic [NUM_FLOWS-1:0][3:0]            ccnt;   // committed rows
  logic [NUM_FLOWS-1:0][3:0]            used;   // committed and reserved rows
  logic [NUM_FLOWS-1:0][SLOTS-1:0][8:0] order;  // {bank, row}
  logic [NUM_FLOWS-1:0]                 en_a;
  logic [NUM_FLOWS-1:0]                 en_b;
  logic [NUM_FLOWS-1:0]                 en_active;

  assign en_active = page_act ? en_b : en_a;

  // BANK STATE
  logic [ROWS-1:0] free_map0;
  logic [ROWS-1:0] free_map1;
  logic [8:0]      free0;
  logic [8:0]      free1;
  logic [8:0]      unw;       // reserved rows not yet written
  logic [1:0]      wu;        // rows of the unit in the write stage already written

  // ORDER LIST PORT
  // One read port serves the refill and the release walker. The refill looks up in cycles with
  // look_valid, at most every second cycle, and the walker reads in the others.
  logic                  look_hit;
  logic                  walk_flush;
  logic [5:0]            walk_flow;
  logic [2:0]            walk_pos;
  logic [5:0]            port_flow;
  logic [2:0]            port_pos;
  logic [SLOTS-1:0][8:0] port_list;   // order list of port_flow
  logic [8:0]            port_entry;
  logic [8:0]            port_last;   // entry read in the previous cycle

  assign port_flow = look_valid ? look_flow : walk_flow;
  assign port_pos = look_valid ? head[look_flow] : walk_pos;
  assign port_list = order[port_flow];
  assign port_entry = port_list[port_pos];

  assign look_hit = in_range(look_flow);
  assign look_nonempty = look_hit & (ccnt[look_flow] != 4'd0);
  assign look_bank = port_entry[8];
  assign look_row = port_entry[7:0];
  assign look_en = look_hit & page_valid & en_active[look_flow];

  // A pop frees the head entry of the lookup one cycle before it.
  always_ff @(posedge clk_core) begin
    port_last <= port_entry;
  end

  // ADMISSION
  // A granted reservation is added to the counters one cycle later, and the decision in that
  // cycle adds it in directly, so a header right behind another of the same flow sees it.
  logic       adm_enabled;
  logic [2:0] adm_late_rows;
  logic [2:0] adm_late_same;
  logic       adm_room;
  logic [9:0] adm_need;
  logic       adm_space;
  logic       adm_go;
  logic [5:0] adm_done_flow;
  logic [2:0] adm_done_rows;

  always_comb begin
    if (page_valid) begin
      adm_enabled = en_active[adm_flow];
    end else if (pend) begin
      adm_enabled = pend_page ? en_b[adm_flow] : en_a[adm_flow];
    end else begin
      adm_enabled = 1'b0;
    end
  end

  assign adm_late_rows = adm_ok ? adm_done_rows : 3'd0;
  assign adm_late_same = (adm_done_flow == adm_flow) ? adm_late_rows : 3'd0;
  assign adm_room = ({1'b0, used[adm_flow]} + {2'b00, adm_late_same} + {2'b00, adm_rows}) <= 5'd8;
  assign adm_need = {1'b0, unw} + {7'd0, adm_late_rows} + {7'd0, adm_rows};
  assign adm_space = ({1'b0, free0} >= adm_need) & ({1'b0, free1} >= adm_need);
  assign adm_go = adm_req & in_range(adm_flow) & adm_enabled & adm_room & adm_space;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      adm_ok <= 1'b0;
    end else begin
      adm_ok <= adm_go;
    end
  end

  always_ff @(posedge clk_core) begin
    adm_done_flow <= adm_flow;
    adm_done_rows <= adm_rows;
  end

  // WRITE POSITION
  // The write stage holds its flow for a whole clk_div2 period, a pop or a flush keeps head
  // plus ccnt, and wu changes only at clk_div2 edges, so the word that a write takes is
  // decoded one cycle ahead. Only alloc_valid is then left in front of the order word gates.
  logic [3:0]           alloc_ccnt;
  logic [2:0]           alloc_pos;    // write position, one cycle ahead
  logic [NUM_FLOWS-1:0] order_flow;   // decoded write flow
  logic [SLOTS-1:0]     order_slot;   // decoded write position
  logic                 commit;

  assign alloc_ccnt = ccnt[alloc_flow];
  assign alloc_pos = head[alloc_flow] + alloc_ccnt[2:0] + {1'b0, wu};
  assign commit = alloc_valid & alloc_last_ok;

  always_ff @(posedge clk_core) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      order_flow[f] <= alloc_flow == 6'(f);
    end
    for (int p = 0; p < SLOTS; p++) begin
      order_slot[p] <= alloc_pos == 3'(p);
    end
  end

  // ORDER LIST WORDS
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : g_order_flow
    for (genvar p = 0; p < SLOTS; p++) begin : g_order_slot
      logic gclk_order;

      fsr_icg u_icg_order (
        .clk     (clk_core),
        .en      (alloc_valid & order_flow[f] & order_slot[p]),
        .test_en (scan_en),
        .gclk    (gclk_order)
      );

      always_ff @(posedge gclk_order) begin
        order[f][p] <= {alloc_bank, alloc_row};
      end
    end
  end

  // ROWS OF THE UNIT IN THE WRITE STAGE
  // A unit that fails has at most three rows written, and the walker frees them from here.
  logic [2:0][8:0] unit_row;

  for (genvar i = 0; i < 3; i++) begin : g_unit_row
    logic gclk_unit_row;

    fsr_icg u_icg_unit_row (
      .clk     (clk_core),
      .en      (alloc_valid & (wu == 2'(i))),
      .test_en (scan_en),
      .gclk    (gclk_unit_row)
    );

    always_ff @(posedge gclk_unit_row) begin
      unit_row[i] <= {alloc_bank, alloc_row};
    end
  end

  // FLUSH OF A DISABLED FLOW
  // The flush waits two cycles after the enable is written and checks it again in each, so a
  // pop granted from the old enable has happened before the rows are freed.
  // The second check reads registered terms only: the flow as a one-hot word (flush_pick) and
  // its two enables as they stood in the first cycle (flush_off_a, flush_off_b), which hold
  // into the second because the enables are written only in phase 3 of a clk_div4 period.
  // The counters take flush_go without the "not empty" term: a flush of an empty flow adds
  // nothing to head and takes nothing from ccnt or used, so only the walker start reads ccnt.
  logic                 flush_stage1;
  logic                 flush_stage2;
  logic [5:0]           flush_flow;
  logic [NUM_FLOWS-1:0] flush_pick;   // one-hot flush_flow
  logic                 flush_off_a;  // en_a of flush_flow was clear in the first cycle
  logic                 flush_off_b;  // en_b of flush_flow was clear in the first cycle
  logic                 flush_disabled;
  logic                 flush_disabled2;
  logic                 flush_go;
  logic                 flush_walk;

  assign flush_disabled = page_valid & !en_active[flush_flow];
  assign flush_disabled2 = page_valid & (page_act ? flush_off_b : flush_off_a);
  assign flush_go = flush_stage2 & flush_disabled2 & !walker_busy & !rel_valid;
  assign flush_walk = flush_go & (ccnt[flush_flow] != 4'd0);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      flush_stage1 <= 1'b0;
      flush_stage2 <= 1'b0;
    end else begin
      flush_stage1 <= res_valid & (phase == 2'd3);
      flush_stage2 <= flush_stage1 & flush_disabled;
    end
  end

  always_ff @(posedge clk_core) begin
    if (res_valid && phase == 2'd3) begin
      flush_flow <= res_flow;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        flush_pick[f] <= res_flow == 6'(f);
      end
    end
    flush_off_a <= !en_a[flush_flow];
    flush_off_b <= !en_b[flush_flow];
  end

  // ENABLES FROM THE SCHEDULER
  // Results are written only in the last clk_core cycle of a clk_div4 period (multicycle 4).
  always_ff @(posedge clk_core) begin
    if (rst) begin
      en_a <= '0;
      en_b <= '0;
    end else if (res_valid && phase == 2'd3) begin
      if (res_va) begin
        en_a[res_flow] <= res_en_a;
      end
      if (res_vb) begin
        en_b[res_flow] <= res_en_b;
      end
    end
  end

  // PER-FLOW COUNTERS
  logic [NUM_FLOWS-1:0] pop_hit;
  logic [NUM_FLOWS-1:0] commit_hit;
  logic [NUM_FLOWS-1:0] flush_hit;
  logic [NUM_FLOWS-1:0] adm_hit;
  logic [NUM_FLOWS-1:0] rel_hit;
  logic [NUM_FLOWS-1:0] flush_due;
  logic [2*PAIRS-1:0]   count_load;

  always_comb begin
    count_load = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      pop_hit[f] = pop_valid & (pop_flow == 6'(f));
      commit_hit[f] = commit & (alloc_flow == 6'(f));
      flush_hit[f] = flush_go & flush_pick[f];
      adm_hit[f] = adm_ok & (adm_done_flow == 6'(f));
      rel_hit[f] = rel_valid & (rel_flow == 6'(f));
      flush_due[f] = flush_stage2 & flush_pick[f];
      count_load[f] = pop_hit[f] | commit_hit[f] | adm_hit[f] | rel_hit[f] | flush_due[f];
    end
  end

  // One gate serves two flows. The updates below hold a flow that has no hit, so the gate can
  // open on flush_stage2 instead of flush_go, which would add the en_active and ccnt
  // selections to the enable path.
  for (genvar p = 0; p < PAIRS; p++) begin : g_count
    logic gclk_count;

    fsr_icg u_icg_count (
      .clk     (clk_core),
      .en      (rst | count_load[2 * p] | count_load[2 * p + 1]),
      .test_en (scan_en),
      .gclk    (gclk_count)
    );

    for (genvar k = 0; k < 2 && 2 * p + k < NUM_FLOWS; k++) begin : g_flow
      localparam int F = 2 * p + k;

      // A pop and a commit of one flow can meet in one cycle, and both take effect.
      always_ff @(posedge gclk_count) begin
        if (rst) begin
          head[F] <= 3'd0;
          ccnt[F] <= 4'd0;
          used[F] <= 4'd0;
        end else begin
          head[F] <= head[F] + 3'(pop_hit[F]) + (flush_hit[F] ? ccnt[F][2:0] : 3'd0);
          ccnt[F] <= (flush_hit[F] ? 4'd0 : ccnt[F]) + (commit_hit[F] ? {1'b0, alloc_unit_rows} : 4'd0) - 4'(pop_hit[F]);
          used[F] <= used[F] + (adm_hit[F] ? {1'b0, adm_done_rows} : 4'd0) - 4'(pop_hit[F]) - (rel_hit[F] ? {1'b0, rel_unit_rows} : 4'd0) - (flush_hit[F] ? ccnt[F] : 4'd0);
        end
      end
    end
  end

  // RELEASE WALKER
  // Frees one row a step: the written rows of a failed unit from unit_row, or the committed
  // rows of a flushed flow from the order list, where a step waits for a cycle without lookup.
  logic       walk_active;
  logic [3:0] walk_left;
  logic       walk_step;
  logic       walk_free;
  logic [1:0] walk_slot;
  logic [8:0] walk_entry;
  logic       walk_start;

  assign walk_start = (rel_valid & (wu != 2'd0)) | flush_walk;
  assign walk_step = walk_active & (!walk_flush | !look_valid);
  assign walker_busy = walk_active | walk_free;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_free <= 1'b0;
    end else begin
      walk_active <= walk_start | (walk_active & !(walk_step & (walk_left == 4'd1)));
      walk_free <= walk_step;
    end
  end

  // The gate opens on flush_stage2 and walk_active, which cover flush_walk and walk_step.
  logic gclk_walk;

  fsr_icg u_icg_walk (
    .clk     (clk_core),
    .en      (rel_valid | flush_stage2 | walk_active),
    .test_en (scan_en),
    .gclk    (gclk_walk)
  );

  always_ff @(posedge gclk_walk) begin
    if (rel_valid) begin
      walk_flush <= 1'b0;
      walk_pos <= 3'd0;
      walk_left <= {2'b00, wu};
    end else if (flush_walk) begin
      walk_flush <= 1'b1;
      walk_flow <= flush_flow;
      walk_pos <= head[flush_flow];
      walk_left <= ccnt[flush_flow];
    end else if (walk_step) begin
      walk_pos <= walk_pos + 3'd1;
      walk_left <= walk_left - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    walk_slot <= walk_pos[1:0];
  end

  always_comb begin
    if (walk_flush) begin
      walk_entry = port_last;
    end else if (walk_slot[1]) begin
      walk_entry = unit_row[2];
    end else if (walk_slot[0]) begin
      walk_entry = unit_row[1];
    end else begin
      walk_entry = unit_row[0];
    end
  end

  // FREE MAPS AND COUNTS
  logic alloc0;
  logic alloc1;
  logic pop0;
  logic pop1;
  logic walk0;
  logic walk1;

  assign alloc0 = alloc_valid & !alloc_bank;
  assign alloc1 = alloc_valid & alloc_bank;
  assign pop0 = pop_valid & !port_last[8];
  assign pop1 = pop_valid & port_last[8];
  assign walk0 = walk_free & !walk_entry[8];
  assign walk1 = walk_free & walk_entry[8];

  // Each gate covers 16 rows of one bank and opens when an alloc, a pop or a walker step
  // hits one of them. The rows keep their own set and clear terms inside. An alloc opens
  // the group of the bank's next_free row whichever bank it takes, to keep the write
  // bank choice and the alloc_row multiplexer out of the enable path.
  for (genvar g = 0; g < ROWS / 16; g++) begin : g_free
    logic group_alloc0;
    logic group_alloc1;
    logic group_pop;
    logic group_walk;
    logic gclk_free0;
    logic gclk_free1;

    assign group_alloc0 = next_free0[7:4] == 4'(g);
    assign group_alloc1 = next_free1[7:4] == 4'(g);
    assign group_pop = port_last[7:4] == 4'(g);
    assign group_walk = walk_entry[7:4] == 4'(g);

    fsr_icg u_icg_free0 (
      .clk     (clk_core),
      .en      (rst | (alloc_valid & group_alloc0) | (pop0 & group_pop) | (walk0 & group_walk)),
      .test_en (scan_en),
      .gclk    (gclk_free0)
    );

    fsr_icg u_icg_free1 (
      .clk     (clk_core),
      .en      (rst | (alloc_valid & group_alloc1) | (pop1 & group_pop) | (walk1 & group_walk)),
      .test_en (scan_en),
      .gclk    (gclk_free1)
    );

    always_ff @(posedge gclk_free0) begin
      if (rst) begin
        free_map0[16 * g +: 16] <= '1;
      end else begin
        for (int r = 16 * g; r < 16 * g + 16; r++) begin
          if (alloc0 && alloc_row == 8'(r)) begin
            free_map0[r] <= 1'b0;
          end
          if ((pop0 && port_last[7:0] == 8'(r)) || (walk0 && walk_entry[7:0] == 8'(r))) begin
            free_map0[r] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge gclk_free1) begin
      if (rst) begin
        free_map1[16 * g +: 16] <= '1;
      end else begin
        for (int r = 16 * g; r < 16 * g + 16; r++) begin
          if (alloc1 && alloc_row == 8'(r)) begin
            free_map1[r] <= 1'b0;
          end
          if ((pop1 && port_last[7:0] == 8'(r)) || (walk1 && walk_entry[7:0] == 8'(r))) begin
            free_map1[r] <= 1'b1;
          end
        end
      end
    end
  end

  // FREE COUNTS
  logic gclk_free_count;

  fsr_icg u_icg_free_count (
    .clk     (clk_core),
    .en      (rst | alloc_valid | pop_valid | walk_free),
    .test_en (scan_en),
    .gclk    (gclk_free_count)
  );

  always_ff @(posedge gclk_free_count) begin
    if (rst) begin
      free0 <= 9'(ROWS);
      free1 <= 9'(ROWS);
    end else begin
      free0 <= free0 - 9'(alloc0) + 9'(pop0) + 9'(walk0);
      free1 <= free1 - 9'(alloc1) + 9'(pop1) + 9'(walk1);
    end
  end

  // Bits are cleared only at clk_div2 edges, so a result one cycle old is ready for the next write.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      next_free0 <= 8'd0;
      next_free1 <= 8'd0;
      more_free_bank <= 1'b0;
    end else begin
      next_free0 <= first_free(free_map0);
      next_free1 <= first_free(free_map1);
      more_free_bank <= free1 > free0;
    end
  end

  // RESERVATION COUNT
  logic gclk_reserve;

  fsr_icg u_icg_reserve (
    .clk     (clk_core),
    .en      (rst | adm_ok | alloc_valid | rel_valid),
    .test_en (scan_en),
    .gclk    (gclk_reserve)
  );

  always_ff @(posedge gclk_reserve) begin
    if (rst) begin
      unw <= 9'd0;
      wu <= 2'd0;
    end else begin
      unw <= unw + {6'd0, adm_late_rows} - 9'(alloc_valid) - (rel_valid ? 9'(rel_unit_rows) - 9'(wu) : 9'd0);
      if (rel_valid || commit) begin
        wu <= 2'd0;
      end else if (alloc_valid) begin
        wu <= wu + 2'd1;
      end
    end
  end

  // FILL SNAPSHOT
  // Loaded only at clk_div4 edges, and read by the scheduler over a whole period (multicycle 4).
  always_ff @(posedge clk_core) begin
    if (rst) begin
      fill_snap <= 4'd0;
    end else if (phase == 2'd3) begin
      fill_snap <= in_range(sched_flow) ? ccnt[sched_flow] : 4'd0;
    end
  end

  // STATUS LOOKUP
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stat_ccnt <= 4'd0;
      stat_rcnt <= 4'd0;
      stat_en <= 1'b0;
    end else if (in_range(stat_flow)) begin
      stat_ccnt <= ccnt[stat_flow];
      stat_rcnt <= used[stat_flow] - ccnt[stat_flow];
      stat_en <= page_valid & en_active[stat_flow];
    end else begin
      stat_ccnt <= 4'd0;
      stat_rcnt <= 4'd0;
      stat_en <= 1'b0;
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
  // fill_snap changes only at clk_div4 edges, and the scheduler's results are taken only in the
  // last clk_core cycle of a clk_div4 period.
  fill_snap_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(phase == 2'd3) |-> $stable(fill_snap));
  enable_pages_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(phase == 2'd3) |-> ($stable(en_a) && $stable(en_b)));
  flush_stage1_on_phase3: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) flush_stage1 |-> $past(phase == 2'd3));
  // The flush's second check reads registered copies; they equal the live selections.
  flush_pick_onehot: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) flush_stage2 |-> (flush_pick == (NUM_FLOWS'(1) << flush_flow)));
  flush_terms_live: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) flush_stage2 |-> (flush_disabled2 == flush_disabled));
  `endif

endmodule
