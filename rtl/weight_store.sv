module weight_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_idle,
  output logic                host_busy,
  input  logic                stream_start,
  input  logic [1:0]          stream_level,
  input  logic [1:0]          stream_pass,
  input  logic [1:0]          stream_block,
  input  logic                pop,
  output logic [7:0]          weight,
  output logic                primed,
  input  logic                scale_request,
  input  logic [4:0]          scale_channel,
  output logic [45:0]         scale_word,
  output logic [3:0]          memory_men,
  output logic [3:0]          memory_wen,
  output logic [3:0]          memory_ren,
  output logic [3:0][8:0]     memory_addr,
  output logic [63:0]         memory_din,
  output logic [63:0]         memory_bm,
  input  logic [3:0][63:0]    memory_rdata,
  input  logic                wt_req,
  input  logic                wt_write,
  input  logic [11:0]         wt_addr,
  input  logic [31:0]         wt_wdata,
  input  logic [3:0]          wt_strb,
  output logic                wt_ack,
  output logic [31:0]         wt_rdata
);

  localparam logic [1:0] DEPTHWISE = 2'd1;
  localparam logic [1:0] POINTWISE = 2'd2;

  // stream position
  logic [1:0] level;
  logic [1:0] pass;
  logic [8:0] read_word;
  logic [7:0] reads_left;
  logic       stream_read;
  logic       return_1;
  logic       return_2;
  logic       return_3;
  logic [1:0] count;
  logic [2:0] byte_index;
  logic       dequeue;
  logic [8:0] start_word;

  always_comb begin
    start_word = 9'd0;
    if (stream_pass == DEPTHWISE) begin
      start_word = 9'd128 + 9'd9 * 9'(stream_block);
    end else if (stream_pass == POINTWISE) begin
      start_word = 9'd164;
    end
  end

  assign stream_read = (reads_left != 0) && ({1'b0, count} + 3'(return_1) + 3'(return_2) + 3'(return_3) < 3'd2);
  assign dequeue = pop && (byte_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      pass <= '0;
      read_word <= '0;
      reads_left <= '0;
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_3 <= 1'b0;
      count <= '0;
      byte_index <= '0;
    end else if (stream_start) begin
      level <= stream_level;
      pass <= stream_pass;
      read_word <= start_word;
      reads_left <= (stream_pass == DEPTHWISE) ? 8'd9 : 8'd128;
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_3 <= 1'b0;
      count <= '0;
      byte_index <= '0;
    end else begin
      if (stream_read) begin
        read_word <= read_word + 9'd1;
        reads_left <= reads_left - 8'd1;
      end
      return_1 <= stream_read;
      return_2 <= return_1;
      return_3 <= return_2;
      count <= count + 2'(return_3) - 2'(dequeue);
      if (pop) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // prefetch buffer
  logic [63:0] head;
  logic [63:0] next;
  logic [63:0] stream_data;

  assign stream_data = memory_rdata[level];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      next <= '0;
      weight <= '0;
    end else begin
      if (return_3 && dequeue) begin
        if (count == 2'd1) begin
          head <= stream_data;
        end else begin
          head <= next;
          next <= stream_data;
        end
      end else if (return_3) begin
        if (count == 2'd0) begin
          head <= stream_data;
        end else begin
          next <= stream_data;
        end
      end else if (dequeue) begin
        head <= next;
      end
      if (pop) begin
        weight <= head[8 * byte_index +: 8];
      end
    end
  end

  assign primed = (count == 2'd2) || ((count == 2'd1) && (reads_left == 0) && !return_1 && !return_2 && !return_3);

  always @(posedge clk) begin
    if (rst_n && pop) begin
      assert (count != 2'd0);
    end
  end

  // scale words
  logic       scale_1;
  logic       scale_2;
  logic       scale_3;
  logic [8:0] scale_addr;

  assign scale_addr = 9'd96 * 9'(level) + {2'b00, pass, 5'b00000} + {4'b0000, scale_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_1 <= 1'b0;
      scale_2 <= 1'b0;
      scale_3 <= 1'b0;
    end else begin
      scale_1 <= scale_request;
      scale_2 <= scale_1;
      scale_3 <= scale_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_word <= '0;
    end else if (scale_3) begin
      scale_word <= memory_rdata[3][45:0];
    end
  end

  // host access, four-phase handshake from the ahb clock
  logic        request_sync;
  logic        armed;
  logic        take;
  logic        host_1;
  logic        host_2;
  logic        host_3;
  logic        host_write;
  logic        host_half;
  logic [1:0]  host_macro;
  logic [63:0] host_data;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wt_req),
    .q(request_sync)
  );

  assign host_data = memory_rdata[host_macro];
  assign take = armed & request_sync & ~wt_ack & ~host_1 & ~host_2 & ~host_3 & core_idle;
  assign host_busy = (armed & request_sync & ~wt_ack) | host_1 | host_2 | host_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      host_1 <= 1'b0;
      host_2 <= 1'b0;
      host_3 <= 1'b0;
      wt_ack <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      host_1 <= take;
      host_2 <= host_1;
      host_3 <= host_2;
      if (host_3) begin
        wt_ack <= 1'b1;
      end else if (!request_sync) begin
        wt_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_half <= 1'b0;
      host_macro <= '0;
    end else if (take) begin
      host_write <= wt_write;
      host_half <= wt_addr[0];
      host_macro <= wt_addr[11:10];
    end
  end

  // no reset, because the ahb slave may take the data after rst_n once the acknowledge is in flight
  always_ff @(posedge clk) begin
    if (host_3 && !host_write) begin
      wt_rdata <= host_half ? host_data[63:32] : host_data[31:0];
    end
  end

  // macro requests
  logic [31:0] strobe_mask;

  for (genvar i = 0; i < 4; i++) begin : g_strobe
    assign strobe_mask[8 * i +: 8] = {8{wt_strb[i]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_men <= '0;
      memory_wen <= '0;
      memory_ren <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        memory_men[m] <= (stream_read && (level == 2'(m))) || (scale_request && (m == 3)) || (take && (wt_addr[11:10] == 2'(m)));
        memory_wen[m] <= take && wt_write && (wt_addr[11:10] == 2'(m));
        memory_ren[m] <= (stream_read && (level == 2'(m))) || (scale_request && (m == 3)) || (take && !wt_write && (wt_addr[11:10] == 2'(m)));
      end
    end
  end

  // address, data and mask hold through rst_n, and the enables clear on a reset that asserts on a
  // clk edge, so a write cut by rst_n lands whole or not at all
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (take) begin
        memory_addr[m] <= wt_addr[9:1];
      end else if (stream_read && (level == 2'(m))) begin
        memory_addr[m] <= read_word;
      end
    end
    if (take) begin
      memory_addr[3] <= wt_addr[9:1];
    end else if (scale_request) begin
      memory_addr[3] <= scale_addr;
    end
    if (take) begin
      memory_din <= {wt_wdata, wt_wdata};
      memory_bm <= wt_addr[0] ? {strobe_mask, 32'h0} : {32'h0, strobe_mask};
    end
  end

endmodule
