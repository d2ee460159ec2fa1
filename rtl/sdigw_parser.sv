// Header checks, classification, descriptor and delayed payload of the received packets.
module sdigw_parser (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_empty,
  input  logic         beat_error,

  // registers
  input  logic [15:0]  config_port,
  input  logic [63:0]  filter_control,
  input  logic [127:0] filter_destination_address,
  input  logic [127:0] filter_source_address,
  input  logic [63:0]  filter_destination_port,
  input  logic [1:0]   active_filter,              // filter in force

  // descriptor
  output logic         desc_valid,
  output logic [2:0]   desc_class,
  output logic [1:0]   desc_filter,
  output logic [31:0]  desc_sequence,
  output logic [31:0]  desc_timestamp,
  output logic [31:0]  desc_ssrc,
  output logic [15:0]  desc_length,
  output logic [1:0]   desc_srd_count,
  output logic [35:0]  desc_srd_line,
  output logic [35:0]  desc_srd_offset,
  output logic [47:0]  desc_srd_length,

  // payload
  output logic         pay_valid,
  output logic [127:0] pay_data,
  output logic         pay_first,
  output logic [3:0]   pay_start,
  output logic         pay_last,
  output logic [4:0]   pay_end,
  output logic         pay_error,

  // count events
  output logic         event_packet,
  output logic         event_errored,
  output logic         event_malformed,
  output logic         event_unmatched,
  output logic         event_config,
  output logic [3:0]   event_filter
);

  localparam int FIRST_BYTE = 12;
  localparam int LAST_BYTE = 73;

  localparam logic [2:0] CLASS_ACTIVE = 3'd0;
  localparam logic [2:0] CLASS_STANDBY = 3'd1;
  localparam logic [2:0] CLASS_UNMATCHED = 3'd2;
  localparam logic [2:0] CLASS_CONFIG = 3'd3;
  localparam logic [2:0] CLASS_MALFORMED = 3'd4;

  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    return {sum, carry};
  endfunction

  function automatic logic multiple_of_five(input logic [5:0] value);
    case (value)
      6'd0, 6'd5, 6'd10, 6'd15, 6'd20, 6'd25, 6'd30, 6'd35, 6'd40, 6'd45, 6'd50, 6'd55, 6'd60: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // PACKET FRAMING
  logic packet_open;
  logic [5:0] position;        // one-hot index of the next beat, bit 5 for beat 5 onwards
  logic [12:0] beat_count;     // beats of the open packet so far
  logic vlan_tagged;           // open packet carries an 802.1Q tag
  logic triggered;             // descriptor of the open packet is decided

  logic accept;
  logic stray;
  logic close;
  logic [5:0] current_position;
  logic [12:0] current_count;
  logic tag_seen;
  logic current_tagged;

  assign accept = beat_valid & (beat_sop | packet_open);
  assign stray = beat_valid & ~beat_sop & ~packet_open;
  assign close = beat_valid & beat_sop & packet_open;
  assign current_position = beat_sop ? 6'b000001 : position;
  assign current_count = beat_sop ? 13'd1 : beat_count + {12'd0, ~&beat_count};
  assign tag_seen = beat_data[31:16] == 16'h8100;
  assign current_tagged = current_position[0] ? tag_seen : vlan_tagged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      position <= 6'b000001;
      beat_count <= 13'd0;
      vlan_tagged <= 1'b0;
    end else if (accept) begin
      packet_open <= ~beat_eop;
      position <= {current_position[5] | current_position[4], current_position[3:0], 1'b0};
      beat_count <= current_count;
      vlan_tagged <= current_tagged;
    end
  end

  // HEADER BYTES
  // Bytes are kept at their offsets in an untagged packet. A tag moves every byte from offset
  // 12 on by 4, so each byte has one source lane for each case.
  logic [7:0] header [FIRST_BYTE:LAST_BYTE];

  always_ff @(posedge clk) begin
    for (int offset = FIRST_BYTE; offset <= LAST_BYTE; offset++) begin
      if (accept && !current_tagged && current_position[offset / 16]) begin
        header[offset] <= beat_data[127 - 8 * (offset % 16) -: 8];
      end else if (accept && current_tagged && current_position[(offset + 4) / 16]) begin
        header[offset] <= beat_data[127 - 8 * ((offset + 4) % 16) -: 8];
      end
    end
  end

  // Fields are read along the header: stage 1 reads every byte, stage 3 only bytes 32 onwards,
  // because the next packet's beat k can overwrite bytes 16k to 16k+15 at the earliest k+1
  // cycles after this packet's trigger beat.
  logic [15:0] ethertype;
  logic [15:0] total_length;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [15:0] srd_length [3];
  logic [14:0] srd_row [3];
  logic [14:0] srd_offset [3];
  logic [2:0] srd_continue;

  assign ethertype = {header[12], header[13]};
  assign total_length = {header[16], header[17]};
  assign source_address = {header[26], header[27], header[28], header[29]};
  assign destination_address = {header[30], header[31], header[32], header[33]};
  assign destination_port = {header[36], header[37]};
  assign udp_length = {header[38], header[39]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      srd_length[k] = {header[56 + 6 * k], header[57 + 6 * k]};
      srd_row[k] = {header[58 + 6 * k][6:0], header[59 + 6 * k]};
      srd_offset[k] = {header[60 + 6 * k][6:0], header[61 + 6 * k]};
      srd_continue[k] = header[60 + 6 * k][7];
    end
  end

  // STAGE 1 REGISTERS
  logic s1_valid;
  logic s1_eop;
  logic s1_error;
  logic s1_tagged;
  logic s1_close;
  logic s1_stray;
  logic [3:0] s1_empty;
  logic [4:0] s1_position;
  logic [12:0] s1_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_close <= 1'b0;
      s1_stray <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_close <= close;
      s1_stray <= stray;
    end
  end

  always_ff @(posedge clk) begin
    s1_eop <= beat_eop;
    s1_error <= beat_error;
    s1_tagged <= current_tagged;
    s1_empty <= beat_empty;
    s1_position <= current_position[4:0];
    s1_count <= current_count;
  end

  // TRIGGER
  // The descriptor is decided on the beat that completes the headers: beat 2 for a
  // configuration packet, beat 3 for an untagged packet with one SRD, beat 4 otherwise, or the
  // last beat of a shorter packet.
  logic config_hit;
  logic trigger;

  assign config_hit = destination_port == config_port;
  assign trigger = s1_valid & ~triggered & (s1_eop | s1_position[4] | (s1_position[2] & config_hit) |
                   (s1_position[3] & ~s1_tagged & ~srd_continue[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
    end else if (accept && beat_sop) begin
      triggered <= 1'b0;
    end else if (trigger) begin
      triggered <= 1'b1;
    end
  end

  // STAGE 1 CHECKS
  logic [19:0] checksum_word [10];
  logic [39:0] level1 [3];
  logic [39:0] level2 [2];
  logic [39:0] level3;
  logic [39:0] level4;
  logic [39:0] level5;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      checksum_word[i] = {4'd0, header[14 + 2 * i], header[15 + 2 * i]};
    end
  end

  assign level1[0] = compress(checksum_word[0], checksum_word[1], checksum_word[2]);
  assign level1[1] = compress(checksum_word[3], checksum_word[4], checksum_word[5]);
  assign level1[2] = compress(checksum_word[6], checksum_word[7], checksum_word[8]);
  assign level2[0] = compress(level1[0][39:20], level1[0][19:0], level1[1][39:20]);
  assign level2[1] = compress(level1[1][19:0], level1[2][39:20], level1[2][19:0]);
  assign level3 = compress(level2[0][39:20], level2[0][19:0], level2[1][39:20]);
  assign level4 = compress(level3[39:20], level3[19:0], level2[1][19:0]);
  assign level5 = compress(level4[39:20], level4[19:0], checksum_word[9]);

  logic [1:0] srd_count;
  logic [15:0] second_length;
  logic [15:0] third_length;
  logic [6:0] trailer_size;
  logic [6:0] received;

  assign srd_count = srd_continue[0] ? (srd_continue[1] ? 2'd3 : 2'd2) : 2'd1;
  assign second_length = srd_continue[0] ? srd_length[1] : 16'd0;
  assign third_length = (srd_continue[0] & srd_continue[1]) ? srd_length[2] : 16'd0;
  assign trailer_size = srd_continue[0] ? (srd_continue[1] ? 7'd40 : 7'd34) : 7'd28;
  assign received = (({7{s1_position[0]}} & 7'd16) | ({7{s1_position[1]}} & 7'd32) | ({7{s1_position[2]}} & 7'd48) |
                     ({7{s1_position[3]}} & 7'd64) | ({7{s1_position[4]}} & 7'd80)) - {3'd0, s1_eop ? s1_empty : 4'd0};

  logic s2_valid;
  logic s2_tagged;
  logic s2_header_ok;
  logic s2_config_hit;
  logic s2_rtp_ok;
  logic [19:0] s2_checksum_sum;
  logic [19:0] s2_checksum_carry;
  logic [2:0] s2_row_ok;
  logic [2:0] s2_offset_ok;
  logic [5:0] s2_digit_sum [3];
  logic [2:0] s2_length_short;
  logic [14:0] s2_offset_five [3];
  logic signed [15:0] s2_offset_limit [3];
  logic [1:0] s2_srd_count;
  logic s2_srd_overflow;
  logic [16:0] s2_length_sum;
  logic [15:0] s2_third_length;
  logic signed [18:0] s2_length_room;
  logic [6:0] s2_received;
  logic [16:0] required_length;   // frame bytes the IPv4 total length asks for
  logic [3:0] filter_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    s2_tagged <= s1_tagged;
    s2_header_ok <= (ethertype == 16'h0800) & (header[14] == 8'h45) & ~header[20][5] &
                    ({header[20][4:0], header[21]} == 13'd0) & (header[23] == 8'd17) &
                    ({1'b0, udp_length} + 17'd20 == {1'b0, total_length}) & (udp_length >= 16'd8);
    s2_config_hit <= config_hit;
    s2_rtp_ok <= header[42] == 8'h80;
    s2_checksum_sum <= level5[39:20];
    s2_checksum_carry <= level5[19:0];
    for (int k = 0; k < 3; k++) begin
      s2_row_ok[k] <= srd_row[k] < 15'd2160;
      s2_offset_ok[k] <= (srd_offset[k] < 15'd3840) & ~srd_offset[k][0];
      s2_digit_sum[k] <= {2'd0, srd_length[k][15:12]} + {2'd0, srd_length[k][11:8]} +
                         {2'd0, srd_length[k][7:4]} + {2'd0, srd_length[k][3:0]};
      s2_length_short[k] <= srd_length[k] <= 16'd9600;
      s2_offset_five[k] <= {1'b0, srd_offset[k][11:0], 2'b00} + {3'd0, srd_offset[k][11:0]};
      s2_offset_limit[k] <= 16'sd19200 - $signed({1'b0, srd_length[k][13:0], 1'b0});
    end
    s2_srd_count <= srd_count;
    s2_srd_overflow <= &srd_continue;
    s2_length_sum <= {1'b0, srd_length[0]} + {1'b0, second_length};
    s2_third_length <= third_length;
    s2_length_room <= $signed({3'b000, udp_length}) - $signed({12'd0, trailer_size});
    s2_received <= received;
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      required_length <= {1'b0, total_length} + (s1_tagged ? 17'd18 : 17'd14);
    end
  end

  // STREAM FILTERS
  for (genvar n = 0; n < 4; n++) begin : g_filter
    sdigw_filter u_filter (
      .clk                        (clk),
      .rst_n                      (rst_n),
      .control                    (filter_control[16 * n +: 16]),
      .destination_address        (filter_destination_address[32 * n +: 32]),
      .source_address             (filter_source_address[32 * n +: 32]),
      .destination_port           (filter_destination_port[16 * n +: 16]),
      .packet_destination_address (destination_address),
      .packet_source_address      (source_address),
      .packet_destination_port    (destination_port),
      .packet_payload_type        (header[43][6:0]),
      .match                      (filter_match[n])
    );
  end

  // STAGE 2
  logic [10:0] checksum_low;
  logic [9:0] checksum_high;
  logic [2:0] srd_ok;
  logic [1:0] match_index;

  // The checksum sum is added in two halves, and the carry between them is taken in stage 3.
  assign checksum_low = 11'(s2_checksum_sum[9:0]) + 11'(s2_checksum_carry[9:0]);
  assign checksum_high = s2_checksum_sum[19:10] + s2_checksum_carry[19:10];
  assign match_index = filter_match[0] ? 2'd0 : filter_match[1] ? 2'd1 : filter_match[2] ? 2'd2 : 2'd3;

  // An SRD ends within its line when offset + 2 * length / 5 <= 3840. Offsets from 3840 and
  // lengths above 9600 fail on their own, so the sum is formed on 12 and 14 bits.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      srd_ok[k] = s2_row_ok[k] & s2_offset_ok[k] & s2_length_short[k] & multiple_of_five(s2_digit_sum[k]) &
                  ($signed({1'b0, s2_offset_five[k]}) <= s2_offset_limit[k]);
    end
  end

  logic s3_valid;
  logic s3_tagged;
  logic s3_header_ok;
  logic [10:0] s3_checksum_low;
  logic [9:0] s3_checksum_high;
  logic s3_config_hit;
  logic s3_have_udp;
  logic s3_have_type;
  logic s3_have_srd;
  logic s3_stream_ok;
  logic s3_filter_any;
  logic s3_filter_active;
  logic [1:0] s3_filter_index;
  logic [1:0] s3_srd_count;
  logic [3:0] s3_stream_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tagged <= s2_tagged;
    s3_header_ok <= s2_header_ok;
    s3_checksum_low <= checksum_low;
    s3_checksum_high <= checksum_high;
    s3_config_hit <= s2_config_hit;
    s3_have_udp <= s2_received >= (s2_tagged ? 7'd46 : 7'd42);
    s3_have_type <= s2_received >= (s2_tagged ? 7'd48 : 7'd44);
    case (s2_srd_count)
      2'd1: s3_have_srd <= s2_received >= (s2_tagged ? 7'd66 : 7'd62);
      2'd2: s3_have_srd <= s2_received >= (s2_tagged ? 7'd72 : 7'd68);
      default: s3_have_srd <= s2_received >= (s2_tagged ? 7'd78 : 7'd74);
    endcase
    case (s2_srd_count)
      2'd1: s3_stream_start <= s2_tagged ? 4'd2 : 4'd14;
      2'd2: s3_stream_start <= s2_tagged ? 4'd8 : 4'd4;
      default: s3_stream_start <= s2_tagged ? 4'd14 : 4'd10;
    endcase
    s3_stream_ok <= s2_rtp_ok & srd_ok[0] & (srd_ok[1] | (s2_srd_count == 2'd1)) &
                    (srd_ok[2] | (s2_srd_count != 2'd3)) & ~s2_srd_overflow &
                    ($signed({2'b00, s2_length_sum} + {3'b000, s2_third_length}) <= s2_length_room);
    s3_filter_any <= |filter_match;
    s3_filter_index <= match_index;
    s3_filter_active <= match_index == active_filter;
    s3_srd_count <= s2_srd_count;
  end

  // STAGE 3: CLASS AND DESCRIPTOR
  // The ones' complement sum of the header is 0xFFFF exactly when the plain sum s satisfies
  // s[15:0] + s[19:16] = 0xFFFF, which needs no end-around carry.
  logic [19:0] checksum_total;
  logic checksum_ok;
  logic [2:0] packet_class_next;
  logic payload_next;
  logic [3:0] start_next;
  logic [2:0] packet_class;
  logic [1:0] packet_filter;

  assign checksum_total = {s3_checksum_high + 10'(s3_checksum_low[10]), s3_checksum_low[9:0]};
  assign checksum_ok = (checksum_total[15:4] == 12'hFFF) & (checksum_total[3:0] == ~checksum_total[19:16]);

  always_comb begin
    if (!(s3_header_ok & checksum_ok & s3_have_udp)) begin
      packet_class_next = CLASS_MALFORMED;
    end else if (s3_config_hit) begin
      packet_class_next = CLASS_CONFIG;
    end else if (!s3_have_type) begin
      packet_class_next = CLASS_MALFORMED;
    end else if (!s3_filter_any) begin
      packet_class_next = CLASS_UNMATCHED;
    end else if (!(s3_stream_ok & s3_have_srd)) begin
      packet_class_next = CLASS_MALFORMED;
    end else if (s3_filter_active) begin
      packet_class_next = CLASS_ACTIVE;
    end else begin
      packet_class_next = CLASS_STANDBY;
    end
  end

  assign payload_next = s3_valid & ((packet_class_next == CLASS_ACTIVE) | (packet_class_next == CLASS_STANDBY) |
                                    (packet_class_next == CLASS_CONFIG));
  assign start_next = (packet_class_next == CLASS_CONFIG) ? {1'b1, s3_tagged, 2'b10} : s3_stream_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_class <= CLASS_MALFORMED;
      desc_filter <= 2'd0;
      desc_srd_count <= 2'd1;
      packet_class <= CLASS_MALFORMED;
      packet_filter <= 2'd0;
    end else begin
      desc_valid <= s3_valid;
      if (s3_valid) begin
        desc_class <= packet_class_next;
        desc_filter <= s3_filter_index;
        desc_srd_count <= s3_srd_count;
        packet_class <= packet_class_next;
        packet_filter <= s3_filter_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      desc_sequence <= {header[54], header[55], header[44], header[45]};
      desc_timestamp <= {header[46], header[47], header[48], header[49]};
      desc_ssrc <= {header[50], header[51], header[52], header[53]};
      desc_length <= udp_length - 16'd8;
      for (int k = 0; k < 3; k++) begin
        desc_srd_line[12 * k +: 12] <= srd_row[k][11:0];
        desc_srd_offset[12 * k +: 12] <= srd_offset[k][11:0];
        desc_srd_length[16 * k +: 16] <= srd_length[k];
      end
    end
  end

  // PAYLOAD DELAY
  // Eight stages put the trigger beat, which holds the first payload byte, exactly four cycles
  // behind its descriptor. The payload flag and start lane join the trigger beat at stage 4.
  typedef struct packed {
    logic       valid;
    logic       eop;
    logic [3:0] empty;
    logic       error;
    logic       close;
  } beat_tag_t;

  beat_tag_t line_tag [1:7];
  logic [127:0] line_data [1:8];
  logic line_payload [4:7];
  logic [3:0] line_start [4:7];
  logic payload_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 7; s++) begin
        line_tag[s] <= '0;
      end
      for (int s = 4; s <= 7; s++) begin
        line_payload[s] <= 1'b0;
        line_start[s] <= 4'd0;
      end
    end else begin
      line_tag[1] <= '{valid: accept, eop: beat_eop, empty: beat_empty, error: beat_error, close: close};
      for (int s = 2; s <= 7; s++) begin
        line_tag[s] <= line_tag[s - 1];
      end
      line_payload[4] <= payload_next;
      line_start[4] <= start_next;
      for (int s = 5; s <= 7; s++) begin
        line_payload[s] <= line_payload[s - 1];
        line_start[s] <= line_start[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_data[1] <= beat_data;
    for (int s = 2; s <= 8; s++) begin
      line_data[s] <= line_data[s - 1];
    end
  end

  assign pay_data = line_data[8];

  // PAYLOAD OUTPUT
  beat_tag_t tail;

  assign tail = line_tag[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_open <= 1'b0;
      pay_valid <= 1'b0;
      pay_first <= 1'b0;
      pay_start <= 4'd0;
      pay_last <= 1'b0;
      pay_end <= 5'd0;
      pay_error <= 1'b0;
    end else begin
      pay_start <= line_start[7];
      if (tail.valid && tail.close && payload_open) begin
        payload_open <= 1'b0;
        pay_valid <= 1'b1;
        pay_first <= 1'b0;
        pay_last <= 1'b1;
        pay_end <= 5'd0;
        pay_error <= 1'b1;
      end else if (tail.valid && (line_payload[7] || payload_open)) begin
        payload_open <= ~tail.eop;
        pay_valid <= 1'b1;
        pay_first <= line_payload[7];
        pay_last <= tail.eop;
        pay_end <= tail.eop ? 5'd16 - {1'b0, tail.empty} : 5'd16;
        pay_error <= tail.eop & tail.error;
      end else begin
        pay_valid <= 1'b0;
        pay_first <= 1'b0;
        pay_last <= 1'b0;
        pay_end <= 5'd0;
        pay_error <= 1'b0;
      end
    end
  end

  // END OF PACKET
  // Events of a packet leave five cycles after its last beat. A packet cut short by a new
  // start leaves its events one cycle earlier, so they never meet those of a one-beat packet
  // that started it.
  logic e2_end;
  logic e2_error;
  logic [16:0] e2_bytes;
  logic e3_end;
  logic e3_error;
  logic e3_high_greater;        // e2_bytes >= required_length, compared in halves
  logic e3_high_equal;
  logic e3_low_covers;
  logic e4_end;
  logic e4_error;
  logic e4_length_ok;
  logic [2:0] stray_delay;
  logic [1:0] close_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_end <= 1'b0;
      e3_end <= 1'b0;
      e4_end <= 1'b0;
      stray_delay <= 3'd0;
      close_delay <= 2'd0;
    end else begin
      e2_end <= s1_valid & s1_eop;
      e3_end <= e2_end;
      e4_end <= e3_end;
      stray_delay <= {stray_delay[1:0], s1_stray};
      close_delay <= {close_delay[0], s1_close};
    end
  end

  always_ff @(posedge clk) begin
    e2_error <= s1_error;
    e2_bytes <= {s1_count, 4'd0} - {13'd0, s1_empty};
    e3_error <= e2_error;
    e3_high_greater <= e2_bytes[16:8] > required_length[16:8];
    e3_high_equal <= e2_bytes[16:8] == required_length[16:8];
    e3_low_covers <= e2_bytes[7:0] >= required_length[7:0];
    e4_error <= e3_error;
    e4_length_ok <= e3_high_greater | (e3_high_equal & e3_low_covers);
  end

  // COUNT EVENTS
  logic counted;       // packet ended with a class that has its own counter
  logic stream_class;

  assign counted = e4_end & e4_length_ok & (packet_class != CLASS_MALFORMED);
  assign stream_class = (packet_class == CLASS_ACTIVE) | (packet_class == CLASS_STANDBY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_packet <= 1'b0;
      event_errored <= 1'b0;
      event_malformed <= 1'b0;
      event_unmatched <= 1'b0;
      event_config <= 1'b0;
      event_filter <= 4'd0;
    end else begin
      event_packet <= e4_end | close_delay[1];
      event_errored <= (e4_end & e4_error) | close_delay[1];
      event_malformed <= stray_delay[2] | close_delay[1] | (e4_end & ~counted);
      event_unmatched <= counted & (packet_class == CLASS_UNMATCHED);
      event_config <= counted & (packet_class == CLASS_CONFIG);
      for (int index = 0; index < 4; index++) begin
        event_filter[index] <= counted & stream_class & (packet_filter == 2'(index));
      end
    end
  end

endmodule
