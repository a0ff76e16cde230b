module sdm_table_port (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         run,
  input  wire         west_valid,
  output wire         run_sync,
  input  wire         request,
  input  wire [20:0]  command,
  input  wire [255:0] stage_word,
  output reg          acknowledge,
  output reg          refused,
  output reg          idle,
  output wire [255:0] capture_word,
  output reg  [7:0]   port_addr,
  output reg  [7:0]   port_enable,
  output reg          port_write,
  output reg          port_noise_read,
  output reg  [7:0]   port_load,
  output reg  [31:0]  write_slice,
  output reg          port_fetch,
  input  wire [31:0]  read_word,
  input  wire [45:0]  noise_word
);

  localparam WAIT_LOW = 3'd0;
  localparam READY    = 3'd1;
  localparam LOAD     = 3'd2;
  localparam ISSUE    = 3'd3;
  localparam ACCESS   = 3'd4;
  localparam FETCH    = 3'd5;
  localparam DONE     = 3'd6;

  localparam OP_WRITE = 2'd0;
  localparam OP_READ  = 2'd1;
  localparam OP_NOISE = 2'd2;

  wire         request_sync;
  wire         accept;
  wire         drained;
  wire         take;
  wire         refuse;
  wire         capture;
  wire         write_clk;
  wire         capture_clk;
  wire [7:0]   lane_select;
  reg          running;
  reg  [2:0]   state;
  reg  [3:0]   quiet;
  reg  [1:0]   operation;
  reg  [2:0]   beat;
  reg  [2:0]   read_beat;
  reg  [7:0]   mask;
  reg  [255:0] write_word;
  reg  [255:0] capture_data;

  // run and request from the fabric clock
  sdm_sync #(
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  // reset to 1 so that a request left from before the reset is seen high until it really falls
  sdm_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // cycles since the last accepted symbol, with RUN registered once as in every lane
  assign accept = west_valid & running;
  assign drained = quiet == 4'd10;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      quiet <= 4'd10;
      idle <= 1'b1;
    end else begin
      running <= run_sync;
      if (accept)
        quiet <= 4'd0;
      else if (!drained)
        quiet <= quiet + 4'd1;
      idle <= ~run_sync & ~running & drained;
    end
  end

  // command decode
  assign take = (state == READY) & request_sync;
  assign refuse = run_sync | running | ~drained | (command[20:19] == 2'd3);
  assign capture = port_fetch;
  assign lane_select = 8'd1 << command[18:16];

  // command state machine
  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      port_enable <= 8'd0;
      port_write <= 1'b0;
      port_noise_read <= 1'b0;
      port_load <= 8'd0;
      port_fetch <= 1'b0;
      beat <= 3'd0;
      read_beat <= 3'd0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync)
            state <= READY;
        end
        READY: begin
          if (request_sync) begin
            if (refuse) begin
              acknowledge <= 1'b1;
              state <= DONE;
            end else if (command[20:19] == OP_WRITE) begin
              beat <= 3'd0;
              state <= LOAD;
            end else begin
              state <= ISSUE;
              if (command[20:19] == OP_READ)
                port_enable <= lane_select;
            end
          end
        end
        LOAD: begin
          port_load <= mask;
          beat <= beat + 3'd1;
          if (beat == 3'd7) begin
            port_enable <= mask;
            port_write <= 1'b1;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          port_load <= 8'd0;
          port_enable <= 8'd0;
          port_write <= 1'b0;
          port_noise_read <= operation == OP_NOISE;
          state <= ACCESS;
        end
        ACCESS: begin
          port_noise_read <= 1'b0;
          read_beat <= 3'd0;
          if (operation == OP_WRITE) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end else begin
            port_fetch <= 1'b1;
            state <= FETCH;
          end
        end
        FETCH: begin
          read_beat <= read_beat + 3'd1;
          if (operation == OP_NOISE || read_beat == 3'd7) begin
            port_fetch <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= READY;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // command fields, held while the command runs
  always @(posedge core_clk) begin
    if (take) begin
      refused <= refuse;
      operation <= command[20:19];
      mask <= command[15:8];
      port_addr <= command[7:0];
    end
  end

  // write data, passed to the lanes named in MASK 32 bits a cycle, lowest first
  sdm_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_word <= stage_word;
  end

  always @(posedge core_clk) begin
    if (state == LOAD)
      write_slice <= write_word[32 * beat +: 32];
  end

  // capture register
  sdm_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // capture register, filled from the top 32 bits down so that the first slice ends lowest
  always @(posedge capture_clk) begin
    if (operation == OP_NOISE)
      capture_data <= {210'd0, noise_word};
    else
      capture_data <= {read_word, capture_data[255:32]};
  end

  assign capture_word = capture_data;

endmodule
