// Trigger unit: tag rotation, second-level decisions and the tag maps.
// A trigger sampled at edge N is decided at N+1 against the in-use map and the
// block state, and its broadcast or refusal leaves the pin registers at N+4.
// A second-level request sampled at M is decided at M+1: it is dropped, sets
// the tag's reject bit, or enters the pool that the drain reads in order.
module rdo_trigger (
    input  wire        clk,
    input  wire        rst_n,

    // trigger commands
    input  wire        trg_l1,
    input  wire        trg_l2_valid,
    input  wire [1:0]  trg_l2_type,
    input  wire [5:0]  trg_l2_tag,
    input  wire [15:0] trg_l2_mask,
    input  wire [7:0]  trg_l2_row_lo,
    input  wire [7:0]  trg_l2_row_hi,

    // broadcast and refusal
    output reg         tag_valid,
    output reg  [5:0]  tag_id,
    output reg         trg_refused,

    // block state
    input  wire        enable,
    input  wire        init_busy,
    input  wire        bist_active,
    output reg  [6:0]  issue_ptr,

    // request pool
    output wire        pool_valid,
    input  wire        pool_pop,
    output wire [5:0]  pool_tag,
    output wire [1:0]  pool_type,
    output wire [15:0] pool_mask,
    output wire [7:0]  pool_row_lo,
    output wire [7:0]  pool_row_hi,

    // reject map and releases from the drain
    output reg  [63:0] reject_map,
    input  wire        reject_clear_valid,
    input  wire [5:0]  reject_clear_tag,
    input  wire        release_ro_valid,
    input  wire [5:0]  release_ro_tag,
    input  wire        release_free_valid,
    input  wire [5:0]  release_free_tag,

    // lost hits from the lanes
    input  wire [15:0] lost_valid,
    input  wire [95:0] lost_tag,
    output wire [63:0] lost_map,

    // status and counter events
    output reg  [6:0]  tags_in_use,
    output reg         idle,
    output wire        ev_refused,
    output reg         ev_l2_dropped,
    output reg         ev_l2_to_reject
);

    // port registers
    reg        l1_q;
    reg        l2_valid_q;
    reg [1:0]  l2_type_q;
    reg [5:0]  l2_tag_q;
    reg [15:0] l2_mask_q;
    reg [7:0]  l2_row_lo_q;
    reg [7:0]  l2_row_hi_q;
    wire       l2_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_q <= 1'b0;
            l2_valid_q <= 1'b0;
        end else begin
            l1_q <= trg_l1;
            l2_valid_q <= trg_l2_valid;
        end
    end

    rdo_clock_gate u_l2_gate (
        .clk       (clk),
        .enable    (trg_l2_valid),
        .gated_clk (l2_clk)
    );

    always @(posedge l2_clk) begin
        l2_type_q <= trg_l2_type;
        l2_tag_q <= trg_l2_tag;
        l2_mask_q <= trg_l2_mask;
        l2_row_lo_q <= trg_l2_row_lo;
        l2_row_hi_q <= trg_l2_row_hi;
    end

    // initialization state
    // init_busy is an OR of the banks' flags, so it is registered here. After a
    // reset or a BIST run we also wait until the banks have raised it, because
    // they raise it some cycles after the reset or the run ends.
    reg init_busy_q;
    reg init_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy_q <= 1'b0;
            init_wait <= 1'b1;
        end else begin
            init_busy_q <= init_busy;
            init_wait <= bist_active | (init_wait & ~init_busy_q);
        end
    end

    // first-level decision
    reg  [63:0] in_use;
    reg  [63:0] decided;

    wire        taking = enable & ~bist_active & ~init_busy_q & ~init_wait;
    wire        accept = l1_q & taking & ~in_use[issue_ptr[5:0]];
    wire        refuse = l1_q & ~accept;
    wire [63:0] issue_mask = accept ? (64'd1 << issue_ptr[5:0]) : 64'd0;

    // second-level decision
    wire        pool_room;
    wire        l2_known = in_use[l2_tag_q] & ~decided[l2_tag_q];
    wire        l2_take = l2_valid_q & l2_known;
    wire        l2_drop = l2_valid_q & ~l2_known;
    wire        l2_readout = l2_type_q[0] ^ l2_type_q[1];
    wire        l2_push = l2_take & l2_readout & pool_room;
    wire        l2_reject = l2_take & ~l2_push;
    wire        l2_converted = l2_take & (l2_type_q != 2'd0) & ~l2_push;
    wire [63:0] decide_mask = l2_take ? (64'd1 << l2_tag_q) : 64'd0;
    wire [63:0] reject_set_mask = l2_reject ? (64'd1 << l2_tag_q) : 64'd0;

    // releases and reject clears from the drain
    wire [63:0] release_ro_mask = release_ro_valid ? (64'd1 << release_ro_tag) : 64'd0;
    wire [63:0] release_free_mask = release_free_valid ? (64'd1 << release_free_tag) : 64'd0;
    wire [63:0] reject_clear_mask = reject_clear_valid ? (64'd1 << reject_clear_tag) : 64'd0;

    // a release counts only for a tag in use, and two releases of one tag count once
    wire        release_ro_hit = release_ro_valid & in_use[release_ro_tag];
    wire        release_same = release_ro_hit & (release_ro_tag == release_free_tag);
    wire        release_free_hit = release_free_valid & in_use[release_free_tag] & ~release_same;

    // tag maps
    wire use_clk;
    wire decided_clk;
    wire reject_clk;

    rdo_clock_gate u_use_gate (
        .clk       (clk),
        .enable    (l1_q | release_ro_valid | release_free_valid),
        .gated_clk (use_clk)
    );

    rdo_clock_gate u_decided_gate (
        .clk       (clk),
        .enable    (l1_q | l2_valid_q),
        .gated_clk (decided_clk)
    );

    rdo_clock_gate u_reject_gate (
        .clk       (clk),
        .enable    (l1_q | l2_valid_q | reject_clear_valid),
        .gated_clk (reject_clk)
    );

    always @(posedge use_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use <= 64'd0;
            issue_ptr <= 7'd0;
            tags_in_use <= 7'd0;
        end else begin
            in_use <= (in_use & ~release_ro_mask & ~release_free_mask) | issue_mask;
            issue_ptr <= issue_ptr + {6'd0, accept};
            tags_in_use <= tags_in_use + {6'd0, accept} - {6'd0, release_ro_hit} - {6'd0, release_free_hit};
        end
    end

    always @(posedge decided_clk or negedge rst_n) begin
        if (!rst_n) begin
            decided <= 64'd0;
        end else begin
            decided <= (decided & ~issue_mask) | decide_mask;
        end
    end

    always @(posedge reject_clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_map <= 64'd0;
        end else begin
            reject_map <= (reject_map & ~reject_clear_mask & ~issue_mask) | reject_set_mask;
        end
    end

    // broadcast pipeline, decision at N+1 and pins at N+4
    reg       decision_valid;
    reg       decision_refused;
    reg [5:0] decision_tag;
    reg       stage2_valid;
    reg       stage2_refused;
    reg [5:0] stage2_tag;
    reg       stage3_valid;
    reg       stage3_refused;
    reg [5:0] stage3_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_refused <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_refused <= 1'b0;
            stage3_valid <= 1'b0;
            stage3_refused <= 1'b0;
            tag_valid <= 1'b0;
            trg_refused <= 1'b0;
        end else begin
            decision_valid <= accept;
            decision_refused <= refuse;
            stage2_valid <= decision_valid;
            stage2_refused <= decision_refused;
            stage3_valid <= stage2_valid;
            stage3_refused <= stage2_refused;
            tag_valid <= stage3_valid;
            trg_refused <= stage3_refused;
        end
    end

    // broadcast tags
    // Each tag register trails issue_ptr by its stage, and issue_ptr only steps
    // on an accept, so a stage's tag can only change at an edge where that
    // stage's own valid is high.
    wire tag_clk;

    rdo_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (decision_valid | stage2_valid | stage3_valid | tag_valid),
        .gated_clk (tag_clk)
    );

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_tag <= 6'd0;
            stage2_tag <= 6'd0;
            stage3_tag <= 6'd0;
            tag_id <= 6'd0;
        end else begin
            decision_tag <= issue_ptr[5:0];
            stage2_tag <= decision_tag;
            stage3_tag <= stage2_tag;
            tag_id <= stage3_tag;
        end
    end

    assign ev_refused = decision_refused;

    // request outcome events and idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_l2_dropped <= 1'b0;
            ev_l2_to_reject <= 1'b0;
            idle <= 1'b0;
        end else begin
            ev_l2_dropped <= l2_drop;
            ev_l2_to_reject <= l2_converted;
            idle <= ~(|in_use) & ~pool_valid & ~(|reject_map);
        end
    end

    // request pool, eight entries in arrival order with the head in entry 0
    // occupancy is a thermometer code, entry i holds a request while filled[i]
    reg  [7:0]  filled;

    wire        pool_pop_now = pool_pop & filled[0];
    wire [7:0]  first_empty = ~filled & {filled[6:0], 1'b1};
    wire [7:0]  last_filled = filled & ~{1'b0, filled[7:1]};
    wire [7:0]  write_at = l2_push ? (pool_pop_now ? last_filled : first_empty) : 8'd0;
    wire [39:0] push_data = {l2_type_q, l2_tag_q, l2_mask_q, l2_row_lo_q, l2_row_hi_q};

    assign pool_room = ~filled[7] | pool_pop_now;
    assign pool_valid = filled[0];

    wire filled_clk;

    rdo_clock_gate u_filled_gate (
        .clk       (clk),
        .enable    (l2_valid_q | pool_pop),
        .gated_clk (filled_clk)
    );

    always @(posedge filled_clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 8'd0;
        end else if (pool_pop_now) begin
            filled <= {1'b0, filled[7:1]} | write_at;
        end else begin
            filled <= filled | write_at;
        end
    end

    wire [39:0] entry [0:8];

    assign entry[8] = push_data;
    assign {pool_type, pool_tag, pool_mask, pool_row_lo, pool_row_hi} = entry[0];

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            reg  [39:0] data;
            wire        entry_clk;

            rdo_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_at[i] | pool_pop_now),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_at[i] ? push_data : entry[i + 1];
            end

            assign entry[i] = data;
        end
    endgenerate

    // lost map, arrival registers
    reg [15:0] lane_valid;
    reg [95:0] lane_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 16'd0;
            lane_tag <= 96'd0;
        end else begin
            lane_valid <= lost_valid;
            lane_tag <= lost_tag;
        end
    end

    // lost map, decode of each lane into group and bit one-hots
    wire [7:0]  group_hot [0:15];
    wire [7:0]  bit_hot [0:15];
    wire [63:0] lost_set_next;

    genvar k;
    genvar t;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_lane
            assign group_hot[k] = lane_valid[k] ? (8'd1 << lane_tag[6*k+5:6*k+3]) : 8'd0;
            assign bit_hot[k] = 8'd1 << lane_tag[6*k+2:6*k];
        end

        for (t = 0; t < 64; t = t + 1) begin : g_tag
            wire [15:0] hit;

            for (k = 0; k < 16; k = k + 1) begin : g_hit
                assign hit[k] = group_hot[k][t / 8] & bit_hot[k][t % 8];
            end

            assign lost_set_next[t] = |hit;
        end
    endgenerate

    // lost map, merge
    // An issue clears the bit even against a set in the same cycle, because a
    // lost pulse can only concern a tag that is already in use.
    reg [63:0] lost_set;
    reg [63:0] lost_bits;
    wire       lost_set_clk;
    wire       lost_clk;

    rdo_clock_gate u_lost_set_gate (
        .clk       (clk),
        .enable    ((|lane_valid) | (|lost_set)),
        .gated_clk (lost_set_clk)
    );

    rdo_clock_gate u_lost_gate (
        .clk       (clk),
        .enable    (l1_q | (|lost_set)),
        .gated_clk (lost_clk)
    );

    always @(posedge lost_set_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_set <= 64'd0;
        end else begin
            lost_set <= lost_set_next;
        end
    end

    always @(posedge lost_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_bits <= 64'd0;
        end else begin
            lost_bits <= (lost_bits | lost_set) & ~issue_mask;
        end
    end

    assign lost_map = lost_bits;

endmodule
