`default_nettype none
`include "mfib_defs.vh"

module mfib_lookup_core #(
    parameter ENGINE = 0
) (
    input  wire          clk,
    input  wire          rst,

    input  wire [3:0]    key_valid,
    // verilator lint_off UNUSEDSIGNAL
    // the port and zero fields of each key are not needed here
    input  wire [311:0]  key_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]    key_ready,

    output wire          kf_push,
    output wire [67:0]   kf_word,
    input  wire          kf_full,
    input  wire          kf_run,

    input  wire          rf_empty,
    input  wire [22:0]   rf_word,
    output wire          rf_pop,
    input  wire          rf_run,

    input  wire          sram_reset,

    output reg           res_valid,
    output reg  [19:0]   res_data,
    output reg           cnt_lookup,

    // every take, reported once in its port's turn of the arbiter
    output wire          take_valid,
    output wire [4:0]    take_ctx,
    output wire [7:0]    take_ttl,
    output wire [11:0]   take_group,

    input  wire          drain_start,
    output wire          drain_idle,

    // the two engines take no new key until both have sent their aborts
    output wire          abort_busy,
    input  wire          peer_abort_busy
);

    // The epoch moves at every release of rst_core and at every reset seen
    // on the lookup or SRAM side, so results of older keys are dropped.
    // rst_q, the reset a cycle late, also stands for the reset in logic,
    // because the reset net's route from the reset controller crosses the die.
    reg [2:0] epoch;
    reg       rst_q;
    reg       down_q;

    // no reset, because the epoch must survive one. The device loads these
    // values at configuration.
    initial begin
        epoch = 3'd0;
        rst_q = 1'b1;
    end

    // down is registered, a third stage behind the FIFO states and the SRAM
    // reset synchronizers, because it gates logic all over the core side.
    // The FIFO ends refuse a push or a pop while they do not run, so the
    // cycle it lags changes no handshake.
    reg  down;
    wire down_rise = down & ~down_q & ~rst_q;

    always @(posedge clk) begin
        rst_q <= rst;
        if ((rst_q & ~rst) | down_rise)
            epoch <= epoch + 3'd1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            down   <= 1'b1;
            down_q <= 1'b1;
        end else begin
            down   <= ~kf_run | ~rf_run | sram_reset;
            down_q <= down;
        end
    end

    // outstanding keys, bit {port[1:0], seq}
    reg  [31:0] outstanding;
    reg         aborting;

    // key arbiter over the four ports
    wire [3:0]  eligible;

    // one key register per port, so the route from a parser, which may sit
    // at the far side of the die, ends in a flop before the arbiter
    reg  [3:0]  held;
    reg  [3:0]  eligible_q;
    reg  [62:0] fields [0:3];
    reg  [7:0]  ttl [0:3];
    reg  [3:0]  unreported;
    reg  [1:0]  pick;
    reg         pick_valid;
    reg         cand_valid;
    reg  [1:0]  cand_port;
    reg  [62:0] cand_fields;
    wire        accept;
    wire [31:0] held_ctx;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : ports
            // seq, src and group, in key order, and the TTL for the filter
            // stage. The port is taken from the slice index.
            always @(posedge clk or posedge rst) begin
                if (rst)
                    held[p] <= 1'b0;
                else if (down_rise)
                    held[p] <= 1'b0;
                else if (key_valid[p] & key_ready[p])
                    held[p] <= 1'b1;
                else if (accept & (cand_port == p))
                    held[p] <= 1'b0;
            end

            always @(posedge clk) begin
                if (~held[p]) begin
                    fields[p] <= {key_data[78*p + 74 : 78*p + 72], key_data[78*p + 63 : 78*p + 4]};
                    ttl[p]    <= key_data[78*p + 71 : 78*p + 64];
                end
            end

            // The port's turn comes within four cycles of a take. Its next
            // take is at least four cycles later, because the key is held
            // for three, so the fields are still those of the reported key.
            always @(posedge clk or posedge rst) begin
                if (rst)
                    unreported[p] <= 1'b0;
                else if (down_rise)
                    unreported[p] <= 1'b0;
                else if (key_valid[p] & key_ready[p])
                    unreported[p] <= 1'b1;
                else if (pick == p)
                    unreported[p] <= 1'b0;
            end

