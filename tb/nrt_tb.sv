// Self-checking top-level testbench of the neighbor rewrite table
`timescale 1ns / 1ps

module nrt_tb;

  import nrt_pkg::*;
  import nrt_model_pkg::*;

  // request waiting for its response
  class request_record;
    longint cycle;
    int index;
    bit optional;
    bit fixed;
    outcome_t outcomes[$];
  endclass

  typedef enum int {TRAFFIC_POOL, TRAFFIC_FIXED, TRAFFIC_ALTERNATE, TRAFFIC_SWEEP} traffic_mode_t;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  real period_ns = 0.943;

  // pipe ports
  logic [3:0] req_valid = '0;
  logic [12:0] req_index [4] = '{default: '0};
  logic [3:0] slot;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_miss;
  logic [127:0] rsp_header [4];

  // management port
  logic mgmt_req = 1'b0;
  logic mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [31:0] mgmt_wdata = '0;
  logic mgmt_ack;
  logic [31:0] mgmt_rdata;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  nrt_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mgmt(clk_mgmt),
    .rst_mgmt_n(rst_mgmt_n),
    .pipe0_req_valid(req_valid[0]),
    .pipe0_req_index(req_index[0]),
    .pipe0_slot(slot[0]),
    .pipe0_rsp_valid(rsp_valid[0]),
    .pipe0_rsp_header(rsp_header[0]),
    .pipe0_rsp_miss(rsp_miss[0]),
    .pipe1_req_valid(req_valid[1]),
    .pipe1_req_index(req_index[1]),
    .pipe1_slot(slot[1]),
    .pipe1_rsp_valid(rsp_valid[1]),
    .pipe1_rsp_header(rsp_header[1]),
    .pipe1_rsp_miss(rsp_miss[1]),
    .pipe2_req_valid(req_valid[2]),
    .pipe2_req_index(req_index[2]),
    .pipe2_slot(slot[2]),
    .pipe2_rsp_valid(rsp_valid[2]),
    .pipe2_rsp_header(rsp_header[2]),
    .pipe2_rsp_miss(rsp_miss[2]),
    .pipe3_req_valid(req_valid[3]),
    .pipe3_req_index(req_index[3]),
    .pipe3_slot(slot[3]),
    .pipe3_rsp_valid(rsp_valid[3]),
    .pipe3_rsp_header(rsp_header[3]),
    .pipe3_rsp_miss(rsp_miss[3]),
    .mgmt_req(mgmt_req),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ack(mgmt_ack),
    .mgmt_rdata(mgmt_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  nrt_model model;

  // run state
  string test_name = "workload";
  int seed = 0;
  bit verbose = 1'b0;
  int errors = 0;
  int max_latency = 0;
  longint core_cycle = 0;
  longint mgmt_edges = 0;
  longint responses_checked = 0;
  longint hits_seen = 0;
  longint misses_seen = 0;
  bit pair_seen [4][4];
  bit beyond_pair_seen [4][4];

  // traffic settings, read by the core process
  bit traffic_on = 1'b0;
  int traffic_rate = 100;
  int random_percent = 0;
  int rogue_percent = 0;
  traffic_mode_t traffic_mode = TRAFFIC_POOL;
  int fixed_index = 0;
  int alternate_index [2] = '{0, 0};
  bit alternate_next = 1'b0;
  int index_pool[$];
  int excluded_index = -1;
  int sweep_next = 0;
  int sweep_count = 0;
  int gap_index = -1;

  // core process state
  bit [3:0] slot_registered = '0;
  request_record pending [4][$];
  bit [127:0] last_header [4] = '{default: '0};
  bit last_miss [4] = '{default: 1'b0};
  longint accepted_total = 0;
  longint last_activity_cycle = 0;
  bit slots_running = 1'b0;
  int last_slot = 0;
  longint first_slot_cycle = 0;
  longint count_history [64][COUNTERS];
  longint history_valid_from = 0;

  // reset control, applied by the core process at its own edge
  int core_reset_request = 0;
  bit mgmt_reset_request = 1'b0;
  bit core_in_reset = 1'b1;
  bit mgmt_in_reset = 1'b1;
  longint core_reset_start = 0;
  longint core_reset_mgmt_start = 0;
  int core_reset_length = 40;
  longint core_release_cycle = 0;
  bit core_released_once = 1'b0;
  longint mgmt_reset_start = 0;
  longint mgmt_release_cycle = 0;
  bit [31:0] held_rdata = '0;
  bit scan_reset = 1'b0;

  // A counter clear is performed at some cycle between the raise of its write and the acknowledge, so events
  // in that window may or may not be counted.
  bit counter_clear_open = 1'b0;

  // clock generation: the core half periods are rounded to the picosecond and still add up to the period
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // management clock with its own phase
  initial begin
    #1.337;
    forever begin
      #2.5 clk_mgmt = 1'b1;
      #2.5 clk_mgmt = 1'b0;
    end
  end

  always @(posedge clk_mgmt) begin
    mgmt_edges++;
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d (%0t): %s", core_cycle, $realtime, message);
    end
  endfunction

  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  // pipe index choice
  function automatic int choose_index(int pipe);
    int index;
    if (gap_index >= 0) begin
      index = gap_index;
      gap_index = -1;
      return index;
    end
    case (traffic_mode)
      TRAFFIC_FIXED: index = fixed_index;
      TRAFFIC_ALTERNATE: begin
        index = alternate_index[alternate_next];
        alternate_next = !alternate_next;
      end
      TRAFFIC_SWEEP: begin
        index = sweep_next;
        sweep_next = (sweep_next + 1) % (1 << INDEX_BITS);
        sweep_count++;
      end
      default: begin
        if (index_pool.size() == 0 || random_below(100) < random_percent) begin
          do begin
            index = random_below(1 << INDEX_BITS);
          end while (index == excluded_index);
        end else begin
          index = index_pool[random_below(index_pool.size())];
        end
      end
    endcase
    return index;
  endfunction

  // core reset: responses due soon may still come, later ones never
  function automatic void assert_core_reset();
    scan_mode = scan_reset;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_start = core_cycle;
    core_reset_mgmt_start = mgmt_edges;
    core_reset_length = core_reset_request;
    for (int p = 0; p < PIPES; p++) begin
      request_record kept[$];
      kept.delete();
      foreach (pending[p][i]) begin
        if (pending[p][i].cycle + LATENCY <= core_cycle + 3) begin
          pending[p][i].optional = 1'b1;
          pending[p][i].fixed = 1'b1;
          model.lookup_outcomes(pending[p][i].index, pending[p][i].cycle, pending[p][i].outcomes);
          kept.push_back(pending[p][i]);
        end
      end
      pending[p] = kept;
      req_valid[p] = 1'b0;
    end
    slot_registered = '0;
    slots_running = 1'b0;
    history_valid_from = core_cycle + 1;
    model.reset_core();
  endfunction

  function automatic void assert_mgmt_reset();
    rst_mgmt_n = 1'b0;
    mgmt_req = 1'b0;
    mgmt_in_reset = 1'b1;
    mgmt_reset_start = mgmt_edges;
  endfunction

  function automatic void control_resets();
    if (core_reset_request > 0 && !core_in_reset) begin
      assert_core_reset();
    end else if (core_in_reset && core_cycle - core_reset_start >= core_reset_length &&
                 mgmt_edges - core_reset_mgmt_start >= 4) begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_request = 0;
      core_release_cycle = core_cycle;
      core_released_once = 1'b1;
    end
    if (mgmt_reset_request && !mgmt_in_reset) begin
      assert_mgmt_reset();
    end else if (mgmt_in_reset && mgmt_edges - mgmt_reset_start >= 4) begin
      rst_mgmt_n = 1'b1;
      mgmt_in_reset = 1'b0;
      mgmt_reset_request = 1'b0;
      mgmt_release_cycle = core_cycle;
      held_rdata = '0;
      if (mgmt_rdata !== 32'd0 || mgmt_ack !== 1'b0) begin
        fail($sformatf("after the management reset mgmt_ack %b mgmt_rdata %h, expected 0", mgmt_ack, mgmt_rdata));
      end
    end
  endfunction

  // In scan_mode the reset synchronizer is bypassed, so the pin clears the outputs at the first edge. The bench
  // then returns to functional mode while the pin is still low, and the rest of the reset is an ordinary one.
  function automatic void check_scan_reset();
    if (!scan_reset || !core_in_reset) begin
      return;
    end
    if (core_cycle == core_reset_start + 1) begin
      for (int p = 0; p < PIPES; p++) begin
        if (slot[p] !== 1'b0 || rsp_valid[p] !== 1'b0 || rsp_miss[p] !== 1'b0 || rsp_header[p] !== '0) begin
          fail($sformatf("pipe %0d slot %b valid %b header %h miss %b one cycle into a reset in scan_mode", p,
                         slot[p], rsp_valid[p], rsp_header[p], rsp_miss[p]));
        end
      end
    end else if (core_cycle == core_reset_start + 8) begin
      scan_mode = 1'b0;
      scan_reset = 1'b0;
    end
  endfunction

  // slot strobes: none in reset or during the clear, then one pipe per cycle in order
  function automatic void check_slots();
    int count;
    if (!core_released_once && core_cycle < 5) begin
      return;
    end
    if ($isunknown(slot)) begin
      fail($sformatf("pipe slot strobes unknown: %b", slot));
      return;
    end
    if (core_in_reset) begin
      if (core_cycle >= core_reset_start + 3 && slot != 0) begin
        fail($sformatf("slot strobe %b during the core reset", slot));
      end
      return;
    end
    count = $countones(slot);
    if (!slots_running) begin
      if (count == 0) begin
        if (core_cycle == core_release_cycle + 320) begin
          fail("no slot strobe 320 cycles after the core reset: the table clear did not finish");
        end
        return;
      end
      if (core_cycle < core_release_cycle + 256) begin
        fail($sformatf("slot strobe %0d cycles after the core reset, before the clear of 256 rows can finish",
                       core_cycle - core_release_cycle));
      end
      slots_running = 1'b1;
      first_slot_cycle = core_cycle;
      model.clear_done = EITHER;
    end else if (core_cycle == first_slot_cycle + 4) begin
      model.clear_done = KNOWN_HIGH;
    end
    if (count != 1) begin
      fail($sformatf("slot strobes %b: exactly one expected", slot));
      return;
    end
    for (int p = 0; p < PIPES; p++) begin
      if (slot[p]) begin
        if (core_cycle != first_slot_cycle && p != (last_slot + 1) % PIPES) begin
          fail($sformatf("slot strobe of pipe %0d after pipe %0d", p, last_slot));
        end
        last_slot = p;
      end
    end
  endfunction

  // response of one pipe against the oldest request in flight
  function automatic void check_pipe(int pipe);
    request_record record;
    outcome_t matching[$];
    outcome_t outcomes[$];
    bit due;
    bit in_reset_window;
    int nb_low;
    int nb_high;
    int if_low;
    int if_high;
    int egress;
    int error_low;
    int error_high;
    int if_error_low;
    int if_error_high;
    if (!core_released_once && core_cycle < 5) begin
      return;
    end
    if ($isunknown(rsp_valid[pipe]) || $isunknown(rsp_miss[pipe]) || $isunknown(rsp_header[pipe])) begin
      fail($sformatf("pipe %0d response outputs unknown", pipe));
      return;
    end
    due = pending[pipe].size() > 0 && pending[pipe][0].cycle + LATENCY == core_cycle;
    while (pending[pipe].size() > 0 && pending[pipe][0].cycle + LATENCY < core_cycle) begin
      void'(pending[pipe].pop_front());
    end
    in_reset_window = core_in_reset || core_cycle <= core_release_cycle + 4;

    if (!rsp_valid[pipe]) begin
      if (due) begin
        record = pending[pipe].pop_front();
        if (!record.optional) begin
          fail($sformatf("pipe %0d no response for index %h requested in cycle %0d", pipe, record.index,
                         record.cycle));
        end
      end
      if (in_reset_window && core_in_reset && core_cycle >= core_reset_start + 4) begin
        if (rsp_header[pipe] !== '0 || rsp_miss[pipe] !== 1'b0) begin
          fail($sformatf("pipe %0d header %h miss %b in the core reset, expected 0", pipe, rsp_header[pipe],
                         rsp_miss[pipe]));
        end
        last_header[pipe] = '0;
        last_miss[pipe] = 1'b0;
      end else if (rsp_header[pipe] !== last_header[pipe] || rsp_miss[pipe] !== last_miss[pipe]) begin
        if (!(in_reset_window && rsp_header[pipe] === '0 && rsp_miss[pipe] === 1'b0)) begin
          fail($sformatf("pipe %0d header %h miss %b changed without a valid (held %h %b)", pipe,
                         rsp_header[pipe], rsp_miss[pipe], last_header[pipe], last_miss[pipe]));
        end
        last_header[pipe] = rsp_header[pipe];
        last_miss[pipe] = rsp_miss[pipe];
      end
      return;
    end

    last_header[pipe] = rsp_header[pipe];
    last_miss[pipe] = rsp_miss[pipe];
    if (!due) begin
      if (pending[pipe].size() > 0) begin
        int latency;
        latency = int'(core_cycle - pending[pipe][0].cycle);
        if (latency > max_latency) begin
          max_latency = latency;
        end
        fail($sformatf("pipe %0d response %0d cycles after the request of index %h, expected %0d", pipe, latency,
                       pending[pipe][0].index, LATENCY));
      end else begin
        fail($sformatf("pipe %0d response with no request in flight", pipe));
      end
      return;
    end

    record = pending[pipe].pop_front();
    if (LATENCY > max_latency) begin
      max_latency = LATENCY;
    end
    if (record.fixed) begin
      outcomes = record.outcomes;
    end else begin
      model.lookup_outcomes(record.index, record.cycle, outcomes);
    end
    foreach (outcomes[i]) begin
      if (outcomes[i].header == rsp_header[pipe] && outcomes[i].miss == rsp_miss[pipe]) begin
        matching.push_back(outcomes[i]);
      end
    end
    if (matching.size() == 0) begin
      fail($sformatf("pipe %0d index %h (cycle %0d): header %h miss %b, expected %h miss %b (egress %h)%s", pipe,
                     record.index, record.cycle, rsp_header[pipe], rsp_miss[pipe], outcomes[$].header,
                     outcomes[$].miss, outcomes[$].if_egress, outcomes.size() > 1 ? " or an older row" : ""));
      return;
    end
    responses_checked++;
    pair_seen[pipe][record.index >> SHARD_INDEX_BITS] = 1'b1;
    if (!in_table(record.index)) begin
      beyond_pair_seen[pipe][record.index >> SHARD_INDEX_BITS] = 1'b1;
    end
    if (rsp_miss[pipe]) begin
      misses_seen++;
    end else begin
      hits_seen++;
    end
    if (record.fixed) begin
      return;
    end

    // counters and the narrowed write windows
    nb_low = matching[0].nb_version;
    nb_high = matching[0].nb_version;
    if_low = matching[0].if_version;
    if_high = matching[0].if_version;
    egress = matching[0].if_egress;
    error_low = matching[0].nb_error;
    error_high = matching[0].nb_error;
    if_error_low = matching[0].if_error;
    if_error_high = matching[0].if_error;
    foreach (matching[i]) begin
      nb_low = (matching[i].nb_version < nb_low) ? matching[i].nb_version : nb_low;
      nb_high = (matching[i].nb_version > nb_high) ? matching[i].nb_version : nb_high;
      if_low = (matching[i].if_version < if_low) ? matching[i].if_version : if_low;
      if_high = (matching[i].if_version > if_high) ? matching[i].if_version : if_high;
      error_low = (matching[i].nb_error < error_low) ? matching[i].nb_error : error_low;
      error_high = (matching[i].nb_error > error_high) ? matching[i].nb_error : error_high;
      if_error_low = (matching[i].if_error < if_error_low) ? matching[i].if_error : if_error_low;
      if_error_high = (matching[i].if_error > if_error_high) ? matching[i].if_error : if_error_high;
      if (matching[i].if_egress != egress) begin
        egress = -1;
      end
    end
    model.observed(record.index, egress, nb_low, nb_high, if_low, if_high, record.cycle);
    if (rsp_miss[pipe]) begin
      model.count(COUNT_MISSES, !counter_clear_open);
    end
    if (error_high != 0) begin
      model.count(COUNT_NB_ERRORS, error_low != 0 && !counter_clear_open);
    end
    if (if_error_high != 0) begin
      model.count(COUNT_IF_ERRORS, if_error_low != 0 && !counter_clear_open);
    end
  endfunction

  // Every pipe reached every shard: the four local and twelve remote routes. A response from the wrong route
  // or the wrong entry fails in check_pipe.
  function automatic void check_pairs();
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (!pair_seen[p][s]) begin
          fail($sformatf("no response checked for pipe %0d from shard %0d", p, s));
        end
      end
    end
  endfunction

  // every pipe's lookups beyond the table reached every shard
  function automatic void check_beyond_pairs();
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (!beyond_pair_seen[p][s]) begin
          fail($sformatf("no lookup beyond the table checked for pipe %0d in shard %0d", p, s));
        end
      end
    end
  endfunction

  // pipe requests: in the slot as the traffic settings say, and rogue requests outside it
  function automatic void drive_pipes();
    for (int p = 0; p < PIPES; p++) begin
      req_valid[p] = 1'b0;
      req_index[p] = 13'(random_below(1 << INDEX_BITS));
      if (core_in_reset) begin
        continue;
      end
      if (slot_registered[p]) begin
        if (traffic_on && random_below(100) < traffic_rate) begin
          request_record record;
          record = new();
          record.cycle = core_cycle;
          record.index = choose_index(p);
          record.optional = 1'b0;
          record.fixed = 1'b0;
          pending[p].push_back(record);
          req_valid[p] = 1'b1;
          req_index[p] = 13'(record.index);
          model.count(COUNT_LOOKUPS, !counter_clear_open);
          accepted_total++;
          last_activity_cycle = core_cycle;
        end
      end else if (rogue_percent > 0 && random_below(100) < rogue_percent) begin
        req_valid[p] = 1'b1;
        model.count(COUNT_DROPS, core_cycle > core_release_cycle + 4 && !counter_clear_open);
        last_activity_cycle = core_cycle;
      end
    end
    slot_registered = slots_running ? slot : 4'b0000;
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    check_slots();
    for (int p = 0; p < PIPES; p++) begin
      check_pipe(p);
    end
    check_scan_reset();
    control_resets();
    if (!core_in_reset && !slots_running && core_cycle == core_release_cycle + 200) begin
      model.clear_done = EITHER;
    end
    drive_pipes();
    for (int k = 0; k < COUNTERS; k++) begin
      count_history[core_cycle % 64][k] = model.count_low[k];
    end
  end

  // no acknowledge while the management side is in reset
  always @(negedge clk_mgmt) begin
    if (mgmt_in_reset && mgmt_edges >= mgmt_reset_start + 3 && mgmt_ack !== 1'b0 && core_cycle > 8) begin
      fail("mgmt_ack high during the management reset");
    end
  end

  // time helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic mgmt_cycles(int count);
    repeat (count) @(posedge clk_mgmt);
  endtask

  task automatic wait_clear_done();
    int waited;
    waited = 0;
    while ((core_in_reset || !slots_running) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!slots_running) begin
      fail("slot strobes never started after the core reset");
    end
  endtask

  // each request is cleared by the core process when it releases the reset
  task automatic core_reset(int length);
    core_reset_request = length;
    wait (core_reset_request == 0);
  endtask

  task automatic mgmt_reset();
    mgmt_reset_request = 1'b1;
    wait (mgmt_reset_request == 1'b0);
  endtask

  // nothing in flight and no request for a while
  task automatic quiesce();
    traffic_on = 1'b0;
    rogue_percent = 0;
    core_cycles(LATENCY + 8);
  endtask

  function automatic bit quiet_since(longint cycle);
    int in_flight;
    in_flight = 0;
    for (int p = 0; p < PIPES; p++) begin
      in_flight += pending[p].size();
    end
    return in_flight == 0 && last_activity_cycle + 16 < cycle;
  endfunction

  // One four-phase access. The requester drops the request when the management reset asserts.
  // A read is checked against the model when check is set, a write is applied to it when apply is set.
  // The access runs in one driver process so that the simulator compiles its body once, not at every call.
  bit access_pending = 1'b0;
  bit access_write;
  bit [15:0] access_address;
  bit [31:0] access_data;
  bit access_apply;
  bit access_check;
  bit [31:0] access_rdata;
  bit access_acked;
  longint access_raise_cycle;
  longint access_ack_cycle;

  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, input bit apply,
                        input bit check, output bit [31:0] rdata, output bit acked, output longint raise_cycle,
                        output longint ack_cycle);
    access_write = write;
    access_address = address;
    access_data = data;
    access_apply = apply;
    access_check = check;
    access_pending = 1'b1;
    wait (access_pending == 1'b0);
    rdata = access_rdata;
    acked = access_acked;
    raise_cycle = access_raise_cycle;
    ack_cycle = access_ack_cycle;
  endtask

  initial begin
    forever begin
      wait (access_pending);
      perform_access(access_write, access_address, access_data, access_apply, access_check, access_rdata,
                     access_acked, access_raise_cycle, access_ack_cycle);
      access_pending = 1'b0;
    end
  end

  task automatic perform_access(input bit write, input bit [15:0] address, input bit [31:0] data, input bit apply,
                                input bit check, output bit [31:0] rdata, output bit acked,
                                output longint raise_cycle, output longint ack_cycle);
    bit [31:0] expect_raise;
    bit [31:0] known_raise;
    bit [31:0] expect_ack;
    bit [31:0] known_ack;
    bit [31:0] known;
    longint low_bound;
    int waited;
    int counter;
    acked = 1'b0;
    rdata = '0;
    ack_cycle = 0;
    @(negedge clk_mgmt);
    while (!rst_mgmt_n) begin
      @(negedge clk_mgmt);
    end
    if (mgmt_ack !== 1'b0) begin
      fail("mgmt_ack high before the request");
    end
    if (mgmt_rdata !== held_rdata) begin
      fail($sformatf("mgmt_rdata %h did not hold %h between accesses", mgmt_rdata, held_rdata));
    end
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    mgmt_req = 1'b1;
    raise_cycle = core_cycle;
    counter = int'(address) - int'(ADDR_LOOKUPS);
    low_bound = count_history[(raise_cycle + 64 - 16) % 64][(counter >= 0 && counter < COUNTERS) ? counter : 0];
    if (raise_cycle - 16 < history_valid_from) begin
      low_bound = 0;
    end
    if (write && apply) begin
      model.register_write(address, data, raise_cycle);
      if (address == ADDR_CONTROL && data[8]) begin
        history_valid_from = core_cycle + 1;
        counter_clear_open = 1'b1;
      end
    end
    model.register_read(address, expect_raise, known_raise);

    waited = 0;
    forever begin
      @(negedge clk_mgmt);
      if (!rst_mgmt_n) begin
        mgmt_req = 1'b0;
        counter_clear_open = 1'b0;
        return;
      end
      if (mgmt_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited == 4000) begin
        fail($sformatf("no acknowledge for address %h", address));
        mgmt_req = 1'b0;
        counter_clear_open = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    counter_clear_open = 1'b0;
    rdata = mgmt_rdata;
    ack_cycle = core_cycle;
    mgmt_req = 1'b0;
    mgmt_write = 1'($urandom);
    mgmt_addr = 16'($urandom);
    mgmt_wdata = $urandom;

    waited = 0;
    forever begin
      @(negedge clk_mgmt);
      if (!rst_mgmt_n) begin
        break;
      end
      if (mgmt_ack !== 1'b1) begin
        break;
      end
      if (mgmt_rdata !== rdata) begin
        fail($sformatf("mgmt_rdata changed from %h to %h while mgmt_ack was high", rdata, mgmt_rdata));
      end
      waited++;
      if (waited == 4000) begin
        fail("mgmt_ack never fell");
        break;
      end
    end
    held_rdata = rst_mgmt_n ? rdata : 32'd0;
    if (verbose) begin
      $display("cycle %0d access %s %h data %h read %h, raised in cycle %0d", core_cycle, write ? "write" : "read",
               address, data, rdata, raise_cycle);
    end

    if (!check) begin
      return;
    end
    if (write) begin
      if (rdata !== 32'd0) begin
        fail($sformatf("write to %h returned read data %h, expected 0", address, rdata));
      end
      return;
    end
    if (model.is_counter(address)) begin
      // A counter lags its events by a few cycles, so it is checked against its range around the access.
      if (rdata < low_bound) begin
        fail($sformatf("counter %h read %0d, below %0d", address, rdata, low_bound));
      end
      if (!quiet_since(raise_cycle)) begin
        core_cycles(16);
      end
      if (rdata > model.count_high[counter]) begin
        fail($sformatf("counter %h read %0d, above %0d", address, rdata, model.count_high[counter]));
      end else if (quiet_since(raise_cycle) && rdata >= model.count_low[counter]) begin
        model.settle_counter(counter, rdata);
      end else if (quiet_since(raise_cycle)) begin
        fail($sformatf("counter %h read %0d, below %0d", address, rdata, model.count_low[counter]));
      end
      return;
    end
    model.register_read(address, expect_ack, known_ack);
    known = known_raise & known_ack & ~(expect_raise ^ expect_ack);
    if (((rdata ^ expect_ack) & known) != 0) begin
      fail($sformatf("read of %h returned %h, expected %h (bits %h)", address, rdata, expect_ack, known));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    access(1'b1, address, data, 1'b1, 1'b1, rdata, acked, raise_cycle, ack_cycle);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] rdata);
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    access(1'b0, address, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] rdata;
    reg_read(address, rdata);
  endtask

  // poll the status until the command in progress is done
  task automatic wait_idle(int polls);
    bit [31:0] rdata;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    for (int i = 0; i < polls; i++) begin
      access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
      if (!rdata[STATUS_BUSY]) begin
        model.command_done(ack_cycle);
        return;
      end
    end
    fail($sformatf("command still busy after %0d status reads", polls));
  endtask

  // staging writes, skipped where the register already holds the value
  task automatic stage_neighbor(bit [60:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    low = entry[44:13];
    high = {3'b000, entry[2:0], entry[12:3], entry[60:45]};
    if (model.nb_stage_lo != low) begin
      reg_write(ADDR_NB_STAGE_LO, low);
    end
    if (model.nb_stage_hi != high) begin
      reg_write(ADDR_NB_STAGE_HI, high);
    end
  endtask

  task automatic stage_interface(bit [47:0] smac, bit [11:0] vlan, bit [1:0] tagmode);
    bit [31:0] low;
    bit [31:0] high;
    low = smac[31:0];
    high = {2'b00, tagmode, vlan, smac[47:32]};
    if (model.if_stage_lo != low) begin
      reg_write(ADDR_IF_STAGE_LO, low);
    end
    if (model.if_stage_hi != high) begin
      reg_write(ADDR_IF_STAGE_HI, high);
    end
  endtask

  function automatic bit [31:0] neighbor_command_word(int index, bit [1:0] operation, bit copy);
    return {11'd0, copy, 2'b00, operation, 3'b000, 13'(index)};
  endfunction

  task automatic neighbor_command(int index, bit [1:0] operation, bit copy);
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(index, operation, copy));
    wait_idle(40);
  endtask

  task automatic interface_command(int egress, bit read);
    reg_write(ADDR_IF_COMMAND, {15'd0, read, 6'd0, 10'(egress)});
    wait_idle(40);
  endtask

  function automatic bit shadow_copy(int index);
    bit [127:0] row;
    row = model.neighbor_row(index);
    return !majority(row[126:124]);
  endfunction

  // both phases: write the shadow copy, then make it active
  task automatic write_neighbor(int index, bit [60:0] entry);
    bit copy;
    stage_neighbor(entry);
    copy = shadow_copy(index);
    neighbor_command(index, OP_WRITE_SHADOW, 1'b0);
    neighbor_command(index, OP_COMMIT, copy);
  endtask

  task automatic write_interface(int egress, bit [47:0] smac, bit [11:0] vlan, bit [1:0] tagmode);
    stage_interface(smac, vlan, tagmode);
    interface_command(egress, 1'b0);
  endtask

  // row read-back through a read command
  task automatic read_neighbor_row(int index);
    neighbor_command(index, OP_READ, 1'b0);
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_NB_ROW0 + 16'(word));
    end
  endtask

  task automatic read_interface_row(int egress);
    interface_command(egress, 1'b1);
    reg_check(ADDR_IF_ROW0);
    reg_check(ADDR_IF_ROW0 + 16'd1);
  endtask

  // Saturation at 2^32 - 1 is out of reach of these runs (over four seconds of lookups), so the counters are
  // checked below saturation only.
  task automatic check_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      reg_check(ADDR_LOOKUPS + 16'(k));
    end
  endtask

  function automatic bit [60:0] random_entry(int egress);
    bit [47:0] dmac;
    dmac = {16'($urandom), $urandom};
    return make_entry(dmac, 10'(egress), 1'($urandom), random_below(8) == 0, 1'b1);
  endfunction

  // Fill a table: interface rows with every tag mode, neighbor entries in every shard and memory. Once every
  // memory has an entry, the next ones go to the rows 128 away from the first ones, so that both halves of each
  // memory hold distinct entries.
  int populated_egress[$];

  function automatic int pool_index(int i);
    return ((i % SHARDS) << SHARD_INDEX_BITS) | (random_below(256) << MEMORY_SELECT_BITS) |
           ((i / SHARDS) % MEMORIES_PER_SHARD);
  endfunction

  task automatic populate(int neighbors, int interfaces);
    int index;
    int egress;
    int chosen_index[$];
    int chosen_egress[$];
    for (int i = 0; i < interfaces; i++) begin
      if (i >= 2 * IF_MEMORIES) begin
        egress = chosen_egress[i - 2 * IF_MEMORIES] ^ (1 << (EGRESS_BITS - 1));
      end else begin
        egress = (random_below(256) << 2) | (i % IF_MEMORIES);
      end
      while (egress inside {populated_egress}) begin
        egress = random_below(1 << EGRESS_BITS);
      end
      chosen_egress.push_back(egress);
      populated_egress.push_back(egress);
      write_interface(egress, {16'($urandom), $urandom}, 12'($urandom), 2'(i));
    end
    for (int i = 0; i < neighbors; i++) begin
      if (i >= SHARDS * MEMORIES_PER_SHARD) begin
        index = chosen_index[i - SHARDS * MEMORIES_PER_SHARD] ^ (128 << MEMORY_SELECT_BITS);
      end else begin
        index = pool_index(i);
      end
      while (index inside {index_pool} || index == excluded_index) begin
        index = pool_index(i);
      end
      chosen_index.push_back(index);
      if (random_below(8) == 0 || populated_egress.size() == 0) begin
        egress = random_below(1 << EGRESS_BITS);
      end else begin
        egress = populated_egress[random_below(populated_egress.size())];
      end
      write_neighbor(index, random_entry(egress));
      index_pool.push_back(index);
    end
  endtask

  // a row and its complement in every memory of both tables, the egress numbers used returned
  task automatic fill_complement_rows(ref int egresses[$]);
    bit [60:0] entry;
    int row;
    int egress;
    entry = random_entry(populated_egress[0]);
    for (int memory = 0; memory < SHARDS * MEMORIES_PER_SHARD; memory++) begin
      row = random_below(256);
      for (int half = 0; half < 2; half++) begin
        write_neighbor(((memory / MEMORIES_PER_SHARD) << SHARD_INDEX_BITS) |
                       ((row ^ (half * 255)) << MEMORY_SELECT_BITS) | (memory % MEMORIES_PER_SHARD), entry);
      end
    end
    egresses.delete();
    for (int memory = 0; memory < IF_MEMORIES; memory++) begin
      row = random_below(256);
      for (int half = 0; half < 2; half++) begin
        egress = ((row ^ (half * 255)) << 2) | memory;
        write_interface(egress, {16'($urandom), $urandom}, 12'($urandom), 2'd1);
        egresses.push_back(egress);
      end
    end
  endtask

  task automatic start_traffic(int rate, int random_share);
    traffic_mode = TRAFFIC_POOL;
    traffic_rate = rate;
    random_percent = random_share;
    traffic_on = 1'b1;
  endtask

  task automatic start_alternating(int first, int second);
    traffic_mode = TRAFFIC_ALTERNATE;
    alternate_index[0] = first;
    alternate_index[1] = second;
    traffic_rate = 100;
    traffic_on = 1'b1;
  endtask

  // common start: both resets released, tables cleared
  task automatic start_up();
    wait_clear_done();
    core_cycles(4);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Rules: one lookup per cycle, lookup rate, header assembly, fixed latency, counters, power activity
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    realtime start_time;
    realtime stop_time;
    longint window_lookups;
    real rate;
    start_up();
    populate(2 * SHARDS * MEMORIES_PER_SHARD, 16);
    start_traffic(100, 10);
    core_cycles(100);
    @(negedge clk_core);
    start_cycle = core_cycle;
    start_accepted = accepted_total;
    start_time = $realtime;
    repeat (4400) @(negedge clk_core);
    stop_time = $realtime;
    window_lookups = accepted_total - start_accepted;
    rate = real'(window_lookups) / (stop_time - start_time);
    if (window_lookups != core_cycle - start_cycle) begin
      fail($sformatf("%0d lookups in %0d cycles: one per cycle expected", window_lookups, core_cycle - start_cycle));
    end
    $display("FIGURE lookup_rate_gps %.4f", rate);
    quiesce();
    check_counters();
    check_pairs();
  endtask

  // Rules: latency of every pipe-shard pair, zero row misses, slot acceptance, drops out of slot and in the
  // clear, slot strobe order
  task automatic test_latency();
    rogue_percent = 100;
    start_up();
    rogue_percent = 0;
    core_cycles(LATENCY + 4);
    reg_check(ADDR_DROPS);
    reg_check(ADDR_LOOKUPS);
    populate(16, 4);
    start_traffic(100, 50);
    rogue_percent = 20;
    core_cycles(2000);
    start_traffic(60, 30);
    core_cycles(1000);
    quiesce();
    check_counters();
    check_pairs();
    if (misses_seen == 0 || hits_seen == 0) begin
      fail("latency run saw no hit or no zero-row miss");
    end
  endtask

  // Rules: write-shadow and commit under traffic, commit as read-modify-write (interleaved rows), commit back,
  // staging copied at issue, read-back, overrun, unlisted addresses
  task automatic test_commands();
    bit [31:0] rdata;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    bit [60:0] first_entry;
    bit [60:0] second_entry;
    bit [60:0] third_entry;
    int row_a;
    int row_b;
    int held_a;
    int held_b;
    int target;
    start_up();
    populate(24, 8);

    // write-shadow and commit under traffic
    start_traffic(100, 5);
    for (int i = 0; i < 12; i++) begin
      target = index_pool[random_below(index_pool.size())];
      write_neighbor(target, random_entry(populated_egress[random_below(populated_egress.size())]));
      if (i % 3 == 0) begin
        write_interface(populated_egress[random_below(populated_egress.size())], {16'($urandom), $urandom},
                        12'($urandom), 2'($urandom));
      end
    end

    // interleaved write-shadows on two rows of one memory, then commits, then a commit back
    row_a = 16'h0010;
    row_b = 16'h0020;
    index_pool.push_back(row_a);
    index_pool.push_back(row_b);
    first_entry = random_entry(populated_egress[0]);
    second_entry = random_entry(populated_egress[1]);
    write_neighbor(row_a, random_entry(populated_egress[2]));
    stage_neighbor(first_entry);
    neighbor_command(row_a, OP_WRITE_SHADOW, 1'b0);
    stage_neighbor(second_entry);
    neighbor_command(row_b, OP_WRITE_SHADOW, 1'b0);
    neighbor_command(row_a, OP_COMMIT, shadow_copy(row_a));
    neighbor_command(row_b, OP_COMMIT, shadow_copy(row_b));
    core_cycles(40);
    read_neighbor_row(row_a);
    read_neighbor_row(row_b);
    neighbor_command(row_a, OP_COMMIT, shadow_copy(row_a));
    core_cycles(40);
    read_neighbor_row(row_a);
    reg_check(ADDR_NB_COMMAND);

    // staging writes and an overrun while a write-shadow waits behind lookups on two rows of its memory
    held_a = (2 << SHARD_INDEX_BITS) | (5 << 3) | 3;
    held_b = (2 << SHARD_INDEX_BITS) | (9 << 3) | 3;
    target = (2 << SHARD_INDEX_BITS) | (17 << 3) | 3;
    write_neighbor(held_a, random_entry(populated_egress[3]));
    write_neighbor(held_b, random_entry(populated_egress[4]));
    quiesce();
    start_alternating(held_a, held_b);
    core_cycles(20);
    third_entry = random_entry(populated_egress[5]);
    stage_neighbor(third_entry);
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(target, OP_WRITE_SHADOW, 1'b0));
    model.busy = KNOWN_HIGH;
    stage_neighbor(random_entry(populated_egress[6]));
    reg_check(ADDR_NB_STAGE_LO);
    reg_check(ADDR_NB_STAGE_HI);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(held_a, OP_COMMIT, 1'b1));
    reg_write(ADDR_IF_COMMAND, 32'h0001_0000);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_NB_COMMAND);
    reg_check(ADDR_IF_COMMAND);
    model.busy = EITHER;
    start_traffic(100, 5);
    wait_idle(4);
    read_neighbor_row(target);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0010);
    reg_check(ADDR_STATUS);

    // the same for an interface write behind lookups on two rows of one interface memory
    quiesce();
    write_interface(12'h104, {16'($urandom), $urandom}, 12'($urandom), 2'd1);
    write_interface(12'h208, {16'($urandom), $urandom}, 12'($urandom), 2'd2);
    write_neighbor(held_a, random_entry(10'h104));
    write_neighbor(held_b, random_entry(10'h208));
    start_alternating(held_a, held_b);
    core_cycles(20);
    stage_interface({16'($urandom), $urandom}, 12'($urandom), 2'd3);
    reg_write(ADDR_IF_COMMAND, 32'h0000_0300);
    model.busy = KNOWN_HIGH;
    stage_interface({16'($urandom), $urandom}, 12'($urandom), 2'd1);
    reg_check(ADDR_IF_STAGE_LO);
    reg_check(ADDR_IF_STAGE_HI);
    reg_check(ADDR_STATUS);
    model.busy = EITHER;
    start_traffic(100, 5);
    wait_idle(4);
    read_interface_row(12'h300);
    read_interface_row(12'h104);

    // register read-back and unlisted addresses
    reg_write(ADDR_CONTROL, 32'h0000_0003);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_ID);
    reg_check(ADDR_PARAMS);
    reg_write(ADDR_NB_STAGE_LO, $urandom);
    reg_write(ADDR_NB_STAGE_HI, $urandom & NB_STAGE_HI_MASK);
    reg_write(ADDR_IF_STAGE_LO, $urandom);
    reg_write(ADDR_IF_STAGE_HI, $urandom & IF_STAGE_HI_MASK);
    for (int address = 16'h0010; address <= 16'h001D; address++) begin
      reg_check(16'(address));
    end
    begin
      bit [15:0] unlisted [9];
      unlisted = '{16'h0009, 16'h000F, 16'h0013, 16'h001B, 16'h001E, 16'h0020, 16'h0100, 16'h8003, 16'hFFFF};
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], $urandom);
        reg_check(unlisted[i]);
      end
    end
    // op 3 also reads the row; its read-back may show either read code
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(row_b, 2'd3, 1'b0));
    wait_idle(40);
    access(1'b0, ADDR_NB_COMMAND, 32'd0, 1'b0, 1'b0, rdata, acked, raise_cycle, ack_cycle);
    if ((rdata | 32'h0001_0000) != neighbor_command_word(row_b, 2'd3, 1'b0)) begin
      fail($sformatf("command read-back %h after a read with op 3", rdata));
    end
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_NB_ROW0 + 16'(word));
    end
    quiesce();
    check_counters();
  endtask

  // Rules: held row (neighbor and interface), no lookup delayed, free-cycle wait, wait field, completion
  task automatic test_hotspot();
    bit [31:0] first_status;
    bit [31:0] second_status;
    bit [31:0] held_status;
    longint start_cycle;
    int hot;
    int other;
    int held_a;
    int held_b;
    int target;
    bit [1:0] operation;
    start_up();
    populate(16, 6);

    // every lookup to one neighbor entry: a command to that row and one to its memory complete, and the
    // lookups after each write see the new row (in every shard, the first entries of the pool)
    for (int shard = 0; shard < SHARDS; shard++) begin
      hot = index_pool[shard];
      other = hot ^ (1 << 3);
      traffic_mode = TRAFFIC_FIXED;
      fixed_index = hot;
      traffic_rate = 100;
      traffic_on = 1'b1;
      core_cycles(30);
      write_neighbor(hot, random_entry(populated_egress[1]));
      write_neighbor(other, random_entry(populated_egress[2]));
      core_cycles(30);
      stage_neighbor(random_entry(populated_egress[3]));
      neighbor_command(hot, OP_WRITE_SHADOW, 1'b0);
      core_cycles(30);
      neighbor_command(hot, OP_COMMIT, shadow_copy(hot));
      core_cycles(30);
      read_neighbor_row(hot);
    end

    // every lookup to one interface row through entries in different memories and shards
    for (int i = 0; i < 4; i++) begin
      write_neighbor(index_pool[4 + i], random_entry(populated_egress[0]));
    end
    traffic_mode = TRAFFIC_POOL;
    index_pool = index_pool[4:7];
    random_percent = 0;
    core_cycles(30);
    write_interface(populated_egress[0], {16'($urandom), $urandom}, 12'($urandom), 2'd1);
    write_interface(populated_egress[0] ^ 4, {16'($urandom), $urandom}, 12'($urandom), 2'd2);
    read_interface_row(populated_egress[0]);

    // two rows of one neighbor memory in every cycle hold a commit off until the traffic moves
    quiesce();
    held_a = (1 << SHARD_INDEX_BITS) | (40 << 3) | 6;
    held_b = (1 << SHARD_INDEX_BITS) | (41 << 3) | 6;
    write_neighbor(held_a, random_entry(populated_egress[1]));
    write_neighbor(held_b, random_entry(populated_egress[1]));
    stage_neighbor(random_entry(populated_egress[2]));
    neighbor_command(held_a ^ (100 << 3), OP_WRITE_SHADOW, 1'b0);
    start_alternating(held_a, held_b);
    core_cycles(20);
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(held_a ^ (100 << 3), OP_COMMIT, 1'b1));
    model.busy = KNOWN_HIGH;
    core_cycles(300);
    reg_read(ADDR_STATUS, first_status);
    core_cycles(300);
    reg_read(ADDR_STATUS, second_status);
    if (second_status[31:16] <= first_status[31:16] && first_status[31:16] != 16'hFFFF) begin
      fail($sformatf("wait field did not grow while the command was held off: %0d then %0d", first_status[31:16],
                     second_status[31:16]));
    end
    if (first_status[31:16] < 300) begin
      fail($sformatf("wait field %0d after more than 300 cycles held off", first_status[31:16]));
    end
    model.busy = EITHER;
    // the lookups already in the pipeline still read the memory, then it is free
    traffic_mode = TRAFFIC_FIXED;
    fixed_index = held_a;
    core_cycles(16);
    wait_idle(1);

    // the wait field holds its value once the command is done, and restarts at the next issue
    reg_read(ADDR_STATUS, held_status);
    core_cycles(100);
    reg_read(ADDR_STATUS, first_status);
    if (first_status[31:16] != held_status[31:16] || held_status[31:16] < second_status[31:16]) begin
      fail($sformatf("wait field %0d then %0d after the command was done, %0d while it was held off",
                     held_status[31:16], first_status[31:16], second_status[31:16]));
    end
    start_cycle = core_cycle;
    neighbor_command(held_a ^ (100 << 3), OP_READ, 1'b0);
    reg_read(ADDR_STATUS, first_status);
    if (first_status[31:16] == 0 || first_status[31:16] > core_cycle - start_cycle) begin
      fail($sformatf("wait field %0d for a read command issued within the last %0d cycles", first_status[31:16],
                     core_cycle - start_cycle));
    end
    index_pool.push_back(held_a ^ (100 << 3));
    read_neighbor_row(held_a ^ (100 << 3));

    // two rows of one interface memory in every cycle hold an interface write off
    quiesce();
    write_interface(10'h011, {16'($urandom), $urandom}, 12'($urandom), 2'd1);
    write_interface(10'h015, {16'($urandom), $urandom}, 12'($urandom), 2'd2);
    write_neighbor(held_a, random_entry(10'h011));
    write_neighbor(held_b ^ 1, random_entry(10'h015));
    stage_interface({16'($urandom), $urandom}, 12'($urandom), 2'd3);
    start_alternating(held_a, held_b ^ 1);
    core_cycles(20);
    reg_write(ADDR_IF_COMMAND, 32'h0000_0019);
    model.busy = KNOWN_HIGH;
    core_cycles(200);
    reg_check(ADDR_STATUS);
    model.busy = EITHER;
    // the lookups already in the pipeline still read the memory, then it is free
    traffic_mode = TRAFFIC_FIXED;
    fixed_index = held_a;
    core_cycles(16);
    wait_idle(1);
    read_interface_row(10'h019);

    // A read command needs one free cycle of its memory, a write-shadow a second one after its read. Lookups of
    // two rows of one shard 0 memory hold both off, then a single request elsewhere frees that memory for one
    // cycle, and only the read may finish while the alternation goes on.
    quiesce();
    held_a = (40 << 3) | 6;
    held_b = (41 << 3) | 6;
    target = (140 << 3) | 6;
    write_neighbor(held_a, random_entry(populated_egress[1]));
    write_neighbor(held_b, random_entry(populated_egress[2]));
    write_neighbor(target, random_entry(populated_egress[3]));
    for (int pass = 0; pass < 2; pass++) begin
      operation = (pass == 0) ? OP_READ : OP_WRITE_SHADOW;
      stage_neighbor(random_entry(populated_egress[4 + pass]));
      start_alternating(held_a, held_b);
      core_cycles(20);
      reg_write(ADDR_NB_COMMAND, neighbor_command_word(target, operation, 1'b0));
      model.busy = KNOWN_HIGH;
      core_cycles(60);
      reg_check(ADDR_STATUS);
      gap_index = (1 << SHARD_INDEX_BITS) | (7 << 3) | 5;
      core_cycles(60);
      if (operation == OP_READ) begin
        model.busy = EITHER;
        wait_idle(1);
        for (int word = 0; word < 4; word++) begin
          reg_check(ADDR_NB_ROW0 + 16'(word));
        end
      end else begin
        reg_check(ADDR_STATUS);
        model.busy = EITHER;
      end
      traffic_mode = TRAFFIC_FIXED;
      fixed_index = held_a;
      core_cycles(16);
      wait_idle(1);
    end
    index_pool.push_back(target);
    read_neighbor_row(target);
    quiesce();
    check_counters();
  endtask

  // Rules: neighbor parity miss, shadow parity ignored, interface parity miss, vote hit, counters, counter clear
  task automatic test_errors();
    int bad_parity;
    int bad_shadow;
    int bad_interface;
    int invalid_entry;
    int voted;
    int bad_egress;
    bit copy;
    start_up();
    populate(12, 4);
    bad_parity = (0 << SHARD_INDEX_BITS) | (77 << 3) | 1;
    bad_shadow = (1 << SHARD_INDEX_BITS) | (78 << 3) | 2;
    bad_interface = (2 << SHARD_INDEX_BITS) | (79 << 3) | 4;
    invalid_entry = (3 << SHARD_INDEX_BITS) | (80 << 3) | 5;
    voted = (3 << SHARD_INDEX_BITS) | (81 << 3) | 7;
    bad_egress = 10'h3C6;

    // neighbor parity on the active copy: miss; on the shadow copy: no effect
    reg_write(ADDR_CONTROL, 32'h1);
    stage_neighbor(random_entry(populated_egress[0]));
    copy = shadow_copy(bad_parity);
    neighbor_command(bad_parity, OP_WRITE_SHADOW, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0);
    neighbor_command(bad_parity, OP_COMMIT, copy);
    write_neighbor(bad_shadow, random_entry(populated_egress[1]));
    reg_write(ADDR_CONTROL, 32'h1);
    stage_neighbor(random_entry(populated_egress[1]));
    neighbor_command(bad_shadow, OP_WRITE_SHADOW, 1'b0);

    // interface parity: miss for a valid entry, not read for an invalid one
    stage_interface({16'($urandom), $urandom}, 12'($urandom), 2'd1);
    interface_command(bad_egress, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0);
    write_neighbor(bad_interface, random_entry(bad_egress));
    write_neighbor(invalid_entry, make_entry({16'($urandom), $urandom}, 10'(bad_egress), 1'b0, 1'b0, 1'b0));

    // one active-bit copy flipped: hit with the majority copy, error counted
    write_neighbor(voted, random_entry(populated_egress[2]));
    stage_neighbor(random_entry(populated_egress[3]));
    copy = shadow_copy(voted);
    neighbor_command(voted, OP_WRITE_SHADOW, 1'b0);
    reg_write(ADDR_CONTROL, 32'h2);
    reg_check(ADDR_CONTROL);
    neighbor_command(voted, OP_COMMIT, copy);
    reg_write(ADDR_CONTROL, 32'h0);
    read_neighbor_row(bad_parity);
    read_neighbor_row(bad_shadow);
    read_neighbor_row(voted);
    read_interface_row(bad_egress);

    // lookups of all of them, then exact counters and their clear
    index_pool = '{bad_parity, bad_shadow, bad_interface, invalid_entry, voted, index_pool[0], index_pool[1]};
    start_traffic(100, 10);
    core_cycles(1500);
    quiesce();
    check_counters();
    if (model.count_low[COUNT_NB_ERRORS] == 0 || model.count_low[COUNT_IF_ERRORS] == 0) begin
      fail("error run counted no neighbor or no interface error");
    end
    reg_write(ADDR_CONTROL, 32'h101);
    reg_check(ADDR_CONTROL);
    check_counters();
    reg_write(ADDR_CONTROL, 32'h100);
    reg_check(ADDR_CONTROL);
    check_counters();

    // clears under traffic with errors and drops: an event in the cycle of the clear is not counted, which the
    // ports show only as far as the window between the write's request and its acknowledge
    start_traffic(100, 10);
    rogue_percent = 30;
    for (int i = 0; i < 4; i++) begin
      core_cycles(60 + random_below(60));
      reg_write(ADDR_CONTROL, 32'h100);
    end
    core_cycles(100);
    quiesce();
    check_counters();

    // a second vote error with the other copy, then a write-shadow that must take the minority side
    reg_write(ADDR_CONTROL, 32'h2);
    neighbor_command(voted, OP_COMMIT, shadow_copy(voted));
    reg_write(ADDR_CONTROL, 32'h0);
    stage_neighbor(random_entry(populated_egress[1]));
    neighbor_command(voted, OP_WRITE_SHADOW, 1'b0);
    read_neighbor_row(voted);
    start_traffic(100, 0);
    core_cycles(500);
    quiesce();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // reset sweeps: one access raised, a reset asserted a given number of core cycles later

  longint sweep_ack_cycle;
  bit sweep_acked;
  bit [31:0] sweep_rdata;
  int outcome_first = 0;
  int outcome_second = 0;

  function automatic void report_outcomes(string sweep, string first, string second);
    $display("%s: %0d %s, %0d %s", sweep, outcome_first, first, outcome_second, second);
    outcome_first = 0;
    outcome_second = 0;
  endfunction

  task automatic raw_access(bit write, bit [15:0] address, bit [31:0] data);
    longint raise_cycle;
    access(write, address, data, 1'b0, 1'b0, sweep_rdata, sweep_acked, raise_cycle, sweep_ack_cycle);
  endtask

  // the length of one access in core cycles, measured on an idle port
  int access_cycles = 60;

  task automatic measure_access();
    bit [31:0] rdata;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    longint start;
    access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
    start = core_cycle;
    access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
    access_cycles = int'(core_cycle - raise_cycle) + 4;
    $display("one management access takes %0d core cycles", access_cycles);
  endtask

  // core reset k cycles into a command write; outcome: performed once after the reset, or (when acknowledged
  // before the reset was released) wiped by it
  task automatic core_reset_in_command(int offset, bit [1:0] operation);
    bit [31:0] command;
    bit [31:0] readback;
    bit performed;
    longint reset_cycle;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    int row;
    row = (1 << SHARD_INDEX_BITS) | (33 << 3) | 2;
    write_neighbor(row, random_entry(10'h055));
    stage_neighbor(random_entry(10'h056));
    command = neighbor_command_word(row, operation, operation == OP_COMMIT);
    fork
      raw_access(1'b1, ADDR_NB_COMMAND, command);
      begin
        core_cycles(offset);
        core_reset_request = 32;
      end
    join
    wait (core_reset_request == 0);
    reset_cycle = core_reset_start;
    wait_clear_done();
    access(1'b0, ADDR_NB_COMMAND, 32'd0, 1'b0, 1'b0, readback, acked, raise_cycle, ack_cycle);
    performed = (readback == command);
    outcome_first += performed;
    outcome_second += !performed;
    if (!performed && readback != 0) begin
      fail($sformatf("command register %h after a core reset, expected 0 or %h", readback, command));
    end
    if (!sweep_acked) begin
      fail($sformatf("command write not acknowledged across a core reset (offset %0d)", offset));
    end else if (sweep_ack_cycle > core_release_cycle && !performed) begin
      fail($sformatf("command acknowledged after the core reset (offset %0d) but not performed", offset));
    end
    // an acknowledge seen before the release can only come from an access performed before the reset
    if (sweep_acked && sweep_ack_cycle <= core_release_cycle && performed) begin
      fail($sformatf("command acknowledged in cycle %0d, before the core reset ended in cycle %0d (offset %0d), %s",
                     sweep_ack_cycle, core_release_cycle, offset, "and performed again"));
    end
    if (performed) begin
      model.busy = EITHER;
      model.nb_command = command;
      model.command_is_interface = 1'b0;
      model.command_writes = 1'b0;
      model.set_neighbor_row(row, operation == OP_COMMIT ? commit(128'd0, 1'b1, 1'b0) : 128'd0);
    end
    wait_idle(4);
    reg_check(ADDR_STATUS);
    read_neighbor_row(row);
  endtask

  // core reset k cycles into a write of 1 to both W1C bits of STATUS: performed before the reset or after it,
  // core_reset_seen reads 1 once the reset is over
  task automatic core_reset_in_status_write(int offset);
    fork
      raw_access(1'b1, ADDR_STATUS, 32'h0000_0014);
      begin
        core_cycles(offset);
        core_reset_request = 32;
      end
    join
    wait (core_reset_request == 0);
    outcome_first += sweep_acked && sweep_ack_cycle > core_release_cycle;
    outcome_second += !(sweep_acked && sweep_ack_cycle > core_release_cycle);
    wait_clear_done();
    reg_check(ADDR_STATUS);
  endtask

  // core reset k cycles into a read: the value before the reset, or the reset value if performed after it
  task automatic core_reset_in_read(int offset, bit [15:0] address, bit [31:0] previous_value);
    longint reset_cycle;
    fork
      raw_access(1'b0, address, 32'd0);
      begin
        core_cycles(offset);
        core_reset_request = 32;
      end
    join
    wait (core_reset_request == 0);
    reset_cycle = core_reset_start;
    if (!sweep_acked) begin
      fail("read not acknowledged across a core reset");
    end else if (sweep_ack_cycle < core_release_cycle) begin
      outcome_first++;
      if (sweep_rdata != previous_value) begin
        fail($sformatf("read of %h acknowledged in the core reset (offset %0d) returned %h, expected %h", address,
                       offset, sweep_rdata, previous_value));
      end
    end else if (sweep_ack_cycle > core_release_cycle) begin
      outcome_second++;
      if (sweep_rdata != 0) begin
        fail($sformatf("read of %h acknowledged after the core reset (offset %0d) returned %h, expected 0", address,
                       offset, sweep_rdata));
      end
    end else if (sweep_rdata != previous_value && sweep_rdata != 0) begin
      fail($sformatf("read of %h across a core reset returned %h", address, sweep_rdata));
    end
    wait_clear_done();
  endtask

  // management reset k cycles into a write: performed once or not at all; then an access in the first cycle
  task automatic mgmt_reset_in_write(int offset, bit [15:0] address, bit [31:0] value);
    bit [31:0] previous_value;
    bit [31:0] after;
    bit [31:0] known;
    bit write_acked;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    model.register_read(address, previous_value, known);
    fork
      raw_access(1'b1, address, value);
      begin
        core_cycles(offset);
        mgmt_reset_request = 1'b1;
      end
    join
    write_acked = sweep_acked;
    wait (mgmt_reset_request == 1'b0);
    // first cycle after the release: the access task raises at the next management edge
    access(1'b0, address, 32'd0, 1'b0, 1'b0, after, acked, raise_cycle, ack_cycle);
    if (after != value && after != previous_value) begin
      fail($sformatf("register %h is %h after a management reset in its write (offset %0d), expected %h or %h",
                     address, after, offset, previous_value, value));
    end
    outcome_first += (after == value);
    outcome_second += (after != value);
    if (write_acked && after != value) begin
      fail($sformatf("write to %h acknowledged but lost (offset %0d)", address, offset));
    end
    model.register_write(address, after, core_cycle);
  endtask

  // management reset k cycles into a commit that flips the active copy
  task automatic mgmt_reset_in_commit(int offset, int row);
    bit [31:0] command;
    bit [31:0] readback;
    bit copy;
    bit [31:0] previous_command;
    bit write_acked;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    copy = shadow_copy(row);
    previous_command = model.nb_command;
    command = neighbor_command_word(row, OP_COMMIT, copy);
    fork
      raw_access(1'b1, ADDR_NB_COMMAND, command);
      begin
        core_cycles(offset);
        mgmt_reset_request = 1'b1;
      end
    join
    write_acked = sweep_acked;
    wait (mgmt_reset_request == 1'b0);
    access(1'b0, ADDR_NB_COMMAND, 32'd0, 1'b0, 1'b0, readback, acked, raise_cycle, ack_cycle);
    if (readback != command && readback != previous_command) begin
      fail($sformatf("command register %h after a management reset (offset %0d), expected %h or %h", readback, offset,
                     previous_command, command));
    end
    outcome_first += (readback == command);
    outcome_second += (readback != command);
    if (write_acked && readback != command) begin
      fail($sformatf("commit acknowledged but not performed (offset %0d)", offset));
    end
    if (readback == command) begin
      model.nb_command = command;
      model.set_neighbor_row(row, commit(model.neighbor_row(row), copy, 1'b0));
      model.busy = EITHER;
      model.command_writes = 1'b0;
    end
    wait_idle(4);
    read_neighbor_row(row);
  endtask

  // Rules: core reset mid-traffic at minimum length, lookups ended, header cleared, clear drops, access in
  // the first cycle after, command waits for the clear, reset in each cycle of a write-shadow and a commit,
  // core_reset_seen
  task automatic test_core_reset();
    bit [31:0] status;
    int row;
    int egresses[$];
    start_up();
    populate(16, 4);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);

    // Every row of both tables reads zero after a core reset. Each memory holds a row and its complement
    // before it, so that every row address bit of the clear is 1 for one of them and 0 for the other.
    fill_complement_rows(egresses);
    core_reset(32);
    wait_clear_done();
    sweep_count = 0;
    traffic_mode = TRAFFIC_SWEEP;
    traffic_rate = 100;
    traffic_on = 1'b1;
    wait (sweep_count >= (1 << INDEX_BITS));
    quiesce();
    index_pool.delete();
    foreach (egresses[i]) begin
      row = pool_index(i);
      write_neighbor(row, random_entry(egresses[i]));
      index_pool.push_back(row);
    end
    start_traffic(100, 0);
    core_cycles(200);
    quiesce();
    check_counters();
    index_pool.delete();
    populate(16, 4);

    // mid-traffic at the minimum length: lookups in flight end, header and miss clear, clear drops counted
    for (int i = 0; i < 3; i++) begin
      start_traffic(100, 20);
      rogue_percent = 30;
      core_cycles(50 + random_below(40));
      core_reset(32);
      rogue_percent = 100;
      index_pool.delete();
      // access in the first management cycle after the release
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CLEAR_DONE] || !status[STATUS_CORE_RESET_SEEN] || status[31:16] != 0) begin
        fail($sformatf("status %h right after the core reset", status));
      end
      wait_clear_done();
      rogue_percent = 0;
      core_cycles(LATENCY + 4);
      traffic_on = 1'b0;
      core_cycles(LATENCY + 8);
      check_counters();
      populate(8, 2);
    end

    // reset in scan_mode: the outputs clear one cycle after the pin falls
    start_traffic(100, 20);
    core_cycles(40);
    if (!slots_running) begin
      fail("no slot strobes before the reset in scan_mode");
    end
    scan_reset = 1'b1;
    core_reset(40);
    wait_clear_done();
    core_cycles(LATENCY + 4);

    // a write to STATUS pending across a core reset leaves core_reset_seen set
    traffic_on = 1'b0;
    measure_access();
    for (int offset = 0; offset <= access_cycles; offset += 3) begin
      core_reset_in_status_write(offset);
    end
    if (outcome_first == 0) begin
      fail("no STATUS write was performed after the core reset");
    end
    report_outcomes("core reset in a STATUS write", "performed after it", "performed before it");

    // a command in the first cycle after the release waits for the clear
    row = (3 << SHARD_INDEX_BITS) | (12 << 3) | 4;
    start_traffic(100, 20);
    core_reset(32);
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(row, OP_COMMIT, 1'b1));
    wait_idle(40);
    reg_check(ADDR_STATUS);
    read_neighbor_row(row);
    index_pool.delete();
    excluded_index = (1 << SHARD_INDEX_BITS) | (33 << 3) | 2;

    // sweep over the cycles of one command write
    measure_access();
    for (int offset = 0; offset <= access_cycles; offset++) begin
      core_reset_in_command(offset, OP_WRITE_SHADOW);
    end
    report_outcomes("core reset in a write-shadow", "performed after it", "wiped by it");
    for (int offset = 0; offset <= access_cycles; offset += 2) begin
      core_reset_in_command(offset, OP_COMMIT);
    end
    report_outcomes("core reset in a commit", "performed after it", "wiped by it");
    reg_check(ADDR_STATUS);
    quiesce();
    check_counters();
  endtask

  // Rules: management reset alone at minimum length, no acknowledge in reset, read data cleared, reset in each
  // cycle of a transfer, access in the first cycle after, core_reset_seen kept, lookups unaffected
  task automatic test_mgmt_reset();
    int row;
    start_up();
    populate(12, 4);
    start_traffic(100, 20);
    rogue_percent = 10;

    // core_reset_seen survives high and low
    reg_check(ADDR_STATUS);
    mgmt_reset();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h4);
    mgmt_reset();
    reg_check(ADDR_STATUS);

    // alone, while idle
    for (int i = 0; i < 3; i++) begin
      mgmt_cycles(random_below(5));
      mgmt_reset();
      reg_check(ADDR_ID);
    end

    // each cycle of a staging write and of a commit
    measure_access();
    row = index_pool[1];
    excluded_index = row;
    for (int offset = 0; offset <= access_cycles; offset++) begin
      mgmt_reset_in_write(offset, ADDR_NB_STAGE_LO, $urandom);
    end
    report_outcomes("management reset in a staging write", "performed", "not performed");
    index_pool.delete(1);
    core_cycles(16);
    for (int offset = 0; offset <= access_cycles; offset++) begin
      mgmt_reset_in_commit(offset, row);
    end
    report_outcomes("management reset in a commit", "performed", "not performed");

    // each cycle of a read: the aborted read leaves nothing behind for the next one
    for (int offset = 0; offset <= access_cycles; offset += 2) begin
      fork
        raw_access(1'b0, ADDR_ID, 32'd0);
        begin
          core_cycles(offset);
          mgmt_reset_request = 1'b1;
        end
      join
      if (sweep_acked && sweep_rdata != ID_VALUE) begin
        fail($sformatf("ID read %h before a management reset", sweep_rdata));
      end
      wait (mgmt_reset_request == 1'b0);
      reg_check(ADDR_NB_STAGE_LO);
    end
    reg_check(ADDR_STATUS);
    quiesce();
    check_counters();
  endtask

  // Rules: core reset in each cycle of a read (staging register and counter), both resets together at minimum
  // length from a random state, every register and row reset
  task automatic test_cross_reset();
    bit [31:0] previous_value;
    bit [31:0] rdata;
    bit [31:0] staged;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    start_up();
    measure_access();

    // each cycle of a read of a staging register and of a counter
    for (int offset = 0; offset <= access_cycles; offset++) begin
      previous_value = $urandom | 32'h1;
      reg_write(ADDR_NB_STAGE_LO, previous_value);
      core_reset_in_read(offset, ADDR_NB_STAGE_LO, previous_value);
    end
    report_outcomes("core reset in a staging read", "acknowledged before the release", "acknowledged after it");
    for (int offset = 0; offset <= access_cycles; offset += 2) begin
      start_traffic(100, 100);
      core_cycles(20 + random_below(20));
      quiesce();
      reg_read(ADDR_LOOKUPS, previous_value);
      if (previous_value == 0) begin
        fail("no lookup counted before the read");
      end
      core_reset_in_read(offset, ADDR_LOOKUPS, previous_value);
    end
    report_outcomes("core reset in a counter read", "acknowledged before the release", "acknowledged after it");

    // both resets together from a random start state
    for (int i = 0; i < 6; i++) begin
      index_pool.delete();
      populated_egress.delete();
      populate(6, 2);
      reg_write(ADDR_NB_STAGE_LO, $urandom);
      reg_write(ADDR_NB_STAGE_HI, $urandom & NB_STAGE_HI_MASK);
      reg_write(ADDR_IF_STAGE_LO, $urandom);
      reg_write(ADDR_IF_STAGE_HI, $urandom & IF_STAGE_HI_MASK);
      read_neighbor_row(index_pool[0]);
      read_interface_row(populated_egress[0]);
      reg_write(ADDR_CONTROL, $urandom & CONTROL_MASK);
      reg_write(ADDR_STATUS, 32'h14);
      start_traffic(100, 20);
      rogue_percent = 20;
      if (i % 2 == 1) begin
        // a command held off behind two rows of one memory
        start_alternating(index_pool[0], index_pool[0] ^ (7 << 3));
        core_cycles(20);
        raw_access(1'b1, ADDR_NB_COMMAND, neighbor_command_word(index_pool[0] ^ (9 << 3), OP_WRITE_SHADOW, 1'b0));
      end
      staged = $urandom & NB_STAGE_HI_MASK;
      fork
        raw_access(1'b1, ADDR_NB_STAGE_HI, staged);
        begin
          core_cycles(random_below(access_cycles));
          core_reset_request = 32;
          mgmt_reset_request = 1'b1;
        end
      join
      wait (mgmt_reset_request == 1'b0);
      reg_check(ADDR_STATUS);
      wait (core_reset_request == 0);
      traffic_on = 1'b0;
      rogue_percent = 0;
      access(1'b0, ADDR_NB_STAGE_HI, 32'd0, 1'b0, 1'b0, rdata, acked, raise_cycle, ack_cycle);
      if (rdata != 0 && rdata != staged) begin
        fail($sformatf("staging register %h after both resets, expected 0 or %h", rdata, staged));
      end
      model.nb_stage_hi = rdata;
      wait_clear_done();
      for (bit [15:0] address = 16'h0000; address <= 16'h001D; address++) begin
        reg_check(address);
      end
      foreach (index_pool[j]) begin
        read_neighbor_row(index_pool[j]);
      end
      read_interface_row(populated_egress[0]);
      start_traffic(100, 0);
      core_cycles(200);
      quiesce();
      check_counters();
    end
  endtask

  // Rules: all of the above at random, with traffic, commands and register accesses mixed
  task automatic test_random();
    bit [31:0] rdata;
    int choice;
    int index;
    start_up();
    populate(20, 8);
    start_traffic(100, 20);
    for (int step = 0; step < 160; step++) begin
      choice = random_below(100);
      if (choice < 25) begin
        index = (random_below(2) == 0) ? index_pool[random_below(index_pool.size())] : random_below(1 << INDEX_BITS);
        write_neighbor(index, random_entry(populated_egress[random_below(populated_egress.size())]));
        if (!(index inside {index_pool})) begin
          index_pool.push_back(index);
        end
      end else if (choice < 35) begin
        index = index_pool[random_below(index_pool.size())];
        stage_neighbor(random_entry(random_below(1 << EGRESS_BITS)));
        choice = random_below(3);
        neighbor_command(index, 2'(choice), choice == 1 ? 1'($urandom) : 1'b0);
      end else if (choice < 45) begin
        write_interface(random_below(2) == 0 ? populated_egress[random_below(populated_egress.size())] :
                        random_below(1 << EGRESS_BITS), {16'($urandom), $urandom}, 12'($urandom), 2'($urandom));
      end else if (choice < 50) begin
        read_interface_row(random_below(1 << EGRESS_BITS));
      end else if (choice < 55) begin
        read_neighbor_row(index_pool[random_below(index_pool.size())]);
      end else if (choice < 62) begin
        reg_write(ADDR_CONTROL, random_below(4) == 0 ? $urandom & CONTROL_MASK : 32'd0);
      end else if (choice < 75) begin
        reg_check(16'(random_below(32)));
      end else if (choice < 80) begin
        case (random_below(5))
          0: reg_write(ADDR_NB_STAGE_LO, $urandom);
          1: reg_write(ADDR_NB_STAGE_HI, $urandom & NB_STAGE_HI_MASK);
          2: reg_write(ADDR_IF_STAGE_LO, $urandom);
          3: reg_write(ADDR_IF_STAGE_HI, $urandom & IF_STAGE_HI_MASK);
          default: reg_write(16'h0020 + 16'(random_below(16'hFFDF)), $urandom);
        endcase
      end else if (choice < 85) begin
        reg_write(ADDR_STATUS, $urandom & 32'h14);
      end else if (choice < 90) begin
        quiesce();
        check_counters();
        if (random_below(2) == 0) begin
          reg_write(ADDR_CONTROL, 32'h100 | (model.control & CONTROL_MASK));
          check_counters();
        end
        start_traffic(25 + random_below(76), random_below(40));
        rogue_percent = random_below(30);
      end else begin
        traffic_mode = TRAFFIC_FIXED;
        fixed_index = index_pool[random_below(index_pool.size())];
        core_cycles(50 + random_below(100));
        traffic_mode = TRAFFIC_POOL;
      end
    end
    reg_write(ADDR_CONTROL, 32'd0);
    quiesce();
    check_counters();
  endtask

  // Rules: the wait field counts a command held off for longer than 65,535 cycles up to 0xFFFF and holds there,
  // and the command completes once the lookups move
  task automatic test_wait_saturation();
    bit [31:0] status;
    bit [31:0] rdata;
    bit acked;
    longint raise_cycle;
    longint ack_cycle;
    longint issue_raise;
    longint issue_ack;
    int held_a;
    int held_b;
    int target;
    start_up();
    populate(8, 4);
    held_a = (2 << SHARD_INDEX_BITS) | (60 << MEMORY_SELECT_BITS) | 1;
    held_b = (2 << SHARD_INDEX_BITS) | (61 << MEMORY_SELECT_BITS) | 1;
    target = (2 << SHARD_INDEX_BITS) | (160 << MEMORY_SELECT_BITS) | 1;
    write_neighbor(held_a, random_entry(populated_egress[0]));
    write_neighbor(held_b, random_entry(populated_egress[1]));
    write_neighbor(target, random_entry(populated_egress[2]));
    stage_neighbor(random_entry(populated_egress[3]));
    neighbor_command(target, OP_WRITE_SHADOW, 1'b0);

    // a commit held off by lookups of two other rows of its memory in every cycle
    start_alternating(held_a, held_b);
    core_cycles(20);
    access(1'b1, ADDR_NB_COMMAND, neighbor_command_word(target, OP_COMMIT, shadow_copy(target)), 1'b1, 1'b1, rdata,
           acked, issue_raise, issue_ack);
    model.busy = KNOWN_HIGH;

    // still counting a little below the limit
    core_cycles(64000 - int'(core_cycle - issue_ack));
    access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, status, acked, raise_cycle, ack_cycle);
    if (status[31:16] + 2 < raise_cycle - issue_ack || status[31:16] > ack_cycle - issue_raise + 2) begin
      fail($sformatf("wait field %0d, expected %0d to %0d cycles since the issue", status[31:16],
                     raise_cycle - issue_ack, ack_cycle - issue_raise));
    end

    // saturated past 65,535 cycles, and held there
    core_cycles(65535 + 100 - int'(core_cycle - issue_raise));
    for (int i = 0; i < 3; i++) begin
      access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, status, acked, raise_cycle, ack_cycle);
      if (status[31:16] != 16'hFFFF) begin
        fail($sformatf("wait field %0d %0d cycles after the issue, expected 65535", status[31:16],
                       raise_cycle - issue_raise));
      end
      core_cycles(1000 + random_below(1000));
    end

    // The lookups move to one row, which the held row answers, so the memory is free from the next cycle on.
    model.busy = EITHER;
    traffic_mode = TRAFFIC_FIXED;
    fixed_index = held_a;
    core_cycles(16);
    wait_idle(1);
    access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, status, acked, raise_cycle, ack_cycle);
    if (status[31:16] != 16'hFFFF) begin
      fail($sformatf("wait field %0d once the held-off command was done, expected 65535", status[31:16]));
    end
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_NB_ROW0 + 16'(word));
    end

    // lookups see the committed copy, and the next command restarts the field
    index_pool = '{target, held_a, held_b};
    start_traffic(100, 0);
    core_cycles(200);
    quiesce();
    neighbor_command(target, OP_READ, 1'b0);
    access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, status, acked, raise_cycle, ack_cycle);
    if (status[31:16] > 200) begin
      fail($sformatf("wait field %0d after an idle read command, expected a restart from 0", status[31:16]));
    end
    check_counters();
  endtask

  // Rules of a build with fewer entries per shard than the index space: lookups beyond the table miss at the fixed
  // latency and count no error, and commands beyond it are refused with a sticky index error and reach no shard
  task automatic test_beyond_table();
    int beyond[$];
    int below[$];
    int held_a;
    int held_b;
    int target;
    bit copy;
    if (ENTRIES_PER_SHARD >= (1 << SHARD_INDEX_BITS)) begin
      fail($sformatf("test=beyond_table needs fewer than %0d entries per shard, this build has %0d",
                     1 << SHARD_INDEX_BITS, ENTRIES_PER_SHARD));
      return;
    end
    start_up();
    reg_check(ADDR_PARAMS);
    populate(2 * SHARDS * MEMORIES_PER_SHARD, 8);

    // Four indices beyond the table in every shard, each with an entry at the in-range index of the same memory
    // and row bits, which a missing range check would serve or overwrite.
    for (int shard = 0; shard < SHARDS; shard++) begin
      beyond.push_back((shard << SHARD_INDEX_BITS) + ENTRIES_PER_SHARD);
      beyond.push_back((shard << SHARD_INDEX_BITS) + ENTRIES_PER_SHARD + 256);
      beyond.push_back((shard << SHARD_INDEX_BITS) + ENTRIES_PER_SHARD + random_below(ENTRIES_PER_SHARD));
      beyond.push_back((shard << SHARD_INDEX_BITS) + (1 << SHARD_INDEX_BITS) - 1);
    end
    foreach (beyond[i]) begin
      below.push_back(beyond[i] - ENTRIES_PER_SHARD);
      write_neighbor(below[i], random_entry(populated_egress[i % populated_egress.size()]));
    end

    // one of them with bad parity in its active copy, a miss that counts an error
    reg_write(ADDR_CONTROL, 32'h1);
    stage_neighbor(random_entry(populated_egress[0]));
    copy = shadow_copy(below[5]);
    neighbor_command(below[5], OP_WRITE_SHADOW, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0);
    neighbor_command(below[5], OP_COMMIT, copy);

    // lookups of both kinds from every pipe, and random ones over the whole index range
    index_pool.delete();
    foreach (beyond[i]) begin
      index_pool.push_back(beyond[i]);
      index_pool.push_back(below[i]);
    end
    start_traffic(100, 10);
    core_cycles(2000);
    quiesce();
    check_counters();
    check_pairs();
    check_beyond_pairs();

    // every operation beyond the table, under traffic: refused, the error set, command registers and rows kept
    start_traffic(100, 10);
    foreach (beyond[i]) begin
      stage_neighbor(random_entry(populated_egress[i % populated_egress.size()]));
      reg_write(ADDR_NB_COMMAND, neighbor_command_word(beyond[i], 2'(i % 4), 1'(i / 4)));
      reg_check(ADDR_STATUS);
      reg_check(ADDR_NB_COMMAND);
    end
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_NB_ROW0 + 16'(word));
    end
    foreach (below[i]) begin
      read_neighbor_row(below[i]);
    end

    // the error stays through the other W1C bits, a write of 0 and in-range commands, and a write of 1 clears it
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_check(ADDR_STATUS);
    write_neighbor(below[0], random_entry(populated_egress[1]));
    read_neighbor_row(below[0]);
    write_interface(populated_egress[0], {16'($urandom), $urandom}, 12'($urandom), 2'd2);
    read_interface_row(populated_egress[0]);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_check(ADDR_STATUS);
    core_cycles(100);
    reg_check(ADDR_STATUS);

    // beyond the table while a command waits behind lookups of two rows of its memory: overrun and index error
    held_a = (1 << SHARD_INDEX_BITS) | (40 << MEMORY_SELECT_BITS) | 2;
    held_b = (1 << SHARD_INDEX_BITS) | (41 << MEMORY_SELECT_BITS) | 2;
    target = (1 << SHARD_INDEX_BITS) | (140 << MEMORY_SELECT_BITS) | 2;
    write_neighbor(held_a, random_entry(populated_egress[2]));
    write_neighbor(held_b, random_entry(populated_egress[3]));
    quiesce();
    start_alternating(held_a, held_b);
    core_cycles(20);
    stage_neighbor(random_entry(populated_egress[4]));
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(target, OP_WRITE_SHADOW, 1'b0));
    model.busy = KNOWN_HIGH;
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(target + ENTRIES_PER_SHARD, OP_COMMIT, 1'b1));
    reg_check(ADDR_STATUS);
    reg_check(ADDR_NB_COMMAND);
    model.busy = EITHER;
    start_traffic(100, 5);
    wait_idle(4);
    read_neighbor_row(target);
    reg_write(ADDR_STATUS, 32'h0000_0018);
    reg_check(ADDR_STATUS);

    // every index once: in-range rows as the model holds them, misses beyond the table
    quiesce();
    sweep_next = 0;
    sweep_count = 0;
    traffic_mode = TRAFFIC_SWEEP;
    traffic_rate = 100;
    traffic_on = 1'b1;
    wait (sweep_count >= (1 << INDEX_BITS));
    quiesce();
    check_counters();

    // a core reset clears the error
    reg_write(ADDR_NB_COMMAND, neighbor_command_word(beyond[3], OP_READ, 1'b0));
    reg_check(ADDR_STATUS);
    core_reset(32);
    wait_clear_done();
    reg_check(ADDR_STATUS);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  initial begin
    model = new();
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        count_history[i][k] = 0;
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SHARDS; s++) begin
        pair_seen[p][s] = 1'b0;
        beyond_pair_seen[p][s] = 1'b0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    core_reset_length = 40;
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "commands": test_commands();
      "hotspot": test_hotspot();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "cross_reset": test_cross_reset();
      "random": test_random();
      "wait_saturation": test_wait_saturation();
      "beyond_table": test_beyond_table();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("responses checked %0d (%0d hits, %0d misses), lookups accepted %0d, cycles %0d", responses_checked,
             hits_seen, misses_seen, accepted_total, core_cycle);
    if (responses_checked == 0) begin
      fail("no response was checked");
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not finish");
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
