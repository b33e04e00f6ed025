// Write gearbox that packs the words of an admitted unit into buffer rows and queues them.
module fsr_wgear (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         scan_en,   // test enable of the clock gates

  // UNPACKER
  input  logic         hdr_valid,
  input  logic [5:0]   hdr_flow,
  input  logic [2:0]   hdr_rows,
  input  logic [31:0]  hdr_sync,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [7:0]   word_parity,
  input  logic         word_last,
  input  logic         word_bad,
  input  logic         unit_cut,
  output logic         wq_space,

  // ADMISSION
  output logic         adm_req,
  output logic [5:0]   adm_flow,
  output logic [2:0]   adm_rows,
  input  logic         adm_ok,

  // WRITE QUEUE HEAD
  output logic         wq_valid,
  output logic         wq_kind,
  output logic [5:0]   wq_flow,
  output logic [2:0]   wq_rows,
  output logic         wq_last,
  output logic         wq_ok,
  output logic [289:0] wq_data,
  input  logic         wq_pop,

  // EVENTS
  output logic         ev_par,
  output logic         ev_drop
);

  localparam int DEPTH = 4;

  // ADMISSION REQUEST
  assign adm_req = hdr_valid;
  assign adm_flow = hdr_flow;
  assign adm_rows = hdr_rows;

  // OPEN UNIT
  logic         unit_wait;      // admission answer due in this cycle
  logic         unit_admitted;
  logic         admitted;
  logic [5:0]   unit_flow;
  logic [2:0]   unit_rows;
  logic [31:0]  unit_sync;      // sync headers of the rows still to come
  logic         unit_bad;
  logic         half;           // first word of a row is held
  logic [127:0] half_data;
  logic [7:0]   half_parity;

  assign admitted = unit_wait ? adm_ok : unit_admitted;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      unit_wait <= 1'b0;
      unit_admitted <= 1'b0;
    end else begin
      unit_wait <= hdr_valid;
      unit_admitted <= admitted & !hdr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hdr_valid) begin
      unit_bad <= 1'b0;
      half <= 1'b0;
    end else if (word_valid) begin
      unit_bad <= unit_bad | word_bad;
      half <= !half;
    end
  end

  // UNIT HEADER
  logic gclk_unit;
  logic gclk_sync;

  fsr_icg u_icg_unit (
    .clk     (clk_core),
    .en      (hdr_valid),
    .test_en (scan_en),
    .gclk    (gclk_unit)
  );

  always_ff @(posedge gclk_unit) begin
    unit_flow <= hdr_flow;
    unit_rows <= hdr_rows;
  end

  fsr_icg u_icg_sync (
    .clk     (clk_core),
    .en      (hdr_valid | (word_valid & half)),
    .test_en (scan_en),
    .gclk    (gclk_sync)
  );

  always_ff @(posedge gclk_sync) begin
    if (hdr_valid) begin
      unit_sync <= hdr_sync;
    end else begin
      unit_sync <= {8'd0, unit_sync[31:8]};
    end
  end

  // FIRST WORD OF A ROW
  // One gate for every two 16-bit lanes and their parity bits.
  for (genvar l = 0; l < 4; l++) begin : g_half
    logic gclk_half;

    fsr_icg u_icg_half (
      .clk     (clk_core),
      .en      (word_valid & !half),
      .test_en (scan_en),
      .gclk    (gclk_half)
    );

    always_ff @(posedge gclk_half) begin
      half_data[32 * l +: 32] <= word_data[32 * l +: 32];
      half_parity[2 * l +: 2] <= word_parity[2 * l +: 2];
    end
  end

  // NEW ENTRY
  // A cut-short unit that was admitted leaves a discard marker behind its written rows.
  logic         push_row;
  logic         push_discard;
  logic         push;
  logic         entry_ok;

  assign push_row = word_valid & half & admitted;
  assign push_discard = unit_cut & admitted;
  assign push = push_row | push_discard;
  assign entry_ok = !(unit_bad | word_bad);

  // WRITE QUEUE
  // Packed, so that synthesis keeps them as flops when each entry is written under its own
  // clock gates.
  logic [DEPTH-1:0]          q_kind;
  logic [DEPTH-1:0][5:0]     q_flow;
  logic [DEPTH-1:0][2:0]     q_rows;
  logic [DEPTH-1:0]          q_last;
  logic [DEPTH-1:0]          q_ok;
  logic [DEPTH-1:0][255:0]   q_word;   // second and first word of the row
  logic [DEPTH-1:0][15:0]    q_par;    // parity of the second and the first word
  logic [DEPTH-1:0][7:0]     q_sync;
  logic [1:0]                write_ptr;
  logic [1:0]                read_ptr;
  logic [2:0]                count;
  logic [2:0]                count_next;
  logic [255:0]              push_word;
  logic [15:0]               push_par;

  assign push_word = {word_data, half_data};
  assign push_par = {word_parity, half_parity};

  // Each entry has eight gates of 32 word bits, one for the parity and one for the rest of
  // the side word and the control bits, all on the same enable.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic gclk_side;
    logic gclk_par;

    assign load = push & (write_ptr == 2'(e));

    fsr_icg u_icg_side (
      .clk     (clk_core),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk_side)
    );

    always_ff @(posedge gclk_side) begin
      q_kind[e] <= push_discard;
      q_flow[e] <= unit_flow;
      q_rows[e] <= unit_rows;
      q_last[e] <= word_last;
      q_ok[e] <= entry_ok;
      q_sync[e] <= unit_sync[7:0];
    end

    fsr_icg u_icg_par (
      .clk     (clk_core),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk_par)
    );

    always_ff @(posedge gclk_par) begin
      q_par[e] <= push_par;
    end

    for (genvar c = 0; c < 8; c++) begin : g_word
      logic gclk_word;

      fsr_icg u_icg_word (
        .clk     (clk_core),
        .en      (load),
        .test_en (scan_en),
        .gclk    (gclk_word)
      );

      always_ff @(posedge gclk_word) begin
        q_word[e][32 * c +: 32] <= push_word[32 * c +: 32];
      end
    end
  end

  assign count_next = count + 3'(push) - 3'(wq_pop);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(wq_pop);
      count <= count_next;
    end
  end

  assign wq_space = count_next <= 3'd1;
  assign wq_valid = count != 3'd0;
  assign wq_kind = q_kind[read_ptr];
  assign wq_flow = q_flow[read_ptr];
  assign wq_rows = q_rows[read_ptr];
  assign wq_last = q_last[read_ptr];
  assign wq_ok = q_ok[read_ptr];
  // The side word is {flow, parity of both words, lane-valid 4'b1111, sync}. The flow is
  // the entry's own and the lane-valid bits are constant, so neither is stored twice.
  assign wq_data = {q_flow[read_ptr], q_par[read_ptr], 4'b1111, q_sync[read_ptr], q_word[read_ptr]};

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ev_par <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_par <= word_valid & word_last & !entry_ok;
      ev_drop <= unit_wait & !adm_ok;
    end
  end

endmodule
