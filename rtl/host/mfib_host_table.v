`default_nettype none
`include "mfib_defs.vh"

module mfib_host_table (
    input  wire          clk,
    input  wire          rst,

    input  wire          push,
    input  wire [1:0]    push_kind,
    input  wire [1:0]    push_target,
    input  wire [19:0]   push_addr,
    input  wire [35:0]   push_data,
    input  wire [4:0]    push_index,
    input  wire          push_last,
    input  wire [7:0]    push_serial,
    output wire          full,
    output wire          busy,

    output reg           abort_flag,
    output reg  [7:0]    aborted,
    output reg  [15:0]   completed,

    output reg           res_valid,
    output reg  [4:0]    res_index,
    output reg  [35:0]   res_data,
    output reg           res_last,
    output reg  [7:0]    res_serial,
    input  wire          res_done,

    output reg           drain_start,

    output reg  [2:0]    ta_req,
    output reg           ta_write,
    output reg  [19:0]   ta_addr,
    output reg  [35:0]   ta_wdata,
    input  wire [2:0]    ta_ack,
    input  wire [2:0]    ta_abort,
    input  wire [107:0]  ta_rdata
);

    localparam KIND_WRITE = 2'd0, KIND_READ = 2'd1, KIND_DRAIN = 2'd2, KIND_CLEAR = 2'd3;

    // the queue side takes rst_host through a synchronizer, so the start
    // strobe into the handshake below never moves at an asynchronous reset
    wire rst_sync;

    mfib_sync sync_rst (.clk(clk), .d(rst), .q(rst_sync));

    // access queue
    localparam ENTRY_W = 2 + 2 + 20 + 36 + 5 + 1 + 8;

    reg [ENTRY_W-1:0] queue [0:15];
    reg [4:0]         wr_ptr, rd_ptr;

    always @(posedge clk) begin
        if (push && !full)
            queue[wr_ptr[3:0]] <= {push_kind, push_target, push_addr, push_data,
                                   push_index, push_last, push_serial};
    end

    // the head entry is registered, so it is valid one cycle after the
    // pointers have settled and never in the cycle after a pop
    reg [ENTRY_W-1:0] head;
    reg               head_valid;
    wire              pop;

    always @(posedge clk) begin
        head       <= queue[rd_ptr[3:0]];
        head_valid <= (wr_ptr != rd_ptr) && !pop && !rst_sync;
    end

    wire [1:0]  head_kind   = head[73:72];
    wire [1:0]  head_target = head[71:70];
    wire [19:0] head_addr   = head[69:50];
    wire [35:0] head_data   = head[49:14];
    wire [4:0]  head_index  = head[13:9];
    wire        head_last   = head[8];
    wire [7:0]  head_serial = head[7:0];

    wire empty = (wr_ptr == rd_ptr);

    assign full = rst_sync || (wr_ptr == {~rd_ptr[4], rd_ptr[3:0]});

    // four-phase handshake. These registers have no reset: a request that
    // is outstanding at a reset is carried through to the falling acknowledge.
    localparam HS_IDLE = 2'd0, HS_RAISE = 2'd1, HS_WAIT_ACK = 2'd2, HS_WAIT_RELEASE = 2'd3;

    reg  [1:0]  hs_state;
    reg  [1:0]  hs_target;
    reg         hs_done;
    reg         hs_abort;
    reg  [35:0] hs_rdata;
    reg         start;
    wire [2:0]  ack_sync;

    initial begin
        hs_state = HS_IDLE;
        ta_req   = 3'd0;
        hs_done  = 1'b0;
        hs_abort = 1'b0;
    end

    mfib_sync #(.WIDTH(3)) sync_ack (.clk(clk), .d(ta_ack), .q(ack_sync));

    always @(posedge clk) begin
        hs_done <= 1'b0;
        case (hs_state)
            HS_IDLE:
                if (start) begin
                    hs_target <= head_target;
                    ta_write  <= (head_kind == KIND_WRITE);
                    ta_addr   <= head_addr;
                    ta_wdata  <= head_data;
                    hs_state  <= HS_RAISE;
                end
            HS_RAISE: begin
                ta_req   <= 3'b001 << hs_target;
                hs_state <= HS_WAIT_ACK;
            end
            HS_WAIT_ACK:
                if (ack_sync[hs_target]) begin
                    hs_abort <= ta_abort[hs_target];
                    hs_rdata <= ta_rdata[36*hs_target +: 36];
                    ta_req   <= 3'd0;
                    hs_state <= HS_WAIT_RELEASE;
                end
            default:
                if (!ack_sync[hs_target]) begin
                    hs_done  <= 1'b1;
                    hs_state <= HS_IDLE;
                end
        endcase
    end

    // dispatch, one entry at a time in queue order
    localparam D_IDLE = 2'd0, D_WAIT = 2'd1, D_RESULT = 2'd2;

    reg [1:0] state;
    reg       read_pending;

    assign pop = (state == D_IDLE) && head_valid && hs_state == HS_IDLE && !start;

    // the result fields follow the head until it is taken
    always @(posedge clk) begin
        if (state == D_IDLE) begin
            res_index  <= head_index;
            res_last   <= head_last;
            res_serial <= head_serial;
            res_data   <= 36'd0;
        end else if (state == D_WAIT && hs_done) begin
            res_data <= hs_abort ? 36'd0 : hs_rdata;
        end
    end

    always @(posedge clk) begin
        if (rst_sync) begin
            wr_ptr       <= 5'd0;
            rd_ptr       <= 5'd0;
            state        <= D_IDLE;
            start        <= 1'b0;
            drain_start  <= 1'b0;
            abort_flag   <= 1'b0;
            aborted      <= 8'd0;
            completed    <= 16'd0;
            res_valid    <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            start       <= 1'b0;
            drain_start <= 1'b0;

            if (push && !full)
                wr_ptr <= wr_ptr + 5'd1;

            case (state)
                D_IDLE:
                    if (pop) begin
                        rd_ptr <= rd_ptr + 5'd1;
                        if (head_kind == KIND_DRAIN) begin
                            drain_start <= 1'b1;
                        end else if (head_kind == KIND_CLEAR) begin
                            // TABLE_CTRL waits its turn, so accesses queued
                            // behind an aborted one are discarded before it
                            abort_flag <= 1'b0;
                            aborted    <= 8'd0;
                        end else if (abort_flag) begin
                            // discarded without a handshake while the abort
                            // flag stands, so a commit never publishes a chunk
                            // that lost a word
                            if (aborted != 8'hFF)
                                aborted <= aborted + 8'd1;
                            if (head_kind == KIND_READ) begin
                                res_valid <= 1'b1;
                                state     <= D_RESULT;
                            end
                        end else begin
                            start        <= 1'b1;
                            read_pending <= (head_kind == KIND_READ);
                            state        <= D_WAIT;
                        end
                    end
                D_WAIT:
                    if (hs_done) begin
                        if (hs_abort) begin
                            abort_flag <= 1'b1;
                            if (aborted != 8'hFF)
                                aborted <= aborted + 8'd1;
                        end else begin
                            completed <= completed + 16'd1;
                        end
                        if (read_pending) begin
                            res_valid <= 1'b1;
                            state     <= D_RESULT;
                        end else begin
                            state <= D_IDLE;
                        end
                    end
                default:
                    if (res_done) begin
                        res_valid <= 1'b0;
                        state     <= D_IDLE;
                    end
            endcase
        end
    end

    assign busy = !empty || (state != D_IDLE) || (hs_state != HS_IDLE) || start;

endmodule

`default_nettype wire
