// Umbrine-RDO two-level trigger readout buffer, top level
module rdo_top #(
    parameter NUM_BANKS = 16
) (
    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // column buses, north edge
    input  wire [15:0]  col_valid,
    input  wire [15:0]  col_eoe,
    input  wire [95:0]  col_tag,
    input  wire [383:0] col_hit,
    output wire [15:0]  col_credit,

    // tag broadcast, north edge at the west end
    output wire         tag_valid,
    output wire [5:0]   tag_id,

    // trigger commands, west edge
    input  wire         trg_l1,
    input  wire         trg_l2_valid,
    input  wire [1:0]   trg_l2_type,
    input  wire [5:0]   trg_l2_tag,
    input  wire [15:0]  trg_l2_mask,
    input  wire [7:0]   trg_l2_row_lo,
    input  wire [7:0]   trg_l2_row_hi,
    output wire         trg_refused,

    // APB, west edge
    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // readout stream, south edge
    output wire         ro_valid,
    output wire [31:0]  ro_data,
    input  wire         ro_ready,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam LANES = 16 / NUM_BANKS;

    // chains are stitched after placement
    assign scan_out = 16'b0;

    // resets
    wire core_rst_n;
    wire apb_rst_n;

    rdo_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rdo_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // control and status
    wire        enable;
    wire        bist_start;
    wire        bist_active;
    wire        bist_done;
    wire        bist_idle_ok;
    wire [19:0] bist_fail;

    wire [6:0]  issue_ptr;

    wire [15:0] bank_lost_valid;
    wire [95:0] bank_lost_tag;
    wire [15:0] ev_word_skip;
    wire [15:0] ev_word_drop;
    wire [15:0] ev_hit_no_cell;
    wire [15:0] ev_hit_over_count;
    wire [15:0] ev_hit_stored;
    wire [15:0] ev_word_no_credit;

    wire [NUM_BANKS-1:0] bank_init_busy;
    wire [15:0] bus_fifo_empty;
    wire [15:0] bus_credits_home;

    // BIST broadcast bus
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire        bist_port_b;
    wire [7:0]  bist_addr;
    wire        bist_wdata;
    wire        bist_check;
    wire        bist_expect;

    // trigger and drain
    wire        pool_valid;
    wire        pool_pop;
    wire [5:0]  pool_tag;
    wire [1:0]  pool_type;
    wire [15:0] pool_mask;
    wire [7:0]  pool_row_lo;
    wire [7:0]  pool_row_hi;
    wire [63:0] reject_map;
    wire        reject_clear_valid;
    wire [5:0]  reject_clear_tag;
    wire        release_ro_valid;
    wire [5:0]  release_ro_tag;
    wire        release_free_valid;
    wire [5:0]  release_free_tag;
    wire [63:0] lost_map;
    wire [6:0]  tags_in_use;
    wire        trigger_idle;
    wire        drain_idle;
    wire        ev_trg_refused;
    wire        ev_l2_dropped;
    wire        ev_l2_to_reject;

    // walk commands to the banks
    wire        cmd_free_valid;
    wire [5:0]  cmd_free_tag;
    wire        cmd_ro_valid;
    wire [5:0]  cmd_ro_tag;
    wire [15:0] cmd_ro_mask;
    wire [7:0]  cmd_ro_row_lo;
    wire [7:0]  cmd_ro_row_hi;
    wire [15:0] free_retire;

    // framing
    wire        frame_start;
    wire [5:0]  frame_tag;
    wire [1:0]  frame_type;
    wire [15:0] frame_mask;
    wire        frame_done;
    wire        ev_frame;

    // column ports
    wire [15:0]  word_valid;
    wire [15:0]  word_eoe;
    wire [95:0]  word_tag;
    wire [383:0] word_hit;
    wire [15:0]  credit_return;
    wire [15:0]  bus_init_done;

    genvar k;
    genvar b;
    genvar q;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_col
            rdo_col_port u_col_port (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .col_valid      (col_valid[k]),
                .col_eoe        (col_eoe[k]),
                .col_tag        (col_tag[6*k+5:6*k]),
                .col_hit        (col_hit[24*k+23:24*k]),
                .col_credit     (col_credit[k]),
                .word_valid     (word_valid[k]),
                .word_eoe       (word_eoe[k]),
                .word_tag       (word_tag[6*k+5:6*k]),
                .word_hit       (word_hit[24*k+23:24*k]),
                .credit_return  (credit_return[k]),
                .init_done      (bus_init_done[k]),
                .credits_home   (bus_credits_home[k]),
                .ev_no_credit   (ev_word_no_credit[k])
            );
        end
    endgenerate

    // close writes, closed-tag pointers and field reads between banks and tag stores, one set per bus
    wire [15:0]  close_valid;
    wire [15:0]  close_ready;
    wire [95:0]  close_tag;
    wire [127:0] close_head;
    wire [127:0] close_count;
    wire [111:0] closed_ptr;

    // column bus disable from the register file, and the buses' outstanding tags back to it
    wire [15:0]  col_disable;
    wire [15:0]  col_open;
    wire [15:0]  field_req_valid;
    wire [15:0]  field_req_ready;
    wire [95:0]  field_req_tag;
    wire [15:0]  field_resp_valid;
    wire [255:0] field_resp_data;

    // bank to output buffer, and output buffer to quad merge
    wire [NUM_BANKS-1:0]    obuf_in_valid;
    wire [NUM_BANKS*29-1:0] obuf_in_data;
    wire [NUM_BANKS-1:0]    obuf_credit;
    wire [15:0]             merge_in_valid;
    wire [15:0]             merge_in_ready;
    wire [16*29-1:0]        merge_in_data;

    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
            rdo_bank #(
                .LANES      (LANES),
                .FIRST_BUS  (b * LANES)
            ) u_bank (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .word_valid      (word_valid[b*LANES +: LANES]),
                .word_eoe        (word_eoe[b*LANES +: LANES]),
                .word_tag        (word_tag[6*b*LANES +: 6*LANES]),
                .word_hit        (word_hit[24*b*LANES +: 24*LANES]),
                .credit_return   (credit_return[b*LANES +: LANES]),
                .init_done       (bus_init_done[b*LANES +: LANES]),
                .init_busy       (bank_init_busy[b]),
                .fifo_empty      (bus_fifo_empty[b*LANES +: LANES]),
                .issue_ptr       (issue_ptr),
                .col_disable     (col_disable[b*LANES +: LANES]),
                .col_open        (col_open[b*LANES +: LANES]),
                .close_valid     (close_valid[b*LANES +: LANES]),
                .close_ready     (close_ready[b*LANES +: LANES]),
                .close_tag       (close_tag[6*b*LANES +: 6*LANES]),
                .close_head      (close_head[8*b*LANES +: 8*LANES]),
                .close_count     (close_count[8*b*LANES +: 8*LANES]),
                .closed_ptr      (closed_ptr[7*b*LANES +: 7*LANES]),
                .field_req_valid (field_req_valid[b*LANES +: LANES]),
                .field_req_ready (field_req_ready[b*LANES +: LANES]),
                .field_req_tag   (field_req_tag[6*b*LANES +: 6*LANES]),
                .field_resp_valid(field_resp_valid[b*LANES +: LANES]),
                .field_resp_data (field_resp_data[16*b*LANES +: 16*LANES]),
                .cmd_free_valid  (cmd_free_valid),
                .cmd_free_tag    (cmd_free_tag),
                .cmd_ro_valid    (cmd_ro_valid),
                .cmd_ro_tag      (cmd_ro_tag),
                .cmd_ro_mask     (cmd_ro_mask),
                .cmd_ro_row_lo   (cmd_ro_row_lo),
                .cmd_ro_row_hi   (cmd_ro_row_hi),
                .free_retire     (free_retire[b*LANES +: LANES]),
                .out_valid       (obuf_in_valid[b]),
                .out_data        (obuf_in_data[29*b +: 29]),
                .out_credit      (obuf_credit[b]),
                .lost_valid      (bank_lost_valid[b*LANES +: LANES]),
                .lost_tag        (bank_lost_tag[6*b*LANES +: 6*LANES]),
                .ev_word_skip    (ev_word_skip[b*LANES +: LANES]),
                .ev_word_drop    (ev_word_drop[b*LANES +: LANES]),
                .ev_hit_no_cell  (ev_hit_no_cell[b*LANES +: LANES]),
                .ev_hit_over_count(ev_hit_over_count[b*LANES +: LANES]),
                .ev_hit_stored   (ev_hit_stored[b*LANES +: LANES]),
                .bist_en         (bist_en),
                .bist_men        (bist_men),
                .bist_wen        (bist_wen),
                .bist_ren        (bist_ren),
                .bist_port_b     (bist_port_b),
                .bist_addr       (bist_addr),
                .bist_wdata      (bist_wdata),
                .bist_check      (bist_check),
                .bist_expect     (bist_expect),
                .bist_done       (bist_done),
                .bist_fail       (bist_fail[b])
            );

            rdo_obuf u_obuf (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .in_valid  (obuf_in_valid[b]),
                .in_data   (obuf_in_data[29*b +: 29]),
                .in_credit (obuf_credit[b]),
                .out_valid (merge_in_valid[(b/(NUM_BANKS/4))*4 + (b%(NUM_BANKS/4))]),
                .out_ready (merge_in_ready[(b/(NUM_BANKS/4))*4 + (b%(NUM_BANKS/4))]),
                .out_data  (merge_in_data[29*((b/(NUM_BANKS/4))*4 + (b%(NUM_BANKS/4))) +: 29])
            );
        end

        // an 8-bank build has two banks a quad, so merge inputs 2 and 3 stay idle
        for (b = NUM_BANKS; b < 16; b = b + 1) begin : g_idle
            assign merge_in_valid[(b - NUM_BANKS) / 2 * 4 + 2 + (b - NUM_BANKS) % 2] = 1'b0;
            assign merge_in_data[29*((b - NUM_BANKS) / 2 * 4 + 2 + (b - NUM_BANKS) % 2) +: 29] = 29'b0;
        end

        for (b = NUM_BANKS; b < 16; b = b + 1) begin : g_no_bist
            assign bist_fail[b] = 1'b0;
        end
    endgenerate

    // quads: tag store and 4:1 merge
    wire [3:0]      quad_valid;
    wire [3:0]      quad_ready;
    wire [4*29-1:0] quad_data;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quad
            rdo_tag_store u_tag_store (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .close_valid     (close_valid[4*q +: 4]),
                .close_ready     (close_ready[4*q +: 4]),
                .close_tag       (close_tag[24*q +: 24]),
                .close_head      (close_head[32*q +: 32]),
                .close_count     (close_count[32*q +: 32]),
                .closed_ptr      (closed_ptr[28*q +: 28]),
                .field_req_valid (field_req_valid[4*q +: 4]),
                .field_req_ready (field_req_ready[4*q +: 4]),
                .field_req_tag   (field_req_tag[24*q +: 24]),
                .field_resp_valid(field_resp_valid[4*q +: 4]),
                .field_resp_data (field_resp_data[64*q +: 64]),
                .bist_en         (bist_en),
                .bist_men        (bist_men),
                .bist_wen        (bist_wen),
                .bist_ren        (bist_ren),
                .bist_port_b     (bist_port_b),
                .bist_addr       (bist_addr),
                .bist_wdata      (bist_wdata),
                .bist_check      (bist_check),
                .bist_expect     (bist_expect),
                .bist_done       (bist_done),
                .bist_fail       (bist_fail[16 + q])
            );

            rdo_merge u_merge (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .in_valid  (merge_in_valid[4*q +: 4]),
                .in_ready  (merge_in_ready[4*q +: 4]),
                .in_data   (merge_in_data[116*q +: 116]),
                .out_valid (quad_valid[q]),
                .out_ready (quad_ready[q]),
                .out_data  (quad_data[29*q +: 29])
            );
        end
    endgenerate

    wire        root_valid;
    wire        root_ready;
    wire [28:0] root_data;

    rdo_merge u_root_merge (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (quad_valid),
        .in_ready  (quad_ready),
        .in_data   (quad_data),
        .out_valid (root_valid),
        .out_ready (root_ready),
        .out_data  (root_data)
    );

    rdo_framer u_framer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .frame_start (frame_start),
        .frame_tag   (frame_tag),
        .frame_type  (frame_type),
        .frame_mask  (frame_mask),
        .lost_map    (lost_map),
        .frame_done  (frame_done),
        .in_valid    (root_valid),
        .in_ready    (root_ready),
        .in_data     (root_data),
        .ro_valid    (ro_valid),
        .ro_data     (ro_data),
        .ro_ready    (ro_ready)
    );

    rdo_trigger u_trigger (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .trg_l1             (trg_l1),
        .trg_l2_valid       (trg_l2_valid),
        .trg_l2_type        (trg_l2_type),
        .trg_l2_tag         (trg_l2_tag),
        .trg_l2_mask        (trg_l2_mask),
        .trg_l2_row_lo      (trg_l2_row_lo),
        .trg_l2_row_hi      (trg_l2_row_hi),
        .tag_valid          (tag_valid),
        .tag_id             (tag_id),
        .trg_refused        (trg_refused),
        .enable             (enable),
        .init_busy          (|bank_init_busy),
        .bist_active        (bist_active),
        .issue_ptr          (issue_ptr),
        .pool_valid         (pool_valid),
        .pool_pop           (pool_pop),
        .pool_tag           (pool_tag),
        .pool_type          (pool_type),
        .pool_mask          (pool_mask),
        .pool_row_lo        (pool_row_lo),
        .pool_row_hi        (pool_row_hi),
        .reject_map         (reject_map),
        .reject_clear_valid (reject_clear_valid),
        .reject_clear_tag   (reject_clear_tag),
        .release_ro_valid   (release_ro_valid),
        .release_ro_tag     (release_ro_tag),
        .release_free_valid (release_free_valid),
        .release_free_tag   (release_free_tag),
        .lost_valid         (bank_lost_valid),
        .lost_tag           (bank_lost_tag),
        .lost_map           (lost_map),
        .tags_in_use        (tags_in_use),
        .idle               (trigger_idle),
        .ev_refused         (ev_trg_refused),
        .ev_l2_dropped      (ev_l2_dropped),
        .ev_l2_to_reject    (ev_l2_to_reject)
    );

    rdo_drain u_drain (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .pool_valid         (pool_valid),
        .pool_pop           (pool_pop),
        .pool_tag           (pool_tag),
        .pool_type          (pool_type),
        .pool_mask          (pool_mask),
        .col_disable        (col_disable),
        .pool_row_lo        (pool_row_lo),
        .pool_row_hi        (pool_row_hi),
        .reject_map         (reject_map),
        .reject_clear_valid (reject_clear_valid),
        .reject_clear_tag   (reject_clear_tag),
        .release_ro_valid   (release_ro_valid),
        .release_ro_tag     (release_ro_tag),
        .release_free_valid (release_free_valid),
        .release_free_tag   (release_free_tag),
        .cmd_free_valid     (cmd_free_valid),
        .cmd_free_tag       (cmd_free_tag),
        .cmd_ro_valid       (cmd_ro_valid),
        .cmd_ro_tag         (cmd_ro_tag),
        .cmd_ro_mask        (cmd_ro_mask),
        .cmd_ro_row_lo      (cmd_ro_row_lo),
        .cmd_ro_row_hi      (cmd_ro_row_hi),
        .free_retire        (free_retire),
        .frame_start        (frame_start),
        .frame_tag          (frame_tag),
        .frame_type         (frame_type),
        .frame_mask         (frame_mask),
        .frame_done         (frame_done),
        .idle               (drain_idle),
        .ev_frame           (ev_frame)
    );

    // APB slave in pclk, register file in clk
    wire        xfer_req;
    wire [9:0]  xfer_addr;
    wire        xfer_write;
    wire [31:0] xfer_wdata;
    wire        xfer_ack;
    wire [31:0] xfer_rdata;
    wire        xfer_err;

    rdo_apb u_apb (
        .pclk        (pclk),
        .apb_rst_n   (apb_rst_n),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .xfer_req    (xfer_req),
        .xfer_addr   (xfer_addr),
        .xfer_write  (xfer_write),
        .xfer_wdata  (xfer_wdata),
        .xfer_ack    (xfer_ack),
        .xfer_rdata  (xfer_rdata),
        .xfer_err    (xfer_err)
    );

    assign bist_idle_ok = ~enable & trigger_idle & drain_idle & (&bus_fifo_empty) & (&bus_credits_home) & ~(|bank_init_busy) & ~bist_active;

    rdo_regs u_regs (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .xfer_req          (xfer_req),
        .xfer_addr         (xfer_addr),
        .xfer_write        (xfer_write),
        .xfer_wdata        (xfer_wdata),
        .xfer_ack          (xfer_ack),
        .xfer_rdata        (xfer_rdata),
        .xfer_err          (xfer_err),
        .enable            (enable),
        .bist_start        (bist_start),
        .col_disable       (col_disable),
        .col_open          (col_open),
        .bist_idle_ok      (bist_idle_ok),
        .bist_active       (bist_active),
        .bist_fail         (bist_fail),
        .init_busy         (|bank_init_busy),
        .tags_in_use       (tags_in_use),
        .ev_trg_refused    (ev_trg_refused),
        .ev_l2_dropped     (ev_l2_dropped),
        .ev_l2_to_reject   (ev_l2_to_reject),
        .ev_word_skip      (ev_word_skip),
        .ev_word_drop      (ev_word_drop),
        .ev_hit_no_cell    (ev_hit_no_cell),
        .ev_hit_over_count (ev_hit_over_count),
        .ev_hit_stored     (ev_hit_stored),
        .ev_word_no_credit (ev_word_no_credit),
        .ev_frame          (ev_frame)
    );

    rdo_bist u_bist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .active      (bist_active),
        .done        (bist_done),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_port_b (bist_port_b),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_check  (bist_check),
        .bist_expect (bist_expect)
    );

endmodule
