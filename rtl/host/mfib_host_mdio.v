`default_nettype none
`include "mfib_defs.vh"

module mfib_host_mdio (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output wire        busy,
    output reg         rvalid,
    output reg  [15:0] rdata,
    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);

    // mdc is clk / 64. The frame moves with the falling edge of mdc, and read
    // data are taken through the synchronizer on the cycle before the rising
    // edge, which leaves the phy most of a period after its own rising edge.
    // Both edges are decoded a count early and registered.
    reg  [5:0] divider;
    reg        fall, rise;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            divider <= 6'd0;
            fall    <= 1'b0;
            rise    <= 1'b0;
            mdc     <= 1'b0;
        end else begin
            divider <= divider + 6'd1;
            fall    <= (divider == 6'd62);
            rise    <= (divider == 6'd30);
            if (rise)
                mdc <= 1'b1;
            else if (fall)
                mdc <= 1'b0;
        end
    end

    wire mdio_sync;

    mfib_sync sync_mdio (.clk(clk), .d(mdio_i), .q(mdio_sync));

    // clause 22 frame
    reg        pending, active, reading;
    reg [6:0]  bit_index;
    reg [63:0] frame;

    // bit_index moves only at fall, so its compares are taken a cycle late
    reg        last_bit, phy_drives, read_bit;

    always @(posedge clk) begin
        last_bit   <= (bit_index == 7'd64);
        phy_drives <= (bit_index >= 7'd46);
        read_bit   <= (bit_index >= 7'd49);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending   <= 1'b0;
            active    <= 1'b0;
            reading   <= 1'b0;
            bit_index <= 7'd0;
            frame     <= 64'd0;
            mdio_o    <= 1'b1;
            mdio_oe   <= 1'b0;
            rvalid    <= 1'b0;
            rdata     <= 16'd0;
        end else begin
            if (start && !busy) begin
                pending <= 1'b1;
                reading <= read;
                rvalid  <= 1'b0;
                frame   <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                            read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
            end

            if (fall) begin
                if (pending) begin
                    pending   <= 1'b0;
                    active    <= 1'b1;
                    bit_index <= 7'd1;
                    mdio_o    <= frame[63];
                    mdio_oe   <= 1'b1;
                    frame     <= {frame[62:0], 1'b1};
                end else if (active && last_bit) begin
                    active  <= 1'b0;
                    mdio_o  <= 1'b1;
                    mdio_oe <= 1'b0;
                    rvalid  <= reading;
                end else if (active) begin
                    bit_index <= bit_index + 7'd1;
                    mdio_o    <= frame[63];
                    // the phy drives turnaround and data of a read
                    mdio_oe   <= !(reading && phy_drives);
                    frame     <= {frame[62:0], 1'b1};
                end
            end

            if (rise && active && reading && read_bit)
                rdata <= {rdata[14:0], mdio_sync};
        end
    end

    assign busy = pending || active;

endmodule

`default_nettype wire
