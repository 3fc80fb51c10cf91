// Framer: header, hit words and trailer of one readout on the ro_ stream
//
// A frame starts on frame_start with the header. Hit words are then taken from the root merge, tokens
// are counted but not sent, and after the 16th token the trailer follows with the hit count and the
// tag's bit of the lost map. Words from the merge wait in the input buffer until the header has been
// sent, so hits can never overtake the header of their frame.
module rdo_framer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        frame_start,
    input  wire [5:0]  frame_tag,
    input  wire [1:0]  frame_type,
    input  wire [15:0] frame_mask,
    input  wire [63:0] lost_map,
    output reg         frame_done,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [28:0] in_data,

    output reg         ro_valid,
    output reg  [31:0] ro_data,
    input  wire        ro_ready
);

    localparam IDLE    = 2'd0;
    localparam HEADER  = 2'd1;
    localparam HITS    = 2'd2;
    localparam TRAILER = 2'd3;

    // frame request, registered where it arrives
    reg        start_in;
    reg [5:0]  tag;
    reg [1:0]  frame_kind;
    reg [15:0] mask;
    reg [63:0] lost_in;
    wire       request_clk;
    wire       lost_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_in <= 1'b0;
        end else begin
            start_in <= frame_start;
        end
    end

    // The lost map's load condition lives in the trigger unit, so the copy
    // is clocked whenever the two differ.
    rdo_clock_gate u_lost_gate (
        .clk       (clk),
        .enable    (lost_map != lost_in),
        .gated_clk (lost_clk)
    );

    always @(posedge lost_clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_in <= 64'd0;
        end else begin
            lost_in <= lost_map;
        end
    end

    rdo_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (frame_start),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= 6'd0;
            frame_kind <= 2'd0;
            mask <= 16'd0;
        end else begin
            tag <= frame_tag;
            frame_kind <= frame_type;
            mask <= frame_mask;
        end
    end

    // input skid buffer
    reg        head_valid;
    reg [28:0] head_data;
    reg        spare_valid;
    reg [28:0] spare_data;
    reg        ready;
    wire       take;

    wire accept = in_valid & ready;
    wire head_free = ~head_valid | take;
    wire load_head = head_free & (spare_valid | accept);
    wire load_spare = ~head_free & accept;
    wire spare_next = (spare_valid & ~head_free) | load_spare;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            head_valid <= ~head_free | spare_valid | accept;
            spare_valid <= spare_next;
            ready <= ~spare_next;
        end
    end

    assign in_ready = ready;

    wire head_clk;
    wire spare_clk;

    rdo_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (load_head),
        .gated_clk (head_clk)
    );

    rdo_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (load_spare),
        .gated_clk (spare_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 29'd0;
        end else begin
            head_data <= spare_valid ? spare_data : in_data;
        end
    end

    always @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data <= 29'd0;
        end else begin
            spare_data <= in_data;
        end
    end

    // frame sequence
    reg  [1:0]  state;
    reg  [3:0]  tokens;
    reg  [11:0] hits;
    reg         slice_spare_valid;

    wire        slice_ready = ~slice_spare_valid;
    wire        head_token = head_data[28];
    wire        send_header = (state == HEADER) & slice_ready;
    wire        send_hit = (state == HITS) & head_valid & ~head_token & slice_ready;
    wire        take_token = (state == HITS) & head_valid & head_token;
    wire        last_token = take_token & (tokens == 4'd15);
    wire        send_trailer = (state == TRAILER) & slice_ready;
    wire        push = send_header | send_hit | send_trailer;
    wire [15:0] header_mask = mask;

    assign take = send_hit | take_token;

    reg [31:0] push_data;

    always @(*) begin
        case (state)
            HEADER:  push_data = {2'b10, frame_kind, tag, 6'd0, header_mask};
            TRAILER: push_data = {2'b11, lost_in[tag], 1'b0, tag, 10'd0, hits};
            default: push_data = {4'b0000, head_data[27:0]};
        endcase
    end

    // token count
    wire token_clk;

    rdo_clock_gate u_token_gate (
        .clk       (clk),
        .enable    (send_header | take_token),
        .gated_clk (token_clk)
    );

    always @(posedge token_clk or negedge rst_n) begin
        if (!rst_n) begin
            tokens <= 4'd0;
        end else if (send_header) begin
            tokens <= 4'd0;
        end else if (take_token) begin
            tokens <= tokens + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            frame_done <= 1'b0;
        end else begin
            frame_done <= send_trailer;
            case (state)
                IDLE: begin
                    if (start_in) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (send_header) begin
                        state <= HITS;
                    end
                end
                HITS: begin
                    if (last_token) begin
                        state <= TRAILER;
                    end
                end
                default: begin
                    if (send_trailer) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // hit count
    wire count_clk;

    rdo_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (send_header | send_hit),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            hits <= 12'd0;
        end else begin
            hits <= send_header ? 12'd0 : hits + 12'd1;
        end
    end

    // output register slice
    reg  [31:0] slice_spare_data;

    wire slice_free = ~ro_valid | ro_ready;
    wire load_ro = slice_free & (slice_spare_valid | push);
    wire load_slice_spare = ~slice_free & push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            slice_spare_valid <= 1'b0;
        end else begin
            ro_valid <= ~slice_free | slice_spare_valid | push;
            slice_spare_valid <= (slice_spare_valid & ~slice_free) | load_slice_spare;
        end
    end

    wire ro_clk;
    wire slice_spare_clk;

    rdo_clock_gate u_ro_gate (
        .clk       (clk),
        .enable    (load_ro),
        .gated_clk (ro_clk)
    );

    rdo_clock_gate u_slice_spare_gate (
        .clk       (clk),
        .enable    (load_slice_spare),
        .gated_clk (slice_spare_clk)
    );

    always @(posedge ro_clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_data <= 32'd0;
        end else begin
            ro_data <= slice_spare_valid ? slice_spare_data : push_data;
        end
    end

    always @(posedge slice_spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_spare_data <= 32'd0;
        end else begin
            slice_spare_data <= push_data;
        end
    end

endmodule
