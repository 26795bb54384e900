`default_nettype none
`include "mfib_defs.vh"

module mfib_host_counters (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,

    input  wire         cnt_rx_valid,
    input  wire [2:0]   cnt_rx_port,
    input  wire [4:0]   cnt_rx_reason,
    input  wire [15:0]  cnt_rx_bytes,
    input  wire [8:0]   cnt_admit_drop,
    input  wire [7:0]   cnt_tx_frame,
    input  wire [87:0]  cnt_tx_bytes,
    input  wire         cnt_punt_rate_drop,
    input  wire         cnt_punt_frame,
    input  wire         cnt_host_tx,
    input  wire [1:0]   cnt_lookup,
    input  wire [15:0]  cnt_ttl_drop,
    input  wire [15:0]  cnt_scope_drop,
    input  wire [7:0]   cnt_scope_in,

    input  wire         rd_issue,
    input  wire [7:0]   rd_addr,
    input  wire         rd_in_rx,
    input  wire         rd_in_tx,
    input  wire         rd_in_misc,
    input  wire [2:0]   rd_filter_port,
    output reg  [31:0]  rd_data,
    output reg  [31:0]  counter_hi
);

    integer i, j, k;

    // rx bytes, one event per cycle. Each port has its own adder, which
    // costs about what a shared adder and its 64-bit port mux did, and keeps
    // the mux out of the carry path. The counters take rst and clear as one
    // synchronous reset, so they map to the flip-flops' own reset input. An
    // event in the cycle of a clear is not counted.
    wire wipe = rst || clear;

    reg [63:0] rx_bytes [0:7];

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (wipe)
                rx_bytes[i] <= 64'd0;
            else if (cnt_rx_valid && cnt_rx_port == i[2:0])
                rx_bytes[i] <= rx_bytes[i] + {48'd0, cnt_rx_bytes};
        end
    end

    // per-port tx and admission counters, which can all move in one cycle
    reg [31:0] tx_frames  [0:7];
    reg [63:0] tx_bytes   [0:7];
    reg [31:0] admit_drop [0:8];
    reg [31:0] misc_count [0:4];

    wire [4:0] misc_event = {cnt_lookup, cnt_host_tx, cnt_punt_frame, cnt_punt_rate_drop};

    // The transmit events come from the egress bands on both sides of the
    // die, so they are registered here before the 64-bit adders and count
    // a cycle late.
    reg [7:0]  tx_frame_q;
    reg [87:0] tx_bytes_q;

    always @(posedge clk) begin
        tx_frame_q <= cnt_tx_frame;
        for (j = 0; j < 8; j = j + 1)
            tx_bytes_q[11*j +: 11] <= cnt_tx_bytes[11*j +: 11] & {11{cnt_tx_frame[j]}};
    end

    // filter counters, registered on arrival from the lookup unit. Both
    // engines can remove a copy to one port in the same cycle.
    reg [15:0] ttl_drop_q, scope_drop_q;
    reg [7:0]  scope_in_q;
    reg [31:0] ttl_drop [0:7];
    reg [31:0] scope_drop [0:7];
    reg [31:0] scope_in [0:7];

    always @(posedge clk) begin
        ttl_drop_q   <= cnt_ttl_drop;
        scope_drop_q <= cnt_scope_drop;
        scope_in_q   <= cnt_scope_in;
    end

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (wipe) begin
                ttl_drop[j]   <= 32'd0;
                scope_drop[j] <= 32'd0;
                scope_in[j]   <= 32'd0;
            end else begin
                ttl_drop[j]   <= ttl_drop[j] + {30'd0, {1'b0, ttl_drop_q[j]} + {1'b0, ttl_drop_q[8 + j]}};
                scope_drop[j] <= scope_drop[j] + {30'd0, {1'b0, scope_drop_q[j]} + {1'b0, scope_drop_q[8 + j]}};
                scope_in[j]   <= scope_in[j] + {31'd0, scope_in_q[j]};
            end
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (wipe) begin
                tx_frames[j] <= 32'd0;
                tx_bytes[j]  <= 64'd0;
            end else begin
                tx_frames[j] <= tx_frames[j] + {31'd0, tx_frame_q[j]};
                tx_bytes[j]  <= tx_bytes[j] + {53'd0, tx_bytes_q[11*j +: 11]};
            end
        end
        for (j = 0; j < 9; j = j + 1) begin
            if (wipe)
                admit_drop[j] <= 32'd0;
            else
                admit_drop[j] <= admit_drop[j] + {31'd0, cnt_admit_drop[j]};
        end
        for (j = 0; j < 5; j = j + 1) begin
            if (wipe)
                misc_count[j] <= 32'd0;
            else
                misc_count[j] <= misc_count[j] + {31'd0, misc_event[j]};
        end
    end

    // rx reason counters: read-modify-write on one copy, host reads from the
    // other. Both copies take every write.
    reg        s1_valid, s2_valid, s3_valid, s4_valid;
    reg [7:0]  s1_addr, s2_addr, s3_addr, s4_addr;
    reg [31:0] s4_value, w1_value;
    reg [31:0] count_ram  [0:255];
    reg [31:0] shadow_ram [0:255];
    reg [31:0] count_q, count_q2;
    reg [31:0] shadow_q, shadow_q2;

    // a set bit marks a counter cleared since its last write, so a clear
    // needs no sweep of the memories
    reg [255:0] zero;

    wire rx_event = cnt_rx_valid && (cnt_rx_reason <= `MFIB_RSN_FIFO_OVERFLOW);

    // The forwarding matches are found at s1, against the events that will
    // sit in s4, w1 and w2 when this one reaches s3, so the select at s2
    // comes from flops. Each match carries the valid and clear terms of the
    // stage in between.
    reg match_s3, match_s4, match_w1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            match_s3 <= 1'b0;
            match_s4 <= 1'b0;
            match_w1 <= 1'b0;
        end else begin
            // a clear drops the increments still in flight
            s1_valid <= rx_event && !clear;
            s2_valid <= s1_valid && !clear;
            s3_valid <= s2_valid && !clear;
            s4_valid <= s3_valid && !clear;
            match_s3 <= s2_valid && s2_addr == s1_addr && !clear;
            match_s4 <= s3_valid && s3_addr == s1_addr && !clear;
            match_w1 <= s4_valid && s4_addr == s1_addr && !clear;
        end
    end

    // The zero flag is looked up in two steps from s1, a 16-bit group and
    // then the bit. It misses the writes at the end of s1 and s2, which are
    // forwarded from w2 and w1 anyway. The w1 and w2 words are chosen at s2.
    reg [15:0] s2_zero_group;
    reg        s3_zero;
    reg        hit_s4, hit_fwd;
    reg [31:0] fwd_value;

    wire [31:0] base = hit_s4  ? s4_value  :
                       hit_fwd ? fwd_value :
                       s3_zero ? 32'd0     : count_q2;

    always @(posedge clk) begin
        s1_addr       <= {cnt_rx_port, cnt_rx_reason};
        s2_addr       <= s1_addr;
        s3_addr       <= s2_addr;
        s2_zero_group <= zero[16*s1_addr[7:4] +: 16];
        s3_zero       <= s2_zero_group[s2_addr[3:0]];
        hit_s4        <= match_s3 && !clear;
        hit_fwd       <= (match_s4 || match_w1) && !clear;
        fwd_value     <= match_s4 ? s4_value : w1_value;
        s4_addr       <= s3_addr;
        s4_value      <= base + 32'd1;
        w1_value      <= s4_value;
        count_q       <= count_ram[s1_addr];
        count_q2      <= count_q;
    end

    wire ram_write = s4_valid && !clear;

    always @(posedge clk) begin
        if (ram_write)
            count_ram[s4_addr] <= s4_value;
    end

    always @(posedge clk) begin
        if (ram_write)
            shadow_ram[s4_addr] <= s4_value;
    end

    // the write to a zero flag is decoded from s3, as a group and a bit
    reg [15:0] s4_group_hit, s4_bit_hit;

    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            s4_group_hit[i] <= (s3_addr[7:4] == i[3:0]);
            s4_bit_hit[i]   <= (s3_addr[3:0] == i[3:0]);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            zero <= {256{1'b1}};
        end else if (clear) begin
            zero <= {256{1'b1}};
        end else if (s4_valid) begin
            for (i = 0; i < 256; i = i + 1)
                if (s4_group_hit[i / 16] && s4_bit_hit[i % 16])
                    zero[i] <= 1'b0;
        end
    end

    // The read comes from the command processor on the far side of the die
    // and is registered here, with one LUT of decode at most on the way in.
    // The host sends it in its issue cycle, so the read cycle is still the
    // one after the issue.
    reg        read_en;
    reg [7:0]  read_addr;
    reg [2:0]  read_port;
    reg        in_rx, in_tx, in_misc;

    always @(posedge clk or posedge rst) begin
        if (rst)
            read_en <= 1'b0;
        else
            read_en <= rd_issue;
    end

    // The zero-flag group is decoded to one-hot on arrival. Its select in
    // the read cycle is then an and-or from flops that can sit beside the
    // flags, where a 16-way mux from the shared read_addr took five or six
    // LUTs and a route across the counter block.
    reg [15:0] read_group;

    always @(posedge clk) begin
        read_addr <= rd_addr;
        read_port <= rd_filter_port;
        in_rx     <= rd_in_rx;
        in_tx     <= rd_in_tx;
        in_misc   <= rd_in_misc;
        for (i = 0; i < 16; i = i + 1)
            read_group[i] <= (rd_addr[7:4] == i[3:0]);
    end

    // host read, stage a: sample everything at the read cycle
    wire [7:0] index  = read_addr;
    wire       in_pt  = in_misc && (read_addr[2:0] <= 3'd5);
    wire       is_reason = in_rx && (read_addr[4:0] <= `MFIB_RSN_FIFO_OVERFLOW);

    wire [1:0] pipe_hits =
        {1'b0, s1_valid && s1_addr == index} +
        {1'b0, s2_valid && s2_addr == index} +
        {1'b0, s3_valid && s3_addr == index};

    reg        a_valid, a_reason, a_fwd;
    reg [3:0]  a_index;
    reg [15:0] a_zero_group;
    reg [1:0]  a_hits;
    reg [31:0] a_fwd_value;

    reg [15:0] zero_group;

    always @* begin
        zero_group = 16'd0;
        for (k = 0; k < 16; k = k + 1)
            zero_group = zero_group | (zero[16*k +: 16] & {16{read_group[k]}});
    end

    // Flip-flop counters in two steps: two words per group, each from four
    // ports, and then the word. The second step is chosen one-hot by group
    // and half of the ports.
    localparam G_RX_LO = 0, G_RX_HI = 1, G_TX_FRAMES = 2, G_TX_LO = 3, G_TX_HI = 4;
    localparam G_ADMIT = 5, G_MISC = 6, G_SCOPE_IN = 7, G_TTL = 8, G_SCOPE = 9, G_COUNT = 10;

    wire [G_COUNT-1:0] group = {in_tx && read_addr[3:0] == 4'd5,
                                in_tx && read_addr[3:0] == 4'd4,
                                in_rx && read_addr[4:0] == 5'd26,
                                in_pt,
                                in_tx && read_addr[3:0] == 4'd3,
                                in_tx && read_addr[3:0] == 4'd2,
                                in_tx && read_addr[3:0] == 4'd1,
                                in_tx && read_addr[3:0] == 4'd0,
                                in_rx && read_addr[4:0] == 5'd25,
                                in_rx && read_addr[4:0] == 5'd24};
    reg [G_COUNT-1:0] a_group;
    reg [2*G_COUNT-1:0] a_word;
    reg [31:0] a_rx_lo [0:1];
    reg [31:0] a_rx_hi [0:1];
    reg [31:0] a_tx_frames [0:1];
    reg [31:0] a_tx_lo [0:1];
    reg [31:0] a_tx_hi [0:1];
    reg [31:0] a_admit [0:1];
    reg [31:0] a_scope_in [0:1];
    reg [31:0] a_ttl [0:1];
    reg [31:0] a_scope [0:1];
    reg [31:0] a_misc;
    reg        a_port_hi;

    always @(posedge clk) begin
        shadow_q  <= shadow_ram[index];
        shadow_q2 <= shadow_q;
    end

    always @(posedge clk) begin
        a_reason    <= is_reason;
        a_index     <= index[3:0];
        a_zero_group <= zero_group;
        a_fwd       <= s4_valid && s4_addr == index;
        a_fwd_value <= s4_value;
        a_hits      <= pipe_hits;
        a_group     <= group;
        a_port_hi   <= in_rx ? read_addr[7] : read_addr[6];
        for (j = 0; j < G_COUNT; j = j + 1) begin
            a_word[2*j]     <= read_en && group[j] && !(in_rx ? read_addr[7] : read_addr[6]);
            a_word[2*j + 1] <= read_en && group[j] && (in_rx ? read_addr[7] : read_addr[6]);
        end
        for (j = 0; j < 2; j = j + 1) begin
            a_rx_lo[j]     <= rx_bytes[{j[0], read_addr[6:5]}][31:0];
            a_rx_hi[j]     <= rx_bytes[{j[0], read_addr[6:5]}][63:32];
            a_tx_frames[j] <= tx_frames[{j[0], read_addr[5:4]}];
            a_tx_lo[j]     <= tx_bytes[{j[0], read_addr[5:4]}][31:0];
            a_tx_hi[j]     <= tx_bytes[{j[0], read_addr[5:4]}][63:32];
            a_admit[j]     <= admit_drop[{1'b0, j[0], read_addr[5:4]}];
            a_scope_in[j]  <= scope_in[{j[0], read_port[2:1]}];
            a_ttl[j]       <= ttl_drop[{j[0], read_port[1:0]}];
            a_scope[j]     <= scope_drop[{j[0], read_port[1:0]}];
        end
        case (read_addr[2:0])
            3'd0:    a_misc <= admit_drop[8];
            3'd1:    a_misc <= misc_count[0];
            3'd2:    a_misc <= misc_count[1];
            3'd3:    a_misc <= misc_count[2];
            3'd4:    a_misc <= misc_count[3];
            default: a_misc <= misc_count[4];
        endcase
    end

    // reading a low word latches its high word from the same cycle
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            a_valid    <= 1'b0;
            counter_hi <= 32'd0;
        end else begin
            a_valid <= read_en;
            if (a_valid && a_group[G_RX_LO])
                counter_hi <= a_rx_hi[a_port_hi];
            else if (a_valid && a_group[G_TX_LO])
                counter_hi <= a_tx_hi[a_port_hi];
        end
    end

    // stage b waits for the shadow memory, stage c adds the increments that
    // were still in the pipeline at the read cycle
    reg        b_reason, b_fwd, b_zero;
    reg [1:0]  b_hits;
    reg [31:0] b_fwd_value, b_ff_value;

    always @(posedge clk) begin
        b_reason    <= a_valid && a_reason;
        b_fwd       <= a_fwd;
        // the group is taken in the read cycle and misses the write at its
        // end, which a_fwd covers. A clear is never within a cycle of a read,
        // because both come from separate host commands.
        b_zero      <= a_zero_group[a_index];
        b_hits      <= a_hits;
        b_fwd_value <= a_fwd_value;
        b_ff_value  <= ({32{a_word[2*G_RX_LO]}}         & a_rx_lo[0]) |
                       ({32{a_word[2*G_RX_LO + 1]}}     & a_rx_lo[1]) |
                       ({32{a_word[2*G_RX_HI]}}         & a_rx_hi[0]) |
                       ({32{a_word[2*G_RX_HI + 1]}}     & a_rx_hi[1]) |
                       ({32{a_word[2*G_TX_FRAMES]}}     & a_tx_frames[0]) |
                       ({32{a_word[2*G_TX_FRAMES + 1]}} & a_tx_frames[1]) |
                       ({32{a_word[2*G_TX_LO]}}         & a_tx_lo[0]) |
                       ({32{a_word[2*G_TX_LO + 1]}}     & a_tx_lo[1]) |
                       ({32{a_word[2*G_TX_HI]}}         & a_tx_hi[0]) |
                       ({32{a_word[2*G_TX_HI + 1]}}     & a_tx_hi[1]) |
                       ({32{a_word[2*G_ADMIT]}}         & a_admit[0]) |
                       ({32{a_word[2*G_ADMIT + 1]}}     & a_admit[1]) |
                       ({32{a_word[2*G_SCOPE_IN]}}      & a_scope_in[0]) |
                       ({32{a_word[2*G_SCOPE_IN + 1]}}  & a_scope_in[1]) |
                       ({32{a_word[2*G_TTL]}}           & a_ttl[0]) |
                       ({32{a_word[2*G_TTL + 1]}}       & a_ttl[1]) |
                       ({32{a_word[2*G_SCOPE]}}         & a_scope[0]) |
                       ({32{a_word[2*G_SCOPE + 1]}}     & a_scope[1]) |
                       ({32{a_word[2*G_MISC] || a_word[2*G_MISC + 1]}} & a_misc);
    end

    wire [31:0] reason_base = b_fwd ? b_fwd_value : (b_zero ? 32'd0 : shadow_q2);

    always @(posedge clk) begin
        if (b_reason)
            rd_data <= reason_base + {30'd0, b_hits};
        else
            rd_data <= b_ff_value;
    end

endmodule

`default_nettype wire
