//==============================================================================
// rfu_sram_64x64.v : two-port 64x64 register file wrapper
//==============================================================================
`default_nettype none

module rfu_sram_64x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,

    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    wire read_clk;
    wire write_clk;

    // Port clocks
    // The macro is charged for every clock edge, so each port sees edges
    // only while it is enabled.
    rfu_clk_gate u_read_gate (
        .clk       (clk),
        .enable    (ren | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    rfu_clk_gate u_write_gate (
        .clk       (clk),
        .enable    (wen | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Macro
    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule

`default_nettype wire
