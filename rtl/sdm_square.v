module sdm_square (
  input  wire [8:0]  difference,
  output wire [15:0] square
);

  // a negative difference is squared in ones' complement and the missing
  // 2 x magnitude + 1 is added as one more row, so no incrementer sits
  // ahead of the sum
  wire       negative = difference[8];
  wire [7:0] magnitude = difference[7:0] ^ {8{negative}};

  // folded partial products
  wire [16*9-1:0] rows;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : fold
      wire [15:0] upper = ({8'd0, magnitude} >> (i + 1)) << (2 * i + 2);
      wire [15:0] diagonal = 16'd1 << (2 * i);
      assign rows[16*i +: 16] = magnitude[i] ? (upper | diagonal) : 16'd0;
    end
  endgenerate

  assign rows[16*8 +: 16] = negative ? {7'd0, magnitude, 1'b1} : 16'd0;

  wire [15:0] sum = rows[0 +: 16] + rows[16 +: 16] + rows[32 +: 16]
                 + rows[48 +: 16] + rows[64 +: 16] + rows[80 +: 16]
                 + rows[96 +: 16] + rows[112 +: 16] + rows[128 +: 16];

  // a square is 0 or 1 modulo 4, so bit 1 is cleared for synthesis to see
  assign square = sum & 16'hfffd;

endmodule
