module sdm_ahb_slave (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         core_rst_n,
  input  wire         core_ready,
  input  wire         test_mode,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,
  output reg          run,
  output reg          request,
  output reg  [20:0]  command,
  output wire [255:0] stage_word,
  input  wire         acknowledge,
  input  wire         refused,
  input  wire         core_idle,
  input  wire [255:0] capture_word,
  output reg          noise_write,
  output reg  [4:0]   noise_slot,
  output wire [45:0]  noise_data,
  output wire [45:0]  noise_mask
);

  localparam CTRL    = 0;
  localparam STATUS  = 1;
  localparam CMD     = 2;
  localparam STAGE   = 3;
  localparam CAPTURE = 4;
  localparam NOISE   = 5;

  wire         acknowledge_sync;
  wire         idle;
  wire         core_release_n;
  wire         core_running;
  wire         core_ready_sync;
  wire         core_reset;
  wire         sample;
  wire [5:0]   target;
  wire         aligned;
  wire         bad;
  wire         command_phase;
  wire         noise_phase;
  wire         refuse_command;
  wire         refuse_noise;
  wire         launch;
  wire         command_error;
  wire         command_okay;
  wire         error_first;
  wire         hold;
  wire         noise_settling;
  wire         run_settling;
  wire         ready;
  wire         read_okay;
  wire         capture_load;
  wire         capture_clk;
  wire [7:0]   stage_clk;
  wire [31:0]  stage_read;
  wire [31:0]  capture_read;
  reg  [31:0]  read_data;
  reg          phase;
  reg          phase_write;
  reg          phase_bad;
  reg  [5:0]   phase_target;
  reg  [5:0]   phase_word;
  reg          error_second;
  reg          waiting;
  reg          judged;
  reg          reserved;
  reg          answered;
  reg          refused_held;
  reg  [4:0]   settle;
  reg  [2:0]   run_quiet;
  reg  [255:0] capture_buffer;
  reg          noise_high;
  reg  [31:0]  noise_word;

  // signals from the core clock
  sdm_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sdm_sync u_idle_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_idle),
    .q     (idle)
  );

  // core reset seen on hclk, caught even when it is a single cycle
  sdm_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_release_n)
  );

  sdm_sync u_core_reset_stage (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_release_n),
    .q     (core_running)
  );

  // the core's own release, since core_rst_n alone rises before a stopped core_clk has let the
  // core out of reset, and a request raised then would be taken for one left from before it
  sdm_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  assign core_reset = ~core_running | ~core_ready_sync;

  // address phase decode
  assign sample = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign aligned = (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2);
  assign target[CTRL] = ahb_haddr[11:2] == 10'h000;
  assign target[STATUS] = ahb_haddr[11:2] == 10'h001;
  assign target[CMD] = ahb_haddr[11:2] == 10'h002;
  assign target[STAGE] = ahb_haddr[11:5] == 7'h08;
  assign target[CAPTURE] = ahb_haddr[11:5] == 7'h10;
  assign target[NOISE] = ahb_haddr[11:8] == 4'h4;
  assign bad = ~aligned | (target == 6'd0) | (ahb_hwrite & (target[STATUS] | target[CAPTURE])) | (~ahb_hwrite & (target[CMD] | target[NOISE]));

  // data phase
  assign command_phase = phase & ~phase_bad & phase_target[CMD];
  assign noise_phase = phase & ~phase_bad & phase_target[NOISE];
  // a command is judged in its second data-phase cycle, so that no bus output depends on ahb_hwdata
  assign refuse_command = run | ~idle | core_reset | reserved;
  assign refuse_noise = run | ~idle | (run_quiet != 3'd7);
  assign noise_settling = noise_phase & ~settle[4];
  assign run_settling = phase & ~phase_bad & phase_write & phase_target[CTRL] & ~settle[4];
  assign ready = settle[4] & ~acknowledge_sync;
  assign launch = command_phase & judged & ~waiting & ~refuse_command & ready;
  assign command_error = command_phase & judged & (waiting ? (core_reset | (answered & refused_held)) : refuse_command);
  assign command_okay = command_phase & waiting & ~core_reset & answered & ~refused_held;
  assign error_first = phase & (phase_bad | command_error | (noise_phase & ~noise_settling & refuse_noise));
  assign hold = (command_phase & ~command_error & ~command_okay) | noise_settling | run_settling;
  assign read_okay = phase & ~phase_bad & ~phase_write;

  // bus outputs, from registers only
  assign ahb_hreadyout = ~(error_first | hold);
  assign ahb_hresp = error_first | error_second;
  assign ahb_hrdata = read_okay ? read_data : 32'd0;

  // transfer state
  always @(posedge hclk) begin
    if (!hresetn) begin
      phase <= 1'b0;
      error_second <= 1'b0;
      waiting <= 1'b0;
      judged <= 1'b0;
      answered <= 1'b0;
      request <= 1'b0;
      settle <= 5'd0;
    end else begin
      error_second <= error_first;
      if (error_first)
        phase <= 1'b0;
      else if (!hold)
        phase <= sample;
      if (!settle[4])
        settle <= settle + 5'd1;
      if (command_phase)
        judged <= 1'b1;
      if (launch) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end
      if (waiting & acknowledge_sync)
        answered <= 1'b1;
      if (command_error | command_okay) begin
        request <= 1'b0;
        waiting <= 1'b0;
        judged <= 1'b0;
        answered <= 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (!(error_first | hold)) begin
      phase_write <= ahb_hwrite;
      phase_bad <= bad;
      phase_target <= target;
      phase_word <= ahb_haddr[7:2];
    end
  end

  // control register. A CTRL write in the 16 cycles after hresetn waits like a table command, so that
  // RUN cannot reach the core while its table port may still carry out a command cut short by the reset.
  always @(posedge hclk) begin
    if (!hresetn)
      run <= 1'b0;
    else if (phase & ~phase_bad & phase_write & phase_target[CTRL] & settle[4])
      run <= ahb_hwdata[0];
  end

  // IDLE is stale until a change of RUN has reached the core and come back, about four cycles, so a
  // NOISE write that soon after a CTRL write is refused; after a reset it waits like a command
  always @(posedge hclk) begin
    if (!hresetn)
      run_quiet <= 3'd7;
    else if (phase & ~phase_bad & phase_write & phase_target[CTRL])
      run_quiet <= 3'd0;
    else if (run_quiet != 3'd7)
      run_quiet <= run_quiet + 3'd1;
  end

  // first data-phase cycle of a command
  always @(posedge hclk) begin
    if (command_phase & ~judged)
      reserved <= ahb_hwdata[25:24] == 2'd3;
  end

  // the refusal flag is held while the acknowledge is high
  always @(posedge hclk) begin
    if (waiting & acknowledge_sync & ~answered)
      refused_held <= refused;
  end

  // table command register
  always @(posedge hclk) begin
    if (launch & hresetn)
      command <= {ahb_hwdata[25:24], ahb_hwdata[18:16], ahb_hwdata[15:8], ahb_hwdata[7:0]};
  end

  // staging words
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_stage
      sdm_clock_gate u_stage_gate (
        .clk       (hclk),
        .enable    (hresetn & phase & ~phase_bad & phase_write & phase_target[STAGE] & (phase_word[2:0] == i)),
        .test_mode (test_mode),
        .gated_clk (stage_clk[i])
      );

      reg [31:0] word;

      always @(posedge stage_clk[i]) begin
        word <= ahb_hwdata;
      end

      assign stage_word[32*i+31:32*i] = word;
    end
  endgenerate

  // read capture buffer, taken when the acknowledge of a read arrives
  assign capture_load = command_okay & (command[20:19] != 2'd0);

  sdm_clock_gate u_capture_gate (
    .clk       (hclk),
    .enable    (capture_load),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_buffer <= capture_word;
  end

  // noise table write, one cycle after the data phase
  always @(posedge hclk) begin
    if (!hresetn)
      noise_write <= 1'b0;
    else
      noise_write <= noise_phase & ~noise_settling & ~refuse_noise;
  end

  always @(posedge hclk) begin
    if (noise_phase) begin
      noise_slot <= phase_word[5:1];
      noise_high <= phase_word[0];
      noise_word <= ahb_hwdata;
    end
  end

  assign noise_data = {noise_word[13:0], noise_word};
  assign noise_mask = noise_high ? {{14{1'b1}}, 32'd0} : {14'd0, {32{1'b1}}};

  // read data
  assign stage_read = stage_word[32*phase_word[2:0] +: 32];
  assign capture_read = capture_buffer[32*phase_word[2:0] +: 32];

  always @(*) begin
    read_data = 32'd0;
    if (phase_target[CTRL])
      read_data = {31'd0, run};
    if (phase_target[STATUS])
      read_data = {30'd0, core_reset, idle};
    if (phase_target[STAGE])
      read_data = stage_read;
    if (phase_target[CAPTURE])
      read_data = capture_read;
  end

endmodule
