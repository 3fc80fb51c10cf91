// Drain: the readout engine and the free engine.
// The readout engine takes the pool's head, broadcasts the walk command and
// starts the frame, and releases the tag when the framer is done with it.
// The free engine searches the reject map in rotation order in two stages,
// dispatches one tag at most every other cycle into an 8-entry queue, and
// releases the queue's head once all 16 lanes have retired it.
module rdo_drain (
    input  wire        clk,
    input  wire        rst_n,

    // request pool
    input  wire        pool_valid,
    output reg         pool_pop,
    input  wire [5:0]  pool_tag,
    input  wire [1:0]  pool_type,
    input  wire [15:0] pool_mask,
    input  wire [15:0] col_disable,
    input  wire [7:0]  pool_row_lo,
    input  wire [7:0]  pool_row_hi,

    // reject map and releases
    input  wire [63:0] reject_map,
    output reg         reject_clear_valid,
    output wire [5:0]  reject_clear_tag,
    output reg         release_ro_valid,
    output wire [5:0]  release_ro_tag,
    output reg         release_free_valid,
    output reg  [5:0]  release_free_tag,

    // walk commands to the banks
    output wire        cmd_free_valid,
    output wire [5:0]  cmd_free_tag,
    output reg         cmd_ro_valid,
    output wire [5:0]  cmd_ro_tag,
    output wire [15:0] cmd_ro_mask,
    output wire [7:0]  cmd_ro_row_lo,
    output wire [7:0]  cmd_ro_row_hi,
    input  wire [15:0] free_retire,

    // framer
    output reg         frame_start,
    output wire [5:0]  frame_tag,
    output wire [1:0]  frame_type,
    output wire [15:0] frame_mask,
    input  wire        frame_done,

    // status and counter event
    output reg         idle,
    output reg         ev_frame
);

    // arrival registers for the quads and the framer
    reg [15:0] retire_q;
    reg        frame_done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_q <= 16'd0;
            frame_done_q <= 1'b0;
        end else begin
            retire_q <= free_retire;
            frame_done_q <= frame_done;
        end
    end

    // readout engine
    reg        reading;
    wire       ro_start = ~reading & pool_valid;
    wire       ro_end = reading & frame_done_q;
    wire       ro_accept = (pool_type == 2'd1);

    reg [5:0]  ro_tag;
    reg [1:0]  ro_type;
    reg [15:0] ro_mask;
    reg [7:0]  ro_row_lo;
    reg [7:0]  ro_row_hi;
    wire       ro_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            pool_pop <= 1'b0;
            cmd_ro_valid <= 1'b0;
            frame_start <= 1'b0;
            release_ro_valid <= 1'b0;
            ev_frame <= 1'b0;
        end else begin
            reading <= ro_start | (reading & ~frame_done_q);
            pool_pop <= ro_start;
            cmd_ro_valid <= ro_start;
            frame_start <= ro_start;
            release_ro_valid <= ro_end;
            ev_frame <= ro_end;
        end
    end

    rdo_clock_gate u_ro_gate (
        .clk       (clk),
        .enable    (ro_start),
        .gated_clk (ro_clk)
    );

    // an accept reads every bus and every row, and no readout reads a disabled bus
    always @(posedge ro_clk) begin
        ro_tag <= pool_tag;
        ro_type <= pool_type;
        ro_mask <= (ro_accept ? 16'hFFFF : pool_mask) & ~col_disable;
        ro_row_lo <= ro_accept ? 8'd0 : pool_row_lo;
        ro_row_hi <= ro_accept ? 8'd255 : pool_row_hi;
    end

    assign cmd_ro_tag = ro_tag;
    assign cmd_ro_mask = ro_mask;
    assign cmd_ro_row_lo = ro_row_lo;
    assign cmd_ro_row_hi = ro_row_hi;
    assign frame_tag = ro_tag;
    assign frame_type = ro_type;
    assign frame_mask = ro_mask;
    assign release_ro_tag = ro_tag;

    // free search, first stage
    // A tag stays marked as sent from its dispatch until the reject map shows
    // its bit cleared, because the map is a register in the trigger unit and
    // lags our clear by a cycle or two.
    reg  [63:0] sent;
    reg  [5:0]  last_tag;
    wire [63:0] pending = reject_map & ~sent;
    wire [5:0]  start_tag = last_tag + 6'd1;
    wire [7:0]  start_group = pending[8*start_tag[5:3] +: 8];
    wire [7:0]  start_rest = start_group & (8'hFF << start_tag[2:0]);

    function [2:0] first_of_eight;
        input [7:0] bits;
        integer n;
        begin
            first_of_eight = 3'd0;
            for (n = 7; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    first_of_eight = n[2:0];
                end
            end
        end
    endfunction

    reg         search_valid;
    reg  [7:0]  group_any;
    reg  [23:0] group_first;
    reg         rest_any;
    reg  [2:0]  rest_first;
    reg  [2:0]  search_group;

    wire [7:0]  group_any_next;
    wire [23:0] group_first_next;

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            assign group_any_next[g] = |pending[8*g +: 8];
            assign group_first_next[3*g +: 3] = first_of_eight(pending[8*g +: 8]);
        end
    endgenerate

    // free search, second stage
    // Without a pending tag at or after the start in the start group, the
    // search goes on in the next groups and wraps to the start group, where
    // only tags before the start can then be pending.
    wire [2:0]  after_group = search_group + 3'd1;
    wire [15:0] any_twice = {group_any, group_any};
    wire [7:0]  any_rotated = any_twice[{1'b0, after_group} +: 8];
    wire [2:0]  group_step = first_of_eight(any_rotated);
    wire [2:0]  found_group = after_group + group_step;
    wire [2:0]  found_first = group_first[3*found_group +: 3];
    wire        found = search_valid & (rest_any | (|group_any));
    wire [5:0]  found_tag = rest_any ? {search_group, rest_first} : {found_group, found_first};

    // dispatch queue
    reg  [3:0]  queue_count;
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    wire        dispatch = found & ~queue_count[3];
    wire [63:0] dispatch_mask = dispatch ? (64'd1 << found_tag) : 64'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
        end else begin
            search_valid <= ~dispatch;
        end
    end

    // search registers
    // With the reject map empty every next value here is zero, and with
    // group_any clear every current one is zero too. search_group follows
    // last_tag, which only moves at the edge that raises reject_clear_valid.
    wire search_clk;

    rdo_clock_gate u_search_gate (
        .clk       (clk),
        .enable    ((|reject_map) | (|group_any) | reject_clear_valid),
        .gated_clk (search_clk)
    );

    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_any <= 8'd0;
            group_first <= 24'd0;
            rest_any <= 1'b0;
            rest_first <= 3'd0;
            search_group <= 3'd0;
        end else begin
            group_any <= group_any_next;
            group_first <= group_first_next;
            rest_any <= |start_rest;
            rest_first <= first_of_eight(start_rest);
            search_group <= start_tag[5:3];
        end
    end

    // sent map and dispatch
    reg  [5:0] free_tag;
    wire       sent_clk;
    wire       dispatch_clk;

    rdo_clock_gate u_sent_gate (
        .clk       (clk),
        .enable    (dispatch | (|sent)),
        .gated_clk (sent_clk)
    );

    rdo_clock_gate u_dispatch_gate (
        .clk       (clk),
        .enable    (dispatch),
        .gated_clk (dispatch_clk)
    );

    always @(posedge sent_clk or negedge rst_n) begin
        if (!rst_n) begin
            sent <= 64'd0;
        end else begin
            sent <= (sent & reject_map) | dispatch_mask;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_clear_valid <= 1'b0;
        end else begin
            reject_clear_valid <= dispatch;
        end
    end

    always @(posedge dispatch_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_tag <= 6'd63;
            free_tag <= 6'd0;
        end else begin
            last_tag <= found_tag;
            free_tag <= found_tag;
        end
    end

    assign reject_clear_tag = free_tag;
    assign cmd_free_valid = reject_clear_valid;
    assign cmd_free_tag = free_tag;

    // queue entries
    wire [5:0] queue_entry [0:7];

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_queue
            localparam [2:0] SLOT = e;
            reg  [5:0] data;
            wire       entry_clk;

            rdo_clock_gate u_gate (
                .clk       (clk),
                .enable    (dispatch & (queue_write == SLOT)),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= found_tag;
            end

            assign queue_entry[e] = data;
        end
    endgenerate

    // retire counts, how many queue entries from the head each lane has retired
    reg  [63:0] retired;
    wire [15:0] retired_any;

    genvar k;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_lane_any
            assign retired_any[k] = |retired[4*k +: 4];
        end
    endgenerate

    wire release_head = (queue_count != 4'd0) & (&retired_any);
    wire retired_clk;

    rdo_clock_gate u_retired_gate (
        .clk       (clk),
        .enable    ((|retire_q) | release_head),
        .gated_clk (retired_clk)
    );

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_lane
            always @(posedge retired_clk or negedge rst_n) begin
                if (!rst_n) begin
                    retired[4*k +: 4] <= 4'd0;
                end else begin
                    retired[4*k +: 4] <= retired[4*k +: 4] + {3'd0, retire_q[k]} - {3'd0, release_head};
                end
            end
        end
    endgenerate

    // queue pointers and release
    wire queue_clk;

    rdo_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (dispatch | release_head),
        .gated_clk (queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 4'd0;
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            release_free_tag <= 6'd0;
        end else begin
            queue_count <= queue_count + {3'd0, dispatch} - {3'd0, release_head};
            queue_write <= queue_write + {2'd0, dispatch};
            queue_read <= queue_read + {2'd0, release_head};
            if (release_head) begin
                release_free_tag <= queue_entry[queue_read];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_free_valid <= 1'b0;
        end else begin
            release_free_valid <= release_head;
        end
    end

    // idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= (queue_count == 4'd0) & ~reading & ~dispatch;
        end
    end

endmodule
