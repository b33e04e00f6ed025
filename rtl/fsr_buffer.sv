// Row buffer of two SRAM banks on clk_div2, with its write stage and read capture on clk_core.
module fsr_buffer (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         rst,
  input  logic         scan_en,   // test enable of the clock gates
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   phase,  // only bit 0 marks the clk_div2 phase
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE QUEUE HEAD
  input  logic         wq_valid,
  input  logic         wq_kind,
  input  logic [5:0]   wq_flow,
  input  logic [2:0]   wq_rows,
  input  logic         wq_last,
  input  logic         wq_ok,
  input  logic [289:0] wq_data,
  output logic         wq_pop,

  // QUEUE CONTROL
  input  logic [7:0]   next_free0,
  input  logic [7:0]   next_free1,
  input  logic         more_free_bank,
  input  logic         walker_busy,
  output logic         alloc_valid,
  output logic         alloc_bank,
  output logic [7:0]   alloc_row,
  output logic [5:0]   alloc_flow,
  output logic         alloc_last_ok,
  output logic [2:0]   alloc_unit_rows,
  output logic         rel_valid,
  output logic [5:0]   rel_flow,
  output logic [2:0]   rel_unit_rows,

  // REFILL READ
  input  logic         rd_req,
  input  logic         rd_bank,
  input  logic [7:0]   rd_row,
  output logic [289:0] rd_row_data
);

  logic div2_last;

  assign div2_last = phase[0];

  // WRITE STAGE
  // The row register changes only at clk_core edges that are also clk_div2 edges, so the
  // macros' wd_in pins hold for a whole clk_div2 period (multicycle 2 from clk_core).
  logic         write_valid;
  logic         write_kind;
  logic [5:0]   write_flow;
  logic [2:0]   write_rows;
  logic         write_last;
  logic         write_ok;
  logic [255:0] write_word;
  logic [15:0]  write_par;
  logic [7:0]   write_sync;
  logic [289:0] write_data;
  logic         entry_write;
  logic         entry_release;
  logic         release_go;
  logic         stage_free;

  assign entry_write = write_valid & !write_kind & !(write_last & !write_ok);
  assign entry_release = write_valid & !entry_write;
  assign release_go = entry_release & !walker_busy;
  assign stage_free = !write_valid | entry_write | release_go;
  assign wq_pop = div2_last & stage_free & wq_valid & !walker_busy & !release_go;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (div2_last && stage_free) begin
      write_valid <= wq_pop;
    end
  end

  // WRITE ROW GATES
  // The row has no reset, so its gates take wq_pop alone. Each half payload lane has its own
  // gate along the bank column.
  for (genvar cluster = 0; cluster < 8; cluster++) begin : g_write_lane
    logic gclk;

    fsr_icg u_icg_write (
      .clk     (clk_core),
      .en      (wq_pop),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      write_word[32 * cluster +: 32] <= wq_data[32 * cluster +: 32];
    end
  end

  logic gclk_write_side;
  logic gclk_write_control;

  fsr_icg u_icg_write_side (
    .clk     (clk_core),
    .en      (wq_pop),
    .test_en (scan_en),
    .gclk    (gclk_write_side)
  );

  always_ff @(posedge gclk_write_side) begin
    write_sync <= wq_data[263:256];
    write_par <= wq_data[283:268];
  end

  fsr_icg u_icg_write_control (
    .clk     (clk_core),
    .en      (wq_pop),
    .test_en (scan_en),
    .gclk    (gclk_write_control)
  );

  always_ff @(posedge gclk_write_control) begin
    write_kind <= wq_kind;
    write_flow <= wq_flow;
    write_rows <= wq_rows;
    write_last <= wq_last;
    write_ok <= wq_ok;
  end

  // The side word's flow is the stage's own and its lane-valid bits are constant, so
  // neither is held in a second register.
  assign write_data = {write_flow, write_par, 4'b1111, write_sync, write_word};

  // BANK CHOICE
  // The read of the coming clk_div2 edge takes its bank first, and the write takes the other.
  logic write_bank;

  assign write_bank = rd_req ? !rd_bank : more_free_bank;

  assign alloc_valid = div2_last & entry_write;
  assign alloc_bank = write_bank;
  assign alloc_row = write_bank ? next_free1 : next_free0;
  assign alloc_flow = write_flow;
  assign alloc_last_ok = write_last & write_ok;
  assign alloc_unit_rows = write_rows;

  assign rel_valid = div2_last & release_go;
  assign rel_flow = write_flow;
  assign rel_unit_rows = write_rows;

  // MACRO PINS
  logic         read0;
  logic         read1;
  logic         write0;
  logic         write1;
  logic         bank0_ce;
  logic         bank1_ce;
  logic [7:0]   bank0_addr;
  logic [7:0]   bank1_addr;
  logic [289:0] bank0_rdata;
  logic [289:0] bank1_rdata;

  assign read0 = rd_req & !rd_bank;
  assign read1 = rd_req & rd_bank;
  assign write0 = entry_write & !write_bank;
  assign write1 = entry_write & write_bank;
  // Held low in the core reset, whose forced clk_div2 edges would cut the row's multicycle short.
  assign bank0_ce = ~rst & (read0 | write0);
  assign bank1_ce = ~rst & (read1 | write1);
  assign bank0_addr = read0 ? rd_row : next_free0;
  assign bank1_addr = read1 ? rd_row : next_free1;

  // BANK 0
  fsr_sram_256x64 u_bank0_data0 (
    .clk   (clk_div2),
    .ce    (bank0_ce),
    .we    (write0),
    .addr  (bank0_addr),
    .wdata (write_data[63:0]),
    .rdata (bank0_rdata[63:0])
  );

  fsr_sram_256x64 u_bank0_data1 (
    .clk   (clk_div2),
    .ce    (bank0_ce),
    .we    (write0),
    .addr  (bank0_addr),
    .wdata (write_data[127:64]),
    .rdata (bank0_rdata[127:64])
  );

  fsr_sram_256x64 u_bank0_data2 (
    .clk   (clk_div2),
    .ce    (bank0_ce),
    .we    (write0),
    .addr  (bank0_addr),
    .wdata (write_data[191:128]),
    .rdata (bank0_rdata[191:128])
  );

  fsr_sram_256x64 u_bank0_data3 (
    .clk   (clk_div2),
    .ce    (bank0_ce),
    .we    (write0),
    .addr  (bank0_addr),
    .wdata (write_data[255:192]),
    .rdata (bank0_rdata[255:192])
  );

  fsr_sram_256x34 u_bank0_side (
    .clk   (clk_div2),
    .ce    (bank0_ce),
    .we    (write0),
    .addr  (bank0_addr),
    .wdata (write_data[289:256]),
    .rdata (bank0_rdata[289:256])
  );

  // BANK 1
  fsr_sram_256x64 u_bank1_data0 (
    .clk   (clk_div2),
    .ce    (bank1_ce),
    .we    (write1),
    .addr  (bank1_addr),
    .wdata (write_data[63:0]),
    .rdata (bank1_rdata[63:0])
  );

  fsr_sram_256x64 u_bank1_data1 (
    .clk   (clk_div2),
    .ce    (bank1_ce),
    .we    (write1),
    .addr  (bank1_addr),
    .wdata (write_data[127:64]),
    .rdata (bank1_rdata[127:64])
  );

  fsr_sram_256x64 u_bank1_data2 (
    .clk   (clk_div2),
    .ce    (bank1_ce),
    .we    (write1),
    .addr  (bank1_addr),
    .wdata (write_data[191:128]),
    .rdata (bank1_rdata[191:128])
  );

  fsr_sram_256x64 u_bank1_data3 (
    .clk   (clk_div2),
    .ce    (bank1_ce),
    .we    (write1),
    .addr  (bank1_addr),
    .wdata (write_data[255:192]),
    .rdata (bank1_rdata[255:192])
  );

  fsr_sram_256x34 u_bank1_side (
    .clk   (clk_div2),
    .ce    (bank1_ce),
    .we    (write1),
    .addr  (bank1_addr),
    .wdata (write_data[289:256]),
    .rdata (bank1_rdata[289:256])
  );

  // READ CAPTURE
  // Macro outputs are taken two clk_core edges after the clk_div2 edge of the read (multicycle 2).
  // The capture register then holds until the next read's capture, never earlier than t0+9, so
  // a read of either phase is presented in the cycle after edge t0+8.
  logic read_wait1;
  logic read_wait2;
  logic read_bank;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_wait1 <= 1'b0;
      read_wait2 <= 1'b0;
    end else begin
      read_wait1 <= div2_last & rd_req;
      read_wait2 <= read_wait1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (div2_last && rd_req) begin
      read_bank <= rd_bank;
    end
  end

  // READ CAPTURE GATES
  // The capture has no reset, so its gates take read_wait2 alone.
  logic [289:0] capture_data;

  assign capture_data = read_bank ? bank1_rdata : bank0_rdata;

  for (genvar cluster = 0; cluster < 8; cluster++) begin : g_capture_lane
    logic gclk;

    fsr_icg u_icg_capture (
      .clk     (clk_core),
      .en      (read_wait2),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      rd_row_data[32 * cluster +: 32] <= capture_data[32 * cluster +: 32];
    end
  end

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_capture_side
    logic gclk;

    fsr_icg u_icg_capture (
      .clk     (clk_core),
      .en      (read_wait2),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      rd_row_data[256 + 17 * cluster +: 17] <= capture_data[256 + 17 * cluster +: 17];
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
  // The write row changes only at clk_div2 edges, so wd_in holds for a whole clk_div2 period.
  // The capture loads at the clk_div2 edge after its read's macro edge, before the macro output moves.
  write_row_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(div2_last) |-> $stable(write_data));
  read_wait2_on_div2_last: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) read_wait2 |-> div2_last);
  read_capture_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(read_wait2) |-> $stable(rd_row_data));
  `endif

endmodule
