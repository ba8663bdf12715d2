// Slot states, ingress credits, fill flags, page age, eviction and the drain queue.
module wcb_slot_allocator
  import wcb_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     descriptor_taken,
  output logic                     ing_credit,

  input  logic                     directory_cleared,
  input  logic                     directory_ready,
  input  logic                     directory_idle,
  output logic                     walk_allowed,
  output logic [4:0]               reserved_slot,
  input  logic                     result_valid,
  input  logic [4:0]               result_slot,
  input  logic                     result_take,
  input  logic [TAG_BITS-1:0]      result_tag,
  input  logic [HOST_TAG_BITS-1:0] result_host_tag,
  input  logic                     queue_push,
  input  logic [19:0]              queue_pointers,
  output logic                     evict_valid,
  output logic [TAG_BITS-1:0]      evict_tag,
  input  logic                     evict_accept,
  input  logic                     evict_done,

  input  logic                     beat_valid,
  input  logic [4:0]               beat_slot,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic                     beat_bad,

  input  logic                     read_waiting,
  output logic [19:0]              next_page_pointers,
  output logic                     next_page_ready,
  input  logic                     page_start,
  input  logic                     page_done,
  input  logic                     slot_free_valid,
  input  logic [4:0]               slot_free,
  input  logic [4:0]               info_slot,
  output logic [TAG_BITS-1:0]      info_tag,
  output logic [HOST_TAG_BITS-1:0] info_host_tag,
  output logic                     info_bad
);

  localparam int         SLOTS       = 2 * ROWS;
  localparam int         QUEUE_DEPTH = SLOTS > 16 ? SLOTS : 16;
  localparam int         QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int         PAIRS       = SLOTS * (SLOTS - 1) / 2;

  // Bit of the age triangle that says slot low was taken before slot high
  function automatic int pair_index(input int low, input int high);
    return low * SLOTS - low * (low + 1) / 2 + (high - low - 1);
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0]                          written_q;   // in a directory page
  logic [SLOTS-1:0]                          queued_q;    // in a drain queue page
  logic [SLOTS-1:0]                          pending_q;   // probed, first beat not yet written
  logic [SLOTS-1:0]                          filled_q;    // 128 beats written
  logic [SLOTS-1:0]                          bad_q;
  logic [SLOTS-1:0][HOST_TAG_BITS-1:0]       host_tag_q;
  logic [SLOTS-1:0][TAG_BITS-1:0]            page_tag_q;
  logic [PAIRS-1:0]                          older_q;
  logic                                      reserved_valid_q;
  logic [4:0]                                reserved_slot_q;

  logic [SLOTS-1:0] result_one_hot;
  logic [SLOTS-1:0] take_one_hot;
  logic [SLOTS-1:0] push_one_hot;
  logic [SLOTS-1:0] beat_one_hot;
  logic [SLOTS-1:0] free_one_hot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_one_hot[slot] = result_valid && result_slot == 5'(slot);
      take_one_hot[slot]   = result_valid && result_take && reserved_slot_q == 5'(slot);
      beat_one_hot[slot]   = beat_valid && beat_slot == 5'(slot);
      free_one_hot[slot]   = slot_free_valid && slot_free == 5'(slot);
      push_one_hot[slot]   = 1'b0;
      for (int sector = 0; sector < 4; sector++)
        if (queue_push && queue_pointers[5 * sector +: 5] == 5'(slot))
          push_one_hot[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_q <= '0;
      queued_q  <= '0;
      pending_q <= '0;
      filled_q  <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push_one_hot[slot]) begin
          written_q[slot] <= 1'b0;
          queued_q[slot]  <= 1'b1;
        end else if (take_one_hot[slot]) begin
          written_q[slot] <= 1'b1;
        end else if (free_one_hot[slot]) begin
          queued_q[slot] <= 1'b0;
        end

        // Fill flags follow stream order, so a probe sets pending ahead of
        // the first beat and beats of the earlier sector still count.
        if (result_one_hot[slot])
          pending_q[slot] <= 1'b1;
        else if (beat_one_hot[slot] && beat_first)
          pending_q[slot] <= 1'b0;

        if (beat_one_hot[slot] && beat_first)
          filled_q[slot] <= 1'b0;
        else if (beat_one_hot[slot] && beat_last)
          filled_q[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (result_one_hot[slot])
        host_tag_q[slot] <= result_host_tag;
      if (take_one_hot[slot])
        page_tag_q[slot] <= result_tag;
      if (beat_one_hot[slot])
        bad_q[slot] <= beat_bad || (bad_q[slot] && !beat_first);
    end
  end

  // PAGE AGE
  // A page's first slot is taken before any slot of a younger page, so the
  // oldest written slot belongs to the oldest partial page.
  always_ff @(posedge clk) begin
    for (int low = 0; low < SLOTS; low++) begin
      for (int high = 0; high < SLOTS; high++) begin
        if (high > low && take_one_hot[high])
          older_q[pair_index(low, high)] <= 1'b1;
        else if (high > low && take_one_hot[low])
          older_q[pair_index(low, high)] <= 1'b0;
      end
    end
  end

  logic [SLOTS-1:0] oldest_one_hot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest_one_hot[slot] = written_q[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot && written_q[other] && older_q[pair_index(other, slot)])
          oldest_one_hot[slot] = 1'b0;
        if (other > slot && written_q[other] && !older_q[pair_index(slot, other)])
          oldest_one_hot[slot] = 1'b0;
      end
    end
  end

  logic                oldest_valid_q;
  logic [TAG_BITS-1:0] oldest_tag_q;

  always_ff @(posedge clk) begin
    oldest_tag_q <= '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (oldest_one_hot[slot])
        oldest_tag_q <= page_tag_q[slot];
  end

  always_ff @(posedge clk) begin
    if (reset)
      oldest_valid_q <= 1'b0;
    else
      oldest_valid_q <= |oldest_one_hot;
  end

  // FREE SLOT CHOICE
  // Lowest free slot in a row without a queued sector, else lowest free slot.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] preferred;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] lowest;
  logic [4:0]       choice;
  logic             choice_valid_q;
  logic [4:0]       choice_slot_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free[slot] = !written_q[slot] && !queued_q[slot]
                && !(reserved_valid_q && reserved_slot_q == 5'(slot));
      preferred[slot] = free[slot] && !queued_q[slot ^ 1];
    end
  end

  // Lowest set bit as a one-hot vector, then its index, both as OR trees
  assign candidates = (|preferred) ? preferred : free;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      lowest[slot] = candidates[slot] && (candidates & SLOTS'((1 << slot) - 1)) == '0;
    choice = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (lowest[slot])
        choice = choice | 5'(slot);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid_q <= 1'b0;
      choice_slot_q  <= '0;
    end else begin
      choice_valid_q <= |free;
      choice_slot_q  <= choice;
    end
  end

  // DRAIN QUEUE
  logic [QUEUE_DEPTH-1:0][19:0] record_q;
  logic [QUEUE_BITS-1:0]        tail_q;
  logic [QUEUE_BITS-1:0]        start_q;     // next page for the read engine
  logic [QUEUE_BITS:0]          count_q;     // pages queued and not fully read
  logic [QUEUE_BITS:0]          waiting_q;   // pages not yet started

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] pointer);
    return (pointer == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (queue_push)
      record_q[tail_q] <= queue_pointers;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q    <= '0;
      start_q   <= '0;
      count_q   <= '0;
      waiting_q <= '0;
    end else begin
      if (queue_push)
        tail_q <= queue_next(tail_q);
      if (page_start)
        start_q <= queue_next(start_q);
      if (queue_push && !page_done)
        count_q <= count_q + 1'b1;
      else if (page_done && !queue_push)
        count_q <= count_q - 1'b1;
      if (queue_push && !page_start)
        waiting_q <= waiting_q + 1'b1;
      else if (page_start && !queue_push)
        waiting_q <= waiting_q - 1'b1;
    end
  end

  // A page is drainable once every present sector's slot is full.
  logic [SLOTS-1:0] full;
  logic [19:0]      start_record;
  logic             start_drainable;

  assign full         = filled_q & ~pending_q;
  assign start_record = record_q[start_q];

  always_comb begin
    start_drainable = waiting_q != '0;
    for (int sector = 0; sector < 4; sector++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (start_record[5 * sector +: 5] == 5'(slot) && !full[slot])
          start_drainable = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      next_page_ready <= 1'b0;
    else
      next_page_ready <= start_drainable && !page_start;
  end

  assign next_page_pointers = start_record;

  // CREDITS
  // One credit at a time. The reserved slot outlives an overwrite and serves
  // the next credit.
  logic credit_out_q;
  logic evict_busy_q;
  logic credit_go;

  assign credit_go = directory_cleared && directory_idle && !credit_out_q && !read_waiting
                  && !result_valid && !queue_push && !evict_valid && !evict_busy_q
                  && (reserved_valid_q || choice_valid_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      ing_credit       <= 1'b0;
      credit_out_q     <= 1'b0;
      reserved_valid_q <= 1'b0;
      reserved_slot_q  <= '0;
    end else begin
      ing_credit <= credit_go;
      if (credit_go)
        credit_out_q <= 1'b1;
      else if (descriptor_taken)
        credit_out_q <= 1'b0;
      if (credit_go && !reserved_valid_q) begin
        reserved_valid_q <= 1'b1;
        reserved_slot_q  <= choice_slot_q;
      end else if (result_valid && result_take) begin
        reserved_valid_q <= 1'b0;
      end
    end
  end

  assign reserved_slot = reserved_slot_q;

  // EVICTION
  // With no free slot and nothing to drain, the oldest partial page is
  // queued. The oldest tag is a cycle old, so no state may have changed in
  // the cycle before the request. The drain queue counts a pushed page from
  // the cycle after the push, so a push in this cycle also blocks it.
  logic changed_q;
  logic evict_need;

  assign evict_need = directory_cleared && directory_ready && !reserved_valid_q && !(|free)
                   && count_q == '0 && !queue_push && oldest_valid_q && !changed_q
                   && !evict_valid && !evict_busy_q;

  // A flush walk starts once an eviction owed to earlier sectors has been made
  assign walk_allowed = !changed_q && !result_valid && !queue_push && !evict_need
                     && !evict_valid && !evict_busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      changed_q    <= 1'b1;
      evict_valid  <= 1'b0;
      evict_busy_q <= 1'b0;
    end else begin
      changed_q <= result_valid || queue_push || slot_free_valid || credit_go;
      if (evict_need)
        evict_valid <= 1'b1;
      else if (evict_accept)
        evict_valid <= 1'b0;
      if (evict_accept)
        evict_busy_q <= 1'b1;
      else if (evict_done)
        evict_busy_q <= 1'b0;
    end
  end

  assign evict_tag = oldest_tag_q;

  // SLOT INFORMATION FOR EGRESS
  always_comb begin
    info_tag      = '0;
    info_host_tag = '0;
    info_bad      = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (info_slot == 5'(slot)) begin
        info_tag      = page_tag_q[slot];
        info_host_tag = host_tag_q[slot];
        info_bad      = bad_q[slot];
      end
    end
  end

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

  logic choice_free;

  always_comb begin
    choice_free = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (choice_slot_q == 5'(slot) && free[slot])
        choice_free = 1'b1;
  end

  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(credit_go && !reserved_valid_q && !choice_free))
        else $error("credit without a free slot");
      assert (!(queue_push && count_q == (QUEUE_BITS + 1)'(QUEUE_DEPTH)))
        else $error("drain queue overflow");
      assert (!(result_valid && result_take && !reserved_valid_q))
        else $error("slot taken without a reservation");
      assert (!(beat_valid && beat_first && (beat_one_hot & pending_q) == '0))
        else $error("first beat of a sector that was not probed");
    end
  end

endmodule
