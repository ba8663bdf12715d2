// Ingress router: packet decode, partition choice and the descriptor-ahead delay line.
module wcb_ingress_router
  import wcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_early_n,  // low one edge before rst_n

  // HOST STREAM
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_last,
  input  logic [BEAT_BITS-1:0]         in_data,
  input  logic [63:0]                  in_desc,

  // PARTITION CREDITS
  input  logic [PARTITIONS-1:0]        credit,

  // CONFIGURATION REGISTERS
  output logic                         cfg_write,
  output logic [7:0]                   cfg_address,
  output logic [INJECT_BITS-1:0]       cfg_data,
  output logic                         cfg_flush_allowed,
  input  logic                         cfg_write_taken,
  input  logic                         cfg_flush_request,
  output logic                         cfg_beat_sent,
  input  logic [INJECT_BITS-1:0]       cfg_inject_pending,

  // DESCRIPTOR PATH
  output logic [PARTITIONS-1:0]        ing_desc_valid,
  output logic [ING_DESC_BITS-1:0]     ing_desc,
  output logic                         cfg_flush,

  // DATA PATH
  output logic [PARTITIONS-1:0]        ing_sel,
  output logic                         ing_data_valid,
  output logic [BEAT_BITS-1:0]         ing_data,
  output logic                         ing_bad,
  output logic [INJECT_BITS-1:0]       cfg_inject
);

  localparam logic [1:0] KIND_SECTOR = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [6:0] LAST_BEAT   = 7'(SECTOR_BEATS - 1);
  localparam logic [7:0] HOLD_CYCLES = 8'(FLUSH_HOLD_CYCLES);

  typedef enum logic [1:0] {
    START,
    SECTOR,
    PAD,
    DROP
  } state_t;

  // PORT FOLD
  logic [2:0] port_fold;
  logic [2:0] port_partition;

  wcb_page_fold u_port_fold (
    .tag  (in_desc[LP_BITS-1:3]),
    .fold (port_fold)
  );

  assign port_partition = in_desc[2:0] ^ port_fold;

  // Descriptor bits 61:46 are ignored and not stored
  logic [47:0] port_desc;

  assign port_desc = {in_desc[63:62], in_desc[45:0]};

  // INPUT SKID REGISTER
  logic                 accept;
  logic                 head_free;
  logic                 head_valid;
  logic                 head_last;
  logic [47:0]          head_desc;
  logic [BEAT_BITS-1:0] head_data;
  logic [2:0]           head_partition;
  logic                 skid_valid;
  logic                 skid_last;
  logic [47:0]          skid_desc;
  logic [BEAT_BITS-1:0] skid_data;
  logic [2:0]           skid_partition;
  logic                 consume;
  logic                 ready_q;

  // in_ready is its register. The register is cleared at the edge before the
  // reset acts, from the reset copy one stage ahead of rst_n, so the port is
  // low at the edge at which the reset acts and accept stays with it.
  assign in_ready  = ready_q;
  assign accept    = in_valid & ready_q;
  assign head_free = !head_valid | consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= skid_valid | accept;
      skid_valid <= !head_free & (skid_valid | accept);
      ready_q    <= rst_early_n & (head_free | !(skid_valid | accept));
    end
  end

  // The skid register follows the port while it is empty, so the late port
  // valid does not reach its enables.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last      <= in_last;
      skid_desc      <= port_desc;
      skid_data      <= in_data;
      skid_partition <= port_partition;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_last      <= skid_last;
        head_desc      <= skid_desc;
        head_data      <= skid_data;
        head_partition <= skid_partition;
      end else begin
        head_last      <= in_last;
        head_desc      <= port_desc;
        head_data      <= in_data;
        head_partition <= port_partition;
      end
    end
  end

  // PACKET STATE
  state_t                state;
  state_t                state_next;
  logic [6:0]            beat;
  logic [2:0]            sector_partition;
  logic [7:0]            hold;
  logic [PARTITIONS-1:0] credit_flag;
  logic [1:0]            kind;
  logic                  hold_clear;
  logic                  send_desc;
  logic                  send_beat;
  logic                  pad_beat;
  logic                  bad_beat;

  assign kind       = head_desc[47:46];
  assign hold_clear = (hold == 8'd0);

  always_comb begin
    consume    = 1'b0;
    send_desc  = 1'b0;
    send_beat  = 1'b0;
    pad_beat   = 1'b0;
    cfg_write  = 1'b0;
    state_next = state;
    case (state)
      START: begin
        if (head_valid) begin
          if (kind == KIND_SECTOR) begin
            send_desc = credit_flag[head_partition] & hold_clear;
            send_beat = send_desc;
            consume   = send_desc;
            if (send_desc && head_last)
              state_next = PAD;
            else if (send_desc)
              state_next = SECTOR;
          end else if (kind == KIND_CONFIG && head_last) begin
            cfg_write = 1'b1;
            consume   = cfg_write_taken;
          end else begin
            consume = 1'b1;
            if (!head_last)
              state_next = DROP;
          end
        end
      end
      SECTOR: begin
        if (head_valid) begin
          consume   = 1'b1;
          send_beat = 1'b1;
          if (beat == LAST_BEAT && head_last)
            state_next = START;
          else if (beat == LAST_BEAT)
            state_next = DROP;
          else if (head_last)
            state_next = PAD;
        end
      end
      PAD: begin
        send_beat = 1'b1;
        pad_beat  = 1'b1;
        if (beat == LAST_BEAT)
          state_next = START;
      end
      default: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_last)
            state_next = START;
        end
      end
    endcase
  end

  // ing_bad is set on the beat where in_last shows the packet short or long
  // and on every pad beat, so beat 127 of a bad sector always carries it.
  assign bad_beat = pad_beat | (head_last ^ (beat == LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      beat  <= 7'd0;
    end else begin
      state <= state_next;
      if (send_beat)
        beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_desc)
      sector_partition <= head_partition;
  end

  // FLUSH HOLD
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 8'd0;
    else if (cfg_flush_request)
      hold <= HOLD_CYCLES;
    else if (!hold_clear)
      hold <= hold - 8'd1;
  end

  // CREDIT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_flag <= '0;
    else
      credit_flag <= (credit_flag & ~(PARTITIONS'(send_desc) << head_partition)) | credit;
  end

  // CONFIGURATION WRITE
  assign cfg_address       = head_desc[7:0];
  assign cfg_data          = head_desc[8 +: INJECT_BITS];
  assign cfg_flush_allowed = hold_clear;
  assign cfg_beat_sent     = send_beat;

  // DESCRIPTOR OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_desc_valid <= '0;
      cfg_flush      <= 1'b0;
    end else begin
      ing_desc_valid <= PARTITIONS'(send_desc) << head_partition;
      cfg_flush      <= cfg_flush_request;
    end
  end

  always_ff @(posedge clk) begin
    ing_desc <= {head_desc[45:30], head_desc[29:28], head_desc[LP_BITS-1:3]};
  end

  // DATA DELAY LINE
  // The line is as long as the descriptor lead, so the first beat of a sector
  // reaches the output register exactly DESC_LEAD cycles after its descriptor.
  logic [DESC_LEAD-1:0]       line_valid;
  logic [2:0]                 line_partition [DESC_LEAD];
  logic [DESC_LEAD-1:0]       line_bad;
  logic [INJECT_BITS-1:0]     line_inject    [DESC_LEAD];
  logic [BEAT_BITS-1:0]       line_data      [DESC_LEAD];

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_valid <= '0;
    else
      line_valid <= {line_valid[DESC_LEAD-2:0], send_beat};
  end

  always_ff @(posedge clk) begin
    line_partition[0] <= (state == START) ? head_partition : sector_partition;
    line_bad[0]       <= bad_beat;
    line_inject[0]    <= send_beat ? cfg_inject_pending : '0;
    line_data[0]      <= pad_beat ? '0 : head_data;
    for (int stage = 1; stage < DESC_LEAD; stage++) begin
      line_partition[stage] <= line_partition[stage-1];
      line_bad[stage]       <= line_bad[stage-1];
      line_inject[stage]    <= line_inject[stage-1];
      line_data[stage]      <= line_data[stage-1];
    end
  end

  // DATA OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_sel        <= '0;
      ing_data_valid <= 1'b0;
    end else begin
      ing_sel        <= PARTITIONS'(line_valid[DESC_LEAD-1]) << line_partition[DESC_LEAD-1];
      ing_data_valid <= line_valid[DESC_LEAD-1];
    end
  end

  always_ff @(posedge clk) begin
    ing_data   <= line_data[DESC_LEAD-1];
    ing_bad    <= line_bad[DESC_LEAD-1];
    cfg_inject <= line_inject[DESC_LEAD-1];
  end

endmodule
