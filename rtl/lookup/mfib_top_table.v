`default_nettype none
`include "mfib_defs.vh"

module mfib_top_table (
    input  wire        clk,
    input  wire        rst,

    // engine 0 on port A, engine 1 and the host on port B
    input  wire        rd0_en,
    input  wire [11:0] rd0_addr,
    output wire [35:0] rd0_data,
    input  wire        rd1_en,
    input  wire [11:0] rd1_addr,
    output wire [35:0] rd1_data,
    output wire        host_next,

    input  wire        ta_req,
    input  wire        ta_write,
    input  wire [11:0] ta_addr,
    input  wire [35:0] ta_wdata,
    output reg         ta_ack,
    output reg         ta_abort,
    output reg  [35:0] ta_rdata
);

    // host access
    wire req_sync;
    mfib_sync sync_req (.clk(clk), .d(ta_req), .q(req_sync));

    localparam IDLE = 2'd0, ACCESS = 2'd1, WAIT = 2'd2, DONE = 2'd3;

    reg [1:0] state;
    reg [1:0] wait_count;
    reg       host_en, host_we;
    reg [11:0] host_addr;
    reg [35:0] host_wdata;

    assign host_next = (state == IDLE) & req_sync & ~ta_ack & ~rst;

    // the responder is only initialised while no request is up, so a reset
    // in mid-handshake still ends with an answer. The EBR input registers
    // take the reset in every cycle.
    always @(posedge clk) begin
        if (rst) begin
            host_en    <= 1'b0;
            host_we    <= 1'b0;
            host_addr  <= 12'd0;
            host_wdata <= 36'd0;
        end else begin
            host_en <= host_next;
            host_we <= host_next & ta_write;
            if (host_next) begin
                host_addr  <= ta_addr;
                host_wdata <= ta_wdata;
            end
        end
    end

    always @(posedge clk) begin
        if (rst & ~req_sync) begin
            state      <= IDLE;
            wait_count <= 2'd0;
            ta_ack     <= 1'b0;
            ta_abort   <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (req_sync & ~ta_ack) begin
                        if (rst) begin
                            state    <= DONE;
                            ta_ack   <= 1'b1;
                            ta_abort <= 1'b1;
                        end else begin
                            state <= ACCESS;
                        end
                    end else if (~req_sync) begin
                        ta_ack <= 1'b0;
                    end
                ACCESS: begin
                    // the EBR has taken the access at the end of this cycle
                    state      <= ta_write ? DONE : WAIT;
                    wait_count <= 2'd0;
                    ta_ack     <= ta_write;
                    ta_abort   <= 1'b0;
                end
                WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        ta_rdata <= rd1_data;
                        ta_ack   <= 1'b1;
                        ta_abort <= 1'b0;
                        state    <= DONE;
                    end
                end
                default:
                    if (~req_sync) begin
                        ta_ack <= 1'b0;
                        state  <= IDLE;
                    end
            endcase
        end
    end

    // four banks of 1024 words. The bank outputs are registered before the
    // 4:1 select to keep the EBR clock-to-out away from the select logic.
    wire        b_en   = host_en | rd1_en;
    wire        b_we   = host_we;
    wire [11:0] b_addr = host_en ? host_addr : rd1_addr;

    reg [1:0] a_sel_1, a_sel_2, b_sel_1, b_sel_2;

    // A host read whose access cycle meets the start of a reset still
    // finishes, so an access keeps its bank select; the reset only gives
    // the select a start value while no access is under way.
    always @(posedge clk) begin
        if (rd0_en)
            a_sel_1 <= rd0_addr[11:10];
        else if (rst)
            a_sel_1 <= 2'd0;
        if (b_en)
            b_sel_1 <= b_addr[11:10];
        else if (rst)
            b_sel_1 <= 2'd0;
        a_sel_2 <= a_sel_1;
        b_sel_2 <= b_sel_1;
    end

    wire [35:0] a_bank_q [0:3];
    wire [35:0] b_bank_q [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire        a_en  = rd0_en & (rd0_addr[11:10] == bank);
            wire        b_sel = b_en & (b_addr[11:10] == bank);
            wire [35:0] a_raw, b_raw;
            reg  [35:0] a_q, b_q;

            mfib_top_ebr low (
                .clk(clk),
                .a_en(a_en), .a_addr(rd0_addr[9:0]), .a_q(a_raw[17:0]),
                .b_en(b_sel), .b_we(b_we), .b_addr(b_addr[9:0]),
                .b_d(host_wdata[17:0]), .b_q(b_raw[17:0])
            );

            mfib_top_ebr high (
                .clk(clk),
                .a_en(a_en), .a_addr(rd0_addr[9:0]), .a_q(a_raw[35:18]),
                .b_en(b_sel), .b_we(b_we), .b_addr(b_addr[9:0]),
                .b_d(host_wdata[35:18]), .b_q(b_raw[35:18])
            );

            always @(posedge clk) begin
                a_q <= a_raw;
                b_q <= b_raw;
            end

            assign a_bank_q[bank] = a_q;
            assign b_bank_q[bank] = b_q;
        end
    endgenerate

    assign rd0_data = a_bank_q[a_sel_2];
    assign rd1_data = b_bank_q[b_sel_2];

endmodule

`default_nettype wire
