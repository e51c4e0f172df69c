// Adjacency resolver reference model

package adj_ref_pkg;

  localparam int ROB_ORDERS = 128;
  localparam int INPUT_SLOTS = 2;
  localparam int HIT_LATENCY_LIMIT = 9;

  // A lookup taken this long after a failed read returned may still have
  // joined it, because fills wait behind the walk of the fill before them.
  localparam real FAIL_JOIN_NS = 200.0;

  // Capture pulses of a clock controller
  // The pulses come 3 to 5 PLL cycles after scan_en falls, back to back, and a
  // pulse whose edge comes while scan_en is high again does not reach its
  // domain. The last pulse stays high for half a cycle after its edge.
  localparam real PULSE_EARLIEST_CYCLES = 3.0;
  localparam real PULSE_LATEST_CYCLES = 5.0;
  localparam real PULSE_MARGIN_CYCLES = 0.5;
  localparam int PROTOCOL_HIGH_CYCLES = 4;

  // Pulses that reach the domain when scan_en is low for low_cycles PLL
  // cycles, or -1 where the window lies within the margin of that span
  function automatic int capture_pulses(real low_cycles, int pulses);
    if (low_cycles <= PULSE_EARLIEST_CYCLES - PULSE_MARGIN_CYCLES)
      return 0;
    if (low_cycles >= PULSE_LATEST_CYCLES + (pulses - 1) + 0.5 + PULSE_MARGIN_CYCLES)
      return pulses;
    return -1;
  endfunction

  // Pulses of a capture that starts after a test_mode dip, when the PLL clock
  // rose high_edges times with scan_en high between the dip and the fall: none
  // before the counter can have seen scan_en high again, all after the
  // protocol's time with scan_en high, or -1 in between
  function automatic int pulses_after_dip(int high_edges, int pulses);
    if (high_edges == 0)
      return 0;
    if (high_edges >= PROTOCOL_HIGH_CYCLES)
      return pulses;
    return -1;
  endfunction

  typedef enum int {
    FAULT_NONE,
    FAULT_DATA_BIT,
    FAULT_CHECK_BIT,
    FAULT_PARITY_BIT,
    FAULT_DOUBLE,
    FAULT_TRIPLE_FAR,
    FAULT_SLVERR,
    FAULT_DECERR,
    FAULT_EXOKAY,
    FAULT_SLVERR_BIT
  } fault_t;

  function automatic bit fault_fails(fault_t fault);
    return fault == FAULT_DOUBLE || fault == FAULT_TRIPLE_FAR || fault == FAULT_SLVERR ||
           fault == FAULT_DECERR || fault == FAULT_SLVERR_BIT;
  endfunction

  function automatic bit fault_corrects(fault_t fault);
    return fault == FAULT_DATA_BIT || fault == FAULT_CHECK_BIT || fault == FAULT_PARITY_BIT;
  endfunction

  // Table content: a hash of the index and its version, MTU never zero
  function automatic logic [127:0] adjacency(logic [19:0] index, int version);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = {12'h000, index} * 32'h9E37_79B1 + version * 32'h85EB_CA6B;
    second = (first ^ (first >> 15)) * 32'hC2B2_AE35;
    third = ((second ^ (second >> 13)) * 32'h27D4_EB2F) ^ {index, 12'h5A3};
    return {2'b01, version[5:0], index, 4'hA, first, second, third};
  endfunction

  // Extended Hamming (137,128) check bits
  function automatic logic [8:0] check_bits(logic [127:0] data);
    logic [8:0] check;
    int bit_number;
    check = '0;
    bit_number = 0;
    for (int position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[bit_number])
          check[7:0] = check[7:0] ^ position[7:0];
        bit_number++;
      end
    end
    check[8] = ^data ^ ^check[7:0];
    return check;
  endfunction

  // Invert one code position, 0 standing for the overall parity bit c[8]
  function automatic void flip_position(inout logic [127:0] data, inout logic [8:0] check,
                                        input int position);
    int power;
    if (position == 0) begin
      check[8] = ~check[8];
      return;
    end
    power = 0;
    while ((1 << (power + 1)) <= position)
      power++;
    if ((1 << power) == position)
      check[power] = ~check[power];
    else
      data[position - power - 2] = ~data[position - power - 2];
  endfunction

  class adj_ref_model;

    typedef struct {
      logic [63:0] handle;
      logic [19:0] index;
      int floor;
      realtime taken_at;
      longint taken_cycle;
      bit timed;
    } lookup_t;

    typedef struct {
      logic [19:0] index;
      int version;
      fault_t fault;
      int epoch;
      bit detached;
    } read_t;

    typedef struct {
      logic [19:0] index;
      realtime returned_at;
    } failure_t;

    // memory table and the oldest version a new lookup may still see
    int mem_version[int];
    int floor_version[int];
    int inval_version[int];

    lookup_t inflight[$];
    read_t open_reads[int];
    failure_t failures[$];
    logic [127:0] delivered[logic [63:0]];

    // tag state, indexed by {bank, set} = index[9:0]
    bit way_valid[1024][2];
    logic [9:0] way_tag[1024][2];
    bit victim[1024];

    // core epochs: a read belongs to the epoch in which its lookup was taken
    int epoch;
    bit epoch_open;

    bit cache_en;
    bit count_en;
    bit miss_exact;
    longint lookups_counted;
    longint reads_counted;
    longint corrected;
    longint uncorrectable;
    longint lookups_done;

    function new();
      epoch = 0;
      epoch_open = 0;
      cache_en = 1;
      count_en = 1;
      miss_exact = 1;
      clear_counters();
      clear_cache();
      lookups_done = 0;
    endfunction

    function void clear_counters();
      lookups_counted = 0;
      reads_counted = 0;
      corrected = 0;
      uncorrectable = 0;
    endfunction

    function void clear_cache();
      for (int row = 0; row < 1024; row++) begin
        way_valid[row][0] = 0;
        way_valid[row][1] = 0;
        way_tag[row][0] = '0;
        way_tag[row][1] = '0;
        victim[row] = 0;
      end
    endfunction

    // Memory table

    function int version_of(logic [19:0] index);
      return mem_version.exists(int'(index)) ? mem_version[int'(index)] : 0;
    endfunction

    function int floor_of(logic [19:0] index);
      return floor_version.exists(int'(index)) ? floor_version[int'(index)] : 0;
    endfunction

    function void memory_update(logic [19:0] index);
      mem_version[int'(index)] = version_of(index) + 1;
    endfunction

    // Raise the floor at once, for reads that can no longer deliver old data
    function void memory_settle(logic [19:0] index);
      floor_version[int'(index)] = version_of(index);
    endfunction

    // Cache tags, following the fill and invalidate rules

    function bit cache_holds(logic [19:0] index);
      int row;
      row = int'(index[9:0]);
      return (way_valid[row][0] && way_tag[row][0] == index[19:10]) ||
             (way_valid[row][1] && way_tag[row][1] == index[19:10]);
    endfunction

    function void cache_fill(logic [19:0] index);
      int row;
      int way;
      row = int'(index[9:0]);
      if (way_valid[row][0] && way_tag[row][0] == index[19:10])
        way = 0;
      else if (way_valid[row][1] && way_tag[row][1] == index[19:10])
        way = 1;
      else if (!way_valid[row][0])
        way = 0;
      else if (!way_valid[row][1])
        way = 1;
      else
        way = victim[row] ? 1 : 0;
      way_valid[row][way] = 1;
      way_tag[row][way] = index[19:10];
      victim[row] = (way == 0);
    endfunction

    function void cache_invalidate(logic [19:0] index);
      int row;
      row = int'(index[9:0]);
      for (int way = 0; way < 2; way++)
        if (way_valid[row][way] && way_tag[row][way] == index[19:10])
          way_valid[row][way] = 0;
    endfunction

    // Invalidate: the floor is the table as it was when the write began

    function void inval_begin(logic [19:0] index);
      inval_version[int'(index)] = version_of(index);
    endfunction

    function void inval_done(logic [19:0] index);
      int version;
      version = inval_version.exists(int'(index)) ? inval_version[int'(index)] : version_of(index);
      if (floor_of(index) < version)
        floor_version[int'(index)] = version;
      foreach (open_reads[id])
        if (open_reads[id].index == index)
          open_reads[id].detached = 1;
      cache_invalidate(index);
    endfunction

    // Lookups

    function void lookup_taken(logic [63:0] handle, logic [19:0] index, realtime now, longint cycle,
                               bit timed);
      lookup_t lookup;
      lookup.handle = handle;
      lookup.index = index;
      lookup.floor = floor_of(index);
      lookup.taken_at = now;
      lookup.taken_cycle = cycle;
      lookup.timed = timed;
      inflight.push_back(lookup);
      epoch_open = 1;
      if (count_en)
        lookups_counted++;
    endfunction

    function bit zero_allowed(logic [19:0] index, realtime taken_at);
      foreach (failures[k])
        if (failures[k].index == index && failures[k].returned_at + FAIL_JOIN_NS >= taken_at)
          return 1;
      return 0;
    endfunction

    // Check one result against the oldest lookup; returns "" when it is right
    function string lookup_done(logic [63:0] handle, logic [127:0] adjacency_out, longint cycle,
                                output int latency);
      lookup_t lookup;
      int newest;
      latency = -1;
      if (inflight.size() == 0)
        return $sformatf("result for handle %h with no lookup outstanding", handle);
      lookup = inflight.pop_front();
      lookups_done++;
      delivered[handle] = adjacency_out;
      if (handle !== lookup.handle)
        return $sformatf("order: expected handle %h (index %h), got %h", lookup.handle,
                         lookup.index, handle);
      if (lookup.timed)
        latency = int'(cycle - lookup.taken_cycle);
      if (adjacency_out === '0) begin
        if (!zero_allowed(lookup.index, lookup.taken_at))
          return $sformatf("handle %h index %h: all-zero adjacency without a failed read",
                           handle, lookup.index);
        return "";
      end
      newest = version_of(lookup.index);
      for (int version = lookup.floor; version <= newest; version++)
        if (adjacency_out === adjacency(lookup.index, version))
          return "";
      return $sformatf("handle %h index %h: adjacency %h is none of versions %0d to %0d (%h)",
                       handle, lookup.index, adjacency_out, lookup.floor, newest,
                       adjacency(lookup.index, newest));
    endfunction

    function bit got_version(logic [63:0] handle, logic [19:0] index, int version);
      return delivered.exists(handle) && delivered[handle] === adjacency(index, version);
    endfunction

    function bit got_zero(logic [63:0] handle);
      return delivered.exists(handle) && delivered[handle] === '0;
    endfunction

    // Memory reads

    function string read_issued(int id, logic [19:0] index, int version, fault_t fault);
      read_t read;
      if (open_reads.exists(id))
        return $sformatf("ARID %0d issued again while its read of index %h is outstanding", id,
                         open_reads[id].index);
      read.index = index;
      read.version = version;
      read.fault = fault;
      read.epoch = epoch_open ? epoch : -1;
      read.detached = 0;
      open_reads[id] = read;
      if (read.epoch == epoch && count_en)
        reads_counted++;
      return "";
    endfunction

    function void read_returned(int id, realtime now);
      read_t read;
      failure_t failure;
      if (!open_reads.exists(id))
        return;
      read = open_reads[id];
      open_reads.delete(id);
      if (read.epoch != epoch)
        return;
      if (fault_fails(read.fault)) begin
        failure.index = read.index;
        failure.returned_at = now;
        failures.push_back(failure);
        if (count_en)
          uncorrectable++;
      end else begin
        if (fault_corrects(read.fault) && count_en)
          corrected++;
        if (!read.detached && cache_en)
          cache_fill(read.index);
      end
    endfunction

    function void reads_abandoned();
      open_reads.delete();
    endfunction

    // Core reset: lookups and pending reads are lost, the cache is swept

    function void core_reset();
      inflight.delete();
      failures.delete();
      epoch++;
      epoch_open = 0;
      clear_counters();
      clear_cache();
      foreach (mem_version[index])
        floor_version[index] = mem_version[index];
    endfunction

  endclass

endpackage
