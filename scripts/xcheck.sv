// Four-state check that no control output of rdo_top is unknown after reset
`timescale 1ns/1ps

module rdo_xcheck;

    localparam int RESET_CYCLES = 40;
    localparam int CHECK_CYCLES = 400;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;

    // every input held at a known value
    logic [15:0]  col_valid = '0;
    logic [15:0]  col_eoe = '0;
    logic [95:0]  col_tag = '0;
    logic [383:0] col_hit = '0;
    logic         trg_l1 = 1'b0;
    logic         trg_l2_valid = 1'b0;
    logic [1:0]   trg_l2_type = '0;
    logic [5:0]   trg_l2_tag = '0;
    logic [15:0]  trg_l2_mask = '0;
    logic [7:0]   trg_l2_row_lo = '0;
    logic [7:0]   trg_l2_row_hi = '0;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    logic         ro_ready = 1'b1;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;

    wire  [15:0]  col_credit;
    wire          tag_valid;
    wire  [5:0]   tag_id;
    wire          trg_refused;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          ro_valid;
    wire  [31:0]  ro_data;
    wire  [15:0]  scan_out;

    rdo_top dut (.*);

    // clk at 160 MHz, pclk at 40 MHz with an unrelated phase
    always #3.125 clk = ~clk;
    initial begin
        #7.3;
        forever #12.5 pclk = ~pclk;
    end

    task automatic check(string when);
        if ($isunknown(tag_valid))   $error("tag_valid is %b %s", tag_valid, when);
        if ($isunknown(trg_refused)) $error("trg_refused is %b %s", trg_refused, when);
        if ($isunknown(col_credit))  $error("col_credit is %b %s", col_credit, when);
        if ($isunknown(ro_valid))    $error("ro_valid is %b %s", ro_valid, when);
        if ($isunknown(apb_pready))  $error("apb_pready is %b %s", apb_pready, when);
        if ($isunknown(apb_pslverr)) $error("apb_pslverr is %b %s", apb_pslverr, when);
    endtask

    int errors_before;

    initial begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge clk);
        check("at the end of reset");
        rst_n = 1'b1;
        presetn = 1'b1;
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            check($sformatf("in cycle %0d after reset", cycle));
        end
        $display("XCHECK done: %0d cycles of clk after reset", CHECK_CYCLES);
        $finish;
    end

endmodule
