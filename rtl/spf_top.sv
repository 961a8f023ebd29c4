// Stub-pair finder top level

module spf_top (
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,
    input  logic [3:0]   stub_valid,
    input  logic [127:0] stub_data,
    input  logic         stub_window,
    output logic         pair_valid,
    input  logic         pair_ready,
    output logic [63:0]  pair_data,
    output logic         pair_last,
    output logic [7:0]   pair_window,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // Resets
    logic core_reset_n;
    logic axi_reset_n;
    logic sector_reset_n;

    spf_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_reset_n)
    );

    spf_reset_sync u_axi_reset (
        .clk      (axi_clk),
        .rst_in_n (axi_rst_n),
        .test_mode(test_mode),
        .rst_out_n(axi_reset_n)
    );

    // Root of the partitions' synchronous reset
    always_ff @(posedge core_clk) begin
        sector_reset_n <= core_reset_n;
    end

    // AXI side
    logic        access_request;
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_ack;
    logic [31:0] access_rdata;
    logic        access_error;

    spf_axi_slave u_axi (
        .clk           (axi_clk),
        .rst_n         (axi_reset_n),
        .core_rst_n    (core_reset_n),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .access_request(access_request),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .access_ack    (access_ack),
        .access_rdata  (access_rdata),
        .access_error  (access_error)
    );

    // Register bridge
    logic [3:0]       bus_req;
    logic             bus_write;
    logic [7:0]       bus_addr;
    logic [31:0]      bus_wdata;
    logic             bus_busy;
    logic [4:0]       bus_ack;
    logic [4:0][31:0] bus_rdata;
    logic [4:0]       bus_err;
    logic             range_write;
    logic             commit_done;
    logic [2:0]       unassigned_count;
    logic             window_drop;

    spf_cfg_bridge u_bridge (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .axi_rst_n         (axi_reset_n),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_addr       (access_addr),
        .access_wdata      (access_wdata),
        .access_ack        (access_ack),
        .access_rdata      (access_rdata),
        .access_error      (access_error),
        .cfg_req           (bus_req),
        .cfg_write         (bus_write),
        .cfg_addr          (bus_addr),
        .cfg_wdata         (bus_wdata),
        .cfg_busy          (bus_busy),
        .cfg_ack           (bus_ack[0]),
        .cfg_rdata         (bus_rdata[0]),
        .cfg_err           (bus_err[0]),
        .range_write       (range_write),
        .commit_done       (commit_done),
        .unassigned_count  (unassigned_count),
        .window_drop       (window_drop)
    );

    // Distribution
    logic              window_strobe;
    logic              window_first;
    logic [7:0]        window_number;
    logic [3:0]        in_window;
    logic [3:0]        in_commit;
    logic [3:0][3:0]   in_valid;
    logic [3:0][127:0] in_data;

    spf_distributor u_distributor (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .stub_valid        (stub_valid),
        .stub_data         (stub_data),
        .stub_window       (stub_window),
        .range_write       (range_write),
        .range_addr        (bus_addr),
        .range_data        (bus_wdata[13:0]),
        .commit_request    (bus_busy),
        .commit_done       (commit_done),
        .unassigned_count  (unassigned_count),
        .window_strobe     (window_strobe),
        .window_first      (window_first),
        .window_number     (window_number),
        .sector_window     (in_window),
        .sector_commit     (in_commit),
        .sector_valid      (in_valid),
        .sector_data       (in_data)
    );

    // Copy decision
    logic       keep;
    logic [3:0] out_free;
    logic       kept_valid;
    logic [7:0] kept_window;
    logic       kept_taken;

    spf_window_keep u_keep (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .window_strobe(window_strobe),
        .window_first (window_first),
        .window_number(window_number),
        .sector_free  (out_free),
        .keep         (keep),
        .window_drop  (window_drop),
        .kept_valid   (kept_valid),
        .kept_window  (kept_window),
        .kept_taken   (kept_taken)
    );

    // Partitions
    logic [3:0]       out_valid;
    logic [3:0]       out_ready;
    logic [3:0][63:0] out_data;
    logic [3:0]       out_last;
    logic [3:0]       out_empty;
    logic [3:0]       stream_valid;
    logic [3:0]       stream_ready;
    logic [3:0][63:0] stream_data;
    logic [3:0]       stream_last;
    logic [3:0]       stream_empty;

    logic [3:0]       sector_rst_n;
    logic [3:0]       sector_keep;
    logic [3:0]       cfg_req;
    logic [3:0]       cfg_write;
    logic [3:0][7:0]  cfg_addr;
    logic [3:0][31:0] cfg_wdata;
    logic [3:0]       cfg_busy;
    logic [3:0]       cfg_ack;
    logic [3:0][31:0] cfg_rdata;
    logic [3:0]       cfg_err;

    // Return chain from east to west, ending at the bridge
    assign bus_ack[4] = 1'b0;
    assign bus_rdata[4] = '0;
    assign bus_err[4] = 1'b0;

    for (genvar sector = 0; sector < 4; sector++) begin : g_port
        spf_sector_port u_port (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .sector_reset_n(sector_reset_n),
            .keep          (keep),
            .bus_req       (bus_req[sector]),
            .bus_write     (bus_write),
            .bus_addr      (bus_addr),
            .bus_wdata     (bus_wdata),
            .bus_busy      (bus_busy),
            .bus_ack       (bus_ack[sector]),
            .bus_rdata     (bus_rdata[sector]),
            .bus_err       (bus_err[sector]),
            .chain_ack     (bus_ack[sector + 1]),
            .chain_rdata   (bus_rdata[sector + 1]),
            .chain_err     (bus_err[sector + 1]),
            .sector_rst_n  (sector_rst_n[sector]),
            .in_keep       (sector_keep[sector]),
            .cfg_req       (cfg_req[sector]),
            .cfg_write     (cfg_write[sector]),
            .cfg_addr      (cfg_addr[sector]),
            .cfg_wdata     (cfg_wdata[sector]),
            .cfg_busy      (cfg_busy[sector]),
            .cfg_ack       (cfg_ack[sector]),
            .cfg_rdata     (cfg_rdata[sector]),
            .cfg_err       (cfg_err[sector]),
            .out_valid     (out_valid[sector]),
            .out_ready     (out_ready[sector]),
            .out_data      (out_data[sector]),
            .out_last      (out_last[sector]),
            .out_empty     (out_empty[sector]),
            .stream_valid  (stream_valid[sector]),
            .stream_ready  (stream_ready[sector]),
            .stream_data   (stream_data[sector]),
            .stream_last   (stream_last[sector]),
            .stream_empty  (stream_empty[sector])
        );
    end

    spf_sector u_sector0 (
        .core_clk (core_clk),
        .rst_n    (sector_rst_n[0]),
        .in_window(in_window[0]),
        .in_commit(in_commit[0]),
        .in_valid (in_valid[0]),
        .in_data  (in_data[0]),
        .in_keep  (sector_keep[0]),
        .out_free (out_free[0]),
        .out_valid(out_valid[0]),
        .out_ready(out_ready[0]),
        .out_data (out_data[0]),
        .out_last (out_last[0]),
        .out_empty(out_empty[0]),
        .cfg_req  (cfg_req[0]),
        .cfg_write(cfg_write[0]),
        .cfg_addr (cfg_addr[0]),
        .cfg_wdata(cfg_wdata[0]),
        .cfg_ack  (cfg_ack[0]),
        .cfg_rdata(cfg_rdata[0]),
        .cfg_err  (cfg_err[0]),
        .cfg_busy (cfg_busy[0]),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in[3:0]),
        .scan_out (scan_out[3:0])
    );

    spf_sector u_sector1 (
        .core_clk (core_clk),
        .rst_n    (sector_rst_n[1]),
        .in_window(in_window[1]),
        .in_commit(in_commit[1]),
        .in_valid (in_valid[1]),
        .in_data  (in_data[1]),
        .in_keep  (sector_keep[1]),
        .out_free (out_free[1]),
        .out_valid(out_valid[1]),
        .out_ready(out_ready[1]),
        .out_data (out_data[1]),
        .out_last (out_last[1]),
        .out_empty(out_empty[1]),
        .cfg_req  (cfg_req[1]),
        .cfg_write(cfg_write[1]),
        .cfg_addr (cfg_addr[1]),
        .cfg_wdata(cfg_wdata[1]),
        .cfg_ack  (cfg_ack[1]),
        .cfg_rdata(cfg_rdata[1]),
        .cfg_err  (cfg_err[1]),
        .cfg_busy (cfg_busy[1]),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in[7:4]),
        .scan_out (scan_out[7:4])
    );

    spf_sector u_sector2 (
        .core_clk (core_clk),
        .rst_n    (sector_rst_n[2]),
        .in_window(in_window[2]),
        .in_commit(in_commit[2]),
        .in_valid (in_valid[2]),
        .in_data  (in_data[2]),
        .in_keep  (sector_keep[2]),
        .out_free (out_free[2]),
        .out_valid(out_valid[2]),
        .out_ready(out_ready[2]),
        .out_data (out_data[2]),
        .out_last (out_last[2]),
        .out_empty(out_empty[2]),
        .cfg_req  (cfg_req[2]),
        .cfg_write(cfg_write[2]),
        .cfg_addr (cfg_addr[2]),
        .cfg_wdata(cfg_wdata[2]),
        .cfg_ack  (cfg_ack[2]),
        .cfg_rdata(cfg_rdata[2]),
        .cfg_err  (cfg_err[2]),
        .cfg_busy (cfg_busy[2]),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in[11:8]),
        .scan_out (scan_out[11:8])
    );

    spf_sector u_sector3 (
        .core_clk (core_clk),
        .rst_n    (sector_rst_n[3]),
        .in_window(in_window[3]),
        .in_commit(in_commit[3]),
        .in_valid (in_valid[3]),
        .in_data  (in_data[3]),
        .in_keep  (sector_keep[3]),
        .out_free (out_free[3]),
        .out_valid(out_valid[3]),
        .out_ready(out_ready[3]),
        .out_data (out_data[3]),
        .out_last (out_last[3]),
        .out_empty(out_empty[3]),
        .cfg_req  (cfg_req[3]),
        .cfg_write(cfg_write[3]),
        .cfg_addr (cfg_addr[3]),
        .cfg_wdata(cfg_wdata[3]),
        .cfg_ack  (cfg_ack[3]),
        .cfg_rdata(cfg_rdata[3]),
        .cfg_err  (cfg_err[3]),
        .cfg_busy (cfg_busy[3]),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in[15:12]),
        .scan_out (scan_out[15:12])
    );

    // Top chains are stitched by the flow
    assign scan_out[19:16] = '0;

    // Merge and readout
    logic        merge_valid;
    logic        merge_ready;
    logic [63:0] merge_data;
    logic [7:0]  merge_window;
    logic        merge_first;
    logic        merge_last;

    spf_merger u_merger (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .sector_valid(stream_valid),
        .sector_ready(stream_ready),
        .sector_data (stream_data),
        .sector_last (stream_last),
        .sector_empty(stream_empty),
        .kept_valid  (kept_valid),
        .kept_window (kept_window),
        .kept_taken  (kept_taken),
        .merge_valid (merge_valid),
        .merge_ready (merge_ready),
        .merge_data  (merge_data),
        .merge_window(merge_window),
        .merge_first (merge_first),
        .merge_last  (merge_last)
    );

    spf_readout u_readout (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .write_valid (merge_valid),
        .write_ready (merge_ready),
        .write_data  (merge_data),
        .write_window(merge_window),
        .write_first (merge_first),
        .write_last  (merge_last),
        .pair_valid  (pair_valid),
        .pair_ready  (pair_ready),
        .pair_data   (pair_data),
        .pair_last   (pair_last),
        .pair_window (pair_window)
    );

endmodule
