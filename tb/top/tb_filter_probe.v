`ifdef VERILATOR
`default_nettype none

// Filter register changes, key takes, lookup results at the buffer and
// domain reset ends, counted in clk_core cycles, for the filter checks of
// the top-level testbench.
// Cycle n ends at the n-th rising edge of clk_core, and a signal sampled at
// that edge shows its value in cycle n.
module tb_filter_probe (
    input wire         clk,
    input wire [63:0]  threshold,
    input wire [31:0]  range_value,
    input wire [31:0]  mask,
    input wire [31:0]  ports,
    input wire [7:0]   key_valid,
    input wire [7:0]   key_ready,
    input wire [623:0] key_data,
    input wire [1:0]   res_valid,
    input wire [39:0]  res_data,
    input wire         rst_core,
    input wire         rst_lookup,
    input wire         rst_sram_a,
    input wire         rst_sram_b,
    input wire [7:0]   port_in_reset
);

    reg [1023:0] dir;
    integer      log = 0;

    initial
        if ($value$plusargs("dir=%s", dir))
            log = $fopen($sformatf("%0s/filter_probe.log", dir), "w");

    // release time of each reset: ports 0 to 7, core, lookup, SRAM A, SRAM B
    realtime released [0:11];
    reg [7:0] ports_held = 8'd0;
    integer   k;

    initial
        for (k = 0; k < 12; k = k + 1)
            released[k] = -1.0;

    always @(port_in_reset) begin
        for (k = 0; k < 8; k = k + 1)
            if (ports_held[k] && !port_in_reset[k])
                released[k] = $realtime;
        ports_held = port_in_reset;
    end

    always @(negedge rst_core)   released[8] = $realtime;
    always @(negedge rst_lookup) released[9] = $realtime;
    always @(negedge rst_sram_a) released[10] = $realtime;
    always @(negedge rst_sram_b) released[11] = $realtime;

    integer    cycle = 0, d, p, e;
    realtime   edge_last = -1.0, edge_before = -1.0;
    reg [63:0] threshold_last = 64'd0;
    reg [31:0] range_last = 32'd0, mask_last = 32'd0, ports_last = 32'd0;
    reg [7:0]  taken;

    // A register that changed between two samples was written in the cycle
    // before the first new sample. A reset released after the edge that
    // began the last cycle and no later than the one that ended it makes
    // this the first cycle whole after it, as a reset released at an edge
    // makes the cycle that follows that edge.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (log != 0) begin
            if (threshold !== threshold_last || range_value !== range_last || mask !== mask_last
                || ports !== ports_last)
                $fwrite(log, "W %0d %0.0f %016x %08x %08x %08x\n", cycle, $realtime, threshold,
                        range_value, mask, ports);
            for (d = 0; d < 12; d = d + 1)
                if (edge_before >= 0.0 && released[d] > edge_before && released[d] <= edge_last)
                    $fwrite(log, "R %0d %0d %0.0f\n", d, cycle, $realtime);
            taken = key_valid & key_ready;
            for (p = 0; p < 8; p = p + 1)
                if (taken[p])
                    $fwrite(log, "K %0d %0.0f %0d %020x\n", cycle, $realtime, p, key_data[78*p +: 78]);
            for (e = 0; e < 2; e = e + 1)
                if (res_valid[e])
                    $fwrite(log, "L %0d %0.0f %05x\n", cycle, $realtime, res_data[20*e +: 20]);
            if (cycle % 4096 == 0)
                $fflush(log);
        end
        threshold_last = threshold;
        range_last = range_value;
        mask_last = mask;
        ports_last = ports;
        edge_before = edge_last;
        edge_last = $realtime;
    end

    final
        if (log != 0)
            $fflush(log);

endmodule

bind tb_top tb_filter_probe filter_probe (
    .clk           (dut.clk_core),
    .threshold     (dut.flt_threshold),
    .range_value   (dut.flt_range),
    .mask          (dut.flt_mask),
    .ports         (dut.flt_ports),
    .key_valid     (dut.key_valid),
    .key_ready     (dut.key_ready),
    .key_data      (dut.key_data),
    .res_valid     (dut.res_valid),
    .res_data      (dut.res_data),
    .rst_core      (dut.rst_core),
    .rst_lookup    (dut.rst_lookup),
    .rst_sram_a    (dut.rst_sram_a),
    .rst_sram_b    (dut.rst_sram_b),
    .port_in_reset (dut.port_in_reset)
);

`default_nettype wire
`endif
