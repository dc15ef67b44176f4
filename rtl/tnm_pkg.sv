// Shared sizes, row fields and partition ownership of the top-N merge block.
package tnm_pkg;

  // SIZES
  localparam int DEFAULT_ENGINES = 2;      // merge engines, legal 2 to 4
  localparam int PARTITIONS = 16;
  localparam int BANK_ROWS = 256;
  localparam int RUNS = 16;                // runs per partition
  localparam int ROW_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int MAX_N = 64;

  typedef logic [ROW_BITS-1:0] row_t;

  // ROW FIELDS
  function automatic logic [31:0] row_group(input row_t row);
    return row[127:96];
  endfunction

  function automatic logic [63:0] row_key(input row_t row);
    return row[95:32];
  endfunction

  // PARTITION OWNERSHIP
  function automatic int first_partition(input int engine, input int engines);
    return (PARTITIONS * engine) / engines;
  endfunction

  function automatic int partition_count(input int engine, input int engines);
    return (PARTITIONS * (engine + 1)) / engines - (PARTITIONS * engine) / engines;
  endfunction

  function automatic int max_partition_count(input int engines);
    int largest;
    largest = 0;
    for (int engine = 0; engine < engines; engine++) begin
      if (partition_count(engine, engines) > largest) begin
        largest = partition_count(engine, engines);
      end
    end
    return largest;
  endfunction

  // Survivors arrive in bursts of up to N rows while the port takes two rows a cycle from all engines.
  function automatic int survivor_depth(input int engines);
    if (engines <= 2) begin
      return 2;
    end
    return (MAX_N * (engines - 2)) / engines + 2;
  endfunction

endpackage
