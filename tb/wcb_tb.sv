// Self-checking top-level testbench of beckum_wcb, one run per +test.
module wcb_tb;

  // LIMITS
  localparam int PACKETS        = 128;
  localparam int SECTOR_BEATS   = 128;
  localparam int RESET_CYCLES   = 16;
  localparam int RESET_ACTS     = 4;      // reset edge from which the outputs are held low
  localparam int READY_EDGE     = 6;      // edge sampling rst_n high at which drain_ready is first high
  localparam int STALL_LIMIT    = 6000;   // cycles without a transfer while work is pending
  localparam int ROOM_LIMIT     = 20000;
  localparam int ERROR_LIMIT    = 20;
  localparam bit [7:0] ADDRESS_FLUSH  = 8'h00;
  localparam bit [7:0] ADDRESS_INJECT = 8'h01;

  // RUN SELECTION
  bit [127:0]  test_name;            // +test value, up to 16 characters
  int unsigned run_seed;
  real         period_ns;
  int          cycle_limit;
  bit          trace;

  // CLOCK
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         in_valid;
  wire          in_ready;
  logic         in_last;
  logic [255:0] in_data;
  logic [63:0]  in_desc;
  logic         drain_valid;
  wire          drain_ready;
  wire          out_valid;
  logic         out_ready;
  wire          out_first;
  wire          out_last;
  wire          out_err;
  wire  [255:0] out_data;
  wire  [63:0]  out_desc;

  beckum_wcb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_desc     (in_desc),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_err     (out_err),
    .out_data    (out_data),
    .out_desc    (out_desc)
  );

  wcb_ref_model model ();

  // RANDOM STREAMS
  // Each process draws from its own stream, so the order in which the simulator runs them changes nothing.
  bit [31:0] stimulus_state;
  bit [31:0] gap_state;
  bit [31:0] drain_state;
  bit [31:0] egress_state;

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned stimulus_random();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int unsigned gap_random();
    gap_state = xorshift(gap_state);
    return gap_state;
  endfunction

  function automatic int unsigned drain_random();
    drain_state = xorshift(drain_state);
    return drain_state;
  endfunction

  function automatic int unsigned egress_random();
    egress_state = xorshift(egress_state);
    return egress_state;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + stimulus_random() % (high - low + 1);
  endfunction

  // BENCH STATE
  int        cycle;
  int        last_progress;

  // Ingress packets, written by the program and sent by the driver
  bit [63:0] packet_desc         [PACKETS];
  int        packet_length       [PACKETS];
  bit [31:0] packet_seed         [PACKETS];
  int        packet_pause_at     [PACKETS];
  int        packet_pause_cycles [PACKETS];
  int        packet_pause2_at    [PACKETS];
  int        packet_pause2_cycles[PACKETS];
  int        packet_gap          [PACKETS];
  int        packet_head;
  int        packet_tail;
  int        ahead_limit;

  bit        driver_stop;
  bit        driver_active;
  int        driver_beat;
  int        driver_wait;
  bit        pause_taken;
  bit        pause2_taken;

  int        ingress_beats;
  int        packets_started;
  int        pad_guard_first;
  int        pad_guard_last;
  int        pad_beats;
  bit        ingress_window_open;
  int        ingress_window_beats;
  int        ingress_window_first;
  int        ingress_window_last;

  // Drain requests
  bit        drain_stop;
  bit        drain_auto;
  int        drain_target;
  int        drain_lag;
  int        drain_accepted;
  int        drain_low_run;

  // Egress
  int        out_mode;                // 0 ready, 1 random, 2 bursts, 3 held low
  int        out_percent;
  bit        out_state;
  int        out_burst_left;
  int        pages_started;
  bit        hold_pending;
  bit [255:0] hold_data;
  bit [63:0] hold_desc;
  bit        hold_first;
  bit        hold_last;
  bit        hold_err;
  bit        egress_window_open;
  int        egress_window_beats;
  int        egress_window_first;
  int        egress_window_last;
  int        egress_window_gap;
  bit        page_open;
  int        page_idle;
  int        page_idle_run;
  int        longest_idle_run;
  int        worst_page_idle;
  bit [27:0] worst_page_lp;

  // Latency
  bit        latency_armed;
  bit        latency_waiting;
  int        latency_start;
  int        latency_value;
  int        latency_partition;

  // Reset
  int        reset_edges;
  bit        reset_acted;   // outputs are judged once the first reset has acted
  bit        reset_met_traffic;
  int        since_reset;
  int        resets_applied;

  // Stimulus
  int        tag_counter;
  bit [15:0] host_counter;

  // Figures
  real       drain_figure_beats;
  real       drain_figure_cycles;

  // CYCLE PROCESS
  always @(posedge clk) begin
    model.now = cycle;
    reset_edge();
    egress_edge();
    drain_edge();
    ingress_edge();
    out_ready_edge();
    watchdog_edge();
    cycle <= cycle + 1;
  end

  task reset_edge();
    if (!rst_n) begin
      reset_edges++;
      since_reset = 0;
      if (reset_edges == RESET_ACTS - 1)
        reset_met_traffic = in_valid && in_ready === 1'b1 && drain_valid && drain_ready === 1'b1
                         && out_valid === 1'b1 && out_ready;
      if (reset_edges == RESET_ACTS)
        reset_met_traffic = reset_met_traffic && in_valid && drain_valid && out_ready;
      if (reset_edges >= RESET_ACTS) begin
        reset_acted = 1;
        if (in_ready !== 1'b0)
          model.report_error($sformatf("in_ready is %b at reset edge %0d", in_ready, reset_edges));
        if (drain_ready !== 1'b0)
          model.report_error($sformatf("drain_ready is %b at reset edge %0d", drain_ready, reset_edges));
        if (out_valid !== 1'b0)
          model.report_error($sformatf("out_valid is %b at reset edge %0d", out_valid, reset_edges));
      end
    end else begin
      if (reset_edges > 0) begin
        if (in_ready !== 1'b0 || drain_ready !== 1'b0 || out_valid !== 1'b0)
          model.report_error($sformatf("in the first cycle after reset in_ready=%b drain_ready=%b out_valid=%b",
                                       in_ready, drain_ready, out_valid));
      end
      reset_edges = 0;
      since_reset++;
    end
  endtask

  task egress_edge();
    if (!reset_acted)
      return;
    if (hold_pending && rst_n) begin
      if (out_valid !== 1'b1 || out_data !== hold_data || out_desc !== hold_desc
          || out_first !== hold_first || out_last !== hold_last || out_err !== hold_err)
        model.report_error("out_ outputs changed while out_valid was high and out_ready low");
    end
    hold_pending = rst_n && out_valid === 1'b1 && out_ready === 1'b0;
    hold_data = out_data;
    hold_desc = out_desc;
    hold_first = out_first;
    hold_last = out_last;
    hold_err = out_err;

    if (latency_waiting && out_valid === 1'b1) begin
      latency_value = cycle - latency_start;
      latency_partition = out_desc[51:49];
      latency_waiting = 0;
    end

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      last_progress = cycle;
      if (out_first) begin
        if (trace)
          $display("TRACE: %0d: page start lp=%07h partition %0d desc=%016h", cycle, out_desc[27:0],
                   out_desc[51:49], out_desc);
        pages_started++;
        if (pages_started > drain_accepted)
          model.report_error($sformatf("page %0d started with only %0d drain requests accepted",
                                       pages_started, drain_accepted));
        page_open = 1;
        page_idle = 0;
      end
      if (egress_window_open) begin
        if (egress_window_beats == 0)
          egress_window_first = cycle;
        else if (cycle != egress_window_last + 1 && egress_window_gap < 0)
          egress_window_gap = egress_window_last + 1;
        egress_window_beats++;
        egress_window_last = cycle;
      end
      if (out_last) begin
        if (trace)
          $display("TRACE: %0d: page end lp=%07h", cycle, out_desc[27:0]);
        page_open = 0;
        if (page_idle > worst_page_idle) begin
          worst_page_idle = page_idle;
          worst_page_lp = out_desc[27:0];
        end
      end
      model.check_beat(out_data, out_desc, out_first, out_last, out_err);
    end else if (page_open && out_valid !== 1'b1) begin
      if (trace && page_idle_run == 0)
        $display("TRACE: %0d: out_valid low inside a page", cycle);
      page_idle++;
      page_idle_run++;
      if (page_idle_run > longest_idle_run)
        longest_idle_run = page_idle_run;
    end
    if (out_valid === 1'b1) begin
      if (trace && page_idle_run > 0)
        $display("TRACE: %0d: out_valid back after %0d idle cycles", cycle, page_idle_run);
      page_idle_run = 0;
    end
  endtask

  task drain_edge();
    int target;
    if (reset_acted && drain_valid && drain_ready === 1'b1) begin
      drain_accepted++;
      last_progress = cycle;
      if (trace)
        $display("TRACE: %0d: drain request %0d", cycle, drain_accepted);
      if (latency_armed) begin
        latency_start = cycle;
        latency_waiting = 1;
        latency_armed = 0;
      end
    end

    // drain_ready rises at the fifth edge after the first that samples rst_n high
    if (rst_n && since_reset > 0 && since_reset < READY_EDGE && drain_ready !== 1'b0)
      model.report_error($sformatf("drain_ready is %b at the edge %0d after reset", drain_ready, since_reset));
    if (rst_n && since_reset == READY_EDGE && drain_accepted - pages_started <= 12 && drain_ready !== 1'b1)
      model.report_error($sformatf("drain_ready still low at the edge %0d after reset", READY_EDGE));

    // drain_ready must be high whenever the count is well below 15
    if (rst_n && since_reset > 24 && drain_accepted - pages_started <= 12 && drain_ready !== 1'b1)
      drain_low_run++;
    else
      drain_low_run = 0;
    if (drain_low_run == 5)
      model.report_error($sformatf("drain_ready low for 5 cycles with %0d requests outstanding",
                                   drain_accepted - pages_started));

    if (drain_stop) begin
      drain_valid <= 0;
    end else if (!drain_valid || drain_ready === 1'b1) begin
      target = drain_auto ? model.pages_queued : drain_target;
      if (drain_accepted < target && (drain_lag == 0 || drain_random() % 100 >= drain_lag))
        drain_valid <= 1;
      else
        drain_valid <= 0;
    end
  endtask

  task ingress_edge();
    int head;
    head = packet_head;

    if (driver_stop) begin
      in_valid <= 0;
      in_last <= 0;
      driver_active = 0;
    end else begin
      if (in_valid && in_ready === 1'b1) begin
        ingress_beats++;

        // While a short sector is padded the input register takes at most two beats
        if (cycle >= pad_guard_first && cycle <= pad_guard_last) begin
          pad_beats++;
          if (pad_beats == 3)
            model.report_error($sformatf("a third beat taken %0d cycles into the padding of a short sector",
                                         cycle - pad_guard_first + 1));
        end

        last_progress = cycle;
        if (ingress_window_open) begin
          if (ingress_window_beats == 0)
            ingress_window_first = cycle;
          ingress_window_beats++;
          ingress_window_last = cycle;
        end
        if (driver_beat == 0) begin
          packets_started++;
          if (trace)
            $display("TRACE: %0d: packet kind %0d desc=%016h length %0d", cycle, packet_desc[head][63:62],
                     packet_desc[head], packet_length[head]);
        end
        if (driver_beat == packet_length[head] - 1) begin
          if (packet_desc[head][63:62] == 2'd0 && packet_length[head] < SECTOR_BEATS) begin
            pad_guard_first = cycle + 1;
            pad_guard_last = cycle + SECTOR_BEATS - packet_length[head];
            pad_beats = 0;
          end
          packet_head = (packet_head + 1) % PACKETS;
          driver_active = 0;
        end else begin
          driver_beat++;
        end
      end

      if (!in_valid || in_ready === 1'b1) begin
        if (!driver_active && packet_head != packet_tail) begin
          driver_active = 1;
          driver_beat = 0;
          driver_wait = 0;
          pause_taken = 0;
          pause2_taken = 0;
        end
        head = packet_head;
        if (driver_active) begin
          if (driver_beat == packet_pause_at[head] && !pause_taken) begin
            pause_taken = 1;
            driver_wait = packet_pause_cycles[head];
          end
          if (driver_beat == packet_pause2_at[head] && !pause2_taken) begin
            pause2_taken = 1;
            driver_wait = packet_pause2_cycles[head];
          end
          if (driver_wait == 0 && packet_gap[head] > 0 && gap_random() % 100 < packet_gap[head])
            driver_wait = 1 + gap_random() % 3;
          if (driver_wait > 0) begin
            in_valid <= 0;
            in_last <= 0;
            driver_wait--;
          end else begin
            in_valid <= 1;
            in_last <= driver_beat == packet_length[head] - 1;
            if (packet_desc[head][63:62] == 2'd0 && driver_beat < SECTOR_BEATS)
              in_data <= model.beat_data(packet_seed[head], driver_beat);
            else
              in_data <= model.beat_data(packet_seed[head] ^ 32'h2545_f491, driver_beat);
            // The descriptor is read on the first beat only, so later beats carry noise
            if (driver_beat == 0)
              in_desc <= packet_desc[head];
            else
              in_desc <= {gap_random(), gap_random()};
          end
        end else begin
          in_valid <= 0;
          in_last <= 0;
        end
      end
    end
  endtask

  task out_ready_edge();
    case (out_mode)
      0: out_ready <= 1;
      1: out_ready <= egress_random() % 100 < out_percent;
      2: begin
        if (out_burst_left <= 0) begin
          out_state = !out_state;
          out_burst_left = out_state ? 1 + egress_random() % 48 : 1 + egress_random() % 24;
        end
        out_burst_left--;
        out_ready <= out_state;
      end
      default: out_ready <= 0;
    endcase
  endtask

  task watchdog_edge();
    if (model.errors > ERROR_LIMIT) begin
      $display("BENCH FAIL: %0s stopped after %0d errors at cycle %0d", test_name, model.errors, cycle);
      $finish;
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: %0s watchdog, %0d cycles", test_name, cycle);
      $finish;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL: %0s made no transfer for %0d cycles (%0d pages pending, %0d packets unsent, %0d requests accepted)",
               test_name, STALL_LIMIT, model.pages_pending(), (packet_tail - packet_head + PACKETS) % PACKETS,
               drain_accepted);
      $finish;
    end
  endtask

  // PROGRAM STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic note(input string text);
    $display("NOTE: %0d: %s", cycle, text);
  endtask

  function automatic int packets_waiting();
    return (packet_tail - packet_head + PACKETS) % PACKETS;
  endfunction

  task automatic wait_sent();
    while (packets_waiting() != 0)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    while (model.pages_pending() != 0 || packets_waiting() != 0)
      @(negedge clk);
    wait_cycles(2);
  endtask

  function automatic bit [27:0] fresh_lp(input int partition);
    bit [31:0] value;
    tag_counter++;
    value = model.mix(tag_counter ^ (run_seed * 32'h0100_0193));
    return model.page_number(value[24:0], partition);
  endfunction

  function automatic bit [31:0] fresh_seed();
    bit [31:0] value;
    value = stimulus_random();
    if (value[30:0] == 31'd0)
      value[0] = 1'b1;
    return value;
  endfunction

  // A tag whose two directory hashes are given; both must have the same parity.
  // The upper groups are random, then g1 ^ rotl(g1, 1) is solved bit by bit and g0 follows.
  function automatic bit [24:0] tag_for(input bit [4:0] index0, input bit [4:0] index1);
    bit [24:0] tag;
    bit [31:0] upper;
    bit [4:0] sum0;
    bit [4:0] sum1;
    bit [4:0] difference;
    bit [4:0] group1;
    upper = model.mix(tag_counter * 32'h9e37_79b9);
    tag_counter++;
    tag = '0;
    tag[24:10] = upper[14:0];
    sum0 = index0 ^ tag[14:10] ^ tag[19:15] ^ tag[24:20];
    sum1 = index1 ^ model.rotate_left(tag[14:10], 2) ^ model.rotate_left(tag[19:15], 3)
         ^ model.rotate_left(tag[24:20], 4);
    difference = sum0 ^ sum1;
    group1 = '0;
    for (int b = 1; b < 5; b++)
      group1[b] = difference[b] ^ group1[b-1];
    tag[9:5] = group1;
    tag[4:0] = sum0 ^ group1;
    if (model.hash0(tag) != index0 || model.hash1(tag) != index1)
      model.report_error($sformatf("bench: no tag has hashes %0d and %0d", index0, index1));
    return tag;
  endfunction

  // Member k (0 to 15) of the set of tags that share both hashes with tag
  function automatic bit [24:0] colliding(input bit [24:0] tag, input int member);
    bit [24:0] result;
    bit [3:0] groups;
    groups = member[3:0];
    result = tag;
    for (int g = 1; g <= 4; g++)
      if (groups[g-1])
        result[5*g +: 5] = result[5*g +: 5] ^ 5'h1f;
    if (^groups)
      result[4:0] = result[4:0] ^ 5'h1f;
    return result;
  endfunction

  // STIMULUS REQUESTS
  // The program posts each packet here and one process serves it, so the model's code is elaborated once.
  int        request_kind;            // 0 sector, 1 configuration, 2 reserved
  bit [63:0] request_desc;
  bit [27:0] request_lp;
  bit [1:0]  request_sector;
  bit [31:0] request_seed;
  int        request_length;
  int        request_pause_at;
  int        request_pause_cycles;
  int        request_pause2_at;
  int        request_pause2_cycles;
  int        request_gap;
  bit        request_room;
  bit        request_pending;

  initial begin : stimulus_server
    request_pending = 0;
    forever begin
      wait (request_pending);
      serve_request();
      request_pending = 0;
    end
  end

  task automatic submit();
    request_pending = 1;
    wait (!request_pending);
  endtask

  // Room rule: a new slot may leave at most 15 in use, or fill the 16th with nothing queued
  task automatic wait_for_room(input bit [27:0] lp, input bit [1:0] sector);
    int partition;
    int waited;
    partition = model.partition_of(lp);
    waited = 0;
    if (model.takes_slot(lp, sector)) begin
      while (!(model.dir_sectors(partition) + model.held(partition) + 1 <= 15
               || (model.held(partition) == 0 && model.dir_sectors(partition) + 1 == 16))) begin
        @(negedge clk);
        waited++;
        if (waited == ROOM_LIMIT)
          model.report_error($sformatf("no room in partition %0d after %0d cycles (%0d in the directory, %0d queued)",
                                       partition, ROOM_LIMIT, model.dir_sectors(partition), model.held(partition)));
      end
    end
  endtask

  task automatic serve_request();
    if (request_kind == 0 && request_room)
      wait_for_room(request_lp, request_sector);
    while (packets_waiting() >= ahead_limit)
      @(negedge clk);
    if (request_kind == 0) begin
      host_counter++;
      request_desc = '0;
      request_desc[27:0] = request_lp;
      request_desc[29:28] = request_sector;
      request_desc[45:30] = host_counter;
      request_desc[61:46] = stimulus_random();
      model.sector_write(request_lp, request_sector, host_counter, request_seed,
                         request_length < SECTOR_BEATS ? request_length : SECTOR_BEATS,
                         request_length != SECTOR_BEATS);
    end else if (request_kind == 1 && request_length == 1) begin
      model.config_write(request_desc[7:0], request_desc[39:8]);
    end
    packet_desc[packet_tail] = request_desc;
    packet_length[packet_tail] = request_length;
    packet_seed[packet_tail] = request_seed;
    packet_pause_at[packet_tail] = request_pause_at;
    packet_pause_cycles[packet_tail] = request_pause_cycles;
    packet_pause2_at[packet_tail] = request_pause2_at;
    packet_pause2_cycles[packet_tail] = request_pause2_cycles;
    packet_gap[packet_tail] = request_gap;
    packet_tail = (packet_tail + 1) % PACKETS;
  endtask

  // Sector write of any length, with up to two pauses and random gaps
  task automatic put_sector_shaped(input bit [27:0] lp, input bit [1:0] sector, input bit [31:0] seed,
                                   input int length, input int pause_at, input int pause_cycles,
                                   input int pause2_at, input int pause2_cycles, input int gap,
                                   input bit check_room);
    request_kind = 0;
    request_lp = lp;
    request_sector = sector;
    request_seed = seed;
    request_length = length;
    request_pause_at = pause_at;
    request_pause_cycles = pause_cycles;
    request_pause2_at = pause2_at;
    request_pause2_cycles = pause2_cycles;
    request_gap = gap;
    request_room = check_room;
    submit();
  endtask

  task automatic put_sector(input bit [27:0] lp, input bit [1:0] sector, input bit [31:0] seed);
    put_sector_shaped(lp, sector, seed, SECTOR_BEATS, -1, 0, -1, 0, 0, 1);
  endtask

  task automatic put_page(input bit [27:0] lp);
    for (int s = 0; s < 4; s++)
      put_sector(lp, s[1:0], fresh_seed());
  endtask

  task automatic put_other(input int kind, input bit [63:0] desc, input int length);
    request_kind = kind;
    request_desc = desc;
    request_seed = stimulus_random();
    request_length = length;
    request_pause_at = -1;
    request_pause_cycles = 0;
    request_pause2_at = -1;
    request_pause2_cycles = 0;
    request_gap = 0;
    request_room = 0;
    submit();
  endtask

  task automatic put_config(input bit [7:0] address, input bit [31:0] data, input int length);
    bit [63:0] desc;
    bit [31:0] noise;
    noise = stimulus_random();
    desc = '0;
    desc[7:0] = address;
    desc[39:8] = data;
    desc[61:40] = noise[21:0];
    desc[63:62] = 2'd1;
    put_other(1, desc, length);
  endtask

  task automatic put_flush();
    put_config(ADDRESS_FLUSH, stimulus_random(), 1);
  endtask

  task automatic put_inject(input int mode, input int position);
    bit [31:0] data;
    data = '0;
    data[1:0] = mode[1:0];
    data[9:2] = position[7:0];
    data[31:10] = stimulus_random();
    put_config(ADDRESS_INJECT, data, 1);
  endtask

  task automatic put_reserved(input int kind, input int length);
    bit [63:0] desc;
    desc = {stimulus_random(), stimulus_random()};
    desc[63:62] = kind[1:0];
    put_other(2, desc, length);
  endtask

  task automatic request_pages(input int count);
    drain_target = drain_target + count;
  endtask

  // Measurement windows for the figures
  task automatic open_egress_window();
    egress_window_beats = 0;
    egress_window_first = 0;
    egress_window_last = 0;
    egress_window_gap = -1;
    egress_window_open = 1;
  endtask

  function automatic int egress_window_cycles();
    return egress_window_beats == 0 ? 0 : egress_window_last - egress_window_first + 1;
  endfunction

  // Pages of one group leave with no idle cycle when nothing holds them back
  task automatic check_gapless(input string what);
    egress_window_open = 0;
    if (egress_window_cycles() != egress_window_beats)
      model.report_error($sformatf("%s: %0d beats took %0d cycles, the first idle cycle at %0d",
                                   what, egress_window_beats, egress_window_cycles(), egress_window_gap));
    else
      note($sformatf("%s: %0d beats in %0d cycles", what, egress_window_beats, egress_window_cycles()));
    drain_figure_beats += egress_window_beats;
    drain_figure_cycles += egress_window_cycles();
  endtask

  // RESET
  // rst_n falls after a negative edge, and the outputs are checked from the fourth reset edge on. The host and
  // the back end keep offering for the first running_edges edges. The driver must see driver_stop at one edge at
  // least to drop a beat left in flight, so offer_edge has to be past running_edges.
  task automatic apply_reset(input int length, input int offer_edge, input bit offer, input int running_edges);
    rst_n = 0;
    wait_cycles(running_edges);
    driver_stop = 1;
    drain_stop = 1;
    wait_cycles(RESET_ACTS - running_edges);
    packet_head = packet_tail;
    driver_active = 0;
    model.reset_model();
    drain_accepted = 0;
    pages_started = 0;
    drain_auto = 0;
    drain_target = 0;
    page_open = 0;
    hold_pending = 0;
    latency_armed = 0;
    latency_waiting = 0;
    wait_cycles(offer_edge - RESET_ACTS);
    if (offer) begin
      drain_target = 1;
      put_sector(fresh_lp(pick(0, 7)), pick(0, 3), fresh_seed());
    end
    driver_stop = 0;
    drain_stop = 0;
    wait_cycles(length - offer_edge);
    rst_n = 1;
    resets_applied++;
  endtask

  // END OF RUN
  task automatic finish_run();
    int outstanding;
    int accepted_before;
    int beats_before;
    out_mode = 0;
    put_flush();
    wait_sent();
    drain_lag = 0;
    drain_auto = 1;
    wait_drained();
    if (model.partial_pages() != 0)
      model.report_error($sformatf("%0d partial pages left after the final flush", model.partial_pages()));

    // The request count stops at 15 and no further page appears
    drain_auto = 0;
    outstanding = drain_accepted - pages_started;
    accepted_before = drain_accepted;
    beats_before = model.beats_drained;
    drain_target = drain_accepted + 20;
    wait_cycles(300);
    if (outstanding + drain_accepted - accepted_before != 15)
      model.report_error($sformatf("with nothing to drain, %0d requests were accepted on top of %0d outstanding (15 expected)",
                                   drain_accepted - accepted_before, outstanding));
    if (drain_ready !== 1'b0)
      model.report_error("drain_ready high with 15 requests outstanding");
    if (model.beats_drained != beats_before)
      model.report_error($sformatf("%0d beats left after every page had drained", model.beats_drained - beats_before));

    note($sformatf("cycles %0d, ingress beats %0d, pages drained %0d, beats drained %0d, resets %0d",
                   cycle, ingress_beats, model.pages_drained, model.beats_drained, resets_applied));
    note($sformatf("longest displacement chain %0d, chain evictions %0d, capacity evictions %0d, flushed pages %0d",
                   model.chain_longest, model.chain_evictions, model.capacity_evictions, model.flush_pages));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0s, %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    int partition;
    bit [27:0] lp;
    real ingress_rate;
    real drain_rate;
    int partition_order [8];
    partition_order[0] = 0;
    partition_order[1] = 7;
    partition_order[2] = 1;
    partition_order[3] = 6;
    partition_order[4] = 2;
    partition_order[5] = 5;
    partition_order[6] = 3;
    partition_order[7] = 4;

    // Full pages back to back over every partition, then between partitions 0 and 7
    ahead_limit = 4;
    drain_auto = 0;
    drain_target = 0;
    worst_page_idle = 0;
    ingress_window_open = 1;
    for (int k = 0; k < 24; k++) begin
      partition = k < 16 ? partition_order[k % 8] : (k % 2 == 0 ? 0 : 7);
      lp = fresh_lp(partition);
      for (int s = 0; s < 4; s++)
        put_sector(lp, s[1:0], fresh_seed());
      if (k == 3) begin
        open_egress_window();
        drain_auto = 1;
      end
    end
    wait_sent();
    ingress_window_open = 0;
    wait_drained();
    egress_window_open = 0;
    note($sformatf("sustained phase: worst idle inside a page %0d cycles (lp=%07h)", worst_page_idle, worst_page_lp));
    ingress_rate = ingress_window_beats * 32.0 * 0.85 / (ingress_window_last - ingress_window_first + 1);
    note($sformatf("sustained phase: ingress %0d beats in %0d cycles, drain %0d beats in %0d cycles",
                   ingress_window_beats, ingress_window_last - ingress_window_first + 1,
                   egress_window_beats, egress_window_cycles()));
    drain_figure_beats += egress_window_beats;
    drain_figure_cycles += egress_window_cycles();

    // One-sector pages alternating between partitions 0 and 7
    drain_auto = 0;
    drain_target = drain_accepted;
    for (int k = 0; k < 8; k++)
      put_sector(fresh_lp(k % 2 == 0 ? 0 : 7), k[1:0], fresh_seed());
    put_flush();
    wait_sent();
    wait_cycles(300);
    open_egress_window();
    request_pages(8);
    wait_drained();
    check_gapless("one-sector pages between partitions 0 and 7");

    // Consecutive pages of one partition, drained alone
    for (int k = 0; k < 3; k++)
      put_page(fresh_lp(3));
    wait_sent();
    wait_cycles(100);
    open_egress_window();
    request_pages(3);
    wait_drained();
    check_gapless("three pages of partition 3");
    for (int k = 0; k < 3; k++)
      put_page(fresh_lp(0));
    wait_sent();
    wait_cycles(100);
    open_egress_window();
    request_pages(3);
    wait_drained();
    check_gapless("three pages of partition 0");

    drain_rate = drain_figure_beats * 32.0 * 0.85 / drain_figure_cycles;
    $display("FIGURE ingress_gbyte_s %0.3f", ingress_rate);
    $display("FIGURE drain_gbyte_s %0.3f", drain_rate);
  endtask

  // RUN: LATENCY
  task automatic measure_one(inout int worst, input string kind);
    int drained;
    drained = model.pages_drained;
    latency_value = -1;
    latency_armed = 1;
    request_pages(1);
    while (model.pages_drained == drained)
      @(negedge clk);
    wait_cycles(16);
    note($sformatf("%s page from partition %0d: drain latency %0d cycles", kind, latency_partition, latency_value));
    if (latency_value < 0 || latency_value > 12)
      model.report_error($sformatf("drain latency %0d cycles from partition %0d, at most 12 allowed",
                                   latency_value, latency_partition));
    if (latency_value > worst)
      worst = latency_value;
  endtask

  // Right after reset, page Y takes slots 0, 1, 2 and 2*row+1, page P slots 3 and 2*row, and filler sectors the
  // rows between. Y drains and N0 takes slot 2*row+2, reserved before Y was queued. P then takes slots 0 and 1,
  // and N1 slot 2, reserved before P was queued. The next slot reserved must be 2*row+3, and not 2*row+1 beside
  // P's second sector. N2 is written there while P reads slot 2*row, and P must drain with no idle cycle. A wrong
  // preference for either slot of the row puts N2 beside the slot being read. The flushed pages drain behind the
  // next case's first sectors.
  task automatic row_preference(input int partition, input int row);
    bit [27:0] y;
    bit [27:0] p;
    bit [27:0] filler;
    int fillers;
    int drained;
    drain_auto = 0;
    fillers = 2 * row - 4;
    y = fresh_lp(partition);
    p = fresh_lp(partition);
    put_sector(y, 0, fresh_seed());
    put_sector(y, 1, fresh_seed());
    put_sector(y, 2, fresh_seed());
    put_sector(p, 0, fresh_seed());
    // Filler pages hold sectors 0, 1 and 3, so that sector 2 alone is missing
    for (int k = 0; k < fillers; k++) begin
      if (k % 3 == 0)
        filler = fresh_lp(partition);
      put_sector(filler, k % 3 == 2 ? 2'd3 : 2'(k % 3), fresh_seed());
    end
    put_sector(p, 1, fresh_seed());
    put_sector(y, 3, fresh_seed());
    request_pages(1);
    wait_drained();

    put_sector(fresh_lp(partition), pick(0, 3), fresh_seed());
    put_sector(p, 2, fresh_seed());
    put_sector(p, 3, fresh_seed());
    put_sector(fresh_lp(partition), pick(0, 3), fresh_seed());
    wait_sent();
    wait_cycles(40);
    drained = model.pages_drained;
    worst_page_idle = 0;
    request_pages(1);
    wait_cycles(100);
    put_sector(fresh_lp(partition), pick(0, 3), fresh_seed());
    while (model.pages_drained == drained)
      @(negedge clk);
    if (worst_page_idle != 0)
      model.report_error($sformatf("partition %0d, row %0d: page lp=%07h waited %0d cycles on a row beside new sectors",
                                   partition, row, worst_page_lp, worst_page_idle));
    put_flush();
    request_pages(3 + (fillers + 2) / 3);
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;

    // First after reset, while every partition's first credit holds slot 0
    drain_target = drain_accepted;
    for (int a = 0; a < 8; a++)
      row_preference(a, 2);
    wait_drained();

    // Rows 3 to 6, each round after a reset: every row in partition 0, one row in each other partition
    for (int row = 3; row <= 6; row++) begin
      apply_reset(RESET_CYCLES, RESET_ACTS, 0, 0);
      for (int a = 0; a < 8; a++)
        if (a == 0 || 3 + (a - 1) % 4 == row)
          row_preference(a, row);
      wait_drained();
    end
    drain_auto = 0;
    drain_target = drain_accepted;
    for (int p = 0; p < 8; p++)
      put_page(fresh_lp(p));
    wait_sent();
    wait_cycles(64);
    for (int p = 0; p < 8; p++)
      measure_one(worst, "full");
    for (int p = 0; p < 8; p++)
      put_sector(fresh_lp(p), pick(0, 3), fresh_seed());
    put_flush();
    wait_sent();
    wait_cycles(250);
    for (int p = 0; p < 8; p++)
      measure_one(worst, "one-sector");
    $display("FIGURE drain_latency_cycles %0d", worst);
  endtask

  // RUN: OVERWRITE
  task automatic test_overwrite();
    bit [27:0] first_page;
    bit [27:0] second_page;
    bit [27:0] oldest;
    bit [31:0] seed;
    drain_auto = 1;

    // Slot reuse: all ones, drained, then zeros into the same slots
    first_page = fresh_lp(1);
    put_sector(first_page, 0, 32'h8000_0000);
    put_sector(first_page, 1, 32'h8000_0000);
    put_sector(first_page, 2, fresh_seed());
    put_sector(first_page, 3, 32'h8000_0000);
    wait_drained();
    second_page = fresh_lp(1);
    put_sector(second_page, 0, 32'h0000_0000);
    put_sector(second_page, 1, fresh_seed());
    put_sector(second_page, 2, 32'h0000_0000);
    put_sector(second_page, 3, 32'h0000_0000);
    wait_drained();

    // A sector overwritten with its complement, and host tags of the last write
    first_page = fresh_lp(2);
    seed = fresh_seed();
    put_sector(first_page, 0, seed);
    put_sector_shaped(first_page, 0, seed ^ 32'h8000_0000, SECTOR_BEATS, 127, 50, -1, 0, 0, 1);
    put_sector(first_page, 1, fresh_seed());
    put_sector(first_page, 1, fresh_seed());
    put_sector(first_page, 1, fresh_seed() | 32'h8000_0000);
    put_sector(first_page, 2, fresh_seed());
    put_sector(first_page, 3, fresh_seed());

    // Overwrite paused mid-sector, then a flush that queues its page at once
    drain_auto = 0;
    drain_target = drain_accepted + 4;
    first_page = fresh_lp(3);
    put_sector(first_page, 0, fresh_seed());
    put_sector(first_page, 2, fresh_seed());
    put_sector_shaped(first_page, 0, fresh_seed(), SECTOR_BEATS, 40, 300, 127, 120, 0, 1);
    put_flush();
    wait_sent();
    drain_auto = 1;
    wait_drained();

    // A page completed by a paused sector while its drain request waits
    drain_auto = 0;
    first_page = fresh_lp(6);
    put_sector(first_page, 0, fresh_seed());
    put_sector(first_page, 1, fresh_seed());
    put_sector(first_page, 2, fresh_seed());
    request_pages(1);
    put_sector_shaped(first_page, 3, fresh_seed(), SECTOR_BEATS, 60, 250, -1, 0, 0, 1);
    put_sector(first_page, 1, fresh_seed());
    wait_sent();
    drain_auto = 1;
    wait_drained();

    // Overwrite paused, then the sector that fills partition 4 evicts that page at once
    drain_auto = 0;
    drain_target = drain_accepted;
    oldest = fresh_lp(4);
    put_sector(oldest, 0, fresh_seed());
    put_sector(oldest, 1, fresh_seed());
    for (int k = 0; k < 13; k++)
      put_sector(fresh_lp(4), pick(0, 3), fresh_seed());
    wait_sent();
    request_pages(1);
    put_sector_shaped(oldest, 1, fresh_seed(), SECTOR_BEATS, 90, 200, 126, 60, 0, 1);
    put_sector(fresh_lp(4), 0, fresh_seed());
    if (model.last_evicted_lp != oldest || model.capacity_evictions == 0)
      model.report_error("bench: the capacity eviction did not pick the paused page");
    drain_auto = 1;
    wait_drained();

    // A write to a queued page starts a new page, which a flush then queues
    drain_auto = 0;
    drain_target = drain_accepted;
    first_page = fresh_lp(5);
    put_page(first_page);
    put_sector(first_page, 0, fresh_seed());
    put_flush();
    put_page(first_page);
    put_sector(first_page, 2, fresh_seed());
    wait_sent();
    wait_cycles(200);
    drain_auto = 1;
    wait_drained();

    // Twenty overwrites of one sector with no drain request never run out of slots
    drain_auto = 0;
    drain_target = drain_accepted;
    first_page = fresh_lp(0);
    put_sector(first_page, 0, fresh_seed());
    wait_sent();
    ingress_window_beats = 0;
    ingress_window_open = 1;
    for (int k = 0; k < 20; k++)
      put_sector(first_page, 0, fresh_seed());
    wait_sent();
    ingress_window_open = 0;
    if (ingress_window_last - ingress_window_first + 1 > 20 * (SECTOR_BEATS + 4))
      model.report_error($sformatf("20 overwrites took %0d cycles", ingress_window_last - ingress_window_first + 1));
    put_sector(first_page, 1, fresh_seed());
    put_sector(first_page, 2, fresh_seed());
    put_sector(first_page, 3, fresh_seed());
    drain_auto = 1;
    wait_drained();

    // Sixteen one-sector pages evict the oldest, and an overwrite of it waits and starts a new page
    oldest = fresh_lp(7);
    put_sector(oldest, 0, fresh_seed());
    for (int k = 0; k < 15; k++)
      put_sector(fresh_lp(7), 0, fresh_seed());
    if (model.last_evicted_lp != oldest)
      model.report_error("bench: the sixteenth page did not evict the oldest");
    put_sector_shaped(oldest, 0, fresh_seed(), SECTOR_BEATS, -1, 0, -1, 0, 0, 0);
    put_flush();
    wait_drained();
  endtask

  // RUN: DISPLACEMENT
  // Chain of odd length L: entry i sits in table 0 when odd, table 1 when even, and the last one's other place is free.
  task automatic build_chain(input int partition, input int length, input int offset);
    bit [4:0] even_values [16];
    bit [24:0] chain_tags [20];
    bit [4:0] place0 [20];
    bit [4:0] place1 [20];
    bit [24:0] newcomer;
    int count;
    count = 0;
    for (int v = 0; v < 32; v++)
      if (!(^v[4:0])) begin
        even_values[count] = v[4:0];
        count++;
      end
    // Entry i: table 0 place A(i-1) for odd i, table 1 place B(i-1) for even i
    for (int i = 1; i <= length; i++) begin
      if (i % 2 == 1) begin
        place0[i] = even_values[(offset + i - 1) % 16];
        place1[i] = even_values[(offset + i + 3) % 16];
      end else begin
        place1[i] = place1[i-1];
        place0[i] = even_values[(offset + i) % 16];
      end
      chain_tags[i] = tag_for(place0[i], place1[i]);
    end
    for (int i = length; i >= 1; i--)
      put_sector(model.page_number(chain_tags[i], partition), 0, fresh_seed());
    newcomer = tag_for(place0[1], place1[2]);
    put_sector(model.page_number(newcomer, partition), 0, fresh_seed());
    if (model.chain_last != length)
      model.report_error($sformatf("bench: chain built for %0d moves took %0d", length, model.chain_last));
    else
      note($sformatf("displacement chain of %0d moves in partition %0d", length, partition));

    // Every entry is still found after the chain
    put_sector(model.page_number(chain_tags[length], partition), 0, fresh_seed());
    put_sector(model.page_number(chain_tags[(length + 1) / 2], partition), 1, fresh_seed());
    put_sector(model.page_number(chain_tags[1], partition), 2, fresh_seed());
    put_sector(model.page_number(newcomer, partition), 3, fresh_seed());
  endtask

  // Capacity eviction in every partition. Right after reset the oldest page B goes behind the first sectors of
  // a page A, which completes and drains, so B sits in slot 1, 2 or 3 with younger pages on both sides. In
  // partitions 0 and 4, A fills slots 0 to 3 and a second page C the next four slots, with B in slot 5 between
  // C's sectors or in slot 8 behind them.
  task automatic evict_everywhere();
    bit [27:0] first_pages [8];
    bit [27:0] oldest [8];
    bit [27:0] second;
    int lead;
    int leading_pages;
    int accepted;
    drain_auto = 0;
    drain_target = drain_accepted;
    leading_pages = 0;
    for (int p = 0; p < 8; p++) begin
      first_pages[p] = fresh_lp(p);
      oldest[p] = fresh_lp(p);
      lead = p == 0 ? 5 : (p == 4 ? 8 : 1 + p % 3);
      if (lead > 4) begin
        put_page(first_pages[p]);
        second = fresh_lp(p);
        for (int s = 0; s < lead - 4; s++)
          put_sector(second, s[1:0], fresh_seed());
        put_sector(oldest[p], pick(0, 3), fresh_seed());
        for (int s = lead - 4; s < 4; s++)
          put_sector(second, s[1:0], fresh_seed());
        leading_pages += 2;
      end else begin
        for (int s = 0; s < lead; s++)
          put_sector(first_pages[p], s[1:0], fresh_seed());
        put_sector(oldest[p], pick(0, 3), fresh_seed());
        for (int s = lead; s < 4; s++)
          put_sector(first_pages[p], s[1:0], fresh_seed());
        leading_pages++;
      end
    end
    request_pages(leading_pages);
    wait_drained();

    // Fifteen younger one-sector pages per partition; the last of them evicts B
    for (int k = 0; k < 15; k++)
      for (int p = 0; p < 8; p++) begin
        put_sector(fresh_lp(p), pick(0, 3), fresh_seed());
        if (k == 14 && model.last_evicted_lp != oldest[p])
          model.report_error($sformatf("bench: the capacity eviction in partition %0d did not pick the oldest page", p));
      end
    wait_sent();

    // No free slot and one page queued, so nothing more may be evicted. A ninth request then waits for the flush.
    wait_cycles(400);
    accepted = model.pages_drained;
    request_pages(9);
    while (model.pages_drained < accepted + 8)
      @(negedge clk);
    wait_cycles(400);
    if (pages_started != drain_accepted - 1)
      model.report_error("a page drained before the flush with only the evicted pages queued");
    put_flush();
    drain_auto = 1;
    wait_drained();
  endtask

  // Two colliding one-sector pages and 13 others leave one free slot. A third colliding tag takes it and runs a
  // 32-move chain, whose page in hand is queued. The drain queue is then not empty, so nothing is evicted, and
  // of two drain requests only one is served until the next sector forces out the oldest page.
  task automatic chain_takes_last_slot(input int partition);
    bit [24:0] base;
    bit [27:0] lp;
    int evictions;
    int started;
    drain_auto = 0;
    drain_target = drain_accepted;
    base = tag_for(5'd17, 5'd24);
    put_sector(model.page_number(colliding(base, 1), partition), 0, fresh_seed());
    put_sector(model.page_number(colliding(base, 2), partition), 0, fresh_seed());
    for (int k = 0; k < 13; k++) begin
      do
        lp = fresh_lp(partition);
      while (model.hash0(lp[27:3]) == 5'd17 || model.hash1(lp[27:3]) == 5'd24);
      put_sector(lp, pick(0, 3), fresh_seed());
    end
    evictions = model.chain_evictions;
    put_sector(model.page_number(colliding(base, 4), partition), 0, fresh_seed());
    if (model.chain_evictions != evictions + 1 || model.held(partition) != 1 || model.dir_sectors(partition) != 15)
      model.report_error("bench: the third colliding tag did not end a 32-move chain in a full partition");
    wait_sent();
    wait_cycles(100);
    started = pages_started;
    request_pages(2);
    wait_cycles(400);
    if (pages_started != started + 1)
      model.report_error($sformatf("partition %0d: %0d pages drained after a 32-move chain took the last slot, 1 expected",
                                   partition, pages_started - started));

    // The next sector evicts the oldest page. The flushed pages drain behind the next case's sectors.
    put_sector(fresh_lp(partition), 0, fresh_seed());
    put_flush();
    drain_auto = 1;
  endtask

  task automatic test_displacement();
    bit [24:0] base;
    bit [27:0] lp;
    bit [27:0] oldest;
    bit [27:0] members [8];
    int accepted;
    int chain_partition [9];
    int chain_length [9];
    chain_partition = '{5, 5, 1, 6, 0, 2, 3, 4, 7};
    chain_length = '{9, 11, 13, 7, 11, 9, 11, 13, 9};

    // First after reset, while every partition's first credit holds slot 0
    evict_everywhere();
    drain_auto = 1;

    // Two tags that collide in both tables live side by side
    base = tag_for(5'd3, 5'd5);
    for (int m = 0; m < 6; m++)
      members[m] = model.page_number(colliding(base, m * 3), 2);
    put_sector(members[0], 0, fresh_seed());
    put_sector(members[1], 0, fresh_seed());
    put_sector(members[0], 1, fresh_seed());
    put_sector(members[1], 1, fresh_seed());

    // A third, fourth and fifth run the chain to 32 moves and evict the entry in hand
    for (int m = 2; m < 5; m++) begin
      put_sector(members[m], 0, fresh_seed());
      note($sformatf("colliding tag %0d: %0d moves, evicted lp=%07h", m, model.chain_last, model.last_evicted_lp));
      if (model.chain_last != 32)
        model.report_error("bench: the colliding tags did not reach 32 moves");
    end
    for (int m = 0; m < 5; m++)
      put_sector(members[m], 2, fresh_seed());
    put_flush();
    wait_drained();

    chain_takes_last_slot(4);

    // Chains past eight moves that end in a free place, at least one in every partition
    for (int c = 0; c < 9; c++) begin
      build_chain(chain_partition[c], chain_length[c], 3 * c);
      put_flush();
      wait_drained();
    end

    // The oldest page completed by the sector that takes the last free slot is queued once, with no eviction
    drain_auto = 0;
    drain_target = drain_accepted;
    oldest = fresh_lp(3);
    put_sector(oldest, 0, fresh_seed());
    put_sector(oldest, 1, fresh_seed());
    put_sector(oldest, 2, fresh_seed());
    for (int k = 0; k < 12; k++)
      put_sector(fresh_lp(3), pick(0, 3), fresh_seed());
    accepted = model.capacity_evictions;
    put_sector(oldest, 3, fresh_seed());
    if (model.capacity_evictions != accepted)
      model.report_error("bench: completing the oldest page evicted another");
    drain_auto = 1;
    wait_drained();
    put_sector(fresh_lp(3), 0, fresh_seed());
    put_flush();
    wait_drained();

    // Partition 6 filled to capacity: the oldest partial page is queued
    drain_auto = 0;
    drain_target = drain_accepted;
    oldest = fresh_lp(6);
    put_sector(oldest, 0, fresh_seed());
    put_sector(fresh_lp(6), 0, fresh_seed());
    put_sector(oldest, 1, fresh_seed());
    for (int k = 0; k < 12; k++)
      put_sector(fresh_lp(6), pick(0, 3), fresh_seed());
    put_sector(oldest, 0, fresh_seed());
    put_sector(fresh_lp(6), 3, fresh_seed());
    if (model.last_evicted_lp != oldest)
      model.report_error("bench: capacity eviction expected for the oldest page");

    // With no free slot the next sector for the partition waits for a drain
    wait_sent();
    accepted = ingress_beats;
    put_sector_shaped(oldest, 2, fresh_seed(), SECTOR_BEATS, -1, 0, -1, 0, 0, 0);
    wait_cycles(300);
    if (ingress_beats - accepted > 2)
      model.report_error($sformatf("%0d beats of a sector for a partition with no free slot were taken before any drain",
                                   ingress_beats - accepted));
    drain_auto = 1;
    wait_sent();
    put_sector(fresh_lp(6), 1, fresh_seed());
    note($sformatf("capacity evictions so far %0d", model.capacity_evictions));
    put_flush();
    wait_drained();
  endtask

  // RUN: FLUSH
  // Before any sector, a flush queues a one-sector page A from slot 0, and the read engine fills the read-ahead
  // buffer from it. With no drain request, new pages then take slot 1 beside A and slot 2. The stream must not
  // stop behind the read that waits for the back end.
  task automatic read_ahead_beside_writes(input int partition, input int other);
    int start;
    drain_auto = 0;
    drain_target = drain_accepted;
    out_mode = 0;
    ahead_limit = 8;
    start = cycle;
    put_sector(fresh_lp(partition), 2, fresh_seed());
    put_flush();
    for (int k = 0; k < 3; k++)
      put_sector(fresh_lp(partition), 0, fresh_seed());
    put_sector(fresh_lp(other), 0, fresh_seed());

    // 769 cycles at one beat per cycle, with the router's 128-cycle hold after the flush
    while (packets_waiting() != 0 && cycle - start < 1000)
      @(negedge clk);
    if (packets_waiting() != 0)
      model.report_error($sformatf("partition %0d: %0d of 6 packets still waiting after 1000 cycles, with a page read ahead and no drain request",
                                   partition, packets_waiting()));
    ahead_limit = 3;
    drain_auto = 1;
    wait_drained();
  endtask

  task automatic test_flush();
    bit [27:0] pages [12];
    bit [27:0] lp;
    int started;

    // A flush with nothing to queue, while the directories are still cleared after reset
    put_flush();
    wait_cycles(200);

    // Still before any sector, so every partition's first credit holds slot 0
    read_ahead_beside_writes(2, 5);
    drain_auto = 1;
    out_mode = 2;

    // Two flushes back to back, then a new page right behind a flush
    pages[0] = fresh_lp(6);
    put_sector(pages[0], 0, fresh_seed());
    put_flush();
    put_flush();
    put_sector(pages[0], 1, fresh_seed());
    put_sector(fresh_lp(6), 2, fresh_seed());
    put_flush();
    wait_drained();

    // Partial pages of one, two and three sectors in flight, flushed, then written again at once
    for (int k = 0; k < 12; k++)
      pages[k] = fresh_lp(k % 8);
    for (int k = 0; k < 12; k++)
      for (int s = 0; s <= k % 3; s++)
        put_sector(pages[k], s[1:0], fresh_seed());
    put_page(fresh_lp(4));
    put_flush();
    put_sector(pages[0], 0, fresh_seed());
    put_sector(pages[1], 1, fresh_seed());
    put_sector(pages[3], 0, fresh_seed());
    put_sector(pages[2], 3, fresh_seed());
    put_flush();
    put_flush();
    put_config(8'h02, stimulus_random(), 1);
    put_config(8'hff, stimulus_random(), 1);
    put_sector(pages[3], 1, fresh_seed());
    put_sector(pages[5], 2, fresh_seed());
    put_flush();
    wait_drained();

    // A one-sector page followed by full pages of the same partition
    put_sector(fresh_lp(1), 2, fresh_seed());
    put_flush();
    put_page(fresh_lp(1));
    put_page(fresh_lp(1));
    wait_drained();

    // A flush right behind a displacement chain
    build_chain(5, 9, 2);
    put_flush();
    put_sector(pages[6], 0, fresh_seed());
    wait_drained();

    // Both tables valid at the last index in every partition, and at index 12 in half of them. The page in
    // table 1 at index 31 holds sectors 0, 1 and 3, and a spare drain request must not be served before the flush.
    for (int p = 0; p < 8; p++) begin
      put_sector(model.page_number(tag_for(5'd31, 5'd1), p), pick(0, 3), fresh_seed());
      lp = model.page_number(tag_for(5'd31, 5'd31), p);
      put_sector(lp, 0, fresh_seed());
      put_sector(lp, 1, fresh_seed());
      put_sector(lp, 3, fresh_seed());
      if (p % 2 == 1) begin
        put_sector(model.page_number(tag_for(5'd12, 5'd6), p), pick(0, 3), fresh_seed());
        put_sector(model.page_number(tag_for(5'd12, 5'd12), p), pick(0, 3), fresh_seed());
      end
    end
    wait_sent();
    drain_auto = 0;
    drain_target = drain_accepted + 1;
    started = pages_started;
    wait_cycles(300);
    if (pages_started != started)
      model.report_error("a page drained before the flush while every page was partial");
    drain_auto = 1;
    put_flush();
    for (int p = 7; p >= 0; p--)
      put_sector(fresh_lp(p), pick(0, 3), fresh_seed());
    put_flush();
    wait_drained();

    // Fifteen partial pages in one partition
    out_mode = 1;
    out_percent = 70;
    for (int k = 0; k < 15; k++)
      put_sector(fresh_lp(4), pick(0, 3), fresh_seed());
    put_sector(fresh_lp(2), 0, fresh_seed());
    put_flush();
    wait_drained();
  endtask

  // RUN: ECC
  // Single flips into every row of every partition, in all four lanes of each row over two rounds. In an empty
  // partition the first sector takes the slot held by the credit and the rest fill the others lowest first, so
  // the two sectors of every row differ in parity whatever that slot is. The lane is the sector's number, plus
  // two in the second round.
  task automatic inject_every_row();
    int lane;
    for (int round = 0; round < 2; round++) begin
      for (int sector = 0; sector < 16; sector++)
        for (int p = 0; p < 8; p++) begin
          lane = (sector + 2 * round) % 4;
          put_inject(1, 64 * lane + pick(0, 63));
          put_sector(fresh_lp(p), pick(0, 3), fresh_seed());
        end
      put_flush();
      wait_drained();
    end
  endtask

  // Every data bit of every partition takes one single flip, four to a full page so that the pages queue on
  // their own and drain behind the ingress. Sector n of a partition flips bit (65 * n) % 256, which puts the
  // four sectors of a page in four lanes and reaches all 256 bits in 64 pages. A last page per partition has a
  // double flip in each lane, at offsets that set and clear every bit of the index above bit 0.
  task automatic inject_every_bit();
    int offset [4] = '{0, 63, 42, 21};
    bit [27:0] lp;
    int flip;
    for (int page = 0; page < 65; page++)
      for (int p = 0; p < 8; p++) begin
        lp = fresh_lp(p);
        for (int sector = 0; sector < 4; sector++) begin
          flip = 4 * page + sector;
          if (page < 64)
            put_inject(1, (65 * flip) % 256);
          else
            put_inject(2, 64 * sector + offset[(sector + p) % 4]);
          put_sector(lp, sector[1:0], fresh_seed());
        end
      end
    wait_drained();
  endtask

  task automatic test_ecc();
    bit [27:0] lp;
    bit [27:0] other;
    drain_auto = 1;

    // Single, double and clean sectors in one page
    lp = fresh_lp(2);
    put_inject(1, 5);
    put_sector(lp, 0, fresh_seed());
    put_inject(2, 100);
    put_sector(lp, 1, fresh_seed());
    put_sector(lp, 2, fresh_seed());
    put_inject(2, 255);
    put_sector(lp, 3, fresh_seed());

    // Inject between back-to-back sectors
    lp = fresh_lp(3);
    put_sector(lp, 0, fresh_seed());
    put_inject(2, 17);
    put_sector(lp, 1, fresh_seed());
    put_sector(lp, 2, fresh_seed());
    put_inject(1, 200);
    put_sector(fresh_lp(6), 1, fresh_seed());
    put_sector(lp, 3, fresh_seed());

    // Bits at the lane edges
    for (int k = 0; k < 8; k++) begin
      lp = fresh_lp(k);
      put_inject(1, k * 32 + (k % 2 == 0 ? 0 : 31));
      put_sector(lp, 0, fresh_seed());
      put_inject(2, k * 32 + (k % 2 == 0 ? 31 : 0));
      put_sector(lp, 2, fresh_seed());
      put_inject(2, 63 + 64 * (k % 4));
      put_sector(lp, 3, fresh_seed() | 32'h8000_0000);
    end

    // Cancel and replace
    lp = fresh_lp(5);
    put_inject(2, 9);
    put_inject(0, 0);
    put_sector(lp, 0, fresh_seed());
    put_inject(2, 9);
    put_inject(3, 9);
    put_sector(lp, 1, fresh_seed());
    put_inject(2, 77);
    put_inject(1, 78);
    put_sector(lp, 2, fresh_seed());

    // A pending injection survives dropped packets, other registers and a flush
    put_inject(2, 130);
    put_reserved(2, 3);
    put_config(ADDRESS_FLUSH, 0, 2);
    put_config(8'h33, stimulus_random(), 1);
    put_flush();
    other = fresh_lp(0);
    put_sector(other, 1, fresh_seed());

    // A double error overwritten, and injections on short and long sectors
    put_inject(2, 40);
    put_sector(other, 2, fresh_seed());
    put_sector(other, 2, fresh_seed());
    put_inject(2, 44);
    put_sector_shaped(other, 3, fresh_seed(), 20, -1, 0, -1, 0, 0, 1);
    put_inject(1, 45);
    put_sector_shaped(fresh_lp(7), 0, fresh_seed(), 150, -1, 0, -1, 0, 0, 1);
    put_inject(2, 0);
    put_sector(fresh_lp(1), 3, 32'h0000_0000);
    wait_drained();

    inject_every_row();
    inject_every_bit();
  endtask

  // RUN: MALFORMED
  task automatic test_malformed();
    bit [27:0] lp;
    drain_auto = 1;

    // Short sectors are padded, long ones cut
    lp = fresh_lp(1);
    put_sector_shaped(lp, 0, fresh_seed(), 1, -1, 0, -1, 0, 0, 1);
    put_sector_shaped(lp, 1, fresh_seed(), 64, -1, 0, -1, 0, 0, 1);
    put_sector_shaped(lp, 2, fresh_seed(), 127, -1, 0, -1, 0, 0, 1);
    put_sector_shaped(lp, 3, fresh_seed(), 129, -1, 0, -1, 0, 0, 1);
    lp = fresh_lp(6);
    put_sector_shaped(lp, 0, fresh_seed(), 200, -1, 0, -1, 0, 0, 1);
    put_sector_shaped(lp, 1, fresh_seed(), 256, -1, 0, -1, 0, 0, 1);
    put_sector(lp, 2, fresh_seed());
    put_sector_shaped(lp, 3, fresh_seed(), 33, 10, 40, -1, 0, 0, 1);

    // A bad sector overwritten by a good one, and a good one by a bad one
    lp = fresh_lp(3);
    put_sector_shaped(lp, 0, fresh_seed(), 70, -1, 0, -1, 0, 0, 1);
    put_sector(lp, 0, fresh_seed());
    put_sector(lp, 1, fresh_seed());
    put_sector_shaped(lp, 1, fresh_seed(), 130, -1, 0, -1, 0, 0, 1);

    // Reserved kinds and long configuration packets are dropped
    put_reserved(2, 1);
    put_reserved(3, 5);
    put_reserved(2, 128);
    put_reserved(3, 140);
    put_config(ADDRESS_FLUSH, 0, 2);
    put_sector(lp, 2, fresh_seed());
    put_config(ADDRESS_INJECT, 32'h0000_0006, 3);
    put_sector(fresh_lp(0), 0, fresh_seed());
    put_config(8'h7f, stimulus_random(), 1);
    put_reserved(3, 1);
    put_sector(lp, 3, fresh_seed());

    // A short sector completing a page, then a long one
    lp = fresh_lp(5);
    put_sector(lp, 0, fresh_seed());
    put_sector(lp, 1, fresh_seed());
    put_sector(lp, 2, fresh_seed());
    put_sector_shaped(lp, 3, fresh_seed(), 100, -1, 0, -1, 0, 0, 1);
    lp = fresh_lp(5);
    put_sector(lp, 3, fresh_seed());
    put_sector(lp, 2, fresh_seed());
    put_sector(lp, 1, fresh_seed());
    put_sector_shaped(lp, 0, fresh_seed(), 190, -1, 0, -1, 0, 10, 1);
    put_sector_shaped(fresh_lp(2), 0, fresh_seed(), 2, -1, 0, -1, 0, 0, 1);
    wait_drained();
  endtask

  // RUN: BACKPRESSURE
  // Page P of partition a ends in row 1, which also holds the sector of Q that is overwritten during the drain.
  task automatic row_conflict(input int a, input int b);
    bit [27:0] p;
    bit [27:0] q;
    bit [27:0] r;
    int drained;
    p = fresh_lp(a);
    q = fresh_lp(a);
    r = fresh_lp(b);
    drain_auto = 0;
    drain_target = drain_accepted;
    put_sector(p, 0, fresh_seed());
    put_sector(p, 1, fresh_seed());
    put_sector(p, 3, fresh_seed());
    put_sector(q, 0, fresh_seed());
    put_sector(p, 2, fresh_seed());
    wait_sent();
    wait_cycles(40);

    // P starts into a stalled egress while R is written
    drained = model.pages_drained;
    worst_page_idle = 0;
    longest_idle_run = 0;
    out_mode = 3;
    request_pages(1);
    put_page(r);
    wait_sent();
    wait_cycles(40);
    request_pages(1);
    for (int k = 0; k < 2; k++)
      put_sector(q, 0, fresh_seed());
    out_mode = 0;
    for (int k = 0; k < 6; k++)
      put_sector(q, 0, fresh_seed());
    while (model.pages_drained < drained + 2)
      @(negedge clk);
    note($sformatf("row conflict in partition %0d: page lp=%07h (P is %07h) had %0d idle cycles, the longest wait %0d",
                   a, worst_page_lp, p, worst_page_idle, longest_idle_run));
    // A read waits for the sector in progress and the one already credited, at most two sectors
    if (longest_idle_run > 2 * SECTOR_BEATS + 16)
      model.report_error($sformatf("a drain in partition %0d waited %0d cycles on a row, more than two sectors",
                                   a, longest_idle_run));
    put_flush();
    drain_auto = 1;
    wait_drained();
  endtask

  // A one-sector page Z, evicted by a 32-move chain, shares row 1 with Q, which is overwritten while Z drains
  task automatic row_conflict_short(input int a, input int b);
    bit [24:0] base;
    bit [27:0] q;
    bit [27:0] z;
    int drained;
    drain_auto = 0;
    drain_target = drain_accepted;
    base = tag_for(5'd9, 5'd10);
    q = fresh_lp(a);
    z = model.page_number(colliding(base, 10), a);
    put_page(fresh_lp(b));
    put_sector(model.page_number(colliding(base, 0), a), 0, fresh_seed());
    put_sector(model.page_number(colliding(base, 5), a), 0, fresh_seed());
    put_sector(q, 0, fresh_seed());
    put_sector(z, 0, fresh_seed());
    if (model.last_evicted_lp != z)
      model.report_error("bench: the chain did not evict the newest page");
    wait_sent();
    wait_cycles(40);
    drained = model.pages_drained;
    longest_idle_run = 0;
    put_sector(q, 0, fresh_seed());
    put_sector(q, 0, fresh_seed());
    request_pages(2);
    for (int k = 0; k < 4; k++)
      put_sector(q, 0, fresh_seed());
    while (model.pages_drained < drained + 2)
      @(negedge clk);
    note($sformatf("one-sector page in a row conflict, partition %0d: longest wait %0d", a, longest_idle_run));
    if (longest_idle_run > 2 * SECTOR_BEATS + 16)
      model.report_error($sformatf("a drain in partition %0d waited %0d cycles on a row, more than two sectors",
                                   a, longest_idle_run));
    put_flush();
    drain_auto = 1;
    wait_drained();
  endtask

  task automatic test_backpressure();
    row_conflict(0, 7);
    row_conflict(7, 0);
    row_conflict_short(3, 4);
    row_conflict_short(6, 1);

    // Random back-pressure over mixed traffic
    drain_auto = 1;
    out_mode = 1;
    out_percent = 50;
    for (int k = 0; k < 4; k++)
      put_page(fresh_lp(pick(0, 7)));
    out_mode = 2;
    for (int k = 0; k < 4; k++)
      put_page(fresh_lp(pick(0, 7)));
    out_mode = 3;
    wait_cycles(300);
    out_mode = 1;
    out_percent = 90;
    wait_drained();

    // A one-sector page followed at once by another partition's page
    for (int k = 0; k < 3; k++) begin
      drain_auto = 0;
      drain_target = drain_accepted;
      out_mode = 0;
      put_page(fresh_lp(k == 1 ? 0 : 4));
      put_sector(fresh_lp(k == 1 ? 7 : 3), pick(0, 3), fresh_seed());
      put_sector(fresh_lp(k == 2 ? 2 : 6), pick(0, 3), fresh_seed());
      put_flush();
      wait_sent();
      wait_cycles(250);
      open_egress_window();
      request_pages(3);
      wait_drained();
      check_gapless("one-sector pages next to a full page");
    end
    drain_auto = 1;
    out_mode = 2;
    for (int k = 0; k < 6; k++)
      put_sector(fresh_lp(k % 8), pick(0, 3), fresh_seed());
    put_flush();
    wait_drained();
  endtask

  // RUN: RESET
  task automatic traffic_burst(input int sectors);
    for (int k = 0; k < sectors; k++)
      put_sector(fresh_lp(pick(0, 7)), pick(0, 3), fresh_seed());
  endtask

  task automatic test_reset();
    int release_cycle;
    int accepted;
    int beats_before;
    int waited;
    drain_auto = 1;
    out_mode = 1;
    out_percent = 80;

    // Minimum length from a random point in mid-traffic, access offered through reset
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++)
        put_page(fresh_lp(pick(0, 7)));
      traffic_burst(3);
      put_flush();
      traffic_burst(4);
      if (round == 1)
        out_mode = 3;
      wait_cycles(pick(100, 1200));
      note($sformatf("reset %0d at cycle %0d, %0d packets unsent, %0d pages pending",
                     round, cycle, packets_waiting(), model.pages_pending()));
      accepted = packets_started;
      beats_before = ingress_beats;
      if (round == 3)
        apply_reset(40, 39, 1, 0);
      else
        apply_reset(RESET_CYCLES, round == 0 ? RESET_ACTS : RESET_CYCLES - 1, 1, 0);
      release_cycle = cycle;
      out_mode = round == 2 ? 0 : 1;
      while (packets_started == accepted)
        @(negedge clk);
      note($sformatf("first packet after reset accepted %0d cycles after rst_n rose", cycle - release_cycle));
      wait_cycles(release_cycle + 32 - cycle);
      if (ingress_beats - beats_before > 2)
        model.report_error($sformatf("%0d beats taken within 32 cycles of reset, before any partition can have cleared its directory",
                                     ingress_beats - beats_before));
      drain_auto = 1;
      traffic_burst(3);
    end
    put_flush();
    wait_drained();

    // A reset that meets a host beat, a drain request and an egress beat at each of its first four edges
    out_mode = 0;
    ahead_limit = 12;
    for (int k = 0; k < 3; k++)
      put_page(fresh_lp(pick(0, 7)));
    waited = 0;
    while (!(in_valid && in_ready === 1'b1 && drain_ready === 1'b1 && out_valid === 1'b1 && driver_active
             && driver_beat >= 8 && driver_beat < 100) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    ahead_limit = 3;
    drain_auto = 0;
    drain_target = drain_accepted + 8;
    reset_met_traffic = 0;
    apply_reset(RESET_CYCLES, RESET_CYCLES - 1, 0, RESET_ACTS);
    if (!reset_met_traffic)
      model.report_error("bench: the reset in mid-transfer did not meet a transfer at every port");
    drain_auto = 1;
    traffic_burst(3);
  endtask

  // RUN: RANDOM
  task automatic test_random();
    bit [24:0] tags [48];
    bit [24:0] base;
    int operations;
    int reset_at;
    int hot;
    int partition;
    int choice;
    int length;
    int pause_at;
    bit [27:0] lp;
    operations = 110;
    reset_at = pick(30, 80);
    hot = pick(0, 1) == 1 ? 1 : 5;
    drain_auto = 1;
    for (int p = 0; p < 8; p++)
      for (int t = 0; t < 6; t++) begin
        lp = fresh_lp(p);
        tags[p*6+t] = lp[27:3];
      end
    base = tag_for(5'd6, 5'd0);
    for (int t = 3; t < 6; t++) begin
      tags[6+t] = colliding(base, t);
      tags[30+t] = colliding(base, t + 7);
    end

    for (int op = 0; op < operations; op++) begin
      if (op == reset_at) begin
        wait_cycles(pick(0, 300));
        apply_reset(pick(RESET_CYCLES, RESET_CYCLES + 8), RESET_ACTS + pick(0, 10), pick(0, 1), 0);
        drain_auto = 1;
      end
      choice = pick(0, 99);
      if (choice < 76) begin
        partition = pick(0, 1) == 1 ? hot : pick(0, 7);
        lp = model.page_number(tags[partition*6+pick(0, 5)], partition);
        length = SECTOR_BEATS;
        pause_at = -1;
        case (pick(0, 24))
          0: length = pick(1, 127);
          1: length = pick(129, 180);
          2, 3: pause_at = pick(0, 127);
          default: ;
        endcase
        put_sector_shaped(lp, pick(0, 3), pick(0, 15) == 0 ? {pick(0, 1) == 1, 31'd0} : fresh_seed(),
                          length, pause_at, pick(1, 150), -1, 0, pick(0, 3) == 0 ? 10 : 0, 1);
      end else if (choice < 78) begin
        put_flush();
      end else if (choice < 84) begin
        put_inject(pick(0, 3), pick(0, 255));
      end else if (choice < 86) begin
        put_config(pick(2, 255), stimulus_random(), 1);
      end else if (choice < 88) begin
        put_config(pick(0, 1), stimulus_random(), pick(2, 4));
      end else if (choice < 91) begin
        put_reserved(pick(2, 3), pick(1, 150));
      end else if (choice < 95) begin
        wait_cycles(pick(0, 400));
      end else if (choice < 98) begin
        out_mode = pick(0, 2);
        out_percent = pick(30, 95);
      end else begin
        drain_lag = pick(0, 1) == 1 ? pick(50, 95) : 0;
      end
    end
  endtask

  // MAIN
  initial begin
    rst_n = 0;
    reset_acted = 0;
    scan_en = 0;
    scan_in = '0;
    in_valid = 0;
    in_last = 0;
    in_data = '0;
    in_desc = '0;
    drain_valid = 0;
    out_ready = 0;

    cycle = 0;
    last_progress = 0;
    packet_head = 0;
    packet_tail = 0;
    ahead_limit = 3;
    driver_stop = 0;
    driver_active = 0;
    driver_beat = 0;
    driver_wait = 0;
    pause_taken = 0;
    pause2_taken = 0;
    ingress_beats = 0;
    packets_started = 0;
    pad_guard_first = 1;
    pad_guard_last = 0;
    pad_beats = 0;
    ingress_window_open = 0;
    ingress_window_beats = 0;
    ingress_window_first = 0;
    ingress_window_last = 0;
    drain_stop = 0;
    drain_auto = 0;
    drain_target = 0;
    drain_lag = 0;
    drain_accepted = 0;
    drain_low_run = 0;
    out_mode = 0;
    out_percent = 100;
    out_state = 0;
    out_burst_left = 0;
    pages_started = 0;
    hold_pending = 0;
    hold_data = '0;
    hold_desc = '0;
    hold_first = 0;
    hold_last = 0;
    hold_err = 0;
    egress_window_open = 0;
    egress_window_beats = 0;
    egress_window_first = 0;
    egress_window_last = 0;
    egress_window_gap = -1;
    page_open = 0;
    page_idle = 0;
    page_idle_run = 0;
    longest_idle_run = 0;
    worst_page_idle = 0;
    worst_page_lp = '0;
    latency_armed = 0;
    latency_waiting = 0;
    latency_start = 0;
    latency_value = 0;
    latency_partition = 0;
    reset_edges = 0;
    since_reset = 0;
    resets_applied = 0;
    reset_met_traffic = 0;
    tag_counter = 0;
    drain_figure_beats = 0.0;
    drain_figure_cycles = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    stimulus_state = 32'h1234_5678 ^ (run_seed * 32'h9e37_79b9);
    gap_state = 32'h0bad_cafe ^ (run_seed * 32'h85eb_ca6b);
    drain_state = 32'h5eed_0001 ^ (run_seed * 32'hc2b2_ae35);
    egress_state = 32'h7777_1111 ^ (run_seed * 32'h27d4_eb2f);
    for (int k = 0; k < 4; k++) begin
      void'(stimulus_random());
      void'(gap_random());
      void'(drain_random());
      void'(egress_random());
    end
    host_counter = stimulus_random();
    model.clear_counts();
    model.reset_model();
    cycle_limit = test_name == "ecc" ? 400000 : 100000;
    note($sformatf("run %0s, seed %0d, period %0.3f ns", test_name, run_seed, period_ns));

    // Power-on reset
    wait_cycles(RESET_CYCLES + 4);
    rst_n = 1;

    if (test_name == "workload")
      test_workload();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "overwrite")
      test_overwrite();
    else if (test_name == "displacement")
      test_displacement();
    else if (test_name == "flush")
      test_flush();
    else if (test_name == "ecc")
      test_ecc();
    else if (test_name == "malformed")
      test_malformed();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "random")
      test_random();
    else begin
      $display("BENCH FAIL: unknown test %0s", test_name);
      $finish;
    end
    finish_run();
  end

endmodule
