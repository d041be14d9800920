// ============================================================================
// ctx_sram_512x32.sv : 512x32 SRAM, port 0 writes, port 1 reads
// ============================================================================

module ctx_sram_512x32 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic write_select_n;
    logic read_select_n;

    assign write_select_n = ~write_enable;
    assign read_select_n = ~read_enable;

    // Read data follows the falling edge of the cycle after the address, and
    // the caller registers it.
    /* verilator lint_off PINCONNECTEMPTY */
    // dout0 stays open because port 0 only writes
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
