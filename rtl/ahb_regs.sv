// ====================================================================
// ahb_regs.sv   AHB-Lite registers and bridge to the core
// ====================================================================

module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic            hclk,
  input  logic            hrst_n,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic            hreadyout,
  output logic            hresp,
  output logic [31:0]     hrdata,
  output logic            irq,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  output logic            bridge_valid,
  input  logic            bridge_ready,
  output logic            bridge_write,
  output logic [7:0]      bridge_addr,
  output logic [31:0]     bridge_wdata,
  input  logic            bridge_rsp_valid,
  input  logic [31:0]     bridge_rsp_data,
  input  logic [1:0]      page_done,
  input  logic [1:0][1:0] pages_dropped,
  input  logic [1:0]      header_error,
  input  logic            read_error,
  input  logic [1:0][3:0] buffer_state
);

  // Word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID           = 10'h100;
  localparam logic [9:0] ADDR_STATUS       = 10'h101;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h102;
  localparam logic [9:0] ADDR_DROP_COUNT   = 10'h103;
  localparam logic [9:0] ADDR_HEADER_COUNT = 10'h104;
  localparam logic [9:0] ADDR_PAGE_COUNT   = 10'h105;
  localparam logic [9:0] ADDR_BUFFER_STATE = 10'h106;

  localparam logic [31:0] ID_VALUE = {16'h4B4C, 8'd1, 8'(LANES)};

  localparam int STATUS_BITS = 5;

  typedef enum logic [1:0] {
    HOST_IDLE  = 2'd0,
    HOST_LOAD  = 2'd1,
    HOST_WAIT  = 2'd2,
    HOST_ERROR = 2'd3
  } host_state_t;

  typedef enum logic [2:0] {
    BRIDGE_BLOCKED  = 3'd0,
    BRIDGE_IDLE     = 3'd1,
    BRIDGE_DECODE   = 3'd2,
    BRIDGE_TABLE    = 3'd3,
    BRIDGE_RESPONSE = 3'd4,
    BRIDGE_DONE     = 3'd5
  } bridge_state_t;

  // hclk side
  logic                   transfer;
  logic                   size_ok;
  logic                   target_table;
  logic                   target_core;
  logic                   target_local;
  logic                   access_error;

  host_state_t            host_state;
  host_state_t            host_next;
  logic                   hreadyout_next;
  logic                   hresp_next;

  logic                   core_up;
  logic                   ack_seen;
  logic                   req;
  logic                   req_next;
  logic                   bridge_load;
  logic                   bridge_load_clk;

  logic [8:0]             access_addr;
  logic                   access_write;
  logic                   enable_write;
  logic [STATUS_BITS-1:0] irq_enable;
  logic [STATUS_BITS-1:0] enable_value;
  logic [STATUS_BITS-1:0] status_seen;

  logic                   local_read;
  logic                   read_done;
  logic                   hrdata_load;
  logic                   hrdata_clk;
  logic [31:0]            local_data;

  logic [8:0]             host_addr;
  logic                   host_write;
  logic [31:0]            host_wdata;

  // core_clk side
  bridge_state_t          bridge_state;
  bridge_state_t          bridge_next;
  logic                   req_seen;
  logic                   orphan;
  logic                   answer;
  logic                   ack;
  logic                   capture;
  logic                   capture_clk;
  logic                   respond;
  logic                   respond_clk;
  logic [8:0]             core_addr;
  logic                   core_write;
  logic [31:0]            core_wdata;
  logic [31:0]            register_data;
  logic [31:0]            response_data;

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_clear;
  logic [1:0][15:0]       drop_count;
  logic [1:0][15:0]       header_count;
  logic [1:0][15:0]       page_count;

  // ==================================================================
  // hclk side
  // ==================================================================

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  sync_cell u_core_up_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_up)
  );

  sync_cell u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  for (genvar bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin : g_status_sync
    sync_cell u_sync (
      .clk (hclk),
      .d   (status[bit_index]),
      .q   (status_seen[bit_index])
    );
  end

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------

  assign transfer     = hsel && hready && htrans[1];
  assign size_ok      = hsize == 3'd2;
  assign target_table = haddr[11:10] == 2'b00;

  assign target_core  = target_table
                     || haddr[11:2] == ADDR_STATUS
                     || haddr[11:2] == ADDR_DROP_COUNT
                     || haddr[11:2] == ADDR_HEADER_COUNT
                     || haddr[11:2] == ADDR_PAGE_COUNT
                     || haddr[11:2] == ADDR_BUFFER_STATE;

  assign target_local = haddr[11:2] == ADDR_ID
                     || haddr[11:2] == ADDR_IRQ_ENABLE;

  assign access_error = !size_ok
                     || !(target_core || target_local)
                     || (target_core && !core_up);

  // ------------------------------------------------------------------
  // Transfer state
  // ------------------------------------------------------------------

  // The second cycle of an ERROR is HOST_IDLE with hresp still high, so a
  // new address phase can be taken in it.
  always_comb begin
    host_next      = host_state;
    hreadyout_next = 1'b0;
    hresp_next     = 1'b0;
    req_next       = req;
    bridge_load    = 1'b0;
    read_done      = 1'b0;

    case (host_state)
      HOST_IDLE: begin
        hreadyout_next = 1'b1;
        if (transfer) begin
          if (access_error) begin
            host_next      = HOST_ERROR;
            hreadyout_next = 1'b0;
            hresp_next     = 1'b1;
          end else if (target_core) begin
            host_next      = HOST_LOAD;
            hreadyout_next = 1'b0;
          end
        end
      end
      HOST_LOAD: begin
        if (!core_up) begin
          host_next  = HOST_ERROR;
          hresp_next = 1'b1;
        end else if (!ack_seen) begin
          host_next   = HOST_WAIT;
          req_next    = 1'b1;
          bridge_load = 1'b1;
        end
      end
      HOST_WAIT: begin
        if (ack_seen) begin
          host_next      = HOST_IDLE;
          hreadyout_next = 1'b1;
          req_next       = 1'b0;
          read_done      = 1'b1;
        end else if (!core_up) begin
          host_next  = HOST_ERROR;
          hresp_next = 1'b1;
          req_next   = 1'b0;
        end
      end
      HOST_ERROR: begin
        host_next      = HOST_IDLE;
        hreadyout_next = 1'b1;
        hresp_next     = 1'b1;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      host_state <= HOST_IDLE;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      req        <= 1'b0;
    end else begin
      host_state <= host_next;
      hreadyout  <= hreadyout_next;
      hresp      <= hresp_next;
      req        <= req_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (host_state == HOST_IDLE && transfer) begin
      access_addr  <= {!target_table, haddr[9:2]};
      access_write <= hwrite;
    end
  end

  // ------------------------------------------------------------------
  // Local registers
  // ------------------------------------------------------------------

  assign local_read = host_state == HOST_IDLE
                   && transfer
                   && !access_error
                   && target_local
                   && !hwrite;

  // IRQ_ENABLE is written at the end of its data phase, which may be the
  // address phase of a read of it. The read takes hwdata in that case.
  assign enable_value = enable_write ? hwdata[STATUS_BITS-1:0] : irq_enable;

  assign local_data = haddr[11:2] == ADDR_ID ? ID_VALUE
                                             : {{(32-STATUS_BITS){1'b0}}, enable_value};

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      enable_write <= 1'b0;
      irq_enable   <= '0;
    end else begin
      enable_write <= host_state == HOST_IDLE
                   && transfer
                   && !access_error
                   && haddr[11:2] == ADDR_IRQ_ENABLE
                   && hwrite;
      irq_enable   <= enable_value;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  assign hrdata_load = local_read || read_done;

  clock_gate u_hrdata_gate (
    .clk     (hclk),
    .enable  (hrdata_load),
    .scan_en (scan_en),
    .gclk    (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    hrdata <= host_state == HOST_WAIT ? response_data : local_data;
  end

  // ------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_seen & irq_enable);
    end
  end

  // ------------------------------------------------------------------
  // Bridge request registers
  // ------------------------------------------------------------------

  // No reset, so that an access the core has already sampled keeps its
  // address and data through hresetn. They load only on the way out of
  // HOST_LOAD, where req and ack are both low.
  clock_gate u_bridge_gate (
    .clk     (hclk),
    .enable  (bridge_load),
    .scan_en (scan_en),
    .gclk    (bridge_load_clk)
  );

  always_ff @(posedge bridge_load_clk) begin
    host_addr  <= access_addr;
    host_write <= access_write;
    host_wdata <= hwdata;
  end

  // ==================================================================
  // core_clk side
  // ==================================================================

  // ------------------------------------------------------------------
  // Bridge state
  // ------------------------------------------------------------------

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // After a core reset a request still high belongs to an access that
  // was answered with ERROR, so it is ignored until req has been low.
  // An access whose req falls before it completes was abandoned by an
  // hresetn. It completes without ack, because a req seen after that is
  // a new access and must not take the old answer.
  assign answer = req_seen && !orphan;

  always_comb begin
    bridge_next = bridge_state;
    case (bridge_state)
      BRIDGE_BLOCKED: begin
        if (!req_seen) begin
          bridge_next = BRIDGE_IDLE;
        end
      end
      BRIDGE_IDLE: begin
        if (req_seen) begin
          bridge_next = BRIDGE_DECODE;
        end
      end
      BRIDGE_DECODE: begin
        if (core_addr[8] && answer) begin
          bridge_next = BRIDGE_DONE;
        end else if (core_addr[8]) begin
          bridge_next = BRIDGE_IDLE;
        end else begin
          bridge_next = BRIDGE_TABLE;
        end
      end
      BRIDGE_TABLE: begin
        if (bridge_ready) begin
          bridge_next = BRIDGE_RESPONSE;
        end
      end
      BRIDGE_RESPONSE: begin
        if (bridge_rsp_valid && answer) begin
          bridge_next = BRIDGE_DONE;
        end else if (bridge_rsp_valid) begin
          bridge_next = BRIDGE_IDLE;
        end
      end
      BRIDGE_DONE: begin
        if (!req_seen) begin
          bridge_next = BRIDGE_IDLE;
        end
      end
      default: begin
        bridge_next = BRIDGE_BLOCKED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_state <= BRIDGE_BLOCKED;
      bridge_valid <= 1'b0;
      ack          <= 1'b0;
      orphan       <= 1'b0;
    end else begin
      bridge_state <= bridge_next;
      bridge_valid <= bridge_next == BRIDGE_TABLE;
      ack          <= bridge_next == BRIDGE_DONE;
      orphan       <= bridge_state != BRIDGE_IDLE && (orphan || !req_seen);
    end
  end

  // ------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------

  assign capture = bridge_state == BRIDGE_IDLE && req_seen;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_addr  <= host_addr;
    core_write <= host_write;
    core_wdata <= host_wdata;
  end

  assign bridge_addr  = core_addr[7:0];
  assign bridge_write = core_write;
  assign bridge_wdata = core_wdata;

  // ------------------------------------------------------------------
  // Core registers
  // ------------------------------------------------------------------

  always_comb begin
    case (core_addr[7:0])
      ADDR_STATUS[7:0]:       register_data = {{(32-STATUS_BITS){1'b0}}, status};
      ADDR_DROP_COUNT[7:0]:   register_data = drop_count;
      ADDR_HEADER_COUNT[7:0]: register_data = header_count;
      ADDR_PAGE_COUNT[7:0]:   register_data = page_count;
      ADDR_BUFFER_STATE[7:0]: register_data = {24'd0, buffer_state};
      default:                register_data = 32'd0;
    endcase
  end

  assign status_set[0] = |pages_dropped[0];
  assign status_set[1] = |pages_dropped[1];
  assign status_set[2] = header_error[0];
  assign status_set[3] = header_error[1];
  assign status_set[4] = read_error;

  assign status_clear = bridge_state == BRIDGE_DECODE
                     && core_addr == {1'b1, ADDR_STATUS[7:0]}
                     && core_write
                      ? core_wdata[STATUS_BITS-1:0]
                      : '0;

  // An event in the cycle of a clearing write leaves its bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count   <= '0;
      header_count <= '0;
      page_count   <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        drop_count[ch]   <= drop_count[ch] + 16'(pages_dropped[ch]);
        header_count[ch] <= header_count[ch] + 16'(header_error[ch]);
        page_count[ch]   <= page_count[ch] + 16'(page_done[ch]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------

  // No reset, so a core reset cannot change the data while the hclk side
  // may still be taking it on a late ack.
  assign respond = (bridge_state == BRIDGE_DECODE && core_addr[8])
                || (bridge_state == BRIDGE_RESPONSE && bridge_rsp_valid);

  clock_gate u_respond_gate (
    .clk     (clk),
    .enable  (respond),
    .scan_en (scan_en),
    .gclk    (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    response_data <= bridge_state == BRIDGE_RESPONSE ? bridge_rsp_data : register_data;
  end

endmodule
