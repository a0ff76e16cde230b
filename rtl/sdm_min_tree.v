module sdm_min_tree #(
  parameter INPUTS = 4,
  parameter WIDTH  = 11
) (
  input  wire [INPUTS*WIDTH-1:0] keys,
  output wire [WIDTH-1:0]        least
);

  // entries on a level, each level pairs the one below and passes an odd one up
  function integer count;
    input integer inputs;
    input integer level;
    integer l;
    begin
      count = inputs;
      for (l = 0; l < level; l = l + 1)
        count = (count + 1) / 2;
    end
  endfunction

  // position of a level's first entry in the node array
  function integer offset;
    input integer inputs;
    input integer level;
    integer l;
    begin
      offset = 0;
      for (l = 0; l < level; l = l + 1)
        offset = offset + count(inputs, l);
    end
  endfunction

  function integer depth;
    input integer inputs;
    begin
      depth = 0;
      while (count(inputs, depth) > 1)
        depth = depth + 1;
    end
  endfunction

  localparam LEVELS = depth(INPUTS);
  localparam NODES = offset(INPUTS, LEVELS + 1);

  wire [NODES*WIDTH-1:0] node;

  assign node[INPUTS*WIDTH-1:0] = keys;

  genvar level;
  genvar k;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : stage
      for (k = 0; k < count(INPUTS, level); k = k + 1) begin : entry
        localparam BELOW = offset(INPUTS, level - 1) + 2 * k;
        localparam HERE = offset(INPUTS, level) + k;

        if (2 * k + 1 < count(INPUTS, level - 1)) begin : pair
          sdm_min_node #(
            .WIDTH (WIDTH)
          ) u_node (
            .a     (node[BELOW*WIDTH +: WIDTH]),
            .b     (node[(BELOW+1)*WIDTH +: WIDTH]),
            .least (node[HERE*WIDTH +: WIDTH])
          );
        end else begin : single
          assign node[HERE*WIDTH +: WIDTH] = node[BELOW*WIDTH +: WIDTH];
        end
      end
    end
  endgenerate

  assign least = node[(NODES-1)*WIDTH +: WIDTH];

endmodule
