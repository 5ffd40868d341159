`timescale 1ns / 1ps

module fpn_tb;

    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] CONFIG = 16'h0004;
    localparam logic [15:0] FRAME = 16'h0008;
    localparam logic [15:0] START = 16'h000c;
    localparam logic [15:0] IRQ_ENABLE = 16'h0010;
    localparam logic [15:0] IRQ_STATUS = 16'h0014;
    localparam logic [15:0] STATUS = 16'h0018;
    localparam logic [15:0] WEIGHTS = 16'h4000;

    localparam logic [31:0] ID_VALUE = 32'h4650_4e10;
    localparam logic [31:0] FRAME_RESET = 32'h005a_00a0;
    localparam logic [31:0] IDCODE_VALUE = 32'h1f5e_0001;

    localparam int BUSY = 0;
    localparam int CORE_READY = 1;
    localparam int CORE_ACTIVE = 2;
    localparam int INGRESS_ERROR = 4;

    localparam logic [2:0] BYTE = 3'd0;
    localparam logic [2:0] HALF = 3'd1;
    localparam logic [2:0] WORD = 3'd2;

    localparam logic [3:0] IR_IDCODE = 4'h1;
    localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
    localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
    localparam logic [3:0] IR_BYPASS = 4'hf;
    localparam int STATUS_BITS = 121;

    // A run is 20,480 cycles of march. The margin covers the start and done synchronizers and the
    // STATUS reads that see the end.
    localparam int BIST_LIMIT = 40000;
    localparam int BIST_RUN = 20480;
    localparam int BIST_MARGIN = 1000;

    // clocks and resets
    logic clk;
    logic hclk;
    logic tck;
    logic rst_n;
    logic hresetn;
    logic trst_n;
    real  period_ns;

    // design ports
    logic        dma_valid;
    logic        dma_ready;
    logic [1:0]  dma_level;
    logic [7:0]  dma_x;
    logic [7:0]  dma_y;
    logic [3:0]  dma_width;
    logic [3:0]  dma_height;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic [1:0]  m_axis_tuser;
    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        ahb_irq;
    logic        jtag_tms;
    logic        jtag_tdi;
    logic        jtag_tdo;
    logic        scan_en;
    logic        test_mode;
    logic [8:0]  scan_in;
    logic [8:0]  scan_out;

    // run state
    string  test_name;
    string  case_name;
    string  case_folder;
    int     errors;
    longint clk_count;
    longint deadline_cycles;
    logic   resets_applied;
    logic   quiet;
    int     lanes;

    // test case
    logic [31:0] frame_file [0:1];
    logic [31:0] counts_file [0:1];
    logic [63:0] weights [0:2047];
    int          frame_width;
    int          frame_height;
    int          descriptor_total;
    int          beat_total;

    // tiles in walk order
    int tile_level [$];
    int tile_x [$];
    int tile_y [$];
    int tile_quad [$];
    int quad_count;
    int level_width [3];
    int level_height [3];

    fpn dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .tck           (tck),
        .trst_n        (trst_n),
        .dma_valid     (dma_valid),
        .dma_ready     (dma_ready),
        .dma_level     (dma_level),
        .dma_x         (dma_x),
        .dma_y         (dma_y),
        .dma_width     (dma_width),
        .dma_height    (dma_height),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .jtag_tms      (jtag_tms),
        .jtag_tdi      (jtag_tdi),
        .jtag_tdo      (jtag_tdo),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // the fabric drives its first address phase after hresetn so that the slave samples it on its own
    // first edge out of reset, the third hclk edge after the release
    logic fabric_resetn;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            fabric_resetn <= 1'b0;
        else
            fabric_resetn <= 1'b1;
    end

    ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (fabric_resetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata)
    );

    jtag_driver u_jtag (
        .tck (tck),
        .tms (jtag_tms),
        .tdi (jtag_tdi),
        .tdo (jtag_tdo)
    );

    dma_model u_dma (
        .clk           (clk),
        .rst_n         (rst_n),
        .dma_valid     (dma_valid),
        .dma_ready     (dma_ready),
        .dma_level     (dma_level),
        .dma_x         (dma_x),
        .dma_y         (dma_y),
        .dma_width     (dma_width),
        .dma_height    (dma_height),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready)
    );

    egress_checker u_egress (
        .clk    (clk),
        .rst_n  (rst_n),
        .tdata  (m_axis_tdata),
        .tvalid (m_axis_tvalid),
        .tlast  (m_axis_tlast),
        .tuser  (m_axis_tuser),
        .tready (m_axis_tready)
    );

    // three unrelated clocks with non-harmonic phases
    initial begin
        period_ns = 8.51;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        #1.3;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #7.1;
        forever #10.0 hclk = ~hclk;
    end

    // TCK can be stopped low, as IEEE 1149.1 allows in Run-Test/Idle, and restarts on its own phase
    bit tck_stopped;

    initial begin
        tck = 1'b0;
        #23.9;
        forever begin
            #50.0;
            if (tck || !tck_stopped)
                tck = ~tck;
        end
    end

    always @(posedge clk)
        clk_count++;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL: %s at %0.1f ns", message, $realtime);
    endtask

    task automatic wait_cycles(input longint cycles);
        repeat (cycles)
            @(posedge clk);
    endtask

    function automatic string response(input logic error);
        return error ? "ERROR" : "OKAY";
    endfunction

    // watchdog
    initial begin
        forever begin
            #10000.0;
            if (deadline_cycles > 0 && clk_count > deadline_cycles) begin
                $display("BENCH FAIL: watchdog, %s still running after %0d clk cycles", test_name, clk_count);
                $finish;
            end
        end
    end

    // port rules while a domain is in reset
    always @(posedge clk)
        if (resets_applied && !rst_n && (s_axis_tready !== 1'b0 || dma_valid !== 1'b0 || m_axis_tvalid !== 1'b0))
            fail($sformatf("rst_n low with s_axis_tready %b, dma_valid %b, m_axis_tvalid %b", s_axis_tready,
                           dma_valid, m_axis_tvalid));

    always @(negedge rst_n)
        if (resets_applied) begin
            #0.1;
            if (m_axis_tvalid !== 1'b0 || dma_valid !== 1'b0 || s_axis_tready !== 1'b0)
                fail($sformatf("rst_n asserted but m_axis_tvalid %b, dma_valid %b, s_axis_tready %b did not drop",
                               m_axis_tvalid, dma_valid, s_axis_tready));
        end

    // after rst_n, while no frame has started
    always @(posedge clk)
        if (quiet && (s_axis_tready !== 1'b0 || dma_valid !== 1'b0 || m_axis_tvalid !== 1'b0))
            fail($sformatf("no frame started since rst_n, but s_axis_tready %b, dma_valid %b, m_axis_tvalid %b",
                           s_axis_tready, dma_valid, m_axis_tvalid));

    always @(posedge hclk)
        if (resets_applied && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            fail($sformatf("hresetn low with hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));

    // bus helpers
    task automatic write_expect(input logic [15:0] address, input logic [2:0] size, input logic [31:0] data,
                                input logic error_expected, input string what);
        logic [31:0] unused;
        logic error;
        u_ahb.access(address, 1'b1, size, data, unused, error);
        if (error !== error_expected)
            fail($sformatf("%s: write of %08h to %04h (size %0d) answered %s, expected %s", what, data, address,
                           size, response(error), response(error_expected)));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [2:0] size, input logic error_expected,
                               input logic [31:0] value, input logic [31:0] mask, input string what);
        logic [31:0] data;
        logic error;
        u_ahb.access(address, 1'b0, size, 32'h0, data, error);
        if (error !== error_expected)
            fail($sformatf("%s: read of %04h (size %0d) answered %s, expected %s", what, address, size,
                           response(error), response(error_expected)));
        else if (!error && ((data ^ value) & mask) != 0)
            fail($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", what, address, data, value,
                           mask));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic error;
        u_ahb.access(address, 1'b0, WORD, 32'h0, data, error);
        if (error)
            fail($sformatf("read of register %04h answered ERROR", address));
    endtask

    task automatic wait_status(input int index, input logic value, input longint timeout_cycles, input string what);
        logic [31:0] status;
        longint limit;
        limit = clk_count + timeout_cycles;
        read_register(STATUS, status);
        while (status[index] !== value && clk_count < limit)
            read_register(STATUS, status);
        if (status[index] !== value)
            fail($sformatf("%s: STATUS bit %0d not %0d within %0d clk cycles (STATUS %08h)", what, index, value,
                           timeout_cycles, status));
    endtask

    function automatic logic [15:0] weight_address(input int macro, input int word, input int half);
        return WEIGHTS + 16'(macro << 12) + 16'(word << 3) + 16'(half << 2);
    endfunction

    task automatic weight_read(input int macro, input int word, output logic [63:0] value);
        logic [31:0] low;
        logic [31:0] high;
        logic error_low;
        logic error_high;
        u_ahb.access(weight_address(macro, word, 0), 1'b0, WORD, 32'h0, low, error_low);
        u_ahb.access(weight_address(macro, word, 1), 1'b0, WORD, 32'h0, high, error_high);
        if (error_low || error_high)
            fail($sformatf("read of weight word %0d of macro %0d answered ERROR", word, macro));
        value = {high, low};
    endtask

    // resets at power-on, released apart and off the clock edges
    task automatic power_on();
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        #2.0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;

        // A register whose reset flop started at 0 sees no falling edge and takes its reset on the first
        // clock edge instead, so the port rules hold from the third hclk edge on.
        #60.0;
        resets_applied = 1'b1;
        #238.3;
        rst_n = 1'b1;
        #11.4;
        hresetn = 1'b1;
        #45.7;
        trst_n = 1'b1;
        wait_status(CORE_READY, 1'b1, 200, "power-on");
        u_jtag.idle(3);
    endtask

    task automatic pulse_rst_n(input longint cycles);
        @(posedge clk);
        #(period_ns / 3.0);
        $display("note: rst_n pulse of %0d cycles at %0.1f ns", cycles, $realtime);
        rst_n = 1'b0;
        wait_cycles(cycles);
        #(period_ns / 5.0);
        rst_n = 1'b1;
    endtask

    // test case files and the walk they imply
    task automatic load_case();
        case_folder = {"tests/cases/", case_name};
        frame_file[0] = 0;
        frame_file[1] = 0;
        counts_file[0] = 0;
        counts_file[1] = 0;
        $readmemh({case_folder, "/frame.hex"}, frame_file);
        $readmemh({case_folder, "/counts.hex"}, counts_file);
        $readmemh({case_folder, "/weights.hex"}, weights);
        frame_width = frame_file[0];
        frame_height = frame_file[1];
        descriptor_total = counts_file[0];
        beat_total = counts_file[1];
        if (frame_width < 1 || frame_width > 255 || frame_height < 1 || frame_height > 255)
            fail($sformatf("case %s: frame %0d x %0d out of range", case_name, frame_width, frame_height));
        u_dma.load(case_folder, frame_width, frame_height, descriptor_total);
        u_egress.load(case_folder, beat_total);
        build_walk();
        check_case();
        $display("note: case %s, %0d x %0d, %0d quads, %0d tiles, %0d beats", case_name, frame_width, frame_height,
                 quad_count, tile_level.size(), beat_total);
    endtask

    function automatic void build_walk();
        int quads_x;
        int quads_y;
        level_width[0] = frame_width;
        level_height[0] = frame_height;
        for (int level = 1; level < 3; level++) begin
            level_width[level] = (level_width[level - 1] + 1) / 2;
            level_height[level] = (level_height[level - 1] + 1) / 2;
        end
        tile_level.delete();
        tile_x.delete();
        tile_y.delete();
        tile_quad.delete();
        quads_x = (level_width[2] + 7) / 8;
        quads_y = (level_height[2] + 7) / 8;
        quad_count = quads_x * quads_y;
        for (int qy = 0; qy < quads_y; qy++)
            for (int qx = 0; qx < quads_x; qx++) begin
                add_tile(2, 8 * qx, 8 * qy, qy * quads_x + qx);
                for (int b = 0; b < 4; b++) begin
                    int x4;
                    int y4;
                    x4 = 16 * qx + 8 * (b % 2);
                    y4 = 16 * qy + 8 * (b / 2);
                    add_tile(1, x4, y4, qy * quads_x + qx);
                    for (int c = 0; c < 4; c++)
                        add_tile(0, 2 * x4 + 8 * (c % 2), 2 * y4 + 8 * (c / 2), qy * quads_x + qx);
                end
            end
    endfunction

    function automatic void add_tile(input int level, input int x, input int y, input int quad);
        if (x >= level_width[level] || y >= level_height[level])
            return;
        tile_level.push_back(level);
        tile_x.push_back(x);
        tile_y.push_back(y);
        tile_quad.push_back(quad);
    endfunction

    function automatic int min_int(input int a, input int b);
        return a < b ? a : b;
    endfunction

    function automatic int max_int(input int a, input int b);
        return a > b ? a : b;
    endfunction

    function automatic logic [31:0] tile_descriptor(input int tile);
        int level;
        int x0;
        int y0;
        int x1;
        int y1;
        level = tile_level[tile];
        x0 = max_int(tile_x[tile] - 1, 0);
        y0 = max_int(tile_y[tile] - 1, 0);
        x1 = min_int(tile_x[tile] + 9, level_width[level]);
        y1 = min_int(tile_y[tile] + 9, level_height[level]);
        return {8'(level), 8'(x0), 8'(y0), 4'(x1 - x0), 4'(y1 - y0)};
    endfunction

    function automatic int tile_beats(input int tile);
        int level;
        level = tile_level[tile];
        return 4 * min_int(8, level_width[level] - tile_x[tile]) * min_int(8, level_height[level] - tile_y[tile]);
    endfunction

    // the case files must follow the walk of the specification
    task automatic check_case();
        int beats;
        beats = 0;
        if (tile_level.size() != descriptor_total)
            fail($sformatf("case %s: the walk has %0d tiles, counts.hex %0d descriptors", case_name,
                           tile_level.size(), descriptor_total));
        for (int tile = 0; tile < tile_level.size(); tile++) begin
            beats += tile_beats(tile);
            if (tile < descriptor_total && tile_descriptor(tile) !== u_dma.expected[tile])
                fail($sformatf("case %s: descriptor %0d is %08h in desc.hex, %08h by the walk", case_name, tile,
                               u_dma.expected[tile], tile_descriptor(tile)));
        end
        if (beats != beat_total)
            fail($sformatf("case %s: the walk has %0d beats, counts.hex %0d", case_name, beats, beat_total));
    endtask

    // weights of every used word, as back-to-back writes
    task automatic load_weights();
        int unsigned tags [$];
        int unsigned tag;
        logic [31:0] unused;
        logic error;
        int refused;
        refused = 0;
        for (int macro = 0; macro < 4; macro++)
            for (int word = 0; word < (macro < 3 ? 292 : 288); word++)
                for (int half = 0; half < 2; half++) begin
                    u_ahb.submit(weight_address(macro, word, half), 1'b1, WORD,
                                 half ? weights[512 * macro + word][63:32] : weights[512 * macro + word][31:0], tag);
                    tags.push_back(tag);
                end
        foreach (tags[i]) begin
            u_ahb.collect(tags[i], unused, error);
            if (error)
                refused++;
        end
        if (refused > 0)
            fail($sformatf("%0d weight writes answered ERROR", refused));
    endtask

    // every 41st word of each macro and word 5 of u_wt0, enough for the bus tests
    task automatic load_weight_sample();
        int unsigned tags [$];
        int unsigned tag;
        logic [31:0] unused;
        logic error;
        int refused;
        refused = 0;
        for (int macro = 0; macro < 4; macro++)
            for (int word = 0; word < 288; word++)
                if (word % 41 == 0 || (macro == 0 && word == 5))
                    for (int half = 0; half < 2; half++) begin
                        u_ahb.submit(weight_address(macro, word, half), 1'b1, WORD,
                                     half ? weights[512 * macro + word][63:32] : weights[512 * macro + word][31:0],
                                     tag);
                        tags.push_back(tag);
                    end
        foreach (tags[i]) begin
            u_ahb.collect(tags[i], unused, error);
            if (error)
                refused++;
        end
        if (refused > 0)
            fail($sformatf("%0d weight writes answered ERROR", refused));
    endtask

    // array-bound cycles of one tile at the lane count read from CONFIG
    function automatic longint tile_cycles();
        return longint'((100 + lanes - 1) / lanes) * 1024 + longint'((64 + lanes - 1) / lanes) * 1312;
    endfunction

    task automatic begin_frame(input logic checking);
        u_dma.new_frame();
        u_egress.new_frame();
        u_dma.check_enable = checking;
        u_egress.check_enable = checking;
        u_egress.check_data = 1'b1;
    endtask

    task automatic set_frame();
        write_expect(FRAME, WORD, {8'h0, 8'(frame_height), 8'h0, 8'(frame_width)}, 1'b0, "FRAME");
    endtask

    // frame end seen through the interrupt
    task automatic wait_frame_end(input logic aborted_expected, input string what);
        longint limit;
        logic [31:0] irq_status;
        limit = clk_count + 60000 * longint'(tile_level.size()) + 100000;
        while (ahb_irq !== 1'b1 && clk_count < limit)
            @(posedge hclk);
        if (ahb_irq !== 1'b1) begin
            fail($sformatf("%s: no interrupt within %0d clk cycles (%0d of %0d beats, %0d of %0d descriptors)",
                           what, limit, u_egress.beat_count, beat_total, u_dma.descriptor_count,
                           descriptor_total));
            return;
        end
        read_register(IRQ_STATUS, irq_status);
        if (irq_status[1:0] !== (aborted_expected ? 2'b10 : 2'b01))
            fail($sformatf("%s: IRQ_STATUS %08h, expected frame %s", what, irq_status,
                           aborted_expected ? "aborted" : "done"));
        write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, "IRQ_STATUS clear");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS after clear");
        repeat (2)
            @(posedge hclk);
        if (ahb_irq !== 1'b0)
            fail($sformatf("%s: ahb_irq still high after IRQ_STATUS was cleared", what));
    endtask

    task automatic check_frame_complete(input string what);
        longint limit;
        limit = clk_count + 20000;
        while (u_egress.beat_count < beat_total && clk_count < limit)
            @(posedge clk);
        if (u_egress.beat_count != beat_total || u_egress.packet_count != tile_level.size())
            fail($sformatf("%s: %0d beats in %0d packets, expected %0d in %0d", what, u_egress.beat_count,
                           u_egress.packet_count, beat_total, tile_level.size()));
        if (u_dma.descriptor_count != descriptor_total)
            fail($sformatf("%s: %0d descriptors, expected %0d", what, u_dma.descriptor_count, descriptor_total));
    endtask

    task automatic run_frame(input string what);
        longint started;
        logic [31:0] status;
        begin_frame(1'b1);
        set_frame();
        started = clk_count;
        write_expect(START, WORD, 32'h1, 1'b0, {what, " START"});
        read_register(STATUS, status);
        if (!status[BUSY])
            fail($sformatf("%s: STATUS %08h right after START, busy expected", what, status));
        wait_frame_end(1'b0, what);
        check_frame_complete(what);
        $display("note: %s took %0d clk cycles", what, clk_count - started);
        $display("FIGURE cycles %0d", clk_count - started);
    endtask

    task automatic read_lanes();
        logic [31:0] config_value;
        read_register(CONFIG, config_value);
        lanes = config_value[7:0];
        if (config_value[31:8] != 0 || lanes < 14 || lanes > 20)
            fail($sformatf("CONFIG %08h, expected LANES from 14 to 20", config_value));
        $display("note: CONFIG gives %0d lanes", lanes);
    endtask

    // The measured quad is the first one after quad 0 with all 21 tiles, so that the run computes only
    // two quads.
    function automatic int measured_quad();
        for (int q = 1; q < quad_count; q++) begin
            int count;
            count = 0;
            foreach (tile_quad[i])
                if (tile_quad[i] == q)
                    count++;
            if (count == 21)
                return q;
        end
        return -1;
    endfunction

    function automatic int last_tile_of(input int quad);
        int last;
        last = -1;
        foreach (tile_quad[i])
            if (tile_quad[i] == quad)
                last = i;
        return last;
    endfunction

    // The run ends once the measured quad is out, which is all that its figures need. The frame's end is
    // covered by the other frame runs.
    task automatic workload_test();
        int quad;
        int last;
        int previous;
        longint started;
        longint limit;
        longint quad_cycles;
        real halo_macs;
        real output_macs;
        real pass_ns;
        real packet_ns;

        load_case();
        quad = measured_quad();
        if (quad < 0) begin
            fail("workload: the case has no complete quad after the first");
            return;
        end
        last = last_tile_of(quad);
        previous = last_tile_of(quad - 1);
        power_on();
        read_lanes();
        load_weights();
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE");
        begin_frame(1'b1);
        set_frame();
        started = clk_count;
        write_expect(START, WORD, 32'h1, 1'b0, "workload START");
        limit = clk_count + 60000 * longint'(last + 1);
        while (u_egress.packet_count <= last && clk_count < limit)
            @(posedge clk);
        if (u_egress.packet_count <= last || u_dma.descriptor_count <= last) begin
            fail($sformatf("workload: %0d packets and %0d descriptors, quad %0d ends with tile %0d",
                           u_egress.packet_count, u_dma.descriptor_count, quad, last));
            return;
        end
        $display("FIGURE cycles %0d", clk_count - started);

        // from the last beat of the quad before to the quad's own last beat
        quad_cycles = u_egress.last_cycle[last] - u_egress.last_cycle[previous];
        $display("note: quad %0d measured, %0d clk cycles from the last beat of quad %0d", quad, quad_cycles,
                 quad - 1);
        $display("FIGURE p3_pixel_cycles %0.2f", real'(quad_cycles) * 15.0 / 14400.0);

        // MACs on halo pixels against MACs on output pixels, from the quad's descriptors as sent
        halo_macs = 0.0;
        output_macs = 0.0;
        for (int i = previous + 1; i <= last; i++) begin
            int tx;
            int ty;
            int inside_x;
            int inside_y;
            tx = u_dma.received[i].x == 0 ? 0 : u_dma.received[i].x + 1;
            ty = u_dma.received[i].y == 0 ? 0 : u_dma.received[i].y + 1;
            inside_x = min_int(u_dma.received[i].x + u_dma.received[i].width, tx + 8) - tx;
            inside_y = min_int(u_dma.received[i].y + u_dma.received[i].height, ty + 8) - ty;
            halo_macs += 1024.0 * (u_dma.received[i].width * u_dma.received[i].height - inside_x * inside_y);
            output_macs += 2336.0 * inside_x * inside_y;
        end
        $display("FIGURE halo_recompute_pct %0.2f", 100.0 * halo_macs / output_macs);

        // The pointwise pass of a P3 tile ends just before its packet starts and lasts ceil(64/LANES) x 1,024
        // cycles. The window is that pass for the quad's last P3 tile, less an eighth at either end.
        pass_ns = real'((64 + lanes - 1) / lanes * 1024) * period_ns;
        packet_ns = u_egress.first_time[last];
        $display("note: tile %0d computed in the %0.0f cycles after packet %0d ended", last,
                 (packet_ns - u_egress.last_time[last - 1]) / period_ns, last - 1);
        $display("FIGURE pw_from_ns %0.0f", packet_ns - pass_ns * 7.0 / 8.0);
        $display("FIGURE pw_to_ns %0.0f", packet_ns - pass_ns / 8.0);
    endtask

    // Random stalls on all three streams, a long ingress pause inside the second window and a long wait
    // on the third descriptor. Egress is also held from its first beat for two and a half tile times. Both
    // output banks then hold a packet, and the fourth window lands only once the third tile's depthwise
    // pass has ended, so that tile's pointwise pass waits for a bank while descriptors and ingress go on.
    // A BIST start during the hold waits for the frame to end.
    task automatic stalls_test();
        logic [STATUS_BITS-1:0] bist_status;
        logic running;
        longint hold;
        longint limit;
        longint started;
        realtime frame_end;

        load_case();
        power_on();
        read_lanes();
        load_weights();
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE");
        hold = 5 * tile_cycles() / 2;
        u_egress.stall_pct = 35;
        u_dma.valid_gap_pct = 30;
        u_dma.ready_stall_pct = 70;
        u_dma.pause_window = 1;
        u_dma.pause_beat = 37;
        u_dma.pause_cycles = 3000;
        u_dma.hold_descriptor = 2;
        u_dma.hold_cycles = 500;

        begin_frame(1'b1);
        set_frame();
        started = clk_count;
        write_expect(START, WORD, 32'h1, 1'b0, "stalls START");
        limit = clk_count + 4 * hold;
        while (m_axis_tvalid !== 1'b1 && clk_count < limit)
            @(posedge clk);
        u_egress.stop = 1'b1;
        tap_ctrl(1'b1, running);
        if (running !== 1'b0)
            fail("stalls: MBIST_CTRL captured 1 before the BIST start");
        wait_cycles(hold);
        $display("note: %0d descriptors taken while egress was held", u_dma.descriptor_count);
        if (u_dma.descriptor_count < min_int(4, descriptor_total) || u_dma.pending.size() != 0)
            fail($sformatf("stalls: %0d descriptors taken and %0d windows outstanding while egress was held",
                           u_dma.descriptor_count, u_dma.pending.size()));
        if (u_egress.packet_count != 0)
            fail("stalls: a packet ended while egress was held");
        u_egress.stop = 1'b0;

        // the frame ends with its last egress beat, and the BIST run follows, so START is refused
        limit = clk_count + 60000 * longint'(tile_level.size());
        while (u_egress.beat_count < beat_total && clk_count < limit)
            @(posedge clk);
        frame_end = $realtime;
        $display("note: stalls took %0d clk cycles to its last egress beat", clk_count - started);
        wait_cycles(100);
        write_expect(START, WORD, 32'h1, 1'b1, "START while the BIST run follows the frame");
        wait_frame_end(1'b0, "stalls");
        check_frame_complete("stalls");
        $display("note: %0d cycles of egress back-pressure on a valid beat, %0d ingress gaps, %0d descriptor waits",
                 u_egress.stalled_cycles, u_dma.gap_cycles, u_dma.ready_waits);
        if (u_egress.stalled_cycles < hold || u_dma.gap_cycles < u_dma.pause_cycles ||
            u_dma.ready_waits < u_dma.hold_cycles)
            fail("stalls: back-pressure or gaps did not happen");
        wait_status(CORE_ACTIVE, 1'b0, 2 * BIST_LIMIT, "BIST after the frame");
        if ($realtime - frame_end < BIST_RUN * period_ns)
            fail($sformatf("stalls: core active fell %0.0f clk cycles after the last egress beat, no BIST run between",
                           ($realtime - frame_end) / period_ns));
        wait_bist_done(bist_status, 1'b0);
        if (bist_status !== {{(STATUS_BITS - 1){1'b0}}, 1'b1})
            fail($sformatf("MBIST_STATUS %031h after the run that waited for the frame", bist_status));
    endtask

    task automatic tap_read_idcode(input string what);
        logic [159:0] data_out;
        logic [3:0] captured;
        u_jtag.scan_ir(IR_IDCODE, captured);
        if (captured !== 4'b0001)
            fail($sformatf("%s: Capture-IR gave %04b", what, captured));
        u_jtag.scan_dr(32, 160'h0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE read %08h", what, data_out[31:0]));
    endtask

    task automatic tap_read_status(output logic [STATUS_BITS-1:0] status);
        logic [159:0] data_out;
        logic [3:0] captured;
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        u_jtag.scan_dr(STATUS_BITS, 160'h0, data_out);
        status = data_out[STATUS_BITS-1:0];
    endtask

    // MBIST_STATUS only, with the instruction already loaded
    task automatic tap_poll_status(output logic [STATUS_BITS-1:0] status);
        logic [159:0] data_out;
        u_jtag.scan_dr(STATUS_BITS, 160'h0, data_out);
        status = data_out[STATUS_BITS-1:0];
    endtask

    task automatic tap_ctrl(input logic start, output logic running);
        logic [159:0] data_out;
        logic [3:0] captured;
        u_jtag.scan_ir(IR_MBIST_CTRL, captured);
        u_jtag.scan_dr(1, {159'h0, start}, data_out);
        running = data_out[0];
    endtask

    task automatic reset_core_test();
        logic [31:0] status;
        int beats;
        logic [31:0] unused;
        logic [63:0] word_before;
        logic [63:0] word_after;
        logic error;
        int unsigned tag;
        int descriptors;
        longint limit;
        realtime collected;
        realtime released;

        load_case();
        power_on();
        load_weights();
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE");

        // a frame at the reset settings, cut by rst_n while its first packet streams out
        begin_frame(1'b0);
        read_expect(FRAME, WORD, 1'b0, FRAME_RESET, 32'hffff_ffff, "FRAME before the first START");
        write_expect(START, WORD, 32'h1, 1'b0, "first START");
        limit = clk_count + 200000;
        while (u_egress.beat_count < 6 && clk_count < limit)
            @(posedge clk);
        if (u_egress.beat_count < 6)
            fail("reset_core: no egress packet from the first frame");
        #(period_ns / 3.0);
        rst_n = 1'b0;

        // other domains keep running while clk is in reset
        fork
            tap_read_idcode("IDCODE during rst_n");
            begin
                repeat (4)
                    @(posedge hclk);
                wait_status(BUSY, 1'b0, 100, "busy after rst_n");
                read_register(STATUS, status);
                if (status[CORE_READY] !== 1'b0)
                    fail($sformatf("STATUS %08h during rst_n, core ready expected low", status));
                read_expect(IRQ_STATUS, WORD, 1'b0, 32'h2, 32'h3, "frame aborted by rst_n");
                if (ahb_irq !== 1'b1)
                    fail("ahb_irq low after the frame was aborted");
                write_expect(weight_address(1, 10, 0), WORD, 32'h1234_5678, 1'b1, "weight write during rst_n");
                write_expect(FRAME, WORD, 32'h0010_0010, 1'b1, "FRAME write during rst_n");
                write_expect(START, WORD, 32'h1, 1'b1, "START during rst_n");
                read_expect(ID, WORD, 1'b0, ID_VALUE, 32'hffff_ffff, "ID during rst_n");
            end
        join

        // START in the first hclk cycle after the release is refused, since core ready is still low, and
        // no port offers a transfer
        descriptors = u_dma.descriptor_count;
        beats = u_egress.beat_count;
        @(posedge hclk);
        #1.0;
        rst_n = 1'b1;
        quiet = 1'b1;
        u_ahb.submit(START, 1'b1, WORD, 32'h1, tag);
        u_ahb.collect(tag, unused, error);
        if (error !== 1'b1)
            fail("START in the first hclk cycle after rst_n answered OKAY while core ready was low");
        wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");
        wait_cycles(200);
        read_register(STATUS, status);
        if (status[BUSY] !== 1'b0 || status[CORE_ACTIVE] !== 1'b0)
            fail($sformatf("STATUS %08h after rst_n and a refused START, busy and active expected low", status));
        if (u_dma.descriptor_count != descriptors || u_egress.beat_count != beats)
            fail("a descriptor or an egress beat was sent after rst_n and a refused START");
        quiet = 1'b0;
        write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, "IRQ_STATUS clear");

        // a weight write cut by rst_n ends with ERROR and never reaches the memory
        write_expect(weight_address(1, 400, 0), WORD, 32'ha5a5_0f0f, 1'b0, "weight write before rst_n");
        weight_read(1, 400, word_before);
        u_ahb.submit(weight_address(1, 400, 0), 1'b1, WORD, 32'h5a5a_f0f0, tag);
        while (!(u_ahb.data_valid && u_ahb.data_tag == tag)) begin
            @(posedge hclk);
            #1.0;
        end
        rst_n = 1'b0;
        collected = 0.0;
        released = 0.0;
        fork
            begin
                u_ahb.collect(tag, unused, error);
                collected = $realtime;
            end
            begin
                #2000.0;
                rst_n = 1'b1;
                released = $realtime;
            end
        join
        if (error !== 1'b1)
            fail("weight write in flight when rst_n asserted answered OKAY");
        if (collected > released)
            fail("weight write in flight stalled the bus until rst_n was released");
        wait_status(CORE_READY, 1'b1, 200, "core ready after the second rst_n");
        weight_read(1, 400, word_after);
        if (word_after !== word_before)
            fail($sformatf("weight word changed from %016h to %016h by a write cut by rst_n", word_before,
                           word_after));
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS with no frame cut");

        // new settings and a new START after rst_n alone
        run_frame("frame after rst_n");
    endtask

    task automatic reset_ahb_test();
        logic [31:0] status;
        logic [31:0] unused;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [63:0] word;
        logic error;
        int unsigned tag;
        int rounds;
        longint limit;

        load_case();
        power_on();
        load_weights();

        // hresetn alone while a weight write waits for its handshake
        old_value = weights[512 + 10][31:0];
        new_value = ~old_value;
        u_ahb.submit(weight_address(1, 10, 0), 1'b1, WORD, new_value, tag);
        while (!(u_ahb.data_valid && u_ahb.data_tag == tag && ahb_hreadyout === 1'b0))
            @(posedge hclk);
        repeat (2)
            @(posedge hclk);
        #3.0;
        hresetn = 1'b0;
        u_ahb.collect(tag, unused, error);
        repeat (4)
            @(posedge hclk);
        release_hresetn_with_frame_write("weight write cut by hresetn");
        wait_status(CORE_ACTIVE, 1'b0, 200, "core active after hresetn");
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after hresetn");
        read_register(weight_address(1, 10, 0), value);
        if (value !== old_value && value !== new_value)
            fail($sformatf("weight word cut by hresetn reads %08h, neither %08h nor %08h", value, old_value,
                           new_value));
        write_expect(weight_address(1, 10, 0), WORD, old_value, 1'b0, "weight write after hresetn");
        weight_read(1, 10, word);
        if (word !== weights[512 + 10])
            fail($sformatf("weight word 10 of u_wt1 reads %016h after rewriting, expected %016h", word,
                           weights[512 + 10]));

        // hresetn alone once the first packet of a frame is out
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE");
        begin_frame(1'b1);
        set_frame();
        write_expect(START, WORD, 32'h1, 1'b0, "START");
        limit = clk_count + 200000;
        while (u_egress.packet_count < 1 && clk_count < limit)
            @(posedge clk);
        @(posedge hclk);
        #3.0;
        hresetn = 1'b0;
        repeat (6)
            @(posedge hclk);
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high during hresetn");
        release_hresetn_with_frame_write("frame across hresetn");
        read_expect(FRAME, WORD, 1'b0, FRAME_RESET, 32'hffff_ffff, "FRAME after hresetn");
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h0, 32'h3, "IRQ_ENABLE after hresetn");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS after hresetn");
        read_register(STATUS, status);
        if (status[BUSY] !== 1'b0 || status[CORE_READY] !== 1'b1 || status[CORE_ACTIVE] !== 1'b1)
            fail($sformatf("STATUS %08h after hresetn in mid-frame, expected busy 0, core ready 1, active 1",
                           status));

        // refused until the clk side ends its frame, whose end raises no interrupt
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE during the frame");
        rounds = 0;
        limit = clk_count + 60000 * longint'(tile_level.size());
        while (status[CORE_ACTIVE] === 1'b1 && clk_count < limit) begin
            write_expect(weight_address(0, 3, 1), WORD, 32'hdead_beef, 1'b1, "weight write after hresetn");
            read_expect(weight_address(2, 7, 0), WORD, 1'b1, 32'h0, 32'h0, "weight read after hresetn");
            write_expect(FRAME, WORD, 32'h0007_0009, 1'b1, "FRAME write after hresetn");
            write_expect(START, WORD, 32'h1, 1'b1, "START after hresetn");
            rounds++;
            repeat (400)
                @(posedge hclk);
            read_register(STATUS, status);
        end
        if (status[CORE_ACTIVE] !== 1'b0)
            fail("core active did not fall after the frame");
        if (rounds < 2)
            fail($sformatf("only %0d rounds of refused writes before the frame ended", rounds));
        check_frame_complete("frame across hresetn");
        repeat (8)
            @(posedge hclk);
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS after the frame across hresetn");
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high after the frame across hresetn");
        read_expect(FRAME, WORD, 1'b0, FRAME_RESET, 32'hffff_ffff, "FRAME after the refused writes");

        // the slave takes settings and START again, here for empty frames
        empty_frame(32'h0014_0000, "frame of width 0");
        empty_frame(32'h0000_0025, "frame of height 0");
    endtask

    // a FRAME write sampled on the slave's first edge out of reset, refused while core ready and core
    // active settle, and an ID read right behind it
    task automatic release_hresetn_with_frame_write(input string what);
        int unsigned tags [2];
        logic [31:0] results [2];
        logic errors_seen [2];
        u_ahb.submit(FRAME, 1'b1, WORD, 32'h0007_0009, tags[0]);
        u_ahb.submit(ID, 1'b0, WORD, 32'h0, tags[1]);
        #1.0;
        hresetn = 1'b1;
        for (int i = 0; i < 2; i++)
            u_ahb.collect(tags[i], results[i], errors_seen[i]);
        if (errors_seen[0] !== 1'b1)
            fail($sformatf("%s: FRAME write in the first hclk cycle after the reset answered OKAY", what));
        if (errors_seen[1] !== 1'b0 || results[1] !== ID_VALUE)
            fail($sformatf("%s: ID read right after the reset answered %s with %08h", what,
                           response(errors_seen[1]), results[1]));
    endtask

    // a frame with a FRAME field of 0 has no quads, no descriptor and no egress
    task automatic empty_frame(input logic [31:0] frame_value, input string what);
        begin_frame(1'b0);
        write_expect(FRAME, WORD, frame_value, 1'b0, {what, " FRAME"});
        read_expect(FRAME, WORD, 1'b0, frame_value, 32'hffff_ffff, {what, " FRAME"});
        write_expect(START, WORD, 32'h1, 1'b0, {what, " START"});
        wait_frame_end(1'b0, what);
        wait_cycles(100);
        if (u_dma.descriptor_count != 0 || u_egress.beat_count != 0)
            fail($sformatf("%s: %0d descriptors and %0d egress beats", what, u_dma.descriptor_count,
                           u_egress.beat_count));
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, {what, " STATUS"});
    endtask

    task automatic reset_tap_test();
        logic [STATUS_BITS-1:0] bist_status;
        logic [159:0] data_out;
        logic [3:0] captured;
        logic running;
        realtime first_start;
        longint cycles;

        power_on();

        // trst_n alone in the middle of an MBIST_STATUS scan, while a run goes on
        tap_ctrl(1'b1, running);
        first_start = u_jtag.update_time;
        wait_status(CORE_ACTIVE, 1'b1, 2000, "BIST start");
        wait_cycles(5000);
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        fork
            u_jtag.scan_dr(STATUS_BITS, 160'h0, data_out);
            begin
                repeat (40)
                    @(posedge tck);
                u_jtag.abort = 1'b1;
                pulse_trst_n();
            end
        join
        u_jtag.abort = 1'b0;
        tap_first_access("after trst_n in mid-scan");
        tap_read_status(bist_status);
        if (bist_status !== '0)
            fail($sformatf("MBIST_STATUS %031h right after trst_n, expected clear", bist_status));

        // the run goes on in clk, so MBIST_CTRL captures 1 and a start is ignored until the run ends
        tap_ctrl(1'b1, running);
        if (running !== 1'b1)
            fail("MBIST_CTRL captured 0 after trst_n while the run went on");
        wait_status(CORE_ACTIVE, 1'b0, 2 * BIST_LIMIT, "end of the run across trst_n");
        cycles = longint'(($realtime - first_start) / period_ns);
        if (cycles > BIST_RUN + BIST_MARGIN)
            fail($sformatf("the run across trst_n ended %0d clk cycles after its start, a later start was taken",
                           cycles));
        tap_read_status(bist_status);
        if (bist_status !== '0)
            fail($sformatf("MBIST_STATUS %031h after the run across trst_n ended, expected clear", bist_status));
        tap_ctrl(1'b0, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 after the run across trst_n ended");

        // a new start is taken once the run has ended, and a start during that run is ignored
        tap_ctrl(1'b1, running);
        first_start = u_jtag.update_time;
        wait_status(CORE_ACTIVE, 1'b1, 2000, "BIST start after trst_n");
        wait_cycles(5000);
        tap_ctrl(1'b1, running);
        if (running !== 1'b1)
            fail("MBIST_CTRL captured 0 while the run after trst_n went on");
        wait_status(CORE_ACTIVE, 1'b0, 2 * BIST_LIMIT, "end of the run after trst_n");
        cycles = longint'(($realtime - first_start) / period_ns);
        if (cycles > BIST_RUN + BIST_MARGIN)
            fail($sformatf("the run after trst_n ended %0d clk cycles after its start, a later start was taken",
                           cycles));
        wait_bist_done(bist_status, 1'b1);
        if (bist_status !== {{(STATUS_BITS - 1){1'b0}}, 1'b1})
            fail($sformatf("MBIST_STATUS %031h after the run that followed trst_n, expected done and every pass",
                           bist_status));
    endtask

    task automatic pulse_trst_n();
        @(negedge tck);
        #7.0;
        trst_n = 1'b0;
        repeat (3)
            @(posedge tck);
        if (jtag_tdo !== 1'b0)
            fail("jtag_tdo not 0 during trst_n");
        #13.0;
        trst_n = 1'b1;
    endtask

    // The first access starts in the first tck cycle after the release. Its three cycles with TMS low
    // cover the two-flop release of the TAP reset and leave an IEEE 1149.1 TAP in Run-Test/Idle either way.
    task automatic tap_first_access(input string what);
        logic [159:0] data_out;
        u_jtag.idle(3);
        u_jtag.scan_dr(64, {96'h0, 32'h0, 32'hc3a5_5a3c}, data_out);
        if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== 32'hc3a5_5a3c)
            fail($sformatf("%s: IDCODE register read %016h without an IR scan", what, data_out[63:0]));
    endtask

    task automatic ahb_test();
        logic [31:0] status;
        logic [63:0] word;
        int unsigned tags [3];
        logic [31:0] results [3];
        logic errors_seen [3];

        load_case();
        power_on();

        // reset values
        read_expect(ID, WORD, 1'b0, ID_VALUE, 32'hffff_ffff, "ID");
        read_lanes();
        read_expect(FRAME, WORD, 1'b0, FRAME_RESET, 32'hffff_ffff, "FRAME reset value");
        read_expect(START, WORD, 1'b0, 32'h0, 32'hffff_ffff, "START reads 0");
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h0, 32'h3, "IRQ_ENABLE reset value");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS reset value");
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS when idle");

        // read-only registers
        write_expect(ID, WORD, 32'h0, 1'b1, "write to ID");
        write_expect(CONFIG, WORD, 32'h0, 1'b1, "write to CONFIG");
        write_expect(STATUS, WORD, 32'h1f, 1'b1, "write to STATUS");
        read_expect(ID, WORD, 1'b0, ID_VALUE, 32'hffff_ffff, "ID after write");
        read_expect(CONFIG, WORD, 1'b0, 32'(lanes), 32'hffff_ffff, "CONFIG after write");
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after write");

        // read-write registers
        write_expect(FRAME, WORD, 32'h0012_0034, 1'b0, "FRAME");
        read_expect(FRAME, WORD, 1'b0, 32'h0012_0034, 32'hffff_ffff, "FRAME read back");
        write_expect(FRAME, WORD, 32'hff7f_ff81, 1'b0, "FRAME with other bits set");
        read_expect(FRAME, WORD, 1'b0, 32'h007f_0081, 32'h00ff_00ff, "FRAME fields");
        write_expect(IRQ_ENABLE, WORD, 32'h2, 1'b0, "IRQ_ENABLE");
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h2, 32'h3, "IRQ_ENABLE read back");
        write_expect(IRQ_ENABLE, WORD, 32'h0, 1'b0, "IRQ_ENABLE");
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h0, 32'h3, "IRQ_ENABLE cleared");
        write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, "IRQ_STATUS with nothing pending");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS stays clear");

        // sizes and alignment of registers
        read_expect(ID, BYTE, 1'b1, 32'h0, 32'h0, "byte read of ID");
        read_expect(ID, HALF, 1'b1, 32'h0, 32'h0, "halfword read of ID");
        read_expect(16'h0002, HALF, 1'b1, 32'h0, 32'h0, "halfword read inside ID");
        read_expect(16'h0009, BYTE, 1'b1, 32'h0, 32'h0, "byte read inside FRAME");
        write_expect(FRAME, BYTE, 32'h0000_0007, 1'b1, "byte write to FRAME");
        write_expect(16'h000a, HALF, 32'h0007_0000, 1'b1, "halfword write inside FRAME");
        write_expect(FRAME, 3'd3, 32'h0007_0007, 1'b1, "doubleword write to FRAME");
        read_expect(FRAME, WORD, 1'b0, 32'h007f_0081, 32'h00ff_00ff, "FRAME after refused writes");

        // unmapped space
        check_unmapped(16'h001c);
        check_unmapped(16'h0020);
        check_unmapped(16'h0ffc);
        check_unmapped(16'h1000);
        check_unmapped(16'h3ffc);
        check_unmapped(16'h8000);
        check_unmapped(16'hfffc);

        // START with bit 0 clear does nothing
        write_expect(START, WORD, 32'hffff_fffe, 1'b0, "START with bit 0 clear");
        wait_cycles(50);
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after START with bit 0 clear");
        if (u_dma.descriptor_count != 0)
            fail("descriptor sent after a START write with bit 0 clear");

        // weight memory with every size
        load_weight_sample();
        write_expect(weight_address(2, 500, 0), WORD, 32'h1122_3344, 1'b0, "weight word");
        write_expect(weight_address(2, 500, 1), WORD, 32'h5566_7788, 1'b0, "weight word");
        write_expect(weight_address(2, 500, 0) + 1, BYTE, 32'h0000_aa00, 1'b0, "weight byte");
        write_expect(weight_address(2, 500, 1) + 2, HALF, 32'hbbcc_0000, 1'b0, "weight halfword");
        write_expect(weight_address(2, 500, 1) + 0, BYTE, 32'h0000_00dd, 1'b0, "weight byte");
        read_expect(weight_address(2, 500, 0), WORD, 1'b0, 32'h1122_aa44, 32'hffff_ffff, "weight word read");
        read_expect(weight_address(2, 500, 1), WORD, 1'b0, 32'hbbcc_77dd, 32'hffff_ffff, "weight word read");
        read_expect(weight_address(2, 500, 0) + 3, BYTE, 1'b0, 32'h1100_0000, 32'hff00_0000, "weight byte read");
        read_expect(weight_address(2, 500, 1) + 1, BYTE, 1'b0, 32'h0000_7700, 32'h0000_ff00, "weight byte read");
        read_expect(weight_address(2, 500, 0) + 2, HALF, 1'b0, 32'h1122_0000, 32'hffff_0000,
                    "weight halfword read");
        read_expect(weight_address(2, 500, 1), HALF, 1'b0, 32'h0000_77dd, 32'h0000_ffff, "weight halfword read");
        write_expect(weight_address(2, 500, 0) + 1, HALF, 32'h0099_9900, 1'b1, "misaligned weight halfword");
        write_expect(weight_address(2, 500, 0) + 2, WORD, 32'h9999_9999, 1'b1, "misaligned weight word");
        write_expect(weight_address(2, 500, 0), 3'd3, 32'h9999_9999, 1'b1, "doubleword weight write");
        read_expect(weight_address(2, 500, 0), WORD, 1'b0, 32'h1122_aa44, 32'hffff_ffff,
                    "weight word after refused writes");
        for (int macro = 0; macro < 4; macro++)
            for (int word_index = 0; word_index < 288; word_index += 41) begin
                weight_read(macro, word_index, word);
                if (word !== weights[512 * macro + word_index])
                    fail($sformatf("weight word %0d of macro %0d read %016h, written %016h", word_index, macro,
                                   word, weights[512 * macro + word_index]));
            end

        // Weight and FRAME writes right behind START are refused. Only some weights are loaded, so the
        // frame's packets are checked for their framing alone.
        set_frame();
        begin_frame(1'b1);
        u_egress.check_data = 1'b0;
        u_ahb.submit(START, 1'b1, WORD, 32'h1, tags[0]);
        u_ahb.submit(weight_address(0, 5, 0), 1'b1, WORD, ~weights[5][31:0], tags[1]);
        u_ahb.submit(FRAME, 1'b1, WORD, 32'h0003_0003, tags[2]);
        for (int i = 0; i < 3; i++)
            u_ahb.collect(tags[i], results[i], errors_seen[i]);
        if (errors_seen[0] !== 1'b0)
            fail("START answered ERROR");
        if (errors_seen[1] !== 1'b1)
            fail("weight write right after START answered OKAY");
        if (errors_seen[2] !== 1'b1)
            fail("FRAME write right after START answered OKAY");
        read_expect(FRAME, WORD, 1'b0, {8'h0, 8'(frame_height), 8'h0, 8'(frame_width)}, 32'hffff_ffff,
                    "FRAME after the refused write");
        read_register(STATUS, status);
        if (status[BUSY] !== 1'b1)
            fail($sformatf("STATUS %08h during the frame, busy expected", status));
        write_expect(START, WORD, 32'h1, 1'b1, "START while busy");
        read_expect(weight_address(3, 1, 0), WORD, 1'b1, 32'h0, 32'h0, "weight read while busy");
        write_expect(IRQ_ENABLE, WORD, 32'h2, 1'b0, "IRQ_ENABLE while busy");
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h2, 32'h3, "IRQ_ENABLE while busy");
        wait_status(CORE_ACTIVE, 1'b1, 2000, "core active during the frame");

        // frame done with its interrupt masked, then unmasked, then cleared
        wait_status(BUSY, 1'b0, 60000 * longint'(tile_level.size()), "frame end");
        check_frame_complete("frame after the refused writes");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h1, 32'h3, "IRQ_STATUS after the frame");
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after the frame");
        repeat (3)
            @(posedge hclk);
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high with frame done masked");
        write_expect(IRQ_ENABLE, WORD, 32'h1, 1'b0, "IRQ_ENABLE");
        repeat (3)
            @(posedge hclk);
        if (ahb_irq !== 1'b1)
            fail("ahb_irq low with frame done pending and enabled");
        write_expect(IRQ_STATUS, WORD, 32'h2, 1'b0, "IRQ_STATUS clear of the other bit");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h1, 32'h3, "IRQ_STATUS keeps frame done");
        write_expect(IRQ_STATUS, WORD, 32'h1, 1'b0, "IRQ_STATUS clear");
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, "IRQ_STATUS cleared");
        repeat (3)
            @(posedge hclk);
        if (ahb_irq !== 1'b0)
            fail("ahb_irq high after IRQ_STATUS was cleared");
        weight_read(0, 5, word);
        if (word !== weights[5])
            fail($sformatf("weight word 5 of macro 0 is %016h after a refused write, expected %016h", word,
                           weights[5]));

        strip_frame();
    endtask

    // The strip frame is three quads wide and one tile row high, so each quad ends with P4 and P3 tiles
    // below the frame that the walk skips before it moves on. The run ends once the first descriptor of
    // the second quad has been checked.
    task automatic strip_frame();
        int next_quad;
        longint limit;

        expect_walk(72, 8);
        next_quad = last_tile_of(0) + 1;

        begin_frame(1'b1);
        u_egress.check_data = 1'b0;
        set_frame();
        write_expect(START, WORD, 32'h1, 1'b0, "strip START");
        limit = clk_count + tile_cycles() * longint'(next_quad + 2);
        while (u_dma.descriptor_count <= next_quad && clk_count < limit)
            @(posedge clk);
        if (u_dma.descriptor_count <= next_quad)
            fail($sformatf("strip: %0d descriptors taken, expected at least %0d", u_dma.descriptor_count,
                           next_quad + 1));
        $display("note: strip of %0d quads, %0d of %0d descriptors and %0d packets checked", quad_count,
                 u_dma.descriptor_count, tile_level.size(), u_egress.packet_count);
    endtask

    // descriptors and the framing of every packet, in walk order, for a frame that no case file holds
    task automatic expect_walk(input int width, input int height);
        int beat;
        frame_width = width;
        frame_height = height;
        build_walk();
        for (int tile = 0; tile < tile_level.size(); tile++)
            u_dma.expected[tile] = tile_descriptor(tile);
        u_dma.expected_count = tile_level.size();
        for (int level = 0; level < 3; level++) begin
            u_dma.frame_width[level] = level_width[level];
            u_dma.frame_height[level] = level_height[level];
        end
        beat = 0;
        for (int tile = 0; tile < tile_level.size(); tile++)
            for (int i = 0; i < tile_beats(tile); i++) begin
                u_egress.expected[beat] = {1'b0, i == tile_beats(tile) - 1, 2'(tile_level[tile]), 64'h0};
                beat++;
            end
        u_egress.expected_count = beat;
        descriptor_total = tile_level.size();
        beat_total = beat;
    endtask

    task automatic check_unmapped(input logic [15:0] address);
        read_expect(address, WORD, 1'b1, 32'h0, 32'h0, "read of unmapped address");
        write_expect(address, WORD, 32'h1, 1'b1, "write to unmapped address");
    endtask

    function automatic string macro_name(input int index);
        case (index)
            0: return "u_ts3.lat";
            1: return "u_ts3.conv";
            2: return "u_ts4.lat";
            3: return "u_ts4.conv";
            4: return "u_ts5.lat";
            5: return "u_ts5.conv";
            6: return "u_wt0";
            7: return "u_wt1";
            8: return "u_wt2";
            9: return "u_wt3";
            10: return "u_ob0";
            default: return "u_ob1";
        endcase
    endfunction

    // first read of March C- that meets a cell stuck at value
    function automatic int march_first_fail(input int address, input int bit_index, input int value);
        int elements [6];
        for (int pass = 0; pass < 4; pass++) begin
            logic checkerboard;
            checkerboard = pass % 2;
            // element codes: bit 2 descending, bit 1 read first, bit 0 the value read (then the inverse written)
            elements = '{0, 2, 3, 6, 7, 2};
            for (int e = 0; e < 6; e++)
                for (int step = 0; step < 512; step++) begin
                    int a;
                    logic polarity;
                    logic expected_bit;
                    a = elements[e][2] ? 511 - step : step;
                    polarity = elements[e][0];
                    expected_bit = (checkerboard && (a % 2 == bit_index % 2)) ^ polarity;
                    if ((e == 0) || !elements[e][1])
                        continue;
                    if (a == address && expected_bit != value[0])
                        return a;
                end
        end
        return -1;
    endfunction

    task automatic bist_expected(output logic [STATUS_BITS-1:0] expected);
        string pattern;
        int address;
        int bit_index;
        int value;
        int found;
        expected = '0;
        expected[0] = 1'b1;
        pattern = "";
        address = 0;
        bit_index = 0;
        value = 0;
        found = 0;
        if (!$value$plusargs("fault_macro=%s", pattern))
            return;
        void'($value$plusargs("fault_addr=%d", address));
        void'($value$plusargs("fault_bit=%d", bit_index));
        void'($value$plusargs("fault_value=%d", value));
        for (int i = 0; i < 12; i++)
            if (pattern.len() > 0 && sram_model_pkg::contains({"dut.", macro_name(i), ".u_macro"}, pattern)) begin
                int first;
                first = march_first_fail(address, bit_index, value);
                expected[1 + 10 * i] = 1'b1;
                expected[10 * i + 2 +: 9] = 9'(first);
                found++;
                $display("note: macro %0d (%s) expected to fail first at word %0d", i, macro_name(i), first);
            end
        if (found == 0)
            fail($sformatf("fault_macro=%s names no macro", pattern));
    endtask

    // a run from its Update-DR to the fall of core active seen on the bus
    task automatic bist_run(output longint cycles);
        logic running;
        logic [31:0] status;
        longint limit;
        realtime start;
        realtime finish;
        tap_ctrl(1'b1, running);
        start = u_jtag.update_time;
        wait_status(CORE_ACTIVE, 1'b1, 2000, "BIST start");
        write_expect(START, WORD, 32'h1, 1'b1, "START during BIST");
        read_expect(weight_address(3, 0, 0), WORD, 1'b1, 32'h0, 32'h0, "weight read during BIST");
        limit = clk_count + 2 * BIST_LIMIT;
        read_register(STATUS, status);
        while (status[CORE_ACTIVE] && clk_count < limit)
            read_register(STATUS, status);
        finish = $realtime;
        cycles = longint'((finish - start) / period_ns + 0.999);
        if (status[CORE_ACTIVE])
            fail("BIST did not end");
    endtask

    task automatic wait_bist_done(output logic [STATUS_BITS-1:0] bist_status, input logic must_be_clear);
        longint limit;
        logic [3:0] captured;
        limit = clk_count + 2 * BIST_LIMIT;
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        tap_poll_status(bist_status);
        while (!bist_status[0] && clk_count < limit) begin
            if (must_be_clear && bist_status !== '0)
                fail($sformatf("MBIST_STATUS %031h before the run was done, expected clear", bist_status));
            tap_poll_status(bist_status);
        end
        if (!bist_status[0])
            fail("MBIST_STATUS done never set");
    endtask

    task automatic mbist_pass_test();
        logic [159:0] data_out;
        logic [STATUS_BITS-1:0] bist_status;
        logic [3:0] captured;
        logic running;
        longint cycles;

        power_on();

        // IDCODE selected by reset, its length, Capture-IR, BYPASS
        u_jtag.scan_dr(64, {96'h0, 32'h0, 32'h6b1d_e2f4}, data_out);
        if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== 32'h6b1d_e2f4)
            fail($sformatf("IDCODE after reset read %016h", data_out[63:0]));
        tap_read_idcode("IDCODE instruction");
        check_bypass(IR_BYPASS);
        check_bypass(4'h0);
        check_bypass(4'h3);
        check_bypass(4'ha);

        // scans through Pause, scans with no Shift, and the reset by TMS
        u_jtag.scan_paused(1'b1, 4, 2, {156'h0, IR_IDCODE}, data_out);
        if (data_out[3:0] !== 4'b0001)
            fail($sformatf("paused IR scan captured %04b", data_out[3:0]));
        u_jtag.scan_paused(1'b0, 64, 13, {96'h0, 32'h0, 32'h9a3c_5e71}, data_out);
        if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== 32'h9a3c_5e71)
            fail($sformatf("paused IDCODE scan read %016h", data_out[63:0]));
        u_jtag.scan_ir(IR_BYPASS, captured);
        u_jtag.scan_empty(1'b1);
        u_jtag.scan_empty(1'b0);
        u_jtag.scan_dr(32, 160'h0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE)
            fail($sformatf("IR scan with no Shift left %08h in the data register, IDCODE expected", data_out[31:0]));
        u_jtag.scan_ir(IR_BYPASS, captured);
        u_jtag.reset_by_tms();
        u_jtag.scan_dr(32, 160'h0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE)
            fail($sformatf("reset by TMS left %08h in the data register, IDCODE expected", data_out[31:0]));

        tap_read_status(bist_status);
        if (bist_status !== '0)
            fail($sformatf("MBIST_STATUS %031h before any run", bist_status));
        u_jtag.scan_dr(130, {151'h0, 9'h15b}, data_out);
        if (data_out[120:0] !== '0 || data_out[129:121] !== 9'h15b)
            fail($sformatf("MBIST_STATUS is not 121 bits long: %033h", data_out[129:0]));
        tap_ctrl(1'b0, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 with no run requested");

        bist_run(cycles);
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles > BIST_LIMIT)
            fail($sformatf("BIST took %0d clk cycles, limit %0d", cycles, BIST_LIMIT));

        // the power window is the run less an eighth at either end, while every macro is accessed
        $display("FIGURE bist_from_ns %0.0f", u_jtag.update_time + real'(cycles) * period_ns / 8.0);
        $display("FIGURE bist_to_ns %0.0f", u_jtag.update_time + real'(cycles) * period_ns * 7.0 / 8.0);
        wait_bist_done(bist_status, 1'b1);
        if (bist_status !== {{(STATUS_BITS - 1){1'b0}}, 1'b1})
            fail($sformatf("MBIST_STATUS %031h, expected done with every macro passing", bist_status));
        tap_ctrl(1'b0, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 after the run was done");
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after BIST");

        test_mode_resets();
    endtask

    // in test_mode each reset pin reaches its flip-flops directly
    task automatic test_mode_resets();
        logic [159:0] data_out;
        logic [3:0] captured;

        test_mode = 1'b1;
        u_jtag.scan_ir(IR_BYPASS, captured);
        pulse_trst_n();
        u_jtag.idle(3);
        u_jtag.scan_dr(32, 160'h0, data_out);
        if (data_out[31:0] !== IDCODE_VALUE)
            fail($sformatf("trst_n in test_mode left %08h in the data register, IDCODE expected", data_out[31:0]));

        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE in test_mode");
        @(posedge hclk);
        #3.0;
        hresetn = 1'b0;
        repeat (4)
            @(posedge hclk);
        #3.0;
        hresetn = 1'b1;
        repeat (3)
            @(posedge hclk);
        read_expect(IRQ_ENABLE, WORD, 1'b0, 32'h0, 32'h3, "IRQ_ENABLE after hresetn in test_mode");

        @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b0;
        wait_status(CORE_READY, 1'b0, 200, "core ready during rst_n in test_mode");
        #(period_ns / 5.0);
        rst_n = 1'b1;
        wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n in test_mode");
        test_mode = 1'b0;
    endtask

    task automatic check_bypass(input logic [3:0] instruction);
        logic [159:0] data_out;
        logic [3:0] captured;
        u_jtag.scan_ir(instruction, captured);
        if (captured !== 4'b0001)
            fail($sformatf("Capture-IR gave %04b", captured));
        u_jtag.scan_dr(16, 160'h0000_b4e1, data_out);
        if (data_out[15:0] !== {15'h34e1, 1'b0})
            fail($sformatf("instruction %h: bypass gave %04h for 0xb4e1", instruction, data_out[15:0]));
    endtask

    task automatic mbist_fail_test();
        logic [STATUS_BITS-1:0] expected;
        logic [STATUS_BITS-1:0] bist_status;
        logic [3:0] captured;
        logic running;
        longint cycles;
        longint limit;
        realtime third_start;
        int polls;

        power_on();
        bist_expected(expected);

        // the failing run
        bist_run(cycles);
        $display("FIGURE bist_cycles %0d", cycles);
        wait_bist_done(bist_status, 1'b1);
        if (bist_status !== expected)
            fail($sformatf("MBIST_STATUS %031h, expected %031h", bist_status, expected));

        // rst_n alone leaves the result
        @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b0;
        tap_poll_status(bist_status);
        if (bist_status !== expected)
            fail($sformatf("MBIST_STATUS %031h during rst_n, expected %031h", bist_status, expected));
        #1000.0;
        rst_n = 1'b1;
        tap_poll_status(bist_status);
        if (bist_status !== expected)
            fail($sformatf("MBIST_STATUS %031h after rst_n, expected %031h", bist_status, expected));
        wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");

        // a second run without trst_n: done stays 0 until its own result
        u_jtag.scan_ir(IR_MBIST_CTRL, captured);
        begin
            logic [159:0] data_out;
            u_jtag.scan_dr(1, 160'h1, data_out);
            u_jtag.scan_dr(1, 160'h0, data_out);
            if (data_out[0] !== 1'b1)
                fail("MBIST_CTRL captured 0 while the second run was going");
        end
        limit = clk_count + 2 * BIST_LIMIT;
        polls = 0;
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        tap_poll_status(bist_status);
        while (!bist_status[0] && clk_count < limit) begin
            if (bist_status !== '0)
                fail($sformatf("MBIST_STATUS %031h during the second run, expected clear", bist_status));
            polls++;
            tap_poll_status(bist_status);
        end
        if (polls < 2)
            fail($sformatf("second run: only %0d reads before done, the old result may have shown", polls));
        if (bist_status !== expected)
            fail($sformatf("MBIST_STATUS %031h after the second run, expected %031h", bist_status, expected));

        // a run cut by rst_n never shows done, also once it would have ended
        tap_ctrl(1'b1, running);
        third_start = u_jtag.update_time;
        wait_status(CORE_ACTIVE, 1'b1, 2000, "third BIST start");
        wait_cycles(3000);
        pulse_rst_n(20);
        wait_status(CORE_ACTIVE, 1'b0, 400, "BIST cut by rst_n");
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        while ($realtime < third_start + (BIST_RUN + BIST_MARGIN) * period_ns) begin
            tap_poll_status(bist_status);
            if (bist_status !== '0) begin
                fail($sformatf("MBIST_STATUS %031h after a run cut by rst_n, expected clear", bist_status));
                break;
            end
        end
    endtask

    // Every macro is faulty, so every collar reports its first failing address. The run is requested
    // while weight writes stream in, and it must start only once no write is in flight.
    task automatic mbist_fault_test();
        logic [STATUS_BITS-1:0] expected;
        logic [STATUS_BITS-1:0] bist_status;
        logic [31:0] unused;
        logic error;
        logic running;
        int unsigned tags [$];
        int unsigned tag;
        int refused;

        power_on();
        bist_expected(expected);
        for (int i = 0; i < 200; i++) begin
            u_ahb.submit(weight_address(i % 4, i / 8, (i / 4) % 2), 1'b1, WORD, 32'h3c5a_0000 + i, tag);
            tags.push_back(tag);
        end
        tap_ctrl(1'b1, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 before the start");
        refused = 0;
        foreach (tags[i]) begin
            u_ahb.collect(tags[i], unused, error);
            if (error)
                refused++;
        end
        $display("note: %0d of %0d weight writes around the BIST start refused", refused, tags.size());
        wait_status(CORE_ACTIVE, 1'b0, 2 * BIST_LIMIT, "BIST end");
        wait_bist_done(bist_status, 1'b1);
        if (bist_status !== expected)
            fail($sformatf("MBIST_STATUS %031h, expected %031h", bist_status, expected));
    endtask

    task automatic dma_stale_test();
        logic [31:0] status;
        longint limit;
        int stale_beats;

        load_case();
        power_on();
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, "IRQ_ENABLE");
        begin_frame(1'b1);
        u_egress.check_enable = 1'b0;
        set_frame();
        write_expect(START, WORD, 32'h1, 1'b0, "START");

        // rst_n half-way through the first window; the DMA keeps the rest of it
        limit = clk_count + 20000;
        while (!(u_dma.received.size() > 0 &&
                 u_dma.beat_index >= 2 * u_dma.received[0].width * u_dma.received[0].height) &&
               clk_count < limit)
            @(posedge clk);
        if (clk_count >= limit)
            fail("dma_stale: first window never half delivered");
        u_dma.keep_across_reset = 1'b1;
        #(period_ns / 3.0);
        rst_n = 1'b0;
        wait_cycles(20);
        #(period_ns / 5.0);
        rst_n = 1'b1;
        wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");
        read_register(STATUS, status);
        if (status[INGRESS_ERROR] !== 1'b0 || status[BUSY] !== 1'b0)
            fail($sformatf("STATUS %08h after rst_n, expected busy and ingress error clear", status));
        if (u_dma.pending.size() == 0)
            fail("dma_stale: no stale beats left in the DMA");
        stale_beats = u_dma.beat_index;
        write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, "IRQ_STATUS clear");
        wait_cycles(100);
        if (u_dma.beat_index != stale_beats)
            fail($sformatf("%0d beats taken after rst_n with no window outstanding",
                           u_dma.beat_index - stale_beats));

        // the stale beats are taken as the start of the next window
        begin_frame(1'b1);
        u_egress.check_enable = 1'b0;
        write_expect(START, WORD, 32'h1, 1'b0, "START after rst_n");
        wait_status(INGRESS_ERROR, 1'b1, 20000, "ingress error after stale beats");
    endtask

    // hclk edges that end the address phase and the data phase of a transfer
    task automatic wait_address_phase_end(input int unsigned tag);
        do
            @(negedge hclk);
        while (!(u_ahb.address_valid && u_ahb.address_tag == tag && ahb_hready === 1'b1));
        @(posedge hclk);
    endtask

    task automatic wait_data_phase_end(input int unsigned tag);
        do
            @(negedge hclk);
        while (!(u_ahb.data_valid && u_ahb.data_tag == tag && ahb_hreadyout === 1'b1));
        @(posedge hclk);
    endtask

    // hresetn right after an accepted START may leave no frame or the 4 x 3 frame that was started, never one
    // of the reset FRAME value. The reset comes 5 ns and 2 ns after the edge that ends START's data phase, and
    // 1 ns after the first clk edge that follows it, when the request can sit in the first synchronizer flop.
    task automatic reset_start_test();
        logic passed;

        load_case();
        power_on();
        reset_after_start(5.0, "hresetn 5 ns after START", passed);
        if (passed)
            reset_after_start(2.0, "hresetn 2 ns after START", passed);
        if (passed)
            reset_after_start(-1.0, "hresetn 1 ns after the first clk edge after START", passed);
    endtask

    task automatic reset_after_start(input realtime delay, input string what, output logic passed);
        logic [31:0] status;
        logic [31:0] unused;
        logic error;
        int unsigned tag;
        int errors_before;
        int dma_errors;
        longint limit;

        errors_before = errors_so_far();
        dma_errors = u_dma.errors;
        expect_walk(4, 3);
        begin_frame(1'b1);
        u_egress.check_data = 1'b0;
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, {what, ": IRQ_ENABLE"});
        write_expect(FRAME, WORD, 32'h0003_0004, 1'b0, {what, ": FRAME"});
        u_ahb.submit(START, 1'b1, WORD, 32'h1, tag);
        wait_data_phase_end(tag);
        if (delay < 0.0) begin
            @(posedge clk);
            #1.0;
        end else begin
            #(delay);
        end
        hresetn = 1'b0;
        $display("note: %s at %0.1f ns", what, $realtime);
        u_ahb.collect(tag, unused, error);
        if (error !== 1'b0)
            fail($sformatf("%s: START answered ERROR", what));
        #60.0;
        hresetn = 1'b1;

        // A frame of another size fails at its first descriptor, which ends the loop at once.
        limit = clk_count + 100000;
        read_register(STATUS, status);
        while (status[CORE_ACTIVE] === 1'b1 && u_dma.errors == dma_errors && clk_count < limit) begin
            wait_cycles(500);
            read_register(STATUS, status);
        end
        if (u_dma.errors != dma_errors) begin
            fail($sformatf("%s: the clk side started a frame other than 4 x 3, first descriptor level %0d at (%0d, %0d), %0d x %0d",
                           what, u_dma.received[0].level, u_dma.received[0].x, u_dma.received[0].y,
                           u_dma.received[0].width, u_dma.received[0].height));
            passed = 1'b0;
            return;
        end
        if (status[CORE_ACTIVE] !== 1'b0) begin
            fail($sformatf("%s: core active still set 100000 clk cycles later", what));
            passed = 1'b0;
            return;
        end
        wait_cycles(200);
        if (u_dma.descriptor_count == 0 && u_egress.beat_count == 0)
            $display("note: %s: no frame", what);
        else if (u_dma.descriptor_count != descriptor_total || u_egress.beat_count != beat_total ||
                 u_egress.packet_count != tile_level.size())
            fail($sformatf("%s: %0d descriptors and %0d beats in %0d packets, expected none or %0d, %0d and %0d",
                           what, u_dma.descriptor_count, u_egress.beat_count, u_egress.packet_count, descriptor_total,
                           beat_total, tile_level.size()));
        else
            $display("note: %s: the 4 x 3 frame ran", what);

        // the frame's end raises nothing, and the slave then takes settings and START
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h0, 32'h3, {what, ": IRQ_STATUS"});
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, {what, ": STATUS"});
        write_expect(IRQ_ENABLE, WORD, 32'h3, 1'b0, {what, ": IRQ_ENABLE"});
        empty_frame(32'h0000_0000, {what, ": empty frame after it"});
        passed = errors_so_far() == errors_before;
    endtask

    // rst_n while a weight read is in flight must end it with ERROR, or with OKAY and the word's data, at
    // every reset time of the sweep. The sweep runs for the low half of a word in u_wt0 and again for the
    // high half of a word in u_wt2, whose macro and half selects differ from their reset values, so that a
    // read data register loaded from the selects after the reset returns another word.
    task automatic reset_read_test();
        logic [31:0] words [2][2];
        logic [15:0] addresses [2];
        string       names [2];
        logic [31:0] expected;
        logic [31:0] data;
        logic error;
        int unsigned tag;
        int refused;
        int answered;
        logic wrong;
        realtime delay;
        realtime hold;

        power_on();
        words[0][0] = 32'hc02d_5058;
        words[0][1] = 32'h3fd2_afa7;
        words[1][0] = 32'h96e1_5a0f;
        words[1][1] = 32'h6b3c_e294;
        addresses[0] = weight_address(0, 69, 0);
        addresses[1] = weight_address(2, 69, 0);
        names[0] = "word 69 of u_wt0";
        names[1] = "word 69 of u_wt2";
        for (int target = 0; target < 2; target++) begin
            write_expect(addresses[target], WORD, words[target][0], 1'b0, {names[target], ", bits 31:0"});
            write_expect(addresses[target] + 16'h4, WORD, words[target][1], 1'b0, {names[target], ", bits 63:32"});
        end
        read_expect(addresses[0], WORD, 1'b0, words[0][0], 32'hffff_ffff, names[0]);
        read_expect(addresses[1] + 16'h4, WORD, 1'b0, words[1][1], 32'hffff_ffff, names[1]);

        // 70 to 130 ns after the edge that takes the address, held for 60 to 80 ns
        for (int target = 0; target < 2; target++) begin
            logic [15:0] address;
            address = addresses[target] + 16'(target << 2);
            expected = words[target][target];
            refused = 0;
            answered = 0;
            wrong = 1'b0;
            for (int step = 0; step <= 120; step++) begin
                delay = 70.0 + 0.5 * step;
                hold = 60.0 + 10.0 * (step % 3);
                u_ahb.submit(address, 1'b0, WORD, 32'h0, tag);
                wait_address_phase_end(tag);
                #(delay);
                rst_n = 1'b0;
                #(hold);
                rst_n = 1'b1;
                u_ahb.collect(tag, data, error);
                if (error) begin
                    refused++;
                end else if (data !== expected) begin
                    fail($sformatf("read of %04h with rst_n %0.1f ns after its address phase answered OKAY with %08h, expected %08h or ERROR",
                                   address, delay, data, expected));
                    wrong = 1'b1;
                    wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");
                    break;
                end else begin
                    answered++;
                end
                wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");
            end
            $display("note: reset_read: %s: %0d reads ended with ERROR and %0d with the word", names[target], refused,
                     answered);
            if (refused == 0)
                fail($sformatf("reset_read: rst_n never caught a read of %s in flight", names[target]));
            if (answered == 0 && !wrong)
                fail($sformatf("reset_read: no read of %s ended with OKAY across rst_n", names[target]));
        end
        for (int target = 0; target < 2; target++) begin
            read_expect(addresses[target], WORD, 1'b0, words[target][0], 32'hffff_ffff,
                        {names[target], " after the resets"});
            read_expect(addresses[target] + 16'h4, WORD, 1'b0, words[target][1], 32'hffff_ffff,
                        {names[target], " after the resets"});
        end
    endtask

    // rst_n half a clk period after a weight write reaches a macro, and half a period after the macro has
    // taken it. The macro model checks that its inputs change only at clk edges. A cut write must land whole
    // or not at all, and every other word must keep its contents.
    task automatic reset_write_test();
        int words [6];
        logic [63:0] contents [4][6];
        logic [31:0] previous;
        logic [31:0] next;
        logic [31:0] value;
        logic [31:0] unused;
        logic [63:0] word;
        logic error;
        logic after_write;
        int unsigned tag;
        int macro;
        int index;
        int half;
        int count;
        longint limit;

        words = '{0, 1, 69, 255, 291, 511};
        power_on();
        for (int m = 0; m < 4; m++)
            for (int i = 0; i < 6; i++) begin
                contents[m][i] = {8'h5a, 8'(m), 16'(words[i]), 8'ha5, 8'(m), ~16'(words[i])};
                write_expect(weight_address(m, words[i], 0), WORD, contents[m][i][31:0], 1'b0, "weight word");
                write_expect(weight_address(m, words[i], 1), WORD, contents[m][i][63:32], 1'b0, "weight word");
            end

        for (int cut = 0; cut < 8; cut++) begin
            macro = cut / 2;
            index = 2 + cut % 4;
            half = (cut / 2) % 2;
            after_write = cut % 2;
            previous = contents[macro][index][32 * half +: 32];
            next = ~previous;
            count = after_write ? sram_model_pkg::weight_writes : sram_model_pkg::weight_writes_presented;
            u_ahb.submit(weight_address(macro, words[index], half), 1'b1, WORD, next, tag);

            // the falling clk edge after the macro inputs change, or after the macro writes
            limit = clk_count + 1000;
            while ((after_write ? sram_model_pkg::weight_writes : sram_model_pkg::weight_writes_presented) == count &&
                   clk_count < limit)
                @(negedge clk);
            if (clk_count >= limit) begin
                fail($sformatf("reset_write: write %0d never reached u_wt%0d", cut, macro));
                return;
            end
            rst_n = 1'b0;
            #80.0;
            rst_n = 1'b1;
            u_ahb.collect(tag, unused, error);
            wait_status(CORE_READY, 1'b1, 200, "core ready after rst_n");
            read_register(weight_address(macro, words[index], half), value);
            if (value !== next && (!error || value !== previous))
                fail($sformatf("write of %08h to word %0d of u_wt%0d cut by rst_n %s the write (%s): reads %08h, was %08h",
                               next, words[index], macro, after_write ? "after" : "before", response(error), value,
                               previous));
            contents[macro][index][32 * half +: 32] = value;
        end

        for (int m = 0; m < 4; m++)
            for (int i = 0; i < 6; i++) begin
                weight_read(m, words[i], word);
                if (word !== contents[m][i])
                    fail($sformatf("word %0d of u_wt%0d reads %016h after the cut writes, expected %016h", words[i], m,
                                   word, contents[m][i]));
            end
    endtask

    // A FRAME field of 0 gives no quads, so done must come as soon as for a frame of 0 x 0 whatever the
    // other field holds. Two hclk cycles of slack cover the phases of the crossings, which differ between
    // frames.
    task automatic empty_width_test();
        logic [31:0] frames [4];
        int reference;
        int cycles;

        frames = '{32'h00ff_0000, 32'h0001_0000, 32'h0020_0000, 32'h0000_00ff};
        power_on();
        write_expect(IRQ_ENABLE, WORD, 32'h1, 1'b0, "IRQ_ENABLE");
        reference = 0;
        for (int i = 0; i < 3; i++) begin
            empty_frame_cycles(32'h0000_0000, cycles);
            reference = max_int(reference, cycles);
        end
        $display("note: a frame of 0 x 0 is done %0d hclk cycles after START", reference);
        foreach (frames[i]) begin
            empty_frame_cycles(frames[i], cycles);
            $display("note: FRAME %08h is done %0d hclk cycles after START", frames[i], cycles);
            if (cycles > reference + 2)
                fail($sformatf("FRAME %08h: done %0d hclk cycles after START, %0d for a frame of 0 x 0", frames[i],
                               cycles, reference));
        end
    endtask

    // hclk cycles from the end of START's data phase to ahb_irq
    task automatic empty_frame_cycles(input logic [31:0] frame_value, output int cycles);
        logic [31:0] unused;
        logic error;
        int unsigned tag;

        begin_frame(1'b0);
        write_expect(FRAME, WORD, frame_value, 1'b0, "empty FRAME");
        u_ahb.submit(START, 1'b1, WORD, 32'h1, tag);
        wait_data_phase_end(tag);
        cycles = 0;
        while (ahb_irq !== 1'b1 && cycles < 4000) begin
            @(negedge hclk);
            cycles++;
        end
        u_ahb.collect(tag, unused, error);
        if (error !== 1'b0)
            fail($sformatf("FRAME %08h: START answered ERROR", frame_value));
        if (ahb_irq !== 1'b1)
            fail($sformatf("FRAME %08h: no interrupt within %0d hclk cycles", frame_value, cycles));
        read_expect(IRQ_STATUS, WORD, 1'b0, 32'h1, 32'h3, "IRQ_STATUS after an empty frame");
        write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, "IRQ_STATUS clear");
        wait_cycles(100);
        if (u_dma.descriptor_count != 0 || u_egress.beat_count != 0)
            fail($sformatf("FRAME %08h: %0d descriptors and %0d egress beats", frame_value, u_dma.descriptor_count,
                           u_egress.beat_count));
        read_expect(STATUS, WORD, 1'b0, 32'h2, 32'h17, "STATUS after an empty frame");
    endtask

    // TCK stopped low in Run-Test/Idle right after the MBIST_CTRL Update-DR, before the TAP can see BIST busy,
    // for longer than a run. Once TCK runs again MBIST_CTRL must capture 0, and a new start must be taken,
    // with MBIST_STATUS clear until that run sets done.
    task automatic bist_tck_stop_test();
        logic [STATUS_BITS-1:0] bist_status;
        logic [159:0] data_out;
        logic [3:0] captured;
        logic running;
        logic cleared;
        longint stopped;
        longint limit;
        realtime second_start;
        int polls;

        power_on();
        u_jtag.scan_ir(IR_MBIST_CTRL, captured);
        u_jtag.scan_dr(1, 160'h1, data_out);
        if (data_out[0] !== 1'b0)
            fail("MBIST_CTRL captured 1 before the first run");
        tck_stopped = 1'b1;
        stopped = clk_count;

        // the run starts and ends in clk alone
        wait_status(CORE_ACTIVE, 1'b1, 2000, "BIST start with TCK stopped");
        wait_status(CORE_ACTIVE, 1'b0, 2 * BIST_LIMIT, "BIST end with TCK stopped");
        if (clk_count - stopped < 42000)
            wait_cycles(42000 - (clk_count - stopped));
        tck_stopped = 1'b0;
        $display("note: TCK restarted after %0d clk cycles", clk_count - stopped);

        // The TAP sees the end of the run only through its synchronizer once TCK runs, so the first scans
        // may still capture 1. The fourth must capture 0, and none after a 0 may capture 1.
        cleared = 1'b0;
        for (int i = 1; i <= 4; i++) begin
            u_jtag.scan_dr(1, 160'h0, data_out);
            $display("note: scan %0d of MBIST_CTRL after TCK restarted captured %b", i, data_out[0]);
            if (data_out[0] === 1'b0)
                cleared = 1'b1;
            else if (cleared)
                fail($sformatf("MBIST_CTRL captured 1 in scan %0d after TCK restarted, after a 0", i));
        end
        if (!cleared) begin
            fail("MBIST_CTRL captured 1 in all four scans after TCK restarted, with the run ended");
            return;
        end

        // the second run clears MBIST_STATUS at its start and sets done at its end
        u_jtag.scan_dr(1, 160'h1, data_out);
        second_start = u_jtag.update_time;
        if (data_out[0] !== 1'b0)
            fail("MBIST_CTRL captured 1 at the second start");
        wait_status(CORE_ACTIVE, 1'b1, 2000, "second BIST start");
        u_jtag.scan_dr(1, 160'h0, data_out);
        if (data_out[0] !== 1'b1)
            fail("MBIST_CTRL captured 0 while the second run went on");
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        limit = clk_count + 2 * BIST_LIMIT;
        polls = 0;
        tap_poll_status(bist_status);
        while (!bist_status[0] && clk_count < limit) begin
            if (bist_status !== '0) begin
                fail($sformatf("MBIST_STATUS %031h during the second run, expected clear", bist_status));
                return;
            end
            polls++;
            tap_poll_status(bist_status);
        end
        if (polls == 0)
            fail("MBIST_STATUS showed done at its first read after the second start");
        if (bist_status !== {{(STATUS_BITS - 1){1'b0}}, 1'b1})
            fail($sformatf("MBIST_STATUS %031h after the second run, expected done with every macro passing",
                           bist_status));
        if ($realtime - second_start < BIST_RUN * period_ns)
            fail($sformatf("done %0.0f clk cycles after the second start, sooner than a run",
                           ($realtime - second_start) / period_ns));
        tap_ctrl(1'b0, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 after the second run was done");
    endtask

    // rst_n once a BIST run has begun in clk but before the TAP has seen busy, first 7 clk cycles after the
    // Update-DR and then 3 clk cycles after the first BIST access. Each run must be dropped: core active reads
    // 0, START is taken, done stays 0 for longer than a run, and a later start runs to its end.
    task automatic bist_reset_test();
        logic [STATUS_BITS-1:0] bist_status;
        logic [3:0] captured;
        logic running;
        realtime started;
        int errors_before;

        power_on();
        write_expect(IRQ_ENABLE, WORD, 32'h1, 1'b0, "IRQ_ENABLE");
        errors_before = errors_so_far();
        bist_start_reset(1'b0, "rst_n 7 clk cycles after the Update-DR", started);
        if (errors_so_far() > errors_before)
            return;
        bist_start_reset(1'b1, "rst_n 3 clk cycles after the first BIST access", started);
        if (errors_so_far() > errors_before)
            return;

        // neither run comes back to set done
        u_jtag.scan_ir(IR_MBIST_STATUS, captured);
        while ($realtime < started + (BIST_RUN + BIST_MARGIN) * period_ns) begin
            tap_poll_status(bist_status);
            if (bist_status !== '0) begin
                fail($sformatf("MBIST_STATUS %031h after runs dropped by rst_n, expected clear", bist_status));
                return;
            end
        end

        tap_ctrl(1'b1, running);
        if (running !== 1'b0)
            fail("MBIST_CTRL captured 1 at the start after the dropped runs");
        wait_status(CORE_ACTIVE, 1'b1, 2000, "BIST start after the dropped runs");
        wait_bist_done(bist_status, 1'b1);
        if (bist_status !== {{(STATUS_BITS - 1){1'b0}}, 1'b1})
            fail($sformatf("MBIST_STATUS %031h after the run that followed the dropped ones, expected done and every pass",
                           bist_status));
    endtask

    task automatic bist_start_reset(input logic after_access, input string what, output realtime started);
        logic [159:0] data_out;
        logic [31:0] status;
        logic [31:0] unused;
        logic [3:0] captured;
        logic error;
        logic running;
        realtime update_before;
        longint limit;
        int accesses;
        int cycles;

        u_jtag.scan_ir(IR_MBIST_CTRL, captured);
        update_before = u_jtag.update_time;
        accesses = sram_model_pkg::bist_accesses;
        fork
            u_jtag.scan_dr(1, 160'h1, data_out);
            begin
                limit = clk_count + 2000;
                if (after_access) begin
                    while (sram_model_pkg::bist_accesses == accesses && clk_count < limit)
                        @(posedge clk);
                    repeat (2)
                        @(posedge clk);
                end else begin
                    while (u_jtag.update_time == update_before && clk_count < limit)
                        @(posedge clk);
                    repeat (6)
                        @(posedge clk);
                end
                #(period_ns / 3.0);
                rst_n = 1'b0;
                $display("note: %s at %0.1f ns, %0d BIST accesses before it", what, $realtime,
                         sram_model_pkg::bist_accesses - accesses);
                #80.0;
                rst_n = 1'b1;
            end
        join
        started = u_jtag.update_time;
        if (data_out[0] !== 1'b0)
            fail($sformatf("%s: MBIST_CTRL captured 1 before the start", what));

        // once core ready is back the run is gone, and an empty frame runs
        wait_status(CORE_READY, 1'b1, 200, {what, ": core ready"});
        read_register(STATUS, status);
        if (status[CORE_ACTIVE] !== 1'b0)
            fail($sformatf("%s: STATUS %08h once core ready was back, core active expected low", what, status));
        write_expect(FRAME, WORD, 32'h0000_0000, 1'b0, {what, ": FRAME"});
        u_ahb.access(START, 1'b1, WORD, 32'h1, unused, error);
        if (error) begin
            fail($sformatf("%s: START answered ERROR", what));
        end else begin
            cycles = 0;
            while (ahb_irq !== 1'b1 && cycles < 2000) begin
                @(negedge hclk);
                cycles++;
            end
            read_expect(IRQ_STATUS, WORD, 1'b0, 32'h1, 32'h3, {what, ": IRQ_STATUS after the empty frame"});
            write_expect(IRQ_STATUS, WORD, 32'h3, 1'b0, {what, ": IRQ_STATUS clear"});
        end
        tap_ctrl(1'b0, running);
        if (running !== 1'b0)
            fail($sformatf("%s: MBIST_CTRL captured 1 after the run was dropped", what));
    endtask

    function automatic int errors_so_far();
        return errors + u_dma.errors + u_egress.errors + u_jtag.errors + sram_model_pkg::complaints_seen;
    endfunction

    // about twice the cycles of each test, so that a hang ends early
    function automatic longint test_budget(input string name);
        case (name)
            "workload": return 1500000;
            "reset_tap", "mbist_fail", "mbist_fault", "bist_tck_stop", "bist_reset": return 200000;
            "mbist_pass", "dma_stale": return 100000;
            "reset_read", "reset_write", "empty_width": return 50000;
            default: return 400000;
        endcase
    endfunction

    task automatic run_test(input string name);
        case (name)
            "workload": workload_test();
            "stalls": stalls_test();
            "reset_core": reset_core_test();
            "reset_ahb": reset_ahb_test();
            "reset_tap": reset_tap_test();
            "ahb": ahb_test();
            "mbist_pass": mbist_pass_test();
            "mbist_fail": mbist_fail_test();
            "mbist_fault": mbist_fault_test();
            "dma_stale": dma_stale_test();
            "reset_start": reset_start_test();
            "reset_read": reset_read_test();
            "reset_write": reset_write_test();
            "empty_width": empty_width_test();
            "bist_tck_stop": bist_tck_stop_test();
            "bist_reset": bist_reset_test();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // models and flags back to their defaults before a further test of the same run
    task automatic bench_defaults();
        u_dma.check_enable = 1'b0;
        u_dma.keep_across_reset = 1'b0;
        u_dma.ready_stall_pct = 0;
        u_dma.valid_gap_pct = 0;
        u_dma.pause_window = -1;
        u_dma.hold_descriptor = -1;
        u_egress.check_enable = 1'b0;
        u_egress.check_data = 1'b1;
        u_egress.stall_pct = 0;
        u_egress.stop = 1'b0;
        u_jtag.abort = 1'b0;
        quiet = 1'b0;
        tck_stopped = 1'b0;
        test_mode = 1'b0;
    endtask

    initial begin
        string tests [$];
        int first;

        errors = 0;
        clk_count = 0;
        deadline_cycles = 0;
        resets_applied = 1'b0;
        quiet = 1'b0;
        lanes = 16;
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        tck_stopped = 1'b0;
        test_name = "workload";
        case_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));

        // a run may name several tests, separated by commas, and each starts from its own power-on
        first = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                tests.push_back(test_name.substr(first, i - 1));
                first = i + 1;
            end
        foreach (tests[i])
            deadline_cycles += test_budget(tests[i]);

        foreach (tests[i]) begin
            longint started;
            realtime started_time;
            int errors_before;
            started = clk_count;
            started_time = $realtime;
            errors_before = errors_so_far();
            if (i > 0)
                bench_defaults();
            run_test(tests[i]);
            wait_cycles(10);
            $display("note: %s ended after %0d clk cycles, %0.1f us", tests[i], clk_count - started,
                     ($realtime - started_time) / 1000.0);
            if (errors_so_far() > errors_before)
                $display("BENCH FAIL: %s: %0d errors", tests[i], errors_so_far() - errors_before);
            else
                $display("note: %s passed", tests[i]);
        end

        errors = errors_so_far();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
