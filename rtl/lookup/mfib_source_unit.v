`default_nettype none
`include "mfib_defs.vh"

module mfib_source_unit #(
    parameter ENGINE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   epoch,
    input  wire         abort,

    // hand-over from the group unit
    input  wire         ho_empty,
    input  wire [28:0]  ho_word,
    output wire         ho_pop,
    input  wire         src_we,
    input  wire [4:0]   src_ctx,
    input  wire [47:0]  src_word,

    input  wire         credit_ok,
    output wire         credit_take,
    output wire         credit_give,

    // bank B
    output wire         req_push,
    output wire [26:0]  req_word,
    input  wire         ret_empty,
    input  wire [42:0]  ret_word,
    output wire         ret_pop,

    // results
    output wire         res_push,
    output wire [22:0]  res_word,
    output wire         done,
    output wire [4:0]   done_ctx
);

    localparam ENT = 3'd6;

    localparam HO_NODE = 2'd0, HO_STAR = 2'd1, HO_NONE = 2'd2;

    localparam OP_NODE = 3'd0, OP_ENTRY = 3'd1, OP_HO_NODE = 3'd2,
               OP_HO_STAR = 3'd3, OP_HO_NONE = 3'd4;

    // hand-over head register, cleared with the queue at an abort
    reg        head_valid;
    reg [28:0] head_word;
    wire       take_ho;

    assign ho_pop = ~ho_empty & (~head_valid | take_ho) & ~abort;

    always @(posedge clk) begin
        if (rst | abort)
            head_valid <= 1'b0;
        else if (ho_pop)
            head_valid <= 1'b1;
        else if (take_ho)
            head_valid <= 1'b0;
        if (ho_pop)
            head_word <= ho_word;
    end

    // event select, alternating when both are waiting
    wire [1:0]  ho_mode = head_word[21:20];
    wire        ho_ok   = head_valid & ((ho_mode == HO_NONE) | credit_ok);
    reg         last_ret;

    wire take_ret = ~ret_empty & ~(ho_ok & last_ret);
    assign take_ho = ho_ok & ~take_ret;

    assign ret_pop     = take_ret;
    assign credit_take = take_ho & (ho_mode != HO_NONE);

    reg        ev_valid, ev_ret;
    reg [4:0]  ev_ctx;
    reg [1:0]  ev_ep;
    reg [1:0]  ev_mode;
    reg [35:0] ev_data;

    always @(posedge clk) begin
        if (rst) begin
            ev_valid <= 1'b0;
            last_ret <= 1'b0;
        end else begin
            ev_valid <= take_ret | take_ho;
            if (take_ret | take_ho)
                last_ret <= take_ret;
        end
        ev_ret  <= take_ret;
        ev_ctx  <= take_ret ? ret_word[40:36] : head_word[26:22];
        ev_ep   <= take_ret ? ret_word[42:41] : head_word[28:27];
        ev_mode <= ho_mode;
        ev_data <= take_ret ? ret_word[35:0] : {16'd0, head_word[19:0]};
    end

    // context read
    reg [47:0] src_ram [0:31];
    reg [3:0]  dyn_ram [0:31];

    always @(posedge clk) begin
        if (src_we)
            src_ram[src_ctx] <= src_word;
    end

    wire [47:0] src_rd = src_ram[ev_ctx];
    wire [3:0]  dyn_rd = dyn_ram[ev_ctx];
    wire [2:0]  rd_cep       = src_rd[47:45];
    wire [23:0] rd_src       = src_rd[44:21];
    wire        rd_star_valid = src_rd[20];
    wire [19:0] rd_star_ptr  = src_rd[19:0];
    wire [2:0]  rd_step      = dyn_rd[3:1];
    wire        rd_star      = dyn_rd[0];

    reg [2:0] rd_op;
    always @(*) begin
        if (ev_ret)
            rd_op = (rd_step == ENT) ? OP_ENTRY : OP_NODE;
        else if (ev_mode == HO_NODE)
            rd_op = OP_HO_NODE;
        else if (ev_mode == HO_STAR)
            rd_op = OP_HO_STAR;
        else
            rd_op = OP_HO_NONE;
    end

    // S[23:20] at step 0 down to S[3:0] at step 5
    reg [3:0] rd_nibble;
    always @(*) begin
        case (rd_step)
            3'd0:    rd_nibble = rd_src[23:20];
            3'd1:    rd_nibble = rd_src[19:16];
            3'd2:    rd_nibble = rd_src[15:12];
            3'd3:    rd_nibble = rd_src[11:8];
            3'd4:    rd_nibble = rd_src[7:4];
            default: rd_nibble = rd_src[3:0];
        endcase
    end

    reg        ctx_valid, ctx_bypass;
    reg [35:0] ctx_node;
    reg [3:0]  ctx_nibble;
    reg [19:0] ctx_base;
    reg [52:0] ctx_side;

    always @(posedge clk) begin
        if (rst)
            ctx_valid <= 1'b0;
        else
            ctx_valid <= ev_valid;
        ctx_node   <= ev_data;
        ctx_nibble <= rd_nibble;
        ctx_bypass <= (rd_op != OP_NODE);
        ctx_base   <= (rd_op == OP_HO_NODE) ? ev_data[19:0] : rd_star_ptr;
        ctx_side   <= {ev_ctx, ev_ep, rd_op, rd_step, rd_star, rd_cep,
                       rd_star_valid, rd_star_ptr, ev_data[35:21]};
    end

    // popcount and add
    wire        step_valid, step_hit;
    wire [19:0] step_addr;
    wire [52:0] step_side;

    mfib_trie_step #(.SIDE_W(53)) step (
        .clk(clk), .rst(rst),
        .in_valid(ctx_valid), .in_node(ctx_node), .in_nibble(ctx_nibble),
        .in_size2(1'b0), .in_bypass(ctx_bypass), .in_base(ctx_base),
        .in_plus_one(1'b0), .in_side(ctx_side),
        .out_valid(step_valid), .out_hit(step_hit), .out_addr(step_addr),
        .out_side(step_side)
    );

    wire [4:0]  act_ctx        = step_side[52:48];
    wire [1:0]  act_ep         = step_side[47:46];
    wire [2:0]  act_op         = step_side[45:43];
    wire [2:0]  act_step       = step_side[42:40];
    wire        act_star       = step_side[39];
    wire [2:0]  act_cep        = step_side[38:36];
    wire        act_star_valid = step_side[35];
    wire [19:0] act_star_ptr   = step_side[34:15];
    wire        ent_valid      = step_side[14];
    wire [2:0]  ent_iif        = step_side[13:11];
    wire [7:0]  ent_oif        = step_side[10:3];
    wire        ent_forward    = step_side[2];
    wire        ent_punt       = step_side[1];
    wire        ent_drop       = step_side[0];

    // act
    wire live      = step_valid & (act_ep == epoch) & ~abort;
    wire node_miss = (act_op == OP_NODE) & ~step_hit;
    wire to_star   = (act_op == OP_HO_STAR) | (node_miss & act_star_valid);
    wire to_node   = (act_op == OP_HO_NODE) | ((act_op == OP_NODE) & step_hit);
    wire finish    = ~to_star & ~to_node;

    wire [2:0] port = ENGINE[0] ? {1'b1, act_ctx[4:3]} : {1'b0, act_ctx[4:3]};

    reg [2:0] kind;
    always @(*) begin
        if (act_op != OP_ENTRY || !ent_valid)
            kind = `MFIB_KIND_NO_ROUTE;
        else if (ent_drop)
            kind = `MFIB_KIND_ENTRY_DROP;
        else if (ent_iif != port)
            kind = `MFIB_KIND_RPF_FAIL;
        else
            kind = `MFIB_KIND_FWD;
    end

    wire       entry_ok  = (act_op == OP_ENTRY) & ent_valid;
    wire       res_star  = (act_op == OP_ENTRY) & act_star;
    wire [2:0] next_step = (act_op == OP_NODE) ? act_step + 3'd1 : 3'd0;

    assign req_push = live & ~finish;
    assign req_word = {epoch, act_ctx, to_star ? act_star_ptr : step_addr};

    always @(posedge clk) begin
        if (live & ~finish)
            dyn_ram[act_ctx] <= to_star ? {ENT, 1'b1} : {next_step, 1'b0};
    end

    assign res_push    = live & finish;
    assign res_word    = {act_cep, port, act_ctx[2:0], kind, res_star,
                          entry_ok & ent_punt, entry_ok & ent_forward,
                          entry_ok ? ent_oif : 8'd0};
    assign credit_give = live & finish & (act_op != OP_HO_NONE);
    assign done        = live & finish;
    assign done_ctx    = act_ctx;

endmodule

`default_nettype wire
