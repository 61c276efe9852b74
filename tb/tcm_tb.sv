`timescale 1ns/1ps

module tcm_tb;

  // CONSTANTS

  localparam int CASE_WORDS = 32768;
  localparam int SLOTS = 8;
  localparam int PLANE = 65536;
  localparam int MAX_WIDTH = 16;
  localparam int BLOCK_LIMIT = 1300;
  localparam logic [31:0] CASE_MAGIC = 32'h7C3A0001;

  localparam int MODE_FLAT = 1;
  localparam int MODE_RAMP = 2;
  localparam int MODE_SATURATED = 3;
  localparam int MODE_COARSE = 4;

  localparam int PLANE_S = 0;
  localparam int PLANE_R = 1;
  localparam int PLANE_PS = 2;
  localparam int PLANE_PR = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h54434D01;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h008700F0;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int DMA_RANDOM = 0;
  localparam int DMA_BURST = 1;

  // PORTS

  logic         core_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  logic         pix_in_valid = 1'b0;
  logic [1:0]   pix_in_dest = '0;
  logic         pix_in_kind = 1'b0;
  logic         pix_in_sof = 1'b0;
  logic [3:0]   pix_in_frame = '0;
  logic [255:0] pix_in_data = '0;
  logic [3:0]   pix_in_ready;

  logic         res_out_valid;
  logic         res_out_ready = 1'b0;
  logic [63:0]  res_out_data;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  tcm_top dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_dest   (pix_in_dest),
    .pix_in_kind   (pix_in_kind),
    .pix_in_sof    (pix_in_sof),
    .pix_in_frame  (pix_in_frame),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS

  real period_ns = 0.909;
  real high_ns = 0.454;
  real low_ns = 0.455;

  // Both clocks change in one process so that their shared rising edges
  // fall in the same time step, ahead of any register update.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // RUN STATE

  string       test_name = "";
  int unsigned run_seed = 1;
  longint      watchdog_cycles = 400000;
  int          error_count = 0;
  bit          run_active = 1'b0;

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  longint core_edge = 0;
  longint ctrl_edge = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d (%0t): %s", core_edge, $realtime, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // FRAME LIST AND EXPECTED WORDS

  logic [63:0] case_words [0:CASE_WORDS-1];
  int          plan_frames = 0;

  function automatic int plan_width(int fi);
    return int'(case_words[1 + fi][7:0]);
  endfunction

  function automatic int plan_height(int fi);
    return int'(case_words[1 + fi][15:8]);
  endfunction

  function automatic logic [31:0] plan_frame_size(int fi);
    return {8'h00, case_words[1 + fi][31:24], 8'h00, case_words[1 + fi][23:16]};
  endfunction

  function automatic bit plan_enable(int fi);
    return case_words[1 + fi][32];
  endfunction

  function automatic logic [3:0] plan_number(int fi);
    return case_words[1 + fi][39:36];
  endfunction

  function automatic logic [31:0] plan_seed(int fi);
    return {8'h00, case_words[1 + fi][63:40]};
  endfunction

  function automatic bit plan_expected(int fi);
    return plan_enable(fi) && case_words[1 + fi][23:16] != 0 && case_words[1 + fi][31:24] != 0;
  endfunction

  function automatic int expected_offset(int fi, int d);
    return int'(case_words[1 + plan_frames + 4 * fi + d][63:32]);
  endfunction

  function automatic int expected_count(int fi, int d);
    return int'(case_words[1 + plan_frames + 4 * fi + d][31:0]);
  endfunction

  function automatic bit load_case(string path);
    $readmemh(path, case_words);
    if (case_words[0][63:32] != CASE_MAGIC) return 1'b0;
    plan_frames = int'(case_words[0][15:0]);
    for (int fi = 0; fi < plan_frames; fi++)
      if (plan_width(fi) < 1 || plan_width(fi) > MAX_WIDTH || plan_height(fi) < 1
          || 256 * plan_width(fi) * plan_height(fi) > PLANE) return 1'b0;
    return plan_frames > 0;
  endfunction

  // CONTENT

  // These functions follow content_planes() of the case generator bit for
  // bit, so that the bench and the model see the same frames.
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] a;
    a = value;
    a = a ^ (a >> 16);
    a = a * 32'h7FEB352D;
    a = a ^ (a >> 15);
    a = a * 32'h846CA68B;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic int triangle(logic [31:0] t);
    return t[8] ? 255 - int'(t[7:0]) : int'(t[7:0]);
  endfunction

  function automatic int texture(int mode, logic [31:0] seed, logic [31:0] u, logic [31:0] v);
    logic [31:0] tile;
    if (mode == MODE_FLAT) return int'(seed[7:0]);
    if (mode == MODE_RAMP) return triangle(u + v);
    tile = mix(((u >> 6) * 32'h2C1B3C6D) ^ ((v >> 6) * 32'h297A2D39) ^ seed ^ 32'h51ED270B);
    case (tile[1:0])
      2'd0:    return int'(tile[15:8]);
      2'd3:    return triangle(u * 32'd2 + v + (tile >> 16));
      default: return int'(mix((u * 32'h9E3779B1) ^ (v * 32'h85EBCA77) ^ seed) & 32'hFF);
    endcase
  endfunction

  function automatic int noise(logic [31:0] seed, logic [31:0] salt, int x, int y, int mask);
    logic [31:0] h;
    h = mix((32'(x) * 32'h27D4EB2F) ^ (32'(y) * 32'h165667B1) ^ seed ^ salt);
    return int'(h & 32'(mask)) - (mask >> 1);
  endfunction

  function automatic int clip(int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  byte unsigned frame_pixels [SLOTS][4][PLANE];
  int           cache_frame [SLOTS];

  function automatic void build_frame(int fi);
    int slot;
    int mode;
    logic [31:0] seed;
    logic [31:0] zone;
    int mx;
    int my;
    int source_mask;
    int reconstruction_mask;
    int previous_mask;
    int source;
    int previous;
    int index;

    slot = fi % SLOTS;
    seed = plan_seed(fi);
    mode = int'(seed[23:20]);
    case (mode)
      MODE_FLAT:   begin source_mask = 3; reconstruction_mask = 7; previous_mask = 7; end
      MODE_RAMP:   begin source_mask = 0; reconstruction_mask = 3; previous_mask = 3; end
      MODE_COARSE: begin source_mask = 3; reconstruction_mask = 511; previous_mask = 511; end
      default:     begin source_mask = 3; reconstruction_mask = 15; previous_mask = 15; end
    endcase

    for (int y = 0; y < 16 * plan_height(fi); y++) begin
      for (int x = 0; x < 16 * plan_width(fi); x++) begin
        index = 16 * plan_width(fi) * y + x;
        if (mode == MODE_SATURATED) begin
          frame_pixels[slot][PLANE_S][index] = 8'd0;
          frame_pixels[slot][PLANE_R][index] = 8'd255;
          frame_pixels[slot][PLANE_PS][index] = 8'd255;
          frame_pixels[slot][PLANE_PR][index] = 8'd0;
          continue;
        end

        if (mode == MODE_RAMP) begin
          mx = seed[16] ? -40 : 40;
          my = mx;
        end else if (mode == MODE_FLAT) begin
          mx = 0;
          my = 0;
        end else begin
          zone = mix((32'(x >> 5) * 32'h1B873593) ^ (32'(y >> 5) * 32'hCC9E2D51)
                     ^ seed ^ 32'h7F4A7C15);
          mx = int'(zone[4:0]) - 16 + int'(seed[11:8]) - 8;
          my = int'(zone[8:5]) - 8 + int'(seed[14:12]) - 4;
        end

        previous = texture(mode, seed, 32'(x + 4096), 32'(y + 4096));
        source = clip(texture(mode, seed, 32'(x + mx + 4096), 32'(y + my + 4096))
                      + noise(seed, 32'h3C6EF372, x, y, source_mask));
        frame_pixels[slot][PLANE_S][index] = 8'(source);
        frame_pixels[slot][PLANE_R][index] =
          8'(clip(source + noise(seed, 32'hA54FF53A, x, y, reconstruction_mask)));
        frame_pixels[slot][PLANE_PS][index] = 8'(previous);
        frame_pixels[slot][PLANE_PR][index] =
          8'(clip(previous + noise(seed, 32'h510E527F, x, y, previous_mask)));
      end
    end
    cache_frame[slot] = fi;
  endfunction

  // PIXEL STREAMS

  int  stream_frame [4];
  int  stream_row [4];
  int  stream_item [4];
  int  stream_beat [4];
  bit  stream_sof [4];
  bit  stream_done [4];
  int  frame_limit [4];
  int  frame_released = -1;
  int  release_target = 0;
  bit  sof_hold = 1'b0;

  // The first frame of a run is lost to the resynchronization after the
  // power-up reset only if its start is the first one the core sees, so the
  // other partitions wait for partition 0's first start-of-frame beat.
  bit  startup_gate = 1'b1;

  // The core notes the first start-of-frame beat to reach a skid buffer's
  // head, two or three cycles after it transfers, and the bench notes the
  // first to transfer. So after a core reset no other partition is offered a
  // start-of-frame beat for SOF_SPACING cycles after the first one transfers,
  // and both note the same beat.
  localparam int SOF_SPACING = 8;
  int     noted_frame = -1;
  int     noted_partition = -1;
  longint noted_edge = -1;

  // a partition is not offered beats from its stop position on
  int  stop_frame [4];
  int  stop_row [4];
  int  stop_item [4];
  int  stop_beat [4];

  longint sof_edge [4][$];
  int     sof_frame [4][$];

  function automatic void item_decode(int item, output bit is_strip, output int index);
    if (item < 5) begin
      is_strip = 1'b1;
      index = item;
    end else if ((item - 5) % 2 == 0) begin
      is_strip = 1'b0;
      index = (item - 5) / 2;
    end else begin
      is_strip = 1'b1;
      index = (item - 4) / 2 + 4;
    end
  endfunction

  function automatic void stream_enter_frame(int d, int first);
    for (int fi = first; fi < plan_frames; fi++) begin
      if (plan_height(fi) > d) begin
        stream_frame[d] = fi;
        stream_row[d] = d;
        stream_item[d] = 0;
        stream_beat[d] = 0;
        stream_sof[d] = 1'b1;
        stream_done[d] = 1'b0;
        return;
      end
    end
    stream_done[d] = 1'b1;
    stream_sof[d] = 1'b0;
  endfunction

  function automatic void stream_advance(int d);
    bit is_strip;
    int index;
    int fi;

    fi = stream_frame[d];
    item_decode(stream_item[d], is_strip, index);
    stream_sof[d] = 1'b0;
    stream_beat[d]++;
    if (stream_beat[d] < (is_strip ? 64 : 16)) return;

    stream_beat[d] = 0;
    stream_item[d]++;
    if (stream_item[d] < 2 * plan_width(fi) + 4) return;

    stream_item[d] = 0;
    stream_row[d] += 4;
    if (stream_row[d] >= plan_height(fi)) stream_enter_frame(d, fi + 1);
  endfunction

  function automatic bit stream_reached(int d, int fi, int row, int item, int beat);
    if (stream_done[d] || stream_frame[d] != fi) return stream_done[d] || stream_frame[d] > fi;
    if (stream_row[d] != row) return stream_row[d] > row;
    if (stream_item[d] != item) return stream_item[d] > item;
    return stream_beat[d] >= beat;
  endfunction

  function automatic void set_stop(int d, int fi, int row, int item, int beat);
    stop_frame[d] = fi;
    stop_row[d] = row;
    stop_item[d] = item;
    stop_beat[d] = beat;
  endfunction

  function automatic bit stream_stopped(int d);
    return stream_reached(d, stop_frame[d], stop_row[d], stop_item[d], stop_beat[d]);
  endfunction

  function automatic bit stream_idle(int d);
    return stream_done[d] || (stream_sof[d] && stream_frame[d] > frame_released);
  endfunction

  function automatic bit all_streams_idle();
    for (int d = 0; d < 4; d++) if (!stream_idle(d)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int next_sof_frame(int d);
    return stream_sof[d] ? stream_frame[d] : stream_frame[d] + 1;
  endfunction

  function automatic void stream_beat_fields(int d, output logic [255:0] data, output logic kind);
    int fi;
    int slot;
    int width_pixels;
    int height_pixels;
    bit is_strip;
    int index;
    int y;
    int x0;
    int x;
    int first_plane;

    fi = stream_frame[d];
    slot = fi % SLOTS;
    if (cache_frame[slot] != fi) begin
      for (int other = 0; other < 4; other++)
        if (other != d && !stream_done[other] && cache_frame[slot] >= 0
            && stream_frame[other] == cache_frame[slot])
          fail($sformatf("bench frame cache overrun at frame %0d", fi));
      build_frame(fi);
    end

    width_pixels = 16 * plan_width(fi);
    height_pixels = 16 * plan_height(fi);
    item_decode(stream_item[d], is_strip, index);
    if (is_strip) begin
      y = 16 * stream_row[d] - 24 + stream_beat[d];
      y = y < 0 ? 0 : (y >= height_pixels ? height_pixels - 1 : y);
      x0 = 16 * (index - 2);
      first_plane = PLANE_PS;
    end else begin
      y = 16 * stream_row[d] + stream_beat[d];
      x0 = 16 * index;
      first_plane = PLANE_S;
    end

    for (int j = 0; j < 16; j++) begin
      x = x0 + j;
      x = x < 0 ? 0 : (x >= width_pixels ? width_pixels - 1 : x);
      data[8*j +: 8] = frame_pixels[slot][first_plane][width_pixels * y + x];
      data[128 + 8*j +: 8] = frame_pixels[slot][first_plane + 1][width_pixels * y + x];
    end
    kind = is_strip ? 1'b0 : 1'b1;
  endfunction

  // DMA

  int     dma_mode = DMA_RANDOM;
  int     gap_percent = 10;
  int     blind_percent = 5;
  int     priority_partition = -1;
  bit     dma_force = 1'b0;
  int     burst_owner = -1;
  int     burst_wait = 0;
  int     burst_beats = 0;
  int     burst_limit = 0;
  longint bursts_started = 0;

  longint starve_until [4];
  bit     starve_armed [4];
  int     starve_frame [4];
  int     starve_row [4];
  int     starve_item [4];
  int     starve_length [4];

  function automatic bit stream_offerable(int d);
    if (stream_done[d] || stream_stopped(d)) return 1'b0;
    if (stream_sof[d] && (stream_frame[d] > frame_released || stream_frame[d] > frame_limit[d]
                          || sof_hold || (startup_gate && d != 0))) return 1'b0;
    if (stream_sof[d] && noted_edge >= 0 && d != noted_partition
        && core_edge < noted_edge + SOF_SPACING) return 1'b0;
    if (!dma_force && core_edge < starve_until[d]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pick(logic [3:0] candidates);
    int count;
    int choice;
    count = 0;
    for (int d = 0; d < 4; d++) if (candidates[d]) count++;
    if (count == 0) return -1;
    choice = random_below(count);
    for (int d = 0; d < 4; d++) begin
      if (candidates[d]) begin
        if (choice == 0) return d;
        choice--;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    logic [3:0] available;
    logic [3:0] ready_now;
    int choice;
    logic [255:0] data;
    logic kind;

    if (run_active) begin
      for (int d = 0; d < 4; d++) begin
        if (starve_armed[d] && !stream_done[d] && stream_frame[d] == starve_frame[d]
            && stream_row[d] == starve_row[d] && stream_item[d] == starve_item[d]) begin
          starve_armed[d] = 1'b0;
          starve_until[d] = core_edge + longint'(starve_length[d]);
          $display("bench: partition %0d starved for %0d cycles at frame %0d row %0d item %0d",
                   d, starve_length[d], starve_frame[d], starve_row[d], starve_item[d]);
        end
        available[d] = stream_offerable(d);
      end
      ready_now = pix_in_ready;
      choice = -1;

      if (dma_force) begin
        choice = pick(available & ready_now);
        if (choice < 0) choice = pick(available);
        if (burst_owner >= 0 && available[burst_owner]) choice = burst_owner;
      end else if (dma_mode == DMA_BURST) begin
        if (burst_owner >= 0 && !available[burst_owner]) burst_owner = -1;
        // A partition can stay full while it waits on the row above, which
        // in turn waits for beats, so a stalled burst is given up after a
        // while instead of holding the port for ever.
        if (burst_owner >= 0 && !ready_now[burst_owner]) begin
          burst_wait++;
          if (burst_wait > 300) burst_owner = -1;
        end
        if (burst_owner < 0 && random_below(100) >= gap_percent) begin
          burst_owner = pick(available & ready_now);
          burst_wait = 0;
          burst_beats = 0;
          if (burst_owner >= 0) bursts_started++;
        end
        choice = burst_owner;
      end else if (random_below(100) >= gap_percent) begin
        if (priority_partition >= 0 && available[priority_partition]
            && ready_now[priority_partition])
          choice = priority_partition;
        else if (random_below(100) < blind_percent)
          choice = pick(available);
        else
          choice = pick(available & ready_now);
      end

      if (choice >= 0) begin
        stream_beat_fields(choice, data, kind);
        pix_in_valid = 1'b1;
        pix_in_dest = 2'(choice);
        pix_in_kind = kind;
        pix_in_sof = stream_sof[choice];
        pix_in_frame = stream_sof[choice] ? plan_number(stream_frame[choice])
                                          : 4'(random_below(16));
        pix_in_data = data;
      end else begin
        pix_in_valid = 1'b0;
      end
    end
  end

  // RESULT PORT READY

  int     ready_percent = 100;
  int     stall_chance = 0;
  int     stall_low = 1000;
  int     stall_high = 3000;
  longint stall_until = 0;
  bit     force_result_ready = 1'b0;

  always @(negedge core_clk) begin
    if (run_active) begin
      if (force_result_ready) begin
        res_out_ready = 1'b1;
      end else if (core_edge < stall_until) begin
        res_out_ready = 1'b0;
      end else if (stall_chance > 0 && random_below(stall_chance) == 0) begin
        stall_until = core_edge + longint'(random_range(stall_low, stall_high));
        res_out_ready = 1'b0;
      end else begin
        res_out_ready = random_below(100) < ready_percent;
      end
    end
  end

  // CORE PORT MONITOR

  bit     core_in_reset = 1'b0;
  bit     core_closed = 1'b0;
  longint core_assert_edge = -100;
  longint core_release_edge = -100;
  logic [3:0] core_opened = '0;
  longint core_resets = 0;
  longint first_transfer_after_release = -1;
  bit     offered_at_reopen = 1'b0;

  int     expected_frames [4][$];
  int     expected_position [4];
  int     held_frame [4];
  int     early_frames [4][$];
  bit     common_found = 1'b0;
  int     common_frame = -1;
  longint frames_expected_since_reset = 0;
  longint results_since_reset = 0;
  longint results_checked = 0;
  longint frames_completed = 0;

  bit     hold_pending = 1'b0;
  logic [63:0] hold_data = '0;

  // with stall_limit set, a run fails once no beat and no word has moved
  // for that many cycles while work is still due
  longint stall_limit = 0;
  longint last_activity = 0;

  bit     measure_figure = 1'b0;
  int     last_frame [4];
  int     last_row [4];
  int     last_column [4];
  longint last_edge [4];
  longint interval_sum [4] = '{0, 0, 0, 0};
  longint interval_count [4] = '{0, 0, 0, 0};

  function automatic void expect_frame(int d, int fi);
    if (plan_expected(fi)) begin
      expected_frames[d].push_back(fi);
      frames_expected_since_reset++;
    end
  endfunction

  // Frames are plan indices here. The window of 8 frame numbers keeps them
  // unambiguous, so the common frame needs no modulo arithmetic.
  function automatic void find_common();
    int newest;
    if (common_found || noted_frame < 0) return;
    for (int p = 0; p < 4; p++) if (partition_needed(p) && held_frame[p] < 0) return;

    newest = noted_frame + 1;
    for (int p = 0; p < 4; p++)
      if (partition_needed(p) && held_frame[p] > newest) newest = held_frame[p];
    common_found = 1'b1;
    common_frame = newest;
    for (int p = 0; p < 4; p++)
      foreach (early_frames[p][i]) if (early_frames[p][i] >= common_frame) expect_frame(p, early_frames[p][i]);
    $display("bench: common frame %0d (number %0d) at %0d, noted %0d, held %0d %0d %0d %0d",
             common_frame, plan_number(common_frame), core_edge, noted_frame, held_frame[0],
             held_frame[1], held_frame[2], held_frame[3]);
  endfunction

  function automatic void note_sof(int d, int fi);
    if (common_found) begin
      if (fi >= common_frame) expect_frame(d, fi);
      return;
    end
    early_frames[d].push_back(fi);
    if (held_frame[d] >= 0) begin
      fail($sformatf("partition %0d took the start of frame %0d while it should hold that of frame %0d",
                     d, fi, held_frame[d]));
      return;
    end
    held_frame[d] = fi;
    if (noted_frame < 0) begin
      noted_frame = fi;
      noted_partition = d;
      noted_edge = core_edge;
    end
    find_common();
  endfunction

  function automatic void clear_resync();
    for (int p = 0; p < 4; p++) begin
      held_frame[p] = -1;
      early_frames[p].delete();
    end
    common_found = 1'b0;
    common_frame = -1;
    noted_frame = -1;
    noted_partition = -1;
    noted_edge = -1;
  endfunction

  function automatic void check_result(logic [63:0] word);
    int d;
    int fi;
    int position;
    int row;
    int column;
    logic [63:0] expected;

    d = int'(word[1:0]);
    if (expected_frames[d].size() == 0) begin
      fail($sformatf("partition %0d sent %016h with no word expected", d, word));
      return;
    end

    fi = expected_frames[d][0];
    position = expected_position[d];
    row = d + 4 * (position / plan_width(fi));
    column = position % plan_width(fi);
    expected = case_words[expected_offset(fi, d) + position];
    if (word !== expected)
      fail($sformatf("partition %0d frame %0d (number %0d) row %0d column %0d: got %016h expected %016h",
                     d, fi, plan_number(fi), row, column, word, expected));

    if (measure_figure && last_frame[d] == fi && last_row[d] == row
        && last_column[d] == column - 1 && column >= 2) begin
      interval_sum[d] += core_edge - last_edge[d];
      interval_count[d]++;
    end
    last_frame[d] = fi;
    last_row[d] = row;
    last_column[d] = column;
    last_edge[d] = core_edge;

    results_checked++;
    results_since_reset++;
    expected_position[d]++;
    if (expected_position[d] == expected_count(fi, d)) begin
      void'(expected_frames[d].pop_front());
      expected_position[d] = 0;
      frames_completed++;
    end
  endfunction

  function automatic bit results_pending();
    for (int d = 0; d < 4; d++) if (expected_frames[d].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    int d;

    core_edge++;

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_assert_edge = core_edge;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edge = core_edge;
      core_opened = '0;
      first_transfer_after_release = -1;
    end
    core_closed = core_in_reset ? core_edge > core_assert_edge + 1
                                : core_edge <= core_release_edge + 3;

    // closed and reopened ports
    if (core_closed) begin
      if (pix_in_ready != 4'b0000)
        fail($sformatf("pix_in_ready %b while the core port is closed", pix_in_ready));
      if (res_out_valid)
        fail("res_out_valid while the core port is closed");
    end else if (!core_in_reset && core_edge <= core_release_edge + 6) begin
      core_opened |= pix_in_ready;
      if (core_edge == core_release_edge + 6) begin
        offered_at_reopen = pix_in_valid;
        if (core_opened != 4'b1111)
          fail($sformatf("pix_in_ready %b not open 6 edges after the core reset release", core_opened));
      end
    end

    // pixel beats
    if (run_active && pix_in_valid && pix_in_ready[pix_in_dest]) begin
      d = int'(pix_in_dest);
      last_activity = core_edge;
      if (first_transfer_after_release < 0 && !core_in_reset)
        first_transfer_after_release = core_edge;
      if (stream_done[d]) begin
        fail("bench offered a beat beyond the frame list");
      end else begin
        if (stream_sof[d]) begin
          if (d == 0) startup_gate = 1'b0;
          sof_edge[d].push_back(core_edge);
          sof_frame[d].push_back(stream_frame[d]);
          if (!core_in_reset) note_sof(d, stream_frame[d]);
        end
        stream_advance(d);
        if (burst_owner == d) begin
          burst_beats++;
          if (stream_beat[d] == 0 || burst_beats == burst_limit) burst_owner = -1;
        end
      end
    end

    // result words
    if (hold_pending && !core_closed) begin
      if (!res_out_valid)
        fail($sformatf("res_out_valid fell before %016h was taken", hold_data));
      else if (res_out_data !== hold_data)
        fail($sformatf("res_out_data changed from %016h to %016h before it was taken",
                       hold_data, res_out_data));
    end
    if (run_active && res_out_valid && res_out_ready && !core_closed) begin
      last_activity = core_edge;
      check_result(res_out_data);
    end
    // The power-on reset holds no word. The synchronizer's first stage can start low,
    // which closes the port an edge before this bench's assertion edge.
    hold_pending = res_out_valid && !res_out_ready && !core_closed && core_release_edge >= 0;
    hold_data = res_out_data;

    // A reset loses whatever the core held, including a transfer taken at
    // the assertion edge or the edge after it.
    if (core_in_reset && core_edge == core_assert_edge + 1) begin
      for (int p = 0; p < 4; p++) begin
        expected_frames[p].delete();
        expected_position[p] = 0;
        last_frame[p] = -1;
      end
      clear_resync();
      results_since_reset = 0;
      frames_expected_since_reset = 0;
      hold_pending = 1'b0;
      core_resets++;
    end

    // A register write can change which partitions the common frame waits for.
    if (!core_in_reset) find_common();

    if (core_in_reset || (all_streams_idle() && !results_pending())) last_activity = core_edge;
    if (run_active && stall_limit > 0 && core_edge - last_activity > stall_limit) begin
      fail($sformatf("no pixel beat taken and no result word for %0d cycles with work due",
                     stall_limit));
      show_streams();
      $finish;
    end

    if (core_edge > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", core_edge);
      show_streams();
      $finish;
    end
  end

  function automatic void show_streams();
    for (int p = 0; p < 4; p++)
      $display("bench: partition %0d frame %0d row %0d item %0d beat %0d done %0d, %0d frames expected, position %0d",
               p, stream_frame[p], stream_row[p], stream_item[p], stream_beat[p], stream_done[p],
               expected_frames[p].size(), expected_position[p]);
  endfunction

  // REGISTER PORT MONITOR

  bit     ctrl_in_reset = 1'b0;
  bit     ctrl_closed = 1'b0;
  longint ctrl_assert_edge = -100;
  longint ctrl_release_edge = -100;
  longint ctrl_resets = 0;
  int     axi_outstanding = 0;

  always @(posedge ctrl_clk) begin
    ctrl_edge++;
    if (!ctrl_rst_n) begin
      if (!ctrl_in_reset) begin
        ctrl_in_reset = 1'b1;
        ctrl_assert_edge = ctrl_edge;
        ctrl_resets++;
      end
    end else if (ctrl_in_reset) begin
      ctrl_in_reset = 1'b0;
      ctrl_release_edge = ctrl_edge;
    end
    ctrl_closed = ctrl_in_reset ? ctrl_edge > ctrl_assert_edge + 1
                                : ctrl_edge <= ctrl_release_edge + 1;

    if (ctrl_closed && (s_axi_awready || s_axi_wready || s_axi_arready
                        || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("register port not closed during its reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (!ctrl_closed && run_active && axi_outstanding == 0 && (s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("register port response with no access outstanding: bvalid %b rvalid %b",
                     s_axi_bvalid, s_axi_rvalid));
  end

  // REGISTER ACCESS

  bit          axi_busy = 1'b0;
  logic [31:0] shadow_ctrl = 32'h0;
  logic [31:0] shadow_frame_size = FRAME_SIZE_RESET;
  int          response_delay_percent = 30;

  // Partition 0 has a row in every frame, and an enabled nonzero FRAME_SIZE
  // gives rows to the partitions below its height.
  function automatic bit partition_needed(int p);
    if (p == 0) return 1'b1;
    return shadow_ctrl[0] && shadow_frame_size[7:0] != 0 && int'(shadow_frame_size[23:16]) > p;
  endfunction

  task automatic ctrl_step();
    @(posedge ctrl_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_acquire();
    while (axi_busy) @(posedge ctrl_clk);
    axi_busy = 1'b1;
    ctrl_step();
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // Drives one write from a falling core_clk edge that follows a rising
  // ctrl_clk edge. order: 0 address and data together, 1 address first,
  // 2 data first. hold_in_reset keeps the channels offered through a
  // register port reset instead of dropping the access.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobes, input int order,
                               input bit hold_in_reset,
                               output logic [1:0] response, output bit completed,
                               output longint address_edge);
    bit aw_done;
    bit w_done;
    bit b_done;
    int step;
    int lead;
    bit b_waiting;
    int edges_in_reset;
    logic [1:0] b_seen;

    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    b_waiting = 1'b0;
    edges_in_reset = 0;
    b_seen = '0;
    completed = 1'b0;
    response = 2'bxx;
    address_edge = -1;
    lead = order == 0 ? 0 : random_range(1, 3);
    step = 0;
    axi_outstanding++;

    forever begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      s_axi_awvalid = !aw_done && (order != 2 || step >= lead);
      s_axi_wvalid = !w_done && (order != 1 || step >= lead);
      s_axi_bready = random_below(100) >= response_delay_percent;

      @(posedge ctrl_clk);
      if (s_axi_bvalid && !(aw_done && w_done) && !ctrl_closed)
        fail("bvalid before the address and data of the write were taken");
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        address_edge = ctrl_edge;
      end
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (b_waiting && ctrl_rst_n && (!s_axi_bvalid || s_axi_bresp !== b_seen))
        fail("write response changed before it was taken");
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        b_done = 1'b1;
      end
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_seen = s_axi_bresp;

      if (b_done) begin
        completed = 1'b1;
        break;
      end
      // The port closes from the second edge after the assertion edge, so an
      // access not held through the reset may still complete at the edge after it.
      edges_in_reset = ctrl_rst_n ? 0 : edges_in_reset + 1;
      if (edges_in_reset == 2 && !hold_in_reset) break;
      @(negedge core_clk);
      step++;
    end

    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_outstanding--;
  endtask

  task automatic axi_read_now(input logic [11:0] address, input bit hold_in_reset,
                              output logic [31:0] data, output logic [1:0] response,
                              output bit completed, output longint address_edge);
    bit ar_done;
    bit r_waiting;
    int edges_in_reset;
    logic [33:0] r_seen;

    ar_done = 1'b0;
    r_waiting = 1'b0;
    edges_in_reset = 0;
    r_seen = '0;
    completed = 1'b0;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    address_edge = -1;
    axi_outstanding++;

    forever begin
      s_axi_araddr = address;
      s_axi_arvalid = !ar_done;
      s_axi_rready = random_below(100) >= response_delay_percent;

      @(posedge ctrl_clk);
      if (s_axi_rvalid && !ar_done && !ctrl_closed)
        fail("rvalid before the read address was taken");
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        address_edge = ctrl_edge;
      end
      if (r_waiting && ctrl_rst_n && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_seen))
        fail("read response changed before it was taken");
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1'b1;
        break;
      end
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_seen = {s_axi_rresp, s_axi_rdata};

      // The port closes from the second edge after the assertion edge, so an
      // access not held through the reset may still complete at the edge after it.
      edges_in_reset = ctrl_rst_n ? 0 : edges_in_reset + 1;
      if (edges_in_reset == 2 && !hold_in_reset) break;
      @(negedge core_clk);
    end

    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_outstanding--;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response);
    bit completed;
    longint address_edge;
    axi_acquire();
    axi_write_now(address, data, strobes, random_below(3), 1'b0, response, completed, address_edge);
    axi_release();
    if (!completed) fail($sformatf("write to %03h got no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit completed;
    longint address_edge;
    axi_acquire();
    axi_read_now(address, 1'b0, data, response, completed, address_edge);
    axi_release();
    if (!completed) fail($sformatf("read of %03h got no response", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %b", data, address, response));
    if (address == ADDR_CTRL) shadow_ctrl = data & 32'h1;
    if (address == ADDR_FRAME_SIZE) shadow_frame_size = data & 32'h00FF00FF;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY || data !== expected)
      fail($sformatf("%s: read of %03h gave %08h (%b), expected %08h", what, address, data,
                     response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic wait_capture(input logic [3:0] number);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (status[7:4] == number) return;
      repeat (8) @(posedge ctrl_clk);
    end
    fail($sformatf("frame %0d was never captured (STATUS.FRAME)", number));
  endtask

  // FRAME SEQUENCER

  task automatic sequencer();
    int next;
    forever begin
      wait (frame_released + 1 < release_target && frame_released + 1 < plan_frames);
      next = frame_released + 1;
      if (shadow_frame_size != plan_frame_size(next) || shadow_ctrl[0] != plan_enable(next)) begin
        if (next > 0) wait_capture(plan_number(next - 1));
        if (shadow_frame_size != plan_frame_size(next))
          write_register(ADDR_FRAME_SIZE, plan_frame_size(next));
        if (shadow_ctrl[0] != plan_enable(next))
          write_register(ADDR_CTRL, {31'h0, plan_enable(next)});
      end
      frame_released = next;
    end
  endtask

  // RESETS

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Checks that a pixel beat offered through the reset is taken at the
  // latest 6 edges after the release.
  task automatic check_core_reopen();
    wait (!core_in_reset && core_edge >= core_release_edge + 8);
    if (!offered_at_reopen && first_transfer_after_release < 0)
      $display("bench: no pixel beat was due when the core port reopened");
    else if (first_transfer_after_release < 0
             || first_transfer_after_release > core_release_edge + 6)
      fail($sformatf("no pixel beat taken by 6 edges after the core reset release (first at %0d, release %0d)",
                     first_transfer_after_release, core_release_edge));
  endtask

  task automatic core_reset_in_traffic(input int cycles);
    dma_force = 1'b1;
    force_result_ready = 1'b1;
    core_reset_pulse(cycles);
    check_core_reopen();
    dma_force = 1'b0;
    force_result_ready = 1'b0;
    $display("bench: core reset, assertion at %0d, release at %0d", core_assert_edge, core_release_edge);
  endtask

  // A register port reset of the minimum length, with a read of ID offered
  // from the edge after the assertion until it is taken.
  task automatic ctrl_reset_with_held_read(input bit with_core);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint address_edge;

    axi_acquire();
    if (with_core) core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    // The port still takes a transfer at the edge after the assertion edge, so the
    // held read is offered only after it.
    repeat (2) ctrl_step();
    fork
      begin
        repeat (2) ctrl_step();
        ctrl_rst_n = 1'b1;
        if (with_core) core_rst_n = 1'b1;
      end
      axi_read_now(ADDR_ID, 1'b1, data, response, completed, address_edge);
    join
    axi_release();
    shadow_ctrl = 32'h0;
    shadow_frame_size = FRAME_SIZE_RESET;

    if (!completed || data !== ID_VALUE || response !== RESP_OKAY)
      fail($sformatf("read held through the register port reset gave %08h (%b)", data, response));
    if (address_edge > ctrl_release_edge + 4)
      fail($sformatf("read address taken %0d ctrl edges after the release, limit 4",
                     address_edge - ctrl_release_edge));
    $display("bench: register port reset, assertion at ctrl edge %0d, release at %0d, held read taken at %0d",
             ctrl_assert_edge, ctrl_release_edge, address_edge);
  endtask

  // RUN CONTROL

  task automatic power_up();
    for (int d = 0; d < 4; d++) begin
      frame_limit[d] = 1 << 30;
      starve_until[d] = 0;
      starve_armed[d] = 1'b0;
      expected_position[d] = 0;
      last_frame[d] = -1;
      stop_frame[d] = 1 << 30;
      stream_enter_frame(d, 0);
    end
    clear_resync();
    for (int s = 0; s < SLOTS; s++) cache_frame[s] = -1;

    repeat (16) @(negedge core_clk);
    run_active = 1'b1;
    ctrl_step();
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (8) ctrl_step();
    fork
      sequencer();
    join_none
  endtask

  // Mean result interval of consecutive blocks within a row, from the third
  // block on, against the steady-state limit for each partition.
  function automatic void check_block_time();
    longint sum;
    longint count;
    longint mean;

    sum = 0;
    count = 0;
    for (int d = 0; d < 4; d++) begin
      if (interval_count[d] == 0) begin
        fail($sformatf("no block interval measured for partition %0d", d));
        continue;
      end
      mean = (interval_sum[d] + interval_count[d] / 2) / interval_count[d];
      $display("bench: partition %0d block interval %0d cycles over %0d blocks", d, mean,
               interval_count[d]);
      if (mean > BLOCK_LIMIT)
        fail($sformatf("partition %0d takes %0d cycles a block, limit %0d", d, mean, BLOCK_LIMIT));
      sum += interval_sum[d];
      count += interval_count[d];
    end
    if (count != 0) $display("FIGURE cycles_per_block %0d", (sum + count / 2) / count);
  endfunction

  task automatic finish_run(input bit print_figure);
    logic [31:0] value;

    wait (frame_released + 1 >= release_target || frame_released + 1 >= plan_frames);
    drain();
    repeat (3000) @(posedge core_clk);

    if (frames_expected_since_reset == 0)
      fail("bench expected no frame after the last core reset");
    read_register(ADDR_RESULT_COUNT, value);
    if (value != 32'(results_since_reset))
      fail($sformatf("RESULT_COUNT %0d, words received since the core reset %0d", value,
                     results_since_reset));
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS.BUSY still set at the end (%08h)", value));

    $display("bench: %0d words checked, %0d partition frames complete, %0d core resets, %0d register port resets, %0d cycles",
             results_checked, frames_completed, core_resets, ctrl_resets, core_edge);
    if (print_figure) check_block_time();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic wait_frame_sent(input int d, input int fi);
    while (sof_frame[d].size() == 0 || sof_frame[d][sof_frame[d].size() - 1] < fi)
      @(posedge core_clk);
  endtask

  task automatic drain();
    while (!all_streams_idle() || results_pending()) @(posedge core_clk);
  endtask

  task automatic drain_released();
    wait (frame_released + 1 >= release_target || frame_released + 1 >= plan_frames);
    drain();
  endtask

  task automatic wait_stopped(input string what);
    longint started;
    started = core_edge;
    while (!(stream_stopped(0) && stream_stopped(1) && stream_stopped(2) && stream_stopped(3))) begin
      if (core_edge > started + 100000) begin
        fail($sformatf("bench: streams never reached their stops %s", what));
        show_streams();
        $finish;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void clear_stops();
    for (int d = 0; d < 4; d++) stop_frame[d] = 1 << 30;
  endfunction

  // every word due from plan frame first on
  function automatic longint words_from(int first);
    longint total;
    total = 0;
    for (int fi = first; fi < plan_frames; fi++)
      if (plan_expected(fi))
        for (int d = 0; d < 4; d++) total += expected_count(fi, d);
    return total;
  endfunction

  task automatic ctrl_reset_pulse(input int cycles);
    axi_acquire();
    ctrl_rst_n = 1'b0;
    repeat (cycles) ctrl_step();
    ctrl_rst_n = 1'b1;
    repeat (6) ctrl_step();
    axi_release();
    shadow_ctrl = 32'h0;
    shadow_frame_size = FRAME_SIZE_RESET;
    $display("bench: register port reset at ctrl edge %0d for %0d cycles", ctrl_assert_edge, cycles);
  endtask

  // TESTS

  task automatic test_workload();
    watchdog_cycles = 200000;
    gap_percent = 15;
    blind_percent = 5;
    measure_figure = 1'b1;
    power_up();
    release_target = plan_frames;
    finish_run(1'b1);
  endtask

  task automatic test_bursts();
    watchdog_cycles = 250000;
    dma_mode = DMA_BURST;
    gap_percent = 5;
    ready_percent = 60;
    stall_chance = 4000;
    stall_low = 1500;
    stall_high = 5000;
    power_up();
    release_target = plan_frames;
    finish_run(1'b0);
  endtask

  task automatic test_shapes();
    watchdog_cycles = 500000;
    gap_percent = 20;
    ready_percent = 85;
    power_up();
    release_target = plan_frames;
    finish_run(1'b0);
  endtask

  task automatic test_extremes();
    watchdog_cycles = 250000;
    gap_percent = 10;
    power_up();
    release_target = plan_frames;
    finish_run(1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] kept_ctrl;
    logic [31:0] kept_size;

    watchdog_cycles = 300000;
    gap_percent = 15;
    ready_percent = 80;
    power_up();
    release_target = plan_frames;

    wait_frame_sent(0, 1);
    repeat (random_range(1000, 14000)) @(negedge core_clk);
    kept_ctrl = shadow_ctrl;
    kept_size = shadow_frame_size;
    core_reset_in_traffic(4);
    expect_register(ADDR_CTRL, kept_ctrl, "CTRL after a core reset");
    expect_register(ADDR_FRAME_SIZE, kept_size, "FRAME_SIZE after a core reset");
    finish_run(1'b0);
  endtask

  task automatic test_ctrl_reset();
    watchdog_cycles = 250000;
    gap_percent = 15;
    ready_percent = 90;
    power_up();

    release_target = 3;
    wait_capture(plan_number(2));
    repeat (random_range(0, 6000)) @(negedge core_clk);
    if (!results_pending()) fail("bench: frame 2 already finished before the register port reset");
    ctrl_reset_with_held_read(1'b0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a register port reset");
    expect_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after a register port reset");
    expect_register(ADDR_ID, ID_VALUE, "ID after a register port reset");

    release_target = plan_frames;
    finish_run(1'b0);
  endtask

  task automatic test_resync();
    logic [31:0] status;

    watchdog_cycles = 300000;
    gap_percent = 10;
    priority_partition = 3;
    power_up();
    for (int d = 0; d < 3; d++) frame_limit[d] = 1;
    release_target = plan_frames;

    // partition 3 has finished its only row of frame 1 and holds the start
    // of frame 2, while the rows of the last stripe are still running
    wait_frame_sent(3, 2);
    while (expected_frames[3].size() != 0 && expected_frames[3][0] == 1) @(posedge core_clk);
    read_register(ADDR_STATUS, status);
    $display("bench: partition 3 done with frame 1 at %0d, STATUS %08h, frames due %0d %0d %0d",
             core_edge, status, expected_frames[0].size(), expected_frames[1].size(),
             expected_frames[2].size());
    if (expected_frames[0].size() == 0 || expected_frames[1].size() == 0
        || expected_frames[2].size() == 0)
      fail("bench: partitions 0 to 2 finished frame 1 along with partition 3");
    repeat (random_range(0, 200)) @(negedge core_clk);
    core_reset_in_traffic(4);
    for (int d = 0; d < 3; d++) frame_limit[d] = 1 << 30;
    priority_partition = -1;
    finish_run(1'b0);
  endtask

  task automatic test_uneven();
    watchdog_cycles = 300000;
    gap_percent = 10;

    // 2 within a row, 1 at a row end, 0 at the start of a stripe, 3 at the
    // end of its last row of a frame
    power_up();
    starve_frame = '{2, 1, 1, 1};
    starve_row = '{4, 5, 2, 7};
    starve_item = '{0, 19, 7, 19};
    starve_length = '{6000, 7000, 7000, 6000};
    starve_armed = '{1'b1, 1'b1, 1'b1, 1'b1};
    release_target = plan_frames;
    finish_run(1'b0);
  endtask

  // The result port is held long enough for the partitions to fill their
  // result registers and wait in their final state, where the predictor
  // still hands them the next centre. A hold that filled them all lets at
  // least 14 words out at once: two in the formatter's output, and a slice,
  // a result register and a slot for each partition.
  task automatic test_held_results();
    longint checked;
    longint most_released;

    watchdog_cycles = 300000;
    gap_percent = 10;
    ready_percent = 90;
    power_up();
    release_target = plan_frames;

    most_released = 0;
    for (int fi = 1; fi < plan_frames; fi++) begin
      wait_frame_sent(0, fi);
      repeat (random_range(1000, 3000)) @(negedge core_clk);
      stall_until = core_edge + longint'(random_range(9000, 12000));
      while (core_edge < stall_until) @(posedge core_clk);
      checked = results_checked;
      repeat (200) @(posedge core_clk);
      $display("bench: result port held in frame %0d until %0d, then %0d words in 200 cycles", fi,
               stall_until, results_checked - checked);
      most_released = max_int(most_released, results_checked - checked);
    end
    if (most_released < 14)
      fail($sformatf("no hold filled every result register (at most %0d words at once)",
                     most_released));
    finish_run(1'b0);
  endtask

  // Partition 0 is a frame ahead at the reset, as the wavefront leaves it.
  // Plan frames 1 to 5 are B to F. After the reset partition 0 alone gets
  // the rest of its row of C and the start of D, and then all four are
  // served, so the others get the rest of their rows of B and the start of C.
  task automatic test_resync_lead();
    int b;

    b = 1;
    watchdog_cycles = 200000;
    stall_limit = 20000;
    gap_percent = 0;
    blind_percent = 0;
    power_up();

    // partition 0 into C, the others inside B
    set_stop(0, b + 1, 0, 6, 0);
    for (int d = 1; d < 4; d++) set_stop(d, b, d, 12, 0);
    release_target = plan_frames;
    wait_stopped("before the core reset");
    $display("bench: partition 0 inside frame %0d, partitions 1 to 3 inside frame %0d at %0d",
             stream_frame[0], stream_frame[1], core_edge);

    // reset, then partition 0 alone up to the start of D
    set_stop(0, b + 2, 0, 0, 1);
    core_reset_in_traffic(6);
    while (!stream_stopped(0)) @(posedge core_clk);
    clear_stops();
    if (noted_frame != b + 2 || noted_partition != 0)
      fail($sformatf("bench: frame %0d of partition %0d noted, expected D from partition 0",
                     noted_frame, noted_partition));

    drain_released();
    if (common_frame != b + 3)
      fail($sformatf("bench: common frame %0d, expected E (%0d)", common_frame, b + 3));
    if (results_since_reset != words_from(b + 3))
      fail($sformatf("%0d words after the core reset, frames E and F give %0d",
                     results_since_reset, words_from(b + 3)));
    finish_run(1'b0);
  endtask

  // Partitions 1 to 3 are a frame ahead at the reset. Frames of 5 block rows
  // leave them no row in the second stripe, so partition 0 still has row 4 of
  // B to come while the others hold parts of their rows of C. After the reset
  // partition 1 alone gets the rest of its row of C and the start of D, and
  // then all four are served.
  task automatic test_resync_lag();
    int b;

    b = 1;
    watchdog_cycles = 200000;
    stall_limit = 20000;
    gap_percent = 0;
    blind_percent = 0;
    power_up();

    // partition 0 before row 4 of B, the others inside C
    set_stop(0, b, 4, 0, 0);
    set_stop(1, b + 1, 1, 5, 0);
    for (int d = 2; d < 4; d++) set_stop(d, b + 1, d, 2, 0);
    release_target = plan_frames;
    wait_stopped("before the core reset");
    $display("bench: partition 0 before row 4 of frame %0d, partitions 1 to 3 inside frame %0d at %0d",
             stream_frame[0], stream_frame[1], core_edge);

    // reset, then partition 1 alone up to the start of D
    set_stop(1, b + 2, 1, 0, 1);
    core_reset_in_traffic(6);
    while (!stream_stopped(1)) @(posedge core_clk);
    clear_stops();
    if (noted_frame != b + 2 || noted_partition != 1)
      fail($sformatf("bench: frame %0d of partition %0d noted, expected D from partition 1",
                     noted_frame, noted_partition));

    drain_released();
    if (common_frame != b + 3)
      fail($sformatf("bench: common frame %0d, expected E (%0d)", common_frame, b + 3));
    if (results_since_reset != words_from(b + 3))
      fail($sformatf("%0d words after the core reset, frames E and F give %0d",
                     results_since_reset, words_from(b + 3)));
    finish_run(1'b0);
  endtask

  // Plan frame 2 is sent 1 x 3 after a register port reset and is captured
  // with ENABLE at 0 and the reset size, which gives partition 3 a row that
  // it never receives. Frame 4 has the same copy.
  task automatic test_dropped_short();
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint checked_before;

    watchdog_cycles = 200000;
    stall_limit = 20000;
    gap_percent = 10;
    power_up();

    release_target = 2;
    drain_released();
    repeat (200) @(posedge core_clk);
    expect_register(ADDR_STATUS, {24'h0, plan_number(1), 4'h0}, "STATUS before the register port reset");
    ctrl_reset_pulse(6);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a register port reset");
    expect_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after a register port reset");
    read_register(ADDR_FRAME_COUNT, count_before);
    checked_before = results_checked;

    release_target = plan_frames;
    drain_released();
    if (results_checked - checked_before != words_from(2))
      fail($sformatf("%0d words after the dropped frame, expected %0d",
                     results_checked - checked_before, words_from(2)));
    read_register(ADDR_FRAME_COUNT, count_after);
    if (count_after - count_before != 32'(plan_frames - 2))
      fail($sformatf("FRAME_COUNT went from %0d to %0d over %0d frames", count_before, count_after,
                     plan_frames - 2));
    finish_run(1'b0);
  endtask

  // Partition 3 has no row in plan frames 2 to 5 and is served first, so it
  // takes the start of frame 6 as soon as that frame is released, while
  // partition 1 is starved inside its row of frame 5.
  task automatic test_short_frames();
    int ahead;
    int behind;

    watchdog_cycles = 300000;
    stall_limit = 20000;
    gap_percent = 5;
    priority_partition = 3;
    power_up();
    starve_frame[1] = 5;
    starve_row[1] = 1;
    starve_item[1] = 6;
    starve_length[1] = 8000;
    starve_armed[1] = 1'b1;
    release_target = plan_frames;

    drain_released();
    ahead = -1;
    behind = -1;
    foreach (sof_frame[3][i]) if (sof_frame[3][i] == 6) ahead = i;
    foreach (sof_frame[1][i]) if (sof_frame[1][i] == 6) behind = i;
    if (ahead < 0 || behind < 0 || sof_edge[3][ahead] > sof_edge[1][behind])
      fail("bench: partition 3 did not take the start of frame 6 before partition 1");
    else
      $display("bench: start of frame 6 taken by partition 3 at %0d and by partition 1 at %0d",
               sof_edge[3][ahead], sof_edge[1][behind]);
    if (results_since_reset != words_from(1))
      fail($sformatf("%0d words, frames 1 to %0d give %0d", results_since_reset, plan_frames - 1,
                     words_from(1)));
    finish_run(1'b0);
  endtask

  task automatic check_access(input logic [11:0] address, input bit write,
                              input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    logic [31:0] read_data;
    if (write) begin
      axi_write(address, data, strobes, response);
      if (response !== expected_response)
        fail($sformatf("write to %03h answered %b, expected %b", address, response,
                       expected_response));
    end else begin
      axi_read(address, read_data, response);
      if (response !== expected_response || (expected_response == RESP_SLVERR && read_data !== 0))
        fail($sformatf("read of %03h gave %08h (%b), expected response %b", address, read_data,
                       response, expected_response));
    end
  endtask

  task automatic write_with_order(input logic [11:0] address, input logic [31:0] data,
                                  input int order);
    logic [1:0] response;
    bit completed;
    longint address_edge;
    axi_acquire();
    axi_write_now(address, data, 4'hF, order, 1'b0, response, completed, address_edge);
    axi_release();
    if (!completed || response !== RESP_OKAY)
      fail($sformatf("write with order %0d to %03h failed (%b)", order, address, response));
  endtask

  // Offers a write and a read of one address at the same edge.
  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data,
                                         input logic [31:0] expected);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_completed;
    bit read_completed;
    longint write_edge;
    longint read_edge;
    axi_acquire();
    fork
      axi_write_now(address, data, 4'hF, 0, 1'b0, write_response, write_completed, write_edge);
      axi_read_now(address, 1'b0, read_data, read_response, read_completed, read_edge);
    join
    axi_release();
    if (!write_completed || write_response !== RESP_OKAY)
      fail("write offered with a read got no OKAY response");
    if (!read_completed || read_response !== RESP_OKAY || read_data !== expected)
      fail($sformatf("read offered with a write of %03h gave %08h, expected the new value %08h",
                     address, read_data, expected));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h400,
                                  12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] status;

    watchdog_cycles = 300000;
    gap_percent = 15;
    ready_percent = 90;
    response_delay_percent = 50;
    power_up();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE reset value");
    expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_register(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT reset value");
    expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");

    // byte strobes
    check_access(ADDR_CTRL, 1'b1, 32'hFFFFFFFF, 4'hE, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a write without byte 0");
    check_access(ADDR_CTRL, 1'b1, 32'hFFFFFFFF, 4'h1, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after a write of byte 0");
    check_access(ADDR_CTRL, 1'b1, 32'hFFFFFFFE, 4'hF, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after clearing ENABLE");
    check_access(ADDR_FRAME_SIZE, 1'b1, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    expect_register(ADDR_FRAME_SIZE, 32'h00FF00FF, "FRAME_SIZE unused bits");
    check_access(ADDR_FRAME_SIZE, 1'b1, 32'h12345678, 4'h1, RESP_OKAY);
    expect_register(ADDR_FRAME_SIZE, 32'h00FF0078, "FRAME_SIZE after a write of byte 0");
    check_access(ADDR_FRAME_SIZE, 1'b1, 32'h12345678, 4'h4, RESP_OKAY);
    expect_register(ADDR_FRAME_SIZE, 32'h00340078, "FRAME_SIZE after a write of byte 2");
    check_access(ADDR_FRAME_SIZE, 1'b1, 32'hFFFFFFFF, 4'hA, RESP_OKAY);
    expect_register(ADDR_FRAME_SIZE, 32'h00340078, "FRAME_SIZE after a write of bytes 1 and 3");

    // read-only registers ignore writes
    check_access(ADDR_ID, 1'b1, 32'h0, 4'hF, RESP_OKAY);
    check_access(ADDR_STATUS, 1'b1, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    check_access(ADDR_RESULT_COUNT, 1'b1, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    check_access(ADDR_FRAME_COUNT, 1'b1, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after a write");
    expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");

    // unmapped offsets
    foreach (unmapped[i]) begin
      check_access(unmapped[i], 1'b0, 32'h0, 4'h0, RESP_SLVERR);
      check_access(unmapped[i], 1'b1, 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
    end
    check_access(12'h01B, 1'b0, 32'h0, 4'h0, RESP_SLVERR);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(ADDR_FRAME_SIZE, 32'h00340078, "FRAME_SIZE after unmapped writes");

    // address bits 1:0
    expect_register(12'h003, ID_VALUE, "ID at offset 3");
    check_access(12'h006, 1'b1, 32'h1, 4'hF, RESP_OKAY);
    expect_register(12'h005, 32'h1, "CTRL written and read at offsets 6 and 5");
    check_access(12'h00B, 1'b1, 32'h00090002, 4'hF, RESP_OKAY);
    expect_register(ADDR_FRAME_SIZE, 32'h00090002, "FRAME_SIZE written at offset B");
    expect_register(12'h017, 32'h0, "FRAME_COUNT at offset 17");

    // channel orders and a write and a read at one edge
    for (int order = 0; order < 3; order++) begin
      write_with_order(ADDR_FRAME_SIZE, 32'h00010000 * (order + 1) + 32'h5, order);
      expect_register(ADDR_FRAME_SIZE, 32'h00010000 * (order + 1) + 32'h5,
                      $sformatf("FRAME_SIZE after a write with order %0d", order));
    end
    write_and_read_together(ADDR_FRAME_SIZE, 32'h00070003, 32'h00070003);
    write_and_read_together(ADDR_CTRL, 32'h0, 32'h0);
    write_and_read_together(ADDR_CTRL, 32'h1, 32'h1);
    write_and_read_together(ADDR_CTRL, 32'h0, 32'h0);
    shadow_ctrl = 32'h0;
    shadow_frame_size = 32'h00070003;

    // frames with changing configuration
    release_target = plan_frames;
    wait_capture(plan_number(1));
    read_register(ADDR_FRAME_COUNT, count_before);
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS.BUSY clear during frame 1 (%08h)", status));
    wait_capture(plan_number(plan_frames - 1));
    read_register(ADDR_FRAME_COUNT, value);
    if (value != count_before + 32'(plan_frames - 2))
      fail($sformatf("FRAME_COUNT went from %0d to %0d over %0d frames", count_before, value,
                     plan_frames - 2));
    finish_run(1'b0);
  endtask

  // Reads FRAME_COUNT after letting two frame starts through, so that the
  // counter is not zero and holds still.
  task automatic prime_frame_count(output logic [31:0] count);
    logic [31:0] again;
    release_target = max_int(release_target, next_sof_frame(0) + 2);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      read_register(ADDR_FRAME_COUNT, count);
      if (count != 0 && frame_released + 1 >= release_target && all_streams_sof_free()) break;
      repeat (4) @(posedge ctrl_clk);
    end
    repeat (40) @(posedge ctrl_clk);
    read_register(ADDR_FRAME_COUNT, count);
    read_register(ADDR_FRAME_COUNT, again);
    if (count == 0 || count != again) fail($sformatf("FRAME_COUNT not settled (%0d, %0d)", count, again));
  endtask

  function automatic bit all_streams_sof_free();
    return stream_done[0] || !stream_sof[0] || stream_frame[0] >= release_target;
  endfunction

  task automatic test_reset_sweep();
    logic [31:0] count;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint address_edge;
    longint started;
    int latest;
    int sweep_first;

    watchdog_cycles = 300000;
    sweep_first = 1;
    while (plan_height(sweep_first) != 1) sweep_first++;
    gap_percent = 10;
    ready_percent = 90;
    power_up();

    // both resets together in traffic
    release_target = 3;
    wait_frame_sent(0, 1);
    repeat (random_range(300, 3000)) @(negedge core_clk);
    sof_hold = 1'b1;
    dma_force = 1'b1;
    force_result_ready = 1'b1;
    ctrl_reset_with_held_read(1'b1);
    check_core_reopen();
    dma_force = 1'b0;
    force_result_ready = 1'b0;
    expect_register(ADDR_CTRL, 32'h0, "CTRL after both resets");
    write_register(ADDR_FRAME_SIZE, plan_frame_size(1));
    write_register(ADDR_CTRL, 32'h1);

    // whichever start comes first is noted, so one frame past the latest
    // pending start is whole
    latest = 0;
    for (int d = 0; d < 4; d++) latest = max_int(latest, next_sof_frame(d));
    if (latest + 1 >= sweep_first) fail("bench: frame list too short for the reset sweep");
    sof_hold = 1'b0;
    release_target = latest + 2;
    drain();
    if (frames_expected_since_reset == 0) fail("bench: no whole frame followed both resets");
    $display("bench: frames after both resets done at %0d", core_edge);

    // core reset in each cycle of a pixel burst, once the sweep frames'
    // size is written
    release_target = sweep_first + 2;
    wait (frame_released >= sweep_first + 1);
    dma_mode = DMA_BURST;
    burst_limit = 16;
    gap_percent = 0;
    force_result_ready = 1'b1;
    for (int i = 0; i < 18; i++) begin
      started = bursts_started;
      wait (bursts_started != started);
      repeat (i) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (!core_in_reset && core_edge >= core_release_edge + 8);
    end
    dma_mode = DMA_RANDOM;
    burst_limit = 0;
    force_result_ready = 1'b0;
    $display("bench: burst sweep done at %0d", core_edge);

    // register port reset in each cycle of a write
    for (int i = 0; i < 8; i++) begin
      axi_acquire();
      fork
        axi_write_now(ADDR_CTRL, 32'h1, 4'hF, i % 3, 1'b0, response, completed, address_edge);
        begin
          repeat (i) ctrl_step();
          ctrl_rst_n = 1'b0;
          repeat (4) ctrl_step();
          ctrl_rst_n = 1'b1;
        end
      join
      axi_release();
      repeat (6) ctrl_step();
      shadow_ctrl = 32'h0;
      shadow_frame_size = FRAME_SIZE_RESET;
      expect_register(ADDR_CTRL, 32'h0, $sformatf("CTRL after a reset in cycle %0d of a write", i));
      expect_register(ADDR_FRAME_SIZE, FRAME_SIZE_RESET,
                      $sformatf("FRAME_SIZE after a reset in cycle %0d of a write", i));
    end

    // core reset in each cycle of a write
    for (int i = 0; i < 12; i++) begin
      value = 32'h00010000 * (i + 1) + 32'(i + 2);
      axi_acquire();
      fork
        axi_write_now(ADDR_FRAME_SIZE, value, 4'hF, i % 3, 1'b0, response, completed, address_edge);
        begin
          repeat (i) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (4) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      axi_release();
      if (!completed || response !== RESP_OKAY)
        fail($sformatf("write with a core reset in core cycle %0d: completed %0d response %b",
                       i, completed, response));
      expect_register(ADDR_FRAME_SIZE, value,
                      $sformatf("FRAME_SIZE written across a core reset in core cycle %0d", i));
      wait (!core_in_reset && core_edge >= core_release_edge + 8);
    end
    write_register(ADDR_FRAME_SIZE, plan_frame_size(sweep_first));
    write_register(ADDR_CTRL, 32'h1);
    $display("bench: write sweeps done at %0d", core_edge);

    // core reset in each cycle of a read of a core counter
    for (int i = 0; i < 12; i++) begin
      prime_frame_count(count);
      axi_acquire();
      fork
        axi_read_now(ADDR_FRAME_COUNT, 1'b0, value, response, completed, address_edge);
        begin
          repeat (i) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (4) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      axi_release();
      if (!completed || response !== RESP_OKAY || (value != count && value != 0))
        fail($sformatf("FRAME_COUNT read with a core reset in core cycle %0d gave %0d (%b), expected %0d or 0",
                       i, value, response, count));
      wait (!core_in_reset && core_edge >= core_release_edge + 8);
    end

    // register port reset in each cycle of the same read
    prime_frame_count(count);
    for (int i = 0; i < 8; i++) begin
      axi_acquire();
      fork
        axi_read_now(ADDR_FRAME_COUNT, 1'b0, value, response, completed, address_edge);
        begin
          repeat (i) ctrl_step();
          ctrl_rst_n = 1'b0;
          repeat (4) ctrl_step();
          ctrl_rst_n = 1'b1;
        end
      join
      axi_release();
      if (completed && (value !== count || response !== RESP_OKAY))
        fail($sformatf("FRAME_COUNT read with a register port reset in cycle %0d gave %0d (%b), expected %0d",
                       i, value, response, count));
      repeat (6) ctrl_step();
    end
    shadow_ctrl = 32'h0;
    shadow_frame_size = FRAME_SIZE_RESET;
    expect_register(ADDR_FRAME_COUNT, count, "FRAME_COUNT after register port resets");
    write_register(ADDR_FRAME_SIZE, plan_frame_size(sweep_first));
    write_register(ADDR_CTRL, 32'h1);
    $display("bench: read sweeps done at %0d", core_edge);

    // status counters read as zero while the core is held in reset
    prime_frame_count(count);
    wait (results_since_reset > 0);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (150) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (6) ctrl_step();
        expect_register(ADDR_STATUS, 32'h0, "STATUS during a core reset");
        expect_register(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT during a core reset");
        expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT during a core reset");
        expect_register(ADDR_CTRL, 32'h1, "CTRL during a core reset");
        expect_register(ADDR_FRAME_SIZE, plan_frame_size(sweep_first), "FRAME_SIZE during a core reset");
        if (!core_in_reset) fail("bench: counter reads outlasted the core reset");
      end
    join
    wait (!core_in_reset && core_edge >= core_release_edge + 8);

    release_target = max_int(release_target, next_sof_frame(0) + 2);
    finish_run(1'b0);
  endtask

  // MAIN

  initial begin
    string path;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    random_state = {32'h9E3779B9 ^ run_seed, 32'h7F4A7C15 + run_seed};
    void'(random32());

    path = {"tests/cases/", test_name, ".hex"};
    if (!load_case(path)) begin
      $display("BENCH FAIL cannot use %s for test '%s'", path, test_name);
      $finish;
    end
    $display("bench: test %s seed %0d, %0d frames, period %0.3f ns", test_name, run_seed,
             plan_frames, period_ns);

    case (test_name)
      "workload":    test_workload();
      "bursts":      test_bursts();
      "shapes":      test_shapes();
      "extremes":    test_extremes();
      "core_reset":  test_core_reset();
      "ctrl_reset":  test_ctrl_reset();
      "resync":      test_resync();
      "uneven":      test_uneven();
      "held_results": test_held_results();
      "resync_lead": test_resync_lead();
      "resync_lag":  test_resync_lag();
      "dropped_short": test_dropped_short();
      "short_frames": test_short_frames();
      "registers":   test_registers();
      "reset_sweep": test_reset_sweep();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase
  end

endmodule
