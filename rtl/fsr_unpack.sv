// Ingress port that checks each unit header and frames the data words of a unit.
module fsr_unpack #(
  parameter int NUM_FLOWS = 64
) (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         scan_en,   // test enable of the clock gates
  input  logic         core_run,

  // INGRESS PORT
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_parity,
  output logic         in_ready,

  // WRITE GEARBOX
  output logic         hdr_valid,
  output logic [5:0]   hdr_flow,
  output logic [2:0]   hdr_rows,
  output logic [31:0]  hdr_sync,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [7:0]   word_parity,
  output logic         word_last,
  output logic         word_bad,
  output logic         unit_cut,
  input  logic         wq_space,

  // EVENTS
  output logic         ev_hdr,
  output logic         ev_cut
);

  // EDGE REGISTERS
  logic         edge_valid;
  logic         edge_ready;
  logic         edge_start;
  logic [127:0] edge_data;
  logic [7:0]   edge_parity;

  always_ff @(posedge clk_core) begin
    edge_start <= in_start;
    edge_data <= in_data;
    edge_parity <= in_parity;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_ready <= 1'b0;
    end else begin
      edge_valid <= in_valid;
      edge_ready <= in_ready;
    end
  end

  // Two words can be in flight behind the registered ready, so it needs three free queue entries.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_run & wq_space;
    end
  end

  // PARITY AND HEADER CHECKS
  logic       take;
  logic [7:0] parity_error;
  logic       word_error;
  logic [2:0] count_rows;
  logic       flow_ok;
  logic       header_ok;

  assign take = edge_valid & edge_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_error[i] = ^{edge_parity[i], edge_data[16 * i +: 16]};
    end
  end

  assign word_error = |parity_error;

  always_comb begin
    case (edge_data[10:6])
      5'd8: count_rows = 3'd2;
      5'd12: count_rows = 3'd3;
      5'd16: count_rows = 3'd4;
      default: count_rows = 3'd0;
    endcase
  end

  assign flow_ok = {1'b0, edge_data[5:0]} < 7'(NUM_FLOWS);
  assign header_ok = (count_rows != 3'd0) & flow_ok & !word_error;

  // UNIT FRAMING
  logic       unit_open;
  logic [2:0] unit_index;  // data word within the unit
  logic [1:0] unit_end_row; // row of the last data word
  logic [2:0] unit_end;    // index of the last data word, always the second word of a row

  assign unit_end = {unit_end_row, 1'b1};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      unit_open <= 1'b0;
    end else if (take && edge_start) begin
      unit_open <= header_ok;
    end else if (take && unit_open && unit_index == unit_end) begin
      unit_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take && edge_start) begin
      unit_index <= 3'd0;
      unit_end_row <= 2'(count_rows - 3'd1);
    end else if (take && unit_open) begin
      unit_index <= unit_index + 3'd1;
    end
  end

  // OUTPUT REGISTERS
  logic [127:0] out_data;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      word_valid <= 1'b0;
      unit_cut <= 1'b0;
      ev_hdr <= 1'b0;
    end else begin
      hdr_valid <= take & edge_start & header_ok;
      word_valid <= take & !edge_start & unit_open;
      unit_cut <= take & edge_start & unit_open;
      ev_hdr <= take & edge_start & !header_ok;
    end
  end

  always_ff @(posedge clk_core) begin
    out_data <= edge_data;
    word_parity <= edge_parity;
    word_bad <= word_error;
    word_last <= unit_index == unit_end;
    hdr_rows <= count_rows;
  end

  assign word_data = out_data;
  assign hdr_flow = out_data[5:0];
  assign hdr_sync = out_data[127:96];
  assign ev_cut = unit_cut;

endmodule
