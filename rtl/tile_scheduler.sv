module tile_scheduler #(
  parameter int LANES = 14
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_req,
  input  logic [7:0] frame_width,
  input  logic [7:0] frame_height,
  input  logic       bist_busy,
  output logic       idle,
  output logic       frame_start,
  output logic       dma_valid,
  input  logic       dma_ready,
  output logic [1:0] dma_level,
  output logic [7:0] dma_x,
  output logic [7:0] dma_y,
  output logic [3:0] dma_width,
  output logic [3:0] dma_height,
  output logic       window_start,
  output logic       window_x_offset,
  output logic       window_y_offset,
  input  logic       ingress_busy,
  output logic       cmd_valid,
  input  logic       cmd_ready,
  output logic [1:0] cmd_pass,
  output logic [1:0] cmd_level,
  output logic [6:0] cmd_first,
  output logic [1:0] cmd_block,
  input  logic       operand_idle,
  input  logic       mac_busy,
  input  logic       merge_idle,
  output logic       pass_start,
  output logic [1:0] tile_level,
  output logic [7:0] tile_x,
  output logic [7:0] tile_y,
  output logic [8:0] level_width,
  output logic [8:0] level_height,
  output logic       child_x,
  output logic       child_y,
  output logic       tile_begin,
  output logic       tile_end,
  output logic [3:0] tile_width,
  output logic [3:0] tile_height,
  input  logic       bank_free,
  input  logic       buffer_idle
);

  localparam logic [1:0] LATERAL = 2'd0;
  localparam logic [1:0] DEPTHWISE = 2'd1;
  localparam logic [1:0] POINTWISE = 2'd2;
  localparam logic [6:0] LANE_COUNT = 7'(LANES);

  // frame start
  logic frame_running;
  logic start_sync;
  logic start_previous;
  logic start_pending;
  logic launch;

  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_req),
    .q(start_sync)
  );

  assign launch = start_pending & ~frame_running & ~bist_busy;
  assign idle = ~frame_running & ~start_pending;

  // level sizes
  logic [7:0]      frame_width_held;
  logic [7:0]      frame_height_held;
  logic [2:0][8:0] width;
  logic [2:0][8:0] height;
  logic [3:0]      quads_x;
  logic [3:0]      quads_y;

  assign width[0] = {1'b0, frame_width_held};
  assign height[0] = {1'b0, frame_height_held};
  assign width[1] = (width[0] + 9'd1) >> 1;
  assign height[1] = (height[0] + 9'd1) >> 1;
  assign width[2] = (width[1] + 9'd1) >> 1;
  assign height[2] = (height[1] + 9'd1) >> 1;

  assign quads_x = 4'((width[2] + 9'd7) >> 3);
  assign quads_y = 4'((height[2] + 9'd7) >> 3);

  // quadtree walk
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_WALK,
    FETCH_WAIT,
    FETCH_DESCRIPTOR,
    FETCH_LAND,
    FETCH_DONE
  } fetch_t;

  fetch_t     fetch;
  logic [3:0] quad_x;
  logic [3:0] quad_y;
  logic [1:0] walk_level;
  logic [1:0] walk_parent;
  logic [1:0] walk_child;
  logic [8:0] walk_x;
  logic [8:0] walk_y;
  logic       walk_skip;
  logic       walk_last;
  logic [8:0] walk_width;
  logic [8:0] walk_height;
  logic [8:0] window_x0;
  logic [8:0] window_y0;
  logic [8:0] window_x1;
  logic [8:0] window_y1;

  always_comb begin
    case (walk_level)
      2'd2: begin
        walk_x = {2'b00, quad_x[3:0], 3'b000};
        walk_y = {2'b00, quad_y[3:0], 3'b000};
      end
      2'd1: begin
        walk_x = {1'b0, quad_x[3:0], walk_parent[0], 3'b000};
        walk_y = {1'b0, quad_y[3:0], walk_parent[1], 3'b000};
      end
      default: begin
        walk_x = {quad_x[3:0], walk_parent[0], walk_child[0], 3'b000};
        walk_y = {quad_y[3:0], walk_parent[1], walk_child[1], 3'b000};
      end
    endcase
  end

  assign walk_width = width[walk_level];
  assign walk_height = height[walk_level];
  assign walk_skip = (walk_x >= walk_width) || (walk_y >= walk_height);
  assign walk_last = (walk_level == 2'd0) && (walk_child == 2'd3) && (walk_parent == 2'd3) && (quad_x == quads_x - 4'd1) && (quad_y == quads_y - 4'd1);
  assign window_x0 = (walk_x == 9'd0) ? 9'd0 : walk_x - 9'd1;
  assign window_y0 = (walk_y == 9'd0) ? 9'd0 : walk_y - 9'd1;
  assign window_x1 = (walk_x + 9'd9 < walk_width) ? walk_x + 9'd9 : walk_width;
  assign window_y1 = (walk_y + 9'd9 < walk_height) ? walk_y + 9'd9 : walk_height;

  // compute side ownership
  logic       next_ready;
  logic [1:0] next_level;
  logic [7:0] next_x;
  logic [7:0] next_y;
  logic       next_child_x;
  logic       next_child_y;
  logic       window_busy;
  logic       take;
  logic       compute_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
      start_pending <= 1'b0;
      frame_running <= 1'b0;
      frame_start <= 1'b0;
      frame_width_held <= '0;
      frame_height_held <= '0;
      fetch <= FETCH_IDLE;
      quad_x <= '0;
      quad_y <= '0;
      walk_level <= '0;
      walk_parent <= '0;
      walk_child <= '0;
      dma_valid <= 1'b0;
      dma_level <= '0;
      dma_x <= '0;
      dma_y <= '0;
      dma_width <= '0;
      dma_height <= '0;
      window_start <= 1'b0;
      window_x_offset <= 1'b0;
      window_y_offset <= 1'b0;
      next_ready <= 1'b0;
      next_level <= '0;
      next_x <= '0;
      next_y <= '0;
      next_child_x <= 1'b0;
      next_child_y <= 1'b0;
    end else begin
      start_previous <= start_sync;
      frame_start <= launch;
      window_start <= 1'b0;
      if (start_sync && !start_previous) begin
        start_pending <= 1'b1;
      end
      if (take) begin
        next_ready <= 1'b0;
      end
      case (fetch)
        FETCH_IDLE: begin
          if (launch) begin
            start_pending <= 1'b0;
            frame_running <= 1'b1;
            frame_width_held <= frame_width;
            frame_height_held <= frame_height;
            quad_x <= '0;
            quad_y <= '0;
            walk_level <= 2'd2;
            walk_parent <= '0;
            walk_child <= '0;
            fetch <= FETCH_WALK;
          end
        end
        FETCH_WALK: begin
          if ((quad_y >= quads_y) || (quads_x == '0)) begin
            fetch <= FETCH_DONE;
          end else if (walk_skip) begin
            if (walk_last) begin
              fetch <= FETCH_DONE;
            end
            case (walk_level)
              2'd2: begin
                walk_level <= 2'd1;
                walk_parent <= '0;
              end
              2'd1: begin
                walk_level <= 2'd0;
                walk_child <= '0;
              end
              default: begin
                if (walk_child != 2'd3) begin
                  walk_child <= walk_child + 2'd1;
                end else if (walk_parent != 2'd3) begin
                  walk_level <= 2'd1;
                  walk_parent <= walk_parent + 2'd1;
                end else begin
                  walk_level <= 2'd2;
                  if (quad_x == quads_x - 4'd1) begin
                    quad_x <= '0;
                    quad_y <= quad_y + 4'd1;
                  end else begin
                    quad_x <= quad_x + 4'd1;
                  end
                end
              end
            endcase
          end else begin
            dma_level <= walk_level;
            dma_x <= window_x0[7:0];
            dma_y <= window_y0[7:0];
            dma_width <= 4'(window_x1 - window_x0);
            dma_height <= 4'(window_y1 - window_y0);
            window_x_offset <= (walk_x == 9'd0);
            window_y_offset <= (walk_y == 9'd0);
            fetch <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (!next_ready && !window_busy) begin
            dma_valid <= 1'b1;
            fetch <= FETCH_DESCRIPTOR;
          end
        end
        FETCH_DESCRIPTOR: begin
          if (dma_ready) begin
            dma_valid <= 1'b0;
            window_start <= 1'b1;
            fetch <= FETCH_LAND;
          end
        end
        FETCH_LAND: begin
          if (!window_start && !ingress_busy) begin
            next_ready <= 1'b1;
            next_level <= walk_level;
            next_x <= walk_x[7:0];
            next_y <= walk_y[7:0];
            next_child_x <= (walk_level == 2'd1) ? walk_parent[0] : walk_child[0];
            next_child_y <= (walk_level == 2'd1) ? walk_parent[1] : walk_child[1];
            if (walk_last) begin
              fetch <= FETCH_DONE;
            end else begin
              fetch <= FETCH_WALK;
            end
            case (walk_level)
              2'd2: begin
                walk_level <= 2'd1;
                walk_parent <= '0;
              end
              2'd1: begin
                walk_level <= 2'd0;
                walk_child <= '0;
              end
              default: begin
                if (walk_child != 2'd3) begin
                  walk_child <= walk_child + 2'd1;
                end else if (walk_parent != 2'd3) begin
                  walk_level <= 2'd1;
                  walk_parent <= walk_parent + 2'd1;
                end else begin
                  walk_level <= 2'd2;
                  if (quad_x == quads_x - 4'd1) begin
                    quad_x <= '0;
                    quad_y <= quad_y + 4'd1;
                  end else begin
                    quad_x <= quad_x + 4'd1;
                  end
                end
              end
            endcase
          end
        end
        FETCH_DONE: begin
          if (compute_idle && !next_ready && buffer_idle) begin
            frame_running <= 1'b0;
            fetch <= FETCH_IDLE;
          end
        end
        default: begin
          fetch <= FETCH_IDLE;
        end
      endcase
    end
  end

  // passes of one tile
  typedef enum logic [2:0] {
    COMPUTE_IDLE,
    COMPUTE_START,
    COMPUTE_ISSUE,
    COMPUTE_DRAIN,
    COMPUTE_BANK
  } compute_t;

  compute_t   compute;
  logic       drained;
  logic       accept;
  logic [6:0] pass_limit;
  logic [6:0] first_next;

  assign compute_idle = (compute == COMPUTE_IDLE);
  assign take = compute_idle && next_ready;
  assign drained = !cmd_valid && operand_idle && !mac_busy && merge_idle;
  assign accept = cmd_valid & cmd_ready;
  assign pass_limit = (cmd_pass == LATERAL) ? 7'd100 : 7'd64;
  assign first_next = cmd_first + LANE_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute <= COMPUTE_IDLE;
      window_busy <= 1'b0;
      tile_level <= '0;
      tile_x <= '0;
      tile_y <= '0;
      child_x <= 1'b0;
      child_y <= 1'b0;
      pass_start <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_pass <= LATERAL;
      cmd_first <= '0;
      cmd_block <= '0;
      tile_begin <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      tile_begin <= 1'b0;
      tile_end <= 1'b0;
      case (compute)
        COMPUTE_IDLE: begin
          if (take) begin
            window_busy <= 1'b1;
            tile_level <= next_level;
            tile_x <= next_x;
            tile_y <= next_y;
            child_x <= next_child_x;
            child_y <= next_child_y;
            cmd_pass <= LATERAL;
            compute <= COMPUTE_START;
          end
        end
        COMPUTE_START: begin
          pass_start <= 1'b1;
          cmd_valid <= 1'b1;
          cmd_first <= '0;
          cmd_block <= '0;
          compute <= COMPUTE_ISSUE;
        end
        COMPUTE_ISSUE: begin
          if (accept) begin
            if ((cmd_pass == DEPTHWISE) && (cmd_block != 2'd3)) begin
              cmd_block <= cmd_block + 2'd1;
            end else begin
              cmd_block <= '0;
              cmd_first <= first_next;
              if (first_next >= pass_limit) begin
                cmd_valid <= 1'b0;
                compute <= COMPUTE_DRAIN;
              end
            end
          end
        end
        COMPUTE_DRAIN: begin
          if (drained) begin
            case (cmd_pass)
              LATERAL: begin
                cmd_pass <= DEPTHWISE;
                compute <= COMPUTE_START;
              end
              DEPTHWISE: begin
                window_busy <= 1'b0;
                cmd_pass <= POINTWISE;
                compute <= COMPUTE_BANK;
              end
              default: begin
                tile_end <= 1'b1;
                compute <= COMPUTE_IDLE;
              end
            endcase
          end
        end
        COMPUTE_BANK: begin
          if (bank_free) begin
            tile_begin <= 1'b1;
            compute <= COMPUTE_START;
          end
        end
        default: begin
          compute <= COMPUTE_IDLE;
        end
      endcase
    end
  end

  assign cmd_level = tile_level;
  assign level_width = width[tile_level];
  assign level_height = height[tile_level];
  assign tile_width = ((level_width - {1'b0, tile_x}) < 9'd8) ? 4'(level_width - {1'b0, tile_x}) : 4'd8;
  assign tile_height = ((level_height - {1'b0, tile_y}) < 9'd8) ? 4'(level_height - {1'b0, tile_y}) : 4'd8;

endmodule
