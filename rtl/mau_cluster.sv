// --------------------------------------------------------------------
// mau_cluster.sv
// Exact-match and action memory cluster, top level
// --------------------------------------------------------------------

module mau_cluster #(
    parameter int NUM_BLOCKS = 12
) (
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

    localparam int CHANNELS = (NUM_BLOCKS + 1) / 2;

    // chains are stitched after synthesis
    assign scan_out = '0;

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------

    logic                core_rst;
    logic                cfg_rst;
    logic [CHANNELS-1:0] channel_rst;
    logic                north_rst;
    logic                south_rst;

    mau_reset_sync u_core_reset (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .rst   (core_rst)
    );

    mau_reset_sync u_cfg_reset (
        .clk   (clk_cfg),
        .rst_n (rst_cfg_n),
        .rst   (cfg_rst)
    );

    // One register per region bounds the fanout. Ingress and egress take
    // the synchronizer output, so the ports see the reset two cycles after
    // the pin.
    always_ff @(posedge clk_core) begin
        channel_rst <= {CHANNELS{core_rst}};
        north_rst   <= core_rst;
        south_rst   <= core_rst;
    end

    // ----------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------

    logic        req_level;
    logic        req_we;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        core_done;
    logic        core_busy;
    logic [31:0] core_rdata;

    mau_cfg_port u_cfg_port (
        .clk        (clk_cfg),
        .rst        (cfg_rst),
        .scan_en    (scan_en),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .req_level  (req_level),
        .req_we     (req_we),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .core_done  (core_done),
        .core_busy  (core_busy),
        .core_rdata (core_rdata)
    );

    // ----------------------------------------------------------------
    // Core registers
    // ----------------------------------------------------------------

    logic                         op_pending;
    logic [NUM_BLOCKS-1:0]        profile_target;
    logic [1:0]                   need_alu_free;
    logic                         insert;
    logic [1:0]                   spacing_drop;
    logic [NUM_BLOCKS-1:0]        m4_select;
    logic [NUM_BLOCKS-1:0]        m9_select;
    logic [NUM_BLOCKS-1:0]        readback_target;
    logic                         table_write;
    logic [7:0]                   table_row;
    logic [1:0]                   table_lane;
    logic [5:0]                   table_state_bank;
    logic                         table_we;
    logic [31:0]                  table_wdata;
    logic [127:0]                 staging;
    logic [NUM_BLOCKS-1:0][1:0]   cfg_role;
    logic [NUM_BLOCKS-1:0]        cfg_hash_select;
    logic [NUM_BLOCKS-1:0][4:0]   cfg_offset;
    logic [NUM_BLOCKS-1:0][7:0]   cfg_profile;
    logic [NUM_BLOCKS-1:0][7:0]   cfg_version_mask;
    logic [NUM_BLOCKS-1:0][1:0]   cfg_width;
    logic [NUM_BLOCKS-1:0][2:0]   cfg_start_lane;
    logic [NUM_BLOCKS-1:0][3:0]   cfg_action_bank;
    logic [NUM_BLOCKS-1:0]        cfg_owner;
    logic [NUM_BLOCKS-1:0][5:0]   cfg_state_bank;
    logic [1:0][7:0]              alu_profile;
    logic [1:0][2:0]              alu_opcode;
    logic [1:0]                   alu_enable;
    logic [1:0][31:0]             alu_compare;
    logic                         load_p3;
    logic                         load_p6;
    logic                         load_p7;
    logic                         load_p8;
    logic [NUM_BLOCKS-1:0][127:0] read_word;
    logic [NUM_BLOCKS-1:0][31:0]  read_lane;
    logic [1:0][31:0]             alu_old;

    mau_regs #(.NUM_BLOCKS(NUM_BLOCKS)) u_regs (
        .clk               (clk_core),
        .rst               (north_rst),
        .scan_en           (scan_en),
        .req_level         (req_level),
        .req_we            (req_we),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .done              (core_done),
        .busy              (core_busy),
        .rdata             (core_rdata),
        .op_pending        (op_pending),
        .profile_target    (profile_target),
        .need_alu_free     (need_alu_free),
        .insert            (insert),
        .spacing_drop      (spacing_drop),
        .m4_select         (m4_select),
        .m9_select         (m9_select),
        .readback_target   (readback_target),
        .table_write       (table_write),
        .table_row         (table_row),
        .table_lane        (table_lane),
        .table_state_bank  (table_state_bank),
        .table_we          (table_we),
        .table_wdata       (table_wdata),
        .staging           (staging),
        .cfg_role          (cfg_role),
        .cfg_hash_select   (cfg_hash_select),
        .cfg_offset        (cfg_offset),
        .cfg_profile       (cfg_profile),
        .cfg_version_mask  (cfg_version_mask),
        .cfg_width         (cfg_width),
        .cfg_start_lane    (cfg_start_lane),
        .cfg_action_bank   (cfg_action_bank),
        .cfg_owner         (cfg_owner),
        .cfg_state_bank    (cfg_state_bank),
        .alu_profile       (alu_profile),
        .alu_opcode        (alu_opcode),
        .alu_enable        (alu_enable),
        .alu_compare       (alu_compare),
        .load_p3           (load_p3),
        .load_p6           (load_p6),
        .load_p7           (load_p7),
        .load_p8           (load_p8),
        .read_lane         (read_lane),
        .alu_old           (alu_old)
    );

    // ----------------------------------------------------------------
    // West registers and insertion, P1 to P3
    // ----------------------------------------------------------------

    logic [31:0]               crc_a;
    logic [31:0]               crc_b;
    logic [15:0]               sidx;
    logic [31:0]               operand;
    logic [NUM_BLOCKS-1:0]     profile_match;
    logic [1:0]                op_exec;
    logic [1:0]                alu_access;
    logic [CHANNELS-1:0][47:0] channel_key;
    logic                      valid4;

    mau_ingress #(.NUM_BLOCKS(NUM_BLOCKS)) u_ingress (
        .clk               (clk_core),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .w_valid           (w_valid),
        .w_key             (w_key),
        .w_profile         (w_profile),
        .w_sidx            (w_sidx),
        .w_operand         (w_operand),
        .block_profile     (cfg_profile),
        .alu_profile       (alu_profile),
        .alu_enable        (alu_enable),
        .op_pending        (op_pending),
        .profile_target    (profile_target),
        .need_alu_free     (need_alu_free),
        .insert            (insert),
        .crc_a             (crc_a),
        .crc_b             (crc_b),
        .sidx              (sidx),
        .operand           (operand),
        .profile_match     (profile_match),
        .op_exec           (op_exec),
        .alu_access        (alu_access),
        .spacing_drop      (spacing_drop),
        .channel_key       (channel_key),
        .valid4            (valid4)
    );

    // ----------------------------------------------------------------
    // Memory blocks
    // ----------------------------------------------------------------

    logic                              hit7;
    logic [11:0]                       pointer7;
    logic [1:0][NUM_BLOCKS-1:0]        write_enable;
    logic [1:0][7:0]                   write_row;
    logic [1:0][127:0]                 write_word;
    logic [1:0][NUM_BLOCKS-1:0]        state_read;
    logic [1:0][NUM_BLOCKS-1:0][127:0] state_word;
    logic [NUM_BLOCKS-1:0]             block_hit;
    logic [NUM_BLOCKS-1:0][11:0]       block_pointer;
    logic [NUM_BLOCKS-1:0][3:0]        lane_low;
    logic [NUM_BLOCKS-1:0][3:0]        lane_high;

    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
        logic [1:0]        block_state_read;
        logic [1:0][127:0] block_state_word;

        assign state_read[0][b] = block_state_read[0];
        assign state_read[1][b] = block_state_read[1];
        assign state_word[0][b] = block_state_word[0];
        assign state_word[1][b] = block_state_word[1];

        mau_block u_block (
            .clk              (clk_core),
            .rst              (channel_rst[b/2]),
            .scan_en          (scan_en),
            .profile_match    (profile_match[b]),
            .crc_a            (crc_a),
            .crc_b            (crc_b),
            .state_address    (sidx[15:2]),
            .op_exec          (op_exec),
            .alu_access       (alu_access),
            .m4_select        (m4_select[b]),
            .m9_select        (m9_select[b]),
            .table_write      (table_write),
            .table_row        (table_row),
            .table_lane       (table_lane),
            .readback_target  (readback_target[b]),
            .staging          (staging),
            .cfg_role         (cfg_role[b]),
            .cfg_hash_select  (cfg_hash_select[b]),
            .cfg_offset       (cfg_offset[b]),
            .cfg_version_mask (cfg_version_mask[b]),
            .cfg_width        (cfg_width[b]),
            .cfg_start_lane   (cfg_start_lane[b]),
            .cfg_action_bank  (cfg_action_bank[b]),
            .cfg_owner        (cfg_owner[b]),
            .cfg_state_bank   (cfg_state_bank[b]),
            .load_p3          (load_p3),
            .load_p6          (load_p6),
            .load_p8          (load_p8),
            .key              (channel_key[b/2]),
            .beat_hit         (hit7),
            .beat_pointer     (pointer7),
            .alu_write        ({write_enable[1][b], write_enable[0][b]}),
            .alu_row          (write_row),
            .alu_word         (write_word),
            .state_read       (block_state_read),
            .state_word       (block_state_word),
            .read_word        (read_word[b]),
            .read_lane        (read_lane[b]),
            .hit              (block_hit[b]),
            .pointer          (block_pointer[b]),
            .lane_low         (lane_low[b]),
            .lane_high        (lane_high[b])
        );
    end

    // ----------------------------------------------------------------
    // First hit, P7
    // ----------------------------------------------------------------

    mau_hit_select #(.NUM_BLOCKS(NUM_BLOCKS)) u_hit_select (
        .clk           (clk_core),
        .rst           (south_rst),
        .block_hit     (block_hit),
        .block_pointer (block_pointer),
        .hit           (hit7),
        .pointer       (pointer7)
    );

    // ----------------------------------------------------------------
    // Stateful ALUs, P3 to W9
    // ----------------------------------------------------------------

    logic [1:0][31:0] stateful7;

    for (genvar n = 0; n < 2; n++) begin : g_salu
        mau_salu #(.NUM_BLOCKS(NUM_BLOCKS)) u_salu (
            .clk            (clk_core),
            .rst            (south_rst),
            .scan_en        (scan_en),
            .op_exec        (op_exec[n]),
            .access         (alu_access[n]),
            .sidx           (sidx),
            .operand        (operand),
            .access_write   (table_we),
            .access_row     (table_row),
            .access_lane    (table_lane),
            .access_bank    (table_state_bank),
            .access_data    (table_wdata),
            .block_read     (state_read[n]),
            .block_word     (state_word[n]),
            .cfg_opcode     (alu_opcode[n]),
            .cfg_compare    (alu_compare[n]),
            .load_p7        (load_p7),
            .write_enable   (write_enable[n]),
            .write_row      (write_row[n]),
            .write_word     (write_word[n]),
            .old            (alu_old[n]),
            .stateful       (stateful7[n])
        );
    end

    // ----------------------------------------------------------------
    // Merge and east registers, P11
    // ----------------------------------------------------------------

    logic [255:0] action_data;

    mau_merge #(.NUM_BLOCKS(NUM_BLOCKS)) u_merge (
        .read_word   (read_word),
        .lane_low    (lane_low),
        .lane_high   (lane_high),
        .action_data (action_data)
    );

    mau_egress u_egress (
        .clk           (clk_core),
        .rst           (core_rst),
        .valid4        (valid4),
        .hit7          (hit7),
        .pointer7      (pointer7),
        .stateful7     (stateful7),
        .action_data   (action_data),
        .e_valid       (e_valid),
        .e_hit         (e_hit),
        .e_action_ptr  (e_action_ptr),
        .e_action_data (e_action_data),
        .e_stateful    (e_stateful)
    );

endmodule
