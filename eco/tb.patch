diff -ruN a/rdo_model.sv b/rdo_model.sv
--- a/rdo_model.sv	2026-12-24 15:18:12.793113132 +0000
+++ b/rdo_model.sv	2026-12-24 15:58:47.498492510 +0000
@@ -98,21 +98,30 @@
 
         function bit selected(int k, bit [23:0] rec);
             if (kind == K_ACCEPT)
-                return 1'b1;
+                return mask[k];
             return mask[k] && rec[23:16] >= row_lo && rec[23:16] <= row_hi;
         endfunction
 
-        function int frame_words();
+        // words of the frame, with the buses of left_out not read
+        function int frame_words(bit [15:0] left_out = 16'h0);
             int words;
             words = 2;
             for (int k = 0; k < BUSES; k++)
-                foreach (recs[k][i])
-                    if (selected(k, recs[k][i]))
-                        words++;
+                if (!left_out[k])
+                    foreach (recs[k][i])
+                        if (selected(k, recs[k][i]))
+                            words++;
             return words;
         endfunction
     endclass
 
+    // one value of COL_DISABLE and the edges between which the drain may have used it
+    typedef struct {
+        bit [15:0] value;
+        int        from_edge;
+        int        until_edge;
+    } disable_t;
+
     typedef struct {
         int        edge_value;
         int        en;
@@ -171,9 +180,19 @@
         int        frames_seen;
         int        frames_roi;
         int        roi_hits;
+        int        frames_no_bus;
+        int        accepts_masked;
 
         longint    cnt [COUNTERS];
 
+        // column bus disable
+        bit [15:0] col_disable;
+        bit [15:0] disable_next;
+        bit        disable_moving;
+        int        disable_start;
+        disable_t  disable_hist [$];
+        int        drop_slack;
+
         function new(int bank_count);
             banks = bank_count;
             lanes = 16 / bank_count;
@@ -223,8 +242,92 @@
             frames_seen = 0;
             frames_roi = 0;
             roi_hits = 0;
+            frames_no_bus = 0;
+            accepts_masked = 0;
             for (int i = 0; i < COUNTERS; i++)
                 cnt[i] = 0;
+            disable_reset();
+        endfunction
+
+        // column bus disable
+
+        function void disable_reset();
+            disable_t d;
+            col_disable = 16'h0;
+            disable_next = 16'h0;
+            disable_moving = 1'b0;
+            drop_slack = 0;
+            disable_hist.delete();
+            d.value = 16'h0;
+            d.from_edge = now;
+            d.until_edge = 1 << 30;
+            disable_hist.push_back(d);
+        endfunction
+
+        // every tag outstanding on bus k closes empty, no earlier than edge_value
+        function void close_outstanding(int k, int edge_value);
+            for (int s = open_seq[k]; s < issue; s++)
+                if (events.exists(s) && !events[s].closed[k]) begin
+                    events[s].closed[k] = 1'b1;
+                    events[s].closed_edge[k] = edge_value > events[s].trig_edge ? edge_value : events[s].trig_edge;
+                end
+            open_seq[k] = issue;
+        endfunction
+
+        // A write of COL_DISABLE whose access starts at edge_value. Until disable_end the lanes and the
+        // drain may use either value; the bench keeps the changing buses from sending words other than
+        // those whose outcome the change does not alter.
+        function void disable_begin(int edge_value, bit [15:0] value);
+            disable_t d;
+            if (disable_moving)
+                error("bench: a COL_DISABLE write began while another was in flight");
+            disable_next = value;
+            disable_moving = 1'b1;
+            disable_start = edge_value;
+            d.value = value;
+            d.from_edge = edge_value;
+            d.until_edge = 1 << 30;
+            disable_hist.push_back(d);
+            while (disable_hist.size() > 64)
+                void'(disable_hist.pop_front());
+        endfunction
+
+        // the write has reached every lane; value is what the register holds after it (the old value
+        // when presetn lost the write)
+        function void disable_end(int edge_value, bit [15:0] value);
+            int last;
+            if (!disable_moving)
+                return;
+            for (int k = 0; k < BUSES; k++)
+                if (value[k])
+                    close_outstanding(k, disable_start);
+            last = disable_hist.size() - 1;
+            if (value == disable_next) begin
+                if (last > 0)
+                    disable_hist[last - 1].until_edge = edge_value + 2;
+            end else begin
+                disable_hist[last].until_edge = disable_hist[last].from_edge - 1;
+                if (value != col_disable)
+                    error($sformatf("bench: COL_DISABLE settled at %04h, neither %04h nor %04h", value, col_disable, disable_next));
+            end
+            if (col_disable != value)
+                note($sformatf("COL_DISABLE %04h from cycle %0d", value, edge_value));
+            col_disable = value;
+            disable_moving = 1'b0;
+        endfunction
+
+        // buses whose lanes may see the bit set
+        function bit [15:0] disable_any();
+            return col_disable | (disable_moving ? disable_next : 16'h0);
+        endfunction
+
+        // values that a readout starting between two edges may have sampled
+        function bit mask_allowed(bit [15:0] request_mask, int from_edge, int to_edge, bit [15:0] mask);
+            foreach (disable_hist[i])
+                if (disable_hist[i].from_edge <= to_edge && disable_hist[i].until_edge >= from_edge &&
+                    disable_hist[i].until_edge >= disable_hist[i].from_edge && mask == (request_mask & ~disable_hist[i].value))
+                    return 1'b1;
+            return 1'b0;
         endfunction
 
         // credits
@@ -312,6 +415,26 @@
             credits[k]--;
             open = open_seq[k];
             distance = (int'(tag) - open) & 63;
+            if (col_disable[k] && !(disable_moving && !disable_next[k])) begin
+                cnt[C_WORD_DROP]++;
+                return 1'b0;
+            end
+            if (disable_moving && (col_disable[k] != disable_next[k])) begin
+                // Only a word whose outcome is a drop under both values, or an empty closing word for
+                // the open tag (closed by the word or by the disable alike), may come while bus k changes.
+                if (distance >= issue - open) begin
+                    cnt[C_WORD_DROP]++;
+                    return 1'b0;
+                end
+                if (distance == 0 && eoe && hit[13:6] == 8'h00 && !col_disable[k]) begin
+                    close_event(open, k, 1'b0);
+                    open_seq[k] = open + 1;
+                    drop_slack++;
+                    return 1'b0;
+                end
+                error($sformatf("bench: bus %0d sent a word for tag %0d while its disable changes", k, tag));
+                return 1'b0;
+            end
             if (distance >= issue - open) begin
                 for (int j = 0; j < triggers.size(); j++)
                     if (!triggers[j].ignored && ((issue + j) % TAGS) == int'(tag))
@@ -400,6 +523,11 @@
             new_seq = issue;
             issue++;
             accepted_total++;
+            for (int k = 0; k < BUSES; k++)
+                if (col_disable[k] && !(disable_moving && !disable_next[k]))
+                    close_outstanding(k, edge_value);
+                else if (disable_moving && col_disable[k] && !disable_next[k])
+                    error($sformatf("bench: tag %0d broadcast while bus %0d rejoins", e.tag, k));
         endfunction
 
         // outputs loaded at edge cycle, for the trigger sampled at cycle - 4
@@ -506,7 +634,7 @@
                     stop = 1'b1;
                     continue;
                 end
-                words = e.frame_words();
+                words = e.frame_words(disable_any());
                 if (sum + words <= allowed) begin
                     sum += words;
                     done++;
@@ -637,8 +765,11 @@
             e.header_edge = edge_value;
             if (kind != e.kind)
                 error($sformatf("header %08h: type %0d, expected %0d", w, kind, e.kind));
-            if (w[15:0] != e.mask)
-                error($sformatf("header %08h: mask %04h, expected %04h", w, w[15:0], e.mask));
+            if (!mask_allowed(e.mask, e.decide_edge, edge_value, w[15:0]))
+                error($sformatf("header %08h: mask %04h, expected %04h", w, w[15:0], e.mask & ~disable_any()));
+            e.mask = w[15:0];
+            if (e.kind == K_ACCEPT && e.mask != 16'hFFFF)
+                accepts_masked++;
             frame_event = e;
             frame_blind = 1'b0;
             in_frame = 1'b1;
@@ -702,6 +833,8 @@
             if (w[29] != e.trunc)
                 error($sformatf("trailer %08h of tag %0d: truncation %0d, expected %0d", w, e.tag, w[29], e.trunc));
             e.trailer_edge = edge_value;
+            if (e.mask == 16'h0 && frame_count == 0 && w[11:0] == 12'd0)
+                frames_no_bus++;
             if (e.kind == K_ROI) begin
                 frames_roi++;
                 roi_hits += frame_count;
diff -ruN a/rdo_tb.sv b/rdo_tb.sv
--- a/rdo_tb.sv	2026-12-24 15:18:12.793193402 +0000
+++ b/rdo_tb.sv	2026-12-24 16:05:47.628955322 +0000
@@ -92,8 +92,10 @@
     localparam bit [11:0] A_STATUS     = 12'h008;
     localparam bit [11:0] A_BIST_START = 12'h00C;
     localparam bit [11:0] A_BIST_FAIL  = 12'h010;
+    localparam bit [11:0] A_COL_DISABLE = 12'h014;
+    localparam bit [11:0] A_COL_OPEN   = 12'h018;
     localparam bit [11:0] A_COUNTERS   = 12'h020;
-    localparam bit [31:0] ID_VALUE     = 32'h5244_4F10;
+    localparam bit [31:0] ID_VALUE     = 32'h5244_4F12;
 
     // settings from plusargs
     string test_name;
@@ -213,6 +215,10 @@
     int       cfg_hmin [16];
     int       cfg_hmax [16];
     bit       cfg_hold [16];
+    bit       paused [16];
+    colword_t extra [16][$];
+    int       silent_bus = -1;
+    int       silent_seq = -1;
     int       cfg_empty_pct;
     int       gen_mode;
     bit       cfg_decide;
@@ -226,6 +232,8 @@
 
     // trigger and request schedules, one of each a cycle
     bit       trg_at [int];
+    bit       record_outcomes = 1'b0;
+    bit       outcomes [$];
     request_t l2_at [int];
 
     // readout sink
@@ -242,6 +250,7 @@
     int  window_requests [4];
     int  win_avail [$];
     int  win_latency [$];
+    int  win_bus [$];
     int  words_stored_total = 0;
 
     function automatic bit [23:0] rand_hit(bit last);
@@ -377,7 +386,11 @@
             n = rnd_range(cfg_hmin[k], cfg_hmax[k]);
             if (chance(cfg_empty_pct))
                 n = 0;
-            push_event(k, seq % TAGS, n, base);
+            // the silent bus sends the first hit of its last event and nothing after
+            if (k == silent_bus && seq == silent_seq)
+                push_word(k, 1'b0, seq % TAGS, rand_hit(1'b0), produce(k, base), 1'b0);
+            else if (!(k == silent_bus && silent_seq >= 0 && seq > silent_seq))
+                push_event(k, seq % TAGS, n, base);
         end
         if (cfg_decide)
             sched_decision(seq, base + rnd_range(cfg_delay_min, cfg_delay_max));
@@ -387,6 +400,7 @@
         m.core_reset();
         for (int k = 0; k < 16; k++) begin
             colq[k].delete();
+            extra[k].delete();
             src_next[k] = 0;
             bursting[k] = 1'b0;
             first_pulse_edge[k] = -1;
@@ -475,6 +489,8 @@
         end
 
         // broadcasts and refusals
+        if (record_outcomes && !in_reset && (tag_valid || trg_refused))
+            outcomes.push_back(tag_valid);
         m.trigger_observe(cyc, tag_valid, tag_id, trg_refused);
         if (m.new_issue)
             gen_event(m.new_seq);
@@ -542,7 +558,20 @@
             col_tag[6*k +: 6] = 6'(rnd());
             col_hit[24*k +: 24] = 24'(rnd());
             send = 1'b0;
-            if (colq[k].size() > 0 && colq[k][0].avail <= e) begin
+            if (extra[k].size() > 0 && extra[k][0].avail <= e && m.credits[k] > 0) begin
+                colword_t w;
+                w = extra[k].pop_front();
+                col_valid[k] = 1'b1;
+                col_eoe[k] = w.eoe;
+                col_tag[6*k +: 6] = w.tag;
+                col_hit[24*k +: 24] = w.hit;
+                if (!next_in_reset)
+                    void'(m.word(e, k, w.eoe, w.tag, w.hit));
+                continue;
+            end
+            if (paused[k]) begin
+                bursting[k] = 1'b0;
+            end else if (colq[k].size() > 0 && colq[k][0].avail <= e) begin
                 produced = 0;
                 foreach (colq[k][i]) begin
                     if (colq[k][i].avail > e || produced >= cfg_group[k])
@@ -572,6 +601,7 @@
                         if (measure) begin
                             win_avail.push_back(w.avail);
                             win_latency.push_back(e - w.avail);
+                            win_bus.push_back(k);
                         end
                     end
                 end
@@ -718,11 +748,36 @@
         for (int i = 0; i < COUNTERS; i++) begin
             bit [31:0] data;
             reg_read(A_COUNTERS + 12'(4 * i), data);
-            if (data != 32'(m.cnt[i]))
+            // a word that met a disable in flight may have been dropped or not
+            if (i == C_WORD_DROP && m.drop_slack > 0) begin
+                if (data < 32'(m.cnt[i]) || data > 32'(m.cnt[i] + m.drop_slack))
+                    m.error($sformatf("%s: counter %03h reads %0d, expected %0d to %0d", when, A_COUNTERS + 4 * i, data,
+                                      32'(m.cnt[i]), 32'(m.cnt[i] + m.drop_slack)));
+                m.cnt[i] = data;
+                m.drop_slack = 0;
+            end else if (data != 32'(m.cnt[i])) begin
                 m.error($sformatf("%s: counter %03h reads %0d, expected %0d", when, A_COUNTERS + 4 * i, data, 32'(m.cnt[i])));
+            end
         end
     endtask
 
+    // COL_DISABLE write; the model allows either value from the start of the access until every lane has it
+    task automatic write_col_disable(input bit [15:0] value);
+        bit [31:0] rdata;
+        bit        err;
+        int        st;
+        int        waits;
+        m.disable_begin(cyc, value);
+        apb_access(A_COL_DISABLE, 1'b1, {16'(rnd()), value}, rdata, err, st, waits);
+        if (st != 0 || err) begin
+            m.error($sformatf("COL_DISABLE write of %04h: apb_pslverr %0d, status %0d", value, err, st));
+            m.disable_end(cyc, m.col_disable);
+            return;
+        end
+        step(3);
+        m.disable_end(cyc, value);
+    endtask
+
     task automatic clear_counters();
         for (int i = 0; i < COUNTERS; i++) begin
             reg_write(A_COUNTERS + 12'(4 * i), rnd());
@@ -741,7 +796,7 @@
 
     function automatic bit senders_idle();
         for (int k = 0; k < 16; k++)
-            if (colq[k].size() > 0)
+            if (colq[k].size() > 0 || extra[k].size() > 0)
                 return 1'b0;
         return 1'b1;
     endfunction
@@ -815,6 +870,8 @@
         expected = {17'b0, 7'd0, 2'b0, !enable_value, bist_fail_expect, bist_done_expect, 2'b00, enable_value};
         if (status != expected)
             m.error($sformatf("%s: STATUS %08h, expected %08h", what, status, expected));
+        reg_expect(A_COL_DISABLE, {16'h0, m.col_disable}, $sformatf("%s: COL_DISABLE", what));
+        reg_expect(A_COL_OPEN, 32'h0, $sformatf("%s: COL_OPEN with no tag in use", what));
     endtask
 
     task automatic finish_checks(input string what);
@@ -934,6 +991,16 @@
 
     // Every column offered one hit per two cycles in bursts of 8, one trigger in ten accepted
     task automatic test_workload();
+        sustained_run(-1);
+    endtask
+
+    // The same with one bus disabled: its sender goes on at the rate and every word of it is dropped
+    task automatic test_disable_sustained();
+        sustained_run(7);
+    endtask
+
+    task automatic sustained_run(input int off_bus);
+        int per_bus [16];
         int per_event;
         int period;
         int first;
@@ -948,8 +1015,10 @@
         int served;
         int latest;
         int rounds;
-        watchdog_cycles = 40000;
+        watchdog_cycles = cyc + 40000;
         bring_up(1'b1);
+        if (off_bus >= 0)
+            write_col_disable(16'h1 << off_bus);
         traffic_defaults();
         per_event = 32 / lanes;
         burst = 8 * 2 * lanes;
@@ -979,7 +1048,7 @@
         window_end_edge = window_start_edge + rounds * cfg_accept_every * period;
         wait_quiet(20000);
         measure = 1'b0;
-        sustained_window(window_start_edge, window_end_edge, rounds);
+        sustained_window(window_start_edge, window_end_edge, rounds, off_bus < 0);
 
         // whole burst periods well inside the stream, counted by the cycle in which each hit was offered
         lo_edge = first + 5 + 4 * burst;
@@ -988,9 +1057,13 @@
         served = 0;
         latest = 0;
         limit = 2 * burst;
+        for (int k = 0; k < 16; k++)
+            per_bus[k] = 0;
         foreach (win_avail[i]) begin
-            if (win_avail[i] >= lo_edge && win_avail[i] < hi_edge && win_latency[i] <= limit)
+            if (win_avail[i] >= lo_edge && win_avail[i] < hi_edge && win_latency[i] <= limit) begin
                 taken++;
+                per_bus[win_bus[i]]++;
+            end
             if (win_avail[i] + win_latency[i] >= lo_edge && win_avail[i] + win_latency[i] < hi_edge)
                 served++;
             if (win_avail[i] < hi_edge && win_latency[i] > latest)
@@ -1001,9 +1074,25 @@
         $display("workload: %0d hits offered in %0d cycles (%0d burst periods) were stored within %0d cycles, %0d refusals",
                  taken, window, window / burst, limit, m.refusals);
         $display("workload: %0d hits stored per 1,000 cycles in the window, longest wait %0d cycles", (served * 1000) / window, latest);
-        $display("FIGURE sustained_hits_per_kcycle %0d", figure);
-        if (figure < 8000 / lanes)
-            m.error($sformatf("sustained ingest %0d hits per 1,000 cycles, expected %0d", figure, 8000 / lanes));
+        if (off_bus < 0) begin
+            $display("FIGURE sustained_hits_per_kcycle %0d", figure);
+            if (figure < 8000 / lanes)
+                m.error($sformatf("sustained ingest %0d hits per 1,000 cycles, expected %0d", figure, 8000 / lanes));
+        end else begin
+            $display("FIGURE one_disabled_hits_per_kcycle %0d", figure);
+            if (figure < 7500 / lanes)
+                m.error($sformatf("sustained ingest with bus %0d disabled %0d hits per 1,000 cycles, expected %0d",
+                                  off_bus, figure, 7500 / lanes));
+            for (int k = 0; k < 16; k++) begin
+                if (k == off_bus && per_bus[k] != 0)
+                    m.error($sformatf("disabled bus %0d had %0d hits stored", k, per_bus[k]));
+                if (k != off_bus && (per_bus[k] * 1000) / window < 500 / lanes)
+                    m.error($sformatf("bus %0d: %0d hits per 1,000 cycles with bus %0d disabled, expected %0d",
+                                      k, (per_bus[k] * 1000) / window, off_bus, 500 / lanes));
+            end
+            if (m.cnt[C_WORD_DROP] == 0)
+                m.error($sformatf("bench: no word of disabled bus %0d was dropped", off_bus));
+        end
         if (m.refusals != 0)
             m.error($sformatf("%0d triggers refused under the sustained workload", m.refusals));
         finish_checks("workload");
@@ -1012,7 +1101,7 @@
     endtask
 
     // The sustained window of the workload as times of its clock edges
-    task automatic sustained_window(input int start_edge, input int end_edge, input int rounds);
+    task automatic sustained_window(input int start_edge, input int end_edge, input int rounds, input bit power_window);
         int quiet_bus;
         quiet_bus = -1;
         for (int k = 0; k < 16; k++)
@@ -1027,13 +1116,15 @@
                               window_requests[1], window_requests[0], cfg_accept_every, cfg_accept_every * rounds));
         $display("workload: sustained window from edge %0d to %0d, %0d cycles, %0d accepts and %0d rejects",
                  start_edge, end_edge, end_edge - start_edge, window_requests[1], window_requests[0]);
-        $display("FIGURE sustained_start_ns %0d", $rtoi($ceil(edge_time_ns(start_edge))));
-        $display("FIGURE sustained_end_ns %0d", $rtoi($floor(edge_time_ns(end_edge))));
+        if (power_window) begin
+            $display("FIGURE sustained_start_ns %0d", $rtoi($ceil(edge_time_ns(start_edge))));
+            $display("FIGURE sustained_end_ns %0d", $rtoi($floor(edge_time_ns(end_edge))));
+        end
     endtask
 
     // Region-of-interest requests, masks and row windows, in any tag order, with back-pressure
     task automatic test_roi();
-        watchdog_cycles = 30000;
+        watchdog_cycles = cyc + 30000;
         bring_up(1'b1);
         traffic_defaults();
         for (int k = 0; k < 16; k++) begin
@@ -1058,7 +1149,7 @@
     // Bursts at one word a cycle against the credits, and words without a credit
     task automatic test_credits();
         int seq;
-        watchdog_cycles = 20000;
+        watchdog_cycles = cyc + 20000;
         bring_up(1'b1);
         traffic_defaults();
         gen_mode = 0;
@@ -1102,7 +1193,7 @@
         int seq0;
         int cap;
         int big;
-        watchdog_cycles = 90000;
+        watchdog_cycles = cyc + 90000;
         bring_up(1'b1);
         traffic_defaults();
         gen_mode = 0;
@@ -1174,7 +1265,7 @@
     task automatic test_protocol();
         int seq0;
         int bad;
-        watchdog_cycles = 40000;
+        watchdog_cycles = cyc + 40000;
         bring_up(1'b1);
         traffic_defaults();
         gen_mode = 0;
@@ -1297,7 +1388,7 @@
     task automatic test_backpressure();
         int seq0;
         int accepts;
-        watchdog_cycles = 30000;
+        watchdog_cycles = cyc + 30000;
         bring_up(1'b1);
         traffic_defaults();
         ro_mode = 2;
@@ -1355,7 +1446,7 @@
         bit [31:0] status;
         int        next_tag;
         int        refused_before;
-        watchdog_cycles = 60000;
+        watchdog_cycles = cyc + 60000;
         bring_up(1'b0);
         traffic_defaults();
         cfg_decide = 1'b0;
@@ -1482,6 +1573,7 @@
             read_status(status);
             if (status[14:8] != 7'd1)
                 m.error($sformatf("STATUS %08h: %0d tags in use while bus %0d holds the end of a rejected tag, expected 1", status, status[14:8], k));
+            reg_expect(A_COL_OPEN, 32'h1 << k, $sformatf("COL_OPEN while bus %0d holds the end of a rejected tag", k));
             release_bus(k, cyc + 2);
             step(40);
         end
@@ -1495,8 +1587,8 @@
         int        st;
         int        waits;
         int        seq0;
-        bit [11:0] holes [10] = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
-        watchdog_cycles = 30000;
+        bit [11:0] holes [10] = '{12'h01C, 12'h048, 12'h04C, 12'h050, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
+        watchdog_cycles = cyc + 30000;
         bring_up(1'b0);
         traffic_defaults();
         gen_mode = 0;
@@ -1513,10 +1605,26 @@
         reg_write(A_STATUS, rnd());
         reg_write(A_BIST_FAIL, rnd());
         reg_write(A_BIST_START, 32'hFFFF_FFFE);
+        reg_write(A_COL_OPEN, rnd());
         reg_expect(A_ID, ID_VALUE, "ID after a write");
         reg_expect(A_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
+        reg_expect(A_COL_OPEN, 32'h0, "COL_OPEN after a write");
         check_idle_status("STATUS after writes");
 
+        // COL_DISABLE holds sixteen bits and reads 0 above them
+        reg_expect(A_COL_DISABLE, 32'h0, "COL_DISABLE after reset");
+        write_col_disable(16'hFFFF);
+        for (int i = 0; i < 4; i++)
+            reg_expect(A_COL_DISABLE + 12'(i), 32'h0000_FFFF, "COL_DISABLE at a byte offset");
+        for (int i = 0; i < 4; i++) begin
+            bit [15:0] value;
+            value = 16'(rnd());
+            write_col_disable(value);
+            reg_expect(A_COL_DISABLE, {16'h0, value}, "COL_DISABLE after a write");
+        end
+        write_col_disable(16'h0);
+        check_idle_status("STATUS after COL_DISABLE writes");
+
         // addresses that hold no register
         for (int i = 0; i < 10; i++) begin
             expect_error(holes[i], 1'b0, rnd(), "unmapped read");
@@ -1654,7 +1762,7 @@
         bit [31:0] status;
         bit [31:0] fails;
         int        train_start;
-        watchdog_cycles = 50000;
+        watchdog_cycles = cyc + 50000;
         bring_up(1'b0);
         traffic_defaults();
         gen_mode = 0;
@@ -1740,7 +1848,7 @@
     task automatic test_bist_fault();
         bit [31:0] status;
         bit [31:0] fails;
-        watchdog_cycles = 20000;
+        watchdog_cycles = cyc + 20000;
         bring_up(1'b0);
         traffic_defaults();
         gen_mode = 0;
@@ -1823,7 +1931,7 @@
         int        st;
         int        waits;
         int        edge_value;
-        watchdog_cycles = 80000;
+        watchdog_cycles = cyc + 80000;
 
         // random inputs before any reset, then both resets together at their minimum length
         garbage = 1'b1;
@@ -2055,6 +2163,405 @@
             m.error("hits dropped while one column carried long events");
     endtask
 
+    // column bus disable
+
+    function automatic int oldest_undecided();
+        int oldest;
+        oldest = -1;
+        foreach (m.events[s])
+            if (m.events[s].state == UNDECIDED && m.events[s].trig_edge < cyc - 20 && (oldest < 0 || s < oldest))
+                oldest = s;
+        return oldest;
+    endfunction
+
+    task automatic wait_bus_empty(input int k, input int limit);
+        int waited;
+        waited = 0;
+        while (m.credits[k] != 8 && waited < limit) begin
+            step();
+            waited++;
+        end
+        if (m.credits[k] != 8)
+            m.error($sformatf("bus %0d holds %0d credits after %0d cycles paused, expected 8", k, m.credits[k], limit));
+    endtask
+
+    task automatic wait_triggers_done(input int limit);
+        int waited;
+        waited = 0;
+        while ((trg_at.size() > 0 || m.unresolved_triggers() > 0) && waited < limit) begin
+            step();
+            waited++;
+        end
+        if (waited >= limit)
+            m.error("triggers did not finish");
+    endtask
+
+    // Bus 5 stops in the middle of tag 17's event while triggers and decisions go on. With one bus
+    // silent every trigger is refused after at most 63 more; COL_OPEN names the bus and a disable of it
+    // lets the block go on.
+    task automatic test_silent();
+        bit [31:0] status;
+        bit [31:0] data;
+        int        from;
+        int        tail;
+        int        oldest;
+        int        frames_before;
+        int        outcomes_before;
+        int        accepts_after;
+        int        waited;
+        watchdog_cycles = cyc + 40000;
+        bring_up(1'b1);
+        traffic_defaults();
+        silent_bus = 5;
+        silent_seq = 17;
+        record_outcomes = 1'b1;
+        triggers_every(110, 30, cyc + 4);
+        step(110 * 30 + 40);
+
+        // the refusals at the end of the trigger record
+        from = outcomes.size();
+        while (from > 0 && !outcomes[from - 1])
+            from--;
+        tail = outcomes.size() - from;
+        read_status(status);
+        oldest = -1;
+        foreach (m.events[s])
+            if (!m.events[s].released && (oldest < 0 || s < oldest))
+                oldest = s;
+        $display("silent: %0d triggers, every one refused from trigger %0d on (it asks for tag %0d), %0d tags in use from tag %0d",
+                 outcomes.size(), from + 1, m.issue % TAGS, status[14:8], oldest % TAGS);
+        $display("FIGURE stall_refused_from_trigger %0d", from + 1);
+        $display("FIGURE stall_tags_in_use %0d", status[14:8]);
+        if (tail < 10)
+            m.error($sformatf("silent: the last %0d of %0d triggers refused; expected a stall behind bus 5", tail, outcomes.size()));
+
+        // COL_OPEN names the silent bus on every read, with triggers still arriving
+        waited = 0;
+        while (!senders_idle() && waited < 3000) begin
+            step();
+            waited++;
+        end
+        triggers_every(8, 25, cyc + 4);
+        for (int i = 0; i < 4; i++) begin
+            reg_read(A_COL_OPEN, data);
+            if (data != 32'h0000_0020)
+                m.error($sformatf("silent: COL_OPEN %08h in the stall, expected only bus 5 (00000020)", data));
+            step(rnd_range(10, 40));
+        end
+
+        // read-modify-write of COL_DISABLE, and the block goes on without bus 5
+        reg_read(A_COL_DISABLE, data);
+        write_col_disable(data[15:0] | 16'h0020);
+        frames_before = m.frames_seen;
+        outcomes_before = outcomes.size();
+        triggers_every(60, 30, cyc + 4);
+        step(60 * 30 + 100);
+        accepts_after = 0;
+        for (int i = outcomes_before; i < outcomes.size(); i++)
+            if (outcomes[i])
+                accepts_after++;
+        $display("silent: %0d of %0d triggers accepted and %0d frames after COL_DISABLE was written",
+                 accepts_after, outcomes.size() - outcomes_before, m.frames_seen - frames_before);
+        if (accepts_after == 0)
+            m.error($sformatf("silent: stall, every trigger refused from trigger %0d on and still after COL_DISABLE was written", from + 1));
+        else if (m.frames_seen - frames_before < 5)
+            m.error($sformatf("silent: %0d frames after COL_DISABLE was written", m.frames_seen - frames_before));
+        record_outcomes = 1'b0;
+        wait_quiet(10000);
+        finish_checks("silent");
+    endtask
+
+    // A disable set and cleared in mid-traffic, with a trigger, a request and a word of the bus placed
+    // in each clk cycle of the write. The bus pauses its sender for the set, since only its empty
+    // closing word has the same outcome under both values; triggers stop for the clear (the bus
+    // rejoins at the first tag broadcast after it).
+    task automatic disable_in_write(input int k, input bit set, input int offset);
+        bit [15:0] value;
+        value = set ? (m.col_disable | (16'h1 << k)) : (m.col_disable & ~(16'h1 << k));
+        if (set) begin
+            paused[k] = 1'b1;
+            wait_bus_empty(k, 2000);
+        end else begin
+            wait_triggers_done(2000);
+            step(30);
+        end
+        fork
+            write_col_disable(value);
+            begin
+                int seq;
+                colword_t w;
+                @(posedge apb_psel);
+                repeat (offset + 1) @(posedge clk);
+                #0.5;
+                if (set)
+                    sched_trigger(cyc + 1);
+                seq = oldest_undecided();
+                if (seq >= 0)
+                    sched_l2(cyc + 1, 1, seq % TAGS, 16'hFFFF, 8'd0, 8'd255);
+                w.eoe = 1'b1;
+                w.hit = empty_hit();
+                w.avail = cyc + 1;
+                w.force_word = 1'b0;
+                w.tag = 6'((set && m.open_seq[k] < m.issue) ? m.open_seq[k] : m.issue + 63);
+                extra[k].push_back(w);
+            end
+        join
+        reg_expect(A_COL_DISABLE, {16'h0, value}, "COL_DISABLE after a write in traffic");
+        paused[k] = 1'b0;
+    endtask
+
+    task automatic test_disable_traffic();
+        int bus;
+        watchdog_cycles = cyc + 90000;
+        bring_up(1'b1);
+        traffic_defaults();
+        cfg_delay_min = 20;
+        cfg_delay_max = 150;
+        ro_mode = 1;
+        ro_pct = 80;
+        bus = 6;
+        for (int offset = 0; offset < 28; offset++) begin
+            triggers_every(8, 25, cyc + 4);
+            step(rnd_range(40, 80));
+            disable_in_write(bus, 1'b1, offset);
+            step(rnd_range(60, 120));
+            disable_in_write(bus, 1'b0, offset);
+            step(4);
+        end
+        triggers_every(10, 30, cyc + 4);
+        wait_quiet(20000);
+        $display("disable in traffic: %0d frames, %0d of them accepts with bus %0d left out, %0d words dropped",
+                 m.frames_seen, m.accepts_masked, bus, m.cnt[C_WORD_DROP]);
+        if (m.cnt[C_WORD_DROP] == 0 || m.accepts_masked == 0)
+            m.error("bench: no word of the disabled bus was dropped, or no accept left it out");
+        finish_checks("disable in traffic");
+    endtask
+
+    // rst_n alone and presetn alone in mid-traffic with buses disabled, each followed by an APB access
+    // in the first cycle it may come; then presetn in each cycle of a COL_DISABLE write
+    task automatic test_disable_reset();
+        bit [31:0] rdata;
+        bit        err;
+        int        st;
+        int        waits;
+        bit [15:0] old_value;
+        bit [15:0] new_value;
+        watchdog_cycles = cyc + 60000;
+        bring_up(1'b1);
+        traffic_defaults();
+        ro_mode = 1;
+        ro_pct = 80;
+        write_col_disable(16'h0200);
+        triggers_every(30, 40, cyc + 4);
+        step(700);
+
+        // rst_n alone; a COL_DISABLE write while it is low ends with an error and changes nothing
+        @(negedge clk);
+        #(0.5 + (rnd() % 5));
+        rst_n = 1'b0;
+        step(3);
+        trg_at.delete();
+        l2_at.delete();
+        fork
+            begin
+                @(negedge pclk);
+                @(negedge pclk);
+                apb_access(A_COL_DISABLE, 1'b1, 32'h0000_0401, rdata, err, st, waits);
+                if (st != 0 || !err)
+                    m.error($sformatf("COL_DISABLE write during rst_n: err %0d status %0d, expected an error", err, st));
+            end
+        join
+        step(12);
+        @(negedge clk);
+        #1.0;
+        rst_n = 1'b1;
+        @(posedge pclk);
+        @(posedge pclk);
+        #1.0;
+        apb_access(A_COL_DISABLE, 1'b0, 32'h0, rdata, err, st, waits);
+        if (st != 0 || err || rdata != 32'h0)
+            m.error($sformatf("first COL_DISABLE read after rst_n: %08h err %0d status %0d, expected 0", rdata, err, st));
+        wait_init("after rst_n with bus 9 disabled");
+        check_counters("after rst_n with bus 9 disabled");
+        reg_expect(A_CTRL, 32'h0, "CTRL after rst_n");
+
+        // presetn alone leaves COL_DISABLE and the core's traffic
+        set_enable(1'b1);
+        write_col_disable(16'h0208);
+        triggers_every(30, 40, cyc + 4);
+        step(500);
+        @(negedge pclk);
+        #(1.0 + (rnd() % 10));
+        pulse_presetn(2 * 2 * pclk_half + 3.0);
+        @(posedge pclk);
+        @(posedge pclk);
+        #1.0;
+        apb_access(A_COL_DISABLE, 1'b0, 32'h0, rdata, err, st, waits);
+        if (st != 0 || err || rdata != 32'h0000_0208)
+            m.error($sformatf("first COL_DISABLE read after presetn: %08h err %0d status %0d, expected 00000208", rdata, err, st));
+        reg_expect(A_CTRL, 32'h1, "CTRL after presetn alone");
+        wait_quiet(8000);
+        drain_all("after presetn with buses 3 and 9 disabled");
+        check_counters("after presetn with buses 3 and 9 disabled");
+
+        // presetn in each clk cycle of a COL_DISABLE write: the register holds the old or the new value
+        for (int offset = 0; offset < 28; offset++) begin
+            old_value = m.col_disable;
+            new_value = old_value ^ 16'h0008;
+            m.disable_begin(cyc, new_value);
+            fork
+                apb_access(A_COL_DISABLE, 1'b1, {16'h0, new_value}, rdata, err, st, waits);
+                begin
+                    @(posedge apb_psel);
+                    repeat (offset) @(posedge clk);
+                    #1.3;
+                    pulse_presetn(2 * 2 * pclk_half);
+                end
+            join
+            @(posedge pclk);
+            @(posedge pclk);
+            #1.0;
+            apb_access(A_COL_DISABLE, 1'b0, 32'h0, rdata, err, st, waits);
+            if (st != 0 || err || (rdata != {16'h0, old_value} && rdata != {16'h0, new_value})) begin
+                m.error($sformatf("presetn at offset %0d of a COL_DISABLE write: read %08h err %0d, expected %04h or %04h",
+                                  offset, rdata, err, old_value, new_value));
+                rdata = {16'h0, old_value};
+            end
+            m.disable_end(cyc, rdata[15:0]);
+        end
+
+        // traffic with what the register holds
+        traffic_defaults();
+        triggers_every(20, 40, cyc + 4);
+        wait_quiet(8000);
+        set_enable(1'b0);
+        finish_checks("disable and resets");
+    endtask
+
+    // Every bus disabled: every tag closes empty, triggers go on being accepted and each readout
+    // is a frame with mask 0, no hit and a count of 0
+    task automatic test_disable_all();
+        int frames_before;
+        int empty_before;
+        watchdog_cycles = cyc + 40000;
+        bring_up(1'b1);
+        traffic_defaults();
+        write_col_disable(16'hFFFF);
+        ro_mode = 1;
+        ro_pct = 70;
+        cfg_accept_pct = 40;
+        cfg_roi_pct = 30;
+        triggers_every(40, 30, cyc + 4);
+        wait_quiet(20000);
+
+        // A trigger every cycle with every bus sending at once: the lanes close the tags one at a time
+        // behind the broadcasts, so words come for tags not yet closed, and these are dropped as well.
+        for (int k = 0; k < 16; k++) begin
+            cfg_gap[k] = 1;
+            cfg_hmin[k] = 2;
+            cfg_hmax[k] = 6;
+        end
+        cfg_empty_pct = 0;
+        triggers_every(24, 1, cyc + 4);
+        wait_quiet(20000);
+        drain_all("all sixteen disabled");
+        $display("all disabled: %0d triggers accepted, %0d refused, %0d frames, %0d of them without a bus, %0d words dropped",
+                 m.accepted_total, m.refusals, m.frames_seen, m.frames_no_bus, m.cnt[C_WORD_DROP]);
+        if (m.refusals != 0 || m.accepted_total != 64)
+            m.error($sformatf("all disabled: %0d triggers accepted and %0d refused, expected 64 and 0", m.accepted_total, m.refusals));
+        if (m.frames_seen < 10 || m.frames_no_bus != m.frames_seen)
+            m.error($sformatf("all disabled: %0d frames, %0d with mask 0 and no hit", m.frames_seen, m.frames_no_bus));
+        if (m.cnt[C_HIT_STORED] != 0 || m.cnt[C_WORD_DROP] == 0)
+            m.error($sformatf("all disabled: %0d hits stored and %0d words dropped", m.cnt[C_HIT_STORED], m.cnt[C_WORD_DROP]));
+        check_counters("all sixteen disabled");
+
+        // back in service, with triggers stopped
+        write_col_disable(16'h0000);
+        frames_before = m.frames_seen;
+        empty_before = m.frames_no_bus;
+        traffic_defaults();
+        triggers_every(15, 40, cyc + 4);
+        wait_quiet(8000);
+        drain_all("every bus back in service");
+        if (m.frames_seen == frames_before || m.frames_no_bus != empty_before)
+            m.error($sformatf("after the disable was cleared: %0d frames, %0d without a bus",
+                              m.frames_seen - frames_before, m.frames_no_bus - empty_before));
+        set_enable(1'b0);
+        finish_checks("all disabled");
+    endtask
+
+    // BIST with bus 11 disabled, bus 12 disabled while it runs, and words of both waiting through it
+    task automatic test_disable_bist();
+        bit [31:0] status;
+        watchdog_cycles = cyc + 40000;
+        bring_up(1'b0);
+        traffic_defaults();
+        gen_mode = 0;
+        write_col_disable(16'h0800);
+        check_idle_status("idle with bus 11 disabled");
+        start_bist("BIST with bus 11 disabled");
+        read_status(status);
+        if (!status[2] || status[5])
+            m.error($sformatf("STATUS %08h just after the BIST start with bus 11 disabled", status));
+        write_col_disable(16'h1800);
+        reg_expect(A_COL_DISABLE, 32'h0000_1800, "COL_DISABLE written during BIST");
+        set_enable(1'b1);
+        triggers_every(4, 40, cyc + 4);
+        for (int k = 11; k <= 12; k++)
+            for (int i = 0; i < 5; i++)
+                push_word(k, i == 4, (m.issue + 10) % TAGS, rand_hit(i == 4), cyc + 2 + i, 1'b0);
+        step(300);
+        if (m.credits[11] != 3 || m.credits[12] != 3)
+            m.error($sformatf("during BIST buses 11 and 12 hold %0d and %0d credits, expected 3 (words wait)", m.credits[11], m.credits[12]));
+        wait_bist("BIST with buses disabled", status);
+        if (m.refusals != 4)
+            m.error($sformatf("%0d of 4 triggers refused during BIST", m.refusals));
+        wait_credits(200, "after BIST with buses disabled");
+        if (m.cnt[C_WORD_DROP] != 10)
+            m.error($sformatf("bench: %0d words dropped after BIST, planned 10", m.cnt[C_WORD_DROP]));
+        check_counters("after BIST with buses disabled");
+
+        // traffic after BIST leaves both buses out
+        traffic_defaults();
+        ro_mode = 1;
+        ro_pct = 80;
+        triggers_every(20, 40, cyc + 4);
+        wait_quiet(8000);
+        drain_all("after BIST with buses disabled");
+        set_enable(1'b0);
+        write_col_disable(16'h0000);
+        set_enable(1'b1);
+        traffic_defaults();
+        triggers_every(10, 40, cyc + 4);
+        wait_quiet(8000);
+        set_enable(1'b0);
+        finish_checks("disable and BIST");
+    endtask
+
+    // What one test leaves behind, cleared before the next test of the same run brings the block up again
+    task automatic next_test();
+        step(10);
+        trg_at.delete();
+        l2_at.delete();
+        ro_mode = 0;
+        ro_pct = 100;
+        measure = 1'b0;
+        window_start_edge = -1;
+        window_end_edge = -1;
+        for (int i = 0; i < 4; i++)
+            window_requests[i] = 0;
+        win_avail.delete();
+        win_latency.delete();
+        win_bus.delete();
+        words_stored_total = 0;
+        silent_bus = -1;
+        silent_seq = -1;
+        record_outcomes = 1'b0;
+        outcomes.delete();
+        for (int k = 0; k < 16; k++)
+            paused[k] = 1'b0;
+    endtask
+
     // clocks and watchdog
 
     bit clocks_ready = 1'b0;
@@ -2115,7 +2622,7 @@
         clk_half = period / 2.0;
         pclk_half = 12.5 + real'(rnd() % 50) * 0.001;
         pclk_phase = real'(rnd() % 2500) * 0.01;
-        watchdog_cycles = 50000;
+        watchdog_cycles = cyc + 50000;
         m = new(banks);
         void'($value$plusargs("max_errors=%d", m.max_errors));
         for (int k = 0; k < 16; k++) begin
@@ -2128,7 +2635,31 @@
         $display("test %s seed %0d banks %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, banks, 2 * clk_half, 2 * pclk_half);
 
         clocks_ready = 1'b1;
-        case (test_name)
+
+        // A run may name several tests, separated by commas, each from its own bring-up; the reset
+        // test starts from an unknown state and must come first.
+        begin
+            string tests [$];
+            int    start;
+            start = 0;
+            for (int i = 0; i <= test_name.len(); i++)
+                if (i == test_name.len() || test_name[i] == ",") begin
+                    tests.push_back(test_name.substr(start, i - 1));
+                    start = i + 1;
+                end
+            foreach (tests[i]) begin
+                if (i > 0) begin
+                    next_test();
+                    $display("test %s: next test %s from cycle %0d", test_name, tests[i], cyc);
+                end
+                run_test(tests[i]);
+            end
+        end
+        finish_test();
+    end
+
+    task automatic run_test(input string name);
+        case (name)
             "workload":     test_workload();
             "roi":          test_roi();
             "credits":      test_credits();
@@ -2139,9 +2670,14 @@
             "apb":          test_apb();
             "bist":         if (fault_mask != 0) test_bist_fault(); else test_bist();
             "reset":        test_resets();
-            default:        m.error($sformatf("unknown test %s", test_name));
+            "silent":       test_silent();
+            "disable_traffic": test_disable_traffic();
+            "disable_reset": test_disable_reset();
+            "disable_all":  test_disable_all();
+            "disable_bist": test_disable_bist();
+            "disable_sustained": test_disable_sustained();
+            default:        m.error($sformatf("unknown test %s", name));
         endcase
-        finish_test();
-    end
+    endtask
 
 endmodule
