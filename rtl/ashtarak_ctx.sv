// ============================================================================
// ashtarak_ctx.sv : corner-turn exchange top level
// ============================================================================

module ashtarak_ctx #(
    parameter int RX_FIFO_DEPTH = 16
) (
    input  logic         core_clk,
    input  logic         link_clk,
    input  logic         axi_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         link_rst_n,
    input  logic         axi_rst_n,

    input  logic [31:0]  link_rx0_data,
    input  logic         link_rx0_start,
    input  logic         link_rx0_valid,
    input  logic [31:0]  link_rx1_data,
    input  logic         link_rx1_start,
    input  logic         link_rx1_valid,
    input  logic [31:0]  link_rx2_data,
    input  logic         link_rx2_start,
    input  logic         link_rx2_valid,
    input  logic [31:0]  link_rx3_data,
    input  logic         link_rx3_start,
    input  logic         link_rx3_valid,

    output logic [31:0]  link_tx0_data,
    output logic         link_tx0_start,
    output logic         link_tx0_valid,
    output logic [31:0]  link_tx1_data,
    output logic         link_tx1_start,
    output logic         link_tx1_valid,
    output logic [31:0]  link_tx2_data,
    output logic         link_tx2_start,
    output logic         link_tx2_valid,
    output logic [31:0]  link_tx3_data,
    output logic         link_tx3_start,
    output logic         link_tx3_valid,

    output logic [127:0] vec_out_data,
    output logic         vec_out_start,
    output logic         vec_out_valid,
    input  logic [127:0] vec_in_data,
    input  logic         vec_in_start,
    input  logic         vec_in_valid,

    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int LEVEL_WIDTH = $clog2(RX_FIFO_DEPTH) + 1;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic core_clock;
    logic link_clock;
    logic axi_clock;

    ctx_occ u_core_occ (
        .pll_clk   (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (core_clock)
    );

    ctx_occ u_link_occ (
        .pll_clk   (link_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (link_clock)
    );

    ctx_clock_mux u_axi_clock_mux (
        .clk0    (axi_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (axi_clock)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_reset_n;
    logic link_reset_n;
    logic axi_reset_n;
    logic axi_control_reset_n;
    logic link_clear_n;
    logic core_clear_n;
    logic core_own_fifo_reset_n;
    logic link_own_fifo_reset_n;
    logic core_side_hold;
    logic link_side_hold;
    logic core_fifo_reset_n;
    logic link_fifo_reset_n;
    logic link_logic_reset_n;
    logic fifo_clear;

    ctx_reset_sync u_axi_reset_sync (
        .clk       (axi_clock),
        .rst_n_in  (axi_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axi_reset_n)
    );

    // Control registers that the core domain reads
    ctx_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_axi_control_reset_sync (
        .clk       (axi_clock),
        .rst_n_in  (axi_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axi_control_reset_n)
    );

    // FIFO clears
    // Either domain's reset clears both sides of every FIFO. The reset of the
    // other domain is asserted on this side's clock, so that the FIFO head
    // and the aligner, which keep running, see the clear in the same cycle.
    // The reset domain clears its own sides only once the other side holds
    // its clear, and its logic leaves reset only after that (ctx_fifo_clear).
    ctx_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_fifo_reset_sync (
        .clk       (core_clock),
        .rst_n_in  (link_rst_n),
        .test_mode (test_mode),
        .rst_n_out (link_clear_n)
    );

    ctx_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_link_fifo_reset_sync (
        .clk       (link_clock),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_clear_n)
    );

    ctx_fifo_clear u_core_fifo_clear (
        .own_clk         (core_clock),
        .own_rst_n       (core_rst_n),
        .other_clk       (link_clock),
        .idle_rst_n      (link_clear_n),
        .test_mode       (test_mode),
        .own_fifo_rst_n  (core_own_fifo_reset_n),
        .own_logic_rst_n (core_reset_n),
        .other_hold      (link_side_hold)
    );

    ctx_fifo_clear u_link_fifo_clear (
        .own_clk         (link_clock),
        .own_rst_n       (link_rst_n),
        .other_clk       (core_clock),
        .idle_rst_n      (core_clear_n),
        .test_mode       (test_mode),
        .own_fifo_rst_n  (link_own_fifo_reset_n),
        .own_logic_rst_n (link_reset_n),
        .other_hold      (core_side_hold)
    );

    assign core_fifo_reset_n = core_own_fifo_reset_n & link_clear_n & ~core_side_hold;
    assign link_fifo_reset_n = link_own_fifo_reset_n & core_clear_n & ~link_side_hold;
    assign link_logic_reset_n = link_reset_n & core_clear_n & ~link_side_hold;
    assign fifo_clear = ~core_fifo_reset_n;

    // ------------------------------------------------------------------------
    // Link receive
    // ------------------------------------------------------------------------
    logic [3:0]                   rx_pop;
    logic [127:0]                 rx_head_data;
    logic [3:0]                   rx_head_start;
    logic [3:0]                   rx_head_lost;
    logic [3:0]                   rx_empty;
    logic [4*LEVEL_WIDTH-1:0]     rx_level;

    ctx_link_rx #(
        .LINK  (0),
        .DEPTH (RX_FIFO_DEPTH)
    ) u_link_rx0 (
        .link_clk        (link_clock),
        .link_rst_n      (link_logic_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .rx_data         (link_rx0_data),
        .rx_start        (link_rx0_start),
        .rx_valid        (link_rx0_valid),
        .scan_en         (scan_en),
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .pop             (rx_pop[0]),
        .head_data       (rx_head_data[31:0]),
        .head_start      (rx_head_start[0]),
        .head_lost       (rx_head_lost[0]),
        .empty           (rx_empty[0]),
        .level           (rx_level[0*LEVEL_WIDTH +: LEVEL_WIDTH])
    );

    ctx_link_rx #(
        .LINK  (1),
        .DEPTH (RX_FIFO_DEPTH)
    ) u_link_rx1 (
        .link_clk        (link_clock),
        .link_rst_n      (link_logic_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .rx_data         (link_rx1_data),
        .rx_start        (link_rx1_start),
        .rx_valid        (link_rx1_valid),
        .scan_en         (scan_en),
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .pop             (rx_pop[1]),
        .head_data       (rx_head_data[63:32]),
        .head_start      (rx_head_start[1]),
        .head_lost       (rx_head_lost[1]),
        .empty           (rx_empty[1]),
        .level           (rx_level[1*LEVEL_WIDTH +: LEVEL_WIDTH])
    );

    ctx_link_rx #(
        .LINK  (2),
        .DEPTH (RX_FIFO_DEPTH)
    ) u_link_rx2 (
        .link_clk        (link_clock),
        .link_rst_n      (link_logic_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .rx_data         (link_rx2_data),
        .rx_start        (link_rx2_start),
        .rx_valid        (link_rx2_valid),
        .scan_en         (scan_en),
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .pop             (rx_pop[2]),
        .head_data       (rx_head_data[95:64]),
        .head_start      (rx_head_start[2]),
        .head_lost       (rx_head_lost[2]),
        .empty           (rx_empty[2]),
        .level           (rx_level[2*LEVEL_WIDTH +: LEVEL_WIDTH])
    );

    ctx_link_rx #(
        .LINK  (3),
        .DEPTH (RX_FIFO_DEPTH)
    ) u_link_rx3 (
        .link_clk        (link_clock),
        .link_rst_n      (link_logic_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .rx_data         (link_rx3_data),
        .rx_start        (link_rx3_start),
        .rx_valid        (link_rx3_valid),
        .scan_en         (scan_en),
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .pop             (rx_pop[3]),
        .head_data       (rx_head_data[127:96]),
        .head_start      (rx_head_start[3]),
        .head_lost       (rx_head_lost[3]),
        .empty           (rx_empty[3]),
        .level           (rx_level[3*LEVEL_WIDTH +: LEVEL_WIDTH])
    );

    // ------------------------------------------------------------------------
    // Registers and status
    // ------------------------------------------------------------------------
    logic [3:0]  link_enable;
    logic [14:0] sym_offset;
    logic [11:0] status_address;
    logic [31:0] status_read_data;
    logic        clear_toggle;
    logic [11:0] clear_address;

    ctx_regs u_regs (
        .clk              (axi_clock),
        .rst_n            (axi_reset_n),
        .control_rst_n    (axi_control_reset_n),
        .awaddr           (s_axi_awaddr),
        .awvalid          (s_axi_awvalid),
        .awready          (s_axi_awready),
        .wdata            (s_axi_wdata),
        .wstrb            (s_axi_wstrb),
        .wvalid           (s_axi_wvalid),
        .wready           (s_axi_wready),
        .bresp            (s_axi_bresp),
        .bvalid           (s_axi_bvalid),
        .bready           (s_axi_bready),
        .araddr           (s_axi_araddr),
        .arvalid          (s_axi_arvalid),
        .arready          (s_axi_arready),
        .rdata            (s_axi_rdata),
        .rresp            (s_axi_rresp),
        .rvalid           (s_axi_rvalid),
        .rready           (s_axi_rready),
        .link_enable      (link_enable),
        .sym_offset       (sym_offset),
        .status_address   (status_address),
        .status_read_data (status_read_data),
        .clear_toggle     (clear_toggle),
        .clear_address    (clear_address)
    );

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_first;
    logic         tile_zero;
    logic         tile_abandon;
    logic         gather_ready;
    logic [3:0]   late;
    logic [3:0]   early;
    logic [3:0]   stall;
    logic [3:0]   overflow;
    logic [3:0]   header_error;
    logic [3:0]   crc_error;
    logic         deadline_miss;
    logic [3:0]   header_seen;
    logic [59:0]  header_time;
    logic [7:0]   link_state;
    logic [14:0]  symbol_timer;

    ctx_aligner #(
        .DEPTH (RX_FIFO_DEPTH)
    ) u_aligner (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .fifo_clear    (fifo_clear),
        .fifo_empty    (rx_empty),
        .fifo_level    (rx_level),
        .fifo_data     (rx_head_data),
        .fifo_start    (rx_head_start),
        .fifo_lost     (rx_head_lost),
        .fifo_pop      (rx_pop),
        .link_enable   (link_enable),
        .sym_offset    (sym_offset),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .tile_zero     (tile_zero),
        .tile_abandon  (tile_abandon),
        .gather_ready  (gather_ready),
        .late          (late),
        .early         (early),
        .stall         (stall),
        .overflow      (overflow),
        .header_error  (header_error),
        .crc_error     (crc_error),
        .deadline_miss (deadline_miss),
        .header_seen   (header_seen),
        .header_time   (header_time),
        .link_state    (link_state),
        .symbol_timer  (symbol_timer)
    );

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------
    logic gather_tile_done;
    logic gather_first_word;

    ctx_gather u_gather (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .tile_zero     (tile_zero),
        .tile_abandon  (tile_abandon),
        .ready         (gather_ready),
        .vec_out_data  (vec_out_data),
        .vec_out_start (vec_out_start),
        .vec_out_valid (vec_out_valid),
        .tile_done     (gather_tile_done),
        .first_word    (gather_first_word)
    );

    // ------------------------------------------------------------------------
    // Scatter
    // ------------------------------------------------------------------------
    logic         tx_write;
    logic [127:0] tx_data;
    logic         tx_start;
    logic [19:0]  tx_space;
    logic         vec_in_error;
    logic         scatter_tile_done;
    logic         scatter_first_word;

    ctx_scatter u_scatter (
        .clk          (core_clock),
        .rst_n        (core_reset_n),
        .fifo_clear   (fifo_clear),
        .vec_in_data  (vec_in_data),
        .vec_in_start (vec_in_start),
        .vec_in_valid (vec_in_valid),
        .tx_write     (tx_write),
        .tx_data      (tx_data),
        .tx_start     (tx_start),
        .tx_space     (tx_space),
        .vec_in_error (vec_in_error),
        .tile_done    (scatter_tile_done),
        .first_word   (scatter_first_word)
    );

    // ------------------------------------------------------------------------
    // Link transmit
    // ------------------------------------------------------------------------
    ctx_link_tx #(
        .LINK (0)
    ) u_link_tx0 (
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .write           (tx_write),
        .write_data      (tx_data[31:0]),
        .write_start     (tx_start),
        .space           (tx_space[4:0]),
        .link_clk        (link_clock),
        .link_rst_n      (link_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .tx_data         (link_tx0_data),
        .tx_start        (link_tx0_start),
        .tx_valid        (link_tx0_valid),
        .scan_en         (scan_en)
    );

    ctx_link_tx #(
        .LINK (1)
    ) u_link_tx1 (
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .write           (tx_write),
        .write_data      (tx_data[63:32]),
        .write_start     (tx_start),
        .space           (tx_space[9:5]),
        .link_clk        (link_clock),
        .link_rst_n      (link_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .tx_data         (link_tx1_data),
        .tx_start        (link_tx1_start),
        .tx_valid        (link_tx1_valid),
        .scan_en         (scan_en)
    );

    ctx_link_tx #(
        .LINK (2)
    ) u_link_tx2 (
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .write           (tx_write),
        .write_data      (tx_data[95:64]),
        .write_start     (tx_start),
        .space           (tx_space[14:10]),
        .link_clk        (link_clock),
        .link_rst_n      (link_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .tx_data         (link_tx2_data),
        .tx_start        (link_tx2_start),
        .tx_valid        (link_tx2_valid),
        .scan_en         (scan_en)
    );

    ctx_link_tx #(
        .LINK (3)
    ) u_link_tx3 (
        .core_clk        (core_clock),
        .core_fifo_rst_n (core_fifo_reset_n),
        .write           (tx_write),
        .write_data      (tx_data[127:96]),
        .write_start     (tx_start),
        .space           (tx_space[19:15]),
        .link_clk        (link_clock),
        .link_rst_n      (link_reset_n),
        .link_fifo_rst_n (link_fifo_reset_n),
        .tx_data         (link_tx3_data),
        .tx_start        (link_tx3_start),
        .tx_valid        (link_tx3_valid),
        .scan_en         (scan_en)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    ctx_status #(
        .LEVEL_WIDTH (LEVEL_WIDTH)
    ) u_status (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .late               (late),
        .early              (early),
        .stall              (stall),
        .overflow           (overflow),
        .header_error       (header_error),
        .crc_error          (crc_error),
        .deadline_miss      (deadline_miss),
        .vec_in_error       (vec_in_error),
        .header_seen        (header_seen),
        .header_time        (header_time),
        .link_state         (link_state),
        .symbol_timer       (symbol_timer),
        .rx_level           (rx_level),
        .gather_tile_done   (gather_tile_done),
        .gather_first_word  (gather_first_word),
        .scatter_tile_done  (scatter_tile_done),
        .scatter_first_word (scatter_first_word),
        .status_address     (status_address),
        .status_read_data   (status_read_data),
        .clear_toggle       (clear_toggle),
        .clear_address      (clear_address)
    );

    // ------------------------------------------------------------------------
    // Scan chain ends
    // ------------------------------------------------------------------------
    // Every chain starts and ends on a register of the axi clock, which is
    // scan_clk in test mode. The chains of the core and link domains then
    // meet the scan ports through a register that the tester's clock holds
    // during capture. The chains are stitched in the layout between
    // scan_head and scan_tail, so here each port only passes two registers.
    logic [7:0] scan_head;
    logic [7:0] scan_tail;

    always_ff @(posedge axi_clock) begin
        scan_head <= scan_in;
        scan_tail <= scan_head;
    end

    assign scan_out = scan_tail;

endmodule
