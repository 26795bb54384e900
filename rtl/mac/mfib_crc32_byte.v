`default_nettype none

module mfib_crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    // reflected ethernet polynomial, least significant bit first
    integer i;
    always @* begin
        crc_out = crc_in;
        for (i = 0; i < 8; i = i + 1)
            crc_out = {1'b0, crc_out[31:1]} ^ ((crc_out[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end

endmodule

`default_nettype wire
