module ahb_slave #(
  parameter int LANES = 14
) (
  input  logic        hclk,
  input  logic        hresetn_sync,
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
  output logic        start_req,
  output logic [7:0]  frame_width,
  output logic [7:0]  frame_height,
  output logic        wt_req,
  output logic        wt_write,
  output logic [11:0] wt_addr,
  output logic [31:0] wt_wdata,
  output logic [3:0]  wt_strb,
  input  logic        wt_ack,
  input  logic [31:0] wt_rdata,
  input  logic        core_alive,
  input  logic        core_active,
  input  logic        ingress_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4650_4E10;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CONFIG = 3'd1;
  localparam logic [2:0] REG_FRAME = 3'd2;
  localparam logic [2:0] REG_START = 3'd3;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd5;
  localparam logic [2:0] REG_STATUS = 3'd6;

  typedef enum logic [1:0] {
    W_IDLE,
    W_DATA,
    W_ARM,
    W_REQ
  } weight_state_t;

  // flags from clk
  logic ack_sync;
  logic core_ready;
  logic active_sync;
  logic ingress_error_sync;

  // ack is taken as high after hresetn so that a new request waits for the real level
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn_sync),
    .d(wt_ack),
    .q(ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(hclk),
    .rst_n(hresetn_sync),
    .d(core_alive),
    .q(core_ready)
  );

  // the core counts as active after hresetn until the synchronized level shows it idle
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_active_sync (
    .clk(hclk),
    .rst_n(hresetn_sync),
    .d(core_active),
    .q(active_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ingress_sync (
    .clk(hclk),
    .rst_n(hresetn_sync),
    .d(ingress_error),
    .q(ingress_error_sync)
  );

  // registers and data phase of a register write
  logic       busy;
  logic       seen_active;
  logic [1:0] settle;
  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic       write_frame;
  logic       write_start;
  logic       write_irq_enable;
  logic       write_irq_status;

  // register values once the write in its data phase has landed, so a read right after a write sees it
  logic       start_now;
  logic       abort_now;
  logic       done_now;
  logic       busy_next;
  logic [7:0] width_setting;
  logic [7:0] height_setting;
  logic [7:0] width_next;
  logic [7:0] height_next;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_status_next;

  assign start_now = write_start && ahb_hwdata[0];
  assign abort_now = busy && !core_ready;
  assign done_now = busy && core_ready && (settle == 2'd2);
  assign busy_next = start_now || (busy && !abort_now && !done_now);
  assign width_next = write_frame ? ahb_hwdata[7:0] : width_setting;
  assign height_next = write_frame ? ahb_hwdata[23:16] : height_setting;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[1:0] : irq_enable;
  assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[1:0] : 2'b00)) | {abort_now, done_now};

  // address phase decode
  logic       transfer;
  logic       reg_space;
  logic       weight_space;
  logic [2:0] reg_index;
  logic       reg_mapped;
  logic       reg_shape_ok;
  logic       reg_read_only;
  logic       reg_guarded;
  logic       weight_shape_ok;
  logic       core_blocked;
  logic       refuse;
  logic       reg_write_ok;
  logic       reg_read_ok;
  logic       weight_ok;

  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign reg_space = ahb_haddr[15:14] == 2'b00;
  assign weight_space = ahb_haddr[15:14] == 2'b01;
  assign reg_index = ahb_haddr[4:2];
  assign reg_mapped = (ahb_haddr[13:5] == '0) && (reg_index <= REG_STATUS);
  assign reg_shape_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign reg_read_only = (reg_index == REG_ID) || (reg_index == REG_CONFIG) || (reg_index == REG_STATUS);
  assign reg_guarded = (reg_index == REG_FRAME) || (reg_index == REG_START);
  assign core_blocked = busy_next || active_sync || !core_ready;

  always_comb begin
    case (ahb_hsize)
      3'd0: weight_shape_ok = 1'b1;
      3'd1: weight_shape_ok = !ahb_haddr[0];
      3'd2: weight_shape_ok = (ahb_haddr[1:0] == 2'b00);
      default: weight_shape_ok = 1'b0;
    endcase
  end

  assign reg_read_ok = reg_space && reg_mapped && reg_shape_ok && !ahb_hwrite;
  assign reg_write_ok = reg_space && reg_mapped && reg_shape_ok && ahb_hwrite && !reg_read_only && !(reg_guarded && core_blocked);
  assign weight_ok = weight_space && weight_shape_ok && !core_blocked;
  assign refuse = !(reg_read_ok || reg_write_ok || weight_ok);

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_index)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {24'd0, 8'(LANES)};
      REG_FRAME: read_value = {8'd0, height_next, 8'd0, width_next};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status_next};
      REG_STATUS: read_value = {27'd0, ingress_error_sync, 1'b0, active_sync, core_ready, busy_next};
      default: read_value = '0;
    endcase
  end

  // weight byte enables
  logic [3:0] strb;

  always_comb begin
    case (ahb_hsize)
      3'd0: strb = 4'b0001 << ahb_haddr[1:0];
      3'd1: strb = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strb = 4'b1111;
    endcase
  end

  // weight handshake
  weight_state_t weight_state;
  logic          weight_abort;
  logic          weight_done;

  assign weight_abort = (weight_state != W_IDLE) && !core_ready;
  assign weight_done = (weight_state == W_REQ) && core_ready && ack_sync;

  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      weight_state <= W_IDLE;
      wt_req <= 1'b0;
    end else if (weight_abort) begin
      weight_state <= W_IDLE;
      wt_req <= 1'b0;
    end else begin
      case (weight_state)
        W_IDLE: begin
          if (ahb_hreadyout && transfer && weight_ok) begin
            weight_state <= W_DATA;
          end
        end

        W_DATA: begin
          weight_state <= W_ARM;
        end

        // the previous handshake must be fully released first
        W_ARM: begin
          if (!ack_sync) begin
            weight_state <= W_REQ;
            wt_req <= 1'b1;
          end
        end

        W_REQ: begin
          if (ack_sync) begin
            weight_state <= W_IDLE;
            wt_req <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (weight_state == W_IDLE && ahb_hreadyout && transfer && weight_ok) begin
      wt_write <= ahb_hwrite;
      wt_addr <= ahb_haddr[13:2];
      wt_strb <= strb;
    end
    if (weight_state == W_DATA) begin
      wt_wdata <= ahb_hwdata;
    end
  end

  // response; hreadyout and hresp together encode the data phase
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_frame <= 1'b0;
      write_start <= 1'b0;
      write_irq_enable <= 1'b0;
      write_irq_status <= 1'b0;
    end else begin
      write_frame <= 1'b0;
      write_start <= 1'b0;
      write_irq_enable <= 1'b0;
      write_irq_status <= 1'b0;
      if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (!ahb_hreadyout) begin
        if (weight_abort) begin
          ahb_hresp <= 1'b1;
        end else if (weight_done) begin
          ahb_hreadyout <= 1'b1;
        end
      end else if (transfer && refuse) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (transfer && weight_ok) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end else begin
        ahb_hresp <= 1'b0;
        if (transfer && reg_write_ok) begin
          write_frame <= reg_index == REG_FRAME;
          write_start <= reg_index == REG_START;
          write_irq_enable <= reg_index == REG_IRQ_ENABLE;
          write_irq_status <= reg_index == REG_IRQ_STATUS;
        end
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      ahb_hrdata <= '0;
    end else if (ahb_hreadyout && transfer && reg_read_ok) begin
      ahb_hrdata <= read_value;
    end else if (weight_done && !wt_write) begin
      ahb_hrdata <= wt_rdata;
    end
  end

  // settings, frame control and interrupt
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      width_setting <= 8'd160;
      height_setting <= 8'd90;
      irq_enable <= '0;
      irq_status <= '0;
      ahb_irq <= 1'b0;
      busy <= 1'b0;
      start_req <= 1'b0;
      seen_active <= 1'b0;
      settle <= '0;
    end else begin
      width_setting <= width_next;
      height_setting <= height_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      ahb_irq <= |(irq_status & irq_enable);
      busy <= busy_next;
      if (start_now) begin
        start_req <= 1'b1;
        seen_active <= 1'b0;
        settle <= '0;
      end else if (!busy_next) begin
        start_req <= 1'b0;
        seen_active <= 1'b0;
        settle <= '0;
      end else if (start_req && active_sync) begin
        start_req <= 1'b0;
        seen_active <= 1'b1;
      end else if (seen_active && !active_sync) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // the core's copy of the frame size, which hresetn leaves alone because a start request may
  // still be in the core's synchronizer when the settings reset
  always_ff @(posedge hclk) begin
    if (start_now) begin
      frame_width <= width_next;
      frame_height <= height_next;
    end
  end

endmodule
