`timescale 1ns/1ps

module reset_x_tb;

  localparam real NET_PERIOD = 12.8;
  localparam real VID_PERIOD = 13.468;
  localparam real STILL_TIME = 20.0;         // ns with both resets asserted and no clock running
  localparam real SETTLE = 0.001;            // lets every delta of a change settle before a check
  localparam integer RESET_CYCLES = 8;
  localparam integer VIDEO_LAG = 5;          // clk_vid cycles from the net release to the video release
  localparam integer RUN_CYCLES = 400;
  localparam integer SIDE_CYCLES = 100;      // clk_vid cycles after a reset of one side alone
  localparam integer RELEASE_EDGE = 2;       // two-flop reset synchronizer
  localparam integer READY_EDGE = 3;         // then the rx_ready register
  localparam integer MAX_REPORTS = 8;

  // CLOCKS
  reg clocks_on = 1'b0;
  reg clk_net = 1'b0;
  reg clk_vid = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(NET_PERIOD / 2.0) clk_net = ~clk_net;
  end

  initial begin
    wait (clocks_on);
    forever #(VID_PERIOD / 2.0) clk_vid = ~clk_vid;
  end

  // DUT
  reg          rst_net_n = 1'b0;
  reg          rst_vid_n = 1'b0;
  wire         rx_ready;
  wire [19:0]  sdi0_word;
  wire [19:0]  sdi1_word;
  wire [19:0]  sdi2_word;
  wire [19:0]  sdi3_word;
  wire [31:0]  st_data;
  wire         st_valid;
  wire         st_last;
  wire [7:0]   scan_out;

  sdigw dut (
    .clk_net        (clk_net),
    .rst_net_n      (rst_net_n),
    .rx_data        (128'd0),
    .rx_valid       (1'b0),
    .rx_sop         (1'b0),
    .rx_eop         (1'b0),
    .rx_empty       (4'd0),
    .rx_error       (1'b0),
    .rx_ready       (rx_ready),
    .clk_vid        (clk_vid),
    .rst_vid_n      (rst_vid_n),
    .sdi0_word      (sdi0_word),
    .sdi1_word      (sdi1_word),
    .sdi2_word      (sdi2_word),
    .sdi3_word      (sdi3_word),
    .ref_frame_sync (1'b0),
    .ref_media_time (32'd0),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_last        (st_last),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // RESET SEQUENCE
  // The outputs are first checked with both resets asserted and the clocks stopped, because the reset must
  // clear them without a clock edge. Each later assertion falls 3 to 4 ns after a falling edge of its own
  // clock, so that no sample meets the 2 ns unit delay of the reset path. Each release falls on a falling edge
  // of its own clock so that the synchronizer count is exact.
  reg checking = 1'b0;
  reg running = 1'b1;

  initial begin
    #(STILL_TIME);
    checking = 1'b1;
    check_control;
    check_links;
    clocks_on = 1'b1;

    repeat (RESET_CYCLES) @(negedge clk_vid);
    @(negedge clk_net);
    rst_net_n = 1'b1;
    repeat (VIDEO_LAG) @(negedge clk_vid);
    rst_vid_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_vid);

    @(negedge clk_net);
    #3.3;
    rst_net_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_net);
    rst_net_n = 1'b1;
    repeat (SIDE_CYCLES) @(negedge clk_vid);

    #4.1;
    rst_vid_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_vid);
    rst_vid_n = 1'b1;
    repeat (SIDE_CYCLES) @(negedge clk_vid);
    running = 1'b0;
  end

  // EDGE COUNT
  integer net_edges = 0;     // clk_net rising edges since the net release

  always @(posedge clk_net)
    if (rst_net_n)
      net_edges = net_edges + 1;
    else
      net_edges = 0;

  // CONTROL OUTPUTS
  // rx_ready, st_valid and st_last are never X or Z. They are 0 while rst_net_n is low, and rx_ready is 1 from
  // the first clk_net edge after the synchronizer releases. No packet is sent, so st_valid and st_last stay 0.
  integer control_samples = 0;
  integer control_unknown = 0;
  integer control_wrong = 0;
  integer control_changes = 0;
  reg expected_ready;

  task check_control;
    begin
      expected_ready = rst_net_n && net_edges >= READY_EDGE;
      if (^{rx_ready, st_valid, st_last} === 1'bx) begin
        control_unknown = control_unknown + 1;
        if (control_unknown + control_wrong <= MAX_REPORTS)
          $display("%0.3f ns: control unknown, rx_ready %b st_valid %b st_last %b", $realtime, rx_ready,
                   st_valid, st_last);
      end
      else if (rx_ready !== expected_ready || st_valid !== 1'b0 || st_last !== 1'b0) begin
        control_wrong = control_wrong + 1;
        if (control_unknown + control_wrong <= MAX_REPORTS)
          $display("%0.3f ns: control wrong, rx_ready %b (expected %b) st_valid %b st_last %b", $realtime,
                   rx_ready, expected_ready, st_valid, st_last);
      end
    end
  endtask

  always @(negedge clk_net) begin
    control_samples = control_samples + 1;
    check_control;
  end

  // An unknown that comes and goes between two samples is caught here.
  always @(rx_ready or st_valid or st_last)
    if (checking) begin
      #(SETTLE);
      control_changes = control_changes + 1;
      check_control;
    end

  // STATUS DATA
  // st_data is never X or Z from the clk_net edge on which the synchronizer releases the net reset.
  integer status_samples = 0;
  integer status_unknown = 0;
  integer status_changes = 0;

  task check_status;
    if (rst_net_n && net_edges >= RELEASE_EDGE && ^st_data === 1'bx) begin
      status_unknown = status_unknown + 1;
      if (status_unknown <= MAX_REPORTS)
        $display("%0.3f ns: st_data unknown, %h", $realtime, st_data);
    end
  endtask

  always @(negedge clk_net)
    if (rst_net_n && net_edges >= RELEASE_EDGE) begin
      status_samples = status_samples + 1;
      check_status;
    end

  always @(st_data)
    if (checking) begin
      #(SETTLE);
      status_changes = status_changes + 1;
      check_status;
    end

  // LINK WORDS
  // sdi0_word to sdi3_word are 0 in reset and stay 0 after it until the first ref_frame_sync. No sync is sent,
  // so every sample is 0, which also rules out X and Z.
  integer link_samples = 0;
  integer link_unknown = 0;
  integer link_wrong = 0;
  integer link_changes = 0;

  task check_links;
    if (^{sdi0_word, sdi1_word, sdi2_word, sdi3_word} === 1'bx) begin
      link_unknown = link_unknown + 1;
      if (link_unknown + link_wrong <= MAX_REPORTS)
        $display("%0.3f ns: link word unknown, %h %h %h %h", $realtime, sdi0_word, sdi1_word, sdi2_word,
                 sdi3_word);
    end
    else if ({sdi0_word, sdi1_word, sdi2_word, sdi3_word} !== 80'd0) begin
      link_wrong = link_wrong + 1;
      if (link_unknown + link_wrong <= MAX_REPORTS)
        $display("%0.3f ns: link word not 0, %h %h %h %h", $realtime, sdi0_word, sdi1_word, sdi2_word,
                 sdi3_word);
    end
  endtask

  always @(negedge clk_vid) begin
    link_samples = link_samples + 1;
    check_links;
  end

  always @(sdi0_word or sdi1_word or sdi2_word or sdi3_word)
    if (checking) begin
      #(SETTLE);
      link_changes = link_changes + 1;
      check_links;
    end

  // VERDICT
  integer failures = 0;

  initial begin
    wait (!running);

    if (control_unknown == 0 && control_wrong == 0)
      $display("PASS control: known, 0 in net reset, rx_ready 1 from release edge %0d (%0d samples, %0d changes)",
               READY_EDGE, control_samples + 1, control_changes);
    else begin
      $display("FAIL control: %0d unknown, %0d wrong (%0d samples, %0d changes)", control_unknown, control_wrong,
               control_samples + 1, control_changes);
      failures = failures + 1;
    end

    if (status_unknown == 0)
      $display("PASS status data: st_data known from edge %0d after the net release (%0d samples, %0d changes)",
               RELEASE_EDGE, status_samples, status_changes);
    else begin
      $display("FAIL status data: %0d unknown (%0d samples, %0d changes)", status_unknown, status_samples,
               status_changes);
      failures = failures + 1;
    end

    if (link_unknown == 0 && link_wrong == 0)
      $display("PASS link words: sdi0_word to sdi3_word 0 throughout, no sync sent (%0d samples, %0d changes)",
               link_samples + 1, link_changes);
    else begin
      $display("FAIL link words: %0d unknown, %0d not 0 (%0d samples, %0d changes)", link_unknown, link_wrong,
               link_samples + 1, link_changes);
      failures = failures + 1;
    end

    if (failures != 0)
      $fatal(1, "%0d output groups failed", failures);
    $finish;
  end

endmodule
