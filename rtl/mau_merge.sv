// --------------------------------------------------------------------
// mau_merge.sv
// Half select and OR tree onto the action bus
// --------------------------------------------------------------------

module mau_merge #(
    parameter int NUM_BLOCKS = 12
) (
    input  logic [NUM_BLOCKS-1:0][127:0] read_word,
    input  logic [NUM_BLOCKS-1:0][3:0]   lane_low,
    input  logic [NUM_BLOCKS-1:0][3:0]   lane_high,
    output logic [255:0]                 action_data
);

    // Heap-ordered tree with leaf b at node NUM_BLOCKS-1+b. With an even
    // block count, blocks 2c and 2c+1 meet first and each channel gives
    // one bus to the tree.
    localparam int NODES = 2 * NUM_BLOCKS - 1;

    logic [NODES-1:0][255:0] node;

    // half select per block
    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_leaf
        for (genvar p = 0; p < 4; p++) begin : g_lane
            assign node[NUM_BLOCKS-1+b][32*p +: 32]     = read_word[b][32*p +: 32] & {32{lane_low[b][p]}};
            assign node[NUM_BLOCKS-1+b][32*(p+4) +: 32]   = read_word[b][32*p +: 32] & {32{lane_high[b][p]}};
        end
    end

    // OR tree
    for (genvar i = 0; i < NUM_BLOCKS - 1; i++) begin : g_node
        assign node[i] = node[2*i+1] | node[2*i+2];
    end

    assign action_data = node[0];

endmodule
