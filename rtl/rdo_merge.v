// Merge: four valid/ready streams of 29-bit words into one, round-robin
//
// Each input has a two-entry skid buffer whose ready is a register, and the output is a second skid
// buffer, so neither ready port depends combinationally on the other. Each cycle the arbiter moves one
// word from an input buffer to the output buffer, starting its search at the input after the last one served.
module rdo_merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   in_valid,
    output wire [3:0]   in_ready,
    input  wire [115:0] in_data,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [28:0]  out_data
);

    wire [3:0]   head_valid;
    wire [115:0] head_data;
    wire [3:0]   take;

    // input skid buffers
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_input
            reg        main_valid;
            reg [28:0] main_data;
            reg        spare_valid;
            reg [28:0] spare_data;
            reg        ready;

            wire accept = in_valid[i] & ready;
            wire main_free = ~main_valid | take[i];
            wire load_main = main_free & (spare_valid | accept);
            wire load_spare = ~main_free & accept;
            wire spare_next = (spare_valid & ~main_free) | load_spare;

            // ready is low in reset, and otherwise the inverse of spare_valid
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    main_valid <= 1'b0;
                    spare_valid <= 1'b0;
                    ready <= 1'b0;
                end else begin
                    main_valid <= ~main_free | spare_valid | accept;
                    spare_valid <= spare_next;
                    ready <= ~spare_next;
                end
            end

            wire main_clk;
            wire spare_clk;

            rdo_clock_gate u_main_gate (
                .clk       (clk),
                .enable    (load_main),
                .gated_clk (main_clk)
            );

            rdo_clock_gate u_spare_gate (
                .clk       (clk),
                .enable    (load_spare),
                .gated_clk (spare_clk)
            );

            always @(posedge main_clk or negedge rst_n) begin
                if (!rst_n) begin
                    main_data <= 29'd0;
                end else begin
                    main_data <= spare_valid ? spare_data : in_data[29*i +: 29];
                end
            end

            always @(posedge spare_clk or negedge rst_n) begin
                if (!rst_n) begin
                    spare_data <= 29'd0;
                end else begin
                    spare_data <= in_data[29*i +: 29];
                end
            end

            assign in_ready[i] = ready;
            assign head_valid[i] = main_valid;
            assign head_data[29*i +: 29] = main_data;
        end
    endgenerate

    // round-robin arbiter
    reg         out_spare_valid;
    reg  [28:0] out_spare_data;
    reg  [1:0]  last;

    wire        arbiter_ready = ~out_spare_valid;
    wire [2:0]  request_rotated;
    wire [1:0]  offset = request_rotated[0] ? 2'd0 : request_rotated[1] ? 2'd1 : request_rotated[2] ? 2'd2 : 2'd3;
    wire [1:0]  winner = last + 2'd1 + offset;
    wire        push = arbiter_ready & (|head_valid);
    wire [28:0] push_data = head_data[29*winner +: 29];

    assign take = push ? (4'b0001 << winner) : 4'b0000;

    genvar j;

    generate
        for (j = 0; j < 3; j = j + 1) begin : g_rotate
            localparam [1:0] STEP = j + 1;
            wire [1:0] source = last + STEP;
            assign request_rotated[j] = head_valid[source];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 2'd3;
        end else if (push) begin
            last <= winner;
        end
    end

    // output skid buffer
    wire out_free = ~out_valid | out_ready;
    wire load_out = out_free & (out_spare_valid | push);
    wire load_out_spare = ~out_free & push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_spare_valid <= 1'b0;
        end else begin
            out_valid <= ~out_free | out_spare_valid | push;
            out_spare_valid <= (out_spare_valid & ~out_free) | load_out_spare;
        end
    end

    wire out_clk;
    wire out_spare_clk;

    rdo_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (load_out),
        .gated_clk (out_clk)
    );

    rdo_clock_gate u_out_spare_gate (
        .clk       (clk),
        .enable    (load_out_spare),
        .gated_clk (out_spare_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 29'd0;
        end else begin
            out_data <= out_spare_valid ? out_spare_data : push_data;
        end
    end

    always @(posedge out_spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_spare_data <= 29'd0;
        end else begin
            out_spare_data <= push_data;
        end
    end

endmodule
