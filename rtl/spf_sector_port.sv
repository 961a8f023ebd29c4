// Register stage at a partition's pins

module spf_sector_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sector_reset_n,
    input  logic        keep,
    input  logic        bus_req,
    input  logic        bus_write,
    input  logic [7:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    input  logic        bus_busy,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,
    output logic        bus_err,
    input  logic        chain_ack,
    input  logic [31:0] chain_rdata,
    input  logic        chain_err,
    output logic        sector_rst_n,
    output logic        in_keep,
    output logic        cfg_req,
    output logic        cfg_write,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    output logic        cfg_busy,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata,
    input  logic        cfg_err,
    input  logic        out_valid,
    output logic        out_ready,
    input  logic [63:0] out_data,
    input  logic        out_last,
    input  logic        out_empty,
    output logic        stream_valid,
    input  logic        stream_ready,
    output logic [63:0] stream_data,
    output logic        stream_last,
    output logic        stream_empty
);

    // Every port has equal registers at the other partitions' pins, and each
    // always block is kept so that synthesis does not share one copy across
    // the block.

    // Synchronous partition reset from the reset tree
    (* keep *)
    always_ff @(posedge clk) begin
        sector_rst_n <= sector_reset_n;
    end

    // Requests and copy decision towards the partition
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_keep <= 1'b0;
            cfg_req <= 1'b0;
            cfg_busy <= 1'b0;
        end else begin
            in_keep <= keep;
            cfg_req <= bus_req;
            cfg_busy <= bus_busy;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        cfg_write <= bus_write;
        cfg_addr <= bus_addr;
        cfg_wdata <= bus_wdata;
    end

    // Merge the answer into the return chain
    // Answers are zero unless acknowledged, and the bridge addresses one
    // partition at a time, so the port ORs its own answer into the one that
    // comes from the port to its east and registers the result.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
            bus_rdata <= '0;
            bus_err <= 1'b0;
        end else begin
            bus_ack <= cfg_ack | chain_ack;
            bus_rdata <= (cfg_ack ? cfg_rdata : '0) | chain_rdata;
            bus_err <= (cfg_ack & cfg_err) | chain_err;
        end
    end

    // Register the output stream at the pins
    // Both directions of the handshake start at a register here, so the run
    // along the south strip to the merger carries no logic.
    spf_skid_buffer #(
        .WIDTH(66)
    ) u_stream (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (out_valid),
        .in_ready (out_ready),
        .in_data  ({out_empty, out_last, out_data}),
        .out_valid(stream_valid),
        .out_ready(stream_ready),
        .out_data ({stream_empty, stream_last, stream_data})
    );

endmodule
