// Column port: pin registers, credit accounting and forward register of one column bus
//
// The column word is taken into registers at the pins and forwarded to the bank a cycle later, but only
// while the sender holds a credit. We count the credits that the sender holds (paid and not yet used)
// and those that it is owed (8 once init_done is first high after reset, one per credit_return), and
// pay one owed credit a cycle on col_credit from a register at the pin.
module rdo_col_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        col_valid,
    input  wire        col_eoe,
    input  wire [5:0]  col_tag,
    input  wire [23:0] col_hit,
    output reg         col_credit,

    output reg         word_valid,
    output reg         word_eoe,
    output reg  [5:0]  word_tag,
    output reg  [23:0] word_hit,

    input  wire        credit_return,
    input  wire        init_done,
    output reg         credits_home,
    output reg         ev_no_credit
);

    // pin registers
    reg        port_valid;
    reg        port_eoe;
    reg [5:0]  port_tag;
    reg [23:0] port_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_eoe <= 1'b0;
            port_tag <= 6'd0;
            port_hit <= 24'd0;
        end else begin
            port_valid <= col_valid;
            port_eoe <= col_eoe;
            port_tag <= col_tag;
            port_hit <= col_hit;
        end
    end

    // bank signals, registered where they arrive
    reg return_in;
    reg init_done_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_in <= 1'b0;
            init_done_in <= 1'b0;
        end else begin
            return_in <= credit_return;
            init_done_in <= init_done;
        end
    end

    // credit accounting
    reg  [3:0] held;
    reg  [3:0] owed;
    reg        granted;

    wire       first_grant = init_done_in & ~granted;
    wire       pay = (owed != 4'd0);
    wire       use_credit = port_valid & (held != 4'd0);
    wire [3:0] held_next = held + {3'd0, pay} - {3'd0, use_credit};
    wire [3:0] owed_next = owed - {3'd0, pay} + {3'd0, return_in} + {first_grant, 3'd0};

    // The gate opens when only one of pay and use_credit is high, or on the first grant, because
    // a payment and a used credit in the same cycle leave held unchanged.
    wire       held_change = (pay ^ use_credit) | first_grant;
    wire       held_clk;

    rdo_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (held_change),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 4'd0;
            granted <= 1'b0;
        end else begin
            held <= held_next;
            granted <= granted | init_done_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= 4'd0;
            col_credit <= 1'b0;
            credits_home <= 1'b0;
            ev_no_credit <= 1'b0;
        end else begin
            owed <= owed_next;
            col_credit <= pay;
            credits_home <= (held_next == 4'd8) & (owed_next == 4'd0);
            ev_no_credit <= port_valid & ~use_credit;
        end
    end

    // forward register
    wire forward_clk;

    rdo_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (use_credit),
        .gated_clk (forward_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= use_credit;
        end
    end

    always @(posedge forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_eoe <= 1'b0;
            word_tag <= 6'd0;
            word_hit <= 24'd0;
        end else begin
            word_eoe <= port_eoe;
            word_tag <= port_tag;
            word_hit <= port_hit;
        end
    end

endmodule
