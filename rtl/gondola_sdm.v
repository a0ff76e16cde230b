`include "sdm_config.vh"

module gondola_sdm (
  input  wire           core_clk,
  input  wire           core_rst_n,
  input  wire           hclk,
  input  wire           hresetn,
  input  wire [255:0]   west_sym,
  input  wire           west_valid,
  input  wire [4:0]     west_slot,
  output wire [335:0]   east_llr,
  output reg            east_valid,
  input  wire           ahb_hsel,
  input  wire [11:0]    ahb_haddr,
  input  wire [1:0]     ahb_htrans,
  input  wire           ahb_hwrite,
  input  wire [2:0]     ahb_hsize,
  input  wire [31:0]    ahb_hwdata,
  input  wire           ahb_hready,
  output wire           ahb_hreadyout,
  output wire           ahb_hresp,
  output wire [31:0]    ahb_hrdata,
  input  wire           scan_en,
  input  wire           test_mode,
  input  wire [19:0]    scan_in,
  output wire [19:0]    scan_out
);

  localparam CAND_BITS = 16 * `SDM_CANDIDATES;

  wire           core_release_n;
  wire           core_reset_n;
  reg            core_ready;
  wire           run;
  wire           run_sync;
  wire           request;
  wire [20:0]    command;
  wire [255:0]   stage_word;
  wire           acknowledge;
  wire           refused;
  wire           core_idle;
  wire [255:0]   capture_word;
  wire [7:0]     port_addr;
  wire [7:0]     port_enable;
  wire           port_write;
  wire           port_noise_read;
  wire [7:0]     port_load;
  wire [31:0]    write_slice;
  wire           port_fetch;
  wire [31:0]    read_word;
  wire           noise_write;
  wire [4:0]     noise_slot;
  wire [45:0]    noise_data;
  wire [45:0]    noise_mask;
  wire           noise_ren;
  wire [4:0]     noise_raddr;
  wire [45:0]    noise_rdata;
  wire [45:0]    tile_noise;
  wire [31:0]    chain_0;
  wire [31:0]    chain_1;
  wire [31:0]    chain_2;
  wire [31:0]    chain_3;
  wire [31:0]    chain_4;
  wire [31:0]    chain_5;
  wire [31:0]    chain_6;
  wire [31:0]    chain_7;
  wire [255:0]   ram_rdata_0;
  wire [255:0]   ram_rdata_1;
  wire [255:0]   ram_rdata_2;
  wire [255:0]   ram_rdata_3;
  wire [255:0]   ram_rdata_4;
  wire [255:0]   ram_rdata_5;
  wire [255:0]   ram_rdata_6;
  wire [255:0]   ram_rdata_7;
  wire           ram_ce_0;
  wire           ram_ce_1;
  wire           ram_ce_2;
  wire           ram_ce_3;
  wire           ram_ce_4;
  wire           ram_ce_5;
  wire           ram_ce_6;
  wire           ram_ce_7;
  wire           ram_we_0;
  wire           ram_we_1;
  wire           ram_we_2;
  wire           ram_we_3;
  wire           ram_we_4;
  wire           ram_we_5;
  wire           ram_we_6;
  wire           ram_we_7;
  wire [7:0]     ram_addr_0;
  wire [7:0]     ram_addr_1;
  wire [7:0]     ram_addr_2;
  wire [7:0]     ram_addr_3;
  wire [7:0]     ram_addr_4;
  wire [7:0]     ram_addr_5;
  wire [7:0]     ram_addr_6;
  wire [7:0]     ram_addr_7;
  wire [255:0]   ram_wdata_0;
  wire [255:0]   ram_wdata_1;
  wire [255:0]   ram_wdata_2;
  wire [255:0]   ram_wdata_3;
  wire [255:0]   ram_wdata_4;
  wire [255:0]   ram_wdata_5;
  wire [255:0]   ram_wdata_6;
  wire [255:0]   ram_wdata_7;
  wire           tile_valid_0;
  wire           tile_valid_1;
  wire           tile_valid_2;
  wire           tile_valid_3;
  wire           tile_valid_4;
  wire           tile_valid_5;
  wire           tile_valid_6;
  wire           tile_valid_7;
  wire [31:0]    tile_sym_0;
  wire [31:0]    tile_sym_1;
  wire [31:0]    tile_sym_2;
  wire [31:0]    tile_sym_3;
  wire [31:0]    tile_sym_4;
  wire [31:0]    tile_sym_5;
  wire [31:0]    tile_sym_6;
  wire [31:0]    tile_sym_7;
  wire           tile_east_valid_0;
  wire           tile_east_valid_1;
  wire           tile_east_valid_2;
  wire           tile_east_valid_3;
  wire           tile_east_valid_4;
  wire           tile_east_valid_5;
  wire           tile_east_valid_6;
  wire           tile_east_valid_7;
  wire [41:0]    tile_llr_0;
  wire [41:0]    tile_llr_1;
  wire [41:0]    tile_llr_2;
  wire [41:0]    tile_llr_3;
  wire [41:0]    tile_llr_4;
  wire [41:0]    tile_llr_5;
  wire [41:0]    tile_llr_6;
  wire [41:0]    tile_llr_7;

  // core reset, with one more stage so that the asynchronous assertion reaches no synchronous reset
  sdm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_release_n)
  );

  sdm_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_stage (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_release_n),
    .q     (core_reset_n)
  );

  // the core out of reset, for the bus slave; cleared with the reset's assertion so that it is 0
  // before core_clk has first run, and set one edge after the core's reset is released
  always @(posedge core_clk or negedge core_release_n) begin
    if (!core_release_n)
      core_ready <= 1'b0;
    else
      core_ready <= core_reset_n;
  end

  // bus slave
  sdm_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .test_mode     (test_mode),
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
    .run           (run),
    .request       (request),
    .command       (command),
    .stage_word    (stage_word),
    .acknowledge   (acknowledge),
    .refused       (refused),
    .core_idle     (core_idle),
    .capture_word  (capture_word),
    .noise_write   (noise_write),
    .noise_slot    (noise_slot),
    .noise_data    (noise_data),
    .noise_mask    (noise_mask)
  );

  // table port
  sdm_table_port u_table_port (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .run             (run),
    .west_valid      (west_valid),
    .run_sync        (run_sync),
    .request         (request),
    .command         (command),
    .stage_word      (stage_word),
    .acknowledge     (acknowledge),
    .refused         (refused),
    .idle            (core_idle),
    .capture_word    (capture_word),
    .port_addr       (port_addr),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_noise_read (port_noise_read),
    .port_load       (port_load),
    .write_slice     (write_slice),
    .port_fetch      (port_fetch),
    .read_word       (read_word),
    .noise_word      (noise_rdata)
  );

  // noise table and noise register
  sdm_noise_feed u_noise_feed (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .run             (run_sync),
    .west_valid      (west_valid),
    .west_slot       (west_slot),
    .port_noise_read (port_noise_read),
    .port_addr       (port_addr[4:0]),
    .ram_ren         (noise_ren),
    .ram_raddr       (noise_raddr),
    .ram_rdata       (noise_rdata),
    .tile_noise      (tile_noise)
  );

  sdm_noise_ram u_noise_ram (
    .wclk      (hclk),
    .wen_in    (noise_write),
    .waddr_in  (noise_slot),
    .wdata_in  (noise_data),
    .wmask_in  (noise_mask),
    .rclk      (core_clk),
    .ren_in    (noise_ren),
    .raddr_in  (noise_raddr),
    .rdata_out (noise_rdata)
  );

  // the two read-back chains meet at the table port
  assign read_word = chain_3 | chain_4;

  // lane 0
  sdm_lane u_lane_0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[31:0]),
    .port_enable (port_enable[0]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[0]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (32'd0),
    .read_out    (chain_0),
    .ram_rdata   (ram_rdata_0),
    .ram_ce      (ram_ce_0),
    .ram_we      (ram_we_0),
    .ram_addr    (ram_addr_0),
    .ram_wdata   (ram_wdata_0),
    .tile_valid  (tile_valid_0),
    .tile_sym    (tile_sym_0)
  );

  sdm_cand_ram u_cand_ram_0 (
    .clk     (core_clk),
    .ce_in   (ram_ce_0),
    .we_in   (ram_we_0),
    .addr_in (ram_addr_0),
    .wd_in   (ram_wdata_0),
    .rd_out  (ram_rdata_0)
  );

  sdm_tile u_tile_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_0),
    .west_sym   (tile_sym_0),
    .west_cand  (ram_rdata_0[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_0),
    .east_valid (tile_east_valid_0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  sdm_east u_east_0 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_0),
    .tile_llr   (tile_llr_0),
    .east_llr   (east_llr[41:0])
  );

  // lane 1
  sdm_lane u_lane_1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[63:32]),
    .port_enable (port_enable[1]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[1]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_0),
    .read_out    (chain_1),
    .ram_rdata   (ram_rdata_1),
    .ram_ce      (ram_ce_1),
    .ram_we      (ram_we_1),
    .ram_addr    (ram_addr_1),
    .ram_wdata   (ram_wdata_1),
    .tile_valid  (tile_valid_1),
    .tile_sym    (tile_sym_1)
  );

  sdm_cand_ram u_cand_ram_1 (
    .clk     (core_clk),
    .ce_in   (ram_ce_1),
    .we_in   (ram_we_1),
    .addr_in (ram_addr_1),
    .wd_in   (ram_wdata_1),
    .rd_out  (ram_rdata_1)
  );

  sdm_tile u_tile_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_1),
    .west_sym   (tile_sym_1),
    .west_cand  (ram_rdata_1[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_1),
    .east_valid (tile_east_valid_1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  sdm_east u_east_1 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_1),
    .tile_llr   (tile_llr_1),
    .east_llr   (east_llr[83:42])
  );

  // lane 2
  sdm_lane u_lane_2 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[95:64]),
    .port_enable (port_enable[2]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[2]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_1),
    .read_out    (chain_2),
    .ram_rdata   (ram_rdata_2),
    .ram_ce      (ram_ce_2),
    .ram_we      (ram_we_2),
    .ram_addr    (ram_addr_2),
    .ram_wdata   (ram_wdata_2),
    .tile_valid  (tile_valid_2),
    .tile_sym    (tile_sym_2)
  );

  sdm_cand_ram u_cand_ram_2 (
    .clk     (core_clk),
    .ce_in   (ram_ce_2),
    .we_in   (ram_we_2),
    .addr_in (ram_addr_2),
    .wd_in   (ram_wdata_2),
    .rd_out  (ram_rdata_2)
  );

  sdm_tile u_tile_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_2),
    .west_sym   (tile_sym_2),
    .west_cand  (ram_rdata_2[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_2),
    .east_valid (tile_east_valid_2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  sdm_east u_east_2 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_2),
    .tile_llr   (tile_llr_2),
    .east_llr   (east_llr[125:84])
  );

  // lane 3
  sdm_lane u_lane_3 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[127:96]),
    .port_enable (port_enable[3]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[3]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_2),
    .read_out    (chain_3),
    .ram_rdata   (ram_rdata_3),
    .ram_ce      (ram_ce_3),
    .ram_we      (ram_we_3),
    .ram_addr    (ram_addr_3),
    .ram_wdata   (ram_wdata_3),
    .tile_valid  (tile_valid_3),
    .tile_sym    (tile_sym_3)
  );

  sdm_cand_ram u_cand_ram_3 (
    .clk     (core_clk),
    .ce_in   (ram_ce_3),
    .we_in   (ram_we_3),
    .addr_in (ram_addr_3),
    .wd_in   (ram_wdata_3),
    .rd_out  (ram_rdata_3)
  );

  sdm_tile u_tile_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_3),
    .west_sym   (tile_sym_3),
    .west_cand  (ram_rdata_3[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_3),
    .east_valid (tile_east_valid_3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  sdm_east u_east_3 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_3),
    .tile_llr   (tile_llr_3),
    .east_llr   (east_llr[167:126])
  );

  // lane 4
  sdm_lane u_lane_4 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[159:128]),
    .port_enable (port_enable[4]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[4]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_5),
    .read_out    (chain_4),
    .ram_rdata   (ram_rdata_4),
    .ram_ce      (ram_ce_4),
    .ram_we      (ram_we_4),
    .ram_addr    (ram_addr_4),
    .ram_wdata   (ram_wdata_4),
    .tile_valid  (tile_valid_4),
    .tile_sym    (tile_sym_4)
  );

  sdm_cand_ram u_cand_ram_4 (
    .clk     (core_clk),
    .ce_in   (ram_ce_4),
    .we_in   (ram_we_4),
    .addr_in (ram_addr_4),
    .wd_in   (ram_wdata_4),
    .rd_out  (ram_rdata_4)
  );

  sdm_tile u_tile_4 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_4),
    .west_sym   (tile_sym_4),
    .west_cand  (ram_rdata_4[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_4),
    .east_valid (tile_east_valid_4),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  sdm_east u_east_4 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_4),
    .tile_llr   (tile_llr_4),
    .east_llr   (east_llr[209:168])
  );

  // lane 5
  sdm_lane u_lane_5 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[191:160]),
    .port_enable (port_enable[5]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[5]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_6),
    .read_out    (chain_5),
    .ram_rdata   (ram_rdata_5),
    .ram_ce      (ram_ce_5),
    .ram_we      (ram_we_5),
    .ram_addr    (ram_addr_5),
    .ram_wdata   (ram_wdata_5),
    .tile_valid  (tile_valid_5),
    .tile_sym    (tile_sym_5)
  );

  sdm_cand_ram u_cand_ram_5 (
    .clk     (core_clk),
    .ce_in   (ram_ce_5),
    .we_in   (ram_we_5),
    .addr_in (ram_addr_5),
    .wd_in   (ram_wdata_5),
    .rd_out  (ram_rdata_5)
  );

  sdm_tile u_tile_5 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_5),
    .west_sym   (tile_sym_5),
    .west_cand  (ram_rdata_5[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_5),
    .east_valid (tile_east_valid_5),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  sdm_east u_east_5 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_5),
    .tile_llr   (tile_llr_5),
    .east_llr   (east_llr[251:210])
  );

  // lane 6
  sdm_lane u_lane_6 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[223:192]),
    .port_enable (port_enable[6]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[6]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (chain_7),
    .read_out    (chain_6),
    .ram_rdata   (ram_rdata_6),
    .ram_ce      (ram_ce_6),
    .ram_we      (ram_we_6),
    .ram_addr    (ram_addr_6),
    .ram_wdata   (ram_wdata_6),
    .tile_valid  (tile_valid_6),
    .tile_sym    (tile_sym_6)
  );

  sdm_cand_ram u_cand_ram_6 (
    .clk     (core_clk),
    .ce_in   (ram_ce_6),
    .we_in   (ram_we_6),
    .addr_in (ram_addr_6),
    .wd_in   (ram_wdata_6),
    .rd_out  (ram_rdata_6)
  );

  sdm_tile u_tile_6 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_6),
    .west_sym   (tile_sym_6),
    .west_cand  (ram_rdata_6[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_6),
    .east_valid (tile_east_valid_6),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  sdm_east u_east_6 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_6),
    .tile_llr   (tile_llr_6),
    .east_llr   (east_llr[293:252])
  );

  // lane 7
  sdm_lane u_lane_7 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .run         (run_sync),
    .west_valid  (west_valid),
    .west_sym    (west_sym[255:224]),
    .port_enable (port_enable[7]),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_load   (port_load[7]),
    .write_slice (write_slice),
    .port_fetch  (port_fetch),
    .read_in     (32'd0),
    .read_out    (chain_7),
    .ram_rdata   (ram_rdata_7),
    .ram_ce      (ram_ce_7),
    .ram_we      (ram_we_7),
    .ram_addr    (ram_addr_7),
    .ram_wdata   (ram_wdata_7),
    .tile_valid  (tile_valid_7),
    .tile_sym    (tile_sym_7)
  );

  sdm_cand_ram u_cand_ram_7 (
    .clk     (core_clk),
    .ce_in   (ram_ce_7),
    .we_in   (ram_we_7),
    .addr_in (ram_addr_7),
    .wd_in   (ram_wdata_7),
    .rd_out  (ram_rdata_7)
  );

  sdm_tile u_tile_7 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .west_valid (tile_valid_7),
    .west_sym   (tile_sym_7),
    .west_cand  (ram_rdata_7[CAND_BITS-1:0]),
    .west_noise (tile_noise),
    .east_llr   (tile_llr_7),
    .east_valid (tile_east_valid_7),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  sdm_east u_east_7 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .tile_valid (tile_east_valid_7),
    .tile_llr   (tile_llr_7),
    .east_llr   (east_llr[335:294])
  );

  // east valid, one register after tile 3
  always @(posedge core_clk) begin
    if (!core_reset_n)
      east_valid <= 1'b0;
    else
      east_valid <= tile_east_valid_3;
  end

  // the top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

endmodule
