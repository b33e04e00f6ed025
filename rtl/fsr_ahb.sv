// AHB-Lite register port and its configuration agent in the core clock domain.
module fsr_ahb #(
    parameter int NUM_FLOWS = 64
) (
    // AHB PORT
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,     // SEQ and NONSEQ are taken alike
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,     // no register holds bits 31:28
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        irq,

    // CORE CLOCK AND RESET
    input  logic        clk_core,
    input  logic        rst,
    input  logic        scan_en,   // test enable of the clock gates
    input  logic [1:0]  phase,

    // PAGE STATE AND SWITCH
    input  logic        page_valid,
    input  logic        page_act,
    input  logic        pend,
    input  logic        pend_page,
    input  logic        sched_ready,
    input  logic        sched_busy_a,
    input  logic        sched_busy_b,
    output logic        sw_req,
    output logic        sw_page,

    // CALENDAR PORT
    output logic        cal_ce,
    output logic        cal_we,
    output logic        cal_page,
    output logic [5:0]  cal_addr,
    output logic [27:0] cal_wdata,
    input  logic [27:0] cal_rdata,

    // RATE PORT
    output logic        rate_ce,
    output logic        rate_we,
    output logic        rate_page,
    output logic [5:0]  rate_addr,
    output logic [27:0] rate_wdata,
    input  logic [27:0] rate_rdata,

    // FLOW STATUS
    output logic [5:0]  stat_flow,
    input  logic [3:0]  stat_ccnt,
    input  logic [3:0]  stat_rcnt,
    input  logic        stat_en,

    // EVENT PULSES
    input  logic        ev_switch,
    input  logic        ev_drop,
    input  logic        ev_hdr,
    input  logic        ev_par,
    input  logic        ev_cut,
    input  logic        ev_rderr,
    input  logic        ev_pos,
    input  logic        ev_ovr
);

    localparam logic [31:0] ID_VALUE = 32'h4653_5201;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_EVENTS = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
    localparam logic [6:0] FLOW_LIMIT = 7'(NUM_FLOWS);
    localparam logic [6:0] CAL_WORDS = 7'd40;

    // HCLK RESET
    logic hresetn_sync;
    logic hrst;

    fsr_sync #(
        .WIDTH (1)
    ) u_hreset_sync (
        .clk (hclk),
        .d   (hresetn),
        .q   (hresetn_sync)
    );

    assign hrst = test_mode ? ~hresetn : ~hresetn_sync;

    // CORE SIGNALS INTO HCLK
    logic       ack;
    logic       agent_run;
    logic [7:0] events;
    logic       core_run_hclk;
    logic       ack_hclk;
    logic [7:0] events_hclk;

    fsr_sync #(
        .WIDTH (1)
    ) u_run_sync (
        .clk (hclk),
        .d   (agent_run),
        .q   (core_run_hclk)
    );

    fsr_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (hclk),
        .d   (ack),
        .q   (ack_hclk)
    );

    fsr_sync #(
        .WIDTH (8)
    ) u_events_sync (
        .clk (hclk),
        .d   (events),
        .q   (events_hclk)
    );

    // ADDRESS PHASE DECODE
    logic transfer;
    logic format_ok;
    logic hit_id;
    logic hit_irq_enable;
    logic hit_irq_status;
    logic hit_local;

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign format_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign hit_id = ahb_haddr == ADDR_ID;
    assign hit_irq_enable = ahb_haddr == ADDR_IRQ_ENABLE;
    assign hit_irq_status = ahb_haddr == ADDR_IRQ_STATUS;
    assign hit_local = hit_id | hit_irq_enable | hit_irq_status;

    // DATA PHASE STATE
    typedef enum logic [2:0] {
        BUS_IDLE,
        BUS_CORE,
        BUS_LAST,
        BUS_ERROR1,
        BUS_ERROR2
    } bus_state_t;

    bus_state_t  bus_state;
    bus_state_t  bus_next;
    logic        data_write;
    logic [11:0] data_addr;
    logic        irq_enable_write;
    logic        irq_enable_load;
    logic [7:0]  irq_enable;
    logic [7:0]  irq_enable_next;
    logic [31:0] read_data_next;
    logic        req;
    logic        own_request;
    logic        issue;
    logic [11:0] command_addr;
    logic        command_write;
    logic [27:0] command_wdata;
    logic [31:0] agent_rdata;
    logic        agent_err;
    logic        reset_seen;

    // A new address phase is taken only while this port drives hreadyout high.
    always_comb begin
        bus_next = bus_state;
        case (bus_state)
            BUS_CORE: begin
                if (own_request & ack_hclk & agent_err) begin
                    bus_next = BUS_ERROR1;
                end else if (own_request & ack_hclk) begin
                    bus_next = BUS_LAST;
                end else if (!core_run_hclk) begin
                    bus_next = BUS_ERROR1;
                end
            end
            BUS_ERROR1: begin
                bus_next = BUS_ERROR2;
            end
            default: begin
                if (!transfer) begin
                    bus_next = BUS_IDLE;
                end else if (!format_ok) begin
                    bus_next = BUS_ERROR1;
                end else if (hit_local) begin
                    bus_next = BUS_LAST;
                end else if (!core_run_hclk) begin
                    bus_next = BUS_ERROR1;
                end else begin
                    bus_next = BUS_CORE;
                end
            end
        endcase
    end

    // A read of IRQ_ENABLE right behind a write to it must see the new value.
    assign irq_enable_load = (bus_state == BUS_LAST) & irq_enable_write;
    assign irq_enable_next = irq_enable_load ? ahb_hwdata[7:0] : irq_enable;

    always_comb begin
        read_data_next = 32'd0;
        if (bus_next == BUS_LAST) begin
            if (bus_state == BUS_CORE) begin
                if (!data_write) begin
                    read_data_next = agent_rdata;
                end
            end else if (!ahb_hwrite) begin
                if (hit_id) begin
                    read_data_next = ID_VALUE;
                end
                if (hit_irq_enable) begin
                    read_data_next = {24'd0, irq_enable_next};
                end
                if (hit_irq_status) begin
                    read_data_next = {24'd0, events_hclk};
                end
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (hrst) begin
            bus_state <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            bus_state <= bus_next;
            ahb_hreadyout <= (bus_next != BUS_CORE) & (bus_next != BUS_ERROR1);
            ahb_hresp <= (bus_next == BUS_ERROR1) | (bus_next == BUS_ERROR2);
            ahb_hrdata <= read_data_next;
        end
    end

    // Address phase capture
    logic gclk_address;

    fsr_icg u_icg_address (
        .clk     (hclk),
        .en      (ahb_hreadyout | hrst),
        .test_en (scan_en),
        .gclk    (gclk_address)
    );

    always_ff @(posedge gclk_address) begin
        if (hrst) begin
            data_write <= 1'b0;
            data_addr <= 12'd0;
            irq_enable_write <= 1'b0;
        end else begin
            data_write <= ahb_hwrite;
            data_addr <= ahb_haddr;
            irq_enable_write <= transfer & format_ok & hit_irq_enable & ahb_hwrite;
        end
    end

    // INTERRUPT
    logic gclk_irq_enable;

    fsr_icg u_icg_irq_enable (
        .clk     (hclk),
        .en      (irq_enable_load | hrst),
        .test_en (scan_en),
        .gclk    (gclk_irq_enable)
    );

    always_ff @(posedge gclk_irq_enable) begin
        if (hrst) begin
            irq_enable <= 8'd0;
        end else begin
            irq_enable <= ahb_hwdata[7:0];
        end
    end

    always_ff @(posedge hclk) begin
        if (hrst) begin
            irq <= 1'b0;
        end else begin
            irq <= |(events_hclk & irq_enable);
        end
    end

    // REQUEST TO THE AGENT
    // A request that loses its transfer stays up until the agent answers it, so every request is
    // acknowledged exactly once. The agent refuses every request raised before this side has seen
    // the core reset, so an access answered ERROR here is never executed later.
    assign issue = (bus_state == BUS_CORE) & ~own_request & ~req & ~ack_hclk & core_run_hclk;

    // Tells the agent that the core reset has been seen here with no handshake open.
    always_ff @(posedge hclk) begin
        if (hrst) begin
            reset_seen <= 1'b0;
        end else if (core_run_hclk) begin
            reset_seen <= 1'b0;
        end else if (!req & !ack_hclk) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (hrst) begin
            req <= 1'b0;
            own_request <= 1'b0;
        end else begin
            if (req & ack_hclk) begin
                req <= 1'b0;
            end else if (issue) begin
                req <= 1'b1;
            end
            if (issue) begin
                own_request <= 1'b1;
            end else if (bus_next != BUS_CORE) begin
                own_request <= 1'b0;
            end
        end
    end

    // Held while req is high, so no reset. Their gates take issue alone, because a reset in the
    // enable would move the words under a request in flight.
    logic gclk_command_addr;
    logic gclk_command_wdata;

    fsr_icg u_icg_command_addr (
        .clk     (hclk),
        .en      (issue),
        .test_en (scan_en),
        .gclk    (gclk_command_addr)
    );

    fsr_icg u_icg_command_wdata (
        .clk     (hclk),
        .en      (issue),
        .test_en (scan_en),
        .gclk    (gclk_command_wdata)
    );

    always_ff @(posedge gclk_command_addr) begin
        command_addr <= data_addr;
        command_write <= data_write;
    end

    always_ff @(posedge gclk_command_wdata) begin
        command_wdata <= ahb_hwdata[27:0];
    end

    // AGENT HANDSHAKE
    logic req_core;
    logic reset_seen_core;
    logic refuse;

    fsr_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk_core),
        .d   (req),
        .q   (req_core)
    );

    fsr_sync #(
        .WIDTH (1)
    ) u_reset_seen_sync (
        .clk (clk_core),
        .d   (reset_seen),
        .q   (reset_seen_core)
    );

    // RUN FLAG
    // After a core reset the agent refuses every request until agent_run has fallen and risen
    // again through hclk. agent_run falls only once hclk has taken its last rise and rises only
    // once hclk has seen it low with no handshake open, so a reset of any length is seen in hclk
    // and no request raised before it is executed after it.
    always_ff @(posedge clk_core) begin
        if (rst) begin
            refuse <= 1'b1;
        end else if (!agent_run & reset_seen_core) begin
            refuse <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if ((rst | refuse) & !reset_seen_core) begin
            agent_run <= 1'b0;
        end else if (!rst & refuse & reset_seen_core) begin
            agent_run <= 1'b1;
        end
    end

    typedef enum logic [3:0] {
        AGENT_IDLE,
        AGENT_REFUSE,
        AGENT_DECODE,
        AGENT_EXECUTE,
        AGENT_CAL_READ,
        AGENT_RATE_WAIT,
        AGENT_RATE_HOLD,
        AGENT_RATE_READ,
        AGENT_RESPOND,
        AGENT_ACK
    } agent_state_t;

    typedef enum logic [2:0] {
        OP_BAD,
        OP_CTRL,
        OP_STATUS,
        OP_EVENTS,
        OP_COUNT,
        OP_FLOW,
        OP_CAL,
        OP_RATE
    } operation_t;

    agent_state_t agent_state;
    operation_t   operation;
    operation_t   decoded;
    logic [11:0]  op_addr;
    logic         op_write;
    logic [27:0]  op_wdata;
    logic         op_page;
    logic         abandon;
    logic         capture;
    logic         executing;
    logic         div4_last;
    logic         rate_start;
    logic         rate_end;
    logic         result_valid;
    logic         result_error;
    logic [31:0]  result_data;

    assign capture = (agent_state == AGENT_IDLE) & req_core & ~refuse;
    assign executing = agent_state == AGENT_EXECUTE;
    assign div4_last = phase == 2'd3;

    // Command capture, no reset
    logic gclk_op_addr;
    logic gclk_op_wdata;

    fsr_icg u_icg_op_addr (
        .clk     (clk_core),
        .en      (capture),
        .test_en (scan_en),
        .gclk    (gclk_op_addr)
    );

    fsr_icg u_icg_op_wdata (
        .clk     (clk_core),
        .en      (capture),
        .test_en (scan_en),
        .gclk    (gclk_op_wdata)
    );

    always_ff @(posedge gclk_op_addr) begin
        op_addr <= command_addr;
        op_write <= command_write;
    end

    always_ff @(posedge gclk_op_wdata) begin
        op_wdata <= command_wdata;
    end

    // ADDRESS DECODE
    always_comb begin
        decoded = OP_BAD;
        if (op_addr == ADDR_CTRL) begin
            decoded = OP_CTRL;
        end
        if (op_addr == ADDR_STATUS) begin
            decoded = OP_STATUS;
        end
        if (op_addr == ADDR_EVENTS) begin
            decoded = OP_EVENTS;
        end
        if ((op_addr[11:5] == 7'h01) & (op_addr[4:2] < 3'd6)) begin
            decoded = OP_COUNT;
        end
        if ((op_addr[11:8] == 4'h1) & ({1'b0, op_addr[7:2]} < FLOW_LIMIT)) begin
            decoded = OP_FLOW;
        end
        if ((op_addr[11:9] == 3'b010) & ({1'b0, op_addr[7:2]} < CAL_WORDS)) begin
            decoded = OP_CAL;
        end
        if ((op_addr[11:9] == 3'b011) & ({1'b0, op_addr[7:2]} < FLOW_LIMIT)) begin
            decoded = OP_RATE;
        end
    end

    always_ff @(posedge clk_core) begin
        if (agent_state == AGENT_DECODE) begin
            operation <= decoded;
        end
    end

    // PAGE ACCESS RULE
    logic page_busy_a;
    logic page_busy_b;
    logic sched_busy_a_core;
    logic sched_busy_b_core;
    logic cal_blocked;
    logic rate_blocked;
    logic switch_refused;

    // The scheduler's busy flags change only at clk_div4 edges and are used only where div4_last
    // is high, so a clk_core copy gives the same decision. It keeps the clk_div4 path out of the
    // rate and result gate enables.
    always_ff @(posedge clk_core) begin
        sched_busy_a_core <= sched_busy_a;
        sched_busy_b_core <= sched_busy_b;
    end

    assign op_page = op_addr[8];
    assign page_busy_a = (page_valid & ~page_act) | (pend & ~pend_page);
    assign page_busy_b = (page_valid & page_act) | (pend & pend_page);
    assign cal_blocked = op_page ? page_busy_b : page_busy_a;
    assign rate_blocked = op_page ? (page_busy_b | sched_busy_b_core) : (page_busy_a | sched_busy_a_core);
    assign switch_refused = pend | (page_valid & (page_act == op_wdata[1]));

    // CALENDAR PORT
    // The enable is decided from the page state of the cycle in which the RAM takes it.
    assign cal_ce = executing & (operation == OP_CAL) & ~cal_blocked;
    assign cal_we = op_write;
    assign cal_page = op_page;
    assign cal_addr = op_addr[7:2];
    assign cal_wdata = op_wdata;

    // RATE PORT
    // Loaded only at a clk_div4 edge and held one whole clk_div4 period (multicycle to the rate RAMs).
    assign rate_start = (agent_state == AGENT_RATE_WAIT) & div4_last & ~rate_blocked;
    assign rate_end = (agent_state == AGENT_RATE_HOLD) & div4_last;

    always_ff @(posedge clk_core) begin
        if (rst) begin
            rate_ce <= 1'b0;
            rate_we <= 1'b0;
        end else if (rate_start) begin
            rate_ce <= 1'b1;
            rate_we <= op_write;
        end else if (rate_end) begin
            rate_ce <= 1'b0;
            rate_we <= 1'b0;
        end
    end

    // The address and data have no reset, so their gate takes rate_start alone.
    logic gclk_rate;

    fsr_icg u_icg_rate (
        .clk     (clk_core),
        .en      (rate_start),
        .test_en (scan_en),
        .gclk    (gclk_rate)
    );

    always_ff @(posedge gclk_rate) begin
        rate_page <= op_page;
        rate_addr <= op_addr[7:2];
        rate_wdata <= op_wdata;
    end

    // FLOW STATUS
    assign stat_flow = op_addr[7:2];

    // EVENTS AND COUNTERS
    logic [7:0]  event_pulse;
    logic        events_write;
    logic [7:0]  events_clear;
    logic        gclk_events;
    logic [5:0]  counter_clear;
    logic [5:0][15:0] counter;
    logic [5:0][15:0] counter_next;
    logic [15:0] counter_selected;

    assign event_pulse = {ev_ovr, ev_pos, ev_rderr, ev_cut, ev_par, ev_hdr, ev_drop, ev_switch};
    assign events_write = executing & (operation == OP_EVENTS) & op_write;
    assign events_clear = events_write ? op_wdata[7:0] : 8'd0;

    fsr_icg u_icg_events (
        .clk     (clk_core),
        .en      ((|event_pulse) | events_write | rst),
        .test_en (scan_en),
        .gclk    (gclk_events)
    );

    // An event in the cycle of its clear is kept, so none is lost.
    always_ff @(posedge gclk_events) begin
        if (rst) begin
            events <= 8'd0;
        end else begin
            events <= (events & ~events_clear) | event_pulse;
        end
    end

    for (genvar index = 0; index < 6; index++) begin : g_counter
        logic gclk_counter;

        assign counter_clear[index] = executing & (operation == OP_COUNT) & op_write & (op_addr[4:2] == 3'(index));

        // A saturated counter adds 0, so the gate enable needs no compare.
        always_comb begin
            if (counter_clear[index]) begin
                counter_next[index] = {15'd0, event_pulse[index + 1]};
            end else begin
                counter_next[index] = counter[index] + 16'(counter[index] != 16'hFFFF);
            end
        end

        fsr_icg u_icg_counter (
            .clk     (clk_core),
            .en      (counter_clear[index] | event_pulse[index + 1] | rst),
            .test_en (scan_en),
            .gclk    (gclk_counter)
        );

        always_ff @(posedge gclk_counter) begin
            if (rst) begin
                counter[index] <= 16'd0;
            end else begin
                counter[index] <= counter_next[index];
            end
        end
    end

    always_comb begin
        case (op_addr[4:2])
            3'd0: counter_selected = counter[0];
            3'd1: counter_selected = counter[1];
            3'd2: counter_selected = counter[2];
            3'd3: counter_selected = counter[3];
            3'd4: counter_selected = counter[4];
            default: counter_selected = counter[5];
        endcase
    end

    // PAGE SWITCH REQUEST
    always_ff @(posedge clk_core) begin
        if (rst) begin
            sw_req <= 1'b0;
        end else begin
            sw_req <= executing & (operation == OP_CTRL) & op_write & op_wdata[0] & ~switch_refused;
        end
    end

    always_ff @(posedge clk_core) begin
        if (executing) begin
            sw_page <= op_wdata[1];
        end
    end

    // RESULT
    always_comb begin
        result_valid = 1'b0;
        result_error = 1'b0;
        result_data = 32'd0;
        case (agent_state)
            AGENT_REFUSE: begin
                result_valid = 1'b1;
                result_error = 1'b1;
            end
            AGENT_EXECUTE: begin
                result_valid = 1'b1;
                case (operation)
                    OP_CTRL: begin
                        result_error = op_write & op_wdata[0] & switch_refused;
                        result_data = {30'd0, pend_page, pend};
                    end
                    OP_STATUS: begin
                        result_data = {28'd0, sched_ready, pend, page_act, page_valid};
                    end
                    OP_EVENTS: begin
                        result_data = {24'd0, events};
                    end
                    OP_COUNT: begin
                        result_data = {16'd0, counter_selected};
                    end
                    OP_FLOW: begin
                        result_data = {23'd0, stat_en, stat_rcnt, stat_ccnt};
                    end
                    OP_CAL: begin
                        result_valid = cal_blocked | op_write;
                        result_error = cal_blocked;
                    end
                    OP_RATE: begin
                        result_valid = 1'b0;
                    end
                    default: begin
                        result_error = 1'b1;
                    end
                endcase
            end
            AGENT_CAL_READ: begin
                result_valid = 1'b1;
                result_data = {4'd0, cal_rdata};
            end
            AGENT_RATE_WAIT: begin
                result_valid = div4_last & rate_blocked;
                result_error = 1'b1;
            end
            AGENT_RATE_HOLD: begin
                result_valid = div4_last & op_write;
            end
            AGENT_RATE_READ: begin
                result_valid = 1'b1;
                result_data = {4'd0, rate_rdata};
            end
            default: begin
                result_valid = 1'b0;
            end
        endcase
    end

    // Held while ack is high, so no reset, and the gate takes result_valid alone. The words load only
    // between a request's rise and its ack, when hclk can no longer see the previous ack.
    logic gclk_result;

    fsr_icg u_icg_result (
        .clk     (clk_core),
        .en      (result_valid),
        .test_en (scan_en),
        .gclk    (gclk_result)
    );

    always_ff @(posedge gclk_result) begin
        agent_rdata <= result_data;
        agent_err <= result_error;
    end

    // AGENT SEQUENCE
    // The core reset leaves ack to the handshake, so an ack raised before the reset stays up with
    // its words until req falls. A request that finds ack low after the reset is refused.
    // A result whose request fell meanwhile (hresetn) is dropped without an acknowledge.
    always_ff @(posedge clk_core) begin
        if (rst) begin
            abandon <= 1'b0;
        end else if ((agent_state == AGENT_IDLE) & req_core) begin
            abandon <= 1'b0;
        end else if (!req_core) begin
            abandon <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!req_core) begin
            ack <= 1'b0;
        end else if (!rst & (agent_state == AGENT_RESPOND) & !abandon) begin
            ack <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst) begin
            agent_state <= AGENT_ACK;
        end else begin
            case (agent_state)
                AGENT_IDLE: begin
                    if (req_core & refuse) begin
                        agent_state <= AGENT_REFUSE;
                    end else if (req_core) begin
                        agent_state <= AGENT_DECODE;
                    end
                end
                AGENT_REFUSE: begin
                    agent_state <= AGENT_RESPOND;
                end
                AGENT_DECODE: begin
                    agent_state <= AGENT_EXECUTE;
                end
                AGENT_EXECUTE: begin
                    if (operation == OP_RATE) begin
                        agent_state <= AGENT_RATE_WAIT;
                    end else if ((operation == OP_CAL) & ~cal_blocked & ~op_write) begin
                        agent_state <= AGENT_CAL_READ;
                    end else begin
                        agent_state <= AGENT_RESPOND;
                    end
                end
                AGENT_CAL_READ: begin
                    agent_state <= AGENT_RESPOND;
                end
                AGENT_RATE_WAIT: begin
                    if (rate_start) begin
                        agent_state <= AGENT_RATE_HOLD;
                    end else if (div4_last) begin
                        agent_state <= AGENT_RESPOND;
                    end
                end
                AGENT_RATE_HOLD: begin
                    if (rate_end & op_write) begin
                        agent_state <= AGENT_RESPOND;
                    end else if (rate_end) begin
                        agent_state <= AGENT_RATE_READ;
                    end
                end
                AGENT_RATE_READ: begin
                    agent_state <= AGENT_RESPOND;
                end
                AGENT_RESPOND: begin
                    if (abandon | ~req_core) begin
                        agent_state <= AGENT_IDLE;
                    end else begin
                        agent_state <= AGENT_ACK;
                    end
                end
                default: begin
                    if (!req_core) begin
                        agent_state <= AGENT_IDLE;
                    end else if (!ack) begin
                        agent_state <= AGENT_REFUSE;
                    end
                end
            endcase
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

    // MULTICYCLE CHECK
    // The rate port changes only at clk_div4 edges, so the rate RAM pins hold for a whole period.
    rate_port_stable: assert property (@(posedge clk_core) disable iff (rst || !mc_armed) !$past(div4_last) |-> $stable({rate_ce, rate_we, rate_page, rate_addr, rate_wdata}));

    // RESULT HOLD CHECK
    // The result words must not move while any stage of the ack path in hclk can still hold a 1.
    // It stays armed through every later reset, where the hazard lies.
    bit hold_armed = 1'b0;
    logic ack_visible;

    always @(posedge clk_core) begin
      if (mc_armed) hold_armed <= 1'b1;
    end

    assign ack_visible = ack | u_ack_sync.first_stage | ack_hclk;

    result_hold: assert property (@(posedge clk_core) disable iff (!hold_armed) ack_visible |=> $stable({agent_rdata, agent_err}));
    `endif

endmodule
