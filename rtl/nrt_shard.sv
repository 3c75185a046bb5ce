// Shard partition: a ring station, the lookup pipeline and the table service around the shard's row memories. Every
// instance is the same; the top computes the route of each request, and the ring links join the X and Y ports of
// neighbouring shards. Lookups own a memory in the cycle they enable it, the clear and the commands take the others.
module nrt_shard
  import nrt_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  // Scan inputs are read only once the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                  scan_out,

  // home request
  input  logic                        home_req_valid,
  input  logic [1:0]                  home_req_route,
  input  logic [SHARD_INDEX_BITS-1:0] home_req_index,

  // answer to the top
  output logic                        home_ans_valid,
  output logic [COPY_BITS-1:0]        home_ans_copy,
  output logic                        home_ans_vote_error,

  // request lane A
  output logic                        x_req_a_out_valid,
  output logic                        x_req_a_out_last,
  output logic [SHARD_INDEX_BITS-1:0] x_req_a_out_index,
  input  logic                        x_req_a_in_valid,
  input  logic                        x_req_a_in_last,
  input  logic [SHARD_INDEX_BITS-1:0] x_req_a_in_index,
  output logic                        y_req_a_out_valid,
  output logic                        y_req_a_out_last,
  output logic [SHARD_INDEX_BITS-1:0] y_req_a_out_index,
  input  logic                        y_req_a_in_valid,
  input  logic                        y_req_a_in_last,
  input  logic [SHARD_INDEX_BITS-1:0] y_req_a_in_index,

  // request lane B
  output logic                        y_req_b_out_valid,
  output logic [SHARD_INDEX_BITS-1:0] y_req_b_out_index,
  input  logic                        y_req_b_in_valid,
  input  logic [SHARD_INDEX_BITS-1:0] y_req_b_in_index,

  // answer lane A
  output logic                        x_ans_a_out_valid,
  output logic                        x_ans_a_out_last,
  output logic [COPY_BITS-1:0]        x_ans_a_out_copy,
  output logic                        x_ans_a_out_vote_error,
  input  logic                        x_ans_a_in_valid,
  input  logic                        x_ans_a_in_last,
  input  logic [COPY_BITS-1:0]        x_ans_a_in_copy,
  input  logic                        x_ans_a_in_vote_error,
  output logic                        y_ans_a_out_valid,
  output logic                        y_ans_a_out_last,
  output logic [COPY_BITS-1:0]        y_ans_a_out_copy,
  output logic                        y_ans_a_out_vote_error,
  input  logic                        y_ans_a_in_valid,
  input  logic                        y_ans_a_in_last,
  input  logic [COPY_BITS-1:0]        y_ans_a_in_copy,
  input  logic                        y_ans_a_in_vote_error,

  // answer lane B
  output logic                        x_ans_b_out_valid,
  output logic [COPY_BITS-1:0]        x_ans_b_out_copy,
  output logic                        x_ans_b_out_vote_error,
  input  logic                        x_ans_b_in_valid,
  input  logic [COPY_BITS-1:0]        x_ans_b_in_copy,
  input  logic                        x_ans_b_in_vote_error,

  // command bus
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_op,
  input  logic [SHARD_INDEX_BITS-1:0] cmd_index,
  input  logic                        cmd_copy,
  input  logic [ENTRY_BITS-1:0]       cmd_entry,
  input  logic                        cmd_inject_parity,
  input  logic                        cmd_inject_vote,
  output logic                        cmd_done,
  output logic [NB_ROW_BITS-1:0]      cmd_row,
  output logic                        clear_done
);

  logic                                           reset;
  logic                                           target_valid;
  logic [SHARD_INDEX_BITS-1:0]                    target_index;
  logic [1:0]                                     target_return;
  logic                                           lookup_valid;
  logic [1:0]                                     lookup_return;
  logic [COPY_BITS-1:0]                           answer_copy;
  logic                                           answer_vote_error;
  logic [MEMORIES_PER_SHARD-1:0]                  lookup_enable;
  logic [ROW_BITS-1:0]                            lookup_row;
  logic [MEMORIES_PER_SHARD-1:0]                  service_enable;
  logic                                           service_write;
  logic [ROW_BITS-1:0]                            service_row;
  logic [NB_ROW_BITS-1:0]                         service_wdata;
  logic                                           row_written;
  logic [SHARD_INDEX_BITS-1:0]                    written_index;
  logic [MEMORIES_PER_SHARD-1:0][NB_ROW_BITS-1:0] memory_rdata;

  assign reset = !rst_core_n;

  // scan chains, stitched after placement
  assign scan_out = '0;

  nrt_station u_station (
    .clk_core               (clk_core),
    .reset                  (reset),
    .scan_en                (scan_en),
    .home_req_valid         (home_req_valid),
    .home_req_route         (home_req_route),
    .home_req_index         (home_req_index),
    .x_req_a_out_valid      (x_req_a_out_valid),
    .x_req_a_out_last       (x_req_a_out_last),
    .x_req_a_out_index      (x_req_a_out_index),
    .x_req_a_in_valid       (x_req_a_in_valid),
    .x_req_a_in_last        (x_req_a_in_last),
    .x_req_a_in_index       (x_req_a_in_index),
    .y_req_a_out_valid      (y_req_a_out_valid),
    .y_req_a_out_last       (y_req_a_out_last),
    .y_req_a_out_index      (y_req_a_out_index),
    .y_req_a_in_valid       (y_req_a_in_valid),
    .y_req_a_in_last        (y_req_a_in_last),
    .y_req_a_in_index       (y_req_a_in_index),
    .y_req_b_out_valid      (y_req_b_out_valid),
    .y_req_b_out_index      (y_req_b_out_index),
    .y_req_b_in_valid       (y_req_b_in_valid),
    .y_req_b_in_index       (y_req_b_in_index),
    .target_valid           (target_valid),
    .target_index           (target_index),
    .target_return          (target_return),
    .lookup_valid           (lookup_valid),
    .lookup_return          (lookup_return),
    .answer_copy            (answer_copy),
    .answer_vote_error      (answer_vote_error),
    .x_ans_a_out_valid      (x_ans_a_out_valid),
    .x_ans_a_out_last       (x_ans_a_out_last),
    .x_ans_a_out_copy       (x_ans_a_out_copy),
    .x_ans_a_out_vote_error (x_ans_a_out_vote_error),
    .x_ans_a_in_valid       (x_ans_a_in_valid),
    .x_ans_a_in_last        (x_ans_a_in_last),
    .x_ans_a_in_copy        (x_ans_a_in_copy),
    .x_ans_a_in_vote_error  (x_ans_a_in_vote_error),
    .y_ans_a_out_valid      (y_ans_a_out_valid),
    .y_ans_a_out_last       (y_ans_a_out_last),
    .y_ans_a_out_copy       (y_ans_a_out_copy),
    .y_ans_a_out_vote_error (y_ans_a_out_vote_error),
    .y_ans_a_in_valid       (y_ans_a_in_valid),
    .y_ans_a_in_last        (y_ans_a_in_last),
    .y_ans_a_in_copy        (y_ans_a_in_copy),
    .y_ans_a_in_vote_error  (y_ans_a_in_vote_error),
    .x_ans_b_out_valid      (x_ans_b_out_valid),
    .x_ans_b_out_copy       (x_ans_b_out_copy),
    .x_ans_b_out_vote_error (x_ans_b_out_vote_error),
    .x_ans_b_in_valid       (x_ans_b_in_valid),
    .x_ans_b_in_copy        (x_ans_b_in_copy),
    .x_ans_b_in_vote_error  (x_ans_b_in_vote_error),
    .home_ans_valid         (home_ans_valid),
    .home_ans_copy          (home_ans_copy),
    .home_ans_vote_error    (home_ans_vote_error)
  );

  nrt_shard_lookup u_lookup (
    .clk_core          (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .target_valid      (target_valid),
    .target_index      (target_index),
    .target_return     (target_return),
    .row_written       (row_written),
    .written_index     (written_index),
    .lookup_enable     (lookup_enable),
    .lookup_row        (lookup_row),
    .memory_rdata      (memory_rdata),
    .lookup_valid      (lookup_valid),
    .lookup_return     (lookup_return),
    .answer_copy       (answer_copy),
    .answer_vote_error (answer_vote_error)
  );

  nrt_shard_command u_command (
    .clk_core          (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_index         (cmd_index),
    .cmd_copy          (cmd_copy),
    .cmd_entry         (cmd_entry),
    .cmd_inject_parity (cmd_inject_parity),
    .cmd_inject_vote   (cmd_inject_vote),
    .cmd_done          (cmd_done),
    .cmd_row           (cmd_row),
    .clear_done        (clear_done),
    .lookup_enable     (lookup_enable),
    .memory_rdata      (memory_rdata),
    .service_enable    (service_enable),
    .service_write     (service_write),
    .service_row       (service_row),
    .service_wdata     (service_wdata),
    .row_written       (row_written),
    .written_index     (written_index)
  );

  // row memories
  for (genvar memory = 0; memory < MEMORIES_PER_SHARD; memory++) begin : g_memory
    logic                memory_enable;
    logic                memory_write;
    logic [ROW_BITS-1:0] memory_address;

    // Scan mode holds every chip enable low so that shifting never touches the rows.
    assign memory_enable = !scan_mode && (lookup_enable[memory] || service_enable[memory]);
    assign memory_write = service_enable[memory] && service_write;
    assign memory_address = lookup_enable[memory] ? lookup_row : service_row;

    nrt_ram_256x128 u_memory (
      .clk   (clk_core),
      .ce    (memory_enable),
      .we    (memory_write),
      .addr  (memory_address),
      .wdata (service_wdata),
      .rdata (memory_rdata[memory])
    );
  end

endmodule
