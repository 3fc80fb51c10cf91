// Logic that the column bus disable adds to release 1.1's netlist, one module a unit.
//
// Each module is synthesized alone and grafted onto the routed database. It reads register outputs (q_*)
// and the next states that the 1.1 logic already computes at register inputs (d_*), and gives the next
// states of the patched RTL (n_*), which replace the d_* nets at those registers. The new registers of
// the patch are inside. The final netlist is proved equal to the patched RTL, not to these modules.

// Bank lane: the bank's disable and open registers, and the lane's registers while its bus is disabled.
// The 1.1 lane logic sees an empty buffer while the bus is disabled, so it neither takes nor closes, and
// this module drops the words and closes the tags.
module rdo_eco_lane (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       col_disable,
    output reg        col_open,
    output wire       empty_seen,

    input  wire [6:0] q_issue,
    input  wire       q_init_active,
    input  wire       q_init_wait,
    input  wire       q_bist_en,
    input  wire       q_push,
    input  wire       q_empty,
    input  wire [3:0] q_fill,
    input  wire [2:0] q_read_ptr,
    input  wire       q_reading,
    input  wire       q_close_valid,
    input  wire [6:0] q_open_ptr,
    input  wire [7:0] q_open_count,
    input  wire [7:0] q_open_head,
    input  wire       q_skip_seen,

    input  wire [2:0] d_read_ptr,
    input  wire [3:0] d_fill,
    input  wire       d_empty,
    input  wire       d_credit,
    input  wire       d_word_drop,
    input  wire       d_skip_seen,
    input  wire [7:0] d_open_count,
    input  wire [6:0] d_open_ptr,
    input  wire       d_close_valid,
    input  wire [5:0] d_close_tag,
    input  wire [7:0] d_close_head,
    input  wire [7:0] d_close_count,

    output wire [2:0] n_read_ptr,
    output wire [3:0] n_fill,
    output wire       n_empty,
    output wire       n_credit,
    output wire       n_word_drop,
    output wire       n_skip_seen,
    output wire [7:0] n_open_count,
    output wire [6:0] n_open_ptr,
    output wire       n_close_valid,
    output wire [5:0] n_close_tag,
    output wire [7:0] n_close_head,
    output wire [7:0] n_close_count
);

    reg disable_q;

    wire open_any = q_open_ptr != q_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disable_q <= 1'b0;
            col_open <= 1'b0;
        end else begin
            disable_q <= col_disable;
            col_open <= open_any;
        end
    end

    assign empty_seen = q_empty || disable_q;

    // disabled lane: one word a cycle leaves the buffer, and the open tag closes empty
    wire       run = !q_init_active && !q_init_wait && !q_bist_en;
    wire       pop = !q_empty && run;
    wire       force_close = disable_q && run && !q_reading && !q_close_valid && open_any;
    wire [3:0] fill = q_fill + {3'd0, q_push} - {3'd0, pop};

    assign n_read_ptr = disable_q ? q_read_ptr + {2'd0, pop} : d_read_ptr;
    assign n_fill = disable_q ? fill : d_fill;
    assign n_empty = disable_q ? fill == 4'd0 : d_empty;
    assign n_credit = disable_q ? pop : d_credit;
    assign n_word_drop = disable_q ? pop : d_word_drop;
    assign n_skip_seen = disable_q ? q_skip_seen && !pop : d_skip_seen;
    assign n_open_count = force_close ? 8'd0 : d_open_count;
    assign n_open_ptr = force_close ? q_open_ptr + 7'd1 : d_open_ptr;
    assign n_close_valid = force_close || d_close_valid;
    assign n_close_tag = force_close ? q_open_ptr[5:0] : d_close_tag;
    assign n_close_head = force_close ? q_open_head : d_close_head;
    assign n_close_count = force_close ? q_open_count : d_close_count;

endmodule

// APB slave: write data bits 15..1, which 1.1 had dropped as unused
module rdo_eco_apb (
    input  wire        request_clk,
    input  wire [15:1] apb_pwdata,
    output reg  [15:1] xfer_wdata
);

    always @(posedge request_clk) begin
        xfer_wdata <= apb_pwdata;
    end

endmodule

// Register file: COL_DISABLE, COL_OPEN's arrival register, their read data and the ID's revision
module rdo_eco_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        q_armed,
    input  wire        q_req_sync,
    input  wire        q_xfer_ack,
    input  wire        q_xfer_write,
    input  wire [9:0]  q_xfer_addr,
    input  wire [15:0] q_xfer_wdata,
    input  wire [15:0] col_open,
    input  wire [15:0] d_rdata,
    input  wire        d_err,
    output wire [15:0] n_rdata,
    output wire        n_err,
    output reg  [15:0] col_disable
);

    reg [15:0] col_open_q;

    wire access = q_armed && q_req_sync && !q_xfer_ack;
    wire at_disable = q_xfer_addr == 10'h005;
    wire at_open = q_xfer_addr == 10'h006;
    wire at_id = q_xfer_addr == 10'h000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_disable <= 16'd0;
            col_open_q <= 16'd0;
        end else begin
            if (access && q_xfer_write && at_disable) begin
                col_disable <= q_xfer_wdata;
            end
            col_open_q <= col_open;
        end
    end

    // 1.1 reads zero at both new addresses and answers them with an error
    assign n_rdata = d_rdata | ({16{at_disable}} & col_disable) | ({16{at_open}} & col_open_q) | {14'd0, at_id, 1'b0};
    assign n_err = d_err && !at_disable && !at_open;

endmodule

// Drain: no readout reads a disabled bus
module rdo_eco_drain (
    input  wire [15:0] col_disable,
    input  wire [15:0] d_ro_mask,
    output wire [15:0] n_ro_mask
);

    assign n_ro_mask = d_ro_mask & ~col_disable;

endmodule

// Framer: the header gives the buses read out, also for an accept
module rdo_eco_framer (
    input  wire [1:0]  q_state,
    input  wire        q_slice_spare_valid,
    input  wire [15:0] q_mask,
    input  wire [15:0] d_ro_data,
    input  wire [15:0] d_slice_spare_data,
    output wire [15:0] n_ro_data,
    output wire [15:0] n_slice_spare_data
);

    wire header = q_state == 2'd1;

    assign n_slice_spare_data = d_slice_spare_data & ~({16{header}} & ~q_mask);
    assign n_ro_data = d_ro_data & ~({16{header && !q_slice_spare_valid}} & ~q_mask);

endmodule
