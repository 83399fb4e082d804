// --------------------------------------------------------------------
// mau_reset_sync.sv
// Reset pin synchronizer, active-high output
// --------------------------------------------------------------------

// Both flip-flops sample the pin level, so the reset is asserted and
// released on clock edges only. The kit's scan flip-flops have no
// asynchronous reset.
module mau_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= rst_n;
        second_stage <= first_stage;
    end

    assign rst = ~second_stage;

endmodule
