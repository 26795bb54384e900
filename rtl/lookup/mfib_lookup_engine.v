`default_nettype none
`include "mfib_defs.vh"

module mfib_lookup_engine #(
    parameter ENGINE  = 0,
    parameter CREDITS = 16
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         key_empty,
    input  wire [67:0]  key_word,
    output wire         key_pop,

    output wire         res_push,
    output wire [22:0]  res_word,

    output wire         top_rd,
    output wire [11:0]  top_addr,
    input  wire         top_stall,
    input  wire [35:0]  top_data,

    output wire         a_req_push,
    output wire [26:0]  a_req_word,
    input  wire         a_req_full,
    input  wire         a_req_run,
    input  wire         a_ret_empty,
    input  wire [42:0]  a_ret_word,
    output wire         a_ret_pop,
    input  wire         a_ret_run,

    output wire         b_req_push,
    output wire [26:0]  b_req_word,
    input  wire         b_req_full,
    input  wire         b_req_run,
    input  wire         b_ret_empty,
    input  wire [42:0]  b_ret_word,
    output wire         b_ret_pop,
    input  wire         b_ret_run
);

    // epoch, bumped by every reset of this domain and every bank reset
    reg [1:0] epoch;
    reg       rst_q;
    reg       a_up_q, b_up_q;

    // no reset, because the epoch must survive one. The device loads these
    // values at configuration.
    initial begin
        epoch = 2'd0;
        rst_q = 1'b0;
    end

    wire a_up  = a_req_run & a_ret_run;
    wire b_up  = b_req_run & b_ret_run;
    wire abort = ~rst & ((a_up_q & ~a_up) | (b_up_q & ~b_up));

    always @(posedge clk) begin
        rst_q <= rst;
        if ((rst & ~rst_q) | abort)
            epoch <= epoch + 2'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            a_up_q <= 1'b0;
            b_up_q <= 1'b0;
        end else begin
            a_up_q <= a_up;
            b_up_q <= b_up;
        end
    end

    // busy contexts
    reg  [31:0] busy;
    wire        intake, done;
    wire [4:0]  intake_ctx, done_ctx;

    always @(posedge clk) begin
        if (rst | abort) begin
            busy <= 32'd0;
        end else begin
            if (done)
                busy[done_ctx] <= 1'b0;
            if (intake)
                busy[intake_ctx] <= 1'b1;
        end
    end

    // requests in the SRAM pipeline, any epoch. A bank that is down has
    // been flushed from both ends and its controller reset, so nothing
    // it held will come back.
    reg [4:0] a_out, b_out;
    wire      a_push_ok = a_req_push & ~a_req_full;
    wire      b_push_ok = b_req_push & ~b_req_full;
    wire      a_pop_ok  = a_ret_pop & ~a_ret_empty;
    wire      b_pop_ok  = b_ret_pop & ~b_ret_empty;

    always @(posedge clk) begin
        if (rst | ~a_up)
            a_out <= 5'd0;
        else
            a_out <= a_out + {4'd0, a_push_ok} - {4'd0, a_pop_ok};
        if (rst | ~b_up)
            b_out <= 5'd0;
        else
            b_out <= b_out + {4'd0, b_push_ok} - {4'd0, b_pop_ok};
    end

    // credits, one per return FIFO entry, held by a lookup for its walk in
    // one bank. After a reset they come back only when the bank holds no
    // request of an older epoch.
    reg  [4:0] a_credit, b_credit;
    reg        a_recover, b_recover;
    wire       a_give, b_take, b_give;

    always @(posedge clk) begin
        if (rst | abort) begin
            a_credit  <= 5'd0;
            a_recover <= 1'b1;
        end else if (a_recover) begin
            if (a_up && a_out == 5'd0) begin
                a_credit  <= CREDITS[4:0];
                a_recover <= 1'b0;
            end
        end else begin
            a_credit <= a_credit - {4'd0, intake} + {4'd0, a_give};
        end
    end

    always @(posedge clk) begin
        if (rst | abort) begin
            b_credit  <= 5'd0;
            b_recover <= 1'b1;
        end else if (b_recover) begin
            if (b_up && b_out == 5'd0) begin
                b_credit  <= CREDITS[4:0];
                b_recover <= 1'b0;
            end
        end else begin
            b_credit <= b_credit - {4'd0, b_take} + {4'd0, b_give};
        end
    end

    wire a_credit_ok = ~a_recover & (a_credit != 5'd0);
    wire b_credit_ok = ~b_recover & (b_credit != 5'd0);

    // hand-over queue, one entry per context at most
    reg  [28:0] ho_mem [0:31];
    reg  [5:0]  ho_wr, ho_rd;
    wire        ho_push, ho_pop;
    wire [28:0] ho_push_word;
    wire        ho_empty = (ho_wr == ho_rd);

    always @(posedge clk) begin
        if (ho_push)
            ho_mem[ho_wr[4:0]] <= ho_push_word;
    end

    always @(posedge clk) begin
        if (rst | abort) begin
            ho_wr <= 6'd0;
            ho_rd <= 6'd0;
        end else begin
            if (ho_push)
                ho_wr <= ho_wr + 6'd1;
            if (ho_pop)
                ho_rd <= ho_rd + 6'd1;
        end
    end

    wire        src_we;
    wire [4:0]  src_ctx;
    wire [47:0] src_word;

    mfib_group_unit group (
        .clk(clk), .rst(rst), .epoch(epoch), .abort(abort),
        .key_empty(key_empty), .key_word(key_word), .key_pop(key_pop),
        .ctx_busy(busy), .intake(intake), .intake_ctx(intake_ctx),
        .credit_ok(a_credit_ok), .credit_give(a_give),
        .top_rd(top_rd), .top_addr(top_addr), .top_stall(top_stall), .top_data(top_data),
        .req_push(a_req_push), .req_word(a_req_word),
        .ret_empty(a_ret_empty), .ret_word(a_ret_word), .ret_pop(a_ret_pop),
        .ho_push(ho_push), .ho_word(ho_push_word),
        .src_we(src_we), .src_ctx(src_ctx), .src_word(src_word)
    );

    mfib_source_unit #(.ENGINE(ENGINE)) source (
        .clk(clk), .rst(rst), .epoch(epoch), .abort(abort),
        .ho_empty(ho_empty), .ho_word(ho_mem[ho_rd[4:0]]), .ho_pop(ho_pop),
        .src_we(src_we), .src_ctx(src_ctx), .src_word(src_word),
        .credit_ok(b_credit_ok), .credit_take(b_take), .credit_give(b_give),
        .req_push(b_req_push), .req_word(b_req_word),
        .ret_empty(b_ret_empty), .ret_word(b_ret_word), .ret_pop(b_ret_pop),
        .res_push(res_push), .res_word(res_word),
        .done(done), .done_ctx(done_ctx)
    );

endmodule

`default_nettype wire
