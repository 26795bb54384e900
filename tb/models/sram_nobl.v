`timescale 1ps/1ps
`default_nettype none

module sram_nobl #(
    // assumed figures for a 2.5 V pipelined NoBL part, in ps
    parameter T_CO  = 3000,
    parameter T_OH  = 1300,
    parameter T_CLZ = 1300,
    parameter T_CHZ = 3000,
    // a clash shorter than this is a zero-width handover, not contention
    parameter T_CLASH = 20,
    parameter DEPTH = 1 << 20,
    parameter INIT_FILE = "",
    parameter INIT_PLUSARG = "",
    parameter NAME = "sram"
) (
    input  wire        clk,
    input  wire        ce1_n,
    input  wire        ce2,
    input  wire        we_n,
    input  wire        adv_ld,
    input  wire        oe_n,
    input  wire [19:0] addr,
    inout  wire [35:0] dq
);

    reg [35:0] mem     [0:DEPTH-1];
    reg        written [0:DEPTH-1];

    integer contention_errors;
    integer unwritten_reads;
    integer control_errors;
    integer write_data_errors;
    integer read_count;
    integer write_count;
    reg     four_state;

    // backdoor
    function [35:0] peek;
        input [19:0] address;
        peek = mem[address];
    endfunction

    function peek_written;
        input [19:0] address;
        peek_written = written[address];
    endfunction

    function integer errors;
        input dummy;
        errors = contention_errors + unwritten_reads + control_errors + write_data_errors;
    endfunction

    // load
    reg [1023:0] init_name;
    integer      i;

    task load;
        input [1023:0] file;
        reg [35:0] ones;
        begin
            // Load twice, over all ones and then over zero, so a word is
            // known to be loaded without a separate map of the file.
            ones = {36{1'b1}};
            for (i = 0; i < DEPTH; i = i + 1) begin
                mem[i]     = ones;
                written[i] = 1'b0;
            end
            $readmemh(file, mem);
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (mem[i] !== ones)
                    written[i] = 1'b1;
                else
                    mem[i] = 36'd0;
            end
            $readmemh(file, mem);
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (mem[i] !== 36'd0)
                    written[i] = 1'b1;
                if (!written[i])
                    mem[i] = 36'bx;
            end
        end
    endtask

    initial begin
        contention_errors = 0;
        unwritten_reads   = 0;
        control_errors    = 0;
        write_data_errors = 0;
        read_count        = 0;
        write_count       = 0;
`ifdef VERILATOR
        four_state        = 1'b0;
`else
        four_state        = 1'b1;
`endif
        init_name = 0;
        if (INIT_PLUSARG != "" && $value$plusargs({INIT_PLUSARG, "=%s"}, init_name))
            load(init_name);
        else if (INIT_FILE != "")
            load(INIT_FILE);
        else
            for (i = 0; i < DEPTH; i = i + 1)
                written[i] = 1'b0;
    end

    // pipeline
    reg        rd_cmd, wr_cmd, wr_data_due;
    reg [19:0] rd_addr, wr_addr, wr_addr_due;
    reg        slot, tail_due;
    reg        ch_on0, ch_on1, ch_ok0, ch_ok1;
    reg [35:0] ch_val0, ch_val1;
    reg        selected;

    initial begin
        rd_cmd = 1'b0;
        wr_cmd = 1'b0;
        wr_data_due = 1'b0;
        tail_due = 1'b0;
        slot = 1'b0;
        ch_on0 = 1'b0;
        ch_on1 = 1'b0;
        ch_ok0 = 1'b0;
        ch_ok1 = 1'b0;
        ch_val0 = 36'd0;
        ch_val1 = 36'd0;
    end

    always @(posedge clk) begin
        // write data, sampled two edges after its command
        if (wr_data_due) begin
            if (^dq === 1'bx) begin
                write_data_errors = write_data_errors + 1;
                $error("%s: X or Z write data %h to %h at %0t", NAME, dq, wr_addr_due, $time);
            end
            mem[wr_addr_due]     = dq;
            written[wr_addr_due] = 1'b1;
        end
        wr_data_due = wr_cmd;
        wr_addr_due = wr_addr;

        // read data for the command of the last edge, after the write
        // above so a read right behind a write to its word sees new data
        if (tail_due && slot) begin
            ch_ok0 <= #(T_OH) 1'b0;
            ch_on0 <= #(T_CHZ) 1'b0;
        end
        if (tail_due && !slot) begin
            ch_ok1 <= #(T_OH) 1'b0;
            ch_on1 <= #(T_CHZ) 1'b0;
        end
        tail_due = rd_cmd;
        if (rd_cmd) begin
            if (!written[rd_addr]) begin
                unwritten_reads = unwritten_reads + 1;
                $error("%s: read of unwritten word %h at %0t", NAME, rd_addr, $time);
            end
            if (slot) begin
                ch_on1  <= #(T_CLZ) 1'b1;
                ch_ok1  <= #(T_CO) 1'b1;
                ch_val1 <= #(T_CO) mem[rd_addr];
            end else begin
                ch_on0  <= #(T_CLZ) 1'b1;
                ch_ok0  <= #(T_CO) 1'b1;
                ch_val0 <= #(T_CO) mem[rd_addr];
            end
        end
        slot = ~slot;

        // command
        rd_cmd = 1'b0;
        wr_cmd = 1'b0;
        if (^{ce1_n, ce2} === 1'bx) begin
            control_errors = control_errors + 1;
            $error("%s: X or Z chip enable at %0t", NAME, $time);
        end else begin
            selected = !ce1_n && ce2;
            if (selected && ^{we_n, adv_ld, oe_n, addr} === 1'bx) begin
                control_errors = control_errors + 1;
                $error("%s: X or Z control or address at %0t", NAME, $time);
            end else if (selected && adv_ld) begin
                control_errors = control_errors + 1;
                $error("%s: burst continue (adv_ld high) is not modelled, at %0t", NAME, $time);
            end else if (selected) begin
                rd_cmd  = we_n;
                wr_cmd  = !we_n;
                rd_addr = addr;
                wr_addr = addr;
                if (we_n)
                    read_count = read_count + 1;
                else
                    write_count = write_count + 1;
            end
        end
    end

    // output drivers
    // Two channels take alternate read slots, because the hold of one slot
    // overlaps the turn-on of the next. Between turn-on and valid data, and
    // after the hold, the bus is driven X at pull strength, so a strong
    // driver from the FPGA shows through and is caught below.
    wire out_en = !oe_n;

    assign dq = (out_en && ch_on0 && ch_ok0) ? ch_val0 : 36'bz;
    assign dq = (out_en && ch_on1 && ch_ok1) ? ch_val1 : 36'bz;
    // what this part puts on the bus, for two-state testbenches
    wire [35:0] drive_value = ((out_en && ch_on0 && ch_ok0) ? ch_val0 : 36'd0) |
                              ((out_en && ch_on1 && ch_ok1) ? ch_val1 : 36'd0);

`ifndef VERILATOR
    assign (pull1, pull0) dq = (out_en && ((ch_on0 && !ch_ok0) || (ch_on1 && !ch_ok1))) ?
                               36'bx : 36'bz;
`endif

    // contention
    reg        clash_now;
    reg [35:0] expected;

    always @* begin
        clash_now = 1'b0;
        expected  = ch_ok0 ? ch_val0 : ch_val1;
        if (out_en && ((ch_on0 && ch_ok0) || (ch_on1 && ch_ok1)))
            clash_now = (dq !== expected);
        else if (out_en && (ch_on0 || ch_on1))
            clash_now = four_state ? ((dq ^ dq) !== 36'bx) : (dq !== 36'd0);
    end

    // one count per episode, however often the clash flickers inside it
    reg in_clash = 1'b0;

    always @(posedge clash_now) begin
        #(T_CLASH);
        if (clash_now && !in_clash) begin
            in_clash = 1'b1;
            contention_errors = contention_errors + 1;
            $error("%s: bus contention on DQ at %0t", NAME, $time);
        end
    end

    always @(negedge clash_now) begin
        #(T_CLASH);
        if (!clash_now)
            in_clash = 1'b0;
    end

endmodule

`default_nettype wire
