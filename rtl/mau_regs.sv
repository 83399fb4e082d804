// --------------------------------------------------------------------
// mau_regs.sv
// Core side of the register port and configuration
// --------------------------------------------------------------------

module mau_regs #(
    parameter int NUM_BLOCKS = 12
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         scan_en,

    input  logic                         req_level,
    input  logic                         req_we,
    input  logic [15:0]                  req_addr,
    input  logic [31:0]                  req_wdata,
    output logic                         done,
    output logic                         busy,
    output logic [31:0]                  rdata,

    output logic                         op_pending,
    output logic [NUM_BLOCKS-1:0]        profile_target,
    output logic [1:0]                   need_alu_free,
    input  logic                         insert,
    input  logic [1:0]                   spacing_drop,

    output logic [NUM_BLOCKS-1:0]        m4_select,
    output logic [NUM_BLOCKS-1:0]        m9_select,
    output logic [NUM_BLOCKS-1:0]        readback_target,
    output logic                         table_write,
    output logic [7:0]                   table_row,
    output logic [1:0]                   table_lane,
    output logic [5:0]                   table_state_bank,
    output logic                         table_we,
    output logic [31:0]                  table_wdata,
    output logic [127:0]                 staging,

    output logic [NUM_BLOCKS-1:0][1:0]   cfg_role,
    output logic [NUM_BLOCKS-1:0]        cfg_hash_select,
    output logic [NUM_BLOCKS-1:0][4:0]   cfg_offset,
    output logic [NUM_BLOCKS-1:0][7:0]   cfg_profile,
    output logic [NUM_BLOCKS-1:0][7:0]   cfg_version_mask,
    output logic [NUM_BLOCKS-1:0][1:0]   cfg_width,
    output logic [NUM_BLOCKS-1:0][2:0]   cfg_start_lane,
    output logic [NUM_BLOCKS-1:0][3:0]   cfg_action_bank,
    output logic [NUM_BLOCKS-1:0]        cfg_owner,
    output logic [NUM_BLOCKS-1:0][5:0]   cfg_state_bank,

    output logic [1:0][7:0]              alu_profile,
    output logic [1:0][2:0]              alu_opcode,
    output logic [1:0]                   alu_enable,
    output logic [1:0][31:0]             alu_compare,

    output logic                         load_p3,
    output logic                         load_p6,
    output logic                         load_p7,
    output logic                         load_p8,

    input  logic [NUM_BLOCKS-1:0][31:0]  read_lane,
    input  logic [1:0][31:0]             alu_old
);

    localparam logic [1:0] ROLE_OFF    = 2'd0;
    localparam logic [1:0] ROLE_WAY    = 2'd1;
    localparam logic [1:0] ROLE_ACTION = 2'd2;
    localparam logic [1:0] ROLE_STATE  = 2'd3;

    localparam logic [31:0] ID_VALUE = 32'h4D43_0100 | 32'(NUM_BLOCKS);

    // ----------------------------------------------------------------
    // Request acceptance and handshake
    // ----------------------------------------------------------------

    logic        req_sync;
    logic        accept;
    logic        active;
    logic        active_next;
    logic        done_next;
    logic        decode_load;
    logic        check_load;
    logic        held_we;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic        held_clk;
    logic [13:3] stage;
    logic [9:0]  wait_count;
    logic        cancel;
    logic        stale;
    logic [2:0]  fresh;
    logic        hold;
    logic        drop;
    logic        served;

    // The request synchronizer has no reset, so a request that is still
    // high after a core reset is seen at once, and is dropped (below).
    mau_sync u_req_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (req_level),
        .sync_out (req_sync)
    );

    // Busy is high while the core is in reset and in the five cycles after
    // it, so the clk_cfg side forwards no request once it has seen the
    // reset; such a request waits and is served after the reset. A request
    // seen during a core reset, or in the five cycles after it, was
    // forwarded before the clk_cfg side saw busy high, possibly for the
    // configuration that the reset cleared. It is marked stale and
    // completes without being served: no register, staging word or macro
    // word changes, and its read data is 0. The mark clears when the
    // request level falls, so the next request is served. A request that
    // the core had already finished before the reset keeps its read data,
    // which the clk_cfg side may be sampling.
    // The five cycles cover a request whose cfg_req rose before the reset
    // pin fell: at the rated clocks its level, sampled by the next clk_cfg
    // edge (5.0 ns) and synchronized in at most four clk_core cycles,
    // reaches the core before the fifth cycle after the shortest reset.
    assign hold        = stale | (fresh != 3'd0);
    assign accept      = req_sync & ~active & ~done & ~hold;
    assign drop        = req_sync & ~done & hold;
    assign active_next = accept | (active & ~stage[13] & ~cancel);
    assign done_next   = stage[13] | cancel | drop | (done & req_sync);

    // An access held off by traffic for 1,024 cycles is cancelled, so that
    // software regains the port and can stop the traffic that blocks it.
    assign cancel = op_pending & ~insert & (&wait_count);

    // Busy also follows the synchronized request and the drop window. The
    // access waits two cycles after acceptance for its decoded target and
    // the refusal check.
    always_ff @(posedge clk) begin
        if (rst) begin
            stale  <= req_sync;
            fresh  <= 3'd5;
            served <= (served | done) & req_sync;
        end else begin
            stale  <= hold & req_sync;
            fresh  <= fresh - 3'(fresh != 3'd0);
            served <= served & req_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy        <= 1'b1;
            active      <= 1'b0;
            decode_load <= 1'b0;
            check_load  <= 1'b0;
            op_pending  <= 1'b0;
            done        <= 1'b0;
            stage       <= '0;
        end else begin
            busy        <= req_sync | active_next | done_next | hold;
            active      <= active_next;
            decode_load <= accept;
            check_load  <= decode_load;
            op_pending  <= check_load | (op_pending & ~insert & ~cancel);
            done        <= done_next;
            stage       <= {stage[12:3], insert};
        end
    end

    // wait for a free beat
    always_ff @(posedge clk) begin
        if (rst | check_load) begin
            wait_count <= '0;
        end else if (op_pending) begin
            wait_count <= wait_count + 10'd1;
        end
    end

    // fields cross as qualified data
    mau_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_we    <= req_we;
        held_addr  <= req_addr;
        held_wdata <= req_wdata;
    end

    assign load_p3 = stage[3];
    assign load_p6 = stage[6];
    assign load_p7 = stage[7];
    assign load_p8 = stage[8];

    // ----------------------------------------------------------------
    // Address decode
    // ----------------------------------------------------------------

    logic        global_region;
    logic        block_region;
    logic        table_region;
    logic [13:0] global_index;
    logic [3:0]  cfg_block;
    logic [3:0]  target_block;
    logic        block_register_mapped;
    logic        table_valid;
    logic [1:0]  target_role;
    logic        target_off_or_way;
    logic        target_action;
    logic        target_state;
    logic        macro_access;
    logic        write_now;

    assign global_region = held_addr[15:14] == 2'd0;
    assign block_region  = held_addr[15:14] == 2'd1;
    assign table_region  = held_addr[15:14] == 2'd3;
    assign global_index  = held_addr[13:0];
    assign cfg_block     = held_addr[7:4];
    assign target_block  = held_addr[13:10];
    assign table_row     = held_addr[9:2];
    assign table_lane    = held_addr[1:0];
    assign table_we      = held_we;
    assign table_wdata   = held_wdata;

    // only registers 0 and 1 of an existing block, with [13:8] zero
    assign block_register_mapped = block_region & (held_addr[13:8] == 6'd0) & (32'(cfg_block) < NUM_BLOCKS) & (held_addr[3:1] == 3'd0);
    assign table_valid           = table_region & (32'(target_block) < NUM_BLOCKS);
    assign target_role           = cfg_role[target_block];

    assign target_off_or_way = (target_role == ROLE_OFF) | (target_role == ROLE_WAY);
    assign target_action     = target_role == ROLE_ACTION;
    assign target_state      = target_role == ROLE_STATE;

    // reads and lane-3 writes reach the macro
    assign macro_access = ~held_we | (table_lane == 2'd3);

    assign write_now = insert & held_we;

    // ----------------------------------------------------------------
    // Decoded target, registered the cycle after acceptance
    // ----------------------------------------------------------------

    // The target and its role cannot change while the access is held,
    // because configuration changes only through register accesses.
    logic [NUM_BLOCKS-1:0] m4_target;
    logic [NUM_BLOCKS-1:0] m9_target;
    logic                  capture_way;
    logic                  capture_action;
    logic                  capture_state;
    logic                  capture_owner;
    logic                  decode_clk;

    mau_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (decode_load),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    logic [NUM_BLOCKS-1:0] target_hot;

    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_target
        assign target_hot[b] = table_valid & (target_block == 4'(b));
    end

    always_ff @(posedge decode_clk) begin
        m4_target        <= target_hot & {NUM_BLOCKS{(target_off_or_way & macro_access) | target_state}};
        m9_target        <= target_hot & {NUM_BLOCKS{target_action & macro_access}};
        profile_target   <= target_hot & {NUM_BLOCKS{macro_access & ((target_role == ROLE_WAY) | target_action)}};
        need_alu_free[0] <= table_valid & target_state & ~cfg_owner[target_block];
        need_alu_free[1] <= table_valid & target_state & cfg_owner[target_block];
        table_write      <= held_we & (table_lane == 2'd3) & ~target_state;
        table_state_bank <= cfg_state_bank[target_block];
        capture_way      <= table_valid & ~held_we & target_off_or_way;
        capture_action   <= table_valid & ~held_we & target_action;
        capture_state    <= table_valid & ~held_we & target_state;
        capture_owner    <= cfg_owner[target_block];
    end

    assign m4_select = m4_target & {NUM_BLOCKS{insert}};
    assign m9_select = m9_target & {NUM_BLOCKS{stage[7]}};

    // ----------------------------------------------------------------
    // Staging words
    // ----------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_stage
        logic [31:0] word;
        logic        stage_clk;
        logic        stage_load;

        assign stage_load = write_now & ((global_region & (global_index == 14'(4 + k))) | (table_valid & ~target_state & (table_lane == 2'(k))));

        mau_clock_gate u_stage_gate (
            .clk       (clk),
            .enable    (stage_load),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            word <= held_wdata;
        end

        assign staging[32*k +: 32] = word;
    end

    // ----------------------------------------------------------------
    // Block configuration, canonical copy
    // ----------------------------------------------------------------

    // A write is refused when it turns one active role into another, when
    // it moves a stateful block to the other ALU or bank, or when two
    // stateful blocks would share an owning ALU and a bank. The check takes
    // two registered steps after acceptance.
    logic                  cfg_write;
    logic [1:0]            new_role;
    logic                  new_owner;
    logic [5:0]            new_bank;
    logic                  role_clash;
    logic                  state_clash;
    logic [NUM_BLOCKS-1:0] bank_clash;
    logic                  refuse;
    logic                  check_clk;

    always_ff @(posedge decode_clk) begin
        cfg_write   <= held_we & block_register_mapped;
        new_role    <= held_addr[0] ? cfg_role[cfg_block] : held_wdata[1:0];
        new_owner   <= held_addr[0] ? held_wdata[20] : cfg_owner[cfg_block];
        new_bank    <= held_addr[0] ? held_wdata[29:24] : cfg_state_bank[cfg_block];
        role_clash  <= (cfg_role[cfg_block] != ROLE_OFF) & (held_wdata[1:0] != ROLE_OFF) & (held_wdata[1:0] != cfg_role[cfg_block]) & ~held_addr[0];
        state_clash <= (cfg_role[cfg_block] == ROLE_STATE) & ((held_wdata[20] != cfg_owner[cfg_block]) | (held_wdata[29:24] != cfg_state_bank[cfg_block])) & held_addr[0];
    end

    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_clash
        assign bank_clash[b] = (cfg_block != 4'(b)) & (cfg_role[b] == ROLE_STATE) & (cfg_owner[b] == new_owner) & (cfg_state_bank[b] == new_bank);
    end

    mau_clock_gate u_check_gate (
        .clk       (clk),
        .enable    (check_load),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    always_ff @(posedge check_clk) begin
        refuse <= cfg_write & (role_clash | state_clash | ((new_role == ROLE_STATE) & (|bank_clash)));
    end

    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
        logic       block_write;
        logic       cfg0_clk;
        logic       cfg1_clk;
        logic [1:0] role;
        logic       hash_select;
        logic [4:0] offset;
        logic [7:0] profile;
        logic [7:0] version_mask;
        logic [1:0] width;
        logic [2:0] start_lane;
        logic [3:0] action_bank;
        logic       owner;
        logic [5:0] state_bank;

        assign block_write = write_now & block_register_mapped & (cfg_block == 4'(b));

        mau_clock_gate u_cfg0_gate (
            .clk       (clk),
            .enable    ((block_write & ~held_addr[0] & ~refuse) | rst),
            .scan_en   (scan_en),
            .gated_clk (cfg0_clk)
        );

        mau_clock_gate u_cfg1_gate (
            .clk       (clk),
            .enable    ((block_write & held_addr[0] & ~refuse) | rst),
            .scan_en   (scan_en),
            .gated_clk (cfg1_clk)
        );

        always_ff @(posedge cfg0_clk) begin
            if (rst) begin
                role        <= ROLE_OFF;
                hash_select <= 1'b0;
                offset      <= '0;
                profile     <= '0;
            end else begin
                role        <= held_wdata[1:0];
                hash_select <= held_wdata[4];
                offset      <= held_wdata[12:8];
                profile     <= held_wdata[23:16];
            end
        end

        always_ff @(posedge cfg1_clk) begin
            if (rst) begin
                version_mask <= '0;
                width        <= '0;
                start_lane   <= '0;
                action_bank  <= '0;
                owner        <= 1'b0;
                state_bank   <= '0;
            end else begin
                version_mask <= held_wdata[7:0];
                width        <= held_wdata[9:8];
                start_lane   <= held_wdata[14:12];
                action_bank  <= held_wdata[19:16];
                owner        <= held_wdata[20];
                state_bank   <= held_wdata[29:24];
            end
        end

        assign cfg_role[b]         = role;
        assign cfg_hash_select[b]  = hash_select;
        assign cfg_offset[b]       = offset;
        assign cfg_profile[b]      = profile;
        assign cfg_version_mask[b] = version_mask;
        assign cfg_width[b]        = width;
        assign cfg_start_lane[b]   = start_lane;
        assign cfg_action_bank[b]  = action_bank;
        assign cfg_owner[b]        = owner;
        assign cfg_state_bank[b]   = state_bank;
    end

    // ----------------------------------------------------------------
    // ALU control and compare registers
    // ----------------------------------------------------------------

    for (genvar n = 0; n < 2; n++) begin : g_alu
        logic        ctrl_clk;
        logic        compare_clk;
        logic [7:0]  profile;
        logic [2:0]  opcode;
        logic        enable;
        logic [31:0] compare;

        mau_clock_gate u_ctrl_gate (
            .clk       (clk),
            .enable    ((write_now & global_region & (global_index == 14'(8 + 2 * n))) | rst),
            .scan_en   (scan_en),
            .gated_clk (ctrl_clk)
        );

        mau_clock_gate u_compare_gate (
            .clk       (clk),
            .enable    ((write_now & global_region & (global_index == 14'(9 + 2 * n))) | rst),
            .scan_en   (scan_en),
            .gated_clk (compare_clk)
        );

        always_ff @(posedge ctrl_clk) begin
            if (rst) begin
                profile <= '0;
                opcode  <= '0;
                enable  <= 1'b0;
            end else begin
                profile <= held_wdata[7:0];
                opcode  <= held_wdata[10:8];
                enable  <= held_wdata[16];
            end
        end

        always_ff @(posedge compare_clk) begin
            if (rst) begin
                compare <= '0;
            end else begin
                compare <= held_wdata;
            end
        end

        assign alu_profile[n] = profile;
        assign alu_opcode[n]  = opcode;
        assign alu_enable[n]  = enable;
        assign alu_compare[n] = compare;
    end

    // ----------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------

    logic [4:0] status;
    logic [4:0] status_clear;
    logic [4:0] status_set;

    assign status_clear = held_wdata[4:0] & {5{write_now & global_region & (global_index == 14'd1)}};
    assign status_set   = {cancel, spacing_drop, insert & refuse, 1'b0};

    // a new event wins over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            status <= 5'b00001;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // ----------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------

    logic [31:0] global_value;
    logic [31:0] block_value;
    logic [31:0] direct_value;
    logic [31:0] table_value;
    logic        capture_word;
    logic        capture_alu;

    always_comb begin
        case (global_index)
            14'd0:   global_value = ID_VALUE;
            14'd1:   global_value = {27'd0, status};
            14'd4:   global_value = staging[31:0];
            14'd5:   global_value = staging[63:32];
            14'd6:   global_value = staging[95:64];
            14'd7:   global_value = staging[127:96];
            14'd8:   global_value = {15'd0, alu_enable[0], 5'd0, alu_opcode[0], alu_profile[0]};
            14'd9:   global_value = alu_compare[0];
            14'd10:  global_value = {15'd0, alu_enable[1], 5'd0, alu_opcode[1], alu_profile[1]};
            14'd11:  global_value = alu_compare[1];
            default: global_value = '0;
        endcase
    end

    always_comb begin
        case (held_addr[3:0])
            4'd0:    block_value = {8'd0, cfg_profile[cfg_block], 3'd0, cfg_offset[cfg_block], 3'd0, cfg_hash_select[cfg_block], 2'd0, cfg_role[cfg_block]};
            4'd1:    block_value = {2'd0, cfg_state_bank[cfg_block], 3'd0, cfg_owner[cfg_block], cfg_action_bank[cfg_block], 1'b0, cfg_start_lane[cfg_block], 2'd0, cfg_width[cfg_block], cfg_version_mask[cfg_block]};
            default: block_value = '0;
        endcase
    end

    always_comb begin
        if (held_we) begin
            direct_value = '0;
        end else if (global_region) begin
            direct_value = global_value;
        end else if (block_register_mapped) begin
            direct_value = block_value;
        end else begin
            direct_value = '0;
        end
    end

    // table reads land at P5 (way, off), P6 (stateful) or P10 (action)
    assign readback_target = m4_target | m9_target;

    // Each block registers its lane beside its channel, and each half of
    // the macro row ORs its blocks into one register, so that no cycle
    // crosses more than half the row. A table word reaches result three
    // cycles after its read register.
    localparam int CHANNELS    = (NUM_BLOCKS + 1) / 2;
    localparam int WEST_BLOCKS = 2 * ((CHANNELS + 1) / 2);

    logic [31:0] west_value;
    logic [31:0] east_value;
    logic [31:0] readback_west;
    logic [31:0] readback_east;
    logic        readback_clk;

    always_comb begin
        west_value = '0;
        for (int b = 0; b < WEST_BLOCKS; b++) begin
            west_value = west_value | read_lane[b];
        end
    end

    always_comb begin
        east_value = '0;
        for (int b = WEST_BLOCKS; b < NUM_BLOCKS; b++) begin
            east_value = east_value | read_lane[b];
        end
    end

    mau_clock_gate u_readback_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (readback_clk)
    );

    always_ff @(posedge readback_clk) begin
        readback_west <= west_value;
        readback_east <= east_value;
    end

    assign table_value = readback_west | readback_east;

    assign capture_word = (stage[7] & capture_way) | (stage[12] & capture_action);
    assign capture_alu  = stage[6] & capture_state;

    logic [31:0] result;
    logic        result_clk;
    logic        rdata_clk;

    mau_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (insert | capture_word | capture_alu),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (insert) begin
            result <= direct_value;
        end else if (capture_alu) begin
            result <= alu_old[capture_owner];
        end else begin
            result <= table_value;
        end
    end

    // Read data changes only at the edge that raises done, so a request
    // dropped after a core reset never moves it while the register-port
    // side samples it. A dropped request that was finished before the
    // reset leaves it as that service loaded it.
    mau_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (stage[13] | cancel | (drop & ~served & ~rst)),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata <= (cancel | drop) ? 32'd0 : result;
    end

endmodule
