// Eight-entry register FIFO with one clock gate per entry
module rdo_bank_fifo #(
    parameter WIDTH = 31
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,
    output reg              empty
);

    reg [2:0] write_ptr;
    reg [2:0] read_ptr;
    reg [3:0] fill;

    wire [WIDTH-1:0] entry [0:7];

    wire [3:0] fill_next = fill + {3'd0, push} - {3'd0, pop};

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            rdo_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && write_ptr == i),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entry[i] = data;
        end
    endgenerate

    // pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            fill <= 4'd0;
            empty <= 1'b1;
        end else begin
            empty <= fill_next == 4'd0;
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end
            fill <= fill_next;
        end
    end

    assign head_data = entry[read_ptr];

endmodule
