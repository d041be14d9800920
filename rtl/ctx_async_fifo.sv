// ============================================================================
// ctx_async_fifo.sv : Gray-pointer dual-clock FIFO in flip-flops
// ============================================================================

module ctx_async_fifo #(
    parameter int WIDTH      = 34,
    parameter int DEPTH      = 32,
    parameter int GATE_WORDS = 1
) (
    input  logic                   wr_clk,
    input  logic                   wr_rst_n,
    input  logic                   wr_en,
    input  logic [WIDTH-1:0]       wr_data,
    output logic                   wr_full,
    output logic [$clog2(DEPTH):0] wr_level,
    input  logic                   rd_clk,
    input  logic                   rd_rst_n,
    input  logic                   rd_en,
    output logic [WIDTH-1:0]       rd_data,
    output logic                   rd_empty,
    output logic [$clog2(DEPTH):0] rd_level,
    /* verilator lint_off UNUSEDSIGNAL */
    // scan_en is the test enable of the word clock gates alone
    input  logic                   scan_en
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
    localparam bit POWER_OF_TWO  = DEPTH == (1 << ADDRESS_WIDTH);

    function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] binary;
        for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
            binary[bit_index] = ^(gray >> bit_index);
        end
        return binary;
    endfunction

    logic [WIDTH-1:0]         storage [DEPTH];

    logic                     write_accept;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer_next;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [POINTER_WIDTH-1:0] read_gray_synced;
    logic [POINTER_WIDTH-1:0] read_pointer_synced;

    logic                     pop;
    logic                     fetch;
    logic                     head_valid;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer_next;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] fetch_pointer;
    logic [ADDRESS_WIDTH-1:0] fetch_address;
    logic [POINTER_WIDTH-1:0] write_gray_synced;
    logic [POINTER_WIDTH-1:0] write_pointer_synced;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    ctx_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_read_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // The level and full flag come straight from the synchronized read
    // pointer, so that space freed by a pop is seen one write cycle sooner
    // than with a registered flag. The receive links need that cycle.
    assign read_pointer_synced = from_gray(read_gray_synced);
    assign wr_level = write_pointer - read_pointer_synced;
    assign wr_full = wr_level == POINTER_WIDTH'(DEPTH);
    assign write_accept = wr_en & ~wr_full;
    assign write_pointer_next = write_pointer + POINTER_WIDTH'(write_accept);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= to_gray(write_pointer_next);
        end
    end

    if (POWER_OF_TWO) begin : g_write_address_bits
        assign write_address = write_pointer[ADDRESS_WIDTH-1:0];
    end else begin : g_write_address_count
        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                write_address <= '0;
            end else if (write_accept) begin
                write_address <= (write_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : write_address + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic             word_write;
        logic [WIDTH-1:0] word_data;

        assign word_write = write_accept & (write_address == ADDRESS_WIDTH'(word));

        if (GATE_WORDS != 0) begin : g_gated
            logic word_clk;

            ctx_clock_gate u_clock_gate (
                .clk         (wr_clk),
                .enable      (word_write),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_data <= wr_data;
            end
        end else begin : g_enabled
            always_ff @(posedge wr_clk) begin
                if (word_write) begin
                    word_data <= wr_data;
                end
            end
        end

        assign storage[word] = word_data;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // The head word is registered so that the 32-way storage mux ends at a
    // flop and the reader sees a flop output. The register is a copy of the
    // oldest stored word and adds no capacity. A word is fetched one cycle
    // after its pointer has crossed, and rd_level counts it from the crossing.
    ctx_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign write_pointer_synced = from_gray(write_gray_synced);
    assign pop = rd_en & head_valid;
    assign fetch = (fetch_pointer != write_pointer_synced) & (pop | ~head_valid);
    assign read_pointer_next = read_pointer + POINTER_WIDTH'(pop);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            fetch_pointer <= '0;
            head_valid <= 1'b0;
            rd_data <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= to_gray(read_pointer_next);
            fetch_pointer <= fetch_pointer + POINTER_WIDTH'(fetch);
            head_valid <= fetch | (head_valid & ~pop);
            if (fetch) begin
                rd_data <= storage[fetch_address];
            end
        end
    end

    if (POWER_OF_TWO) begin : g_fetch_address_bits
        assign fetch_address = fetch_pointer[ADDRESS_WIDTH-1:0];
    end else begin : g_fetch_address_count
        always_ff @(posedge rd_clk or negedge rd_rst_n) begin
            if (!rd_rst_n) begin
                fetch_address <= '0;
            end else if (fetch) begin
                fetch_address <= (fetch_address == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : fetch_address + 1'b1;
            end
        end
    end

    assign rd_empty = ~head_valid;
    assign rd_level = write_pointer_synced - read_pointer;

endmodule
