// Bridge from the management port (clk_mgmt) to the register block (clk_core).
// The management side takes an access, captures address, data and write, and raises a request level that
// the core synchronizes. The core performs the access once on the request's rising edge, loads its read
// data hold register and raises an acknowledge level. The management side synchronizes that level, copies
// the held read data and raises mgmt_ack. Both levels then fall in turn, as on the port itself. A core
// reset lowers the acknowledge only once the request has fallen, so an access is never performed twice
// across it, and an access still pending is performed once after it.
module nrt_mgmt_bridge (
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // management port
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,

  // register block (clk_core)
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_deferred,
  input  logic [31:0] read_value
);

  logic        request;
  logic        acknowledge_seen;
  logic        take;
  logic        capture;
  logic        capture_clk;
  logic        rdata_clk;

  logic        request_seen;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        hold_clk;

  // management side
  nrt_sync u_acknowledge_sync (
    .clk (clk_mgmt),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign take = rst_mgmt_n & mgmt_req & ~request & ~mgmt_ack & ~acknowledge_seen;
  assign capture = rst_mgmt_n & request & acknowledge_seen & ~mgmt_ack;

  always_ff @(posedge clk_mgmt) begin
    if (!rst_mgmt_n) begin
      request <= 1'b0;
      mgmt_ack <= 1'b0;
    end else begin
      request <= take | (request & ~(mgmt_ack & ~mgmt_req));
      mgmt_ack <= capture | (mgmt_ack & (request | acknowledge_seen));
    end
  end

  // The captured access has no reset, so a management reset never changes what the core may be reading.
  nrt_clock_gate u_capture_gate (
    .clk         (clk_mgmt),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= mgmt_write;
    access_addr <= mgmt_addr;
    access_wdata <= mgmt_wdata;
  end

  nrt_clock_gate u_rdata_gate (
    .clk         (clk_mgmt),
    .enable      (capture | ~rst_mgmt_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_mgmt_n) begin
      mgmt_rdata <= '0;
    end else begin
      mgmt_rdata <= read_hold;
    end
  end

  // core side
  nrt_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_seen)
  );

  assign access = rst_core_n & request_seen & ~acknowledge;

  // The core reset keeps the acknowledge of an access already performed until its request falls.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= acknowledge & request_seen;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // access pending across a core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_deferred <= request_seen & ~acknowledge;
    end else if (access || !request_seen) begin
      access_deferred <= 1'b0;
    end
  end

  // The hold register has no reset, so a core reset during the return crossing leaves the read data intact.
  nrt_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= access_write ? 32'd0 : read_value;
  end

endmodule
