module jtag_tap (
  input  logic                tck,
  input  logic                trst_n_sync,
  input  logic                jtag_tms,
  input  logic                jtag_tdi,
  output logic                jtag_tdo,
  output logic                bist_req,
  input  logic                bist_ack,
  input  logic                bist_done,
  input  fpn_pkg::bist_stat_t bist_result [12]
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1F5E_0001;
  localparam int STATUS_BITS = 121;

  // state machine
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n_sync) begin
    if (!trst_n_sync) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n_sync) begin
    if (!trst_n_sync) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // bist handshake with clk
  // the acknowledge counts as high after trst_n until its synchronizer shows the real level
  logic ack_sync;
  logic done_sync;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(tck),
    .rst_n(trst_n_sync),
    .d(bist_ack),
    .q(ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst_n(trst_n_sync),
    .d(bist_done),
    .q(done_sync)
  );

  logic [STATUS_BITS-1:0] dr;
  logic                   running;
  logic                   running_captured;
  logic                   start;
  logic                   run_pending;
  logic                   acked;
  logic                   copy;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-2:0] results;

  // a run goes on while the request or the acknowledge is up, also across trst_n, and a start is
  // taken only if the capture of the same scan saw no run. The acknowledge stays up until the
  // request has dropped and the run has ended, so its fall ends the handshake whatever tck did
  // meanwhile, and done tells a finished run from one cut by rst_n
  assign running = bist_req | ack_sync;
  assign start = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr[0] && !running_captured;
  assign copy = run_pending && acked && !ack_sync && done_sync;

  for (genvar i = 0; i < 12; i++) begin : g_result
    fpn_pkg::bist_stat_t result;

    assign result = bist_result[i];
    assign results[10*i+9:10*i] = {result.addr, result.fail};
  end

  always_ff @(posedge tck or negedge trst_n_sync) begin
    if (!trst_n_sync) begin
      bist_req <= 1'b0;
      run_pending <= 1'b0;
      acked <= 1'b0;
      running_captured <= 1'b1;
      status <= '0;
    end else begin
      if ((state == CAPTURE_DR) && (instruction == IR_MBIST_CTRL)) begin
        running_captured <= running;
      end
      if (start) begin
        bist_req <= 1'b1;
        run_pending <= 1'b1;
        acked <= 1'b0;
        status <= '0;
      end else begin
        if (ack_sync) begin
          bist_req <= 1'b0;
          acked <= 1'b1;
        end
        // results are clk registers held while done is high, so the synchronized done qualifies them
        if (copy) begin
          run_pending <= 1'b0;
          status <= {results, 1'b1};
        end
      end
    end
  end

  // data registers share one shift register, entered at the length of the selected one
  always_ff @(posedge tck) begin
    case (state)
      CAPTURE_DR: begin
        case (instruction)
          IR_IDCODE: dr[31:0] <= IDCODE;
          IR_MBIST_CTRL: dr[0] <= running;
          IR_MBIST_STATUS: dr <= status;
          default: dr[0] <= 1'b0;
        endcase
      end

      SHIFT_DR: begin
        case (instruction)
          IR_IDCODE: dr[31:0] <= {jtag_tdi, dr[31:1]};
          IR_MBIST_STATUS: dr <= {jtag_tdi, dr[STATUS_BITS-1:1]};
          default: dr[0] <= jtag_tdi;
        endcase
      end

      default: ;
    endcase
  end

  // tdo
  always_ff @(negedge tck or negedge trst_n_sync) begin
    if (!trst_n_sync) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
