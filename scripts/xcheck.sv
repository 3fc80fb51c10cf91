// Four-state check that no control output of rdo_top is unknown after reset
`timescale 1ns/1ps

module rdo_xcheck;

    localparam int RESET_CYCLES = 40;
    localparam int WAIT_CYCLES = 2000;
    localparam int FRAME_WORDS = 18;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;

    // Data inputs are x whenever their valid is low, so that an idle bus that leaks into control shows
    logic [15:0]  col_valid = '0;
    logic [15:0]  col_eoe = 'x;
    logic [95:0]  col_tag = 'x;
    logic [383:0] col_hit = 'x;
    logic         trg_l1 = 1'b0;
    logic         trg_l2_valid = 1'b0;
    logic [1:0]   trg_l2_type = 'x;
    logic [5:0]   trg_l2_tag = 'x;
    logic [15:0]  trg_l2_mask = 'x;
    logic [7:0]   trg_l2_row_lo = 'x;
    logic [7:0]   trg_l2_row_hi = 'x;
    logic [11:0]  apb_paddr = 'x;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 'x;
    logic [31:0]  apb_pwdata = 'x;
    logic         ro_ready = 1'b1;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 'x;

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

    // Control outputs always, data outputs while their valid is high
    bit checking = 1'b0;
    bit apb_reading = 1'b0;
    string phase = "in reset";

    always @(negedge clk) begin
        if (checking) begin
            if ($isunknown(tag_valid))   $error("tag_valid is %b %s", tag_valid, phase);
            if ($isunknown(trg_refused)) $error("trg_refused is %b %s", trg_refused, phase);
            if ($isunknown(col_credit))  $error("col_credit is %b %s", col_credit, phase);
            if ($isunknown(ro_valid))    $error("ro_valid is %b %s", ro_valid, phase);
            if ($isunknown(apb_pready))  $error("apb_pready is %b %s", apb_pready, phase);
            if ($isunknown(apb_pslverr)) $error("apb_pslverr is %b %s", apb_pslverr, phase);
            if ($isunknown(scan_out))    $error("scan_out is %b %s", scan_out, phase);
            if (tag_valid === 1'b1 && $isunknown(tag_id))
                $error("tag_id is %b with tag_valid %s", tag_id, phase);
            if (ro_valid === 1'b1 && $isunknown(ro_data))
                $error("ro_data is %h with ro_valid %s", ro_data, phase);
            if (apb_reading && apb_pready === 1'b1 && $isunknown(apb_prdata))
                $error("apb_prdata is %h with apb_pready %s", apb_prdata, phase);
        end
    end

    // What the block sends, so that the sequence below is seen to have run
    int credits [16];
    int tags_seen = 0;
    logic [5:0] tags [2];
    int frame_words = 0;
    logic [31:0] frame [FRAME_WORDS];

    always @(posedge clk) begin
        if (checking) begin
            foreach (credits[bus])
                if (col_credit[bus] === 1'b1)
                    credits[bus]++;
            if (tag_valid === 1'b1) begin
                if (tags_seen < 2)
                    tags[tags_seen] = tag_id;
                tags_seen++;
            end
            if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
                if (frame_words < FRAME_WORDS)
                    frame[frame_words] = ro_data;
                frame_words++;
            end
        end
    end

    task automatic wait_for(string what, ref int count, input int target);
        int cycle;
        for (cycle = 0; cycle < WAIT_CYCLES && count < target; cycle++)
            @(posedge clk);
        if (count < target)
            $error("%s: %0d of %0d after %0d cycles", what, count, target, WAIT_CYCLES);
    endtask

    task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waits = 0;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = write ? data : 'x;
        apb_reading = !write;
        @(negedge pclk);
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits < 64);
        if (apb_pready !== 1'b1)
            $error("APB access of %03h: no apb_pready", address);
        if (apb_pslverr !== 1'b0)
            $error("APB access of %03h: apb_pslverr %b", address, apb_pslverr);
        read_data = apb_prdata;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = 'x;
        apb_pwrite = 'x;
        apb_pwdata = 'x;
        apb_reading = 1'b0;
    endtask

    // One word on every column bus for one tag: a hit that closes the event, or an empty closing word
    task automatic column_words(input logic [5:0] tag, input bit hits);
        @(negedge clk);
        for (int bus = 0; bus < 16; bus++) begin
            col_tag[6 * bus +: 6] = tag;
            col_hit[24 * bus +: 24] = hits ? {8'(bus * 11), 2'd1, 8'h81, 6'd9} : {8'd0, 2'd0, 8'h00, 6'd0};
        end
        col_valid = '1;
        col_eoe = '1;
        @(negedge clk);
        col_valid = '0;
        col_eoe = 'x;
        col_tag = 'x;
        col_hit = 'x;
    endtask

    task automatic request(input logic [1:0] kind, input logic [5:0] tag);
        @(negedge clk);
        trg_l2_valid = 1'b1;
        trg_l2_type = kind;
        trg_l2_tag = tag;
        trg_l2_mask = '1;
        trg_l2_row_lo = 8'h00;
        trg_l2_row_hi = 8'hff;
        @(negedge clk);
        trg_l2_valid = 1'b0;
        trg_l2_type = 'x;
        trg_l2_tag = 'x;
        trg_l2_mask = 'x;
        trg_l2_row_lo = 'x;
        trg_l2_row_hi = 'x;
    endtask

    logic [31:0] read_data;

    initial begin
        // A negative run of the check: the resets stay high from the start, so registers keep x
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            presetn = 1'b1;
        end
        repeat (4) @(posedge pclk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 4) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        presetn = 1'b1;

        // Registers
        phase = "in the APB accesses";
        apb_access(12'h000, 1'b0, 'x, read_data);
        if (read_data !== 32'h5244_4f12)
            $error("ID reads %h", read_data);
        apb_access(12'h014, 1'b0, 'x, read_data);
        if (read_data !== 32'h0)
            $error("COL_DISABLE reads %h after reset", read_data);
        apb_access(12'h018, 1'b0, 'x, read_data);
        if (read_data !== 32'h0)
            $error("COL_OPEN reads %h after reset", read_data);
        apb_access(12'h004, 1'b1, 32'h1, read_data);

        // Credits after the stores initialize
        phase = "in the store initialization";
        foreach (credits[bus])
            wait_for($sformatf("credits of bus %0d", bus), credits[bus], 8);

        // Two triggers, a hit on every bus for the first tag and empty words for the second
        phase = "in the triggers and column words";
        @(negedge clk);
        trg_l1 = 1'b1;
        @(negedge clk);
        trg_l1 = 1'b0;
        @(negedge clk);
        trg_l1 = 1'b1;
        @(negedge clk);
        trg_l1 = 1'b0;
        wait_for("tags broadcast", tags_seen, 2);
        column_words(tags[0], 1'b1);
        column_words(tags[1], 1'b0);

        // Accept the first event, reject the second, and read the frame out
        phase = "in the decisions and readout";
        repeat (20) @(negedge clk);
        request(2'd1, tags[0]);
        request(2'd0, tags[1]);
        wait_for("frame words", frame_words, FRAME_WORDS);
        if (frame[0][31:30] !== 2'b10 || frame[FRAME_WORDS - 1][31:30] !== 2'b11)
            $error("frame starts with %h and ends with %h", frame[0], frame[FRAME_WORDS - 1]);

        // Counters and status after the event
        phase = "in the closing APB accesses";
        apb_access(12'h040, 1'b0, 'x, read_data);
        if (read_data !== 32'd16)
            $error("CNT_HIT_STORED reads %h", read_data);
        apb_access(12'h044, 1'b0, 'x, read_data);
        if (read_data !== 32'd1)
            $error("CNT_FRAMES reads %h", read_data);
        apb_access(12'h008, 1'b0, 'x, read_data);
        apb_access(12'h018, 1'b0, 'x, read_data);
        if (read_data !== 32'h0)
            $error("COL_OPEN reads %h after the event", read_data);
        apb_access(12'h014, 1'b1, 32'h0000_8001, read_data);
        apb_access(12'h014, 1'b0, 'x, read_data);
        if (read_data !== 32'h0000_8001)
            $error("COL_DISABLE reads %h after a write of 8001", read_data);
        apb_access(12'h014, 1'b1, 32'h0, read_data);
        apb_access(12'h008, 1'b0, 'x, read_data);
        repeat (200) @(negedge clk);
        $display("XCHECK done: %0d tags, %0d frame words, STATUS %h", tags_seen, frame_words, read_data);
        $finish;
    end

endmodule
