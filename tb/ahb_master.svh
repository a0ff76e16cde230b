localparam bit [1:0] OKAY = 2'd0;
localparam bit [1:0] ERROR = 2'd1;
localparam bit [1:0] EITHER = 2'd2;
localparam bit [1:0] DROPPED = 2'd3;

localparam bit [1:0] IDLE_TRANS = 2'd0;
localparam bit [1:0] BUSY_TRANS = 2'd1;
localparam bit [1:0] NONSEQ = 2'd2;
localparam bit [1:0] SEQ = 2'd3;

localparam bit [11:0] CTRL = 12'h000;
localparam bit [11:0] STATUS = 12'h004;
localparam bit [11:0] CMD = 12'h008;
localparam bit [11:0] STAGE = 12'h100;
localparam bit [11:0] CAPTURE = 12'h200;
localparam bit [11:0] NOISE = 12'h400;

localparam int BUS_SLOTS = 4096;
localparam int BUS_HANG_CYCLES = 400;
localparam int REFUSE_CYCLES = 3;

typedef struct packed {
  bit        write;
  bit [11:0] addr;
  bit [31:0] wdata;
  bit [2:0]  size;
  bit [1:0]  trans;
  bit        sel;
  bit        ghost;
  bit        hold;
  bit [1:0]  wanted;
  bit        quick;
  bit [11:0] id;
} bus_request_t;

bus_request_t bus_queue [$];
bus_request_t address_request;
bus_request_t data_request;
bit address_busy;
bit data_busy;
int data_cycles;
bit error_first;
bit [11:0] next_bus_id;

bit bus_done [0:BUS_SLOTS-1];
bit [1:0] bus_resp [0:BUS_SLOTS-1];
bit [31:0] bus_rdata [0:BUS_SLOTS-1];
longint bus_start_edge [0:BUS_SLOTS-1];
longint bus_end_edge [0:BUS_SLOTS-1];

int fabric_reset_request;
bit fabric_in_reset;
bit fabric_checks;
longint fabric_reset_edge;
longint fabric_release_edge;
bit run_clear_pending;
bit run_write_pending;
bit run_write_value;
bit ctrl_run;

event bus_sampled;

function automatic string resp_text(input bit [1:0] resp);
  case (resp)
    OKAY: resp_text = "OKAY";
    ERROR: resp_text = "ERROR";
    EITHER: resp_text = "OKAY or ERROR";
    default: resp_text = "dropped";
  endcase
endfunction

function automatic string request_text(input bus_request_t request);
  if (request.write)
    request_text = $sformatf("write 0x%03h size %0d trans %0d data 0x%08h", request.addr, request.size,
                             request.trans, request.wdata);
  else
    request_text = $sformatf("read 0x%03h size %0d trans %0d", request.addr, request.size, request.trans);
endfunction

