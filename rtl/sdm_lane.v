module sdm_lane (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         run,
  input  wire         west_valid,
  input  wire [31:0]  west_sym,
  input  wire         port_enable,
  input  wire         port_write,
  input  wire [7:0]   port_addr,
  input  wire         port_load,
  input  wire [31:0]  write_slice,
  input  wire         port_fetch,
  input  wire [31:0]  read_in,
  output wire [31:0]  read_out,
  input  wire [255:0] ram_rdata,
  output wire         ram_ce,
  output wire         ram_we,
  output wire [7:0]   ram_addr,
  output wire [255:0] ram_wdata,
  output wire         tile_valid,
  output wire [31:0]  tile_sym
);

  function [1:0] region;
    input [7:0] sample;
    begin
      region[1] = ~sample[7];
      if (sample[7])
        region[0] = sample[6:0] >= 7'd80;
      else
        region[0] = sample[6:0] >= 7'd48;
    end
  endfunction

  wire         accept;
  wire         sample_clk;
  wire         delay_clk;
  wire         table_clk;
  wire         address_clk;
  wire [7:0]   cell_addr;
  reg          running;
  reg  [31:0]  sample;
  reg  [31:0]  sample_delay;
  reg          valid0;
  reg          valid1;
  reg          table_enable;
  reg          table_write;
  reg          table_select;
  reg  [2:0]   slice;
  reg  [7:0]   table_addr;
  reg  [255:0] table_data;

  // every lane keeps its own copy of RUN, so that no enable crosses the die from a port
  (* keep *)
  always @(posedge core_clk) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= run;
  end

  assign accept = west_valid & running;

  // valid pipeline
  (* keep *)
  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= accept;
      valid1 <= valid0;
    end
  end

  // west input register, loaded every cycle while running; valid0 marks the symbols
  sdm_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (running),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always @(posedge sample_clk) begin
    sample <= west_sym;
  end

  // cell address
  assign cell_addr[1:0] = region(sample[7:0]);
  assign cell_addr[3:2] = region(sample[15:8]);
  assign cell_addr[5:4] = region(sample[23:16]);
  assign cell_addr[7:6] = region(sample[31:24]);

  // table port access, one cycle after the port's own registers; the read select holds while the
  // port fetches the word 32 bits a cycle
  (* keep *)
  always @(posedge core_clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_select <= 1'b0;
      slice <= 3'd0;
    end else begin
      table_enable <= port_enable;
      table_write <= port_enable & port_write;
      table_select <= (table_enable & ~table_write) | (table_select & port_fetch);
      slice <= table_select ? slice + 3'd1 : 3'd0;
    end
  end

  // write data shifted in 32 bits a cycle, the first slice ending lowest
  sdm_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (port_load),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  (* keep *)
  always @(posedge table_clk) begin
    table_data <= {write_slice, table_data[255:32]};
  end

  sdm_clock_gate u_address_gate (
    .clk       (core_clk),
    .enable    (port_enable),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  (* keep *)
  always @(posedge address_clk) begin
    table_addr <= port_addr;
  end

  // table controls, the port's access takes over while it is active
  // a read is repeated in every cycle of the fetch, since the table's output holds for one cycle only
  assign ram_addr = (table_enable | table_select) ? table_addr : cell_addr;
  assign ram_we = table_write;
  assign ram_ce = valid0 | table_enable | table_select;
  assign ram_wdata = table_data;

  // sample delay register
  sdm_clock_gate u_delay_gate (
    .clk       (core_clk),
    .enable    (valid0),
    .test_mode (test_mode),
    .gated_clk (delay_clk)
  );

  always @(posedge delay_clk) begin
    sample_delay <= sample;
  end

  assign tile_valid = valid1;
  assign tile_sym = sample_delay;

  // read-back chain, one 32-bit slice of the lane's word a cycle while it is selected
  assign read_out = read_in | (ram_rdata[32 * slice +: 32] & {32{table_select}});

endmodule
