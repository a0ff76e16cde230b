module sdm_weighted_term (
  input  wire [9:0]  weight,
  input  wire [26:0] digits,
  output wire [9:0]  term
);

  // booth rows d(k) x w x 4^k. The usual constant bits stand in for each row's sign extension,
  // and the +1 of a negated row sits in the two free bits below the next row.
  wire [25:0] rows [0:8];

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : row
      wire        one = digits[3*k];
      wire        two = digits[3*k+1];
      wire        negative = digits[3*k+2];
      wire [10:0] magnitude = one ? {1'b0, weight} : (two ? {weight, 1'b0} : 11'd0);
      wire [11:0] field = {1'b0, magnitude} ^ {12{negative}};

      if (k == 0) begin : first
        assign rows[k] = {12'd0, ~field[11], field[11], field[11], field[10:0]};
      end else begin : other
        wire [27:0] shifted = {1'b1, ~field[11], field[10:0], 1'b0, digits[3*k-1]} << (2 * k - 2);

        assign rows[k] = shifted[25:0];
      end
    end
  endgenerate

  // nine rows to two in four carry-save levels, then one carry-propagate adder
  wire [25:0] sum [0:6];
  wire [25:0] carry [0:6];

  sdm_csa u_csa_0 (
    .a     (rows[0]),
    .b     (rows[1]),
    .c     (rows[2]),
    .sum   (sum[0]),
    .carry (carry[0])
  );

  sdm_csa u_csa_1 (
    .a     (rows[3]),
    .b     (rows[4]),
    .c     (rows[5]),
    .sum   (sum[1]),
    .carry (carry[1])
  );

  sdm_csa u_csa_2 (
    .a     (rows[6]),
    .b     (rows[7]),
    .c     (rows[8]),
    .sum   (sum[2]),
    .carry (carry[2])
  );

  sdm_csa u_csa_3 (
    .a     (sum[0]),
    .b     (carry[0]),
    .c     (sum[1]),
    .sum   (sum[3]),
    .carry (carry[3])
  );

  sdm_csa u_csa_4 (
    .a     (carry[1]),
    .b     (sum[2]),
    .c     (carry[2]),
    .sum   (sum[4]),
    .carry (carry[4])
  );

  sdm_csa u_csa_5 (
    .a     (sum[3]),
    .b     (carry[3]),
    .c     (sum[4]),
    .sum   (sum[5]),
    .carry (carry[5])
  );

  sdm_csa u_csa_6 (
    .a     (sum[5]),
    .b     (carry[5]),
    .c     (carry[4]),
    .sum   (sum[6]),
    .carry (carry[6])
  );

  // every product is below 2^26, so the sum modulo 2^26 is exact
  wire [25:0] product = sum[6] + carry[6];
  wire        overflow = |product[25:20];

  assign term = overflow ? 10'h3ff : product[19:10];

endmodule
