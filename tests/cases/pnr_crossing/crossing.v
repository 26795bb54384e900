module crossing #(
    parameter GRAY_DELAY = 0,
    parameter DATA_DELAY = 0,
    parameter STRAY = 0,
    parameter REQUEST_STAGES = 2,
    parameter REQUEST_LOGIC = 0,
    parameter GRAY_TAP = 0
) (
    input  wire clk_fast,
    input  wire clk_slow,
    input  wire d,
    output reg  q_fast,
    output reg  q_slow
);

    // gray count on the fast clock
    reg        enable;
    reg  [3:0] count = 4'd0;
    reg  [3:0] gray = 4'd0;
    wire [3:0] count_next = count + 4'd1;

    always @(posedge clk_fast) begin
        enable <= d;
        if (enable) begin
            count <= count_next;
            gray  <= count_next ^ (count_next >> 1);
        end
    end

    // count into the slow clock
    wire [3:0] gray_late;
    (* async_reg = "true" *) reg [3:0] gray_meta, gray_slow;

    chain #(.WIDTH(4), .LENGTH(GRAY_DELAY)) gray_chain (.in(gray), .out(gray_late));

    always @(posedge clk_slow) begin
        gray_meta <= gray_late;
        gray_slow <= gray_meta;
    end

    // handshake back to the fast clock, data set a cycle before the request
    reg [1:0] phase = 2'd0;
    reg       request = 1'b0;
    reg [7:0] data = 8'd0;

    always @(posedge clk_slow) begin
        phase   <= phase + 2'd1;
        request <= (phase == 2'd1) || (phase == 2'd2);
        if (phase == 2'd0)
            data <= data + {gray_slow, gray_slow};
    end

    wire [7:0] data_late;
    (* async_reg = "true" *) reg request_meta, request_second;
    reg       flip = 1'b0;
    reg       request_last;
    reg [7:0] taken;

    chain #(.WIDTH(8), .LENGTH(DATA_DELAY)) data_chain (.in(data), .out(data_late));

    // the request through two stages, through one, or with logic between
    // the two
    wire request_seen = (REQUEST_STAGES == 1) ? request_meta : request_second;

    always @(posedge clk_fast) begin
        flip           <= flip ^ enable;
        request_meta   <= request;
        request_second <= REQUEST_LOGIC ? request_meta ^ flip : request_meta;
        request_last   <= request_seen;
        if (request_seen && !request_last)
            taken <= data_late;
        q_fast <= ^taken;
    end

    // a register taken straight into the slow clock, which no table lists,
    // and a second load on a first stage of the gray count. The load starts
    // at one, so that synthesis does not merge it with the second stage.
    reg stray_slow;
    reg gray_tap = 1'b1;

    always @(posedge clk_slow) begin
        stray_slow <= count[0];
        gray_tap   <= gray_meta[0];
        q_slow     <= ^data ^ (STRAY ? stray_slow : 1'b0) ^ (GRAY_TAP ? gray_tap : 1'b0);
    end

endmodule

module chain #(
    parameter WIDTH = 1,
    parameter LENGTH = 0
) (
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    genvar i, j;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            wire [LENGTH:0] tap;

            assign tap[0] = in[i];
            for (j = 0; j < LENGTH; j = j + 1) begin : stages
                (* keep *) LUT4 #(.INIT(16'hAAAA)) cell (.A(tap[j]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[j + 1]));
            end
            assign out[i] = tap[LENGTH];
        end
    endgenerate

endmodule
