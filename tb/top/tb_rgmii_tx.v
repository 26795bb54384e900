`timescale 1ps/1fs
`default_nettype none

// One PHY's transmit side. TXC leaves the FPGA 2 ns after its data, in the
// middle of the bit, and the PHY's internal delay is off, so both edges are
// sampled at the TXC edge itself.
module tb_rgmii_tx #(
    parameter PORT = 0,
    parameter real SKEW = 0.0
) (
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd
);

    integer      log_fd;
    reg [1023:0] dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("tb_rgmii_tx: +dir= missing");
            $finish;
        end
        log_fd = $fopen($sformatf("%0s/txlog%0d.txt", dir, PORT), "w");
    end

    reg [7:0]  frame [0:4095];
    integer    count = 0;
    integer    gap = 1 << 20;
    integer    frames = 0;
    reg        active = 1'b0;
    reg        error_seen = 1'b0;
    realtime   rise_time, first_time;
    reg [3:0]  low;
    reg        enable_low;
    integer    n;

    always @(posedge txc) begin
        rise_time = $realtime;
        #(SKEW);
        low = txd;
        enable_low = tx_ctl;
    end

    // one line per frame: port, first-bit time, gap before it in bytes,
    // preamble bad, TX_ER seen, length and the bytes after the SFD
    task finish_frame;
        reg preamble_ok;
        integer k;
        begin
            preamble_ok = (count >= 8) && (frame[7] == 8'hD5);
            for (k = 0; k < 7 && k < count; k = k + 1)
                if (frame[k] != 8'h55)
                    preamble_ok = 1'b0;
            $fwrite(log_fd, "F %0d %0.0f %0d %0d %0d %0d ", PORT, first_time, gap,
                    !preamble_ok, error_seen, (count > 8) ? count - 8 : 0);
            for (k = 8; k < count; k = k + 1)
                $fwrite(log_fd, "%02x", frame[k]);
            $fwrite(log_fd, "\n");
            $fflush(log_fd);
            frames = frames + 1;
        end
    endtask

    always @(negedge txc) begin
        #(SKEW);
        if (enable_low) begin
            if (!active) begin
                active = 1'b1;
                count = 0;
                error_seen = 1'b0;
                first_time = rise_time;
            end
            if (count < 4096)
                frame[count] = {txd, low};
            count = count + 1;
            if (tx_ctl != enable_low)
                error_seen = 1'b1;
        end else begin
            if (active) begin
                finish_frame;
                active = 1'b0;
                gap = 0;
            end
            // TX_ER without TX_EN is carrier extension, never sent here
            if (tx_ctl) begin
                $fwrite(log_fd, "G %0d %0.0f\n", PORT, rise_time);
                $fflush(log_fd);
            end
            gap = gap + 1;
        end
    end

endmodule

`default_nettype wire
