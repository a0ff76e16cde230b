module sdm_assembly (
  input  wire [159:0] terms,
  input  wire [7:0]   index,
  output wire [9:0]   metric
);

  // one term per dimension, picked by its level code
  wire [39:0] picked;

  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : dimension
      wire [1:0] code = index[2*d +: 2];
      wire [39:0] choices = terms[40*d +: 40];
      assign picked[10*d +: 10] = choices[10*code +: 10];
    end
  endgenerate

  wire [11:0] sum = {2'b00, picked[9:0]} + {2'b00, picked[19:10]}
                  + {2'b00, picked[29:20]} + {2'b00, picked[39:30]};

  assign metric = (|sum[11:10]) ? 10'h3ff : sum[9:0];

endmodule
