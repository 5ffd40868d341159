// Checks the SRAM models' rule against an access beside a change of the BIST enable: a read seen at
// rising clock edge N and an enable change seen at edge N + 1 are reported when N + 1 is the fourth
// edge or later, and not in the power-on window of the first three edges. Each case runs one read and
// one enable change, and the run fails unless the models' complaint count is the one the case expects.
`timescale 1ns / 1ps

module bist_enable_rule_tb;

    logic        clk;
    logic        men;
    logic        ren;
    logic        bist_en;
    logic [63:0] dout_1p;
    logic [31:0] dout_2p;
    int          operation_edge;
    int          expected;
    int          edge_count;

    // the path must name a weight macro for the 1P model's weight rules
    RM_IHPSG13_1P_512x64_c2_bm_bist u_wt0 (
        .A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(ren), .A_ADDR(9'd5), .A_DIN(64'd0), .A_DLY(1'b1),
        .A_DOUT(dout_1p), .A_BM(64'd0), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );

    RM_IHPSG13_2P_512x32_c2_bm_bist u_ob0 (
        .A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(ren), .A_ADDR(9'd5), .A_DIN(32'd0), .A_DLY(1'b1),
        .A_DOUT(dout_2p), .A_BM(32'd0), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
        .B_CLK(clk), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(9'd0), .B_DIN(32'd0), .B_DLY(1'b1),
        .B_DOUT(), .B_BM(32'd0), .B_BIST_CLK(clk), .B_BIST_EN(bist_en), .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0), .B_BIST_ADDR(9'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );

    initial begin
        clk = 1'b0;
        forever #4.255 clk = ~clk;
    end

    // inputs change 1 ns after a rising edge: a read presented at edge operation_edge, the enable
    // changed for the next edge
    initial begin
        if (!$value$plusargs("operation_edge=%d", operation_edge) || !$value$plusargs("expected=%d", expected)) begin
            $display("FAIL: +operation_edge and +expected are required");
            $finish;
        end
        men = 1'b0;
        ren = 1'b0;
        bist_en = 1'b0;
        edge_count = 0;
        while (edge_count < operation_edge + 4) begin
            @(posedge clk);
            edge_count++;
            #1.0;
            men = edge_count == operation_edge - 1;
            ren = edge_count == operation_edge - 1;
            if (edge_count == operation_edge)
                bist_en = 1'b1;
        end
        // both ports of the 2P model share the enable, and only port A operates
        if (sram_model_pkg::complaints_seen != expected)
            $display("FAIL: read at edge %0d, enable change after it: %0d complaints, expected %0d", operation_edge,
                     sram_model_pkg::complaints_seen, expected);
        else
            $display("PASS: read at edge %0d, enable change after it: %0d complaints", operation_edge, expected);
        $finish;
    end

endmodule
