// Register block in clk_core, served by the management bridge one access at a time.
// It holds control, status, the error counters and the staging registers, decides whether a command
// register write issues a command or is refused as an overrun (or, in a build of fewer than 2,048
// entries per shard, for an index beyond the table), and returns the addressed register's value for
// the bridge's read data hold register. A write that was pending across a core reset takes
// effect as usual, except that it cannot clear core_reset_seen.
module nrt_registers
  import nrt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // access from the bridge
  input  logic                   access,
  input  logic                   access_write,
  input  logic [15:0]            access_addr,
  input  logic [31:0]            access_wdata,
  input  logic                   access_deferred,
  output logic [31:0]            read_value,

  // status and events
  input  logic                   clear_done,
  input  logic                   lookup_step,
  input  logic                   miss_step,
  input  logic                   nb_error_step,
  input  logic                   if_error_step,
  input  logic [2:0]             drop_step,

  // command engine
  input  logic                   busy,
  input  logic [15:0]            wait_cycles,
  input  logic [INDEX_BITS-1:0]  nb_index,
  input  logic [1:0]             nb_op,
  input  logic                   nb_copy,
  input  logic [NB_ROW_BITS-1:0] nb_row,
  input  logic [EGRESS_BITS-1:0] if_egress,
  input  logic                   if_op,
  input  logic [IF_ROW_BITS-1:0] if_row,
  output logic                   nb_issue,
  output logic [INDEX_BITS-1:0]  nb_stage_index,
  output logic [1:0]             nb_stage_op,
  output logic                   nb_stage_copy,
  output logic [ENTRY_BITS-1:0]  nb_stage_entry,
  output logic                   if_issue,
  output logic [EGRESS_BITS-1:0] if_stage_egress,
  output logic                   if_stage_op,
  output logic [61:0]            if_stage_fields,
  output logic                   inject_parity,
  output logic                   inject_vote
);

  // register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0002;
  localparam logic [15:0] ADDR_STATUS      = 16'h0003;
  localparam logic [15:0] ADDR_LOOKUPS     = 16'h0004;
  localparam logic [15:0] ADDR_MISSES      = 16'h0005;
  localparam logic [15:0] ADDR_NB_ERRORS   = 16'h0006;
  localparam logic [15:0] ADDR_IF_ERRORS   = 16'h0007;
  localparam logic [15:0] ADDR_DROPS       = 16'h0008;
  localparam logic [15:0] ADDR_NB_STAGE_LO = 16'h0010;
  localparam logic [15:0] ADDR_NB_STAGE_HI = 16'h0011;
  localparam logic [15:0] ADDR_NB_COMMAND  = 16'h0012;
  localparam logic [15:0] ADDR_NB_ROW0     = 16'h0014;
  localparam logic [15:0] ADDR_NB_ROW1     = 16'h0015;
  localparam logic [15:0] ADDR_NB_ROW2     = 16'h0016;
  localparam logic [15:0] ADDR_NB_ROW3     = 16'h0017;
  localparam logic [15:0] ADDR_IF_STAGE_LO = 16'h0018;
  localparam logic [15:0] ADDR_IF_STAGE_HI = 16'h0019;
  localparam logic [15:0] ADDR_IF_COMMAND  = 16'h001A;
  localparam logic [15:0] ADDR_IF_ROW0     = 16'h001C;
  localparam logic [15:0] ADDR_IF_ROW1     = 16'h001D;

  localparam logic [31:0] IDENTIFICATION = 32'h4E52_5401;
  localparam logic [31:0] PARAMETERS = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};

  logic        write;
  logic        clear_counters;
  logic        core_reset_seen;
  logic        overrun;
  logic        nb_command_write;
  logic        nb_index_beyond;
  logic        index_error;

  logic [31:0] nb_dmac_low;
  logic [15:0] nb_dmac_high;
  logic [9:0]  nb_egress;
  logic [2:0]  nb_flags;
  logic [31:0] if_smac_low;
  logic [15:0] if_smac_high;
  logic [11:0] if_vlan;
  logic [1:0]  if_tag_mode;
  logic        nb_low_clk;
  logic        nb_high_clk;
  logic        if_low_clk;
  logic        if_high_clk;

  logic [31:0] lookups;
  logic [31:0] misses;
  logic [31:0] nb_errors;
  logic [31:0] if_errors;
  logic [31:0] drops;

  assign write = access & access_write;

  // control and status
  assign clear_counters = write & (access_addr == ADDR_CONTROL) & access_wdata[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_parity <= 1'b0;
      inject_vote <= 1'b0;
    end else if (write && access_addr == ADDR_CONTROL) begin
      inject_parity <= access_wdata[0];
      inject_vote <= access_wdata[1];
    end
  end

  // A core reset sets the flag rather than clearing it, so software learns that the tables were cleared.
  // A write still pending when the reset ended was sent before software could know of this reset, so it
  // leaves the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (write && !access_deferred && access_addr == ADDR_STATUS && access_wdata[2]) begin
      core_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (write && busy && (access_addr == ADDR_NB_COMMAND || access_addr == ADDR_IF_COMMAND)) begin
      overrun <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wdata[4]) begin
      overrun <= 1'b0;
    end
  end

  // Range check. At 2,048 entries every index is in the table, so neither the check nor its sticky error
  // is built and STATUS bit 3 reads 0.
  assign nb_command_write = write & (access_addr == ADDR_NB_COMMAND);

  if (ENTRIES_PER_SHARD < (1 << SHARD_INDEX_BITS)) begin : g_range_check
    assign nb_index_beyond = access_wdata[SHARD_INDEX_BITS-1:0] >= SHARD_INDEX_BITS'(ENTRIES_PER_SHARD);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_error <= 1'b0;
      end else if (nb_command_write && nb_index_beyond) begin
        index_error <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[3]) begin
        index_error <= 1'b0;
      end
    end
  end else begin : g_full_table
    assign nb_index_beyond = 1'b0;
    assign index_error = 1'b0;
  end

  // command issue
  assign nb_issue = nb_command_write & ~busy & ~nb_index_beyond;
  assign if_issue = write & ~busy & (access_addr == ADDR_IF_COMMAND);
  assign nb_stage_index = access_wdata[12:0];
  assign nb_stage_op = access_wdata[17:16];
  assign nb_stage_copy = access_wdata[20];
  assign nb_stage_entry = {nb_dmac_high, nb_dmac_low, nb_egress, nb_flags};
  assign if_stage_egress = access_wdata[9:0];
  assign if_stage_op = access_wdata[16];
  assign if_stage_fields = {if_tag_mode, if_vlan, if_smac_high, if_smac_low};

  // neighbor staging
  nrt_clock_gate u_nb_low_gate (
    .clk         (clk),
    .enable      ((write & (access_addr == ADDR_NB_STAGE_LO)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (nb_low_clk)
  );

  always_ff @(posedge nb_low_clk) begin
    if (!rst_n) begin
      nb_dmac_low <= '0;
    end else begin
      nb_dmac_low <= access_wdata;
    end
  end

  nrt_clock_gate u_nb_high_gate (
    .clk         (clk),
    .enable      ((write & (access_addr == ADDR_NB_STAGE_HI)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (nb_high_clk)
  );

  always_ff @(posedge nb_high_clk) begin
    if (!rst_n) begin
      nb_dmac_high <= '0;
      nb_egress <= '0;
      nb_flags <= '0;
    end else begin
      nb_dmac_high <= access_wdata[15:0];
      nb_egress <= access_wdata[25:16];
      nb_flags <= access_wdata[28:26];
    end
  end

  // interface staging
  nrt_clock_gate u_if_low_gate (
    .clk         (clk),
    .enable      ((write & (access_addr == ADDR_IF_STAGE_LO)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (if_low_clk)
  );

  always_ff @(posedge if_low_clk) begin
    if (!rst_n) begin
      if_smac_low <= '0;
    end else begin
      if_smac_low <= access_wdata;
    end
  end

  nrt_clock_gate u_if_high_gate (
    .clk         (clk),
    .enable      ((write & (access_addr == ADDR_IF_STAGE_HI)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (if_high_clk)
  );

  always_ff @(posedge if_high_clk) begin
    if (!rst_n) begin
      if_smac_high <= '0;
      if_vlan <= '0;
      if_tag_mode <= '0;
    end else begin
      if_smac_high <= access_wdata[15:0];
      if_vlan <= access_wdata[27:16];
      if_tag_mode <= access_wdata[29:28];
    end
  end

  // counters
  nrt_counter u_lookups (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (lookup_step),
    .count (lookups)
  );

  nrt_counter u_misses (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (miss_step),
    .count (misses)
  );

  nrt_counter u_nb_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (nb_error_step),
    .count (nb_errors)
  );

  nrt_counter u_if_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (if_error_step),
    .count (if_errors)
  );

  nrt_counter #(
    .STEP_BITS (3)
  ) u_drops (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .step  (drop_step),
    .count (drops)
  );

  // read-back
  always_comb begin
    case (access_addr)
      ADDR_ID:          read_value = IDENTIFICATION;
      ADDR_PARAMS:      read_value = PARAMETERS;
      ADDR_CONTROL:     read_value = {30'd0, inject_vote, inject_parity};
      ADDR_STATUS:      read_value = {wait_cycles, 11'd0, overrun, index_error, core_reset_seen, clear_done, busy};
      ADDR_LOOKUPS:     read_value = lookups;
      ADDR_MISSES:      read_value = misses;
      ADDR_NB_ERRORS:   read_value = nb_errors;
      ADDR_IF_ERRORS:   read_value = if_errors;
      ADDR_DROPS:       read_value = drops;
      ADDR_NB_STAGE_LO: read_value = nb_dmac_low;
      ADDR_NB_STAGE_HI: read_value = {3'd0, nb_flags, nb_egress, nb_dmac_high};
      ADDR_NB_COMMAND:  read_value = {11'd0, nb_copy, 2'd0, nb_op, 3'd0, nb_index};
      ADDR_NB_ROW0:     read_value = nb_row[31:0];
      ADDR_NB_ROW1:     read_value = nb_row[63:32];
      ADDR_NB_ROW2:     read_value = nb_row[95:64];
      ADDR_NB_ROW3:     read_value = nb_row[127:96];
      ADDR_IF_STAGE_LO: read_value = if_smac_low;
      ADDR_IF_STAGE_HI: read_value = {2'd0, if_tag_mode, if_vlan, if_smac_high};
      ADDR_IF_COMMAND:  read_value = {15'd0, if_op, 6'd0, if_egress};
      ADDR_IF_ROW0:     read_value = if_row[31:0];
      ADDR_IF_ROW1:     read_value = if_row[63:32];
      default:          read_value = 32'd0;
    endcase
  end

endmodule
