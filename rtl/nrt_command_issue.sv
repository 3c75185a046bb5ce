// Table command engine: one command at a time, to one shard or to the interface table.
// At issue the staged entry, index, operation and inject bits are copied into the command registers, so
// later staging writes cannot change it, and busy rises. A neighbor command is sent to its shard as a
// one-cycle valid once every table has been cleared, and an interface command is offered to the table
// until it finds a free memory cycle. The row read by the command is kept for read-back and busy falls.
// The wait counter counts the cycles in which busy is high and holds its value until the next issue.
module nrt_command_issue
  import nrt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear_done,

  // issue from the register block
  input  logic                              nb_issue,
  input  logic [INDEX_BITS-1:0]             nb_stage_index,
  input  logic [1:0]                        nb_stage_op,
  input  logic                              nb_stage_copy,
  input  logic [ENTRY_BITS-1:0]             nb_stage_entry,
  input  logic                              if_issue,
  input  logic [EGRESS_BITS-1:0]            if_stage_egress,
  input  logic                              if_stage_op,
  input  logic [61:0]                       if_stage_fields,
  input  logic                              inject_parity,
  input  logic                              inject_vote,

  // status and read-back
  output logic                              busy,
  output logic [15:0]                       wait_cycles,
  output logic [INDEX_BITS-1:0]             nb_index,
  output logic [1:0]                        nb_op,
  output logic                              nb_copy,
  output logic [NB_ROW_BITS-1:0]            nb_row,
  output logic [EGRESS_BITS-1:0]            if_egress,
  output logic                              if_op,
  output logic [IF_ROW_BITS-1:0]            if_row,

  // shard command bus
  output logic [SHARDS-1:0]                 cmd_valid,
  output logic [1:0]                        cmd_op,
  output logic [SHARD_INDEX_BITS-1:0]       cmd_index,
  output logic                              cmd_copy,
  output logic [ENTRY_BITS-1:0]             cmd_entry,
  output logic                              cmd_inject_parity,
  output logic                              cmd_inject_vote,
  input  logic [SHARDS-1:0]                 cmd_done,
  input  logic [SHARDS-1:0][NB_ROW_BITS-1:0] cmd_row,

  // interface table command
  output logic                              if_command_valid,
  output logic                              if_command_write,
  output logic [IF_ROW_BITS-1:0]            if_command_row,
  input  logic                              if_command_done,
  input  logic [IF_ROW_BITS-1:0]            if_command_read_row
);

  logic                              to_interface;
  logic                              sent;
  logic                              send;
  logic [1:0]                        shard;
  logic                              nb_done;
  logic                              nb_command_clk;
  logic                              if_command_clk;
  logic                              nb_row_clk;
  logic                              if_row_clk;
  logic                              if_read_done;

  // command state
  assign shard = nb_index[INDEX_BITS-1:SHARD_INDEX_BITS];
  assign send = busy & ~to_interface & ~sent & clear_done;
  assign nb_done = busy & ~to_interface & sent & cmd_done[shard];
  assign if_read_done = busy & to_interface & if_command_done & if_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      to_interface <= 1'b0;
      sent <= 1'b0;
    end else if (nb_issue || if_issue) begin
      busy <= 1'b1;
      to_interface <= if_issue;
      sent <= 1'b0;
    end else begin
      busy <= busy & ~nb_done & ~(to_interface & if_command_done);
      sent <= sent | send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else if (nb_issue || if_issue) begin
      wait_cycles <= '0;
    end else if (busy) begin
      wait_cycles <= wait_cycles + 16'(~&wait_cycles);
    end
  end

  // neighbor command registers
  nrt_clock_gate u_nb_command_gate (
    .clk         (clk),
    .enable      (nb_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (nb_command_clk)
  );

  always_ff @(posedge nb_command_clk) begin
    if (!rst_n) begin
      nb_index <= '0;
      nb_op <= '0;
      nb_copy <= 1'b0;
      cmd_entry <= '0;
      cmd_inject_parity <= 1'b0;
      cmd_inject_vote <= 1'b0;
    end else begin
      nb_index <= nb_stage_index;
      nb_op <= nb_stage_op;
      nb_copy <= nb_stage_copy;
      cmd_entry <= nb_stage_entry;
      cmd_inject_parity <= inject_parity;
      cmd_inject_vote <= inject_vote;
    end
  end

  // shard bus
  assign cmd_op = nb_op[1] ? OP_READ : nb_op;
  assign cmd_index = nb_index[SHARD_INDEX_BITS-1:0];
  assign cmd_copy = nb_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        cmd_valid[s] <= send & (shard == 2'(s));
      end
    end
  end

  // interface command registers, row with its parity
  nrt_clock_gate u_if_command_gate (
    .clk         (clk),
    .enable      (if_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (if_command_clk)
  );

  always_ff @(posedge if_command_clk) begin
    if (!rst_n) begin
      if_egress <= '0;
      if_op <= 1'b0;
      if_command_row <= '0;
    end else begin
      if_egress <= if_stage_egress;
      if_op <= if_stage_op;
      if_command_row <= {1'b0, ^if_stage_fields ^ inject_parity, if_stage_fields};
    end
  end

  assign if_command_valid = busy & to_interface & clear_done;
  assign if_command_write = ~if_op;

  // rows read by the last commands
  nrt_clock_gate u_nb_row_gate (
    .clk         (clk),
    .enable      (nb_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (nb_row_clk)
  );

  always_ff @(posedge nb_row_clk) begin
    if (!rst_n) begin
      nb_row <= '0;
    end else begin
      nb_row <= cmd_row[shard];
    end
  end

  nrt_clock_gate u_if_row_gate (
    .clk         (clk),
    .enable      (if_read_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (if_row_clk)
  );

  always_ff @(posedge if_row_clk) begin
    if (!rst_n) begin
      if_row <= '0;
    end else begin
      if_row <= if_command_read_row;
    end
  end

endmodule
