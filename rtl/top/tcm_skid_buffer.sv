// Two-entry input buffer of pixel beats for one partition.
module tcm_skid_buffer #(
    parameter int WIDTH = 262
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_beat,
    input  logic             pop,
    output logic             ready,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_beat
);

    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             head_load;
    logic             second_load;
    logic             head_clk;
    logic             second_clk;
    logic [WIDTH-1:0] second_beat;

    // COUNT
    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 2'd1;
        end else if (pop && !push) begin
            count_next = count - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= 2'd0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            ready <= (count_next != 2'd2);
        end
    end

    // ENTRIES
    // The head is always the first entry, so the partitions' side needs no read multiplexer.
    // The enables read only this buffer's own count and the pop, never the input port, so
    // that the pixel ports' budget is spent on the count alone. An entry that is not
    // valid takes whatever the port shows, which is harmless, so the second entry loads
    // whenever the count is 1. The entries hold data and no state, so their gates leave
    // the reset out.
    assign head_load   = pop || (count == 2'd0);
    assign second_load = (count == 2'd1);

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_beat <= (count == 2'd2) ? second_beat : push_beat;
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_beat <= push_beat;
    end

    assign head_valid = (count != 2'd0);

endmodule
