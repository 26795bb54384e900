`default_nettype none
`include "mfib_defs.vh"

module mfib_parser #(
    parameter PORT = 0
) (
    input  wire        clk, rst,
    input  wire        rx_valid, rx_sop, rx_eop, rx_data_ok,
    input  wire [7:0]  rx_data,
    input  wire [1:0]  rx_status,
    input  wire        slot_valid,
    input  wire [2:0]  slot,
    output wire        cls_valid,
    output wire [4:0]  cls_reason,
    output wire [2:0]  cls_slot,
    output wire        key_valid,
    output wire [77:0] key,
    input  wire        key_ready
);

    localparam [2:0] PORT_ID = PORT[2:0];

    // receive stream, registered where it arrives
    reg        in_valid, in_sop, in_eop, in_data_ok;
    reg [7:0]  in_data;
    reg [1:0]  in_status;

    always @(posedge clk) begin
        in_sop     <= rx_sop;
        in_eop     <= rx_eop;
        in_data_ok <= rx_data_ok;
        in_data    <= rx_data;
        in_status  <= rx_status;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= rx_valid;
    end

    // frame bytes
    reg         in_frame;
    reg  [11:0] count;

    wire        beat     = in_valid && (in_sop || in_frame);
    wire        take     = beat && in_data_ok;
    wire        ends     = beat && in_eop;
    wire [11:0] position = in_sop ? 12'd0 : count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_frame <= 1'b0;
            count    <= 12'd0;
        end else if (beat) begin
            in_frame <= !in_eop;
            if (take)
                count <= in_sop ? 12'd1 : count + {11'd0, count != 12'hFFF};
            else if (in_sop)
                count <= 12'd0;
        end
    end

    // header fields
    reg [7:0]  da_3, da_4, da_5;
    reg        da_group_bit;
    reg        da_broadcast, da_group_prefix;
    reg [15:0] ethertype;
    reg [7:0]  version_ihl;
    reg [15:0] total_length;
    reg [7:0]  ttl, protocol;
    reg [31:0] src, dst;

    always @(posedge clk) begin
        if (take) begin
            case (position)
                12'd0: begin
                    da_group_bit    <= in_data[0];
                    da_broadcast    <= (in_data == 8'hFF);
                    da_group_prefix <= (in_data == 8'h01);
                end
                12'd1: begin
                    da_broadcast    <= da_broadcast && (in_data == 8'hFF);
                    da_group_prefix <= da_group_prefix && (in_data == 8'h00);
                end
                12'd2: begin
                    da_broadcast    <= da_broadcast && (in_data == 8'hFF);
                    da_group_prefix <= da_group_prefix && (in_data == 8'h5E);
                end
                12'd3: begin
                    da_broadcast <= da_broadcast && (in_data == 8'hFF);
                    da_3         <= in_data;
                end
                12'd4: begin
                    da_broadcast <= da_broadcast && (in_data == 8'hFF);
                    da_4         <= in_data;
                end
                12'd5: begin
                    da_broadcast <= da_broadcast && (in_data == 8'hFF);
                    da_5         <= in_data;
                end
                12'd12: ethertype[15:8]    <= in_data;
                12'd13: ethertype[7:0]     <= in_data;
                12'd14: version_ihl        <= in_data;
                12'd16: total_length[15:8] <= in_data;
                12'd17: total_length[7:0]  <= in_data;
                12'd22: ttl                <= in_data;
                12'd23: protocol           <= in_data;
                12'd26: src[31:24]         <= in_data;
                12'd27: src[23:16]         <= in_data;
                12'd28: src[15:8]          <= in_data;
                12'd29: src[7:0]           <= in_data;
                12'd30: dst[31:24]         <= in_data;
                12'd31: dst[23:16]         <= in_data;
                12'd32: dst[15:8]          <= in_data;
                12'd33: dst[7:0]           <= in_data;
                default: ;
            endcase
        end
    end

    // header checksum over ihl x 4 bytes
    // The end-around carry is held back and added with the next byte, so
    // each byte costs one adder. The last byte added is a low byte, so a
    // carry left over at the end leaves at most 0x00FF in the register, and
    // the register alone shows a good header. The bytes after byte 14 are
    // counted down, so the add enable is a flag and no position compare.
    reg  [15:0] checksum;
    reg         checksum_carry;
    reg  [5:0]  checksum_left;
    reg         checksum_on;
    wire [15:0] checksum_word = position[0] ? {8'd0, in_data} : {in_data, 8'd0};
    wire [16:0] checksum_sum  = {1'b0, checksum} + {1'b0, checksum_word} +
                                {16'd0, checksum_carry};
    wire        checksum_first    = (position == 12'd14);

    always @(posedge clk) begin
        if (take) begin
            if (checksum_first) begin
                checksum       <= {in_data, 8'd0};
                checksum_carry <= 1'b0;
            end else if (checksum_on) begin
                checksum       <= checksum_sum[15:0];
                checksum_carry <= checksum_sum[16];
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            checksum_left <= 6'd0;
            checksum_on   <= 1'b0;
        end else if (take) begin
            if (checksum_first) begin
                checksum_left <= (in_data[3:0] == 4'd0) ? 6'd0 : {in_data[3:0] - 4'd1, 2'b11};
                checksum_on   <= (in_data[3:0] != 4'd0);
            end else if (checksum_on) begin
                checksum_left <= checksum_left - 6'd1;
                checksum_on   <= (checksum_left != 6'd1);
            end
        end
    end

    // retirement slot, sampled the cycle after sop, which is the cycle of
    // the registered sop beat
    reg       frame_has_slot;
    reg [2:0] frame_slot;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_has_slot <= 1'b0;
            frame_slot     <= 3'd0;
        end else if (beat && in_sop) begin
            frame_has_slot <= slot_valid;
            frame_slot     <= slot;
        end
    end

    // header checks
    reg [16:0] needed_minus_one;
    reg        non_ipv4, unicast, bad_header_length, bad_csum, bad_da;
    reg        igmp, pim, link_local, ttl_expired, options;

    wire [3:0] ihl = version_ihl[3:0];

    always @(posedge clk) begin
        needed_minus_one  <= {1'b0, total_length} + 17'd17;
        non_ipv4          <= (ethertype != 16'h0800) || (version_ihl[7:4] != 4'd4);
        unicast           <= !da_group_bit || da_broadcast;
        bad_header_length <= (ihl < 4'd5) || (total_length < {10'd0, ihl, 2'b00});
        bad_csum          <= (checksum != 16'hFFFF);
        bad_da            <= (dst[31:28] != 4'hE) || !da_group_prefix || da_3[7] ||
                             (da_3[6:0] != dst[22:16]) || (da_4 != dst[15:8]) ||
                             (da_5 != dst[7:0]);
        igmp              <= (protocol == 8'd2);
        pim               <= (protocol == 8'd103);
        link_local        <= (dst[31:8] == 24'hE00000);
        ttl_expired       <= (ttl <= 8'd1);
        options           <= (ihl > 4'd5);
    end

    // key due point
    // Only a header without options can be of class lookup, so its checks
    // have settled by byte 35 and are steady at byte 63. The key is due two
    // cycles after byte 63 is on the inputs, and for a 64-byte frame that is
    // also the decision cycle, so the reason below takes the due cycle's
    // outcome directly.
    reg header_in, key_due;

    wire header_lookup = !(non_ipv4 || unicast || bad_header_length || bad_csum || bad_da ||
                           igmp || pim || link_local || ttl_expired || options);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            header_in <= 1'b0;
            key_due   <= 1'b0;
        end else begin
            header_in <= take && (position == 12'd33);
            key_due   <= take && (position == 12'd63) && frame_has_slot && header_lookup;
        end
    end

    // length checks at the eop beat, on the count before its byte, which
    // is the whole length when the beat carries no byte
    reg       decide;
    reg [1:0] end_status;
    reg       runt, giant, short;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            decide     <= 1'b0;
            end_status <= 2'd0;
            runt       <= 1'b0;
            giant      <= 1'b0;
            short      <= 1'b0;
        end else begin
            decide <= ends;
            if (ends) begin
                end_status <= in_status;
                runt       <= position < (`MFIB_MIN_FRAME - 1);
                giant      <= position >= `MFIB_MAX_FRAME;
                short      <= ({5'd0, position} < needed_minus_one) ||
                              (!in_data_ok && {5'd0, position} == needed_minus_one);
            end
        end
    end

    wire       has_slot  = frame_has_slot;
    wire [2:0] this_slot = frame_slot;

    // key outcome, held from the due cycle to the decision
    reg  key_sent, key_refused, out_key_valid;

    wire key_waiting = out_key_valid && !key_ready;
    wire send_key    = key_due && !key_waiting;
    wire refuse_key  = key_due && key_waiting;
    wire sent        = key_sent || send_key;
    wire refused     = key_refused || refuse_key;

    // A frame whose key was sent must wait for its result at the buffer,
    // so it is classed lookup whatever its end brings. The buffer finds the
    // MAC errors, runts and giants itself, and the marker tells it that the
    // frame failed the length rule.
    reg [4:0] reason;

    always @* begin
        if (sent)                                 reason = short ? `MFIB_RSN_LOOKUP_BAD_LENGTH
                                                                 : `MFIB_RSN_LOOKUP;
        else if (end_status == `MFIB_RXST_ABORT)  reason = `MFIB_RSN_RX_ABORT;
        else if (end_status == `MFIB_RXST_OVF)    reason = `MFIB_RSN_FIFO_OVERFLOW;
        else if (end_status == `MFIB_RXST_FCS)    reason = `MFIB_RSN_BAD_FCS;
        else if (runt)                            reason = `MFIB_RSN_RUNT;
        else if (giant)                           reason = `MFIB_RSN_GIANT;
        else if (non_ipv4)                        reason = `MFIB_RSN_NON_IPV4;
        else if (unicast)                         reason = `MFIB_RSN_UNICAST;
        else if (bad_header_length || short)      reason = `MFIB_RSN_BAD_LENGTH;
        else if (bad_csum)                        reason = `MFIB_RSN_HDR_CSUM;
        else if (bad_da)                          reason = `MFIB_RSN_BAD_DA;
        else if (igmp)                            reason = `MFIB_RSN_PUNT_IGMP;
        else if (pim)                             reason = `MFIB_RSN_PUNT_PIM;
        else if (link_local)                      reason = `MFIB_RSN_PUNT_LINK_LOCAL;
        else if (ttl_expired)                     reason = `MFIB_RSN_TTL;
        else if (options)                         reason = `MFIB_RSN_PUNT_OPTIONS;
        else if (refused)                         reason = `MFIB_RSN_NO_CONTEXT;
        else                                      reason = `MFIB_RSN_LOOKUP;
    end

    // class and key
    reg        classed, classed_slot_valid;
    reg [4:0]  classed_reason;
    reg [2:0]  classed_slot;
    reg        out_cls_valid;
    reg [4:0]  out_reason;
    reg [2:0]  out_slot;
    reg [77:0] out_key;
    reg [77:0] next_key;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            classed            <= 1'b0;
            classed_slot_valid <= 1'b0;
            classed_reason     <= 5'd0;
            classed_slot       <= 3'd0;
        end else begin
            classed <= decide;
            if (decide) begin
                classed_slot_valid <= has_slot;
                classed_reason     <= reason;
                classed_slot       <= this_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (header_in)
            next_key <= {PORT_ID, this_slot, ttl, src, dst[27:0], 4'd0};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            key_sent    <= 1'b0;
            key_refused <= 1'b0;
        end else if (decide) begin
            key_sent    <= 1'b0;
            key_refused <= 1'b0;
        end else begin
            if (send_key)
                key_sent <= 1'b1;
            if (refuse_key)
                key_refused <= 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_cls_valid <= 1'b0;
            out_reason    <= 5'd0;
            out_slot      <= 3'd0;
            out_key_valid <= 1'b0;
        end else begin
            out_cls_valid <= classed && classed_slot_valid;
            if (classed) begin
                out_reason <= classed_reason;
                out_slot   <= classed_slot;
            end
            if (send_key)
                out_key_valid <= 1'b1;
            else if (key_ready)
                out_key_valid <= 1'b0;
        end
    end

    // The key register loads whenever it holds no waiting key, which
    // includes every cycle of send_key, so its 78 enables see two flops
    // and not the key decision.
    always @(posedge clk) begin
        if (!out_key_valid || key_ready)
            out_key <= next_key;
    end

    assign cls_valid  = out_cls_valid;
    assign cls_reason = out_reason;
    assign cls_slot   = out_slot;
    assign key_valid  = out_key_valid;
    assign key        = out_key;

endmodule

`default_nettype wire
