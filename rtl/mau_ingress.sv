// --------------------------------------------------------------------
// mau_ingress.sv
// West registers, hashing, spacing check and insertion
// --------------------------------------------------------------------

module mau_ingress #(
    parameter int NUM_BLOCKS = 12,
    parameter int CHANNELS   = (NUM_BLOCKS + 1) / 2
) (
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                scan_en,

    input  logic                                w_valid,
    input  logic [47:0]                         w_key,
    input  logic [7:0]                          w_profile,
    input  logic [15:0]                         w_sidx,
    input  logic [31:0]                         w_operand,

    input  logic [NUM_BLOCKS-1:0][7:0]          block_profile,
    input  logic [1:0][7:0]                     alu_profile,
    input  logic [1:0]                          alu_enable,

    input  logic                                op_pending,
    input  logic [NUM_BLOCKS-1:0]               profile_target,
    input  logic [1:0]                          need_alu_free,
    output logic                                insert,

    output logic [31:0]                         crc_a,
    output logic [31:0]                         crc_b,
    output logic [15:0]                         sidx,
    output logic [31:0]                         operand,
    output logic [NUM_BLOCKS-1:0]               profile_match,
    output logic [1:0]                          op_exec,
    output logic [1:0]                          alu_access,
    output logic [1:0]                          spacing_drop,

    output logic [CHANNELS-1:0][47:0]           channel_key,
    output logic                                valid4
);

    // ----------------------------------------------------------------
    // P1 west registers
    // ----------------------------------------------------------------

    logic        valid1;
    logic [47:0] key1;
    logic [7:0]  profile1;
    logic [15:0] sidx1;
    logic [31:0] operand1;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= w_valid;
        end
    end

    always_ff @(posedge clk) begin
        key1     <= w_key;
        profile1 <= w_profile;
        sidx1    <= w_sidx;
        operand1 <= w_operand;
    end

    // ----------------------------------------------------------------
    // P2 hash and profile match
    // ----------------------------------------------------------------

    logic [31:0]           crc_a_next;
    logic [31:0]           crc_b_next;
    logic [NUM_BLOCKS-1:0] profile_match_next;
    logic [1:0]            op1;

    mau_crc32 #(.POLY(32'h04C11DB7)) u_crc_a (
        .key (key1),
        .crc (crc_a_next)
    );

    mau_crc32 #(.POLY(32'h1EDC6F41)) u_crc_b (
        .key (key1),
        .crc (crc_b_next)
    );

    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_match
        assign profile_match_next[b] = valid1 & (profile1 == block_profile[b]);
    end

    for (genvar n = 0; n < 2; n++) begin : g_op1
        assign op1[n] = valid1 & alu_enable[n] & (profile1 == alu_profile[n]);
    end

    logic        valid2;
    logic [1:0]  op2;
    logic [47:0] key2;
    logic        beat2_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid2        <= 1'b0;
            profile_match <= '0;
            op2           <= '0;
        end else begin
            valid2        <= valid1;
            profile_match <= profile_match_next;
            op2           <= op1;
        end
    end

    mau_clock_gate u_beat2_gate (
        .clk       (clk),
        .enable    (valid1),
        .scan_en   (scan_en),
        .gated_clk (beat2_clk)
    );

    always_ff @(posedge beat2_clk) begin
        crc_a   <= crc_a_next;
        crc_b   <= crc_b_next;
        key2    <= key1;
        sidx    <= sidx1;
        operand <= operand1;
    end

    // ----------------------------------------------------------------
    // P3 spacing check and insertion
    // ----------------------------------------------------------------

    logic       valid3;
    logic [1:0] op3;
    logic [1:0] exec3;
    logic [1:0] alu_busy;
    logic       target_busy;

    // a stateful access needs the beats ahead and behind free of the ALU
    assign alu_busy    = need_alu_free & (op1 | op2 | op3);
    assign target_busy = |(profile_target & profile_match);
    assign insert      = op_pending & ~target_busy & ~(|alu_busy);

    assign op_exec      = op2 & ~exec3;
    assign spacing_drop = op2 & exec3;
    assign alu_access   = need_alu_free & {2{insert}};

    always_ff @(posedge clk) begin
        if (rst) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            op3    <= '0;
            exec3  <= '0;
        end else begin
            valid3 <= valid2;
            valid4 <= valid3;
            op3    <= op2;
            exec3  <= op_exec | alu_access;
        end
    end

    // ----------------------------------------------------------------
    // Key copies per channel, P3 to P5
    // ----------------------------------------------------------------

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic [47:0] key3;
        logic [47:0] key4;
        logic [47:0] key5;
        logic        key3_clk;
        logic        key4_clk;
        logic        key5_clk;

        mau_clock_gate u_key3_gate (
            .clk       (clk),
            .enable    (valid2),
            .scan_en   (scan_en),
            .gated_clk (key3_clk)
        );

        mau_clock_gate u_key4_gate (
            .clk       (clk),
            .enable    (valid3),
            .scan_en   (scan_en),
            .gated_clk (key4_clk)
        );

        mau_clock_gate u_key5_gate (
            .clk       (clk),
            .enable    (valid4),
            .scan_en   (scan_en),
            .gated_clk (key5_clk)
        );

        always_ff @(posedge key3_clk) begin
            key3 <= key2;
        end

        always_ff @(posedge key4_clk) begin
            key4 <= key3;
        end

        always_ff @(posedge key5_clk) begin
            key5 <= key4;
        end

        assign channel_key[c] = key5;
    end

endmodule
