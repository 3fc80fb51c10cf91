// Output buffer: the bank's records and tokens on their way to the quad merge
//
// Words from the bank are registered where they arrive, wait in an 8-entry FIFO and leave through a
// registered valid/ready output. The bank sends only against credits, 8 after reset, and we return one
// credit for every word that leaves the output register. A word bypasses the FIFO when it is empty.
module rdo_obuf (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [28:0] in_data,
    output reg         in_credit,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [28:0] out_data
);

    // input register
    reg        arrive_valid;
    reg [28:0] arrive_data;
    wire       arrive_clk;

    rdo_clock_gate u_arrive_gate (
        .clk       (clk),
        .enable    (in_valid),
        .gated_clk (arrive_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= in_valid;
        end
    end

    always @(posedge arrive_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_data <= 29'd0;
        end else begin
            arrive_data <= in_data;
        end
    end

    // FIFO control
    reg  [2:0] write_ptr;
    reg  [2:0] read_ptr;
    reg  [3:0] count;

    wire       fifo_empty = (count == 4'd0);
    wire       out_free = ~out_valid | out_ready;
    wire       load_out = out_free & (~fifo_empty | arrive_valid);
    wire       pop = load_out & ~fifo_empty;
    wire       push = arrive_valid & ~(load_out & fifo_empty);
    wire       fifo_clk;

    rdo_clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (push | pop),
        .gated_clk (fifo_clk)
    );

    always @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            count <= 4'd0;
        end else begin
            write_ptr <= write_ptr + {2'd0, push};
            read_ptr <= read_ptr + {2'd0, pop};
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // FIFO entries
    wire [8*29-1:0] entry_flat;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire entry_clk;

            rdo_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push & (write_ptr == i)),
                .gated_clk (entry_clk)
            );

            reg [28:0] value;

            always @(posedge entry_clk) begin
                value <= arrive_data;
            end

            assign entry_flat[29*i +: 29] = value;
        end
    endgenerate

    // output register
    wire out_clk;

    rdo_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (load_out),
        .gated_clk (out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_credit <= 1'b0;
        end else begin
            out_valid <= ~out_free | load_out;
            in_credit <= out_valid & out_ready;
        end
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 29'd0;
        end else begin
            out_data <= fifo_empty ? arrive_data : entry_flat[29*read_ptr +: 29];
        end
    end

endmodule
