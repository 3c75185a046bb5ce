// Table service of a shard: the clear after reset and the commands of the management path. After reset every memory
// writes zeros to one row per cycle until all 256 rows are clear. A command then reads its row, keeps it as read, and
// for a write-shadow or commit writes back the changed row; each memory cycle is taken only when no lookup enables
// that memory. cmd_done pulses when the command is complete, and cmd_row shows the row as the command read it.
module nrt_shard_command
  import nrt_pkg::*;
(
  input  logic                                           clk_core,
  input  logic                                           reset,
  input  logic                                           scan_en,

  // command bus
  input  logic                                           cmd_valid,
  input  logic [1:0]                                     cmd_op,
  input  logic [SHARD_INDEX_BITS-1:0]                    cmd_index,
  input  logic                                           cmd_copy,
  input  logic [ENTRY_BITS-1:0]                          cmd_entry,
  input  logic                                           cmd_inject_parity,
  input  logic                                           cmd_inject_vote,
  output logic                                           cmd_done,
  output logic [NB_ROW_BITS-1:0]                         cmd_row,
  output logic                                           clear_done,

  // memories
  input  logic [MEMORIES_PER_SHARD-1:0]                  lookup_enable,
  input  logic [MEMORIES_PER_SHARD-1:0][NB_ROW_BITS-1:0] memory_rdata,
  output logic [MEMORIES_PER_SHARD-1:0]                  service_enable,
  output logic                                           service_write,
  output logic [ROW_BITS-1:0]                            service_row,
  output logic [NB_ROW_BITS-1:0]                         service_wdata,

  // held row tag
  output logic                                           row_written,
  output logic [SHARD_INDEX_BITS-1:0]                    written_index
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_CAPTURE,
    STATE_WRITE
  } state_t;

  state_t                        state;
  logic                          clearing;
  logic [ROW_BITS-1:0]           clear_row;
  logic                          command_clock;
  logic [1:0]                    command_op;
  logic [SHARD_INDEX_BITS-1:0]   command_index;
  logic                          command_copy;
  logic [ENTRY_BITS-1:0]         command_entry;
  logic                          command_inject_parity;
  logic                          command_inject_vote;
  logic [MEMORY_SELECT_BITS-1:0] command_memory;
  logic                          command_reads_only;
  logic                          memory_free;
  logic                          issue;
  logic                          finish;
  logic                          read_clock;
  logic [NB_ROW_BITS-1:0]        read_row;
  logic [2:0]                    active_votes;
  logic                          active_copy;
  logic [COPY_BITS-1:0]          new_copy;
  logic                          done_clock;

  // clear after reset
  assign clearing = !clear_done;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clear_done <= clear_row == '1;
    end
  end

  // command registers
  nrt_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (cmd_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (reset) begin
      command_op <= OP_WRITE_SHADOW;
      command_index <= '0;
      command_copy <= 1'b0;
      command_entry <= '0;
      command_inject_parity <= 1'b0;
      command_inject_vote <= 1'b0;
    end else begin
      command_op <= cmd_op;
      command_index <= cmd_index;
      command_copy <= cmd_copy;
      command_entry <= cmd_entry;
      command_inject_parity <= cmd_inject_parity;
      command_inject_vote <= cmd_inject_vote;
    end
  end

  assign command_memory = command_index[MEMORY_SELECT_BITS-1:0];
  assign command_reads_only = command_op != OP_WRITE_SHADOW && command_op != OP_COMMIT;

  // free memory cycle
  assign memory_free = !lookup_enable[command_memory];
  assign issue = memory_free && (state == STATE_READ || (state == STATE_WRITE && !command_reads_only));
  assign finish = state == STATE_WRITE && (command_reads_only || memory_free);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cmd_valid) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (memory_free) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_WRITE;
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // memory controls
  for (genvar memory = 0; memory < MEMORIES_PER_SHARD; memory++) begin : g_enable
    assign service_enable[memory] = clearing || (issue && command_memory == memory);
  end

  assign service_write = clearing || state == STATE_WRITE;
  assign service_row = clearing ? clear_row : command_index[MEMORY_SELECT_BITS +: ROW_BITS];
  assign row_written = issue && state == STATE_WRITE;
  assign written_index = command_index;

  // row as read
  nrt_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (state == STATE_CAPTURE || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      read_row <= memory_rdata[command_memory];
    end
  end

  // changed row
  assign active_votes = read_row[ACTIVE_LSB +: 3];
  assign active_copy = (active_votes[0] && active_votes[1]) || (active_votes[0] && active_votes[2]) || (active_votes[1] && active_votes[2]);
  assign new_copy = {^command_entry ^ command_inject_parity, command_entry};

  // The clear needs no gating of the write data: the command registers and the read row reset to zero, and a
  // write-shadow of a zero row with a zero entry gives a zero row.
  always_comb begin
    service_wdata = read_row;
    if (command_op == OP_COMMIT) begin
      service_wdata[ACTIVE_LSB +: 3] = {command_copy, command_copy, command_copy ^ command_inject_vote};
    end else if (command_op == OP_WRITE_SHADOW) begin
      if (active_copy) begin
        service_wdata[0 +: COPY_BITS] = new_copy;
      end else begin
        service_wdata[COPY_BITS +: COPY_BITS] = new_copy;
      end
    end
  end

  // result
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= finish;
    end
  end

  nrt_clock_gate u_done_gate (
    .clk         (clk_core),
    .enable      (finish || reset),
    .test_enable (scan_en),
    .gated_clk   (done_clock)
  );

  always_ff @(posedge done_clock) begin
    if (reset) begin
      cmd_row <= '0;
    end else begin
      cmd_row <= read_row;
    end
  end

  // Assertions start at the first reset, since the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // command bus use
  command_when_idle: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    cmd_valid |-> state == STATE_IDLE && clear_done);
  clear_writes_zero: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    clearing |-> service_wdata == '0);

endmodule
