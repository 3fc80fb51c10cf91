// List walk of one bank lane: waits until its tag is closed, reads the tag's
// field, chases the chain on port B at one cell per two cycles and asks for
// the splice of the chain onto the free tail. A free walk reads only the
// links it needs (count - 1 cells), a readout walk with records every cell.
module rdo_bank_walk (
    input  wire       clk,
    input  wire       rst_n,

    // start
    input  wire       start,
    input  wire [5:0] start_tag,
    input  wire       start_records,
    output wire       idle,

    // closure against the tag store's closed-tag pointer
    input  wire [6:0] issue_ptr,
    input  wire [6:0] closed_ptr,

    // field read
    output wire       field_want,
    output wire [5:0] field_tag,
    input  wire       field_taken,
    input  wire       field_resp,
    input  wire [7:0] field_head,
    input  wire [7:0] field_count,

    // port B reads
    input  wire       stall,
    output wire       read_want,
    output wire [7:0] read_addr,
    output wire       read_records,
    input  wire       read_grant,
    input  wire [7:0] capture_link,

    // splice, retire and token
    input  wire       older,
    output wire       splice_want,
    output wire [7:0] splice_head,
    output wire [7:0] splice_tail,
    output wire [7:0] splice_count,
    input  wire       splice_grant,
    output wire       finish_want,
    input  wire       finish_grant
);

    localparam IDLE   = 3'd0;
    localparam WAIT   = 3'd1;
    localparam FIELD  = 3'd2;
    localparam FETCH  = 3'd3;
    localparam CHASE  = 3'd4;
    localparam SPLICE = 3'd5;
    localparam FINISH = 3'd6;

    reg  [2:0] state;
    reg  [7:0] cur;
    reg  [7:0] left;
    reg        inflight;
    reg        fresh;

    // tag and field registers
    wire       tag_clk;
    wire       field_clk;
    reg  [5:0] tag;
    reg        records;
    reg  [7:0] head;
    reg  [7:0] count;

    rdo_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (start),
        .gated_clk (tag_clk)
    );

    always @(posedge tag_clk) begin
        tag <= start_tag;
        records <= start_records;
    end

    rdo_clock_gate u_field_gate (
        .clk       (clk),
        .enable    (field_resp),
        .gated_clk (field_clk)
    );

    always @(posedge field_clk) begin
        head <= field_head;
        count <= field_count;
    end

    // closed when (tag - closed) mod 64 is not below issue - closed
    wire [5:0] tag_distance = tag - closed_ptr[5:0];
    wire [6:0] open_tags = issue_ptr - closed_ptr;
    wire       closed = {1'b0, tag_distance} >= open_tags;

    wire       field_empty = field_count == 8'd0;
    wire       field_single = field_count == 8'd1;

    assign read_want = state == CHASE && !inflight && (records ? (left != 8'd0 && !stall) : (left > 8'd1));
    assign read_addr = fresh ? capture_link : cur;
    assign read_records = records;

    // chase position, loaded from the field and on each read
    wire       chase_clk;

    rdo_clock_gate u_chase_gate (
        .clk       (clk),
        .enable    ((state == FETCH && field_resp) || read_want || fresh),
        .gated_clk (chase_clk)
    );

    always @(posedge chase_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur <= 8'd0;
            left <= 8'd0;
        end else if (state == FETCH && field_resp) begin
            cur <= field_head;
            left <= field_count;
        end else if (state == CHASE) begin
            if (read_grant) begin
                cur <= read_addr;
                left <= left - 8'd1;
            end else if (!inflight && fresh && left != 8'd0) begin
                cur <= capture_link;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            inflight <= 1'b0;
            fresh <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (closed) begin
                        state <= FIELD;
                    end
                end

                FIELD: begin
                    if (field_taken) begin
                        state <= FETCH;
                    end
                end

                FETCH: begin
                    if (field_resp) begin
                        inflight <= 1'b0;
                        fresh <= 1'b0;
                        if (field_empty) begin
                            state <= FINISH;
                        end else if (!records && field_single) begin
                            state <= SPLICE;
                        end else begin
                            state <= CHASE;
                        end
                    end
                end

                // the capture register holds a walk's data for one cycle only,
                // so the link is either used as the next address or copied
                CHASE: begin
                    if (read_grant) begin
                        inflight <= 1'b1;
                        fresh <= 1'b0;
                    end else if (inflight) begin
                        inflight <= 1'b0;
                        fresh <= 1'b1;
                        if (records && left == 8'd0) begin
                            state <= SPLICE;
                        end
                    end else if (fresh) begin
                        fresh <= 1'b0;
                        if (!records && left == 8'd1) begin
                            state <= SPLICE;
                        end
                    end
                end

                SPLICE: begin
                    fresh <= 1'b0;
                    if (splice_grant) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (finish_grant) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign idle = state == IDLE;
    assign field_want = state == FIELD;
    assign field_tag = tag;
    assign splice_want = state == SPLICE && older;
    assign splice_head = head;
    assign splice_tail = cur;
    assign splice_count = count;
    assign finish_want = state == FINISH && older;

endmodule
