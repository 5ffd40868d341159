`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    import sram_model_pkg::*;

    logic [31:0] memory [0:511];

    string path;
    string pattern;
    logic  fault_enable;
    int    fault_address;
    int    fault_bit;
    int    fault_value;

    // rule state of port A (0) and port B (1)
    int   edges [2];
    logic enable_last [2];
    logic operation_last [2];
    int   complaints;
    int   collisions;

    // last access of each port, to find same-cycle conflicts
    realtime time_a;
    realtime time_b;
    logic [8:0] address_a;
    logic [8:0] address_b;
    logic write_a;
    logic write_b;
    logic read_a;
    logic read_b;

    function automatic logic [31:0] stuck(input logic [8:0] address, input logic [31:0] word);
        logic [31:0] result;
        result = word;
        if (fault_enable && address == fault_address[8:0])
            result[fault_bit] = fault_value[0];
        return result;
    endfunction

    task automatic complain(input string message);
        if (complaints < 3)
            $display("BENCH FAIL: %s: %s at %0.1f ns", path, message, $realtime);
        complaints++;
        void'(add_complaint());
    endtask

    initial begin
        path = $sformatf("%m");
        fault_enable = 1'b0;
        fault_address = 0;
        fault_bit = 0;
        fault_value = 0;
        for (int port = 0; port < 2; port++) begin
            edges[port] = 0;
            enable_last[port] = 1'b0;
            operation_last[port] = 1'b0;
        end
        complaints = 0;
        collisions = 0;
        time_a = -1.0;
        time_b = -1.0;
        address_a = '0;
        address_b = '0;
        write_a = 1'b0;
        write_b = 1'b0;
        read_a = 1'b0;
        read_b = 1'b0;
        pattern = "";

        if ($value$plusargs("fault_macro=%s", pattern) && pattern.len() > 0 && contains(path, pattern)) begin
            fault_enable = 1'b1;
            void'($value$plusargs("fault_addr=%d", fault_address));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_value=%d", fault_value));
            if (fault_address < 0 || fault_address > 511 || fault_bit < 0 || fault_bit > 31)
                complain("fault position outside the macro");
            $display("note: %s: bit %0d of word %0d stuck at %0d", path, fault_bit, fault_address, fault_value);
        end

        // power-up contents are unknown
        for (int i = 0; i < 512; i++)
            memory[i] = stuck(i[8:0], $urandom);
    end

    // No read, write or write-through in the cycles either side of a *_BIST_EN change. The block's
    // integration rules give clk three rising edges under the power-on reset, before which the flops
    // that drive the macro hold their power-up values and the contents are undefined, so the rules hold
    // from a port's fourth rising clock edge on, against the inputs seen at its third.
    task automatic check_rules(input int port, input logic men, input logic wen, input logic ren,
                               input logic bist_men, input logic bist_wen, input logic bist_ren, input logic bist_en,
                               input logic dly);
        logic operation;
        string name;
        name = port == 0 ? "A" : "B";
        operation = (men && (wen || ren)) || (bist_men && (bist_wen || bist_ren));
        if (edges[port] < 3) begin
            edges[port]++;
        end else begin
            if (bist_en != enable_last[port] && (operation || operation_last[port]))
                complain({name, "_BIST_EN changed next to an operation"});
            if (operation && !dly)
                complain({"operation with ", name, "_DLY low"});
        end
        enable_last[port] = bist_en;
        operation_last[port] = operation;
    endtask

    // The two ports have no conflict handling, so a read of a word that the other port writes in the same
    // cycle returns random data, and two writes of one word leave random data.
    task automatic access_a(input logic men, input logic wen, input logic ren, input logic [8:0] address,
                            input logic [31:0] din, input logic [31:0] bm);
        logic [31:0] word;
        if (!men || !(wen || ren))
            return;
        time_a = $realtime;
        address_a = address;
        write_a = wen;
        read_a = ren;
        if (wen) begin
            word = stuck(address, (memory[address] & ~bm) | (din & bm));
            memory[address] = word;
            if (ren)
                A_DOUT <= word;
        end else begin
            A_DOUT <= stuck(address, memory[address]);
        end
        if (time_b == time_a && address_b == address && (wen || write_b)) begin
            if (collisions < 3)
                $display("note: %s: both ports on word %0d at %0.1f ns", path, address, $realtime);
            collisions++;
            if (wen && write_b)
                memory[address] = stuck(address, $urandom);
            if (ren && write_b)
                A_DOUT <= $urandom;
            if (wen && read_b)
                B_DOUT <= $urandom;
        end
    endtask

    task automatic access_b(input logic men, input logic wen, input logic ren, input logic [8:0] address,
                            input logic [31:0] din, input logic [31:0] bm);
        logic [31:0] word;
        if (!men || !(wen || ren))
            return;
        time_b = $realtime;
        address_b = address;
        write_b = wen;
        read_b = ren;
        if (wen) begin
            word = stuck(address, (memory[address] & ~bm) | (din & bm));
            memory[address] = word;
            if (ren)
                B_DOUT <= word;
        end else begin
            B_DOUT <= stuck(address, memory[address]);
        end
        if (time_a == time_b && address_a == address && (wen || write_a)) begin
            if (collisions < 3)
                $display("note: %s: both ports on word %0d at %0.1f ns", path, address, $realtime);
            collisions++;
            if (wen && write_a)
                memory[address] = stuck(address, $urandom);
            if (ren && write_a)
                B_DOUT <= $urandom;
            if (wen && read_a)
                A_DOUT <= $urandom;
        end
    endtask

    always @(posedge A_CLK) begin
        check_rules(0, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_EN, A_DLY);
        if (!A_BIST_EN)
            access_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end

    always @(posedge A_BIST_CLK)
        if (A_BIST_EN)
            access_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

    always @(posedge B_CLK) begin
        check_rules(1, B_MEN, B_WEN, B_REN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_EN, B_DLY);
        if (!B_BIST_EN)
            access_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
    end

    always @(posedge B_BIST_CLK)
        if (B_BIST_EN)
            access_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);

endmodule
