// Pixel beat distributor with frame capture and one broadcast register for the four partitions.
module tcm_pixel_dist (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              port_open,
    input  logic              scan_en,

    input  logic              pix_in_valid,
    input  logic [1:0]        pix_in_dest,
    input  logic              pix_in_kind,
    input  logic              pix_in_sof,
    input  logic [3:0]        pix_in_frame,
    input  logic [255:0]      pix_in_data,
    output logic [3:0]        pix_in_ready,

    output logic [3:0]        pix_valid,
    output logic              pix_kind,
    output logic [255:0]      pix_data,
    input  logic [3:0]        pix_ready,
    output logic [3:0][7:0]   cfg_width,

    input  logic              ctrl_enable,
    input  logic [7:0]        frame_width,
    input  logic [7:0]        frame_height,

    output logic [3:0]        frame_start,
    output logic [3:0]        frame_copy,
    output logic [1:0][7:0]   copy_width,
    output logic [1:0][7:0]   copy_height,
    input  logic [3:0]        frame_done,
    input  logic [3:0]        done_copy,

    output logic              status_busy,
    output logic [3:0]        status_frame,
    output logic [31:0]       frame_count
);

    localparam int BEAT = 262;

    logic [3:0]            skid_ready;
    logic [3:0]            skid_push;
    logic [3:0]            skid_pop;
    logic [3:0]            head_valid;
    logic [BEAT-1:0]       head_beat [4];
    logic [3:0]            head_sof;
    logic [3:0][3:0]       head_frame;

    logic [3:0]            discarding;   // beats are dropped up to the next frame start
    logic [3:0]            decided;      // head frame start checked and to be forwarded
    logic [3:0][1:0]       copy_in_use;
    logic [3:0][1:0]       copy_seen;    // partition has checked the frame start of the copy's frame
    logic [1:0][3:0]       copy_needed;  // partition has not passed the copy's frame yet

    logic                  running;      // common frame found after the core reset
    logic [3:0]            reported;     // first frame start after the reset waits at the head
    logic [3:0]            may_lag;      // partition can still meet frames older than the last capture
    logic [3:0][3:0]       reported_frame;
    logic [3:0]            needed;       // partition must report before the common frame is found
    logic                  decide;
    logic [3:0]            newest_frame; // newest frame reported by a needed partition
    logic [3:0]            before_newest;
    logic [3:0]            common_step;
    logic [3:0]            decide_frame; // one before the common frame
    logic [3:0]            last_frame;   // last captured frame, or the noted one before the common frame
    logic                  last_clk;
    logic                  report_clk;

    logic                  config_live;      // enabled with a nonzero size
    logic [7:0]            config_width;
    logic [7:0]            config_height;

    logic [1:0]            copy_valid;
    logic [1:0][3:0]       copy_tag;
    logic [1:0]            copy_live;    // enabled with a nonzero size

    logic [3:0]            check_wait;
    logic [3:0]            check_ready;
    logic [3:0]            check_next;   // one after the last captured frame
    logic [3:0]            check_old;    // before the last captured frame and in no copy
    logic [3:0]            check_pick;
    logic [1:0]            check_index;
    logic                  new_live;
    logic                  check_fire;     // registered decision is applied this cycle
    logic [3:0]            check_one_hot;
    logic                  pick_report;
    logic                  pick_old;
    logic                  pick_capture;
    logic                  pick_take;
    logic                  pick_live;
    logic [3:0]            pick_frame;
    logic                  pick_index_valid;
    logic [1:0]            pick_index;
    logic                  capture_clk;

    logic [3:0]            forward_ready;
    logic [3:0]            eligible;
    logic [3:0]            grant;
    logic [1:0]            grant_index;
    logic [1:0]            round_robin;
    logic [3:0]            broadcast_for;
    logic [3:0][1:0]       offer_wait;     // cycles until a partition may be offered again
    logic [3:0]            ready_seen;     // partition's pix_ready one cycle late
    logic                  broadcast_load;
    logic                  broadcast_clk;
    logic [BEAT-1:0]       grant_beat;

    // SKID BUFFERS
    for (genvar d = 0; d < 4; d++) begin : g_skid
        assign skid_push[d] = pix_in_valid && (pix_in_dest == 2'(d)) && pix_in_ready[d];

        tcm_skid_buffer #(.WIDTH(BEAT)) u_skid (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .push       (skid_push[d]),
            .push_beat  ({pix_in_kind, pix_in_sof, pix_in_frame, pix_in_data}),
            .pop        (skid_pop[d]),
            .ready      (skid_ready[d]),
            .head_valid (head_valid[d]),
            .head_beat  (head_beat[d])
        );

        assign head_sof[d]   = head_beat[d][260];
        assign head_frame[d] = head_beat[d][259:256];
    end

    assign pix_in_ready = skid_ready & {4{port_open}};

    // CONFIGURATION STAGE
    // The register port's values pass one core_clk register before they are used, so
    // that no path runs from the ctrl_clk registers in the east strip into the skid
    // buffers' gate enables in the west.
    always_ff @(posedge clk) begin
        config_live   <= ctrl_enable && (frame_width != 8'd0) && (frame_height != 8'd0);
        config_width  <= frame_width;
        config_height <= frame_height;
    end

    // FRAME START CHECK
    // One frame start is checked per cycle, lowest partition first. Frames are captured in
    // order, so a partition that reaches a later frame start waits for the frames between.
    // Only a partition that may lag, after a core reset until it starts a frame or after a
    // dropped frame that it had not reached was replaced, can meet an older frame, and only
    // for such a partition are frame numbers compared within 8 frames of the last capture.
    assign new_live = config_live;

    for (genvar d = 0; d < 4; d++) begin : g_check
        logic       copy_bit;
        logic       tag_match;
        logic [3:0] frame_step;
        logic       slot_busy;

        assign copy_bit       = head_frame[d][0];
        assign tag_match      = copy_valid[copy_bit] && (copy_tag[copy_bit] == head_frame[d]);
        assign frame_step     = head_frame[d] - last_frame;
        assign slot_busy      = copy_valid[copy_bit] && (copy_needed[copy_bit] != 4'd0);
        assign check_next[d]  = !tag_match && (frame_step == 4'd1);
        assign check_old[d]   = !tag_match && may_lag[d] && ((frame_step == 4'd0) || (frame_step > 4'd8));
        assign check_wait[d]  = head_valid[d] && head_sof[d] && !decided[d] && !pick_index_valid;
        assign check_ready[d] = running ? (tag_match || check_old[d] || (check_next[d] && !slot_busy))
                                        : !reported[d];
    end

    // A copy stays while a partition works on its frame, and also while a partition with a
    // row in that frame has not reached its frame start yet. A dropped frame's height need
    // not describe what the DMA sends, so its copy waits for no partition that has not
    // reached it, and such a partition later discards the frame as an old one.
    for (genvar b = 0; b < 2; b++) begin : g_needed
        for (genvar p = 0; p < 4; p++) begin : g_partition
            assign copy_needed[b][p] = copy_in_use[p][b]
                                       || (copy_live[b] && !copy_seen[p][b] && (copy_height[b] > 8'(p)));
        end
    end

    // The check is registered and applied in the next cycle; no check starts while one is
    // being applied, so every check sees the state left by the one before.
    always_comb begin
        check_pick  = 4'd0;
        check_index = 2'd0;
        for (int d = 3; d >= 0; d--) begin
            if (check_wait[d] && check_ready[d]) begin
                check_pick  = 4'd1 << d;
                check_index = 2'(d);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pick_index_valid <= 1'b0;
        end else begin
            pick_index_valid <= (check_pick != 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        pick_index   <= check_index;
        pick_report  <= !running;
        pick_old     <= check_old[check_index];
        pick_capture <= check_next[check_index];
        pick_frame   <= head_frame[check_index];
    end

    assign check_fire    = pick_index_valid;
    assign check_one_hot = check_fire ? (4'd1 << pick_index) : 4'd0;
    assign pick_take     = !pick_report && !pick_old;
    assign pick_live     = pick_capture ? new_live : copy_live[pick_frame[0]];

    // COMMON FRAME AFTER A CORE RESET
    // Every partition holds its first frame start after the reset, and the first one checked
    // is noted. Partition 0 has a row in every frame, and the partitions below the height of
    // an enabled next frame have rows too. Once these have reported, none of them can have
    // taken the frame start of the newest reported frame before the reset, so the common
    // frame is the later of that frame and the one after the noted one.
    for (genvar p = 0; p < 4; p++) begin : g_report
        assign needed[p] = (p == 0) || (config_live && (config_height > 8'(p)));
    end

    assign decide = !running && !check_fire && ((reported | ~needed) == 4'hf);

    always_comb begin
        logic [3:0] step;

        newest_frame = reported_frame[0];
        for (int p = 1; p < 4; p++) begin
            step = reported_frame[p] - newest_frame;
            if (needed[p] && (step != 4'd0) && !step[3]) begin
                newest_frame = reported_frame[p];
            end
        end
    end

    assign before_newest = newest_frame - 4'd1;
    assign common_step   = before_newest - last_frame;
    assign decide_frame  = ((common_step != 4'd0) && !common_step[3]) ? before_newest : last_frame;

    clock_gate u_report_gate (
        .clk         (clk),
        .enable      ((check_fire && pick_report) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!reset_n) begin
                reported_frame[p] <= 4'd0;
            end else if (pick_index == 2'(p)) begin
                reported_frame[p] <= pick_frame;
            end
        end
    end

    clock_gate u_last_gate (
        .clk         (clk),
        .enable      ((check_fire && pick_take && pick_capture) || (check_fire && pick_report && (reported == 4'd0))
                      || decide || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        if (!reset_n) begin
            last_frame <= 4'd0;
        end else if (decide) begin
            last_frame <= decide_frame;
        end else begin
            last_frame <= pick_frame;
        end
    end

    // FRAME STATE
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            running     <= 1'b0;
            reported    <= 4'd0;
            may_lag     <= 4'd0;
            discarding  <= 4'hf;
            decided     <= 4'd0;
            copy_in_use <= '0;
            copy_seen   <= '0;
        end else begin
            if (decide) begin
                running <= 1'b1;
                may_lag <= 4'hf;
            end

            if (check_fire) begin
                if (pick_report) begin
                    reported[pick_index] <= 1'b1;
                end else if (pick_old) begin
                    discarding[pick_index] <= 1'b1;
                end else begin
                    discarding[pick_index] <= !pick_live;
                    decided[pick_index]    <= pick_live;
                    may_lag[pick_index]    <= 1'b0;
                end
            end

            for (int d = 0; d < 4; d++) begin
                if (grant[d]) begin
                    decided[d] <= 1'b0;
                end
                for (int b = 0; b < 2; b++) begin
                    if (check_fire && pick_take && (pick_frame[0] == 1'(b))) begin
                        if (pick_index == 2'(d)) begin
                            copy_seen[d][b] <= 1'b1;
                        end else if (pick_capture) begin
                            copy_seen[d][b] <= 1'b0;
                            if (copy_valid[b] && !copy_live[b] && !copy_seen[d][b]) begin
                                may_lag[d] <= 1'b1;
                            end
                        end
                    end
                    if (check_fire && pick_take && pick_live && (pick_index == 2'(d))
                        && (pick_frame[0] == 1'(b))) begin
                        copy_in_use[d][b] <= 1'b1;
                    end else if (frame_done[d] && (done_copy[d] == 1'(b))) begin
                        copy_in_use[d][b] <= 1'b0;
                    end
                end
            end
        end
    end

    // CAPTURED COPIES
    for (genvar b = 0; b < 2; b++) begin : g_copy
        logic       copy_clk;
        logic       valid;
        logic [3:0] tag;
        logic       live;
        logic [7:0] width;
        logic [7:0] height;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((check_fire && pick_take && pick_capture && (pick_frame[0] == 1'(b))) || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            if (!reset_n) begin
                valid <= 1'b0;
            end else begin
                valid <= 1'b1;
            end
        end

        always_ff @(posedge copy_clk) begin
            tag    <= pick_frame;
            live   <= new_live;
            width  <= config_width;
            height <= config_height;
        end

        assign copy_valid[b]  = valid;
        assign copy_tag[b]    = tag;
        assign copy_live[b]   = live;
        assign copy_width[b]  = width;
        assign copy_height[b] = height;
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      ((check_fire && pick_take && pick_capture) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (!reset_n) begin
            status_frame <= 4'd0;
        end else begin
            status_frame <= pick_frame;
        end
    end

    tcm_event_counter u_frame_count (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .increment (check_fire && pick_take && pick_capture),
        .count     (frame_count)
    );

    assign status_busy = |copy_in_use;

    // BROADCAST SELECT
    // The grant reads pix_ready one cycle late, so that no path runs from a partition's
    // ready across the south strip into the grant. A partition's ready falls only after
    // it takes a beat or while it is in reset, so a partition that was ready in the last
    // cycle and was offered nothing in the last two cycles takes the beat in the cycle it
    // is offered. Every offer therefore lasts one cycle, and a partition gets at most
    // one beat in three cycles. The wait is counted here rather than read back from
    // pix_valid, whose registers sit under the partitions.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_seen <= 4'd0;
            offer_wait <= '0;
        end else begin
            ready_seen <= pix_ready;
            for (int d = 0; d < 4; d++) begin
                if (grant[d]) begin
                    offer_wait[d] <= 2'd2;
                end else if (offer_wait[d] != 2'd0) begin
                    offer_wait[d] <= offer_wait[d] - 2'd1;
                end
            end
        end
    end

    for (genvar d = 0; d < 4; d++) begin : g_forward
        assign forward_ready[d] = head_valid[d] && !discarding[d] && (!head_sof[d] || decided[d]);
        assign eligible[d]      = forward_ready[d] && ready_seen[d] && (offer_wait[d] == 2'd0);
        assign skid_pop[d]      = grant[d]
                                  || (head_valid[d] && discarding[d] && !head_sof[d])
                                  || (check_one_hot[d] && !pick_report && (pick_old || (pick_take && !pick_live)));
    end

    assign pix_valid = broadcast_for;

    always_comb begin
        grant       = 4'd0;
        grant_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (eligible[2'(k) + round_robin]) begin
                grant       = 4'd1 << (2'(k) + round_robin);
                grant_index = 2'(k) + round_robin;
            end
        end
    end

    assign broadcast_load = (grant != 4'd0);

    always_comb begin
        grant_beat = '0;
        for (int d = 0; d < 4; d++) begin
            grant_beat = grant_beat | (head_beat[d] & {BEAT{grant[d]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            broadcast_for <= 4'd0;
            round_robin   <= 2'd0;
        end else begin
            broadcast_for <= grant;
            if (broadcast_load) begin
                round_robin <= grant_index + 2'd1;
            end
        end
    end

    // OFFER CHECKS
    // Every offer is taken in its own cycle. The checks start after a reset of at
    // least four cycles, and only they read these registers.
    logic [2:0] reset_cycles = 3'd0;
    logic       checks_on = 1'b0;

    always_ff @(posedge clk) begin
        if (reset_n) begin
            reset_cycles <= 3'd0;
        end else if (reset_cycles != 3'd4) begin
            reset_cycles <= reset_cycles + 3'd1;
        end
        if (!reset_n && (reset_cycles == 3'd3)) begin
            checks_on <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (pix_valid & ~pix_ready) == 4'd0);

    // BROADCAST REGISTER
    // The register holds data only, so its gate leaves the reset out.
    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (broadcast_load),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
        pix_kind <= grant_beat[261];
        pix_data <= grant_beat[255:0];
    end

    // FRAME START FORWARD
    // The scheduler hears of a forwarded frame start one cycle later, which keeps the
    // broadcast grant out of its paths.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            frame_start <= 4'd0;
        end else begin
            frame_start <= grant & head_sof;
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < 4; d++) begin
            frame_copy[d] <= head_frame[d][0];
        end
    end

    for (genvar d = 0; d < 4; d++) begin : g_width
        logic       width_clk;
        logic [7:0] width;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((grant[d] && head_sof[d]) || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (width_clk)
        );

        always_ff @(posedge width_clk) begin
            if (!reset_n) begin
                width <= 8'd0;
            end else begin
                width <= copy_width[head_frame[d][0]];
            end
        end

        assign cfg_width[d] = width;
    end

endmodule
