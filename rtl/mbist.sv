module mbist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_req,
  input  logic                core_idle,
  output logic                bist_ack,
  output logic                bist_busy,
  output logic                bist_done,
  output fpn_pkg::bist_cmd_t  bist_cmd,
  input  fpn_pkg::bist_stat_t bist_stat [12],
  output fpn_pkg::bist_stat_t bist_result [12]
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  // start request from tck
  // the request counts as high through rst_n, so one left high across it starts nothing
  logic req_sync;
  logic req_last;
  logic req_rise;
  logic pending;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_req),
    .q(req_sync)
  );

  assign req_rise = req_sync & ~req_last;

  // march position
  state_t     state;
  logic [1:0] tail;
  logic [1:0] pass;
  logic [2:0] element;
  logic [8:0] index;
  logic       phase;

  logic single;
  logic word_end;
  logic element_end;
  logic pass_end;
  logic run_end;
  logic down;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign word_end = single || phase;
  assign element_end = word_end && (index == 9'd511);
  assign pass_end = element_end && (element == 3'd5);
  assign run_end = pass_end && (pass == 2'd3);
  assign down = (element == 3'd3) || (element == 3'd4);

  // operation of this position
  logic op_write;
  logic op_invert;

  assign op_write = (element == 3'd0) || phase;
  assign op_invert = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last <= 1'b1;
      pending <= 1'b0;
      bist_ack <= 1'b1;
    end else begin
      req_last <= req_sync;
      bist_ack <= req_sync | pending | bist_busy;
      if (req_rise) begin
        pending <= 1'b1;
      end else if (state == WAIT && core_idle) begin
        pending <= 1'b0;
      end else if (state == RUN) begin
        pending <= 1'b0;
      end
    end
  end

  // bist enable
  // the enable follows its request through two flops that rst_n does not clear. After the last
  // operation, also one cut off by rst_n, it holds for a quiet cycle and falls in the next, because
  // the macros allow no access beside an A_BIST_EN change. The clock runs during reset.
  fpn_pkg::bist_cmd_t command;
  logic [1:0]         enable_delay;

  always_ff @(posedge clk) begin
    enable_delay <= {enable_delay[0], command.en};
  end

  always_comb begin
    bist_cmd = command;
    bist_cmd.en = enable_delay[1];
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tail <= '0;
      pass <= '0;
      element <= '0;
      index <= '0;
      phase <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      command <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            state <= WAIT;
          end
        end

        // busy rises only with the run, because the scheduler holds a pending frame back while busy
        WAIT: begin
          if (core_idle) begin
            state <= ENTER;
            tail <= '0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            command <= '0;
            command.en <= 1'b1;
            command.clear <= 1'b1;
          end
        end

        // three quiet cycles with clear, so reads still in a collar of a restarted run are dropped
        ENTER: begin
          tail <= tail + 2'd1;
          pass <= '0;
          element <= '0;
          index <= '0;
          phase <= 1'b0;
          if (tail == 2'd2) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (pending) begin
            state <= ENTER;
            tail <= '0;
            command <= '0;
            command.en <= 1'b1;
            command.clear <= 1'b1;
          end else begin
            command.clear <= 1'b0;
            command.men <= 1'b1;
            command.wen <= op_write;
            command.ren <= ~op_write;
            command.addr <= down ? ~index : index;
            command.checkerboard <= pass[0];
            command.invert <= op_invert;
            command.port_b <= pass[1];
            if (!single) begin
              phase <= ~phase;
            end
            if (word_end) begin
              index <= index + 9'd1;
            end
            if (element_end) begin
              element <= pass_end ? 3'd0 : element + 3'd1;
            end
            if (pass_end) begin
              pass <= pass + 2'd1;
            end
            if (run_end) begin
              state <= LEAVE;
              tail <= '0;
            end
          end
        end

        // the enable request drops after the last operation and the enable falls two cycles later,
        // then wait for the last compare in the collars. a request that arrived meanwhile gets a fresh
        // run and no done from this one
        LEAVE: begin
          tail <= tail + 2'd1;
          command <= '0;
          if (tail == 2'd3) begin
            if (pending || req_rise) begin
              state <= WAIT;
            end else begin
              state <= IDLE;
            end
            bist_busy <= 1'b0;
            bist_done <= ~(pending || req_rise);
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // results stay through rst_n, so the tck copy taken after done rises is never a cleared one
  always_ff @(posedge clk) begin
    if (state == LEAVE && tail == 2'd3) begin
      for (int i = 0; i < 12; i++) begin
        bist_result[i] <= bist_stat[i];
      end
    end
  end

endmodule
