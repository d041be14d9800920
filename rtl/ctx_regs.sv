// ============================================================================
// ctx_regs.sv : AXI4-Lite slave and control registers
// ============================================================================

module ctx_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        control_rst_n,
    input  logic [11:0] awaddr,
    input  logic        awvalid,
    output logic        awready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        wvalid,
    output logic        wready,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready,
    input  logic [11:0] araddr,
    input  logic        arvalid,
    output logic        arready,
    output logic [31:0] rdata,
    output logic [1:0]  rresp,
    output logic        rvalid,
    input  logic        rready,
    output logic [3:0]  link_enable,
    output logic [14:0] sym_offset,
    output logic [11:0] status_address,
    input  logic [31:0] status_read_data,
    output logic        clear_toggle,
    output logic [11:0] clear_address
);

    localparam logic [31:0] ID_VALUE      = 32'h43545831;
    localparam logic [31:0] SYMBOL_CYCLES = 32'd22080;
    localparam logic [1:0]  OKAY          = 2'b00;
    localparam logic [1:0]  SLVERR        = 2'b10;
    localparam logic [9:0]  WORD_ID       = 10'h000;
    localparam logic [9:0]  WORD_ENABLE   = 10'h001;
    localparam logic [9:0]  WORD_OFFSET   = 10'h002;

    logic        aw_held;
    logic [11:0] write_address;
    logic        w_held;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_fire;
    logic [9:0]  write_word;
    logic        write_mapped;
    logic        write_clears;
    logic [31:0] offset_written;
    logic        offset_in_range;
    logic [1:0]  write_response;

    logic        read_pending;
    logic [9:0]  read_word;
    logic        read_mapped;
    logic [31:0] read_value;

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------
    // One write is taken at a time. It is performed in the cycle after the
    // later of its two handshakes, so that a read accepted in that handshake
    // cycle still returns the old value.
    assign awready = rst_n & ~aw_held & ~bvalid;
    assign wready = rst_n & ~w_held & ~bvalid;
    assign write_fire = aw_held & w_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_held <= 1'b0;
            write_address <= '0;
        end else if (awvalid && awready) begin
            aw_held <= 1'b1;
            write_address <= awaddr;
        end else if (write_fire) begin
            aw_held <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_held <= 1'b0;
            write_data <= '0;
            write_strobe <= '0;
        end else if (wvalid && wready) begin
            w_held <= 1'b1;
            write_data <= wdata;
            write_strobe <= wstrb;
        end else if (write_fire) begin
            w_held <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    // Registers are decoded on address bits 11:2. The global block is words
    // 0 to 7, and the link blocks are words 0x40 to 0x5F. Word 7 of a link
    // block is HEADER_TIME, which a write leaves unchanged.
    assign write_word = write_address[11:2];
    assign write_mapped = write_word[9:3] == 7'd0 || write_word[9:5] == 5'b00010;
    assign write_clears = (write_word[9:3] == 7'd0 && write_word[2:0] >= 3'd5) || (write_word[9:5] == 5'b00010 && write_word[2:0] != 3'd7);
    assign read_word = status_address[11:2];
    assign read_mapped = read_word[9:3] == 7'd0 || read_word[9:5] == 5'b00010;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always_comb begin
        offset_written = {17'd0, sym_offset};
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (write_strobe[byte_index]) begin
                offset_written[8*byte_index +: 8] = write_data[8*byte_index +: 8];
            end
        end
    end

    assign offset_in_range = offset_written < SYMBOL_CYCLES;

    // The core domain reads these registers every cycle without a
    // synchronizer, so they change only at axi_clk edges, which are core_clk
    // edges too. Their reset is asserted on axi_clk and applied in the data
    // path.
    always_ff @(posedge clk) begin
        if (!control_rst_n) begin
            link_enable <= '0;
            sym_offset <= '0;
        end else if (write_fire) begin
            if (write_word == WORD_ENABLE && write_strobe[0]) begin
                link_enable <= write_data[3:0];
            end
            if (write_word == WORD_OFFSET && offset_in_range) begin
                sym_offset <= offset_written[14:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counter clear
    // ------------------------------------------------------------------------
    // clear_address and the toggle return to 0 at the same edge, so a toggle
    // flip from the reset finds address 0x000, which clears nothing.
    always_ff @(posedge clk) begin
        if (!control_rst_n) begin
            clear_address <= '0;
            clear_toggle <= 1'b0;
        end else if (write_fire && write_clears) begin
            clear_address <= write_address;
            clear_toggle <= ~clear_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------
    always_comb begin
        if (!write_mapped) begin
            write_response = SLVERR;
        end else if (write_word == WORD_OFFSET && !offset_in_range) begin
            write_response = SLVERR;
        end else begin
            write_response = OKAY;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bvalid <= 1'b0;
            bresp <= OKAY;
        end else if (write_fire) begin
            bvalid <= 1'b1;
            bresp <= write_response;
        end else if (bready) begin
            bvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read channels
    // ------------------------------------------------------------------------
    // status_address is held from the address handshake until the next one,
    // and the status read data is timed as a synchronous path from core_clk.
    assign arready = rst_n & ~read_pending & ~rvalid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            status_address <= '0;
        end else begin
            read_pending <= arvalid & arready;
            if (arvalid && arready) begin
                status_address <= araddr;
            end
        end
    end

    always_comb begin
        case (read_word)
            WORD_ID:     read_value = ID_VALUE;
            WORD_ENABLE: read_value = {28'd0, link_enable};
            WORD_OFFSET: read_value = {17'd0, sym_offset};
            default:     read_value = read_mapped ? status_read_data : '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rvalid <= 1'b0;
            rdata <= '0;
            rresp <= OKAY;
        end else if (read_pending) begin
            rvalid <= 1'b1;
            rdata <= read_value;
            rresp <= read_mapped ? OKAY : SLVERR;
        end else if (rready) begin
            rvalid <= 1'b0;
        end
    end

endmodule
