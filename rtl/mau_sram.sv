// --------------------------------------------------------------------
// mau_sram.sv
// Wrapper of the 256x128 single-port macro
// --------------------------------------------------------------------

module mau_sram (
    input  logic         clk,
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
    // Unknown levels before reset pass, so four-state runs do not fail
    // ahead of the first reset edge.
    always_ff @(posedge clk) begin
        assert (!(req_ce === 1'b1 && alu_we === 1'b1));
    end

endmodule
