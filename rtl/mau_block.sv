// --------------------------------------------------------------------
// mau_block.sv
// Memory block: requests, macro, read register, compare
// --------------------------------------------------------------------

module mau_block (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic               profile_match,
    input  logic [31:0]        crc_a,
    input  logic [31:0]        crc_b,
    input  logic [13:0]        state_address,
    input  logic [1:0]         op_exec,
    input  logic [1:0]         alu_access,

    input  logic               m4_select,
    input  logic               m9_select,
    input  logic               table_write,
    input  logic [7:0]         table_row,
    input  logic [1:0]         table_lane,
    input  logic               readback_target,
    input  logic [127:0]       staging,

    input  logic [1:0]         cfg_role,
    input  logic               cfg_hash_select,
    input  logic [4:0]         cfg_offset,
    input  logic [7:0]         cfg_version_mask,
    input  logic [1:0]         cfg_width,
    input  logic [2:0]         cfg_start_lane,
    input  logic [3:0]         cfg_action_bank,
    input  logic               cfg_owner,
    input  logic [5:0]         cfg_state_bank,
    input  logic               load_p3,
    input  logic               load_p6,
    input  logic               load_p8,

    input  logic [47:0]        key,
    input  logic               beat_hit,
    input  logic [11:0]        beat_pointer,

    input  logic [1:0]         alu_write,
    input  logic [1:0][7:0]    alu_row,
    input  logic [1:0][127:0]  alu_word,

    output logic [1:0]         state_read,
    output logic [1:0][127:0]  state_word,
    output logic [127:0]       read_word,
    output logic [31:0]        read_lane,
    output logic               hit,
    output logic [11:0]        pointer,
    output logic [3:0]         lane_low,
    output logic [3:0]         lane_high
);

    localparam logic [1:0] ROLE_WAY    = 2'd1;
    localparam logic [1:0] ROLE_ACTION = 2'd2;
    localparam logic [1:0] ROLE_STATE  = 2'd3;

    localparam logic [7:0] IDENTITY = {2'd3, 2'd2, 2'd1, 2'd0};

    // ----------------------------------------------------------------
    // Configuration copies
    // ----------------------------------------------------------------

    logic [1:0] role3;
    logic       hash_select3;
    logic [4:0] offset3;
    logic       owner3;
    logic [5:0] state_bank3;
    logic [7:0] version_mask6;
    logic [1:0] width8;
    logic [2:0] start_lane8;
    logic [3:0] action_bank8;
    logic       cfg3_clk;
    logic       cfg6_clk;
    logic       cfg8_clk;

    mau_clock_gate u_cfg3_gate (
        .clk       (clk),
        .enable    (load_p3 | rst),
        .scan_en   (scan_en),
        .gated_clk (cfg3_clk)
    );

    mau_clock_gate u_cfg6_gate (
        .clk       (clk),
        .enable    (load_p6 | rst),
        .scan_en   (scan_en),
        .gated_clk (cfg6_clk)
    );

    mau_clock_gate u_cfg8_gate (
        .clk       (clk),
        .enable    (load_p8 | rst),
        .scan_en   (scan_en),
        .gated_clk (cfg8_clk)
    );

    always_ff @(posedge cfg3_clk) begin
        if (rst) begin
            role3        <= '0;
            hash_select3 <= 1'b0;
            offset3      <= '0;
            owner3       <= 1'b0;
            state_bank3  <= '0;
        end else begin
            role3        <= cfg_role;
            hash_select3 <= cfg_hash_select;
            offset3      <= cfg_offset;
            owner3       <= cfg_owner;
            state_bank3  <= cfg_state_bank;
        end
    end

    always_ff @(posedge cfg6_clk) begin
        if (rst) begin
            version_mask6 <= '0;
        end else begin
            version_mask6 <= cfg_version_mask;
        end
    end

    always_ff @(posedge cfg8_clk) begin
        if (rst) begin
            width8       <= '0;
            start_lane8  <= '0;
            action_bank8 <= '0;
        end else begin
            width8       <= cfg_width;
            start_lane8  <= cfg_start_lane;
            action_bank8 <= cfg_action_bank;
        end
    end

    // ----------------------------------------------------------------
    // P3 way, stateful and table requests
    // ----------------------------------------------------------------

    logic [31:0] crc;
    logic [7:0]  hash_row;
    logic        way_read;
    logic        state_role;
    logic        bank_match;
    logic [1:0]  state_op;
    logic        request3;
    logic [7:0]  row3;

    assign crc      = hash_select3 ? crc_b : crc_a;
    assign hash_row = 8'(crc >> offset3);

    assign way_read   = profile_match & (role3 == ROLE_WAY);
    assign state_role = role3 == ROLE_STATE;
    assign bank_match = state_address[13:8] == state_bank3;

    assign state_op[0] = state_role & ~owner3 & op_exec[0] & bank_match;
    assign state_op[1] = state_role & owner3 & op_exec[1] & bank_match;

    assign request3 = way_read | (|state_op) | m4_select;

    always_comb begin
        if (m4_select) begin
            row3 = table_row;
        end else if (state_role) begin
            row3 = state_address[7:0];
        end else begin
            row3 = hash_row;
        end
    end

    // ----------------------------------------------------------------
    // ALU reads and action membership, P3 to P7
    // ----------------------------------------------------------------

    logic [1:0] state4;
    logic [1:0] state5;
    logic       act3;
    logic       act4;
    logic       act5;
    logic       act6;
    logic       act7;

    // a register access through an ALU reads the addressed block only
    always_ff @(posedge clk) begin
        if (rst) begin
            state_read <= '0;
            state4     <= '0;
            state5     <= '0;
            act3       <= 1'b0;
            act4       <= 1'b0;
            act5       <= 1'b0;
            act6       <= 1'b0;
            act7       <= 1'b0;
        end else begin
            state_read <= state_op | (alu_access & {2{m4_select}});
            state4     <= state_read;
            state5     <= state4;
            act3       <= profile_match & (role3 == ROLE_ACTION);
            act4       <= act3;
            act5       <= act4;
            act6       <= act5;
            act7       <= act6;
        end
    end

    // ----------------------------------------------------------------
    // P8 action row, entry and lanes
    // ----------------------------------------------------------------

    logic       wide;
    logic       double;
    logic       bank_ok;
    logic       answer;
    logic [7:0] action_row;
    logic [1:0] base_lane;
    logic [2:0] lane_count;
    logic [7:0] select8;
    logic [3:0] low8;
    logic [3:0] high8;
    logic       request8;
    logic [7:0] row8;

    assign wide   = width8[1];
    assign double = width8 == 2'd1;

    always_comb begin
        if (wide) begin
            bank_ok    = beat_pointer[11:8] == action_bank8;
            action_row = beat_pointer[7:0];
            base_lane  = 2'd0;
            lane_count = 3'd4;
        end else if (double) begin
            bank_ok    = beat_pointer[11:9] == action_bank8[2:0];
            action_row = beat_pointer[8:1];
            base_lane  = {beat_pointer[0], 1'b0};
            lane_count = 3'd2;
        end else begin
            bank_ok    = beat_pointer[11:10] == action_bank8[1:0];
            action_row = beat_pointer[9:2];
            base_lane  = beat_pointer[1:0];
            lane_count = 3'd1;
        end
    end

    assign answer = beat_hit & act7 & bank_ok;

    // Result lane i goes to bus lane start+i modulo 8, held at position
    // p = (start+i) mod 4 of the read register and in the upper half of
    // the bus from lane 4 on.
    for (genvar p = 0; p < 4; p++) begin : g_lane
        logic [1:0] result_lane;
        logic       used;
        logic       upper;

        assign result_lane = 2'(p) - start_lane8[1:0];
        assign used        = answer & (3'(result_lane) < lane_count);
        assign upper       = (start_lane8 + 3'(result_lane)) >= 3'd4;

        assign select8[2*p +: 2] = answer ? base_lane + result_lane : IDENTITY[2*p +: 2];
        assign low8[p]           = used & ~upper;
        assign high8[p]          = used & upper;
    end

    assign request8 = answer | m9_select;
    assign row8     = m9_select ? table_row : action_row;

    // ----------------------------------------------------------------
    // Request registers, loaded at P3 or P8
    // ----------------------------------------------------------------

    // Roles change only through off, so the two stages never meet. The
    // check starts as in mau_sram, once the reset has been high on two
    // edges in a row, and pauses during reset.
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
            assert (!(request3 && request8));
        end
    end

    logic       req_ce;
    logic       req_we;
    logic [7:0] req_row;
    logic [7:0] req_select;
    logic       req_lookup;
    logic [3:0] req_low;
    logic [3:0] req_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_ce     <= 1'b0;
            req_lookup <= 1'b0;
            req_low    <= '0;
            req_high   <= '0;
        end else begin
            req_ce     <= request3 | request8;
            req_lookup <= way_read;
            req_low    <= low8;
            req_high   <= high8;
        end
    end

    always_ff @(posedge clk) begin
        req_we     <= (m4_select | m9_select) & table_write;
        req_row    <= request8 ? row8 : row3;
        req_select <= select8;
    end

    // ----------------------------------------------------------------
    // Macro, M4 or M9
    // ----------------------------------------------------------------

    logic         write_we;
    logic [7:0]   write_row;
    logic [127:0] write_word;
    logic [127:0] rd_out;

    // a block is written by its owning ALU only
    assign write_we   = |alu_write;
    assign write_row  = alu_write[1] ? alu_row[1] : alu_row[0];
    assign write_word = alu_write[1] ? alu_word[1] : alu_word[0];

    mau_sram u_sram (
        .clk      (clk),
        .rst      (rst),
        .req_ce   (req_ce),
        .req_we   (req_we),
        .req_row  (req_row),
        .req_data (staging),
        .alu_we   (write_we),
        .alu_row  (write_row),
        .alu_data (write_word),
        .rd_out   (rd_out)
    );

    logic       acc_ce;
    logic       acc_lookup;
    logic [7:0] acc_select;
    logic [3:0] acc_low;
    logic [3:0] acc_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_ce     <= 1'b0;
            acc_lookup <= 1'b0;
            acc_low    <= '0;
            acc_high   <= '0;
        end else begin
            acc_ce     <= req_ce;
            acc_lookup <= req_lookup;
            acc_low    <= req_low;
            acc_high   <= req_high;
        end
    end

    always_ff @(posedge clk) begin
        acc_select <= req_select;
    end

    // ----------------------------------------------------------------
    // Read register, P5 or P10
    // ----------------------------------------------------------------

    logic read_clk;
    logic lookup5;

    mau_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (acc_ce),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    for (genvar p = 0; p < 4; p++) begin : g_rotate
        always_ff @(posedge read_clk) begin
            read_word[32*p +: 32] <= rd_out[32*acc_select[2*p +: 2] +: 32];
        end
    end

    assign state_word[0] = read_word & {128{state5[0]}};
    assign state_word[1] = read_word & {128{state5[1]}};

    // The target and lane of a register read are held for the whole
    // access. Local copies keep their fanout inside the block, and the
    // lane loads only in the target block so that synthesis cannot merge
    // the copies of all blocks into one register.
    logic       readback_here;
    logic [1:0] readback_lane;

    always_ff @(posedge clk) begin
        readback_here <= readback_target;
        if (readback_target) begin
            readback_lane <= table_lane;
        end
    end

    // The lane leaves the block from a register beside the channel, and
    // is cleared in the cycle after the block stops being the target, so
    // that the OR over all blocks carries only the target's word.
    logic readback_previous;
    logic readback_clk;

    always_ff @(posedge clk) begin
        readback_previous <= readback_here;
    end

    mau_clock_gate u_readback_gate (
        .clk       (clk),
        .enable    (readback_here | readback_previous | rst),
        .scan_en   (scan_en),
        .gated_clk (readback_clk)
    );

    always_ff @(posedge readback_clk) begin
        if (rst) begin
            read_lane <= '0;
        end else begin
            read_lane <= read_word[32*readback_lane +: 32] & {32{readback_here}};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup5   <= 1'b0;
            lane_low  <= '0;
            lane_high <= '0;
        end else begin
            lookup5   <= acc_lookup;
            lane_low  <= acc_low;
            lane_high <= acc_high;
        end
    end

    // ----------------------------------------------------------------
    // P6 entry compare
    // ----------------------------------------------------------------

    logic [1:0]       entry_hit;
    logic [1:0][11:0] entry_pointer;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        logic [63:0] entry;

        assign entry            = read_word[64*e +: 64];
        assign entry_pointer[e] = entry[59:48];
        assign entry_hit[e]     = lookup5 & entry[63] & (entry[47:0] == key) & version_mask6[entry[62:60]];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hit <= 1'b0;
        end else begin
            hit <= |entry_hit;
        end
    end

    always_ff @(posedge clk) begin
        pointer <= ({12{entry_hit[0]}} & entry_pointer[0]) | ({12{entry_hit[1] & ~entry_hit[0]}} & entry_pointer[1]);
    end

endmodule
