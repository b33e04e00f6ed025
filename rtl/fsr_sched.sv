// Phase update scheduler that runs the rate loop of one flow per clk_div4 cycle.
module fsr_sched #(
  parameter int NUM_FLOWS = 64
) (
  input  logic        clk_div4,
  input  logic        rst,
  input  logic        scan_en,   // test enable of the clock gates

  // CORE PAGE STATE
  input  logic        page_valid,
  input  logic        page_act,
  input  logic        pend,
  input  logic        pend_page,

  // QUEUE CONTROL
  input  logic [3:0]  fill_snap,
  output logic [5:0]  sched_flow,

  // RESULTS
  output logic        res_valid,
  output logic [5:0]  res_flow,
  output logic [15:0] res_inc_a,
  output logic [15:0] res_inc_b,
  output logic        res_va,
  output logic        res_vb,
  output logic        res_en_a,
  output logic        res_en_b,
  output logic        sched_ready,
  output logic        sched_busy_a,
  output logic        sched_busy_b,

  // CONFIG AGENT RATE PORT
  input  logic        rate_ce,
  input  logic        rate_we,
  input  logic        rate_page,
  input  logic [5:0]  rate_addr,
  input  logic [27:0] rate_wdata,
  output logic [27:0] rate_rdata
);

  localparam int COUNT_WIDTH = $clog2(NUM_FLOWS + 2);

  // Rate word: [15:0] base, [19:16] target fill, [22:20] gain, [23] enable.
  function automatic logic [15:0] loop_filter(input logic [22:0] word, input logic [3:0] fill);
    logic [4:0]  diff;
    logic [3:0]  shift;
    logic [17:0] delta;
    logic [17:0] total;
    diff = {1'b0, fill} - {1'b0, word[19:16]};
    shift = {1'b0, word[22:20]} + 4'd4;
    delta = {{13{diff[4]}}, diff} << shift;
    total = {2'b00, word[15:0]} + delta;
    if (total[17]) begin
      loop_filter = 16'h0000;
    end else if (total[16]) begin
      loop_filter = 16'hFFFF;
    end else begin
      loop_filter = total[15:0];
    end
  endfunction

  // VISIT COUNTER
  logic [5:0] visit;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      visit <= '0;
    end else if (visit == 6'(NUM_FLOWS - 1)) begin
      visit <= '0;
    end else begin
      visit <= visit + 6'd1;
    end
  end

  assign sched_flow = visit;

  // PAGE STATE COPY
  logic copy_valid;
  logic copy_act;
  logic copy_pend;
  logic copy_pend_page;
  logic read_a;
  logic read_b;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      copy_valid <= 1'b0;
      copy_act <= 1'b0;
      copy_pend <= 1'b0;
      copy_pend_page <= 1'b0;
    end else begin
      copy_valid <= page_valid;
      copy_act <= page_act;
      copy_pend <= pend;
      copy_pend_page <= pend_page;
    end
  end

  assign read_a = (copy_valid & ~copy_act) | (copy_pend & ~copy_pend_page);
  assign read_b = (copy_valid & copy_act) | (copy_pend & copy_pend_page);

  assign sched_busy_a = read_a;
  assign sched_busy_b = read_b;

  // RATE RAMS
  logic        rate_a_ce;
  logic        rate_a_we;
  logic [5:0]  rate_a_addr;
  logic [27:0] rate_a_rdata;
  logic        rate_b_ce;
  logic        rate_b_we;
  logic [5:0]  rate_b_addr;
  logic [27:0] rate_b_rdata;
  logic        agent_page;

  // The core reset forces clk_div4 edges at any phase, so the enables are held low while it is
  // asserted and the multicycle paths into the macros are never taken early.
  assign rate_a_ce = ~rst & (read_a | (rate_ce & ~rate_page));
  assign rate_a_we = ~read_a & rate_we;
  assign rate_a_addr = read_a ? visit : rate_addr;

  assign rate_b_ce = ~rst & (read_b | (rate_ce & rate_page));
  assign rate_b_we = ~read_b & rate_we;
  assign rate_b_addr = read_b ? visit : rate_addr;

  fsr_sram_64x28 u_rate_a (
    .clk   (clk_div4),
    .ce    (rate_a_ce),
    .we    (rate_a_we),
    .addr  (rate_a_addr),
    .wdata (rate_wdata),
    .rdata (rate_a_rdata)
  );

  fsr_sram_64x28 u_rate_b (
    .clk   (clk_div4),
    .ce    (rate_b_ce),
    .we    (rate_b_we),
    .addr  (rate_b_addr),
    .wdata (rate_wdata),
    .rdata (rate_b_rdata)
  );

  // The agent samples rate_rdata one clk_core cycle after the macro edge.
  always_ff @(posedge clk_div4) begin
    agent_page <= rate_page;
  end

  assign rate_rdata = agent_page ? rate_b_rdata : rate_a_rdata;

  // READ TRACKING
  logic [5:0] read_flow;
  logic       read_va;
  logic       read_vb;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      read_va <= 1'b0;
      read_vb <= 1'b0;
    end else begin
      read_va <= read_a;
      read_vb <= read_b;
    end
  end

  always_ff @(posedge clk_div4) begin
    read_flow <= visit;
  end

  // LOOP FILTER RESULTS
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_flow <= '0;
      res_va <= 1'b0;
      res_vb <= 1'b0;
    end else begin
      res_valid <= read_va | read_vb;
      res_flow <= read_flow;
      res_va <= read_va;
      res_vb <= read_vb;
    end
  end

  // PAGE RESULT GATES
  logic gclk_res_a;
  logic gclk_res_b;
  logic res_load_a;
  logic res_load_b;

  assign res_load_a = rst | read_va;
  assign res_load_b = rst | read_vb;

  fsr_icg u_icg_res_a (
    .clk     (clk_div4),
    .en      (res_load_a),
    .test_en (scan_en),
    .gclk    (gclk_res_a)
  );

  always_ff @(posedge gclk_res_a) begin
    if (rst) begin
      res_inc_a <= '0;
      res_en_a <= 1'b0;
    end else begin
      res_inc_a <= loop_filter(rate_a_rdata[22:0], fill_snap);
      res_en_a <= rate_a_rdata[23];
    end
  end

  fsr_icg u_icg_res_b (
    .clk     (clk_div4),
    .en      (res_load_b),
    .test_en (scan_en),
    .gclk    (gclk_res_b)
  );

  always_ff @(posedge gclk_res_b) begin
    if (rst) begin
      res_inc_b <= '0;
      res_en_b <= 1'b0;
    end else begin
      res_inc_b <= loop_filter(rate_b_rdata[22:0], fill_snap);
      res_en_b <= rate_b_rdata[23];
    end
  end

  // READY FOR A SWITCH
  // The count restarts whenever the request changes, so the last flow's result is written before sched_ready.
  logic [COUNT_WIDTH-1:0] ready_count;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      ready_count <= '0;
      sched_ready <= 1'b0;
    end else if (!pend || !copy_pend || pend_page != copy_pend_page) begin
      ready_count <= '0;
      sched_ready <= 1'b0;
    end else if (ready_count == COUNT_WIDTH'(NUM_FLOWS + 1)) begin
      sched_ready <= 1'b1;
    end else begin
      ready_count <= ready_count + 1'b1;
    end
  end

endmodule
