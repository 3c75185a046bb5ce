// Port registers of one pipe, placed in the edge strip beside the pipe's home shard.
// The slot strobe, the accepted request (stage 0) and the response (stage 10) are all registered here,
// so the pipe sees only flop outputs and flop inputs. The route to the target shard is decoded
// between the request register and the home station, and it is the only logic on that long wire.
module nrt_pipe_port
  import nrt_pkg::*;
#(
  parameter int HOME = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // slot strobe
  input  logic                        slot_next,
  output logic                        slot,

  // pipe request
  input  logic                        req_valid,
  input  logic [INDEX_BITS-1:0]       req_index,
  output logic                        drop,

  // home shard request
  output logic                        home_req_valid,
  output logic [1:0]                  home_req_route,
  output logic [SHARD_INDEX_BITS-1:0] home_req_index,

  // response from header assembly
  input  logic                        rsp_load,
  input  logic [127:0]                rsp_header_next,
  input  logic                        rsp_miss_next,
  output logic                        rsp_valid,
  output logic [127:0]                rsp_header,
  output logic                        rsp_miss
);

  logic                  in_slot;
  logic [INDEX_BITS-1:0] index;
  logic [1:0]            target;
  logic [1:0]            distance;
  logic                  index_clk;
  logic                  response_clk;
  logic [95:0]           header_macs;
  logic [5:0]            header_tpid;
  logic [12:0]           header_vlan;
  logic                  unused_header;

  // slot strobe, then acceptance in the cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      in_slot <= 1'b0;
      home_req_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      slot <= slot_next;
      in_slot <= slot;
      home_req_valid <= req_valid & in_slot;
      drop <= req_valid & ~in_slot;
    end
  end

  // request index, loaded in the slot
  nrt_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (in_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= req_index;
    end
  end

  // route from the home shard
  assign target = index[INDEX_BITS-1:SHARD_INDEX_BITS];
  assign distance = target - 2'(HOME);
  assign home_req_index = index[SHARD_INDEX_BITS-1:0];

  // An even shard has its next shard on Y and its previous one on X; an odd shard the opposite.
  always_comb begin
    case (distance)
      2'd0: home_req_route = ROUTE_LOCAL;
      2'd1: home_req_route = (HOME % 2 == 0) ? ROUTE_Y : ROUTE_X;
      2'd2: home_req_route = ROUTE_TWO_HOPS;
      default: home_req_route = (HOME % 2 == 0) ? ROUTE_X : ROUTE_Y;
    endcase
  end

  // response (stage 10)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_load;
    end
  end

  nrt_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // TPID bits 15, 11, 8, 7, 5 and 3 are the only ones that 0x8100 or 0x88A8 can set.
  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      header_macs <= '0;
      header_tpid <= '0;
      header_vlan <= '0;
      rsp_miss <= 1'b0;
    end else begin
      header_macs <= rsp_header_next[127:32];
      header_tpid <= {rsp_header_next[31], rsp_header_next[27], rsp_header_next[24:23], rsp_header_next[21],
                      rsp_header_next[19]};
      header_vlan <= rsp_header_next[12:0];
      rsp_miss <= rsp_miss_next;
    end
  end

  // PCP and the TPID bits that are 0 in both TPIDs are tied low
  assign rsp_header = {header_macs,
                       header_tpid[5], 3'd0, header_tpid[4], 2'd0, header_tpid[3:2], 1'b0, header_tpid[1],
                       1'b0, header_tpid[0], 3'd0,
                       3'd0, header_vlan};
  assign unused_header = ^{rsp_header_next[30:28], rsp_header_next[26:25], rsp_header_next[22], rsp_header_next[20],
                           rsp_header_next[18:13]};

endmodule
