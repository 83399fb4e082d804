// --------------------------------------------------------------------
// reset_4state_x.sv
// Cluster ports with an unreset hit register
// --------------------------------------------------------------------

// e_valid is reset, but e_hit comes from a register that no reset
// reaches, so it stays unknown after every reset.
module reset_4state_x (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_cfg,
    input  logic         rst_cfg_n,
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out,

    input  logic         w_valid,
    input  logic [47:0]  w_key,
    input  logic [7:0]   w_profile,
    input  logic [15:0]  w_sidx,
    input  logic [31:0]  w_operand,

    output logic         e_valid,
    output logic         e_hit,
    output logic [11:0]  e_action_ptr,
    output logic [255:0] e_action_data,
    output logic [31:0]  e_stateful,

    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata
);

    logic hit_held;

    assign scan_out      = '0;
    assign e_action_ptr  = '0;
    assign e_action_data = '0;
    assign e_stateful    = '0;
    assign cfg_rdata     = '0;
    assign e_hit         = hit_held;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            e_valid <= 1'b0;
        end else begin
            e_valid <= w_valid;
        end
        hit_held <= hit_held ^ (w_valid & w_key[0]);
    end

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= cfg_req;
        end
    end

endmodule
