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
            mfib_rx_mac rx_mac (
                .rgmii_rxc    (rgmii_rxc[p]),
                .rgmii_rx_ctl (rgmii_rx_ctl[p]),
                .rgmii_rxd    (rgmii_rxd[4*p+3:4*p]),
                .clk_core     (clk_core),
                .rst_core     (rst_core),
                .port_reset   (port_reset[p]),
                .rx_valid     (rx_valid[p]),
                .rx_sop       (rx_sop[p]),
                .rx_eop       (rx_eop[p]),
                .rx_data_ok   (rx_data_ok[p]),
                .rx_data      (rx_data[8*p+7:8*p]),
                .rx_status    (rx_status[2*p+1:2*p]),
                .clk_present  (port_clk_present[p]),
                .in_reset     (port_in_reset[p])
            );

            wire                   parser_key_valid, parser_key_ready;
            wire [`MFIB_KEY_W-1:0] parser_key;

            mfib_parser #(.PORT(p)) parser (
                .clk        (clk_core),
                .rst        (rst_core),
                .rx_valid   (rx_valid[p]),
                .rx_sop     (rx_sop[p]),
                .rx_eop     (rx_eop[p]),
                .rx_data_ok (rx_data_ok[p]),
                .rx_data    (rx_data[8*p+7:8*p]),
                .rx_status  (rx_status[2*p+1:2*p]),
                .slot_valid (slot_valid[p]),
                .slot       (slot[3*p+2:3*p]),
                .cls_valid  (cls_valid[p]),
                .cls_reason (cls_reason[5*p+4:5*p]),
                .cls_slot   (cls_slot[3*p+2:3*p]),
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
    wire [1:0]   res_valid;
    wire [39:0]  res_data;
    wire         lk_drain_start, lk_drain_done;
    wire [2:0]   ta_req, ta_ack, ta_abort;
    wire         ta_write;
    wire [19:0]  ta_addr;
    wire [35:0]  ta_wdata;
    wire [107:0] ta_rdata;
    wire [1:0]   cnt_lookup;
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
        .res_valid      (res_valid),
        .res_data       (res_data),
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
        .rx_data           (rx_data),
        .rx_status         (rx_status),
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
    wire [383:0] cfg_port_mac;
    wire [7:0]   cnt_tx_frame;
    wire [87:0]  cnt_tx_bytes;

    generate
        for (p = 0; p < 8; p = p + 1) begin : tx
            mfib_egress egress (
                .clk          (clk_core),
                .rst          (rst_core),
                .clk_tx       (clk_txc),
                .cell_valid   (eg_valid[p]),
                .cell_data    (eg_data),
                .cell_sof     (eg_sof),
                .cell_eof     (eg_eof),
                .cell_bytes   (eg_bytes),
                .cell_rewrite (eg_rewrite),
                .cell_len     (eg_len),
                .cell_ready   (eg_ready[p]),
                .port_mac     (cfg_port_mac[48*p+47:48*p]),
                .rgmii_txc    (rgmii_txc[p]),
                .rgmii_tx_ctl (rgmii_tx_ctl[p]),
                .rgmii_txd    (rgmii_txd[4*p+3:4*p]),
                .cnt_tx_frame (cnt_tx_frame[p]),
                .cnt_tx_bytes (cnt_tx_bytes[11*p+10:11*p])
            );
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
        .cnt_lookup         (cnt_lookup)
    );

    assign mdio = mdio_oe ? mdio_o : 1'bz;

endmodule

`default_nettype wire
