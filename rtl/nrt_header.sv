// Lookup tail: merges the four home answers, reads the interface table and assembles the rewrite header.
// Stage 8 takes the one valid answer, checks the selected copy's parity and starts the interface read only
// for a valid entry with good parity. Stage 9 checks the interface row's parity, decides the miss and builds
// the header. From there it is only wired to the port registers, and the owning pipe's register loads it.
module nrt_header
  import nrt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             scan_mode,
  output logic                             clear_done,

  // home answers (stage 7)
  input  logic [SHARDS-1:0]                answer_valid,
  input  logic [SHARDS-1:0][COPY_BITS-1:0] answer_copy,
  input  logic [SHARDS-1:0]                answer_vote_error,

  // interface command
  input  logic                             command_valid,
  input  logic                             command_write,
  input  logic [EGRESS_BITS-1:0]           command_egress,
  input  logic [IF_ROW_BITS-1:0]           command_row,
  output logic                             command_done,
  output logic [IF_ROW_BITS-1:0]           command_read_row,

  // assembled response (stage 9)
  output logic                             response_valid,
  output logic [127:0]                     response_header,
  output logic                             response_miss,
  output logic                             neighbor_error,
  output logic                             interface_error
);

  // TPID bits 15, 11, 8, 7, 5 and 3, the only ones set in 0x8100 or 0x88A8
  localparam logic [5:0] C_TAG_TPID = 6'b101000;
  localparam logic [5:0] S_TAG_TPID = 6'b110111;

  logic [COPY_BITS-1:0]   copy;
  logic                   answered;
  logic                   vote_error;
  logic                   copy_parity_good;
  logic                   entry_good;

  logic                   answer_registered;
  logic                   interface_used;
  logic                   neighbor_failed;
  logic [47:0]            entry_dmac;
  logic                   entry_dei;
  logic                   entry_untagged;
  logic                   entry_clk;

  logic [IF_ROW_BITS-2:0] interface_row;
  logic                   interface_parity_good;
  logic [1:0]             tag_mode;
  logic                   tag_present;
  logic [5:0]             tpid;
  logic [11:0]            vlan;
  logic                   miss;
  logic                   header_clk;
  logic [95:0]            header_macs;
  logic [5:0]             header_tpid;
  logic [12:0]            header_vlan;

  // merge (at most one valid)
  always_comb begin
    copy = '0;
    vote_error = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      copy = copy | ({COPY_BITS{answer_valid[s]}} & answer_copy[s]);
      vote_error = vote_error | (answer_valid[s] & answer_vote_error[s]);
    end
  end

  assign answered = |answer_valid;
  assign copy_parity_good = ~^copy;
  assign entry_good = answered & copy[0] & copy_parity_good;

  // stage 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_registered <= 1'b0;
      interface_used <= 1'b0;
      neighbor_failed <= 1'b0;
    end else begin
      answer_registered <= answered;
      interface_used <= entry_good;
      neighbor_failed <= answered & (~copy_parity_good | vote_error);
    end
  end

  nrt_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (answered | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_dmac <= '0;
      entry_dei <= 1'b0;
      entry_untagged <= 1'b0;
    end else begin
      entry_dmac <= copy[60:13];
      entry_dei <= copy[2];
      entry_untagged <= copy[1];
    end
  end

  nrt_interface_table u_interface_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .clear_done       (clear_done),
    .lookup_valid     (entry_good),
    .lookup_egress    (copy[12:3]),
    .lookup_row       (interface_row),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_egress   (command_egress),
    .command_row      (command_row),
    .command_done     (command_done),
    .command_read_row (command_read_row)
  );

  // stage 9: checks and 802.1Q tag
  assign interface_parity_good = ~^interface_row;
  assign miss = ~interface_used | ~interface_parity_good;
  assign tag_mode = interface_row[61:60];
  assign tag_present = ~miss & (tag_mode != 2'd0) & ~entry_untagged;
  assign tpid = (tag_mode == 2'd2) ? S_TAG_TPID : C_TAG_TPID;
  assign vlan = (tag_mode == 2'd3) ? 12'd0 : interface_row[59:48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      neighbor_error <= 1'b0;
      interface_error <= 1'b0;
    end else begin
      response_valid <= answer_registered;
      neighbor_error <= neighbor_failed;
      interface_error <= interface_used & ~interface_parity_good;
    end
  end

  nrt_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (answer_registered | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_macs <= '0;
      header_tpid <= '0;
      header_vlan <= '0;
      response_miss <= 1'b0;
    end else begin
      header_macs <= miss ? '0 : {entry_dmac, interface_row[47:0]};
      header_tpid <= tag_present ? tpid : '0;
      header_vlan <= tag_present ? {entry_dei, vlan} : '0;
      response_miss <= miss;
    end
  end

  // PCP and the TPID bits that are 0 in both TPIDs are tied low
  assign response_header = {header_macs,
                            header_tpid[5], 3'd0, header_tpid[4], 2'd0, header_tpid[3:2], 1'b0, header_tpid[1],
                            1'b0, header_tpid[0], 3'd0,
                            3'd0, header_vlan};

  // Assertions start at the first reset, since the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // one answer per cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(answer_valid));

endmodule
