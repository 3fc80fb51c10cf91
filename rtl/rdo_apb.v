// APB slave in the pclk domain and its half of the register crossing.
// Each transfer raises xfer_req with the address and data held, waits for the
// synchronized acknowledge, answers with the core's read data and error flag
// and lowers the request. While the core is seen in reset every access phase
// ends at once with apb_pslverr and a pending request is dropped.
module rdo_apb (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,

    // APB, registers are words so the two low address bits go unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        apb_psel,
    // A transfer starts in its setup cycle and its answer always falls in the
    // access phase, so the slave has no use for apb_penable.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // crossing to the register file
    output reg         xfer_req,
    output reg  [9:0]  xfer_addr,
    output reg         xfer_write,
    output reg  [31:0] xfer_wdata,
    input  wire        xfer_ack,
    input  wire [31:0] xfer_rdata,
    input  wire        xfer_err
);

    // core reset as seen from pclk
    wire core_up;

    rdo_reset_sync u_core_view (
        .clk       (pclk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_up)
    );

    // acknowledge
    wire ack_sync;

    rdo_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    // The synchronizer reads low for two edges after our reset whatever the
    // acknowledge is, so no transfer starts before it has sampled twice.
    reg [1:0] warm;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            warm <= 2'b00;
        end else begin
            warm <= {warm[0], 1'b1};
        end
    end

    // transfer control
    // core_up falls asynchronously. The request and the error response both
    // sample it, and if they disagree at one edge the error response wins and
    // drops the request at the next edge, while the core is still in reset.
    reg  fail_q;
    reg  done_q;
    reg  done_err_q;

    wire answering = fail_q | done_q;
    wire start = apb_psel & ~answering & ~xfer_req & ~ack_sync & warm[1] & core_up;
    wire fail = apb_psel & ~answering & ~core_up;
    wire finish = xfer_req & ack_sync & ~answering;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            xfer_req <= 1'b0;
            fail_q <= 1'b0;
            done_q <= 1'b0;
            done_err_q <= 1'b0;
        end else begin
            if (start) begin
                xfer_req <= 1'b1;
            end else if (finish | fail_q) begin
                xfer_req <= 1'b0;
            end
            fail_q <= fail;
            done_q <= finish;
            done_err_q <= finish & xfer_err;
        end
    end

    // held request data, no reset
    wire request_clk;

    rdo_clock_gate u_request_gate (
        .clk       (pclk),
        .enable    (start),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        xfer_addr <= apb_paddr[11:2];
        xfer_write <= apb_pwrite;
        xfer_wdata <= apb_pwdata;
    end

    // read data
    // The gate also opens during reset, so that a simulation that starts with
    // the reset already low still clears the register.
    reg  [31:0] read_data;
    wire        read_clk;

    rdo_clock_gate u_read_gate (
        .clk       (pclk),
        .enable    (finish | ~apb_rst_n),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= xfer_rdata;
        end
    end

    assign apb_prdata = read_data;
    assign apb_pready = fail_q | done_q;
    assign apb_pslverr = fail_q | done_err_q;

endmodule
