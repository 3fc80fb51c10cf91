// Bank: one or two column lanes around one two-port store. Port A does the
// initialization and the ingest (a link read, then a masked record write),
// port B the walks and the splices. The bank owns the pins, the capture
// registers at the macro outputs, the output path with its credits and the
// BIST comparator, and the lanes hold the lists.
module rdo_bank #(
    parameter LANES     = 1,
    parameter FIRST_BUS = 0
) (
    input  wire                clk,
    input  wire                rst_n,

    // column words
    input  wire [LANES-1:0]    word_valid,
    input  wire [LANES-1:0]    word_eoe,
    input  wire [6*LANES-1:0]  word_tag,
    input  wire [24*LANES-1:0] word_hit,
    output wire [LANES-1:0]    credit_return,
    output wire [LANES-1:0]    init_done,
    output wire                init_busy,
    output wire [LANES-1:0]    fifo_empty,

    // trigger and tag store
    input  wire [6:0]          issue_ptr,
    input  wire [LANES-1:0]    col_disable,
    output reg  [LANES-1:0]    col_open,
    output wire [LANES-1:0]    close_valid,
    input  wire [LANES-1:0]    close_ready,
    output wire [6*LANES-1:0]  close_tag,
    output wire [8*LANES-1:0]  close_head,
    output wire [8*LANES-1:0]  close_count,
    input  wire [7*LANES-1:0]  closed_ptr,
    output wire [LANES-1:0]    field_req_valid,
    input  wire [LANES-1:0]    field_req_ready,
    output wire [6*LANES-1:0]  field_req_tag,
    input  wire [LANES-1:0]    field_resp_valid,
    input  wire [16*LANES-1:0] field_resp_data,

    // walk commands from the drain
    input  wire                cmd_free_valid,
    input  wire [5:0]          cmd_free_tag,
    input  wire                cmd_ro_valid,
    input  wire [5:0]          cmd_ro_tag,
    input  wire [15:0]         cmd_ro_mask,
    input  wire [7:0]          cmd_ro_row_lo,
    input  wire [7:0]          cmd_ro_row_hi,
    output wire [LANES-1:0]    free_retire,

    // output buffer
    output reg                 out_valid,
    output wire [28:0]         out_data,
    input  wire                out_credit,

    // lost hits and counter events
    output wire [LANES-1:0]    lost_valid,
    output wire [6*LANES-1:0]  lost_tag,
    output wire [LANES-1:0]    ev_word_skip,
    output wire [LANES-1:0]    ev_word_drop,
    output wire [LANES-1:0]    ev_hit_no_cell,
    output wire [LANES-1:0]    ev_hit_over_count,
    output wire [LANES-1:0]    ev_hit_stored,

    // BIST
    input  wire                bist_en,
    input  wire                bist_men,
    input  wire                bist_wen,
    input  wire                bist_ren,
    input  wire                bist_port_b,
    input  wire [7:0]          bist_addr,
    input  wire                bist_wdata,
    input  wire                bist_check,
    input  wire                bist_expect,
    input  wire                bist_done,
    output reg                 bist_fail
);

    localparam [3:0] BUS0 = FIRST_BUS[3:0];

    // input registers for signals from the control column
    reg  [6:0]         issue_q;
    reg  [LANES-1:0]   disable_q;
    reg  [7*LANES-1:0] closed_q;
    reg                cmd_free_valid_q;
    reg                cmd_ro_valid_q;
    reg                bist_en_q;
    reg                bist_en_d;
    reg                bist_men_q;
    reg                bist_wen_q;
    reg                bist_ren_q;
    reg                bist_port_b_q;
    reg  [7:0]         bist_addr_q;
    reg                bist_wdata_q;
    reg                bist_check_q;
    reg                bist_expect_q;
    reg                bist_done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disable_q <= {LANES{1'b0}};
            cmd_free_valid_q <= 1'b0;
            cmd_ro_valid_q <= 1'b0;
            bist_en_q <= 1'b0;
            bist_en_d <= 1'b0;
            bist_done_q <= 1'b0;
        end else begin
            disable_q <= col_disable;
            cmd_free_valid_q <= cmd_free_valid;
            cmd_ro_valid_q <= cmd_ro_valid;
            bist_en_q <= bist_en;
            bist_en_d <= bist_en_q;
            bist_done_q <= bist_done;
        end
    end

    // tag pointers, loaded when they move
    wire pointer_clk;

    rdo_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (issue_ptr != issue_q || closed_ptr != closed_q),
        .gated_clk (pointer_clk)
    );

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_q <= 7'd0;
            closed_q <= {7*LANES{1'b0}};
        end else begin
            issue_q <= issue_ptr;
            closed_q <= closed_ptr;
        end
    end

    // BIST bus, which moves only while bist_en is high
    wire bist_bus_clk;

    rdo_clock_gate u_bist_bus_gate (
        .clk       (clk),
        .enable    (bist_en),
        .gated_clk (bist_bus_clk)
    );

    always @(posedge bist_bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_port_b_q <= 1'b0;
            bist_addr_q <= 8'd0;
            bist_wdata_q <= 1'b0;
            bist_check_q <= 1'b0;
            bist_expect_q <= 1'b0;
        end else begin
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_port_b_q <= bist_port_b;
            bist_addr_q <= bist_addr;
            bist_wdata_q <= bist_wdata;
            bist_check_q <= bist_check;
            bist_expect_q <= bist_expect;
        end
    end

    // command fields, loaded with their valid
    wire        cmd_free_clk;
    wire        cmd_ro_clk;
    reg  [5:0]  cmd_free_tag_q;
    reg  [5:0]  cmd_ro_tag_q;
    reg  [15:0] cmd_ro_mask_q;
    reg  [7:0]  cmd_ro_row_lo_q;
    reg  [7:0]  cmd_ro_row_hi_q;

    rdo_clock_gate u_cmd_free_gate (
        .clk       (clk),
        .enable    (cmd_free_valid),
        .gated_clk (cmd_free_clk)
    );

    always @(posedge cmd_free_clk) begin
        cmd_free_tag_q <= cmd_free_tag;
    end

    rdo_clock_gate u_cmd_ro_gate (
        .clk       (clk),
        .enable    (cmd_ro_valid),
        .gated_clk (cmd_ro_clk)
    );

    always @(posedge cmd_ro_clk) begin
        cmd_ro_tag_q <= cmd_ro_tag;
        cmd_ro_mask_q <= cmd_ro_mask;
        cmd_ro_row_lo_q <= cmd_ro_row_lo;
        cmd_ro_row_hi_q <= cmd_ro_row_hi;
    end

    // initialization after reset and after BIST
    reg        init_active;
    reg        init_wait;
    reg        init_done_q;
    reg  [7:0] init_addr;

    // wait one more cycle after BIST so that no access follows the BIST_EN change
    wire       init_start = init_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_wait <= 1'b0;
            init_done_q <= 1'b0;
        end else begin
            init_wait <= bist_done_q;
            if (init_start) begin
                init_active <= 1'b1;
            end else if (init_active && init_addr == 8'd255) begin
                init_active <= 1'b0;
                init_done_q <= 1'b1;
            end
        end
    end

    wire init_clk;

    rdo_clock_gate u_init_gate (
        .clk       (clk),
        .enable    (init_start || init_active),
        .gated_clk (init_clk)
    );

    always @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_addr <= 8'd0;
        end else if (init_start) begin
            init_addr <= 8'd0;
        end else begin
            init_addr <= init_addr + 8'd1;
        end
    end

    assign init_busy = init_active;
    assign init_done = {LANES{init_done_q}};

    wire       run = !init_active && !init_wait && !bist_en_q;

    // lane signals
    wire [LANES-1:0]    take_want;
    wire [LANES-1:0]    take_grant;
    wire [24*LANES-1:0] take_record;
    wire [LANES-1:0]    reading;
    wire [8*LANES-1:0]  read_addr;
    wire [LANES-1:0]    walk_want;
    wire [8*LANES-1:0]  walk_addr;
    wire [LANES-1:0]    walk_records;
    wire [LANES-1:0]    walk_grant;
    wire [LANES-1:0]    splice_want;
    wire [8*LANES-1:0]  splice_addr;
    wire [8*LANES-1:0]  splice_head;
    wire [LANES-1:0]    splice_grant;
    wire [LANES-1:0]    token_want;
    wire [LANES-1:0]    token_grant;
    wire [LANES-1:0]    open_any;

    // outstanding tags of each lane, registered for the control column
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_open <= {LANES{1'b0}};
        end else begin
            col_open <= open_any;
        end
    end

    wire        a_men;
    wire        a_wen;
    wire        a_ren;
    wire [7:0]  a_addr;
    wire [31:0] a_din;
    wire [31:0] a_bm;
    wire [31:0] a_dout;
    wire        b_men;
    wire        b_wen;
    wire        b_ren;
    wire [7:0]  b_addr;
    wire [31:0] b_din;
    wire [31:0] b_bm;
    wire [31:0] b_dout;

    reg  [31:0] a_q;
    reg  [31:0] b_q;
    reg  [3:0]  credits;

    wire        ro_stall = credits == 4'd0;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            rdo_bank_lane #(
                .HALF  (LANES == 2),
                .UPPER (l == 1)
            ) u_lane (
                .clk               (clk),
                .rst_n             (rst_n),
                .run               (run),
                .init_start        (init_start),
                .disabled          (disable_q[l]),
                .word_valid        (word_valid[l]),
                .word_eoe          (word_eoe[l]),
                .word_tag          (word_tag[6*l +: 6]),
                .word_hit          (word_hit[24*l +: 24]),
                .credit_return     (credit_return[l]),
                .fifo_empty        (fifo_empty[l]),
                .issue_ptr         (issue_q),
                .closed_ptr        (closed_q[7*l +: 7]),
                .open_any          (open_any[l]),
                .close_valid       (close_valid[l]),
                .close_ready       (close_ready[l]),
                .close_tag         (close_tag[6*l +: 6]),
                .close_head        (close_head[8*l +: 8]),
                .close_count       (close_count[8*l +: 8]),
                .field_req_valid   (field_req_valid[l]),
                .field_req_ready   (field_req_ready[l]),
                .field_req_tag     (field_req_tag[6*l +: 6]),
                .field_resp_valid  (field_resp_valid[l]),
                .field_resp_data   (field_resp_data[16*l +: 16]),
                .cmd_free_valid    (cmd_free_valid_q),
                .cmd_free_tag      (cmd_free_tag_q),
                .cmd_ro_valid      (cmd_ro_valid_q),
                .cmd_ro_tag        (cmd_ro_tag_q),
                .cmd_ro_select     (cmd_ro_mask_q[FIRST_BUS + l]),
                .free_retire       (free_retire[l]),
                .lost_valid        (lost_valid[l]),
                .lost_tag          (lost_tag[6*l +: 6]),
                .ev_word_skip      (ev_word_skip[l]),
                .ev_word_drop      (ev_word_drop[l]),
                .ev_hit_no_cell    (ev_hit_no_cell[l]),
                .ev_hit_over_count (ev_hit_over_count[l]),
                .ev_hit_stored     (ev_hit_stored[l]),
                .take_want         (take_want[l]),
                .take_grant        (take_grant[l]),
                .take_record       (take_record[24*l +: 24]),
                .reading           (reading[l]),
                .read_addr         (read_addr[8*l +: 8]),
                .a_active          (a_men),
                .a_addr            (a_addr),
                .a_link            (a_q[19:12]),
                .walk_want         (walk_want[l]),
                .walk_addr         (walk_addr[8*l +: 8]),
                .walk_records      (walk_records[l]),
                .walk_grant        (walk_grant[l]),
                .b_link            (b_q[19:12]),
                .splice_want       (splice_want[l]),
                .splice_addr       (splice_addr[8*l +: 8]),
                .splice_head       (splice_head[8*l +: 8]),
                .splice_grant      (splice_grant[l]),
                .ro_stall          (ro_stall),
                .token_want        (token_want[l]),
                .token_grant       (token_grant[l])
            );
        end
    endgenerate

    // lane choice: with two lanes the turn bits alternate the ports between them
    reg         a_turn;
    reg         b_turn;
    wire [LANES-1:0] a_first;
    wire [LANES-1:0] b_splice_first;
    wire [LANES-1:0] b_walk_first;
    wire [LANES-1:0] token_first;

    generate
        if (LANES == 1) begin : g_one_lane
            assign a_first = 1'b1;
            assign b_splice_first = 1'b1;
            assign b_walk_first = 1'b1;
            assign token_first = 1'b1;
        end else begin : g_two_lanes
            assign a_first[0] = !take_want[1] || !a_turn;
            assign a_first[1] = !take_want[0] || a_turn;
            assign b_splice_first[0] = !splice_want[1] || !b_turn;
            assign b_splice_first[1] = !splice_want[0] || b_turn;
            assign b_walk_first[0] = !walk_want[1] || !b_turn;
            assign b_walk_first[1] = !walk_want[0] || b_turn;
            assign token_first[0] = !token_want[1] || !b_turn;
            assign token_first[1] = !token_want[0] || b_turn;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_turn <= 1'b0;
            b_turn <= 1'b0;
        end else begin
            if (|take_grant) begin
                a_turn <= !a_turn;
            end
            b_turn <= !b_turn;
        end
    end

    // port A: a take reads in the cycle after its grant and writes in the next
    reg         a_write;
    reg  [7:0]  a_write_addr;
    reg  [23:0] a_record;
    wire        a_read = |reading;
    wire        a_free = run && !a_read;
    wire [7:0]  a_read_addr;
    wire [23:0] take_record_sel;
    wire        record_clk;

    assign take_grant = take_want & a_first & {LANES{a_free}};

    generate
        if (LANES == 1) begin : g_a_one
            assign a_read_addr = read_addr;
            assign take_record_sel = take_record;
        end else begin : g_a_two
            assign a_read_addr = reading[1] ? read_addr[15:8] : read_addr[7:0];
            assign take_record_sel = take_grant[1] ? take_record[47:24] : take_record[23:0];
        end
    endgenerate

    rdo_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (|take_grant),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        a_record <= take_record_sel;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_write <= 1'b0;
        end else begin
            a_write <= a_read;
        end
    end

    wire write_addr_clk;

    rdo_clock_gate u_write_addr_gate (
        .clk       (clk),
        .enable    (a_read),
        .gated_clk (write_addr_clk)
    );

    always @(posedge write_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_write_addr <= 8'd0;
        end else begin
            a_write_addr <= a_read_addr;
        end
    end

    wire [7:0] init_link = init_addr + 8'd1;

    assign a_men = init_active || a_read || a_write;
    assign a_wen = init_active || a_write;
    assign a_ren = a_read;
    assign a_addr = init_active ? init_addr : (a_write ? a_write_addr : a_read_addr);
    assign a_din = init_active ? {12'd0, init_link, 12'd0} : {a_record[23:12], 8'd0, a_record[11:0]};
    assign a_bm = init_active ? 32'hFFFF_FFFF : 32'hFFF0_0FFF;

    // port B: splices first, then walk reads
    wire [LANES-1:0] walk_grant_raw = walk_want & b_walk_first;

    assign splice_grant = splice_want & b_splice_first & {LANES{run}};
    assign walk_grant = walk_grant_raw & {LANES{run && !(|splice_want)}};

    wire        b_splice = |splice_grant;
    wire        b_read = |walk_grant;
    wire [7:0]  b_splice_addr;
    wire [7:0]  b_splice_head;
    wire [7:0]  b_walk_addr;
    wire        b_walk_records;
    wire        b_lane;

    generate
        if (LANES == 1) begin : g_b_one
            assign b_splice_addr = splice_addr;
            assign b_splice_head = splice_head;
            assign b_walk_addr = walk_addr;
            assign b_walk_records = walk_records;
            assign b_lane = 1'b0;
        end else begin : g_b_two
            assign b_splice_addr = splice_grant[1] ? splice_addr[15:8] : splice_addr[7:0];
            assign b_splice_head = splice_grant[1] ? splice_head[15:8] : splice_head[7:0];
            assign b_walk_addr = walk_grant[1] ? walk_addr[15:8] : walk_addr[7:0];
            assign b_walk_records = walk_grant[1] ? walk_records[1] : walk_records[0];
            assign b_lane = walk_grant[1];
        end
    endgenerate

    assign b_men = b_splice || b_read;
    assign b_wen = b_splice;
    assign b_ren = b_read;
    assign b_addr = b_splice ? b_splice_addr : b_walk_addr;
    assign b_din = {12'd0, b_splice_head, 12'd0};
    assign b_bm = 32'h000F_F000;

    // macro
    wire        bist_a_men = bist_men_q && !bist_port_b_q;
    wire        bist_a_wen = bist_wen_q && !bist_port_b_q;
    wire        bist_a_ren = bist_ren_q && !bist_port_b_q;
    wire        bist_b_men = bist_men_q && bist_port_b_q;
    wire        bist_b_wen = bist_wen_q && bist_port_b_q;
    wire        bist_b_ren = bist_ren_q && bist_port_b_q;
    wire [31:0] bist_din = {32{bist_wdata_q}};

    rdo_sram_2p u_store (
        .clk         (clk),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (a_bm),
        .a_dout      (a_dout),
        .b_men       (b_men),
        .b_wen       (b_wen),
        .b_ren       (b_ren),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_bm        (b_bm),
        .b_dout      (b_dout),
        .bist_en     (bist_en_q),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_addr_q),
        .bist_a_din  (bist_din),
        .bist_a_bm   (32'hFFFF_FFFF),
        .bist_b_men  (bist_b_men),
        .bist_b_wen  (bist_b_wen),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_addr_q),
        .bist_b_din  (bist_din),
        .bist_b_bm   (32'hFFFF_FFFF)
    );

    // capture registers at the macro outputs
    // The read data arrives about 5.3 ns after the clock, so these registers
    // take the pins directly and no logic shares that cycle.
    reg         a_read_d;
    reg         b_read_d;
    wire        a_capture_clk;
    wire        b_capture_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_d <= 1'b0;
            b_read_d <= 1'b0;
        end else begin
            a_read_d <= bist_en_q ? (bist_a_men && bist_a_ren) : a_ren;
            b_read_d <= bist_en_q ? (bist_b_men && bist_b_ren) : b_ren;
        end
    end

    rdo_clock_gate u_a_capture_gate (
        .clk       (clk),
        .enable    (a_read_d),
        .gated_clk (a_capture_clk)
    );

    always @(posedge a_capture_clk) begin
        a_q <= a_dout;
    end

    rdo_clock_gate u_b_capture_gate (
        .clk       (clk),
        .enable    (b_read_d),
        .gated_clk (b_capture_clk)
    );

    always @(posedge b_capture_clk) begin
        b_q <= b_dout;
    end

    // records of the readout walk: window check on the capture register
    reg         record_d1;
    reg         record_d2;
    reg         record_lane_d1;
    reg         record_lane_d2;
    wire [7:0]  record_row = b_q[31:24];
    wire        in_window = record_row >= cmd_ro_row_lo_q && record_row <= cmd_ro_row_hi_q;
    wire        record_send = record_d2 && in_window;
    wire        record_drop = record_d2 && !in_window;
    wire        record_reserve = b_read && b_walk_records;

    assign token_grant = token_want & token_first & {LANES{!record_d2 && !record_reserve && !ro_stall}};

    wire        token_lane = (LANES == 2) && token_grant[LANES-1];
    wire        out_load = record_send || (|token_grant);
    wire        out_lane = record_send ? record_lane_d2 : token_lane;
    wire [3:0]  out_bus = BUS0 + {3'd0, out_lane};
    wire        out_clk;
    reg  [28:0] out_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_d1 <= 1'b0;
            record_d2 <= 1'b0;
            record_lane_d1 <= 1'b0;
            record_lane_d2 <= 1'b0;
            out_valid <= 1'b0;
            credits <= 4'd8;
        end else begin
            record_d1 <= record_reserve;
            record_d2 <= record_d1;
            record_lane_d1 <= b_lane;
            record_lane_d2 <= record_lane_d1;
            out_valid <= out_load;
            credits <= credits + {3'd0, out_credit} + {3'd0, record_drop} - {3'd0, record_reserve} - {3'd0, |token_grant};
        end
    end

    rdo_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_word <= record_send ? {1'b0, out_bus, b_q[31:20], b_q[11:0]} : {1'b1, out_bus, 24'd0};
    end

    assign out_data = out_word;

    // BIST comparator, aligned with the capture register
    reg        check_d1;
    reg        check_d2;
    reg        expect_d1;
    reg        expect_d2;
    reg        port_b_d1;
    reg        port_b_d2;
    wire [31:0] bist_data = port_b_d2 ? b_q : a_q;
    wire       bist_mismatch = bist_data != {32{expect_d2}};

    wire       compare_clk;

    rdo_clock_gate u_compare_gate (
        .clk       (clk),
        .enable    (bist_en_q || bist_en_d),
        .gated_clk (compare_clk)
    );

    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_d1 <= 1'b0;
            check_d2 <= 1'b0;
            expect_d1 <= 1'b0;
            expect_d2 <= 1'b0;
            port_b_d1 <= 1'b0;
            port_b_d2 <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            check_d1 <= bist_check_q && bist_en_q;
            check_d2 <= check_d1;
            expect_d1 <= bist_expect_q;
            expect_d2 <= expect_d1;
            port_b_d1 <= bist_port_b_q;
            port_b_d2 <= port_b_d1;
            if (bist_en_q && !bist_en_d) begin
                bist_fail <= 1'b0;
            end else if (check_d2 && bist_mismatch) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
