// --------------------------------------------------------------------
// mau_salu.sv
// Stateful ALU with bypass and deferred write
// --------------------------------------------------------------------

module mau_salu #(
    parameter int NUM_BLOCKS = 12
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         scan_en,

    input  logic                         op_exec,
    input  logic                         access,
    input  logic [15:0]                  sidx,
    input  logic [31:0]                  operand,
    input  logic                         access_write,
    input  logic [7:0]                   access_row,
    input  logic [1:0]                   access_lane,
    input  logic [5:0]                   access_bank,
    input  logic [31:0]                  access_data,
    input  logic [NUM_BLOCKS-1:0]        block_read,
    input  logic [NUM_BLOCKS-1:0][127:0] block_word,

    input  logic [2:0]                   cfg_opcode,
    input  logic [31:0]                  cfg_compare,
    input  logic                         load_p7,

    output logic [NUM_BLOCKS-1:0]        write_enable,
    output logic [7:0]                   write_row,
    output logic [127:0]                 write_word,
    output logic [31:0]                  old,
    output logic [31:0]                  stateful
);

    // ----------------------------------------------------------------
    // P3 operation or register access
    // ----------------------------------------------------------------

    logic        valid3;
    logic        op3;
    logic        replace3;
    logic [13:0] address3;
    logic [1:0]  lane3;
    logic [31:0] operand3;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid3 <= 1'b0;
            op3    <= 1'b0;
        end else begin
            valid3 <= op_exec | access;
            op3    <= op_exec;
        end
    end

    always_ff @(posedge clk) begin
        replace3 <= access & access_write;
        address3 <= access ? {access_bank, access_row} : sidx[15:2];
        lane3    <= access ? access_lane : sidx[1:0];
        operand3 <= operand;
    end

    // ----------------------------------------------------------------
    // P4 and P5, bypass match one stage early
    // ----------------------------------------------------------------

    logic                  valid4;
    logic                  op4;
    logic                  replace4;
    logic [13:0]           address4;
    logic [1:0]            lane4;
    logic [31:0]           operand4;
    logic [NUM_BLOCKS-1:0] mask4;

    logic                  valid5;
    logic                  op5;
    logic                  replace5;
    logic [13:0]           address5;
    logic [1:0]            lane5;
    logic [31:0]           operand5;
    logic [NUM_BLOCKS-1:0] mask5;
    logic                  take_newer5;
    logic                  take_older5;

    logic                  valid6;
    logic [13:0]           address6;
    logic [NUM_BLOCKS-1:0] mask6;
    logic                  valid7;
    logic [13:0]           address7;
    logic [NUM_BLOCKS-1:0] mask7;
    logic                  older_valid8;
    logic [13:0]           older_address;
    logic [NUM_BLOCKS-1:0] older_mask;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid4 <= 1'b0;
            op4    <= 1'b0;
            valid5 <= 1'b0;
            op5    <= 1'b0;
        end else begin
            valid4 <= valid3;
            op4    <= op3;
            valid5 <= valid4;
            op5    <= op4;
        end
    end

    // Writes of the slots two, three and four beats ahead may still be in
    // flight at this read. Only a slot that wrote the block read here is
    // taken, so a slot on a bank without a block reads zero.
    always_ff @(posedge clk) begin
        replace4    <= replace3;
        address4    <= address3;
        lane4       <= lane3;
        operand4    <= operand3;
        mask4       <= block_read;
        replace5    <= replace4;
        address5    <= address4;
        lane5       <= lane4;
        operand5    <= operand4;
        mask5       <= mask4;
        take_newer5 <= valid6 & (|(mask4 & mask6)) & (address6 == address4);
        take_older5 <= (valid7 & (|(mask4 & mask7)) & (address7 == address4))
                     | (older_valid8 & (|(mask4 & older_mask)) & (older_address == address4));
    end

    // ----------------------------------------------------------------
    // P6 read word with bypass
    // ----------------------------------------------------------------

    logic [127:0] read_or;
    logic [127:0] word6_next;
    logic [127:0] word6;
    logic [127:0] word7;
    logic [127:0] older_word;
    logic         op6;
    logic         replace6;
    logic [3:0]   lane6;
    logic [31:0]  operand6;
    logic         word6_clk;

    always_comb begin
        read_or = '0;
        for (int b = 0; b < NUM_BLOCKS; b++) begin
            read_or = read_or | block_word[b];
        end
    end

    always_comb begin
        if (take_newer5) begin
            word6_next = word7;
        end else if (take_older5) begin
            word6_next = older_word;
        end else begin
            word6_next = read_or;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid6 <= 1'b0;
            op6    <= 1'b0;
        end else begin
            valid6 <= valid5;
            op6    <= op5;
        end
    end

    always_ff @(posedge clk) begin
        replace6 <= replace5;
        address6 <= address5;
        lane6    <= 4'b0001 << lane5;
        operand6 <= operand5;
        mask6    <= mask5;
    end

    mau_clock_gate u_word6_gate (
        .clk       (clk),
        .enable    (valid5),
        .scan_en   (scan_en),
        .gated_clk (word6_clk)
    );

    always_ff @(posedge word6_clk) begin
        word6 <= word6_next;
        old   <= word6_next[32*lane5 +: 32];
    end

    // ----------------------------------------------------------------
    // P7 result and write word
    // ----------------------------------------------------------------

    // opcode held one-hot so that the result select is shallow
    logic        add7;
    logic        subtract7;
    logic        minimum7;
    logic        maximum7;
    logic        swap7;
    logic [31:0] compare7;
    logic        cfg_clk;

    mau_clock_gate u_cfg_gate (
        .clk       (clk),
        .enable    (load_p7 | rst),
        .scan_en   (scan_en),
        .gated_clk (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        if (rst) begin
            add7      <= 1'b0;
            subtract7 <= 1'b0;
            minimum7  <= 1'b0;
            maximum7  <= 1'b0;
            swap7     <= 1'b0;
            compare7  <= '0;
        end else begin
            add7      <= cfg_opcode == 3'd0;
            subtract7 <= cfg_opcode == 3'd1;
            minimum7  <= cfg_opcode == 3'd2;
            maximum7  <= cfg_opcode == 3'd3;
            swap7     <= cfg_opcode == 3'd4;
            compare7  <= cfg_compare;
        end
    end

    logic [31:0] sum;
    logic [32:0] difference;
    logic        below;
    logic        equal;
    logic        take_sum;
    logic        take_difference;
    logic        take_operand;
    logic        take_data;
    logic        take_old;
    logic [31:0] new_value;

    assign sum        = old + operand6;
    assign difference = {1'b0, old} - {1'b0, operand6};
    assign below      = difference[32];
    assign equal      = old == compare7;

    // A register write replaces the lane and a register read writes the
    // word back unchanged.
    assign take_sum        = op6 & add7;
    assign take_difference = op6 & subtract7;
    assign take_operand    = op6 & ((minimum7 & ~below) | (maximum7 & below) | (swap7 & equal));
    assign take_data       = replace6;
    assign take_old        = ~(take_sum | take_difference | take_operand | take_data);

    assign new_value = ({32{take_sum}} & sum)
                     | ({32{take_difference}} & difference[31:0])
                     | ({32{take_operand}} & operand6)
                     | ({32{take_data}} & access_data)
                     | ({32{take_old}} & old);

    logic word7_clk;

    // an operation on a bank without a block writes nothing
    always_ff @(posedge clk) begin
        if (rst) begin
            valid7 <= 1'b0;
        end else begin
            valid7 <= valid6 & (|mask6);
        end
    end

    always_ff @(posedge clk) begin
        stateful <= old & {32{op6}};
    end

    // Word, address and mask hold while no slot follows, so a deferred
    // write is made from them one cycle later.
    mau_clock_gate u_word7_gate (
        .clk       (clk),
        .enable    (valid6),
        .scan_en   (scan_en),
        .gated_clk (word7_clk)
    );

    always_ff @(posedge word7_clk) begin
        address7 <= address6;
        mask7    <= mask6;
    end

    for (genvar k = 0; k < 4; k++) begin : g_insert
        always_ff @(posedge word7_clk) begin
            word7[32*k +: 32] <= lane6[k] ? new_value : word6[32*k +: 32];
        end
    end

    // ----------------------------------------------------------------
    // W8 write, or W9 when a read of this ALU takes W8
    // ----------------------------------------------------------------

    // Nothing of this ALU can read or write at the edge after its own read,
    // so W9 is always free.
    logic defer8;
    logic older_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            older_valid8 <= 1'b0;
            defer8       <= 1'b0;
        end else begin
            older_valid8 <= valid7;
            defer8       <= valid7 & valid3;
        end
    end

    assign write_enable = mask7 & {NUM_BLOCKS{(valid7 & ~valid3) | defer8}};
    assign write_row    = address7[7:0];
    assign write_word   = word7;

    // older entry for the bypass
    mau_clock_gate u_older_gate (
        .clk       (clk),
        .enable    (valid7),
        .scan_en   (scan_en),
        .gated_clk (older_clk)
    );

    always_ff @(posedge older_clk) begin
        older_word    <= word7;
        older_address <= address7;
        older_mask    <= mask7;
    end

endmodule
