// ============================================================================
// khme_registers.sv
// Core register file, event counters and ring access
// ============================================================================

module khme_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_req,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [7:0]  ring_req_data,
  output logic        core_ack,
  output logic [7:0]  core_rd_data,

  output logic        cfg_wr_valid,
  output logic [15:0] cfg_wr_addr,
  output logic [7:0]  cfg_wr_data,
  output logic [15:0] cfg_rd_addr,
  input  logic [7:0]  seed_rd_data,

  output logic        ctrl_migrate,
  output logic        ctrl_count,
  output logic        ctrl_retry_off,
  output logic        ctrl_store_only,
  output logic [7:0]  threshold,
  output logic [31:0] epoch_len,
  output logic [31:0] page_timer,
  output logic [33:0] page_base,
  output logic        page_base_load,

  input  logic [5:0]  occupancy,
  input  logic        dram_up,
  input  logic        page_streaming,
  input  logic [9:0]  event_pulse
);

  localparam int EVENTS = 10;

  // register map
  localparam logic [15:0] ADDR_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_THRESHOLD  = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_OCCUPANCY  = 16'h0003;
  localparam logic [15:0] ADDR_EPOCH_LEN  = 16'h0004;
  localparam logic [15:0] ADDR_PAGE_TIMER = 16'h0008;
  localparam logic [15:0] ADDR_PAGE_BASE  = 16'h000C;
  localparam logic [15:0] ADDR_PAGE_LOAD  = 16'h0010;
  localparam logic [15:0] ADDR_PEAK_OCC   = 16'h0011;
  localparam logic [9:0]  EVENT_BLOCK     = 10'h001;

  // ---------------------------------------------------------------------------
  // Ring request handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACCESS = 2'd1,
    REPLY  = 2'd2,
    DONE   = 2'd3
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        capture;
  logic        write_q;
  logic [15:0] addr_q;
  logic [7:0]  data_q;
  logic        ack_q;
  logic [7:0]  rd_data_q;
  logic [7:0]  local_rd_q;
  logic [7:0]  seed_rd_q;
  logic [7:0]  local_rd;
  logic        wr_pulse_q;
  logic        rd_access;

  khme_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_sync)
  );

  // The request fields are held by the station while ring_req is high, so
  // they are taken once the synchronized request is seen.
  assign capture = (state_q == IDLE) & req_sync & !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      write_q    <= 1'b0;
      addr_q     <= '0;
      data_q     <= '0;
      ack_q      <= 1'b0;
      rd_data_q  <= '0;
      local_rd_q <= '0;
      seed_rd_q  <= '0;
      wr_pulse_q <= 1'b0;
    end else begin
      wr_pulse_q <= capture & ring_req_write;
      case (state_q)
        IDLE: begin
          if (capture) begin
            write_q <= ring_req_write;
            addr_q  <= ring_req_addr;
            data_q  <= ring_req_data;
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          local_rd_q <= write_q ? 8'h00 : local_rd;
          seed_rd_q  <= write_q ? 8'h00 : seed_rd_data;
          state_q    <= REPLY;
        end
        REPLY: begin
          rd_data_q <= local_rd_q | seed_rd_q;
          ack_q     <= 1'b1;
          state_q   <= DONE;
        end
        default: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_ack     = ack_q;
  assign core_rd_data = rd_data_q;
  assign rd_access    = (state_q == ACCESS) & !write_q;

  // config bus
  assign cfg_wr_valid = wr_pulse_q;
  assign cfg_wr_addr  = addr_q;
  assign cfg_wr_data  = data_q;
  assign cfg_rd_addr  = addr_q;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic [3:0]  ctrl_q;
  logic [7:0]  threshold_q;
  logic [31:0] epoch_len_q;
  logic [31:0] page_timer_q;
  logic [33:0] page_base_q;
  logic        page_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q       <= 4'b0000;
      threshold_q  <= 8'h10;
      epoch_len_q  <= 32'h0001_0000;
      page_timer_q <= 32'h0000_1000;
      page_base_q  <= '0;
      page_load_q  <= 1'b0;
    end else begin
      page_load_q <= 1'b0;
      if (wr_pulse_q) begin
        case (addr_q)
          ADDR_CTRL:           ctrl_q             <= data_q[3:0];
          ADDR_THRESHOLD:      threshold_q        <= data_q;
          ADDR_EPOCH_LEN:      epoch_len_q[7:0]   <= data_q;
          16'h0005:            epoch_len_q[15:8]  <= data_q;
          16'h0006:            epoch_len_q[23:16] <= data_q;
          16'h0007:            epoch_len_q[31:24] <= data_q;
          ADDR_PAGE_TIMER:     page_timer_q[7:0]   <= data_q;
          16'h0009:            page_timer_q[15:8]  <= data_q;
          16'h000A:            page_timer_q[23:16] <= data_q;
          16'h000B:            page_timer_q[31:24] <= data_q;
          ADDR_PAGE_BASE:      page_base_q[7:0]   <= data_q;
          16'h000D:            page_base_q[15:8]  <= data_q;
          16'h000E:            page_base_q[23:16] <= data_q;
          16'h000F:            page_base_q[31:24] <= data_q;
          ADDR_PAGE_LOAD: begin
            page_base_q[33:32] <= data_q[1:0];
            page_load_q        <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign ctrl_migrate   = ctrl_q[0];
  assign ctrl_count     = ctrl_q[1];
  assign ctrl_retry_off = ctrl_q[2];
  assign ctrl_store_only = ctrl_q[3];
  assign threshold      = threshold_q;
  assign epoch_len      = epoch_len_q;
  assign page_timer     = page_timer_q;
  assign page_base      = page_base_q;
  assign page_base_load = page_load_q;

  // ---------------------------------------------------------------------------
  // Peak occupancy
  // ---------------------------------------------------------------------------

  logic [5:0] peak_q;
  logic       peak_read;

  assign peak_read = rd_access & (addr_q == ADDR_PEAK_OCC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_q <= '0;
    end else if (peak_read) begin
      peak_q <= occupancy;
    end else if (occupancy > peak_q) begin
      peak_q <= occupancy;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Event 8 (ring errors) is counted and served by the ring station, so its
  // pulse input is left unused here.
  logic [31:0] count_q [EVENTS];
  logic [23:0] snap_q [EVENTS];
  logic        event_space;
  logic [3:0]  event_index;
  logic        event_byte0;
  logic        unused_ring_event;

  assign event_space       = (addr_q[15:6] == EVENT_BLOCK);
  assign event_index       = addr_q[5:2];
  assign event_byte0       = event_space & (addr_q[1:0] == 2'd0);
  assign unused_ring_event = event_pulse[8];

  for (genvar k = 0; k < EVENTS; k++) begin : g_event
    if (k == 8) begin : g_ring
      assign count_q[k] = '0;
      assign snap_q[k]  = '0;
    end else begin : g_core
      logic pulse_q;
      logic clear;
      logic snap;

      assign clear = wr_pulse_q & event_byte0 & (event_index == 4'(k));
      assign snap  = rd_access & event_byte0 & (event_index == 4'(k));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pulse_q    <= 1'b0;
          count_q[k] <= '0;
          snap_q[k]  <= '0;
        end else begin
          pulse_q <= event_pulse[k];
          if (clear) begin
            count_q[k] <= '0;
          end else if (pulse_q & (count_q[k] != 32'hFFFF_FFFF)) begin
            count_q[k] <= count_q[k] + 32'd1;
          end
          if (snap) begin
            snap_q[k] <= count_q[k][31:8];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [7:0] event_rd;

  always_comb begin
    event_rd = 8'h00;
    for (int k = 0; k < EVENTS; k++) begin
      if (event_index == 4'(k)) begin
        case (addr_q[1:0])
          2'd0:    event_rd = count_q[k][7:0];
          2'd1:    event_rd = snap_q[k][7:0];
          2'd2:    event_rd = snap_q[k][15:8];
          default: event_rd = snap_q[k][23:16];
        endcase
      end
    end
  end

  always_comb begin
    case (addr_q)
      ADDR_CTRL:           local_rd = {4'd0, ctrl_q};
      ADDR_THRESHOLD:      local_rd = threshold_q;
      ADDR_STATUS:         local_rd = {5'd0, page_streaming, dram_up, 1'b1};
      ADDR_OCCUPANCY:      local_rd = {2'd0, occupancy};
      ADDR_EPOCH_LEN:      local_rd = epoch_len_q[7:0];
      16'h0005:            local_rd = epoch_len_q[15:8];
      16'h0006:            local_rd = epoch_len_q[23:16];
      16'h0007:            local_rd = epoch_len_q[31:24];
      ADDR_PAGE_TIMER:     local_rd = page_timer_q[7:0];
      16'h0009:            local_rd = page_timer_q[15:8];
      16'h000A:            local_rd = page_timer_q[23:16];
      16'h000B:            local_rd = page_timer_q[31:24];
      ADDR_PAGE_BASE:      local_rd = page_base_q[7:0];
      16'h000D:            local_rd = page_base_q[15:8];
      16'h000E:            local_rd = page_base_q[23:16];
      16'h000F:            local_rd = page_base_q[31:24];
      ADDR_PAGE_LOAD:      local_rd = {6'd0, page_base_q[33:32]};
      ADDR_PEAK_OCC:       local_rd = {2'd0, peak_q};
      default:             local_rd = event_space ? event_rd : 8'h00;
    endcase
  end

endmodule
