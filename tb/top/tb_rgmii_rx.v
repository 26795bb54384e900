`timescale 1ps/1fs
`default_nettype none

// One PHY's receive side. On the board the clock and data are edge-aligned
// (PHY receive delay off) and the clock's insertion delay places the sample.
// The IDDRX1F model has no insertion delay, so the data here change a quarter
// period before each edge, where the delayed clock would sample them.
module tb_rgmii_rx #(
    parameter PORT = 0,
    parameter BYTES = 1 << 22,
    parameter FRAMES = 1 << 16,
    parameter SYMBOLS = 1 << 16,
    parameter RAWS = 256
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd
);

    // controlled by the host program
    real     period;
    reg      clock_run;
    // traffic phases: a frame of phase k waits for the host program to
    // reach phase k and counts its start time from there
    integer  phase;
    realtime phase_time [0:255];
    integer log_fd;

    // stimulus: descriptors {phase[7:0], start_ps[55:0], offset[31:0], length[15:0], er_at[15:0]}
    reg [7:0]   data [0:BYTES-1];
    reg [127:0] desc [0:FRAMES-1];
    integer     frame_count;
    reg         done;

    // Line symbols {er, dv, byte} that take the place of a frame on the
    // wire, for framing the MAC must reject. rx<port>.raw holds
    // {frame[15:0], gap[15:0], offset[31:0], count[31:0]} for each such
    // frame, where gap is the idle bytes wanted before it.
    reg [9:0]  symbols [0:SYMBOLS-1];
    reg [95:0] raw_desc [0:RAWS-1];
    integer    raw_count;
    integer    raw_fd;

    reg [1023:0] dir;
    integer      i;

    initial begin
        period    = 8000.0;
        clock_run = 1'b1;
        phase     = 0;
        rxc       = 1'b0;
        rx_ctl    = 1'b0;
        rxd       = 4'd0;
        done      = 1'b0;
        frame_count = 0;
        for (i = 0; i < FRAMES; i = i + 1)
            desc[i] = {128{1'b1}};
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("tb_rgmii_rx: +dir= missing");
            $finish;
        end
        $readmemh($sformatf("%0s/rx%0d.hex", dir, PORT), data);
        $readmemh($sformatf("%0s/rx%0d.desc", dir, PORT), desc);
        while (frame_count < FRAMES && desc[frame_count] !== {128{1'b1}})
            frame_count = frame_count + 1;
        raw_count = 0;
        for (i = 0; i < RAWS; i = i + 1)
            raw_desc[i] = {96{1'b1}};
        raw_fd = $fopen($sformatf("%0s/rx%0d.raw", dir, PORT), "r");
        if (raw_fd != 0) begin
            $fclose(raw_fd);
            $readmemh($sformatf("%0s/rx%0d.raw", dir, PORT), raw_desc);
            $readmemh($sformatf("%0s/rx%0d.sym", dir, PORT), symbols);
            while (raw_count < RAWS && raw_desc[raw_count] !== {96{1'b1}})
                raw_count = raw_count + 1;
        end
        log_fd = $fopen($sformatf("%0s/rxlog%0d.txt", dir, PORT), "w");
        if (frame_count == 0)
            done = 1'b1;
    end

    // byte sequencer
    localparam GAP = 0, PREAMBLE = 1, BODY = 2, RAW = 3;

    integer    state = GAP;
    integer    gap_bytes = 12;
    integer    frame = 0;
    integer    position = 0;
    reg [7:0]  frame_phase;
    reg [55:0] start_ps;
    reg [31:0] offset;
    reg [15:0] length, er_at;
    reg        raw = 1'b0;
    reg [15:0] raw_gap;
    reg [31:0] raw_offset, raw_length;
    integer    raw_index, idle_tail;
    reg        byte_dv = 1'b0, byte_er = 1'b0;
    reg [7:0]  byte_value = 8'd0;
    realtime   next_rise;

    task load_frame;
        begin
            {frame_phase, start_ps, offset, length, er_at} = desc[frame];
            raw = 1'b0;
            raw_gap = 16'd12;
            for (raw_index = 0; raw_index < raw_count; raw_index = raw_index + 1)
                if (raw_desc[raw_index][95:80] == frame) begin
                    raw = 1'b1;
                    {raw_gap, raw_offset, raw_length} = raw_desc[raw_index][79:0];
                end
        end
    endtask

    // decide the byte sent at the coming rising edge
    task advance;
        begin
            byte_dv = 1'b0;
            byte_er = 1'b0;
            byte_value = 8'd0;
            if (state == BODY && position == length) begin
                $fwrite(log_fd, "E %0d %0d %0.0f ok\n", PORT, frame, next_rise);
                frame = frame + 1;
                state = GAP;
                gap_bytes = 0;
                if (frame >= frame_count)
                    done = 1'b1;
            end
            // the idle symbols that close a raw frame count as gap
            if (state == RAW && position == raw_length) begin
                $fwrite(log_fd, "E %0d %0d %0.0f raw\n", PORT, frame, next_rise);
                frame = frame + 1;
                state = GAP;
                gap_bytes = idle_tail;
                if (frame >= frame_count)
                    done = 1'b1;
            end
            if (state == GAP) begin
                if (frame < frame_count) begin
                    load_frame;
                    if (gap_bytes >= raw_gap && phase >= frame_phase
                            && next_rise >= phase_time[frame_phase] + start_ps) begin
                        state = raw ? RAW : PREAMBLE;
                        position = 0;
                        idle_tail = 0;
                        $fwrite(log_fd, "S %0d %0d %0.0f\n", PORT, frame, next_rise);
                    end
                end
                gap_bytes = gap_bytes + 1;
            end
            if (state == RAW) begin
                {byte_er, byte_dv, byte_value} = symbols[raw_offset + position];
                idle_tail = byte_dv ? 0 : idle_tail + 1;
                position = position + 1;
            end else if (state == PREAMBLE) begin
                byte_dv = 1'b1;
                byte_value = (position == 7) ? 8'hD5 : 8'h55;
                position = position + 1;
                if (position == 8) begin
                    state = BODY;
                    position = 0;
                end
            end else if (state == BODY) begin
                byte_dv = 1'b1;
                byte_value = data[offset + position];
                byte_er = (er_at != 16'hFFFF) && (position == er_at);
                position = position + 1;
            end
        end
    endtask

    // a stopped clock cuts the frame on the wire; what is left of it is
    // never sent, and the next frame starts after the clock returns
    task cut_frame;
        begin
            if (state != GAP) begin
                $fwrite(log_fd, "E %0d %0d %0.0f cut\n", PORT, frame, $realtime);
                frame = frame + 1;
                if (frame >= frame_count)
                    done = 1'b1;
            end
            state = GAP;
            gap_bytes = 0;
        end
    endtask

    initial begin
        #(1000.0);
        next_rise = $realtime + period / 4.0;
        advance;
        rxd = byte_value[3:0];
        rx_ctl = byte_dv;
        #(period / 4.0);
        forever begin
            if (!clock_run) begin
                cut_frame;
                rxc = 1'b0;
                rx_ctl = 1'b0;
                rxd = 4'd0;
                while (!clock_run)
                    #(1000.0);
                next_rise = $realtime + period / 4.0;
                advance;
                rxd = byte_value[3:0];
                rx_ctl = byte_dv;
                #(period / 4.0);
            end else begin
                rxc = 1'b1;
                #(period / 4.0);
                rxd = byte_value[7:4];
                rx_ctl = byte_dv ^ byte_er;
                #(period / 4.0);
                rxc = 1'b0;
                #(period / 4.0);
                next_rise = $realtime + period / 4.0;
                advance;
                rxd = byte_value[3:0];
                rx_ctl = byte_dv;
                #(period / 4.0);
            end
        end
    end

endmodule

`default_nettype wire
