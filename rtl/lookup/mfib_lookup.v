`default_nettype none
`include "mfib_defs.vh"

module mfib_lookup (
    // verilator lint_off SYNCASYNCNET
    // the crossing barriers take every reset asynchronously, the logic here also samples them
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          clk_lookup,
    input  wire          rst_lookup,
    input  wire          clk_sram,
    input  wire          rst_sram_a,
    input  wire          rst_sram_b,
    // verilator lint_on SYNCASYNCNET

    input  wire [7:0]    key_valid,
    input  wire [623:0]  key_data,
    output wire [7:0]    key_ready,
    output wire [1:0]    res_valid,
    output wire [39:0]   res_data,
    input  wire          lk_drain_start,
    output wire          lk_drain_done,

    input  wire [2:0]    ta_req,
    input  wire          ta_write,
    input  wire [19:0]   ta_addr,
    input  wire [35:0]   ta_wdata,
    output wire [2:0]    ta_ack,
    output wire [2:0]    ta_abort,
    output wire [107:0]  ta_rdata,
    output wire [1:0]    cnt_lookup,

    input  wire [63:0]   flt_threshold,
    input  wire [31:0]   flt_range,
    input  wire [31:0]   flt_mask,
    input  wire [31:0]   flt_ports,
    output wire [15:0]   cnt_ttl_drop,
    output wire [15:0]   cnt_scope_drop,
    output wire [7:0]    cnt_scope_in,

    output wire          sram_a_clk,
    output wire          sram_a_ce1_n,
    output wire          sram_a_ce2,
    output wire          sram_a_we_n,
    output wire          sram_a_adv_ld,
    output wire          sram_a_oe_n,
    output wire [19:0]   sram_a_addr,
    output wire [35:0]   sram_a_dq_o,
    output wire [35:0]   sram_a_dq_t,
    input  wire [35:0]   sram_a_dq_i,

    output wire          sram_b_clk,
    output wire          sram_b_ce1_n,
    output wire          sram_b_ce2,
    output wire          sram_b_we_n,
    output wire          sram_b_adv_ld,
    output wire          sram_b_oe_n,
    output wire [19:0]   sram_b_addr,
    output wire [35:0]   sram_b_dq_o,
    output wire [35:0]   sram_b_dq_t,
    input  wire [35:0]   sram_b_dq_i
);

    // SRAM resets as seen by the core side
    wire sram_a_reset_core, sram_b_reset_core;
    mfib_sync sync_sram_a (.clk(clk_core), .d(rst_sram_a), .q(sram_a_reset_core));
    mfib_sync sync_sram_b (.clk(clk_core), .d(rst_sram_b), .q(sram_b_reset_core));
    wire sram_reset_core = sram_a_reset_core | sram_b_reset_core;

    // per-engine wiring, index e
    wire [1:0]  drain_idle;
    wire [1:0]  top_rd;
    wire [23:0] top_addr;
    wire [35:0] top_data [0:1];
    wire        host_next;

    wire [1:0]  a_req_empty, a_req_pop, b_req_empty, b_req_pop;
    wire [26:0] a_req_rdata [0:1];
    wire [26:0] b_req_rdata [0:1];
    wire [1:0]  a_ret_push, b_ret_push;
    wire [42:0] a_ret_wdata [0:1];
    wire [42:0] b_ret_wdata [0:1];

    wire [1:0] abort_busy;

    // results and takes of the two core sides, into the filter stage
    wire [1:0]  core_res_valid;
    wire [39:0] core_res_data;
    wire [1:0]  take_valid;
    wire [9:0]  take_ctx;
    wire [15:0] take_ttl;
    wire [23:0] take_group;

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : engines
            // core side
            wire        kf_push, kf_full, kf_run, kf_empty, kf_pop, kf_rrun;
            wire [67:0] kf_wdata, kf_rdata;
            wire        rf_push, rf_full, rf_wrun, rf_empty, rf_pop, rf_run;
            wire [22:0] rf_wdata, rf_rdata;

            mfib_lookup_core #(.ENGINE(e)) core (
                .clk(clk_core), .rst(rst_core),
                .key_valid(key_valid[4*e +: 4]), .key_data(key_data[312*e +: 312]),
                .key_ready(key_ready[4*e +: 4]),
                .kf_push(kf_push), .kf_word(kf_wdata), .kf_full(kf_full), .kf_run(kf_run),
                .rf_empty(rf_empty), .rf_word(rf_rdata), .rf_pop(rf_pop), .rf_run(rf_run),
                .sram_reset(sram_reset_core),
                .res_valid(core_res_valid[e]), .res_data(core_res_data[20*e +: 20]),
                .cnt_lookup(cnt_lookup[e]),
                .take_valid(take_valid[e]), .take_ctx(take_ctx[5*e +: 5]),
                .take_ttl(take_ttl[8*e +: 8]), .take_group(take_group[12*e +: 12]),
                .drain_start(lk_drain_start), .drain_idle(drain_idle[e]),
                .abort_busy(abort_busy[e]), .peer_abort_busy(abort_busy[1 - e])
            );

            mfib_async_fifo #(.WIDTH(68), .ADDR_W(4)) key_fifo (
                .wclk(clk_core), .wrst(rst_core), .wr_en(kf_push), .wr_data(kf_wdata),
                .wr_full(kf_full), .wr_run(kf_run),
                .rclk(clk_lookup), .rrst(rst_lookup), .rd_en(kf_pop), .rd_data(kf_rdata),
                .rd_empty(kf_empty), .rd_run(kf_rrun)
            );

            mfib_async_fifo #(.WIDTH(23), .ADDR_W(4)) result_fifo (
                .wclk(clk_lookup), .wrst(rst_lookup), .wr_en(rf_push), .wr_data(rf_wdata),
                .wr_full(rf_full), .wr_run(rf_wrun),
                .rclk(clk_core), .rrst(rst_core), .rd_en(rf_pop), .rd_data(rf_rdata),
                .rd_empty(rf_empty), .rd_run(rf_run)
            );

            // SRAM request and return crossings
            wire        a_push, a_full, a_run, a_ret_empty, a_ret_pop, a_ret_run;
            wire        b_push, b_full, b_run, b_ret_empty, b_ret_pop, b_ret_run;
            wire [26:0] a_word, b_word;
            wire [42:0] a_ret_word, b_ret_word;
            wire        a_unused_full, a_unused_run, a_unused_rrun;
            wire        b_unused_full, b_unused_run, b_unused_rrun;

            mfib_async_fifo #(.WIDTH(27), .ADDR_W(4)) a_req_fifo (
                .wclk(clk_lookup), .wrst(rst_lookup), .wr_en(a_push), .wr_data(a_word),
                .wr_full(a_full), .wr_run(a_run),
                .rclk(clk_sram), .rrst(rst_sram_a), .rd_en(a_req_pop[e]),
                .rd_data(a_req_rdata[e]), .rd_empty(a_req_empty[e]), .rd_run(a_unused_rrun)
            );

            mfib_async_fifo #(.WIDTH(43), .ADDR_W(4)) a_ret_fifo (
                .wclk(clk_sram), .wrst(rst_sram_a), .wr_en(a_ret_push[e]),
                .wr_data(a_ret_wdata[e]), .wr_full(a_unused_full), .wr_run(a_unused_run),
                .rclk(clk_lookup), .rrst(rst_lookup), .rd_en(a_ret_pop), .rd_data(a_ret_word),
                .rd_empty(a_ret_empty), .rd_run(a_ret_run)
            );

            mfib_async_fifo #(.WIDTH(27), .ADDR_W(4)) b_req_fifo (
                .wclk(clk_lookup), .wrst(rst_lookup), .wr_en(b_push), .wr_data(b_word),
                .wr_full(b_full), .wr_run(b_run),
                .rclk(clk_sram), .rrst(rst_sram_b), .rd_en(b_req_pop[e]),
                .rd_data(b_req_rdata[e]), .rd_empty(b_req_empty[e]), .rd_run(b_unused_rrun)
            );

            mfib_async_fifo #(.WIDTH(43), .ADDR_W(4)) b_ret_fifo (
                .wclk(clk_sram), .wrst(rst_sram_b), .wr_en(b_ret_push[e]),
                .wr_data(b_ret_wdata[e]), .wr_full(b_unused_full), .wr_run(b_unused_run),
                .rclk(clk_lookup), .rrst(rst_lookup), .rd_en(b_ret_pop), .rd_data(b_ret_word),
                .rd_empty(b_ret_empty), .rd_run(b_ret_run)
            );

            // verilator lint_off UNUSEDSIGNAL
            // status outputs of the crossings that this side does not need
            wire unused = &{kf_rrun, rf_full, rf_wrun, a_unused_full, a_unused_run,
                            a_unused_rrun, b_unused_full, b_unused_run, b_unused_rrun};
            // verilator lint_on UNUSEDSIGNAL

            mfib_lookup_engine #(.ENGINE(e), .CREDITS(16)) engine (
                .clk(clk_lookup), .rst(rst_lookup),
                .key_empty(kf_empty), .key_word(kf_rdata), .key_pop(kf_pop),
                .res_push(rf_push), .res_word(rf_wdata),
                .top_rd(top_rd[e]), .top_addr(top_addr[12*e +: 12]),
                .top_stall(host_next), .top_data(top_data[e]),
                .a_req_push(a_push), .a_req_word(a_word), .a_req_full(a_full), .a_req_run(a_run),
                .a_ret_empty(a_ret_empty), .a_ret_word(a_ret_word), .a_ret_pop(a_ret_pop),
                .a_ret_run(a_ret_run),
                .b_req_push(b_push), .b_req_word(b_word), .b_req_full(b_full), .b_req_run(b_run),
                .b_ret_empty(b_ret_empty), .b_ret_word(b_ret_word), .b_ret_pop(b_ret_pop),
                .b_ret_run(b_ret_run)
            );
        end
    endgenerate

    mfib_filter filter (
        .clk(clk_core), .rst(rst_core),
        .threshold(flt_threshold), .range(flt_range), .mask(flt_mask), .ports(flt_ports),
        .take_valid(take_valid), .take_ctx(take_ctx), .take_ttl(take_ttl),
        .take_group(take_group),
        .res_in_valid(core_res_valid), .res_in_data(core_res_data),
        .res_valid(res_valid), .res_data(res_data),
        .cnt_ttl_drop(cnt_ttl_drop), .cnt_scope_drop(cnt_scope_drop),
        .cnt_scope_in(cnt_scope_in)
    );

    // drain, low for at least the two cycles after a start, while the
    // engines' idle flags still show the sets from before it
    reg drain_done, drain_start_q;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            drain_done    <= 1'b1;
            drain_start_q <= 1'b0;
        end else begin
            drain_start_q <= lk_drain_start;
            drain_done    <= ~lk_drain_start & ~drain_start_q & (&drain_idle);
        end
    end

    assign lk_drain_done = drain_done;

    // shared top level
    mfib_top_table top_table (
        .clk(clk_lookup), .rst(rst_lookup),
        .rd0_en(top_rd[0]), .rd0_addr(top_addr[11:0]), .rd0_data(top_data[0]),
        .rd1_en(top_rd[1]), .rd1_addr(top_addr[23:12]), .rd1_data(top_data[1]),
        .host_next(host_next),
        .ta_req(ta_req[2]), .ta_write(ta_write), .ta_addr(ta_addr[11:0]),
        .ta_wdata(ta_wdata),
        .ta_ack(ta_ack[2]), .ta_abort(ta_abort[2]), .ta_rdata(ta_rdata[107:72])
    );

    // SRAM controllers
    mfib_sram_ctrl sram_a (
        .clk(clk_sram), .rst(rst_sram_a),
        .e0_empty(a_req_empty[0]), .e0_word(a_req_rdata[0]), .e0_pop(a_req_pop[0]),
        .e0_ret_push(a_ret_push[0]), .e0_ret_word(a_ret_wdata[0]),
        .e1_empty(a_req_empty[1]), .e1_word(a_req_rdata[1]), .e1_pop(a_req_pop[1]),
        .e1_ret_push(a_ret_push[1]), .e1_ret_word(a_ret_wdata[1]),
        .ta_req(ta_req[0]), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack[0]), .ta_abort(ta_abort[0]), .ta_rdata(ta_rdata[35:0]),
        .sram_ce1_n(sram_a_ce1_n), .sram_ce2(sram_a_ce2), .sram_we_n(sram_a_we_n),
        .sram_adv_ld(sram_a_adv_ld), .sram_oe_n(sram_a_oe_n), .sram_addr(sram_a_addr),
        .sram_dq_o(sram_a_dq_o), .sram_dq_t(sram_a_dq_t), .sram_dq_i(sram_a_dq_i)
    );

    mfib_sram_ctrl sram_b (
        .clk(clk_sram), .rst(rst_sram_b),
        .e0_empty(b_req_empty[0]), .e0_word(b_req_rdata[0]), .e0_pop(b_req_pop[0]),
        .e0_ret_push(b_ret_push[0]), .e0_ret_word(b_ret_wdata[0]),
        .e1_empty(b_req_empty[1]), .e1_word(b_req_rdata[1]), .e1_pop(b_req_pop[1]),
        .e1_ret_push(b_ret_push[1]), .e1_ret_word(b_ret_wdata[1]),
        .ta_req(ta_req[1]), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack[1]), .ta_abort(ta_abort[1]), .ta_rdata(ta_rdata[71:36]),
        .sram_ce1_n(sram_b_ce1_n), .sram_ce2(sram_b_ce2), .sram_we_n(sram_b_we_n),
        .sram_adv_ld(sram_b_adv_ld), .sram_oe_n(sram_b_oe_n), .sram_addr(sram_b_addr),
        .sram_dq_o(sram_b_dq_o), .sram_dq_t(sram_b_dq_t), .sram_dq_i(sram_b_dq_i)
    );

    mfib_sram_clock clock_a (.clk(clk_sram), .sram_clk(sram_a_clk));
    mfib_sram_clock clock_b (.clk(clk_sram), .sram_clk(sram_b_clk));

endmodule

`default_nettype wire
