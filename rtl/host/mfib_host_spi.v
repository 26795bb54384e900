`default_nettype none
`include "mfib_defs.vh"

module mfib_host_spi (
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    input  wire        clk,
    input  wire [10:0] ring_raddr,
    output reg  [7:0]  ring_rdata,
    output reg  [11:0] wptr_gray,
    output reg  [15:0] edge_gray,
    output reg  [7:0]  first_byte,
    input  wire        ring_stop,
    input  wire [11:0] ring_base,
    input  wire        ring_rewind,
    input  wire [7:0]  status_frozen,
    input  wire [3:0]  rbuf_we,
    input  wire [23:0] rbuf_waddr,
    input  wire [31:0] rbuf_wdata
);

    // receive shift, reset by cs_n so that no synchronizer sits between the
    // first sck edge of a transfer and the shift register
    reg [2:0] bit_count;
    reg       byte_end;
    reg       byte_keep;
    reg [1:0] stop_sck;

    initial stop_sck = 2'd0;

    always @(posedge spi_sck or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            bit_count <= 3'd0;
            byte_end  <= 1'b0;
            byte_keep <= 1'b0;
        end else begin
            bit_count <= bit_count + 3'd1;
            byte_end  <= (bit_count == 3'd7);
            byte_keep <= (bit_count == 3'd7) && !stop_sck[1];
        end
    end

    // MOSI is sampled in its input cell, so the last bit of a byte is held
    // there only after the rising edge that ends the byte. The byte is
    // written on the falling edge that follows, which mode 0 gives at least
    // t_CSH before cs_n rises.
    (* syn_useioff *) reg pin_mosi;
    reg [6:0] shift_in;

    always @(posedge spi_sck) begin
        pin_mosi <= spi_mosi;
        shift_in <= {shift_in[5:0], pin_mosi};
    end

    wire [7:0] rx_byte = {shift_in, pin_mosi};

    // ring pointer and edge count survive cs_n, so the core can read them
    // after the transfer has ended. Both are gray coded for the crossing.
    // Eight edges per byte written means no byte of the transfer was
    // dropped on a full ring, and a remainder means it ended inside a byte.
    reg [11:0] wptr;
    reg [15:0] edge_count;

    initial begin
        wptr       = 12'd0;
        wptr_gray  = 12'd0;
        edge_count = 16'd0;
        edge_gray  = 16'd0;
    end

    wire [11:0] wptr_next = wptr + 12'd1;
    wire [15:0] edge_next = edge_count + 16'd1;

    always @(posedge spi_sck) begin
        stop_sck   <= {stop_sck[0], ring_stop};
        edge_count <= edge_next;
        edge_gray  <= edge_next ^ (edge_next >> 1);
    end

    // The bytes of a discarded transfer are given back at the first falling
    // edge of the next one, by moving the pointer back to the end of the
    // last transfer taken. The core sets ring_base and ring_rewind within
    // 72 ns of cs_n rising, and that edge comes at least t_CSW + t_CSS after
    // it, so both are held stable here.
    reg [8:0] out_byte;
    reg [2:0] out_count;
    wire      xfer_first_edge = (out_byte == 9'd0) && (out_count == 3'd0);

    always @(negedge spi_sck) begin
        if (xfer_first_edge && ring_rewind) begin
            wptr      <= ring_base;
            wptr_gray <= ring_base ^ (ring_base >> 1);
        end else if (byte_keep) begin
            wptr      <= wptr_next;
            wptr_gray <= wptr_next ^ (wptr_next >> 1);
        end
    end

    // the command byte is kept after cs_n rises, so that the core can hide
    // READ_READY as soon as a read command has arrived

    always @(negedge spi_sck) begin
        if (byte_end && out_byte == 9'd0)
            first_byte <= rx_byte;
    end

    // command ring
    reg [7:0] ring [0:2047];

    always @(negedge spi_sck) begin
        if (byte_keep)
            ring[wptr[10:0]] <= rx_byte;
    end

    always @(posedge clk)
        ring_rdata <= ring[ring_raddr];

    // read buffer, one byte lane per memory
    wire [8:0] buffer_index = out_byte - 9'd1;
    wire [7:0] lane_data [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : rbuf_lane
            reg [7:0] mem [0:63];
            always @(posedge clk) begin
                if (rbuf_we[lane])
                    mem[rbuf_waddr[6*lane +: 6]] <= rbuf_wdata[8*lane +: 8];
            end
            assign lane_data[lane] = mem[buffer_index[7:2]];
        end
    endgenerate

    // fetch the next byte in the middle of the current one
    reg [7:0] next_byte;

    always @(posedge spi_sck) begin
        if (bit_count == 3'd3)
            next_byte <= buffer_index[8] ? 8'h00 : lane_data[buffer_index[1:0]];
    end

    // transmit shift, mode 0: first bit is out from cs_n fall, the rest
    // change on the falling edge. The top bit is packed into the output
    // cell of spi_miso (inverted clock, asynchronous set), because from a
    // fabric register the route to the pad alone was over the SPI budget.
    (* syn_useioff *) reg pin_miso;
    reg [6:0] shift_out;
    wire [7:0] load_byte = (out_byte == 9'd0) ? status_frozen : next_byte;

    always @(negedge spi_sck or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            {pin_miso, shift_out} <= 8'hA5;
            out_count <= 3'd0;
            out_byte  <= 9'd0;
        end else begin
            out_count <= out_count + 3'd1;
            if (out_count == 3'd7) begin
                {pin_miso, shift_out} <= load_byte;
                if (out_byte != 9'h1FF)
                    out_byte <= out_byte + 9'd1;
            end else begin
                {pin_miso, shift_out} <= {shift_out, 1'b0};
            end
        end
    end

    assign spi_miso = pin_miso;

endmodule

`default_nettype wire
