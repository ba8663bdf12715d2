// Hardened partition: directory, slot allocator, slot rows and page assembler.
module wcb_partition
  import wcb_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                     ing_desc_valid,
  input  logic [ING_DESC_BITS-1:0] ing_desc,
  input  logic                     ing_sel,
  input  logic                     ing_data_valid,
  input  logic [BEAT_BITS-1:0]     ing_data,
  input  logic                     ing_bad,
  output logic                     ing_credit,
  input  logic                     cfg_flush,
  input  logic [INJECT_BITS-1:0]   cfg_inject,
  input  logic                     egr_credit,
  output logic                     egr_page_ready,
  output logic [1:0]               egr_page_sectors,
  output logic                     egr_page_buffered,
  output logic                     egr_valid,
  output logic                     egr_first,
  output logic                     egr_last,
  output logic                     egr_err,
  output logic [EGR_DESC_BITS-1:0] egr_desc,
  output logic [BEAT_BITS-1:0]     egr_data,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis.
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // INPUT REGISTERS
  logic                     rst_n_q;
  logic                     desc_valid_q;
  logic [ING_DESC_BITS-1:0] desc_q;
  logic                     sel_q;
  logic                     data_valid_q;
  logic [BEAT_BITS-1:0]     data_q;
  logic                     bad_q;
  logic                     flush_q;
  logic [INJECT_BITS-1:0]   inject_q;
  logic                     credit_q;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    desc_valid_q <= ing_desc_valid;
    desc_q       <= ing_desc;
    sel_q        <= ing_sel;
    data_valid_q <= ing_data_valid;
    data_q       <= ing_data;
    bad_q        <= ing_bad;
    flush_q      <= cfg_flush;
    inject_q     <= cfg_inject;
    credit_q     <= egr_credit;
  end

  logic reset;
  logic beat_valid;

  assign reset      = !rst_n_q;
  assign beat_valid = data_valid_q && sel_q;
  assign scan_out   = '0;

  // DIRECTORY
  logic                     directory_cleared;
  logic                     directory_ready;
  logic                     directory_idle;
  logic                     walk_allowed;
  logic [4:0]               reserved_slot;
  logic                     evict_valid;
  logic [TAG_BITS-1:0]      evict_tag;
  logic                     evict_accept;
  logic                     evict_done;
  logic                     result_valid;
  logic [4:0]               result_slot;
  logic                     result_take;
  logic [TAG_BITS-1:0]      result_tag;
  logic [HOST_TAG_BITS-1:0] result_host_tag;
  logic                     queue_push;
  logic [19:0]              queue_pointers;

  wcb_directory u_directory (
    .clk             (clk),
    .reset           (reset),
    .probe_valid     (desc_valid_q),
    .probe_tag       (desc_q[24:0]),
    .probe_sector    (desc_q[26:25]),
    .probe_host_tag  (desc_q[42:27]),
    .reserved_slot   (reserved_slot),
    .evict_valid     (evict_valid),
    .evict_tag       (evict_tag),
    .evict_accept    (evict_accept),
    .evict_done      (evict_done),
    .flush           (flush_q),
    .walk_allowed    (walk_allowed),
    .cleared         (directory_cleared),
    .ready           (directory_ready),
    .idle            (directory_idle),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_take     (result_take),
    .result_tag      (result_tag),
    .result_host_tag (result_host_tag),
    .queue_push      (queue_push),
    .queue_pointers  (queue_pointers)
  );

  // ALLOCATOR
  logic                     event_valid;
  logic [4:0]               event_slot;
  logic                     event_first;
  logic                     event_last;
  logic                     event_bad;
  logic                     read_waiting;
  logic [19:0]              next_page_pointers;
  logic                     next_page_ready;
  logic                     page_start;
  logic                     page_done;
  logic                     slot_free_valid;
  logic [4:0]               slot_free;
  logic [4:0]               info_slot;
  logic [TAG_BITS-1:0]      info_tag;
  logic [HOST_TAG_BITS-1:0] info_host_tag;
  logic                     info_bad;

  wcb_slot_allocator #(
    .ROWS (ROWS)
  ) u_allocator (
    .clk                (clk),
    .reset              (reset),
    .descriptor_taken   (desc_valid_q),
    .ing_credit         (ing_credit),
    .directory_cleared  (directory_cleared),
    .directory_ready    (directory_ready),
    .directory_idle     (directory_idle),
    .walk_allowed       (walk_allowed),
    .reserved_slot      (reserved_slot),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_take        (result_take),
    .result_tag         (result_tag),
    .result_host_tag    (result_host_tag),
    .queue_push         (queue_push),
    .queue_pointers     (queue_pointers),
    .evict_valid        (evict_valid),
    .evict_tag          (evict_tag),
    .evict_accept       (evict_accept),
    .evict_done         (evict_done),
    .beat_valid         (event_valid),
    .beat_slot          (event_slot),
    .beat_first         (event_first),
    .beat_last          (event_last),
    .beat_bad           (event_bad),
    .read_waiting       (read_waiting),
    .next_page_pointers (next_page_pointers),
    .next_page_ready    (next_page_ready),
    .page_start         (page_start),
    .page_done          (page_done),
    .slot_free_valid    (slot_free_valid),
    .slot_free          (slot_free),
    .info_slot          (info_slot),
    .info_tag           (info_tag),
    .info_host_tag      (info_host_tag),
    .info_bad           (info_bad)
  );

  // SLOT ROWS
  logic [ROWS-1:0]                 row_write_select;
  logic [7:0]                      row_write_address;
  logic [BEAT_BITS-1:0]            row_write_data;
  logic [CHECK_BITS-1:0]           row_write_check;
  logic [ROWS-1:0]                 row_read_select;
  logic [7:0]                      row_read_address;
  logic [ROWS-1:0][BEAT_BITS-1:0]  row_bus_data;    // read bus out of each row
  logic [ROWS-1:0][CHECK_BITS-1:0] row_bus_check;
  logic [ROWS/2-1:0][BEAT_BITS-1:0]  channel_read_data;
  logic [ROWS/2-1:0][CHECK_BITS-1:0] channel_read_check;

  // Rows 2c and 2c+1 face each other across channel c, and the read bus runs
  // from the first into the second.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam bit FIRST = (r % 2) == 0;

    wcb_slot_row #(
      .FIRST_IN_CHANNEL (FIRST)
    ) u_row (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset),
      .write_select  (row_write_select[r]),
      .write_address (row_write_address),
      .write_data    (row_write_data),
      .write_check   (row_write_check),
      .read_select   (row_read_select[r]),
      .read_address      (row_read_address),
      .read_bus_data_in  (FIRST ? '0 : row_bus_data[FIRST ? r : r - 1]),
      .read_bus_check_in (FIRST ? '0 : row_bus_check[FIRST ? r : r - 1]),
      .read_bus_data     (row_bus_data[r]),
      .read_bus_check    (row_bus_check[r])
    );
  end

  for (genvar c = 0; c < ROWS / 2; c++) begin : g_channel
    assign channel_read_data[c]  = row_bus_data[2 * c + 1];
    assign channel_read_check[c] = row_bus_check[2 * c + 1];
  end

  // PAGE ASSEMBLER
  wcb_page_assembler #(
    .ROWS (ROWS)
  ) u_assembler (
    .clk                (clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_data          (data_q),
    .beat_bad           (bad_q),
    .beat_inject        (inject_q),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .event_valid        (event_valid),
    .event_slot         (event_slot),
    .event_first        (event_first),
    .event_last         (event_last),
    .event_bad          (event_bad),
    .row_write_select   (row_write_select),
    .row_write_address  (row_write_address),
    .row_write_data     (row_write_data),
    .row_write_check    (row_write_check),
    .row_read_select    (row_read_select),
    .row_read_address   (row_read_address),
    .channel_read_data  (channel_read_data),
    .channel_read_check (channel_read_check),
    .next_page_pointers (next_page_pointers),
    .next_page_ready    (next_page_ready),
    .page_start         (page_start),
    .page_done          (page_done),
    .slot_free_valid    (slot_free_valid),
    .slot_free          (slot_free),
    .info_slot          (info_slot),
    .info_tag           (info_tag),
    .info_host_tag      (info_host_tag),
    .info_bad           (info_bad),
    .read_waiting       (read_waiting),
    .egr_credit         (credit_q),
    .egr_page_ready     (egr_page_ready),
    .egr_page_sectors   (egr_page_sectors),
    .egr_page_buffered  (egr_page_buffered),
    .egr_valid          (egr_valid),
    .egr_first          (egr_first),
    .egr_last           (egr_last),
    .egr_err            (egr_err),
    .egr_desc           (egr_desc),
    .egr_data           (egr_data)
  );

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
      assert (!(desc_valid_q && flush_q))
        else $error("descriptor and flush in one cycle");
      assert (ROWS >= 6 && ROWS <= 10)
        else $error("ROWS out of range");
    end
  end

endmodule
