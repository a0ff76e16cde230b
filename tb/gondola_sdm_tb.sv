`timescale 1ns/1ps
`include "sdm_config.vh"

module gondola_sdm_tb;

  localparam int CANDIDATES = `SDM_CANDIDATES;
  localparam int LATENCY = 9;
  localparam longint NO_EDGE = 64'h3fff_ffff_ffff_ffff;
  localparam real HCLK_FIRST_EDGE = 1.251;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic [255:0] west_sym;
  logic west_valid;
  logic [4:0] west_slot;
  wire [335:0] east_llr;
  wire east_valid;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic hready_hold;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  // single slave, so the bus hready is its own, unless a test holds it low
  assign ahb_hready = ahb_hreadyout && !hready_hold;

  gondola_sdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .west_sym      (west_sym),
    .west_valid    (west_valid),
    .west_slot     (west_slot),
    .east_llr      (east_llr),
    .east_valid    (east_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string test_name;
  int seed;
  real core_period;
  real hclk_period;
  int failures;
  bit finished;

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
    $finish;
  endfunction

  // random numbers, independent of the simulator's own
  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    bit [63:0] product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545_f491_4f6c_dd1d;
    rand32 = product[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    rand_range = low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit [255:0] rand256();
    for (int i = 0; i < 8; i++)
      rand256[32*i +: 32] = rand32();
  endfunction

  // clocks, with hclk edges kept off the core edges
  logic [63:0] core_edges;
  logic [63:0] hclk_edges;
  logic [63:0] core_edges_at_hclk_rise;
  event core_pre;
  event hclk_pre;
  bit core_clock_stopped;

  initial begin : core_clock
    real next;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9275;
    core_clk = 0;
    core_edges = 0;
    next = core_period;
    forever begin
      #(next - 0.05 - $realtime);
      -> core_pre;
      #(next - $realtime);
      core_clk = 1;
      core_edges = core_edges + 1;
      #(next + core_period / 2.0 - $realtime);
      core_clk = 0;
      next = next + core_period;

      // a stopped clock starts again on its own grid, so its edges stay off the hclk edges
      if (core_clock_stopped) begin
        wait (!core_clock_stopped);
        while (next - 0.05 < $realtime)
          next = next + core_period;
      end
    end
  end

  initial begin : fabric_clock
    real next;
    hclk_period = 2.5;
    hclk = 0;
    hclk_edges = 0;
    core_edges_at_hclk_rise = 0;
    next = HCLK_FIRST_EDGE;
    forever begin
      #(next - 0.1 - $realtime);
      -> hclk_pre;
      #(next - $realtime);
      hclk = 1;
      hclk_edges = hclk_edges + 1;
      core_edges_at_hclk_rise = core_edges;
      #(next + hclk_period / 2.0 - $realtime);
      hclk = 0;
      next = next + hclk_period;
    end
  end

  `include "demap_model.svh"
  `include "ahb_master.svh"

  // shadows of what the tables must hold
  bit [255:0] table_shadow [0:7][0:255];
  bit table_known [0:7][0:255];
  bit [45:0] noise_shadow [0:31];
  bit [1:0] noise_known [0:31];
  bit [255:0] stage_shadow;
  bit [255:0] capture_shadow;

  // committed test inputs
  logic [255:0] standard_word [0:255];
  logic [47:0] noise_default [0:31];

  task automatic load_case_files();
    for (int i = 0; i < 256; i++)
      standard_word[i] = '1;
    for (int i = 0; i < 32; i++)
      noise_default[i] = '1;
    $readmemh("tests/cases/standard_table.hex", standard_word);
    $readmemh("tests/cases/noise_default.hex", noise_default);

    // all ones cannot occur in either file, so it marks a short or missing file
    if (standard_word[255] == '1 || standard_word[0] == '1)
      fail("tests/cases/standard_table.hex is missing or short");
    if (noise_default[31] == '1 || noise_default[0] == '1)
      fail("tests/cases/noise_default.hex is missing or short");
  endtask

  // run events: RUN as the core must see it, by core edge
  longint run_event_edge [$];
  bit run_event_value [$];
  int window_state [$];
  bit idle_guard;
  real idle_guard_time;

  function automatic void log_run_event(input longint clock_edge, input bit value);
    run_event_edge.push_back(clock_edge);
    run_event_value.push_back(value);
    window_state.push_back(0);
  endfunction

  function automatic void run_written();
    if (ctrl_run)
      idle_guard = 0;
  endfunction

  // core resets, by core edge
  localparam int RELEASE_EDGES = 7;
  localparam int BYPASSED_EDGES = 2;

  longint reset_fall_edge [$];
  longint reset_rise_edge [$];
  int reset_ignored_edges [$];
  bit core_in_reset;

  // test_mode bypasses the reset synchronizer and its two release edges
  task automatic core_reset_fall();
    core_rst_n = 0;
    core_in_reset = 1;
    reset_fall_edge.push_back(core_edges);
    reset_rise_edge.push_back(NO_EDGE);
    reset_ignored_edges.push_back(test_mode ? RELEASE_EDGES - BYPASSED_EDGES : RELEASE_EDGES);
    idle_guard = 0;
  endtask

  // released between two core edges
  task automatic core_reset_rise();
    core_rst_n = 1;
    core_in_reset = 0;
    reset_rise_edge[reset_rise_edge.size() - 1] = core_edges;
  endtask

  localparam int NEVER = 0;
  localparam int MAYBE = 1;
  localparam int MUST = 2;

  // whether the group sampled at core edge n must, may or must not come out
  function automatic int group_class(input longint n, output int window);
    bit value;
    int flux;
    longint k;
    window = -1;
    for (int i = 0; i < reset_fall_edge.size(); i++) begin
      if (n >= reset_fall_edge[i] + 1 && n <= reset_rise_edge[i] + reset_ignored_edges[i])
        return NEVER;
      if (n <= reset_fall_edge[i] && n + LATENCY >= reset_fall_edge[i] + 3)
        return NEVER;
    end

    // RUN reaches the core 3 to 4 cycles after the hclk edge of the change
    value = 0;
    flux = 0;
    for (int e = 0; e < run_event_edge.size(); e++) begin
      k = n - run_event_edge[e];
      if (k >= 6) begin
        value = run_event_value[e];
        flux = 0;
        window = -1;
      end else if (k >= 3) begin
        flux = flux + 1;
        window = (flux == 1) ? e : -2;
      end
    end
    if (flux != 0)
      return MAYBE;
    return value ? MUST : NEVER;
  endfunction

  // groups on their way through the pipeline
  typedef struct packed {
    bit [63:0] clock_edge;
    bit [4:0] slot;
    bit [255:0] symbols;
    bit [335:0] expected;
  } flight_t;

  flight_t flights [$];
  longint latency_min;
  longint latency_max;
  longint latency_count;
  longint last_accepted_edge;
  longint deliveries;
  longint delivery_first;
  longint delivery_last;
  bit count_deliveries;
  bit core_checks;

  function automatic string llr_text(input bit [41:0] llr);
    llr_text = "";
    for (int b = 0; b < 7; b++)
      llr_text = {llr_text, $sformatf(" %0d", $signed(llr[6*b +: 6]))};
  endfunction

  function automatic string symbol_text(input bit [31:0] symbol);
    symbol_text = $sformatf("(%0d,%0d,%0d,%0d)", $signed(symbol[7:0]), $signed(symbol[15:8]),
                            $signed(symbol[23:16]), $signed(symbol[31:24]));
  endfunction

  function automatic void report_mismatch(input flight_t flight, input bit [335:0] seen, input longint m);
    for (int s = 0; s < 8; s++) begin
      if (seen[42*s +: 42] != flight.expected[42*s +: 42])
        fail($sformatf("LLR mismatch, group of edge %0d seen after edge %0d, symbol %0d samples %s cell 0x%02h slot %0d: expected%s seen%s",
                       flight.clock_edge, m, s, symbol_text(flight.symbols[32*s +: 32]),
                       cell_of(flight.symbols[32*s +: 32]), flight.slot,
                       llr_text(flight.expected[42*s +: 42]), llr_text(seen[42*s +: 42])));
    end
  endfunction

  // accepted groups must form one run: none refused between two accepted ones
  function automatic void settle_window(input int window, input bit accepted, input longint n);
    if (window < 0)
      return;
    if (run_event_value[window] && !accepted && window_state[window][0])
      fail($sformatf("group of edge %0d refused after an accepted one while RUN rose", n));
    if (!run_event_value[window] && accepted && window_state[window][1])
      fail($sformatf("group of edge %0d accepted after a refused one while RUN fell", n));
    window_state[window] = window_state[window] | (accepted ? 1 : 2);
  endfunction

  function automatic void note_latency(input longint latency, input longint n);
    if (n > last_accepted_edge)
      last_accepted_edge = n;
    if (latency_count == 0 || latency < latency_min)
      latency_min = latency;
    if (latency_count == 0 || latency > latency_max)
      latency_max = latency;
    latency_count = latency_count + 1;
    if (latency != LATENCY)
      fail($sformatf("group of edge %0d came out after %0d cycles, expected %0d", n, latency, LATENCY));
  endfunction

  // some llr besides 0 and +-31
  function automatic bit telling_llr(input bit [335:0] llr);
    telling_llr = 0;
    for (int i = 0; i < 56; i++)
      if (llr[6*i +: 6] != 6'h00 && llr[6*i +: 6] != 6'h1f && llr[6*i +: 6] != 6'h21)
        telling_llr = 1;
  endfunction

  function automatic bit later_match(input bit [335:0] llr);
    later_match = 0;
    for (int i = 0; i < flights.size() && i < 16; i++)
      if (flights[i].expected == llr)
        later_match = 1;
  endfunction

  // east monitor, just before each core edge
  int reload_checks;

  initial begin : east_monitor
    bit [335:0] last_llr;
    bit have_last;
    bit last_valid;
    int open_cycles;
    int shut_cycles;
    longint m;
    flight_t flight;
    int group;
    int window;
    bit matched;

    have_last = 0;
    last_valid = 0;
    open_cycles = 0;
    shut_cycles = 0;
    reload_checks = 0;
    forever begin
      @(core_pre);
      m = core_edges;
      open_cycles = test_mode ? open_cycles + 1 : 0;
      shut_cycles = test_mode ? 0 : shut_cycles + 1;
      if (!core_checks && core_in_reset && m >= reset_fall_edge[0] + 3)
        core_checks = 1;
      if (!core_checks)
        continue;

      if (core_in_reset && m >= reset_fall_edge[reset_fall_edge.size() - 1] + 3 && east_valid)
        fail($sformatf("east_valid after edge %0d, %0d edges after core_rst_n fell",
                       m, m - reset_fall_edge[reset_fall_edge.size() - 1]));
      if (east_valid && idle_guard && $realtime > idle_guard_time)
        fail($sformatf("east_valid after edge %0d, after STATUS read IDLE", m));

      if (east_valid) begin
        deliveries = deliveries + (count_deliveries ? 1 : 0);
        if (count_deliveries && delivery_first < 0)
          delivery_first = m;
        if (count_deliveries)
          delivery_last = m;
        matched = 0;
        while (flights.size() != 0 && !matched) begin
          flight = flights.pop_front();
          group = group_class(flight.clock_edge, window);
          if (group == MUST && east_llr != flight.expected && later_match(east_llr)) begin
            fail($sformatf("group of edge %0d with samples %s was skipped", flight.clock_edge,
                           symbol_text(flight.symbols[31:0])));
            continue;
          end
          if (group == MUST) begin
            if (east_llr != flight.expected)
              report_mismatch(flight, east_llr, m);
            note_latency(m - flight.clock_edge, flight.clock_edge);
            matched = 1;
          end else if (east_llr == flight.expected) begin
            if (group == NEVER)
              fail($sformatf("group of edge %0d came out after edge %0d, but it must not be accepted",
                             flight.clock_edge, m));
            else
              settle_window(window, 1, flight.clock_edge);
            note_latency(m - flight.clock_edge, flight.clock_edge);
            matched = 1;
          end else if (group == MAYBE)
            settle_window(window, 0, flight.clock_edge);
        end
        if (!matched)
          fail($sformatf("east_valid after edge %0d with no group outstanding", m));
      end else if (open_cycles > 12 && last_valid && telling_llr(last_llr)) begin
        // With every gate open the idle cycle behind a group reloads each stage. Its table and noise
        // words are unread, and simulation fills them with zeros, ones or random bits, which give 0 or
        // +-31 in every llr or a random word, so only groups with some other llr are checked.
        reload_checks = reload_checks + 1;
        if (east_llr == last_llr)
          fail($sformatf("east_llr held after edge %0d with test_mode 1, as if a clock gate were shut", m));
      end else if (have_last && shut_cycles > 1 && east_llr != last_llr)
        fail($sformatf("east_llr changed after edge %0d while east_valid was 0", m));
      last_llr = east_llr;
      last_valid = east_valid;
      have_last = 1;

      // a group still missing well past its time is lost
      while (flights.size() != 0 && m > flights[0].clock_edge + LATENCY + 12) begin
        flight = flights.pop_front();
        group = group_class(flight.clock_edge, window);
        if (group == MUST)
          fail($sformatf("group of edge %0d with samples %s never came out", flight.clock_edge,
                         symbol_text(flight.symbols[31:0])));
        else if (group == MAYBE)
          settle_window(window, 0, flight.clock_edge);
      end
    end
  end

  // west driver
  typedef struct packed {
    bit [63:0] clock_edge;
    bit [4:0] slot;
    bit [255:0] symbols;
  } directed_t;

  directed_t directed [$];
  int traffic_mode;
  int valid_percent;
  int boundary_percent;
  int near_percent;
  bit [7:0] cell_pool [$];
  bit [4:0] slot_pool [$];

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_RANDOM = 2;

  function automatic bit [7:0] sample_in(input bit [1:0] region);
    int low;
    int high;
    int level;
    case (region)
      2'd0: begin low = -128; high = -49; level = -72; end
      2'd1: begin low = -48; high = -1; level = -24; end
      2'd2: begin low = 0; high = 47; level = 24; end
      default: begin low = 48; high = 127; level = 72; end
    endcase
    // near the middle between two levels the two hypotheses of a bit nearly tie
    if (rand_range(0, 99) < near_percent)
      case (region)
        2'd0: sample_in = 8'(-49 - rand_range(0, 3));
        2'd1: sample_in = (rand32() % 2) ? 8'(-48 + rand_range(0, 3)) : 8'(-1 - rand_range(0, 3));
        2'd2: sample_in = (rand32() % 2) ? 8'(rand_range(0, 3)) : 8'(47 - rand_range(0, 3));
        default: sample_in = 8'(48 + rand_range(0, 3));
      endcase
    else if (rand_range(0, 99) < boundary_percent)
      case (rand_range(0, 2))
        0: sample_in = low[7:0];
        1: sample_in = high[7:0];
        default: sample_in = level[7:0];
      endcase
    else
      sample_in = 8'(rand_range(low, high));
  endfunction

  function automatic bit [31:0] symbol_in(input bit [7:0] cell_index);
    symbol_in = {sample_in(cell_index[7:6]), sample_in(cell_index[5:4]), sample_in(cell_index[3:2]), sample_in(cell_index[1:0])};
  endfunction

  function automatic bit [255:0] random_symbols();
    for (int s = 0; s < 8; s++)
      random_symbols[32*s +: 32] = symbol_in(cell_pool[rand_range(0, cell_pool.size() - 1)]);
  endfunction

  function automatic bit [335:0] expected_llr(input bit [255:0] symbols, input bit [4:0] slot);
    bit [7:0] cell_index;
    if (noise_known[slot] != 2'b11)
      fail($sformatf("bench: noise slot %0d used before it was written", slot));
    for (int s = 0; s < 8; s++) begin
      cell_index = cell_of(symbols[32*s +: 32]);
      if (!table_known[s][cell_index])
        fail($sformatf("bench: cell 0x%02h of table %0d used before it was written", cell_index, s));
      expected_llr[42*s +: 42] = demap(symbols[32*s +: 32], table_shadow[s][cell_index], noise_shadow[slot], CANDIDATES);
    end
  endfunction

  initial begin : west_driver
    longint target;
    bit valid;
    bit [255:0] symbols;
    bit [4:0] slot;
    flight_t flight;

    west_valid = 0;
    west_sym = 0;
    west_slot = 0;
    forever begin
      @(negedge core_clk);
      target = core_edges + 1;
      valid = 0;
      while (directed.size() != 0 && directed[0].clock_edge < target) begin
        fail($sformatf("bench: directed group for edge %0d missed", directed[0].clock_edge));
        void'(directed.pop_front());
      end
      if (directed.size() != 0 && directed[0].clock_edge == target) begin
        valid = 1;
        symbols = directed[0].symbols;
        slot = directed[0].slot;
        void'(directed.pop_front());
      end else if (traffic_mode == TRAFFIC_FULL ||
                   (traffic_mode == TRAFFIC_RANDOM && rand_range(0, 99) < valid_percent)) begin
        valid = 1;
        symbols = random_symbols();
        slot = slot_pool[rand_range(0, slot_pool.size() - 1)];
      end

      // idle cycles carry junk, which must be ignored
      if (valid) begin
        west_valid = 1;
        west_sym = symbols;
        west_slot = slot;
        flight.clock_edge = target;
        flight.slot = slot;
        flight.symbols = symbols;
        flight.expected = expected_llr(symbols, slot);
        flights.push_back(flight);
      end else begin
        west_valid = 0;
        west_sym = rand256();
        west_slot = rand32();
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(bus_sampled);
  endtask

  // a directed group for a given edge, queued in edge order
  task automatic send_group(input longint clock_edge, input bit [255:0] symbols, input bit [4:0] slot);
    directed_t group;
    group.clock_edge = clock_edge;
    group.symbols = symbols;
    group.slot = slot;
    directed.push_back(group);
  endtask

  task automatic wait_directed();
    while (directed.size() != 0)
      @(negedge core_clk);
  endtask

  // wait for every group to come out or to lapse
  task automatic wait_flights();
    int guard;
    guard = 0;
    while (flights.size() != 0 && guard < 200) begin
      @(negedge core_clk);
      guard = guard + 1;
    end
    if (flights.size() != 0)
      fail("bench: groups still pending 200 cycles after the traffic");
  endtask

  // table and register access
  function automatic bit [31:0] command_word(input bit [1:0] op, input bit [7:0] cell_index,
                                              input bit [7:0] mask, input bit [2:0] lane);
    command_word = {6'd0, op, 5'd0, lane, mask, cell_index};
  endfunction

  task automatic stage_word(input bit [255:0] word);
    bit [11:0] id;
    for (int i = 0; i < 8; i++)
      bus_push(1, STAGE + 12'(4 * i), word[32*i +: 32], OKAY, id, 0, 3'd2, i == 0 ? NONSEQ : SEQ);
    stage_shadow = word;
  endtask

  // queued table write that must succeed
  task automatic load_cell(input bit [7:0] cell_index, input bit [7:0] mask, input bit [255:0] word);
    bit [11:0] id;
    stage_word(word);
    bus_push(1, CMD, command_word(2'd0, cell_index, mask, 3'd0), OKAY, id);
    for (int lane = 0; lane < 8; lane++)
      if (mask[lane]) begin
        table_shadow[lane][cell_index] = word;
        table_known[lane][cell_index] = 1;
      end
  endtask

  task automatic run_command(input bit [31:0] command, input bit [1:0] wanted, input bit quick,
                             output bit [1:0] resp, output bit [11:0] id);
    bus_push(1, CMD, command, wanted, id, quick);
    bus_wait(id);
    resp = bus_resp[id];
  endtask

  task automatic read_capture(output bit [255:0] word);
    bit [11:0] ids [0:7];
    for (int i = 0; i < 8; i++)
      bus_push(0, CAPTURE + 12'(4 * i), 32'h0, OKAY, ids[i]);
    bus_wait(ids[7]);
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = bus_rdata[ids[i]];
  endtask

  task automatic read_cell(input bit [2:0] lane, input bit [7:0] cell_index, output bit [255:0] word,
                           output bit [1:0] resp, input bit [1:0] wanted = OKAY);
    bit [11:0] id;
    run_command(command_word(2'd1, cell_index, 8'h00, lane), wanted, 0, resp, id);
    word = 0;
    if (resp == OKAY) begin
      read_capture(word);
      capture_shadow = word;
    end
  endtask

  task automatic check_cell(input bit [2:0] lane, input bit [7:0] cell_index);
    bit [255:0] word;
    bit [1:0] resp;
    read_cell(lane, cell_index, word, resp);
    if (resp == OKAY && word != table_shadow[lane][cell_index])
      fail($sformatf("table %0d cell 0x%02h read back 0x%064h, expected 0x%064h", lane, cell_index,
                     word, table_shadow[lane][cell_index]));
  endtask

  task automatic write_noise(input bit [4:0] slot, input bit [45:0] word, input bit [1:0] wanted = OKAY);
    bit [11:0] id;
    bus_push(1, NOISE + 12'(8 * slot), word[31:0], wanted, id);
    bus_push(1, NOISE + 12'(8 * slot + 4), (rand32() & 32'hffff_c000) | {18'd0, word[45:32]}, wanted, id);
    if (wanted == OKAY) begin
      noise_shadow[slot] = word;
      noise_known[slot] = 2'b11;
    end
  endtask

  task automatic read_noise(input bit [4:0] slot, output bit [255:0] word, output bit [1:0] resp,
                            input bit [1:0] wanted = OKAY);
    bit [11:0] id;
    run_command(command_word(2'd2, {3'd0, slot}, 8'h00, 3'd0), wanted, 0, resp, id);
    word = 0;
    if (resp == OKAY) begin
      read_capture(word);
      capture_shadow = word;
    end
  endtask

  task automatic check_noise(input bit [4:0] slot);
    bit [255:0] word;
    bit [1:0] resp;
    read_noise(slot, word, resp);
    if (resp == OKAY && word != {210'd0, noise_shadow[slot]})
      fail($sformatf("noise slot %0d read back 0x%064h, expected 0x%012h", slot, word, noise_shadow[slot]));
  endtask

  function automatic void judge_status(input bit [31:0] value, input longint address_edge);
    real read_time;
    real drained_time;
    if (value[31:2] != 0)
      fail($sformatf("STATUS reserved bits read 0x%08h", value));
    if (value[0] && !value[1] && !ctrl_run && !core_in_reset) begin
      idle_guard = 1;
      idle_guard_time = $realtime;
    end

    // IDLE needs ten core cycles without a symbol, then two hclk edges of its synchronizer
    read_time = HCLK_FIRST_EDGE + (address_edge - 1) * hclk_period;
    drained_time = (last_accepted_edge + 10) * core_period + hclk_period;
    if (value[0] && !core_in_reset && last_accepted_edge > reset_fall_edge[reset_fall_edge.size() - 1] &&
        read_time <= drained_time)
      fail($sformatf("STATUS read IDLE %0.3f ns after the group of edge %0d was accepted",
                     read_time - last_accepted_edge * core_period, last_accepted_edge));
  endfunction

  task automatic read_status(output bit [31:0] value);
    bit [11:0] id;
    bus_push(0, STATUS, 32'h0, OKAY, id);
    bus_wait(id);
    value = bus_rdata[id];
    judge_status(value, bus_start_edge[id]);
  endtask

  task automatic set_run(input bit run);
    write_reg(CTRL, {31'd0, run});
    bus_drain();
  endtask

  // poll STATUS until the core is out of reset and idle
  task automatic wait_ready(input int limit = 100);
    bit [31:0] status;
    int tries;
    bit [11:0] first;
    bit [11:0] second;
    tries = 0;
    status = 0;
    while (tries < limit && !(status[0] && !status[1])) begin
      bus_push(0, STATUS, 32'h0, OKAY, first);
      bus_push(0, STATUS, 32'h0, OKAY, second);
      bus_wait(second);
      judge_status(bus_rdata[first], bus_start_edge[first]);
      judge_status(bus_rdata[second], bus_start_edge[second]);
      status = bus_rdata[second];
      tries = tries + 2;
    end
    if (!(status[0] && !status[1]))
      fail($sformatf("STATUS still 0x%08h after %0d reads", status, tries));
  endtask

  task automatic load_noise_default();
    for (int slot = 0; slot < 32; slot++)
      write_noise(slot[4:0], noise_default[slot][45:0]);
  endtask

  task automatic load_standard(input bit [7:0] cells [$]);
    foreach (cells[i])
      load_cell(cells[i], 8'hff, standard_word[cells[i]]);
  endtask

  // distinct random cells, always including the ones given
  task automatic pick_cells(input int count, ref bit [7:0] cells [$]);
    bit taken [0:255];
    bit [7:0] cell_index;
    for (int i = 0; i < 256; i++)
      taken[i] = 0;
    foreach (cells[i])
      taken[cells[i]] = 1;
    while (cells.size() < count) begin
      cell_index = rand32();
      if (!taken[cell_index]) begin
        taken[cell_index] = 1;
        cells.push_back(cell_index);
      end
    end
  endtask

  task automatic use_all_slots();
    slot_pool.delete();
    for (int slot = 0; slot < 32; slot++)
      slot_pool.push_back(slot[4:0]);
  endtask

  // both resets from time zero, then the core out of reset and idle
  task automatic start_run();
    wait_core(12);
    core_reset_rise();
    wait (!fabric_in_reset);
    wait_ready();
  endtask

  task automatic report_latency();
    if (latency_count == 0)
      return;
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  `include "tests.svh"

  initial begin : main
    failures = 0;
    finished = 0;
    core_rst_n = 0;
    core_in_reset = 1;
    reset_fall_edge.push_back(0);
    reset_rise_edge.push_back(NO_EDGE);
    reset_ignored_edges.push_back(RELEASE_EDGES);
    fabric_reset_request = 6;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    traffic_mode = TRAFFIC_OFF;
    valid_percent = 100;
    boundary_percent = 10;
    near_percent = 0;
    core_checks = 0;
    count_deliveries = 0;
    deliveries = 0;
    delivery_first = -1;
    delivery_last = -1;
    latency_count = 0;
    last_accepted_edge = -1;
    latency_min = 0;
    latency_max = 0;
    idle_guard = 0;
    idle_guard_time = 0;
    stage_shadow = 0;
    capture_shadow = 0;
    for (int lane = 0; lane < 8; lane++)
      for (int cell_index = 0; cell_index < 256; cell_index++)
        table_known[lane][cell_index] = 0;
    for (int slot = 0; slot < 32; slot++)
      noise_known[slot] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 16) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      rng_state = (rng_state << 5) ^ (rng_state >> 59) ^ 64'(test_name[i]);
    if (rng_state == 0)
      rng_state = 1;
    load_case_files();

    // let every process set itself up first
    #0.01;
    case (test_name)
      "workload": test_workload();
      "random_tables": test_random();
      "edges": test_edges();
      "gaps": test_gaps();
      "registers": test_registers();
      "run_change": test_run_change();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "test_mode": test_test_mode();
      "noise_guard": test_noise_guard();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    #200000;
    fail("watchdog: the run did not finish in 200 us of simulated time");
    finish_run();
  end

endmodule
