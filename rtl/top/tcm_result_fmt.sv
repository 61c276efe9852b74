// Round-robin result formatter of the four partitions onto the result port.
module tcm_result_fmt (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              port_open,
    input  logic              scan_en,

    input  logic [3:0]        res_valid,
    output logic [3:0]        res_ready,
    input  logic [3:0][61:0]  res_data,

    output logic              res_out_valid,
    input  logic              res_out_ready,
    output logic [63:0]       res_out_data,

    input  logic              bottom_allowed,   // partition 3 result may be taken
    output logic              bottom_taken,
    output logic [31:0]       result_count
);

    logic        out_full;
    logic        spare_full;
    logic [63:0] spare_data;
    logic        take;
    logic        out_load;
    logic        spare_load;
    logic        out_clk;
    logic        spare_clk;
    logic [3:0]  candidate;
    logic [3:0]  grant;
    logic [1:0]  grant_index;
    logic [1:0]  round_robin;
    logic        accept;
    logic [63:0] accept_word;
    logic [3:0]        slice_full;
    logic [3:0]        slice_load;
    logic [3:0][61:0]  slice_data;

    // PARTITION SLICES
    // Each partition's result is first taken into a register of its own beside the
    // partition's pins, so that res_ready comes from a flop and the arbiter works from
    // registers only. Partition 3's result is taken only while the row buffer can take
    // its word, and the predictor sees that transfer.
    for (genvar d = 0; d < 4; d++) begin : g_slice
        logic        slice_clk;
        logic [61:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (slice_load[d] || !reset_n),
            .test_enable (scan_en),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            data <= res_data[d];
        end

        assign slice_data[d] = data;
    end

    assign res_ready    = ~slice_full & {bottom_allowed, 3'b111};
    assign slice_load   = res_valid & res_ready;
    assign bottom_taken = slice_load[3];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slice_full <= 4'd0;
        end else begin
            slice_full <= (slice_full & ~grant) | slice_load;
        end
    end

    // ARBITER
    // The spare register holds a word while the output waits, so the grant never waits
    // on res_out_ready.
    assign candidate = slice_full & {4{!spare_full}};

    always_comb begin
        grant       = 4'd0;
        grant_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (candidate[2'(k) + round_robin]) begin
                grant       = 4'd1 << (2'(k) + round_robin);
                grant_index = 2'(k) + round_robin;
            end
        end
    end

    assign accept      = (grant != 4'd0);
    assign accept_word = {slice_data[grant_index], grant_index};

    // OUTPUT AND SPARE REGISTERS
    assign res_out_valid = out_full && port_open;
    assign take          = res_out_valid && res_out_ready;
    assign out_load      = (take || !out_full) && (spare_full || accept);
    assign spare_load    = accept && out_full && !take;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_full    <= 1'b0;
            spare_full  <= 1'b0;
            round_robin <= 2'd0;
        end else begin
            if (out_load) begin
                out_full <= 1'b1;
            end else if (take) begin
                out_full <= 1'b0;
            end
            if (spare_load) begin
                spare_full <= 1'b1;
            end else if (out_load) begin
                spare_full <= 1'b0;
            end
            if (accept) begin
                round_robin <= grant_index + 2'd1;
            end
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        res_out_data <= spare_full ? spare_data : accept_word;
    end

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= accept_word;
    end

    tcm_event_counter u_result_count (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .increment (take),
        .count     (result_count)
    );

endmodule
