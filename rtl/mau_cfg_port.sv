// --------------------------------------------------------------------
// mau_cfg_port.sv
// Register-port side of the handshake on clk_cfg
// --------------------------------------------------------------------

module mau_cfg_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [15:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        req_level,
    output logic        req_we,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        core_done,
    input  logic        core_busy,
    input  logic [31:0] core_rdata
);

    logic done_sync;
    logic busy_sync;
    logic accept;
    logic finish;
    logic field_clk;
    logic rdata_clk;

    mau_sync #(.RESET_VALUE(1'b0)) u_done_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (core_done),
        .sync_out (done_sync)
    );

    // busy reads high until the core has been seen idle after a reset
    mau_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (core_busy),
        .sync_out (busy_sync)
    );

    // Done is checked as well as busy, because the two synchronizers can
    // resolve one cycle apart when both levels fall on the same core edge.
    assign accept = cfg_req & ~req_level & ~cfg_ack & ~busy_sync & ~done_sync;
    assign finish = req_level & done_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_level <= 1'b0;
            cfg_ack   <= 1'b0;
        end else begin
            req_level <= accept | (req_level & ~done_sync);
            cfg_ack   <= finish | (cfg_ack & cfg_req);
        end
    end

    // request fields, held while req_level is high
    mau_clock_gate u_field_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
        req_we    <= cfg_we;
        req_addr  <= cfg_addr;
        req_wdata <= cfg_wdata;
    end

    // read data, held by the core while done is high
    mau_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (finish | rst),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (rst) begin
            cfg_rdata <= '0;
        end else begin
            cfg_rdata <= core_rdata;
        end
    end

endmodule
