// --------------------------------------------------------------------
// fakeram_256x128.v
// Behavioural model of the 256x128 single-port macro
// --------------------------------------------------------------------

// A write replaces the word. rd_out holds the word read in the last
// cycle with ce_in high and is unknown after a cycle without a read,
// as the macro's datasheet view states.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
