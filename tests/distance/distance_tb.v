`timescale 1ns/1ps

module distance_tb;

  reg  [7:0]   sample;
  reg  [9:0]   weight;
  wire [107:0] digits;
  wire [39:0]  terms;

  sdm_distance u_distance (
    .sample (sample),
    .digits (digits)
  );

  genvar level_code;
  generate
    for (level_code = 0; level_code < 4; level_code = level_code + 1) begin : weighted
      sdm_weighted_term u_weighted_term (
        .weight (weight),
        .digits (digits[27*level_code +: 27]),
        .term   (terms[10*level_code +: 10])
      );
    end
  endgenerate

  integer r;
  integer w;
  integer code;
  integer level;
  integer exact;
  integer expected;
  integer checked;
  integer failures;

  initial begin
    checked = 0;
    failures = 0;

    // every sample, every weight and every level
    for (r = -128; r < 128; r = r + 1) begin
      for (w = 0; w < 1024; w = w + 1) begin
        sample = r;
        weight = w;
        #1;

        for (code = 0; code < 4; code = code + 1) begin
          level = 48 * code - 72;
          exact = (w * (r - level) * (r - level)) >>> 10;
          expected = exact > 1023 ? 1023 : exact;
          checked = checked + 1;

          if (terms[10*code +: 10] !== expected) begin
            failures = failures + 1;
            if (failures <= 10)
              $display("mismatch: sample %0d weight %0d level %0d term %0d expected %0d",
                       r, w, level, terms[10*code +: 10], expected);
          end
        end
      end
    end

    $display("checked %0d terms, %0d mismatches", checked, failures);
    if (failures == 0 && checked == 1048576)
      $display("DISTANCE PASS");
    else
      $display("DISTANCE FAIL");
    $finish;
  end

endmodule