`ifndef SYNTHESIS
            always @(posedge clk) begin
                if (~rst & key_valid[p] & key_ready[p] & unreported[p] & (pick != p))
                    $fatal(1, "mfib_lookup_core: engine %0d port %0d took a key before its last take was reported",
                           ENGINE, p);
            end
`endif

            // the context test is registered, and the live held bit keeps a
            // key that was pushed in the cycle before from being picked again
            always @(posedge clk)
                eligible_q[p] <= held[p] & ~outstanding[{p[1:0], fields[p][62:60]}];

            assign eligible[p]  = eligible_q[p] & held[p];
            assign key_ready[p] = ~held[p] & ~rst_q & ~down & ~aborting & ~peer_abort_busy;
            assign held_ctx[8*p +: 8] = held[p] ? (8'd1 << fields[p][62:60]) : 8'd0;
        end
    endgenerate

    // The key FIFO's full flag is used a cycle late, so the accept that runs
    // to the held bits at the port ends starts from flops. Pushes are never
    // in consecutive cycles and only a read can change the flag between
    // them, so the late flag just holds off a push for one cycle after a
    // read frees a full FIFO. The run flag stays live, because a FIFO that
    // stops running refuses a push at once.
    reg kf_full_q;

    always @(posedge clk)
        kf_full_q <= kf_full;

    wire accept_ok = ~rst_q & ~down & ~aborting & ~kf_full_q & kf_run;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (~rst & accept & kf_full)
            $fatal(1, "mfib_lookup_core: engine %0d accepted a key that the full key FIFO refuses", ENGINE);
    end
`endif

    // The arbiter looks at one port per cycle in turn, which is fair and
    // needs no priority search. A port waits at most four cycles, against
    // one key every 21 cycles that an engine needs.
    always @(posedge clk or posedge rst) begin
        if (rst)
            pick <= 2'd0;
        else
            pick <= pick + 2'd1;
    end

    always @(*)
        pick_valid = eligible[pick];

    // the pick is registered as a candidate and pushed a cycle later, so the
    // round robin and the FIFO write are not one path. A key takes two
    // cycles this way, against one every 21 cycles that an engine needs.
    always @(posedge clk or posedge rst) begin
        if (rst)
            cand_valid <= 1'b0;
        else if (down_rise | accept)
            cand_valid <= 1'b0;
        else if (~cand_valid & pick_valid)
            cand_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (~cand_valid) begin
            cand_port   <= pick;
            cand_fields <= fields[pick];
        end
    end

    assign      accept   = accept_ok & cand_valid;
    wire [2:0]  pick_seq    = cand_fields[62:60];
    wire [31:0] pick_src    = cand_fields[59:28];
    wire [27:0] pick_group  = cand_fields[27:0];
    wire [4:0]  pick_ctx    = {cand_port, pick_seq};

    assign take_valid = unreported[pick];
    assign take_ctx   = {pick, fields[pick][62:60]};
    assign take_ttl   = ttl[pick];
    assign take_group = fields[pick][27:16];

    assign kf_push   = accept;
    assign kf_word   = {epoch, pick_ctx, pick_src, pick_group};


    // results, and ABORT for every outstanding key after a reset
    // the result FIFO's distributed-RAM output is registered before any
    // logic uses it
    reg        rf_valid_q;
    reg [22:0] rf_word_q;

    always @(posedge clk or posedge rst) begin
        if (rst)
            rf_valid_q <= 1'b0;
        else
            rf_valid_q <= ~rf_empty;
    end

    always @(posedge clk)
        rf_word_q <= rf_word;

    wire [4:0] rf_ctx  = {rf_word_q[18:17], rf_word_q[16:14]};
    wire       rf_live = rf_valid_q & (rf_word_q[22:20] == epoch) & ~rst_q & ~aborting & ~down;
    wire       deliver = rf_live & outstanding[rf_ctx];

    assign rf_pop = ~rf_empty;

    // After a reset the contexts are scanned one per cycle and every
    // outstanding one is answered with ABORT, so no priority search is
    // needed. The abort ends once no context has been outstanding for a
    // cycle, a full cycle after the reset began.
    reg [4:0] abort_scan;
    reg       none_q, rose_q;

    always @(posedge clk) begin
        none_q <= ~|outstanding;
        rose_q <= down_rise;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            aborting   <= 1'b0;
            abort_scan <= 5'd0;
        end else begin
            abort_scan <= aborting ? abort_scan + 5'd1 : 5'd0;
            if (down_rise)
                aborting <= 1'b1;
            else if (none_q & ~rose_q & ~down)
                aborting <= 1'b0;
        end
    end

    // The abort found by the scan is sent a cycle later, so the 32-way
    // select feeds only this flop. The last abort still leaves before
    // aborting falls, because none_q lags the clear by a cycle.
    reg       emit;
    reg [4:0] emit_ctx;

    always @(posedge clk or posedge rst) begin
        if (rst)
            emit <= 1'b0;
        else
            emit <= aborting & outstanding[abort_scan];
    end

    always @(posedge clk)
        emit_ctx <= abort_scan;

    // Each context bit is cleared from its own decode of the scan or of the
    // result, without the 32-way select of the bit, because clearing a clear
    // bit changes nothing. A key held at a reset was accepted, so it is
    // aborted too. The scan also clears its context in a cycle where a second
    // reset begins, so no context is aborted twice.
    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : contexts
            localparam [4:0] CTX = c;

            always @(posedge clk or posedge rst) begin
                if (rst)
                    outstanding[c] <= 1'b0;
                else if (accept & (pick_ctx == CTX))
                    outstanding[c] <= 1'b1;
                else if (down_rise & held_ctx[c])
                    outstanding[c] <= 1'b1;
                else if ((aborting & (abort_scan == CTX)) | (rf_live & (rf_ctx == CTX)))
                    outstanding[c] <= 1'b0;
            end
        end
    endgenerate

    wire [2:0] engine_port = ENGINE[0] ? 3'd4 : 3'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            res_valid  <= 1'b0;
            cnt_lookup <= 1'b0;
        end else begin
            res_valid  <= emit | deliver;
            cnt_lookup <= deliver & (rf_word_q[13:11] != `MFIB_KIND_ABORT);
        end
    end

    always @(posedge clk) begin
        if (emit)
            res_data <= {engine_port | {1'b0, emit_ctx[4:3]}, emit_ctx[2:0],
                         `MFIB_KIND_ABORT, 11'd0};
        else
            res_data <= rf_word_q[19:0];
    end

    // the drain waits for the result of every key outstanding or held at
    // its start. The idle flag is a flop behind the set, so the drain's done
    // flag in the lookup unit sees one flop from each engine and rises a
    // cycle later.
    reg [31:0] drain_set;
    reg        drain_idle_q;

    // An abort leaves its context a cycle before it is sent, whereas a
    // result leaves in the cycle it is sent. The idle flag is held low for
    // one more cycle after an abort sent while the set was not empty or at
    // the start, so the done flag trails an ABORT by as many cycles as a
    // result.
    reg        drain_abort;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            drain_set    <= 32'd0;
            drain_abort  <= 1'b0;
            drain_idle_q <= 1'b1;
        end else begin
            if (drain_start)
                drain_set <= outstanding | held_ctx;
            else
                drain_set <= drain_set & (outstanding | held_ctx);
            drain_abort  <= emit & (drain_start | (|drain_set));
            drain_idle_q <= ~|drain_set & ~drain_abort;
        end
    end

    assign drain_idle = drain_idle_q;
    assign abort_busy = aborting;


endmodule

`default_nettype wire
