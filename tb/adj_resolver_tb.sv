// Adjacency resolver testbench

`timescale 1ns/1ps

// Settings of the reset-window models, which a build of the bench may bind
// into the design's synchronizers and FIFOs. The sign-off builds the bench
// without them.
package reset_window_pkg;
  localparam real WINDOW_NS = 0.030;
  int late_percent = 0;
  int split_percent = 0;
  int unsigned seed = 1;
  realtime late_at[string];
  int late_changes = 0;
  int late_assertions = 0;
  int split_edges = 0;
endpackage

module adj_resolver_tb;

  import adj_ref_pkg::*;

  localparam real MEM_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SAMPLE_LEAD = 0.02;
  localparam real DRIVE_DELAY = 0.1;
  localparam real RESET_HOLD_NS = 100.0;
  localparam int SWEEP_CYCLES = 256;

  // Release edges of each reset synchronizer, which test mode bypasses
`ifdef RESET_EDGES_1_4
  localparam int RELEASE_EDGES = 4;
`else
  localparam int RELEASE_EDGES = 2;
`endif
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
  bit reset_windows = 0;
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

  // A domain is in reset until the last release edge of its clock after its
  // reset port rises: the second, or the fourth from release 1.4
  int core_edges_out = RELEASE_EDGES;
  int mem_edges_out = RELEASE_EDGES;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_edges_out = 0;
    else if (core_edges_out < RELEASE_EDGES)
      core_edges_out++;

  always @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n)
      mem_edges_out = 0;
    else if (mem_edges_out < RELEASE_EDGES)
      mem_edges_out++;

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
        if ((!core_rst_n || core_edges_out < RELEASE_EDGES) && (fib_ready !== 1'b0 || rw_valid !== 1'b0))
          fail("fib_ready or rw_valid high while the core domain is in reset");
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

      // A core reset that falls after the sample point stops both ports before the edge
      if (!core_rst_n) begin
        fib_take = 0;
        rw_take = 0;
      end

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
  int last_arid[int];
  int r_count[int];
  longint ar_total = 0;
  longint r_total = 0;
  int hub_peak = 0;
  int presenting = -1;
  bit mem_reset_seen = 0;
  longint mem_cycle = 0;
  longint first_ar_cycle = -1;
  int flip_at[int];
  bit hub_paused = 0;
  int rready_gap_min = -1;

  // Reads of the current core epoch, which begins with its first lookup
  int epoch_reads[longint];

  function automatic longint epoch_key(logic [19:0] index);
    return (longint'(model.epoch) << 20) | longint'(index);
  endfunction

  function automatic int epoch_reads_of(logic [19:0] index);
    return epoch_reads.exists(epoch_key(index)) ? epoch_reads[epoch_key(index)] : 0;
  endfunction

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
    // A read accepted before any lookup of the new core epoch is the old
    // epoch's work, such as an address held across the core reset
    read.core_epoch = model.epoch_open ? model.epoch : -1;
    if (read.core_epoch >= 0)
      foreach (hub_reads[k])
        if (hub_reads[k].core_epoch != read.core_epoch) begin
          fail($sformatf("read of index %h issued while the read of index %h from before the core reset is outstanding",
                         read.index, hub_reads[k].index));
          break;
        end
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
    last_arid[int'(read.index)] = read.id;
    ar_total++;
    if (read.core_epoch >= 0)
      epoch_reads[epoch_key(read.index)] = epoch_reads_of(read.index) + 1;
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
        if ((!mem_rst_n || mem_edges_out < RELEASE_EDGES) && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
          fail("axi_arvalid or axi_rready high while the memory domain is in reset");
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

      // A memory reset that falls after the sample point stops the read ports before the edge
      if (!mem_rst_n) begin
        ar_take = 0;
        r_take = 0;
      end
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
    if (reset_windows) begin
      before_edge(0, window_lead());
    end else begin
      @(posedge core_clk);
      #(core_period * 0.4);
    end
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
    if (reset_windows) begin
      before_edge(1, window_lead());
    end else begin
      @(posedge mem_clk);
      #(MEM_PERIOD * 0.4);
    end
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
    coalesce_every_entry(hits, misses, coalesced);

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
    tag_every_entry(hits, misses);
    expect_counters("coalesce", hits, misses, coalesced);
    tag_bit_pairs(hits, misses);
    expect_counters("coalesce", hits, misses, coalesced);
    check_counters("coalesce");
  endtask

  // Each PMT entry fills an index whose tag is all ones, and then one whose
  // tag is all zeros, each in a row of its own, and each must then hit: a
  // fill that one entry installs under a tag with a bit stuck reads again.
  // The rows from FRESH_ROWS on hold no fresh index, and the fresh indices
  // of the run have tags from 10'h200 on, so these indices meet no other.
  task automatic tag_every_entry(inout longint hits, inout longint misses);
    logic [19:0] indices[$];
    for (int ones = 1; ones >= 0; ones--) begin
      $display("coalesce: tags of all %s filled through PMT entries 0 to 47", ones ? "ones" : "zeros");
      indices.delete();
      for (int entry = 0; entry < 48; entry++) begin
        indices.push_back(row_index(FRESH_ROWS + entry, ones ? 10'h3FF : 10'h000));
        hold_index[int'(indices[entry])] = 1;
        void'(lookup(indices[entry]));
      end
      foreach (indices[entry])
        wait_reads(indices[entry], 1, 4000);
      wait_core_cycles(50);
      foreach (indices[entry])
        if (last_arid[int'(indices[entry])] != entry)
          fail($sformatf("index %h read with ARID %0d, expected PMT entry %0d", indices[entry],
                         last_arid[int'(indices[entry])], entry));
      foreach (indices[entry])
        mem_release(indices[entry]);
      wait_idle("tags filled", 8000);
      misses += 48;
      foreach (indices[entry])
        void'(lookup(indices[entry]));
      wait_idle("tags looked up again", 8000);
      hits += 48;
      foreach (indices[entry])
        if (reads_of(indices[entry]) != 1)
          fail($sformatf("index %h filled through PMT entry %0d: %0d reads, expected one",
                         indices[entry], entry, reads_of(indices[entry])));
    end
  endtask

  // For each bit of the tag and each of its two values, fill an index and
  // then the index that differs from it only in that bit, in one row that no
  // fresh index uses. Each must hit only after its own fill, and the second
  // must return its own data, so that a fill installed under a tag with one
  // bit wrong is seen. The tags 10'h2AA and 10'h155 give each bit both
  // values and meet neither a fresh index (tags from 10'h200 on, rows below
  // FRESH_ROWS) nor the lines of tag_every_entry, which these fills evict.
  task automatic tag_bit_pairs(inout longint hits, inout longint misses);
    logic [19:0] first;
    logic [19:0] second;
    string where;
    $display("coalesce: indices that differ in one tag bit, filled one after the other");
    for (int bit_number = 10; bit_number < 20; bit_number++)
      for (int ones = 0; ones < 2; ones++) begin
        first = row_index(FRESH_ROWS + 2 * (bit_number - 10) + ones, ones ? 10'h2AA : 10'h155);
        second = first ^ (20'd1 << bit_number);
        where = $sformatf("tag bit %0d of tag %h", bit_number - 10, first[19:10]);
        check_alone(first, 0, where);
        check_alone(first, 1, where);
        check_alone(second, 0, where);
        check_alone(second, 1, where);
        check_alone(first, 1, where);
        misses += 2;
        hits += 3;
      end
  endtask

  // Allocate a held read in each PMT entry from first to last, the entries
  // below it busy with held fillers (and with the anchor's read in entry 0 if
  // there is one). Without an anchor, each index is looked up twice back to
  // back, then once more after a hit; with one, the anchor's index is looked
  // up just before and just after, where the entry's compare still holds the
  // anchor's index, and the index again after that.
  task automatic entry_round(input int first, input int last, input bit anchored,
                             input logic [19:0] anchor, input logic [19:0] warm,
                             output logic [19:0] held[$], output logic [19:0] tested[$]);
    logic [19:0] index;

    held.delete();
    tested.delete();
    if (anchored)
      void'(lookup(anchor));
    for (int k = anchored ? 1 : 0; k < first; k++) begin
      held.push_back(fresh_index());
      hold_index[int'(held[$])] = 1;
      void'(lookup(held[$]));
    end
    for (int entry = first; entry <= last; entry++) begin
      index = fresh_index();
      tested.push_back(index);
      hold_index[int'(index)] = 1;
      if (anchored) begin
        void'(lookup(anchor));
        void'(lookup(index));
        void'(lookup(anchor));
        void'(lookup(index));
      end else begin
        void'(lookup(index));
        void'(lookup(index));
        void'(lookup(warm));
        void'(lookup(index));
      end
    end
    for (int cycle = 0; cycle < 3000 && (fib_queue.size() > 0 || fib_valid); cycle++)
      @(core_sample);
    if (fib_queue.size() > 0 || fib_valid)
      fail($sformatf("lookups for PMT entries %0d to %0d not taken", first, last));
    foreach (tested[k])
      wait_reads(tested[k], 1, 2000);
    wait_core_cycles(100);
    foreach (tested[k])
      if (reads_of(tested[k]) != 1 || last_arid[int'(tested[k])] != first + k)
        fail($sformatf("%s index %h in PMT entry %0d: %0d reads, the first with ARID %0d",
                       anchored ? "anchored" : "back-to-back", tested[k], first + k,
                       reads_of(tested[k]), last_arid[int'(tested[k])]));
  endtask

  task automatic coalesce_every_entry(inout longint hits, inout longint misses,
                                      inout longint coalesced);
    logic [19:0] warm;
    logic [19:0] anchor;
    logic [19:0] last;
    logic [19:0] held[$];
    logic [19:0] tested[$];

    warm = fresh_index();
    void'(lookup(warm));
    wait_idle("warm line", 2000);
    misses++;

    $display("coalesce: back-to-back misses of one index allocated in PMT entries 0 to 46");
    entry_round(0, 24, 0, '0, warm, held, tested);
    foreach (held[k])
      mem_release(held[k]);
    foreach (tested[k])
      mem_release(tested[k]);
    wait_idle("entries 0 to 24", 8000);
    misses += 25;
    coalesced += 50;
    hits += 25;
    entry_round(25, 46, 0, '0, warm, held, tested);
    misses += 25 + 22;
    coalesced += 44;
    hits += 22;

    // Entry 47 is taken only with all others busy, when the PMT credit holds
    // the next miss back, so its later lookup joins once an entry is free
    $display("coalesce: the last PMT entry, joined after a lower entry frees");
    last = fresh_index();
    hold_index[int'(last)] = 1;
    void'(lookup(last));
    wait_reads(last, 1, 2000);
    void'(lookup(last));
    wait_core_cycles(50);
    if (last_arid[int'(last)] != 47)
      fail($sformatf("the read of index %h has ARID %0d with 47 entries busy", last,
                     last_arid[int'(last)]));
    mem_release(held[0]);
    wait_core_cycles(200);
    if (reads_of(last) != 1)
      fail($sformatf("index %h in PMT entry 47: %0d reads", last, reads_of(last)));
    foreach (held[k])
      mem_release(held[k]);
    foreach (tested[k])
      mem_release(tested[k]);
    mem_release(last);
    wait_idle("entries 25 to 47", 8000);
    misses++;
    coalesced++;
    expect_counters("coalesce every entry", hits, misses, coalesced);

    $display("coalesce: a joining lookup on each side of a new miss in PMT entries 1 to 46");
    anchor = fresh_index();
    hold_index[int'(anchor)] = 1;
    entry_round(1, 22, 1, anchor, warm, held, tested);
    mem_release(anchor);
    foreach (tested[k])
      mem_release(tested[k]);
    wait_idle("entries 1 to 22", 8000);
    misses += 1 + 22;
    coalesced += 22 * 3;
    if (reads_of(anchor) != 1)
      fail($sformatf("anchor index %h read %0d times", anchor, reads_of(anchor)));
    anchor = fresh_index();
    hold_index[int'(anchor)] = 1;
    entry_round(23, 46, 1, anchor, warm, held, tested);
    mem_release(anchor);
    foreach (held[k])
      mem_release(held[k]);
    foreach (tested[k])
      mem_release(tested[k]);
    wait_idle("entries 23 to 46", 8000);
    if (reads_of(anchor) != 1)
      fail($sformatf("anchor index %h read %0d times", anchor, reads_of(anchor)));
    misses += 1 + 22 + 24;
    coalesced += 24 * 3;
    expect_counters("coalesce every entry", hits, misses, coalesced);
  endtask

  task automatic test_miss_rate();
    localparam real START_NS = 2000.0;
    localparam real WINDOW_NS = 8000.0;
    longint reads_start;
    longint rate;
    real rate_exact;
    longint counted[5];

    read_counters();
    counted = counter_value;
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
    expect_counters("miss_rate", counted[0], counted[1] + 1600, counted[2]);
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

    // The fill can be taken while the invalidate is in the pipeline ahead of
    // its install, a window of two core cycles that hclk steps pass over
    $display("inval: invalidate racing the install of its own fill, in 500 ps steps");
    for (int step = 0; step < 24; step++) begin
      first = fresh_index();
      hold_index[int'(first)] = 1;
      void'(lookup(first));
      wait_reads(first, 1, 500);
      model.memory_update(first);
      hclk_align();
      fork
        begin
          #(6.0 + 0.5 * step);
          mem_release(first);
        end
        invalidate(first);
      join
      wait_idle("install race", 3000);
      check_alone(first, 0, "invalidated while its fill installs");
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

    // The walk writes the last waiter at the tail of the list while the new
    // lookup joins, so it has to follow the link that the join adds
    $display("fill_race: one or two waiters, and one more lookup 0 to 15 cycles after the fill's release");
    for (int waiters = 1; waiters <= 2; waiters++)
      for (int delay = 0; delay < 16; delay++) begin
        index = fresh_index();
        hold_index[int'(index)] = 1;
        repeat (waiters) void'(lookup(index));
        wait_reads(index, 1, 500);
        wait_core_cycles(4);
        mem_release(index);
        wait_core_cycles(delay);
        void'(lookup(index));
        wait_idle("join at the tail", 3000);
        if (reads_of(index) != 1)
          fail($sformatf("index %h read %0d times, with a lookup %0d cycles after its fill",
                         index, reads_of(index), delay));
      end
    check_counters("fill_race");
  endtask

  // INVAL writes back to back

  // Write INVAL once for each index as a pipelined master does, each address
  // phase at the edge that ends the data phase before. Returns the wait
  // cycles of each data phase and whether any ended with ERROR.
  task automatic inval_burst(input logic [19:0] indices[$], output int waits[$], output bit error);
    hclk_align();
    ahb_hsel = 1;
    ahb_haddr = REG_INVAL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    waits.delete();
    error = 0;
    foreach (indices[k]) begin
      ahb_hwdata = {12'h000, indices[k]};
      ahb_data_phase = 1;
      if (k == indices.size() - 1) begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
      end
      waits.push_back(0);
      forever begin
        @(hclk_sample);
        if (ahb_hreadyout === 1'b1)
          break;
        waits[k]++;
        if (waits[k] > AHB_WAIT_LIMIT) begin
          fail($sformatf("INVAL write %0d of %0d back to back still waiting after %0d cycles", k + 1,
                         indices.size(), waits[k]));
          break;
        end
      end
      if (ahb_hresp === 1'b1)
        error = 1;
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_data_phase = 0;
  endtask

  // Two and three INVAL writes back to back, each of a cached index whose
  // table entry has changed
  task automatic test_inval_pairs();
    logic [19:0] indices[$];
    logic [63:0] handle;
    int waits[$];
    int earlier;
    bit error;
    string where;

    set_round_trip(30, 90);
    for (int trial = 0; trial < 8; trial++) begin
      indices.delete();
      repeat (2 + trial % 2)
        indices.push_back(fresh_index());
      where = $sformatf("inval_pairs: trial %0d, %0d INVAL writes back to back", trial, indices.size());
      $display("%s", where);

      // Cache each index, then change the table behind it
      foreach (indices[k])
        check_alone(indices[k], 0, where);
      foreach (indices[k]) begin
        model.memory_update(indices[k]);
        model.inval_begin(indices[k]);
      end

      // Write, then wait for INVAL_BUSY to fall
      inval_burst(indices, waits, error);
      if (error)
        fail($sformatf("%s: a write answered ERROR", where));
      if (waits[0] != 0)
        fail($sformatf("%s: the first write waited %0d cycles with no invalidate running", where,
                       waits[0]));
      for (int k = 1; k < indices.size(); k++)
        if (waits[k] == 0)
          fail($sformatf("%s: write %0d (index %h) ended with no wait state while the invalidate of %h ran",
                         where, k + 1, indices[k], indices[k - 1]));
      wait_inval_done(where);
      foreach (indices[k])
        model.inval_done(indices[k]);

      // Look up each index, which must miss and read the new data
      foreach (indices[k]) begin
        earlier = reads_of(indices[k]);
        handle = lookup(indices[k]);
        wait_idle(where, 2000);
        if (reads_of(indices[k]) == earlier)
          fail($sformatf("%s: index %h of write %0d hit after INVAL_BUSY read 0, adjacency %h", where,
                         indices[k], k + 1, model.delivered[handle]));
        else if (!model.got_version(handle, indices[k], model.version_of(indices[k])))
          fail($sformatf("%s: index %h of write %0d missed but returned %h, not the new adjacency",
                         where, indices[k], k + 1, model.delivered[handle]));
      end
    end
    check_counters("inval_pairs");
  endtask

  // Invalidate against a fill with waiters

  // The read's data is released from 5 to 25 ns after the INVAL write's
  // address phase, so that the fill reaches the PMT at every edge of the
  // invalidate's resolution. With one or two waiters the walk ends before
  // the install and drops it, so the read has four.
  localparam int FILL_SWEEP_STEPS = 101;
  localparam real FILL_SWEEP_FIRST_NS = 5.0;
  localparam real FILL_SWEEP_STEP_NS = 0.2;
  localparam int FILL_SWEEP_WAITERS = 4;

  // Time from the last hclk edge to the first core edge at or after it
  function automatic real core_phase_after_hclk();
    return (core_edge_at >= hclk_edge_at) ? core_edge_at - hclk_edge_at :
                                            core_edge_at + core_period - hclk_edge_at;
  endfunction

  task automatic test_inval_fill_sweep();
    logic [19:0] index;
    logic [63:0] waiters[$];
    logic [63:0] handle;
    logic [31:0] rdata;
    real delay;
    bit error;
    int waits;
    int version;
    int earlier;
    string where;

    set_round_trip(30, 30);
    $display("inval_fill_sweep: %0d lookups of one index wait for its read, whose data comes %0.1f to %0.1f ns after the INVAL address phase",
             FILL_SWEEP_WAITERS, FILL_SWEEP_FIRST_NS,
             FILL_SWEEP_FIRST_NS + FILL_SWEEP_STEP_NS * (FILL_SWEEP_STEPS - 1));
    for (int step = 0; step < FILL_SWEEP_STEPS; step++) begin
      delay = FILL_SWEEP_FIRST_NS + FILL_SWEEP_STEP_NS * step;
      where = $sformatf("inval_fill_sweep: step %0d, read data %0.1f ns after the INVAL address phase", step,
                        delay);
      if (step % 20 == 0)
        $display("%s", where);

      // Hold the read with its waiters, then change the table behind it
      index = fresh_index();
      hold_index[int'(index)] = 1;
      waiters.delete();
      repeat (FILL_SWEEP_WAITERS)
        waiters.push_back(lookup(index));
      wait_reads(index, 1, 500);
      while (fib_queue.size() > 0 || fib_valid)
        @(core_sample);
      wait_core_cycles(10);
      version = model.version_of(index);
      model.memory_update(index);
      model.inval_begin(index);

      // Write INVAL and release the data
      // The write starts at an hclk edge whose next core edge lies in the
      // first or the second half of a core cycle, in turn. The hub presents
      // data at memory edges only and some core cycles hold none, so at one
      // phase of core_clk against hclk no delay may reach the resolving edge.
      hclk_align();
      if ((core_phase_after_hclk() < core_period / 2) != (step % 2 == 0))
        hclk_align();
      fork
        begin
          #(HCLK_PERIOD - DRIVE_DELAY + delay);
          mem_release(index);
        end
        begin
          ahb_access(REG_INVAL, 1, {12'h000, index}, 3'd2, 2'b10, 1, rdata, error, waits);
          if (error || waits != 0)
            fail($sformatf("%s: INVAL write not posted (%0d wait cycles, error %b)", where, waits, error));
          wait_inval_done(where);
        end
      join
      wait_idle(where, 3000);
      foreach (waiters[k])
        if (!model.got_version(waiters[k], index, version))
          fail($sformatf("%s: waiter %0d of the read got %h, not the read's data", where, k,
                         model.delivered[waiters[k]]));

      // Look up the index again, which must read memory
      // The reference model learns of the invalidate only after this check,
      // so that a stale line fails here by name first.
      earlier = reads_of(index);
      handle = lookup(index);
      wait_idle(where, 2000);
      if (reads_of(index) == earlier)
        fail($sformatf("%s: index %h hit after INVAL_BUSY read 0, adjacency %h", where, index,
                       model.delivered[handle]));
      else if (!model.got_version(handle, index, version + 1))
        fail($sformatf("%s: index %h missed but returned %h, not the new adjacency", where, index,
                       model.delivered[handle]));
      model.inval_done(index);
    end
    check_counters("inval_fill_sweep");
  endtask

  // Core reset around a counter snapshot

  // The fall of core_rst_n sweeps from 4 ns before the HIT_LO address phase
  // to 20 ns after it. The odd 13 ps keep it off the clock edges and the
  // agents' sample points, which at 800 ps lie on a 20 ps grid from the hclk
  // edges.
  localparam int SNAP_SWEEP_STEPS = 81;
  localparam real SNAP_SWEEP_FIRST_NS = -3.987;
  localparam real SNAP_SWEEP_STEP_NS = 0.3;

  task automatic test_snap_core_reset();
    real widths[2];
    logic [19:0] index;
    logic [31:0] before_low;
    logic [31:0] before_high;
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] status;
    real offset;
    bit error;
    int waits;
    int cycles;
    int polls;
    int okay;
    string where;

    widths[0] = 0.5 * core_period;
    widths[1] = 20.0 * core_period;
    set_round_trip(30, 30);
    foreach (widths[w]) begin
      $display("snap_core_reset: core_rst_n low for %0.3f ns, falling %0.3f to %0.3f ns after the HIT_LO address phase",
               widths[w], SNAP_SWEEP_FIRST_NS,
               SNAP_SWEEP_FIRST_NS + SNAP_SWEEP_STEP_NS * (SNAP_SWEEP_STEPS - 1));
      okay = 0;
      for (int step = 0; step < SNAP_SWEEP_STEPS; step++) begin
        offset = SNAP_SWEEP_FIRST_NS + SNAP_SWEEP_STEP_NS * step;
        where = $sformatf("snap_core_reset: step %0d, core_rst_n low for %0.3f ns from %0.3f ns after the HIT_LO address phase",
                          step, widths[w], offset);
        if (step % 10 == 0)
          $display("%s", where);

        // Make the counters non-zero, then let them stand
        index = fresh_index();
        void'(lookup(index));
        wait_idle(where, 2000);
        repeat (2)
          void'(lookup(index));
        wait_idle(where, 2000);
        reg_read(REG_HIT_LO, before_low, waits);
        reg_read(REG_HIT_LO + 12'h4, before_high, waits);
        if (before_low == 0)
          fail($sformatf("%s: HIT_LO reads 0 before the reset", where));

        // Read HIT_LO at the second edge from here, with the reset pulse beside it
        hclk_align();
        fork
          begin
            #(2.0 * HCLK_PERIOD - DRIVE_DELAY + offset);
            core_rst_n = 0;
            core_reset_seen = 1;
            model.core_reset();
            #(widths[w]);
            core_rst_n = 1;
          end
          begin
            #(HCLK_PERIOD);
            ahb_access(REG_HIT_LO, 0, '0, 3'd2, 2'b10, 1, value, error, waits);
          end
        join
        if (!error) begin
          okay++;
          if (value !== before_low)
            fail($sformatf("%s: HIT_LO answered OKAY with %0d, the counters held %0d before the reset",
                           where, value, before_low));
          reg_read(REG_HIT_LO + 12'h4, high, waits);
          if (high !== before_high)
            fail($sformatf("%s: HIT_HI reads %h after that HIT_LO read, its snapshot held %h", where,
                           high, before_high));
        end

        // Wait for the tag sweep and both ready flags
        cycles = 0;
        while (fib_ready !== 1'b1 && cycles < 4 * SWEEP_CYCLES) begin
          @(core_sample);
          cycles++;
        end
        if (fib_ready !== 1'b1)
          fail($sformatf("%s: fib_ready does not rise after the reset", where));
        polls = 0;
        do begin
          reg_read(REG_STATUS, status, waits);
          polls++;
        end while (status[2:0] !== 3'b110 && polls < 50);
        if (status[2:0] !== 3'b110)
          fail($sformatf("%s: STATUS %h after the reset, expected CORE_READY and MEM_READY", where, status));

        // Take a new snapshot, which holds the counters after the reset
        reg_read(REG_HIT_LO, value, waits);
        if (value !== 0)
          fail($sformatf("%s: HIT_LO reads %0d after the reset, expected 0", where, value));
      end
      $display("snap_core_reset: %0d of %0d HIT_LO reads beside a %0.3f ns reset answered OKAY", okay,
               SNAP_SWEEP_STEPS, widths[w]);
    end
    check_counters("snap_core_reset");
  endtask

  // Read STATUS through the tag sweep after a core reset, from the first hclk
  // cycle after the release. The reads run in a process of their own, because
  // the simulator splits the long test into functions and a fork inside it
  // does not build for coverage.
  bit sweep_status_armed = 0;
  bit sweep_status_done = 1;
  realtime sweep_status_asserted = 0;

  initial begin : sweep_status
    forever begin
      @(posedge core_rst_n);
      if (sweep_status_armed) begin
        sweep_status_armed = 0;
        wait (core_edges_out == RELEASE_EDGES);
        status_through_sweep(sweep_status_asserted, "core_reset");
        sweep_status_done = 1;
      end
    end
  end

  task automatic test_core_reset();
    logic [19:0] warm[$];
    logic [19:0] pending[$];
    logic [19:0] changed[$];
    logic [63:0] changed_handles[$];
    int reads_changed[$];
    realtime asserted;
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
    asserted = $realtime;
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

    // Change the table behind eight installed lines, which the sweep must drop
    for (int k = 0; k < 8; k++) begin
      changed.push_back(warm[56 + k]);
      model.memory_update(changed[k]);
      reads_changed.push_back(reads_of(changed[k]));
      changed_handles.push_back(lookup(changed[k]));
    end
    for (int k = 0; k < 60; k++)
      void'(lookup(chance(50) ? warm[random_below(warm.size())] : fresh_index()));
    #(300);
    set_round_trip(30, 90);
    sweep_status_asserted = asserted;
    sweep_status_done = 0;
    sweep_status_armed = 1;
    core_reset_release(cycles, first_after);
    $display("core_reset: fib_ready rose %0d cycles after the release", cycles);
    if (cycles < SWEEP_CYCLES || cycles > SWEEP_CYCLES + 40)
      fail($sformatf("fib_ready rose %0d cycles after the core reset, expected the %0d-cycle sweep",
                     cycles, SWEEP_CYCLES));
    wait (sweep_status_done);
    wait_idle("after core reset", 20000);
    if (!model.delivered.exists(first_after))
      fail("descriptor offered as fib_ready rose was not served");
    foreach (changed[k])
      if (!model.got_version(changed_handles[k], changed[k], 1) ||
          reads_of(changed[k]) != reads_changed[k] + 1)
        fail($sformatf("installed index %h changed across the core reset: %0d reads after %0d, got %h",
                       changed[k], reads_of(changed[k]), reads_changed[k],
                       model.delivered[changed_handles[k]]));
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
    core_reset_stages();
    reset_pairs();
    capture_sweep();
  endtask

  // A short core_rst_n pulse, from 0.5625 to 0.9 of a core cycle after an
  // edge (500 ps and 800 ps at 889 ps)
  localparam real CORE_PULSE_START_CYCLES = 0.5625;
  localparam real CORE_PULSE_CYCLES = 0.3375;

  // Wait for a core edge after which such a pulse keeps the core domain in
  // reset across exactly one memory edge, with no memory edge within 50 ps of
  // the pulse's start or of the core edge that ends the reset. Clocks whose
  // edges coincide leave no such edge, and the pulse then takes the first
  // edge with one memory edge inside.
  task automatic wait_one_memory_edge();
    realtime start;
    realtime ends;
    realtime at;
    int in_reset_edges;
    bit clear;
    for (int tries = 0; tries < 200; tries++) begin
      @(posedge core_clk);
      #(0.001);
      start = core_edge_at + CORE_PULSE_START_CYCLES * core_period;
      ends = core_edge_at + 2 * core_period;
      in_reset_edges = 0;
      clear = 1;
      for (at = mem_edge_at + MEM_PERIOD; at < ends + 0.1; at += MEM_PERIOD) begin
        if ((at > start - 0.05 && at < start + 0.05) || (at > ends - 0.05 && at < ends + 0.05))
          clear = 0;
        if (at > start && at < ends)
          in_reset_edges++;
      end
      if (in_reset_edges == 1 && (clear || tries >= 24))
        break;
    end
    if (!clear)
      $display("core_reset: note, a memory edge meets the core edge that ends the short reset");
  endtask

  // A core_rst_n pulse shorter than a cycle in a stream of hits, behind reads
  // that are still outstanding. The pulse is placed so that the memory side
  // sees the core in reset at one edge of its own.
  task automatic core_reset_pulse(input logic [19:0] warm[$]);
    logic [19:0] old[$];
    logic [63:0] handles[$];
    longint reads_before;
    int cycles;

    $display("core_reset: core_rst_n low for a third of a cycle in a stream of hits, four reads outstanding");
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
    wait_one_memory_edge();
    #(core_edge_at + CORE_PULSE_START_CYCLES * core_period - $realtime);
    if (fib_valid !== 1'b1 || fib_ready !== 1'b1)
      fail("core_reset setup: the hit stream is not running");
    core_rst_n = 0;
    core_reset_seen = 1;
    model.core_reset();
    #(0.01);
    if (fib_ready !== 1'b0 || rw_valid !== 1'b0)
      fail("fib_ready and rw_valid do not fall with a short core_rst_n pulse");
    #(CORE_PULSE_CYCLES * core_period - 0.01);
    core_rst_n = 1;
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

  // Drop core_rst_n for a third of a cycle, past the middle of a core cycle
  task automatic core_pulse();
    @(posedge core_clk);
    #(CORE_PULSE_START_CYCLES * core_period);
    core_rst_n = 0;
    core_reset_seen = 1;
    model.core_reset();
    #(0.01);
    if (fib_ready !== 1'b0 || rw_valid !== 1'b0)
      fail("fib_ready and rw_valid do not fall with a short core_rst_n pulse");
    #(CORE_PULSE_CYCLES * core_period - 0.01);
    core_rst_n = 1;
  endtask

  // Two short core resets, the second gap core edges after the first, while
  // both FIFOs hold work and reads are outstanding, so that the second comes
  // at each point of the stop and done exchange and of the memory side's drain
  task automatic core_reset_stages();
    int gaps[11] = '{0, 1, 2, 4, 6, 8, 11, 14, 18, 24, 160};
    logic [19:0] issued[$];
    logic [19:0] queued[$];
    logic [19:0] waiting[$];
    logic [19:0] old[$];
    logic [19:0] fresh[$];
    logic [63:0] handles[$];
    logic [63:0] fresh_handles[$];
    int reads_earlier[$];
    int cycles;

    $display("core_reset: a second short core reset 0 to 160 core edges after the first, both FIFOs loaded");
    foreach (gaps[g]) begin
      load_fifos(issued, queued, waiting);
      old = {issued, waiting};
      reads_earlier.delete();
      foreach (old[k])
        reads_earlier.push_back(reads_of(old[k]));
      arready_percent = 100;
      core_pulse();
      fib_queue.delete();
      fork
        begin
          #(40);
          arready_hold_low = 0;
        end
      join_none
      repeat (gaps[g]) @(posedge core_clk);
      core_pulse();

      // Change the table behind every read from before the resets
      handles.delete();
      fresh.delete();
      fresh_handles.delete();
      foreach (old[k]) begin
        model.memory_update(old[k]);
        model.memory_settle(old[k]);
        handles.push_back(lookup(old[k]));
      end
      for (int k = 0; k < 8; k++) begin
        fresh.push_back(fresh_index());
        fresh_handles.push_back(lookup(fresh[k]));
      end
      cycles = 0;
      while (fib_ready !== 1'b1 && cycles < 4 * SWEEP_CYCLES) begin
        @(core_sample);
        cycles++;
      end
      if (cycles < SWEEP_CYCLES || cycles > SWEEP_CYCLES + 40)
        fail($sformatf("fib_ready rose %0d cycles after the second short core reset, expected the %0d-cycle sweep",
                       cycles, SWEEP_CYCLES));
      wait_idle("two short core resets", 20000);
      foreach (old[k])
        if (!model.got_version(handles[k], old[k], model.version_of(old[k])) ||
            reads_of(old[k]) < reads_earlier[k] + 1 || reads_of(old[k]) > reads_earlier[k] + 2)
          fail($sformatf("index %h after two short core resets %0d edges apart: %0d reads after %0d, got %h",
                         old[k], gaps[g], reads_of(old[k]), reads_earlier[k],
                         model.delivered[handles[k]]));
      foreach (fresh[k])
        if (!model.got_version(fresh_handles[k], fresh[k], 0) || reads_of(fresh[k]) != 1)
          fail($sformatf("index %h after two short core resets %0d edges apart: %0d reads, got %h",
                         fresh[k], gaps[g], reads_of(fresh[k]), model.delivered[fresh_handles[k]]));
      if (gaps[g] % 8 == 0)
        $display("core_reset: second pulse %0d edges after the first, fib_ready %0d cycles after it",
                 gaps[g], cycles);
    end
    reg_expect(REG_STATUS, 32'h6);
    check_counters("two short core resets");
  endtask

  // Drop core_rst_n or mem_rst_n for 300 ps. Neither edge of the pulse may
  // fall in the 20 ps between an agent's sample point and its clock edge, so
  // the pulse moves by 100 ps where it would.
  realtime mem_edge_at = 0;
  longint mem_edges = 0;

  always @(posedge mem_clk) begin
    mem_edge_at = $realtime;
    mem_edges++;
  end

  // Leads of a reset's fall in the setup window of an edge, 5 to 30 ps in
  // turn. The lead of 21 ps keeps the fall off the agents' sample point, where
  // an agent would see the port low before the outputs fall.
  localparam real WINDOW_LEADS[6] = '{0.005, 0.010, 0.015, 0.021, 0.025, 0.030};
  int window_step = 0;
  int window_falls = 0;

  function automatic real window_lead();
    window_falls++;
    window_step = (window_step + 1) % 6;
    return WINDOW_LEADS[window_step];
  endfunction

  // Whether a synchronizer whose path holds part has resolved a change late
  // since the given time
  function automatic bit resolved_late(string part, realtime since);
    foreach (reset_window_pkg::late_at[name])
      if (reset_window_pkg::late_at[name] >= since)
        for (int k = 0; k + part.len() <= name.len(); k++)
          if (name.substr(k, k + part.len() - 1) == part)
            return 1;
    return 0;
  endfunction

  // Wait until lead ns before the next rising edge of core_clk or mem_clk
  task automatic before_edge(input bit mem, input real lead);
    realtime next;
    next = mem ? mem_edge_at + MEM_PERIOD : core_edge_at + core_period;
    while (next - lead <= $realtime)
      next += mem ? MEM_PERIOD : core_period;
    #(next - lead - $realtime);
  endtask

  function automatic bit near_edge(realtime at);
    return core_edge_at + core_period - at < 0.05 && core_edge_at + core_period - at > -0.05 ||
           mem_edge_at + MEM_PERIOD - at < 0.05 && mem_edge_at + MEM_PERIOD - at > -0.05;
  endfunction

  task automatic short_pulse(input bit core);
    if (near_edge($realtime) || near_edge($realtime + 0.3))
      #(0.1);
    if (core) begin
      core_rst_n = 0;
      core_reset_seen = 1;
      model.core_reset();
      fib_queue.delete();
    end else begin
      foreach (hub_reads[k]) begin
        model.memory_update(hub_reads[k].index);
        model.memory_settle(hub_reads[k].index);
      end
      mem_rst_n = 0;
      mem_reset_seen = 1;
      hub_abandon();
    end
    #(0.3);
    if (core)
      core_rst_n = 1;
    else
      mem_rst_n = 1;
  endtask

  // A second short reset 5.0 to 7.5 ns after the first, in 250 ps steps,
  // core then core, memory then core and core then memory. This spans the
  // cycles in which a FIFO side still sees the far side's done flag of the
  // flush before.
  task automatic reset_pairs();
    string names[3] = '{"core then core", "memory then core", "core then memory"};
    logic [19:0] old[$];
    logic [19:0] fresh[$];
    logic [63:0] handles[$];
    int cycles;

    $display("core_reset: pairs of short resets 5.0 to 7.5 ns apart");
    set_round_trip(30, 90);
    for (int step = 0; step <= 10; step++)
      for (int order = 0; order < 3; order++) begin
        old.delete();
        for (int k = 0; k < 4; k++) begin
          old.push_back(fresh_index());
          round_trip_of[int'(old[k])] = 120.0;
          void'(lookup(old[k]));
        end
        foreach (old[k])
          wait_reads(old[k], 1, 1000);
        @(posedge core_clk);
        #(0.5);
        foreach (old[k]) begin
          round_trip_of.delete(int'(old[k]));
          model.memory_update(old[k]);
          model.memory_settle(old[k]);
        end
        short_pulse(order != 1);
        #(5.0 + 0.25 * step);
        short_pulse(order != 2);

        handles.delete();
        fresh.delete();
        foreach (old[k])
          handles.push_back(lookup(old[k]));
        for (int k = 0; k < 4; k++) begin
          fresh.push_back(fresh_index());
          handles.push_back(lookup(fresh[k]));
        end
        cycles = 0;
        while (fib_ready !== 1'b1 && cycles < 4 * SWEEP_CYCLES) begin
          @(core_sample);
          cycles++;
        end
        if (cycles > SWEEP_CYCLES + 40)
          fail($sformatf("%s %0.2f ns apart: fib_ready rose %0d cycles later", names[order],
                         5.0 + 0.25 * step, cycles));
        wait_idle(names[order], 3000);
        foreach (old[k])
          if (!model.got_version(handles[k], old[k], model.version_of(old[k])))
            fail($sformatf("%s %0.2f ns apart: index %h got %h", names[order], 5.0 + 0.25 * step,
                           old[k], model.delivered[handles[k]]));
        foreach (fresh[k])
          if (!model.got_version(handles[4 + k], fresh[k], 0))
            fail($sformatf("%s %0.2f ns apart: index %h got %h", names[order], 5.0 + 0.25 * step,
                           fresh[k], model.delivered[handles[4 + k]]));
      end
    reg_expect(REG_STATUS, 32'h6);
    check_counters("pairs of short resets");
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
    mem_reset_pulses();
    mem_reset_idle_engine();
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
    bit late;
    bit held;
    realtime fell;
    realtime core_edge_fell;
    realtime mem_edge_fell;
    realtime counted_from;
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
`ifdef RESET_EDGES_1_4
        // Move the fall earlier by the mean wait for the memory domain's E2,
        // from which the stop counts
        target -= 1.5 * MEM_PERIOD;
`endif
        to_edge = target - core_edge_at - core_period * $floor((target - core_edge_at) / core_period);
        if (to_edge < 0.05 || to_edge > core_period - 0.05)
          target += 0.1;
        // Keep the fall off the memory edges and the memory agent's sample
        // point in even trials, and put it in the setup window of a memory
        // edge in odd ones, always away from core edges
        for (int tries = 0; tries < 8; tries++) begin
          real core_phase;
          real mem_phase;
          real lead;
          mem_phase = target - MEM_PERIOD / 2 - MEM_PERIOD * $floor((target - MEM_PERIOD / 2) / MEM_PERIOD);
          if (trial % 2 == 1) begin
            lead = window_lead();
            target += MEM_PERIOD - lead - mem_phase;
          end
          core_phase = target - core_edge_at - core_period * $floor((target - core_edge_at) / core_period);
          if (core_phase >= 0.05 && core_phase <= core_period - 0.05 &&
              (trial % 2 == 1 || mem_phase >= 0.05 && mem_phase <= MEM_PERIOD - SAMPLE_LEAD - 0.05))
            break;
          target += (trial % 2 == 1) ? lead + 0.01 : 0.03;
        end
        if (target > $realtime)
          #(target - $realtime);
        mem_rst_n = 0;
        mem_reset_seen = 1;
        hub_abandon();
        reset_edge = core_cycle + 1;
        fell = $realtime;
        core_edge_fell = core_edge_at;
        mem_edge_fell = mem_edge_at;
        #(20);
`ifdef RESET_EDGES_1_4
        // Take the late resolutions of this fall before the release adds others
        held = resolved_late("u_rsync_mem.u_assert", fell);
        late = resolved_late("u_rsync_core_view.u_sync_far", fell);
`endif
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
        // assertion is delivered, and that later data is flushed. Where the
        // memory reset reaches the core through a synchronizer that resolved
        // late, data taken at the fourth edge may be delivered too.
        take_edge = exit_cycle[last] - 1;
`ifdef RESET_EDGES_1_4
        // Count core edges after the memory domain's E2 instead, or its E3
        // where its assertion stage resolved the fall late. A core edge at
        // the same instant as that edge is not after it.
        counted_from = mem_edge_fell + (held ? 3 : 2) * MEM_PERIOD;
        reset_edge += longint'($floor((counted_from - core_edge_fell) / core_period + 0.0005 / core_period));
`endif
        lag = int'(take_edge - reset_edge) + 1;
        left = int'(exit_cycle[waiting] - reset_edge) + 1;
        flushed = reads_of(second) == 2;
        outcome = flushed ? "flushed and read again" : "delivered";
`ifdef RESET_EDGES_1_4
        if (held)
          outcome = {outcome, " after a late assertion"};
`else
        late = resolved_late("u_fill_fifo.u_sync_wr_reset", fell) ||
               resolved_late("u_fill_fifo.u_sync_wr_stop", fell) ||
               resolved_late("u_rsync_core_view.u_sync_far", fell) ||
               resolved_late("u_rsync_mem.u_assert", fell);
`endif
        if (late)
          outcome = {outcome, " after a late crossing"};
        $display("mem_reset: waiting fill can be taken at core edge %0d of the reset, %s, its waiter left at edge %0d",
                 lag, outcome, left);
        if (lag == 4)
          first_cycle_trials++;
        if (lag <= 3 && (flushed || left != lag + 4))
          fail($sformatf("fill ready at core edge %0d of the memory reset: %s, its waiter left at edge %0d",
                         lag, outcome, left));
        if (lag >= (late ? 5 : 4) && !flushed)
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

  // Work in both FIFOs: read addresses held back by axi_arready low, fills
  // queued behind the walk of a fill with many waiters, and reads outstanding
  // at the hub. Returns the indices with a read issued, those whose fill was
  // queued among them, and those whose request waits.
  task automatic load_fifos(output logic [19:0] issued[$], output logic [19:0] queued[$],
                            output logic [19:0] waiting[$]);
    logic [19:0] walked;

    issued.delete();
    queued.delete();
    waiting.delete();
    set_round_trip(30, 90);
    walked = fresh_index();
    hold_index[int'(walked)] = 1;
    repeat (24) void'(lookup(walked));
    issued.push_back(walked);
    for (int k = 0; k < 4; k++) begin
      queued.push_back(fresh_index());
      hold_index[int'(queued[k])] = 1;
      void'(lookup(queued[k]));
      issued.push_back(queued[k]);
    end
    for (int k = 0; k < 4; k++) begin
      issued.push_back(fresh_index());
      round_trip_of[int'(issued[$])] = 200.0;
      void'(lookup(issued[$]));
    end
    foreach (issued[k])
      wait_reads(issued[k], 1, 2000);

    arready_hold_low = 1;
    for (int k = 0; k < 6; k++) begin
      waiting.push_back(fresh_index());
      void'(lookup(waiting[k]));
    end
    wait_core_cycles(30);
    mem_release(walked);
    repeat (4) @(posedge mem_clk);
    foreach (queued[k])
      mem_release(queued[k]);
    repeat (16) @(posedge mem_clk);
    foreach (issued[k])
      round_trip_of.delete(int'(issued[k]));
  endtask

  // Drop mem_rst_n for width ns, lead ns after a mem_clk edge, or in the
  // setup window of the next edge with a lead below zero. The hub takes the
  // same reset and abandons its reads, which the table then changes behind.
  int abandoned_reads[int];

  task automatic mem_pulse(input real lead, input real width);
    if (lead < 0) begin
      before_edge(1, window_lead());
    end else begin
      @(posedge mem_clk);
      #(lead);
    end
    mem_pulse_now(width);
  endtask

  task automatic mem_pulse_now(input real width);
    foreach (hub_reads[k]) begin
      abandoned_reads[int'(hub_reads[k].index)] = abandoned_of(hub_reads[k].index) + 1;
      model.memory_update(hub_reads[k].index);
      model.memory_settle(hub_reads[k].index);
    end
    mem_rst_n = 0;
    mem_reset_seen = 1;
    hub_abandon();
    #(0.01);
    if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
      fail("axi_arvalid and axi_rready do not fall with a short mem_rst_n pulse");
    #(width - 0.01);
    mem_rst_n = 1;
  endtask

  function automatic int abandoned_of(logic [19:0] index);
    return abandoned_reads.exists(int'(index)) ? abandoned_reads[int'(index)] : 0;
  endfunction

  // Count the memory edges from now to the first read address, and hold
  // axi_arready low for hold more edges once it is up
  task automatic first_address(input int hold, output int edges);
    edges = 0;
    while (axi_arvalid !== 1'b1 && edges < 400) begin
      @(mem_sample);
      edges++;
    end
    if (axi_arvalid !== 1'b1)
      fail("no read address within 400 memory cycles of the memory reset");
    repeat (hold) @(mem_sample);
    arready_hold_low = 0;
  endtask

  // One or two short mem_rst_n pulses while both FIFOs hold work and misses
  // wait for reads. With hold below zero axi_arready is high from the first
  // pulse on, otherwise it stays low until hold edges after the first read
  // address that follows the last pulse. A second pulse starts gap edges
  // after the first, or gap_ns after its release, unless both are below zero.
  task automatic mem_pulse_trial(input real lead, input real width, input int gap, input int hold,
                                 input real gap_ns, output int edges);
    logic [19:0] issued[$];
    logic [19:0] queued[$];
    logic [19:0] waiting[$];
    logic [19:0] follow[$];
    logic [19:0] looked_up[$];
    longint reads_before;
    int extra;
    int low;
    int high;

    abandoned_reads.delete();
    load_fifos(issued, queued, waiting);
    reads_before = ar_total;
    for (int k = 0; k < 8; k++) begin
      follow.push_back(fresh_index());
      void'(lookup(follow[k]));
    end
    arready_percent = 100;
    if (hold < 0)
      arready_hold_low = 0;
    mem_pulse(lead, width);
    if (gap >= 0) begin
      repeat (gap) @(posedge mem_clk);
      mem_pulse(lead, width);
    end else if (gap_ns >= 0) begin
      #(gap_ns);
      if (near_edge($realtime) || near_edge($realtime + width))
        #(0.1);
      mem_pulse_now(width);
    end
    if (hold >= 0)
      first_address(hold, edges);
    else
      first_address(0, edges);
    wait_idle("short memory reset", 20000);

    // Every abandoned read is issued once more, and nothing else is read twice
    // unless its data waited in the block at a pulse
    looked_up = {issued, waiting, follow};
    extra = 0;
    foreach (looked_up[k]) begin
      low = 1 + abandoned_of(looked_up[k]);
      high = low + ((gap >= 0 || gap_ns >= 0) ? 1 : 0);
      foreach (queued[q])
        if (queued[q] == looked_up[k])
          high++;
      extra += high;
      if (reads_of(looked_up[k]) < low || reads_of(looked_up[k]) > high)
        fail($sformatf("index %h read %0d times around the memory reset, expected %0d to %0d",
                       looked_up[k], reads_of(looked_up[k]), low, high));
    end
    if (ar_total - reads_before > extra)
      fail($sformatf("%0d reads after the memory reset, more than the %0d the waiting lookups need",
                     ar_total - reads_before, extra));
    reg_expect(REG_STATUS, 32'h6);
  endtask

  // A short pulse just after fills have been served, with the walk engine
  // idle and new misses in the PMT entries that those fills used. Each FIFO
  // side must see the other's cleared pointer before it reads again, or old
  // words reach the new misses.
  task automatic mem_reset_idle_engine();
    real shapes[3][2] = '{'{0.3, 0.4}, '{0.85, 0.1}, '{0.7, 0.6}};
    logic [19:0] quick[$];
    logic [19:0] slow[$];
    logic [19:0] follow[$];

    $display("mem_reset: short mem_rst_n pulses with the fill engine idle after four fills");
    set_round_trip(30, 60);
    for (int trial = 0; trial < 12; trial++) begin
      abandoned_reads.delete();
      quick.delete();
      slow.delete();
      follow.delete();
      for (int k = 0; k < 4 + trial % 3; k++) begin
        quick.push_back(fresh_index());
        void'(lookup(quick[k]));
      end
      for (int k = 0; k < 2; k++) begin
        slow.push_back(fresh_index());
        round_trip_of[int'(slow[k])] = 300.0;
        void'(lookup(slow[k]));
      end
      foreach (quick[k])
        while (returns_of(quick[k]) == 0)
          @(mem_sample);
      wait_core_cycles(30);
      for (int k = 0; k < 4; k++) begin
        follow.push_back(fresh_index());
        void'(lookup(follow[k]));
      end
      wait_core_cycles(6 + trial % 4);
      mem_pulse(shapes[trial % 3][0], shapes[trial % 3][1]);
      wait_idle("idle engine", 5000);
      foreach (slow[k]) begin
        round_trip_of.delete(int'(slow[k]));
        if (reads_of(slow[k]) != 1 + abandoned_of(slow[k]))
          fail($sformatf("index %h read %0d times, abandoned %0d times", slow[k],
                         reads_of(slow[k]), abandoned_of(slow[k])));
      end
      foreach (follow[k])
        if (reads_of(follow[k]) < 1 || reads_of(follow[k]) > 1 + abandoned_of(follow[k]))
          fail($sformatf("index %h read %0d times around the memory reset", follow[k],
                         reads_of(follow[k])));
    end
    reg_expect(REG_STATUS, 32'h6);
    check_counters("idle engine");
  endtask

  task automatic mem_reset_pulses();
    real shapes[5][2] = '{'{0.3, 0.4}, '{0.7, 0.6}, '{0.6, 1.6}, '{0.85, 0.1}, '{-1.0, 0.4}};
    int edges;

    $display("mem_reset: short mem_rst_n pulses with both FIFOs loaded and misses waiting for reads");
    foreach (shapes[s])
      for (int hold = -1; hold <= 3; hold += 4) begin
        mem_pulse_trial(shapes[s][0], shapes[s][1], -1, hold, -1.0, edges);
        $display("mem_reset: low %0.1f ns from %s, axi_arready %s: first read address %0d edges after the release",
                 shapes[s][1], (shapes[s][0] < 0) ? "the setup window of an edge" :
                 $sformatf("%0.1f ns after an edge", shapes[s][0]), (hold < 0) ? "high" : "held 3 edges",
                 edges);
      end
    check_counters("short memory reset");
  endtask

  // A second short pulse at each point of the stop and done exchange that the
  // first one started, and of the reissue after it. Every other pair is 100 ps
  // wide and ends 50 ps before a memory edge, so that the memory side leaves
  // its reset before the core side has seen the stop, and every fourth pair
  // falls in the setup window of a memory edge.
  task automatic mem_reset_stages();
    int edges;

    $display("mem_reset_pairs: a second short pulse 0 to 24 memory edges after the first");
    for (int gap = 0; gap <= 24; gap++) begin
      mem_pulse_trial((gap % 4 == 2) ? -1.0 : (gap % 2 == 0) ? 0.3 : 0.85, (gap % 2 == 0) ? 0.4 : 0.1, gap,
                      (gap % 3 == 0) ? 2 : -1, -1.0, edges);
      if (gap % 6 == 0)
        $display("mem_reset_pairs: second pulse %0d edges after the first, first read address %0d edges after it",
                 gap, edges);
    end
    check_counters("two short memory resets");
  endtask

  // Drop hrst_n for width ns, lead ns after an hclk edge, with CTRL at 2 so
  // that the reset shows, and start a transfer of CTRL whose address phase
  // falls at the given hclk edge after hrst_n rises. Transfers at the release
  // edges answer ERROR. The write sets CTRL to 2 again, which keeps COUNT_EN
  // high under the background traffic.
  task automatic hclk_pulse_transfer(input real lead, input real width, input int edge_after,
                                     input bit write);
    logic [31:0] rdata;
    bit error;
    bit in_reset;
    bit committed;
    int edges_low;
    int waits;

    reg_write(REG_CTRL, 32'h2);
    model.cache_en = 0;
    reg_expect(REG_CTRL, 32'h2);
    @(posedge hclk);
    #(lead);
    hrst_n = 0;
    model.cache_en = 1;
    #(width);
    hrst_n = 1;
    repeat (edge_after - 1) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_access(REG_CTRL, write, 32'h2, 3'd2, 2'b10, 1, rdata, error, waits);
`ifdef RESET_EDGES_1_4
    // The register file takes the reset at E3, so a transfer at E1 or E2
    // is answered as if no reset had come and the reset then sets CTRL to 3
    edges_low = int'($floor((lead + width) / HCLK_PERIOD));
    in_reset = edges_low + edge_after >= 3 && edge_after <= RELEASE_EDGES;
`else
    in_reset = edge_after <= 2;
`endif
    committed = edge_after > RELEASE_EDGES;
    if (error != in_reset)
      fail($sformatf("%s of CTRL at hclk edge %0d after a %0.1f ns hrst_n pulse answered %s",
                     write ? "write" : "read", edge_after, width, error ? "ERROR" : "OKAY"));
    if (!write && !error && rdata !== (committed ? 32'h3 : 32'h2))
      fail($sformatf("CTRL reads %h after a %0.1f ns hrst_n pulse", rdata, width));
    repeat (RELEASE_EDGES - 2) hclk_align();
    reg_expect(REG_CTRL, (write && committed) ? 32'h2 : 32'h3);
    if (write && committed) begin
      model.cache_en = 0;
      reg_write(REG_CTRL, 32'h3);
      model.cache_en = 1;
    end
  endtask

  task automatic hclk_reset_pulses();
    real shapes[4][2] = '{'{1.0, 1.0}, '{3.0, 2.0}, '{1.5, 5.0}, '{2.5, 7.0}};
    logic [31:0] rdata;
    bit error;
    int waits;

    $display("hclk_reset: short hrst_n pulses, a transfer at each of the %0d hclk edges after the rise",
             RELEASE_EDGES + 1);
    foreach (shapes[s])
      for (int edge_after = 1; edge_after <= RELEASE_EDGES + 1; edge_after++)
        hclk_pulse_transfer(shapes[s][0], shapes[s][1], edge_after, 1);
    hclk_pulse_transfer(1.0, 1.0, 1, 0);
    hclk_pulse_transfer(1.0, 1.0, RELEASE_EDGES + 1, 0);

    $display("hclk_reset: short hrst_n pulse while a HIT_LO read waits for its snapshot");
    hclk_align();
    ahb_start(REG_HIT_LO, 0, '0, 3'd2, 2'b10, 1);
    repeat (2) @(posedge hclk);
    #(1.0);
    hrst_n = 0;
    #(1.0);
    hrst_n = 1;
    ahb_finish(rdata, error, waits);
    if (!error)
      fail("HIT_LO read waiting when a short hrst_n pulse came ended with OKAY");

    reg_expect(REG_CTRL, 32'h3);
  endtask

  // Two short memory resets, the second in the stop and done exchange of the
  // first, while both FIFOs hold work
  task automatic test_mem_reset_pairs();
    int edges;

    model.miss_exact = 0;
    mem_reset_stages();
    $display("mem_reset_pairs: 100 ps pulses, the second 5.5 to 7.0 ns after the first rises");
    for (int step = 0; step <= 15; step++) begin
      $display("mem_reset_pairs: second pulse %0.1f ns after the first rises", 5.5 + 0.1 * step);
      mem_pulse_trial(0.85, 0.1, -1, -1, 5.5 + 0.1 * step, edges);
    end
    check_counters("mem_reset_pairs");
  endtask

  // Resets of the core and memory domains in a row, each in the flush of the
  // one before

  localparam int RESET_CORE = 0;
  localparam int RESET_MEM = 1;
  localparam int RESET_BOTH = 2;

  int waited_reads[int];

  function automatic int waited_of(logic [19:0] index);
    return waited_reads.exists(int'(index)) ? waited_reads[int'(index)] : 0;
  endfunction

  function automatic real reset_period(int domains);
    if (domains == RESET_CORE)
      return core_period;
    if (domains == RESET_MEM)
      return MEM_PERIOD;
    return slow_period();
  endfunction

  // A time within 50 ps of a rising edge of either PLL clock
  function automatic bit near_any_edge(realtime at);
    real core_phase;
    real mem_phase;
    core_phase = (at - core_edge_at) - core_period * $floor((at - core_edge_at) / core_period);
    mem_phase = (at - mem_edge_at) - MEM_PERIOD * $floor((at - mem_edge_at) / MEM_PERIOD);
    return core_phase < 0.05 || core_phase > core_period - 0.05 ||
           mem_phase < 0.05 || mem_phase > MEM_PERIOD - 0.05;
  endfunction

  // Drop the reset port of one domain or of both for width ns, moved in 30 ps
  // steps until neither edge of the pulse is next to a clock edge. Every other
  // fall comes in the setup window of an edge of its domain instead, and only
  // the release is kept off the edges. The hub takes the memory reset with the
  // block and abandons its reads, which the table then changes behind. A
  // lookup in flight whose read has returned may have its data waiting in the
  // block, where the memory reset drops it, so its index may be read once
  // more.
  int window_resets = 0;

  task automatic reset_domains(input int domains, input real width);
    bit counted[int];
    bit outstanding;
    logic [19:0] index;
    window_resets++;
    if (window_resets % 2 == 0) begin
      before_edge(domains == RESET_MEM || domains == RESET_BOTH && window_resets % 4 == 2, window_lead());
      while (near_any_edge($realtime + width))
        width += 0.03;
    end else begin
      while (near_any_edge($realtime) || near_any_edge($realtime + width))
        #(0.03);
    end
    if (domains != RESET_CORE) begin
      foreach (model.inflight[k]) begin
        index = model.inflight[k].index;
        outstanding = 0;
        foreach (hub_reads[r])
          if (hub_reads[r].index == index)
            outstanding = 1;
        if (!outstanding && !counted.exists(int'(index)) && reads_of(index) > 0) begin
          counted[int'(index)] = 1;
          waited_reads[int'(index)] = waited_of(index) + 1;
        end
      end
      foreach (hub_reads[k]) begin
        abandoned_reads[int'(hub_reads[k].index)] = abandoned_of(hub_reads[k].index) + 1;
        model.memory_update(hub_reads[k].index);
        model.memory_settle(hub_reads[k].index);
      end
      mem_rst_n = 0;
      mem_reset_seen = 1;
      hub_abandon();
    end
    if (domains != RESET_MEM) begin
      core_rst_n = 0;
      core_reset_seen = 1;
      model.core_reset();
      fib_queue.delete();
      fib_valid = 0;
    end
    #(0.01);
    if (domains != RESET_MEM && (fib_ready !== 1'b0 || rw_valid !== 1'b0))
      fail("fib_ready and rw_valid do not fall with a short core_rst_n pulse");
    if (domains != RESET_CORE && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
      fail("axi_arvalid and axi_rready do not fall with a short mem_rst_n pulse");
    #(width - 0.01);
    core_rst_n = 1;
    mem_rst_n = 1;
  endtask

  // Put a lookup at the head of the FIB queue, so that it is offered next
  function automatic logic [63:0] lookup_next(logic [19:0] index);
    logic [63:0] handle;
    handle = lookup(index);
    fib_queue.push_front(fib_queue.pop_back());
    return handle;
  endfunction

  // Read STATUS from now until the tag sweep after a core reset has ended.
  // CORE_READY follows the core through two hclk flops, so it must read 0 in
  // every read whose address phase comes four hclk edges or more after the
  // core reset asserted and before fib_ready rises.
  task automatic status_through_sweep(input realtime asserted, input string where);
    logic [31:0] status;
    realtime address_at;
    realtime ended_at;
    bit error;
    int waits;
    int checked;
    checked = 0;
    ended_at = 0;
    do begin
      ahb_start(REG_STATUS, 0, '0, 3'd2, 2'b10, 1);
      @(posedge hclk);
      address_at = $realtime;
      if (ended_at == 0 && fib_ready === 1'b1)
        ended_at = address_at;
      ahb_finish(status, error, waits);
      if (error)
        fail($sformatf("%s: STATUS read answered ERROR", where));
      else if (ended_at == 0 && address_at - asserted > 4 * HCLK_PERIOD) begin
        checked++;
        if (status[1] !== 1'b0)
          fail($sformatf("%s: STATUS %h %0.1f ns after the core reset, before the tag sweep ended",
                         where, status, address_at - asserted));
      end
    end while (ended_at == 0);
    if (checked == 0)
      fail($sformatf("%s: no STATUS read in the tag sweep", where));
  endtask

  // One series of resets while both FIFOs hold work, reads are outstanding
  // and hits stream in. Each reset after the first starts gap edges of its
  // own clock after the one before, and part of a cycle more. From the first
  // core cycle after the last reset ends a new lookup is offered, and in the
  // first hclk cycle STATUS is read, and read again until the tag sweep of a
  // core reset ends; after memory resets alone an installed line is
  // invalidated instead.
  task automatic reset_series(input string pattern, input int gaps[$], input real width_cycles,
                              input logic [19:0] warm[$]);
    logic [19:0] issued[$];
    logic [19:0] queued[$];
    logic [19:0] waiting[$];
    logic [19:0] follow[$];
    logic [19:0] looked_up[$];
    logic [19:0] again[$];
    logic [63:0] handles[$];
    logic [19:0] first_index;
    logic [63:0] first_handle;
    logic [19:0] target;
    logic [31:0] rdata;
    int domains[$];
    int reads_before[$];
    realtime core_asserted;
    int last;
    int low;
    int high;
    bit core_hit;
    bit error;
    int waits;
    string where;

    foreach (pattern[k])
      domains.push_back((pattern[k] == "c") ? RESET_CORE : (pattern[k] == "m") ? RESET_MEM : RESET_BOTH);
    core_hit = 0;
    foreach (domains[k])
      if (domains[k] != RESET_MEM)
        core_hit = 1;
    last = domains[domains.size() - 1];
    where = $sformatf("%s, gaps %0d", pattern, gaps[0]);
    for (int k = 1; k < gaps.size(); k++)
      where = $sformatf("%s and %0d", where, gaps[k]);
    if (width_cycles > 0)
      where = $sformatf("%s edges, %0.2f cycles wide", where, width_cycles);
    else
      where = $sformatf("%s edges, 100 ps wide", where);
    $display("reset_triples: %s", where);
    abandoned_reads.delete();
    waited_reads.delete();

    load_fifos(issued, queued, waiting);
    for (int k = 0; k < 8; k++) begin
      follow.push_back(fresh_index());
      void'(lookup(follow[k]));
    end
    target = warm[warm.size() - 1];
    for (int k = 0; k < 40; k++)
      void'(lookup(warm[random_below(warm.size() - 1)]));
    looked_up = {issued, waiting, follow};
    foreach (looked_up[k])
      reads_before.push_back(reads_of(looked_up[k]));
    arready_percent = 100;
    wait_core_cycles(4);

    foreach (domains[k]) begin
      if (k > 0) begin
        if (domains[k] == RESET_MEM)
          repeat (gaps[k - 1]) @(posedge mem_clk);
        else
          repeat (gaps[k - 1]) @(posedge core_clk);
        if (width_cycles > 0)
          #((0.2 + 0.006 * random_below(100)) * reset_period(domains[k]));
      end
      if (width_cycles > 0) begin
        if (domains[k] != RESET_MEM)
          core_asserted = $realtime;
        reset_domains(domains[k], width_cycles * reset_period(domains[k]));
      end else begin
        if (domains[k] == RESET_MEM)
          @(posedge mem_clk);
        else
          @(posedge core_clk);
        #((0.1 + 0.007 * random_below(100)) * reset_period(domains[k]));
        if (domains[k] != RESET_MEM)
          core_asserted = $realtime;
        reset_domains(domains[k], 0.1);
      end

      // Let the read addresses held back go after the first reset
      arready_hold_low = 0;
    end

    // Access in the first cycle after the last reset ends
    if (last != RESET_MEM)
      wait (core_edges_out == RELEASE_EDGES);
    if (last != RESET_CORE)
      wait (mem_edges_out == RELEASE_EDGES);
    first_index = fresh_index();
    first_handle = lookup_next(first_index);
    if (core_hit) begin
      // Lookups lost to a core reset are looked up again
      foreach (looked_up[k])
        if (!(looked_up[k] inside {again}))
          again.push_back(looked_up[k]);
      foreach (again[k])
        handles.push_back(lookup(again[k]));
      status_through_sweep(core_asserted, where);
    end else begin
      model.inval_begin(target);
      ahb_start(REG_INVAL, 1, {12'h000, target}, 3'd2, 2'b10, 1);
      ahb_finish(rdata, error, waits);
      if (error)
        fail($sformatf("%s: INVAL in the first hclk cycle after the last reset answered ERROR", where));
      wait_inval_done(where);
      model.inval_done(target);
    end

    wait_idle(where, 20000);

    if (!model.got_version(first_handle, first_index, 0) || epoch_reads_of(first_index) != 1)
      fail($sformatf("%s: index %h offered in the first cycle: %0d reads, got %h", where, first_index,
                     epoch_reads_of(first_index), model.delivered[first_handle]));
    if (core_hit) begin
      foreach (again[k])
        if (!model.got_version(handles[k], again[k], model.version_of(again[k])) ||
            epoch_reads_of(again[k]) != 1)
          fail($sformatf("%s: index %h looked up again: %0d reads after the core reset, got %h", where,
                         again[k], epoch_reads_of(again[k]), model.delivered[handles[k]]));
    end else begin
      foreach (looked_up[k]) begin
        low = ((reads_before[k] == 0) ? 1 : 0) + abandoned_of(looked_up[k]);
        high = low + waited_of(looked_up[k]);
        if (reads_of(looked_up[k]) - reads_before[k] < low ||
            reads_of(looked_up[k]) - reads_before[k] > high)
          fail($sformatf("%s: index %h read %0d more times, expected %0d to %0d", where,
                         looked_up[k], reads_of(looked_up[k]) - reads_before[k], low, high));
      end
      check_alone(target, 0, $sformatf("%s, invalidated after the resets", where));
    end
    reg_expect(REG_STATUS, 32'h6);
  endtask

  // The second reset steps through the flush of the first, and each later
  // one comes at a random point of the flush before it. Memory resets alone
  // get the finest steps, because no tag sweep follows them.
  localparam int FLUSH_EDGES = 32;

  task automatic test_reset_triples();
    string patterns[6] = '{"cmc", "mcm", "bbb", "mmm", "cmcm", "mcmc"};
    real widths[3] = '{0.0, 0.35, 2.5};
    logic [19:0] warm[$];
    int gaps[$];
    int trials;

    for (int k = 0; k < 64; k++)
      warm.push_back(row_index(k * 9, 40));
    set_round_trip(30, 90);
    warm_up(warm, "warm-up");
    model.miss_exact = 0;
    foreach (patterns[p]) begin
      $display("reset_triples: resets %s in a row, each in the flush of the one before", patterns[p]);
      trials = (patterns[p] == "mmm") ? 24 : 6;
      for (int trial = 0; trial < trials; trial++) begin
        gaps.delete();
        gaps.push_back(trial * FLUSH_EDGES / trials + random_below(FLUSH_EDGES / trials));
        for (int k = 2; k < patterns[p].len(); k++)
          gaps.push_back(random_below(FLUSH_EDGES));
        reset_series(patterns[p], gaps, widths[trial % 3], warm);
      end
      check_counters($sformatf("reset_triples %s", patterns[p]));
    end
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
`ifdef RESET_EDGES_1_4
    // The register file takes a long hrst_n reset at E3 too: a read whose
    // address phase is at E1 or E2 is answered as if no reset had come
    $display("hclk_reset: CTRL read at E1 and at E2 of a long hrst_n reset");
    for (int address_edge = 1; address_edge <= 2; address_edge++) begin
      hclk_align();
      hrst_n = 0;
      model.cache_en = 1;
      repeat (address_edge - 1) hclk_align();
      ahb_access(REG_CTRL, 0, 0, 3'd2, 2'b10, 1, rdata, error, waits);
      if (error || rdata !== 32'h2)
        fail($sformatf("read of CTRL at hclk edge %0d of a long hrst_n reset answered %s with %h",
                       address_edge, error ? "ERROR" : "OKAY", rdata));
      repeat (4) @(posedge hclk);
      #(DRIVE_DELAY);
      hrst_n = 1;
      repeat (RELEASE_EDGES) hclk_align();
      reg_expect(REG_CTRL, 32'h3);
      reg_write(REG_CTRL, 32'h2);
      model.cache_en = 0;
      reg_expect(REG_CTRL, 32'h2);
    end
`endif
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
    repeat (RELEASE_EDGES - 1) hclk_align();
    ahb_access(REG_CTRL, 1, 32'h0, 3'd2, 2'b10, 1, rdata, error, waits);
    if (!error)
      fail("transfer at the last release edge answered OKAY");
    reg_expect(REG_CTRL, 32'h3);

    hclk_align();
    hrst_n = 0;
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hrst_n = 1;
    repeat (RELEASE_EDGES) hclk_align();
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
    hclk_reset_pulses();

    wait_idle("background lookups", 40000);
    fib_idle_percent = 0;
    rw_ready_percent = 100;
    check_alone(first, 0, "invalidate passed to the core before the hclk reset");
    check_alone(second, 1, "INVAL ended with ERROR has no effect");
    check_counters("hclk_reset");
  endtask

  // An INVAL write is posted, so its data phase ends before the request
  // reaches the core. hrst_n then asserts within one hclk cycle or later.
  task automatic test_hclk_inval();
    real delays[6] = '{0.5, 1.5, 2.5, 3.5, 4.5, 6.5};
    real widths[2] = '{1.0, 20.0};
    logic [19:0] index;

    set_round_trip(30, 90);
    foreach (widths[w])
      foreach (delays[d]) begin
        index = fresh_index();
        check_alone(index, 0, "line to invalidate");
        model.memory_update(index);
        model.inval_begin(index);
        reg_write(REG_INVAL, {12'h000, index});
        #(delays[d]);
        hrst_n = 0;
        #(widths[w]);
        hrst_n = 1;
        repeat (3) hclk_align();
        wait_inval_done("INVAL before an hrst_n pulse");
        model.inval_done(index);
        $display("hclk_inval: hrst_n low for %0.1f ns from %0.1f ns after the INVAL data phase",
                 widths[w], delays[d] + DRIVE_DELAY);
        check_alone(index, 0, $sformatf("hrst_n fell %0.1f ns after the INVAL data phase", delays[d] + DRIVE_DELAY));
      end
    reg_expect(REG_STATUS, 32'h6);
    check_counters("hclk_inval");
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

  // Times of the test protocol, in cycles of the slower PLL clock: scan_en low
  // for at least 16 before the pulses are relied on, high for at least 4 after
  // the last pulse, and 20 around a change of test_mode
  localparam real SCAN_PERIOD = 10.0;
  localparam real MODE_SETTLE_CYCLES = 25.0;
  localparam real CAPTURE_LOW_CYCLES = 20.0;
  localparam real CAPTURE_HIGH_CYCLES = 10.0;

  // Windows around the pulses, in cycles of the controller under test, each
  // kept clear of the specified 3 to 5 cycles by the model's margin, and the
  // phases after a PLL edge at which scan_en falls for them
  localparam real HELD_BACK_CYCLES = 2.5;
  localparam real TAKEN_CYCLES = 6.5;
  localparam real FALL_PHASES[3] = '{0.2, 0.45, 0.8};

  // A test_mode dip and the capture after it, in cycles of the faster PLL
  // clock, all within one stretch without a rising edge of either
  localparam real DIP_LEAD_CYCLES = 0.1;
  localparam real DIP_CYCLES = 0.35;
  localparam real DIP_TO_CAPTURE_CYCLES = 0.1;
  localparam real DIP_SPAN_CYCLES = 0.65;

  function automatic real slow_period();
    return (core_period > MEM_PERIOD) ? core_period : MEM_PERIOD;
  endfunction

  function automatic real fast_period();
    return (core_period < MEM_PERIOD) ? core_period : MEM_PERIOD;
  endfunction

  function automatic real mode_settle_ns();
    return MODE_SETTLE_CYCLES * slow_period();
  endfunction

  function automatic real capture_high_ns();
    return CAPTURE_HIGH_CYCLES * slow_period();
  endfunction

  task automatic scan_pulse();
    scan_clk = 1;
    #(SCAN_PERIOD / 2);
    scan_clk = 0;
    #(SCAN_PERIOD / 2);
  endtask

  // Drop scan_en for the capture pulses, then raise it again with scan_clk stopped
  task automatic capture();
    scan_en = 0;
    #(CAPTURE_LOW_CYCLES * slow_period());
    scan_en = 1;
    #(capture_high_ns());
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
    #(mode_settle_ns());
    test_mode = 1;
    #(mode_settle_ns());
    repeat (4) scan_pulse();
  endtask

  realtime core_edge_at = 0;
  realtime hclk_edge_at = 0;
  longint core_edges = 0;

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
    core_edges++;
  end

  always @(posedge hclk)
    hclk_edge_at = $realtime;

  // Wait for a stretch of span ns from now without a rising edge of either
  // PLL clock, and with hclk low throughout
  task automatic wait_quiet(input real span);
    forever begin
      @(posedge core_clk or posedge mem_clk);
      #(0.001);
      if (core_edge_at + core_period - $realtime > span &&
          mem_edge_at + MEM_PERIOD - $realtime > span &&
          hclk === 1'b0 && hclk_edge_at + HCLK_PERIOD - $realtime > span)
        break;
    end
  endtask

  function automatic string controller_name(bit mem);
    return mem ? "controller B" : "controller A";
  endfunction

  // The port that rises with the last pulse of a count: fib_ready at the end
  // of the tag sweep, axi_rready at the end of the memory side's wait after a
  // beat
  function automatic logic count_ended(bit mem);
    return mem ? axi_rready : fib_ready;
  endfunction

  // Drop scan_en a phase of a cycle after an edge of the controller under
  // test, for the given cycles of its PLL clock; returns the pulses that the
  // model gives for that window
  task automatic window_capture(input bit mem, input real cycles, input real phase,
                                input int pulses, output int expected);
    real period;
    period = mem ? MEM_PERIOD : core_period;
    expected = capture_pulses(cycles, pulses);
    if (expected < 0)
      fail($sformatf("%s: scan_en low for %0.2f cycles lies within the margin of the specified pulses",
                     controller_name(mem), cycles));
    if (mem)
      @(posedge mem_clk);
    else
      @(posedge core_clk);
    #(phase * period);
    scan_en = 0;
    #(cycles * period);
    scan_en = 1;
    #(capture_high_ns());
  endtask

  // Drop test_mode for less than a cycle of either PLL clock, in shift with
  // scan_clk and hclk low, then start a capture at once or after the time
  // with scan_en high that the protocol gives; returns the pulses that the
  // model gives for the edges of the controller under test in between
  task automatic dip_capture(input bit mem, input bit settle, input int pulses,
                             output int expected);
    longint edges_before;
    int edges;
    wait_quiet(DIP_SPAN_CYCLES * fast_period());
    #(DIP_LEAD_CYCLES * fast_period());
    test_mode = 0;
    #(DIP_CYCLES * fast_period());
    test_mode = 1;
    edges_before = mem ? mem_edges : core_edges;
    if (settle)
      #(capture_high_ns());
    else
      #(DIP_TO_CAPTURE_CYCLES * fast_period());
    edges = int'((mem ? mem_edges : core_edges) - edges_before);
    expected = pulses_after_dip(edges, pulses);
    if (expected < 0)
      fail($sformatf("%s: %0d edges with scan_en high after the test_mode dip, which the model leaves open",
                     controller_name(mem), edges));
    capture();
  endtask

  // Compare the count's end with the pulses that the model gave
  task automatic check_window(input bit mem, input int expected, input string what);
    logic ended;
    string outcome;
    ended = count_ended(mem);
    outcome = (ended === 1'b1) ? "taken" : "held back";
    $display("test_mode: %s, pulse %s", what, outcome);
    if (expected > 0 && ended !== 1'b1)
      fail($sformatf("test mode: %s, the pulse did not reach the domain", what));
    if (expected == 0 && ended !== 1'b0)
      fail($sformatf("test mode: %s, a pulse reached the domain", what));
  endtask

  // With the last pulses of a count still due, give captures on each side of
  // each window: scan_en high again before the earliest pulse at three phases,
  // and a capture at once after a test_mode dip, which must leave the count
  // open; then the last case, which must take the pulses and end the count
  localparam int LAST_TAKEN = 0;
  localparam int LAST_AFTER_DIP = 1;

  // The held-back phases start at first, so that each phase comes first in
  // some count.
  task automatic window_cases(input bit mem, input int pulses, input int first, input int last,
                              input real phase);
    string name;
    real held_phase;
    real period;
    int expected;
    name = controller_name(mem);
    period = mem ? MEM_PERIOD : core_period;
    $display("test_mode: %s at a %0.3f ns PLL, scan_en low %0.3f ns to hold back and %0.3f ns to take",
             name, period, HELD_BACK_CYCLES * period, (TAKEN_CYCLES + pulses - 1) * period);
    if (count_ended(mem) !== 1'b0)
      fail($sformatf("test mode: %s count ended before its last pulse", name));
    for (int k = 0; k < 3 && count_ended(mem) !== 1'b1; k++) begin
      held_phase = FALL_PHASES[(first + k) % 3];
      window_capture(mem, HELD_BACK_CYCLES, held_phase, pulses, expected);
      check_window(mem, expected, $sformatf("%s, scan_en low %0.2f cycles from %0.2f of a cycle", name,
                                            HELD_BACK_CYCLES, held_phase));
    end
    if (count_ended(mem) !== 1'b1) begin
      dip_capture(mem, 0, pulses, expected);
      check_window(mem, expected, $sformatf("%s, capture at once after a test_mode dip", name));
    end

    // A case that failed has taken the last pulse, and the rest of the count
    // can't be judged
    if (count_ended(mem) === 1'b1)
      $display("test_mode: %s, the count ended early, its last case not judged", name);
    else if (last == LAST_TAKEN) begin
      window_capture(mem, TAKEN_CYCLES + pulses - 1, phase, pulses, expected);
      check_window(mem, expected, $sformatf("%s, scan_en low %0.2f cycles from %0.2f of a cycle, count input %0d",
                                            name, TAKEN_CYCLES + pulses - 1, phase, pulses - 1));
    end else begin
      dip_capture(mem, 1, pulses, expected);
      check_window(mem, expected, $sformatf("%s, capture after a test_mode dip and scan_en high", name));
    end
  endtask

  // Count the captures over a tag sweep of the core, with the window cases
  // before its last pulse
  task automatic sweep_with_windows(input int pulses, input int expected, input int first,
                                    input int last, input real phase, output int count);
    count = 0;
    while (fib_ready !== 1'b1 && count < expected - 1 && count <= 2 * SWEEP_CYCLES) begin
      capture();
      count++;
    end
    window_cases(0, pulses, first, last, phase);
    count++;
    while (fib_ready !== 1'b1 && count <= 2 * SWEEP_CYCLES) begin
      capture();
      count++;
    end
  endtask

  // Enter test mode with every domain in reset, and reset them again on capture clocks
  task automatic enter_test_mode_in_reset();
    agents_off();
    core_rst_n = 0;
    mem_rst_n = 0;
    hrst_n = 0;
    model.core_reset();
    hub_abandon();
    #(mode_settle_ns());
    enter_test_mode();
    test_core_pulses = 0;
    test_mem_pulses = 0;
    scan_en = 0;
    #(CAPTURE_LOW_CYCLES * slow_period());
    repeat (2) scan_pulse();
    scan_en = 1;
    #(capture_high_ns());
    capture();
    mem_rst_n = 1;
    hrst_n = 1;
    regs_in_test_core_reset();
  endtask

  // One AHB transfer clocked by scan_clk in capture, which clocks the hclk
  // domain in test mode, after two idle cycles
  task automatic capture_transfer(input logic [11:0] address, input bit write,
                                  input logic [31:0] wdata, output bit error,
                                  output logic [31:0] rdata);
    bit error_first;
    int cycles;
    scan_en = 0;
    #(CAPTURE_LOW_CYCLES * slow_period());
    repeat (2) scan_pulse();
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    scan_pulse();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    ahb_data_phase = 1;
    error = 0;
    error_first = 0;
    rdata = '0;
    for (cycles = 0; cycles < 20; cycles++) begin
      if (ahb_hreadyout === 1'b1) begin
        error = ahb_hresp === 1'b1;
        rdata = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1)
        error_first = 1;
      scan_pulse();
    end
    if (cycles == 20)
      fail($sformatf("test mode: data phase of %h still waiting after 20 scan_clk cycles", address));
    if (error && !error_first)
      fail($sformatf("test mode: ERROR response to %h without its first cycle", address));
    scan_pulse();
    ahb_data_phase = 0;
    scan_en = 1;
    #(capture_high_ns());
  endtask

  // The reset bypass gives the register file core_rst_n itself in test mode,
  // so INVAL and a _LO read are answered ERROR while the port is low
  task automatic regs_in_test_core_reset();
    logic [31:0] rdata;
    bit error;
    $display("test_mode: INVAL, HIT_LO and STATUS on scan_clk with core_rst_n low");
    if (core_rst_n !== 1'b0 || hrst_n !== 1'b1)
      fail("test mode setup: the register file is not running beside a core reset");
    capture_transfer(REG_INVAL, 1, {12'h000, fresh_index()}, error, rdata);
    if (!error)
      fail("test mode: INVAL written with core_rst_n low answered OKAY");
    capture_transfer(REG_HIT_LO, 0, '0, error, rdata);
    if (!error)
      fail("test mode: HIT_LO read with core_rst_n low answered OKAY");
    capture_transfer(REG_STATUS, 0, '0, error, rdata);
    if (error || rdata[1] !== 1'b0)
      fail($sformatf("test mode: STATUS %h, error %b with core_rst_n low", rdata, error));
  endtask

  // Leave test mode through a reset of every domain, optionally after two scan_clk pulses
  task automatic leave_test_mode(input bit pulses, input int functional_edges);
    logic [31:0] status;
    int count;
    int waits;
    int polls;
    #(mode_settle_ns());
    test_mode = 0;
    #(mode_settle_ns());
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
    count = 0;
    while (fib_ready !== 1'b1 && count < sweep_edges - 1 && count <= 2 * SWEEP_CYCLES) begin
      capture();
      count++;
      if (axi_arvalid !== 1'b0 || rw_valid !== 1'b0) begin
        fail($sformatf("test mode: axi_arvalid %b rw_valid %b %0d captures after a one-edge core reset",
                       axi_arvalid, rw_valid, count));
        break;
      end
    end
    window_cases(0, 1, 1, LAST_TAKEN, FALL_PHASES[0]);
    count++;
    while (fib_ready !== 1'b1 && count <= 2 * SWEEP_CYCLES) begin
      capture();
      count++;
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

  // One lookup served in capture mode, with the test as the FIB, rewrite stage
  // and hub, and the window cases of controller B before the last pulse of
  // the memory side's wait after the beat
  task automatic capture_lookup(input bit two, input int first, input int last, input real phase,
                                output logic [19:0] index);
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
    expected = two ? rready_gap_min / 2 : rready_gap_min;
    count = 0;
    while (axi_rready !== 1'b1 && count < expected - 1 && count < 20) begin
      capture();
      count++;
    end
    window_cases(1, two ? 2 : 1, first, last, phase);
    count++;
    while (axi_rready !== 1'b1 && count < 20) begin
      capture();
      count++;
    end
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
    sweep_edges = functional_edges - RELEASE_EDGES;

    enter_test_mode_in_reset();

    for (int two = 0; two < 2; two++) begin
      test_core_pulses = two;
      test_mem_pulses = two;
      core_rst_n = 0;
      repeat (2) capture();
      core_rst_n = 1;
      expected = two ? (sweep_edges + 1) / 2 : sweep_edges;
      sweep_with_windows(two ? 2 : 1, expected, two ? 1 : 2, LAST_TAKEN, FALL_PHASES[two ? 1 : 2],
                         count);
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
    // The bypass takes away the synchronizers' release edges
    sweep_edges = functional_edges - RELEASE_EDGES;
    $display("test_mode: fib_ready %0d core edges after the release, axi_rready %0d memory edges after a beat",
             functional_edges, rready_gap_min);
    if (functional_edges < SWEEP_CYCLES + 2)
      fail($sformatf("fib_ready rose %0d core edges after the release", functional_edges));
    if (rready_gap_min < 1)
      fail("no axi_rready cadence measured");

    // Run the block on capture clocks alone until it leaves test mode through
    // a reset, because shift clocks move the scan chains of a netlist instead
    $display("test_mode: sweep on capture pulses, with captures on each side of each window before its last pulse");
    enter_test_mode_in_reset();
    test_core_pulses = 0;
    core_rst_n = 0;
    repeat (2) capture();
    core_rst_n = 1;
    sweep_with_windows(1, sweep_edges, 0, LAST_AFTER_DIP, 0.0, count);
    $display("test_mode: fib_ready after %0d captures", count);
    if (count != sweep_edges)
      fail($sformatf("test mode: fib_ready after %0d captures, expected %0d", count, sweep_edges));

    $display("test_mode: two lookups placed, then a core reset of one capture pulse");
    one_edge_reset(sweep_edges);

    $display("test_mode: lookups in capture mode");
    capture_lookup(0, 0, LAST_TAKEN, FALL_PHASES[1], index);
    captured.push_back(index);
    capture_lookup(1, 1, LAST_TAKEN, FALL_PHASES[0], index);
    captured.push_back(index);
    capture_lookup(0, 2, LAST_AFTER_DIP, 0.0, index);
    captured.push_back(index);
    capture_lookup(0, 1, LAST_TAKEN, FALL_PHASES[2], index);
    captured.push_back(index);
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

  initial begin : run_inval_pairs
    wait (test_number == 19);
    test_inval_pairs();
    test_done = 1;
  end

  initial begin : run_inval_fill_sweep
    wait (test_number == 20);
    test_inval_fill_sweep();
    test_done = 1;
  end

  initial begin : run_snap_core_reset
    wait (test_number == 21);
    test_snap_core_reset();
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

  initial begin : run_mem_reset_pairs
    wait (test_number == 16);
    test_mem_reset_pairs();
    test_done = 1;
  end

  initial begin : run_reset_triples
    wait (test_number == 18);
    test_reset_triples();
    test_done = 1;
  end

  initial begin : run_hclk_inval
    wait (test_number == 15);
    test_hclk_inval();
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
    int late_percent;
    int split_percent;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    // Share of changes that the reset runs' models resolve late or split
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
    if (!$value$plusargs("split_percent=%d", split_percent))
      split_percent = 50;
    reset_window_pkg::seed = random_state;
    foreach (test_name[k])
      reset_window_pkg::seed = (reset_window_pkg::seed ^ 32'(test_name[k])) * 32'h0100_0193;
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
        "hclk_inval": number = 15;
        "mem_reset_pairs": number = 16;
        "reset_triples": number = 18;
        "inval_pairs": number = 19;
        "inval_fill_sweep": number = 20;
        "snap_core_reset": number = 21;
        default: number = 0;
      endcase
      if (number == 0) begin
        fail($sformatf("unknown test %s", names[n]));
        break;
      end
      // The reset runs let synchronizers resolve late and split the FIFO
      // flops of a reset that falls in a setup window
      reset_windows = number inside {9, 10, 16, 18};
      reset_window_pkg::late_percent = reset_windows ? late_percent : 0;
      reset_window_pkg::split_percent = reset_windows ? split_percent : 0;
      test_done = 0;
      deadline = $realtime + watchdog_ns;
      test_number = number;
      wait (test_done);
    end

    wait_idle("end of test", 20000);
    if (reset_window_pkg::late_changes > 0 || reset_window_pkg::split_edges > 0 || window_falls > 0)
      $display("%s: %0d resets fell in a setup window, %0d FIFO sides split at one, %0d synchronizer changes resolved late, %0d of them reset assertions",
               test_name, window_falls, reset_window_pkg::split_edges, reset_window_pkg::late_changes,
               reset_window_pkg::late_assertions);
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
