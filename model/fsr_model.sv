package fsr_model_pkg;

  localparam int POSITIONS = 160;
  localparam int CAL_WORDS = 40;
  localparam int FLOW_SLOTS = 64;
  localparam int FIFO_ROWS = 8;
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 64'h0000_0000_0000_001e};

  // Counters in register order
  localparam int CNT_DROP = 0;
  localparam int CNT_HDR = 1;
  localparam int CNT_PAR = 2;
  localparam int CNT_CUT = 3;
  localparam int CNT_RDERR = 4;
  localparam int CNT_POS = 5;

  // EVENTS bits
  localparam int EV_SWITCH = 0;
  localparam int EV_OVERRUN = 7;

  // FREEDOMS OF THE SPECIFICATION
  // Each is a bound that the specification leaves open. The model accepts every behaviour
  // inside it, so a design that leaves it is reported and one inside it passes.
  //
  // The delay from a unit's last word to its commit is not specified. Once this many cycles
  // have passed, the unit's rows must be granted at every position of the flow that carries.
  localparam int COMMIT_SLACK = 96;
  // Admission is decided a few cycles after the header edge. Pops inside this window around
  // the header may or may not be seen by it.
  localparam int ADMIT_BEFORE = 2;
  localparam int ADMIT_AFTER = 8;
  // A failed unit holds its reserved rows until the release walker has freed them.
  localparam int RELEASE_SLACK = 80;
  // With reads running, the banks can drift apart, so below this many rows in the buffer
  // neither bank can be short of free rows. With no page active every write goes to the
  // emptier bank and the banks stay within one row of each other.
  localparam int BANK_SAFE_READING = 240;
  localparam int BANK_SAFE_IDLE = 460;
  // Admission near a page switch may use the enables of either page.
  localparam int SWITCH_SLACK = 8;
  // A flow whose accumulator the model cannot follow (an increment that depended on a fill
  // it does not know) may miss one carry between core resets. With inc at 65535 a flow
  // carries at every visit except when acc is zero, once in 65536 visits.
  localparam int MISS_ALLOWANCE = 1;

  typedef enum int {ADM_PENDING, ADM_MUST, ADM_MAYBE, ADM_DROP} admit_t;
  typedef enum int {FATE_UNKNOWN, FATE_ACCEPTED, FATE_DROPPED} fate_t;
  typedef enum int {RATE_OFF, RATE_STOP, RATE_GO, RATE_FREE} rate_t;
  typedef enum int {REQ_IDLE, REQ_GO, REQ_FREE} req_kind_t;

  function automatic logic [7:0] word_parity(logic [127:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^data[16*i +: 16];
    return parity;
  endfunction

  // Rate class over every fill level 0..8
  function automatic rate_t rate_class(logic [27:0] word);
    longint base;
    longint target;
    longint step;
    longint low;
    longint high;
    if (!word[23]) return RATE_OFF;
    base = longint'(word[15:0]);
    target = longint'(word[19:16]);
    step = longint'(1) << (word[22:20] + 4);
    low = base - target * step;
    high = base + (FIFO_ROWS - target) * step;
    if (high <= 0) return RATE_STOP;
    if (low >= 65535) return RATE_GO;
    return RATE_FREE;
  endfunction

  function automatic int counter_event_bit(int counter);
    return counter + 1;
  endfunction

  class fsr_unit;
    int id;
    int flow;
    int rows;
    int header_edge;
    int end_edge = -1;
    int words;
    bit closed;
    bit bad;
    bit cut;
    bit par_error;
    bit accounted;
    int drop_epoch;
    admit_t admit = ADM_PENDING;
    fate_t fate = FATE_UNKNOWN;
    int sent_rows;
    logic [1:0] sync [16];
    logic [65:0] blocks [16];
  endclass

  class fsr_flow;
    fsr_unit units[$];
    fsr_unit bad_units[$];
    int pop_edges[$];
    int pops;
    int adm_upper;
    int adm_lower;
    int misses;
    int exact_idles;
    int exact_carries;
    int dropped;
    int certain;
    int drop_headers[$];
    int certain_headers[$];

    function int count_since(int headers[$], int first);
      int count = 0;
      foreach (headers[i]) if (headers[i] >= first) count++;
      return count;
    endfunction
  endclass

  class fsr_en_change;
    int low;
    int high;
    bit [FLOW_SLOTS-1:0] old_en;
    bit [FLOW_SLOTS-1:0] new_en;
  endclass

  class fsr_request;
    int t0;
    int pos;
    bit taken;
    req_kind_t kind;
    int flow;
    bit carry_known;
    bit carry;
    int acc;
  endclass

  class fsr_model;
    int num_flows = FLOW_SLOTS;
    int errors;
    int now;

    // configuration pages
    logic [27:0] cal [2][CAL_WORDS];
    bit cal_known [2][CAL_WORDS];
    logic [27:0] rate [2][FLOW_SLOTS];
    bit rate_known [2][FLOW_SLOTS];

    // core page state
    bit page_valid;
    bit page_act;
    bit pend;
    bit pend_page;
    bit switch_armed;
    int switch_edge = -1;
    int switch_count;

    // request side
    bit core_up;
    int core_up_edge;
    int last_taken = -100;

    // accumulators, followed while every increment used is known
    bit acc_known [FLOW_SLOTS];
    int acc [FLOW_SLOTS];
    int good_headers [FLOW_SLOTS];

    // flows and units
    fsr_flow flows [FLOW_SLOTS];
    fsr_unit open_unit;
    fsr_unit pending[$];
    int unit_count;
    int disable_edge [FLOW_SLOTS];

    // enable history for admission
    fsr_en_change en_history[$];

    // counters and events since the last clear
    int count_low [6];
    int count_high [6];
    int clear_epoch [6];
    bit [7:0] events_must;
    bit [7:0] events_may;

    // statistics
    int data_bursts;
    int idle_bursts;
    int units_delivered;

    function new();
      for (int f = 0; f < FLOW_SLOTS; f++) begin
        flows[f] = new();
        disable_edge[f] = -1;
      end
      clear_accumulators();
    endfunction

    function void clear_accumulators();
      for (int f = 0; f < FLOW_SLOTS; f++) begin
        acc_known[f] = 1;
        acc[f] = 0;
        good_headers[f] = 0;
      end
    endfunction

    // The increment does not depend on the fill when it clamps at every fill, or when the
    // flow has had no unit since the core reset, so its fill was 0 at every visit.
    function int known_increment(int page, int f);
      logic [27:0] word;
      longint inc;
      word = rate[page][f];
      case (rate_class(word))
        RATE_GO: return 65535;
        RATE_STOP: return 0;
        RATE_FREE: begin
          if (good_headers[f] != 0) return -1;
          inc = longint'(word[15:0]) - longint'(word[19:16]) * (longint'(1) << (word[22:20] + 4));
          if (inc < 0) inc = 0;
          return int'(inc);
        end
        default: return -1;
      endcase
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30) $display("ERROR model at cycle %0d: %s", now, text);
    endfunction

    function void add_count(int counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
      if (low > 0) events_must[counter_event_bit(counter)] = 1;
      if (high > 0) events_may[counter_event_bit(counter)] = 1;
    endfunction

    function void clear_counter(int counter);
      count_low[counter] = 0;
      count_high[counter] = 0;
      clear_epoch[counter]++;
    endfunction

    function void clear_events(bit [7:0] mask);
      events_must &= ~mask;
      events_may &= ~mask;
    endfunction

    // PAGE STATE

    function bit [FLOW_SLOTS-1:0] page_enables(int page);
      bit [FLOW_SLOTS-1:0] enables;
      enables = '0;
      for (int f = 0; f < num_flows; f++) enables[f] = rate_known[page][f] && rate[page][f][23];
      return enables;
    endfunction

    function bit [FLOW_SLOTS-1:0] selected_enables();
      if (page_valid) return page_enables(page_act);
      if (pend) return page_enables(pend_page);
      return '0;
    endfunction

    function void push_enables(int low, int high, bit [FLOW_SLOTS-1:0] old_en, bit [FLOW_SLOTS-1:0] new_en);
      fsr_en_change change = new();
      change.low = low;
      change.high = high;
      change.old_en = old_en;
      change.new_en = new_en;
      en_history.push_back(change);
    endfunction

    // 0, 1, or 2 where the enable at the header edge is not determined
    function int enable_at(int flow, int at_cycle);
      for (int i = en_history.size() - 1; i >= 0; i--) begin
        if (at_cycle >= en_history[i].low) begin
          if (at_cycle <= en_history[i].high && en_history[i].old_en[flow] != en_history[i].new_en[flow]) return 2;
          return en_history[i].new_en[flow];
        end
      end
      return 0;
    endfunction

    // CTRL write with SWITCH answered OKAY; it reached the core at some edge after edge
    function void ctrl_switch(int page, int at_cycle);
      bit [FLOW_SLOTS-1:0] old_en;
      if (pend) fail("model: switch accepted while one is pending");
      old_en = selected_enables();
      pend = 1;
      pend_page = page;
      // with no page active the incoming page's enables arrive with the scheduler's visits
      if (!page_valid) push_enables(at_cycle, 32'h7fff_ffff, old_en, page_enables(page));
    endfunction

    // STATUS read showed sched_ready, so every enable of the incoming page is in place
    function void sched_ready_seen(int at_cycle);
      if (en_history.size() > 0 && en_history[$].high == 32'h7fff_ffff) en_history[$].high = at_cycle;
      switch_armed = 1;
    endfunction

    function void do_switch(int t0);
      bit [FLOW_SLOTS-1:0] old_en;
      bit [FLOW_SLOTS-1:0] new_en;
      old_en = selected_enables();
      page_valid = 1;
      page_act = pend_page;
      pend = 0;
      switch_armed = 0;
      switch_edge = t0;
      switch_count++;
      add_count_event(EV_SWITCH);
      new_en = page_enables(page_act);
      push_enables(t0 - SWITCH_SLACK, t0 + SWITCH_SLACK, old_en, new_en);
      for (int f = 0; f < num_flows; f++) begin
        if (old_en[f] && !new_en[f]) disable_edge[f] = t0;
        if (!old_en[f] && new_en[f] && disable_edge[f] >= 0) flush_flow(f, t0);
      end
    endfunction

    function void add_count_event(int bit_index);
      events_must[bit_index] = 1;
      events_may[bit_index] = 1;
    endfunction

    // A flow that was disabled and is enabled again has had its rows flushed
    function void flush_flow(int f, int t0);
      if (t0 - disable_edge[f] < 600) fail($sformatf("flow %0d enabled again %0d cycles after it was disabled, before two scheduler passes", f, t0 - disable_edge[f]));
      foreach (flows[f].units[i]) begin
        if (flows[f].units[i].admit == ADM_PENDING) fail($sformatf("bench: flow %0d flushed with unit %0d still unclassified", f, flows[f].units[i].id));
      end
      // acc is not flushed, so the flow keeps its count of missed carries
      flows[f].units.delete();
      flows[f].bad_units.delete();
      flows[f].pop_edges.delete();
      flows[f].pops = 0;
      flows[f].adm_upper = 0;
      flows[f].adm_lower = 0;
      disable_edge[f] = -1;
    endfunction

    function void core_reset(int at_cycle);
      bit [FLOW_SLOTS-1:0] old_en;
      old_en = selected_enables();
      for (int f = 0; f < FLOW_SLOTS; f++) begin
        flows[f] = new();
        disable_edge[f] = -1;
      end
      pending.delete();
      open_unit = null;
      page_valid = 0;
      page_act = 0;
      pend = 0;
      pend_page = 0;
      switch_armed = 0;
      core_up = 0;
      last_taken = -100;
      for (int c = 0; c < 6; c++) clear_counter(c);
      clear_accumulators();
      events_must = '0;
      events_may = '0;
      // The macros are not cleared by a reset, but their contents after one are not
      // specified either, so software writes both pages again.
      for (int p = 0; p < 2; p++) begin
        for (int w = 0; w < CAL_WORDS; w++) cal_known[p][w] = 0;
        for (int f = 0; f < FLOW_SLOTS; f++) rate_known[p][f] = 0;
      end
      push_enables(at_cycle, at_cycle, old_en, '0);
    endfunction

    function void set_core_up(int at_cycle);
      core_up = 1;
      core_up_edge = at_cycle;
    endfunction

    // INGRESS

    function void word_taken(bit start, logic [127:0] data, logic [7:0] parity, int at_cycle);
      bit parity_ok;
      now = at_cycle;
      parity_ok = (parity == word_parity(data));
      if (start) begin
        int count;
        int flow;
        if (open_unit != null) begin
          open_unit.cut = 1;
          close_unit(open_unit, at_cycle);
        end
        open_unit = null;
        count = data[10:6];
        flow = data[5:0];
        if ((count != 8 && count != 12 && count != 16) || flow >= num_flows || !parity_ok) begin
          add_count(CNT_HDR, 1, 1);
        end else begin
          fsr_unit u = new();
          good_headers[flow]++;
          u.id = unit_count++;
          u.flow = flow;
          u.rows = count / 4;
          u.header_edge = at_cycle;
          for (int k = 0; k < 16; k++) u.sync[k] = data[96 + 2*k +: 2];
          open_unit = u;
          flows[flow].units.push_back(u);
          pending.push_back(u);
        end
      end else if (open_unit != null) begin
        fsr_unit u = open_unit;
        u.blocks[2*u.words] = {u.sync[2*u.words], data[63:0]};
        u.blocks[2*u.words + 1] = {u.sync[2*u.words + 1], data[127:64]};
        if (!parity_ok) u.par_error = 1;
        u.words++;
        if (u.words == u.rows * 2) begin
          close_unit(u, at_cycle);
          open_unit = null;
        end
      end
    endfunction

    function void close_unit(fsr_unit u, int at_cycle);
      fsr_flow fs = flows[u.flow];
      u.closed = 1;
      u.end_edge = at_cycle;
      u.bad = u.cut || u.par_error;
      if (u.bad) begin
        // never delivered, but holds its rows until released
        foreach (fs.units[i]) begin
          if (fs.units[i] == u) begin
            fs.units.delete(i);
            break;
          end
        end
        if (u.admit == ADM_MUST || u.admit == ADM_MAYBE) begin
          fs.adm_upper -= u.rows;
          if (u.admit == ADM_MUST) fs.adm_lower -= u.rows;
          fs.bad_units.push_back(u);
        end
      end
      if (u.admit != ADM_PENDING) account(u);
    endfunction

    // ADMISSION

    function int pops_until(fsr_flow fs, int at_cycle);
      int count = fs.pops;
      for (int i = fs.pop_edges.size() - 1; i >= 0 && fs.pop_edges[i] > at_cycle; i--) count--;
      return count;
    endfunction

    function int bad_rows(fsr_flow fs, int at_cycle, bit upper);
      int rows = 0;
      foreach (fs.bad_units[i]) begin
        fsr_unit b = fs.bad_units[i];
        if (b.header_edge >= at_cycle) continue;
        if (upper && b.end_edge >= at_cycle - RELEASE_SLACK) rows += b.rows;
        // a unit cut by this very header may be released before the admission
        if (!upper && b.admit == ADM_MUST && b.end_edge > at_cycle + ADMIT_AFTER) rows += b.rows;
      end
      return rows;
    endfunction

    // rows that the whole buffer may hold at the header edge, with the unwritten reservations
    function int total_rows_upper(int at_cycle);
      int rows = 16;
      for (int f = 0; f < num_flows; f++) rows += flows[f].adm_upper - pops_until(flows[f], at_cycle - ADMIT_BEFORE) + bad_rows(flows[f], at_cycle, 1);
      return rows;
    endfunction

    function void classify(fsr_unit u);
      fsr_flow fs = flows[u.flow];
      int en = enable_at(u.flow, u.header_edge);
      int occ_upper = fs.adm_upper - pops_until(fs, u.header_edge - ADMIT_BEFORE) + bad_rows(fs, u.header_edge, 1);
      int occ_lower = fs.adm_lower - pops_until(fs, u.header_edge + ADMIT_AFTER) + bad_rows(fs, u.header_edge, 0);
      int bank_safe = page_valid ? BANK_SAFE_READING : BANK_SAFE_IDLE;
      if (occ_lower < 0) occ_lower = 0;
      if (en == 0 || occ_lower + u.rows > FIFO_ROWS) u.admit = ADM_DROP;
      else if (en == 1 && occ_upper + u.rows <= FIFO_ROWS && total_rows_upper(u.header_edge) <= bank_safe) u.admit = ADM_MUST;
      else u.admit = ADM_MAYBE;

      if (u.fate == FATE_ACCEPTED && u.admit == ADM_DROP)
        fail($sformatf("unit %0d of flow %0d was delivered but had to be dropped (enable %0d, rows at least %0d)", u.id, u.flow, en, occ_lower));
      if (u.fate == FATE_DROPPED && u.admit == ADM_MUST)
        fail($sformatf("unit %0d of flow %0d was skipped but had to be admitted (rows at most %0d)", u.id, u.flow, occ_upper));
      if (u.admit == ADM_MUST && !u.bad) begin
        fs.certain++;
        fs.certain_headers.push_back(u.header_edge);
      end
      if (u.admit == ADM_MUST && u.fate == FATE_UNKNOWN) u.fate = FATE_ACCEPTED;
      if (u.admit == ADM_DROP && u.fate == FATE_UNKNOWN) u.fate = FATE_DROPPED;

      if (!u.bad) begin
        if (u.fate != FATE_DROPPED) fs.adm_upper += u.rows;
        if (u.fate == FATE_ACCEPTED) fs.adm_lower += u.rows;
      end else if (u.admit == ADM_MUST || u.admit == ADM_MAYBE) begin
        fs.bad_units.push_back(u);
      end
      if (u.fate == FATE_DROPPED && !u.bad) remove_unit(u);
      if (u.closed) account(u);
    endfunction

    function void remove_unit(fsr_unit u);
      fsr_flow fs = flows[u.flow];
      foreach (fs.units[i]) begin
        if (fs.units[i] == u) begin
          fs.units.delete(i);
          return;
        end
      end
    endfunction

    // counter contribution of a unit, once it is classified and closed
    function void account(fsr_unit u);
      int error_counter;
      if (u.accounted) return;
      u.accounted = 1;
      u.drop_epoch = clear_epoch[CNT_DROP];
      if (u.bad) begin
        error_counter = u.cut ? CNT_CUT : CNT_PAR;
        // a failed unit that was not admitted may or may not count its error as well
        case (u.admit)
          ADM_MUST: add_count(error_counter, 1, 1);
          ADM_DROP: begin
            add_count(CNT_DROP, 1, 1);
            add_count(error_counter, 0, 1);
          end
          default: begin
            add_count(CNT_DROP, 0, 1);
            add_count(error_counter, 0, 1);
          end
        endcase
      end else begin
        if (u.fate == FATE_DROPPED) begin
          add_count(CNT_DROP, 1, 1);
          flows[u.flow].dropped++;
          flows[u.flow].drop_headers.push_back(u.header_edge);
        end else if (u.fate == FATE_UNKNOWN) add_count(CNT_DROP, 0, 1);
      end
    endfunction

    // a unit of unknown fate is now known to be admitted or dropped
    function void resolve(fsr_unit u, fate_t fate);
      fsr_flow fs = flows[u.flow];
      if (u.fate != FATE_UNKNOWN) return;
      u.fate = fate;
      if (u.admit == ADM_PENDING) return;
      // a counter cleared since the unit was counted no longer holds it
      if (fate == FATE_ACCEPTED) begin
        fs.adm_lower += u.rows;
        if (u.accounted && u.drop_epoch == clear_epoch[CNT_DROP]) count_high[CNT_DROP]--;
      end else begin
        fs.adm_upper -= u.rows;
        if (u.accounted) begin
          fs.dropped++;
          fs.drop_headers.push_back(u.header_edge);
        end
        if (u.accounted && u.drop_epoch == clear_epoch[CNT_DROP]) add_count(CNT_DROP, 1, 0);
      end
    endfunction

    // classify every unit whose admission window is behind us
    function void tick(int at_cycle);
      now = at_cycle;
      while (pending.size() > 0 && (pending[0].header_edge + ADMIT_AFTER + 14 <= at_cycle)) begin
        fsr_unit u = pending.pop_front();
        classify(u);
      end
      prune();
    endfunction

    function void settle();
      while (pending.size() > 0) begin
        fsr_unit u = pending.pop_front();
        classify(u);
      end
    endfunction

    function void prune();
      for (int f = 0; f < num_flows; f++) begin
        fsr_flow fs = flows[f];
        while (fs.pop_edges.size() > 64 && fs.pop_edges[0] < now - 400) void'(fs.pop_edges.pop_front());
        while (fs.bad_units.size() > 0 && fs.bad_units[0].closed && fs.bad_units[0].end_edge < now - RELEASE_SLACK - 200) void'(fs.bad_units.pop_front());
      end
    endfunction

    // EGRESS

    function fsr_request request(int t0, int pos);
      fsr_request r = new();
      r.t0 = t0;
      r.pos = pos;
      r.kind = REQ_IDLE;
      r.flow = -1;
      now = t0;
      if (!core_up || t0 < core_up_edge) return r;
      if (t0 - last_taken < 2) begin
        add_count_event(EV_OVERRUN);
        return r;
      end
      r.taken = 1;
      last_taken = t0;
      if (pos >= POSITIONS) begin
        add_count(CNT_POS, 1, 1);
        return r;
      end
      if (pos == 0 && switch_armed && pend) do_switch(t0);
      if (!page_valid) return r;
      begin
        int word = pos / 4;
        int entry_index = pos % 4;
        logic [6:0] entry;
        rate_t rc;
        if (!cal_known[page_act][word]) begin
          fail($sformatf("bench: calendar word %0d of page %0d used but never written", word, page_act));
          return r;
        end
        entry = cal[page_act][word][7*entry_index +: 7];
        if (!entry[6]) return r;
        r.flow = entry[5:0];
        if (r.flow >= num_flows || !rate_known[page_act][r.flow]) begin
          fail($sformatf("bench: position %0d names flow %0d with no rate word", pos, r.flow));
          return r;
        end
        rc = rate_class(rate[page_act][r.flow]);
        if (rc == RATE_GO) r.kind = REQ_GO;
        else if (rc == RATE_FREE) r.kind = REQ_FREE;
        if (rc != RATE_OFF) advance(r);
      end
      return r;
    endfunction

    // acc of an enabled flow moves at every valid position, whether or not a row is sent
    function void advance(fsr_request r);
      int inc;
      int sum;
      inc = known_increment(page_act, r.flow);
      if (inc < 0) acc_known[r.flow] = 0;
      if (!acc_known[r.flow]) return;
      sum = acc[r.flow] + inc;
      r.carry_known = 1;
      r.carry = sum >= 65536;
      acc[r.flow] = sum % 65536;
      r.acc = acc[r.flow];
    endfunction

    function string row_text(logic [65:0] blocks [4]);
      return $sformatf("%017h %017h %017h %017h", blocks[0], blocks[1], blocks[2], blocks[3]);
    endfunction

    function string tag_text(logic [65:0] block);
      return $sformatf("(tag unit %0d flow %0d block %0d)", block[62:48], block[47:42], block[41:38]);
    endfunction

    // Check one burst against the request; returns the number of data blocks
    function int burst(fsr_request r, logic [65:0] blocks [4]);
      bit all_idle = 1;
      bit any_idle = 0;
      fsr_flow fs;
      now = r.t0 + 12;
      foreach (blocks[k]) begin
        if (blocks[k] !== IDLE_BLOCK) all_idle = 0;
        else any_idle = 1;
      end
      if (!all_idle && any_idle) begin
        fail($sformatf("request t0=%0d pos %0d: burst mixes idle and data blocks: %s", r.t0, r.pos, row_text(blocks)));
        return 0;
      end
      if (r.kind == REQ_IDLE) begin
        if (!all_idle) fail($sformatf("request t0=%0d pos %0d (flow %0d): idle burst expected, got %s %s", r.t0, r.pos, r.flow, row_text(blocks), tag_text(blocks[0])));
        idle_bursts++;
        return 0;
      end
      fs = flows[r.flow];
      if (r.carry_known && !r.carry && !all_idle) begin
        fail($sformatf("request t0=%0d pos %0d: flow %0d sends a row but its accumulator (%0d after the visit) does not carry: %s %s", r.t0, r.pos, r.flow, r.acc, row_text(blocks), tag_text(blocks[0])));
        return 4;
      end
      if (all_idle && r.carry_known) begin
        idle_bursts++;
        if (r.carry && must_carry(fs, r.t0))
          fail($sformatf("request t0=%0d pos %0d: flow %0d carries and has committed rows (unit %0d, last word at %0d) but the burst is idle", r.t0, r.pos, r.flow, fs.units[0].id, fs.units[0].end_edge));
        else if (!r.carry && must_carry(fs, r.t0))
          fs.exact_idles++;
        return 0;
      end
      if (r.carry_known) fs.exact_carries++;
      if (all_idle) begin
        idle_bursts++;
        if (r.kind == REQ_GO && must_carry(fs, r.t0)) begin
          fs.misses++;
          if (fs.misses > MISS_ALLOWANCE)
            fail($sformatf("request t0=%0d pos %0d: flow %0d has committed rows (unit %0d, last word at %0d) but the burst is idle", r.t0, r.pos, r.flow, fs.units[0].id, fs.units[0].end_edge));
        end
        return 0;
      end
      // data burst: the flow's next row
      foreach (fs.units[i]) begin
        fsr_unit u = fs.units[i];
        bit match = 1;
        for (int k = 0; k < 4; k++) if (blocks[k] !== u.blocks[4*u.sent_rows + k]) match = 0;
        if (match && u.closed && !u.bad && (u.end_edge <= r.t0) && u.fate != FATE_DROPPED) begin
          for (int j = 0; j < i; j++) resolve(fs.units[j], FATE_DROPPED);
          for (int j = 0; j < i; j++) void'(fs.units.pop_front());
          resolve(u, FATE_ACCEPTED);
          u.sent_rows++;
          fs.pops++;
          fs.pop_edges.push_back(r.t0 + 4);
          if (u.sent_rows == u.rows) begin
            void'(fs.units.pop_front());
            units_delivered++;
          end
          data_bursts++;
          return 4;
        end
        if (match && u.closed && !u.bad && u.end_edge > r.t0) begin
          fail($sformatf("request t0=%0d pos %0d: row %0d of unit %0d (flow %0d) delivered before its last word was taken at %0d", r.t0, r.pos, u.sent_rows, u.id, r.flow, u.end_edge));
          return 4;
        end
        // a unit may only be passed over while it may have been dropped
        if (u.sent_rows > 0 || u.admit == ADM_MUST || u.fate == FATE_ACCEPTED || !u.closed) break;
      end
      if (fs.units.size() == 0)
        fail($sformatf("request t0=%0d pos %0d flow %0d: data burst but the flow has no unit: %s %s", r.t0, r.pos, r.flow, row_text(blocks), tag_text(blocks[0])));
      else
        fail($sformatf("request t0=%0d pos %0d flow %0d: data burst is not the next row (unit %0d row %0d): %s %s", r.t0, r.pos, r.flow, fs.units[0].id, fs.units[0].sent_rows, row_text(blocks), tag_text(blocks[0])));
      return 4;
    endfunction

    // rows of the flow that a carry must take
    function bit must_carry(fsr_flow fs, int t0);
      if (fs.units.size() == 0) return 0;
      if (fs.units[0].sent_rows > 0) return 1;
      foreach (fs.units[i]) begin
        fsr_unit u = fs.units[i];
        if (u.closed && !u.bad && u.fate == FATE_ACCEPTED && u.end_edge <= t0 - COMMIT_SLACK) return 1;
      end
      return 0;
    endfunction

    // END OF TEST

    // rows of the flow that are certainly and possibly still in the buffer
    function void flow_rows(int f, output int low, output int high);
      fsr_flow fs = flows[f];
      low = 0;
      high = 0;
      // a disabled flow is flushed within two scheduler passes
      if (disable_edge[f] >= 0) begin
        if (now - disable_edge[f] >= 600) return;
        foreach (fs.units[i]) if (fs.units[i].closed && fs.units[i].fate != FATE_DROPPED) high += fs.units[i].rows - fs.units[i].sent_rows;
        return;
      end
      foreach (fs.units[i]) begin
        fsr_unit u = fs.units[i];
        if (!u.closed) continue;
        if (u.fate == FATE_ACCEPTED) low += u.rows - u.sent_rows;
        if (u.fate != FATE_DROPPED) high += u.rows - u.sent_rows;
      end
    endfunction

    // After a drain the flow is empty: every unit still waiting was dropped
    function void flow_drained(int f);
      fsr_flow fs = flows[f];
      while (fs.units.size() > 0) begin
        fsr_unit u = fs.units.pop_front();
        if (!u.closed) continue;
        if (u.fate == FATE_ACCEPTED) fail($sformatf("unit %0d of flow %0d was admitted but never delivered (%0d of %0d rows)", u.id, f, u.sent_rows, u.rows));
        else resolve(u, FATE_DROPPED);
      end
    endfunction

  endclass

endpackage
