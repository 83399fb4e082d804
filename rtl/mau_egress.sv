// --------------------------------------------------------------------
// mau_egress.sv
// Result delay and east registers
// --------------------------------------------------------------------

module mau_egress (
    input  logic             clk,
    input  logic             rst,

    input  logic             valid4,
    input  logic             hit7,
    input  logic [11:0]      pointer7,
    input  logic [1:0][31:0] stateful7,
    input  logic [255:0]     action_data,

    output logic             e_valid,
    output logic             e_hit,
    output logic [11:0]      e_action_ptr,
    output logic [255:0]     e_action_data,
    output logic [31:0]      e_stateful
);

    // ----------------------------------------------------------------
    // Beat valid, P5 to P10
    // ----------------------------------------------------------------

    logic [10:5] valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[9:5], valid4};
        end
    end

    // ----------------------------------------------------------------
    // Result delay, P8 to P10
    // ----------------------------------------------------------------

    logic        hit8;
    logic        hit9;
    logic        hit10;
    logic [11:0] pointer8;
    logic [11:0] pointer9;
    logic [11:0] pointer10;
    logic [31:0] stateful8;
    logic [31:0] stateful9;
    logic [31:0] stateful10;

    always_ff @(posedge clk) begin
        hit8       <= hit7;
        hit9       <= hit8;
        hit10      <= hit9;
        pointer8   <= pointer7;
        pointer9   <= pointer8;
        pointer10  <= pointer9;
        stateful8  <= stateful7[0] | stateful7[1];
        stateful9  <= stateful8;
        stateful10 <= stateful9;
    end

    // ----------------------------------------------------------------
    // P11 east registers
    // ----------------------------------------------------------------

    // Every east register is cleared at the first reset edge, so the
    // outputs never show a beat cut in half by the reset. The delay
    // registers have no reset, and the narrow fields are cleared on an
    // invalid beat here. The action bus is already zero then.
    always_ff @(posedge clk) begin
        if (rst) begin
            e_valid       <= 1'b0;
            e_hit         <= 1'b0;
            e_action_ptr  <= '0;
            e_stateful    <= '0;
            e_action_data <= '0;
        end else begin
            e_valid       <= valid[10];
            e_hit         <= hit10 & valid[10];
            e_action_ptr  <= pointer10 & {12{valid[10]}};
            e_stateful    <= stateful10 & {32{valid[10]}};
            e_action_data <= action_data;
        end
    end

endmodule
