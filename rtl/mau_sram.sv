// --------------------------------------------------------------------
// mau_sram.sv
// Wrapper of the 256x128 single-port macro
// --------------------------------------------------------------------

module mau_sram (
    input  logic         clk,
    input  logic         rst,
    input  logic         req_ce,
    input  logic         req_we,
    input  logic [7:0]   req_row,
    input  logic [127:0] req_data,
    input  logic         alu_we,
    input  logic [7:0]   alu_row,
    input  logic [127:0] alu_data,
    output logic [127:0] rd_out
);

    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [127:0] macro_data;

    // request mux
    assign macro_ce   = req_ce | alu_we;
    assign macro_we   = req_we | alu_we;
    assign macro_addr = alu_we ? alu_row : req_row;
    assign macro_data = alu_we ? alu_data : req_data;

    fakeram_256x128 u_macro (
        .rd_out  (rd_out),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_data),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // one request per edge
    // Flip-flops start unknown or random in simulation, the reset
    // synchronizer's included. The check starts once the reset has been
    // high on two edges in a row, so that the registers behind both
    // requests have been reset, and pauses during reset.
    logic reset_previous;
    logic reset_held;

    initial begin
        reset_previous = 1'b0;
        reset_held     = 1'b0;
    end

    always_ff @(posedge clk) begin
        reset_previous <= rst;
        reset_held     <= reset_held | (rst & reset_previous);
        if (reset_held & ~rst) begin
            assert (!(req_ce && alu_we));
        end
    end

endmodule
