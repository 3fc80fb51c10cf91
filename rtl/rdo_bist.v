// March C- engine for all macros on one registered broadcast bus.
// The elements run over addresses 0 to 255 on port A, and the last element
// runs once more on port B. bist_en rises two idle cycles before the first
// access and falls two idle cycles after the last, then two more idle
// cycles pass before done.
module rdo_bist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        active,
    output reg        done,

    // broadcast bus
    output reg        bist_en,
    output reg        bist_men,
    output reg        bist_wen,
    output reg        bist_ren,
    output reg        bist_port_b,
    output reg  [7:0] bist_addr,
    output reg        bist_wdata,
    output reg        bist_check,
    output reg        bist_expect
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_LEAD = 3'd1;
    localparam [2:0] STATE_MARCH = 3'd2;
    localparam [2:0] STATE_TRAIL = 3'd3;
    localparam [2:0] STATE_OFF = 3'd4;

    // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0) on port A, 6 up(r0) on port B
    reg [2:0] state;
    reg       gap;
    reg [2:0] element;
    reg       second;
    reg [7:0] address;

    wire marching = (state == STATE_MARCH);
    wire pair = (element >= 3'd1) & (element <= 3'd4);
    wire downward = (element == 3'd3) | (element == 3'd4);
    wire reading = pair ? ~second : (element >= 3'd5);
    wire read_bit = (element == 3'd2) | (element == 3'd4);
    wire write_bit = (element == 3'd1) | (element == 3'd3);
    wire last_address = downward ? (address == 8'd0) : (address == 8'd255);
    wire element_end = (~pair | second) & last_address;
    wire next_downward = (element == 3'd2) | (element == 3'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            gap <= 1'b0;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_LEAD;
                        gap <= 1'b0;
                        element <= 3'd0;
                        second <= 1'b0;
                        address <= 8'd0;
                        active <= 1'b1;
                    end
                end
                STATE_LEAD: begin
                    gap <= ~gap;
                    if (gap) begin
                        state <= STATE_MARCH;
                    end
                end
                STATE_MARCH: begin
                    if (pair & ~second) begin
                        second <= 1'b1;
                    end else if (element_end) begin
                        second <= 1'b0;
                        if (element == 3'd6) begin
                            state <= STATE_TRAIL;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_downward ? 8'd255 : 8'd0;
                        end
                    end else begin
                        second <= 1'b0;
                        address <= downward ? address - 8'd1 : address + 8'd1;
                    end
                end
                STATE_TRAIL: begin
                    gap <= ~gap;
                    if (gap) begin
                        state <= STATE_OFF;
                    end
                end
                default: begin
                    gap <= ~gap;
                    if (gap) begin
                        state <= STATE_IDLE;
                        active <= 1'b0;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // bus registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_port_b <= 1'b0;
            bist_addr <= 8'd0;
            bist_wdata <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            bist_en <= (state == STATE_LEAD) | marching | (state == STATE_TRAIL);
            bist_men <= marching;
            bist_wen <= marching & ~reading;
            bist_ren <= marching & reading;
            bist_port_b <= marching & (element == 3'd6);
            bist_addr <= address;
            bist_wdata <= marching & ~reading & write_bit;
            bist_check <= marching & reading;
            bist_expect <= marching & reading & read_bit;
        end
    end

endmodule
