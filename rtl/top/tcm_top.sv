// Top level of Olathe-TCM with four search partitions.
module tcm_top (
    input  logic         core_clk,
    input  logic         ctrl_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         ctrl_rst_n,

    input  logic         pix_in_valid,
    input  logic [1:0]   pix_in_dest,
    input  logic         pix_in_kind,
    input  logic         pix_in_sof,
    input  logic [3:0]   pix_in_frame,
    input  logic [255:0] pix_in_data,
    output logic [3:0]   pix_in_ready,

    output logic         res_out_valid,
    input  logic         res_out_ready,
    output logic [63:0]  res_out_data,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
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

    input  logic         scan_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  scan_in,       // top chains 7:0 are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [39:0]  scan_out
);

    logic              core_root;
    logic              ctrl_root;
    logic              core_first_n;
    logic              core_sync_n;
    logic [3:0]        search_reset_n;
    logic              dist_reset_n;
    logic              pred_reset_n;
    logic              fmt_reset_n;
    logic              pixel_stage_n;       // port copies of the top's stage
    logic              result_stage_n;
    logic              pixel_partition_n;   // port copies of the partitions' own stage
    logic              result_partition_n;
    logic              pixel_open;
    logic              core_open;
    logic              ctrl_first_n;
    logic              ctrl_reset_n;
    logic              ctrl_open;

    logic [3:0]        pix_valid;
    logic              pix_kind;
    logic [255:0]      pix_data;
    logic [3:0]        pix_ready;
    logic [3:0][7:0]   cfg_width;
    logic [3:0]        pmv_valid;
    logic [3:0][5:0]   pmv_x;
    logic [3:0][5:0]   pmv_y;
    logic [3:0]        pmv_ready;
    logic [3:0]        mv_valid;
    logic [3:0][5:0]   mv_x;
    logic [3:0][5:0]   mv_y;
    logic [3:0]        res_valid;
    logic [3:0]        res_ready;
    logic [3:0][61:0]  res_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:8]       partition_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    logic              ctrl_enable;
    logic [7:0]        frame_width;
    logic [7:0]        frame_height;
    logic [3:0]        frame_start;
    logic [3:0]        frame_copy;
    logic [1:0][7:0]   copy_width;
    logic [1:0][7:0]   copy_height;
    logic [3:0]        frame_done;
    logic [3:0]        done_copy;
    logic              status_busy;
    logic [3:0]        status_frame;
    logic [31:0]       frame_count;
    logic [31:0]       result_count;
    logic              bottom_allowed;
    logic              bottom_taken;
    logic [1:0]        row_ce;
    logic [1:0]        row_we;
    logic [1:0][7:0]   row_addr;
    logic [63:0]       row_wdata;
    logic [1:0][63:0]  row_rdata;

    // CLOCK ROOTS
    clock_mux u_core_clk_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (core_root)
    );

    clock_mux u_ctrl_clk_mux (
        .clk_func (ctrl_clk),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (ctrl_root)
    );

    // RESETS
    reset_sync u_core_rst_sync (
        .clk        (core_root),
        .reset_in_n (core_rst_n),
        .first_n    (core_first_n),
        .reset_n    (core_sync_n)
    );

    // Each unit has its own copy of the core reset stage, which keeps each reset net
    // inside its unit. Synthesis keeps the copies apart.
    for (genvar p = 0; p < 4; p++) begin : g_search_reset
        reset_stage u_stage (
            .clk        (core_root),
            .reset_in_n (core_sync_n),
            .reset_n    (search_reset_n[p])
        );
    end

    reset_stage u_dist_reset (
        .clk        (core_root),
        .reset_in_n (core_sync_n),
        .reset_n    (dist_reset_n)
    );

    reset_stage u_pred_reset (
        .clk        (core_root),
        .reset_in_n (core_sync_n),
        .reset_n    (pred_reset_n)
    );

    reset_stage u_fmt_reset (
        .clk        (core_root),
        .reset_in_n (core_sync_n),
        .reset_n    (fmt_reset_n)
    );

    // The ports close from copies of their own, which feed nothing else, so that the
    // gates can sit beside the pins.
    reset_stage u_pixel_reset (
        .clk        (core_root),
        .reset_in_n (core_sync_n),
        .reset_n    (pixel_stage_n)
    );

    reset_stage u_pixel_partition_reset (
        .clk        (core_root),
        .reset_in_n (pixel_stage_n),
        .reset_n    (pixel_partition_n)
    );

    reset_stage u_result_reset (
        .clk        (core_root),
        .reset_in_n (core_sync_n),
        .reset_n    (result_stage_n)
    );

    reset_stage u_result_partition_reset (
        .clk        (core_root),
        .reset_in_n (result_stage_n),
        .reset_n    (result_partition_n)
    );

    // The ports close from the synchronizer's second stage, never its first, whose
    // output may be metastable.
    assign pixel_open = core_sync_n && pixel_stage_n && pixel_partition_n;
    assign core_open  = core_sync_n && result_stage_n && result_partition_n;

    reset_sync u_ctrl_rst_sync (
        .clk        (ctrl_root),
        .reset_in_n (ctrl_rst_n),
        .first_n    (ctrl_first_n),
        .reset_n    (ctrl_reset_n)
    );

    assign ctrl_open = ctrl_reset_n;

    // PARTITIONS
    tcm_search u_search0 (
        .core_clk   (core_root),
        .core_rst_n (search_reset_n[0]),
        .pix_valid  (pix_valid[0]),
        .pix_kind   (pix_kind),
        .pix_data   (pix_data),
        .pix_ready  (pix_ready[0]),
        .pmv_valid  (pmv_valid[0]),
        .pmv_x      (pmv_x[0]),
        .pmv_y      (pmv_y[0]),
        .pmv_ready  (pmv_ready[0]),
        .mv_valid   (mv_valid[0]),
        .mv_x       (mv_x[0]),
        .mv_y       (mv_y[0]),
        .res_valid  (res_valid[0]),
        .res_ready  (res_ready[0]),
        .res_data   (res_data[0]),
        .cfg_width  (cfg_width[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (partition_scan_out[15:8])
    );

    tcm_search u_search1 (
        .core_clk   (core_root),
        .core_rst_n (search_reset_n[1]),
        .pix_valid  (pix_valid[1]),
        .pix_kind   (pix_kind),
        .pix_data   (pix_data),
        .pix_ready  (pix_ready[1]),
        .pmv_valid  (pmv_valid[1]),
        .pmv_x      (pmv_x[1]),
        .pmv_y      (pmv_y[1]),
        .pmv_ready  (pmv_ready[1]),
        .mv_valid   (mv_valid[1]),
        .mv_x       (mv_x[1]),
        .mv_y       (mv_y[1]),
        .res_valid  (res_valid[1]),
        .res_ready  (res_ready[1]),
        .res_data   (res_data[1]),
        .cfg_width  (cfg_width[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:16]),
        .scan_out   (partition_scan_out[23:16])
    );

    tcm_search u_search2 (
        .core_clk   (core_root),
        .core_rst_n (search_reset_n[2]),
        .pix_valid  (pix_valid[2]),
        .pix_kind   (pix_kind),
        .pix_data   (pix_data),
        .pix_ready  (pix_ready[2]),
        .pmv_valid  (pmv_valid[2]),
        .pmv_x      (pmv_x[2]),
        .pmv_y      (pmv_y[2]),
        .pmv_ready  (pmv_ready[2]),
        .mv_valid   (mv_valid[2]),
        .mv_x       (mv_x[2]),
        .mv_y       (mv_y[2]),
        .res_valid  (res_valid[2]),
        .res_ready  (res_ready[2]),
        .res_data   (res_data[2]),
        .cfg_width  (cfg_width[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:24]),
        .scan_out   (partition_scan_out[31:24])
    );

    tcm_search u_search3 (
        .core_clk   (core_root),
        .core_rst_n (search_reset_n[3]),
        .pix_valid  (pix_valid[3]),
        .pix_kind   (pix_kind),
        .pix_data   (pix_data),
        .pix_ready  (pix_ready[3]),
        .pmv_valid  (pmv_valid[3]),
        .pmv_x      (pmv_x[3]),
        .pmv_y      (pmv_y[3]),
        .pmv_ready  (pmv_ready[3]),
        .mv_valid   (mv_valid[3]),
        .mv_x       (mv_x[3]),
        .mv_y       (mv_y[3]),
        .res_valid  (res_valid[3]),
        .res_ready  (res_ready[3]),
        .res_data   (res_data[3]),
        .cfg_width  (cfg_width[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[39:32]),
        .scan_out   (partition_scan_out[39:32])
    );

    // Scan chains are stitched after placement; until then every chain output is tied low.
    assign scan_out = 40'd0;

    // CORE UNITS
    tcm_pixel_dist u_dist (
        .clk          (core_root),
        .reset_n      (dist_reset_n),
        .port_open    (pixel_open),
        .scan_en      (scan_en),
        .pix_in_valid (pix_in_valid),
        .pix_in_dest  (pix_in_dest),
        .pix_in_kind  (pix_in_kind),
        .pix_in_sof   (pix_in_sof),
        .pix_in_frame (pix_in_frame),
        .pix_in_data  (pix_in_data),
        .pix_in_ready (pix_in_ready),
        .pix_valid    (pix_valid),
        .pix_kind     (pix_kind),
        .pix_data     (pix_data),
        .pix_ready    (pix_ready),
        .cfg_width    (cfg_width),
        .ctrl_enable  (ctrl_enable),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .frame_start  (frame_start),
        .frame_copy   (frame_copy),
        .copy_width   (copy_width),
        .copy_height  (copy_height),
        .frame_done   (frame_done),
        .done_copy    (done_copy),
        .status_busy  (status_busy),
        .status_frame (status_frame),
        .frame_count  (frame_count)
    );

    tcm_predictor u_pred (
        .clk            (core_root),
        .reset_n        (pred_reset_n),
        .scan_en        (scan_en),
        .pmv_ready      (pmv_ready),
        .pmv_valid      (pmv_valid),
        .pmv_x          (pmv_x),
        .pmv_y          (pmv_y),
        .mv_valid       (mv_valid),
        .mv_x           (mv_x),
        .mv_y           (mv_y),
        .frame_start    (frame_start),
        .frame_copy     (frame_copy),
        .copy_width     (copy_width),
        .copy_height    (copy_height),
        .frame_done     (frame_done),
        .done_copy      (done_copy),
        .result_taken   (bottom_taken),
        .result_data    (res_data[3]),
        .result_allowed (bottom_allowed),
        .row_ce         (row_ce),
        .row_we         (row_we),
        .row_addr       (row_addr),
        .row_wdata      (row_wdata),
        .row_rdata      (row_rdata)
    );

    tcm_result_fmt u_fmt (
        .clk            (core_root),
        .reset_n        (fmt_reset_n),
        .port_open      (core_open),
        .scan_en        (scan_en),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_out_valid  (res_out_valid),
        .res_out_ready  (res_out_ready),
        .res_out_data   (res_out_data),
        .bottom_allowed (bottom_allowed),
        .bottom_taken   (bottom_taken),
        .result_count   (result_count)
    );

    // MOTION-FIELD ROWS
    sram_256x64 u_mfrow0 (
        .clk   (core_root),
        .ce    (row_ce[0]),
        .we    (row_we[0]),
        .addr  (row_addr[0]),
        .wdata (row_wdata),
        .rdata (row_rdata[0])
    );

    sram_256x64 u_mfrow1 (
        .clk   (core_root),
        .ce    (row_ce[1]),
        .we    (row_we[1]),
        .addr  (row_addr[1]),
        .wdata (row_wdata),
        .rdata (row_rdata[1])
    );

    // REGISTER PORT
    tcm_axi_regs u_regs (
        .clk           (ctrl_root),
        .reset_n       (ctrl_reset_n),
        .port_open     (ctrl_open),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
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
        .ctrl_enable   (ctrl_enable),
        .frame_width   (frame_width),
        .frame_height  (frame_height),
        .core_open     (core_open),
        .status_busy   (status_busy),
        .status_frame  (status_frame),
        .result_count  (result_count),
        .frame_count   (frame_count)
    );

endmodule
