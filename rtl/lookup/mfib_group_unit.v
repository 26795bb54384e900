`default_nettype none
`include "mfib_defs.vh"

module mfib_group_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   epoch,
    input  wire         abort,

    // keys
    input  wire         key_empty,
    input  wire [67:0]  key_word,
    output wire         key_pop,
    input  wire [31:0]  ctx_busy,
    output wire         intake,
    output wire [4:0]   intake_ctx,
    input  wire         credit_ok,
    output wire         credit_give,

    // top level
    output reg          top_rd,
    output reg  [11:0]  top_addr,
    input  wire         top_stall,
    input  wire [35:0]  top_data,

    // bank A
    output wire         req_push,
    output wire [26:0]  req_word,
    input  wire         ret_empty,
    input  wire [42:0]  ret_word,
    output wire         ret_pop,

    // hand-over to the source unit
    output wire         ho_push,
    output wire [28:0]  ho_word,
    output wire         src_we,
    output wire [4:0]   src_ctx,
    output wire [47:0]  src_word
);

    localparam TOP = 3'd0, G1 = 3'd1, G2 = 3'd2, G3 = 3'd3,
               REC0 = 3'd4, REC1 = 3'd5, SN1 = 3'd6;

    localparam HO_NODE = 2'd0, HO_STAR = 2'd1, HO_NONE = 2'd2;

    // key intake from a head register, so the FIFO read is off the
    // busy-context and credit paths
    reg        head_valid;
    reg [67:0] head_word;

    wire [2:0]  key_cep   = head_word[67:65];
    wire [4:0]  key_ctx   = head_word[64:60];
    wire [31:0] key_src   = head_word[59:28];
    wire [27:0] key_group = head_word[27:0];

    assign intake     = head_valid & ~ctx_busy[key_ctx] & credit_ok & ~top_stall & ~abort & ~rst;
    assign intake_ctx = key_ctx;
    assign key_pop    = ~key_empty & (~head_valid | intake) & ~rst;

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (key_pop)
            head_valid <= 1'b1;
        else if (intake)
            head_valid <= 1'b0;
        if (key_pop)
            head_word <= key_word;
    end

    reg [50:0] key_ram [0:31];

    always @(posedge clk) begin
        if (intake)
            key_ram[key_ctx] <= {key_cep, key_group[15:0], key_src};
    end

    // top-level read, two cycles to data
    reg       tag_valid_0, tag_valid_1, tag_valid_2;
    reg [4:0] tag_ctx_0, tag_ctx_1, tag_ctx_2;
    reg [1:0] tag_ep_0, tag_ep_1, tag_ep_2;

    always @(posedge clk) begin
        if (rst) begin
            top_rd      <= 1'b0;
            top_addr    <= 12'd0;
            tag_valid_0 <= 1'b0;
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
        end else begin
            top_rd      <= intake;
            if (intake)
                top_addr <= key_group[27:16];
            tag_valid_0 <= intake;
            tag_valid_1 <= tag_valid_0;
            tag_valid_2 <= tag_valid_1;
        end
        tag_ctx_0 <= key_ctx;
        tag_ep_0  <= epoch;
        tag_ctx_1 <= tag_ctx_0;
        tag_ep_1  <= tag_ep_0;
        tag_ctx_2 <= tag_ctx_1;
        tag_ep_2  <= tag_ep_1;
    end

    // event select, top-level data first because it cannot wait
    reg        ev_valid, ev_top;
    reg [4:0]  ev_ctx;
    reg [1:0]  ev_ep;
    reg [35:0] ev_data;

    assign ret_pop = ~tag_valid_2 & ~ret_empty;

    always @(posedge clk) begin
        if (rst)
            ev_valid <= 1'b0;
        else
            ev_valid <= tag_valid_2 | ~ret_empty;
        ev_top  <= tag_valid_2;
        ev_ctx  <= tag_valid_2 ? tag_ctx_2 : ret_word[40:36];
        ev_ep   <= tag_valid_2 ? tag_ep_2  : ret_word[42:41];
        ev_data <= tag_valid_2 ? top_data  : ret_word[35:0];
    end

    // context read
    reg [43:0] dyn_ram [0:31];

    wire [50:0] key_rd = key_ram[ev_ctx];
    wire [43:0] dyn_rd = dyn_ram[ev_ctx];
    wire [2:0]  rd_cep   = key_rd[50:48];
    wire [15:0] rd_group = key_rd[47:32];
    wire [31:0] rd_src   = key_rd[31:0];
    wire [2:0]  rd_step  = ev_top ? TOP : dyn_rd[43:41];

    reg [3:0] rd_nibble;
    always @(*) begin
        case (rd_step)
            TOP:     rd_nibble = rd_group[15:12];
            G1:      rd_nibble = rd_group[11:8];
            G2:      rd_nibble = rd_group[7:4];
            G3:      rd_nibble = rd_group[3:0];
            REC1:    rd_nibble = rd_src[31:28];
            SN1:     rd_nibble = rd_src[27:24];
            default: rd_nibble = 4'd0;
        endcase
    end

    // record word 0 brings the (*,G) pointer
    wire        rd_rec0       = (rd_step == REC0);
    wire        rd_star_valid = rd_rec0 ? ev_data[`MFIB_REC_STAR_VALID] : dyn_rd[20];
    wire [19:0] rd_star_ptr   = rd_rec0 ? ev_data[`MFIB_REC_STAR_PTR]   : dyn_rd[19:0];

    reg        ctx_valid, ctx_size2, ctx_bypass;
    reg [35:0] ctx_node;
    reg [3:0]  ctx_nibble;
    reg [19:0] ctx_base;
    reg [57:0] ctx_side;

    always @(posedge clk) begin
        if (rst)
            ctx_valid <= 1'b0;
        else
            ctx_valid <= ev_valid;
        ctx_node   <= ev_data;
        ctx_nibble <= rd_nibble;
        ctx_size2  <= (rd_step == G3);
        ctx_bypass <= rd_rec0;
        ctx_base   <= dyn_rd[40:21];
        ctx_side   <= {ev_ctx, ev_ep, rd_step, rd_cep, rd_src[23:0], rd_star_valid, rd_star_ptr};
    end

    // popcount and add
    wire        step_valid, step_hit;
    wire [19:0] step_addr;
    wire [57:0] step_side;

    mfib_trie_step #(.SIDE_W(58)) step (
        .clk(clk), .rst(rst),
        .in_valid(ctx_valid), .in_node(ctx_node), .in_nibble(ctx_nibble),
        .in_size2(ctx_size2), .in_bypass(ctx_bypass), .in_base(ctx_base),
        .in_plus_one(1'b1), .in_side(ctx_side),
        .out_valid(step_valid), .out_hit(step_hit), .out_addr(step_addr),
        .out_side(step_side)
    );

    wire [4:0]  act_ctx       = step_side[57:53];
    wire [1:0]  act_ep        = step_side[52:51];
    wire [2:0]  act_step      = step_side[50:48];
    wire [2:0]  act_cep       = step_side[47:45];
    wire [23:0] act_src       = step_side[44:21];
    wire        act_star_valid = step_side[20];
    wire [19:0] act_star_ptr  = step_side[19:0];

    // act
    wire live      = step_valid & (act_ep == epoch) & ~abort;
    wire next_read = step_hit & (act_step != SN1);
    wire src_step  = (act_step == REC1) | (act_step == SN1);

    reg [1:0]  ho_mode;
    reg [19:0] ho_addr;
    always @(*) begin
        if (step_hit) begin
            ho_mode = HO_NODE;
            ho_addr = step_addr;
        end else if (src_step & act_star_valid) begin
            ho_mode = HO_STAR;
            ho_addr = act_star_ptr;
        end else begin
            ho_mode = HO_NONE;
            ho_addr = 20'd0;
        end
    end

    assign req_push = live & next_read;
    assign req_word = {epoch, act_ctx, step_addr};

    always @(posedge clk) begin
        if (live & next_read)
            dyn_ram[act_ctx] <= {act_step + 3'd1, step_addr, act_star_valid, act_star_ptr};
    end

    assign ho_push     = live & ~next_read;
    assign ho_word     = {epoch, act_ctx, ho_mode, ho_addr};
    assign credit_give = ho_push;
    assign src_we      = ho_push;
    assign src_ctx     = act_ctx;
    assign src_word    = {act_cep, act_src, act_star_valid, act_star_ptr};

endmodule

`default_nettype wire
