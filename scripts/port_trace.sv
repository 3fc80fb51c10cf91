// Output ports of the bench's rdo_top, each change with the time of the clock edge that sampled it
module rdo_port_trace;

    integer file;
    string  path;
    logic [72:0] core_now;
    logic [72:0] core_seen;
    logic [33:0] apb_now;
    logic [33:0] apb_seen;
    bit          core_first = 1'b1;
    bit          apb_first = 1'b1;

    initial begin
        if (!$value$plusargs("port_trace=%s", path))
            $fatal(1, "no +port_trace=FILE");
        file = $fopen(path, "w");
        if (file == 0)
            $fatal(1, "can't write %s", path);
    end

    assign core_now = {rdo_tb.dut.col_credit, rdo_tb.dut.tag_valid, rdo_tb.dut.tag_id, rdo_tb.dut.trg_refused,
                       rdo_tb.dut.ro_valid, rdo_tb.dut.ro_data, rdo_tb.dut.scan_out};
    assign apb_now = {rdo_tb.dut.apb_prdata, rdo_tb.dut.apb_pready, rdo_tb.dut.apb_pslverr};

    always @(posedge rdo_tb.clk) begin
        if (core_first || core_now !== core_seen)
            $fdisplay(file, "clk %0t %h", $time, core_now);
        core_seen = core_now;
        core_first = 1'b0;
    end

    always @(posedge rdo_tb.pclk) begin
        if (apb_first || apb_now !== apb_seen)
            $fdisplay(file, "pclk %0t %h", $time, apb_now);
        apb_seen = apb_now;
        apb_first = 1'b0;
    end

    final begin
        $fdisplay(file, "end %0t", $time);
        $fclose(file);
    end

endmodule
