// Ucluelet-NRT top level: four pipe ports, four shards on a bidirectional ring, the interface table with
// header assembly, and the management path. The free-running slot counter gives pipe N every cycle in
// which it equals N, once every table has been cleared. Since an answer reaches header assembly a fixed
// number of cycles after its request, the slot counter also names the pipe that owns each response.
module nrt_top
  import nrt_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  // pipe 0
  input  logic         pipe0_req_valid,
  input  logic [12:0]  pipe0_req_index,
  output logic         pipe0_slot,
  output logic         pipe0_rsp_valid,
  output logic [127:0] pipe0_rsp_header,
  output logic         pipe0_rsp_miss,

  // pipe 1
  input  logic         pipe1_req_valid,
  input  logic [12:0]  pipe1_req_index,
  output logic         pipe1_slot,
  output logic         pipe1_rsp_valid,
  output logic [127:0] pipe1_rsp_header,
  output logic         pipe1_rsp_miss,

  // pipe 2
  input  logic         pipe2_req_valid,
  input  logic [12:0]  pipe2_req_index,
  output logic         pipe2_slot,
  output logic         pipe2_rsp_valid,
  output logic [127:0] pipe2_rsp_header,
  output logic         pipe2_rsp_miss,

  // pipe 3
  input  logic         pipe3_req_valid,
  input  logic [12:0]  pipe3_req_index,
  output logic         pipe3_slot,
  output logic         pipe3_rsp_valid,
  output logic [127:0] pipe3_rsp_header,
  output logic         pipe3_rsp_miss,

  // management port
  input  logic         clk_mgmt,
  input  logic         rst_mgmt_n,
  input  logic         mgmt_req,
  input  logic         mgmt_write,
  input  logic [15:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic         mgmt_ack,
  output logic [31:0]  mgmt_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                                    core_rst_n;
  logic                                    mgmt_rst_n;

  logic [1:0]                              slot_count;
  logic                                    clear_done;
  logic [SHARDS-1:0]                       shard_clear_done;
  logic                                    interface_clear_done;

  // pipe side
  logic [PIPES-1:0]                        pipe_req_valid;
  logic [PIPES-1:0][INDEX_BITS-1:0]        pipe_req_index;
  logic [PIPES-1:0]                        pipe_slot;
  logic [PIPES-1:0]                        pipe_slot_next;
  logic [PIPES-1:0]                        pipe_drop;
  logic [PIPES-1:0]                        pipe_rsp_load;
  logic [PIPES-1:0]                        pipe_rsp_valid;
  logic [PIPES-1:0][127:0]                 pipe_rsp_header;
  logic [PIPES-1:0]                        pipe_rsp_miss;

  // shard home ports
  logic [SHARDS-1:0]                       home_req_valid;
  logic [SHARDS-1:0][1:0]                  home_req_route;
  logic [SHARDS-1:0][SHARD_INDEX_BITS-1:0] home_req_index;
  logic [SHARDS-1:0]                       home_ans_valid;
  logic [SHARDS-1:0][COPY_BITS-1:0]        home_ans_copy;
  logic [SHARDS-1:0]                       home_ans_vote_error;

  // ring lanes, each indexed by the shard that drives it
  logic [SHARDS-1:0]                       x_req_a_valid;
  logic [SHARDS-1:0]                       x_req_a_last;
  logic [SHARDS-1:0][SHARD_INDEX_BITS-1:0] x_req_a_index;
  logic [SHARDS-1:0]                       y_req_a_valid;
  logic [SHARDS-1:0]                       y_req_a_last;
  logic [SHARDS-1:0][SHARD_INDEX_BITS-1:0] y_req_a_index;
  logic [SHARDS-1:0]                       y_req_b_valid;
  logic [SHARDS-1:0][SHARD_INDEX_BITS-1:0] y_req_b_index;
  logic [SHARDS-1:0]                       x_ans_a_valid;
  logic [SHARDS-1:0]                       x_ans_a_last;
  logic [SHARDS-1:0][COPY_BITS-1:0]        x_ans_a_copy;
  logic [SHARDS-1:0]                       x_ans_a_vote_error;
  logic [SHARDS-1:0]                       y_ans_a_valid;
  logic [SHARDS-1:0]                       y_ans_a_last;
  logic [SHARDS-1:0][COPY_BITS-1:0]        y_ans_a_copy;
  logic [SHARDS-1:0]                       y_ans_a_vote_error;
  logic [SHARDS-1:0]                       x_ans_b_valid;
  logic [SHARDS-1:0][COPY_BITS-1:0]        x_ans_b_copy;
  logic [SHARDS-1:0]                       x_ans_b_vote_error;

  // shard commands
  logic [SHARDS-1:0]                       cmd_valid;
  logic [1:0]                              cmd_op;
  logic [SHARD_INDEX_BITS-1:0]             cmd_index;
  logic                                    cmd_copy;
  logic [ENTRY_BITS-1:0]                   cmd_entry;
  logic                                    cmd_inject_parity;
  logic                                    cmd_inject_vote;
  logic [SHARDS-1:0]                       cmd_done;
  logic [SHARDS-1:0][NB_ROW_BITS-1:0]      cmd_row;
  logic [SHARDS-1:0][1:0]                  shard_scan_out;

  // header assembly
  logic [SHARDS-1:0][COPY_BITS-1:0]        answer_copy;
  logic [SHARDS-1:0]                       answer_vote_error;
  logic                                    response_valid;
  logic [127:0]                            response_header;
  logic                                    response_miss;
  logic                                    neighbor_error;
  logic                                    interface_error;

  // management and commands
  logic                                    access;
  logic                                    access_write;
  logic [15:0]                             access_addr;
  logic [31:0]                             access_wdata;
  logic                                    access_deferred;
  logic [31:0]                             read_value;
  logic                                    busy;
  logic [15:0]                             wait_cycles;
  logic                                    nb_issue;
  logic [INDEX_BITS-1:0]                   nb_stage_index;
  logic [1:0]                              nb_stage_op;
  logic                                    nb_stage_copy;
  logic [ENTRY_BITS-1:0]                   nb_stage_entry;
  logic                                    if_issue;
  logic [EGRESS_BITS-1:0]                  if_stage_egress;
  logic                                    if_stage_op;
  logic [61:0]                             if_stage_fields;
  logic                                    inject_parity;
  logic                                    inject_vote;
  logic [INDEX_BITS-1:0]                   nb_index;
  logic [1:0]                              nb_op;
  logic                                    nb_copy;
  logic [NB_ROW_BITS-1:0]                  nb_row;
  logic [EGRESS_BITS-1:0]                  if_egress;
  logic                                    if_op;
  logic [IF_ROW_BITS-1:0]                  if_row;
  logic                                    if_command_valid;
  logic                                    if_command_write;
  logic [IF_ROW_BITS-1:0]                  if_command_row;
  logic                                    if_command_done;
  logic [IF_ROW_BITS-1:0]                  if_command_read_row;

  logic                                    lookup_step;
  logic                                    miss_step;
  logic [2:0]                              drop_step;
  logic                                    unused_scan;

  // resets
  nrt_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  nrt_reset_sync u_mgmt_reset (
    .clk         (clk_mgmt),
    .rst_n_async (rst_mgmt_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (mgmt_rst_n)
  );

  // slot counter and clearing
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slot_count <= '0;
      clear_done <= 1'b0;
    end else begin
      slot_count <= slot_count + 1'b1;
      clear_done <= (&shard_clear_done) & interface_clear_done;
    end
  end

  // The strobe register of pipe N loads while the counter reads N + 2, two cycles before its slot. Its
  // response register loads at the same count, ten cycles after the request cycle.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_slot_next[p] = clear_done & (slot_count == 2'(p + 2));
      pipe_rsp_load[p] = response_valid & (slot_count == 2'(p + 2));
    end
  end

  // pipe pins
  assign pipe_req_valid[0] = pipe0_req_valid;
  assign pipe_req_valid[1] = pipe1_req_valid;
  assign pipe_req_valid[2] = pipe2_req_valid;
  assign pipe_req_valid[3] = pipe3_req_valid;
  assign pipe_req_index[0] = pipe0_req_index;
  assign pipe_req_index[1] = pipe1_req_index;
  assign pipe_req_index[2] = pipe2_req_index;
  assign pipe_req_index[3] = pipe3_req_index;

  assign pipe0_slot = pipe_slot[0];
  assign pipe1_slot = pipe_slot[1];
  assign pipe2_slot = pipe_slot[2];
  assign pipe3_slot = pipe_slot[3];
  assign pipe0_rsp_valid = pipe_rsp_valid[0];
  assign pipe1_rsp_valid = pipe_rsp_valid[1];
  assign pipe2_rsp_valid = pipe_rsp_valid[2];
  assign pipe3_rsp_valid = pipe_rsp_valid[3];
  assign pipe0_rsp_header = pipe_rsp_header[0];
  assign pipe1_rsp_header = pipe_rsp_header[1];
  assign pipe2_rsp_header = pipe_rsp_header[2];
  assign pipe3_rsp_header = pipe_rsp_header[3];
  assign pipe0_rsp_miss = pipe_rsp_miss[0];
  assign pipe1_rsp_miss = pipe_rsp_miss[1];
  assign pipe2_rsp_miss = pipe_rsp_miss[2];
  assign pipe3_rsp_miss = pipe_rsp_miss[3];

  // pipe ports
  for (genvar n = 0; n < PIPES; n++) begin : g_pipe
    nrt_pipe_port #(
      .HOME (n)
    ) u_port (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .slot_next       (pipe_slot_next[n]),
      .slot            (pipe_slot[n]),
      .req_valid       (pipe_req_valid[n]),
      .req_index       (pipe_req_index[n]),
      .drop            (pipe_drop[n]),
      .home_req_valid  (home_req_valid[n]),
      .home_req_route  (home_req_route[n]),
      .home_req_index  (home_req_index[n]),
      .rsp_load        (pipe_rsp_load[n]),
      .rsp_header_next (response_header),
      .rsp_miss_next   (response_miss),
      .rsp_valid       (pipe_rsp_valid[n]),
      .rsp_header      (pipe_rsp_header[n]),
      .rsp_miss        (pipe_rsp_miss[n])
    );
  end

  // shards on the ring, linked 0.Y-1.Y, 1.X-2.X, 2.Y-3.Y and 3.X-0.X
  nrt_shard u_shard0 (
    .clk_core               (clk_core),
    .rst_core_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[1:0]),
    .scan_out               (shard_scan_out[0]),
    .home_req_valid         (home_req_valid[0]),
    .home_req_route         (home_req_route[0]),
    .home_req_index         (home_req_index[0]),
    .home_ans_valid         (home_ans_valid[0]),
    .home_ans_copy          (home_ans_copy[0]),
    .home_ans_vote_error    (home_ans_vote_error[0]),
    .x_req_a_out_valid      (x_req_a_valid[0]),
    .x_req_a_out_last       (x_req_a_last[0]),
    .x_req_a_out_index      (x_req_a_index[0]),
    .x_req_a_in_valid       (x_req_a_valid[3]),
    .x_req_a_in_last        (x_req_a_last[3]),
    .x_req_a_in_index       (x_req_a_index[3]),
    .y_req_a_out_valid      (y_req_a_valid[0]),
    .y_req_a_out_last       (y_req_a_last[0]),
    .y_req_a_out_index      (y_req_a_index[0]),
    .y_req_a_in_valid       (y_req_a_valid[1]),
    .y_req_a_in_last        (y_req_a_last[1]),
    .y_req_a_in_index       (y_req_a_index[1]),
    .y_req_b_out_valid      (y_req_b_valid[0]),
    .y_req_b_out_index      (y_req_b_index[0]),
    .y_req_b_in_valid       (y_req_b_valid[1]),
    .y_req_b_in_index       (y_req_b_index[1]),
    .x_ans_a_out_valid      (x_ans_a_valid[0]),
    .x_ans_a_out_last       (x_ans_a_last[0]),
    .x_ans_a_out_copy       (x_ans_a_copy[0]),
    .x_ans_a_out_vote_error (x_ans_a_vote_error[0]),
    .x_ans_a_in_valid       (x_ans_a_valid[3]),
    .x_ans_a_in_last        (x_ans_a_last[3]),
    .x_ans_a_in_copy        (x_ans_a_copy[3]),
    .x_ans_a_in_vote_error  (x_ans_a_vote_error[3]),
    .y_ans_a_out_valid      (y_ans_a_valid[0]),
    .y_ans_a_out_last       (y_ans_a_last[0]),
    .y_ans_a_out_copy       (y_ans_a_copy[0]),
    .y_ans_a_out_vote_error (y_ans_a_vote_error[0]),
    .y_ans_a_in_valid       (y_ans_a_valid[1]),
    .y_ans_a_in_last        (y_ans_a_last[1]),
    .y_ans_a_in_copy        (y_ans_a_copy[1]),
    .y_ans_a_in_vote_error  (y_ans_a_vote_error[1]),
    .x_ans_b_out_valid      (x_ans_b_valid[0]),
    .x_ans_b_out_copy       (x_ans_b_copy[0]),
    .x_ans_b_out_vote_error (x_ans_b_vote_error[0]),
    .x_ans_b_in_valid       (x_ans_b_valid[3]),
    .x_ans_b_in_copy        (x_ans_b_copy[3]),
    .x_ans_b_in_vote_error  (x_ans_b_vote_error[3]),
    .cmd_valid              (cmd_valid[0]),
    .cmd_op                 (cmd_op),
    .cmd_index              (cmd_index),
    .cmd_copy               (cmd_copy),
    .cmd_entry              (cmd_entry),
    .cmd_inject_parity      (cmd_inject_parity),
    .cmd_inject_vote        (cmd_inject_vote),
    .cmd_done               (cmd_done[0]),
    .cmd_row                (cmd_row[0]),
    .clear_done             (shard_clear_done[0])
  );

  nrt_shard u_shard1 (
    .clk_core               (clk_core),
    .rst_core_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[3:2]),
    .scan_out               (shard_scan_out[1]),
    .home_req_valid         (home_req_valid[1]),
    .home_req_route         (home_req_route[1]),
    .home_req_index         (home_req_index[1]),
    .home_ans_valid         (home_ans_valid[1]),
    .home_ans_copy          (home_ans_copy[1]),
    .home_ans_vote_error    (home_ans_vote_error[1]),
    .x_req_a_out_valid      (x_req_a_valid[1]),
    .x_req_a_out_last       (x_req_a_last[1]),
    .x_req_a_out_index      (x_req_a_index[1]),
    .x_req_a_in_valid       (x_req_a_valid[2]),
    .x_req_a_in_last        (x_req_a_last[2]),
    .x_req_a_in_index       (x_req_a_index[2]),
    .y_req_a_out_valid      (y_req_a_valid[1]),
    .y_req_a_out_last       (y_req_a_last[1]),
    .y_req_a_out_index      (y_req_a_index[1]),
    .y_req_a_in_valid       (y_req_a_valid[0]),
    .y_req_a_in_last        (y_req_a_last[0]),
    .y_req_a_in_index       (y_req_a_index[0]),
    .y_req_b_out_valid      (y_req_b_valid[1]),
    .y_req_b_out_index      (y_req_b_index[1]),
    .y_req_b_in_valid       (y_req_b_valid[0]),
    .y_req_b_in_index       (y_req_b_index[0]),
    .x_ans_a_out_valid      (x_ans_a_valid[1]),
    .x_ans_a_out_last       (x_ans_a_last[1]),
    .x_ans_a_out_copy       (x_ans_a_copy[1]),
    .x_ans_a_out_vote_error (x_ans_a_vote_error[1]),
    .x_ans_a_in_valid       (x_ans_a_valid[2]),
    .x_ans_a_in_last        (x_ans_a_last[2]),
    .x_ans_a_in_copy        (x_ans_a_copy[2]),
    .x_ans_a_in_vote_error  (x_ans_a_vote_error[2]),
    .y_ans_a_out_valid      (y_ans_a_valid[1]),
    .y_ans_a_out_last       (y_ans_a_last[1]),
    .y_ans_a_out_copy       (y_ans_a_copy[1]),
    .y_ans_a_out_vote_error (y_ans_a_vote_error[1]),
    .y_ans_a_in_valid       (y_ans_a_valid[0]),
    .y_ans_a_in_last        (y_ans_a_last[0]),
    .y_ans_a_in_copy        (y_ans_a_copy[0]),
    .y_ans_a_in_vote_error  (y_ans_a_vote_error[0]),
    .x_ans_b_out_valid      (x_ans_b_valid[1]),
    .x_ans_b_out_copy       (x_ans_b_copy[1]),
    .x_ans_b_out_vote_error (x_ans_b_vote_error[1]),
    .x_ans_b_in_valid       (x_ans_b_valid[2]),
    .x_ans_b_in_copy        (x_ans_b_copy[2]),
    .x_ans_b_in_vote_error  (x_ans_b_vote_error[2]),
    .cmd_valid              (cmd_valid[1]),
    .cmd_op                 (cmd_op),
    .cmd_index              (cmd_index),
    .cmd_copy               (cmd_copy),
    .cmd_entry              (cmd_entry),
    .cmd_inject_parity      (cmd_inject_parity),
    .cmd_inject_vote        (cmd_inject_vote),
    .cmd_done               (cmd_done[1]),
    .cmd_row                (cmd_row[1]),
    .clear_done             (shard_clear_done[1])
  );

  nrt_shard u_shard2 (
    .clk_core               (clk_core),
    .rst_core_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[5:4]),
    .scan_out               (shard_scan_out[2]),
    .home_req_valid         (home_req_valid[2]),
    .home_req_route         (home_req_route[2]),
    .home_req_index         (home_req_index[2]),
    .home_ans_valid         (home_ans_valid[2]),
    .home_ans_copy          (home_ans_copy[2]),
    .home_ans_vote_error    (home_ans_vote_error[2]),
    .x_req_a_out_valid      (x_req_a_valid[2]),
    .x_req_a_out_last       (x_req_a_last[2]),
    .x_req_a_out_index      (x_req_a_index[2]),
    .x_req_a_in_valid       (x_req_a_valid[1]),
    .x_req_a_in_last        (x_req_a_last[1]),
    .x_req_a_in_index       (x_req_a_index[1]),
    .y_req_a_out_valid      (y_req_a_valid[2]),
    .y_req_a_out_last       (y_req_a_last[2]),
    .y_req_a_out_index      (y_req_a_index[2]),
    .y_req_a_in_valid       (y_req_a_valid[3]),
    .y_req_a_in_last        (y_req_a_last[3]),
    .y_req_a_in_index       (y_req_a_index[3]),
    .y_req_b_out_valid      (y_req_b_valid[2]),
    .y_req_b_out_index      (y_req_b_index[2]),
    .y_req_b_in_valid       (y_req_b_valid[3]),
    .y_req_b_in_index       (y_req_b_index[3]),
    .x_ans_a_out_valid      (x_ans_a_valid[2]),
    .x_ans_a_out_last       (x_ans_a_last[2]),
    .x_ans_a_out_copy       (x_ans_a_copy[2]),
    .x_ans_a_out_vote_error (x_ans_a_vote_error[2]),
    .x_ans_a_in_valid       (x_ans_a_valid[1]),
    .x_ans_a_in_last        (x_ans_a_last[1]),
    .x_ans_a_in_copy        (x_ans_a_copy[1]),
    .x_ans_a_in_vote_error  (x_ans_a_vote_error[1]),
    .y_ans_a_out_valid      (y_ans_a_valid[2]),
    .y_ans_a_out_last       (y_ans_a_last[2]),
    .y_ans_a_out_copy       (y_ans_a_copy[2]),
    .y_ans_a_out_vote_error (y_ans_a_vote_error[2]),
    .y_ans_a_in_valid       (y_ans_a_valid[3]),
    .y_ans_a_in_last        (y_ans_a_last[3]),
    .y_ans_a_in_copy        (y_ans_a_copy[3]),
    .y_ans_a_in_vote_error  (y_ans_a_vote_error[3]),
    .x_ans_b_out_valid      (x_ans_b_valid[2]),
    .x_ans_b_out_copy       (x_ans_b_copy[2]),
    .x_ans_b_out_vote_error (x_ans_b_vote_error[2]),
    .x_ans_b_in_valid       (x_ans_b_valid[1]),
    .x_ans_b_in_copy        (x_ans_b_copy[1]),
    .x_ans_b_in_vote_error  (x_ans_b_vote_error[1]),
    .cmd_valid              (cmd_valid[2]),
    .cmd_op                 (cmd_op),
    .cmd_index              (cmd_index),
    .cmd_copy               (cmd_copy),
    .cmd_entry              (cmd_entry),
    .cmd_inject_parity      (cmd_inject_parity),
    .cmd_inject_vote        (cmd_inject_vote),
    .cmd_done               (cmd_done[2]),
    .cmd_row                (cmd_row[2]),
    .clear_done             (shard_clear_done[2])
  );

  nrt_shard u_shard3 (
    .clk_core               (clk_core),
    .rst_core_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[7:6]),
    .scan_out               (shard_scan_out[3]),
    .home_req_valid         (home_req_valid[3]),
    .home_req_route         (home_req_route[3]),
    .home_req_index         (home_req_index[3]),
    .home_ans_valid         (home_ans_valid[3]),
    .home_ans_copy          (home_ans_copy[3]),
    .home_ans_vote_error    (home_ans_vote_error[3]),
    .x_req_a_out_valid      (x_req_a_valid[3]),
    .x_req_a_out_last       (x_req_a_last[3]),
    .x_req_a_out_index      (x_req_a_index[3]),
    .x_req_a_in_valid       (x_req_a_valid[0]),
    .x_req_a_in_last        (x_req_a_last[0]),
    .x_req_a_in_index       (x_req_a_index[0]),
    .y_req_a_out_valid      (y_req_a_valid[3]),
    .y_req_a_out_last       (y_req_a_last[3]),
    .y_req_a_out_index      (y_req_a_index[3]),
    .y_req_a_in_valid       (y_req_a_valid[2]),
    .y_req_a_in_last        (y_req_a_last[2]),
    .y_req_a_in_index       (y_req_a_index[2]),
    .y_req_b_out_valid      (y_req_b_valid[3]),
    .y_req_b_out_index      (y_req_b_index[3]),
    .y_req_b_in_valid       (y_req_b_valid[2]),
    .y_req_b_in_index       (y_req_b_index[2]),
    .x_ans_a_out_valid      (x_ans_a_valid[3]),
    .x_ans_a_out_last       (x_ans_a_last[3]),
    .x_ans_a_out_copy       (x_ans_a_copy[3]),
    .x_ans_a_out_vote_error (x_ans_a_vote_error[3]),
    .x_ans_a_in_valid       (x_ans_a_valid[0]),
    .x_ans_a_in_last        (x_ans_a_last[0]),
    .x_ans_a_in_copy        (x_ans_a_copy[0]),
    .x_ans_a_in_vote_error  (x_ans_a_vote_error[0]),
    .y_ans_a_out_valid      (y_ans_a_valid[3]),
    .y_ans_a_out_last       (y_ans_a_last[3]),
    .y_ans_a_out_copy       (y_ans_a_copy[3]),
    .y_ans_a_out_vote_error (y_ans_a_vote_error[3]),
    .y_ans_a_in_valid       (y_ans_a_valid[2]),
    .y_ans_a_in_last        (y_ans_a_last[2]),
    .y_ans_a_in_copy        (y_ans_a_copy[2]),
    .y_ans_a_in_vote_error  (y_ans_a_vote_error[2]),
    .x_ans_b_out_valid      (x_ans_b_valid[3]),
    .x_ans_b_out_copy       (x_ans_b_copy[3]),
    .x_ans_b_out_vote_error (x_ans_b_vote_error[3]),
    .x_ans_b_in_valid       (x_ans_b_valid[0]),
    .x_ans_b_in_copy        (x_ans_b_copy[0]),
    .x_ans_b_in_vote_error  (x_ans_b_vote_error[0]),
    .cmd_valid              (cmd_valid[3]),
    .cmd_op                 (cmd_op),
    .cmd_index              (cmd_index),
    .cmd_copy               (cmd_copy),
    .cmd_entry              (cmd_entry),
    .cmd_inject_parity      (cmd_inject_parity),
    .cmd_inject_vote        (cmd_inject_vote),
    .cmd_done               (cmd_done[3]),
    .cmd_row                (cmd_row[3]),
    .clear_done             (shard_clear_done[3])
  );

  // Chains are stitched after placement, so the scan outputs stay tied low here.
  assign scan_out = '0;
  assign unused_scan = ^{scan_in[8], shard_scan_out};

  // A lookup beyond a table of fewer than 2,048 entries still travels the ring and reads the memory that its low
  // index bits select. Its flag follows it to the merge, where its answer becomes a zero row, which misses without
  // an error at the usual latency. At 2,048 entries no index is beyond the table and the answers pass straight on.
  if (ENTRIES_PER_SHARD < (1 << SHARD_INDEX_BITS)) begin : g_range_check
    logic [SHARDS-1:0] request_beyond;
    logic [7:1]        beyond_stage;

    for (genvar s = 0; s < SHARDS; s++) begin : g_request
      assign request_beyond[s] = home_req_valid[s] && home_req_index[s] >= SHARD_INDEX_BITS'(ENTRIES_PER_SHARD);
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        beyond_stage <= '0;
      end else begin
        beyond_stage <= {beyond_stage[6:1], |request_beyond};
      end
    end

    assign answer_copy = beyond_stage[7] ? '0 : home_ans_copy;
    assign answer_vote_error = beyond_stage[7] ? '0 : home_ans_vote_error;
  end else begin : g_full_table
    assign answer_copy = home_ans_copy;
    assign answer_vote_error = home_ans_vote_error;
  end

  // interface table and header assembly
  nrt_header u_header (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .clear_done        (interface_clear_done),
    .answer_valid      (home_ans_valid),
    .answer_copy       (answer_copy),
    .answer_vote_error (answer_vote_error),
    .command_valid     (if_command_valid),
    .command_write     (if_command_write),
    .command_egress    (if_egress),
    .command_row       (if_command_row),
    .command_done      (if_command_done),
    .command_read_row  (if_command_read_row),
    .response_valid    (response_valid),
    .response_header   (response_header),
    .response_miss     (response_miss),
    .neighbor_error    (neighbor_error),
    .interface_error   (interface_error)
  );

  // management path
  nrt_mgmt_bridge u_bridge (
    .clk_mgmt        (clk_mgmt),
    .rst_mgmt_n      (mgmt_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .mgmt_req        (mgmt_req),
    .mgmt_write      (mgmt_write),
    .mgmt_addr       (mgmt_addr),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack),
    .mgmt_rdata      (mgmt_rdata),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_deferred (access_deferred),
    .read_value      (read_value)
  );

  // Lookups and drops are registered once near the counters, since their flags start in the edge strips.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lookup_step <= 1'b0;
      drop_step <= '0;
    end else begin
      lookup_step <= |home_req_valid;
      drop_step <= 3'(pipe_drop[0]) + 3'(pipe_drop[1]) + 3'(pipe_drop[2]) + 3'(pipe_drop[3]);
    end
  end

  assign miss_step = response_valid & response_miss;

  nrt_registers u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_deferred (access_deferred),
    .read_value      (read_value),
    .clear_done      (clear_done),
    .lookup_step     (lookup_step),
    .miss_step       (miss_step),
    .nb_error_step   (neighbor_error),
    .if_error_step   (interface_error),
    .drop_step       (drop_step),
    .busy            (busy),
    .wait_cycles     (wait_cycles),
    .nb_index        (nb_index),
    .nb_op           (nb_op),
    .nb_copy         (nb_copy),
    .nb_row          (nb_row),
    .if_egress       (if_egress),
    .if_op           (if_op),
    .if_row          (if_row),
    .nb_issue        (nb_issue),
    .nb_stage_index  (nb_stage_index),
    .nb_stage_op     (nb_stage_op),
    .nb_stage_copy   (nb_stage_copy),
    .nb_stage_entry  (nb_stage_entry),
    .if_issue        (if_issue),
    .if_stage_egress (if_stage_egress),
    .if_stage_op     (if_stage_op),
    .if_stage_fields (if_stage_fields),
    .inject_parity   (inject_parity),
    .inject_vote     (inject_vote)
  );

  nrt_command_issue u_command_issue (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .nb_issue            (nb_issue),
    .nb_stage_index      (nb_stage_index),
    .nb_stage_op         (nb_stage_op),
    .nb_stage_copy       (nb_stage_copy),
    .nb_stage_entry      (nb_stage_entry),
    .if_issue            (if_issue),
    .if_stage_egress     (if_stage_egress),
    .if_stage_op         (if_stage_op),
    .if_stage_fields     (if_stage_fields),
    .inject_parity       (inject_parity),
    .inject_vote         (inject_vote),
    .busy                (busy),
    .wait_cycles         (wait_cycles),
    .nb_index            (nb_index),
    .nb_op               (nb_op),
    .nb_copy             (nb_copy),
    .nb_row              (nb_row),
    .if_egress           (if_egress),
    .if_op               (if_op),
    .if_row              (if_row),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_index           (cmd_index),
    .cmd_copy            (cmd_copy),
    .cmd_entry           (cmd_entry),
    .cmd_inject_parity   (cmd_inject_parity),
    .cmd_inject_vote     (cmd_inject_vote),
    .cmd_done            (cmd_done),
    .cmd_row             (cmd_row),
    .if_command_valid    (if_command_valid),
    .if_command_write    (if_command_write),
    .if_command_row      (if_command_row),
    .if_command_done     (if_command_done),
    .if_command_read_row (if_command_read_row)
  );

  // Assertions start at the first reset, since the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Each answer arrives at the merge while the slot counter again shows its pipe, which is its home shard.
  assert property (@(posedge clk_core) disable iff (!core_rst_n || !checks_armed) (home_ans_valid & ~(4'd1 << slot_count)) == '0);

endmodule
