// Play-out raster, slice buffer read schedule and two-sample interleave split.
module sdigw_playout (
  input  logic         clk,                // clk_vid4
  input  logic         rst_n,

  input  logic         reference_sync,     // clk_vid, held for one clk_vid4 cycle
  input  logic         settings_loaded,
  input  logic [10:0]  genlock_line,
  input  logic [9:0]   genlock_cycle,

  output logic         read_enable,
  output logic [8:0]   read_address_low,   // banks 0 to 4
  output logic [8:0]   read_address_high,  // banks 5 to 9
  input  logic [319:0] read_data,          // bank b in bits 32b+31:32b

  output logic [319:0] link_words,         // link n, word i in bits 80n+20i+19:80n+20i
  output logic         word_valid,
  output logic         word_picture,
  output logic         word_active,
  output logic         word_start,
  output logic         word_eav,
  output logic         word_ln_crc,
  output logic         word_sav,
  output logic         word_vertical,
  output logic [10:0]  word_line,
  output logic         word_load,          // first cycle after a raster load

  output logic         frame_event,
  output logic         frame_open,         // a message may still announce the frame
  input  logic         frame_sent,
  input  logic         frame_acknowledged, // the net side has acknowledged the message
  input  logic         caught_up,          // clearing pointer of the net side, synchronized
  output logic [19:0]  frame_base,
  output logic         frame_parity,
  output logic         frame_relock,

  output logic [19:0]  position,
  output logic [3:0]   position_gray
);

  localparam logic [9:0]  LAST_CYCLE        = 10'd549;
  localparam logic [9:0]  ACTIVE_CYCLES     = 10'd480;
  localparam logic [9:0]  EAV_CYCLE         = 10'd480;
  localparam logic [9:0]  LN_CRC_CYCLE      = 10'd481;
  localparam logic [10:0] LAST_LINE         = 11'd1125;
  localparam logic [10:0] FIRST_ACTIVE_LINE = 11'd42;
  localparam logic [10:0] LAST_ACTIVE_LINE  = 11'd1121;

  typedef enum logic [2:0] {
    BLACK_SEND,                              // the frame's message has not left
    BLACK_TAKE,                              // its acknowledge has not come back
    BLACK_LOW,
    BLACK_CLEAR,                             // the clearing pointer has not caught up
    BLACK_GUARD,
    BLACK_NONE
  } black_t;

  typedef struct packed {
    logic        valid;
    logic        load;
    logic        picture;
    logic        active;
    logic        start;
    logic        eav;
    logic        ln_crc;
    logic        sav;
    logic        vertical;
    logic [10:0] line;
  } timing_t;

  logic         running;
  logic [9:0]   cycle;
  logic [10:0]  line;
  logic         idle_phase;
  logic         frame_loaded;
  logic         frame_wrap;
  black_t       black_state;
  logic [1:0]   black_steps;
  logic         frame_shown;

  logic         line_end;
  logic         frame_end;
  logic [9:0]   cycle_advance;
  logic [10:0]  line_advance;
  logic         load;
  logic         locked;
  logic [9:0]   cycle_next;
  logic [10:0]  line_next;
  logic         step_running;
  logic         step;
  logic [19:0]  position_step;
  logic [10:0]  line_offset;
  logic [19:0]  raster_steps;

  logic         active_line;
  logic         active_cycle;
  logic         next_active;
  logic [10:0]  next_line;
  logic         picture;
  logic [7:0]   row;
  logic [3:0]   pair_block;
  logic [8:0]   even_address;
  logic [8:0]   odd_address;

  timing_t      timing_now;
  timing_t      timing_address;
  timing_t      timing_read;
  timing_t      timing_words;
  logic         swap_address;
  logic         swap_read;

  logic [159:0] even_half;
  logic [159:0] odd_half;

  // RASTER
  assign line_end = cycle >= LAST_CYCLE;
  assign frame_end = line >= LAST_LINE;
  assign cycle_advance = line_end ? 10'd0 : cycle + 10'd1;
  assign line_advance = !line_end ? line : frame_end ? 11'd1 : line + 11'd1;

  // reference_sync comes from a clk_vid register and is timed at one clk_vid
  // period, so load stays a few gates from every flop that it controls.
  assign load = reference_sync & settings_loaded;
  assign locked = running & (cycle_advance == genlock_cycle) & (line_advance == genlock_line);
  assign cycle_next = load ? genlock_cycle : cycle_advance;
  assign line_next = load ? genlock_line : line_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 10'd0;
      line <= 11'd1;
      frame_parity <= 1'b0;
      frame_relock <= 1'b0;
    end else begin
      if (load || running) begin
        cycle <= cycle_next;
        line <= line_next;
      end
      if (load) begin
        running <= 1'b1;
        frame_parity <= ~frame_parity;
        frame_relock <= ~locked;
      end
    end
  end

  // READ POSITION
  // P stays at 0 after a reset until the settings are loaded, steps every
  // second cycle while the raster stands, and then on entering each even cycle.
  assign step_running = running ? ~cycle_advance[0] : settings_loaded & idle_phase;
  assign step = load ? ~genlock_cycle[0] : step_running;
  assign position_step = position + 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_phase <= 1'b0;
      position <= 20'd0;
      position_gray <= 4'd0;
    end else begin
      idle_phase <= settings_loaded & ~running & ~load & ~idle_phase;
      if (step) begin
        position <= position_step;
        position_gray <= position_step[3:0] ^ (position_step[3:0] >> 1);
      end
    end
  end

  // FRAME-START MESSAGE
  // The base is taken in the cycle after the load, from P and the raster as
  // they stand then, so it never mixes old and new genlock settings.
  assign line_offset = line - 11'd1;
  assign raster_steps = 20'({line_offset, 8'd0}) + 20'({line_offset, 4'd0}) + 20'({line_offset, 1'b0})
                      + 20'(line_offset) + 20'(cycle[9:1]);          // 275 steps a line

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_loaded <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      frame_loaded <= load;
      frame_event <= frame_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_loaded) begin
      frame_base <= position - raster_steps;
    end
  end

  // BLACK FRAMES
  // Each raster load and each wrap to line 1 starts the frame black until its message leaves, and a message leaves
  // only in the frame that it announces, so a frame entered without a sync stays black. After the message the net
  // side's clearing pointer catches up from line 0, row 0, and row writes delay it, so it may pass over slots
  // whose rows are already due to be read, wherever the genlock position lies. The frame therefore stays black
  // until the message is acknowledged, the net side's caught-up flag has been seen low and then high, and P has
  // stepped G = 4 times more, because a row passed over is read less than G steps after the flag rises.
  assign frame_wrap = running & line_end & frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= (frame_loaded | frame_open) & ~load & ~frame_wrap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      black_state <= BLACK_SEND;
      black_steps <= 2'd0;
    end else if (load | frame_wrap) begin
      black_state <= BLACK_SEND;
    end else begin
      case (black_state)
        BLACK_SEND: begin
          if (frame_sent) begin
            black_state <= BLACK_TAKE;
          end
        end
        BLACK_TAKE: begin
          if (frame_acknowledged) begin
            black_state <= BLACK_LOW;
          end
        end
        BLACK_LOW: begin
          if (~caught_up) begin
            black_state <= BLACK_CLEAR;
          end
        end
        BLACK_CLEAR: begin
          if (caught_up) begin
            black_state <= BLACK_GUARD;
            black_steps <= 2'd0;
          end
        end
        BLACK_GUARD: begin
          if (step) begin
            black_steps <= black_steps + 2'd1;
            if (black_steps == 2'd3) begin
              black_state <= BLACK_NONE;
            end
          end
        end
        BLACK_NONE: begin
        end
        default: begin
          black_state <= BLACK_SEND;
        end
      endcase
    end
  end

  assign frame_shown = black_state == BLACK_NONE;

  // READ SCHEDULE
  // Line 2k starts at slot 256 * parity + 480 * k, a multiple of 32, so only
  // its upper four bits depend on the line. Line 2k+1 starts 240 slots later.
  assign active_line = (line >= FIRST_ACTIVE_LINE) & (line <= LAST_ACTIVE_LINE);
  assign active_cycle = cycle < ACTIVE_CYCLES;
  assign picture = running & active_line & active_cycle & frame_shown;
  assign row = cycle[8:1];
  assign pair_block = {frame_parity, 3'b000} + 4'd10 - line[3:0];
  assign even_address = {pair_block + {1'b0, row[7:5]}, row[4:0]};
  assign odd_address = even_address + 9'd240;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= picture;
    end
  end

  always_ff @(posedge clk) begin
    if (picture) begin
      read_address_low <= cycle[0] ? odd_address : even_address;
      read_address_high <= cycle[0] ? even_address : odd_address;
    end
  end

  // WORD TIMING
  // A digital line begins with its EAV, so the EAV, line number and SAV after the active words of line L carry the
  // number and V bit of line L + 1.
  assign next_line = frame_end ? 11'd1 : line + 11'd1;
  assign next_active = (line >= FIRST_ACTIVE_LINE - 11'd1) & (line < LAST_ACTIVE_LINE);

  assign timing_now.valid = running;
  assign timing_now.load = frame_loaded;
  assign timing_now.picture = active_line & active_cycle & frame_shown;
  assign timing_now.active = active_cycle;
  assign timing_now.start = cycle == 10'd0;
  assign timing_now.eav = cycle == EAV_CYCLE;
  assign timing_now.ln_crc = cycle == LN_CRC_CYCLE;
  assign timing_now.sav = cycle == LAST_CYCLE;
  assign timing_now.vertical = active_cycle ? ~active_line : ~next_active;
  assign timing_now.line = active_cycle ? line : next_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_address <= '0;
      timing_read <= '0;
      timing_words <= '0;
    end else begin
      timing_address <= timing_now;
      timing_read <= timing_address;
      timing_words <= timing_read;
    end
  end

  always_ff @(posedge clk) begin
    swap_address <= cycle[0];
    swap_read <= swap_address;
  end

  assign word_valid = timing_words.valid;
  assign word_picture = timing_words.picture;
  assign word_active = timing_words.active;
  assign word_start = timing_words.start;
  assign word_eav = timing_words.eav;
  assign word_ln_crc = timing_words.ln_crc;
  assign word_sav = timing_words.sav;
  assign word_vertical = timing_words.vertical;
  assign word_line = timing_words.line;
  assign word_load = timing_words.load;

  // TWO-SAMPLE INTERLEAVE
  // Even cycles read pixels 0 to 7, the even line from banks 0 to 4 and the
  // odd line from banks 5 to 9. Odd cycles read pixels 8 to 15 the other way.
  function automatic logic [159:0] half_row(input logic [159:0] group);
    return {group[31:0], group[63:32], group[95:64], group[127:96], group[159:128]};
  endfunction

  function automatic logic [79:0] link_quad(input logic [39:0] first, input logic [39:0] second);
    return {second[9:0], second[19:10], second[29:20], second[39:30],
            first[9:0], first[19:10], first[29:20], first[39:30]};
  endfunction

  assign even_half = half_row(swap_read ? read_data[319:160] : read_data[159:0]);
  assign odd_half = half_row(swap_read ? read_data[159:0] : read_data[319:160]);

  always_ff @(posedge clk) begin
    link_words[79:0] <= link_quad(even_half[159:120], even_half[79:40]);
    link_words[159:80] <= link_quad(even_half[119:80], even_half[39:0]);
    link_words[239:160] <= link_quad(odd_half[159:120], odd_half[79:40]);
    link_words[319:240] <= link_quad(odd_half[119:80], odd_half[39:0]);
  end

endmodule
