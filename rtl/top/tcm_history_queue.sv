// Five-entry queue of the clamped final vectors of the partition above.
module tcm_history_queue (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [11:0] push_vector,
    input  logic        pop,
    output logic [2:0]  count,
    output logic [11:0] head,
    output logic [11:0] second
);

    logic        gated_clk;
    logic [11:0] entry [5];
    logic [2:0]  write_index;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (push | pop | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Entry 0 is the head; a pop shifts every entry down by one.
    assign write_index = pop ? count - 3'd1 : count;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            count <= 3'd0;
        end else if (push && !pop) begin
            count <= count + 3'd1;
        end else if (pop && !push) begin
            count <= count - 3'd1;
        end
    end

    for (genvar i = 0; i < 5; i++) begin : g_entry
        always_ff @(posedge gated_clk) begin
            if (push && (write_index == 3'(i))) begin
                entry[i] <= push_vector;
            end else if (pop) begin
                entry[i] <= (i < 4) ? entry[(i + 1) % 5] : entry[i];
            end
        end
    end

    assign head   = entry[0];
    assign second = entry[1];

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

    // QUEUE CHECKS
    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(push && !pop && (count == 3'd5)));
    assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(pop && (count == 3'd0)));

endmodule
