// --------------------------------------------------------------------
// mau_hit_select.sv
// First hit over the ways and its pointer
// --------------------------------------------------------------------

module mau_hit_select #(
    parameter int NUM_BLOCKS = 12
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic [NUM_BLOCKS-1:0]       block_hit,
    input  logic [NUM_BLOCKS-1:0][11:0] block_pointer,
    output logic                        hit,
    output logic [11:0]                 pointer
);

    // lowest block first
    logic [NUM_BLOCKS-1:0] lower_hit;
    logic [NUM_BLOCKS-1:0] first;
    logic [11:0]           pointer_next;

    assign lower_hit[0] = 1'b0;

    for (genvar b = 1; b < NUM_BLOCKS; b++) begin : g_prefix
        assign lower_hit[b] = |block_hit[b-1:0];
    end

    assign first = block_hit & ~lower_hit;

    always_comb begin
        pointer_next = '0;
        for (int b = 0; b < NUM_BLOCKS; b++) begin
            pointer_next = pointer_next | ({12{first[b]}} & block_pointer[b]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hit <= 1'b0;
        end else begin
            hit <= |block_hit;
        end
    end

    always_ff @(posedge clk) begin
        pointer <= pointer_next;
    end

endmodule