// queue one transfer, returns its id
task automatic bus_push(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        input bit [1:0] wanted, output bit [11:0] id, input bit quick = 1'b0,
                        input bit [2:0] size = 3'd2, input bit [1:0] trans = NONSEQ,
                        input bit sel = 1'b1, input bit ghost = 1'b0, input bit hold = 1'b0);
  bus_request_t request;
  request.write = write;
  request.addr = addr;
  request.wdata = wdata;
  request.size = size;
  request.trans = trans;
  request.sel = sel;
  request.ghost = ghost;
  request.hold = hold;
  request.wanted = wanted;
  request.quick = quick || !(write && addr == CMD);
  request.id = next_bus_id;
  id = next_bus_id;
  bus_done[id] = 0;
  bus_resp[id] = DROPPED;
  bus_rdata[id] = 0;
  bus_start_edge[id] = -1;
  bus_end_edge[id] = -1;
  next_bus_id = next_bus_id + 1;
  bus_queue.push_back(request);
endtask

task automatic bus_wait(input bit [11:0] id);
  while (!bus_done[id])
    @(bus_sampled);
endtask

task automatic bus_drain();
  while (bus_queue.size() != 0 || address_busy || data_busy)
    @(bus_sampled);
endtask

task automatic write_reg(input bit [11:0] addr, input bit [31:0] data, input bit [1:0] wanted = OKAY);
  bit [11:0] id;
  bus_push(1, addr, data, wanted, id);
endtask

task automatic read_reg(input bit [11:0] addr, output bit [31:0] data, input bit [1:0] wanted = OKAY);
  bit [11:0] id;
  bus_push(0, addr, 32'h0, wanted, id);
  bus_wait(id);
  data = bus_rdata[id];
endtask

function automatic bit held_noise(input bit [11:0] id);
  held_noise = data_request.write && (data_request.addr[11:8] == 4'h4 || data_request.addr == CTRL) &&
               fabric_release_edge >= 0 && bus_start_edge[id] - fabric_release_edge <= 15;
endfunction

task automatic bus_finish(input bit [1:0] resp, input bit [31:0] rdata, input longint clock_edge);
  bit [11:0] id;
  id = data_request.id;
  bus_resp[id] = resp;
  bus_rdata[id] = rdata;
  bus_end_edge[id] = clock_edge;
  bus_done[id] = 1;
  if (resp == DROPPED)
    return;
  if (data_request.wanted != EITHER && resp != data_request.wanted)
    fail($sformatf("ahb %s ended %s, expected %s", request_text(data_request),
                   resp_text(resp), resp_text(data_request.wanted)));
  if (data_request.quick && !(data_request.write && data_request.addr == CMD) && !held_noise(id) &&
      data_cycles != (resp == ERROR ? 2 : 1))
    fail($sformatf("ahb %s took %0d cycles in its data phase, expected %0d",
                   request_text(data_request), data_cycles, resp == ERROR ? 2 : 1));

  // a command refused by the slave itself never waits for the table port
  if (data_request.quick && data_request.write && data_request.addr == CMD && data_cycles > REFUSE_CYCLES)
    fail($sformatf("ahb %s took %0d cycles in its data phase, a refusal by the slave takes at most %0d",
                   request_text(data_request), data_cycles, REFUSE_CYCLES));

  // a NOISE or CTRL write, like a command, is held until 16 cycles after the release
  if (held_noise(id) && clock_edge < fabric_release_edge + 16)
    fail($sformatf("noise write sampled %0d cycles after hresetn rose ended at cycle %0d, before 16 had passed",
                   bus_start_edge[id] - fabric_release_edge, clock_edge - fabric_release_edge));

  // a command taken in the 16 cycles after the release must be held
  if (data_request.write && data_request.addr == CMD && resp == OKAY && fabric_release_edge >= 0 &&
      bus_start_edge[id] - fabric_release_edge <= 15 && clock_edge <= fabric_release_edge + 16)
    fail($sformatf("command sampled %0d cycles after hresetn rose ended at cycle %0d, before 16 had passed",
                   bus_start_edge[id] - fabric_release_edge, clock_edge - fabric_release_edge));

  if (data_request.write && data_request.addr == CTRL && resp == OKAY) begin
    run_write_pending = 1;
    run_write_value = data_request.wdata[0];
  end
endtask

// bus cycle: drive after the falling edge, sample just before the rising edge
initial begin : bus_master
  bit ready;
  bit resp;
  bit [31:0] rdata;
  bit hready_in;
  longint clock_edge;
  bit reset_before;

  address_busy = 0;
  data_busy = 0;
  data_cycles = 0;
  error_first = 0;
  next_bus_id = 0;
  fabric_in_reset = 1;
  fabric_checks = 0;
  fabric_reset_edge = -1;
  fabric_release_edge = -1;
  run_clear_pending = 0;
  run_write_pending = 0;
  run_write_value = 0;
  ctrl_run = 0;
  reset_before = 0;
  for (int i = 0; i < BUS_SLOTS; i++) begin
    bus_done[i] = 0;
    bus_resp[i] = DROPPED;
  end
  ahb_hsel = 0;
  ahb_haddr = 0;
  ahb_htrans = IDLE_TRANS;
  ahb_hwrite = 0;
  ahb_hsize = 3'd2;
  ahb_hwdata = 0;
  hready_hold = 0;
  hresetn = 0;

  forever begin
    @(negedge hclk);

    // run events take the core edge count at the rising edge just passed
    if (run_clear_pending) begin
      if (ctrl_run)
        log_run_event(core_edges_at_hclk_rise, 0);
      ctrl_run = 0;
      run_clear_pending = 0;
    end
    if (run_write_pending) begin
      if (ctrl_run != run_write_value)
        log_run_event(core_edges_at_hclk_rise, run_write_value);
      ctrl_run = run_write_value;
      run_write_pending = 0;
      run_written();
    end

    if (fabric_reset_request > 0) begin
      hresetn = 0;
      fabric_reset_request = fabric_reset_request - 1;
    end else
      hresetn = 1;

    if (!address_busy && bus_queue.size() != 0) begin
      address_request = bus_queue.pop_front();
      address_busy = 1;
    end
    if (address_busy) begin
      ahb_hsel = address_request.sel;
      ahb_haddr = address_request.addr;
      ahb_htrans = address_request.trans;
      ahb_hwrite = address_request.write;
      ahb_hsize = address_request.size;
      hready_hold = address_request.hold;
    end else begin
      ahb_hsel = 0;
      ahb_haddr = rand32();
      ahb_htrans = IDLE_TRANS;
      ahb_hwrite = rand32();
      ahb_hsize = 3'd2;
      hready_hold = 0;
    end
    ahb_hwdata = data_busy ? data_request.wdata : rand32();

    @(hclk_pre);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    clock_edge = hclk_edges + 1;

    // reset edge: nothing is sampled, a data phase is dropped
    if (!hresetn) begin
      if (fabric_checks && reset_before && (!ready || resp || rdata != 0))
        fail($sformatf("ahb outputs in hresetn: hreadyout %0d hresp %0d hrdata 0x%08h", ready, resp, rdata));
      if (!reset_before) begin
        fabric_reset_edge = clock_edge;
        run_clear_pending = 1;
      end
      if (data_busy)
        bus_finish(DROPPED, 0, clock_edge);
      data_busy = 0;
      error_first = 0;
      if (address_busy && address_request.ghost)
        address_busy = 0;
      reset_before = 1;
      fabric_in_reset = 1;
      fabric_checks = 1;
      -> bus_sampled;
      continue;
    end
    if (reset_before) begin
      fabric_release_edge = clock_edge;
      if (fabric_checks && (!ready || resp || rdata != 0))
        fail($sformatf("ahb outputs at hresetn release: hreadyout %0d hresp %0d hrdata 0x%08h", ready, resp, rdata));
    end
    reset_before = 0;
    fabric_in_reset = 0;

    // read data is zero unless a read ends with OKAY here
    if (fabric_checks && rdata != 0 && !(data_busy && ready && !resp && !data_request.write))
      fail($sformatf("ahb_hrdata 0x%08h outside the end of a read%s", rdata,
                     data_busy ? $sformatf(" (data phase of %s)", request_text(data_request)) : ""));

    // data phase
    if (data_busy) begin
      data_cycles = data_cycles + 1;
      if (ready) begin
        if (resp && !error_first)
          fail($sformatf("ahb %s: ERROR response without its first cycle", request_text(data_request)));
        if (!resp && error_first)
          fail($sformatf("ahb %s: ERROR response ended with OKAY", request_text(data_request)));
        bus_finish(resp ? ERROR : OKAY, rdata, clock_edge);
        data_busy = 0;
      end else begin
        if (resp && error_first)
          fail($sformatf("ahb %s: first ERROR cycle repeated", request_text(data_request)));
        if (!resp && error_first)
          fail($sformatf("ahb %s: ERROR response broken off", request_text(data_request)));
        error_first = resp;
        if (data_cycles > BUS_HANG_CYCLES) begin
          fail($sformatf("ahb %s: data phase hung for %0d cycles", request_text(data_request), data_cycles));
          finish_run();
        end
      end
    end else if (fabric_checks && (!ready || resp))
      fail($sformatf("ahb outputs with no transfer: hreadyout %0d hresp %0d", ready, resp));

    // address phase
    hready_in = ready && !(address_busy && address_request.hold);
    if (address_busy && (ready || address_request.ghost)) begin
      if (!address_request.ghost && address_request.sel && address_request.trans[1] && hready_in) begin
        data_request = address_request;
        data_busy = 1;
        data_cycles = 0;
        error_first = 0;
        bus_start_edge[data_request.id] = clock_edge;
      end else if (!address_request.ghost)
        fail($sformatf("bench: request %s can never be sampled", request_text(address_request)));
      address_busy = 0;
    end

    -> bus_sampled;
  end
end
