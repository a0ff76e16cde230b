function automatic integer level_of(input [1:0] code);
  case (code)
    2'd0: level_of = -72;
    2'd1: level_of = -24;
    2'd2: level_of = 24;
    default: level_of = 72;
  endcase
endfunction

function automatic [1:0] region_of(input [7:0] sample);
  integer value;
  value = $signed(sample);
  if (value <= -49)
    region_of = 2'd0;
  else if (value <= -1)
    region_of = 2'd1;
  else if (value <= 47)
    region_of = 2'd2;
  else
    region_of = 2'd3;
endfunction

function automatic [7:0] cell_of(input [31:0] symbol);
  cell_of = {region_of(symbol[31:24]), region_of(symbol[23:16]),
             region_of(symbol[15:8]), region_of(symbol[7:0])};
endfunction

function automatic [41:0] demap(input [31:0] symbol, input [255:0] word,
                                input [45:0] noise, input integer candidates);
  longint term [0:3][0:3];
  longint metric;
  longint set_min [0:6];
  longint clear_min [0:6];
  bit has_set [0:6];
  bit has_clear [0:6];
  longint difference;
  longint weight;
  longint value;
  integer scale;
  bit [15:0] slot;
  bit [41:0] result;

  // weighted terms
  for (int d = 0; d < 4; d++) begin
    weight = noise[10*d +: 10];
    for (int level = 0; level < 4; level++) begin
      difference = $signed(symbol[8*d +: 8]) - level_of(level[1:0]);
      value = (weight * difference * difference) >>> 10;
      term[d][level] = (value > 1023) ? 1023 : value;
    end
  end

  // candidate metrics and minima
  for (int b = 0; b < 7; b++) begin
    has_set[b] = 0;
    has_clear[b] = 0;
    set_min[b] = 0;
    clear_min[b] = 0;
  end
  for (int j = 0; j < candidates; j++) begin
    slot = word[16*j +: 16];
    if (slot[15]) begin
      metric = 0;
      for (int d = 0; d < 4; d++)
        metric += term[d][slot[2*d +: 2]];
      if (metric > 1023)
        metric = 1023;
      for (int b = 0; b < 7; b++) begin
        if (slot[8+b]) begin
          if (!has_set[b] || metric < set_min[b])
            set_min[b] = metric;
          has_set[b] = 1;
        end else begin
          if (!has_clear[b] || metric < clear_min[b])
            clear_min[b] = metric;
          has_clear[b] = 1;
        end
      end
    end
  end

  // llr forming
  scale = noise[45:40];
  for (int b = 0; b < 7; b++) begin
    if (!has_set[b])
      value = 31;
    else if (!has_clear[b])
      value = -31;
    else begin
      difference = set_min[b] - clear_min[b];
      if (scale == 0)
        value = difference;
      else
        value = (difference + (64'sd1 <<< (scale - 1))) >>> scale;
      if (value > 31)
        value = 31;
      if (value < -31)
        value = -31;
    end
    result[6*b +: 6] = value[5:0];
  end
  demap = result;
endfunction
