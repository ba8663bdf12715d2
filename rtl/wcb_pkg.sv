// Sizes and formats shared by the top and the partition.
package wcb_pkg;

  // BEAT AND SECTOR
  localparam int BEAT_BITS     = 256;
  localparam int CHECK_BITS    = 32;
  localparam int SECTOR_BEATS  = 128;
  localparam int PAGE_SECTORS  = 4;

  // PAGE NUMBERS AND TAGS
  localparam int LP_BITS       = 28;
  localparam int TAG_BITS      = 25;
  localparam int HOST_TAG_BITS = 16;
  localparam int PARTITIONS    = 8;

  // PARTITION DESCRIPTORS
  localparam int ING_DESC_BITS = 43;  // {host tag, sector, tag}
  localparam int EGR_DESC_BITS = 46;  // {double error, bad, partial, host tag, sector, tag}
  localparam int INJECT_BITS   = 10;  // {bit index, mode}

  // STREAM TIMING
  localparam int DESC_LEAD         = 4;    // descriptor ahead of its first beat, in cycles
  localparam int FLUSH_WALK_CYCLES = 100;  // partition walk bound after cfg_flush
  localparam int FLUSH_HOLD_CYCLES = 128;  // router pause after a flush
  localparam int RESET_MIN_CYCLES  = 16;

endpackage
