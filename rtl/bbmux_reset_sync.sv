// Reset synchronizer, asserted at once and released on the second edge
module bbmux_reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_out_n
);

    logic stage;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage     <= 1'b0;
            rst_out_n <= 1'b0;
        end else begin
            stage     <= 1'b1;
            rst_out_n <= stage;
        end
    end

endmodule
