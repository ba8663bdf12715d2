// Write pipeline into the slot rows, read pipeline out of them, read-ahead buffer and egress registers.
module wcb_page_assembler
  import wcb_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            beat_valid,
  input  logic [BEAT_BITS-1:0]            beat_data,
  input  logic                            beat_bad,
  input  logic [INJECT_BITS-1:0]          beat_inject,

  input  logic                            result_valid,
  input  logic [4:0]                      result_slot,

  output logic                            event_valid,
  output logic [4:0]                      event_slot,
  output logic                            event_first,
  output logic                            event_last,
  output logic                            event_bad,

  output logic [ROWS-1:0]                 row_write_select,
  output logic [7:0]                      row_write_address,
  output logic [BEAT_BITS-1:0]            row_write_data,
  output logic [CHECK_BITS-1:0]           row_write_check,
  output logic [ROWS-1:0]                 row_read_select,
  output logic [7:0]                      row_read_address,
  input  logic [ROWS/2-1:0][BEAT_BITS-1:0]  channel_read_data,  // one read bus per channel, zero where no row is read
  input  logic [ROWS/2-1:0][CHECK_BITS-1:0] channel_read_check,

  input  logic [19:0]                     next_page_pointers,
  input  logic                            next_page_ready,
  output logic                            page_start,
  output logic                            page_done,
  output logic                            slot_free_valid,
  output logic [4:0]                      slot_free,
  output logic [4:0]                      info_slot,
  input  logic [TAG_BITS-1:0]             info_tag,
  input  logic [HOST_TAG_BITS-1:0]        info_host_tag,
  input  logic                            info_bad,
  output logic                            read_waiting,

  input  logic                            egr_credit,
  output logic                            egr_page_ready,
  output logic [1:0]                      egr_page_sectors,
  output logic                            egr_page_buffered,
  output logic                            egr_valid,
  output logic                            egr_first,
  output logic                            egr_last,
  output logic                            egr_err,
  output logic [EGR_DESC_BITS-1:0]        egr_desc,
  output logic [BEAT_BITS-1:0]            egr_data
);

  localparam int         LANES        = BEAT_BITS / 64;
  localparam int         BUFFER_BEATS = 16;
  localparam logic [4:0] ABSENT       = 5'd31;

  // WRITE PIPELINE

  // Target slots of probed sectors, in stream order
  logic [1:0][4:0] target_q;
  logic [1:0]      target_count_q;
  logic [6:0]      write_beat_q;
  logic            write_started_q;
  logic [4:0]      write_slot;
  logic            sector_end;

  assign write_slot = target_q[0];
  assign sector_end = beat_valid && write_beat_q == 7'd127;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_count_q  <= '0;
      write_beat_q    <= '0;
      write_started_q <= 1'b0;
    end else begin
      target_count_q <= target_count_q + 2'(result_valid) - 2'(sector_end);
      if (beat_valid)
        write_beat_q <= write_beat_q + 7'd1;
      if (sector_end)
        write_started_q <= 1'b0;
      else if (beat_valid)
        write_started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sector_end) begin
      target_q[0] <= (result_valid && target_count_q == 2'd1) ? result_slot : target_q[1];
      if (result_valid)
        target_q[1] <= result_slot;
    end else if (result_valid) begin
      if (target_count_q == 2'd0)
        target_q[0] <= result_slot;
      else
        target_q[1] <= result_slot;
    end
  end

  assign event_valid = beat_valid;
  assign event_slot  = write_slot;
  assign event_first = write_beat_q == 7'd0;
  assign event_last  = write_beat_q == 7'd127;
  assign event_bad   = beat_bad;

  // ECC encode, then the injected flips
  logic [CHECK_BITS-1:0] beat_check;
  logic [BEAT_BITS-1:0]  inject_mask;
  logic [7:0]            inject_bit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    wcb_ecc_encode u_encode (
      .data  (beat_data[64 * lane +: 64]),
      .check (beat_check[8 * lane +: 8])
    );
  end

  assign inject_bit = beat_inject[9:2];

  // A compare per bit, not a variable index: Yosys writes a variable index
  // on the left as a shifted mask, which Verilator sizes to the shifted value.
  always_comb begin
    for (int position = 0; position < BEAT_BITS; position++)
      inject_mask[position] = (beat_inject[1:0] == 2'd1 || beat_inject[1:0] == 2'd2) && inject_bit == 8'(position)
                           || beat_inject[1:0] == 2'd2 && (inject_bit ^ 8'd1) == 8'(position);
  end

  // Write stage registers, fanned out to every row
  always_ff @(posedge clk) begin
    if (reset) begin
      row_write_select <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++)
        row_write_select[row] <= beat_valid && write_slot[4:1] == 4'(row);
    end
  end

  always_ff @(posedge clk) begin
    row_write_address <= {write_slot[0], write_beat_q};
    row_write_data    <= beat_data ^ inject_mask;
    row_write_check   <= beat_check;
  end

  // READ ENGINE

  logic             page_active_q;
  logic [19:0]      page_pointers_q;
  logic [3:0]       page_remaining_q;     // present sectors not yet started
  logic             page_partial_q;
  logic [1:0]       page_sectors_q;
  logic             page_first_q;         // next read is the page's first beat
  logic             first_sector_q;
  logic             continuing_q;         // page loaded behind a streaming page
  logic [4:0]       read_slot_q;
  logic [1:0]       read_sector_q;
  logic [6:0]       read_beat_q;
  logic             toggle_q;             // selects the descriptor register of the sector
  logic [4:0]       reserved_q;           // buffer entries held by reads in flight or buffered
  logic             row_busy;
  logic             issue;
  logic             sector_last;
  logic             page_last;
  logic             load;

  // A started ingress sector keeps its row until its last beat has passed.
  assign row_busy    = (beat_valid || write_started_q) && write_slot[4:1] == read_slot_q[4:1];
  assign issue       = page_active_q && reserved_q != 5'(BUFFER_BEATS) && !row_busy;
  assign sector_last = read_beat_q == 7'd127;
  assign page_last   = sector_last && page_remaining_q == '0;
  assign load        = next_page_ready && (!page_active_q || (issue && page_last));
  assign page_start  = load;

  // First present sector of the page being loaded
  logic [3:0] next_present;
  logic [1:0] next_first;
  logic [1:0] next_count;

  always_comb begin
    for (int sector = 0; sector < 4; sector++)
      next_present[sector] = next_page_pointers[5 * sector +: 5] != ABSENT;
    next_first = 2'd0;
    for (int sector = 3; sector >= 0; sector--)
      if (next_present[sector])
        next_first = 2'(sector);
    next_count = 2'(next_present[0]) + 2'(next_present[1]) + 2'(next_present[2])
               + 2'(next_present[3]) - 2'd1;
  end

  // Next present sector of the page being read
  logic [1:0] following;

  always_comb begin
    following = 2'd0;
    for (int sector = 3; sector >= 0; sector--)
      if (page_remaining_q[sector])
        following = 2'(sector);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_active_q    <= 1'b0;
      page_remaining_q <= '0;
      page_first_q     <= 1'b0;
      first_sector_q   <= 1'b0;
      continuing_q     <= 1'b0;
      read_beat_q      <= '0;
      toggle_q         <= 1'b0;
    end else begin
      if (load) begin
        page_active_q    <= 1'b1;
        page_remaining_q <= next_present & ~(4'b0001 << next_first);
        page_first_q     <= 1'b1;
        first_sector_q   <= 1'b1;
        continuing_q     <= page_active_q;
      end else if (issue && page_last) begin
        page_active_q <= 1'b0;
      end else if (issue && sector_last) begin
        page_remaining_q <= page_remaining_q & ~(4'b0001 << following);
        first_sector_q   <= 1'b0;
      end
      if (issue) begin
        read_beat_q  <= read_beat_q + 7'd1;
        page_first_q <= load;
        if (sector_last)
          toggle_q <= !toggle_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      page_pointers_q <= next_page_pointers;
      page_partial_q  <= next_present != 4'b1111;
      page_sectors_q  <= next_count;
      read_sector_q   <= next_first;
      read_slot_q     <= next_page_pointers[5 * next_first +: 5];
    end else if (issue && sector_last) begin
      read_sector_q <= following;
      read_slot_q   <= page_pointers_q[5 * following +: 5];
    end
  end

  // A read that has waited on a row keeps ingress credits back until it has
  // finished that sector or filled the read-ahead buffer, so a back end
  // slower than the read can meet a further wait in the same sector. A read
  // stopped by the full read-ahead buffer waits for the back end, not for the
  // row, and keeps no credit back.
  logic read_hold;

  assign read_hold = page_active_q && reserved_q != 5'(BUFFER_BEATS) && (row_busy || read_waiting)
                  && !(issue && sector_last);

  always_ff @(posedge clk) begin
    if (reset)
      read_waiting <= 1'b0;
    else
      read_waiting <= read_hold;
  end

  // Sector descriptors, written at the sector's first read
  logic [1:0][EGR_DESC_BITS-2:0] sector_desc_q;

  assign info_slot = read_slot_q;

  always_ff @(posedge clk) begin
    if (issue && read_beat_q == 7'd0)
      if (toggle_q)
        sector_desc_q[1] <= {info_bad, page_partial_q, info_host_tag, read_sector_q, info_tag};
      else
        sector_desc_q[0] <= {info_bad, page_partial_q, info_host_tag, read_sector_q, info_tag};
  end

  // READ PIPELINE
  // Stage 0 is the read address, stage 1 the macro access, stage 2 the
  // row-local output register, stage 3 the row mux and syndrome and stage 4
  // the correction into the read-ahead buffer.

  typedef struct packed {
    logic       sector_last;
    logic       page_first;
    logic       page_last;
    logic       ready_mark;
    logic [1:0] sectors;
    logic       toggle;
  } beat_tag_t;

  logic [4:0]      stage_valid_q;
  beat_tag_t [4:0] stage_tag_q;
  logic [4:0]      stage0_slot_q;
  logic [4:0]      stage1_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q   <= '0;
      row_read_select <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], issue};
      for (int row = 0; row < ROWS; row++)
        row_read_select[row] <= issue && read_slot_q[4:1] == 4'(row);
    end
  end

  always_ff @(posedge clk) begin
    row_read_address  <= {read_slot_q[0], read_beat_q};
    stage_tag_q[0].sector_last <= sector_last;
    stage_tag_q[0].page_first  <= page_first_q;
    stage_tag_q[0].page_last   <= page_last;
    stage_tag_q[0].ready_mark  <= first_sector_q && read_beat_q == (continuing_q ? 7'd0 : 7'd3);
    stage_tag_q[0].sectors     <= page_sectors_q;
    stage_tag_q[0].toggle      <= toggle_q;
    stage_tag_q[4:1]  <= stage_tag_q[3:0];
    stage0_slot_q     <= read_slot_q;
    stage1_slot_q     <= stage0_slot_q;
  end

  // The macro reads the last beat of a slot in stage 1, which frees the slot.
  assign slot_free_valid = stage_valid_q[1] && stage_tag_q[1].sector_last;
  assign slot_free       = stage1_slot_q;
  assign page_done       = stage_valid_q[1] && stage_tag_q[1].page_last;

  // Row mux and decode
  logic [BEAT_BITS-1:0]  selected_data;
  logic [CHECK_BITS-1:0] selected_check;
  logic [BEAT_BITS-1:0]  corrected_data;
  logic [LANES-1:0]      lane_error;

  // Each row puts its beat on its channel's bus only in the cycle after it
  // captured it, so the buses carry at most one beat between them and the
  // mux is an OR of the buses. The west and east halves are ORed apart and
  // kept as nets, so that each half's gates can sit between its own two
  // channels and only one bus per half runs to the middle of the band.
  localparam int WEST_CHANNELS = (ROWS / 2 + 1) / 2;

  (* keep *)
  logic [1:0][BEAT_BITS-1:0]  half_data;
  (* keep *)
  logic [1:0][CHECK_BITS-1:0] half_check;

  always_comb begin
    half_data  = '0;
    half_check = '0;
    for (int channel = 0; channel < ROWS / 2; channel++) begin
      if (channel < WEST_CHANNELS) begin
        half_data[0]  = half_data[0]  | channel_read_data[channel];
        half_check[0] = half_check[0] | channel_read_check[channel];
      end else begin
        half_data[1]  = half_data[1]  | channel_read_data[channel];
        half_check[1] = half_check[1] | channel_read_check[channel];
      end
    end
  end

  assign selected_data  = half_data[0] | half_data[1];
  assign selected_check = half_check[0] | half_check[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    wcb_ecc_decode u_decode (
      .clk          (clk),
      .read_data    (selected_data[64 * lane +: 64]),
      .read_check   (selected_check[8 * lane +: 8]),
      .data         (corrected_data[64 * lane +: 64]),
      .double_error (lane_error[lane])
    );
  end

  // READ-AHEAD BUFFER

  typedef struct packed {
    logic                 error;
    logic                 sector_last;
    logic                 page_first;
    logic                 page_last;
    logic                 toggle;
    logic [BEAT_BITS-1:0] data;
  } buffer_entry_t;

  buffer_entry_t                    buffer_q [BUFFER_BEATS];
  logic [3:0]                       write_pointer_q;
  logic [3:0]                       read_pointer_q;
  logic [4:0]                       buffered_q;
  logic [9:0]                       owed_q;          // credits waiting for a beat
  logic                             pop;
  logic                             buffer_write;
  buffer_entry_t                    head;

  assign buffer_write = stage_valid_q[4];
  assign head         = buffer_q[read_pointer_q];
  assign pop          = !reset && buffered_q != '0 && (egr_credit || owed_q != '0);

  buffer_entry_t arriving;

  assign arriving.error       = |lane_error;
  assign arriving.sector_last = stage_tag_q[4].sector_last;
  assign arriving.page_first  = stage_tag_q[4].page_first;
  assign arriving.page_last   = stage_tag_q[4].page_last;
  assign arriving.toggle      = stage_tag_q[4].toggle;
  assign arriving.data        = corrected_data;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer_q[write_pointer_q] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      buffered_q      <= '0;
      reserved_q      <= '0;
      owed_q          <= '0;
    end else begin
      if (buffer_write)
        write_pointer_q <= write_pointer_q + 4'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 4'd1;
      if (buffer_write && !pop)
        buffered_q <= buffered_q + 5'd1;
      else if (pop && !buffer_write)
        buffered_q <= buffered_q - 5'd1;
      if (issue && !pop)
        reserved_q <= reserved_q + 5'd1;
      else if (pop && !issue)
        reserved_q <= reserved_q - 5'd1;
      if (egr_credit && !pop)
        owed_q <= owed_q + 10'd1;
      else if (pop && !egr_credit)
        owed_q <= owed_q - 10'd1;
    end
  end

  // EGRESS REGISTERS
  // Every egress output is zero in a cycle without a beat, because the top
  // ORs the partitions' outputs into one bus.

  logic sector_start_q;      // the next beat out opens a sector
  logic error_seen_q;
  logic error_so_far;

  assign error_so_far = (error_seen_q && !sector_start_q) || head.error;

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_start_q    <= 1'b1;
      error_seen_q      <= 1'b0;
      egr_valid         <= 1'b0;
      egr_first         <= 1'b0;
      egr_last          <= 1'b0;
      egr_err           <= 1'b0;
      egr_page_ready    <= 1'b0;
      egr_page_sectors  <= '0;
      egr_page_buffered <= 1'b0;
    end else begin
      if (pop) begin
        sector_start_q <= head.sector_last;
        error_seen_q   <= error_so_far;
      end
      egr_valid         <= pop;
      egr_first         <= pop && head.page_first;
      egr_last          <= pop && head.page_last;
      egr_err           <= pop && head.error;
      egr_page_ready    <= buffer_write && stage_tag_q[4].ready_mark;
      egr_page_sectors  <= (buffer_write && stage_tag_q[4].ready_mark) ? stage_tag_q[4].sectors : 2'd0;
      egr_page_buffered <= buffer_write && stage_tag_q[4].page_last;
    end
  end

  always_ff @(posedge clk) begin
    egr_data <= pop ? head.data : '0;
    egr_desc <= pop ? {error_so_far, sector_desc_q[head.toggle]} : '0;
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

  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(beat_valid && target_count_q == 2'd0))
        else $error("ingress beat with no probed sector");
      assert (!(result_valid && target_count_q == 2'd2 && !sector_end))
        else $error("more than two sectors probed ahead of their data");
      assert ((row_write_select & row_read_select) == '0)
        else $error("read of a row that is being written");
      assert (!(buffer_write && buffered_q == 5'(BUFFER_BEATS)))
        else $error("read-ahead buffer overflow");
    end
  end

endmodule
