module fpn #(
  parameter int LANES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,
  input  logic        trst_n,
  output logic        dma_valid,
  input  logic        dma_ready,
  output logic [1:0]  dma_level,
  output logic [7:0]  dma_x,
  output logic [7:0]  dma_y,
  output logic [3:0]  dma_width,
  output logic [3:0]  dma_height,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic hresetn_sync;
  logic trst_n_sync;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // the weight macros keep their contents through rst_n, so their inputs may change only on a clk edge
  logic weight_rst_n;

  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_weight_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(weight_rst_n)
  );

  reset_sync u_hclk_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hresetn_sync)
  );

  reset_sync u_tck_reset (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n_out(trst_n_sync)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // status towards the ahb clock
  logic core_alive;
  logic core_active;
  logic scheduler_idle;
  logic bist_busy;
  logic bist_done;

  // a start waiting behind a bist run counts as active, so the level never drops between the two
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      core_active <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      core_active <= ~scheduler_idle | bist_busy;
    end
  end

  // ahb slave
  logic        start_req;
  logic [7:0]  frame_width;
  logic [7:0]  frame_height;
  logic        wt_req;
  logic        wt_write;
  logic [11:0] wt_addr;
  logic [31:0] wt_wdata;
  logic [3:0]  wt_strb;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        ingress_error;

  ahb_slave #(
    .LANES(LANES)
  ) u_ahb_slave (
    .hclk(hclk),
    .hresetn_sync(hresetn_sync),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .start_req(start_req),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .wt_req(wt_req),
    .wt_write(wt_write),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_strb(wt_strb),
    .wt_ack(wt_ack),
    .wt_rdata(wt_rdata),
    .core_alive(core_alive),
    .core_active(core_active),
    .ingress_error(ingress_error)
  );

  // memory bist
  logic                host_busy;
  logic                bist_req;
  logic                bist_ack;
  fpn_pkg::bist_cmd_t  bist_cmd;
  fpn_pkg::bist_stat_t bist_stat [12];
  fpn_pkg::bist_stat_t bist_result [12];

  jtag_tap u_jtag_tap (
    .tck(tck),
    .trst_n_sync(trst_n_sync),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .bist_req(bist_req),
    .bist_ack(bist_ack),
    .bist_done(bist_done),
    .bist_result(bist_result)
  );

  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_req(bist_req),
    .core_idle(scheduler_idle & ~host_busy),
    .bist_ack(bist_ack),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat),
    .bist_result(bist_result)
  );

  // scheduler
  logic       frame_start;
  logic       window_start;
  logic       window_x_offset;
  logic       window_y_offset;
  logic       ingress_busy;
  logic       cmd_valid;
  logic       cmd_ready;
  logic [1:0] cmd_pass;
  logic [1:0] cmd_level;
  logic [6:0] cmd_first;
  logic [1:0] cmd_block;
  logic       operand_idle;
  logic       mac_busy;
  logic       merge_idle;
  logic       pass_start;
  logic [1:0] tile_level;
  logic [7:0] tile_x;
  logic [7:0] tile_y;
  logic [8:0] level_width;
  logic [8:0] level_height;
  logic       child_x;
  logic       child_y;
  logic       tile_begin;
  logic       tile_end;
  logic [3:0] tile_width;
  logic [3:0] tile_height;
  logic       bank_free;
  logic       fill_bank;
  logic       buffer_idle;

  tile_scheduler #(
    .LANES(LANES)
  ) u_tile_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_req(start_req),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .bist_busy(bist_busy),
    .idle(scheduler_idle),
    .frame_start(frame_start),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_level(dma_level),
    .dma_x(dma_x),
    .dma_y(dma_y),
    .dma_width(dma_width),
    .dma_height(dma_height),
    .window_start(window_start),
    .window_x_offset(window_x_offset),
    .window_y_offset(window_y_offset),
    .ingress_busy(ingress_busy),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_pass(cmd_pass),
    .cmd_level(cmd_level),
    .cmd_first(cmd_first),
    .cmd_block(cmd_block),
    .operand_idle(operand_idle),
    .mac_busy(mac_busy),
    .merge_idle(merge_idle),
    .pass_start(pass_start),
    .tile_level(tile_level),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .level_width(level_width),
    .level_height(level_height),
    .child_x(child_x),
    .child_y(child_y),
    .tile_begin(tile_begin),
    .tile_end(tile_end),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .bank_free(bank_free),
    .buffer_idle(buffer_idle)
  );

  // ingress
  logic [2:0]  ingress_write;
  logic [8:0]  ingress_addr;
  logic [63:0] ingress_data;
  logic [2:0]  ingress_grant;

  ingress_writer u_ingress_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_start(frame_start),
    .window_start(window_start),
    .window_level(dma_level),
    .window_x_offset(window_x_offset),
    .window_y_offset(window_y_offset),
    .window_width(dma_width),
    .window_height(dma_height),
    .busy(ingress_busy),
    .ingress_error(ingress_error),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .stack_write(ingress_write),
    .stack_addr(ingress_addr),
    .stack_data(ingress_data),
    .stack_grant(ingress_grant)
  );

  // tile stacks, one a level
  logic [2:0]       merge_write_stack;
  logic             merge_write_conv;
  logic             merge_buffer_write;
  logic [8:0]       merge_write_addr;
  logic [63:0]      merge_write_data;
  logic [63:0]      merge_write_mask;
  logic [2:0]       merge_read_stack;
  logic [8:0]       merge_read_addr;
  logic [2:0]       operand_read;
  logic             operand_conv;
  logic [8:0]       operand_addr;
  logic [3:0]       operand_tag;
  logic [2:0]       operand_grant;
  logic [2:0][63:0] lat_rdata;
  logic [2:0][63:0] conv_rdata;
  logic [2:0][3:0]  stack_tag;

  tile_stack u_ts3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_write(merge_write_stack[0]),
    .merge_write_conv(merge_write_conv),
    .merge_write_addr(merge_write_addr),
    .merge_write_data(merge_write_data),
    .merge_write_mask(merge_write_mask),
    .merge_read(merge_read_stack[0]),
    .merge_read_addr(merge_read_addr),
    .ingress_write(ingress_write[0]),
    .ingress_addr(ingress_addr),
    .ingress_data(ingress_data),
    .ingress_grant(ingress_grant[0]),
    .operand_read(operand_read[0]),
    .operand_conv(operand_conv),
    .operand_addr(operand_addr),
    .operand_tag(operand_tag),
    .operand_grant(operand_grant[0]),
    .lat_rdata(lat_rdata[0]),
    .conv_rdata(conv_rdata[0]),
    .read_tag(stack_tag[0]),
    .bist_cmd(bist_cmd),
    .lat_bist_stat(bist_stat[0]),
    .conv_bist_stat(bist_stat[1])
  );

  tile_stack u_ts4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_write(merge_write_stack[1]),
    .merge_write_conv(merge_write_conv),
    .merge_write_addr(merge_write_addr),
    .merge_write_data(merge_write_data),
    .merge_write_mask(merge_write_mask),
    .merge_read(merge_read_stack[1]),
    .merge_read_addr(merge_read_addr),
    .ingress_write(ingress_write[1]),
    .ingress_addr(ingress_addr),
    .ingress_data(ingress_data),
    .ingress_grant(ingress_grant[1]),
    .operand_read(operand_read[1]),
    .operand_conv(operand_conv),
    .operand_addr(operand_addr),
    .operand_tag(operand_tag),
    .operand_grant(operand_grant[1]),
    .lat_rdata(lat_rdata[1]),
    .conv_rdata(conv_rdata[1]),
    .read_tag(stack_tag[1]),
    .bist_cmd(bist_cmd),
    .lat_bist_stat(bist_stat[2]),
    .conv_bist_stat(bist_stat[3])
  );

  tile_stack u_ts5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_write(merge_write_stack[2]),
    .merge_write_conv(merge_write_conv),
    .merge_write_addr(merge_write_addr),
    .merge_write_data(merge_write_data),
    .merge_write_mask(merge_write_mask),
    .merge_read(merge_read_stack[2]),
    .merge_read_addr(merge_read_addr),
    .ingress_write(ingress_write[2]),
    .ingress_addr(ingress_addr),
    .ingress_data(ingress_data),
    .ingress_grant(ingress_grant[2]),
    .operand_read(operand_read[2]),
    .operand_conv(operand_conv),
    .operand_addr(operand_addr),
    .operand_tag(operand_tag),
    .operand_grant(operand_grant[2]),
    .lat_rdata(lat_rdata[2]),
    .conv_rdata(conv_rdata[2]),
    .read_tag(stack_tag[2]),
    .bist_cmd(bist_cmd),
    .lat_bist_stat(bist_stat[4]),
    .conv_bist_stat(bist_stat[5])
  );

  // operands and lanes
  logic                   stream_start;
  logic                   weight_primed;
  logic                   weight_pop;
  logic                   scale_request;
  logic [4:0]             scale_channel;
  logic [LANES-1:0][7:0]  act;
  logic                   act_valid;
  logic                   act_clear;
  logic                   act_last;
  logic [7:0]             weight;
  logic [LANES-1:0][23:0] acc;
  logic                   acc_done;
  logic [45:0]            scale_word;

  operand_stage #(
    .LANES(LANES)
  ) u_operand_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_pass(cmd_pass),
    .cmd_level(cmd_level),
    .cmd_first(cmd_first),
    .cmd_block(cmd_block),
    .idle(operand_idle),
    .stream_start(stream_start),
    .weight_primed(weight_primed),
    .weight_pop(weight_pop),
    .scale_request(scale_request),
    .scale_channel(scale_channel),
    .read_stack(operand_read),
    .read_conv(operand_conv),
    .read_addr(operand_addr),
    .read_tag(operand_tag),
    .read_grant(operand_grant),
    .lat_rdata(lat_rdata),
    .conv_rdata(conv_rdata),
    .stack_tag(stack_tag),
    .act(act),
    .act_valid(act_valid),
    .act_clear(act_clear),
    .act_last(act_last)
  );

  mac_array #(
    .LANES(LANES)
  ) u_mac_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .act(act),
    .act_valid(act_valid),
    .act_clear(act_clear),
    .act_last(act_last),
    .weight(weight),
    .acc(acc),
    .acc_done(acc_done),
    .busy(mac_busy)
  );

  // weights and scales
  logic [3:0]       weight_men;
  logic [3:0]       weight_wen;
  logic [3:0]       weight_ren;
  logic [3:0][8:0]  weight_addr;
  logic [63:0]      weight_din;
  logic [63:0]      weight_bm;
  logic [3:0][63:0] weight_rdata;

  weight_store u_weight_store (
    .clk(clk),
    .rst_n(weight_rst_n),
    .core_idle(scheduler_idle & ~bist_busy),
    .host_busy(host_busy),
    .stream_start(stream_start),
    .stream_level(cmd_level),
    .stream_pass(cmd_pass),
    .stream_block(cmd_block),
    .pop(weight_pop),
    .weight(weight),
    .primed(weight_primed),
    .scale_request(scale_request),
    .scale_channel(scale_channel),
    .scale_word(scale_word),
    .memory_men(weight_men),
    .memory_wen(weight_wen),
    .memory_ren(weight_ren),
    .memory_addr(weight_addr),
    .memory_din(weight_din),
    .memory_bm(weight_bm),
    .memory_rdata(weight_rdata),
    .wt_req(wt_req),
    .wt_write(wt_write),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_strb(wt_strb),
    .wt_ack(wt_ack),
    .wt_rdata(wt_rdata)
  );

  sram_sp_512x64 u_wt0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .men(weight_men[0]),
    .wen(weight_wen[0]),
    .ren(weight_ren[0]),
    .addr(weight_addr[0]),
    .din(weight_din),
    .bm(weight_bm),
    .rdata(weight_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[6])
  );

  sram_sp_512x64 u_wt1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .men(weight_men[1]),
    .wen(weight_wen[1]),
    .ren(weight_ren[1]),
    .addr(weight_addr[1]),
    .din(weight_din),
    .bm(weight_bm),
    .rdata(weight_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[7])
  );

  sram_sp_512x64 u_wt2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .men(weight_men[2]),
    .wen(weight_wen[2]),
    .ren(weight_ren[2]),
    .addr(weight_addr[2]),
    .din(weight_din),
    .bm(weight_bm),
    .rdata(weight_rdata[2]),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[8])
  );

  sram_sp_512x64 u_wt3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .men(weight_men[3]),
    .wen(weight_wen[3]),
    .ren(weight_ren[3]),
    .addr(weight_addr[3]),
    .din(weight_din),
    .bm(weight_bm),
    .rdata(weight_rdata[3]),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[9])
  );

  // merge
  merge_unit #(
    .LANES(LANES)
  ) u_merge_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .pass_start(pass_start),
    .pass(cmd_pass),
    .level(tile_level),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .level_width(level_width),
    .level_height(level_height),
    .child_x(child_x),
    .child_y(child_y),
    .bank(fill_bank),
    .acc(acc),
    .acc_done(acc_done),
    .scale_word(scale_word),
    .lat_rdata(lat_rdata),
    .read_stack(merge_read_stack),
    .read_addr(merge_read_addr),
    .write_stack(merge_write_stack),
    .write_conv(merge_write_conv),
    .buffer_write(merge_buffer_write),
    .write_addr(merge_write_addr),
    .write_data(merge_write_data),
    .write_mask(merge_write_mask),
    .idle(merge_idle)
  );

  // output buffer and egress
  logic        low_wr_en;
  logic        high_wr_en;
  logic [8:0]  buffer_wr_addr;
  logic [31:0] low_wr_data;
  logic [31:0] high_wr_data;
  logic [31:0] low_wr_mask;
  logic [31:0] high_wr_mask;
  logic        buffer_rd_en;
  logic [8:0]  buffer_rd_addr;
  logic [31:0] low_rdata;
  logic [31:0] high_rdata;

  output_buffer u_output_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_begin(tile_begin),
    .tile_end(tile_end),
    .tile_level(tile_level),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .bank_free(bank_free),
    .fill_bank(fill_bank),
    .idle(buffer_idle),
    .write(merge_buffer_write),
    .write_addr(merge_write_addr),
    .write_data(merge_write_data),
    .write_mask(merge_write_mask),
    .low_wr_en(low_wr_en),
    .high_wr_en(high_wr_en),
    .wr_addr(buffer_wr_addr),
    .low_wr_data(low_wr_data),
    .high_wr_data(high_wr_data),
    .low_wr_mask(low_wr_mask),
    .high_wr_mask(high_wr_mask),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .low_rdata(low_rdata),
    .high_rdata(high_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  sram_2p_512x32 u_ob0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_en(low_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(low_wr_data),
    .wr_mask(low_wr_mask),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rdata(low_rdata),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[10])
  );

  sram_2p_512x32 u_ob1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_en(high_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(high_wr_data),
    .wr_mask(high_wr_mask),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rdata(high_rdata),
    .bist_cmd(bist_cmd),
    .bist_stat(bist_stat[11])
  );

endmodule
