`default_nettype none
`include "mfib_defs.vh"

module mfib_host_counters (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,

    input  wire         cnt_rx_valid,
    input  wire [2:0]   cnt_rx_port,
    input  wire [4:0]   cnt_rx_reason,
    input  wire [13:0]  cnt_rx_bytes,
    input  wire [8:0]   cnt_admit_drop,
    input  wire [7:0]   cnt_tx_frame,
    input  wire [87:0]  cnt_tx_bytes,
    input  wire         cnt_punt_rate_drop,
    input  wire         cnt_punt_frame,
    input  wire         cnt_host_tx,
    input  wire [1:0]   cnt_lookup,

    input  wire         rd_en,
    input  wire [15:0]  rd_addr,
    output reg  [31:0]  rd_data,
    output reg  [31:0]  counter_hi
);

    integer i, j;

    // rx bytes, one event per cycle, shared adder. The counters take rst
    // and clear as one synchronous reset, so they map to the flip-flops' own
    // reset input. An event in the cycle of a clear is not counted.
    wire wipe = rst || clear;

    reg  [63:0] rx_bytes [0:7];
    wire [63:0] rx_bytes_sum = rx_bytes[cnt_rx_port] + {50'd0, cnt_rx_bytes};

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (wipe)
                rx_bytes[i] <= 64'd0;
            else if (cnt_rx_valid && cnt_rx_port == i[2:0])
                rx_bytes[i] <= rx_bytes_sum;
        end
    end

    // per-port tx and admission counters, which can all move in one cycle
    reg [31:0] tx_frames  [0:7];
    reg [63:0] tx_bytes   [0:7];
    reg [31:0] admit_drop [0:8];
    reg [31:0] misc_count [0:4];

    wire [4:0] misc_event = {cnt_lookup, cnt_host_tx, cnt_punt_frame, cnt_punt_rate_drop};

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (wipe) begin
                tx_frames[j] <= 32'd0;
                tx_bytes[j]  <= 64'd0;
            end else begin
                tx_frames[j] <= tx_frames[j] + {31'd0, cnt_tx_frame[j]};
                tx_bytes[j]  <= tx_bytes[j] + {53'd0, cnt_tx_bytes[11*j +: 11]};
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
    reg        s1_valid, s2_valid, s3_valid, s4_valid, w1_valid;
    reg [7:0]  s1_addr, s2_addr, s3_addr, s4_addr, w1_addr;
    reg [31:0] s4_value, w1_value, w2_value;
    reg [31:0] count_ram  [0:255];
    reg [31:0] shadow_ram [0:255];
    reg [31:0] count_q, count_q2;
    reg [31:0] shadow_q, shadow_q2;

    // a set bit marks a counter cleared since its last write, so a clear
    // needs no sweep of the memories
    reg [255:0] zero;

    wire rx_event = cnt_rx_valid && (cnt_rx_reason <= `MFIB_RSN_FIFO_OVERFLOW);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            w1_valid <= 1'b0;
        end else begin
            // a clear drops the increments still in flight
            s1_valid <= rx_event && !clear;
            s2_valid <= s1_valid && !clear;
            s3_valid <= s2_valid && !clear;
            s4_valid <= s3_valid && !clear;
            w1_valid <= s4_valid && !clear;
        end
    end

    // the zero flag is looked up one stage early. It misses only the write
    // at the end of that stage, which is forwarded from w1 anyway.
    // The forwarding matches are also found one stage early, against the
    // events that will sit in s4, w1 and w2 when this one reaches s3.
    reg s3_zero;
    reg hit_s4, hit_w1, hit_w2;

    wire [31:0] base = hit_s4  ? s4_value :
                       hit_w1  ? w1_value :
                       hit_w2  ? w2_value :
                       s3_zero ? 32'd0    : count_q2;

    always @(posedge clk) begin
        s1_addr  <= {cnt_rx_port, cnt_rx_reason};
        s2_addr  <= s1_addr;
        s3_addr  <= s2_addr;
        s3_zero  <= zero[s2_addr];
        hit_s4   <= s3_valid && s3_addr == s2_addr && !clear;
        hit_w1   <= s4_valid && s4_addr == s2_addr && !clear;
        hit_w2   <= w1_valid && w1_addr == s2_addr && !clear;
        s4_addr  <= s3_addr;
        s4_value <= base + 32'd1;
        w1_addr  <= s4_addr;
        w1_value <= s4_value;
        w2_value <= w1_value;
        count_q  <= count_ram[s1_addr];
        count_q2 <= count_q;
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

    always @(posedge clk or posedge rst) begin
        if (rst)
            zero <= {256{1'b1}};
        else if (clear)
            zero <= {256{1'b1}};
        else if (s4_valid)
            zero[s4_addr] <= 1'b0;
    end

    // host read, stage a: sample everything at the read cycle
    wire [7:0] index  = {rd_addr[7:5], rd_addr[4:0]};
    wire       in_rx  = (rd_addr[15:8] == 8'h01);
    wire       in_tx  = (rd_addr[15:7] == 9'h004);
    wire       in_pt  = (rd_addr[15:3] == 13'h0050) && (rd_addr[2:0] <= 3'd5);
    wire       is_reason = in_rx && (rd_addr[4:0] <= `MFIB_RSN_FIFO_OVERFLOW);

    wire [1:0] pipe_hits =
        {1'b0, s1_valid && s1_addr == index} +
        {1'b0, s2_valid && s2_addr == index} +
        {1'b0, s3_valid && s3_addr == index};

    reg        a_valid, a_reason, a_fwd;
    reg [7:0]  a_index;
    reg [1:0]  a_hits;
    reg [31:0] a_fwd_value;

    // flip-flop counters in two steps: one word per group by port, then
    // the group
    localparam G_NONE = 3'd0, G_RX_LO = 3'd1, G_RX_HI = 3'd2, G_TX_FRAMES = 3'd3;
    localparam G_TX_LO = 3'd4, G_TX_HI = 3'd5, G_ADMIT = 3'd6, G_MISC = 3'd7;

    reg [2:0]  group;
    reg [2:0]  a_group;
    reg [31:0] a_rx_lo, a_rx_hi, a_tx_frames, a_tx_lo, a_tx_hi, a_admit, a_misc;

    always @* begin
        group = G_NONE;
        if (in_rx && rd_addr[4:0] == 5'd24)
            group = G_RX_LO;
        else if (in_rx && rd_addr[4:0] == 5'd25)
            group = G_RX_HI;
        else if (in_tx && rd_addr[3:0] == 4'd0)
            group = G_TX_FRAMES;
        else if (in_tx && rd_addr[3:0] == 4'd1)
            group = G_TX_LO;
        else if (in_tx && rd_addr[3:0] == 4'd2)
            group = G_TX_HI;
        else if (in_tx && rd_addr[3:0] == 4'd3)
            group = G_ADMIT;
        else if (in_pt)
            group = G_MISC;
    end

    always @(posedge clk) begin
        shadow_q  <= shadow_ram[index];
        shadow_q2 <= shadow_q;
    end

    always @(posedge clk) begin
        a_reason    <= is_reason;
        a_index     <= index;
        a_fwd       <= s4_valid && s4_addr == index;
        a_fwd_value <= s4_value;
        a_hits      <= pipe_hits;
        a_group     <= group;
        a_rx_lo     <= rx_bytes[rd_addr[7:5]][31:0];
        a_rx_hi     <= rx_bytes[rd_addr[7:5]][63:32];
        a_tx_frames <= tx_frames[rd_addr[6:4]];
        a_tx_lo     <= tx_bytes[rd_addr[6:4]][31:0];
        a_tx_hi     <= tx_bytes[rd_addr[6:4]][63:32];
        a_admit     <= admit_drop[{1'b0, rd_addr[6:4]}];
        case (rd_addr[2:0])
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
            a_valid <= rd_en;
            if (a_valid && a_group == G_RX_LO)
                counter_hi <= a_rx_hi;
            else if (a_valid && a_group == G_TX_LO)
                counter_hi <= a_tx_hi;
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
        // a cycle late, so this also sees the write at the end of the read
        // cycle, which a_fwd covers. A clear is never within a cycle of a
        // read, because both come from separate host commands.
        b_zero      <= zero[a_index];
        b_hits      <= a_hits;
        b_fwd_value <= a_fwd_value;
        case (a_valid ? a_group : G_NONE)
            G_RX_LO:     b_ff_value <= a_rx_lo;
            G_RX_HI:     b_ff_value <= a_rx_hi;
            G_TX_FRAMES: b_ff_value <= a_tx_frames;
            G_TX_LO:     b_ff_value <= a_tx_lo;
            G_TX_HI:     b_ff_value <= a_tx_hi;
            G_ADMIT:     b_ff_value <= a_admit;
            G_MISC:      b_ff_value <= a_misc;
            default:     b_ff_value <= 32'd0;
        endcase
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
