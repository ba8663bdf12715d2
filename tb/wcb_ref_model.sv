// Transaction-level model of the buffer that predicts every drained page.
module wcb_ref_model;

  // SIZES
  localparam int PARTITIONS   = 8;
  localparam int SLOTS        = 16;    // 2 x ROWS at the default ROWS = 8
  localparam int TABLE_SIZE   = 32;
  localparam int MOVE_LIMIT   = 32;
  localparam int SECTOR_BEATS = 128;
  localparam int POOL_SIZE    = 1024;  // page records
  localparam int QUEUE_SIZE   = 64;    // per partition, with pages sent ahead of the DUT
  localparam int ERROR_LIMIT  = 20;

  // PAGE RECORDS
  bit          page_used      [POOL_SIZE];
  bit [27:0]   page_lp        [POOL_SIZE];
  int          page_age       [POOL_SIZE];
  bit          sector_present [POOL_SIZE*4];
  bit [31:0]   sector_seed    [POOL_SIZE*4];
  int          sector_beats   [POOL_SIZE*4];
  bit          sector_bad     [POOL_SIZE*4];
  bit [15:0]   sector_host    [POOL_SIZE*4];
  bit [1:0]    sector_inject  [POOL_SIZE*4];
  bit [7:0]    sector_flip    [POOL_SIZE*4];

  // DIRECTORY, index (partition * 2 + table) * TABLE_SIZE + entry
  bit          dir_valid [PARTITIONS*2*TABLE_SIZE];
  int          dir_page  [PARTITIONS*2*TABLE_SIZE];

  // DRAIN QUEUES
  int          queue_page   [PARTITIONS*QUEUE_SIZE];
  int          queue_batch  [PARTITIONS*QUEUE_SIZE];
  int          queue_count  [PARTITIONS];
  int          held_sectors [PARTITIONS];

  // STREAM STATE
  bit [1:0]    inject_mode;
  bit [7:0]    inject_bit;
  int          age_counter;
  int          batch_counter;

  // PAGE ON THE EGRESS BUS
  int          current_page;      // -1 none, -2 an unexpected page being skipped
  int          current_beat;
  int          current_total;
  int          current_sectors [4];
  bit          current_double;

  // COUNTS
  int          errors;
  int          now;                  // bench cycle, for messages
  int          pages_queued;
  int          pages_drained;
  int          beats_drained;
  int          chain_longest;
  int          chain_last;
  int          chain_evictions;
  int          capacity_evictions;
  int          flush_pages;
  int          last_evicted_page;
  bit [27:0]   last_evicted_lp;

  // HASHES
  function automatic bit [2:0] fold(input bit [24:0] tag);
    return tag[2:0] ^ tag[5:3] ^ tag[8:6] ^ tag[11:9] ^ tag[14:12]
         ^ tag[17:15] ^ tag[20:18] ^ tag[23:21] ^ {2'b00, tag[24]};
  endfunction

  function automatic int partition_of(input bit [27:0] lp);
    return int'(lp[2:0] ^ fold(lp[27:3]));
  endfunction

  function automatic bit [27:0] page_number(input bit [24:0] tag, input int partition);
    bit [2:0] low;
    low = partition[2:0] ^ fold(tag);
    return {tag, low};
  endfunction

  function automatic bit [4:0] rotate_left(input bit [4:0] value, input int amount);
    bit [9:0] twice;
    twice = {value, value} << (amount % 5);
    return twice[9:5];
  endfunction

  function automatic bit [4:0] hash0(input bit [24:0] tag);
    return tag[4:0] ^ tag[9:5] ^ tag[14:10] ^ tag[19:15] ^ tag[24:20];
  endfunction

  function automatic bit [4:0] hash1(input bit [24:0] tag);
    return tag[4:0] ^ rotate_left(tag[9:5], 1) ^ rotate_left(tag[14:10], 2)
         ^ rotate_left(tag[19:15], 3) ^ rotate_left(tag[24:20], 4);
  endfunction

  // BEAT DATA
  // Seed bit 31 complements the beat, and seed 0 (or 32'h8000_0000) gives all zeros (or ones).
  function automatic bit [31:0] mix(input bit [31:0] value);
    bit [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [255:0] beat_data(input bit [31:0] seed, input int beat);
    bit [255:0] data;
    bit [31:0]  index;
    data = '0;
    if (seed[30:0] != 31'd0) begin
      for (int word = 0; word < 8; word++) begin
        index = beat * 8 + word;
        data[32*word +: 32] = mix({seed[30:0], 1'b1} ^ (index * 32'h9e37_79b9));
      end
    end
    if (seed[31])
      data = ~data;
    return data;
  endfunction

  // RESET
  task automatic reset_model();
    for (int i = 0; i < POOL_SIZE; i++) begin
      page_used[i] = 0;
      page_lp[i] = '0;
      page_age[i] = 0;
    end
    for (int i = 0; i < POOL_SIZE*4; i++) begin
      sector_present[i] = 0;
      sector_seed[i] = '0;
      sector_beats[i] = 0;
      sector_bad[i] = 0;
      sector_host[i] = '0;
      sector_inject[i] = '0;
      sector_flip[i] = '0;
    end
    for (int i = 0; i < PARTITIONS*2*TABLE_SIZE; i++) begin
      dir_valid[i] = 0;
      dir_page[i] = -1;
    end
    for (int i = 0; i < PARTITIONS*QUEUE_SIZE; i++) begin
      queue_page[i] = -1;
      queue_batch[i] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_count[p] = 0;
      held_sectors[p] = 0;
    end
    inject_mode = '0;
    inject_bit = '0;
    age_counter = 0;
    batch_counter = 0;
    current_page = -1;
    current_beat = 0;
    current_total = 0;
    for (int i = 0; i < 4; i++)
      current_sectors[i] = 0;
    current_double = 0;
    pages_queued = 0;
    pages_drained = 0;
    beats_drained = 0;
    chain_last = 0;
    last_evicted_page = -1;
    last_evicted_lp = '0;
  endtask

  task automatic clear_counts();
    errors = 0;
    chain_longest = 0;
    chain_evictions = 0;
    capacity_evictions = 0;
    flush_pages = 0;
  endtask

  initial begin
    now = 0;
    clear_counts();
    reset_model();
  end

  function automatic void report_error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: cycle %0d: %s", now, text);
  endfunction

  // PAGE POOL
  function automatic int new_page(input bit [27:0] lp);
    for (int i = 0; i < POOL_SIZE; i++) begin
      if (!page_used[i]) begin
        page_used[i] = 1;
        page_lp[i] = lp;
        page_age[i] = age_counter;
        age_counter++;
        for (int s = 0; s < 4; s++)
          sector_present[i*4+s] = 0;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int sector_count(input int page);
    int count;
    count = 0;
    for (int s = 0; s < 4; s++)
      count += sector_present[page*4+s];
    return count;
  endfunction

  // DIRECTORY ACCESS
  function automatic int dir_index(input int partition, input int table_number, input bit [4:0] entry);
    return (partition * 2 + table_number) * TABLE_SIZE + int'(entry);
  endfunction

  function automatic int find_entry(input int partition, input bit [24:0] tag);
    int index;
    index = dir_index(partition, 0, hash0(tag));
    if (dir_valid[index] && page_lp[dir_page[index]][27:3] == tag)
      return index;
    index = dir_index(partition, 1, hash1(tag));
    if (dir_valid[index] && page_lp[dir_page[index]][27:3] == tag)
      return index;
    return -1;
  endfunction

  function automatic int dir_sectors(input int partition);
    int count;
    count = 0;
    for (int i = 0; i < 2*TABLE_SIZE; i++)
      if (dir_valid[partition*2*TABLE_SIZE+i])
        count += sector_count(dir_page[partition*2*TABLE_SIZE+i]);
    return count;
  endfunction

  function automatic int held(input int partition);
    return held_sectors[partition];
  endfunction

  // True when a write of this sector takes a new slot rather than overwriting one
  function automatic bit takes_slot(input bit [27:0] lp, input bit [1:0] sector);
    int index;
    index = find_entry(partition_of(lp), lp[27:3]);
    if (index < 0)
      return 1;
    return !sector_present[dir_page[index]*4+sector];
  endfunction

  function automatic int pages_pending();
    return pages_queued - pages_drained;
  endfunction

  function automatic int partial_pages();
    int count;
    count = 0;
    for (int i = 0; i < PARTITIONS*2*TABLE_SIZE; i++)
      count += dir_valid[i];
    return count;
  endfunction

  // DRAIN QUEUE
  task automatic enqueue_page(input int partition, input int page, input int batch);
    if (queue_count[partition] >= QUEUE_SIZE) begin
      report_error($sformatf("model: drain queue of partition %0d overflows", partition));
    end else begin
      queue_page[partition*QUEUE_SIZE+queue_count[partition]] = page;
      queue_batch[partition*QUEUE_SIZE+queue_count[partition]] = batch;
      queue_count[partition]++;
    end
    held_sectors[partition] += sector_count(page);
    pages_queued++;
  endtask

  task automatic queue_single(input int partition, input int page);
    batch_counter++;
    enqueue_page(partition, page, batch_counter);
  endtask

  // Capacity eviction: all slots hold directory sectors, so the oldest partial page is queued
  task automatic check_capacity(input int partition);
    int oldest;
    int oldest_index;
    int index;
    if (dir_sectors(partition) < SLOTS)
      return;
    oldest = -1;
    oldest_index = -1;
    for (int i = 0; i < 2*TABLE_SIZE; i++) begin
      index = partition*2*TABLE_SIZE + i;
      if (dir_valid[index] && (oldest < 0 || page_age[dir_page[index]] < page_age[oldest])) begin
        oldest = dir_page[index];
        oldest_index = index;
      end
    end
    dir_valid[oldest_index] = 0;
    queue_single(partition, oldest);
    capacity_evictions++;
    last_evicted_page = oldest;
    last_evicted_lp = page_lp[oldest];
  endtask

  // Cuckoo insert: the new entry takes its table 0 place and each move places the entry in hand
  task automatic insert_page(input int partition, input int page);
    bit [24:0] tag;
    int index;
    int hand;
    int taken;
    int table_number;
    bit [24:0] hand_tag;
    tag = page_lp[page][27:3];
    chain_last = 0;
    index = dir_index(partition, 0, hash0(tag));
    if (!dir_valid[index]) begin
      dir_valid[index] = 1;
      dir_page[index] = page;
      return;
    end
    index = dir_index(partition, 1, hash1(tag));
    if (!dir_valid[index]) begin
      dir_valid[index] = 1;
      dir_page[index] = page;
      return;
    end
    index = dir_index(partition, 0, hash0(tag));
    hand = dir_page[index];
    dir_page[index] = page;
    table_number = 1;
    for (int move = 1; move <= MOVE_LIMIT; move++) begin
      hand_tag = page_lp[hand][27:3];
      index = dir_index(partition, table_number, table_number == 1 ? hash1(hand_tag) : hash0(hand_tag));
      chain_last = move;
      if (!dir_valid[index]) begin
        dir_valid[index] = 1;
        dir_page[index] = hand;
        if (move > chain_longest)
          chain_longest = move;
        return;
      end
      taken = dir_page[index];
      dir_page[index] = hand;
      hand = taken;
      table_number = 1 - table_number;
    end
    chain_longest = MOVE_LIMIT;
    chain_evictions++;
    last_evicted_page = hand;
    last_evicted_lp = page_lp[hand];
    queue_single(partition, hand);
  endtask

  // STREAM EVENTS, called in stream order
  task automatic sector_write(input bit [27:0] lp, input bit [1:0] sector, input bit [15:0] host,
                              input bit [31:0] seed, input int beats, input bit bad);
    int partition;
    int index;
    int page;
    int slot;
    bit takes;
    partition = partition_of(lp);
    index = find_entry(partition, lp[27:3]);
    takes = 1;
    chain_last = 0;
    if (index >= 0) begin
      page = dir_page[index];
      takes = !sector_present[page*4+sector];
    end else begin
      page = new_page(lp);
      if (page < 0) begin
        report_error("model: page pool exhausted");
        return;
      end
    end
    slot = page*4 + sector;
    sector_present[slot] = 1;
    sector_seed[slot] = seed;
    sector_beats[slot] = beats;
    sector_bad[slot] = bad;
    sector_host[slot] = host;
    sector_inject[slot] = inject_mode;
    sector_flip[slot] = inject_bit;
    inject_mode = '0;
    if (index < 0) begin
      insert_page(partition, page);
    end else if (takes && sector_count(page) == 4) begin
      dir_valid[index] = 0;
      queue_single(partition, page);
    end
    if (takes)
      check_capacity(partition);
  endtask

  task automatic config_write(input bit [7:0] address, input bit [31:0] data);
    int index;
    if (address == 8'h00) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        batch_counter++;
        for (int i = 0; i < 2*TABLE_SIZE; i++) begin
          index = p*2*TABLE_SIZE + i;
          if (dir_valid[index]) begin
            dir_valid[index] = 0;
            enqueue_page(p, dir_page[index], batch_counter);
            flush_pages++;
          end
        end
      end
    end else if (address == 8'h01) begin
      if (data[1:0] == 2'd1 || data[1:0] == 2'd2) begin
        inject_mode = data[1:0];
        inject_bit = data[9:2];
      end else begin
        inject_mode = '0;
      end
    end
  endtask

  // EGRESS CHECK
  task automatic start_page(input bit [63:0] desc);
    bit [27:0] lp;
    int partition;
    int head_batch;
    int found;
    lp = desc[27:0];
    partition = partition_of(lp);
    if (int'(desc[51:49]) != partition)
      report_error($sformatf("page lp=%07h: partition field %0d, the page maps to partition %0d",
                             lp, desc[51:49], partition));
    found = -1;
    if (queue_count[partition] > 0) begin
      head_batch = queue_batch[partition*QUEUE_SIZE];
      for (int k = 0; k < queue_count[partition]; k++) begin
        if (found < 0 && queue_batch[partition*QUEUE_SIZE+k] == head_batch
            && page_lp[queue_page[partition*QUEUE_SIZE+k]] == lp)
          found = k;
      end
    end
    if (found < 0) begin
      if (queue_count[partition] == 0)
        report_error($sformatf("page lp=%07h from partition %0d: no page of that partition is queued",
                               lp, partition));
      else
        report_error($sformatf("page lp=%07h from partition %0d: not due, the next page due is lp=%07h",
                               lp, partition, page_lp[queue_page[partition*QUEUE_SIZE]]));
      current_page = -2;
      return;
    end
    current_page = queue_page[partition*QUEUE_SIZE+found];
    for (int k = found; k < queue_count[partition] - 1; k++) begin
      queue_page[partition*QUEUE_SIZE+k] = queue_page[partition*QUEUE_SIZE+k+1];
      queue_batch[partition*QUEUE_SIZE+k] = queue_batch[partition*QUEUE_SIZE+k+1];
    end
    queue_count[partition]--;
    current_total = 0;
    for (int s = 0; s < 4; s++) begin
      if (sector_present[current_page*4+s]) begin
        current_sectors[current_total] = s;
        current_total++;
      end
    end
    current_total = current_total * SECTOR_BEATS;
    current_beat = 0;
    current_double = 0;
  endtask

  task automatic end_page();
    int partition;
    partition = partition_of(page_lp[current_page]);
    held_sectors[partition] -= sector_count(current_page);
    page_used[current_page] = 0;
    pages_drained++;
    current_page = -1;
  endtask

  task automatic check_beat(input bit [255:0] data, input bit [63:0] desc,
                            input bit first, input bit last, input bit err);
    int sector;
    int beat;
    int slot;
    bit [255:0] expected_data;
    bit expected_err;
    bit [63:0] expected_desc;
    bit partial;
    int word;
    beats_drained++;
    if (first) begin
      if (current_page >= 0) begin
        report_error($sformatf("out_first at beat %0d of page lp=%07h, which has %0d beats",
                               current_beat, page_lp[current_page], current_total));
        end_page();
      end
      start_page(desc);
    end else if (current_page == -1) begin
      report_error($sformatf("beat outside a page (no out_first), out_desc=%016h", desc));
      current_page = -2;
    end
    if (current_page == -2) begin
      if (last)
        current_page = -1;
      return;
    end

    sector = current_sectors[current_beat / SECTOR_BEATS];
    beat = current_beat % SECTOR_BEATS;
    slot = current_page*4 + sector;
    if (beat == 0)
      current_double = 0;
    expected_data = beat < sector_beats[slot] ? beat_data(sector_seed[slot], beat) : '0;
    expected_err = 0;
    if (beat == 0 && sector_inject[slot] == 2'd2) begin
      expected_data[sector_flip[slot]] = ~expected_data[sector_flip[slot]];
      expected_data[sector_flip[slot] ^ 8'd1] = ~expected_data[sector_flip[slot] ^ 8'd1];
      expected_err = 1;
    end
    current_double = current_double | expected_err;
    partial = current_total < 4*SECTOR_BEATS;
    expected_desc = '0;
    expected_desc[27:0] = page_lp[current_page];
    expected_desc[29:28] = sector[1:0];
    expected_desc[45:30] = sector_host[slot];
    expected_desc[46] = partial;
    expected_desc[47] = sector_bad[slot];
    expected_desc[48] = current_double;
    expected_desc[51:49] = partition_of(page_lp[current_page]);

    if (desc !== expected_desc)
      report_error($sformatf("page lp=%07h sector %0d beat %0d: out_desc %016h, expected %016h",
                             page_lp[current_page], sector, beat, desc, expected_desc));
    if (data !== expected_data) begin
      word = 0;
      for (int w = 7; w >= 0; w--)
        if (data[32*w +: 32] !== expected_data[32*w +: 32])
          word = w;
      report_error($sformatf("page lp=%07h sector %0d beat %0d: out_data word %0d is %08h, expected %08h",
                             page_lp[current_page], sector, beat, word, data[32*word +: 32],
                             expected_data[32*word +: 32]));
    end
    if (err !== expected_err)
      report_error($sformatf("page lp=%07h sector %0d beat %0d: out_err %0b, expected %0b",
                             page_lp[current_page], sector, beat, err, expected_err));
    if (first !== (current_beat == 0))
      report_error($sformatf("page lp=%07h beat %0d of the page: out_first %0b",
                             page_lp[current_page], current_beat, first));
    if (last !== (current_beat == current_total - 1))
      report_error($sformatf("page lp=%07h beat %0d of %0d: out_last %0b",
                             page_lp[current_page], current_beat, current_total, last));
    current_beat++;
    if (last || current_beat == current_total)
      end_page();
  endtask

endmodule
