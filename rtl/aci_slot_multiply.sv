module aci_slot_multiply #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 12,
    parameter int LOW_WIDTH = 6
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [LOW_WIDTH:0]                b_low;
    logic signed [HIGH_WIDTH-1:0]             b_high;
    logic signed [A_WIDTH+LOW_WIDTH:0]        part_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0]     part_high;
    logic signed [A_WIDTH+B_WIDTH-1:0]        low_wide;
    logic signed [A_WIDTH+B_WIDTH-1:0]        high_wide;

    assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
    assign b_high = b[B_WIDTH-1:LOW_WIDTH];

    // two partial products, then their sum
    always_ff @(posedge clk) begin
        part_low <= a * b_low;
        part_high <= a * b_high;
    end

    assign low_wide = (A_WIDTH+B_WIDTH)'(part_low);
    assign high_wide = (A_WIDTH+B_WIDTH)'(part_high);

    always_ff @(posedge clk) begin
        product <= (high_wide <<< LOW_WIDTH) + low_wide;
    end

endmodule
