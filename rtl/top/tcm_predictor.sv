// Median vector predictor and wavefront scheduler of the four partitions.
module tcm_predictor (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    input  logic [3:0]        pmv_ready,
    output logic [3:0]        pmv_valid,
    output logic [3:0][5:0]   pmv_x,
    output logic [3:0][5:0]   pmv_y,
    input  logic [3:0]        mv_valid,
    input  logic [3:0][5:0]   mv_x,
    input  logic [3:0][5:0]   mv_y,

    input  logic [3:0]        frame_start,
    input  logic [3:0]        frame_copy,
    input  logic [1:0][7:0]   copy_width,
    input  logic [1:0][7:0]   copy_height,
    output logic [3:0]        frame_done,
    output logic [3:0]        done_copy,

    input  logic              result_taken,
    input  logic [61:0]       result_data,
    output logic              result_allowed,

    output logic [1:0]        row_ce,
    output logic [1:0]        row_we,
    output logic [1:0][7:0]   row_addr,
    output logic [63:0]       row_wdata,
    input  logic [1:0][63:0]  row_rdata
);

    // Vectors are kept as {y, x} and clamped when stored, because the median of clamped
    // vectors equals the clamped median.
    function automatic logic [11:0] clamp_vector(input logic [5:0] x, input logic [5:0] y);
        logic [5:0] clamped_x;
        logic [5:0] clamped_y;
        clamped_x = x;
        clamped_y = y;
        if (x[5:4] == 2'b10) begin
            clamped_x = 6'b110000;
        end else if (x[5:4] == 2'b01) begin
            clamped_x = 6'b001111;
        end
        if (y[5:4] == 2'b10) begin
            clamped_y = 6'b110000;
        end else if ((y[5:4] == 2'b01) && (y[3:0] != 4'd0)) begin
            clamped_y = 6'b010000;
        end
        return {clamped_y, clamped_x};
    endfunction

    function automatic logic [5:0] median(input logic signed [5:0] a, input logic signed [5:0] b,
                                          input logic signed [5:0] c);
        logic a_below_b;
        logic b_below_c;
        logic a_below_c;
        a_below_b = (a < b);
        b_below_c = (b < c);
        a_below_c = (a < c);
        if (a_below_b) begin
            return b_below_c ? b : (a_below_c ? c : a);
        end
        return a_below_c ? a : (b_below_c ? c : b);
    endfunction

    logic [3:0]        work_active;
    logic [3:0]        work_copy;
    logic [3:0]        pending;
    logic [3:0]        pending_copy;
    logic [3:0]        in_flight;
    logic [3:0]        first_column;
    logic [3:0][7:0]   columns_left;
    logic [3:0][7:0]   rows_below;
    logic [3:0][11:0]  left_vector;
    logic [3:0]        state_clk;

    logic [3:0]        mv_event;
    logic [3:0]        last_column;
    logic [3:0]        last_row;
    logic [3:0]        row_beneath;
    logic [3:0]        finishing;
    logic [3:0]        begin_frame;
    logic [3:0]        start_copy;
    logic [3:0]        transfer;
    logic [3:0]        allowed;
    logic [3:0][11:0]  top;
    logic [3:0][11:0]  top_right;

    logic              top_row;          // partition 0 works block row 0
    logic              stripe_odd_top;   // stripe parity of partition 0
    logic              stripe_odd_bottom;

    logic [3:1][2:0]   history_count;
    logic [3:1][11:0]  history_head;
    logic [3:1][11:0]  history_second;

    logic [7:0]        read_index;
    logic              read_busy;
    logic              read_buffer;
    logic              read_buffer_busy;
    logic              read_request;
    logic              read_more;
    logic              word_ready;
    logic [1:0]        slot_count;
    logic [11:0]       slot [2];
    logic              slot_clk;
    logic              slot_pop;
    logic [11:0]       read_vector;
    logic              rows_read_odd;

    logic [2:0]        tracked;          // partition 3 blocks whose result is still out
    logic [1:0]        track_write;
    logic [1:0]        track_read;
    logic [2:0]        track_entry [4];
    logic [3:0]        track_clk;
    logic [2:0]        track_head;

    logic              write_pending;
    logic              write_buffer;
    logic              write_last;
    logic [7:0]        write_address;
    logic [53:0]       write_word;
    logic              write_clk;
    logic              write_fire;
    logic [7:0]        words_written;
    logic              rows_written_odd;

    // PARTITION STATE
    // CHECK ENABLE
    // The checks start once the reset has been low for four cycles, the shortest reset
    // allowed. Before the first reset the synchronizer's random state can show shorter
    // false ones, while the rest of the state is still random. Only the checks read
    // these registers, so synthesis removes them.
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

    for (genvar d = 0; d < 4; d++) begin : g_part
        logic        queue_start;
        logic        first;
        logic [7:0]  columns;
        logic [7:0]  rows;
        logic [11:0] left_saved;
        logic [11:0] left;
        logic [11:0] prediction;

        assign mv_event[d]    = mv_valid[d] && in_flight[d];
        assign transfer[d]    = pmv_valid[d] && pmv_ready[d];
        assign last_column[d] = (columns_left[d] == 8'd0);
        assign last_row[d]    = (rows_below[d][7:2] == 6'd0);
        assign row_beneath[d] = (rows_below[d] != 8'd0);
        assign finishing[d]   = mv_event[d] && last_column[d] && last_row[d];

        // A frame start that arrives while the previous frame runs waits as pending.
        assign queue_start    = frame_start[d] && work_active[d] && !finishing[d];
        assign begin_frame[d] = (frame_start[d] && !queue_start) || (finishing[d] && pending[d]);
        assign start_copy[d]  = frame_start[d] ? frame_copy[d] : pending_copy[d];

        assign frame_done[d]  = finishing[d];
        assign done_copy[d]   = work_copy[d];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                work_active[d]  <= 1'b0;
                work_copy[d]    <= 1'b0;
                pending[d]      <= 1'b0;
                pending_copy[d] <= 1'b0;
                in_flight[d]    <= 1'b0;
                pmv_valid[d]    <= 1'b0;
            end else begin
                if (begin_frame[d]) begin
                    work_active[d] <= 1'b1;
                    work_copy[d]   <= start_copy[d];
                end else if (finishing[d]) begin
                    work_active[d] <= 1'b0;
                end

                if (queue_start) begin
                    pending[d]      <= 1'b1;
                    pending_copy[d] <= frame_copy[d];
                end else if (finishing[d]) begin
                    pending[d] <= 1'b0;
                end

                if (transfer[d]) begin
                    in_flight[d] <= 1'b1;
                end else if (mv_event[d]) begin
                    in_flight[d] <= 1'b0;
                end

                pmv_valid[d] <= work_active[d] && !in_flight[d] && !transfer[d] && allowed[d];
            end
        end

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (begin_frame[d] || mv_event[d] || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (state_clk[d])
        );

        always_ff @(posedge state_clk[d]) begin
            if (!reset_n) begin
                first   <= 1'b1;
                columns <= 8'd0;
                rows    <= 8'd0;
            end else if (begin_frame[d]) begin
                first   <= 1'b1;
                columns <= copy_width[start_copy[d]] - 8'd1;
                rows    <= copy_height[start_copy[d]] - 8'(d + 1);
            end else if (last_column[d]) begin
                first   <= 1'b1;
                columns <= copy_width[work_copy[d]] - 8'd1;
                rows    <= rows - 8'd4;
            end else begin
                first   <= 1'b0;
                columns <= columns - 8'd1;
            end
        end

        always_ff @(posedge state_clk[d]) begin
            left_saved <= clamp_vector(mv_x[d], mv_y[d]);
        end

        assign first_column[d] = first;
        assign columns_left[d] = columns;
        assign rows_below[d]   = rows;
        assign left_vector[d]  = left_saved;

        // PREDICTION
        assign left       = first_column[d] ? 12'd0 : left_vector[d];
        assign prediction = ((d == 0) && top_row) ? left
                          : {median(left[11:6], top[d][11:6], top_right[d][11:6]),
                             median(left[5:0], top[d][5:0], top_right[d][5:0])};

        always_ff @(posedge clk) begin
            pmv_x[d] <= prediction[5:0];
            pmv_y[d] <= prediction[11:6];
        end

        // WAVEFRONT
        if (d == 0) begin : g_first
            assign top[d]       = slot[0];
            assign top_right[d] = last_column[d] ? 12'd0 : slot[1];
            assign allowed[d]   = (top_row || ((slot_count != 2'd0) && (slot_count[1] || last_column[d])))
                                  && (!row_beneath[d] || (history_count[1] < 3'd4));
        end else begin : g_lower
            assign top[d]       = history_head[d];
            assign top_right[d] = last_column[d] ? 12'd0 : history_second[d];
            if (d < 3) begin : g_run_ahead
                assign allowed[d] = (history_count[d] >= (last_column[d] ? 3'd1 : 3'd2))
                                    && (!row_beneath[d] || (history_count[d+1] < 3'd4));
            end else begin : g_last
                assign allowed[d] = (history_count[d] >= (last_column[d] ? 3'd1 : 3'd2))
                                    && !tracked[2];
            end

            tcm_history_queue u_history (
                .clk         (clk),
                .reset_n     (reset_n),
                .scan_en     (scan_en),
                .push        (mv_event[d-1] && row_beneath[d-1]),
                .push_vector (clamp_vector(mv_x[d-1], mv_y[d-1])),
                .pop         (mv_event[d]),
                .count       (history_count[d]),
                .head        (history_head[d]),
                .second      (history_second[d])
            );
        end

        // LOOP CHECKS
        // The top side of the 7-cycle prediction loop: the centre is offered within
        // 3 cycles of mv_valid whenever the wavefront already allows the next block.
        assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
            ($past(mv_valid[d], 2) && $past(work_active[d] && !in_flight[d] && allowed[d])) -> pmv_valid[d]);
        assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
            $past(pmv_valid[d] && !pmv_ready[d]) -> pmv_valid[d]);
        assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
            !(frame_start[d] && pending[d]));
        assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
            !(mv_valid[d] && !in_flight[d]));
    end

    // STRIPE STATE
    always_ff @(posedge state_clk[0]) begin
        if (!reset_n || begin_frame[0]) begin
            top_row        <= 1'b1;
            stripe_odd_top <= 1'b0;
        end else if (last_column[0]) begin
            top_row        <= 1'b0;
            stripe_odd_top <= !stripe_odd_top;
        end
    end

    always_ff @(posedge state_clk[3]) begin
        if (!reset_n || begin_frame[3]) begin
            stripe_odd_bottom <= 1'b0;
        end else if (last_column[3]) begin
            stripe_odd_bottom <= !stripe_odd_bottom;
        end
    end

    // ROW BUFFER READ AHEAD
    // Partition 0 reads block row 4s-1 from buffer (s-1) mod 2 into two slots that hold the
    // top and top-right words of its next block. Rows written by partition 3 and rows read by
    // partition 0 are the same sequence, and the writer is never a whole row ahead of the
    // reader, so one parity bit on each side tells a finished row from the one being written.
    assign read_buffer  = !stripe_odd_top;
    assign read_more    = (read_index != copy_width[work_copy[0]]);
    assign word_ready   = (rows_written_odd != rows_read_odd) || (words_written > read_index);
    assign read_request = work_active[0] && !top_row && read_more && word_ready
                          && ((slot_count + {1'b0, read_busy}) < 2'd2);
    assign read_vector  = clamp_vector(row_rdata[read_buffer_busy][5:0], row_rdata[read_buffer_busy][11:6]);
    assign slot_pop     = mv_event[0] && !top_row;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_index       <= 8'd0;
            read_busy        <= 1'b0;
            read_buffer_busy <= 1'b0;
            rows_read_odd    <= 1'b0;
        end else begin
            if (begin_frame[0] || (mv_event[0] && last_column[0])) begin
                read_index <= 8'd0;
            end else if (read_request) begin
                read_index <= read_index + 8'd1;
            end
            read_busy        <= read_request;
            read_buffer_busy <= read_buffer;
            if (slot_pop && last_column[0]) begin
                rows_read_odd <= !rows_read_odd;
            end
        end
    end

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (read_busy || slot_pop || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (!reset_n) begin
            slot_count <= 2'd0;
        end else if (read_busy && !slot_pop) begin
            slot_count <= slot_count + 2'd1;
        end else if (slot_pop && !read_busy) begin
            slot_count <= slot_count - 2'd1;
        end
    end

    always_ff @(posedge slot_clk) begin
        if (slot_pop) begin
            slot[0] <= (read_busy && (slot_count == 2'd1)) ? read_vector : slot[1];
            slot[1] <= read_vector;
        end else if (read_busy) begin
            if (slot_count == 2'd0) begin
                slot[0] <= read_vector;
            end else begin
                slot[1] <= read_vector;
            end
        end
    end

    // RESULT TRACKING
    // Partition 3 writes a word when its result leaves, so that the word carries the SAD and
    // the metric; one entry per block remembers the buffer and whether the row is written.
    assign track_head = track_entry[track_read];

    for (genvar i = 0; i < 4; i++) begin : g_track
        clock_gate u_gate (
            .clk         (clk),
            .enable      ((mv_event[3] && (track_write == 2'(i))) || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (track_clk[i])
        );

        logic [2:0] entry;

        always_ff @(posedge track_clk[i]) begin
            entry <= {row_beneath[3], stripe_odd_bottom, last_column[3]};
        end

        assign track_entry[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tracked     <= 3'd0;
            track_write <= 2'd0;
            track_read  <= 2'd0;
        end else begin
            if (mv_event[3] && !result_taken) begin
                tracked <= tracked + 3'd1;
            end else if (result_taken && !mv_event[3]) begin
                tracked <= tracked - 3'd1;
            end
            if (mv_event[3]) begin
                track_write <= track_write + 2'd1;
            end
            if (result_taken) begin
                track_read <= track_read + 2'd1;
            end
        end
    end

    // ROW BUFFER WRITE
    assign result_allowed = !write_pending;
    assign write_fire     = write_pending && !(read_request && (read_buffer == write_buffer));

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((result_taken && track_head[2]) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_buffer  <= track_head[1];
        write_last    <= track_head[0];
        write_address <= result_data[7:0];
        write_word    <= {result_data[33:8], result_data[49:34], result_data[55:50], result_data[61:56]};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pending    <= 1'b0;
            words_written    <= 8'd0;
            rows_written_odd <= 1'b0;
        end else begin
            if (result_taken && track_head[2]) begin
                write_pending <= 1'b1;
            end else if (write_fire) begin
                write_pending <= 1'b0;
            end
            if (write_fire) begin
                if (write_last) begin
                    words_written    <= 8'd0;
                    rows_written_odd <= !rows_written_odd;
                end else begin
                    words_written <= words_written + 8'd1;
                end
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_row_port
        logic read_here;
        logic write_here;

        assign read_here   = read_request && (read_buffer == 1'(b));
        assign write_here  = write_fire && (write_buffer == 1'(b));
        assign row_ce[b]   = read_here || write_here;
        assign row_we[b]   = write_here;
        assign row_addr[b] = read_here ? read_index : write_address;
    end

    assign row_wdata = {10'd0, write_word};

    // TRACKING CHECKS
    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(result_taken && (tracked == 3'd0)));
    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(result_taken && write_pending));
    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(mv_event[3] && !result_taken && (tracked == 3'd4)));

endmodule
