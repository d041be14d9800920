// ============================================================================
// ctx_link_tx.sv : transmit FIFO, framer and link output register
// ============================================================================

module ctx_link_tx #(
    parameter int LINK = 0
) (
    input  logic        core_clk,
    input  logic        core_fifo_rst_n,
    input  logic        write,
    input  logic [31:0] write_data,
    input  logic        write_start,
    output logic [4:0]  space,
    input  logic        link_clk,
    input  logic        link_rst_n,
    input  logic        link_fifo_rst_n,
    output logic [31:0] tx_data,
    output logic        tx_start,
    output logic        tx_valid,
    input  logic        scan_en
);

    localparam int          DEPTH       = 16;
    localparam logic [7:0]  SYNC        = 8'hA5;
    localparam logic [13:0] LAST_SAMPLE = 14'd16383;

    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_SAMPLES,
        FRAME_CRC
    } frame_state_t;

    logic [4:0]   write_level;
    logic [32:0]  fifo_head;
    logic         fifo_empty;
    logic [31:0]  head_data;
    logic         head_start;
    logic         head_valid;
    logic         pop;

    frame_state_t state;
    logic [13:0]  sample_count;
    logic [15:0]  symbol_index;
    logic [31:0]  crc;
    logic [31:0]  crc_next;
    logic         first_sample;
    logic         send_header;
    logic         send_sample;
    logic         send_crc;

    // ------------------------------------------------------------------------
    // Transmit FIFO
    // ------------------------------------------------------------------------
    /* verilator lint_off PINCONNECTEMPTY */
    // The framer needs only the empty flag on the read side
    ctx_async_fifo #(
        .WIDTH      (33),
        .DEPTH      (DEPTH),
        .GATE_WORDS (1)
    ) u_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (core_fifo_rst_n),
        .wr_en    (write),
        .wr_data  ({write_start, write_data}),
        .wr_full  (),
        .wr_level (write_level),
        .rd_clk   (link_clk),
        .rd_rst_n (link_fifo_rst_n),
        .rd_en    (pop),
        .rd_data  (fifo_head),
        .rd_empty (fifo_empty),
        .rd_level (),
        .scan_en  (scan_en)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign space = 5'(DEPTH) - write_level;
    assign head_data = fifo_head[31:0];
    assign head_start = fifo_head[32];
    assign head_valid = ~fifo_empty;

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------
    // The start-flagged word stays at the head while its header goes out, so
    // in the first sample slot the flag belongs to the current frame. A flag
    // seen later ends the frame without its CRC word.
    assign first_sample = sample_count == 14'd0;

    always_comb begin
        send_header = 1'b0;
        send_sample = 1'b0;
        pop = 1'b0;
        case (state)
            FRAME_IDLE: begin
                send_header = head_valid & head_start;
                pop = head_valid & ~head_start;
            end
            FRAME_SAMPLES: begin
                send_header = head_valid & head_start & ~first_sample;
                send_sample = head_valid & (~head_start | first_sample);
                pop = send_sample;
            end
            default: begin
            end
        endcase
    end

    assign send_crc = state == FRAME_CRC;

    ctx_crc32 u_crc (
        .crc_in  (crc),
        .data    (head_data),
        .crc_out (crc_next)
    );

    // The FIFO clear is also used synchronously here, because a core reset
    // alone must end the frame but keep the symbol index.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            state <= FRAME_IDLE;
            sample_count <= '0;
            symbol_index <= '0;
            crc <= '1;
        end else if (!link_fifo_rst_n) begin
            state <= FRAME_IDLE;
        end else if (send_header) begin
            state <= FRAME_SAMPLES;
            sample_count <= '0;
            symbol_index <= symbol_index + 16'd1;
            crc <= '1;
        end else if (send_sample) begin
            if (sample_count == LAST_SAMPLE) begin
                state <= FRAME_CRC;
            end
            sample_count <= sample_count + 14'd1;
            crc <= crc_next;
        end else if (send_crc) begin
            state <= FRAME_IDLE;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            tx_data <= '0;
            tx_start <= 1'b0;
            tx_valid <= 1'b0;
        end else if (!link_fifo_rst_n) begin
            tx_data <= '0;
            tx_start <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            tx_start <= send_header;
            tx_valid <= send_header | send_sample | send_crc;
            if (send_header) begin
                tx_data <= {SYNC, 8'(LINK), symbol_index};
            end else if (send_sample) begin
                tx_data <= head_data;
            end else if (send_crc) begin
                tx_data <= ~crc;
            end else begin
                tx_data <= '0;
            end
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
