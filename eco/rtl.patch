diff -ru a/rdo_bank.v b/rdo_bank.v
--- a/rdo_bank.v	2026-12-24 15:13:36.007733205 +0000
+++ b/rdo_bank.v	2026-12-24 15:13:36.193031273 +0000
@@ -22,6 +22,8 @@
 
     // trigger and tag store
     input  wire [6:0]          issue_ptr,
+    input  wire [LANES-1:0]    col_disable,
+    output reg  [LANES-1:0]    col_open,
     output wire [LANES-1:0]    close_valid,
     input  wire [LANES-1:0]    close_ready,
     output wire [6*LANES-1:0]  close_tag,
@@ -76,6 +78,7 @@
 
     // input registers for signals from the control column
     reg  [6:0]         issue_q;
+    reg  [LANES-1:0]   disable_q;
     reg  [7*LANES-1:0] closed_q;
     reg                cmd_free_valid_q;
     reg                cmd_ro_valid_q;
@@ -94,6 +97,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             issue_q <= 7'd0;
+            disable_q <= {LANES{1'b0}};
             closed_q <= {7*LANES{1'b0}};
             cmd_free_valid_q <= 1'b0;
             cmd_ro_valid_q <= 1'b0;
@@ -110,6 +114,7 @@
             bist_done_q <= 1'b0;
         end else begin
             issue_q <= issue_ptr;
+            disable_q <= col_disable;
             closed_q <= closed_ptr;
             cmd_free_valid_q <= cmd_free_valid;
             cmd_ro_valid_q <= cmd_ro_valid;
@@ -210,6 +215,16 @@
     wire [LANES-1:0]    splice_grant;
     wire [LANES-1:0]    token_want;
     wire [LANES-1:0]    token_grant;
+    wire [LANES-1:0]    open_any;
+
+    // outstanding tags of each lane, registered for the control column
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            col_open <= {LANES{1'b0}};
+        end else begin
+            col_open <= open_any;
+        end
+    end
 
     wire        a_men;
     wire        a_wen;
@@ -244,6 +259,7 @@
                 .rst_n             (rst_n),
                 .run               (run),
                 .init_start        (init_start),
+                .disabled          (disable_q[l]),
                 .word_valid        (word_valid[l]),
                 .word_eoe          (word_eoe[l]),
                 .word_tag          (word_tag[6*l +: 6]),
@@ -252,6 +268,7 @@
                 .fifo_empty        (fifo_empty[l]),
                 .issue_ptr         (issue_q),
                 .closed_ptr        (closed_q[7*l +: 7]),
+                .open_any          (open_any[l]),
                 .close_valid       (close_valid[l]),
                 .close_ready       (close_ready[l]),
                 .close_tag         (close_tag[6*l +: 6]),
diff -ru a/rdo_bank_lane.v b/rdo_bank_lane.v
--- a/rdo_bank_lane.v	2026-12-24 15:13:36.007866184 +0000
+++ b/rdo_bank_lane.v	2026-12-24 15:13:36.190531165 +0000
@@ -10,6 +10,7 @@
     input  wire        rst_n,
     input  wire        run,
     input  wire        init_start,
+    input  wire        disabled,
 
     // column word and credit
     input  wire        word_valid,
@@ -22,6 +23,7 @@
     // trigger and tag store
     input  wire [6:0]  issue_ptr,
     input  wire [6:0]  closed_ptr,
+    output wire        open_any,
     output reg         close_valid,
     input  wire        close_ready,
     output reg  [5:0]  close_tag,
@@ -117,7 +119,9 @@
     // tag check at the buffer head
     wire [5:0]  distance = head_tag - open_ptr[5:0];
     wire [6:0]  open_span = issue_ptr - open_ptr;
-    wire        outstanding = {1'b0, distance} < open_span;
+    // A disabled bus stores nothing: each of its words is dropped (as a word
+    // for a closed tag) and each tag it has outstanding is closed empty.
+    wire        outstanding = {1'b0, distance} < open_span && !disabled;
     wire        is_empty = head_eoe && head_hit[13:6] == 8'd0;
     wire        at_cap = open_count == 8'hFF;
     wire        no_cell = free_count == 9'd0;
@@ -126,7 +130,7 @@
     // event goes ahead while the close waits for the tag store. A word that
     // would load another close waits until the register is free.
     wire        would_close = head_eoe || distance != 6'd0;
-    wire        decide = fifo_nonempty && run && !reading && !(close_valid && would_close);
+    wire        decide = fifo_nonempty && run && (disabled || (!reading && !(close_valid && would_close)));
     wire        do_drop = decide && !outstanding;
     wire        do_skip = decide && outstanding && distance != 6'd0;
     wire        for_open = decide && outstanding && distance == 6'd0;
@@ -135,10 +139,12 @@
     wire        do_over = do_hit && at_cap;
     wire        do_no_cell = do_hit && !at_cap && no_cell;
     wire        do_take = take_want && take_grant;
-    wire        close_now = do_skip || do_empty || ((do_over || do_no_cell) && head_eoe);
+    wire        force_close = disabled && run && !reading && !close_valid && open_span != 7'd0;
+    wire        close_now = do_skip || do_empty || ((do_over || do_no_cell) && head_eoe) || force_close;
     wire        close_read = reading && read_close;
 
     assign take_want = do_hit && !at_cap && !no_cell;
+    assign open_any = open_span != 7'd0;
     assign take_record = head_hit;
     assign pop = do_drop || do_empty || do_over || do_no_cell || do_take;
     assign read_addr = link_ready ? a_link : free_head;
diff -ru a/rdo_drain.v b/rdo_drain.v
--- a/rdo_drain.v	2026-12-24 15:13:36.008143174 +0000
+++ b/rdo_drain.v	2026-12-24 15:13:36.193956658 +0000
@@ -14,6 +14,7 @@
     input  wire [5:0]  pool_tag,
     input  wire [1:0]  pool_type,
     input  wire [15:0] pool_mask,
+    input  wire [15:0] col_disable,
     input  wire [7:0]  pool_row_lo,
     input  wire [7:0]  pool_row_hi,
 
@@ -99,11 +100,11 @@
         .gated_clk (ro_clk)
     );
 
-    // an accept reads every bus and every row
+    // an accept reads every bus and every row, and no readout reads a disabled bus
     always @(posedge ro_clk) begin
         ro_tag <= pool_tag;
         ro_type <= pool_type;
-        ro_mask <= ro_accept ? 16'hFFFF : pool_mask;
+        ro_mask <= (ro_accept ? 16'hFFFF : pool_mask) & ~col_disable;
         ro_row_lo <= ro_accept ? 8'd0 : pool_row_lo;
         ro_row_hi <= ro_accept ? 8'd255 : pool_row_hi;
     end
diff -ru a/rdo_framer.v b/rdo_framer.v
--- a/rdo_framer.v	2026-12-24 15:13:36.008198437 +0000
+++ b/rdo_framer.v	2026-12-24 15:13:36.194160831 +0000
@@ -138,7 +138,7 @@
     wire        last_token = take_token & (tokens == 4'd15);
     wire        send_trailer = (state == TRAILER) & slice_ready;
     wire        push = send_header | send_hit | send_trailer;
-    wire [15:0] header_mask = (frame_kind == 2'd1) ? 16'hFFFF : mask;
+    wire [15:0] header_mask = mask;
 
     assign take = send_hit | take_token;
 
diff -ru a/rdo_regs.v b/rdo_regs.v
--- a/rdo_regs.v	2026-12-24 15:13:36.008356684 +0000
+++ b/rdo_regs.v	2026-12-24 15:13:46.976081228 +0000
@@ -10,7 +10,7 @@
     input  wire        xfer_req,
     input  wire [9:0]  xfer_addr,
     input  wire        xfer_write,
-    // only bit 0 of a write is ever used
+    // only bits 15..0 of a write are ever used
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] xfer_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -21,6 +21,8 @@
     // control and status
     output reg         enable,
     output reg         bist_start,
+    output reg  [15:0] col_disable,
+    input  wire [15:0] col_open,
     input  wire        bist_idle_ok,
     input  wire        bist_active,
     input  wire [19:0] bist_fail,
@@ -40,13 +42,16 @@
     input  wire        ev_frame
 );
 
-    localparam [31:0] CHIP_ID = 32'h5244_4F10;
+    // the low byte is the revision: 8'h12 for release 1.2 (8'h10 before)
+    localparam [31:0] CHIP_ID = 32'h5244_4F12;
 
     localparam [9:0] ADDR_ID = 10'h000;
     localparam [9:0] ADDR_CTRL = 10'h001;
     localparam [9:0] ADDR_STATUS = 10'h002;
     localparam [9:0] ADDR_BIST_START = 10'h003;
     localparam [9:0] ADDR_BIST_FAIL = 10'h004;
+    localparam [9:0] ADDR_COL_DISABLE = 10'h005;
+    localparam [9:0] ADDR_COL_OPEN = 10'h006;
     localparam [9:0] ADDR_COUNTER = 10'h008;
 
     // request
@@ -88,7 +93,8 @@
         end
     end
 
-    // arrival registers for status from the quads
+    // arrival registers for status from the quads and banks
+    reg [15:0] col_open_q;
     reg        init_busy_q;
     reg        idle_ok_q;
     reg [19:0] fail_q;
@@ -98,19 +104,22 @@
             init_busy_q <= 1'b1;
             idle_ok_q <= 1'b0;
             fail_q <= 20'd0;
+            col_open_q <= 16'd0;
         end else begin
             init_busy_q <= init_busy;
             idle_ok_q <= bist_idle_ok;
             fail_q <= bist_fail;
+            col_open_q <= col_open;
         end
     end
 
     // address decode
     wire in_counters = (xfer_addr >= ADDR_COUNTER) & (xfer_addr < ADDR_COUNTER + 10'd10);
     wire [3:0] counter_index = xfer_addr[3:0] - 4'd8;
-    wire mapped = (xfer_addr <= ADDR_BIST_FAIL) | in_counters;
+    wire mapped = (xfer_addr <= ADDR_COL_OPEN) | in_counters;
     wire write_ctrl = access & xfer_write & (xfer_addr == ADDR_CTRL);
     wire write_start = access & xfer_write & (xfer_addr == ADDR_BIST_START) & xfer_wdata[0];
+    wire write_col_disable = access & xfer_write & (xfer_addr == ADDR_COL_DISABLE);
 
     // BIST run state
     // The run counts as busy from the start until the banks have initialized
@@ -188,6 +197,15 @@
         end
     end
 
+    // column bus disable, one bit a bus, cleared by the core reset only
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            col_disable <= 16'd0;
+        end else if (write_col_disable) begin
+            col_disable <= xfer_wdata[15:0];
+        end
+    end
+
     // counters
     // counters 0 to 2 and 9 take one event a cycle, 3 to 8 one a lane
     wire [3:0]   single_events = {ev_frame, ev_l2_to_reject, ev_l2_dropped, ev_trg_refused};
@@ -283,6 +301,8 @@
             ADDR_CTRL: read_value = {31'd0, enable};
             ADDR_STATUS: read_value = {17'd0, tags_in_use, 2'd0, status_idle, |fail_q, bist_done, bist_busy, init_busy_q, enable};
             ADDR_BIST_FAIL: read_value = {12'd0, fail_q};
+            ADDR_COL_DISABLE: read_value = {16'd0, col_disable};
+            ADDR_COL_OPEN: read_value = {16'd0, col_open_q};
             default: read_value = in_counters ? counter_read : 32'd0;
         endcase
     end
diff -ru a/rdo_top.v b/rdo_top.v
--- a/rdo_top.v	2026-12-24 15:13:36.008715417 +0000
+++ b/rdo_top.v	2026-12-24 15:13:58.309598642 +0000
@@ -190,6 +190,10 @@
     wire [127:0] close_head;
     wire [127:0] close_count;
     wire [111:0] closed_ptr;
+
+    // column bus disable from the register file, and the buses' outstanding tags back to it
+    wire [15:0]  col_disable;
+    wire [15:0]  col_open;
     wire [15:0]  field_req_valid;
     wire [15:0]  field_req_ready;
     wire [95:0]  field_req_tag;
@@ -221,6 +225,8 @@
                 .init_busy       (bank_init_busy[b]),
                 .fifo_empty      (bus_fifo_empty[b*LANES +: LANES]),
                 .issue_ptr       (issue_ptr),
+                .col_disable     (col_disable[b*LANES +: LANES]),
+                .col_open        (col_open[b*LANES +: LANES]),
                 .close_valid     (close_valid[b*LANES +: LANES]),
                 .close_ready     (close_ready[b*LANES +: LANES]),
                 .close_tag       (close_tag[6*b*LANES +: 6*LANES]),
@@ -414,6 +420,7 @@
         .pool_tag           (pool_tag),
         .pool_type          (pool_type),
         .pool_mask          (pool_mask),
+        .col_disable        (col_disable),
         .pool_row_lo        (pool_row_lo),
         .pool_row_hi        (pool_row_hi),
         .reject_map         (reject_map),
@@ -485,6 +492,8 @@
         .xfer_err          (xfer_err),
         .enable            (enable),
         .bist_start        (bist_start),
+        .col_disable       (col_disable),
+        .col_open          (col_open),
         .bist_idle_ok      (bist_idle_ok),
         .bist_active       (bist_active),
         .bist_fail         (bist_fail),
