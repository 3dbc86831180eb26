// Analysis unit testbench

`timescale 1ps / 1ps

module tb_kpse_analysis;

  import kpse_pkg::*;

  localparam int BEATS = 2048;
  localparam int WORDS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #500 clk = ~clk;

  kpse_reset_sync u_rst_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (rst)
  );

  // source stream
  logic        src_tvalid = 1'b0;
  logic        src_tready;
  logic [79:0] src_tdata = '0;
  logic [7:0]  src_tuser = '0;
  logic        src_tlast = 1'b0;

  // register image
  image_t image;
  image_t image_fields;
  logic   hold_bit = 1'b0;
  logic   image_valid = 1'b0;

  always_comb begin
    image = image_fields;
    image.hold = hold_bit;
  end

  // statistics and descriptors
  logic         stats_wr_en;
  logic         stats_wr_bank;
  logic [7:0]   stats_wr_addr;
  logic [127:0] stats_wr_data;
  logic         stats_rd_en = 1'b0;
  logic         stats_rd_bank = 1'b0;
  logic [7:0]   stats_rd_addr = '0;
  logic [127:0] stats_rd_data;
  ctu_t         ctu;
  logic         ctu_valid;
  logic         ctu_ready = 1'b0;
  logic         stats_release = 1'b0;
  logic         stats_release_bank = 1'b0;
  logic         error_seen;

  kpse_analysis u_analysis (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .src_tvalid        (src_tvalid),
    .src_tready        (src_tready),
    .src_tdata         (src_tdata),
    .src_tuser         (src_tuser),
    .src_tlast         (src_tlast),
    .image             (image),
    .image_valid       (image_valid),
    .stats_wr_en       (stats_wr_en),
    .stats_wr_bank     (stats_wr_bank),
    .stats_wr_addr     (stats_wr_addr),
    .stats_wr_data     (stats_wr_data),
    .ctu               (ctu),
    .ctu_valid         (ctu_valid),
    .ctu_ready         (ctu_ready),
    .stats_release     (stats_release),
    .stats_release_bank(stats_release_bank),
    .error_seen        (error_seen)
  );

  kpse_stats_mem u_stats_mem (
    .clk    (clk),
    .wr_en  (stats_wr_en),
    .wr_bank(stats_wr_bank),
    .wr_addr(stats_wr_addr),
    .wr_data(stats_wr_data),
    .rd_en  (stats_rd_en),
    .rd_bank(stats_rd_bank),
    .rd_addr(stats_rd_addr),
    .rd_data(stats_rd_data)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Compare a statistics word, and tell whether it matched
  function automatic bit check_word(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      $display("tb_kpse_analysis: %s mismatch: SUM %0d/%0d SQ %0d/%0d GH %0d/%0d GV %0d/%0d upper %h",
               what, seen[15:0], expected[15:0], seen[41:16], expected[41:16], seen[57:42], expected[57:42],
               seen[73:58], expected[73:58], seen[127:74]);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CTU under construction. The loop bounds are variables, so that the
  // simulator keeps the loops instead of unrolling them.
  logic [9:0] picture [128][128];
  int         side = 16;
  int         size = 8;

  // expectations, keyed by CTU number and address
  logic [127:0] expected_word [int];
  bit           expected_written [int];
  bit           seen_written [int];
  int           expected_count [int];
  int           written_count [int];
  ctu_t         expected_descriptor [int];
  bit           snapshot_known [int];
  bit           descriptor_taken [int];

  // Reference statistics of one block, as the specification defines them
  function automatic logic [127:0] block_word(input int bx, input int by);
    int sum;
    longint sq;
    int gh;
    int gv;
    sum = 0;
    sq = 0;
    gh = 0;
    gv = 0;
    for (int r = 0; r < size; r++) begin
      for (int c = 0; c < size; c++) begin
        int p;
        p = int'(picture[8 * by + r][8 * bx + c]);
        sum += p;
        sq += longint'(p) * longint'(p);
        if (c < 7) begin
          int right;
          right = int'(picture[8 * by + r][8 * bx + c + 1]);
          gh += (right > p) ? right - p : p - right;
        end
        if (r < 7) begin
          int below;
          below = int'(picture[8 * by + r + 1][8 * bx + c]);
          gv += (below > p) ? below - p : p - below;
        end
      end
    end
    return {54'd0, 16'(gv), 16'(gh), 26'(sq), 16'(sum)};
  endfunction

  // Fill a block with one of several patterns, extremes included
  task automatic fill_block(input int bx, input int by, input int kind);
    for (int r = 0; r < size; r++) begin
      for (int c = 0; c < size; c++) begin
        logic [9:0] p;
        case (kind)
          1: p = 10'd1023;
          2: p = 10'd0;
          3: p = c[0] ? 10'd1023 : 10'd0;
          4: p = r[0] ? 10'd1023 : 10'd0;
          5: p = (r[0] ^ c[0]) ? 10'd1023 : 10'd0;
          6: p = 10'((r * 8 + c) * 16);
          default: p = 10'($urandom);
        endcase
        picture[8 * by + r][8 * bx + c] = p;
      end
    end
  endtask

  // source beats, with what the checks need to know about each
  typedef struct {
    logic [79:0] data;
    logic [7:0]  user;
    logic        last;
    int          number;
    int          index;
    bit          first;
    bit          final_one;
    bit          after_error;
    bit          apply_image;
    image_t      next_image;
  } beat_t;

  beat_t beat_queue [$];
  int    bank_owner [2][$];
  int    next_number = 0;
  image_t planned_image;
  bit    previous_long = 1'b1;
  bit    previous_early = 1'b0;

  function automatic image_t random_image();
    image_t value;
    value.hold = 1'b0;
    value.lambda = 16'($urandom);
    value.flat_threshold = 16'($urandom);
    value.gain_threshold = 16'($urandom);
    value.dir_threshold = 5'($urandom);
    value.eval_budget = 16'($urandom_range(256, 65535));
    return value;
  endfunction

  // Queue one CTU. tlast_at is the beat with src_tlast: 2,047 for a good CTU,
  // less for an early one, and -1 for none.
  task automatic queue_ctu(input int tlast_at, input bit mixed);
    int number;
    int length;
    logic [7:0] user;
    bit is_error;
    image_t following_image;

    number = next_number;
    next_number++;
    length = (tlast_at >= 0) ? tlast_at + 1 : BEATS;
    is_error = tlast_at != BEATS - 1;
    user = 8'($urandom);

    for (int by = 0; by < side; by++) begin
      for (int bx = 0; bx < side; bx++) begin
        fill_block(bx, by, mixed ? (bx + 3 * by + number) % 7 : 0);
      end
    end

    expected_count[number] = 0;
    written_count[number] = 0;
    for (int by = 0; by < side; by++) begin
      for (int bx = 0; bx < side; bx++) begin
        int key;
        key = number * WORDS + 16 * by + bx;
        expected_word[key] = block_word(bx, by);
        expected_written[key] = ((8 * by + 7) * 16 + bx) < length;
        seen_written[key] = 1'b0;
        if (expected_written[key]) begin
          expected_count[number]++;
        end
      end
    end

    expected_descriptor[number].number = 16'(number);
    expected_descriptor[number].error = is_error;
    expected_descriptor[number].valid_w = user[3:0];
    expected_descriptor[number].valid_h = user[7:4];
    expected_descriptor[number].lambda = planned_image.lambda;
    expected_descriptor[number].flat_threshold = planned_image.flat_threshold;
    expected_descriptor[number].gain_threshold = planned_image.gain_threshold;
    expected_descriptor[number].dir_threshold = planned_image.dir_threshold;
    expected_descriptor[number].eval_budget = planned_image.eval_budget;
    snapshot_known[number] = previous_long;
    descriptor_taken[number] = 1'b0;

    // The image for the next CTU changes in mid-CTU, so that the snapshot
    // of each CTU is known. Short CTUs leave it alone.
    following_image = (length >= 256) ? random_image() : planned_image;

    for (int index = 0; index < length; index++) begin
      beat_t beat;
      for (int i = 0; i < size; i++) begin
        beat.data[10 * i +: 10] = picture[index / 16][8 * (index % 16) + i];
      end
      beat.user = (index == 0) ? user : 8'($urandom);
      beat.last = index == tlast_at;
      beat.number = number;
      beat.index = index;
      beat.first = index == 0;
      beat.final_one = index == length - 1;
      beat.after_error = previous_early;
      beat.apply_image = (length >= 256) && (index == length / 2);
      beat.next_image = following_image;
      beat_queue.push_back(beat);
    end

    planned_image = following_image;
    previous_long = length >= 256;
    previous_early = tlast_at >= 0 && tlast_at < BEATS - 1;
  endtask

  // Source: valid stays high with its data until the beat moves
  beat_t current;
  bit    have_current = 1'b0;
  int    bubble_percent = 0;
  bit    streaming = 1'b0;
  int    accepted_beats = 0;
  bit    in_ctu = 1'b0;
  bit    current_after_error = 1'b0;
  bit    bank_busy [2] = '{1'b0, 1'b0};
  bit    pending_claim [2] = '{1'b0, 1'b0};
  time   hold_set_time = 0;
  int    bubbles_inside = 0;

  always @(posedge clk) begin
    if (rst) begin
      src_tvalid <= 1'b0;
      have_current = 1'b0;
      in_ctu = 1'b0;
    end else begin
      if (src_tvalid && src_tready) begin
        accepted_beats++;
        if (current.first) begin
          int bank;
          bank = current.number % 2;
          current_after_error = current.after_error;
          if (!current.after_error) begin
            checks++;
            if (bank_busy[bank]) begin
              fail($sformatf("first beat of CTU %0d taken while bank %0d is not free", current.number, bank));
            end
            if (hold_bit && $time - hold_set_time > 3000) begin
              fail($sformatf("first beat of CTU %0d taken under HOLD", current.number));
            end
            bank_busy[bank] = 1'b1;
          end else if (bank_busy[bank]) begin
            pending_claim[bank] = 1'b1;
          end else begin
            bank_busy[bank] = 1'b1;
          end
          bank_owner[bank].push_back(current.number);
          in_ctu = 1'b1;
        end
        if (current.final_one) begin
          in_ctu = 1'b0;
        end
        if (current.apply_image) begin
          image_fields <= current.next_image;
        end
        have_current = 1'b0;
      end else if (src_tvalid && streaming && in_ctu && !current.first && !current_after_error) begin
        bubbles_inside++;
        fail($sformatf("src_tready low inside CTU %0d at beat %0d", current.number, current.index));
      end
      if (!have_current && beat_queue.size() > 0 && int'($urandom_range(0, 99)) >= bubble_percent) begin
        current = beat_queue.pop_front();
        have_current = 1'b1;
      end
      src_tvalid <= have_current;
      src_tdata <= have_current ? current.data : 80'($urandom);
      src_tuser <= have_current ? current.user : 8'($urandom);
      src_tlast <= have_current ? current.last : 1'($urandom);
    end
  end

  // src_tready is low under rst and without an image, once the first
  // reset has reached the registers
  int rst_cycles = 0;
  int invalid_cycles = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    rst_cycles = (rst === 1'b1) ? rst_cycles + 1 : 0;
    invalid_cycles = image_valid ? 0 : invalid_cycles + 1;
    if (rst_cycles >= 2) begin
      reset_seen = 1'b1;
    end
    if (rst_cycles >= 2 && src_tready !== 1'b0) begin
      fail("src_tready high under rst");
    end
    if (reset_seen && invalid_cycles >= 3 && !in_ctu && src_tready !== 1'b0) begin
      fail("src_tready high without an image");
    end
    if (rst_cycles >= 2 && (ctu_valid !== 1'b0 || stats_wr_en !== 1'b0 || error_seen !== 1'b0)) begin
      fail("control output active under rst");
    end
  end

  // Writes: each word once, to the bank of its CTU, with the expected value

  always @(posedge clk) begin
    if (!rst && stats_wr_en) begin
      int bank;
      bank = int'(stats_wr_bank);
      checks++;
      if (bank_owner[bank].size() == 0) begin
        fail($sformatf("write to bank %0d that no CTU holds", bank));
      end else begin
        int number;
        int key;
        number = bank_owner[bank][0];
        key = number * WORDS + int'(stats_wr_addr);
        if (!expected_written[key]) begin
          fail($sformatf("CTU %0d: unexpected write of address %0d", number, stats_wr_addr));
        end else if (seen_written[key]) begin
          fail($sformatf("CTU %0d: address %0d written twice", number, stats_wr_addr));
        end else if (!check_word($sformatf("CTU %0d address %0d", number, stats_wr_addr), stats_wr_data,
                                 expected_word[key])) begin
          fail("statistics word");
        end
        if (descriptor_taken[number]) begin
          fail($sformatf("CTU %0d written after its descriptor was taken", number));
        end
        seen_written[key] = 1'b1;
        written_count[number]++;
      end
    end
    if (!rst && ctu_valid) begin
      int number;
      number = int'(ctu.number);
      if (written_count.exists(number) && written_count[number] != expected_count[number]) begin
        fail($sformatf("descriptor of CTU %0d offered after %0d of %0d words", number, written_count[number],
                       expected_count[number]));
      end
    end
  end

  // Scheduler: take a descriptor, read its bank back, release it
  typedef enum {SCHED_IDLE, SCHED_READ, SCHED_WAIT} sched_t;
  sched_t sched_state = SCHED_IDLE;
  ctu_t   taken;
  int     taken_number = 0;
  int     expected_number = 0;
  int     read_address = 0;
  int     release_delay = 4;
  int     release_wait = 0;
  int     read_pipe [2] = '{-1, -1};
  int     descriptors = 0;
  int     error_descriptors = 0;
  int     words_read = 0;

  always @(posedge clk) begin
    if (rst) begin
      sched_state = SCHED_IDLE;
      ctu_ready <= 1'b0;
      stats_rd_en <= 1'b0;
      stats_release <= 1'b0;
      read_pipe = '{-1, -1};
    end else begin
      stats_release <= 1'b0;
      stats_rd_en <= 1'b0;

      // Check the word read two edges ago
      if (read_pipe[1] >= 0) begin
        int key;
        key = taken_number * WORDS + read_pipe[1];
        words_read++;
        if (!check_word($sformatf("read back CTU %0d address %0d", taken_number, read_pipe[1]), stats_rd_data,
                        expected_word[key])) begin
          fail("word read back from the bank");
        end
      end
      read_pipe[1] = read_pipe[0];
      read_pipe[0] = -1;

      case (sched_state)
        SCHED_IDLE: begin
          if (ctu_valid && ctu_ready) begin
            taken = ctu;
            taken_number = int'(ctu.number);
            descriptors++;
            checks++;
            if (taken_number != expected_number) begin
              fail($sformatf("descriptor %0d, expected %0d", taken_number, expected_number));
            end else begin
              ctu_t want;
              want = expected_descriptor[taken_number];
              if (!snapshot_known[taken_number]) begin
                want.lambda = taken.lambda;
                want.flat_threshold = taken.flat_threshold;
                want.gain_threshold = taken.gain_threshold;
                want.dir_threshold = taken.dir_threshold;
                want.eval_budget = taken.eval_budget;
              end
              if (taken !== want) begin
                fail($sformatf("descriptor of CTU %0d is %h, expected %h", taken_number, taken, want));
              end
            end
            if (taken.error) begin
              error_descriptors++;
            end
            descriptor_taken[taken_number] = 1'b1;
            if (bank_owner[taken_number % 2].size() > 0) begin
              void'(bank_owner[taken_number % 2].pop_front());
            end
            expected_number++;
            read_address = 0;
            ctu_ready <= 1'b0;
            sched_state = taken.error ? SCHED_WAIT : SCHED_READ;
            release_wait = release_delay;
          end else begin
            ctu_ready <= 1'b1;
          end
        end
        SCHED_READ: begin
          stats_rd_en <= 1'b1;
          stats_rd_bank <= taken.number[0];
          stats_rd_addr <= 8'(read_address);
          read_pipe[0] = read_address;
          read_address++;
          if (read_address == WORDS) begin
            sched_state = SCHED_WAIT;
          end
        end
        default: begin
          if (release_wait > 0) begin
            release_wait--;
          end else if (read_pipe[1] < 0) begin
            stats_release <= 1'b1;
            stats_release_bank <= taken.number[0];
            if (pending_claim[taken_number % 2]) begin
              pending_claim[taken_number % 2] = 1'b0;
            end else begin
              bank_busy[taken_number % 2] = 1'b0;
            end
            sched_state = SCHED_IDLE;
          end
        end
      endcase
    end
  end

  // Start a phase from reset with an empty model
  task automatic start_phase(input int rst_cycles_held, input int invalid_wait);
    rst_n = 1'b0;
    beat_queue.delete();
    repeat (rst_cycles_held) @(posedge clk);
    expected_word.delete();
    expected_written.delete();
    seen_written.delete();
    expected_count.delete();
    written_count.delete();
    expected_descriptor.delete();
    snapshot_known.delete();
    descriptor_taken.delete();
    bank_owner[0].delete();
    bank_owner[1].delete();
    bank_busy = '{1'b0, 1'b0};
    pending_claim = '{1'b0, 1'b0};
    next_number = 0;
    expected_number = 0;
    previous_long = 1'b1;
    previous_early = 1'b0;
    image_valid = 1'b0;
    planned_image = random_image();
    image_fields = planned_image;
    hold_bit = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (invalid_wait) @(posedge clk);
    @(negedge clk);
    image_valid = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || have_current || expected_number < next_number || sched_state != SCHED_IDLE)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d beats queued, %0d of %0d descriptors", beat_queue.size(), expected_number,
                     next_number));
    end
  endtask

  task automatic check_all_written(input string what);
    for (int number = 0; number < next_number; number++) begin
      checks++;
      if (written_count[number] != expected_count[number]) begin
        fail($sformatf("%s: CTU %0d wrote %0d of %0d words", what, number, written_count[number],
                       expected_count[number]));
      end
    end
  endtask

  initial begin
    int count_before;

    $display("tb_kpse_analysis: start");

    // Check the reference against hand values
    fill_block(0, 0, 1);
    fill_block(1, 0, 3);
    fill_block(2, 0, 4);
    fill_block(3, 0, 5);
    checks++;
    if (block_word(0, 0) !== {54'd0, 16'd0, 16'd0, 26'd66977856, 16'd65472} ||
        block_word(1, 0) !== {54'd0, 16'd0, 16'd57288, 26'd33488928, 16'd32736} ||
        block_word(2, 0) !== {54'd0, 16'd57288, 16'd0, 26'd33488928, 16'd32736} ||
        block_word(3, 0) !== {54'd0, 16'd57288, 16'd57288, 26'd33488928, 16'd32736}) begin
      fail("reference statistics disagree with hand values");
    end

    // Phase 1: no image for a while, then good CTUs streamed back to back
    $display("tb_kpse_analysis: good CTUs streamed, fast release");
    release_delay = 4;
    bubble_percent = 0;
    streaming = 1'b1;
    start_phase(6, 300);
    for (int i = 0; i < 4; i++) begin
      queue_ctu(BEATS - 1, 1'b1);
    end
    wait_drained(20000);
    check_all_written("streamed");
    checks++;
    if (error_seen !== 1'b0) begin
      fail("error_seen set without an error");
    end

    // Phase 2: slow release, so that the stream waits for a bank
    $display("tb_kpse_analysis: slow release");
    release_delay = 3000;
    streaming = 1'b0;
    start_phase(4, 10);
    for (int i = 0; i < 4; i++) begin
      queue_ctu(BEATS - 1, 1'b0);
    end
    wait_drained(40000);
    check_all_written("slow release");

    // Phase 3: random bubbles and misplaced src_tlast
    $display("tb_kpse_analysis: misplaced src_tlast");
    release_delay = 20;
    bubble_percent = 20;
    start_phase(4, 10);
    queue_ctu(BEATS - 1, 1'b1);
    queue_ctu(700, 1'b1);
    queue_ctu(BEATS - 1, 1'b1);
    queue_ctu(-1, 1'b1);
    queue_ctu(BEATS - 1, 1'b1);
    queue_ctu(0, 1'b0);
    queue_ctu(0, 1'b0);
    queue_ctu(5, 1'b0);
    queue_ctu(BEATS - 1, 1'b1);
    queue_ctu(1500, 1'b0);
    queue_ctu(BEATS - 1, 1'b1);
    wait_drained(60000);
    check_all_written("misplaced src_tlast");
    checks++;
    if (error_descriptors != 6) begin
      fail($sformatf("%0d error descriptors, expected 6", error_descriptors));
    end
    checks++;
    if (error_seen !== 1'b1) begin
      fail("error_seen not set after errors");
    end

    // Phase 4: misplaced src_tlast with a slow release, streaming
    $display("tb_kpse_analysis: misplaced src_tlast while the next bank is held");
    release_delay = 2500;
    bubble_percent = 0;
    error_descriptors = 0;
    start_phase(4, 10);
    checks++;
    if (error_seen !== 1'b0) begin
      fail("error_seen survives rst");
    end
    queue_ctu(BEATS - 1, 1'b0);
    queue_ctu(300, 1'b0);
    queue_ctu(BEATS - 1, 1'b0);
    queue_ctu(BEATS - 1, 1'b0);
    wait_drained(60000);
    check_all_written("misplaced src_tlast, slow release");

    // Phase 5: HOLD at a CTU boundary
    $display("tb_kpse_analysis: HOLD at a CTU boundary");
    release_delay = 4;
    streaming = 1'b1;
    start_phase(4, 10);
    queue_ctu(BEATS - 1, 1'b0);
    queue_ctu(BEATS - 1, 1'b0);
    wait (accepted_beats > 0);
    count_before = accepted_beats;
    wait (accepted_beats >= count_before + 1000);
    @(negedge clk);
    hold_bit = 1'b1;
    hold_set_time = $time;
    repeat (3000) @(posedge clk);
    checks++;
    if (accepted_beats != count_before + BEATS) begin
      fail($sformatf("HOLD: %0d beats taken, expected the first CTU whole", accepted_beats - count_before));
    end
    @(negedge clk);
    hold_bit = 1'b0;
    wait_drained(20000);
    check_all_written("HOLD");

    // Phase 6: rst in mid-CTU, then a clean restart
    $display("tb_kpse_analysis: rst in mid-CTU");
    release_delay = 4;
    bubble_percent = 0;
    streaming = 1'b0;
    start_phase(4, 10);
    queue_ctu(BEATS - 1, 1'b0);
    queue_ctu(100, 1'b0);
    queue_ctu(BEATS - 1, 1'b0);
    count_before = accepted_beats;
    wait (accepted_beats >= count_before + BEATS + 101 + 900);
    start_phase(10, 20);
    checks++;
    if (error_seen !== 1'b0) begin
      fail("error_seen survives rst in mid-CTU");
    end
    queue_ctu(BEATS - 1, 1'b1);
    queue_ctu(BEATS - 1, 1'b1);
    wait_drained(20000);
    check_all_written("after rst");

    // The checker must reject a wrong statistic
    $display("tb_kpse_analysis: a wrong expected statistic must be rejected");
    checks++;
    if (check_word("deliberately wrong SUM", expected_word[0], expected_word[0] + 128'd1)) begin
      fail("checker accepted a wrong statistic");
    end else begin
      $display("tb_kpse_analysis: wrong statistic rejected, as it must be");
    end

    $display("tb_kpse_analysis: %0d descriptors, %0d words read back, %0d checks, %0d errors", descriptors,
             words_read, checks, errors);
    if (errors == 0 && checks > 0 && descriptors > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("tb_kpse_analysis: time limit");
    $display("FAIL");
    $finish;
  end

endmodule
