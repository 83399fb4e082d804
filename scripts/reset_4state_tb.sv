// --------------------------------------------------------------------
// reset_4state_tb.sv
// Four-state reset testbench of the cluster ports
// --------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef DUT
`define DUT mau_cluster
`endif

module reset_4state_tb;

    // ----------------------------------------------------------------
    // Clocks and ports
    // ----------------------------------------------------------------

    logic         clk_core = 1'b0;
    logic         clk_cfg  = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_cfg_n  = 1'b1;

    logic         w_valid = 1'b0;
    logic [47:0]  w_key;
    logic [7:0]   w_profile;
    logic [15:0]  w_sidx;
    logic [31:0]  w_operand;

    logic         cfg_req = 1'b0;
    logic         cfg_we;
    logic [15:0]  cfg_addr;
    logic [31:0]  cfg_wdata;

    wire  [23:0]  scan_out;
    wire          e_valid;
    wire          e_hit;
    wire  [11:0]  e_action_ptr;
    wire  [255:0] e_action_data;
    wire  [31:0]  e_stateful;
    wire          cfg_ack;
    wire  [31:0]  cfg_rdata;

    // clk_cfg starts 1.3 ns late, so the two clocks never share an edge
    // at the start.
    initial begin
        forever begin
            #0.455 clk_core = 1'b1;
            #0.454 clk_core = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            #2.5 clk_cfg = 1'b1;
            #2.5 clk_cfg = 1'b0;
        end
    end

    `DUT dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .scan_en       (1'b0),
        .scan_in       (24'd0),
        .scan_out      (scan_out),
        .w_valid       (w_valid),
        .w_key         (w_key),
        .w_profile     (w_profile),
        .w_sidx        (w_sidx),
        .w_operand     (w_operand),
        .e_valid       (e_valid),
        .e_hit         (e_hit),
        .e_action_ptr  (e_action_ptr),
        .e_action_data (e_action_data),
        .e_stateful    (e_stateful),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata)
    );

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    bit     check_core = 1'b0;
    bit     check_cfg  = 1'b0;
    integer errors     = 0;
    integer lookups    = 0;
    integer accesses   = 0;

    task automatic report(input string what);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("X_FOUND %0t %s", $time, what);
        end
    endtask

    always @(negedge clk_core) begin
        if (check_core) begin
            if ((e_valid !== 1'b0) && (e_valid !== 1'b1)) begin
                report($sformatf("e_valid=%b", e_valid));
            end
            if ((e_hit !== 1'b0) && (e_hit !== 1'b1)) begin
                report($sformatf("e_hit=%b", e_hit));
            end
            if (e_valid === 1'b0) begin
                if (e_hit !== 1'b0) report($sformatf("e_hit=%b while e_valid=0", e_hit));
                if (e_action_ptr !== 12'd0) report($sformatf("e_action_ptr=%h while e_valid=0", e_action_ptr));
                if (e_action_data !== 256'd0) report($sformatf("e_action_data=%h while e_valid=0", e_action_data));
                if (e_stateful !== 32'd0) report($sformatf("e_stateful=%h while e_valid=0", e_stateful));
            end
            if (e_valid === 1'b1) begin
                lookups = lookups + 1;
                if ((^e_action_ptr) === 1'bx) report($sformatf("e_action_ptr=%h", e_action_ptr));
                if ((^e_action_data) === 1'bx) report($sformatf("e_action_data=%h", e_action_data));
                if ((^e_stateful) === 1'bx) report($sformatf("e_stateful=%h", e_stateful));
            end
        end
    end

    always @(negedge clk_cfg) begin
        if (check_cfg) begin
            if ((cfg_ack !== 1'b0) && (cfg_ack !== 1'b1)) begin
                report($sformatf("cfg_ack=%b", cfg_ack));
            end
            if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx) begin
                report($sformatf("cfg_rdata=%h with cfg_ack=1", cfg_rdata));
            end
        end
    end

    // ----------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------

    bit traffic = 1'b0;

    // A beat on every core cycle while traffic runs. The fields of idle
    // beats and idle requests are unknown, because the ports ignore them.
    always @(posedge clk_core) begin
        if (traffic) begin
            w_valid   <= 1'b1;
            w_key     <= {$random, $random};
            w_profile <= $random;
            w_sidx    <= $random;
            w_operand <= $random;
        end else begin
            w_valid   <= 1'b0;
            w_key     <= 'x;
            w_profile <= 'x;
            w_sidx    <= 'x;
            w_operand <= 'x;
        end
    end

    initial begin
        cfg_we    = 1'bx;
        cfg_addr  = 'x;
        cfg_wdata = 'x;
    end

    // Register read of ID, raised in the cycle after the call
    task automatic read_id();
        @(posedge clk_cfg);
        cfg_req  <= 1'b1;
        cfg_we   <= 1'b0;
        cfg_addr <= 16'h0000;
        for (int cycle = 0; cycle < 400 && cfg_ack !== 1'b1; cycle++) begin
            @(posedge clk_cfg);
        end
        if (cfg_ack !== 1'b1) begin
            report("cfg_ack never rose for a read of ID");
        end else begin
            accesses = accesses + 1;
        end
        cfg_req   <= 1'b0;
        cfg_we    <= 1'bx;
        cfg_addr  <= 'x;
        repeat (4) @(posedge clk_cfg);
    endtask

    task automatic core_reset(input int cycles);
        @(posedge clk_core);
        rst_core_n <= 1'b0;
        repeat (cycles) @(posedge clk_core);
        rst_core_n <= 1'b1;
    endtask

    task automatic cfg_reset(input int cycles);
        @(posedge clk_cfg);
        rst_cfg_n <= 1'b0;
        repeat (cycles) @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
    endtask

    // Outputs are judged from three cycles after a reset pin rises: two
    // for the synchronizer and one for the port register.
    string scenario;
    bit    skip_reset;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "both";
        end
        skip_reset = $test$plusargs("skip_reset");
        if (skip_reset) begin
            $display("NOTE reset pins held inactive");
        end

        if (scenario == "both") begin
            if (!skip_reset) begin
                fork
                    core_reset(48);
                    cfg_reset(8);
                join
            end
            fork
                begin
                    repeat (3) @(posedge clk_core);
                    check_core = 1'b1;
                    traffic    = 1'b1;
                end
                begin
                    repeat (3) @(posedge clk_cfg);
                    check_cfg = 1'b1;
                end
                read_id();
            join
            repeat (40) @(posedge clk_core);

            // core reset alone, mid-traffic, with an access in the first
            // cycle after it ends
            if (!skip_reset) begin
                core_reset(8);
            end
            read_id();
            repeat (40) @(posedge clk_core);

            // register-port reset alone, mid-traffic
            if (!skip_reset) begin
                cfg_reset(8);
            end
            read_id();
            repeat (40) @(posedge clk_core);

        // The other domain is held in reset throughout, so that it stays
        // quiet and passes no unknown level across. Released but never
        // reset, it would hold unknown state forever.
        end else if (scenario == "core") begin
            rst_cfg_n = 1'b0;
            repeat (6) @(posedge clk_cfg);
            if (!skip_reset) begin
                core_reset(8);
            end
            repeat (3) @(posedge clk_core);
            check_core = 1'b1;
            check_cfg  = 1'b1;
            traffic    = 1'b1;
            repeat (60) @(posedge clk_core);

        end else if (scenario == "cfg") begin
            rst_core_n = 1'b0;
            repeat (6) @(posedge clk_core);
            if (!skip_reset) begin
                cfg_reset(8);
            end
            repeat (3) @(posedge clk_cfg);
            check_cfg = 1'b1;
            repeat (20) @(posedge clk_cfg);

        end else begin
            $display("X_FOUND 0 unknown scenario %s", scenario);
            errors = errors + 1;
        end

        $display("RESULT %s errors=%0d lookups=%0d accesses=%0d", scenario, errors, lookups, accesses);
        $finish;
    end

    initial begin
        #20000;
        $display("X_FOUND %0t watchdog", $time);
        $display("RESULT %s errors=%0d lookups=%0d accesses=%0d", scenario, errors + 1, lookups, accesses);
        $finish;
    end

endmodule
