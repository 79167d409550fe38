// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.v : macro-named shell of the SRAM verification model
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
    B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
    B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);

    input                  A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    input  [7:0]           A_ADDR;
    input  [31:0]          A_DIN, A_BM;
    output [31:0]          A_DOUT;
    input                  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input  [7:0]           A_BIST_ADDR;
    input  [31:0]          A_BIST_DIN, A_BIST_BM;

    input                  B_CLK, B_MEN, B_WEN, B_REN, B_DLY;
    input  [7:0]           B_ADDR;
    input  [31:0]          B_DIN, B_BM;
    output [31:0]          B_DOUT;
    input                  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
    input  [7:0]           B_BIST_ADDR;
    input  [31:0]          B_BIST_DIN, B_BIST_BM;

    sram_2p_model #(
        .WORDS      (256),
        .ADDR_BITS  (8),
        .SIZE_CHARS (6),
        .SIZE_NAME  ("256x32")
    ) u_model (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_DLY       (B_DLY),
        .B_DOUT      (B_DOUT),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

endmodule
