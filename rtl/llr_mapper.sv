// ====================================================================
// llr_mapper.sv   read pipeline, LLR sets, table and descriptor arbiters
// ====================================================================

module llr_mapper (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Read port
  input  logic              req_valid,
  input  logic              req_chan,
  input  logic              req_buf,
  input  logic [8:0]        req_block,
  input  logic              req_last,
  output logic              rsp_valid,
  output logic [255:0]      rsp_data,

  // Banks, n = 8*chan + 4*buf + index
  output logic [15:0]       bank_rd_en,
  output logic [15:0][7:0]  bank_rd_addr,
  input  logic [15:0][63:0] bank_rd_data,

  // Buffer control, buffer 2*chan + buf
  input  logic [3:0]        readable,
  output logic [3:0]        read_start,
  output logic [3:0]        release_buf,
  output logic              read_error,
  input  logic [1:0]        set_req_valid,
  output logic [1:0]        set_req_ready,
  input  logic [1:0]        set_req_buf,
  input  logic [1:0][7:0]   set_req_group,

  // LLR table
  output logic              table_ce,
  output logic              table_we,
  output logic [7:0]        table_addr,
  output logic [31:0]       table_wdata,
  input  logic [31:0]       table_rdata,

  // AHB bridge
  input  logic              bridge_valid,
  output logic              bridge_ready,
  input  logic              bridge_write,
  input  logic [7:0]        bridge_addr,
  input  logic [31:0]       bridge_wdata,
  output logic              bridge_rsp_valid,
  output logic [31:0]       bridge_rsp_data,

  // Descriptors
  input  logic [1:0]        desc_valid,
  output logic [1:0]        desc_ready,
  input  logic [1:0][31:0]  desc_data,
  output logic              cw_valid,
  input  logic              cw_ready,
  output logic [31:0]       cw_desc
);

  // ------------------------------------------------------------------
  // Edge t: request capture
  // ------------------------------------------------------------------

  logic        capture_valid;
  logic        capture_last;
  logic [1:0]  capture_buffer;
  logic [8:0]  capture_block;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      capture_last   <= req_last;
      capture_buffer <= {req_chan, req_buf};
      capture_block  <= req_block;
    end
  end

  // ------------------------------------------------------------------
  // Edge t+1: readability, bank enables and addresses
  // ------------------------------------------------------------------

  logic [3:0]      issue_last_buffer;
  logic [3:0]      access_last_buffer;
  logic [3:0]      select_last_buffer;
  logic [3:0]      response_last_buffer;

  logic [3:0]      capture_onehot;
  logic [3:0]      last_in_flight;
  logic            capture_readable;
  logic [2:0][7:0] plane_addr;
  logic [3:0][1:0] index_plane;
  logic [3:0][7:0] index_addr;
  logic [3:0]      index_used;
  logic [15:0]     bank_read;
  logic [3:0]      started;

  assign capture_onehot   = 4'b0001 << capture_buffer;
  assign last_in_flight   = issue_last_buffer | access_last_buffer | select_last_buffer | response_last_buffer;
  assign capture_readable = capture_valid && |(capture_onehot & readable & ~last_in_flight);

  assign plane_addr[0] = {1'b0, capture_block[8:2]};
  assign plane_addr[1] = plane_addr[0] + 8'd72;
  assign plane_addr[2] = plane_addr[0] + 8'd144;

  // Plane of each bank index for this block
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      index_plane[index] = 2'(index) - capture_block[1:0];
      index_used[index]  = index_plane[index] != 2'd3;
      case (index_plane[index])
        2'd1:    index_addr[index] = plane_addr[1];
        2'd2:    index_addr[index] = plane_addr[2];
        default: index_addr[index] = plane_addr[0];
      endcase
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++)
      bank_read[bank] = capture_readable && capture_onehot[bank / 4] && index_used[bank % 4];
  end

  logic       issue_valid;
  logic       issue_readable;
  logic [1:0] issue_buffer;
  logic [1:0] issue_rotation;

  // A buffer reports read_start once, then not again until it has
  // stopped being readable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en        <= '0;
      issue_valid       <= 1'b0;
      issue_readable    <= 1'b0;
      issue_last_buffer <= '0;
      read_error        <= 1'b0;
      read_start        <= '0;
      started           <= '0;
    end else begin
      bank_rd_en        <= bank_read;
      issue_valid       <= capture_valid;
      issue_readable    <= capture_readable;
      issue_last_buffer <= (capture_valid && capture_last) ? capture_onehot : 4'b0000;
      read_error        <= capture_valid && !capture_readable;
      read_start        <= capture_readable ? (capture_onehot & ~started) : 4'b0000;
      started           <= readable & (started | (capture_readable ? capture_onehot : 4'b0000));
    end
  end

  // Each bank keeps its own address register, placed near the bank. It
  // loads only with its read, which also keeps synthesis from merging the
  // copies of one bank index.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++)
      if (bank_read[bank])
        bank_rd_addr[bank] <= index_addr[bank % 4];
    issue_buffer   <= capture_buffer;
    issue_rotation <= capture_block[1:0];
  end

  // ------------------------------------------------------------------
  // Edge t+2: SRAM read, word selects decoded
  // ------------------------------------------------------------------

  logic            access_valid;
  logic            access_readable;
  logic [1:0]      access_buffer;
  logic [3:0]      buffer_select;
  logic [3:0]      plane_select [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid       <= 1'b0;
      access_readable    <= 1'b0;
      access_last_buffer <= '0;
      buffer_select      <= '0;
    end else begin
      access_valid       <= issue_valid;
      access_readable    <= issue_readable;
      access_last_buffer <= issue_last_buffer;
      buffer_select      <= issue_readable ? (4'b0001 << issue_buffer) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 3; plane++)
      plane_select[plane] <= 4'b0001 << (issue_rotation + 2'(plane));
    access_buffer <= issue_buffer;
  end

  // ------------------------------------------------------------------
  // Edge t+3: plane words from 16 banks
  // ------------------------------------------------------------------

  // Both selects are one-hot registers, so the SRAM outputs see two AND-OR
  // levels only. Banks that were not read drive X and are masked here.
  logic [3:0][63:0] index_word;
  logic [2:0][63:0] plane_word;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      index_word[index] = '0;
      for (int b = 0; b < 4; b++)
        if (buffer_select[b])
          index_word[index] = index_word[index] | bank_rd_data[4*b + index];
    end
    for (int plane = 0; plane < 3; plane++) begin
      plane_word[plane] = '0;
      for (int index = 0; index < 4; index++)
        if (plane_select[plane][index])
          plane_word[plane] = plane_word[plane] | index_word[index];
    end
  end

  logic             select_valid;
  logic             select_readable;
  logic [2:0][63:0] select_plane;
  logic [31:0]      select_set;
  logic [31:0]      llr_set [4];
  logic             select_clk;

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (access_readable),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_plane <= plane_word;
    select_set   <= llr_set[access_buffer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid       <= 1'b0;
      select_readable    <= 1'b0;
      select_last_buffer <= '0;
    end else begin
      select_valid       <= access_valid;
      select_readable    <= access_readable;
      select_last_buffer <= access_last_buffer;
    end
  end

  // ------------------------------------------------------------------
  // Edge t+4: LLR mapping into the output register
  // ------------------------------------------------------------------

  logic [255:0] mapped;

  for (genvar c = 0; c < 64; c++) begin : g_cell
    logic [2:0] sense_index;

    assign sense_index      = {select_plane[0][c], select_plane[1][c], select_plane[2][c]};
    assign mapped[4*c +: 4] = select_set[4*sense_index +: 4];
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (select_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n)
      rsp_data <= '0;
    else
      rsp_data <= select_readable ? mapped : '0;
  end

  // The release leaves with the last beat, so a set fetched for the next
  // page can never reach a beat of this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid            <= 1'b0;
      release_buf          <= '0;
      response_last_buffer <= '0;
    end else begin
      rsp_valid            <= select_valid;
      release_buf          <= select_readable ? select_last_buffer : 4'b0000;
      response_last_buffer <= select_last_buffer;
    end
  end

  // ------------------------------------------------------------------
  // LLR table arbiter
  // ------------------------------------------------------------------

  logic       fetch_grant;
  logic       bridge_grant;
  logic       fetch_pending;
  logic [1:0] fetch_buffer;
  logic       bridge_pending;
  logic       bridge_read_pending;

  // Set fetches go first, so a fetch that meets a bridge write to the
  // same group reads the old entry.
  assign set_req_ready[0] = rst_n && set_req_valid[0];
  assign set_req_ready[1] = rst_n && set_req_valid[1] && !set_req_valid[0];
  assign bridge_ready     = rst_n && !(|set_req_valid);

  assign fetch_grant  = |set_req_ready;
  assign bridge_grant = bridge_valid && bridge_ready;

  assign table_ce    = fetch_grant || bridge_grant;
  assign table_we    = bridge_grant && bridge_write;
  assign table_wdata = bridge_wdata;

  always_comb begin
    if (set_req_valid[0])
      table_addr = set_req_group[0];
    else if (set_req_valid[1])
      table_addr = set_req_group[1];
    else
      table_addr = bridge_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending       <= 1'b0;
      bridge_pending      <= 1'b0;
      bridge_read_pending <= 1'b0;
      bridge_rsp_valid    <= 1'b0;
    end else begin
      fetch_pending       <= fetch_grant;
      bridge_pending      <= bridge_grant;
      bridge_read_pending <= bridge_grant && !bridge_write;
      bridge_rsp_valid    <= bridge_pending;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= set_req_valid[0] ? {1'b0, set_req_buf[0]} : {1'b1, set_req_buf[1]};
    if (bridge_read_pending)
      bridge_rsp_data <= table_rdata;
  end

  // ------------------------------------------------------------------
  // LLR sets, one per buffer
  // ------------------------------------------------------------------

  logic [3:0] set_load;

  assign set_load = fetch_pending ? (4'b0001 << fetch_buffer) : 4'b0000;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_set
    logic        set_clk;
    logic [31:0] set_value;

    clock_gate u_set_gate (
      .clk     (clk),
      .enable  (set_load[buffer]),
      .scan_en (scan_en),
      .gclk    (set_clk)
    );

    always_ff @(posedge set_clk)
      set_value <= table_rdata;

    assign llr_set[buffer] = set_value;
  end

  // ------------------------------------------------------------------
  // Descriptor arbiter
  // ------------------------------------------------------------------

  // A descriptor is loaded only while the output register is empty, so
  // cw_ready reaches two flops. The owning channel learns of the
  // acceptance at the pins one cycle later and only then drops the
  // descriptor, which keeps a released buffer ready until then.
  logic       desc_turn;
  logic       desc_owner;
  logic       accept_pending;
  logic [1:0] desc_grant;
  logic       desc_load;

  assign desc_grant[0] = desc_valid[0] && (!desc_valid[1] || !desc_turn);
  assign desc_grant[1] = desc_valid[1] && (!desc_valid[0] || desc_turn);
  assign desc_load     = !cw_valid && !accept_pending && |desc_valid;
  assign desc_ready    = accept_pending ? {desc_owner, !desc_owner} : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid       <= 1'b0;
      accept_pending <= 1'b0;
    end else begin
      accept_pending <= cw_valid && cw_ready;
      if (desc_load)
        cw_valid <= 1'b1;
      else if (cw_ready)
        cw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_desc    <= '0;
      desc_turn  <= 1'b0;
      desc_owner <= 1'b0;
    end else if (desc_load) begin
      cw_desc    <= desc_grant[1] ? desc_data[1] : desc_data[0];
      desc_turn  <= desc_grant[0];
      desc_owner <= desc_grant[1];
    end
  end

endmodule
