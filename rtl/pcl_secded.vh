// Hsiao (64,57) column masks

// Payload bit d gets the d-th 7-bit value of odd weight three or more, in
// ascending order, and check bit c gets the single bit c. The mask of check
// bit c marks every stored bit whose column has bit c set.
function [63:0] secded_mask;
    input integer check;
    integer value;
    integer weight;
    integer bit_index;
    integer payload_bit;
    begin
        secded_mask = 64'd0;
        payload_bit = 0;
        for (value = 0; value < 128; value = value + 1) begin
            weight = 0;
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
                weight = weight + ((value >> bit_index) & 1);
            if (weight >= 3 && (weight % 2) == 1) begin
                if (((value >> check) & 1) != 0)
                    secded_mask[payload_bit] = 1'b1;
                payload_bit = payload_bit + 1;
            end
        end
        secded_mask[57 + check] = 1'b1;
    end
endfunction
