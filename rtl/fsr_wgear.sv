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
      unit_flow <= hdr_flow;
      unit_rows <= hdr_rows;
      unit_sync <= hdr_sync;
      unit_bad <= 1'b0;
      half <= 1'b0;
    end else if (word_valid) begin
      unit_bad <= unit_bad | word_bad;
      half <= !half;
      if (half) begin
        unit_sync <= {8'd0, unit_sync[31:8]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid && !half) begin
      half_data <= word_data;
      half_parity <= word_parity;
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
  logic               q_kind [DEPTH];
  logic [5:0]         q_flow [DEPTH];
  logic [2:0]         q_rows [DEPTH];
  logic               q_last [DEPTH];
  logic               q_ok [DEPTH];
  logic [255:0]       q_word [DEPTH];   // second and first word of the row
  logic [15:0]        q_par [DEPTH];    // parity of the second and the first word
  logic [7:0]         q_sync [DEPTH];
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [2:0]         count;
  logic [2:0]         count_next;

  always_ff @(posedge clk_core) begin
    if (push) begin
      q_kind[write_ptr] <= push_discard;
      q_flow[write_ptr] <= unit_flow;
      q_rows[write_ptr] <= unit_rows;
      q_last[write_ptr] <= word_last;
      q_ok[write_ptr] <= entry_ok;
      q_word[write_ptr] <= {word_data, half_data};
      q_par[write_ptr] <= {word_parity, half_parity};
      q_sync[write_ptr] <= unit_sync[7:0];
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
