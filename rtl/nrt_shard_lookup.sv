// Stages 4 and 5 of a lookup in its target shard. The request in the target alignment register enables the one memory
// that holds its row, unless that row is the one held from the last lookup issued here; the memory then stays free for
// commands and the held answer serves the request. In stage 5 the read row is taken from its memory, the three active
// bits are voted and the active copy is loaded into the answer register, which feeds the answer lanes and is the held
// row. A command write to the held row drops the tag, so the next lookup reads the memory again.
module nrt_shard_lookup
  import nrt_pkg::*;
(
  input  logic                                             clk_core,
  input  logic                                             reset,
  input  logic                                             scan_en,

  // target alignment
  input  logic                                             target_valid,
  input  logic [SHARD_INDEX_BITS-1:0]                      target_index,
  input  logic [1:0]                                       target_return,

  // command writes
  input  logic                                             row_written,
  input  logic [SHARD_INDEX_BITS-1:0]                      written_index,

  // memories
  output logic [MEMORIES_PER_SHARD-1:0]                    lookup_enable,
  output logic [ROW_BITS-1:0]                              lookup_row,
  input  logic [MEMORIES_PER_SHARD-1:0][NB_ROW_BITS-1:0]   memory_rdata,

  // to the station
  output logic                                             lookup_valid,
  output logic [1:0]                                       lookup_return,
  output logic [COPY_BITS-1:0]                             answer_copy,
  output logic                                             answer_vote_error
);

  logic                          held_valid;
  logic [SHARD_INDEX_BITS-1:0]   held_index;
  logic                          held_hit;
  logic                          issue;
  logic                          lookup_fresh;
  logic [MEMORY_SELECT_BITS-1:0] lookup_memory;
  logic [ACTIVE_LSB+2:0]         lookup_data;
  logic [2:0]                    active_votes;
  logic                          active_copy;
  logic                          vote_error;
  logic [COPY_BITS-1:0]          selected_copy;
  logic                          answer_clock;

  // held row tag
  assign held_hit = held_valid && held_index == target_index;
  assign issue = target_valid && !held_hit;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (issue) begin
      held_valid <= 1'b1;
    end else if (row_written && written_index == held_index) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      held_index <= target_index;
    end
  end

  // stage 4: memory address
  for (genvar memory = 0; memory < MEMORIES_PER_SHARD; memory++) begin : g_enable
    assign lookup_enable[memory] = issue && target_index[MEMORY_SELECT_BITS-1:0] == memory;
  end

  assign lookup_row = target_index[MEMORY_SELECT_BITS +: ROW_BITS];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else begin
      lookup_valid <= target_valid;
      lookup_fresh <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_memory <= target_index[MEMORY_SELECT_BITS-1:0];
    lookup_return <= target_return;
  end

  // stage 5: memory select, vote, copy select
  assign lookup_data = memory_rdata[lookup_memory][ACTIVE_LSB+2:0];
  assign active_votes = lookup_data[ACTIVE_LSB +: 3];
  assign active_copy = (active_votes[0] && active_votes[1]) || (active_votes[0] && active_votes[2]) || (active_votes[1] && active_votes[2]);
  assign vote_error = active_votes[0] != active_votes[1] || active_votes[0] != active_votes[2];
  assign selected_copy = active_copy ? lookup_data[COPY_BITS +: COPY_BITS] : lookup_data[0 +: COPY_BITS];

  // answer register, also the held row
  nrt_clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (lookup_fresh || reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (reset) begin
      answer_copy <= '0;
      answer_vote_error <= 1'b0;
    end else begin
      answer_copy <= selected_copy;
      answer_vote_error <= vote_error;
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

  // one lookup read per cycle
  lookup_single: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    $onehot0(lookup_enable));

endmodule
