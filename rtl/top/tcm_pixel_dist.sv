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

    logic [3:0]            synced;       // seen a frame start after the noted one
    logic [3:0]            discarding;   // beats are dropped up to the next frame start
    logic [3:0]            decided;      // head frame start checked and to be forwarded
    logic [3:0][1:0]       copy_in_use;
    logic [3:0][1:0]       copy_seen;    // partition has checked the frame start of the copy's frame
    logic [1:0][3:0]       copy_needed;  // partition has not passed the copy's frame yet
    logic                  noted_valid;
    logic [3:0]            noted_frame;

    logic                  config_live;      // enabled with a nonzero size
    logic [7:0]            config_width;
    logic [7:0]            config_height;

    logic [1:0]            copy_valid;
    logic [1:0][3:0]       copy_tag;
    logic [1:0]            copy_live;    // enabled with a nonzero size

    logic [3:0]            check_wait;
    logic [3:0]            check_discard;
    logic [3:0]            check_capture;
    logic [3:0]            check_hold;
    logic [3:0]            check_pick;
    logic [1:0]            check_index;
    logic                  new_live;
    logic                  check_fire;     // registered decision is applied this cycle
    logic [3:0]            check_one_hot;
    logic                  pick_discard;
    logic                  pick_capture;
    logic                  pick_live;
    logic [3:0]            pick_frame;
    logic                  pick_index_valid;
    logic [1:0]            pick_index;
    logic                  note_clk;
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
    // One frame start is checked per cycle, lowest partition first.
    assign new_live = config_live;

    for (genvar d = 0; d < 4; d++) begin : g_check
        logic copy_bit;
        logic tag_match;

        assign copy_bit         = head_frame[d][0];
        assign tag_match        = copy_valid[copy_bit] && (copy_tag[copy_bit] == head_frame[d]);
        assign check_wait[d]    = head_valid[d] && head_sof[d] && !decided[d] && !pick_index_valid;
        assign check_discard[d] = !synced[d] && (!noted_valid || (head_frame[d] == noted_frame));
        assign check_hold[d]    = copy_valid[copy_bit] && (copy_needed[copy_bit] != 4'd0) && !tag_match;
        assign check_capture[d] = !tag_match;
    end

    // A copy stays while a partition works on its frame, and also while a partition with a
    // row in that frame has not reached its frame start yet. The second rule covers a
    // partition that lags behind a dropped frame or a frame in which the others have no row.
    for (genvar b = 0; b < 2; b++) begin : g_needed
        for (genvar p = 0; p < 4; p++) begin : g_partition
            assign copy_needed[b][p] = copy_in_use[p][b] || (!copy_seen[p][b] && (copy_height[b] > 8'(p)));
        end
    end

    // The check is registered and applied in the next cycle; no check starts while one is
    // being applied, so every check sees the state left by the one before.
    always_comb begin
        check_pick  = 4'd0;
        check_index = 2'd0;
        for (int d = 3; d >= 0; d--) begin
            if (check_wait[d] && (check_discard[d] || !check_hold[d])) begin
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
        pick_discard <= check_discard[check_index];
        pick_capture <= check_capture[check_index] && !check_discard[check_index];
        pick_frame   <= head_frame[check_index];
    end

    assign check_fire    = pick_index_valid;
    assign check_one_hot = check_fire ? (4'd1 << pick_index) : 4'd0;
    assign pick_live     = pick_capture ? new_live : copy_live[pick_frame[0]];

    // FRAME STATE
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            synced      <= 4'd0;
            discarding  <= 4'hf;
            decided     <= 4'd0;
            copy_in_use <= '0;
            copy_seen   <= '0;
            noted_valid <= 1'b0;
        end else begin
            if (check_fire) begin
                if (pick_discard) begin
                    noted_valid <= 1'b1;
                end else begin
                    synced[pick_index]     <= 1'b1;
                    discarding[pick_index] <= !pick_live;
                    decided[pick_index]    <= pick_live;
                end
            end

            for (int d = 0; d < 4; d++) begin
                if (grant[d]) begin
                    decided[d] <= 1'b0;
                end
                for (int b = 0; b < 2; b++) begin
                    if (check_fire && !pick_discard && (pick_frame[0] == 1'(b))) begin
                        if (pick_index == 2'(d)) begin
                            copy_seen[d][b] <= 1'b1;
                        end else if (pick_capture) begin
                            copy_seen[d][b] <= 1'b0;
                        end
                    end
                    if (check_fire && !pick_discard && pick_live && (pick_index == 2'(d))
                        && (pick_frame[0] == 1'(b))) begin
                        copy_in_use[d][b] <= 1'b1;
                    end else if (frame_done[d] && (done_copy[d] == 1'(b))) begin
                        copy_in_use[d][b] <= 1'b0;
                    end
                end
            end
        end
    end

    // Only the first frame start after a core reset is noted; later discards leave it alone.
    clock_gate u_note_gate (
        .clk         (clk),
        .enable      ((check_fire && pick_discard && !noted_valid) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (note_clk)
    );

    always_ff @(posedge note_clk) begin
        noted_frame <= pick_frame;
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
            .enable      ((check_fire && pick_capture && (pick_frame[0] == 1'(b))) || !reset_n),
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
        .enable      ((check_fire && pick_capture) || !reset_n),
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
        .increment (check_fire && pick_capture),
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
                                  || (check_one_hot[d] && (pick_discard || !pick_live));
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
