    // clocks, lookup and SRAM a little slow as in the lookup unit test
    localparam CORE_HALF   = 4000;
    localparam LOOKUP_LOW  = 5333, LOOKUP_HIGH = 5334;
    localparam SRAM_LOW    = 3333, SRAM_HIGH = 3334;
    localparam LOOKUP_PERIOD = LOOKUP_LOW + LOOKUP_HIGH;
    localparam SRAM_PERIOD   = SRAM_LOW + SRAM_HIGH;

    // board and SRAM part, ps, as in the I/O timing budget
    localparam BOARD_CLK = 3000;
    localparam BOARD_OUT = 3000;
    localparam BOARD_IN  = 1500;
    localparam T_CO = 3000, T_OH = 1300, T_CLZ = 1300, T_CHZ = 3000;

    reg clk_core = 1'b0, clk_lookup = 1'b0, clk_sram = 1'b0;

    always #(CORE_HALF) clk_core = ~clk_core;

    always begin
        #(LOOKUP_LOW) clk_lookup = 1'b1;
        #(LOOKUP_HIGH) clk_lookup = 1'b0;
    end

    always begin
        #(SRAM_LOW) clk_sram = 1'b1;
        #(SRAM_HIGH) clk_sram = 1'b0;
    end

    reg rst_core = 1'b1, rst_lookup = 1'b1, rst_sram_a = 1'b1, rst_sram_b = 1'b1;

    // cycle counts of each clock
    integer core_cycle = 0, lookup_cycle = 0, sram_cycle = 0;

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_lookup) lookup_cycle <= lookup_cycle + 1;
    always @(posedge clk_sram) sram_cycle <= sram_cycle + 1;

    // dut
    reg  [7:0]   key_valid = 8'd0;
    reg  [623:0] key_data = 624'd0;
    wire [7:0]   key_ready;
    wire [1:0]   lookup_res_valid;
    wire [39:0]  lookup_res_data;
    reg          lk_drain_start = 1'b0;
    wire         lk_drain_done;
    reg  [2:0]   ta_req = 3'd0;
    reg          ta_write = 1'b0;
    reg  [19:0]  ta_addr = 20'd0;
    reg  [35:0]  ta_wdata = 36'd0;
    wire [2:0]   ta_ack, ta_abort;
    wire [107:0] ta_rdata;

    wire        a_clk, a_ce1_n, a_ce2, a_we_n, a_adv_ld, a_oe_n;
    wire [19:0] a_addr;
    wire [35:0] a_dq_o, a_dq_t;
    wire [35:0] a_dq_oe = ~a_dq_t;
    reg  [35:0] a_dq_i;
    wire        b_clk, b_ce1_n, b_ce2, b_we_n, b_adv_ld, b_oe_n;
    wire [19:0] b_addr;
    wire [35:0] b_dq_o, b_dq_t;
    wire [35:0] b_dq_oe = ~b_dq_t;
    reg  [35:0] b_dq_i;

    mfib_lookup dut (
        .clk_core(clk_core), .rst_core(rst_core), .clk_lookup(clk_lookup),
        .rst_lookup(rst_lookup), .clk_sram(clk_sram),
        .rst_sram_a(rst_sram_a), .rst_sram_b(rst_sram_b),
        .key_valid(key_valid), .key_data(key_data), .key_ready(key_ready),
        .res_valid(lookup_res_valid), .res_data(lookup_res_data),
        .lk_drain_start(lk_drain_start), .lk_drain_done(lk_drain_done),
        .ta_req(ta_req), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack), .ta_abort(ta_abort), .ta_rdata(ta_rdata),
        .cnt_lookup(),
        .flt_threshold(64'd0), .flt_range(32'd0), .flt_mask(32'd0), .flt_ports(32'd0),
        .cnt_ttl_drop(), .cnt_scope_drop(), .cnt_scope_in(),
        .sram_a_clk(a_clk), .sram_a_ce1_n(a_ce1_n), .sram_a_ce2(a_ce2),
        .sram_a_we_n(a_we_n), .sram_a_adv_ld(a_adv_ld), .sram_a_oe_n(a_oe_n),
        .sram_a_addr(a_addr), .sram_a_dq_o(a_dq_o), .sram_a_dq_t(a_dq_t),
        .sram_a_dq_i(a_dq_i),
        .sram_b_clk(b_clk), .sram_b_ce1_n(b_ce1_n), .sram_b_ce2(b_ce2),
        .sram_b_we_n(b_we_n), .sram_b_adv_ld(b_adv_ld), .sram_b_oe_n(b_oe_n),
        .sram_b_addr(b_addr), .sram_b_dq_o(b_dq_o), .sram_b_dq_t(b_dq_t),
        .sram_b_dq_i(b_dq_i));

    // result register beside the buffer, as in the top level. A fault can
    // be planted with +result_stages=0, 2 or 3, which moves the buffer's view of
    // a result a cycle against the drain flag.
    integer     result_stages = 1;
    reg  [1:0]  res_valid_1 = 2'd0, res_valid_2 = 2'd0, res_valid_3 = 2'd0;
    reg  [39:0] res_data_1, res_data_2, res_data_3;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            res_valid_1 <= 2'd0;
            res_valid_2 <= 2'd0;
            res_valid_3 <= 2'd0;
        end else begin
            res_valid_1 <= lookup_res_valid;
            res_valid_2 <= res_valid_1;
            res_valid_3 <= res_valid_2;
        end
    end

    always @(posedge clk_core) begin
        res_data_1 <= lookup_res_data;
        res_data_2 <= res_data_1;
        res_data_3 <= res_data_2;
    end

    wire [1:0]  res_valid_q = result_stages == 0 ? lookup_res_valid :
                              result_stages == 1 ? res_valid_1 :
                              result_stages == 2 ? res_valid_2 : res_valid_3;
    wire [39:0] res_data_q  = result_stages == 0 ? lookup_res_data :
                              result_stages == 1 ? res_data_1 :
                              result_stages == 2 ? res_data_2 : res_data_3;

    initial
        if ($value$plusargs("result_stages=%d", result_stages))
            $display("planted fault: %0d registers between the lookup unit and the buffer",
                     result_stages);

    // board
    reg        a_clk_pin, a_ce1_n_pin, a_ce2_pin, a_we_n_pin, a_adv_ld_pin, a_oe_n_pin;
    reg [19:0] a_addr_pin;
    reg [35:0] a_dq_o_pin, a_dq_oe_pin;
    wire [35:0] a_dq;
    reg        b_clk_pin, b_ce1_n_pin, b_ce2_pin, b_we_n_pin, b_adv_ld_pin, b_oe_n_pin;
    reg [19:0] b_addr_pin;
    reg [35:0] b_dq_o_pin, b_dq_oe_pin;
    wire [35:0] b_dq;

    always @(a_clk) a_clk_pin <= #(BOARD_CLK) a_clk;
    always @(a_ce1_n) a_ce1_n_pin <= #(BOARD_OUT) a_ce1_n;
    always @(a_ce2) a_ce2_pin <= #(BOARD_OUT) a_ce2;
    always @(a_we_n) a_we_n_pin <= #(BOARD_OUT) a_we_n;
    always @(a_adv_ld) a_adv_ld_pin <= #(BOARD_OUT) a_adv_ld;
    always @(a_oe_n) a_oe_n_pin <= #(BOARD_OUT) a_oe_n;
    always @(a_addr) a_addr_pin <= #(BOARD_OUT) a_addr;
    always @(a_dq_o) a_dq_o_pin <= #(BOARD_OUT) a_dq_o;
    always @(a_dq_oe) a_dq_oe_pin <= #(BOARD_OUT) a_dq_oe;

    always @(b_clk) b_clk_pin <= #(BOARD_CLK) b_clk;
    always @(b_ce1_n) b_ce1_n_pin <= #(BOARD_OUT) b_ce1_n;
    always @(b_ce2) b_ce2_pin <= #(BOARD_OUT) b_ce2;
    always @(b_we_n) b_we_n_pin <= #(BOARD_OUT) b_we_n;
    always @(b_adv_ld) b_adv_ld_pin <= #(BOARD_OUT) b_adv_ld;
    always @(b_oe_n) b_oe_n_pin <= #(BOARD_OUT) b_oe_n;
    always @(b_addr) b_addr_pin <= #(BOARD_OUT) b_addr;
    always @(b_dq_o) b_dq_o_pin <= #(BOARD_OUT) b_dq_o;
    always @(b_dq_oe) b_dq_oe_pin <= #(BOARD_OUT) b_dq_oe;

    // a resolved tristate net wakes no process in a Verilator build, so
    // there the return path rebuilds the bus from its drivers
