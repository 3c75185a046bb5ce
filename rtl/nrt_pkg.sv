// Ucluelet-NRT shared sizes and field positions
package nrt_pkg;

  // Table size. A simulation of the 1,024-entry build defines NRT_ENTRIES_PER_SHARD.
`ifdef NRT_ENTRIES_PER_SHARD
  localparam int ENTRIES_PER_SHARD = `NRT_ENTRIES_PER_SHARD;
`else
  localparam int ENTRIES_PER_SHARD = 2048;
`endif
  localparam int SHARDS = 4;
  localparam int PIPES = 4;
  localparam int MEMORIES_PER_SHARD = ENTRIES_PER_SHARD / 256;
  localparam int LATENCY = 11;

  // index fields
  localparam int INDEX_BITS = 13;
  localparam int SHARD_INDEX_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int MEMORY_SELECT_BITS = $clog2(MEMORIES_PER_SHARD);

  // neighbor entry and row
  localparam int ENTRY_BITS = 61;
  localparam int COPY_BITS = ENTRY_BITS + 1;
  localparam int NB_ROW_BITS = 128;
  localparam int ACTIVE_LSB = 124;

  // interface table
  localparam int EGRESS_BITS = 10;
  localparam int IF_ROW_BITS = 64;
  localparam int IF_MEMORIES = 4;

  // ring routes
  localparam logic [1:0] ROUTE_LOCAL = 2'd0;
  localparam logic [1:0] ROUTE_X = 2'd1;
  localparam logic [1:0] ROUTE_Y = 2'd2;
  localparam logic [1:0] ROUTE_TWO_HOPS = 2'd3;

  // shard command operations
  localparam logic [1:0] OP_WRITE_SHADOW = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

endpackage
