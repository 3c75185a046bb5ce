// Reference model of the neighbor rewrite table as seen at the pipe and management ports
package nrt_model_pkg;

  import nrt_pkg::*;

  // register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_PARAMS = 16'h0001;
  localparam bit [15:0] ADDR_CONTROL = 16'h0002;
  localparam bit [15:0] ADDR_STATUS = 16'h0003;
  localparam bit [15:0] ADDR_LOOKUPS = 16'h0004;
  localparam bit [15:0] ADDR_MISSES = 16'h0005;
  localparam bit [15:0] ADDR_NB_ERRORS = 16'h0006;
  localparam bit [15:0] ADDR_IF_ERRORS = 16'h0007;
  localparam bit [15:0] ADDR_DROPS = 16'h0008;
  localparam bit [15:0] ADDR_NB_STAGE_LO = 16'h0010;
  localparam bit [15:0] ADDR_NB_STAGE_HI = 16'h0011;
  localparam bit [15:0] ADDR_NB_COMMAND = 16'h0012;
  localparam bit [15:0] ADDR_NB_ROW0 = 16'h0014;
  localparam bit [15:0] ADDR_IF_STAGE_LO = 16'h0018;
  localparam bit [15:0] ADDR_IF_STAGE_HI = 16'h0019;
  localparam bit [15:0] ADDR_IF_COMMAND = 16'h001A;
  localparam bit [15:0] ADDR_IF_ROW0 = 16'h001C;

  localparam bit [31:0] ID_VALUE = 32'h4E52_5401;
  localparam bit [31:0] PARAMS_VALUE = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};

  // defined bits of the writable registers
  localparam bit [31:0] CONTROL_MASK = 32'h0000_0003;
  localparam bit [31:0] NB_STAGE_HI_MASK = 32'h1FFF_FFFF;
  localparam bit [31:0] IF_STAGE_HI_MASK = 32'h3FFF_FFFF;
  localparam bit [31:0] NB_COMMAND_MASK = 32'h0013_1FFF;
  localparam bit [31:0] IF_COMMAND_MASK = 32'h0001_03FF;

  // status fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CLEAR_DONE = 1;
  localparam int STATUS_CORE_RESET_SEEN = 2;
  localparam int STATUS_INDEX_ERROR = 3;
  localparam int STATUS_OVERRUN = 4;

  // counter numbers
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_NB_ERRORS = 2;
  localparam int COUNT_IF_ERRORS = 3;
  localparam int COUNT_DROPS = 4;
  localparam int COUNTERS = 5;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint ALWAYS = -64'sh3FFF_FFFF_FFFF_FFFF;

  // knowledge of a status bit at the core: known low, known high, either
  typedef enum int {KNOWN_LOW, KNOWN_HIGH, EITHER} knowledge_t;

  // One content of a table row. A version written by a command is seen by no lookup requested before
  // first_cycle, and every lookup requested at or after last_cycle sees it or a later version.
  typedef struct {
    bit [127:0] value;
    longint first_cycle;
    longint last_cycle;
  } version_t;

  typedef struct {
    bit [127:0] header;
    bit miss;
    bit nb_error;
    bit if_error;
    int nb_version;
    int if_version;
    int if_egress;
  } outcome_t;

  // A build with fewer entries per shard than the index space leaves the high rows of every shard out.
  function automatic bit in_table(int index);
    return (index % (1 << SHARD_INDEX_BITS)) < ENTRIES_PER_SHARD;
  endfunction

  // entry and row helpers
  function automatic bit [60:0] make_entry(bit [47:0] dmac, bit [9:0] egress, bit dei, bit untagged, bit valid);
    return {dmac, egress, dei, untagged, valid};
  endfunction

  function automatic bit [63:0] make_interface_row(bit [47:0] smac, bit [11:0] vlan, bit [1:0] tagmode, bit inject);
    bit [61:0] body;
    body = {tagmode, vlan, smac};
    return {1'b0, ^body ^ inject, body};
  endfunction

  function automatic bit majority(bit [2:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
  endfunction

  function automatic bit [127:0] write_shadow(bit [127:0] row, bit [60:0] entry, bit inject);
    bit [61:0] copy;
    bit [127:0] result;
    copy = {^entry ^ inject, entry};
    result = row;
    if (majority(row[126:124])) begin
      result[61:0] = copy;
    end else begin
      result[123:62] = copy;
    end
    return result;
  endfunction

  function automatic bit [127:0] commit(bit [127:0] row, bit copy, bit inject);
    bit [127:0] result;
    result = row;
    result[126:124] = {copy, copy, copy ^ inject};
    return result;
  endfunction

  // header for one neighbor row and the interface row that its entry names
  function automatic outcome_t assemble(bit [127:0] row, bit [63:0] interface_row);
    outcome_t outcome;
    bit active;
    bit [61:0] copy;
    bit [60:0] entry;
    bit [15:0] tpid;
    bit [11:0] vid;
    bit [31:0] tag;
    outcome = '{header: '0, miss: 1'b1, nb_error: 1'b0, if_error: 1'b0, nb_version: 0, if_version: 0, if_egress: -1};
    active = majority(row[126:124]);
    copy = active ? row[123:62] : row[61:0];
    entry = copy[60:0];
    outcome.nb_error = (^copy != 1'b0) || (row[126:124] != 3'b000 && row[126:124] != 3'b111);
    if (!entry[0] || ^copy != 1'b0) begin
      return outcome;
    end
    outcome.if_egress = int'(entry[12:3]);
    if (^interface_row[62:0] != 1'b0) begin
      outcome.if_error = 1'b1;
      return outcome;
    end
    tpid = (interface_row[61:60] == 2'd2) ? 16'h88A8 : 16'h8100;
    vid = (interface_row[61:60] == 2'd3) ? 12'd0 : interface_row[59:48];
    tag = {tpid, 3'b000, entry[2], vid};
    if (interface_row[61:60] == 2'd0 || entry[1]) begin
      tag = '0;
    end
    outcome.header = {entry[60:13], interface_row[47:0], tag};
    outcome.miss = 1'b0;
    return outcome;
  endfunction

  class nrt_model;

    // tables: one row per index and per egress
    version_t neighbor_rows[1 << INDEX_BITS][$];
    version_t interface_rows[1 << EGRESS_BITS][$];

    // registers
    bit [31:0] control;
    bit [31:0] nb_stage_lo;
    bit [31:0] nb_stage_hi;
    bit [31:0] if_stage_lo;
    bit [31:0] if_stage_hi;
    bit [31:0] nb_command;
    bit [31:0] if_command;
    bit [127:0] nb_row_read;
    bit [63:0] if_row_read;
    bit core_reset_seen;
    bit index_error;
    bit overrun;

    // counters as the range that the observed history allows
    longint count_low[COUNTERS];
    longint count_high[COUNTERS];

    // command in progress: busy at the core, and the version it adds
    knowledge_t busy;
    knowledge_t clear_done;
    bit command_is_interface;
    int command_row;
    bit command_writes;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int i = 0; i < (1 << INDEX_BITS); i++) begin
        neighbor_rows[i].delete();
        neighbor_rows[i].push_back('{value: '0, first_cycle: ALWAYS, last_cycle: ALWAYS});
      end
      for (int i = 0; i < (1 << EGRESS_BITS); i++) begin
        interface_rows[i].delete();
        interface_rows[i].push_back('{value: '0, first_cycle: ALWAYS, last_cycle: ALWAYS});
      end
      control = '0;
      nb_stage_lo = '0;
      nb_stage_hi = '0;
      if_stage_lo = '0;
      if_stage_hi = '0;
      nb_command = '0;
      if_command = '0;
      nb_row_read = '0;
      if_row_read = '0;
      core_reset_seen = 1'b1;
      index_error = 1'b0;
      overrun = 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      busy = KNOWN_LOW;
      clear_done = KNOWN_LOW;
      command_is_interface = 1'b0;
      command_row = 0;
      command_writes = 1'b0;
    endfunction

    // current contents, as the next command will read them
    function bit [127:0] neighbor_row(int index);
      return neighbor_rows[index][$].value;
    endfunction

    function bit [63:0] interface_row(int egress);
      return interface_rows[egress][$].value[63:0];
    endfunction

    function bit [60:0] staged_entry();
      return {nb_stage_hi[15:0], nb_stage_lo, nb_stage_hi[25:16], nb_stage_hi[28:26]};
    endfunction

    // Force a row to a value that the bench observed, with no uncertainty left.
    function void set_neighbor_row(int index, bit [127:0] value);
      neighbor_rows[index].delete();
      neighbor_rows[index].push_back('{value: value, first_cycle: ALWAYS, last_cycle: ALWAYS});
    endfunction

    function void add_version(ref version_t history[$], input bit [127:0] value, input longint cycle);
      history.push_back('{value: value, first_cycle: cycle - 8, last_cycle: NEVER});
    endfunction

    // drop versions that no lookup still in flight can see
    function void prune(ref version_t history[$], input longint cycle);
      while (history.size() > 1 && history[1].last_cycle < cycle - 32) begin
        void'(history.pop_front());
      end
    endfunction

    // the register write as the core performs it; cycle is the core cycle in which the request was raised
    function void register_write(bit [15:0] address, bit [31:0] data, longint cycle);
      case (address)
        ADDR_CONTROL: begin
          control = data & CONTROL_MASK;
          if (data[8]) begin
            for (int i = 0; i < COUNTERS; i++) begin
              count_low[i] = 0;
              count_high[i] = 0;
            end
          end
        end
        ADDR_STATUS: begin
          if (data[STATUS_CORE_RESET_SEEN]) begin
            core_reset_seen = 1'b0;
          end
          if (data[STATUS_INDEX_ERROR]) begin
            index_error = 1'b0;
          end
          if (data[STATUS_OVERRUN]) begin
            overrun = 1'b0;
          end
        end
        ADDR_NB_STAGE_LO: nb_stage_lo = data;
        ADDR_NB_STAGE_HI: nb_stage_hi = data & NB_STAGE_HI_MASK;
        ADDR_IF_STAGE_LO: if_stage_lo = data;
        ADDR_IF_STAGE_HI: if_stage_hi = data & IF_STAGE_HI_MASK;
        ADDR_NB_COMMAND: begin
          // an index beyond the table is refused, busy or not
          if (!in_table(int'(data[12:0]))) begin
            index_error = 1'b1;
          end
          if (busy == KNOWN_HIGH) begin
            overrun = 1'b1;
          end else if (in_table(int'(data[12:0]))) begin
            issue_neighbor(data, cycle);
          end
        end
        ADDR_IF_COMMAND: begin
          if (busy == KNOWN_HIGH) begin
            overrun = 1'b1;
          end else begin
            issue_interface(data, cycle);
          end
        end
        default: ;
      endcase
    endfunction

    function void issue_neighbor(bit [31:0] data, longint cycle);
      int index;
      bit [1:0] operation;
      bit [127:0] row;
      bit [127:0] result;
      nb_command = data & NB_COMMAND_MASK;
      index = int'(data[12:0]);
      operation = data[17:16];
      row = neighbor_row(index);
      nb_row_read = row;
      result = row;
      case (operation)
        OP_WRITE_SHADOW: result = write_shadow(row, staged_entry(), control[0]);
        OP_COMMIT: result = commit(row, data[20], control[1]);
        default: ;
      endcase
      command_is_interface = 1'b0;
      command_row = index;
      command_writes = (operation == OP_WRITE_SHADOW || operation == OP_COMMIT);
      if (command_writes) begin
        prune(neighbor_rows[index], cycle);
        add_version(neighbor_rows[index], result, cycle);
      end
      busy = EITHER;
    endfunction

    function void issue_interface(bit [31:0] data, longint cycle);
      int egress;
      bit [63:0] result;
      if_command = data & IF_COMMAND_MASK;
      egress = int'(data[9:0]);
      command_is_interface = 1'b1;
      command_row = egress;
      command_writes = !data[16];
      if (data[16]) begin
        if_row_read = interface_row(egress);
      end else begin
        result = make_interface_row({if_stage_hi[15:0], if_stage_lo}, if_stage_hi[27:16], if_stage_hi[29:28],
                                    control[0]);
        prune(interface_rows[egress], cycle);
        add_version(interface_rows[egress], {64'd0, result}, cycle);
      end
      busy = EITHER;
    endfunction

    // The bench saw busy low in a status read acknowledged in this cycle.
    function void command_done(longint cycle);
      if (busy != KNOWN_LOW && command_writes) begin
        if (command_is_interface) begin
          if (interface_rows[command_row][$].last_cycle > cycle) begin
            interface_rows[command_row][$].last_cycle = cycle;
          end
        end else begin
          if (neighbor_rows[command_row][$].last_cycle > cycle) begin
            neighbor_rows[command_row][$].last_cycle = cycle;
          end
        end
      end
      busy = KNOWN_LOW;
      command_writes = 1'b0;
    endfunction

    // expected read data and the bits that are known
    function void register_read(bit [15:0] address, output bit [31:0] value, output bit [31:0] known);
      value = '0;
      known = '1;
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_PARAMS: value = PARAMS_VALUE;
        ADDR_CONTROL: value = control;
        ADDR_STATUS: begin
          value[STATUS_BUSY] = (busy == KNOWN_HIGH);
          known[STATUS_BUSY] = (busy != EITHER);
          value[STATUS_CLEAR_DONE] = (clear_done == KNOWN_HIGH);
          known[STATUS_CLEAR_DONE] = (clear_done != EITHER);
          value[STATUS_CORE_RESET_SEEN] = core_reset_seen;
          value[STATUS_INDEX_ERROR] = index_error;
          value[STATUS_OVERRUN] = overrun;
          known[31:16] = '0;
        end
        ADDR_LOOKUPS, ADDR_MISSES, ADDR_NB_ERRORS, ADDR_IF_ERRORS, ADDR_DROPS: begin
          // the bench checks counters against their range
          known = '0;
        end
        ADDR_NB_STAGE_LO: value = nb_stage_lo;
        ADDR_NB_STAGE_HI: value = nb_stage_hi;
        ADDR_NB_COMMAND: value = nb_command;
        16'h0014, 16'h0015, 16'h0016, 16'h0017: value = nb_row_read[32 * (address - ADDR_NB_ROW0) +: 32];
        ADDR_IF_STAGE_LO: value = if_stage_lo;
        ADDR_IF_STAGE_HI: value = if_stage_hi;
        ADDR_IF_COMMAND: value = if_command;
        16'h001C, 16'h001D: value = if_row_read[32 * (address - ADDR_IF_ROW0) +: 32];
        default: value = '0;
      endcase
    endfunction

    function bit is_counter(bit [15:0] address);
      return address >= ADDR_LOOKUPS && address <= ADDR_DROPS;
    endfunction

    function void count(int counter, bit certain);
      count_high[counter]++;
      if (certain) begin
        count_low[counter]++;
      end
    endfunction

    // Pin a counter to a value read while nothing was in flight.
    function void settle_counter(int counter, longint value);
      count_low[counter] = value;
      count_high[counter] = value;
    endfunction

    // Every outcome allowed for a lookup of this index requested in this cycle.
    function void lookup_outcomes(int index, longint cycle, ref outcome_t outcomes[$]);
      outcome_t outcome;
      outcomes.delete();
      if (!in_table(index)) begin
        outcomes.push_back('{header: '0, miss: 1'b1, nb_error: 1'b0, if_error: 1'b0, nb_version: 0, if_version: 0,
                             if_egress: -1});
        return;
      end
      for (int n = 0; n < neighbor_rows[index].size(); n++) begin
        if (!visible(neighbor_rows[index], n, cycle)) begin
          continue;
        end
        outcome = assemble(neighbor_rows[index][n].value, 64'd0);
        if (outcome.if_egress < 0) begin
          outcome.nb_version = n;
          outcomes.push_back(outcome);
          continue;
        end
        for (int i = 0; i < interface_rows[outcome.if_egress].size(); i++) begin
          if (!visible(interface_rows[outcome.if_egress], i, cycle)) begin
            continue;
          end
          outcome = assemble(neighbor_rows[index][n].value, interface_rows[outcome.if_egress][i].value[63:0]);
          outcome.nb_version = n;
          outcome.if_version = i;
          outcomes.push_back(outcome);
        end
      end
    endfunction

    function bit visible(ref version_t history[$], input int n, input longint cycle);
      if (n > 0 && cycle < history[n].first_cycle) begin
        return 1'b0;
      end
      if (n + 1 < history.size() && cycle >= history[n + 1].last_cycle) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A lookup requested in this cycle saw versions low to high: no later lookup sees an older one,
    // and no earlier lookup saw a newer one.
    function void observed(int index, int egress, int nb_low, int nb_high, int if_low, int if_high, longint cycle);
      narrow(neighbor_rows[index], nb_low, nb_high, cycle);
      if (egress >= 0) begin
        narrow(interface_rows[egress], if_low, if_high, cycle);
      end
    endfunction

    function void narrow(ref version_t history[$], input int low, input int high, input longint cycle);
      if (low > 0 && history[low].last_cycle > cycle) begin
        history[low].last_cycle = cycle;
      end
      if (high + 1 < history.size() && history[high + 1].first_cycle <= cycle) begin
        history[high + 1].first_cycle = cycle + 1;
      end
    endfunction

  endclass

endpackage
