module sdm_noise_feed (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        run,
  input  wire        west_valid,
  input  wire [4:0]  west_slot,
  input  wire        port_noise_read,
  input  wire [4:0]  port_addr,
  output wire        ram_ren,
  output wire [4:0]  ram_raddr,
  input  wire [45:0] ram_rdata,
  output wire [45:0] tile_noise
);

  wire       accept;
  wire       slot_clk;
  wire       noise_clk;
  reg        running;
  reg  [4:0] slot;
  reg        valid0;
  reg        valid1;
  reg [45:0] noise;

  // RUN registered once, as in every lane
  assign accept = west_valid & running;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      running <= run;
      valid0 <= accept;
      valid1 <= valid0;
    end
  end

  // slot register
  sdm_clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot <= west_slot;
  end

  // noise table read
  assign ram_ren = valid0 | port_noise_read;
  assign ram_raddr = port_noise_read ? port_addr : slot;

  // noise register, sent to every tile
  sdm_clock_gate u_noise_gate (
    .clk       (core_clk),
    .enable    (valid1),
    .test_mode (test_mode),
    .gated_clk (noise_clk)
  );

  always @(posedge noise_clk) begin
    noise <= ram_rdata;
  end

  assign tile_noise = noise;

endmodule
