// One column bus of a bank: input buffer, tag check, open event and close,
// free list registers, one readout and two free walks, free queue and field
// requests. Port A and port B are shared with the other lane in rdo_bank,
// which grants them and owns the pins and the capture registers.
module rdo_bank_lane #(
    parameter HALF  = 0,
    parameter UPPER = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        init_start,
    input  wire        disabled,

    // column word and credit
    input  wire        word_valid,
    input  wire        word_eoe,
    input  wire [5:0]  word_tag,
    input  wire [23:0] word_hit,
    output reg         credit_return,
    output wire        fifo_empty,

    // trigger and tag store
    input  wire [6:0]  issue_ptr,
    input  wire [6:0]  closed_ptr,
    output wire        open_any,
    output reg         close_valid,
    input  wire        close_ready,
    output reg  [5:0]  close_tag,
    output reg  [7:0]  close_head,
    output reg  [7:0]  close_count,
    output reg         field_req_valid,
    input  wire        field_req_ready,
    output reg  [5:0]  field_req_tag,
    input  wire        field_resp_valid,
    input  wire [15:0] field_resp_data,

    // walk commands
    input  wire        cmd_free_valid,
    input  wire [5:0]  cmd_free_tag,
    input  wire        cmd_ro_valid,
    input  wire [5:0]  cmd_ro_tag,
    input  wire        cmd_ro_select,
    output reg         free_retire,

    // lost hits and counter events
    output reg         lost_valid,
    output reg  [5:0]  lost_tag,
    output reg         ev_word_skip,
    output reg         ev_word_drop,
    output reg         ev_hit_no_cell,
    output reg         ev_hit_over_count,
    output reg         ev_hit_stored,

    // port A
    output wire        take_want,
    input  wire        take_grant,
    output wire [23:0] take_record,
    output reg         reading,
    output wire [7:0]  read_addr,
    input  wire        a_active,
    input  wire [7:0]  a_addr,
    input  wire [7:0]  a_link,

    // port B
    output wire        walk_want,
    output wire [7:0]  walk_addr,
    output wire        walk_records,
    input  wire        walk_grant,
    input  wire [7:0]  b_link,
    output wire        splice_want,
    output wire [7:0]  splice_addr,
    output wire [7:0]  splice_head,
    input  wire        splice_grant,
    input  wire        ro_stall,
    output wire        token_want,
    input  wire        token_grant
);

    localparam [7:0] BASE = UPPER ? 8'd128 : 8'd0;
    localparam [8:0] CELLS = HALF ? 9'd128 : 9'd256;

    // input buffer
    wire        fifo_nonempty = !fifo_empty;
    wire [30:0] fifo_head;
    wire        pop;

    rdo_bank_fifo #(
        .WIDTH (31)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (word_valid),
        .push_data ({word_eoe, word_tag, word_hit}),
        .pop       (pop),
        .head_data (fifo_head),
        .empty     (fifo_empty)
    );

    wire        head_eoe = fifo_head[30];
    wire [5:0]  head_tag = fifo_head[29:24];
    wire [23:0] head_hit = fifo_head[23:0];

    // open event and free list
    reg  [6:0]  open_ptr;
    reg  [7:0]  open_count;
    reg  [7:0]  open_head;
    reg         skip_seen;
    reg         flush;
    reg  [6:0]  flush_end;

    reg  [7:0]  free_head;
    reg  [7:0]  free_tail;
    reg  [8:0]  free_count;
    reg         capture_pending;
    reg         link_ready;
    reg         discard;
    reg         read_first;
    reg         read_close;

    // tag check at the buffer head
    wire [5:0]  distance = head_tag - open_ptr[5:0];
    wire [6:0]  open_span = issue_ptr - open_ptr;
    // A disabled bus stores nothing: each of its words is dropped (as a word
    // for a closed tag) and each tag it has outstanding is closed empty.
    wire        outstanding = {1'b0, distance} < open_span && !disabled;
    wire        is_empty = head_eoe && head_hit[13:6] == 8'd0;
    wire        at_cap = open_count == 8'hFF;
    wire        no_cell = free_count == 9'd0;

    // The open tag moves on as soon as a close is loaded, so a hit of the next
    // event goes ahead while the close waits for the tag store. A word that
    // would load another close waits until the register is free.
    wire        would_close = head_eoe || distance != 6'd0;
    wire        flushing = flush && open_ptr != flush_end;
    wire        decide = fifo_nonempty && run && (disabled || (!flushing && !reading && !(close_valid && would_close)));
    wire        do_drop = decide && !outstanding;
    wire        do_skip = decide && outstanding && distance != 6'd0;
    wire        for_open = decide && outstanding && distance == 6'd0;
    wire        do_empty = for_open && is_empty;
    wire        do_hit = for_open && !is_empty;
    wire        do_over = do_hit && at_cap;
    wire        do_no_cell = do_hit && !at_cap && no_cell;
    wire        do_take = take_want && take_grant;
    wire        force_close = run && !reading && !close_valid && ((disabled && open_span != 7'd0) || flushing);
    wire        close_now = do_skip || do_empty || ((do_over || do_no_cell) && head_eoe) || force_close;
    wire        close_read = reading && read_close;

    assign take_want = do_hit && !at_cap && !no_cell;
    assign open_any = open_span != 7'd0;
    assign take_record = head_hit;
    assign pop = do_drop || do_empty || do_over || do_no_cell || do_take;
    assign read_addr = link_ready ? a_link : free_head;

    // walks
    wire        ro_idle;
    wire        free_idle [1:2];
    wire        free_start [1:2];
    reg         free_next;
    reg         free_older;
    wire        free_queue_empty;
    wire        free_queue_nonempty = !free_queue_empty;
    wire [5:0]  free_queue_tag;

    wire [2:0]  want_field;
    wire [17:0] want_field_tag;
    wire [2:0]  field_taken;
    wire [2:0]  field_resp;
    wire [2:0]  read_want;
    wire [23:0] read_addr_of;
    wire [2:0]  read_records_of;
    wire [2:0]  read_grant;
    wire [2:0]  walk_splice_want;
    wire [23:0] walk_splice_head;
    wire [23:0] walk_splice_tail;
    wire [23:0] walk_splice_count;
    wire [2:0]  walk_splice_grant;
    wire [2:0]  finish_want;
    wire [2:0]  finish_grant;

    wire        free_start_any = free_queue_nonempty && (free_next ? free_idle[2] : free_idle[1]);

    assign free_start[1] = free_start_any && !free_next;
    assign free_start[2] = free_start_any && free_next;

    rdo_bank_fifo #(
        .WIDTH (6)
    ) u_free_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (cmd_free_valid),
        .push_data (cmd_free_tag),
        .pop       (free_start_any),
        .head_data (free_queue_tag),
        .empty     (free_queue_empty)
    );

    rdo_bank_walk u_ro_walk (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (cmd_ro_valid && ro_idle),
        .start_tag     (cmd_ro_tag),
        .start_records (cmd_ro_select),
        .idle          (ro_idle),
        .issue_ptr     (issue_ptr),
        .closed_ptr    (closed_ptr),
        .field_want    (want_field[0]),
        .field_tag     (want_field_tag[5:0]),
        .field_taken   (field_taken[0]),
        .field_resp    (field_resp[0]),
        .field_head    (field_resp_data[7:0]),
        .field_count   (field_resp_data[15:8]),
        .stall         (ro_stall),
        .read_want     (read_want[0]),
        .read_addr     (read_addr_of[7:0]),
        .read_records  (read_records_of[0]),
        .read_grant    (read_grant[0]),
        .capture_link  (b_link),
        .older         (1'b1),
        .splice_want   (walk_splice_want[0]),
        .splice_head   (walk_splice_head[7:0]),
        .splice_tail   (walk_splice_tail[7:0]),
        .splice_count  (walk_splice_count[7:0]),
        .splice_grant  (walk_splice_grant[0]),
        .finish_want   (finish_want[0]),
        .finish_grant  (finish_grant[0])
    );

    genvar f;

    generate
        for (f = 1; f <= 2; f = f + 1) begin : g_free_walk
            rdo_bank_walk u_free_walk (
                .clk           (clk),
                .rst_n         (rst_n),
                .start         (free_start[f]),
                .start_tag     (free_queue_tag),
                .start_records (1'b0),
                .idle          (free_idle[f]),
                .issue_ptr     (issue_ptr),
                .closed_ptr    (closed_ptr),
                .field_want    (want_field[f]),
                .field_tag     (want_field_tag[6*f +: 6]),
                .field_taken   (field_taken[f]),
                .field_resp    (field_resp[f]),
                .field_head    (field_resp_data[7:0]),
                .field_count   (field_resp_data[15:8]),
                .stall         (1'b0),
                .read_want     (read_want[f]),
                .read_addr     (read_addr_of[8*f +: 8]),
                .read_records  (read_records_of[f]),
                .read_grant    (read_grant[f]),
                .capture_link  (b_link),
                .older         (free_older == (f == 2)),
                .splice_want   (walk_splice_want[f]),
                .splice_head   (walk_splice_head[8*f +: 8]),
                .splice_tail   (walk_splice_tail[8*f +: 8]),
                .splice_count  (walk_splice_count[8*f +: 8]),
                .splice_grant  (walk_splice_grant[f]),
                .finish_want   (finish_want[f]),
                .finish_grant  (finish_grant[f])
            );
        end
    endgenerate

    // port B choice within the lane: readout walk, then the older free walk
    wire        older_index = free_older;
    wire        pick_ro = read_want[0];
    wire        pick_older = !pick_ro && (older_index ? read_want[2] : read_want[1]);
    wire        pick_younger = !pick_ro && !pick_older && (older_index ? read_want[1] : read_want[2]);
    wire        pick_two = older_index ? pick_older : pick_younger;
    wire        pick_one = older_index ? pick_younger : pick_older;

    assign walk_want = pick_ro || pick_older || pick_younger;
    assign walk_addr = pick_ro ? read_addr_of[7:0] : (pick_two ? read_addr_of[23:16] : read_addr_of[15:8]);
    assign walk_records = (pick_ro && read_records_of[0]) || (pick_one && read_records_of[1]) || (pick_two && read_records_of[2]);
    assign read_grant[0] = walk_grant && pick_ro;
    assign read_grant[1] = walk_grant && pick_one;
    assign read_grant[2] = walk_grant && pick_two;

    // splice onto the free tail
    // The macro has no collision handling, so a splice waits while port A
    // reads or writes the tail cell.
    wire        splice_blocked = a_active && a_addr == free_tail;
    wire        splice_ro = walk_splice_want[0];
    wire        splice_free = !splice_ro && (walk_splice_want[1] || walk_splice_want[2]);
    wire        splice_free_two = walk_splice_want[2];
    wire [7:0]  splice_tail_sel = splice_ro ? walk_splice_tail[7:0] : (splice_free_two ? walk_splice_tail[23:16] : walk_splice_tail[15:8]);
    wire [7:0]  splice_count_sel = splice_ro ? walk_splice_count[7:0] : (splice_free_two ? walk_splice_count[23:16] : walk_splice_count[15:8]);

    assign splice_want = (splice_ro || splice_free) && !splice_blocked;
    assign splice_addr = free_tail;
    assign splice_head = splice_ro ? walk_splice_head[7:0] : (splice_free_two ? walk_splice_head[23:16] : walk_splice_head[15:8]);
    assign walk_splice_grant[0] = splice_grant && splice_ro;
    assign walk_splice_grant[1] = splice_grant && splice_free && !splice_free_two;
    assign walk_splice_grant[2] = splice_grant && splice_free && splice_free_two;

    // retire and token
    assign finish_grant[0] = token_grant;
    assign finish_grant[1] = finish_want[1];
    assign finish_grant[2] = finish_want[2];
    assign token_want = finish_want[0];

    // free list registers
    wire [8:0]  splice_add = splice_grant ? {1'b0, splice_count_sel} : 9'd0;
    wire [8:0]  count_after = free_count - {8'd0, do_take} + splice_add;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= CELLS;
            capture_pending <= 1'b0;
            link_ready <= 1'b0;
            reading <= 1'b0;
            discard <= 1'b0;
            read_first <= 1'b0;
            read_close <= 1'b0;
        end else if (init_start) begin
            free_count <= CELLS;
            capture_pending <= 1'b0;
            link_ready <= 1'b0;
            reading <= 1'b0;
            discard <= 1'b0;
            read_first <= 1'b0;
            read_close <= 1'b0;
        end else begin
            free_count <= count_after;
            capture_pending <= reading && !discard;
            link_ready <= capture_pending;
            reading <= do_take;
            discard <= do_take && count_after == 9'd0;
            read_first <= do_take && open_count == 8'd0;
            read_close <= do_take && head_eoe;
        end
    end

    // free list ends
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_head <= BASE;
            free_tail <= BASE + CELLS[7:0] - 8'd1;
        end else if (init_start) begin
            free_head <= BASE;
            free_tail <= BASE + CELLS[7:0] - 8'd1;
        end else begin
            if (splice_grant) begin
                free_tail <= splice_tail_sel;
            end

            // a splice onto an empty list hands its head straight to the
            // allocator, whose last link read was discarded
            if (splice_grant && no_cell) begin
                free_head <= splice_head;
            end else if (link_ready && !reading) begin
                free_head <= a_link;
            end
        end
    end

    // open event, close register and tag check state
    wire        close_load = close_now || close_read;
    wire        close_clk;
    wire        first_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_count <= 8'd0;
            skip_seen <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            if (close_load) begin
                open_count <= 8'd0;
            end else if (do_take) begin
                open_count <= open_count + 8'd1;
            end

            if (close_load) begin
                close_valid <= 1'b1;
            end else if (close_valid && close_ready) begin
                close_valid <= 1'b0;
            end

            if (pop) begin
                skip_seen <= 1'b0;
            end else if (do_skip) begin
                skip_seen <= 1'b1;
            end
        end
    end

    // close after a clear
    // The disable may have dropped words of every tag issued while it was
    // set, so after the clear the lane goes on closing up to the last issue
    // pointer it saw disabled, and words wait until then.
    wire        flush_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else if (disabled) begin
            flush <= 1'b1;
        end else if (!flushing) begin
            flush <= 1'b0;
        end
    end

    rdo_clock_gate u_flush_gate (
        .clk       (clk),
        .enable    (disabled),
        .gated_clk (flush_clk)
    );

    always @(posedge flush_clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_end <= 7'd0;
        end else begin
            flush_end <= issue_ptr;
        end
    end

    rdo_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (reading && read_first),
        .gated_clk (first_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_head <= 8'd0;
        end else begin
            open_head <= read_addr;
        end
    end

    rdo_clock_gate u_close_gate (
        .clk       (clk),
        .enable    (close_load),
        .gated_clk (close_clk)
    );

    always @(posedge close_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_ptr <= 7'd0;
            close_tag <= 6'd0;
            close_head <= 8'd0;
            close_count <= 8'd0;
        end else begin
            close_tag <= open_ptr[5:0];
            close_head <= (close_read && read_first) ? read_addr : open_head;
            close_count <= open_count;
            open_ptr <= open_ptr + 7'd1;
        end
    end

    // field requests, answered in request order
    reg  [1:0]  field_req_walk;
    reg  [1:0]  resp_walk [0:2];
    reg  [1:0]  resp_fill;

    wire        field_load = (!field_req_valid || field_req_ready) && (|want_field);
    wire [1:0]  field_pick = want_field[0] ? 2'd0 : (want_field[1] ? 2'd1 : 2'd2);
    wire        resp_push = field_req_valid && field_req_ready;
    wire [1:0]  resp_head = resp_walk[0];

    assign field_taken[0] = field_load && field_pick == 2'd0;
    assign field_taken[1] = field_load && field_pick == 2'd1;
    assign field_taken[2] = field_load && field_pick == 2'd2;
    assign field_resp[0] = field_resp_valid && resp_head == 2'd0;
    assign field_resp[1] = field_resp_valid && resp_head == 2'd1;
    assign field_resp[2] = field_resp_valid && resp_head == 2'd2;

    wire        field_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_req_valid <= 1'b0;
        end else if (field_load) begin
            field_req_valid <= 1'b1;
        end else if (field_req_ready) begin
            field_req_valid <= 1'b0;
        end
    end

    rdo_clock_gate u_field_gate (
        .clk       (clk),
        .enable    ((|want_field) || field_req_valid || field_resp_valid),
        .gated_clk (field_clk)
    );

    always @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_req_tag <= 6'd0;
            field_req_walk <= 2'd0;
            resp_walk[0] <= 2'd0;
            resp_walk[1] <= 2'd0;
            resp_walk[2] <= 2'd0;
            resp_fill <= 2'd0;
        end else begin
            if (field_load) begin
                field_req_tag <= want_field_tag[6*field_pick +: 6];
                field_req_walk <= field_pick;
            end

            // response order queue, shifted on each response
            if (field_resp_valid) begin
                resp_walk[0] <= resp_walk[1];
                resp_walk[1] <= resp_walk[2];
            end
            if (resp_push) begin
                resp_walk[resp_fill - {1'b0, field_resp_valid}] <= field_req_walk;
            end
            resp_fill <= resp_fill + {1'b0, resp_push} - {1'b0, field_resp_valid};
        end
    end

    // free walk order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_next <= 1'b0;
            free_older <= 1'b0;
        end else begin
            if (free_start_any) begin
                free_next <= !free_next;
            end
            if (finish_grant[1] || finish_grant[2]) begin
                free_older <= !free_older;
            end
        end
    end

    // registered pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            free_retire <= 1'b0;
            lost_valid <= 1'b0;
            ev_word_skip <= 1'b0;
            ev_word_drop <= 1'b0;
            ev_hit_no_cell <= 1'b0;
            ev_hit_over_count <= 1'b0;
            ev_hit_stored <= 1'b0;
        end else begin
            credit_return <= pop;
            free_retire <= finish_grant[1] || finish_grant[2];
            lost_valid <= do_skip || do_over || do_no_cell;
            ev_word_skip <= do_skip && !skip_seen;
            ev_word_drop <= do_drop;
            ev_hit_no_cell <= do_no_cell;
            ev_hit_over_count <= do_over;
            ev_hit_stored <= do_take;
        end
    end

    // tag of a lost hit: open_ptr of the cycle before, which moves only
    // right after a close is loaded
    wire        lost_clk;

    rdo_clock_gate u_lost_gate (
        .clk       (clk),
        .enable    (close_valid),
        .gated_clk (lost_clk)
    );

    always @(posedge lost_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_tag <= 6'd0;
        end else begin
            lost_tag <= open_ptr[5:0];
        end
    end

endmodule
