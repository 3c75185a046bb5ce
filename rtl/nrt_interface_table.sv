// Egress interface table: four 256x64 memories selected by egress[1:0], with row egress[9:2].
// After reset every row of every memory is written to zero at once, then clear_done rises. A lookup reads
// the one memory that holds its row, unless its egress equals the held tag, in which case the held copy of
// the last row read answers it and the memory stays free. A command takes its memory only in a cycle in
// which no lookup enables that memory, and it reports done in the next cycle with the row it read.
module nrt_interface_table
  import nrt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  output logic                   clear_done,

  // lookup (stage 8 in, stage 9 out)
  input  logic                   lookup_valid,
  input  logic [EGRESS_BITS-1:0] lookup_egress,
  output logic [IF_ROW_BITS-2:0] lookup_row,

  // command
  input  logic                   command_valid,
  input  logic                   command_write,
  input  logic [EGRESS_BITS-1:0] command_egress,
  input  logic [IF_ROW_BITS-1:0] command_row,
  output logic                   command_done,
  output logic [IF_ROW_BITS-1:0] command_read_row
);

  logic [ROW_BITS-1:0]    clear_row;
  logic                   clearing;

  logic [EGRESS_BITS-1:0] tag;
  logic                   tag_valid;
  logic                   tag_hit;
  logic                   lookup_read;
  logic [1:0]             lookup_memory;
  logic                   read_done;
  logic [1:0]             read_memory;
  logic [IF_ROW_BITS-2:0] held_row;
  logic                   held_clk;

  logic [1:0]             command_memory;
  logic                   command_grant;
  logic                   command_clears_tag;
  logic [1:0]             done_memory;

  logic [IF_MEMORIES-1:0] lookup_enable;
  logic [IF_MEMORIES-1:0] command_enable;
  logic [IF_MEMORIES-1:0] memory_enable;
  logic [IF_MEMORIES-1:0] memory_write;
  logic [ROW_BITS-1:0]    memory_addr [IF_MEMORIES];
  logic [IF_ROW_BITS-1:0] write_data;
  logic [IF_ROW_BITS-1:0] read_data [IF_MEMORIES];

  // clear after reset
  assign clearing = ~clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clear_done <= &clear_row;
    end
  end

  // lookup read or held row
  assign lookup_memory = lookup_egress[1:0];
  assign tag_hit = tag_valid & (tag == lookup_egress);
  assign lookup_read = lookup_valid & ~tag_hit;

  always_comb begin
    for (int m = 0; m < IF_MEMORIES; m++) begin
      lookup_enable[m] = lookup_read & (lookup_memory == 2'(m));
    end
  end

  // command in a free cycle of its memory, offered only once every table is clear
  assign command_memory = command_egress[1:0];
  assign command_grant = command_valid & ~command_done & ~lookup_enable[command_memory];
  assign command_clears_tag = command_grant & command_write & (command_egress == tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag <= '0;
    end else if (lookup_read) begin
      tag_valid <= 1'b1;
      tag <= lookup_egress;
    end else if (command_clears_tag) begin
      tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_memory <= '0;
      command_done <= 1'b0;
      done_memory <= '0;
    end else begin
      read_done <= lookup_read;
      read_memory <= lookup_memory;
      command_done <= command_grant;
      done_memory <= command_memory;
    end
  end

  // memories
  assign write_data = clearing ? '0 : command_row;

  always_comb begin
    for (int m = 0; m < IF_MEMORIES; m++) begin
      command_enable[m] = command_grant & (command_memory == 2'(m));
      memory_enable[m] = ~scan_mode & (clearing | lookup_enable[m] | command_enable[m]);
      memory_write[m] = clearing | (command_enable[m] & command_write);
      if (lookup_enable[m]) begin
        memory_addr[m] = lookup_egress[EGRESS_BITS-1:2];
      end else if (clearing) begin
        memory_addr[m] = clear_row;
      end else begin
        memory_addr[m] = command_egress[EGRESS_BITS-1:2];
      end
    end
  end

  for (genvar m = 0; m < IF_MEMORIES; m++) begin : g_memory
    nrt_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (memory_enable[m]),
      .we    (memory_write[m]),
      .addr  (memory_addr[m]),
      .wdata (write_data),
      .rdata (read_data[m])
    );
  end

  // held row, without the bit that is always zero
  nrt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_row <= '0;
    end else begin
      held_row <= read_data[read_memory][IF_ROW_BITS-2:0];
    end
  end

  assign lookup_row = read_done ? read_data[read_memory][IF_ROW_BITS-2:0] : held_row;
  assign command_read_row = read_data[done_memory];

  // Assertions start at the first reset, since the state before it is arbitrary. The flag
  // feeds nothing else, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // one lookup read per cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(lookup_enable));

endmodule
