`timescale 1ps/1ps
`default_nettype none

// Management side of one clause 22 PHY. Every register starts at a value of
// its own, {ADDRESS, register, 6'h2A}, so a read from the wrong PHY or
// register shows. Each frame addressed to this PHY is logged as
// "R|W time phy register data" in DIR/mdio_phy<ADDRESS>.log, with the data
// that the PHY drove or stored.
module mdio_phy #(
    parameter [4:0] ADDRESS = 5'd1,
    // output delay after the rising edge of MDC, 0 to 300 ns in clause 22
    parameter real DELAY = 300000.0
) (
    input wire mdc,
    inout wire mdio
);

    reg [15:0] registers [0:31];
    reg        drive = 1'b0;
    reg        value = 1'b1;
    integer    log_fd;
    reg [1023:0] dir;
    integer    k;

    assign mdio = drive ? value : 1'bz;

    initial begin
        for (k = 0; k < 32; k = k + 1)
            registers[k] = {ADDRESS, k[4:0], 6'h2A};
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("mdio_phy: +dir= missing");
            $finish;
        end
        log_fd = $fopen($sformatf("%0s/mdio_phy%0d.log", dir, ADDRESS), "w");
    end

    // frame decoder, one bit per rising edge
    localparam IDLE = 0, START = 1, HEADER = 2, TURN = 3, DATA = 4;

    integer    state = IDLE;
    integer    ones = 0;
    integer    count = 0;
    reg [11:0] header;
    reg [15:0] data;
    reg        reading, mine;
    reg [4:0]  register;
    realtime   edge_time;

    task put;
        input           enable;
        input           bit_value;
        begin
            fork
                begin
                    #(DELAY);
                    drive = enable;
                    value = bit_value;
                end
            join_none
        end
    endtask

    always @(posedge mdc) begin
        edge_time = $realtime;
        case (state)
            IDLE: begin
                if (mdio === 1'b1) begin
                    ones = ones + 1;
                end else begin
                    // 32 ones then the first start bit
                    if (ones >= 32 && mdio === 1'b0)
                        state = START;
                    ones = 0;
                end
            end
            START: begin
                if (mdio === 1'b1) begin
                    state = HEADER;
                    count = 0;
                end else begin
                    state = IDLE;
                end
            end
            HEADER: begin
                header = {header[10:0], mdio === 1'b1};
                count = count + 1;
                if (count == 12) begin
                    reading  = (header[11:10] == 2'b10);
                    mine     = (header[9:5] == ADDRESS) && (header[11:10] == 2'b10 || header[11:10] == 2'b01);
                    register = header[4:0];
                    state = TURN;
                    count = 0;
                end
            end
            TURN: begin
                count = count + 1;
                // the second turnaround bit is the first one that the PHY drives
                if (count == 1 && mine && reading)
                    put(1'b1, 1'b0);
                if (count == 2) begin
                    state = DATA;
                    count = 0;
                    data = registers[register];
                    if (mine && reading)
                        put(1'b1, data[15]);
                end
            end
            DATA: begin
                if (!reading)
                    data = {data[14:0], mdio === 1'b1};
                count = count + 1;
                if (mine && reading)
                    put(count < 16, count < 16 ? data[15 - count] : 1'b1);
                if (count == 16) begin
                    if (mine && !reading)
                        registers[register] = data;
                    if (mine)
                        $fwrite(log_fd, "%s %0.0f %0d %0d %04x\n", reading ? "R" : "W", edge_time,
                                ADDRESS, register, reading ? registers[register] : data);
                    $fflush(log_fd);
                    state = IDLE;
                    ones = 0;
                end
            end
            default: state = IDLE;
        endcase
    end

endmodule

`default_nettype wire
