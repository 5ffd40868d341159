`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    import sram_model_pkg::*;

    logic [63:0] memory [0:511];

    string path;
    string pattern;
    logic  fault_enable;
    int    fault_address;
    int    fault_bit;
    int    fault_value;

    int   edges;
    logic enable_last;
    logic operation_last;
    int   complaints;

    // edge rule of the weight macros
    logic        weight_macro;
    logic        guarded;
    logic        presented;
    realtime     clock_period;
    realtime     edge_time;
    realtime     late_time;
    string       late_inputs;
    logic        men_last;
    logic        wen_last;
    logic        ren_last;
    logic [8:0]  addr_last;
    logic [63:0] din_last;
    logic [63:0] bm_last;

    function automatic logic [63:0] stuck(input logic [8:0] address, input logic [63:0] word);
        logic [63:0] result;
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
        edges = 0;
        enable_last = 1'b0;
        operation_last = 1'b0;
        complaints = 0;
        pattern = "";
        weight_macro = contains(path, "u_wt");
        guarded = 1'b0;
        presented = 1'b0;
        clock_period = 8.51;
        void'($value$plusargs("period_ns=%f", clock_period));
        edge_time = 0.0;
        late_time = -1.0;
        late_inputs = "";

        if ($value$plusargs("fault_macro=%s", pattern) && pattern.len() > 0 && contains(path, pattern)) begin
            fault_enable = 1'b1;
            void'($value$plusargs("fault_addr=%d", fault_address));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_value=%d", fault_value));
            if (fault_address < 0 || fault_address > 511 || fault_bit < 0 || fault_bit > 63)
                complain("fault position outside the macro");
            $display("note: %s: bit %0d of word %0d stuck at %0d", path, fault_bit, fault_address, fault_value);
        end

        // power-up contents are unknown
        for (int i = 0; i < 512; i++)
            memory[i] = stuck(i[8:0], {$urandom, $urandom});
    end

    // No read, write or write-through in the cycles either side of an A_BIST_EN change. The block's
    // integration rules give clk three rising edges under the power-on reset, before which the flops
    // that drive the macro hold their power-up values and the contents are undefined, so the rules hold
    // from the fourth rising edge on, against the inputs seen at the third.
    task automatic check_rules();
        logic operation;
        operation = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
        if (edges < 3) begin
            edges++;
        end else begin
            if (A_BIST_EN != enable_last && (operation || operation_last))
                complain("A_BIST_EN changed next to an operation");
            if (operation && !A_DLY)
                complain("operation with A_DLY low");
        end
        enable_last = A_BIST_EN;
        operation_last = operation;
    endtask

    function automatic string changed_inputs();
        string names;
        names = "";
        if (A_MEN !== men_last)
            names = {names, " A_MEN"};
        if (A_WEN !== wen_last)
            names = {names, " A_WEN"};
        if (A_REN !== ren_last)
            names = {names, " A_REN"};
        if (A_ADDR !== addr_last)
            names = {names, " A_ADDR"};
        if (A_DIN !== din_last)
            names = {names, " A_DIN"};
        if (A_BM !== bm_last)
            names = {names, " A_BM"};
        return names;
    endfunction

    task automatic access(input logic men, input logic wen, input logic ren, input logic [8:0] address,
                          input logic [63:0] din, input logic [63:0] bm);
        logic [63:0] word;
        if (men && wen) begin
            word = stuck(address, (memory[address] & ~bm) | (din & bm));
            memory[address] = word;
            if (weight_macro && !A_BIST_EN)
                weight_writes = weight_writes + 1;
            if (ren)
                A_DOUT <= word;
        end else if (men && ren) begin
            A_DOUT <= stuck(address, memory[address]);
        end
    endtask

    always @(posedge A_CLK) begin
        check_rules();
        if (!A_BIST_EN)
            access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end

    always @(posedge A_BIST_CLK)
        if (A_BIST_EN) begin
            if (A_BIST_MEN)
                bist_accesses = bist_accesses + 1;
            access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
        end

    // The weights must survive rst_n, so the functional inputs of a weight macro may change only in the first
    // quarter period after a rising A_CLK, which leaves room for clock-to-output delay in a netlist. The rule
    // holds from the first write on, because contents before it do not matter. A change in the same time step
    // as the edge but evaluated before it is legal, so a late change is judged at the next edge.
    always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM) begin
        if (weight_macro && guarded && late_time < 0.0 && $realtime - edge_time > clock_period / 4.0) begin
            late_time = $realtime;
            late_inputs = changed_inputs();
        end
        if (weight_macro && !presented && A_MEN === 1'b1 && A_WEN === 1'b1 && A_BIST_EN === 1'b0)
            weight_writes_presented = weight_writes_presented + 1;
        presented = A_MEN === 1'b1 && A_WEN === 1'b1;
        men_last = A_MEN;
        wen_last = A_WEN;
        ren_last = A_REN;
        addr_last = A_ADDR;
        din_last = A_DIN;
        bm_last = A_BM;
    end

    always @(posedge A_CLK)
        if (weight_macro) begin
            if (late_time >= 0.0 && late_time < $realtime)
                complain($sformatf("%s changed at %0.2f ns, %0.2f ns after a rising edge of A_CLK (at most %0.2f ns allowed), seen",
                                   late_inputs.substr(1, late_inputs.len() - 1), late_time, late_time - edge_time,
                                   clock_period / 4.0));
            late_time = -1.0;
            edge_time = $realtime;
            if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_BIST_EN === 1'b0)
                guarded = 1'b1;
        end

endmodule
