// random table words and noise words
function automatic bit [255:0] random_word();
  bit [15:0] slot;
  int style;
  bit [6:0] force_set;
  bit [6:0] force_clear;
  style = rand_range(0, 9);
  force_set = rand32() & rand32();
  force_clear = rand32() & rand32() & ~force_set;
  for (int j = 0; j < 16; j++) begin
    slot = rand32();
    case (style)
      0: slot[15] = (j < CANDIDATES) ? 1'b0 : slot[15];
      1: slot[15] = (rand_range(0, 9) == 0);
      2: begin
        slot[15] = 1'b1;
        slot[14:8] = (slot[14:8] | force_set) & ~force_clear;
      end
      default: slot[15] = (rand_range(0, 99) < 55);
    endcase
    random_word[16*j +: 16] = slot;
  end
endfunction

function automatic bit [9:0] random_weight();
  case (rand_range(0, 9))
    0: random_weight = 10'd0;
    1: random_weight = 10'd1023;
    2, 3, 4: random_weight = rand32() % 64;
    5, 6: random_weight = rand32() % 256;
    default: random_weight = rand32();
  endcase
endfunction

function automatic bit [45:0] random_noise();
  bit [5:0] scale;
  case (rand_range(0, 19))
    0, 1: scale = 0;
    2, 3, 4: scale = rand_range(7, 10);
    5, 6, 7: scale = rand_range(11, 63);
    default: scale = rand_range(1, 6);
  endcase
  random_noise = {scale, random_weight(), random_weight(), random_weight(), random_weight()};
endfunction

