// Drain arbiter: drain requests, ready pages, beat credits, the egress FIFO and the output registers.
module wcb_drain_arbiter
  import wcb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_early_n,  // low one edge before rst_n

  // DRAIN REQUESTS
  input  logic                              drain_valid,
  output logic                              drain_ready,

  // PAGE REPORTS FROM THE PARTITIONS
  input  logic [PARTITIONS-1:0]             page_ready,
  input  logic [PARTITIONS-1:0][1:0]        page_sectors,
  input  logic [PARTITIONS-1:0]             page_buffered,

  // BEAT CREDITS
  output logic [PARTITIONS-1:0]             credit,

  // EAST EGRESS STAGE
  input  logic                              egress_valid,
  input  logic                              egress_first,
  input  logic                              egress_last,
  input  logic                              egress_err,
  input  logic [EGR_DESC_BITS-1:0]          egress_desc,
  input  logic [BEAT_BITS-1:0]              egress_data,

  // FLASH STREAM
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_first,
  output logic                              out_last,
  output logic                              out_err,
  output logic [BEAT_BITS-1:0]              out_data,
  output logic [63:0]                       out_desc
);

  logic out_valid_q;   // the out_valid register

  // A credit comes back nine cycles after it is issued: six to the east egress
  // stage, one to the output register, one to the transfer and one to the next
  // credit decision. Nine places (eight FIFO entries and the output register)
  // therefore keep one beat per cycle going while out_ready is high.
  localparam int PLACES       = 9;
  localparam int FIFO_ENTRIES = PLACES - 1;
  localparam int QUEUE_DEPTH  = 2;
  localparam int DESC_BITS    = 3 + EGR_DESC_BITS + 3;
  localparam int ENTRY_BITS   = 3 + DESC_BITS + BEAT_BITS;

  // PAGE REPORT REGISTERS
  logic [PARTITIONS-1:0]      ready_seen;
  logic [PARTITIONS-1:0][1:0] sectors_seen;
  logic [PARTITIONS-1:0]      buffered_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen    <= '0;
      buffered_seen <= '0;
    end else begin
      ready_seen    <= page_ready;
      buffered_seen <= page_buffered;
    end
  end

  always_ff @(posedge clk) begin
    sectors_seen <= page_sectors;
  end

  // CREDIT DECISION
  logic                       handshake;
  logic [3:0]                 requests;
  logic                       request_pending;
  logic [PARTITIONS-1:0]      page_waiting;
  logic [PARTITIONS-1:0]      round_robin;      // partitions at or after the pointer
  logic [PARTITIONS-1:0]      choice;
  logic                       choice_found;
  logic [PARTITIONS-1:0]      current;
  logic [8:0]                 remaining;
  logic [3:0]                 free_places;
  logic [PARTITIONS-1:0][1:0] queue_count;
  // Sector counts of each partition's two queued pages: the oldest (head)
  // and the one behind it (next). Two packed vectors rather than one
  // unpacked array, so that every tool names their bits alike.
  logic [PARTITIONS-1:0][1:0] queue_head_sectors;
  logic [PARTITIONS-1:0][1:0] queue_next_sectors;
  logic [PARTITIONS-1:0][1:0] tails_owed;
  logic                       page_active;
  logic                       tails_clear;
  logic                       switch_allowed;
  logic                       start;
  logic [PARTITIONS-1:0]      page_pop;
  logic                       issue;
  logic [PARTITIONS-1:0]      target;
  logic [2:0]                 target_index;
  logic [1:0]                 choice_sectors;

  assign request_pending = (requests != 4'd0) | handshake;
  assign page_active     = (remaining != 9'd0);

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++)
      page_waiting[p] = (queue_count[p] != 2'd0);
  end

  // ROUND-ROBIN CHOICE
  // The choice is made from registered state and used one cycle later, to
  // keep the pick out of the credit path. A late choice can only miss a page
  // that has just become ready, because a queue shrinks and the pointer moves
  // only when a page starts, and a started page keeps the arbiter busy for at
  // least 128 cycles.
  logic [PARTITIONS-1:0] after_pointer;
  logic [PARTITIONS-1:0] candidates;
  logic [PARTITIONS-1:0] lowest;
  logic                  lower_found;

  assign after_pointer = page_waiting & round_robin;
  assign candidates    = (after_pointer != '0) ? after_pointer : page_waiting;

  always_comb begin
    lower_found = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      lowest[p]   = candidates[p] & !lower_found;
      lower_found = lower_found | candidates[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice       <= '0;
      choice_found <= 1'b0;
    end else begin
      choice       <= lowest;
      choice_found <= (page_waiting != '0);
    end
  end

  // Every page credited to the last partition must have reported its tail
  // before another partition is credited, so that the two never meet on the
  // merged bus.
  always_comb begin
    tails_clear = 1'b1;
    for (int p = 0; p < PARTITIONS; p++)
      if (current[p] && tails_owed[p] != 2'd0)
        tails_clear = 1'b0;
  end

  assign switch_allowed = ((choice & current) != '0) | tails_clear;

  assign start    = !page_active & request_pending & choice_found & switch_allowed & (free_places != 4'd0);
  assign issue    = start | (page_active & (free_places != 4'd0));
  assign target   = start ? choice : current;
  assign page_pop = start ? choice : '0;

  always_comb begin
    target_index   = 3'd0;
    choice_sectors = 2'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (target[p])
        target_index = target_index | 3'(p);
      if (choice[p])
        choice_sectors = choice_sectors | queue_head_sectors[p];
    end
  end

  // DRAIN REQUEST COUNT
  // drain_ready falls when the count after this edge, the new handshake
  // included, reaches 15. The compares are made before start is known, which
  // keeps the late decision and the late drain_valid at the end of the path.
  logic [4:0] requests_held;
  logic       at_limit;
  logic       below_limit;
  logic       started;

  assign requests_held = {1'b0, requests} + 5'(handshake);
  assign at_limit      = !start & (requests_held == 5'd15);
  assign below_limit   = start ? (requests_held == 5'd15) : (requests_held == 5'd14);

  // The partitions register their reset once more than this unit, so
  // drain_ready waits one further cycle after reset. drain_ready and out_valid
  // are their registers, which are cleared at the edge before the reset acts,
  // from the reset copy one stage ahead of rst_n: both ports are low at the
  // edge at which the reset acts, and the handshakes inside stay with them.
  logic ready_q;

  assign drain_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started     <= 1'b0;
      handshake   <= 1'b0;
      requests    <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      started     <= 1'b1;
      handshake   <= drain_valid & ready_q;
      requests    <= 4'(requests_held - 5'(start));
      ready_q     <= rst_early_n & started & !(at_limit | (below_limit & drain_valid & ready_q));
    end
  end

  // READY PAGE QUEUES AND TAILS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        queue_count[p] <= 2'd0;
        tails_owed[p]  <= 2'd0;
      end else begin
        queue_count[p] <= queue_count[p] + 2'(ready_seen[p]) - 2'(page_pop[p]);
        tails_owed[p]  <= tails_owed[p] + 2'(page_pop[p]) - 2'(buffered_seen[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      // A page that becomes ready joins the queue at its first free place,
      // counted after this cycle's pop; that write takes precedence over the
      // pop's move into the head.
      if (page_pop[p])
        queue_head_sectors[p] <= queue_next_sectors[p];
      if (ready_seen[p]) begin
        if (1'(queue_count[p] - 2'(page_pop[p])) == 1'b0)
          queue_head_sectors[p] <= sectors_seen[p];
        else
          queue_next_sectors[p] <= sectors_seen[p];
      end
    end
  end

  // PAGE CREDITING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '1;
      current     <= '0;
      remaining   <= 9'd0;
      credit      <= '0;
    end else begin
      if (start) begin
        for (int p = 0; p < PARTITIONS; p++)
          round_robin[p] <= ((choice & PARTITIONS'((1 << p) - 1)) != '0);
        current   <= choice;
        remaining <= {choice_sectors, 7'h7f};
      end else if (issue) begin
        remaining <= remaining - 9'd1;
      end
      credit <= issue ? target : '0;
    end
  end

  // PLACE RESERVATIONS
  // out_ready comes in late in the cycle. Here, in the egress FIFO and in the
  // output registers, the next state is worked out from registers for both
  // values of out_ready, which then only selects one (index 0 for low, 1 for
  // high).
  logic [3:0] places_next [2];

  assign places_next[0] = free_places - 4'(issue);
  assign places_next[1] = free_places - 4'(issue) + 4'(out_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_places <= 4'(PLACES);
    else
      free_places <= out_ready ? places_next[1] : places_next[0];
  end

  // The partition of each credited beat waits here, in credit order, until the
  // beat reaches the east egress stage.
  logic [2:0] reserved_partition [PLACES];
  logic [3:0] reserved_count;
  logic [3:0] reserved_base;

  assign reserved_base = reserved_count - 4'(egress_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_count <= 4'd0;
    else
      reserved_count <= reserved_base + 4'(issue);
  end

  always_ff @(posedge clk) begin
    if (egress_valid) begin
      for (int place = 0; place < PLACES - 1; place++)
        reserved_partition[place] <= reserved_partition[place+1];
    end
    if (issue)
      reserved_partition[reserved_base] <= target_index;
  end

  // PAGE NUMBER RESTORE
  logic [2:0]            beat_partition;
  logic [2:0]            tag_fold;
  logic [ENTRY_BITS-1:0] egress_entry;

  assign beat_partition = reserved_partition[0];

  wcb_page_fold u_tag_fold (
    .tag  (egress_desc[TAG_BITS-1:0]),
    .fold (tag_fold)
  );

  assign egress_entry = {egress_first, egress_last, egress_err,
                         beat_partition, egress_desc, beat_partition ^ tag_fold,
                         egress_data};

  // EGRESS FIFO
  logic [ENTRY_BITS-1:0] fifo_entry [FIFO_ENTRIES];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            fifo_count;
  logic                  fifo_empty;
  logic                  free_next [2];
  logic                  push_next [2];
  logic                  pop_next [2];
  logic [2:0]            write_next [2];
  logic [2:0]            read_next [2];
  logic [3:0]            count_next [2];
  logic                  fifo_push;
  logic                  fifo_pop;

  assign fifo_empty = (fifo_count == 4'd0);

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      free_next[ready]  = !out_valid_q | 1'(ready);
      push_next[ready]  = egress_valid & !(fifo_empty & free_next[ready]);
      pop_next[ready]   = !fifo_empty & free_next[ready];
      write_next[ready] = write_pointer + 3'(push_next[ready]);
      read_next[ready]  = read_pointer + 3'(pop_next[ready]);
      count_next[ready] = fifo_count + 4'(push_next[ready]) - 4'(pop_next[ready]);
    end
  end

  assign fifo_push = out_ready ? push_next[1] : push_next[0];
  assign fifo_pop  = out_ready ? pop_next[1] : pop_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      write_pointer <= out_ready ? write_next[1] : write_next[0];
      read_pointer  <= out_ready ? read_next[1] : read_next[0];
      fifo_count    <= out_ready ? count_next[1] : count_next[0];
    end
  end

  // A beat that goes straight to the output register is also written here and
  // then overwritten, because its pointer does not advance.
  always_ff @(posedge clk) begin
    if (egress_valid)
      fifo_entry[write_pointer] <= egress_entry;
  end

  // OUTPUT REGISTERS
  localparam int PAYLOAD_BITS = ENTRY_BITS - 3;

  logic [PAYLOAD_BITS-1:0] out_payload;
  logic [ENTRY_BITS-1:0]   out_entry;
  // out_source is kept as a net, because synthesis otherwise folds the
  // out_ready select into the FIFO read mux and leaves several gates after it.
  (* keep *)
  logic [ENTRY_BITS-1:0]   out_source;
  logic [ENTRY_BITS-1:0]   out_held;
  logic [ENTRY_BITS-1:0]   out_next;
  logic                    valid_next [2];

  assign out_entry  = {out_first, out_last, out_err, out_payload};
  assign out_source = fifo_empty ? egress_entry : fifo_entry[read_pointer];
  assign out_held   = out_valid_q ? out_entry : out_source;
  assign out_valid  = out_valid_q;
  assign out_next   = out_ready ? out_source : out_held;

  always_comb begin
    for (int ready = 0; ready < 2; ready++)
      valid_next[ready] = free_next[ready] ? (!fifo_empty | egress_valid) : out_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_err   <= 1'b0;
    end else begin
      out_valid_q <= rst_early_n & (out_ready ? valid_next[1] : valid_next[0]);
      {out_first, out_last, out_err} <= out_next[ENTRY_BITS-1 -: 3];
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= out_next[PAYLOAD_BITS-1:0];
  end

  assign out_desc = {{(64 - DESC_BITS){1'b0}}, out_payload[BEAT_BITS +: DESC_BITS]};
  assign out_data = out_payload[BEAT_BITS-1:0];

  // INVARIANTS
  // The checks start once a reset has been held for eight cycles. Until
  // then the registers, the reset pipeline included, hold power-up values.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != '1)
      reset_cycles <= reset_cycles + 3'd1;
    else
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      no_place_overrun: assert (free_places <= 4'(PLACES));
      no_fifo_overflow: assert (!(fifo_push && !fifo_pop && fifo_count == 4'(FIFO_ENTRIES)));
      beat_was_credited: assert (!(egress_valid && reserved_count == 4'd0));
      choice_still_waiting: assert (!start || (choice & page_waiting) != '0);
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!(ready_seen[p] && !page_pop[p] && queue_count[p] == 2'(QUEUE_DEPTH)));
        assert (!(buffered_seen[p] && !page_pop[p] && tails_owed[p] == 2'd0));
      end
    end
  end

endmodule
