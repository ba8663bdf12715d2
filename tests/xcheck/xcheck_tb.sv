// Four-state check that no control output of beckum_wcb is unknown after reset.
`timescale 1ps/1ps

module xcheck_tb;

  localparam int HALF_PERIOD  = 588;  // 850 MHz
  localparam int IDLE_CYCLES  = 300;
  localparam int PAGE_BEATS   = 512;
  localparam int DRAIN_LIMIT  = 2000;  // cycles from the drain request
  localparam int RUN_LIMIT    = 5000;  // cycles in all
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [63:0]  in_desc = '0;
  logic         drain_valid = 1'b0;
  logic         drain_ready;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_first;
  logic         out_last;
  logic         out_err;
  logic [255:0] out_data;
  logic [63:0]  out_desc;

  beckum_wcb dut (.*);

  always #HALF_PERIOD clk = !clk;

  // UNKNOWN MONITOR
  // Outputs are sampled at the rising edge, before it updates them, so the
  // cycle in which rst_n rises is the first one checked.
  int  cycle = 0;
  int  unknowns = 0;
  bit  checking = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK unknown %s in cycle %0d after reset", name, cycle);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(in_ready))    unknown("in_ready");
      if ($isunknown(drain_ready)) unknown("drain_ready");
      if ($isunknown(out_valid))   unknown("out_valid");
      if ($isunknown(out_first))   unknown("out_first");
      if ($isunknown(out_last))    unknown("out_last");
      if ($isunknown(out_err))     unknown("out_err");
      if (out_valid === 1'b1) begin
        if ($isunknown(out_desc)) unknown("out_desc");
        if ($isunknown(out_data)) unknown("out_data");
      end
    end
  end

  // EGRESS COUNT
  int beats_out = 0;
  int first_beat = -1;
  int last_beat = -1;

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_first === 1'b1)
        first_beat = beats_out;
      if (out_last === 1'b1)
        last_beat = beats_out;
      beats_out++;
    end
  end

  // SECTOR WRITE
  task automatic send_sector(input logic [27:0] page, input logic [1:0] sector);
    for (int beat = 0; beat < 128; beat++) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in_last  <= (beat == 127);
      in_desc  <= {2'd0, 16'd0, 16'(8'hA0 + sector), sector, page};
      in_data  <= {8{sector, 6'(beat), 24'h5a5a5a}};
      do @(posedge clk); while (in_ready !== 1'b1);
    end
    @(negedge clk);
    in_valid <= 1'b0;
    in_last  <= 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(2 * HALF_PERIOD * RUN_LIMIT);
    $display("XCHECK FAIL: time-out after %0d cycles, %0d beats drained", cycle, beats_out);
    $finish;
  end

  // RUN
  int reset_cycles;
  logic [27:0] page = 28'h0123457;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    repeat (reset_cycles) @(negedge clk);
    rst_n <= 1'b1;
    checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);

    for (int sector = 0; sector < 4; sector++)
      send_sector(page, 2'(sector));

    @(negedge clk);
    drain_valid <= 1'b1;
    do @(posedge clk); while (drain_ready !== 1'b1);
    @(negedge clk);
    drain_valid <= 1'b0;

    for (int wait_cycle = 0; wait_cycle < DRAIN_LIMIT && beats_out < PAGE_BEATS; wait_cycle++)
      @(negedge clk);
    repeat (20) @(negedge clk);

    $display("XCHECK %0d cycles checked, %0d beats drained (first %0d, last %0d), %0d unknowns",
             cycle, beats_out, first_beat, last_beat, unknowns);
    if (unknowns == 0 && beats_out == PAGE_BEATS && first_beat == 0 && last_beat == PAGE_BEATS - 1)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
