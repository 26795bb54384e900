`ifdef VERILATOR
`default_nettype none

// Command processor events for the host checks of the top-level testbench,
// written to host.log at each rising edge of clk_core with the values of the
// cycle that the edge ends: a register write or read issued in cycle c shows
// as reg_wsel or rd_en in cycle c + 1, a table access in the cycle of its
// push, a RESET_CTRL write as rst_req in cycle c + 2, and each transfer end
// with the number of transfers then waiting and whether it was queued.
// The synthesized netlist has no mfib_host, so the bind finds nothing there.
module tb_host_probe (
    input wire        clk,
    input wire        write,
    input wire        rd_en,
    input wire [15:0] rd_addr,
    input wire        tq_push,
    input wire        table_full,
    input wire [11:0] rst_req,
    input wire [2:0]  track,
    input wire [3:0]  fifo_wr,
    input wire [3:0]  fifo_rd,
    input wire        fifo_push
);

    reg [1023:0] dir;
    integer      log = 0;

    initial
        if ($value$plusargs("dir=%s", dir))
            log = $fopen($sformatf("%0s/host.log", dir), "w");

    always @(posedge clk) begin
        if (log != 0) begin
            if (write)
                $fwrite(log, "W %0.0f\n", $realtime);
            if (rd_en)
                $fwrite(log, "R %04x %0.0f\n", rd_addr, $realtime);
            if (tq_push && !table_full)
                $fwrite(log, "T %0.0f\n", $realtime);
            if (|rst_req)
                $fwrite(log, "Q %03x %0.0f\n", rst_req, $realtime);
            // T_END of the transfer tracker
            if (track == 3'd4)
                $fwrite(log, "E %0d %0d %0.0f\n", fifo_wr - fifo_rd, fifo_push, $realtime);
        end
    end

    final
        if (log != 0)
            $fflush(log);

endmodule

bind mfib_host tb_host_probe host_probe (
    .clk        (clk),
    .write      (|reg_wsel),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .tq_push    (tq_push),
    .table_full (table_full),
    .rst_req    (rst_req),
    .track      (track),
    .fifo_wr    (fifo_wr),
    .fifo_rd    (fifo_rd),
    .fifo_push  (fifo_push)
);

`default_nettype wire
`endif
