`timescale 1ns/1ps

module sdigw_tb;

  // CLOCKS
  localparam real VID_PERIOD = 13.468;
  localparam real SCAN_PERIOD = 40.0;
  localparam int HISTORY = 8192;
  localparam int MAX_ERRORS = 100;
  localparam int SYNC_TO_PINS = 23;     // clk_vid edges from the sync's capture to the genlock sample at the pins
  localparam logic [19:0] BLACK_WORD = 20'h10200;
  localparam int FIRST_ACTIVE_LINE = 42;
  localparam int LAST_ACTIVE_LINE = 1121;
  localparam int FRAME_LINES = 1125;
  localparam int ACTIVE_SAMPLES = 1920;
  localparam int PRE_ROLL = 3;          // clk_vid cycles before cycle 0, with the video reset released

  real net_period;
  logic clk_net = 1'b0;
  logic clk_vid = 1'b0;
  logic scan_clk;
  logic scan_free = 1'b0;
  logic scan_pulse = 1'b0;
  logic scan_mode = 1'b0;
  bit scan_window = 1'b0;
  longint scan_net_end = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", net_period))
      net_period = 12.8;
    #(PRE_ROLL * VID_PERIOD);
    forever #(net_period / 2.0) clk_net = ~clk_net;
  end

  initial forever #(VID_PERIOD / 2.0) clk_vid = ~clk_vid;
  initial forever #(SCAN_PERIOD / 2.0) scan_free = ~scan_free;
  assign scan_clk = scan_window ? scan_pulse : scan_free;

  // DUT
  logic         rst_net_n = 1'b0;

  // The divided clocks stop while the video reset is held, so their domains are cleared only by the falling
  // edge of vid_release_n. From a random start that signal may already be low, and a reset held from time 0
  // would then leave those flops as they started. The video reset is therefore released for PRE_ROLL cycles
  // and asserted at cycle 0, and clk_net starts as late, so that the clocks keep the case files' phase.
  logic         rst_vid_n = 1'b1;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [3:0]   rx_empty = '0;
  logic         rx_error = 1'b0;
  logic         rx_ready;
  logic [19:0]  sdi0_word;
  logic [19:0]  sdi1_word;
  logic [19:0]  sdi2_word;
  logic [19:0]  sdi3_word;
  logic         ref_frame_sync = 1'b0;
  logic [31:0]  ref_media_time = '0;
  logic [31:0]  st_data;
  logic         st_valid;
  logic         st_last;
  logic [7:0]   scan_out;

  sdigw dut (
    .clk_net        (clk_net),
    .rst_net_n      (rst_net_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_empty       (rx_empty),
    .rx_error       (rx_error),
    .rx_ready       (rx_ready),
    .clk_vid        (clk_vid),
    .rst_vid_n      (rst_vid_n),
    .sdi0_word      (sdi0_word),
    .sdi1_word      (sdi1_word),
    .sdi2_word      (sdi2_word),
    .sdi3_word      (sdi3_word),
    .ref_frame_sync (ref_frame_sync),
    .ref_media_time (ref_media_time),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_last        (st_last),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // EDGE COUNTS
  // Stimulus is driven and outputs are sampled on falling edges, so that rising edge n of a clock samples
  // what was driven at the falling edge before it, and the word sampled after rising edge n is word n.
  longint net_edge = -1;
  longint vid_edge = -1 - PRE_ROLL;

  always @(posedge clk_net) net_edge <= net_edge + 1;
  always @(posedge clk_vid) vid_edge <= vid_edge + 1;

  // ERRORS
  int errors = 0;
  string test;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%t ERROR %s", $realtime, message);
    if (errors == MAX_ERRORS)
      $display("further errors are counted but not printed");
  endfunction

  function automatic string case_file(string leaf);
    return {"tests/cases/", test, "/", leaf};
  endfunction

  // CASE FILES
  typedef struct {
    longint cycle;
    int flags;
    int late_by;
    int first;
    int count;
  } packet_t;

  typedef struct {
    logic [127:0] data;
    bit sop;
    bit eop;
    logic [3:0] empty;
    bit error;
    int gap;
  } beat_t;

  typedef struct {
    longint cycle;
    longint length;
  } reset_t;

  typedef struct {
    longint cycle;
    logic [31:0] media_time;
  } sync_t;

  typedef struct {
    int index;
    longint sync_cycle;
    int line;
    int cycle;
    int trs;
    bit after_reset;
    longint words;
    int measure_first;
    int measure_last;
    int first_entry;
    int entries;
  } segment_t;

  typedef struct {
    int count;
    logic [7:0] mask;            // bits 3:0 check a link, bits 7:4 allow black on it too
    logic [19:0] word [4];
  } entry_t;

  packet_t packet_list[$];
  beat_t beat_list[$];
  reset_t net_resets[$];
  reset_t vid_resets[$];
  reset_t scan_tests[$];
  sync_t syncs[$];
  segment_t segments[$];
  entry_t entries[$];
  int reply_sizes[$];
  logic [31:0] reply_words[$][4];
  bit reply_ranges[$];         // the word lies in allowed[0] to allowed[1]
  longint net_end;
  longint vid_end;

  function automatic bit data_line(string text);
    return text.len() > 1 && text[0] != "#";
  endfunction

  task automatic read_net();
    int fd;
    string text;
    longint cycle;
    int flags, late_by, count, length, sop, eop, empty, error, gap;
    logic [127:0] data;
    fd = $fopen(case_file("net.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("net.txt")});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (!data_line(text))
        continue;
      if (text[0] == "P") begin
        void'($sscanf(text, "P %d %d %d %d", cycle, flags, late_by, count));
        packet_list.push_back('{cycle, flags, late_by, beat_list.size(), count});
      end else if (text[0] == "B") begin
        void'($sscanf(text, "B %h %d %d %d %d %d", data, sop, eop, empty, error, gap));
        beat_list.push_back('{data, sop[0], eop[0], empty[3:0], error[0], gap});
      end else if (text[0] == "R") begin
        void'($sscanf(text, "R %d %d", cycle, length));
        net_resets.push_back('{cycle, longint'(length)});
      end else if (text[0] == "E") begin
        void'($sscanf(text, "E %d", net_end));
      end else begin
        fail({"unread line in net.txt: ", text});
      end
    end
    $fclose(fd);
  endtask

  task automatic read_video();
    int fd;
    string text;
    longint cycle;
    int length;
    logic [31:0] media_time;
    fd = $fopen(case_file("video.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("video.txt")});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (!data_line(text))
        continue;
      if (text[0] == "S") begin
        void'($sscanf(text, "S %d %h", cycle, media_time));
        syncs.push_back('{cycle, media_time});
      end else if (text[0] == "R") begin
        void'($sscanf(text, "R %d %d", cycle, length));
        vid_resets.push_back('{cycle, longint'(length)});
      end else if (text[0] == "T") begin
        void'($sscanf(text, "T %d %d", cycle, length));
        vid_resets.push_back('{cycle, longint'(length)});
        scan_tests.push_back('{cycle, longint'(length)});
      end else if (text[0] == "E") begin
        void'($sscanf(text, "E %d", vid_end));
      end else begin
        fail({"unread line in video.txt: ", text});
      end
    end
    $fclose(fd);
  endtask

  task automatic read_replies();
    int fd;
    string text;
    int count;
    logic [31:0] allowed [4];
    fd = $fopen(case_file("reply.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("reply.txt")});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (!data_line(text))
        continue;
      if (text[0] == "Y") begin
        void'($sscanf(text, "Y %d", count));
        reply_sizes.push_back(count);
      end else if (text[0] == "W") begin
        void'($sscanf(text, "W %h %h %h %h", allowed[0], allowed[1], allowed[2], allowed[3]));
        reply_words.push_back(allowed);
        reply_ranges.push_back(1'b0);
      end else if (text[0] == "R") begin
        void'($sscanf(text, "R %h %h", allowed[0], allowed[1]));
        allowed[2] = allowed[1];
        allowed[3] = allowed[1];
        reply_words.push_back(allowed);
        reply_ranges.push_back(1'b1);
      end else begin
        fail({"unread line in reply.txt: ", text});
      end
    end
    $fclose(fd);
  endtask

  task automatic read_sdi();
    int fd;
    string text;
    int index, line, cycle, trs, after_reset, first, last, count, mask;
    longint sync_cycle, words;
    logic [19:0] word [4];
    fd = $fopen(case_file("sdi.txt"), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_file("sdi.txt")});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (!data_line(text))
        continue;
      if (text[0] == "G") begin
        void'($sscanf(text, "G %d %d %d %d %d %d %d %d %d", index, sync_cycle, line, cycle, trs, after_reset,
                      words, first, last));
        segments.push_back('{index, sync_cycle, line, cycle, trs, after_reset[0], words, first, last,
                             entries.size(), 0});
      end else if (text[0] == "C") begin
        void'($sscanf(text, "C %d", count));
        segments[segments.size() - 1].entries = count;
      end else if (text[0] == "E") begin
        break;
      end else begin
        if ($sscanf(text, "%h %h %h %h %h %h", count, mask, word[0], word[1], word[2], word[3]) != 6)
          fail({"unread line in sdi.txt: ", text});
        entries.push_back('{count, mask[7:0], word});
      end
    end
    $fclose(fd);
  endtask

  // NET SIDE: MAC AND RESETS
  bit ready_seen [8] = '{default: 1'b0};
  int packet_index = 0;
  int beat_index = 0;
  int gap_left = 0;
  bit sending = 1'b0;
  longint offered_cycles = 0;
  longint accepted_beats = 0;
  bit net_done = 1'b0;
  longint ready_deadline = -1;
  longint ready_release = -1;
  longint ready_low_cycles = 0;

  function automatic bit in_reset(reset_t list[$], longint cycle);
    foreach (list[i])
      if (cycle >= list[i].cycle && cycle < list[i].cycle + list[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_idle();
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_empty = '0;
    rx_error = 1'b0;
  endtask

  task automatic net_step(longint next);
    packet_t packet;
    beat_t beat;
    bit allowed;
    bit start;

    // resets
    if (!scan_window)
      rst_net_n = !in_reset(net_resets, next);
    foreach (net_resets[i])
      if (next == net_resets[i].cycle + net_resets[i].length) begin
        ready_deadline = next + 5;
        ready_release = next;
      end

    // reset behaviour of the outputs
    if (next >= 2 && in_reset(net_resets, next - 1) && in_reset(net_resets, next - 2)) begin
      if (rx_ready !== 1'b0)
        fail("rx_ready is not 0 during the net reset");
      if (st_valid !== 1'b0 || st_last !== 1'b0)
        fail("st_valid or st_last is not 0 during the net reset");
    end

    // MAC
    ready_seen[next % 8] = rx_ready;
    if (rx_ready === 1'b0 && !in_reset(net_resets, next) && ready_release < 0 && next > 0)
      ready_low_cycles++;
    if (ready_release >= 0 && rx_ready === 1'b1) begin
      $display("%t rx_ready is seen at edge %0d, %0d cycles after the net reset release", $realtime, next,
               next - ready_release);
      ready_release = -1;
      ready_deadline = -1;
    end
    if (ready_deadline >= 0 && next == ready_deadline) begin
      fail($sformatf("rx_ready did not rise within 4 cycles of the net reset release at cycle %0d",
                     ready_release));
      ready_deadline = -1;
      ready_release = -1;
    end
    allowed = next >= 2 && ready_seen[(next - 2) % 8];
    drive_idle();
    if (!sending && packet_index < packet_list.size()) begin
      packet = packet_list[packet_index];
      start = 1'b0;
      if (next >= packet.cycle) begin
        if (packet.flags & 4)
          start = 1'b1;
        else if (packet.flags & 2)
          start = next >= 2 && !ready_seen[(next - 2) % 8];
        else
          start = allowed;
      end
      if (packet.flags == 0 && next >= packet.cycle && next - packet.cycle > packet.late_by && !start) begin
        fail($sformatf("packet %0d held back by rx_ready beyond cycle %0d", packet_index,
                       packet.cycle + packet.late_by));
        packet_list[packet_index].late_by = 1 << 30;
      end
      if (packet.flags == 0 && next >= packet.cycle && !start)
        offered_cycles++;
      if (start && packet.flags == 0 && next - packet.cycle > packet.late_by
          && packet_list[packet_index].late_by < (1 << 30))
        fail($sformatf("packet %0d starts at cycle %0d, %0d cycles after its own", packet_index, next,
                       next - packet.cycle));
      if (start) begin
        sending = 1'b1;
        beat_index = packet.first;
        gap_left = beat_list[beat_index].gap;
      end
    end
    if (sending) begin
      packet = packet_list[packet_index];
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        beat = beat_list[beat_index];
        rx_valid = 1'b1;
        rx_data = beat.data;
        rx_sop = beat.sop;
        rx_eop = beat.eop;
        rx_empty = beat.empty;
        rx_error = beat.error;
        if (packet.flags == 0) begin
          offered_cycles++;
          accepted_beats++;
        end
        beat_index++;
        if (beat_index == packet.first + packet.count) begin
          sending = 1'b0;
          packet_index++;
        end else begin
          gap_left = beat_list[beat_index].gap;
        end
      end
    end
    if (!sending && packet_index == packet_list.size() && next >= net_end)
      net_done = 1'b1;
  endtask

  // STATUS STREAM
  int reply_index = 0;
  int reply_word = 0;
  int reply_base = 0;
  logic [31:0] st_held = '0;

  // Between words st_data keeps the last word sent. A net reset may change it, so it is taken afresh there.
  task automatic status_step(longint cycle);
    logic [31:0] allowed [4];
    int size;
    int position;
    if (in_reset(net_resets, cycle) || (cycle >= 1 && in_reset(net_resets, cycle - 1)) || scan_window
        || cycle <= scan_net_end) begin
      st_held = st_data;
      return;
    end
    if (st_valid !== 1'b1) begin
      if (st_data !== st_held)
        fail($sformatf("st_data changes to %08h between words, the last word sent was %08h", st_data, st_held));
      st_held = st_data;
      return;
    end
    st_held = st_data;
    if (reply_index >= reply_sizes.size()) begin
      fail($sformatf("status word %08h with no reply expected", st_data));
      return;
    end
    size = reply_sizes[reply_index];

    // A word with st_last is checked against the status word, so that a short reply does not shift the rest.
    position = st_last === 1'b1 ? size - 1 : reply_word;
    if (st_last === 1'b1 && reply_word != size - 1)
      fail($sformatf("reply %0d ends after %0d words, expected %0d", reply_index, reply_word + 1, size));
    if (st_last !== 1'b1 && reply_word >= size - 1) begin
      fail($sformatf("reply %0d has more than %0d words: %08h", reply_index, size, st_data));
      reply_word++;
      return;
    end
    allowed = reply_words[reply_base + position];
    if (reply_ranges[reply_base + position]) begin
      if ($isunknown(st_data) || st_data < allowed[0] || st_data > allowed[1])
        fail($sformatf("reply %0d word %0d is %08h, expected %08h to %08h", reply_index, position, st_data,
                       allowed[0], allowed[1]));
    end else if (st_data !== allowed[0] && st_data !== allowed[1] && st_data !== allowed[2]
                 && st_data !== allowed[3]) begin
      fail($sformatf("reply %0d word %0d is %08h, expected %08h (or %08h %08h %08h)", reply_index, position,
                     st_data, allowed[0], allowed[1], allowed[2], allowed[3]));
    end
    reply_word++;
    if (st_last === 1'b1) begin
      reply_base += size;
      reply_index++;
      reply_word = 0;
    end
  endtask

  // SCAN TEST
  // Capture with scan_en at 0, every root on scan_clk and each reset pin acting directly. A video reset is
  // pulsed while the video side sees the settings request, then a net reset one edge later, so the settings
  // must be sent again once both sides run. The mode changes while scan_clk and clk_vid are low, so no video
  // clock gains an edge there.
  localparam int SCAN_REQUEST_EDGES = 5;  // scan_clk edges from a video reset to the request seen
  localparam int SCAN_SETTLE_EDGES = 30;

  task automatic scan_edges(int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2.0) scan_pulse = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_pulse = 1'b0;
    end
  endtask

  task automatic reset_pulse(bit video);
    if (video)
      rst_vid_n = 1'b0;
    else
      rst_net_n = 1'b0;
    #(SCAN_PERIOD / 2.0);
    rst_vid_n = 1'b1;
    rst_net_n = 1'b1;
  endtask

  task automatic scan_test(reset_t window);
    #1 scan_mode = 1'b1;
    reset_pulse(1'b1);
    scan_edges(SCAN_REQUEST_EDGES);
    reset_pulse(1'b1);
    scan_edges(1);
    reset_pulse(1'b0);
    scan_edges(SCAN_SETTLE_EDGES);
    while (vid_edge + 1 < window.cycle + window.length + 2)
      @(negedge clk_vid);
    if (vid_edge + 1 != window.cycle + window.length + 2)
      fail($sformatf("scan test at cycle %0d overruns its %0d cycles", window.cycle, window.length));
    scan_mode = 1'b0;
    #1 scan_window = 1'b0;
    scan_net_end = net_edge + 1;
  endtask

  // VIDEO SIDE: REFERENCE AND RESETS
  int sync_index = 0;

  task automatic video_step(longint next);
    foreach (scan_tests[i])
      if (next == scan_tests[i].cycle) begin
        reset_t window = scan_tests[i];
        scan_window = 1'b1;
        fork
          scan_test(window);
        join_none
      end
    if (!scan_window)
      rst_vid_n = !in_reset(vid_resets, next);
    ref_frame_sync = 1'b0;
    while (sync_index < syncs.size() && syncs[sync_index].cycle < next)
      sync_index++;
    if (sync_index < syncs.size() && syncs[sync_index].cycle == next) begin
      ref_frame_sync = 1'b1;
      ref_media_time = syncs[sync_index].media_time;
    end
  endtask

  // SDI LINKS
  // Each segment is compared from its load point, found K clk_vid cycles after its sync. K is measured
  // from the first timing reference after a video reset and must then stay the same.
  typedef enum {ZERO, COMPARE} phase_t;

  logic [19:0] history [4][HISTORY];
  phase_t phase = ZERO;
  int segment_index = 0;
  longint latency = -1;
  longint zero_from = 0;
  longint first_nonzero = -1;
  longint compare_start = 0;
  longint compare_end = 0;
  int entry = 0;
  int entry_used = 0;
  longint compared = 0;
  longint active_positions = 0;
  longint delivered_pixels = 0;
  longint trs_found = 0;
  longint active_words = 0;
  longint reserved_words = 0;

  function automatic longint next_boundary(int index, longint start);
    // Last word of segment index before the next segment or video reset takes over.
    // At a jump the word delay changes with the first word of the new raster, and up to 3 words before it
    // may be repeated or dropped.
    longint boundary = start + segments[index].words - 1;
    if (index + 1 < segments.size() && !segments[index + 1].after_reset)
      if (segments[index + 1].sync_cycle + latency - 4 < boundary)
        boundary = segments[index + 1].sync_cycle + latency - 4;
    foreach (vid_resets[i])
      if (vid_resets[i].cycle > segments[index].sync_cycle && vid_resets[i].cycle - 2 < boundary)
        boundary = vid_resets[i].cycle - 2;
    return boundary;
  endfunction

  // RESERVED CODES
  // No stream row, black row or framer word puts 000-003 or 3FC-3FF into active video, and the SRAM model
  // starts at all ones. A reserved code there is a row played from a slot that was never cleared, so it is
  // checked on every link whatever the expected word's mask.
  function automatic bit reserved(logic [9:0] sample);
    return sample <= 10'h003 || sample >= 10'h3FC;
  endfunction

  task automatic check_active(longint cycle, int line, int sample, logic [19:0] word [4]);
    if (line < FIRST_ACTIVE_LINE || line > LAST_ACTIVE_LINE || sample >= ACTIVE_SAMPLES)
      return;
    active_words++;
    for (int link = 0; link < 4; link++)
      if (reserved(word[link][19:10]) || reserved(word[link][9:0])) begin
        reserved_words++;
        fail($sformatf("link %0d line %0d sample %0d is %05h, a reserved code in active video (cycle %0d)",
                       link + 1, line, sample, word[link], cycle));
      end
  endtask

  task automatic compare_word(longint cycle, logic [19:0] word [4]);
    segment_t segment = segments[segment_index];
    entry_t expected;
    longint position;
    int line;
    int sample;
    if (entry >= segment.entries) begin
      fail($sformatf("segment %0d word %0d has no expected word", segment.index, cycle - compare_start));
      return;
    end
    expected = entries[segment.first_entry + entry];
    for (int link = 0; link < 4; link++)
      if (expected.mask[link] && word[link] !== expected.word[link]
          && !(expected.mask[4 + link] && word[link] === BLACK_WORD))
        fail($sformatf("segment %0d word %0d link %0d is %05h, expected %05h%s", segment.index,
                       cycle - compare_start, link + 1, word[link], expected.word[link],
                       expected.mask[4 + link] ? " or black" : ""));
    position = longint'(segment.cycle) * 4 + (cycle - compare_start);
    line = (segment.line - 1 + int'(position / 2200)) % FRAME_LINES + 1;
    sample = int'(position % 2200);
    check_active(cycle, line, sample, word);
    if (segment.measure_last > 0 && sample < 1920 && line >= segment.measure_first
        && line <= segment.measure_last) begin
      active_positions++;
      for (int link = 0; link < 4; link++)
        if (expected.mask[link] && word[link] === expected.word[link] && word[link] != BLACK_WORD)
          delivered_pixels++;
    end
    compared++;
    entry_used++;
    if (entry_used == expected.count) begin
      entry++;
      entry_used = 0;
    end
  endtask

  task automatic begin_segment(longint start);
    compare_start = start;
    compare_end = next_boundary(segment_index, start);
    entry = 0;
    entry_used = 0;
    phase = COMPARE;
  endtask

  task automatic end_segment(longint cycle);
    segment_index++;
    phase = ZERO;
    zero_from = cycle + 3;
    first_nonzero = -1;
    if (segment_index < segments.size() && !segments[segment_index].after_reset) begin
      if (latency < 0)
        fail("segment after a jump with no measured latency");
      else
        begin_segment(segments[segment_index].sync_cycle + latency);
    end
  endtask

  task automatic sdi_step(longint cycle);
    logic [19:0] word [4];
    segment_t segment;
    longint found;
    longint measured;
    word[0] = sdi0_word;
    word[1] = sdi1_word;
    word[2] = sdi2_word;
    word[3] = sdi3_word;
    for (int link = 0; link < 4; link++)
      history[link][cycle % HISTORY] = word[link];

    if (phase == COMPARE && cycle >= compare_start) begin
      if (cycle <= compare_end)
        compare_word(cycle, word);
      if (cycle >= compare_end)
        end_segment(cycle);
      return;
    end
    if (phase == COMPARE)
      return;

    // between segments the links are 0 after a video reset
    if (cycle >= zero_from && in_reset(vid_resets, cycle - 1) && in_reset(vid_resets, cycle))
      for (int link = 0; link < 4; link++)
        if (word[link] !== 20'h0)
          fail($sformatf("link %0d is %05h during the video reset", link + 1, word[link]));
    if (cycle >= zero_from && first_nonzero < 0 && (word[0] | word[1] | word[2] | word[3]) != 20'h0)
      first_nonzero = cycle;
    if (segment_index >= segments.size())
      return;
    segment = segments[segment_index];
    if (cycle < segment.sync_cycle + 2)
      return;
    if (history[0][(cycle - 2) % HISTORY] == 20'hFFFFF && history[0][(cycle - 1) % HISTORY] == 20'h0
        && word[0] == 20'h0) begin
      found = cycle - 2;
      measured = found - segment.trs - segment.sync_cycle;
      trs_found++;
      $display("%t segment %0d: first timing reference %0d clk_vid cycles after its sync, latency %0d",
               $realtime, segment.index, found - segment.sync_cycle, measured);
      if (latency < 0)
        latency = measured;
      else if (measured != latency)
        fail($sformatf("segment %0d starts %0d clk_vid cycles after its sync, the first started %0d",
                       segment.index, measured, latency));
      if (measured != SYNC_TO_PINS)
        fail($sformatf("segment %0d starts %0d clk_vid cycles after its sync, not %0d", segment.index, measured,
                       SYNC_TO_PINS));
      if (first_nonzero >= 0 && first_nonzero < segment.sync_cycle + measured)
        fail($sformatf("links left 0 at cycle %0d, before segment %0d starts at %0d", first_nonzero,
                       segment.index, segment.sync_cycle + measured));
      begin_segment(segment.sync_cycle + measured);
      if (compare_start + HISTORY <= cycle) begin
        fail("timing reference found too late to compare from the history");
        return;
      end
      for (longint past = compare_start; past <= cycle && phase == COMPARE; past++) begin
        for (int link = 0; link < 4; link++)
          word[link] = history[link][past % HISTORY];
        if (past <= compare_end)
          compare_word(past, word);
        if (past >= compare_end)
          end_segment(past);
      end
    end else if (cycle > segment.sync_cycle + segment.trs + 200) begin
      fail($sformatf("no timing reference within 200 clk_vid cycles of where segment %0d expects it",
                     segment.index));
      segment_index++;
    end
  endtask

  // MAIN
  longint watchdog_ns;

  initial begin
    #1;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    read_net();
    read_video();
    read_replies();
    read_sdi();
    $display("test %s: %0d packets, %0d syncs, %0d replies, %0d segments, clk_net %.3f ns", test,
             packet_list.size(), syncs.size(), reply_sizes.size(), segments.size(), net_period);
    watchdog_ns = longint'(net_end * net_period) + 200000;
  end

  // Outputs are sampled before the stimulus of the same falling edge is driven.
  initial forever begin
    @(negedge clk_net);
    status_step(net_edge);
    net_step(net_edge + 1);
  end

  initial forever begin
    @(negedge clk_vid);
    if (vid_edge >= 0)
      sdi_step(vid_edge);
    video_step(vid_edge + 1);
  end

  initial begin
    wait (net_end > 0);
    wait (net_done && vid_edge >= vid_end);
    repeat (400) @(negedge clk_net);
    finish_run();
  end

  initial begin
    #2;
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not end by %0d ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    longint latency_vid4;
    if (reply_index != reply_sizes.size())
      fail($sformatf("%0d of %0d replies arrived", reply_index, reply_sizes.size()));
    if (reply_word != 0)
      fail("a reply ended early");
    if (segment_index < segments.size() && phase != COMPARE && segments.size() > 0)
      fail($sformatf("%0d of %0d segments were compared", segment_index, segments.size()));
    if (latency >= 0) begin
      latency_vid4 = (latency - 4 + 3) / 4;
      $display("FIGURE playout_latency_clk_vid %0d", latency);
      $display("FIGURE playout_latency_clk_vid4 %0d", latency_vid4);
      if (latency_vid4 > 8)
        fail($sformatf("play-out latency %0d clk_vid4 cycles is over the limit of 8", latency_vid4));
    end
    if (test == "workload") begin
      if (offered_cycles > 0)
        $display("FIGURE ingress_beats_per_kcycle %0d", accepted_beats * 1000 / offered_cycles);
      if (active_positions > 0)
        $display("FIGURE playout_pixels_per_kcycle %0d", delivered_pixels * 4000 / active_positions);
      else
        fail("no active video was measured");
    end
    $display("compared %0d link words, %0d replies, %0d timing references; rx_ready low for %0d cycles outside resets",
             compared, reply_index, trs_found, ready_low_cycles);
    $display("%0d active video words checked for reserved codes, %0d found", active_words, reserved_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