`ifdef VERILATOR
    wire [35:0] a_dq_seen = (a_dq_oe_pin & a_dq_o_pin) | sram_a.drive_value;
    wire [35:0] b_dq_seen = (b_dq_oe_pin & b_dq_o_pin) | sram_b.drive_value;
`else
    wire [35:0] a_dq_seen = a_dq;
    wire [35:0] b_dq_seen = b_dq;
`endif

    always @(a_dq_seen) a_dq_i <= #(BOARD_IN) a_dq_seen;
    always @(b_dq_seen) b_dq_i <= #(BOARD_IN) b_dq_seen;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : drivers
            assign a_dq[bit_index] = a_dq_oe_pin[bit_index] ? a_dq_o_pin[bit_index] : 1'bz;
            assign b_dq[bit_index] = b_dq_oe_pin[bit_index] ? b_dq_o_pin[bit_index] : 1'bz;
        end
    endgenerate

    sram_nobl #(.T_CO(T_CO), .T_OH(T_OH), .T_CLZ(T_CLZ), .T_CHZ(T_CHZ),
                .INIT_PLUSARG("sram_a_init"), .NAME("sram_a"))
        sram_a (.clk(a_clk_pin), .ce1_n(a_ce1_n_pin), .ce2(a_ce2_pin), .we_n(a_we_n_pin),
                .adv_ld(a_adv_ld_pin), .oe_n(a_oe_n_pin), .addr(a_addr_pin), .dq(a_dq));

    sram_nobl #(.T_CO(T_CO), .T_OH(T_OH), .T_CLZ(T_CLZ), .T_CHZ(T_CHZ),
                .INIT_PLUSARG("sram_b_init"), .NAME("sram_b"))
        sram_b (.clk(b_clk_pin), .ce1_n(b_ce1_n_pin), .ce2(b_ce2_pin), .we_n(b_we_n_pin),
                .adv_ld(b_adv_ld_pin), .oe_n(b_oe_n_pin), .addr(b_addr_pin), .dq(b_dq));

    // host table access, four-phase, ta_ack through two stages as in the host
    reg [2:0] ack_meta = 3'd0, ack_sync = 3'd0;
    integer   ta_timeouts = 0;

    always @(posedge clk_core) begin
        ack_meta <= ta_ack;
        ack_sync <= ack_meta;
    end

    task table_access;
        input  [1:0]  target;
        input         write;
        input  [19:0] address;
        input  [35:0] data;
        output        aborted;
        integer n;
        begin
            @(posedge clk_core);
            ta_write <= write;
            ta_addr  <= address;
            ta_wdata <= data;
            ta_req   <= 3'd1 << target;
            n = 0;
            while (ack_sync[target] !== 1'b1 && n < 2000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            aborted = ta_abort[target];
            ta_req <= 3'd0;
            while (ack_sync[target] !== 1'b0 && n < 4000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            if (n >= 2000) begin
                ta_timeouts = ta_timeouts + 1;
                aborted = 1'b1;
                $display("ERROR %0t: table access to target %0d address %h got no answer",
                         $time, target, address);
            end
        end
    endtask

    // stimulus from tb/lookup/gen_lookup.py
    localparam MAX_POOL = 1 << 14;
    localparam MAX_HOST = 4096;

    reg [8*512:1] dir, file_name;
    reg [127:0] pool  [0:MAX_POOL-1];
    reg [127:0] worst [0:MAX_POOL-1];
    reg [63:0]  host_words [0:MAX_HOST];
    reg [35:0]  top_image [0:4095];
    integer     pool_count, worst_count, host_count;
    integer     load_bad = 0;

    function [77:0] key_of;
        input [127:0] entry;
        input [2:0]   seq;
        key_of = {entry[77:75], seq, entry[71:0]};
    endfunction

    function result_matches;
        input [127:0] entry;
        input [19:0]  result;
        begin
            result_matches = (result[13:11] == entry[80:78]);
            if (entry[100])
                result_matches = result_matches && result[10] == entry[81] &&
                                 result[9] == entry[82] && result[8] == entry[83] &&
                                 result[7:0] == entry[91:84];
        end
    endfunction

    // reset release, then the top level and the host's share of the banks
    task bring_up;
        reg     aborted;
        reg [63:0] word;
        integer k;
        begin
            if (!$value$plusargs("dir=%s", dir)) begin
                $display("ERROR: no +dir=<stimulus folder>");
                $finish;
            end
            $sformat(file_name, "%0s/keys.hex", dir);
            $readmemh(file_name, pool);
            $sformat(file_name, "%0s/worst.hex", dir);
            $readmemh(file_name, worst);
            $sformat(file_name, "%0s/host.hex", dir);
            $readmemh(file_name, host_words);
            $sformat(file_name, "%0s/top.hex", dir);
            $readmemh(file_name, top_image);
            pool_count = pool[0];
            worst_count = worst[0];
            host_count = host_words[0];
            if (pool_count == 0 || worst_count < 64) begin
                $display("ERROR: stimulus missing in %0s", dir);
                $finish;
            end

            #200000;
            fork
                begin
                    @(posedge clk_lookup);
                    rst_lookup <= 1'b0;
                end
                begin
                    @(posedge clk_sram);
                    rst_sram_a <= 1'b0;
                    rst_sram_b <= 1'b0;
                end
                begin
                    @(posedge clk_core);
                    #1 rst_core = 1'b0;
                end
            join
            repeat (100) @(posedge clk_core);

            // the top level holds zeros after configuration
            for (k = 0; k < 4096; k = k + 1)
                if (top_image[k] != 36'd0) begin
                    table_access(`MFIB_TGT_TOP, 1'b1, k, top_image[k], aborted);
                    if (aborted)
                        load_bad = load_bad + 1;
                end
            for (k = 0; k < host_count; k = k + 1) begin
                word = host_words[1 + k];
                table_access(word[57:56], 1'b1, word[55:36], word[35:0], aborted);
                if (aborted)
                    load_bad = load_bad + 1;
            end
        end
    endtask

    // key sources, one per port, and the scoreboard at the buffer side
    reg  [7:0]  port_on = 8'd0;
    integer     spacing = 1;
    integer     keys_left [0:7];
    reg         use_worst = 1'b1;
    integer     cursor [0:7];
    integer     offered_at [0:7];
    reg [7:0]   shown_valid = 8'd0;
    reg [127:0] shown [0:7];
    integer     next_seq [0:7];

    reg         busy [0:63];
    reg [127:0] held [0:63];
    integer     taken_cycle [0:63];
    integer     outstanding = 0, accepted = 0, returned = 0;
    integer     wrong = 0, unexpected = 0;
    integer     last_result_cycle [0:63];

    function [127:0] next_entry;
        input integer port;
        integer index;
        begin
            if (use_worst)
                index = port + 8 * (cursor[port] % (worst_count / 8));
            else
                index = port + 8 * (cursor[port] % (pool_count / 8));
            next_entry = use_worst ? worst[index + 1] : pool[index + 1];
            cursor[port] = cursor[port] + 1;
        end
    endfunction

    integer    bp, be, bj, bslot;
    reg [19:0] bresult;

    initial begin
        for (bj = 0; bj < 64; bj = bj + 1) begin
            busy[bj] = 1'b0;
            taken_cycle[bj] = 0;
            last_result_cycle[bj] = -1;
        end
        for (bj = 0; bj < 8; bj = bj + 1) begin
            keys_left[bj] = 0;
            cursor[bj] = 0;
            offered_at[bj] = -1000000;
            next_seq[bj] = 0;
            shown[bj] = 128'd0;
        end
    end

    always @(posedge clk_core) begin
        // results, as the buffer sees them
        for (be = 0; be < 2; be = be + 1)
            if (!rst_core && res_valid_q[be] === 1'b1) begin
                bresult = res_data_q[20*be +: 20];
                bslot = {bresult[19:17], bresult[16:14]};
                if (bresult[19] != be[0] || !busy[bslot]) begin
                    unexpected = unexpected + 1;
                    $display("ERROR %0t: engine %0d result for port %0d seq %0d, which has no key outstanding",
                             $time, be, bresult[19:17], bresult[16:14]);
                end else begin
                    busy[bslot] = 1'b0;
                    outstanding = outstanding - 1;
                    returned = returned + 1;
                    last_result_cycle[bslot] = core_cycle;
                    if (bresult[13:11] != `MFIB_KIND_ABORT && !result_matches(held[bslot], bresult)) begin
                        wrong = wrong + 1;
                        $display("ERROR %0t: port %0d seq %0d: kind %0d oif %h, expected kind %0d oif %h",
                                 $time, bresult[19:17], bresult[16:14], bresult[13:11], bresult[7:0],
                                 held[bslot][80:78], held[bslot][91:84]);
                    end
                end
            end

        // keys
        for (bp = 0; bp < 8; bp = bp + 1) begin
            bslot = 8 * bp + next_seq[bp];
            if (shown_valid[bp] && key_ready[bp] === 1'b1) begin
                busy[bslot] = 1'b1;
                held[bslot] = shown[bp];
                taken_cycle[bslot] = core_cycle;
                outstanding = outstanding + 1;
                accepted = accepted + 1;
                next_seq[bp] = (next_seq[bp] + 1) % 8;
                shown_valid[bp] = 1'b0;
            end
            bslot = 8 * bp + next_seq[bp];
            if (!shown_valid[bp] && !busy[bslot] && port_on[bp] && keys_left[bp] > 0 &&
                core_cycle - offered_at[bp] >= spacing) begin
                shown[bp] = next_entry(bp);
                shown_valid[bp] = 1'b1;
                offered_at[bp] = core_cycle;
                keys_left[bp] = keys_left[bp] - 1;
            end
            key_data[78*bp +: 78] <= key_of(shown[bp], next_seq[bp]);
        end
        key_valid <= shown_valid;
    end

    // wait for every outstanding lookup, or give up
    task settle;
        input integer limit_cycles;
        integer n;
        begin
            n = 0;
            while ((outstanding > 0 || shown_valid != 8'd0) && n < limit_cycles) begin
                @(posedge clk_core);
                n = n + 1;
            end
            if (outstanding > 0)
                $display("ERROR %0t: %0d lookups without a result", $time, outstanding);
        end
    endtask

    integer failures = 0;
