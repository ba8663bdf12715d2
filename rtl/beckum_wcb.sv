// Beckum-WCB top level: router, arbiter, spine stages and eight partitions.
module beckum_wcb
  import wcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_last,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [63:0]          in_desc,
  input  logic                 drain_valid,
  output logic                 drain_ready,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_err,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [63:0]          out_desc
);

  localparam int EGRESS_BITS = 4 + EGR_DESC_BITS + BEAT_BITS;
  localparam int ZONES       = 4;  // west zone, spine at 2|3, spine at 5|6, east zone

  // RESET DISTRIBUTION
  // The port register sits at the north centre and two spine stages carry the
  // reset to the four zones. The top's own units are reset from the zone
  // registers, which are low from the third edge that samples rst_n low, so
  // the units reset at the fourth. The registers of in_ready, drain_ready and
  // out_valid, which are the ports, are also cleared from their half's copy,
  // a stage ahead of the zone's, so that the ports are low at the fourth edge
  // itself. Every partition registers the zone reset once more at its pin.
  logic             rst_port;
  logic [1:0]       rst_half;
  logic [ZONES-1:0] rst_zone;

  always_ff @(posedge clk) begin
    rst_port <= rst_n;
  end

  // Each copy has a procedure of its own with keep, because synthesis merges
  // equal flops and one flop would then reset the whole strip. A zone copy is
  // a scalar so that its flop keeps the copy's name in the netlist.
  for (genvar half = 0; half < 2; half++) begin : g_reset_half
    (* keep *)
    always_ff @(posedge clk) begin
      rst_half[half] <= rst_port;
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_reset_zone
    logic rst_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_copy <= rst_half[zone / 2];
    end

    assign rst_zone[zone] = rst_copy;
  end

  // INGRESS ROUTER AND CONFIGURATION REGISTERS
  logic [PARTITIONS-1:0]    partition_credit;
  logic                     cfg_write;
  logic [7:0]               cfg_address;
  logic [INJECT_BITS-1:0]   cfg_data;
  logic                     cfg_flush_allowed;
  logic                     cfg_write_taken;
  logic                     cfg_flush_request;
  logic                     cfg_beat_sent;
  logic [INJECT_BITS-1:0]   cfg_inject_pending;
  logic [PARTITIONS-1:0]    west_desc_valid;
  logic [ING_DESC_BITS-1:0] west_desc;
  logic                     west_flush;
  logic [PARTITIONS-1:0]    west_sel;
  logic                     west_data_valid;
  logic [BEAT_BITS-1:0]     west_data;
  logic                     west_bad;
  logic [INJECT_BITS-1:0]   west_inject;

  wcb_ingress_router u_router (
    .clk                (clk),
    .rst_n              (rst_zone[0]),
    .rst_early_n        (rst_half[0]),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_last            (in_last),
    .in_data            (in_data),
    .in_desc            (in_desc),
    .credit             (partition_credit),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_data),
    .cfg_flush_allowed  (cfg_flush_allowed),
    .cfg_write_taken    (cfg_write_taken),
    .cfg_flush_request  (cfg_flush_request),
    .cfg_beat_sent      (cfg_beat_sent),
    .cfg_inject_pending (cfg_inject_pending),
    .ing_desc_valid     (west_desc_valid),
    .ing_desc           (west_desc),
    .cfg_flush          (west_flush),
    .ing_sel            (west_sel),
    .ing_data_valid     (west_data_valid),
    .ing_data           (west_data),
    .ing_bad            (west_bad),
    .cfg_inject         (west_inject)
  );

  wcb_config_regs u_config (
    .clk           (clk),
    .rst_n         (rst_zone[0]),
    .write_valid   (cfg_write),
    .address       (cfg_address),
    .data          (cfg_data),
    .flush_allowed (cfg_flush_allowed),
    .write_taken   (cfg_write_taken),
    .flush         (cfg_flush_request),
    .beat_sent     (cfg_beat_sent),
    .inject        (cfg_inject_pending)
  );

  // INGRESS SPINE
  // Segment 0 is the router's output register and feeds partitions 0 to 2.
  // The stages between partitions 2 and 3 and between 5 and 6 carry the
  // shared bus and the own lines of the partitions east of them.
  localparam int SEGMENTS  = 3;
  localparam int SHARED_IN = ING_DESC_BITS + BEAT_BITS + 1 + (INJECT_BITS - 2);

  logic [PARTITIONS-1:0]    segment_desc_valid [SEGMENTS];
  logic [PARTITIONS-1:0]    segment_sel        [SEGMENTS];
  logic                     segment_data_valid [SEGMENTS];
  logic                     segment_flush      [SEGMENTS];
  logic [1:0]               segment_inject_mode [SEGMENTS];
  logic [SHARED_IN-1:0]     segment_shared     [SEGMENTS];

  assign segment_desc_valid[0]  = west_desc_valid;
  assign segment_sel[0]         = west_sel;
  assign segment_data_valid[0]  = west_data_valid;
  assign segment_flush[0]       = west_flush;
  assign segment_inject_mode[0] = west_inject[1:0];
  assign segment_shared[0]      = {west_desc, west_data, west_bad, west_inject[INJECT_BITS-1:2]};

  logic [4:0] stage23_desc_valid;
  logic [4:0] stage23_sel;
  logic [1:0] stage56_desc_valid;
  logic [1:0] stage56_sel;

  wcb_spine_stage #(
    .CONTROL_BITS (14),
    .DATA_BITS    (SHARED_IN)
  ) u_ingress_stage_23 (
    .clk         (clk),
    .rst_n       (rst_zone[1]),
    .control_in  ({west_desc_valid[7:3], west_sel[7:3], west_data_valid, west_flush, west_inject[1:0]}),
    .data_in     (segment_shared[0]),
    .control_out ({stage23_desc_valid, stage23_sel, segment_data_valid[1], segment_flush[1], segment_inject_mode[1]}),
    .data_out    (segment_shared[1])
  );

  assign segment_desc_valid[1] = {stage23_desc_valid, 3'b000};
  assign segment_sel[1]        = {stage23_sel, 3'b000};

  wcb_spine_stage #(
    .CONTROL_BITS (8),
    .DATA_BITS    (SHARED_IN)
  ) u_ingress_stage_56 (
    .clk         (clk),
    .rst_n       (rst_zone[2]),
    .control_in  ({stage23_desc_valid[4:3], stage23_sel[4:3], segment_data_valid[1], segment_flush[1], segment_inject_mode[1]}),
    .data_in     (segment_shared[1]),
    .control_out ({stage56_desc_valid, stage56_sel, segment_data_valid[2], segment_flush[2], segment_inject_mode[2]}),
    .data_out    (segment_shared[2])
  );

  assign segment_desc_valid[2] = {stage56_desc_valid, 6'b000000};
  assign segment_sel[2]        = {stage56_sel, 6'b000000};

  // DRAIN ARBITER
  logic [PARTITIONS-1:0]      arbiter_credit;
  logic [PARTITIONS-1:0]      report_ready;
  logic [PARTITIONS-1:0][1:0] report_sectors;
  logic [PARTITIONS-1:0]      report_buffered;
  logic [EGRESS_BITS-1:0]     east_bus;

  wcb_drain_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_zone[3]),
    .rst_early_n   (rst_half[1]),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .page_ready    (report_ready),
    .page_sectors  (report_sectors),
    .page_buffered (report_buffered),
    .credit        (arbiter_credit),
    .egress_valid  (east_bus[EGRESS_BITS-1]),
    .egress_first  (east_bus[EGRESS_BITS-2]),
    .egress_last   (east_bus[EGRESS_BITS-3]),
    .egress_err    (east_bus[EGRESS_BITS-4]),
    .egress_desc   (east_bus[BEAT_BITS +: EGR_DESC_BITS]),
    .egress_data   (east_bus[BEAT_BITS-1:0]),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_err       (out_err),
    .out_data      (out_data),
    .out_desc      (out_desc)
  );

  // EGRESS SPINE
  // Entry i of merged_in is the bus as it reaches partition i's merge slice.
  logic [EGRESS_BITS-1:0] merged_in  [1:PARTITIONS-1];
  logic [EGRESS_BITS-1:0] merged_out [PARTITIONS];

  assign merged_in[1] = merged_out[0];
  assign merged_in[2] = merged_out[1];
  assign merged_in[4] = merged_out[3];
  assign merged_in[5] = merged_out[4];
  assign merged_in[7] = merged_out[6];

  wcb_spine_stage #(
    .CONTROL_BITS (4),
    .DATA_BITS    (EGRESS_BITS - 4)
  ) u_egress_stage_23 (
    .clk         (clk),
    .rst_n       (rst_zone[1]),
    .control_in  (merged_out[2][EGRESS_BITS-1 -: 4]),
    .data_in     (merged_out[2][EGRESS_BITS-5:0]),
    .control_out (merged_in[3][EGRESS_BITS-1 -: 4]),
    .data_out    (merged_in[3][EGRESS_BITS-5:0])
  );

  wcb_spine_stage #(
    .CONTROL_BITS (4),
    .DATA_BITS    (EGRESS_BITS - 4)
  ) u_egress_stage_56 (
    .clk         (clk),
    .rst_n       (rst_zone[2]),
    .control_in  (merged_out[5][EGRESS_BITS-1 -: 4]),
    .data_in     (merged_out[5][EGRESS_BITS-5:0]),
    .control_out (merged_in[6][EGRESS_BITS-1 -: 4]),
    .data_out    (merged_in[6][EGRESS_BITS-5:0])
  );

  wcb_spine_stage #(
    .CONTROL_BITS (4),
    .DATA_BITS    (EGRESS_BITS - 4)
  ) u_egress_stage_east (
    .clk         (clk),
    .rst_n       (rst_zone[3]),
    .control_in  (merged_out[7][EGRESS_BITS-1 -: 4]),
    .data_in     (merged_out[7][EGRESS_BITS-5:0]),
    .control_out (east_bus[EGRESS_BITS-1 -: 4]),
    .data_out    (east_bus[EGRESS_BITS-5:0])
  );

  // BUS CHECK ENABLE
  // The single-driver assertion waits until every zone copy has been high for
  // two cycles, because a partition's egress registers keep their power-up
  // values until its pin register has passed the reset on. The count restarts
  // while any copy is low and stops at two. It also waits until every zone
  // copy has been low at once: until a reset has reached every zone, the
  // count and the zone copies hold power-up values, and a start at random
  // values can hold the count at two with every copy high. That register
  // starts cleared, as the units' own check registers do. Neither register
  // drives anything but the assertion.
  logic [1:0] release_count;
  logic       reset_seen;
  logic       bus_checked;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_zone == '0)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_zone != '1)
      release_count <= 2'd0;
    else if (release_count < 2'd2)
      release_count <= release_count + 2'd1;
  end

  assign bus_checked = reset_seen && (release_count == 2'd2);

  // PARTITIONS
  logic [PARTITIONS:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[PARTITIONS];

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_part
    // Segment that feeds the partition, and credit delay that gives every
    // partition the same six cycles from the arbiter's credit register to the
    // east egress stage.
    localparam int SEGMENT      = (i < 3) ? 0 : (i < 6) ? 1 : 2;
    localparam int CREDIT_DELAY = SEGMENT + 1;
    localparam int CREDIT_ZONE  = (i < 3) ? 1 : i / 2;

    logic                     ing_credit;
    logic                     egr_credit;
    logic                     egr_page_ready;
    logic [1:0]               egr_page_sectors;
    logic                     egr_page_buffered;
    logic                     egr_valid;
    logic                     egr_first;
    logic                     egr_last;
    logic                     egr_err;
    logic [EGR_DESC_BITS-1:0] egr_desc;
    logic [BEAT_BITS-1:0]     egr_data;
    logic [CREDIT_DELAY-1:0]  credit_line;

    // Credit delay line. For partitions 0 to 2 its one flop sits at mid-strip
    // and takes the reset of the zone at partitions 2 and 3. The other lines
    // take their own partition's zone copy, which sits next to the last flop.
    always_ff @(posedge clk) begin
      if (!rst_zone[CREDIT_ZONE]) begin
        credit_line <= '0;
      end else begin
        credit_line <= CREDIT_DELAY'({credit_line, arbiter_credit[i]});
      end
    end

    assign egr_credit = credit_line[CREDIT_DELAY-1];

    // Page reports of the western half and ingress credits of the eastern
    // half cross the strip in two hops, through a mid-strip register.
    logic       ready_report;
    logic [1:0] sectors_report;
    logic       buffered_report;
    logic       router_credit;

    if (i < PARTITIONS / 2) begin : g_west_half
      always_ff @(posedge clk) begin
        if (!rst_zone[1]) begin
          ready_report    <= 1'b0;
          buffered_report <= 1'b0;
        end else begin
          ready_report    <= egr_page_ready;
          buffered_report <= egr_page_buffered;
        end
      end

      always_ff @(posedge clk) begin
        sectors_report <= egr_page_sectors;
      end

      assign router_credit = ing_credit;
    end else begin : g_east_half
      always_ff @(posedge clk) begin
        if (!rst_zone[2])
          router_credit <= 1'b0;
        else
          router_credit <= ing_credit;
      end

      assign ready_report    = egr_page_ready;
      assign sectors_report  = egr_page_sectors;
      assign buffered_report = egr_page_buffered;
    end

    assign report_ready[i]     = ready_report;
    assign report_sectors[i]   = sectors_report;
    assign report_buffered[i]  = buffered_report;
    assign partition_credit[i] = router_credit;

    wcb_partition u_part (
      .ing_desc_valid    (segment_desc_valid[SEGMENT][i]),
      .ing_desc          (segment_shared[SEGMENT][SHARED_IN-1 -: ING_DESC_BITS]),
      .ing_sel           (segment_sel[SEGMENT][i]),
      .ing_data_valid    (segment_data_valid[SEGMENT]),
      .ing_data          (segment_shared[SEGMENT][INJECT_BITS-1 +: BEAT_BITS]),
      .ing_bad           (segment_shared[SEGMENT][INJECT_BITS-2]),
      .ing_credit        (ing_credit),
      .cfg_flush         (segment_flush[SEGMENT]),
      .cfg_inject        ({segment_shared[SEGMENT][INJECT_BITS-3:0], segment_inject_mode[SEGMENT]}),
      .egr_credit        (egr_credit),
      .egr_page_ready    (egr_page_ready),
      .egr_page_sectors  (egr_page_sectors),
      .egr_page_buffered (egr_page_buffered),
      .egr_valid         (egr_valid),
      .egr_first         (egr_first),
      .egr_last          (egr_last),
      .egr_err           (egr_err),
      .egr_desc          (egr_desc),
      .egr_data          (egr_data),
      .clk               (clk),
      .rst_n             (rst_zone[i/2]),
      .scan_en           (scan_en),
      .scan_in           (scan_chain[i]),
      .scan_out          (scan_chain[i+1])
    );

    // Partition 0 starts the bus, so it needs no merge slice
    if (i == 0) begin : g_bus_start
      assign merged_out[i] = {egr_valid, egr_first, egr_last, egr_err, egr_desc, egr_data};
    end else begin : g_bus_merge
      wcb_egress_mux u_merge (
        .bus_in       (merged_in[i]),
        .partition_in ({egr_valid, egr_first, egr_last, egr_err, egr_desc, egr_data}),
        .bus_out      (merged_out[i])
      );

      // One partition at a time on the merged bus
      always @(posedge clk) begin
        if (bus_checked)
          single_driver: assert (!(merged_in[i][EGRESS_BITS-1] && egr_valid));
      end
    end
  end

endmodule
