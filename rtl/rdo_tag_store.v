// Tag store: head and hit count of every tag for the four buses of a quad, in one 64x64 SRAM
//
// Each bus owns one 16-bit field of the word (head in bits 7..0, count in bits 15..8). The four lanes'
// close writes and field reads wait in per-lane registers, and a round-robin arbiter issues one of them a
// cycle through registers at the macro pins. A lane's closed pointer counts up only after its write has
// been made. The BIST comparator checks the broadcast March on port A and the lowest 64 addresses.
module rdo_tag_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   close_valid,
    output wire [3:0]   close_ready,
    input  wire [23:0]  close_tag,
    input  wire [31:0]  close_head,
    input  wire [31:0]  close_count,
    output wire [27:0]  closed_ptr,

    input  wire [3:0]   field_req_valid,
    output wire [3:0]   field_req_ready,
    input  wire [23:0]  field_req_tag,
    output reg  [3:0]   field_resp_valid,
    output wire [63:0]  field_resp_data,

    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire         bist_port_b,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wdata,
    input  wire         bist_check,
    input  wire         bist_expect,
    // The tag store needs no action at the end of BIST.
    // verilator lint_off UNUSEDSIGNAL
    input  wire         bist_done,
    // verilator lint_on UNUSEDSIGNAL
    output reg          bist_fail
);

    // BIST bus, registered where it arrives
    reg        test_en;
    reg        test_men;
    reg        test_wen;
    reg        test_ren;
    reg        test_port_b;
    reg [7:0]  test_addr;
    reg        test_wdata;
    reg        test_check;
    reg        test_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_en <= 1'b0;
            test_men <= 1'b0;
            test_wen <= 1'b0;
            test_ren <= 1'b0;
            test_port_b <= 1'b0;
            test_addr <= 8'd0;
            test_wdata <= 1'b0;
            test_check <= 1'b0;
            test_expect <= 1'b0;
        end else begin
            test_en <= bist_en;
            test_men <= bist_men;
            test_wen <= bist_wen;
            test_ren <= bist_ren;
            test_port_b <= bist_port_b;
            test_addr <= bist_addr;
            test_wdata <= bist_wdata;
            test_check <= bist_check;
            test_expect <= bist_expect;
        end
    end

    // BIST pin registers
    reg        pin_test_en;
    reg        pin_test_men;
    reg        pin_test_wen;
    reg        pin_test_ren;
    reg [5:0]  pin_test_addr;
    reg        pin_test_wdata;
    reg        pin_test_check;
    reg        pin_test_expect;

    // A port-B access belongs to the two-port macros, and this macro holds only the lowest 64 words.
    wire test_take = test_en & test_men & ~test_port_b & (test_addr[7:6] == 2'd0);
    wire test_pin_clk;

    rdo_clock_gate u_test_pin_gate (
        .clk       (clk),
        .enable    (test_en | pin_test_en),
        .gated_clk (test_pin_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_test_en <= 1'b0;
        end else begin
            pin_test_en <= test_en;
        end
    end

    always @(posedge test_pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_test_men <= 1'b0;
            pin_test_wen <= 1'b0;
            pin_test_ren <= 1'b0;
            pin_test_addr <= 6'd0;
            pin_test_wdata <= 1'b0;
            pin_test_check <= 1'b0;
            pin_test_expect <= 1'b0;
        end else begin
            pin_test_men <= test_take;
            pin_test_wen <= test_take & test_wen;
            pin_test_ren <= test_take & test_ren;
            pin_test_addr <= test_addr[5:0];
            pin_test_wdata <= test_wdata;
            pin_test_check <= test_take & test_ren & test_check;
            pin_test_expect <= test_expect;
        end
    end

    // lane requests
    wire [3:0]  close_grant;
    wire [3:0]  read_grant;
    wire [3:0]  close_pending;
    wire [3:0]  read_pending;
    wire [23:0] close_tag_held;
    wire [63:0] close_field_held;
    wire [23:0] read_tag_held;
    wire [3:0]  write_done;

    genvar f;

    generate
        for (f = 0; f < 4; f = f + 1) begin : g_lane
            reg        close_wait;
            reg        close_open;
            reg [5:0]  close_tag_q;
            reg [15:0] close_field_q;
            reg        read_wait;
            reg        read_open;
            reg [5:0]  read_tag_q;
            reg [6:0]  pointer;

            // close write
            wire close_accept = close_valid[f] & close_open;
            wire close_next = (close_wait & ~close_grant[f]) | close_accept;
            wire close_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    close_wait <= 1'b0;
                    close_open <= 1'b0;
                end else begin
                    close_wait <= close_next;
                    close_open <= ~close_next;
                end
            end

            rdo_clock_gate u_close_gate (
                .clk       (clk),
                .enable    (close_accept),
                .gated_clk (close_clk)
            );

            always @(posedge close_clk or negedge rst_n) begin
                if (!rst_n) begin
                    close_tag_q <= 6'd0;
                    close_field_q <= 16'd0;
                end else begin
                    close_tag_q <= close_tag[6*f +: 6];
                    close_field_q <= {close_count[8*f +: 8], close_head[8*f +: 8]};
                end
            end

            // field read
            wire read_accept = field_req_valid[f] & read_open;
            wire read_next = (read_wait & ~read_grant[f]) | read_accept;
            wire read_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_wait <= 1'b0;
                    read_open <= 1'b0;
                end else begin
                    read_wait <= read_next;
                    read_open <= ~read_next;
                end
            end

            rdo_clock_gate u_read_gate (
                .clk       (clk),
                .enable    (read_accept),
                .gated_clk (read_clk)
            );

            always @(posedge read_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_tag_q <= 6'd0;
                end else begin
                    read_tag_q <= field_req_tag[6*f +: 6];
                end
            end

            // closed pointer
            wire pointer_clk;

            rdo_clock_gate u_pointer_gate (
                .clk       (clk),
                .enable    (write_done[f]),
                .gated_clk (pointer_clk)
            );

            always @(posedge pointer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer <= 7'd0;
                end else begin
                    pointer <= pointer + 7'd1;
                end
            end

            assign close_ready[f] = close_open;
            assign field_req_ready[f] = read_open;
            assign close_pending[f] = close_wait;
            assign read_pending[f] = read_wait;
            assign close_tag_held[6*f +: 6] = close_tag_q;
            assign close_field_held[16*f +: 16] = close_field_q;
            assign read_tag_held[6*f +: 6] = read_tag_q;
            assign closed_ptr[7*f +: 7] = pointer;
        end
    endgenerate

    // round-robin arbiter over close 0, read 0, close 1, ... read 3
    reg  [2:0]  last;

    wire [7:0]  request = {read_pending[3], close_pending[3], read_pending[2], close_pending[2],
                           read_pending[1], close_pending[1], read_pending[0], close_pending[0]};
    wire        test_busy = test_en | pin_test_en;
    wire        grant = (|request) & ~test_busy;
    wire [6:0]  request_rotated;
    reg  [2:0]  offset;

    always @(*) begin
        casez (request_rotated)
            7'b??????1: offset = 3'd0;
            7'b?????10: offset = 3'd1;
            7'b????100: offset = 3'd2;
            7'b???1000: offset = 3'd3;
            7'b??10000: offset = 3'd4;
            7'b?100000: offset = 3'd5;
            7'b1000000: offset = 3'd6;
            default:    offset = 3'd7;
        endcase
    end

    genvar j;

    generate
        for (j = 0; j < 7; j = j + 1) begin : g_rotate
            localparam [2:0] STEP = j + 1;
            wire [2:0] source = last + STEP;
            assign request_rotated[j] = request[source];
        end
    endgenerate

    wire [2:0] winner = last + 3'd1 + offset;
    wire [1:0] lane = winner[2:1];
    wire       is_read = winner[0];

    assign close_grant = (grant & ~is_read) ? (4'b0001 << lane) : 4'b0000;
    assign read_grant = (grant & is_read) ? (4'b0001 << lane) : 4'b0000;

    // grant gate, shared with the pin registers
    wire pin_clk;

    rdo_clock_gate u_pin_gate (
        .clk       (clk),
        .enable    (grant),
        .gated_clk (pin_clk)
    );

    always @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 3'd7;
        end else begin
            last <= winner;
        end
    end

    // functional pin registers
    reg        pin_men;
    reg        pin_wen;
    reg        pin_ren;
    reg [5:0]  pin_addr;
    reg [15:0] pin_field;
    reg [1:0]  pin_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men <= 1'b0;
            pin_wen <= 1'b0;
            pin_ren <= 1'b0;
        end else begin
            pin_men <= grant;
            pin_wen <= grant & ~is_read;
            pin_ren <= grant & is_read;
        end
    end

    always @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_addr <= 6'd0;
            pin_field <= 16'd0;
            pin_lane <= 2'd0;
        end else begin
            pin_addr <= is_read ? read_tag_held[6*lane +: 6] : close_tag_held[6*lane +: 6];
            pin_field <= close_field_held[16*lane +: 16];
            pin_lane <= lane;
        end
    end

    // One data register drives the same bits of all four fields, and the mask picks the lane's field.
    wire [63:0] pin_mask = {{16{pin_lane == 2'd3}}, {16{pin_lane == 2'd2}}, {16{pin_lane == 2'd1}}, {16{pin_lane == 2'd0}}};
    wire [63:0] macro_dout;

    rdo_sram_1p u_store (
        .clk       (clk),
        .men       (pin_men),
        .wen       (pin_wen),
        .ren       (pin_ren),
        .addr      (pin_addr),
        .din       ({4{pin_field}}),
        .bm        (pin_mask),
        .dout      (macro_dout),
        .bist_en   (pin_test_en),
        .bist_men  (pin_test_men),
        .bist_wen  (pin_test_wen),
        .bist_ren  (pin_test_ren),
        .bist_addr (pin_test_addr),
        .bist_din  ({64{pin_test_wdata}}),
        .bist_bm   ({64{1'b1}})
    );

    // access in the macro
    reg       access_read;
    reg       access_test_read;
    reg       access_write;
    reg [1:0] access_lane;
    reg       access_check;
    reg       access_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read <= 1'b0;
            access_test_read <= 1'b0;
            access_write <= 1'b0;
            access_lane <= 2'd0;
            access_check <= 1'b0;
            access_expect <= 1'b0;
        end else begin
            access_read <= ~pin_test_en & pin_ren;
            access_test_read <= pin_test_en & pin_test_ren;
            access_write <= ~pin_test_en & pin_wen;
            access_lane <= pin_lane;
            access_check <= pin_test_en & pin_test_check;
            access_expect <= pin_test_expect;
        end
    end

    assign write_done = access_write ? (4'b0001 << access_lane) : 4'b0000;

    // read data capture at the pins
    // The macro's read data comes late in the cycle, so this register takes it straight from the pins.
    reg [63:0] captured;
    reg        captured_check;
    reg        captured_expect;
    wire       capture_clk;

    rdo_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (access_read | access_test_read),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 64'd0;
        end else begin
            captured <= macro_dout;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_resp_valid <= 4'd0;
            captured_check <= 1'b0;
            captured_expect <= 1'b0;
        end else begin
            field_resp_valid <= access_read ? (4'b0001 << access_lane) : 4'b0000;
            captured_check <= access_check;
            captured_expect <= access_expect;
        end
    end

    assign field_resp_data = captured;

    // BIST compare and sticky fail
    wire mismatch = captured_check & (captured != {64{captured_expect}});
    wire test_start = test_en & ~pin_test_en;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (test_start) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
