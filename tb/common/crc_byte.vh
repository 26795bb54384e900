    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1) begin
                if (crc_byte[0] ^ data[k])
                    crc_byte = (crc_byte >> 1) ^ 32'hEDB88320;
                else
                    crc_byte = crc_byte >> 1;
            end
        end
    endfunction
