// Residue modulo 3 of an 8-bit value
module vlc_bitplane_mod3 (
    input  wire [7:0] value,
    output wire [1:0] residue
);

    wire [3:0] digit_sum;

    // base-4 digits, since 4 is 1 modulo 3
    assign digit_sum = {2'd0, value[1:0]} + {2'd0, value[3:2]} + {2'd0, value[5:4]} + {2'd0, value[7:6]};

    reg [1:0] folded;

    always @(*) begin
        case (digit_sum)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12: folded = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: folded = 2'd1;
            default: folded = 2'd2;
        endcase
    end

    assign residue = folded;

endmodule
