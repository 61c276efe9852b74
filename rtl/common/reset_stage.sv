// Reset pipeline stage, placed once per unit so that each reset net stays local.
module reset_stage (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_n
);

    always_ff @(posedge clk) begin
        reset_n <= reset_in_n;
    end

endmodule
