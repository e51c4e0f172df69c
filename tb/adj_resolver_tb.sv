// Adjacency resolver testbench

`timescale 1ns/1ps

module adj_resolver_tb;

  import adj_ref_pkg::*;

  localparam real MEM_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SAMPLE_LEAD = 0.02;
  localparam real DRIVE_DELAY = 0.1;
  localparam real RESET_HOLD_NS = 100.0;
  localparam int SWEEP_CYCLES = 256;
  localparam int HIT_WINDOW_CYCLES = 2000;
  localparam int SNAPSHOT_WAIT_LIMIT = 12;
  localparam int AHB_WAIT_LIMIT = 250;
  localparam int ERROR_LIMIT = 20;
  localparam int FRESH_ROWS = 960;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_INVAL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HIT_LO = 12'h010;

  // Ports

  logic core_clk = 0;
  logic mem_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic mem_rst_n = 0;
  logic hrst_n = 0;

  logic fib_valid = 0;
  wire fib_ready;
  logic [63:0] fib_handle = '0;
  logic [19:0] fib_index = '0;

  wire rw_valid;
  logic rw_ready = 0;
  wire [63:0] rw_handle;
  wire [127:0] rw_adj;

  wire axi_arvalid;
  logic axi_arready = 0;
  wire [5:0] axi_arid;
  wire [23:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  logic axi_rvalid = 0;
  wire axi_rready;
  logic [5:0] axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic [8:0] axi_ruser = '0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic test_mode = 0;
  logic scan_en = 0;
  logic test_core_pulses = 0;
  logic test_mem_pulses = 0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  // The bus gives this slave's HREADYOUT back as HREADY during its data phase
  logic ahb_data_phase = 0;
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  adj_resolver dut (
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .hrst_n          (hrst_n),
    .fib_valid       (fib_valid),
    .fib_ready       (fib_ready),
    .fib_handle      (fib_handle),
    .fib_index       (fib_index),
    .rw_valid        (rw_valid),
    .rw_ready        (rw_ready),
    .rw_handle       (rw_handle),
    .rw_adj          (rw_adj),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_ruser       (axi_ruser),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_core_pulses(test_core_pulses),
    .test_mem_pulses (test_mem_pulses),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  adj_ref_model model = new();

  // Clocks, each with a sampling point just before its rising edge

  real core_period = 0.889;
  event core_sample;
  event mem_sample;
  event hclk_sample;

  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.889;
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      #(low - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1;
      #(high);
      core_clk = 0;
    end
  end

  initial begin : mem_clock
    forever begin
      #(MEM_PERIOD / 2 - SAMPLE_LEAD);
      -> mem_sample;
      #(SAMPLE_LEAD);
      mem_clk = 1;
      #(MEM_PERIOD / 2);
      mem_clk = 0;
    end
  end

  initial begin : bus_clock
    forever begin
      #(HCLK_PERIOD / 2 - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
    end
  end

  // Random numbers, the same in every simulator

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Errors

  int errors = 0;
  string test_name = "workload";
  int test_number = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%t] BENCH ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // FIB driver and rewrite monitor

  typedef struct {
    logic [19:0] index;
    logic [63:0] handle;
  } descriptor_t;

  descriptor_t fib_queue[$];
  longint handle_count = 0;
  int fib_idle_percent = 0;
  int rw_ready_percent = 100;
  bit rw_hold_low = 0;
  bit checks_on = 0;
  bit core_reset_seen = 0;
  bit latency_probe = 0;
  int hit_latency_max = -1;
  int timed_hits = 0;
  longint core_cycle = 0;
  longint fib_takes = 0;
  longint rw_takes = 0;
  longint fib_blocked_cycles = 0;
  int inflight_peak = 0;
  longint exit_cycle[logic [63:0]];

  function automatic logic [63:0] lookup(logic [19:0] index);
    descriptor_t descriptor;
    handle_count++;
    descriptor.index = index;
    descriptor.handle = {8'hA5, 8'(test_number), handle_count[47:0]};
    fib_queue.push_back(descriptor);
    return descriptor.handle;
  endfunction

  initial begin : core_agent
    bit fib_take;
    bit rw_take;
    bit rw_waiting;
    bit timed;
    logic [63:0] taken_handle;
    logic [19:0] taken_index;
    logic [63:0] out_handle;
    logic [127:0] out_adj;
    string message;
    int latency;
    descriptor_t next;
    logic [193:0] settled;
    bit settled_valid;
    rw_waiting = 0;
    settled_valid = 0;
    forever begin
      @(core_sample);
      // Outputs come from registers, so nothing may move between edges
      if (checks_on && settled_valid && core_rst_n && !core_reset_seen &&
          {fib_ready, rw_valid, rw_handle, rw_adj} !== settled)
        fail("core outputs changed between clock edges");
      fib_take = checks_on && fib_valid && fib_ready === 1'b1;
      rw_take = checks_on && rw_valid === 1'b1 && rw_ready;
      if (checks_on) begin
        if (!core_rst_n && (fib_ready !== 1'b0 || rw_valid !== 1'b0))
          fail("fib_ready or rw_valid high while core_rst_n is low");
        if (core_rst_n && ($isunknown(fib_ready) || $isunknown(rw_valid)))
          fail("fib_ready or rw_valid unknown");
        if (scan_out !== '0)
          fail($sformatf("scan_out %h in functional mode", scan_out));
        if (rw_waiting && !core_reset_seen &&
            (rw_valid !== 1'b1 || rw_handle !== out_handle || rw_adj !== out_adj))
          fail("rewrite output changed before rw_ready took it");
        if (fib_valid && fib_ready !== 1'b1 && core_rst_n)
          fib_blocked_cycles++;
      end
      rw_waiting = checks_on && rw_valid === 1'b1 && !rw_ready && core_rst_n;
      core_reset_seen = 0;
      taken_handle = fib_handle;
      taken_index = fib_index;
      out_handle = rw_handle;
      out_adj = rw_adj;

      @(posedge core_clk);
      core_cycle++;

      // Retire before taking, so that an exit at the same edge counts as no older lookup
      if (rw_take) begin
        rw_takes++;
        exit_cycle[out_handle] = core_cycle;
        message = model.lookup_done(out_handle, out_adj, core_cycle, latency);
        if (message != "")
          fail(message);
        if (latency >= 0) begin
          timed_hits++;
          if (latency > hit_latency_max)
            hit_latency_max = latency;
          if (latency > HIT_LATENCY_LIMIT)
            fail($sformatf("hit latency %0d cycles for handle %h", latency, out_handle));
        end
      end
      if (fib_take) begin
        timed = latency_probe && model.inflight.size() == 0 && model.cache_holds(taken_index) &&
                rw_ready_percent == 100 && !rw_hold_low;
        model.lookup_taken(taken_handle, taken_index, $realtime, core_cycle, timed);
        fib_takes++;
        if (model.inflight.size() > inflight_peak)
          inflight_peak = model.inflight.size();
        if (model.inflight.size() > ROB_ORDERS + INPUT_SLOTS)
          fail($sformatf("%0d lookups outstanding, more than the ROB and input slots hold",
                         model.inflight.size()));
      end

      #(DRIVE_DELAY);
      settled = {fib_ready, rw_valid, rw_handle, rw_adj};
      settled_valid = checks_on && core_rst_n;
      if (fib_take || !fib_valid) begin
        if (fib_queue.size() > 0 && !chance(fib_idle_percent)) begin
          next = fib_queue.pop_front();
          fib_index = next.index;
          fib_handle = next.handle;
          fib_valid = 1;
        end else begin
          fib_valid = 0;
        end
      end
      rw_ready = !rw_hold_low && chance(rw_ready_percent);
    end
  end

  // AXI read slave: the hub and its copy of the adjacency table

  typedef struct {
    int id;
    logic [19:0] index;
    int version;
    fault_t fault;
    realtime due;
    bit held;
    logic [127:0] data;
    logic [8:0] check;
    logic [1:0] resp;
    int core_epoch;
  } hub_read_t;

  hub_read_t hub_reads[$];
  real round_trip_min = 30.0;
  real round_trip_max = 90.0;
  real round_trip_of[int];
  bit hold_index[int];
  fault_t fault_plan[int];
  int fault_percent = 0;
  int arready_percent = 100;
  bit arready_hold_low = 0;
  int ar_count[int];
  int r_count[int];
  longint ar_total = 0;
  longint r_total = 0;
  int hub_peak = 0;
  int presenting = -1;
  bit mem_reset_seen = 0;
  longint mem_cycle = 0;
  longint first_ar_cycle = -1;
  int flip_at[int];
  int hub_core_epoch = 0;
  bit hub_paused = 0;
  int rready_gap_min = -1;

  function automatic int reads_of(logic [19:0] index);
    return ar_count.exists(int'(index)) ? ar_count[int'(index)] : 0;
  endfunction

  function automatic int returns_of(logic [19:0] index);
    return r_count.exists(int'(index)) ? r_count[int'(index)] : 0;
  endfunction

  function automatic fault_t random_fault();
    case (random_below(9))
      0: return FAULT_DATA_BIT;
      1: return FAULT_CHECK_BIT;
      2: return FAULT_PARITY_BIT;
      3: return FAULT_DOUBLE;
      4: return FAULT_TRIPLE_FAR;
      5: return FAULT_SLVERR;
      6: return FAULT_DECERR;
      7: return FAULT_EXOKAY;
      default: return FAULT_SLVERR_BIT;
    endcase
  endfunction

  function automatic int data_position();
    int position;
    do
      position = 3 + random_below(134);
    while ((position & (position - 1)) == 0);
    return position;
  endfunction

  function automatic void hub_accept(logic [5:0] id, logic [23:0] address);
    hub_read_t read;
    real trip;
    int first;
    int second;
    string message;
    read.id = int'(id);
    read.index = address[23:4];
    foreach (hub_reads[k])
      if (hub_reads[k].id == read.id)
        fail($sformatf("ARID %0d reused while outstanding", read.id));
    foreach (hub_reads[k])
      if (hub_reads[k].core_epoch != hub_core_epoch) begin
        fail($sformatf("read of index %h issued while the read of index %h from before the core reset is outstanding",
                       read.index, hub_reads[k].index));
        break;
      end
    read.core_epoch = hub_core_epoch;
    read.version = model.version_of(read.index);
    if (fault_plan.exists(int'(read.index))) begin
      read.fault = fault_plan[int'(read.index)];
      fault_plan.delete(int'(read.index));
    end else if (chance(fault_percent)) begin
      read.fault = random_fault();
    end else begin
      read.fault = FAULT_NONE;
    end
    if (round_trip_of.exists(int'(read.index)))
      trip = round_trip_of[int'(read.index)];
    else
      trip = round_trip_min + random_below(int'(round_trip_max - round_trip_min) + 1);
    read.due = $realtime + trip - MEM_PERIOD;
    read.held = hold_index.exists(int'(read.index));
    read.data = adjacency(read.index, read.version);
    read.check = check_bits(read.data);
    read.resp = 2'b00;
    case (read.fault)
      FAULT_DATA_BIT: flip_position(read.data, read.check, flip_at.exists(int'(read.index)) ?
                                    flip_at[int'(read.index)] : data_position());
      FAULT_CHECK_BIT: flip_position(read.data, read.check, flip_at.exists(int'(read.index)) ?
                                     flip_at[int'(read.index)] : 1 << random_below(8));
      FAULT_PARITY_BIT: flip_position(read.data, read.check, 0);
      FAULT_DOUBLE: begin
        first = random_below(137);
        do
          second = random_below(137);
        while (second == first);
        flip_position(read.data, read.check, first);
        flip_position(read.data, read.check, second);
      end
      FAULT_TRIPLE_FAR: begin
        // positions 129, 130 and 136 give syndrome 139, beyond the code
        flip_position(read.data, read.check, 129);
        flip_position(read.data, read.check, 130);
        flip_position(read.data, read.check, 136);
      end
      FAULT_SLVERR: read.resp = 2'b10;
      FAULT_DECERR: read.resp = 2'b11;
      FAULT_EXOKAY: read.resp = 2'b01;
      FAULT_SLVERR_BIT: begin
        read.resp = 2'b10;
        flip_position(read.data, read.check, data_position());
      end
      default: ;
    endcase
    message = model.read_issued(read.id, read.index, read.version, read.fault);
    if (message != "")
      fail(message);
    ar_count[int'(read.index)] = reads_of(read.index) + 1;
    ar_total++;
    hub_reads.push_back(read);
    if (hub_reads.size() > hub_peak)
      hub_peak = hub_reads.size();
  endfunction

  function automatic void hub_complete();
    foreach (hub_reads[k]) begin
      if (hub_reads[k].id == presenting) begin
        model.read_returned(presenting, $realtime);
        r_count[int'(hub_reads[k].index)] = returns_of(hub_reads[k].index) + 1;
        r_total++;
        hub_reads.delete(k);
        break;
      end
    end
    presenting = -1;
  endfunction

  function automatic void hub_present();
    int ready[$];
    int pick;
    foreach (hub_reads[k])
      if (!hub_reads[k].held && hub_reads[k].due <= $realtime)
        ready.push_back(k);
    if (ready.size() == 0) begin
      axi_rvalid = 0;
      presenting = -1;
      return;
    end
    pick = ready[random_below(ready.size())];
    presenting = hub_reads[pick].id;
    axi_rvalid = 1;
    axi_rid = 6'(hub_reads[pick].id);
    axi_rdata = hub_reads[pick].data;
    axi_ruser = hub_reads[pick].check;
    axi_rresp = hub_reads[pick].resp;
    axi_rlast = 1;
  endfunction

  // The hub shares the memory reset, so it abandons every read with the block
  function automatic void hub_abandon();
    hub_reads.delete();
    model.reads_abandoned();
    axi_rvalid = 0;
    presenting = -1;
  endfunction

  initial begin : mem_agent
    bit ar_take;
    bit r_take;
    bit ar_waiting;
    logic [5:0] ar_id;
    logic [23:0] ar_address;
    logic [32:0] settled;
    bit settled_valid;
    longint take_cycle;
    ar_waiting = 0;
    settled_valid = 0;
    take_cycle = -1;
    forever begin
      @(mem_sample);
      // Measure the edges from a beat to axi_rready high again
      if (checks_on && take_cycle >= 0 && axi_rready === 1'b1) begin
        if (rready_gap_min < 0 || mem_cycle - take_cycle < rready_gap_min)
          rready_gap_min = int'(mem_cycle - take_cycle);
        take_cycle = -1;
      end
      if (checks_on && settled_valid && mem_rst_n && !mem_reset_seen &&
          {axi_arvalid, axi_arid, axi_araddr, axi_rready, axi_arlen[0]} !== settled)
        fail("memory outputs changed between clock edges");
      ar_take = checks_on && axi_arvalid === 1'b1 && axi_arready;
      r_take = checks_on && axi_rvalid && axi_rready === 1'b1;
      if (checks_on) begin
        if (!mem_rst_n && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
          fail("axi_arvalid or axi_rready high while mem_rst_n is low");
        if (mem_rst_n && ($isunknown(axi_arvalid) || $isunknown(axi_rready)))
          fail("axi_arvalid or axi_rready unknown");
        if (ar_waiting && !mem_reset_seen &&
            (axi_arvalid !== 1'b1 || axi_arid !== ar_id || axi_araddr !== ar_address))
          fail("read address withdrawn or changed before axi_arready");
        if (axi_arvalid === 1'b1 &&
            (axi_arlen !== 8'd0 || axi_arsize !== 3'd4 || axi_arburst !== 2'd1 ||
             axi_araddr[3:0] !== 4'd0))
          fail($sformatf("read attributes len %0d size %0d burst %0d address %h", axi_arlen,
                         axi_arsize, axi_arburst, axi_araddr));
      end
      ar_waiting = checks_on && axi_arvalid === 1'b1 && !axi_arready && mem_rst_n;
      mem_reset_seen = 0;
      ar_id = axi_arid;
      ar_address = axi_araddr;

      @(posedge mem_clk);
      mem_cycle++;
      if (ar_take) begin
        hub_accept(ar_id, ar_address);
        if (first_ar_cycle < 0)
          first_ar_cycle = mem_cycle;
      end
      if (r_take) begin
        hub_complete();
        take_cycle = mem_cycle;
      end
      if (!mem_rst_n)
        take_cycle = -1;

      #(DRIVE_DELAY);
      settled = {axi_arvalid, axi_arid, axi_araddr, axi_rready, axi_arlen[0]};
      settled_valid = checks_on && mem_rst_n;
      if (!mem_rst_n) begin
        axi_rvalid = 0;
        presenting = -1;
      end else if (!hub_paused && (r_take || !axi_rvalid)) begin
        hub_present();
      end
      if (!hub_paused)
        axi_arready = !arready_hold_low && chance(arready_percent);
    end
  end

  function automatic void set_round_trip(real shortest, real longest);
    round_trip_min = shortest;
    round_trip_max = longest;
  endfunction

  function automatic void mem_release(logic [19:0] index);
    hold_index.delete(int'(index));
    foreach (hub_reads[k])
      if (hub_reads[k].index == index) begin
        hub_reads[k].held = 0;
        hub_reads[k].due = $realtime;
      end
  endfunction

  // AHB-Lite master

  bit ahb_waiting = 0;

  task automatic hclk_align();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // One bus agent drives every transfer, so that its code exists once
  logic [11:0] bus_address = '0;
  bit bus_write = 0;
  logic [31:0] bus_wdata = '0;
  logic [2:0] bus_size = 3'd2;
  logic [1:0] bus_trans = 2'b00;
  bit bus_select = 0;
  logic [31:0] bus_rdata = '0;
  bit bus_error = 0;
  int bus_waits = 0;
  bit bus_request = 0;
  bit bus_done = 0;

  initial begin : bus_agent
    bit error_first;
    forever begin
      wait (bus_request);
      bus_request = 0;
      ahb_hsel = bus_select;
      ahb_haddr = bus_address;
      ahb_htrans = bus_trans;
      ahb_hwrite = bus_write;
      ahb_hsize = bus_size;
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
      ahb_hsize = 3'd2;
      ahb_hwdata = bus_wdata;
      ahb_data_phase = bus_select && bus_trans[1];
      bus_waits = 0;
      bus_error = 0;
      error_first = 0;
      bus_rdata = '0;
      if (ahb_data_phase) begin
        forever begin
          @(hclk_sample);
          if (ahb_hreadyout === 1'b1) begin
            bus_error = ahb_hresp === 1'b1;
            bus_rdata = ahb_hrdata;
            if (bus_error && !error_first)
              fail($sformatf("ERROR response to %h without its first cycle", bus_address));
            if (!bus_error && error_first)
              fail($sformatf("ERROR response to %h ended with OKAY", bus_address));
            if (!bus_error && $isunknown(bus_rdata) && !bus_write)
              fail($sformatf("read of %h returned unknown bits", bus_address));
            break;
          end
          if (ahb_hreadyout !== 1'b0)
            fail("ahb_hreadyout unknown");
          if (ahb_hresp === 1'b1) begin
            if (error_first)
              fail($sformatf("ERROR response to %h held low for two cycles", bus_address));
            error_first = 1;
          end else begin
            if (error_first)
              fail($sformatf("ERROR response to %h interrupted", bus_address));
            bus_waits++;
            ahb_waiting = 1;
          end
          if (bus_waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("data phase of %h still waiting after %0d cycles", bus_address, bus_waits));
            break;
          end
        end
      end
      ahb_waiting = 0;
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_data_phase = 0;
      bus_done = 1;
    end
  end

  // Hand a transfer to the bus agent at an hclk drive point
  task automatic ahb_start(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                           input logic [2:0] size, input logic [1:0] trans, input bit select);
    bus_address = address;
    bus_write = write;
    bus_wdata = wdata;
    bus_size = size;
    bus_trans = trans;
    bus_select = select;
    bus_done = 0;
    bus_request = 1;
  endtask

  // Ends at the drive point after the data phase
  task automatic ahb_finish(output logic [31:0] rdata, output bit error, output int waits);
    wait (bus_done);
    rdata = bus_rdata;
    error = bus_error;
    waits = bus_waits;
  endtask

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input bit select,
                            output logic [31:0] rdata, output bit error, output int waits);
    ahb_start(address, write, wdata, size, trans, select);
    ahb_finish(rdata, error, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    hclk_align();
    ahb_access(address, 1, data, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output int waits);
    bit error;
    hclk_align();
    ahb_access(address, 0, '0, 3'd2, 2'b10, 1, data, error, waits);
    if (error)
      fail($sformatf("read of %h answered ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int waits;
    reg_read(address, data, waits);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    hclk_align();
    ahb_access(address, write, data, 3'd2, 2'b10, 1, rdata, error, waits);
    if (!error)
      fail($sformatf("%s of %h answered OKAY, expected ERROR", write ? "write" : "read", address));
  endtask

  task automatic wait_inval_done(input string where);
    logic [31:0] status;
    int waits;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status, waits);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      fail($sformatf("%s: INVAL_BUSY stays high", where));
  endtask

  task automatic invalidate(input logic [19:0] index);
    model.inval_begin(index);
    reg_write(REG_INVAL, {12'h000, index});
    wait_inval_done("invalidate");
    model.inval_done(index);
  endtask

  // Counters: each _LO read takes a snapshot, its _HI read returns the rest

  longint counter_value[5];
  string counter_name[5] = '{"HIT", "MISS", "COAL", "CORR", "UNCORR"};

  task automatic read_counters();
    logic [31:0] low;
    logic [31:0] high;
    int waits;
    for (int k = 0; k < 5; k++) begin
      reg_read(REG_HIT_LO + 12'(8 * k), low, waits);
      if (waits > SNAPSHOT_WAIT_LIMIT)
        fail($sformatf("%s_LO read waited %0d cycles", counter_name[k], waits));
      reg_read(REG_HIT_LO + 12'(8 * k + 4), high, waits);
      if (waits != 0)
        fail($sformatf("%s_HI read waited %0d cycles", counter_name[k], waits));
      if (high[31:16] !== 16'h0)
        fail($sformatf("%s_HI bits 31:16 read %h", counter_name[k], high[31:16]));
      counter_value[k] = {16'h0, high[15:0], low};
    end
  endtask

  task automatic check_counters(input string where);
    longint resolved;
    read_counters();
    resolved = counter_value[0] + counter_value[1] + counter_value[2];
    $display("%s: counters HIT %0d MISS %0d COAL %0d CORR %0d UNCORR %0d, model lookups %0d reads %0d corrected %0d uncorrectable %0d",
             where, counter_value[0], counter_value[1], counter_value[2], counter_value[3],
             counter_value[4], model.lookups_counted, model.reads_counted, model.corrected,
             model.uncorrectable);
    if (resolved != model.lookups_counted)
      fail($sformatf("%s: HIT+MISS+COAL %0d, expected %0d lookups", where, resolved,
                     model.lookups_counted));
    if (model.miss_exact && counter_value[1] != model.reads_counted)
      fail($sformatf("%s: MISS %0d, expected %0d reads", where, counter_value[1],
                     model.reads_counted));
    if (counter_value[3] != model.corrected)
      fail($sformatf("%s: CORR %0d, expected %0d", where, counter_value[3], model.corrected));
    if (counter_value[4] != model.uncorrectable)
      fail($sformatf("%s: UNCORR %0d, expected %0d", where, counter_value[4],
                     model.uncorrectable));
  endtask

  task automatic expect_counters(input string where, input longint hits, input longint misses,
                                 input longint coalesced);
    read_counters();
    if (counter_value[0] != hits || counter_value[1] != misses || counter_value[2] != coalesced)
      fail($sformatf("%s: HIT %0d MISS %0d COAL %0d, expected %0d %0d %0d", where,
                     counter_value[0], counter_value[1], counter_value[2], hits, misses,
                     coalesced));
  endtask

  // Resets

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    core_reset_seen = 1;
    model.core_reset();
    #(0.01);
    if (fib_ready !== 1'b0 || rw_valid !== 1'b0)
      fail("fib_ready and rw_valid do not fall as core_rst_n asserts");
  endtask

  // Returns the core cycles from the release until fib_ready rises, and the
  // descriptor offered at that edge
  task automatic core_reset_release(output int cycles, output logic [63:0] offered);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    hub_core_epoch++;
    cycles = 0;
    forever begin
      @(core_sample);
      if (fib_ready === 1'b1) begin
        if (!fib_valid)
          fail("core_reset setup: nothing offered as fib_ready rose");
        offered = fib_handle;
        break;
      end
      cycles++;
      if (cycles > 4 * SWEEP_CYCLES) begin
        fail("fib_ready does not rise after the core reset");
        break;
      end
    end
  endtask

  task automatic mem_reset_assert();
    @(posedge mem_clk);
    #(MEM_PERIOD * 0.4);
    mem_rst_n = 0;
    mem_reset_seen = 1;
    hub_abandon();
    #(0.01);
    if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
      fail("axi_arvalid and axi_rready do not fall as mem_rst_n asserts");
  endtask

  task automatic mem_reset_release();
    @(posedge mem_clk);
    #(MEM_PERIOD * 0.4);
    mem_rst_n = 1;
  endtask

  // Common tasks

  int fresh_count = 0;

  // Fresh indices stay out of the last 64 rows, which directed cases own
  function automatic logic [19:0] fresh_index();
    logic [19:0] index;
    index[9:0] = 10'(fresh_count % FRESH_ROWS);
    index[19:10] = 10'(10'h200 + fresh_count / FRESH_ROWS);
    fresh_count++;
    return index;
  endfunction

  function automatic logic [19:0] row_index(int row, int tag);
    return {10'(tag), 10'(row)};
  endfunction

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(core_sample);
  endtask

  task automatic wait_idle(input string where, input real limit_ns);
    realtime start;
    start = $realtime;
    forever begin
      @(core_sample);
      if (fib_queue.size() == 0 && !fib_valid && model.inflight.size() == 0 &&
          hub_reads.size() == 0 && !axi_rvalid)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: not idle after %0.0f ns (%0d queued, %0d lookups, %0d reads open)",
                       where, limit_ns, fib_queue.size(), model.inflight.size(),
                       hub_reads.size()));
        break;
      end
    end
  endtask

  task automatic wait_reads(input logic [19:0] index, input int count, input real limit_ns);
    realtime start;
    start = $realtime;
    while (reads_of(index) < count) begin
      @(mem_sample);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("read %0d of index %h not issued", count, index));
        break;
      end
    end
  endtask

  // Look up one index alone and compare hit or miss with the expectation
  task automatic check_alone(input logic [19:0] index, input bit expect_hit, input string where);
    int earlier;
    bit predicted;
    bit hit;
    earlier = reads_of(index);
    predicted = model.cache_en && model.cache_holds(index);
    void'(lookup(index));
    wait_idle(where, 5000);
    hit = reads_of(index) == earlier;
    if (hit != expect_hit)
      fail($sformatf("%s: index %h %s, expected a %s", where, index, hit ? "hit" : "missed",
                     expect_hit ? "hit" : "miss"));
    else if (hit != predicted)
      fail($sformatf("%s: index %h %s, the reference model expected otherwise", where, index,
                     hit ? "hit" : "missed"));
  endtask

  task automatic warm_up(input logic [19:0] indices[$], input string where);
    foreach (indices[k])
      void'(lookup(indices[k]));
    wait_idle(where, 40000);
  endtask

  // Bring-up

  task automatic bring_up();
    logic [31:0] status;
    int waits;
    int cycles;
    int polls;
    core_rst_n = 0;
    mem_rst_n = 0;
    hrst_n = 0;
    #(RESET_HOLD_NS / 2);
    checks_on = 1;
    #(RESET_HOLD_NS / 2);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hrst_n = 1;
    mem_rst_n = 1;
    core_rst_n = 1;
    cycles = 0;
    while (fib_ready !== 1'b1 && cycles < 4 * SWEEP_CYCLES) begin
      @(core_sample);
      cycles++;
    end
    if (fib_ready !== 1'b1)
      fail("fib_ready does not rise after reset");
    polls = 0;
    do begin
      reg_read(REG_STATUS, status, waits);
      polls++;
    end while (status[2:1] !== 2'b11 && polls < 50);
    if (status[2:0] !== 3'b110)
      fail($sformatf("STATUS %h after reset, expected CORE_READY and MEM_READY", status));
    $display("reset released, fib_ready after %0d core cycles", cycles);
  endtask

  // Tests

  task automatic test_workload();
    logic [19:0] warm[$];
    logic [19:0] hot[$];
    longint takes_before;
    longint takes_start;
    longint window_lookups;
    longint reads_before;
    int choice;

    $display("workload: warm-up, 512 misses");
    for (int k = 0; k < 512; k++)
      warm.push_back(row_index(k, 17));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");

    $display("workload: isolated hits");
    latency_probe = 1;
    repeat (16) begin
      void'(lookup(warm[random_below(warm.size())]));
      wait_idle("isolated hits", 2000);
      wait_core_cycles(1 + random_below(4));
    end

    $display("workload: hit window of %0d cycles", HIT_WINDOW_CYCLES);
    reads_before = ar_total;
    for (int k = 0; k < HIT_WINDOW_CYCLES + 300; k++)
      void'(lookup(warm[random_below(warm.size())]));
    takes_before = fib_takes;
    while (fib_takes == takes_before)
      @(core_sample);
    wait_core_cycles(100);
    takes_start = fib_takes;
    wait_core_cycles(HIT_WINDOW_CYCLES);
    window_lookups = fib_takes - takes_start;
    wait_idle("hit window", 10000);
    latency_probe = 0;
    $display("FIGURE hit_window_cycles %0d", HIT_WINDOW_CYCLES);
    $display("FIGURE hit_window_lookups %0d", window_lookups);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (window_lookups != longint'(HIT_WINDOW_CYCLES))
      fail($sformatf("%0d lookups in a window of %0d cycles of hits", window_lookups,
                     HIT_WINDOW_CYCLES));
    if (ar_total != reads_before)
      fail("the hit window read memory");
    if (timed_hits == 0)
      fail("no hit latency measured");

    $display("workload: mixed hits, misses and back-pressure");
    for (int k = 0; k < 8; k++)
      hot.push_back(fresh_index());
    set_round_trip(30, 200);
    arready_percent = 70;
    rw_ready_percent = 70;
    fib_idle_percent = 15;
    for (int k = 0; k < 3000; k++) begin
      choice = random_below(100);
      if (choice < 60)
        void'(lookup(warm[random_below(warm.size())]));
      else if (choice < 80)
        void'(lookup(fresh_index()));
      else if (choice < 95)
        void'(lookup(hot[random_below(hot.size())]));
      else
        repeat (4) void'(lookup(hot[random_below(hot.size())]));
    end
    while (fib_queue.size() > 0) begin
      wait_core_cycles(400);
      rw_hold_low = 1;
      wait_core_cycles(60 + random_below(100));
      rw_hold_low = 0;
    end
    wait_idle("mixed traffic", 20000);
    check_counters("workload");
  endtask

  task automatic test_coalesce();
    int sizes[6] = '{16, 2, 40, 64, 7, 24};
    logic [19:0] index;
    logic [19:0] other;
    logic [19:0] served[$];
    logic [19:0] fillers[$];
    logic [19:0] odd[$];
    logic [19:0] even[$];
    longint hits;
    longint misses;
    longint coalesced;

    hits = 0;
    misses = 0;
    coalesced = 0;
    set_round_trip(250, 300);
    foreach (sizes[g]) begin
      index = fresh_index();
      $display("coalesce: %0d back-to-back lookups of index %h", sizes[g], index);
      repeat (sizes[g]) void'(lookup(index));
      wait_idle("coalesce", 5000);
      if (reads_of(index) != 1)
        fail($sformatf("%0d reads of index %h, expected one", reads_of(index), index));
      misses++;
      coalesced += longint'(sizes[g] - 1);
      served.push_back(index);
    end

    $display("coalesce: two indices of one set, alternating");
    index = fresh_index();
    other = index ^ 20'h00400;
    for (int k = 0; k < 20; k++)
      void'(lookup((k % 2 == 1) ? other : index));
    wait_idle("alternating", 5000);
    if (reads_of(index) != 1 || reads_of(other) != 1)
      fail($sformatf("reads %0d and %0d of indices %h and %h, expected one each",
                     reads_of(index), reads_of(other), index, other));
    misses += 2;
    coalesced += 18;
    served.push_back(index);
    served.push_back(other);

    $display("coalesce: with gaps and back-pressure");
    index = fresh_index();
    fib_idle_percent = 30;
    rw_ready_percent = 50;
    repeat (30) void'(lookup(index));
    wait_idle("gaps", 5000);
    fib_idle_percent = 0;
    rw_ready_percent = 100;
    if (reads_of(index) != 1)
      fail($sformatf("%0d reads of index %h, expected one", reads_of(index), index));
    misses++;
    coalesced += 29;
    served.push_back(index);
    expect_counters("coalesce", hits, misses, coalesced);

    $display("coalesce: neighbouring indices pending in every PMT entry");
    for (int half = 0; half < 2; half++) begin
      fillers.delete();
      odd.delete();
      even.delete();
      // Fillers hold the low entries in the second half, so that the odd indices take the high ones
      if (half == 1)
        for (int k = 0; k < 24; k++) begin
          fillers.push_back(fresh_index());
          round_trip_of[int'(fillers[k])] = 300.0;
          void'(lookup(fillers[k]));
        end
      for (int k = 0; k < 24; k++) begin
        do
          index = fresh_index();
        while (index[0] != 1'b0);
        even.push_back(index);
        odd.push_back(fresh_index());
        round_trip_of[int'(odd[k])] = 1500.0;
        void'(lookup(odd[k]));
      end
      foreach (odd[k])
        wait_reads(odd[k], 1, 2000);
      foreach (fillers[k])
        while (returns_of(fillers[k]) == 0)
          @(mem_sample);
      foreach (even[k])
        void'(lookup(even[k]));
      wait_idle("neighbours", 8000);
      foreach (even[k]) begin
        if (reads_of(even[k]) != 1 || reads_of(odd[k]) != 1)
          fail($sformatf("reads %0d and %0d of indices %h and %h, expected one each",
                         reads_of(even[k]), reads_of(odd[k]), even[k], odd[k]));
        round_trip_of.delete(int'(odd[k]));
      end
      foreach (fillers[k])
        round_trip_of.delete(int'(fillers[k]));
      misses += 48 + fillers.size();
    end
    expect_counters("coalesce", hits, misses, coalesced);

    $display("coalesce: the served indices now hit");
    foreach (served[k]) begin
      repeat (3) void'(lookup(served[k]));
      hits += 3;
    end
    wait_idle("hits", 5000);
    foreach (served[k])
      if (reads_of(served[k]) != 1)
        fail($sformatf("index %h read again after its fill", served[k]));
    expect_counters("coalesce", hits, misses, coalesced);
    check_counters("coalesce");
  endtask

  task automatic test_miss_rate();
    localparam real START_NS = 2000.0;
    localparam real WINDOW_NS = 8000.0;
    longint reads_start;
    longint rate;
    real rate_exact;

    $display("miss_rate: 1600 distinct misses, 400 ns round trip");
    set_round_trip(400, 400);
    for (int k = 0; k < 1600; k++)
      void'(lookup(fresh_index()));
    while (ar_total == 0)
      @(mem_sample);
    #(START_NS);
    reads_start = r_total;
    #(WINDOW_NS);
    rate_exact = (r_total - reads_start) * 1000.0 / WINDOW_NS;
    rate = longint'($floor(rate_exact));
    $display("miss_rate: %0d reads completed in %0.0f ns, at most %0d outstanding",
             r_total - reads_start, WINDOW_NS, hub_peak);
    $display("FIGURE miss_rate_mps %0d", rate);
    if (rate_exact < 80.0)
      fail($sformatf("distinct miss rate %0.1f M/s, below 80", rate_exact));
    if (fib_queue.size() == 0)
      fail("the miss stream ran dry inside the window");
    wait_idle("miss stream", 20000);
    expect_counters("miss_rate", 0, 1600, 0);
    check_counters("miss_rate");
  endtask

  task automatic test_backpressure();
    logic [19:0] warm[$];
    longint takes_before;
    int outstanding;

    for (int k = 0; k < 256; k++)
      warm.push_back(row_index(k * 3, 33));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");

    $display("backpressure: rw_ready low until the ROB fills");
    rw_hold_low = 1;
    for (int k = 0; k < 400; k++)
      void'(lookup(chance(80) ? warm[random_below(warm.size())] : fresh_index()));
    wait_core_cycles(1000);
    outstanding = model.inflight.size();
    $display("backpressure: %0d lookups outstanding, fib_ready %b", outstanding, fib_ready);
    if (outstanding < ROB_ORDERS || outstanding > ROB_ORDERS + INPUT_SLOTS)
      fail($sformatf("%0d lookups outstanding with rw_ready low, expected %0d to %0d",
                     outstanding, ROB_ORDERS, ROB_ORDERS + INPUT_SLOTS));
    if (fib_ready !== 1'b0)
      fail("fib_ready high with the ROB full");
    takes_before = fib_takes;
    wait_core_cycles(200);
    if (fib_takes != takes_before)
      fail("descriptors taken with the ROB full");

    $display("backpressure: rw_ready toggling");
    rw_hold_low = 0;
    rw_ready_percent = 50;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 150; k++)
        void'(lookup(chance(75) ? warm[random_below(warm.size())] : fresh_index()));
      rw_hold_low = 1;
      wait_core_cycles(50 + random_below(300));
      rw_hold_low = 0;
      rw_ready_percent = 20 + random_below(80);
      wait_core_cycles(20 + random_below(200));
    end
    rw_ready_percent = 100;
    wait_idle("toggling", 20000);
    $display("backpressure: at most %0d lookups outstanding", inflight_peak);
    check_counters("backpressure");
  endtask

  // Feed descriptors with the given idle cycles between them, each waiting
  // for its take; returns how many were taken before one waited too long
  task automatic feed_spaced(input logic [19:0] indices[$], input int idle, output int taken);
    longint takes_before;
    int waited;
    taken = 0;
    foreach (indices[k]) begin
      takes_before = fib_takes;
      void'(lookup(indices[k]));
      waited = 0;
      while (fib_takes == takes_before && waited < 50) begin
        @(core_sample);
        waited++;
      end
      if (fib_takes == takes_before)
        break;
      taken++;
      wait_core_cycles(idle);
    end
  endtask

  task automatic test_rob_full();
    localparam int HOLD_CYCLES = 400;
    localparam int EXIT_TAKE_LIMIT = 12;
    int spacing[5] = '{-1, 0, 1, 2, 5};
    logic [19:0] warm[$];
    logic [19:0] behind[$];
    logic [19:0] slow;
    logic [19:0] quick;
    longint takes_start;
    longint takes_held;
    longint exits_before;
    int taken;
    int cycles;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 9 + 2, 100));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");

    foreach (spacing[p]) begin
      // Queue a held miss, then hits, joins of the held read and quick misses
      slow = fresh_index();
      quick = fresh_index();
      hold_index[int'(slow)] = 1;
      behind.delete();
      behind.push_back(slow);
      for (int k = 1; k < ROB_ORDERS + INPUT_SLOTS; k++) begin
        case (random_below(8))
          0: behind.push_back(slow);
          1: behind.push_back(quick);
          2: behind.push_back(fresh_index());
          default: behind.push_back(warm[random_below(warm.size())]);
        endcase
      end
      if (spacing[p] < 0)
        $display("rob_full: %0d descriptors back to back behind a held miss", behind.size());
      else
        $display("rob_full: %0d descriptors behind a held miss, %0d idle cycles after each take",
                 behind.size(), spacing[p]);
      rw_hold_low = 1;
      takes_start = fib_takes;
      exits_before = rw_takes;
      if (spacing[p] < 0) begin
        foreach (behind[k])
          void'(lookup(behind[k]));
        wait_core_cycles(4 * behind.size());
        taken = int'(fib_takes - takes_start);
      end else begin
        feed_spaced(behind, spacing[p], taken);
      end

      // Expect 128 placed and two in the skid buffer, and the next held while none exits
      $display("rob_full: %0d taken, %0d lookups outstanding", taken, model.inflight.size());
      if (taken != ROB_ORDERS + INPUT_SLOTS || model.inflight.size() != ROB_ORDERS + INPUT_SLOTS)
        fail($sformatf("%0d descriptors taken behind a held miss, expected %0d (%0d placed and %0d in the skid buffer)",
                       taken, ROB_ORDERS + INPUT_SLOTS, ROB_ORDERS, INPUT_SLOTS));
      fib_queue.delete();
      void'(lookup(warm[0]));
      takes_held = fib_takes;
      for (int k = 0; k < HOLD_CYCLES; k++) begin
        @(core_sample);
        if (fib_ready !== 1'b0 || rw_valid !== 1'b0) begin
          fail($sformatf("fib_ready %b rw_valid %b with %0d lookups behind a held miss",
                         fib_ready, rw_valid, ROB_ORDERS));
          break;
        end
      end
      mem_release(slow);
      cycles = 0;
      while (rw_valid !== 1'b1 && cycles < 2000) begin
        @(core_sample);
        cycles++;
      end
      wait_core_cycles(50);
      if (fib_takes != takes_held || rw_takes != exits_before)
        fail($sformatf("%0d descriptors taken and %0d results taken with rw_ready low",
                       fib_takes - takes_held, rw_takes - exits_before));

      // Let one result leave at a time, which must let exactly one more lookup in
      for (int round = 1; round <= 3; round++) begin
        if (round > 1) begin
          void'(lookup(warm[round]));
          wait_core_cycles(4 * EXIT_TAKE_LIMIT);
        end
        if (fib_takes != takes_held + round - 1 || fib_ready !== 1'b0)
          fail($sformatf("before exit %0d: %0d descriptors taken, fib_ready %b", round,
                         fib_takes - takes_held, fib_ready));
        @(core_sample);
        rw_hold_low = 0;
        @(core_sample);
        rw_hold_low = 1;
        cycles = 0;
        while (fib_takes == takes_held + round - 1 && cycles < 4 * EXIT_TAKE_LIMIT) begin
          @(core_sample);
          cycles++;
        end
        wait_core_cycles(4 * EXIT_TAKE_LIMIT);
        $display("rob_full: exit %0d, next descriptor taken %0d cycles later", round, cycles);
        if (rw_takes != exits_before + round || fib_takes != takes_held + round ||
            cycles > EXIT_TAKE_LIMIT)
          fail($sformatf("after exit %0d: %0d results and %0d descriptors taken, the last %0d cycles after the exit",
                         round, rw_takes - exits_before, fib_takes - takes_held, cycles));
      end
      rw_hold_low = 0;
      wait_idle("rob_full", 20000);
    end
    check_counters("rob_full");
  endtask

  task automatic test_pmt_full();
    logic [19:0] warm[$];
    longint blocked_before;
    longint takes_start;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 5, 41));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");

    $display("pmt_full: 200 distinct misses, 1500 ns round trip");
    set_round_trip(1500, 1500);
    hub_peak = 0;
    blocked_before = fib_blocked_cycles;
    for (int k = 0; k < 200; k++)
      void'(lookup(fresh_index()));
    wait_idle("slow misses", 40000);
    $display("pmt_full: at most %0d reads outstanding, fib_ready low for %0d cycles",
             hub_peak, fib_blocked_cycles - blocked_before);
    if (hub_peak < 34 || hub_peak > 48)
      fail($sformatf("%0d reads outstanding at most, expected the PMT size (34 to 48)", hub_peak));
    if (fib_blocked_cycles - blocked_before < 1000)
      fail("fib_ready did not hold the misses back");

    $display("pmt_full: recovery, hits at one per cycle");
    set_round_trip(30, 90);
    for (int k = 0; k < 400; k++)
      void'(lookup(warm[random_below(warm.size())]));
    wait_core_cycles(50);
    takes_start = fib_takes;
    wait_core_cycles(300);
    if (fib_takes - takes_start != 300)
      fail($sformatf("%0d hits taken in 300 cycles after the PMT drained", fib_takes - takes_start));
    wait_idle("recovery", 5000);
    check_counters("pmt_full");
  endtask

  task automatic test_ecc();
    fault_t kinds[$];
    logic [19:0] index;
    logic [63:0] handles[$];
    logic [63:0] again;
    logic [19:0] pool[$];
    int earlier;
    int zeros;

    kinds = '{FAULT_NONE, FAULT_DATA_BIT, FAULT_DATA_BIT, FAULT_DATA_BIT, FAULT_DATA_BIT,
              FAULT_CHECK_BIT, FAULT_CHECK_BIT, FAULT_CHECK_BIT, FAULT_PARITY_BIT, FAULT_DOUBLE,
              FAULT_DOUBLE, FAULT_DOUBLE, FAULT_DOUBLE, FAULT_TRIPLE_FAR, FAULT_SLVERR,
              FAULT_DECERR, FAULT_EXOKAY, FAULT_SLVERR_BIT};
    set_round_trip(30, 90);
    foreach (kinds[k]) begin
      index = fresh_index();
      $display("ecc: %s on index %h", kinds[k].name(), index);
      fault_plan[int'(index)] = kinds[k];
      handles.delete();
      repeat (3) handles.push_back(lookup(index));
      wait_idle("ecc", 5000);
      foreach (handles[h])
        if (fault_fails(kinds[k]) ? !model.got_zero(handles[h]) :
                                    !model.got_version(handles[h], index, 0))
          fail($sformatf("%s: handle %h got %h", kinds[k].name(), handles[h],
                         model.delivered[handles[h]]));
      earlier = reads_of(index);
      again = lookup(index);
      wait_idle("ecc again", 5000);
      if (fault_fails(kinds[k]) && reads_of(index) != earlier + 1)
        fail($sformatf("%s: index %h not read again after the failed read", kinds[k].name(),
                       index));
      if (!fault_fails(kinds[k]) && reads_of(index) != earlier)
        fail($sformatf("%s: index %h not installed", kinds[k].name(), index));
      if (!model.got_version(again, index, 0))
        fail($sformatf("%s: index %h wrong after the retry", kinds[k].name(), index));
    end
    check_counters("ecc directed");

    $display("ecc: a single-bit error at each of the 137 code positions");
    pool.delete();
    handles.delete();
    for (int position = 0; position <= 136; position++) begin
      index = fresh_index();
      pool.push_back(index);
      flip_at[int'(index)] = position;
      if (position == 0)
        fault_plan[int'(index)] = FAULT_PARITY_BIT;
      else if ((position & (position - 1)) == 0)
        fault_plan[int'(index)] = FAULT_CHECK_BIT;
      else
        fault_plan[int'(index)] = FAULT_DATA_BIT;
      handles.push_back(lookup(index));
    end
    wait_idle("ecc positions", 20000);
    foreach (pool[k]) begin
      if (!model.got_version(handles[k], pool[k], 0))
        fail($sformatf("error at code position %0d not corrected: index %h got %h", k, pool[k],
                       model.delivered[handles[k]]));
      void'(lookup(pool[k]));
    end
    wait_idle("ecc positions installed", 20000);
    foreach (pool[k]) begin
      flip_at.delete(int'(pool[k]));
      if (reads_of(pool[k]) != 1)
        fail($sformatf("corrected read with an error at code position %0d not installed", k));
    end
    check_counters("ecc positions");
    pool.delete();

    index = fresh_index();
    $display("ecc: busy index %h, first read SLVERR after 300 ns", index);
    fault_plan[int'(index)] = FAULT_SLVERR;
    round_trip_of[int'(index)] = 300.0;
    handles.delete();
    repeat (64) handles.push_back(lookup(index));
    for (int k = 0; k < 300; k++) begin
      handles.push_back(lookup(index));
      wait_core_cycles(4);
    end
    wait_idle("busy index", 10000);
    zeros = 0;
    foreach (handles[h])
      if (model.got_zero(handles[h]))
        zeros++;
    $display("ecc: %0d reads of the busy index, %0d of %0d lookups got zero", reads_of(index),
             zeros, handles.size());
    if (reads_of(index) < 2)
      fail("the busy index was not read again after its failed read");
    for (int h = 0; h < 64; h++)
      if (!model.got_zero(handles[h]))
        fail($sformatf("busy index: waiter %0d of the failed read did not get zero", h));
    for (int h = handles.size() - 20; h < handles.size(); h++)
      if (!model.got_version(handles[h], index, 0))
        fail($sformatf("busy index: late lookup %0d not served from a good read", h));
    round_trip_of.delete(int'(index));
    check_counters("ecc busy index");

    $display("ecc: random faults on 15%% of reads");
    for (int k = 0; k < 64; k++)
      pool.push_back(fresh_index());
    fault_percent = 15;
    rw_ready_percent = 80;
    fib_idle_percent = 10;
    for (int k = 0; k < 800; k++)
      void'(lookup(pool[random_below(pool.size())]));
    wait_idle("random faults", 20000);
    fault_percent = 0;
    check_counters("ecc");
  endtask

  task automatic test_inval();
    logic [19:0] index;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] third;
    logic [19:0] fourth;
    logic [63:0] handle[6];
    logic [31:0] rdata;
    bit error;
    int waits;
    int row;

    set_round_trip(30, 90);
    $display("inval: cached index, table update, invalidate");
    for (int k = 0; k < 8; k++) begin
      index = fresh_index();
      check_alone(index, 0, "cache line");
      model.memory_update(index);
      handle[0] = lookup(index);
      wait_idle("stale hit", 2000);
      if (!model.got_version(handle[0], index, 0))
        fail($sformatf("index %h: a hit before the invalidate did not return the cached line", index));
      invalidate(index);
      handle[1] = lookup(index);
      wait_idle("after invalidate", 2000);
      if (reads_of(index) != 2 || !model.got_version(handle[1], index, 1))
        fail($sformatf("index %h: lookup after the invalidate did not read the new data", index));
    end

    $display("inval: INVAL written behind a running one");
    first = fresh_index();
    second = fresh_index();
    check_alone(first, 0, "first line");
    check_alone(second, 0, "second line");
    model.inval_begin(first);
    model.inval_begin(second);
    hclk_align();
    ahb_access(REG_INVAL, 1, {12'h000, first}, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error || waits != 0)
      fail($sformatf("INVAL write not posted (%0d wait cycles, error %b)", waits, error));
    ahb_access(REG_INVAL, 1, {12'h000, second}, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error || waits == 0)
      fail($sformatf("INVAL behind a running one: %0d wait cycles, error %b", waits, error));
    wait_inval_done("two invalidates");
    model.inval_done(first);
    model.inval_done(second);
    check_alone(first, 0, "first invalidated");
    check_alone(second, 0, "second invalidated");

    $display("inval: invalidate while the read is pending (DR-1)");
    for (int k = 0; k < 3; k++) begin
      index = fresh_index();
      round_trip_of[int'(index)] = 1500.0;
      handle[0] = lookup(index);
      wait_reads(index, 1, 500);
      model.memory_update(index);
      handle[1] = lookup(index);
      wait_core_cycles(20 + 10 * k);
      invalidate(index);
      if (returns_of(index) != 0)
        fail("DR-1 setup: the first read returned before the invalidate completed");
      handle[2] = lookup(index);
      handle[3] = lookup(index);
      wait_reads(index, 2, 1000);
      while (returns_of(index) == 0)
        @(mem_sample);
      handle[4] = lookup(index);
      wait_idle("DR-1", 8000);
      handle[5] = lookup(index);
      wait_idle("DR-1 after", 2000);
      round_trip_of.delete(int'(index));
      if (!model.got_version(handle[0], index, 0) || !model.got_version(handle[1], index, 0))
        fail($sformatf("DR-1 index %h: waiters of the pending read did not get its data", index));
      for (int h = 2; h < 6; h++)
        if (!model.got_version(handle[h], index, 1))
          fail($sformatf("DR-1 index %h: lookup %0d after the invalidate missed the new data",
                         index, h));
      if (reads_of(index) != 2)
        fail($sformatf("DR-1 index %h: %0d reads, expected two", index, reads_of(index)));
    end

    $display("inval: two misses to one set returning together (DR-2)");
    row = FRESH_ROWS;
    first = row_index(row, 1);
    second = row_index(row, 2);
    hold_index[int'(first)] = 1;
    hold_index[int'(second)] = 1;
    void'(lookup(first));
    void'(lookup(second));
    wait_reads(first, 1, 500);
    wait_reads(second, 1, 500);
    wait_core_cycles(10);
    mem_release(first);
    mem_release(second);
    wait_idle("DR-2 fills", 2000);
    check_alone(first, 1, "DR-2 first");
    check_alone(second, 1, "DR-2 second");

    $display("inval: two fills returning together into a full set");
    third = row_index(row, 3);
    fourth = row_index(row, 4);
    hold_index[int'(third)] = 1;
    hold_index[int'(fourth)] = 1;
    void'(lookup(third));
    void'(lookup(fourth));
    wait_reads(third, 1, 500);
    wait_reads(fourth, 1, 500);
    wait_core_cycles(10);
    mem_release(third);
    mem_release(fourth);
    wait_idle("DR-2 full set", 2000);
    check_alone(third, 1, "full set third");
    check_alone(fourth, 1, "full set fourth");
    check_alone(first, 0, "full set first");

    $display("inval: invalidate beside a fill of the same set (DR-2)");
    for (int offset = -3; offset <= 6; offset++) begin
      row = FRESH_ROWS + 5 + offset;
      first = row_index(row, 5);
      second = row_index(row, 6);
      check_alone(first, 0, "beside fill setup");
      hold_index[int'(second)] = 1;
      void'(lookup(second));
      wait_reads(second, 1, 500);
      inval_beside_fill(first, second, offset);
      wait_idle("beside fill", 3000);
      check_alone(first, 0, "invalidated beside a fill");
      check_alone(second, 1, "filled beside an invalidate");
    end

    $display("inval: invalidate of the index being filled");
    for (int offset = -3; offset <= 6; offset++) begin
      row = FRESH_ROWS + 16 + offset;
      first = row_index(row, 7);
      hold_index[int'(first)] = 1;
      void'(lookup(first));
      wait_reads(first, 1, 500);
      inval_beside_fill(first, first, offset);
      wait_idle("own fill", 3000);
      check_alone(first, 0, "invalidated during its own fill");
    end

    $display("inval: fill, fill, invalidate, fill, fill on one set (DR-9)");
    for (int variant = 0; variant < 2; variant++) begin
      row = FRESH_ROWS + 30 + variant;
      first = row_index(row, 8);
      second = row_index(row, 9);
      third = row_index(row, 10);
      fourth = row_index(row, 11);
      check_alone(first, 0, "DR-9 fill A");
      check_alone(second, 0, "DR-9 fill B");
      invalidate((variant == 1) ? first : second);
      check_alone(third, 0, "DR-9 fill C");
      check_alone(fourth, 0, "DR-9 fill D");
      check_alone(third, 1, "DR-9 C stays");
      check_alone(fourth, 1, "DR-9 D stays");
      if (variant == 1)
        check_alone(second, 0, "DR-9 B replaced");
      else
        check_alone(first, 0, "DR-9 A replaced");
    end
    check_counters("inval");
  endtask

  // Release the read of filled and write INVAL of target, offset hclk cycles apart
  task automatic inval_beside_fill(input logic [19:0] target, input logic [19:0] filled,
                                   input int offset);
    hclk_align();
    fork
      begin
        if (offset > 0)
          repeat (offset) @(posedge hclk);
        mem_release(filled);
      end
      begin
        if (offset < 0)
          repeat (-offset) @(posedge hclk);
        invalidate(target);
      end
    join
  endtask

  task automatic test_fill_race();
    logic [19:0] fillers[$];
    logic [19:0] index;
    logic [19:0] cached;
    int strides[4] = '{1, 1, 2, 3};
    longint hits_before;

    for (int k = 0; k < 32; k++)
      fillers.push_back(row_index(4 * k + 1, 50));
    set_round_trip(30, 90);
    warm_up(fillers, "fillers");

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        $display("fill_race: CACHE_EN = 0");
        wait_idle("before CACHE_EN", 2000);
        read_counters();
        hits_before = counter_value[0];
        reg_write(REG_CTRL, 32'h2);
        model.cache_en = 0;
        #(50);
      end
      foreach (strides[s]) begin
        do
          index = fresh_index();
        while (index[1:0] != 2'd1);
        $display("fill_race: lookups of %h every %0d cycles around its fill", index, strides[s]);
        hold_index[int'(index)] = 1;
        void'(lookup(index));
        wait_reads(index, 1, 500);
        for (int cycle = 0; cycle < 90; cycle++) begin
          if (cycle == 10 + 3 * s)
            mem_release(index);
          if (cycle % strides[s] == 0)
            void'(lookup(index));
          else
            void'(lookup(fillers[random_below(fillers.size())]));
          wait_core_cycles(1);
        end
        wait_idle("fill race", 5000);
        if (pass == 0) begin
          if (reads_of(index) != 1)
            fail($sformatf("index %h read %0d times around its fill", index, reads_of(index)));
          check_alone(index, 1, "after the fill race");
        end else begin
          check_alone(index, 0, "CACHE_EN 0, nothing installed");
        end
      end
      if (pass == 1) begin
        cached = fillers[0];
        check_alone(cached, 0, "CACHE_EN 0, a cached index misses");
        read_counters();
        if (counter_value[0] != hits_before)
          fail($sformatf("HIT moved from %0d to %0d with CACHE_EN 0", hits_before,
                         counter_value[0]));
        reg_write(REG_CTRL, 32'h3);
        model.cache_en = 1;
        #(50);
        check_alone(cached, 1, "CACHE_EN 1 again");
      end
    end
    check_counters("fill_race");
  endtask

  task automatic test_core_reset();
    logic [19:0] warm[$];
    logic [19:0] pending[$];
    logic [31:0] status;
    logic [31:0] rdata;
    logic [63:0] first_after;
    bit error;
    int waits;
    int cycles;
    int polls;
    longint reads_before;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 7, 60));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");

    $display("core_reset: misses outstanding, results waiting, an invalidate pending");
    set_round_trip(1500, 1500);
    rw_hold_low = 1;
    repeat (6) void'(lookup(warm[random_below(warm.size())]));
    reads_before = ar_total;
    for (int k = 0; k < 20; k++) begin
      pending.push_back(fresh_index());
      void'(lookup(pending[k]));
    end
    while (ar_total < reads_before + 20)
      @(mem_sample);
    repeat (40) void'(lookup(warm[random_below(warm.size())]));
    wait_core_cycles(20);
    if (rw_valid !== 1'b1)
      fail("core_reset setup: no result waiting at the rewrite port");
    if (fib_ready !== 1'b1)
      $display("core_reset: note, fib_ready already low before the reset");
    hclk_align();
    ahb_access(REG_INVAL, 1, {12'h000, warm[0]}, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error)
      fail("INVAL write before the core reset answered ERROR");
    core_reset_assert();
    rw_hold_low = 0;

    polls = 0;
    do begin
      reg_read(REG_STATUS, status, waits);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0])
      fail("INVAL_BUSY stays high through the core reset");
    repeat (4) @(posedge hclk);
    reg_read(REG_STATUS, status, waits);
    if (status[1])
      fail("CORE_READY high during the core reset");
    expect_error(REG_INVAL, 1, {12'h000, warm[1]});
    expect_error(REG_HIT_LO, 0, 0);
    if (core_rst_n !== 1'b0)
      fail("core_reset setup: reset ended too early");

    // Update the table behind the reads issued before the reset, whose data must never appear
    foreach (pending[k]) begin
      model.memory_update(pending[k]);
      model.memory_settle(pending[k]);
    end
    foreach (pending[k])
      void'(lookup(pending[k]));
    for (int k = 0; k < 60; k++)
      void'(lookup(chance(50) ? warm[random_below(warm.size())] : fresh_index()));
    #(300);
    set_round_trip(30, 90);
    core_reset_release(cycles, first_after);
    $display("core_reset: fib_ready rose %0d cycles after the release", cycles);
    if (cycles < SWEEP_CYCLES || cycles > SWEEP_CYCLES + 40)
      fail($sformatf("fib_ready rose %0d cycles after the core reset, expected the %0d-cycle sweep",
                     cycles, SWEEP_CYCLES));
    wait_idle("after core reset", 20000);
    if (!model.delivered.exists(first_after))
      fail("descriptor offered as fib_ready rose was not served");
    reg_expect(REG_STATUS, 32'h6);
    check_counters("core_reset");

    $display("core_reset: traffic after the reset");
    rw_ready_percent = 70;
    for (int k = 0; k < 400; k++)
      void'(lookup(chance(60) ? warm[random_below(warm.size())] : fresh_index()));
    wait_idle("after core reset traffic", 20000);
    rw_ready_percent = 100;
    check_counters("core_reset");

    core_reset_pulse(warm);
    core_reset_reuse(6);
    core_reset_reuse(3);
    capture_sweep();
  endtask

  // A core_rst_n pulse shorter than a cycle in a stream of hits, behind reads
  // that are still outstanding. The pulse is placed so that the memory side
  // sees the core in reset at one edge of its own.
  task automatic core_reset_pulse(input logic [19:0] warm[$]);
    logic [19:0] old[$];
    logic [63:0] handles[$];
    longint reads_before;
    int cycles;

    $display("core_reset: core_rst_n low for 300 ps in a stream of hits, four reads outstanding");
    set_round_trip(30, 90);
    reads_before = ar_total;
    for (int k = 0; k < 4; k++) begin
      old.push_back(fresh_index());
      round_trip_of[int'(old[k])] = 1200.0;
      void'(lookup(old[k]));
    end
    while (ar_total < reads_before + 4)
      @(mem_sample);
    for (int k = 0; k < 100; k++)
      void'(lookup(warm[16 + random_below(warm.size() - 16)]));
    wait_core_cycles(30);
    wait_aligned_edges(0);
    #(core_edge_at + 0.5 - $realtime);
    if (fib_valid !== 1'b1 || fib_ready !== 1'b1)
      fail("core_reset setup: the hit stream is not running");
    core_rst_n = 0;
    core_reset_seen = 1;
    model.core_reset();
    #(0.01);
    if (fib_ready !== 1'b0 || rw_valid !== 1'b0)
      fail("fib_ready and rw_valid do not fall with a short core_rst_n pulse");
    #(0.29);
    core_rst_n = 1;
    hub_core_epoch++;
    fib_queue.delete();

    // Change the table behind the old reads, so that their data shows if it is delivered
    foreach (old[k]) begin
      round_trip_of.delete(int'(old[k]));
      model.memory_update(old[k]);
      model.memory_settle(old[k]);
      handles.push_back(lookup(old[k]));
      void'(lookup(fresh_index()));
    end
    cycles = 0;
    while (fib_ready !== 1'b1 && cycles < 4 * SWEEP_CYCLES) begin
      @(core_sample);
      cycles++;
    end
    $display("core_reset: fib_ready rose %0d cycles after the pulse", cycles);
    if (cycles < SWEEP_CYCLES || cycles > SWEEP_CYCLES + 40)
      fail($sformatf("fib_ready rose %0d cycles after a short core reset, expected the %0d-cycle sweep",
                     cycles, SWEEP_CYCLES));
    wait_idle("after the short core reset", 20000);
    foreach (old[k])
      if (!model.got_version(handles[k], old[k], 1) || reads_of(old[k]) != 2)
        fail($sformatf("index %h after a short core reset: %0d reads, got %h", old[k],
                       reads_of(old[k]), model.delivered[handles[k]]));
    reg_expect(REG_STATUS, 32'h6);
    check_counters("short core reset");
    for (int k = 0; k < 16; k++)
      check_alone(warm[k], 0, "swept by the short core reset");
    check_counters("short core reset");
  endtask

  // Reads outstanding across a short core reset, whose entry numbers the
  // misses after the sweep take again while the old responses are still due
  task automatic core_reset_reuse(input int outstanding);
    logic [19:0] old[$];
    logic [19:0] fresh[$];
    logic [63:0] handles[$];
    logic [63:0] first_after;
    longint reads_before;
    longint returns_before;
    int cycles;

    $display("core_reset: %0d reads outstanding at a short core reset, their entries reused after it",
             outstanding);
    set_round_trip(30, 90);
    reads_before = ar_total;
    for (int k = 0; k < outstanding; k++) begin
      old.push_back(fresh_index());
      round_trip_of[int'(old[k])] = 1200.0;
      void'(lookup(old[k]));
    end
    while (ar_total < reads_before + outstanding)
      @(mem_sample);
    wait_core_cycles(10);
    core_reset_assert();
    returns_before = r_total;

    // Change the table behind the old reads, so that an old response given to a new lookup shows
    foreach (old[k]) begin
      round_trip_of.delete(int'(old[k]));
      model.memory_update(old[k]);
      model.memory_settle(old[k]);
    end
    for (int k = 0; k < 2 * outstanding; k++) begin
      fresh.push_back(fresh_index());
      handles.push_back(lookup(fresh[k]));
    end
    foreach (old[k])
      handles.push_back(lookup(old[k]));
    wait_core_cycles(4);
    core_reset_release(cycles, first_after);
    if (r_total != returns_before)
      fail("core_reset setup: an old read returned before the sweep ended");
    wait_idle("entries reused", 20000);
    foreach (fresh[k])
      if (!model.got_version(handles[k], fresh[k], 0))
        fail($sformatf("index %h missed after the core reset got %h", fresh[k],
                       model.delivered[handles[k]]));
    foreach (old[k]) begin
      if (!model.got_version(handles[2 * outstanding + k], old[k], 1))
        fail($sformatf("index %h read again after the core reset got %h", old[k],
                       model.delivered[handles[2 * outstanding + k]]));
      if (reads_of(old[k]) != 2)
        fail($sformatf("index %h: %0d reads, expected one before and one after the core reset",
                       old[k], reads_of(old[k])));
    end
    reg_expect(REG_STATUS, 32'h6);
    check_counters("entries reused");
  endtask

  task automatic test_mem_reset();
    logic [19:0] warm[$];
    logic [19:0] abandoned[$];
    logic [31:0] status;
    int waits;
    longint misses;
    longint release_cycle;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 11, 70));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");
    misses = 64;

    $display("mem_reset: reads outstanding, a read address waiting");
    set_round_trip(300, 400);
    rw_ready_percent = 80;
    for (int k = 0; k < 30; k++) begin
      void'(lookup(fresh_index()));
      void'(lookup(warm[random_below(warm.size())]));
    end
    misses += 30;
    while (hub_reads.size() < 15)
      @(mem_sample);
    arready_hold_low = 1;
    for (int k = 0; k < 4; k++)
      void'(lookup(fresh_index()));
    misses += 4;
    repeat (60) @(mem_sample);
    if (axi_arvalid !== 1'b1)
      fail("mem_reset setup: no read address waiting at the reset");
    foreach (hub_reads[k])
      abandoned.push_back(hub_reads[k].index);
    mem_reset_assert();
    $display("mem_reset: %0d reads abandoned", abandoned.size());

    // Update the table behind the abandoned reads, which never return
    foreach (abandoned[k]) begin
      model.memory_update(abandoned[k]);
      model.memory_settle(abandoned[k]);
    end
    arready_hold_low = 0;
    arready_percent = 100;
    #(40);
    reg_read(REG_STATUS, status, waits);
    if (status[2])
      fail("MEM_READY high during the memory reset");
    #(40);
    mem_reset_release();
    release_cycle = mem_cycle;
    first_ar_cycle = -1;
    for (int k = 0; k < 20; k++) begin
      void'(lookup(fresh_index()));
      void'(lookup(warm[random_below(warm.size())]));
    end
    misses += 20;
    wait_idle("after memory reset", 20000);
    $display("mem_reset: first read address %0d memory cycles after the release",
             first_ar_cycle - release_cycle);
    foreach (abandoned[k])
      if (reads_of(abandoned[k]) < 2)
        fail($sformatf("abandoned read of index %h not issued again", abandoned[k]));
    reg_expect(REG_STATUS, 32'h6);
    model.miss_exact = 0;
    check_counters("mem_reset");
    if (counter_value[1] != misses)
      fail($sformatf("MISS %0d, expected %0d", counter_value[1], misses));
    rw_ready_percent = 100;
    mem_reset_fill_stop();
  endtask

  // Fill data waits at the head of the fill FIFO while the walk of the fill
  // ahead of it ends, and mem_rst_n asserts a few core cycles before that end
  task automatic mem_reset_fill_stop();
    localparam int WAITERS = 12;
    localparam int TRIALS = 16;
    logic [19:0] first;
    logic [19:0] second;
    logic [63:0] handles[$];
    logic [63:0] last;
    logic [63:0] waiting;
    logic [31:0] status;
    realtime released;
    realtime offset;
    realtime target;
    realtime to_edge;
    longint reset_edge;
    longint take_edge;
    int lag;
    int waits;
    int polls;
    int first_cycle_trials;
    int left;
    bit flushed;
    string outcome;

    $display("mem_reset: fill data waiting behind a walk as mem_rst_n asserts");
    set_round_trip(30, 90);
    first_cycle_trials = 0;
    offset = 0;
    for (int trial = 0; trial <= TRIALS; trial++) begin
      first = fresh_index();
      second = fresh_index();
      hold_index[int'(first)] = 1;
      hold_index[int'(second)] = 1;
      handles.delete();
      repeat (WAITERS) handles.push_back(lookup(first));
      waiting = lookup(second);
      last = handles[WAITERS - 1];
      wait_reads(first, 1, 2000);
      wait_reads(second, 1, 2000);
      wait_core_cycles(20);
      released = $realtime;
      mem_release(first);
      repeat (3) @(posedge mem_clk);
      mem_release(second);

      if (trial == 0) begin
        // Calibrate without a reset. The engine takes the next fill one edge
        // before the last waiter of the walk ahead leaves, and a lone waiter
        // leaves four edges after its fill is taken.
        wait_idle("fill stop calibration", 5000);
        take_edge = exit_cycle[last] - 1;
        $display("mem_reset: without a reset the waiting fill's waiter leaves %0d edges after the walk ahead",
                 exit_cycle[waiting] - exit_cycle[last]);
        if (exit_cycle[waiting] != take_edge + 4)
          fail($sformatf("fill stop calibration: the waiting fill's waiter left %0d edges after the walk ahead, expected 3",
                         exit_cycle[waiting] - exit_cycle[last]));
        offset = core_edge_at + (take_edge - core_cycle) * core_period - released;
      end else begin
        // Assert mem_rst_n 1.6 to 4.6 core cycles ahead of the take, away from core edges
        target = released + offset - core_period * (1.6 + 0.2 * (trial - 1));
        to_edge = target - core_edge_at - core_period * $floor((target - core_edge_at) / core_period);
        if (to_edge < 0.05 || to_edge > core_period - 0.05)
          target += 0.1;
        if (target > $realtime)
          #(target - $realtime);
        mem_rst_n = 0;
        mem_reset_seen = 1;
        hub_abandon();
        reset_edge = core_cycle + 1;
        #(20);
        mem_reset_release();
        polls = 0;
        do begin
          reg_read(REG_STATUS, status, waits);
          polls++;
        end while (status[2] !== 1'b1 && polls < 50);
        if (status[2] !== 1'b1)
          fail("MEM_READY does not rise after the memory reset");
        wait_idle("fill stop", 5000);

        // Check that data the core can take by the third core edge after the
        // assertion is delivered, and that later data is flushed
        take_edge = exit_cycle[last] - 1;
        lag = int'(take_edge - reset_edge) + 1;
        left = int'(exit_cycle[waiting] - reset_edge) + 1;
        flushed = reads_of(second) == 2;
        outcome = flushed ? "flushed and read again" : "delivered";
        $display("mem_reset: waiting fill can be taken at core edge %0d of the reset, %s, its waiter left at edge %0d",
                 lag, outcome, left);
        if (lag == 4)
          first_cycle_trials++;
        if (lag <= 3 && (flushed || left != lag + 4))
          fail($sformatf("fill ready at core edge %0d of the memory reset: %s, its waiter left at edge %0d",
                         lag, outcome, left));
        if (lag >= 4 && !flushed)
          fail($sformatf("fill ready at core edge %0d of the memory reset was delivered, its waiter left at edge %0d",
                         lag, left));
        if (reads_of(second) < 1 || reads_of(second) > 2 || reads_of(first) != 1)
          fail($sformatf("%0d and %0d reads of the fills around the memory reset", reads_of(first),
                         reads_of(second)));
      end
      foreach (handles[k])
        if (!model.got_version(handles[k], first, 0))
          fail($sformatf("waiter %0d of the walk ahead got %h", k, model.delivered[handles[k]]));
      if (!model.got_version(waiting, second, 0))
        fail($sformatf("waiter of the waiting fill got %h", model.delivered[waiting]));
    end
    $display("mem_reset: %0d trials with the waiting fill ready in the first cycle of the stop",
             first_cycle_trials);
    if (first_cycle_trials == 0)
      fail("the memory reset never met the first cycle of the fill FIFO stop");
    check_counters("fill stop");
  endtask

  task automatic test_hclk_reset();
    logic [19:0] warm[$];
    logic [19:0] first;
    logic [19:0] second;
    logic [31:0] rdata;
    bit error;
    bit error_b;
    bit waited;
    int waits;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 13, 80));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");
    first = row_index(FRESH_ROWS + 40, 1);
    second = row_index(FRESH_ROWS + 41, 1);
    check_alone(first, 0, "first cached");
    check_alone(second, 0, "second cached");

    $display("hclk_reset: background lookups");
    rw_ready_percent = 80;
    fib_idle_percent = 20;
    for (int k = 0; k < 4000; k++)
      void'(lookup(chance(70) ? warm[random_below(warm.size())] : fresh_index()));

    $display("hclk_reset: transfers in reset and in the two release cycles");
    reg_write(REG_CTRL, 32'h2);
    model.cache_en = 0;
    reg_expect(REG_CTRL, 32'h2);
    hclk_align();
    hrst_n = 0;
    model.cache_en = 1;
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_access(REG_CTRL, 0, 0, 3'd2, 2'b10, 1, rdata, error, waits);
    if (!error)
      fail("read during the hclk reset answered OKAY");
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);
    hrst_n = 1;
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b10, 1, rdata, error, waits);
    if (!error)
      fail("transfer at the first release edge answered OKAY");
    reg_expect(REG_CTRL, 32'h3);

    hclk_align();
    hrst_n = 0;
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hrst_n = 1;
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b10, 1, rdata, error, waits);
    if (!error)
      fail("transfer at the second release edge answered OKAY");
    reg_expect(REG_CTRL, 32'h3);

    hclk_align();
    hrst_n = 0;
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hrst_n = 1;
    hclk_align();
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h2, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error)
      fail("write in the first cycle after the hclk reset answered ERROR");
    model.cache_en = 0;
    reg_expect(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h3);
    model.cache_en = 1;
    reg_expect(REG_INVAL, 32'h0);

    $display("hclk_reset: INVAL waiting behind INVAL when hrst_n asserts");
    hclk_align();
    model.inval_begin(first);
    ahb_access(REG_INVAL, 1, {12'h000, first}, 3'd2, 2'b10, 1, rdata, error, waits);
    if (error)
      fail("first INVAL write answered ERROR");
    // The bus agent runs the transfer while this process drives the reset
    waited = 0;
    ahb_start(REG_INVAL, 1, {12'h000, second}, 3'd2, 2'b10, 1);
    for (int k = 0; k < 8 && !waited; k++) begin
      @(posedge hclk);
      waited = ahb_waiting;
    end
    #(HCLK_PERIOD * 0.3);
    hrst_n = 0;
    repeat (4) @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hrst_n = 1;
    ahb_finish(rdata, error_b, waits);
    if (!waited)
      fail("second INVAL did not wait behind the first");
    if (!error_b)
      fail("INVAL waiting when hrst_n asserted ended with OKAY");
    #(1000);
    wait_inval_done("after the hclk reset");
    model.inval_done(first);
    reg_expect(REG_CTRL, 32'h3);

    wait_idle("background lookups", 40000);
    fib_idle_percent = 0;
    rw_ready_percent = 100;
    check_alone(first, 0, "invalidate passed to the core before the hclk reset");
    check_alone(second, 1, "INVAL ended with ERROR has no effect");
    check_counters("hclk_reset");
  endtask

  task automatic test_regs();
    logic [19:0] warm[$];
    logic [31:0] rdata;
    logic [11:0] unmapped[6] = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'hFFC};
    longint held[5];
    bit error;
    int waits;

    $display("regs: reset values");
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_INVAL, 32'h0);
    reg_expect(REG_STATUS, 32'h6);
    read_counters();
    foreach (counter_value[k])
      if (counter_value[k] != 0)
        fail($sformatf("%s %0d after reset", counter_name[k], counter_value[k]));
    foreach (unmapped[k])
      reg_expect(unmapped[k], 32'h0);

    $display("regs: CTRL writes, sizes, selects and address bits");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h3);
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd0, 2'b10, 1, rdata, error, waits);
    if (error)
      fail("byte write answered ERROR");
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd1, 2'b11, 1, rdata, error, waits);
    if (error)
      fail("halfword write answered ERROR");
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b10, 0, rdata, error, waits);
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b01, 1, rdata, error, waits);
    hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b00, 1, rdata, error, waits);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(12'h003, 32'h3);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h00C, 32'h0);
    reg_expect(REG_CTRL, 32'h3);
    hclk_align();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("ahb_hreadyout low or ahb_hresp high while idle");

    $display("regs: counters against the model");
    for (int k = 0; k < 128; k++)
      warm.push_back(row_index(k * 7 + 3, 90));
    set_round_trip(30, 120);
    warm_up(warm, "warm-up");
    fault_percent = 10;
    for (int k = 0; k < 400; k++)
      void'(lookup(chance(60) ? warm[random_below(warm.size())] : fresh_index()));
    wait_idle("traffic", 10000);
    check_counters("regs");

    $display("regs: COUNT_EN = 0 holds every counter");
    reg_write(REG_CTRL, 32'h1);
    model.count_en = 0;
    #(50);
    read_counters();
    foreach (held[k])
      held[k] = counter_value[k];
    for (int k = 0; k < 400; k++)
      void'(lookup(chance(60) ? warm[random_below(warm.size())] : fresh_index()));
    wait_idle("traffic, COUNT_EN 0", 10000);
    read_counters();
    foreach (held[k])
      if (counter_value[k] != held[k])
        fail($sformatf("%s moved from %0d to %0d with COUNT_EN 0", counter_name[k], held[k],
                       counter_value[k]));
    reg_write(REG_CTRL, 32'h3);
    model.count_en = 1;
    #(50);
    for (int k = 0; k < 400; k++)
      void'(lookup(chance(60) ? warm[random_below(warm.size())] : fresh_index()));
    wait_idle("traffic, COUNT_EN 1", 10000);
    fault_percent = 0;
    check_counters("regs");
  endtask

  // Test modes

  localparam real SCAN_PERIOD = 10.0;
  localparam real MODE_SETTLE_NS = 25.0;
  localparam real CAPTURE_LOW_NS = 20.0;
  localparam real CAPTURE_HIGH_NS = 10.0;

  task automatic scan_pulse();
    scan_clk = 1;
    #(SCAN_PERIOD / 2);
    scan_clk = 0;
    #(SCAN_PERIOD / 2);
  endtask

  // Drop scan_en for the capture pulses, then raise it again with scan_clk stopped
  task automatic capture();
    scan_en = 0;
    #(CAPTURE_LOW_NS);
    scan_en = 1;
    #(CAPTURE_HIGH_NS);
  endtask

  // The agents follow the PLL clocks, so the test drives the ports itself
  task automatic agents_off();
    wait_idle("before test mode", 20000);
    rw_hold_low = 1;
    hub_paused = 1;
    arready_hold_low = 1;
    wait_core_cycles(4);
    checks_on = 0;
    axi_arready = 0;
    axi_rvalid = 0;
  endtask

  task automatic agents_on();
    rw_hold_low = 0;
    hub_paused = 0;
    arready_hold_low = 0;
    checks_on = 1;
  endtask

  task automatic enter_test_mode();
    scan_en = 1;
    #(MODE_SETTLE_NS);
    test_mode = 1;
    #(MODE_SETTLE_NS);
    repeat (4) scan_pulse();
  endtask

  // Wait for a mem_clk edge that follows a core_clk edge by at most 111 ps,
  // and if asked with hclk low for the next 350 ps
  realtime core_edge_at = 0;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  task automatic wait_aligned_edges(input bit hclk_low);
    forever begin
      @(posedge mem_clk);
      #(0.001);
      if ($realtime - core_edge_at < 0.112 &&
          (!hclk_low || $realtime - HCLK_PERIOD * $floor($realtime / HCLK_PERIOD) < 1.6))
        break;
    end
  endtask

  // Raise scan_en again after both pulse counters have seen it low, but
  // before either pulse comes, so that the test muxes hold the pulses back
  task automatic blocked_capture();
    wait_aligned_edges(0);
    #(0.1);
    scan_en = 0;
    #(3.1);
    scan_en = 1;
    #(CAPTURE_HIGH_NS);
  endtask

  // Drop test_mode for 300 ps between PLL edges and start a capture at once,
  // which the cleared pulse counters must not answer
  task automatic test_mode_dip();
    wait_aligned_edges(1);
    #(0.05);
    test_mode = 0;
    #(0.3);
    test_mode = 1;
    #(0.05);
    capture();
  endtask

  // Enter test mode with every domain in reset, and reset them again on capture clocks
  task automatic enter_test_mode_in_reset();
    agents_off();
    core_rst_n = 0;
    mem_rst_n = 0;
    hrst_n = 0;
    model.core_reset();
    hub_abandon();
    #(MODE_SETTLE_NS);
    enter_test_mode();
    test_core_pulses = 0;
    test_mem_pulses = 0;
    scan_en = 0;
    #(CAPTURE_LOW_NS);
    repeat (2) scan_pulse();
    scan_en = 1;
    #(CAPTURE_HIGH_NS);
    capture();
    mem_rst_n = 1;
    hrst_n = 1;
  endtask

  // Leave test mode through a reset of every domain, optionally after two scan_clk pulses
  task automatic leave_test_mode(input bit pulses, input int functional_edges);
    logic [31:0] status;
    int count;
    int waits;
    int polls;
    #(MODE_SETTLE_NS);
    test_mode = 0;
    #(MODE_SETTLE_NS);
    if (pulses)
      repeat (2) scan_pulse();
    core_rst_n = 0;
    mem_rst_n = 0;
    hrst_n = 0;
    model.core_reset();
    hub_abandon();
    scan_en = 0;
    test_core_pulses = 0;
    test_mem_pulses = 0;
    #(RESET_HOLD_NS / 2);
    agents_on();
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hrst_n = 1;
    mem_rst_n = 1;
    core_rst_n = 1;
    hub_core_epoch++;
    count = 0;
    while (fib_ready !== 1'b1 && count < 4 * SWEEP_CYCLES) begin
      @(core_sample);
      count++;
    end
    // The memory domain leaves its reset at the same time, which may cost the core one cycle
    if (count < functional_edges - 1 || count > functional_edges + 2)
      fail($sformatf("fib_ready %0d core edges after the reset that left test mode, expected %0d",
                     count, functional_edges));
    polls = 0;
    do begin
      reg_read(REG_STATUS, status, waits);
      polls++;
    end while (status[2:1] !== 2'b11 && polls < 50);
    if (status !== 32'h6)
      fail($sformatf("STATUS %h after leaving test mode", status));
  endtask

  // Place two lookups with capture pulses, then reset the core domain for one pulse
  task automatic one_edge_reset(input int sweep_edges);
    int count;
    test_core_pulses = 0;
    test_mem_pulses = 0;
    if (fib_ready !== 1'b1)
      fail("test mode: fib_ready low before the one-edge reset");
    fib_index = fresh_index();
    fib_handle = {8'h7E, 8'(test_number), 48'h1};
    fib_valid = 1;
    capture();
    fib_index = fresh_index();
    fib_handle = {8'h7E, 8'(test_number), 48'h2};
    capture();
    fib_valid = 0;
    capture();
    core_rst_n = 0;
    model.core_reset();
    #(0.01);
    if (fib_ready !== 1'b0 || rw_valid !== 1'b0)
      fail("test mode: fib_ready or rw_valid does not fall as core_rst_n asserts");
    capture();
    core_rst_n = 1;
    hub_core_epoch++;
    count = 0;
    while (fib_ready !== 1'b1 && count <= 2 * SWEEP_CYCLES) begin
      capture();
      count++;
      if (axi_arvalid !== 1'b0 || rw_valid !== 1'b0) begin
        fail($sformatf("test mode: axi_arvalid %b rw_valid %b %0d captures after a one-edge core reset",
                       axi_arvalid, rw_valid, count));
        break;
      end
    end
    $display("test_mode: fib_ready %0d captures after a one-edge core reset", count);
    if (count != sweep_edges)
      fail($sformatf("test mode: fib_ready %0d captures after a one-edge core reset, expected %0d",
                     count, sweep_edges));
    repeat (20) capture();
    if (axi_arvalid !== 1'b0 || rw_valid !== 1'b0)
      fail("test mode: a read or a result after a one-edge core reset");
  endtask

  // Look up an installed index in capture mode, which must hit without a read
  task automatic capture_hit(input logic [19:0] index);
    logic [63:0] handle;
    logic [127:0] data;
    int count;

    test_core_pulses = 0;
    test_mem_pulses = 0;
    handle = {8'h7E, 8'(test_number), 48'h3};
    data = adjacency(index, model.version_of(index));
    $display("test_mode: lookup of %h in capture mode, installed there", index);
    fib_index = index;
    fib_handle = handle;
    fib_valid = 1;
    capture();
    fib_valid = 0;
    count = 0;
    while (rw_valid !== 1'b1 && count < 40 && axi_arvalid !== 1'b1) begin
      capture();
      count++;
    end
    if (rw_valid !== 1'b1 || rw_handle !== handle || rw_adj !== data || axi_arvalid !== 1'b0)
      fail($sformatf("test mode: result %b %h %h and axi_arvalid %b, expected a hit with adjacency %h",
                     rw_valid, rw_handle, rw_adj, axi_arvalid, data));
    rw_hold_low = 0;
    wait_core_cycles(2);
    capture();
    rw_hold_low = 1;
    wait_core_cycles(2);
    if (rw_valid !== 1'b0)
      fail("test mode: result not taken");
    model.lookups_counted++;
  endtask

  // One lookup served in capture mode, with the test as the FIB, rewrite stage and hub
  task automatic capture_lookup(input bit two, output logic [19:0] index);
    logic [63:0] handle;
    logic [127:0] data;
    int count;
    int expected;

    test_core_pulses = 0;
    test_mem_pulses = two;
    index = fresh_index();
    handle = {8'h7E, 8'(test_number), 47'h0, two};
    data = adjacency(index, model.version_of(index));
    $display("test_mode: lookup of %h in capture mode, test_mem_pulses %0d", index, two);
    if (fib_ready !== 1'b1)
      fail("test mode: fib_ready low before the capture lookup");
    fib_index = index;
    fib_handle = handle;
    fib_valid = 1;
    capture();
    fib_valid = 0;

    // Read address
    count = 0;
    while (axi_arvalid !== 1'b1 && count < 40) begin
      capture();
      count++;
    end
    if (axi_arvalid !== 1'b1 || axi_araddr !== {index, 4'h0})
      fail($sformatf("test mode: read address %b %h, expected index %h", axi_arvalid, axi_araddr,
                     index));
    axi_arready = 1;
    capture();
    axi_arready = 0;
    if (axi_arvalid !== 1'b0)
      fail("test mode: read address not taken");

    // Data beat, then axi_rready again after the memory side's own cadence
    if (axi_rready !== 1'b1)
      fail("test mode: axi_rready low before the beat");
    axi_rid = axi_arid;
    axi_rdata = data;
    axi_ruser = check_bits(data);
    axi_rresp = 2'b00;
    axi_rlast = 1;
    axi_rvalid = 1;
    capture();
    axi_rvalid = 0;
    if (axi_rready !== 1'b0)
      fail("test mode: beat not taken");
    blocked_capture();
    count = 0;
    while (axi_rready !== 1'b1 && count < 20) begin
      capture();
      count++;
    end
    expected = two ? rready_gap_min / 2 : rready_gap_min;
    $display("test_mode: axi_rready high again %0d captures after the beat", count);
    if (count != expected)
      fail($sformatf("test mode: axi_rready high %0d captures after the beat with test_mem_pulses %0d, expected %0d (%0d edges in functional mode)",
                     count, two, expected, rready_gap_min));

    // Result, taken by one more capture
    count = 0;
    while (rw_valid !== 1'b1 && count < 100) begin
      capture();
      count++;
    end
    if (rw_valid !== 1'b1 || rw_handle !== handle || rw_adj !== data)
      fail($sformatf("test mode: result %b %h %h, expected handle %h adjacency %h", rw_valid,
                     rw_handle, rw_adj, handle, data));
    rw_hold_low = 0;
    wait_core_cycles(2);
    capture();
    rw_hold_low = 1;
    wait_core_cycles(2);
    if (rw_valid !== 1'b0)
      fail("test mode: result not taken");
    model.lookups_counted++;
    model.reads_counted++;
    model.cache_fill(index);
  endtask

  // Capture pulses counted over the tag sweep. Only capture clocks run the
  // block here while a reset is released, because a shift clock moves the scan
  // chains of a netlist instead of its logic.
  task automatic capture_sweep();
    logic [63:0] first_after;
    int functional_edges;
    int sweep_edges;
    int count;
    int expected;

    $display("core_reset: capture pulses counted over the tag sweep");
    core_reset_assert();
    wait_core_cycles(4);
    void'(lookup(fresh_index()));
    core_reset_release(functional_edges, first_after);
    sweep_edges = functional_edges - 2;

    enter_test_mode_in_reset();

    for (int two = 0; two < 2; two++) begin
      test_core_pulses = two;
      test_mem_pulses = two;
      core_rst_n = 0;
      repeat (2) capture();
      core_rst_n = 1;
      hub_core_epoch++;
      count = 0;
      while (fib_ready !== 1'b1 && count <= 2 * SWEEP_CYCLES) begin
        capture();
        count++;
      end
      expected = two ? (sweep_edges + 1) / 2 : sweep_edges;
      $display("core_reset: fib_ready after %0d captures with test_core_pulses %0d", count, two);
      if (count != expected)
        fail($sformatf("fib_ready after %0d captures with test_core_pulses %0d, expected %0d (%0d core edges)",
                       count, two, expected, sweep_edges));
    end

    leave_test_mode(0, functional_edges);
    for (int k = 0; k < 40; k++)
      void'(lookup(fresh_index()));
    wait_idle("after test mode", 10000);
    check_counters("core_reset after test mode");
  endtask

  task automatic test_test_mode();
    logic [19:0] indices[$];
    logic [19:0] captured[$];
    logic [19:0] index;
    logic [63:0] first_after;
    int functional_edges;
    int sweep_edges;
    int count;

    $display("test_mode: functional traffic and sweep");
    set_round_trip(30, 90);
    for (int k = 0; k < 32; k++)
      indices.push_back(fresh_index());
    warm_up(indices, "warm-up");
    core_reset_assert();
    wait_core_cycles(4);
    void'(lookup(fresh_index()));
    core_reset_release(functional_edges, first_after);
    wait_idle("after the functional reset", 5000);
    // The bypass takes away the synchronizer's two release edges
    sweep_edges = functional_edges - 2;
    $display("test_mode: fib_ready %0d core edges after the release, axi_rready %0d memory edges after a beat",
             functional_edges, rready_gap_min);
    if (functional_edges < SWEEP_CYCLES + 2)
      fail($sformatf("fib_ready rose %0d core edges after the release", functional_edges));
    if (rready_gap_min < 1)
      fail("no axi_rready cadence measured");

    // Run the block on capture clocks alone until it leaves test mode through
    // a reset, because shift clocks move the scan chains of a netlist instead
    $display("test_mode: sweep on capture pulses, one held back by scan_en and one after a test_mode dip");
    enter_test_mode_in_reset();
    test_core_pulses = 0;
    core_rst_n = 0;
    repeat (2) capture();
    core_rst_n = 1;
    hub_core_epoch++;
    count = 0;
    while (fib_ready !== 1'b1 && count <= 2 * SWEEP_CYCLES) begin
      if (count == 100)
        blocked_capture();
      if (count == 200)
        test_mode_dip();
      capture();
      count++;
    end
    $display("test_mode: fib_ready after %0d captures", count);
    if (count != sweep_edges)
      fail($sformatf("test mode: fib_ready after %0d captures, expected %0d", count, sweep_edges));

    $display("test_mode: two lookups placed, then a core reset of one capture pulse");
    one_edge_reset(sweep_edges);

    $display("test_mode: lookups in capture mode");
    for (int two = 0; two < 2; two++) begin
      capture_lookup(two, index);
      captured.push_back(index);
    end
    capture_hit(captured[0]);

    $display("test_mode: leave with two scan_clk pulses and a reset");
    leave_test_mode(1, functional_edges);
    for (int k = 0; k < 16; k++)
      void'(lookup(chance(50) ? indices[random_below(indices.size())] : fresh_index()));
    wait_idle("after test mode", 10000);
    check_counters("test_mode");

    $display("test_mode: leave with a reset alone");
    agents_off();
    enter_test_mode();
    test_core_pulses = 1;
    test_mem_pulses = 1;
    repeat (3) capture();
    leave_test_mode(0, functional_edges);
    for (int k = 0; k < 32; k++)
      void'(lookup(chance(50) ? indices[random_below(indices.size())] : fresh_index()));
    wait_idle("after the reset", 10000);
    check_counters("test_mode");
  endtask

  // Each test runs in a process of its own, which keeps the generated code small
  bit test_done = 0;

  initial begin : run_workload
    wait (test_number == 1);
    test_workload();
    test_done = 1;
  end

  initial begin : run_coalesce
    wait (test_number == 2);
    test_coalesce();
    test_done = 1;
  end

  initial begin : run_miss_rate
    wait (test_number == 3);
    test_miss_rate();
    test_done = 1;
  end

  initial begin : run_backpressure
    wait (test_number == 4);
    test_backpressure();
    test_done = 1;
  end

  initial begin : run_pmt_full
    wait (test_number == 5);
    test_pmt_full();
    test_done = 1;
  end

  initial begin : run_ecc
    wait (test_number == 6);
    test_ecc();
    test_done = 1;
  end

  initial begin : run_inval
    wait (test_number == 7);
    test_inval();
    test_done = 1;
  end

  initial begin : run_fill_race
    wait (test_number == 8);
    test_fill_race();
    test_done = 1;
  end

  initial begin : run_core_reset
    wait (test_number == 9);
    test_core_reset();
    test_done = 1;
  end

  initial begin : run_mem_reset
    wait (test_number == 10);
    test_mem_reset();
    test_done = 1;
  end

  initial begin : run_hclk_reset
    wait (test_number == 11);
    test_hclk_reset();
    test_done = 1;
  end

  initial begin : run_test_mode
    wait (test_number == 13);
    test_test_mode();
    test_done = 1;
  end

  initial begin : run_regs
    wait (test_number == 12);
    test_regs();
    test_done = 1;
  end

  initial begin : run_rob_full
    wait (test_number == 14);
    test_rob_full();
    test_done = 1;
  end

  // Run

  // Each test of a run gets its own time limit
  real watchdog_ns = 120000.0;
  realtime deadline = 120000.0;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > deadline) begin
        $display("[%t] watchdog: test %s did not finish", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    string names[$];
    int start;
    int number;
    int seed;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, core_clk %0.3f ns", test_name, core_period);

    bring_up();

    // Run the tests of a comma-separated list in turn
    names.delete();
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    foreach (names[n]) begin
      if (errors > 0)
        break;
      $display("test %s", names[n]);
      case (names[n])
        "workload": number = 1;
        "coalesce": number = 2;
        "miss_rate": number = 3;
        "backpressure": number = 4;
        "pmt_full": number = 5;
        "ecc": number = 6;
        "inval": number = 7;
        "fill_race": number = 8;
        "core_reset": number = 9;
        "mem_reset": number = 10;
        "hclk_reset": number = 11;
        "regs": number = 12;
        "test_mode": number = 13;
        "rob_full": number = 14;
        default: number = 0;
      endcase
      if (number == 0) begin
        fail($sformatf("unknown test %s", names[n]));
        break;
      end
      test_done = 0;
      deadline = $realtime + watchdog_ns;
      test_number = number;
      wait (test_done);
    end

    wait_idle("end of test", 20000);
    if (model.inflight.size() != 0)
      fail($sformatf("%0d lookups never served", model.inflight.size()));
    $display("%s: %0d lookups served, %0d memory reads, %0d errors", test_name, rw_takes,
             ar_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
