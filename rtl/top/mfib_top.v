`default_nettype none
`include "mfib_defs.vh"

module mfib_top (
    input  wire        clk_ref,
    input  wire        rst_n,

    input  wire [7:0]  rgmii_rxc,
    input  wire [7:0]  rgmii_rx_ctl,
    input  wire [31:0] rgmii_rxd,
    output wire [7:0]  rgmii_txc,
    output wire [7:0]  rgmii_tx_ctl,
    output wire [31:0] rgmii_txd,

    output wire        sram_a_clk,
    output wire        sram_a_ce1_n,
    output wire        sram_a_ce2,
    output wire        sram_a_we_n,
    output wire        sram_a_adv_ld,
    output wire        sram_a_oe_n,
    output wire [19:0] sram_a_addr,
    inout  wire [35:0] sram_a_dq,

    output wire        sram_b_clk,
    output wire        sram_b_ce1_n,
    output wire        sram_b_ce2,
    output wire        sram_b_we_n,
    output wire        sram_b_adv_ld,
    output wire        sram_b_oe_n,
    output wire [19:0] sram_b_addr,
    inout  wire [35:0] sram_b_dq,

    output wire        mdc,
    inout  wire        mdio,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // clocks and resets
    wire clk_core, clk_lookup, clk_sram, clk_txc, pll_lock;

    mfib_clocks clocks (
        .clk_ref     (clk_ref),
        .clk_core    (clk_core),
        .clk_lookup  (clk_lookup),
        .clk_sram    (clk_sram),
        .clk_txc     (clk_txc),
        .pll_lock    (pll_lock)
    );

    wire [11:0] rst_req;
    wire        rst_host, rst_core, rst_lookup, rst_sram_a, rst_sram_b;
    wire [7:0]  port_reset;
    wire [3:0]  dom_in_reset;

    mfib_resets resets (
        .clk_core     (clk_core),
        .clk_lookup   (clk_lookup),
        .clk_sram     (clk_sram),
        .rst_n        (rst_n),
        .pll_lock     (pll_lock),
        .rst_req      (rst_req),
        .rst_host     (rst_host),
        .rst_core     (rst_core),
        .port_reset   (port_reset),
        .rst_lookup   (rst_lookup),
        .rst_sram_a   (rst_sram_a),
        .rst_sram_b   (rst_sram_b),
        .dom_in_reset (dom_in_reset)
    );

    // receive ports and parsers
    wire [7:0]   rx_valid, rx_sop, rx_eop, rx_data_ok;
    wire [63:0]  rx_data;
    wire [15:0]  rx_status;
    wire [7:0]   rx_take, rx_first;
    wire [7:0]   port_clk_present, port_in_reset;

    wire [7:0]   slot_valid;
    wire [23:0]  slot;
    wire [7:0]   cls_valid;
    wire [39:0]  cls_reason;
    wire [23:0]  cls_slot;
    wire [7:0]   key_valid, key_ready;
    wire [623:0] key_data;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            wire       mac_valid, mac_sop, mac_eop, mac_data_ok;
            wire [7:0] mac_data;
            wire [1:0] mac_status;

            // port reset into the band, port state back to the middle
            wire mac_clk_present, mac_in_reset;
            reg  band_port_reset, mid_clk_present, mid_in_reset;

            always @(posedge clk_core) begin
                band_port_reset <= port_reset[p];
                mid_clk_present <= mac_clk_present;
                mid_in_reset    <= mac_in_reset;
            end

            assign port_clk_present[p] = mid_clk_present;
            assign port_in_reset[p]    = mid_in_reset;

            mfib_rx_mac rx_mac (
                .rgmii_rxc    (rgmii_rxc[p]),
                .rgmii_rx_ctl (rgmii_rx_ctl[p]),
                .rgmii_rxd    (rgmii_rxd[4*p+3:4*p]),
                .clk_core     (clk_core),
                .rst_core     (rst_core),
                .port_reset   (band_port_reset),
                .rx_valid     (mac_valid),
                .rx_sop       (mac_sop),
                .rx_eop       (mac_eop),
                .rx_data_ok   (mac_data_ok),
                .rx_data      (mac_data),
                .rx_status    (mac_status),
                .clk_present  (mac_clk_present),
                .in_reset     (mac_in_reset)
            );

            // Every clk_core signal between the port band and a central
            // unit leaves a flop and lands in a flop on the far side, and
            // keep stops yosys from merging the copies of one signal.

            // receive stream, twice for the buffer in the middle of the die,
            // once for its ingress control and once for its cell assembly,
            // and twice in the band for the parser, so the parser's sop
            // meets the slot that the buffer returned through the band
            reg       buffer_valid, buffer_sop, buffer_eop, buffer_data_ok;
            reg [1:0] buffer_status;
            reg       byte_take, byte_first;
            reg [7:0] byte_data;
            reg       lane_valid, lane_sop, lane_eop, lane_data_ok;
            reg [7:0] lane_data;
            reg [1:0] lane_status;
            reg       parser_valid, parser_sop, parser_eop, parser_data_ok;
            reg [7:0] parser_data;
            reg [1:0] parser_status;

            (* keep *)
            always @(posedge clk_core or posedge rst_core) begin
                if (rst_core) begin
                    buffer_valid <= 1'b0;
                    buffer_sop   <= 1'b0;
                    buffer_eop   <= 1'b0;
                end else begin
                    buffer_valid <= mac_valid;
                    buffer_sop   <= mac_sop;
                    buffer_eop   <= mac_eop;
                end
            end

            (* keep *)
            always @(posedge clk_core) begin
                buffer_data_ok <= mac_data_ok;
                buffer_status  <= mac_status;
            end

            (* keep *)
            always @(posedge clk_core or posedge rst_core) begin
                if (rst_core)
                    byte_take <= 1'b0;
                else
                    byte_take <= mac_valid & mac_data_ok;
            end

            (* keep *)
            always @(posedge clk_core) begin
                byte_first <= mac_sop;
                byte_data  <= mac_data;
            end

            (* keep *)
            always @(posedge clk_core or posedge rst_core) begin
                if (rst_core) begin
                    lane_valid   <= 1'b0;
                    lane_sop     <= 1'b0;
                    lane_eop     <= 1'b0;
                    parser_valid <= 1'b0;
                    parser_sop   <= 1'b0;
                    parser_eop   <= 1'b0;
                end else begin
                    lane_valid   <= mac_valid;
                    lane_sop     <= mac_sop;
                    lane_eop     <= mac_eop;
                    parser_valid <= lane_valid;
                    parser_sop   <= lane_sop;
                    parser_eop   <= lane_eop;
                end
            end

            (* keep *)
            always @(posedge clk_core) begin
                lane_data_ok   <= mac_data_ok;
                lane_data      <= mac_data;
                lane_status    <= mac_status;
                parser_data_ok <= lane_data_ok;
                parser_data    <= lane_data;
                parser_status  <= lane_status;
            end

            assign rx_valid[p]               = buffer_valid;
            assign rx_sop[p]                 = buffer_sop;
            assign rx_eop[p]                 = buffer_eop;
            assign rx_data_ok[p]             = buffer_data_ok;
            assign rx_data[8*p+7:8*p]        = byte_data;
            assign rx_take[p]                = byte_take;
            assign rx_first[p]               = byte_first;
            assign rx_status[2*p+1:2*p]      = buffer_status;

            // slot into the band, class back to the middle
            reg       band_slot_valid;
            reg [2:0] band_slot;
            wire      parser_cls_valid;
            wire [4:0] parser_cls_reason;
            wire [2:0] parser_cls_slot;
            reg       mid_cls_valid;
            reg [4:0] mid_cls_reason;
            reg [2:0] mid_cls_slot;

            always @(posedge clk_core or posedge rst_core) begin
                if (rst_core) begin
                    band_slot_valid <= 1'b0;
                    mid_cls_valid   <= 1'b0;
                end else begin
                    band_slot_valid <= slot_valid[p];
                    mid_cls_valid   <= parser_cls_valid;
                end
            end

            always @(posedge clk_core) begin
                band_slot      <= slot[3*p+2:3*p];
                mid_cls_reason <= parser_cls_reason;
                mid_cls_slot   <= parser_cls_slot;
            end

            assign cls_valid[p]           = mid_cls_valid;
            assign cls_reason[5*p+4:5*p]  = mid_cls_reason;
            assign cls_slot[3*p+2:3*p]    = mid_cls_slot;

            wire                   parser_key_valid, parser_key_ready;
            wire [`MFIB_KEY_W-1:0] parser_key;

            mfib_parser #(.PORT(p)) parser (
                .clk        (clk_core),
                .rst        (rst_core),
                .rx_valid   (parser_valid),
                .rx_sop     (parser_sop),
                .rx_eop     (parser_eop),
                .rx_data_ok (parser_data_ok),
                .rx_data    (parser_data),
                .rx_status  (parser_status),
                .slot_valid (band_slot_valid),
                .slot       (band_slot),
                .cls_valid  (parser_cls_valid),
                .cls_reason (parser_cls_reason),
                .cls_slot   (parser_cls_slot),
                .key_valid  (parser_key_valid),
                .key        (parser_key),
                .key_ready  (parser_key_ready)
            );

            mfib_key_stage key_stage (
                .clk       (clk_core),
                .rst       (rst_core),
                .in_valid  (parser_key_valid),
                .in_key    (parser_key),
                .in_ready  (parser_key_ready),
                .out_valid (key_valid[p]),
                .out_key   (key_data[`MFIB_KEY_W*p+`MFIB_KEY_W-1:`MFIB_KEY_W*p]),
                .out_ready (key_ready[p])
            );
        end
    endgenerate

    // lookup and sram banks
    wire [1:0]   res_valid, lookup_res_valid;
    wire [39:0]  res_data, lookup_res_data;
    wire         lk_drain_start, lk_drain_done;
    wire [2:0]   ta_req, ta_ack, ta_abort;
    wire         ta_write;
    wire [19:0]  ta_addr;
    wire [35:0]  ta_wdata;
    wire [107:0] ta_rdata;
    wire [1:0]   cnt_lookup;
    wire [63:0]  flt_threshold;
    wire [31:0]  flt_range, flt_mask, flt_ports;
    wire [15:0]  cnt_ttl_drop, cnt_scope_drop;
    wire [7:0]   cnt_scope_in;
    wire [35:0]  sram_a_dq_o, sram_a_dq_t, sram_a_dq_i;
    wire [35:0]  sram_b_dq_o, sram_b_dq_t, sram_b_dq_i;

    mfib_lookup lookup (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .clk_lookup     (clk_lookup),
        .rst_lookup     (rst_lookup),
        .clk_sram       (clk_sram),
        .rst_sram_a     (rst_sram_a),
        .rst_sram_b     (rst_sram_b),
        .key_valid      (key_valid),
        .key_data       (key_data),
        .key_ready      (key_ready),
        .res_valid      (lookup_res_valid),
        .res_data       (lookup_res_data),
        .lk_drain_start (lk_drain_start),
        .lk_drain_done  (lk_drain_done),
        .ta_req         (ta_req),
        .ta_write       (ta_write),
        .ta_addr        (ta_addr),
        .ta_wdata       (ta_wdata),
        .ta_ack         (ta_ack),
        .ta_abort       (ta_abort),
        .ta_rdata       (ta_rdata),
        .cnt_lookup     (cnt_lookup),
        .flt_threshold  (flt_threshold),
        .flt_range      (flt_range),
        .flt_mask       (flt_mask),
        .flt_ports      (flt_ports),
        .cnt_ttl_drop   (cnt_ttl_drop),
        .cnt_scope_drop (cnt_scope_drop),
        .cnt_scope_in   (cnt_scope_in),
        .sram_a_clk     (sram_a_clk),
        .sram_a_ce1_n   (sram_a_ce1_n),
        .sram_a_ce2     (sram_a_ce2),
        .sram_a_we_n    (sram_a_we_n),
        .sram_a_adv_ld  (sram_a_adv_ld),
        .sram_a_oe_n    (sram_a_oe_n),
        .sram_a_addr    (sram_a_addr),
        .sram_a_dq_o    (sram_a_dq_o),
        .sram_a_dq_t   (sram_a_dq_t),
        .sram_a_dq_i    (sram_a_dq_i),
        .sram_b_clk     (sram_b_clk),
        .sram_b_ce1_n   (sram_b_ce1_n),
        .sram_b_ce2     (sram_b_ce2),
        .sram_b_we_n    (sram_b_we_n),
        .sram_b_adv_ld  (sram_b_adv_ld),
        .sram_b_oe_n    (sram_b_oe_n),
        .sram_b_addr    (sram_b_addr),
        .sram_b_dq_o    (sram_b_dq_o),
        .sram_b_dq_t   (sram_b_dq_t),
        .sram_b_dq_i    (sram_b_dq_i)
    );

    // results land in a register beside the buffer
    reg  [1:0]  res_valid_q;
    reg  [39:0] res_data_q;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            res_valid_q <= 2'd0;
        else
            res_valid_q <= lookup_res_valid;
    end

    always @(posedge clk_core)
        res_data_q <= lookup_res_data;

    assign res_valid = res_valid_q;
    assign res_data  = res_data_q;

    // sram data pads. The tristate flop of each bit drives T straight, as
    // any gate between them stops the flop from packing into the I/O cell.