function automatic bit [45:0] noise_word(input int weight, input int scale);
  noise_word = {6'(scale), 10'(weight), 10'(weight), 10'(weight), 10'(weight)};
endfunction

function automatic bit [15:0] candidate(input bit [7:0] index, input bit [6:0] label);
  candidate = {1'b1, label, index};
endfunction

// every symbol the same cell
function automatic bit [255:0] same_symbols(input bit [31:0] symbol);
  for (int s = 0; s < 8; s++)
    same_symbols[32*s +: 32] = symbol;
endfunction

task automatic measure_command(output int write_cycles, output int read_cycles);
  bit [11:0] id;
  bit [255:0] word;
  bit [1:0] resp;
  bus_drain();
  load_cell(8'h40, 8'hff, standard_word[8'h40]);
  id = next_bus_id - 1;
  bus_wait(id);
  write_cycles = int'(bus_end_edge[id] - bus_start_edge[id]);
  read_cell(3'd0, 8'h40, word, resp);
  id = next_bus_id - 9;
  read_cycles = int'(bus_end_edge[id] - bus_start_edge[id]);
  $display("table write holds the bus %0d cycles, table read %0d", write_cycles, read_cycles);
endtask

// sustained full-rate traffic over the standard tables
task automatic test_workload();
  bit [7:0] cells [$];
  real traffic_start;
  real traffic_end;
  start_run();
  for (int cell_index = 0; cell_index < 256; cell_index++)
    cells.push_back(cell_index[7:0]);
  load_standard(cells);
  load_noise_default();
  bus_drain();
  check_cell(3'd5, 8'h5a);
  check_noise(5'd7);
  cell_pool = cells;
  use_all_slots();

  set_run(1);
  wait_core(8);
  count_deliveries = 1;
  traffic_start = $realtime;
  traffic_mode = TRAFFIC_FULL;
  wait_core(4000);
  traffic_mode = TRAFFIC_OFF;
  traffic_end = $realtime;
  wait_flights();
  count_deliveries = 0;
  set_run(0);
  wait_ready();

  if (deliveries == 0)
    fail("workload delivered nothing");
  else
    $display("FIGURE symbols_per_cycle %0.3f", 8.0 * deliveries / real'(delivery_last - delivery_first + 1));
  $display("FIGURE traffic_start_ns %0.1f", traffic_start);
  $display("FIGURE traffic_end_ns %0.1f", traffic_end);
  report_latency();
endtask

// random tables, lanes differing by masked writes, and random gaps
task automatic test_random();
  bit [7:0] cells [$];
  bit [255:0] word;
  bit [7:0] mask;
  start_run();
  pick_cells(40, cells);
  foreach (cells[i]) begin
    word = (i % 2) ? random_word() : standard_word[cells[i]];
    load_cell(cells[i], 8'hff, word);
    repeat (rand_range(1, 3)) begin
      for (int chunk = 0; chunk < 8; chunk++)
        if (rand32() % 2)
          word[32*chunk +: 32] = random_word() >> (32 * chunk);
      mask = rand32();
      if (mask == 0)
        mask = 8'h81;
      load_cell(cells[i], mask, word);
    end
  end
  for (int slot = 0; slot < 32; slot++)
    write_noise(slot[4:0], random_noise());
  bus_drain();
  for (int lane = 0; lane < 8; lane++)
    check_cell(lane[2:0], cells[lane]);
  check_noise(5'd3);
  check_noise(5'd30);

  cell_pool = cells;
  use_all_slots();
  boundary_percent = 15;
  near_percent = 15;
  valid_percent = 70;
  traffic_mode = TRAFFIC_RANDOM;
  wait_core(30);
  set_run(1);
  wait_core(1200);
  set_run(0);
  wait_hclk(rand_range(4, 12));
  set_run(1);
  wait_core(1200);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  report_latency();
endtask

// boundaries, saturation, empty hypotheses, extreme scales, unused slots, lattice order
logic [387:0] vector_line [0:1023];

task automatic check_vectors(input string path, input int candidates);
  int count;
  int bad;
  bit [41:0] result;
  bit [4:0] slot;
  for (int i = 0; i < 1024; i++)
    vector_line[i] = '1;
  $readmemh(path, vector_line);
  count = 0;
  bad = 0;
  for (int i = 0; i < 1024; i++) begin
    if (vector_line[i] == '1)
      break;
    count = count + 1;
    slot = vector_line[i][352:348];
    result = demap(vector_line[i][387:356], vector_line[i][347:92], vector_line[i][89:44], candidates);
    if (result != vector_line[i][41:0] || vector_line[i][43:42] != 0) begin
      bad = bad + 1;
      if (bad <= 5)
        fail($sformatf("%s line %0d: samples %s, bench model gives%s, file gives%s", path, i, 
                       symbol_text(vector_line[i][387:356]), llr_text(result), llr_text(vector_line[i][41:0])));
    end
    if (vector_line[i][91:44] != noise_default[slot])
      fail($sformatf("%s line %0d: noise word differs from slot %0d of noise_default.hex", path, i, slot));
  end
  if (count == 0)
    fail($sformatf("%s is missing or empty", path));
  else
    $display("%s: %0d vectors, %0d differ from the bench model at %0d candidates", path, count, bad, candidates);
endtask

task automatic test_edges();
  bit [7:0] cells [$];
  bit [255:0] words [0:9];
  bit [255:0] word;
  bit [45:0] noise [0:31];
  bit [41:0] result;
  bit [31:0] r1_symbol;
  bit [31:0] r4_symbol;
  bit [6:0] lone_label;
  bit [255:0] symbols;
  longint clock_edge;
  int style;

  check_vectors("tests/cases/vectors.hex", CANDIDATES);
  check_vectors("tests/cases/vectors_c16.hex", 16);
  start_run();

  // noise slots: directed cases, saturation, zero weights, every kind of scale
  noise[0] = noise_word(256, 5);
  noise[1] = noise_word(16, 4);
  noise[2] = noise_word(1023, 0);
  noise[3] = noise_word(1023, 4);
  noise[4] = noise_word(0, 0);
  noise[5] = noise_word(0, 7);
  noise[6] = noise_word(1023, 11);
  noise[7] = {6'd63, random_weight(), random_weight(), random_weight(), random_weight()};
  noise[8] = {6'd12, 10'd1023, 10'd0, 10'd1, 10'd512};
  noise[9] = {6'd20, 10'd40, 10'd300, 10'd1023, 10'd7};
  noise[10] = noise_word(700, 31);
  noise[11] = noise_word(3, 32);
  noise[12] = noise_word(1023, 62);
  noise[13] = {6'd1, 10'd1, 10'd2, 10'd3, 10'd4};
  noise[14] = {6'd2, 10'd512, 10'd1, 10'd0, 10'd1023};
  noise[15] = noise_word(64, 3);
  for (int slot = 16; slot < 26; slot++)
    noise[slot] = {6'(slot - 16), random_weight(), random_weight(), random_weight(), random_weight()};
  for (int slot = 26; slot < 32; slot++)
    noise[slot] = random_noise();
  for (int slot = 0; slot < 32; slot++)
    write_noise(slot[4:0], noise[slot]);

  // special words
  lone_label = 7'h55;
  words[0] = 0;
  words[0][15:0] = candidate(8'haa, 7'h00);
  words[0][16*13 +: 16] = candidate(8'ha9, 7'h01);
  words[1] = rand256() & {16{16'h7fff}};
  words[1][15:0] = candidate(8'he2, lone_label);
  words[2] = 0;
  words[2][15:0] = candidate(8'he2, 7'h00);
  words[2][31:16] = candidate(8'h8b, 7'h7f);
  words[3] = rand256() & {16{16'h7fff}};
  words[4] = rand256();
  for (int j = 0; j < 16; j++)
    words[4][16*j + 15] = (j >= CANDIDATES);
  words[5] = rand256() | {16{16'h8000}};
  for (int j = 0; j < 16; j++)
    words[5][16*j + 8 +: 7] = (words[5][16*j + 8 +: 7] | 7'h04) & ~7'h20;
  words[6] = 0;
  for (int j = 0; j < 16; j++)
    words[6][16*j +: 16] = candidate(8'h1b, 7'(rand32()));
  words[7] = 0;
  for (int j = 0; j < 16; j++)
    words[7][16*j +: 16] = candidate(8'(rand32()), 7'(j * 9));

  // slot-13 and lattice-order cases, computed by hand
  r1_symbol = {8'd24, 8'd24, 8'd24, 8'd24};
  result = demap(r1_symbol, words[0], noise[0], CANDIDATES);
  if (CANDIDATES <= 13 && result != {7{6'd31}})
    fail($sformatf("bench model gives%s for the slot-13 case, expected +31 for every bit", llr_text(result)));
  result = demap(r1_symbol, words[0], noise[0], 16);
  if (result[5:0] != 6'd18)
    fail($sformatf("bench model gives LLR(0) %0d for the slot-13 case at 16 candidates, expected 18",
                   $signed(result[5:0])));
  r4_symbol = {8'd72, 8'd24, -8'd72, 8'd24};
  if (cell_of(r4_symbol) != 8'he2)
    fail("bench: the lattice-order case does not address cell 0xe2");
  result = demap(r4_symbol, words[2], noise[1], CANDIDATES);
  if (result != {7{6'd23}})
    fail($sformatf("bench model gives%s for the lattice-order pair, expected +23 for every bit", llr_text(result)));
  result = demap(r4_symbol, words[1], noise[1], CANDIDATES);
  for (int b = 0; b < 7; b++)
    if ($signed(result[6*b +: 6]) != (lone_label[b] ? -31 : 31))
      fail($sformatf("bench model gives%s for the lone candidate", llr_text(result)));

  // cells 0xaa and 0xe2 carry the directed cases, the rest a word style per lane
  cells.push_back(8'haa);
  cells.push_back(8'he2);
  pick_cells(16, cells);
  for (int lane = 0; lane < 8; lane++) begin
    load_cell(8'haa, 8'(1 << lane), words[lane]);
    load_cell(8'he2, 8'(1 << lane), words[(lane + 2) % 8]);
  end
  for (int i = 2; i < cells.size(); i++)
    for (int lane = 0; lane < 8; lane++) begin
      style = (i + lane) % 10;
      if (style < 3)
        word = words[3 + style];
      else if (style < 5)
        word = words[6 + style - 3];
      else if (style == 5)
        word = standard_word[cells[i]];
      else
        word = random_word();
      load_cell(cells[i], 8'(1 << lane), word);
    end
  bus_drain();
  check_cell(3'd0, 8'haa);
  check_cell(3'd2, 8'he2);
  check_noise(5'd8);

  cell_pool = cells;
  use_all_slots();
  set_run(1);
  wait_core(8);

  // directed cases first, one group each with gaps
  clock_edge = core_edges + 2;
  send_group(clock_edge, same_symbols(r1_symbol), 5'd0);
  send_group(clock_edge + 3, same_symbols(r4_symbol), 5'd1);
  for (int slot = 0; slot < 32; slot++) begin
    symbols = 0;
    for (int s = 0; s < 8; s++)
      symbols[32*s +: 32] = (s % 2) ? r1_symbol : r4_symbol;
    send_group(clock_edge + 5 + slot, symbols, slot[4:0]);
  end
  wait_directed();

  // boundary samples at full rate
  boundary_percent = 70;
  traffic_mode = TRAFFIC_FULL;
  wait_core(1200);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  report_latency();
endtask

// single groups after gaps of 1 to 20 cycles
task automatic send_with_gaps(input longint first_edge, input int gaps [$]);
  longint clock_edge;
  clock_edge = first_edge;
  foreach (gaps[i]) begin
    send_group(clock_edge, random_symbols(), slot_pool[rand_range(0, 31)]);
    clock_edge = clock_edge + gaps[i] + 1;
  end
  send_group(clock_edge, random_symbols(), slot_pool[rand_range(0, 31)]);
  wait_directed();
  wait_flights();
endtask

task automatic test_gaps();
  bit [7:0] cells [$];
  int gaps [$];
  longint release_edge;
  start_run();
  pick_cells(24, cells);
  load_standard(cells);
  load_noise_default();
  bus_drain();
  cell_pool = cells;
  use_all_slots();
  for (int gap = 1; gap <= 20; gap++)
    gaps.push_back(gap);
  for (int gap = 20; gap >= 1; gap--)
    gaps.push_back(gap);
  for (int i = 0; i < 20; i++)
    gaps.push_back(rand_range(1, 20));

  // right after RUN rises
  set_run(1);
  send_with_gaps(core_edges + 2, gaps);

  // right after a core reset, with RUN still 1
  wait_core(3);
  core_reset_fall();
  wait_core(5);
  core_reset_rise();
  release_edge = core_edges;
  send_group(release_edge + 6, random_symbols(), 5'd4);
  send_with_gaps(release_edge + 7, gaps);

  // after RUN rises again
  set_run(0);
  wait_ready();
  set_run(1);
  for (int i = gaps.size() - 1; i > 0; i--) begin
    int other;
    int swap;
    other = rand_range(0, i);
    swap = gaps[i];
    gaps[i] = gaps[other];
    gaps[other] = swap;
  end
  send_with_gaps(core_edges + 3, gaps);
  set_run(0);
  wait_ready();
  report_latency();
endtask

// access rules of every register
task automatic check_read(input bit [11:0] addr, input bit [31:0] expected, input string what);
  bit [31:0] value;
  read_reg(addr, value);
  if (value != expected)
    fail($sformatf("%s read 0x%08h, expected 0x%08h", what, value, expected));
endtask

task automatic check_capture(input bit [255:0] expected, input string what);
  for (int i = 0; i < 8; i++)
    check_read(CAPTURE + 12'(4 * i), expected[32*i +: 32], $sformatf("CAPTURE%0d %s", i, what));
  capture_shadow = expected;
endtask

task automatic capture_noise(input bit [4:0] slot, input string what);
  bit [11:0] id;
  bit [1:0] resp;
  run_command(command_word(2'd2, {3'd0, slot}, 8'h00, 3'd0), OKAY, 0, resp, id);
  check_capture({210'd0, noise_shadow[slot]}, $sformatf("after a noise read of slot %0d %s", slot, what));
endtask

task automatic capture_table(input bit [2:0] lane, input bit [7:0] cell_index, input string what);
  bit [11:0] id;
  bit [1:0] resp;
  run_command(command_word(2'd1, cell_index, 8'h00, lane), OKAY, 0, resp, id);
  check_capture(table_shadow[lane][cell_index],
                $sformatf("after a table read of table %0d cell 0x%02h %s", lane, cell_index, what));
endtask

task automatic test_registers();
  bit [11:0] id;
  bit [11:0] first;
  bit [31:0] value;
  bit [255:0] word;
  bit [255:0] previous;
  bit [255:0] expected [0:7];
  bit [1:0] resp;
  bit [45:0] noise;
  bit [11:0] unmapped [$];

  // first cycle after the power-on hresetn
  bus_push(1, CTRL, 32'h1, OKAY, first);
  bus_push(0, CTRL, 32'h0, OKAY, id);
  bus_wait(id);
  if (bus_start_edge[first] != fabric_release_edge)
    fail($sformatf("CTRL write sampled %0d cycles after hresetn rose, expected at once",
                   bus_start_edge[first] - fabric_release_edge));
  if (bus_rdata[id] != 1)
    fail($sformatf("CTRL written in the first cycle after hresetn reads 0x%08h", bus_rdata[id]));
  set_run(0);
  start_run();

  // STATUS
  check_read(STATUS, 32'h1, "STATUS when idle");
  write_reg(STATUS, 32'hffff_ffff, ERROR);
  check_read(STATUS, 32'h1, "STATUS after a write to it");

  // CTRL, reserved bits
  write_reg(CTRL, 32'hffff_fffe);
  check_read(CTRL, 32'h0, "CTRL after writing 0xfffffffe");
  write_reg(CTRL, 32'hffff_ffff);
  check_read(CTRL, 32'h1, "CTRL after writing 0xffffffff");
  wait_hclk(12);
  check_read(STATUS, 32'h0, "STATUS with RUN 1");

  // refused at once while RUN is 1
  noise = noise_default[6][45:0];
  write_noise(5'd6, ~noise, ERROR);
  stage_word(rand256());
  bus_push(1, CMD, command_word(2'd0, 8'h33, 8'hff, 3'd0), ERROR, id, 1);
  bus_push(1, CMD, command_word(2'd1, 8'h33, 8'h00, 3'd2), ERROR, id, 1);
  bus_push(1, CMD, command_word(2'd2, 8'h06, 8'h00, 3'd0), ERROR, id, 1);
  write_reg(CTRL, 32'h0);
  bus_drain();
  wait_ready();

  // tables for the rest, and the noise word refused above
  load_cell(8'h33, 8'hff, standard_word[8'h33]);
  load_noise_default();
  bus_drain();
  check_noise(5'd6);
  check_cell(3'd1, 8'h33);

  // STAGE read back, in a burst
  word = rand256();
  stage_word(word);
  for (int i = 0; i < 8; i++)
    check_read(STAGE + 12'(4 * i), word[32*i +: 32], $sformatf("STAGE%0d", i));

  // CAPTURE is read only
  // the capture buffer has no reset: compare with what it holds, read over the bus
  read_capture(previous);
  capture_shadow = previous;
  for (int i = 0; i < 8; i++)
    write_reg(CAPTURE + 12'(4 * i), ~previous[32*i +: 32], ERROR);
  for (int i = 0; i < 8; i++)
    check_read(CAPTURE + 12'(4 * i), previous[32*i +: 32], $sformatf("CAPTURE%0d after a write to it", i));

  // CMD and NOISE are write only
  read_reg(CMD, value, ERROR);
  read_reg(NOISE, value, ERROR);
  read_reg(NOISE + 12'h004, value, ERROR);
  read_reg(NOISE + 12'h0fc, value, ERROR);

  // unmapped addresses
  unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h120, 12'h1fc, 12'h220, 12'h2fc, 12'h300, 12'h3fc,
               12'h500, 12'h7fc, 12'h800, 12'hffc};
  foreach (unmapped[i]) begin
    bus_push(1, unmapped[i], 32'h1, ERROR, id);
    bus_push(0, unmapped[i], 32'h0, ERROR, id);
  end
  bus_drain();
  check_read(CTRL, 32'h0, "CTRL after writes to unmapped addresses");

  // wrong sizes and unaligned addresses
  for (int size = 0; size < 8; size++)
    if (size != 2) begin
      bus_push(1, CTRL, 32'h1, ERROR, id, 0, size[2:0]);
      bus_push(0, STATUS, 32'h0, ERROR, id, 0, size[2:0]);
      bus_push(1, STAGE, 32'h1234_5678, ERROR, id, 0, size[2:0]);
    end
  bus_push(1, CTRL + 12'h1, 32'h1, ERROR, id);
  bus_push(1, CTRL + 12'h2, 32'h1, ERROR, id);
  bus_push(1, STAGE + 12'h2, 32'h1, ERROR, id);
  bus_push(0, STATUS + 12'h3, 32'h0, ERROR, id);
  bus_push(1, NOISE + 12'h3, 32'h1, ERROR, id);
  bus_push(1, CMD + 12'h1, command_word(2'd0, 8'h33, 8'hff, 3'd0), ERROR, id, 1);
  bus_drain();
  check_read(CTRL, 32'h0, "CTRL after refused writes");
  check_read(STAGE, word[31:0], "STAGE0 after refused writes");
  check_cell(3'd0, 8'h33);

  // reserved OP changes nothing
  // the capture buffer has no reset: compare with what it holds, read over the bus
  read_capture(previous);
  capture_shadow = previous;
  bus_push(1, CMD, command_word(2'd3, 8'h33, 8'hff, 3'd0), ERROR, id);
  bus_wait(id);
  read_capture(word);
  if (word != previous)
    fail("capture changed by a reserved OP");
  check_cell(3'd7, 8'h33);

  // table writes with several masks, every lane read back
  expected[0] = rand256();
  expected[1] = rand256();
  expected[2] = rand256();
  expected[3] = rand256();
  load_cell(8'hc5, 8'hff, expected[0]);
  load_cell(8'hc5, 8'h5a, expected[1]);
  load_cell(8'hc5, 8'h81, expected[2]);
  stage_word(expected[3]);
  bus_push(1, CMD, command_word(2'd0, 8'hc5, 8'h00, 3'd5), OKAY, id);
  stage_word(rand256());
  bus_push(1, CMD, 32'hfcf8_0000 | command_word(2'd0, 8'hc6, 8'h24, 3'd3), OKAY, id);
  table_shadow[2][8'hc6] = stage_shadow;
  table_shadow[5][8'hc6] = stage_shadow;
  table_known[2][8'hc6] = 1;
  table_known[5][8'hc6] = 1;
  bus_drain();
  for (int lane = 0; lane < 8; lane++)
    check_cell(lane[2:0], 8'hc5);
  check_cell(3'd2, 8'hc6);
  check_cell(3'd5, 8'hc6);

  // a read command with reserved bits set
  bus_push(1, CMD, 32'hfcf8_0000 | command_word(2'd1, 8'hc5, 8'hff, 3'd6), OKAY, id);
  bus_wait(id);
  read_capture(word);
  if (word != table_shadow[6][8'hc5])
    fail("table read with reserved command bits set returned the wrong word");

  // noise words, by halves, read back through the capture register
  noise = random_noise();
  write_noise(5'd5, noise);
  bus_drain();
  check_noise(5'd5);
  bus_push(1, NOISE + 12'h028, ~noise[31:0], OKAY, id);
  noise_shadow[5][31:0] = ~noise[31:0];
  bus_drain();
  check_noise(5'd5);
  bus_push(1, NOISE + 12'h02c, 32'hffff_c000 | {18'd0, ~noise[45:32]}, OKAY, id);
  noise_shadow[5][45:32] = ~noise[45:32];
  bus_drain();
  check_noise(5'd5);
  read_cell(3'd4, 8'hc5, word, resp);
  bus_push(1, CMD, command_word(2'd2, 8'he5, 8'hff, 3'd7), OKAY, id);
  bus_wait(id);
  read_capture(word);
  if (word != {210'd0, noise_shadow[5]})
    fail($sformatf("noise read of ADDR 0xe5 gave 0x%064h, expected slot 5", word));
  write_noise(5'd31, random_noise());
  bus_drain();
  check_noise(5'd31);
  check_noise(5'd0);

  // noise read and table read back to back, every capture register
  // every slice of the table word differs, so a fetch that is a slice short or late shows in the capture
  word = 256'hf7e6d5c4_b3a29180_6f5e4d3c_2b1a0908_e7d6c5b4_a3928170_5f4e3d2c_1b0a09f8;
  load_cell(8'h6b, 8'h08, word);
  noise = {6'd37, 10'h2c3, 10'h1a5, 10'h396, 10'h0f1};
  bus_push(1, NOISE + 12'h048, noise[31:0], OKAY, id);
  bus_push(1, NOISE + 12'h04c, 32'hffff_c000 | {18'd0, noise[45:32]}, OKAY, id);
  noise_shadow[9] = noise;
  noise_known[9] = 2'b11;
  bus_drain();
  capture_noise(5'd9, "before a table read");
  capture_table(3'd3, 8'h6b, "right after a noise read");
  capture_noise(5'd9, "right after a table read");
  capture_table(3'd3, 8'h6b, "right after a noise read, second time");

  // cycles that are not transfers
  bus_push(1, CTRL, 32'h1, OKAY, id, 0, 3'd2, NONSEQ, 1'b0, 1'b1);
  bus_push(1, CTRL, 32'h1, OKAY, id, 0, 3'd2, NONSEQ, 1'b1, 1'b1, 1'b1);
  bus_push(1, CTRL, 32'h1, OKAY, id, 0, 3'd2, BUSY_TRANS, 1'b1, 1'b1);
  bus_push(1, CTRL, 32'h1, OKAY, id, 0, 3'd2, IDLE_TRANS, 1'b1, 1'b1);
  bus_push(1, STAGE, 32'h1, OKAY, id, 0, 3'd2, BUSY_TRANS, 1'b1, 1'b1);
  bus_drain();
  check_read(CTRL, 32'h0, "CTRL after cycles that are not transfers");
  check_read(STAGE, stage_shadow[31:0], "STAGE0 after cycles that are not transfers");

  // ERROR followed at once by a transfer
  write_reg(STATUS, 32'h0, ERROR);
  write_reg(STAGE + 12'h01c, 32'hdead_beef);
  write_reg(CAPTURE, 32'h0, ERROR);
  check_read(STAGE + 12'h01c, 32'hdead_beef, "STAGE7 after an ERROR");
  stage_shadow[255:224] = 32'hdead_beef;

  // first cycle after a later hresetn: STAGE and CAPTURE survive it
  // the capture buffer has no reset: compare with what it holds, read over the bus
  read_capture(previous);
  capture_shadow = previous;
  wait_hclk(1);
  fabric_reset_request = 3;
  bus_push(1, STAGE + 12'h008, 32'h0bad_cafe, OKAY, first);
  bus_push(0, STAGE + 12'h008, 32'h0, OKAY, id);
  bus_push(1, CTRL, 32'h1, OKAY, id);
  bus_push(0, CTRL, 32'h0, OKAY, id);
  bus_wait(id);
  if (bus_start_edge[first] != fabric_release_edge)
    fail("STAGE write was not sampled in the first cycle after hresetn rose");
  if (bus_rdata[id] != 1)
    fail($sformatf("CTRL written after hresetn reads 0x%08h", bus_rdata[id]));
  if (bus_rdata[id - 2] != 32'h0bad_cafe)
    fail($sformatf("STAGE2 written after hresetn reads 0x%08h", bus_rdata[id - 2]));
  stage_shadow[95:64] = 32'h0bad_cafe;
  set_run(0);
  for (int i = 0; i < 8; i++)
    check_read(STAGE + 12'(4 * i), stage_shadow[32*i +: 32], $sformatf("STAGE%0d after hresetn", i));
  read_capture(word);
  if (word != previous)
    fail("capture changed by hresetn");
  wait_ready();
endtask

// wait until a CTRL write sent now would end a given part of a core cycle before the next core edge
task automatic align_ctrl_write(input real low, input real high, output real lead);
  real ending;
  bus_drain();
  forever begin
    @(bus_sampled);
    ending = $realtime + 0.1 + 2.0 * hclk_period;
    lead = core_period * $ceil(ending / core_period) - ending;
    if (lead >= low * core_period && lead < high * core_period)
      break;
  end
endtask

// a table command at once after RUN is set and cleared, with symbols on west_valid
task automatic pulse_then_command(input int phase, input bit [1:0] op, input bit [7:0] cell_index,
                                  inout int at_port);
  bit [11:0] id;
  bit [255:0] word;
  bit [255:0] previous;
  bit [1:0] resp;
  real lead;
  int cycles;
  string what;
  wait_ready();
  read_capture(previous);
  capture_shadow = previous;
  stage_word(rand256());
  align_ctrl_write(phase / 8.0, (phase + 1) / 8.0, lead);
  write_reg(CTRL, 32'h1);
  write_reg(CTRL, 32'h0);
  bus_push(1, CMD, command_word(op, cell_index, 8'hff, 3'(phase)), ERROR, id);
  bus_wait(id);
  cycles = int'(bus_end_edge[id] - bus_start_edge[id]);
  if (cycles > REFUSE_CYCLES)
    at_port = at_port + 1;
  if (op == 2'd0)
    what = $sformatf("table write of cell 0x%02h", cell_index);
  else
    what = $sformatf("table read of cell 0x%02h in table %0d", cell_index, phase);
  what = $sformatf("%s after a RUN pulse that rose %0.3f ns before a core edge", what, lead);
  $display("%s: %s after %0d cycles", what, resp_text(bus_resp[id]), cycles);

  // traffic before any other command, which must read the cells of its own symbols
  set_run(1);
  wait_core(40);
  set_run(0);
  wait_ready();

  read_capture(word);
  if (word != previous)
    fail($sformatf("%s: capture changed", what));
  for (int lane = 0; lane < 8; lane++) begin
    read_cell(lane[2:0], cell_index, word, resp);
    if (resp == OKAY && word != table_shadow[lane][cell_index])
      fail($sformatf("%s: table %0d changed to 0x%064h", what, lane, word));
  end
endtask

// RUN changes with symbols in flight, and commands right after them
task automatic test_run_change();
  bit [7:0] cells [$];
  bit [11:0] id;
  bit [255:0] word;
  bit [255:0] previous;
  bit [1:0] resp;
  int at_port;
  start_run();
  pick_cells(24, cells);
  load_standard(cells);
  load_noise_default();
  bus_drain();
  cell_pool = cells;
  use_all_slots();
  traffic_mode = TRAFFIC_FULL;
  wait_core(20);

  // stop and start in mid-traffic
  set_run(1);
  wait_core(150);
  set_run(0);
  wait_hclk(6);
  set_run(1);
  wait_core(100);
  set_run(0);
  wait_hclk(5);

  // RUN 1 for one and for two hclk cycles
  write_reg(CTRL, 32'h1);
  write_reg(CTRL, 32'h0);
  bus_drain();
  wait_hclk(6);
  write_reg(CTRL, 32'h1);
  write_reg(STAGE, 32'h0);
  write_reg(CTRL, 32'h0);
  bus_drain();
  wait_hclk(6);

  // RUN 1 for one cycle then a command, from idle at eight phases of the two clocks: the slave may
  // still see IDLE from before the pulse, and then the table port must refuse
  at_port = 0;
  for (int phase = 0; phase < 8; phase++)
    pulse_then_command(phase, (phase % 2) ? 2'd1 : 2'd0, cells[4 + phase], at_port);
  $display("run_change: %0d of 8 commands after a RUN pulse were answered by the table port", at_port);
  set_run(1);
  wait_core(60);

  // RUN 0 then a command at once, symbols in flight
  stage_word(rand256());
  write_reg(CTRL, 32'h0);
  bus_push(1, CMD, command_word(2'd0, cells[0], 8'hff, 3'd0), ERROR, id);
  bus_drain();
  wait_hclk(4);
  set_run(1);
  wait_core(60);
  write_reg(CTRL, 32'h0);
  write_noise(5'd3, ~noise_default[3][45:0], ERROR);
  bus_drain();
  wait_hclk(4);
  set_run(1);
  wait_core(60);
  // the capture buffer has no reset: compare with what it holds, read over the bus
  read_capture(previous);
  capture_shadow = previous;
  write_reg(CTRL, 32'h0);
  bus_push(1, CMD, command_word(2'd1, cells[1], 8'h00, 3'd3), ERROR, id);
  bus_drain();
  wait_hclk(4);
  set_run(1);
  wait_core(60);

  // RUN 1 then a command at once, from idle
  set_run(0);
  wait_ready();
  stage_word(rand256());
  write_reg(CTRL, 32'h1);
  bus_push(1, CMD, command_word(2'd0, cells[2], 8'hff, 3'd0), ERROR, id, 1);
  bus_drain();
  wait_core(100);
  set_run(0);
  wait_ready();
  write_reg(CTRL, 32'h1);
  write_noise(5'd4, ~noise_default[4][45:0], ERROR);
  bus_drain();
  wait_core(100);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();

  // nothing refused above may have changed
  read_capture(word);
  if (word != previous)
    fail("capture changed by a refused table read");
  for (int lane = 0; lane < 8; lane++) begin
    check_cell(lane[2:0], cells[0]);
    check_cell(lane[2:0], cells[2]);
  end
  check_noise(5'd3);
  check_noise(5'd4);
  report_latency();
endtask

// STATUS reads while the core reset changes
task automatic poll_status(input int count, input longint fall_edge, input longint rise_edge,
                           output bit seen_reset);
  bit [31:0] value;
  bit [11:0] id;
  longint clock_edge;
  seen_reset = 0;
  repeat (count) begin
    bus_push(0, STATUS, 32'h0, OKAY, id);
    bus_wait(id);
    value = bus_rdata[id];
    clock_edge = bus_start_edge[id];
    if (value[1])
      seen_reset = 1;
    if (core_in_reset && clock_edge >= fall_edge + 5 && !value[1])
      fail($sformatf("STATUS 0x%08h %0d hclk cycles after core_rst_n fell, CORE_RESET not set",
                     value, clock_edge - fall_edge));
    if (core_in_reset && clock_edge >= fall_edge + 6 && !value[0])
      fail($sformatf("STATUS 0x%08h %0d hclk cycles after core_rst_n fell, IDLE not set",
                     value, clock_edge - fall_edge));
    if (!core_in_reset && rise_edge >= 0 && clock_edge >= rise_edge + 7 && value[1])
      fail($sformatf("STATUS 0x%08h %0d hclk cycles after core_rst_n rose, CORE_RESET still set",
                     value, clock_edge - rise_edge));
  end
endtask

// cell and neighbours hold fully old or fully new words
task automatic check_outcome(input bit [7:0] cell_index, input bit [7:0] mask, input bit [255:0] new_word,
                             input bit [1:0] resp, input bit [7:0] other, input string what,
                             input bit never_done = 0);
  bit [255:0] word;
  bit [1:0] read_resp;
  int written;
  int kept;
  int first_lane;
  written = 0;
  kept = 0;
  first_lane = 0;
  for (int lane = 7; lane >= 0; lane--)
    if (mask[lane])
      first_lane = lane;
  for (int lane = 0; lane < 8; lane++) begin
    read_cell(lane[2:0], cell_index, word, read_resp);
    if (read_resp != OKAY)
      continue;
    if (mask[lane] && word == new_word)
      written = written + 1;
    else if (word == table_shadow[lane][cell_index])
      kept = kept + (mask[lane] ? 1 : 0);
    else
      fail($sformatf("%s: table %0d cell 0x%02h holds 0x%064h, neither old 0x%064h nor new 0x%064h",
                     what, lane, cell_index, word, table_shadow[lane][cell_index], new_word));
  end
  if (written != 0 && kept != 0)
    fail($sformatf("%s: cell 0x%02h written in %0d tables of the mask and not in %0d", what, cell_index, written, kept));
  if (resp == OKAY && written == 0)
    fail($sformatf("%s: command ended OKAY but cell 0x%02h was not written", what, cell_index));
  if (never_done && written != 0)
    fail($sformatf("%s: cell 0x%02h was written, but the request was still high when the table port left reset",
                   what, cell_index));
  if (never_done && resp != ERROR)
    fail($sformatf("%s: ended %s, but the request was still high when the table port left reset",
                   what, resp_text(resp)));
  if (written != 0)
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane])
        table_shadow[lane][cell_index] = new_word;
  check_cell(3'd0, other);
  check_cell(first_lane[2:0], other);
  check_cell(3'd7, other);
  check_cell(first_lane[2:0], cell_index - 8'd1);
  check_cell(first_lane[2:0], cell_index + 8'd1);
  if (written != 0)
    $display("%s: %s, written", what, resp_text(resp));
  else
    $display("%s: %s, not written", what, resp_text(resp));
endtask

task automatic core_reset_during_write(input int cycles, input int into, input real before_edge,
                                       input bit [7:0] cell_index);
  bit [7:0] mask;
  bit [255:0] word;
  bit [11:0] id;
  longint fall_edge;
  string what;
  mask = rand32();
  if (mask == 0)
    mask = 8'h18;
  word = rand256();
  stage_word(word);
  bus_push(1, CMD, command_word(2'd0, cell_index, mask, 3'd0), EITHER, id);
  while (!(data_busy && data_request.id == id))
    @(bus_sampled);
  wait_hclk(into);
  #(hclk_period + 0.1 - before_edge);
  core_reset_fall();
  fall_edge = hclk_edges;
  repeat (cycles) @(posedge core_clk);
  @(negedge core_clk);
  core_reset_rise();
  bus_wait(id);
  what = $sformatf("core reset of %0d cycles, %0d cycles into a table write, %0.3f ns before an hclk edge",
                   cycles, into, before_edge);
  if (bus_resp[id] == OKAY && bus_end_edge[id] > fall_edge + 5)
    fail($sformatf("%s: command ended OKAY %0d hclk cycles after core_rst_n fell", what,
                   bus_end_edge[id] - fall_edge));
  if (bus_end_edge[id] > fall_edge + 8)
    fail($sformatf("%s: command ended %0d hclk cycles after core_rst_n fell", what,
                   bus_end_edge[id] - fall_edge));
  wait_ready();
  check_outcome(cell_index, mask, word, bus_resp[id], 8'h00, what);
endtask

// a table write whose request rises after core_rst_n falls
task automatic command_into_core_reset(input real fall_after, input int cycles, input bit [7:0] cell_index);
  bit [7:0] mask;
  bit [255:0] word;
  bit [11:0] id;
  real request_by;
  real port_release;
  real spacing;
  bit held_over;
  string side;
  string what;
  mask = rand32();
  if (mask == 0)
    mask = 8'h81;
  word = rand256();
  stage_word(word);
  bus_push(1, CMD, command_word(2'd0, cell_index, mask, 3'd0), EITHER, id);
  while (!(data_busy && data_request.id == id))
    @(bus_sampled);

  // judged in the second data-phase cycle, so the request rises by the end of it
  request_by = $realtime + 0.1 + 2.0 * hclk_period;
  #(0.1 + fall_after);
  core_reset_fall();
  repeat (cycles) @(posedge core_clk);
  @(negedge core_clk);
  core_reset_rise();

  // the table port's reset ends with the fourth core edge after the release
  port_release = $realtime + core_period / 2.0 + 3.0 * core_period;
  held_over = request_by < port_release - 0.01;
  bus_wait(id);
  side = held_over ? "before" : "at or after";
  spacing = held_over ? port_release - request_by : request_by - port_release;
  if (spacing < 0.0)
    spacing = 0.0;
  what = $sformatf("table write, core reset of %0d cycles from %0.2f ns into its data phase, request %0.2f ns %s the port's reset ends",
                   cycles, fall_after, spacing, side);
  wait_ready();
  check_outcome(cell_index, mask, word, bus_resp[id], 8'h00, what, held_over);
endtask

// a table write sent while a stopped core_clk holds the core in reset after core_rst_n has risen: the
// core leaves reset only once its clock runs, so STATUS must still show CORE_RESET, and the command must
// end, never hold the bus, once the clock runs again. The clock stops after the given number of falling
// edges since core_rst_n fell: one leaves it stopped before the core's synchronized reset has acted.
task automatic command_with_core_clock_stopped(input int edges_before_stop, input int stopped_cycles,
                                               input bit [7:0] cell_index);
  bit [7:0] mask;
  bit [255:0] word;
  bit [11:0] id;
  bit [31:0] status;
  string what;
  mask = rand32();
  if (mask == 0)
    mask = 8'h18;
  word = rand256();
  core_reset_fall();
  wait_core(edges_before_stop);
  core_clock_stopped = 1;
  wait_hclk(4);
  core_reset_rise();
  wait_hclk(10);
  read_status(status);
  if (!status[1])
    fail($sformatf("STATUS 0x%08h with core_rst_n high and core_clk stopped since the core entered reset: CORE_RESET clear",
                   status));
  stage_word(word);
  bus_push(1, CMD, command_word(2'd0, cell_index, mask, 3'd0), EITHER, id);
  while (!(data_busy && data_request.id == id))
    @(bus_sampled);
  wait_hclk(stopped_cycles);
  core_clock_stopped = 0;
  bus_wait(id);
  what = $sformatf("table write sent with core_clk stopped %0d edges into a core reset, clock started %0d cycles into its data phase",
                   edges_before_stop, stopped_cycles);
  wait_ready();
  check_outcome(cell_index, mask, word, bus_resp[id], 8'h00, what);
endtask

task automatic test_core_reset();
  bit [7:0] cells [$];
  bit [11:0] id;
  bit [1:0] resp;
  bit seen;
  longint fall_edge;
  longint rise_edge;
  int write_cycles;
  int read_cycles;
  bit [45:0] noise;
  start_run();
  // the cells of the table commands below (0x41 to 0x51) and those beside them, which check_outcome reads back
  for (int cell_index = 8'h3f; cell_index <= 8'h52; cell_index++)
    cells.push_back(cell_index[7:0]);
  cells.push_back(8'h00);
  pick_cells(30, cells);
  load_standard(cells);
  load_noise_default();
  measure_command(write_cycles, read_cycles);
  cell_pool = cells;
  use_all_slots();

  // long core reset in mid-traffic
  set_run(1);
  traffic_mode = TRAFFIC_FULL;
  wait_core(100);
  #0.3;
  core_reset_fall();
  fall_edge = hclk_edges;
  poll_status(8, fall_edge, -1, seen);
  check_read(CTRL, 32'h1, "CTRL in core reset");
  write_reg(STAGE + 12'h010, 32'h1357_9bdf);
  check_read(STAGE + 12'h010, 32'h1357_9bdf, "STAGE4 in core reset");
  stage_shadow[159:128] = 32'h1357_9bdf;
  bus_push(1, CMD, command_word(2'd1, 8'h40, 8'h00, 3'd0), ERROR, id, 1);
  bus_drain();
  wait_core(10);
  core_reset_rise();
  rise_edge = hclk_edges;
  poll_status(6, fall_edge, rise_edge, seen);
  wait_core(100);

  // one-cycle core reset in mid-traffic, seen by STATUS
  fork
    poll_status(10, NO_EDGE, -1, seen);
    begin
      wait_hclk(4);
      #0.2;
      core_reset_fall();
      @(posedge core_clk);
      @(negedge core_clk);
      core_reset_rise();
    end
  join
  if (!seen)
    fail("a one-cycle core reset never showed in STATUS.CORE_RESET");
  wait_core(100);

  // core reset with RUN 0: commands refused at once, NOISE written
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  core_reset_fall();
  wait_hclk(5);
  bus_push(1, CMD, command_word(2'd2, 8'h09, 8'h00, 3'd0), ERROR, id, 1);
  bus_push(1, CMD, command_word(2'd0, 8'h41, 8'hff, 3'd0), ERROR, id, 1);
  noise = random_noise();
  write_noise(5'd9, noise);
  bus_drain();
  check_read(STATUS, 32'h3, "STATUS in core reset");
  wait_core(4);
  core_reset_rise();
  wait_ready();
  check_noise(5'd9);

  // core reset while a table write waits for the table port
  core_reset_during_write(1, 0, 0.005, 8'h41);
  core_reset_during_write(1, 1, 0.6, 8'h43);
  core_reset_during_write(1, 2, 1.25, 8'h45);
  core_reset_during_write(1, 3, 2.2, 8'h47);
  core_reset_during_write(1, write_cycles / 2, 0.1, 8'h49);
  core_reset_during_write(1, write_cycles - 2, 0.005, 8'h4b);
  core_reset_during_write(1, write_cycles - 1, 1.25, 8'h4d);
  core_reset_during_write(5, 0, 0.1, 8'h42);
  core_reset_during_write(5, 2, 0.005, 8'h44);
  core_reset_during_write(5, write_cycles / 2, 2.2, 8'h46);
  core_reset_during_write(5, write_cycles - 2, 0.6, 8'h48);
  core_reset_during_write(5, write_cycles - 1, 0.005, 8'h4a);

  // table writes sent as a core reset begins, at every phase of the two clocks
  for (int i = 0; i < 14; i++)
    command_into_core_reset(0.1 + 0.35 * (i % 7), 1 + i / 7, 8'(8'h41 + i));

  // core_clk stopped in core reset and started again after the release
  command_with_core_clock_stopped(1, 0, 8'h50);
  command_with_core_clock_stopped(8, 12, 8'h51);

  // the tables as left by the resets, through the datapath
  set_run(1);
  traffic_mode = TRAFFIC_FULL;
  wait_core(150);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  report_latency();
endtask

task automatic fabric_reset_during_write(input int into, input int length, input bit [7:0] cell_index);
  bit [7:0] mask;
  bit [255:0] word;
  bit [11:0] id;
  bit [11:0] status_id;
  string what;
  mask = rand32();
  if (mask == 0)
    mask = 8'h24;
  word = rand256();
  stage_word(word);
  bus_push(1, CMD, command_word(2'd0, cell_index, mask, 3'd0), EITHER, id);
  while (!(data_busy && data_request.id == id))
    @(bus_sampled);
  wait_hclk(into);
  fabric_reset_request = length;
  bus_push(0, STATUS, 32'h0, OKAY, status_id);
  bus_wait(status_id);
  what = $sformatf("hresetn of %0d cycles, %0d cycles into a table write", length, into);
  if (bus_start_edge[status_id] != fabric_release_edge)
    fail($sformatf("%s: STATUS read not sampled in the first cycle after hresetn rose", what));
  check_outcome(cell_index, mask, word, bus_resp[id], 8'h00, what);
endtask

task automatic stale_acknowledge(input int into, input bit [2:0] lane, input bit [7:0] cell_a,
                                 input bit [7:0] cell_b, input bit [7:0] cell_d);
  bit [11:0] id_a;
  bit [11:0] id_b;
  bit [255:0] word;
  bit [255:0] previous;
  bit [1:0] resp;
  read_cell(lane, cell_d, previous, resp);
  bus_push(1, CMD, command_word(2'd1, cell_a, 8'h00, lane), EITHER, id_a);
  while (!(data_busy && data_request.id == id_a))
    @(bus_sampled);
  wait_hclk(into);
  fabric_reset_request = 1;
  bus_push(1, CMD, command_word(2'd1, cell_b, 8'h00, lane), EITHER, id_b);
  bus_wait(id_b);
  read_capture(word);
  if (bus_start_edge[id_b] != fabric_release_edge)
    fail("table read after hresetn was not sampled in the first cycle");
  if (bus_resp[id_b] == OKAY && word == table_shadow[lane][cell_a])
    fail($sformatf("read of cell 0x%02h after a read of 0x%02h cut by hresetn %0d cycles in ended OKAY with the first cell's word",
                   cell_b, cell_a, into));
  else if (bus_resp[id_b] == OKAY && word != table_shadow[lane][cell_b])
    fail($sformatf("read of cell 0x%02h after a read of 0x%02h cut by hresetn %0d cycles in ended OKAY with 0x%064h",
                   cell_b, cell_a, into, word));
  if (bus_resp[id_b] == ERROR && word != previous && word != table_shadow[lane][cell_a])
    fail($sformatf("read of cell 0x%02h refused after hresetn, but the capture changed to 0x%064h", cell_b, word));
  $display("table read cut by hresetn %0d cycles in: %s, then the next read %s", into,
           resp_text(bus_resp[id_a]), resp_text(bus_resp[id_b]));
  capture_shadow = word;
endtask

task automatic test_fabric_reset();
  bit [7:0] cells [$];
  bit [11:0] id;
  bit [11:0] ghost;
  bit [11:0] first;
  bit [31:0] value;
  int write_cycles;
  int read_cycles;
  bit [255:0] word;
  start_run();
  for (int cell_index = 8'h3f; cell_index <= 8'h51; cell_index++)
    cells.push_back(cell_index[7:0]);
  cells.push_back(8'h00);
  pick_cells(30, cells);
  load_standard(cells);
  load_noise_default();
  measure_command(write_cycles, read_cycles);
  cell_pool = cells;
  use_all_slots();

  // hresetn in mid-traffic, then registers in the first cycle after it
  set_run(1);
  traffic_mode = TRAFFIC_FULL;
  wait_core(100);
  fabric_reset_request = 3;
  bus_push(1, STAGE, 32'h5555_aaaa, OKAY, ghost, 0, 3'd2, NONSEQ, 1'b1, 1'b1);
  bus_push(1, CTRL, 32'h1, OKAY, first);
  bus_push(0, CTRL, 32'h0, OKAY, id);
  bus_wait(id);
  if (bus_start_edge[first] != fabric_release_edge)
    fail("CTRL write not sampled in the first cycle after hresetn rose");
  if (bus_rdata[id] != 1)
    fail($sformatf("CTRL written in the first cycle after hresetn reads 0x%08h", bus_rdata[id]));
  check_read(STAGE, stage_shadow[31:0], "STAGE0 after a transfer presented in hresetn");
  wait_core(100);
  fabric_reset_request = 2;
  wait_hclk(3);
  check_read(CTRL, 32'h0, "CTRL after hresetn");
  wait_core(60);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  wait_ready();

  // a command in the first cycle after hresetn is held, then done
  word = rand256();
  wait_hclk(1);
  fabric_reset_request = 2;
  load_cell(8'h50, 8'h3c, word);
  bus_drain();
  check_cell(3'd3, 8'h50);
  check_cell(3'd6, 8'h50);

  // hresetn at each cycle of a table write
  for (int into = 0; into <= write_cycles + 1; into++)
    fabric_reset_during_write(into, (into % 3 == 1) ? 3 : 1, 8'(8'h41 + into % 14));

  // a read cut short by hresetn, then a read of another cell
  for (int lane = 0; lane < 8; lane++)
    load_cell(8'h4e, 8'(1 << lane), rand256());
  for (int into = 0; into < read_cycles; into++)
    stale_acknowledge(into, 3'(into), 8'h4e, 8'h4f, 8'h3f);

  // the tables as left by the resets, through the datapath
  set_run(1);
  traffic_mode = TRAFFIC_FULL;
  wait_core(150);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  report_latency();
endtask

// test_mode holds every clock gate open: the same results, and idle cycles reload the pipeline
task automatic test_test_mode();
  bit [7:0] cells [$];
  start_run();
  pick_cells(24, cells);
  load_standard(cells);
  load_noise_default();
  bus_drain();
  check_cell(3'd4, cells[0]);
  cell_pool = cells;
  use_all_slots();
  set_run(1);

  // lone groups and short bursts, then full rate
  @(negedge core_clk);
  test_mode = 1;
  wait_core(20);
  valid_percent = 40;
  traffic_mode = TRAFFIC_RANDOM;
  wait_core(600);
  traffic_mode = TRAFFIC_FULL;
  wait_core(200);

  // core resets that the core sees at one edge, and one of 5 cycles, without the reset synchronizers
  repeat (3) begin
    wait_core(rand_range(20, 40));
    #0.3;
    core_reset_fall();
    @(posedge core_clk);
    @(negedge core_clk);
    core_reset_rise();
  end
  wait_core(30);
  core_reset_fall();
  wait_core(5);
  core_reset_rise();
  wait_core(40);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();

  @(negedge core_clk);
  test_mode = 0;
  traffic_mode = TRAFFIC_RANDOM;
  wait_core(200);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();

  $display("test_mode: east_llr checked in %0d idle cycles behind a group", reload_checks);
  if (reload_checks < 50)
    fail($sformatf("test_mode: only %0d idle cycles behind a group were checked", reload_checks));
  report_latency();
endtask

// address cycles without a transfer
task automatic bus_gap(input int cycles);
  bit [11:0] id;
  repeat (cycles)
    bus_push(0, STATUS, 32'h0, OKAY, id, 0, 3'd2, IDLE_TRANS, 1'b1, 1'b1);
endtask

// one half of a noise word, its data phase starting a given number of cycles after a CTRL write
task automatic noise_after_ctrl(input bit pulse, input int gap, input bit [4:0] slot, input bit high,
                                input bit [1:0] wanted);
  bit [11:0] ctrl_id;
  bit [11:0] id;
  bit [31:0] data;
  string half;
  string what;
  data = rand32();
  if (pulse)
    write_reg(CTRL, 32'h1);
  bus_push(1, CTRL, 32'h0, OKAY, ctrl_id);
  bus_gap(gap);
  bus_push(1, NOISE + 12'(8 * slot + (high ? 4 : 0)), data, wanted, id);
  bus_wait(id);
  if (high)
    half = "high";
  else
    half = "low";
  what = $sformatf("NOISE write of slot %0d (%s half), %0d cycles after a CTRL write", slot, half,
                   bus_start_edge[id] - bus_end_edge[ctrl_id]);
  if (pulse)
    what = {what, " that ended a RUN of one cycle"};
  if (bus_start_edge[id] - bus_end_edge[ctrl_id] != gap)
    fail($sformatf("bench: %s, expected %0d", what, gap));
  if (bus_resp[id] == OKAY && high)
    noise_shadow[slot][45:32] = data[13:0];
  else if (bus_resp[id] == OKAY)
    noise_shadow[slot][31:0] = data;

  // a noise read needs IDLE, which a RUN pulse clears for a while
  wait_ready();
  check_noise(slot);
  $display("%s: %s", what, resp_text(bus_resp[id]));
endtask

// NOISE writes right after CTRL writes, and in the first cycles after hresetn
task automatic test_noise_guard();
  bit [7:0] cells [$];
  bit [11:0] id;
  bit [11:0] id_high;
  bit [45:0] noise;
  start_run();
  pick_cells(16, cells);
  load_standard(cells);
  load_noise_default();
  bus_drain();
  cell_pool = cells;
  use_all_slots();

  // from idle, a CTRL write that leaves RUN at 0
  for (int gap = 0; gap < 7; gap++)
    noise_after_ctrl(0, gap, 5'(gap), gap % 2, ERROR);
  noise_after_ctrl(0, 7, 5'd7, 0, OKAY);
  noise_after_ctrl(0, 7, 5'd7, 1, OKAY);
  noise_after_ctrl(0, 12, 5'd8, 0, OKAY);

  // RUN set and cleared in back-to-back transfers, IDLE still as before the pulse
  noise_after_ctrl(1, 0, 5'd9, 0, ERROR);
  noise_after_ctrl(1, 0, 5'd10, 1, ERROR);
  noise_after_ctrl(1, 3, 5'd11, 0, ERROR);
  noise_after_ctrl(1, 6, 5'd12, 1, ERROR);

  // the same with symbols, whose groups in the short run must still see the old words
  traffic_mode = TRAFFIC_FULL;
  wait_core(20);
  for (int i = 0; i < 6; i++)
    noise_after_ctrl(1, i, 5'(13 + i), i % 2, ERROR);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  wait_ready();
  noise_after_ctrl(0, 9, 5'd13, 0, OKAY);

  // hresetn: held with wait states until 16 cycles have passed, then written
  noise = random_noise();
  wait_hclk(1);
  fabric_reset_request = 2;
  bus_push(1, NOISE + 12'(8 * 20), noise[31:0], OKAY, id);
  bus_push(1, NOISE + 12'(8 * 20 + 4), {18'd0, noise[45:32]}, OKAY, id_high);
  bus_wait(id_high);
  if (bus_start_edge[id] != fabric_release_edge)
    fail("NOISE write was not sampled in the first cycle after hresetn rose");
  noise_shadow[20] = noise;
  check_noise(5'd20);
  noise = random_noise();
  wait_hclk(1);
  fabric_reset_request = 1;
  wait_hclk(9);
  bus_push(1, NOISE + 12'(8 * 21 + 4), {18'd0, noise[45:32]}, OKAY, id);
  bus_wait(id);
  if (bus_start_edge[id] - fabric_release_edge > 15)
    fail($sformatf("bench: NOISE write sampled %0d cycles after hresetn rose, meant within 15",
                   bus_start_edge[id] - fabric_release_edge));
  noise_shadow[21][45:32] = noise[45:32];
  check_noise(5'd21);

  // every slot, and traffic over them
  for (int slot = 0; slot < 32; slot++)
    check_noise(slot[4:0]);
  set_run(1);
  traffic_mode = TRAFFIC_FULL;
  wait_core(200);
  traffic_mode = TRAFFIC_OFF;
  wait_flights();
  set_run(0);
  wait_ready();
  report_latency();
endtask
