// Stub distributor

module spf_distributor (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic [3:0]           stub_valid,
    input  logic [127:0]         stub_data,
    input  logic                 stub_window,
    input  logic                 range_write,
    input  logic [7:0]           range_addr,
    input  logic [13:0]          range_data,
    input  logic                 commit_request,
    output logic                 commit_done,
    output logic [2:0]           unassigned_count,
    output logic                 window_strobe,
    output logic                 window_first,
    output logic [7:0]           window_number,
    output logic [3:0]           sector_window,
    output logic [3:0]           sector_commit,
    output logic [3:0][3:0]      sector_valid,
    output logic [3:0][127:0]    sector_data
);

    // Input registers
    logic [3:0]       input_valid;
    logic [3:0][31:0] input_data;
    logic             input_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= '0;
            input_window <= 1'b0;
        end else begin
            input_valid <= stub_valid;
            input_window <= stub_window;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= stub_data;
    end

    // Local copy of the bridge's commit flag
    // The keep stops synthesis from sharing the flag with the equal cfg_busy
    // registers at the partition pins, which sit up to half the block away.
    logic commit_armed;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_armed <= 1'b0;
        end else begin
            commit_armed <= commit_request;
        end
    end

    // Shadow ranges, written from the configuration bus
    // The bridge sends each range write on the bus in the cycle after it
    // updates its own copy, which serves reads.
    logic [5:0]       range_word;
    logic [1:0]       range_index;
    logic [3:0][13:0] shadow_low;
    logic [3:0][13:0] shadow_high;

    assign range_word = range_addr[7:2];
    assign range_index = 2'(range_word[3:1] - 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_low <= '0;
            shadow_high <= '0;
        end else if (range_write) begin
            if (range_word[0]) begin
                shadow_high[range_index] <= range_data;
            end else begin
                shadow_low[range_index] <= range_data;
            end
        end
    end

    // Window state and commit
    logic             running;
    logic             commit_taken;
    logic             load_ranges;

    assign load_ranges = input_window & commit_armed & ~commit_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            commit_taken <= 1'b0;
            window_number <= '0;
        end else begin
            if (!commit_armed) begin
                commit_taken <= 1'b0;
            end else if (load_ranges) begin
                commit_taken <= 1'b1;
            end
            if (input_window) begin
                running <= 1'b1;
                if (running) begin
                    window_number <= window_number + 8'd1;
                end else begin
                    window_number <= '0;
                end
            end
        end
    end

    // Working sector ranges
    logic [3:0][13:0] sector_low;
    logic [3:0][13:0] sector_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sector_low <= '0;
            sector_high <= '0;
        end else if (load_ranges) begin
            sector_low <= shadow_low;
            sector_high <= shadow_high;
        end
    end

    // Decode sectors
    // Every lane is compared with both the working and the shadow ranges, and
    // the strobe that loads the ranges picks the shadow result, so that the
    // commit flag only selects between finished compares.
    logic [3:0][3:0]  lane_working;
    logic [3:0][3:0]  lane_loading;
    logic [3:0][3:0]  lane_sector;
    logic [3:0]       lane_taken;
    logic [3:0][13:0] lane_phi;

    for (genvar lane = 0; lane < 4; lane++) begin : g_decode
        assign lane_taken[lane] = input_valid[lane] & (running | input_window);
        assign lane_phi[lane] = input_data[lane][31:18];

        for (genvar sector = 0; sector < 4; sector++) begin : g_range
            assign lane_working[lane][sector] = (lane_phi[lane] >= sector_low[sector])
                & (lane_phi[lane] <= sector_high[sector]);
            assign lane_loading[lane][sector] = (lane_phi[lane] >= shadow_low[sector])
                & (lane_phi[lane] <= shadow_high[sector]);
        end

        assign lane_sector[lane] = {4{lane_taken[lane]}}
            & (load_ranges ? lane_loading[lane] : lane_working[lane]);
    end

    // Decode register
    logic [3:0][3:0]  decode_mask;
    logic [3:0][31:0] decode_data;
    logic             decode_window;
    logic             decode_commit;
    logic [3:0]       decode_unassigned;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_mask <= '0;
            decode_window <= 1'b0;
            decode_commit <= 1'b0;
            decode_unassigned <= '0;
            window_first <= 1'b0;
        end else begin
            decode_mask <= lane_sector;
            decode_window <= input_window;
            decode_commit <= load_ranges;
            for (int lane = 0; lane < 4; lane++) begin
                decode_unassigned[lane] <= lane_taken[lane] & ~|lane_sector[lane];
            end
            window_first <= input_window & ~running;
        end
    end

    always_ff @(posedge clk) begin
        decode_data <= input_data;
    end

    assign window_strobe = decode_window;

    // Count unassigned stubs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unassigned_count <= '0;
        end else begin
            unassigned_count <= 3'(decode_unassigned[0]) + 3'(decode_unassigned[1])
                + 3'(decode_unassigned[2]) + 3'(decode_unassigned[3]);
        end
    end

    // First distribution stage, at the center
    logic [3:0][3:0]  bus_mask;
    logic [3:0][31:0] bus_data;
    logic             bus_window;
    logic             bus_commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_mask <= '0;
            bus_window <= 1'b0;
            bus_commit <= 1'b0;
        end else begin
            bus_mask <= decode_mask;
            bus_window <= decode_window;
            bus_commit <= decode_commit;
        end
    end

    always_ff @(posedge clk) begin
        bus_data <= decode_data;
    end

    // Second distribution stage, one copy for each half of the block
    // Each copy is its own kept block, because synthesis shares equal bits of
    // one register otherwise.
    logic [1:0][3:0][1:0]  branch_mask;
    logic [1:0][3:0][31:0] branch_data;
    logic [1:0]            branch_window;
    logic [1:0]            branch_commit;

    for (genvar half = 0; half < 2; half++) begin : g_branch
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                branch_mask[half] <= '0;
                branch_window[half] <= 1'b0;
                branch_commit[half] <= 1'b0;
            end else begin
                for (int lane = 0; lane < 4; lane++) begin
                    branch_mask[half][lane] <= bus_mask[lane][2*half +: 2];
                end
                branch_window[half] <= bus_window;
                branch_commit[half] <= bus_commit;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            branch_data[half] <= bus_data;
        end
    end

    // Partition input stages
    for (genvar sector = 0; sector < 4; sector++) begin : g_sector
        localparam int HALF = sector / 2;

        logic [3:0] lane_marked;

        // Keep each partition's stage at its own pins
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sector_window[sector] <= 1'b0;
                sector_commit[sector] <= 1'b0;
                sector_valid[sector] <= '0;
            end else begin
                sector_window[sector] <= branch_window[HALF];
                sector_commit[sector] <= branch_commit[HALF];
                sector_valid[sector] <= lane_marked;
            end
        end

        // Load a lane only when it carries a stub for this sector
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            logic        lane_clk;
            logic [31:0] lane_data;

            assign lane_marked[lane] = branch_mask[HALF][lane][sector % 2];

            spf_clock_gate u_gate (
                .clk        (clk),
                .enable     (lane_marked[lane]),
                .test_enable(test_mode),
                .gated_clk  (lane_clk)
            );

            always_ff @(posedge lane_clk) begin
                lane_data <= branch_data[HALF][lane];
            end

            assign sector_data[sector][32*lane +: 32] = lane_data;
        end
    end

    // Report the commit once it is at the partition pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_done <= 1'b0;
        end else begin
            commit_done <= sector_window[0] & sector_commit[0];
        end
    end

endmodule
