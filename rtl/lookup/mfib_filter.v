`default_nettype none
`include "mfib_defs.vh"

module mfib_filter (
    input  wire         clk,
    input  wire         rst,
    input  wire [63:0]  threshold,
    input  wire [31:0]  range,
    input  wire [31:0]  mask,
    input  wire [31:0]  ports,
    input  wire [1:0]   take_valid,
    input  wire [9:0]   take_ctx,
    input  wire [15:0]  take_ttl,
    input  wire [23:0]  take_group,
    input  wire [1:0]   res_in_valid,
    input  wire [39:0]  res_in_data,
    output reg  [1:0]   res_valid,
    output reg  [39:0]  res_data,
    output reg  [15:0]  cnt_ttl_drop,
    output reg  [15:0]  cnt_scope_drop,
    output reg  [7:0]   cnt_scope_in
);

    // takes, registered where they arrive from the two core sides
    reg [1:0]  take_q;
    reg [9:0]  take_ctx_q;
    reg [15:0] take_ttl_q;
    reg [23:0] take_group_q;

    always @(posedge clk or posedge rst) begin
        if (rst)
            take_q <= 2'd0;
        else
            take_q <= take_valid;
    end

    always @(posedge clk) begin
        take_ctx_q   <= take_ctx;
        take_ttl_q   <= take_ttl;
        take_group_q <= take_group;
    end

    // a take as the decision needs it, {ctx, ttl, scoped, G[23:16]}
    wire [21:0] word [0:1];

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : words
            assign word[e] = {take_ctx_q[5*e +: 5], take_ttl_q[8*e +: 8],
                              &take_group_q[12*e + 8 +: 4], take_group_q[12*e +: 8]};
        end
    endgenerate

    // The decision unit takes one key a cycle. A take of engine 1 goes to it
    // at once, and a take of engine 0 waits in a queue for a cycle without
    // one. Engine 1 takes a key at most every other cycle apart from one
    // per port, so the queue always drains.
    reg  [21:0] queue [0:15];
    reg  [3:0]  queue_wr, queue_rd;
    wire        queued = (queue_wr != queue_rd);
    wire        pop    = queued & ~take_q[1];

    always @(posedge clk) begin
        if (take_q[0])
            queue[queue_wr] <= word[0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_wr <= 4'd0;
            queue_rd <= 4'd0;
        end else begin
            if (take_q[0])
                queue_wr <= queue_wr + 4'd1;
            if (pop)
                queue_rd <= queue_rd + 4'd1;
        end
    end

    reg        head_valid, head_engine;
    reg [21:0] head;

    always @(posedge clk or posedge rst) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= take_q[1] | queued;
    end

    always @(posedge clk) begin
        head_engine <= take_q[1];
        head        <= take_q[1] ? word[1] : queue[queue_rd];
    end

    wire [4:0] head_ctx    = head[21:17];
    wire [7:0] head_ttl    = head[16:9];
    wire       head_scoped = head[8];
    wire [7:0] head_group  = head[7:0];
    wire [2:0] head_port   = {head_engine, head_ctx[4:3]};

    // Host registers, one copy beside the stage. The ports take one more
    // register, because the second cycle of a decision uses them, so every
    // decision sees the registers as they were in one cycle.
    reg [63:0] threshold_q;
    reg [31:0] range_q, mask_q, ports_q, ports_qq;

    always @(posedge clk) begin
        threshold_q <= threshold;
        range_q     <= range;
        mask_q      <= mask;
        ports_q     <= ports;
        ports_qq    <= ports_q;
    end

    // first cycle: thresholds and boundaries
    reg        cmp_valid, cmp_engine;
    reg [4:0]  cmp_ctx;
    reg [7:0]  cmp_over;
    reg [3:0]  cmp_cover;

    // each threshold against the TTL, from the low bit up
    wire [7:0] above;

    genvar port, index;
    generate
        for (port = 0; port < 8; port = port + 1) begin : thresholds
            wire [7:0] limit = threshold_q[8*port +: 8];
            wire [7:1] carry;

            assign carry[1] = (limit[1] & ~head_ttl[1])
                            | (~(limit[1] ^ head_ttl[1]) & limit[0] & ~head_ttl[0]);

            for (index = 2; index < 8; index = index + 1) begin : steps
                mfib_filter_step step (
                    .limit(limit[index]), .ttl(head_ttl[index]),
                    .below(carry[index - 1]), .above(carry[index])
                );
            end

            assign above[port] = carry[7];
        end
    endgenerate

    integer q, i;

    always @(posedge clk or posedge rst) begin
        if (rst)
            cmp_valid <= 1'b0;
        else
            cmp_valid <= head_valid;
    end

    // the incoming port's own threshold removes nothing, so it is left out
    always @(posedge clk) begin
        cmp_engine <= head_engine;
        cmp_ctx    <= head_ctx;
        for (q = 0; q < 8; q = q + 1)
            cmp_over[q] <= above[q] & (head_port != q[2:0]);
        for (i = 0; i < 4; i = i + 1)
            cmp_cover[i] <= head_scoped & ~|((head_group ^ range_q[8*i +: 8]) & mask_q[8*i +: 8]);
    end

    // second cycle: boundary ports, stored per context
    reg [7:0] bound;

    always @(*) begin
        for (q = 0; q < 8; q = q + 1)
            bound[q] = |(cmp_cover & {ports_qq[24 + q], ports_qq[16 + q], ports_qq[8 + q], ports_qq[q]});
    end

    // The stored decisions need no reset, because a result of an older epoch
    // is dropped before it reaches the stage and every take is decided again
    // before its own result.
    wire [1:0] store;

    generate
        for (e = 0; e < 2; e = e + 1) begin : results
            reg [15:0] decision [0:31];

            assign store[e] = cmp_valid & (cmp_engine == e);

            always @(posedge clk) begin
                if (store[e])
                    decision[cmp_ctx] <= {bound, cmp_over};
            end

            wire [19:0] result  = res_in_data[20*e +: 20];
            wire [15:0] stored  = decision[result[18:14]];
            wire [7:0]  scope   = stored[15:8];
            wire [7:0]  over    = stored[7:0];
            wire        fwd     = res_in_valid[e] & (result[13:11] == `MFIB_KIND_FWD);
            wire        entered = scope[4*e + result[18:17]];

            always @(posedge clk or posedge rst) begin
                if (rst)
                    res_valid[e] <= 1'b0;
                else
                    res_valid[e] <= res_in_valid[e];
            end

            always @(posedge clk) begin
                res_data[20*e +: 20] <= {result[19:14],
                                         (fwd & entered) ? `MFIB_KIND_RPF_FAIL : result[13:11],
                                         result[10:8],
                                         fwd ? result[7:0] & ~(scope | over) : result[7:0]};
            end

            // The counter events are formed a cycle after the result leaves,
            // from a register of its decision, so the decision read does not
            // also run to the host's counter block.
            reg        event_fwd, event_forward;
            reg [1:0]  event_port;
            reg [7:0]  event_oif;
            reg [15:0] event_decision;

            always @(posedge clk or posedge rst) begin
                if (rst)
                    event_fwd <= 1'b0;
                else
                    event_fwd <= fwd;
            end

            always @(posedge clk) begin
                event_forward  <= result[8];
                event_port     <= result[18:17];
                event_oif      <= result[7:0];
                event_decision <= stored;
            end

            wire [7:0] event_scope   = event_decision[15:8];
            wire [7:0] event_over    = event_decision[7:0];
            wire       event_entered = event_scope[4*e + event_port];
            wire       event_sent    = event_fwd & event_forward & ~event_entered;

            // The outputs have no reset, so a result that has left is counted
            // even when a core reset follows at once. The cleared event_fwd
            // zeroes them a cycle into a reset.
            always @(posedge clk) begin
                cnt_ttl_drop[8*e +: 8]   <= {8{event_sent}} & event_oif & event_over & ~event_scope;
                cnt_scope_drop[8*e +: 8] <= {8{event_sent}} & event_oif & event_scope;
                cnt_scope_in[4*e +: 4]   <= {4{event_fwd & event_entered}} & (4'd1 << event_port);
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // A take is registered here at most five cycles after the lookup unit
    // took its key, which the core side checks. Its decision must use the
    // registers of one cycle after the take and no later than t_FILTER
    // after it, and must be stored before a result of its context arrives.
    localparam LAG = 5, T_FILTER = 125;

    integer     cycle, head_at, in_queue, n;
    integer     taken_at [0:15];
    integer     takes [0:63];
    integer     decisions [0:63];
    reg [159:0] host_1;
    reg [31:0]  ports_2;

    initial begin
        cycle    = 0;
        in_queue = 0;
        for (n = 0; n < 64; n = n + 1) begin
            takes[n]     = 0;
            decisions[n] = 0;
        end
    end

    always @(posedge clk) begin
        cycle   <= cycle + 1;
        host_1  <= {threshold, range, mask, ports};
        ports_2 <= host_1[31:0];

        for (n = 0; n < 2; n = n + 1) begin
            if (~rst & res_in_valid[n] & (res_in_data[20*n + 11 +: 3] == `MFIB_KIND_FWD)
                    & (takes[{n[0], res_in_data[20*n + 14 +: 5]}] != decisions[{n[0], res_in_data[20*n + 14 +: 5]}]))
                $fatal(1, "mfib_filter: engine %0d result for port %0d seq %0d before its decision",
                       n, res_in_data[20*n + 17 +: 3], res_in_data[20*n + 14 +: 3]);
            if (take_q[n])
                takes[{n[0], take_ctx_q[5*n +: 5]}] <= takes[{n[0], take_ctx_q[5*n +: 5]}] + 1;
            if (store[n])
                decisions[{n[0], cmp_ctx}] <= decisions[{n[0], cmp_ctx}] + 1;
        end

        if (~rst & take_q[0] & (in_queue == 15))
            $fatal(1, "mfib_filter: take of engine 0 with 15 takes queued");
        if (take_q[0])
            taken_at[queue_wr] <= cycle;
        in_queue <= rst ? 0 : in_queue + (take_q[0] ? 1 : 0) - (pop ? 1 : 0);

        // the compares use the registers of the cycle before, and the port
        // masks a cycle later are those of the same cycle
        head_at <= take_q[1] ? cycle : taken_at[queue_rd];
        if (~rst & head_valid & ((cycle - 1 < head_at - 1) | (cycle - 1 - head_at > T_FILTER - LAG)))
            $fatal(1, "mfib_filter: take registered in cycle %0d decided with the registers of cycle %0d",
                   head_at, cycle - 1);
        if (~rst & head_valid & ({threshold_q, range_q, mask_q} !== host_1[159:32]))
            $fatal(1, "mfib_filter: compares without the registers of the cycle before");
        if (~rst & cmp_valid & (ports_qq !== ports_2))
            $fatal(1, "mfib_filter: boundary ports not those of the compares");

        if (rst) begin
            for (n = 0; n < 64; n = n + 1)
                decisions[n] <= takes[n];
        end
    end
`endif

endmodule

/* verilator lint_off DECLFILENAME */
module mfib_filter_step (
    input  wire limit,
    input  wire ttl,
    input  wire below,
    output wire above
);

    assign above = (limit & ~ttl) | (~(limit ^ ttl) & below);

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
