// Two-table cuckoo directory: probe, displacement, eviction probe, flush walk and reset clear.
module wcb_directory
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     probe_valid,
  input  logic [TAG_BITS-1:0]      probe_tag,
  input  logic [1:0]               probe_sector,
  input  logic [HOST_TAG_BITS-1:0] probe_host_tag,
  input  logic [4:0]               reserved_slot,

  input  logic                     evict_valid,
  input  logic [TAG_BITS-1:0]      evict_tag,
  output logic                     evict_accept,
  output logic                     evict_done,

  input  logic                     flush,
  input  logic                     walk_allowed,

  output logic                     cleared,
  output logic                     ready,
  output logic                     idle,

  output logic                     result_valid,
  output logic [4:0]               result_slot,
  output logic                     result_take,
  output logic [TAG_BITS-1:0]      result_tag,
  output logic [HOST_TAG_BITS-1:0] result_host_tag,

  output logic                     queue_push,
  output logic [19:0]              queue_pointers
);

  localparam int         ENTRY_BITS = 46;
  localparam logic [4:0] ABSENT     = 5'd31;
  localparam int         MOVE_LIMIT = 32;

  // HASHES
  function automatic logic [4:0] hash0(input logic [TAG_BITS-1:0] tag);
    return tag[4:0] ^ tag[9:5] ^ tag[14:10] ^ tag[19:15] ^ tag[24:20];
  endfunction

  function automatic logic [4:0] hash1(input logic [TAG_BITS-1:0] tag);
    return tag[4:0]
         ^ {tag[8:5], tag[9]}
         ^ {tag[12:10], tag[14:13]}
         ^ {tag[16:15], tag[19:17]}
         ^ {tag[20], tag[24:21]};
  endfunction

  // STATE
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    RESOLVE,
    MOVE,
    WALK
  } state_t;

  state_t                   state_q;
  logic [5:0]               index_q;           // clear and walk index
  logic                     walk_read_q;       // a walk read resolves this cycle
  logic                     spill_q;           // second entry of a walk index to queue
  logic [19:0]              spill_pointers_q;
  logic                     flush_pending_q;
  logic                     resolve_evict_q;   // the resolve is an eviction probe
  logic [TAG_BITS-1:0]      tag_q;
  logic [1:0]               sector_q;
  logic [HOST_TAG_BITS-1:0] host_tag_q;
  logic [ENTRY_BITS-1:0]    hand_q;
  logic                     hand_table_q;      // table the entry in hand goes to
  logic [5:0]               move_count_q;

  // MACROS
  logic [1:0]                 read_enable;
  logic [1:0][4:0]            read_address;
  logic [1:0][ENTRY_BITS-1:0] read_data;
  logic [1:0]                 write_enable_q;
  logic [1:0][4:0]            write_address_q;
  logic [1:0][ENTRY_BITS-1:0] write_data_q;

  wcb_dir_ram_32x46 u_table0 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_address[0]),
    .rdata (read_data[0]),
    .wen   (write_enable_q[0]),
    .waddr (write_address_q[0]),
    .wdata (write_data_q[0])
  );

  wcb_dir_ram_32x46 u_table1 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_address[1]),
    .rdata (read_data[1]),
    .wen   (write_enable_q[1]),
    .waddr (write_address_q[1]),
    .wdata (write_data_q[1])
  );

  // BYPASS
  // A read on the edge that writes the same word returns the old word, so
  // that write is bypassed onto the read data in the next cycle. The match
  // is registered with the read, which keeps the compare out of the loop. A
  // write decided in the cycle of a read always goes to the other table or
  // to an index already passed, which the assertions below check.
  logic [1:0][4:0]            read_address_q;
  logic [1:0]                 bypass_hit_q;
  logic [1:0][ENTRY_BITS-1:0] bypass_data_q;
  logic [1:0][ENTRY_BITS-1:0] entry;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    bypass_data_q  <= write_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_hit_q <= '0;
    end else begin
      for (int table_index = 0; table_index < 2; table_index++)
        bypass_hit_q[table_index] <= write_enable_q[table_index]
                                  && write_address_q[table_index] == read_address[table_index];
    end
  end

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++)
      entry[table_index] = bypass_hit_q[table_index] ? bypass_data_q[table_index] : read_data[table_index];
  end

  // READ ADDRESS
  // This is the directory loop: read data, bypass, hash of the tag taken in
  // hand and this mux, into the macro address pins in one cycle.
  logic issue_probe;
  logic issue_walk;
  logic issue_evict;
  logic continuing;

  // An eviction pending at a flush belongs to an earlier sector, so it goes
  // first, and the walk waits until the allocator has settled.
  assign issue_probe = state_q == IDLE && probe_valid;
  assign issue_evict = state_q == IDLE && !probe_valid && evict_valid;
  assign issue_walk  = state_q == IDLE && !probe_valid && !evict_valid && walk_allowed
                    && (flush_pending_q || flush);
  assign continuing  = state_q == RESOLVE || state_q == MOVE;

  assign evict_accept = issue_evict;

  always_comb begin
    if (continuing) begin
      read_address[0] = hash0(entry[1][44:20]);
      read_address[1] = hash1(entry[0][44:20]);
    end else if (issue_probe) begin
      read_address[0] = hash0(probe_tag);
      read_address[1] = hash1(probe_tag);
    end else if (issue_evict) begin
      read_address[0] = hash0(evict_tag);
      read_address[1] = hash1(evict_tag);
    end else begin
      read_address[0] = index_q[4:0];
      read_address[1] = index_q[4:0];
    end
  end

  assign read_enable[0] = issue_probe || issue_evict || issue_walk
                       || (state_q == WALK && !index_q[5])
                       || (state_q == MOVE && hand_table_q);
  assign read_enable[1] = issue_probe || issue_evict || issue_walk
                       || (state_q == WALK && !index_q[5])
                       || state_q == RESOLVE
                       || (state_q == MOVE && !hand_table_q);

  // PROBE RESOLVE
  // Everything is worked out per table from the read data, and the tag
  // compares select among the results at the end, to keep the resolve short.
  logic [1:0]                 hit;
  logic [1:0]                 sector_present;
  logic [1:0]                 page_complete;
  logic [1:0][4:0]            sector_pointer;
  logic [1:0][ENTRY_BITS-1:0] updated;
  logic [3:0]                 sector_mask;
  logic [ENTRY_BITS-1:0]      new_entry;
  logic                       miss;
  logic                       overwrite;

  assign sector_mask = 4'b0001 << sector_q;

  for (genvar t = 0; t < 2; t++) begin : g_match
    logic [3:0] present;

    for (genvar sector = 0; sector < 4; sector++) begin : g_sector
      assign present[sector]             = entry[t][5 * sector +: 5] != ABSENT;
      assign updated[t][5 * sector +: 5] = sector_mask[sector] ? reserved_slot : entry[t][5 * sector +: 5];
    end

    assign hit[t]            = entry[t][45] && entry[t][44:20] == tag_q;
    assign sector_present[t] = |(present & sector_mask);
    assign page_complete[t]  = (present | sector_mask) == 4'b1111;
    assign sector_pointer[t] = entry[t][5 * sector_q +: 5];
    assign updated[t][45:20] = entry[t][45:20];
  end

  // Constant slices only: Yosys writes a variable slice on the left as a
  // shifted mask, which Verilator then sizes to five bits.
  always_comb begin
    new_entry = {1'b1, tag_q, {4{ABSENT}}};
    for (int sector = 0; sector < 4; sector++)
      if (sector_q == 2'(sector))
        new_entry[5 * sector +: 5] = reserved_slot;
  end

  assign miss      = !hit[0] && !hit[1];
  assign overwrite = (hit[0] && sector_present[0]) || (hit[1] && sector_present[1]);

  // MOVE AND WALK
  logic [ENTRY_BITS-1:0] taken;
  logic                  walk_both;

  assign taken     = hand_table_q ? entry[1] : entry[0];
  assign walk_both = walk_read_q && entry[0][45] && entry[1][45];

  // CONTROL
  state_t                     state_d;
  logic [1:0]                 write_enable_d;
  logic [1:0][4:0]            write_address_d;
  logic [1:0][ENTRY_BITS-1:0] write_data_d;
  logic                       result_valid_d;
  logic [4:0]                 result_slot_d;
  logic                       result_take_d;
  logic                       queue_push_d;
  logic [19:0]                queue_pointers_d;
  logic                       evict_done_d;

  always_comb begin
    state_d          = state_q;
    write_enable_d   = '0;
    write_address_d  = read_address_q;
    write_data_d     = '0;
    result_valid_d   = 1'b0;
    result_slot_d    = reserved_slot;
    result_take_d    = 1'b0;
    queue_push_d     = 1'b0;
    queue_pointers_d = '0;
    evict_done_d     = 1'b0;

    case (state_q)
      CLEAR: begin
        write_enable_d  = 2'b11;
        write_address_d = {index_q[4:0], index_q[4:0]};
        if (index_q[4:0] == 5'd31)
          state_d = IDLE;
      end

      IDLE: begin
        if (issue_probe || issue_evict)
          state_d = RESOLVE;
        else if (issue_walk)
          state_d = WALK;
      end

      RESOLVE: begin
        state_d = IDLE;
        if (resolve_evict_q) begin
          // eviction probe: invalidate the entry and queue its page
          evict_done_d     = 1'b1;
          write_enable_d   = hit;
          queue_push_d     = !miss;
          queue_pointers_d = hit[1] ? entry[1][19:0] : entry[0][19:0];
        end else begin
          // probe: overwrite in place, take the reserved slot, or insert
          result_valid_d = 1'b1;
          result_take_d  = !overwrite;
          if (overwrite)
            result_slot_d = hit[1] ? sector_pointer[1] : sector_pointer[0];
          for (int t = 0; t < 2; t++) begin
            write_enable_d[t] = hit[t] && !sector_present[t];
            write_data_d[t]   = hit[t] ? (page_complete[t] ? '0 : updated[t]) : new_entry;
          end
          if (miss) begin
            write_enable_d[0] = !entry[0][45] || entry[1][45];
            write_enable_d[1] = entry[0][45] && !entry[1][45];
          end
          queue_push_d     = (hit[0] && !sector_present[0] && page_complete[0])
                          || (hit[1] && !sector_present[1] && page_complete[1]);
          queue_pointers_d = hit[1] ? updated[1][19:0] : updated[0][19:0];
          if (miss && entry[0][45] && entry[1][45])
            state_d = MOVE;
        end
      end

      MOVE: begin
        // place the entry in hand and take the one found there
        write_enable_d = hand_table_q ? 2'b10 : 2'b01;
        write_data_d   = {hand_q, hand_q};
        if (!taken[45]) begin
          state_d = IDLE;
        end else if (move_count_q == 6'(MOVE_LIMIT)) begin
          state_d          = IDLE;
          queue_push_d     = 1'b1;
          queue_pointers_d = taken[19:0];
        end
      end

      WALK: begin
        if (spill_q) begin
          queue_push_d     = 1'b1;
          queue_pointers_d = spill_pointers_q;
        end else if (walk_read_q) begin
          write_enable_d   = {entry[1][45], entry[0][45]};
          queue_push_d     = entry[0][45] || entry[1][45];
          queue_pointers_d = entry[0][45] ? entry[0][19:0] : entry[1][19:0];
        end
        if (index_q[5] && !walk_read_q && !spill_q)
          state_d = IDLE;
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q         <= CLEAR;
      index_q         <= '0;
      walk_read_q     <= 1'b0;
      spill_q         <= 1'b0;
      flush_pending_q <= 1'b0;
      cleared         <= 1'b0;
      write_enable_q  <= '0;
      result_valid    <= 1'b0;
      result_take     <= 1'b0;
      queue_push      <= 1'b0;
      evict_done      <= 1'b0;
      resolve_evict_q <= 1'b0;
      hand_table_q    <= 1'b0;
      move_count_q    <= '0;
    end else begin
      state_q        <= state_d;
      write_enable_q <= write_enable_d;
      result_valid   <= result_valid_d;
      result_take    <= result_take_d;
      queue_push     <= queue_push_d;
      evict_done     <= evict_done_d;

      if (flush && !issue_walk)
        flush_pending_q <= 1'b1;
      else if (issue_walk)
        flush_pending_q <= 1'b0;

      if (state_q == CLEAR && index_q[4:0] == 5'd31)
        cleared <= 1'b1;

      // clear and walk index
      if (state_q == CLEAR) begin
        index_q <= (index_q[4:0] == 5'd31) ? 6'd0 : index_q + 6'd1;
      end else if (issue_walk) begin
        index_q <= 6'd1;
      end else if (state_q == WALK) begin
        if (!index_q[5] && !walk_both)
          index_q <= index_q + 6'd1;
        else if (index_q[5] && !walk_read_q && !spill_q)
          index_q <= 6'd0;
      end

      // walk reads in flight and the spilled second entry
      if (issue_walk)
        walk_read_q <= 1'b1;
      else if (state_q == WALK)
        walk_read_q <= !index_q[5] && !walk_both;
      else
        walk_read_q <= 1'b0;
      spill_q <= walk_both;

      // operation kind
      if (issue_probe)
        resolve_evict_q <= 1'b0;
      else if (issue_evict)
        resolve_evict_q <= 1'b1;

      // entry in hand
      if (state_q == RESOLVE) begin
        hand_table_q <= 1'b1;
        move_count_q <= 6'd1;
      end else if (state_q == MOVE) begin
        hand_table_q <= !hand_table_q;
        move_count_q <= move_count_q + 6'd1;
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    write_address_q  <= write_address_d;
    write_data_q     <= write_data_d;
    result_slot      <= result_slot_d;
    queue_pointers   <= queue_pointers_d;
    spill_pointers_q <= entry[1][19:0];

    if (issue_probe) begin
      tag_q      <= probe_tag;
      sector_q   <= probe_sector;
      host_tag_q <= probe_host_tag;
    end else if (issue_evict) begin
      tag_q <= evict_tag;
    end

    if (state_q == RESOLVE)
      hand_q <= entry[0];
    else if (state_q == MOVE)
      hand_q <= taken;
  end

  assign result_tag      = tag_q;
  assign result_host_tag = host_tag_q;
  assign ready           = state_q == IDLE;
  assign idle            = state_q == IDLE && !flush_pending_q;

  // ASSERTIONS
  // The checks start once a reset has been held for eight cycles. Until
  // then the registers, the reset pipeline included, hold power-up values.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset)
      reset_cycles <= '0;
    else if (reset_cycles != '1)
      reset_cycles <= reset_cycles + 3'd1;
    else
      checks_armed <= 1'b1;
  end

  logic [1:0] resolving;

  always_comb begin
    resolving = '0;
    if (state_q == RESOLVE || (state_q == WALK && walk_read_q))
      resolving = 2'b11;
    else if (state_q == MOVE)
      resolving = hand_table_q ? 2'b10 : 2'b01;
  end

  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!probe_valid || state_q == IDLE)
        else $error("descriptor reached the directory while it was busy");
      assert (!(state_q == MOVE && move_count_q > 6'(MOVE_LIMIT)))
        else $error("displacement chain ran past its limit");
      assert (!(state_q == RESOLVE && hit == 2'b11))
        else $error("tag found in both tables");
      for (int table_index = 0; table_index < 2; table_index++) begin
        assert (!(resolving[table_index] && write_enable_q[table_index]
                  && write_address_q[table_index] == read_address_q[table_index]))
          else $error("resolved a word whose write was still in flight");
      end
    end
  end

endmodule
