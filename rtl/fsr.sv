// Fine-grain slot restorer for one 100G line port.
module fsr #(
  parameter int NUM_FLOWS = 64
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INGRESS
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_parity,
  output logic         in_ready,

  // EGRESS
  input  logic         eg_req_valid,
  input  logic [7:0]   eg_req_pos,
  output logic         eg_valid,
  output logic         eg_first,
  output logic [131:0] eg_data,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,  // not used, every transfer is taken alone
  input  logic [3:0]   ahb_hprot,   // not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement, which connects scan_in and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // CLOCKS AND RESET
  logic       clk_div2;
  logic       clk_div4;
  logic       rst;
  logic [1:0] phase;
  logic       core_run;

  fsr_clkgen u_clkgen (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst        (rst),
    .phase      (phase),
    .core_run   (core_run)
  );

  // INGRESS UNPACKER
  logic         hdr_valid;
  logic [5:0]   hdr_flow;
  logic [2:0]   hdr_rows;
  logic [31:0]  hdr_sync;
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_parity;
  logic         word_last;
  logic         word_bad;
  logic         unit_cut;
  logic         wq_space;
  logic         ev_hdr;
  logic         ev_cut;

  fsr_unpack #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_unpack (
    .clk_core    (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .core_run    (core_run),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .in_parity   (in_parity),
    .in_ready    (in_ready),
    .hdr_valid   (hdr_valid),
    .hdr_flow    (hdr_flow),
    .hdr_rows    (hdr_rows),
    .hdr_sync    (hdr_sync),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_parity (word_parity),
    .word_last   (word_last),
    .word_bad    (word_bad),
    .unit_cut    (unit_cut),
    .wq_space    (wq_space),
    .ev_hdr      (ev_hdr),
    .ev_cut      (ev_cut)
  );

  // WRITE GEARBOX
  logic         adm_req;
  logic [5:0]   adm_flow;
  logic [2:0]   adm_rows;
  logic         adm_ok;
  logic         wq_valid;
  logic         wq_kind;
  logic [5:0]   wq_flow;
  logic [2:0]   wq_rows;
  logic         wq_last;
  logic         wq_ok;
  logic [289:0] wq_data;
  logic         wq_pop;
  logic         ev_par;
  logic         ev_drop;

  fsr_wgear u_wgear (
    .clk_core    (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_flow    (hdr_flow),
    .hdr_rows    (hdr_rows),
    .hdr_sync    (hdr_sync),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_parity (word_parity),
    .word_last   (word_last),
    .word_bad    (word_bad),
    .unit_cut    (unit_cut),
    .wq_space    (wq_space),
    .adm_req     (adm_req),
    .adm_flow    (adm_flow),
    .adm_rows    (adm_rows),
    .adm_ok      (adm_ok),
    .wq_valid    (wq_valid),
    .wq_kind     (wq_kind),
    .wq_flow     (wq_flow),
    .wq_rows     (wq_rows),
    .wq_last     (wq_last),
    .wq_ok       (wq_ok),
    .wq_data     (wq_data),
    .wq_pop      (wq_pop),
    .ev_par      (ev_par),
    .ev_drop     (ev_drop)
  );

  // QUEUE CONTROL
  logic [7:0]  next_free0;
  logic [7:0]  next_free1;
  logic        more_free_bank;
  logic        alloc_valid;
  logic        alloc_bank;
  logic [7:0]  alloc_row;
  logic [5:0]  alloc_flow;
  logic        alloc_last_ok;
  logic [2:0]  alloc_unit_rows;
  logic        rel_valid;
  logic [5:0]  rel_flow;
  logic [2:0]  rel_unit_rows;
  logic        walker_busy;
  logic        look_valid;
  logic [5:0]  look_flow;
  logic        look_nonempty;
  logic        look_bank;
  logic [7:0]  look_row;
  logic        look_en;
  logic        pop_valid;
  logic [5:0]  pop_flow;
  logic [3:0]  fill_snap;
  logic [5:0]  sched_flow;
  logic [5:0]  stat_flow;
  logic [3:0]  stat_ccnt;
  logic [3:0]  stat_rcnt;
  logic        stat_en;

  // PAGE STATE AND SCHEDULER RESULTS
  logic        page_valid;
  logic        page_act;
  logic        pend;
  logic        pend_page;
  logic        res_valid;
  logic [5:0]  res_flow;
  logic [15:0] res_inc_a;
  logic [15:0] res_inc_b;
  logic        res_va;
  logic        res_vb;
  logic        res_en_a;
  logic        res_en_b;
  logic        sched_ready;
  logic        sched_busy_a;
  logic        sched_busy_b;

  fsr_qctl #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_qctl (
    .clk_core        (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .phase           (phase),
    .page_valid      (page_valid),
    .page_act        (page_act),
    .pend            (pend),
    .pend_page       (pend_page),
    .adm_req         (adm_req),
    .adm_flow        (adm_flow),
    .adm_rows        (adm_rows),
    .adm_ok          (adm_ok),
    .next_free0      (next_free0),
    .next_free1      (next_free1),
    .more_free_bank  (more_free_bank),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_row       (alloc_row),
    .alloc_flow      (alloc_flow),
    .alloc_last_ok   (alloc_last_ok),
    .alloc_unit_rows (alloc_unit_rows),
    .rel_valid       (rel_valid),
    .rel_flow        (rel_flow),
    .rel_unit_rows   (rel_unit_rows),
    .walker_busy     (walker_busy),
    .look_valid      (look_valid),
    .look_flow       (look_flow),
    .look_nonempty   (look_nonempty),
    .look_bank       (look_bank),
    .look_row        (look_row),
    .look_en         (look_en),
    .pop_valid       (pop_valid),
    .pop_flow        (pop_flow),
    .res_valid       (res_valid),
    .res_flow        (res_flow),
    .res_en_a        (res_en_a),
    .res_en_b        (res_en_b),
    .res_va          (res_va),
    .res_vb          (res_vb),
    .fill_snap       (fill_snap),
    .sched_flow      (sched_flow),
    .stat_flow       (stat_flow),
    .stat_ccnt       (stat_ccnt),
    .stat_rcnt       (stat_rcnt),
    .stat_en         (stat_en)
  );

  // BUFFER
  logic         rd_req;
  logic         rd_bank;
  logic [7:0]   rd_row;
  logic [289:0] rd_row_data;

  fsr_buffer u_buffer (
    .clk_core        (clk_core),
    .clk_div2        (clk_div2),
    .rst             (rst),
    .scan_en         (scan_en),
    .phase           (phase),
    .wq_valid        (wq_valid),
    .wq_kind         (wq_kind),
    .wq_flow         (wq_flow),
    .wq_rows         (wq_rows),
    .wq_last         (wq_last),
    .wq_ok           (wq_ok),
    .wq_data         (wq_data),
    .wq_pop          (wq_pop),
    .next_free0      (next_free0),
    .next_free1      (next_free1),
    .more_free_bank  (more_free_bank),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_row       (alloc_row),
    .alloc_flow      (alloc_flow),
    .alloc_last_ok   (alloc_last_ok),
    .alloc_unit_rows (alloc_unit_rows),
    .rel_valid       (rel_valid),
    .rel_flow        (rel_flow),
    .rel_unit_rows   (rel_unit_rows),
    .walker_busy     (walker_busy),
    .rd_req          (rd_req),
    .rd_bank         (rd_bank),
    .rd_row          (rd_row),
    .rd_row_data     (rd_row_data)
  );

  // SCHEDULER
  logic        rate_ce;
  logic        rate_we;
  logic        rate_page;
  logic [5:0]  rate_addr;
  logic [27:0] rate_wdata;
  logic [27:0] rate_rdata;

  fsr_sched #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_sched (
    .clk_div4     (clk_div4),
    .rst          (rst),
    .scan_en      (scan_en),
    .page_valid   (page_valid),
    .page_act     (page_act),
    .pend         (pend),
    .pend_page    (pend_page),
    .fill_snap    (fill_snap),
    .sched_flow   (sched_flow),
    .res_valid    (res_valid),
    .res_flow     (res_flow),
    .res_inc_a    (res_inc_a),
    .res_inc_b    (res_inc_b),
    .res_va       (res_va),
    .res_vb       (res_vb),
    .res_en_a     (res_en_a),
    .res_en_b     (res_en_b),
    .sched_ready  (sched_ready),
    .sched_busy_a (sched_busy_a),
    .sched_busy_b (sched_busy_b),
    .rate_ce      (rate_ce),
    .rate_we      (rate_we),
    .rate_page    (rate_page),
    .rate_addr    (rate_addr),
    .rate_wdata   (rate_wdata),
    .rate_rdata   (rate_rdata)
  );

  // EGRESS REFILL
  logic        cal_ce;
  logic        cal_we;
  logic        cal_page;
  logic [5:0]  cal_addr;
  logic [27:0] cal_wdata;
  logic [27:0] cal_rdata;
  logic        sw_req;
  logic        sw_page;
  logic        ev_switch;
  logic        ev_rderr;
  logic        ev_pos;
  logic        ev_ovr;

  fsr_refill #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_refill (
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_run      (core_run),
    .phase         (phase),
    .eg_req_valid  (eg_req_valid),
    .eg_req_pos    (eg_req_pos),
    .eg_valid      (eg_valid),
    .eg_first      (eg_first),
    .eg_data       (eg_data),
    .look_valid    (look_valid),
    .look_flow     (look_flow),
    .look_nonempty (look_nonempty),
    .look_bank     (look_bank),
    .look_row      (look_row),
    .look_en       (look_en),
    .pop_valid     (pop_valid),
    .pop_flow      (pop_flow),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_row_data   (rd_row_data),
    .res_valid     (res_valid),
    .res_flow      (res_flow),
    .res_inc_a     (res_inc_a),
    .res_inc_b     (res_inc_b),
    .res_va        (res_va),
    .res_vb        (res_vb),
    .sched_ready   (sched_ready),
    .page_valid    (page_valid),
    .page_act      (page_act),
    .pend          (pend),
    .pend_page     (pend_page),
    .cal_ce        (cal_ce),
    .cal_we        (cal_we),
    .cal_page      (cal_page),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_rdata     (cal_rdata),
    .sw_req        (sw_req),
    .sw_page       (sw_page),
    .ev_switch     (ev_switch),
    .ev_rderr      (ev_rderr),
    .ev_pos        (ev_pos),
    .ev_ovr        (ev_ovr)
  );

  // AHB PORT AND CONFIG AGENT
  fsr_ahb #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .clk_core      (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
    .page_valid    (page_valid),
    .page_act      (page_act),
    .pend          (pend),
    .pend_page     (pend_page),
    .sched_ready   (sched_ready),
    .sched_busy_a  (sched_busy_a),
    .sched_busy_b  (sched_busy_b),
    .sw_req        (sw_req),
    .sw_page       (sw_page),
    .cal_ce        (cal_ce),
    .cal_we        (cal_we),
    .cal_page      (cal_page),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_rdata     (cal_rdata),
    .rate_ce       (rate_ce),
    .rate_we       (rate_we),
    .rate_page     (rate_page),
    .rate_addr     (rate_addr),
    .rate_wdata    (rate_wdata),
    .rate_rdata    (rate_rdata),
    .stat_flow     (stat_flow),
    .stat_ccnt     (stat_ccnt),
    .stat_rcnt     (stat_rcnt),
    .stat_en       (stat_en),
    .ev_switch     (ev_switch),
    .ev_drop       (ev_drop),
    .ev_hdr        (ev_hdr),
    .ev_par        (ev_par),
    .ev_cut        (ev_cut),
    .ev_rderr      (ev_rderr),
    .ev_pos        (ev_pos),
    .ev_ovr        (ev_ovr)
  );

endmodule
