// Register file in the clk domain and its half of the APB crossing.
// A synchronized request is served once: the access is made, the read data
// and error flag are held and the acknowledge stays up until the request has
// fallen. The error counters take every lane's events of a cycle at once.
module rdo_regs (
    input  wire        clk,
    input  wire        rst_n,

    // crossing from the APB slave
    input  wire        xfer_req,
    input  wire [9:0]  xfer_addr,
    input  wire        xfer_write,
    // only bits 15..0 of a write are ever used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] xfer_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         xfer_ack,
    output reg  [31:0] xfer_rdata,
    output reg         xfer_err,

    // control and status
    output reg         enable,
    output reg         bist_start,
    output reg  [15:0] col_disable,
    input  wire [15:0] col_open,
    input  wire        bist_idle_ok,
    input  wire        bist_active,
    input  wire [19:0] bist_fail,
    input  wire        init_busy,
    input  wire [6:0]  tags_in_use,

    // counter events
    input  wire        ev_trg_refused,
    input  wire        ev_l2_dropped,
    input  wire        ev_l2_to_reject,
    input  wire [15:0] ev_word_skip,
    input  wire [15:0] ev_word_drop,
    input  wire [15:0] ev_hit_no_cell,
    input  wire [15:0] ev_hit_over_count,
    input  wire [15:0] ev_hit_stored,
    input  wire [15:0] ev_word_no_credit,
    input  wire        ev_frame
);

    // the low byte is the revision: 8'h12 for release 1.2 (8'h10 before)
    localparam [31:0] CHIP_ID = 32'h5244_4F12;

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_BIST_START = 10'h003;
    localparam [9:0] ADDR_BIST_FAIL = 10'h004;
    localparam [9:0] ADDR_COL_DISABLE = 10'h005;
    localparam [9:0] ADDR_COL_OPEN = 10'h006;
    localparam [9:0] ADDR_COUNTER = 10'h008;

    // request
    wire req_sync;

    rdo_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (req_sync)
    );

    // The synchronizer reads low for two edges after our reset whatever the
    // request is, so it is armed only by a low seen after that.
    reg [1:0] warm;
    reg       armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= 2'b00;
            armed <= 1'b0;
        end else begin
            warm <= {warm[0], 1'b1};
            armed <= armed | (warm[1] & ~req_sync);
        end
    end

    wire access = armed & req_sync & ~xfer_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xfer_ack <= 1'b0;
        end else if (access) begin
            xfer_ack <= 1'b1;
        end else if (~req_sync) begin
            xfer_ack <= 1'b0;
        end
    end

    // arrival registers for status from the quads and banks
    reg [15:0] col_open_q;
    reg        init_busy_q;
    reg        idle_ok_q;
    reg [19:0] fail_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy_q <= 1'b1;
            idle_ok_q <= 1'b0;
            fail_q <= 20'd0;
            col_open_q <= 16'd0;
        end else begin
            init_busy_q <= init_busy;
            idle_ok_q <= bist_idle_ok;
            fail_q <= bist_fail;
            col_open_q <= col_open;
        end
    end

    // address decode
    wire in_counters = (xfer_addr >= ADDR_COUNTER) & (xfer_addr < ADDR_COUNTER + 10'd10);
    wire [3:0] counter_index = xfer_addr[3:0] - 4'd8;
    wire mapped = (xfer_addr <= ADDR_COL_OPEN) | in_counters;
    wire write_ctrl = access & xfer_write & (xfer_addr == ADDR_CTRL);
    wire write_start = access & xfer_write & (xfer_addr == ADDR_BIST_START) & xfer_wdata[0];
    wire write_col_disable = access & xfer_write & (xfer_addr == ADDR_COL_DISABLE);

    // BIST run state
    // The run counts as busy from the start until the banks have initialized
    // after it. They raise init_busy a few cycles after bist_active falls, so
    // we wait for it to rise and then to fall.
    localparam [1:0] RUN_START = 2'd0;
    localparam [1:0] RUN_MARCH = 2'd1;
    localparam [1:0] RUN_INIT_WAIT = 2'd2;
    localparam [1:0] RUN_INIT = 2'd3;

    reg       bist_busy;
    reg       bist_done;
    reg [1:0] run_phase;

    wire status_idle = idle_ok_q & ~bist_busy;
    wire start_ok = write_start & status_idle;
    wire start_refused = write_start & ~status_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            run_phase <= RUN_START;
            bist_start <= 1'b0;
        end else begin
            bist_start <= start_ok;
            if (start_ok) begin
                bist_busy <= 1'b1;
                bist_done <= 1'b0;
                run_phase <= RUN_START;
            end else if (bist_busy) begin
                case (run_phase)
                    RUN_START: begin
                        if (bist_active) begin
                            run_phase <= RUN_MARCH;
                        end
                    end
                    RUN_MARCH: begin
                        if (~bist_active) begin
                            run_phase <= init_busy_q ? RUN_INIT : RUN_INIT_WAIT;
                        end
                    end
                    RUN_INIT_WAIT: begin
                        if (init_busy_q) begin
                            run_phase <= RUN_INIT;
                        end
                    end
                    default: begin
                        if (~init_busy_q) begin
                            bist_busy <= 1'b0;
                            bist_done <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // control register
    // The gates of registers with a reset also open during reset, so that a
    // simulation that starts with the reset already low still clears them.
    wire ctrl_clk;

    rdo_clock_gate u_ctrl_gate (
        .clk       (clk),
        .enable    (write_ctrl | ~rst_n),
        .gated_clk (ctrl_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else begin
            enable <= xfer_wdata[0];
        end
    end

    // column bus disable, one bit a bus, cleared by the core reset only
    wire col_disable_clk;

    rdo_clock_gate u_col_disable_gate (
        .clk       (clk),
        .enable    (write_col_disable | ~rst_n),
        .gated_clk (col_disable_clk)
    );

    always @(posedge col_disable_clk or negedge rst_n) begin
        if (!rst_n) begin
            col_disable <= 16'd0;
        end else if (write_col_disable) begin
            col_disable <= xfer_wdata[15:0];
        end
    end

    // counters
    // counters 0 to 2 and 9 take one event a cycle, 3 to 8 one a lane
    wire [3:0]   single_events = {ev_frame, ev_l2_to_reject, ev_l2_dropped, ev_trg_refused};
    wire [95:0]  lane_inputs = {ev_hit_stored, ev_word_no_credit, ev_hit_over_count, ev_hit_no_cell, ev_word_drop, ev_word_skip};
    wire [319:0] counter_value;

    function [4:0] ones_of_sixteen;
        input [15:0] bits;
        integer n;
        begin
            ones_of_sixteen = 5'd0;
            for (n = 0; n < 16; n = n + 1) begin
                ones_of_sixteen = ones_of_sixteen + {4'd0, bits[n]};
            end
        end
    endfunction

    genvar c;

    generate
        for (c = 0; c < 10; c = c + 1) begin : g_counter
            localparam [3:0] INDEX = c;
            wire        clear = access & xfer_write & in_counters & (counter_index == INDEX);
            wire [4:0]  step;
            reg  [31:0] count;
            wire        count_clk;

            // Lane events from the quads are registered where they arrive and
            // added up in a second stage. Single events are added directly.
            if ((c >= 3) && (c <= 8)) begin : g_lanes
                reg [15:0] lane_events;
                reg [4:0]  lane_sum;
                wire       sum_clk;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        lane_events <= 16'd0;
                    end else begin
                        lane_events <= lane_inputs[16*(c-3) +: 16];
                    end
                end

                // Stored hits come in most cycles under load, so their sum
                // stays on the free-running clock.
                if (c == 8) begin : g_sum_clock
                    assign sum_clk = clk;
                end else begin : g_sum_gate
                    rdo_clock_gate u_gate (
                        .clk       (clk),
                        .enable    ((|lane_events) | (lane_sum != 5'd0) | ~rst_n),
                        .gated_clk (sum_clk)
                    );
                end

                always @(posedge sum_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        lane_sum <= 5'd0;
                    end else begin
                        lane_sum <= ones_of_sixteen(lane_events);
                    end
                end

                assign step = lane_sum;
            end else begin : g_single
                assign step = {4'd0, single_events[(c == 9) ? 3 : c]};
            end

            rdo_clock_gate u_gate (
                .clk       (clk),
                .enable    (clear | (step != 5'd0) | ~rst_n),
                .gated_clk (count_clk)
            );

            // a clearing write wins over the events of its own cycle
            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {27'd0, step};
                end
            end

            assign counter_value[32*c +: 32] = count;
        end
    endgenerate

    // read data
    reg [31:0] counter_read;
    reg [31:0] read_value;

    always @(*) begin
        case (counter_index)
            4'd0: counter_read = counter_value[31:0];
            4'd1: counter_read = counter_value[63:32];
            4'd2: counter_read = counter_value[95:64];
            4'd3: counter_read = counter_value[127:96];
            4'd4: counter_read = counter_value[159:128];
            4'd5: counter_read = counter_value[191:160];
            4'd6: counter_read = counter_value[223:192];
            4'd7: counter_read = counter_value[255:224];
            4'd8: counter_read = counter_value[287:256];
            4'd9: counter_read = counter_value[319:288];
            default: counter_read = 32'd0;
        endcase
    end

    always @(*) begin
        case (xfer_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_CTRL: read_value = {31'd0, enable};
            ADDR_STATUS: read_value = {17'd0, tags_in_use, 2'd0, status_idle, |fail_q, bist_done, bist_busy, init_busy_q, enable};
            ADDR_BIST_FAIL: read_value = {12'd0, fail_q};
            ADDR_COL_DISABLE: read_value = {16'd0, col_disable};
            ADDR_COL_OPEN: read_value = {16'd0, col_open_q};
            default: read_value = in_counters ? counter_read : 32'd0;
        endcase
    end

    // held answer, no reset
    wire answer_clk;

    rdo_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (access),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        xfer_rdata <= read_value;
        xfer_err <= ~mapped | start_refused;
    end

endmodule
