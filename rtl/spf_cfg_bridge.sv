// Core-side register bridge

module spf_cfg_bridge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             axi_rst_n,
    input  logic             access_request,
    input  logic             access_write,
    input  logic [11:0]      access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_ack,
    output logic [31:0]      access_rdata,
    output logic             access_error,
    output logic [3:0]       cfg_req,
    output logic             cfg_write,
    output logic [7:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    output logic             cfg_busy,
    input  logic             cfg_ack,
    input  logic [31:0]      cfg_rdata,
    input  logic             cfg_err,
    output logic             range_write,
    input  logic             commit_done,
    input  logic [2:0]       unassigned_count,
    input  logic             window_drop
);

    localparam logic [5:0] WORD_CTRL = 6'h01;
    localparam logic [5:0] WORD_UNASSIGNED = 6'h10;
    localparam logic [5:0] WORD_WIN_DROP = 6'h11;

    typedef enum logic {
        IDLE,
        WAIT
    } state_t;

    // Sample the AXI reset on two flops, since it asserts asynchronously
    logic axi_seen;
    logic axi_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_seen <= 1'b0;
            axi_up <= 1'b0;
        end else begin
            axi_seen <= axi_rst_n;
            axi_up <= axi_seen;
        end
    end

    // Register the partition answers and the counter inputs
    logic        answer_valid;
    logic [31:0] answer_rdata;
    logic        answer_err;
    logic        done_seen;
    logic [2:0]  unassigned_seen;
    logic        drop_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_rdata <= '0;
            answer_err <= 1'b0;
            done_seen <= 1'b0;
            unassigned_seen <= '0;
            drop_seen <= 1'b0;
        end else begin
            answer_valid <= cfg_ack;
            answer_rdata <= cfg_rdata;
            answer_err <= cfg_err;
            done_seen <= commit_done;
            unassigned_seen <= unassigned_count;
            drop_seen <= window_drop;
        end
    end

    // Decode the address
    logic       top_region;
    logic       sector_region;
    logic [5:0] word;
    logic       word_sector;
    logic [1:0] range_index;
    logic [3:0] sector_select;

    assign word = access_addr[7:2];
    assign top_region = access_addr[11:8] == 4'd0;
    assign sector_region = (access_addr[11:8] >= 4'd1) & (access_addr[11:8] <= 4'd4);
    assign word_sector = (word >= 6'h04) & (word <= 6'h0B);
    assign range_index = 2'(word[3:1] - 3'd2);

    always_comb begin
        for (int sector = 0; sector < 4; sector++) begin
            sector_select[sector] = access_addr[11:8] == 4'(sector + 1);
        end
    end

    // Start an access once the previous partition answer is back
    state_t state;
    logic   outstanding;
    logic   start;
    logic   top_access;
    logic   answer;

    assign start = (state == IDLE) & access_request & ~access_ack & axi_up & ~outstanding;
    assign top_access = start & top_region;
    assign answer = (start & ~sector_region) | ((state == WAIT) & axi_up & answer_valid);

    // Top register writes
    logic        commit_pending;
    logic        write_ctrl;
    logic        write_range;
    logic        write_unassigned;
    logic        write_drop;
    logic [15:0] unassigned;
    logic [15:0] win_drop;
    logic [16:0] unassigned_sum;
    logic [3:0][13:0] sector_low_shadow;
    logic [3:0][13:0] sector_high_shadow;

    assign write_ctrl = top_access & access_write & (word == WORD_CTRL);
    assign write_range = top_access & access_write & word_sector & ~commit_pending;
    assign write_unassigned = top_access & access_write & (word == WORD_UNASSIGNED);
    assign write_drop = top_access & access_write & (word == WORD_WIN_DROP);
    assign unassigned_sum = 17'(unassigned) + 17'(unassigned_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            sector_low_shadow <= '0;
            sector_high_shadow <= '0;
            unassigned <= '0;
            win_drop <= '0;
        end else begin
            // A commit written while one is pending joins it, because no WL
            // register can change until the pending one has loaded. That
            // holds in the cycle in which the pending one finishes too, so the
            // finish clears the flag first. Kept set, the flag would hold the
            // sector decode's load taken, and no commit would ever finish.
            if (done_seen) begin
                commit_pending <= 1'b0;
            end else if (write_ctrl && access_wdata[0]) begin
                commit_pending <= 1'b1;
            end
            if (write_range) begin
                if (word[0]) begin
                    sector_high_shadow[range_index] <= access_wdata[13:0];
                end else begin
                    sector_low_shadow[range_index] <= access_wdata[13:0];
                end
            end
            if (write_unassigned) begin
                unassigned <= '0;
            end else if (unassigned_sum[16]) begin
                unassigned <= '1;
            end else begin
                unassigned <= unassigned_sum[15:0];
            end
            if (write_drop) begin
                win_drop <= '0;
            end else if (drop_seen && win_drop != '1) begin
                win_drop <= win_drop + 16'd1;
            end
        end
    end

    // Top register reads and errors
    logic [31:0] top_rdata;
    logic        top_error;

    always_comb begin
        top_rdata = '0;
        top_error = 1'b0;
        if (word == WORD_CTRL) begin
            top_rdata[0] = commit_pending;
        end else if (word_sector) begin
            if (word[0]) begin
                top_rdata[13:0] = sector_high_shadow[range_index];
            end else begin
                top_rdata[13:0] = sector_low_shadow[range_index];
            end
            top_error = access_write & commit_pending;
        end else if (word == WORD_UNASSIGNED) begin
            top_rdata[15:0] = unassigned;
        end else if (word == WORD_WIN_DROP) begin
            top_rdata[15:0] = win_drop;
        end else begin
            top_error = 1'b1;
        end
        if (access_write || top_error) begin
            top_rdata = '0;
        end
    end

    // Access sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            outstanding <= 1'b0;
            cfg_req <= '0;
            range_write <= 1'b0;
            cfg_write <= 1'b0;
            cfg_addr <= '0;
            cfg_wdata <= '0;
        end else begin
            cfg_req <= '0;
            range_write <= 1'b0;
            if (answer_valid) begin
                outstanding <= 1'b0;
            end

            // Send a range write on to the sector decode
            // The decode keeps its own copy of the ranges, written from the bus,
            // and the copy here serves reads.
            if (write_range) begin
                range_write <= 1'b1;
                cfg_addr <= {word, 2'b00};
                cfg_wdata <= access_wdata;
            end

            case (state)
                IDLE: begin
                    if (start && sector_region) begin
                        cfg_req <= sector_select;
                        cfg_write <= access_write;
                        cfg_addr <= {access_addr[7:2], 2'b00};
                        cfg_wdata <= access_wdata;
                        outstanding <= 1'b1;
                        state <= WAIT;
                    end
                end
                default: begin
                    if (!axi_up || answer_valid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Select the response to the AXI side
    logic [31:0] response_rdata;
    logic        response_error;

    always_comb begin
        if (state == IDLE) begin
            response_rdata = top_region ? top_rdata : '0;
            response_error = top_region ? top_error : 1'b1;
        end else begin
            response_rdata = (access_write || answer_err) ? '0 : answer_rdata;
            response_error = answer_err;
        end
    end

    // Acknowledge to the AXI side
    // The acknowledge, read data and error are cleared synchronously, together, by
    // either reset. An asynchronous clear of the data would let the AXI side take a
    // high acknowledge with cleared data in the cycle after a core reset falls.
    always_ff @(posedge clk) begin
        if (!rst_n || !axi_up) begin
            access_ack <= 1'b0;
            access_rdata <= '0;
            access_error <= 1'b0;
        end else if (answer) begin
            access_ack <= 1'b1;
            access_rdata <= response_rdata;
            access_error <= response_error;
        end else if (!access_request) begin
            access_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_busy <= 1'b0;
        end else begin
            cfg_busy <= commit_pending;
        end
    end

endmodule