`ifndef SYNTHESIS
    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : dq
            assign sram_a_dq[i] = sram_a_dq_t[i] ? 1'bz : sram_a_dq_o[i];
            assign sram_b_dq[i] = sram_b_dq_t[i] ? 1'bz : sram_b_dq_o[i];
        end
    endgenerate

    assign sram_a_dq_i = sram_a_dq;
    assign sram_b_dq_i = sram_b_dq;
`else
    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : dq
            BB pad_a (.I(sram_a_dq_o[i]), .T(sram_a_dq_t[i]), .O(sram_a_dq_i[i]), .B(sram_a_dq[i]));
            BB pad_b (.I(sram_b_dq_o[i]), .T(sram_b_dq_t[i]), .O(sram_b_dq_i[i]), .B(sram_b_dq[i]));
        end
    endgenerate
`endif

    // shared buffer
    wire [7:0]   eg_valid, eg_ready;
    wire         pq_valid, pq_ready;
    wire [10:0]  pq_len;
    wire [255:0] eg_data;
    wire         eg_sof, eg_eof, eg_rewrite;
    wire [5:0]   eg_bytes;
    wire [10:0]  eg_len;
    wire [2:0]   eg_port;
    wire [4:0]   eg_reason;
    wire         htx_valid, htx_sof, htx_eof, htx_ready;
    wire [255:0] htx_data;
    wire [10:0]  htx_len;
    wire [7:0]   htx_mask;
    wire [3:0]   cfg_admit_shift;
    wire [7:0]   cfg_admit_reserve;
    wire         ret_drain_start, ret_drain_done;
    wire         cnt_rx_valid;
    wire [2:0]   cnt_rx_port;
    wire [4:0]   cnt_rx_reason;
    wire [15:0]  cnt_rx_bytes;
    wire [8:0]   cnt_admit_drop;

    mfib_buffer buffer (
        .clk               (clk_core),
        .rst               (rst_core),
        .rx_valid          (rx_valid),
        .rx_sop            (rx_sop),
        .rx_eop            (rx_eop),
        .rx_data_ok        (rx_data_ok),
        .rx_status         (rx_status),
        .rx_take           (rx_take),
        .rx_first          (rx_first),
        .rx_data           (rx_data),
        .slot_valid        (slot_valid),
        .slot              (slot),
        .cls_valid         (cls_valid),
        .cls_reason        (cls_reason),
        .cls_slot          (cls_slot),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .eg_valid          (eg_valid),
        .pq_valid          (pq_valid),
        .eg_data           (eg_data),
        .eg_sof            (eg_sof),
        .eg_eof            (eg_eof),
        .eg_bytes          (eg_bytes),
        .eg_rewrite        (eg_rewrite),
        .eg_len            (eg_len),
        .eg_port           (eg_port),
        .eg_reason         (eg_reason),
        .eg_ready          (eg_ready),
        .pq_ready          (pq_ready),
        .pq_len            (pq_len),
        .htx_valid         (htx_valid),
        .htx_data          (htx_data),
        .htx_sof           (htx_sof),
        .htx_eof           (htx_eof),
        .htx_len           (htx_len),
        .htx_mask          (htx_mask),
        .htx_ready         (htx_ready),
        .cfg_admit_shift   (cfg_admit_shift),
        .cfg_admit_reserve (cfg_admit_reserve),
        .ret_drain_start   (ret_drain_start),
        .ret_drain_done    (ret_drain_done),
        .cnt_rx_valid      (cnt_rx_valid),
        .cnt_rx_port       (cnt_rx_port),
        .cnt_rx_reason     (cnt_rx_reason),
        .cnt_rx_bytes      (cnt_rx_bytes),
        .cnt_admit_drop    (cnt_admit_drop)
    );

    // egress ports
    // The read bus gets one register copy per side of the die, each next
    // to its four ports, and the punt path reads the bus in the middle.
    // Ready and counter events come back through a register in the middle.
    wire [383:0] cfg_port_mac;
    wire [7:0]   cnt_tx_frame;
    wire [87:0]  cnt_tx_bytes;
    wire [7:0]   egress_ready;
    reg  [7:0]   eg_ready_q;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            eg_ready_q <= 8'd0;
        else
            eg_ready_q <= egress_ready;
    end

    assign eg_ready = eg_ready_q;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : side
            reg [3:0]   side_valid;
            reg [255:0] side_data;
            reg         side_sof, side_eof, side_rewrite;
            reg [5:0]   side_bytes;
            reg [10:0]  side_len;

            (* keep *)
            always @(posedge clk_core or posedge rst_core) begin
                if (rst_core)
                    side_valid <= 4'd0;
                else
                    side_valid <= eg_valid[4*s+3:4*s];
            end

            (* keep *)
            always @(posedge clk_core) begin
                side_data    <= eg_data;
                side_sof     <= eg_sof;
                side_eof     <= eg_eof;
                side_rewrite <= eg_rewrite;
                side_bytes   <= eg_bytes;
                side_len     <= eg_len;
            end

            for (p = 4*s; p < 4*s + 4; p = p + 1) begin : tx
                wire        egress_frame;
                wire [10:0] egress_bytes;
                reg         mid_frame;
                reg  [10:0] mid_bytes;

                // No reset here. A core reset can land in the cycle after a
                // frame's count leaves the egress unit, when its last byte is
                // already in the ODDR and leaves whole, and the count must
                // still reach the host counters. The egress unit holds the
                // event low throughout a reset.
                always @(posedge clk_core) begin
                    mid_frame <= egress_frame;
                    mid_bytes <= egress_bytes;
                end

                assign cnt_tx_frame[p]            = mid_frame;
                assign cnt_tx_bytes[11*p+10:11*p] = mid_bytes;

                mfib_egress egress (
                    .clk          (clk_core),
                    .rst          (rst_core),
                    .clk_tx       (clk_txc),
                    .cell_valid   (side_valid[p-4*s]),
                    .cell_data    (side_data),
                    .cell_sof     (side_sof),
                    .cell_eof     (side_eof),
                    .cell_bytes   (side_bytes),
                    .cell_rewrite (side_rewrite),
                    .cell_len     (side_len),
                    .cell_ready   (egress_ready[p]),
                    .port_mac     (cfg_port_mac[48*p+47:48*p]),
                    .rgmii_txc    (rgmii_txc[p]),
                    .rgmii_tx_ctl (rgmii_tx_ctl[p]),
                    .rgmii_txd    (rgmii_txd[4*p+3:4*p]),
                    .cnt_tx_frame (egress_frame),
                    .cnt_tx_bytes (egress_bytes)
                );
            end
        end
    endgenerate

    // punt path
    wire [15:0] cfg_punt_rate;
    wire [23:0] cfg_punt_burst;
    wire [31:0] punt_status, punt_data, htx_wdata, htx_ctrl;
    wire        punt_data_rd, punt_pop, htx_data_wr, htx_ctrl_wr, htx_busy;
    wire        cnt_punt_rate_drop, cnt_punt_frame, cnt_host_tx;

    mfib_punt punt (
        .clk                (clk_core),
        .rst                (rst_core),
        .cell_valid         (pq_valid),
        .cell_data          (eg_data),
        .cell_sof           (eg_sof),
        .cell_eof           (eg_eof),
        .cell_bytes         (eg_bytes),
        .cell_len           (eg_len),
        .cell_port          (eg_port),
        .cell_reason        (eg_reason),
        .cell_ready         (pq_ready),
        .head_len           (pq_len),
        .htx_valid          (htx_valid),
        .htx_data           (htx_data),
        .htx_sof            (htx_sof),
        .htx_eof            (htx_eof),
        .htx_len            (htx_len),
        .htx_mask           (htx_mask),
        .htx_ready          (htx_ready),
        .cfg_punt_rate      (cfg_punt_rate),
        .cfg_punt_burst     (cfg_punt_burst),
        .punt_status        (punt_status),
        .punt_data          (punt_data),
        .punt_data_rd       (punt_data_rd),
        .punt_pop           (punt_pop),
        .htx_data_wr        (htx_data_wr),
        .htx_wdata          (htx_wdata),
        .htx_ctrl_wr        (htx_ctrl_wr),
        .htx_ctrl           (htx_ctrl),
        .htx_busy           (htx_busy),
        .cnt_punt_rate_drop (cnt_punt_rate_drop),
        .cnt_punt_frame     (cnt_punt_frame),
        .cnt_host_tx        (cnt_host_tx)
    );

    // host bus, registers and mdio
    wire mdio_o, mdio_oe;

    // The host sits by the SPI pins across the die from the reset
    // controller, so it takes its reset through a synchronizer of its own,
    // released two cycles later.
    wire rst_host_local;

    mfib_reset_sync #(.STAGES(2)) host_reset (
        .clk     (clk_core),
        .rst_in  (rst_host),
        .rst_out (rst_host_local)
    );

    mfib_host host (
        .clk                (clk_core),
        .rst                (rst_host_local),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .mdc                (mdc),
        .mdio_o             (mdio_o),
        .mdio_oe            (mdio_oe),
        .mdio_i             (mdio),
        .pll_lock           (pll_lock),
        .rst_req            (rst_req),
        .port_in_reset      (port_in_reset),
        .port_clk_present   (port_clk_present),
        .dom_in_reset       (dom_in_reset),
        .ta_req             (ta_req),
        .ta_write           (ta_write),
        .ta_addr            (ta_addr),
        .ta_wdata           (ta_wdata),
        .ta_ack             (ta_ack),
        .ta_abort           (ta_abort),
        .ta_rdata           (ta_rdata),
        .lk_drain_start     (lk_drain_start),
        .lk_drain_done      (lk_drain_done),
        .ret_drain_start    (ret_drain_start),
        .ret_drain_done     (ret_drain_done),
        .cfg_admit_shift    (cfg_admit_shift),
        .cfg_admit_reserve  (cfg_admit_reserve),
        .cfg_punt_rate      (cfg_punt_rate),
        .cfg_punt_burst     (cfg_punt_burst),
        .cfg_port_mac       (cfg_port_mac),
        .flt_threshold      (flt_threshold),
        .flt_range          (flt_range),
        .flt_mask           (flt_mask),
        .flt_ports          (flt_ports),
        .punt_status        (punt_status),
        .punt_data          (punt_data),
        .punt_data_rd       (punt_data_rd),
        .punt_pop           (punt_pop),
        .htx_data_wr        (htx_data_wr),
        .htx_wdata          (htx_wdata),
        .htx_ctrl_wr        (htx_ctrl_wr),
        .htx_ctrl           (htx_ctrl),
        .htx_busy           (htx_busy),
        .cnt_rx_valid       (cnt_rx_valid),
        .cnt_rx_port        (cnt_rx_port),
        .cnt_rx_reason      (cnt_rx_reason),
        .cnt_rx_bytes       (cnt_rx_bytes),
        .cnt_admit_drop     (cnt_admit_drop),
        .cnt_tx_frame       (cnt_tx_frame),
        .cnt_tx_bytes       (cnt_tx_bytes),
        .cnt_punt_rate_drop (cnt_punt_rate_drop),
        .cnt_punt_frame     (cnt_punt_frame),
        .cnt_host_tx        (cnt_host_tx),
        .cnt_lookup         (cnt_lookup),
        .cnt_ttl_drop       (cnt_ttl_drop),
        .cnt_scope_drop     (cnt_scope_drop),
        .cnt_scope_in       (cnt_scope_in)
    );

    assign mdio = mdio_oe ? mdio_o : 1'bz;

endmodule

`default_nettype wire
