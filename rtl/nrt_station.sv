// Ring station of a shard. A request from the home pipe leaves on lane A of the port that faces its target, or waits
// in the local delays, so that every request reaches the target alignment register in stage 3; a two-hop request
// arriving on X lane A leaves again on Y lane B. Answers retrace the path on the answer lanes and reach the source
// alignment register (home_ans_*) in stage 7. At most one packet is in any stage of the whole ring, so we keep one data
// register per stage and a valid bit for each lane that the stage feeds.
module nrt_station
  import nrt_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset,
  input  logic                        scan_en,

  // home request
  input  logic                        home_req_valid,
  input  logic [1:0]                  home_req_route,
  input  logic [SHARD_INDEX_BITS-1:0] home_req_index,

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

  // target alignment
  output logic                        target_valid,
  output logic [SHARD_INDEX_BITS-1:0] target_index,
  output logic [1:0]                  target_return,

  // lookup result
  input  logic                        lookup_valid,
  input  logic [1:0]                  lookup_return,
  input  logic [COPY_BITS-1:0]        answer_copy,
  input  logic                        answer_vote_error,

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

  // source alignment
  output logic                        home_ans_valid,
  output logic [COPY_BITS-1:0]        home_ans_copy,
  output logic                        home_ans_vote_error
);

  logic [SHARD_INDEX_BITS-1:0] home_index;
  logic                        local_request_valid;
  logic [SHARD_INDEX_BITS-1:0] hop_index;
  logic                        arrival_valid;
  logic [1:0]                  arrival_return;
  logic                        local_answer_valid;
  logic                        return_load;
  logic                        return_clock;
  logic [COPY_BITS-1:0]        return_copy;
  logic                        return_vote_error;
  logic                        homeward_valid;
  logic                        home_load;
  logic                        home_clock;

  // stage 1: home station
  always_ff @(posedge clk_core) begin
    if (reset) begin
      x_req_a_out_valid <= 1'b0;
      x_req_a_out_last <= 1'b0;
      y_req_a_out_valid <= 1'b0;
      local_request_valid <= 1'b0;
    end else begin
      x_req_a_out_valid <= home_req_valid && (home_req_route == ROUTE_X || home_req_route == ROUTE_TWO_HOPS);
      x_req_a_out_last <= home_req_valid && home_req_route == ROUTE_X;
      y_req_a_out_valid <= home_req_valid && home_req_route == ROUTE_Y;
      local_request_valid <= home_req_valid && home_req_route == ROUTE_LOCAL;
    end
  end

  always_ff @(posedge clk_core) begin
    home_index <= home_req_index;
  end

  // Only one-hop requests leave by Y, so the last bit of Y lane A is its valid bit.
  assign y_req_a_out_last = y_req_a_out_valid;
  assign x_req_a_out_index = home_index;
  assign y_req_a_out_index = home_index;

  // stage 2: first hop, forward or local delay
  always_ff @(posedge clk_core) begin
    if (reset) begin
      y_req_b_out_valid <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      y_req_b_out_valid <= x_req_a_in_valid && !x_req_a_in_last;
      arrival_valid <= local_request_valid || (x_req_a_in_valid && x_req_a_in_last) || (y_req_a_in_valid && y_req_a_in_last);
    end
  end

  always_ff @(posedge clk_core) begin
    if (x_req_a_in_valid) begin
      hop_index <= x_req_a_in_index;
      arrival_return <= ROUTE_X;
    end else if (y_req_a_in_valid) begin
      hop_index <= y_req_a_in_index;
      arrival_return <= ROUTE_Y;
    end else begin
      hop_index <= home_index;
      arrival_return <= ROUTE_LOCAL;
    end
  end

  assign y_req_b_out_index = hop_index;

  // stage 3: target alignment
  always_ff @(posedge clk_core) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= arrival_valid || y_req_b_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (y_req_b_in_valid) begin
      target_index <= y_req_b_in_index;
      target_return <= ROUTE_TWO_HOPS;
    end else begin
      target_index <= hop_index;
      target_return <= arrival_return;
    end
  end

  // stage 5: answer out of the target station
  always_ff @(posedge clk_core) begin
    if (reset) begin
      x_ans_a_out_valid <= 1'b0;
      y_ans_a_out_valid <= 1'b0;
      y_ans_a_out_last <= 1'b0;
      local_answer_valid <= 1'b0;
    end else begin
      x_ans_a_out_valid <= lookup_valid && lookup_return == ROUTE_X;
      y_ans_a_out_valid <= lookup_valid && (lookup_return == ROUTE_Y || lookup_return == ROUTE_TWO_HOPS);
      y_ans_a_out_last <= lookup_valid && lookup_return == ROUTE_Y;
      local_answer_valid <= lookup_valid && lookup_return == ROUTE_LOCAL;
    end
  end

  // Two-hop answers leave by Y, so the last bit of X lane A is its valid bit.
  assign x_ans_a_out_last = x_ans_a_out_valid;
  assign x_ans_a_out_copy = answer_copy;
  assign x_ans_a_out_vote_error = answer_vote_error;
  assign y_ans_a_out_copy = answer_copy;
  assign y_ans_a_out_vote_error = answer_vote_error;

  // stage 6: first hop back, forward or local delay
  always_ff @(posedge clk_core) begin
    if (reset) begin
      x_ans_b_out_valid <= 1'b0;
      homeward_valid <= 1'b0;
    end else begin
      x_ans_b_out_valid <= y_ans_a_in_valid && !y_ans_a_in_last;
      homeward_valid <= local_answer_valid || (x_ans_a_in_valid && x_ans_a_in_last) || (y_ans_a_in_valid && y_ans_a_in_last);
    end
  end

  assign return_load = local_answer_valid || x_ans_a_in_valid || y_ans_a_in_valid;

  nrt_clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (return_load || reset),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (reset) begin
      return_copy <= '0;
      return_vote_error <= 1'b0;
    end else if (x_ans_a_in_valid) begin
      return_copy <= x_ans_a_in_copy;
      return_vote_error <= x_ans_a_in_vote_error;
    end else if (y_ans_a_in_valid) begin
      return_copy <= y_ans_a_in_copy;
      return_vote_error <= y_ans_a_in_vote_error;
    end else begin
      return_copy <= answer_copy;
      return_vote_error <= answer_vote_error;
    end
  end

  assign x_ans_b_out_copy = return_copy;
  assign x_ans_b_out_vote_error = return_vote_error;

  // stage 7: source alignment
  always_ff @(posedge clk_core) begin
    if (reset) begin
      home_ans_valid <= 1'b0;
    end else begin
      home_ans_valid <= homeward_valid || x_ans_b_in_valid;
    end
  end

  assign home_load = homeward_valid || x_ans_b_in_valid;

  nrt_clock_gate u_home_gate (
    .clk         (clk_core),
    .enable      (home_load || reset),
    .test_enable (scan_en),
    .gated_clk   (home_clock)
  );

  always_ff @(posedge home_clock) begin
    if (reset) begin
      home_ans_copy <= '0;
      home_ans_vote_error <= 1'b0;
    end else if (x_ans_b_in_valid) begin
      home_ans_copy <= x_ans_b_in_copy;
      home_ans_vote_error <= x_ans_b_in_vote_error;
    end else begin
      home_ans_copy <= return_copy;
      home_ans_vote_error <= return_vote_error;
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

  // lane checks
  request_arrival_single: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    $onehot0({local_request_valid, x_req_a_in_valid, y_req_a_in_valid}));
  request_y_one_hop: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    y_req_a_in_valid |-> y_req_a_in_last);
  target_single: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    !(arrival_valid && y_req_b_in_valid));
  answer_arrival_single: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    $onehot0({local_answer_valid, x_ans_a_in_valid, y_ans_a_in_valid}));
  answer_x_one_hop: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    x_ans_a_in_valid |-> x_ans_a_in_last);
  source_single: assert property (@(posedge clk_core) disable iff (reset || !checks_armed)
    !(homeward_valid && x_ans_b_in_valid));

endmodule
