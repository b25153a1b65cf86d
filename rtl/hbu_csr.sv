// ============================================================================
// hbu_csr.sv  AXI4-Lite slave and control registers
// ============================================================================

module hbu_csr #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        cmd_clear_ctl,
  output logic        cmd_flush_ctl,
  output logic        cmd_evclr_ctl,
  output logic [4:0]  age_limit,

  input  logic        clear_busy,
  input  logic        flush_busy,
  input  logic        idle,
  input  logic        rb_busy,
  input  logic [31:0] count_atomics,
  input  logic [31:0] count_beats,
  input  logic [31:0] count_stalls,
  input  logic [31:0] count_hits,
  input  logic [31:0] count_updates,
  input  logic [31:0] count_reads
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  INDEX_ID          = 10'h000;
  localparam logic [9:0]  INDEX_CONTROL     = 10'h001;
  localparam logic [9:0]  INDEX_STATUS      = 10'h002;
  localparam logic [9:0]  INDEX_AGE_LIMIT   = 10'h003;
  localparam logic [9:0]  INDEX_CONFIG      = 10'h004;
  localparam logic [9:0]  INDEX_EVT_ATOMICS = 10'h008;
  localparam logic [9:0]  INDEX_EVT_BEATS   = 10'h009;
  localparam logic [9:0]  INDEX_EVT_STALLS  = 10'h00A;
  localparam logic [9:0]  INDEX_EVT_HITS    = 10'h00B;
  localparam logic [9:0]  INDEX_EVT_UPDATES = 10'h00C;
  localparam logic [9:0]  INDEX_EVT_READS   = 10'h00D;

  localparam logic [31:0] ID_VALUE          = 32'h4842_5501;
  localparam logic [31:0] CONFIG_VALUE      = {20'd0, 4'd6, 4'd0, 4'(NUM_BANKS)};
  localparam logic [4:0]  AGE_LIMIT_RESET   = 5'd16;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // ==========================================================================
  // Ready gating
  // ==========================================================================

  logic aw_ready_q;
  logic w_ready_q;
  logic ar_ready_q;
  logic port_enable;

  // Both resets hold every ready low, the core one included, because the
  // commands and status behind this port live in the core domain.
  assign port_enable    = ~rst & ~core_rst;
  assign s_axil_awready = aw_ready_q & port_enable;
  assign s_axil_wready  = w_ready_q & port_enable;
  assign s_axil_arready = ar_ready_q & port_enable;

  // The response valids are gated by the control reset, so that a pending
  // response is dropped at the edge where the reset takes effect. Their
  // registers clear one ctl_clk edge later.
  logic bvalid_q;
  logic rvalid_q;

  assign s_axil_bvalid = bvalid_q & ~rst;
  assign s_axil_rvalid = rvalid_q & ~rst;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_fire;
  logic        w_fire;
  logic        addr_held;
  logic        data_held;
  logic        have_addr;
  logic        have_data;
  logic        write_go;
  logic        resp_pending;
  logic        resp_blocked;
  logic [9:0]  addr_q;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_bytes;
  logic        write_mapped;
  logic [4:0]  age_written;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire  = s_axil_wvalid & s_axil_wready;

  assign have_addr = addr_held | aw_fire;
  assign have_data = data_held | w_fire;
  assign write_go  = have_addr & have_data;

  assign write_index  = addr_held ? addr_q : s_axil_awaddr[11:2];
  assign write_data   = data_held ? data_q : s_axil_wdata;
  assign write_strobe = data_held ? strobe_q : s_axil_wstrb;

  // Strobed bytes only
  for (genvar k = 0; k < 4; k++) begin : g_strobe
    assign write_bytes[8*k +: 8] = write_data[8*k +: 8] & {8{write_strobe[k]}};
  end

  always_comb begin
    case (write_index)
      INDEX_ID,
      INDEX_CONTROL,
      INDEX_STATUS,
      INDEX_AGE_LIMIT,
      INDEX_CONFIG,
      INDEX_EVT_ATOMICS,
      INDEX_EVT_BEATS,
      INDEX_EVT_STALLS,
      INDEX_EVT_HITS,
      INDEX_EVT_UPDATES,
      INDEX_EVT_READS: write_mapped = 1'b1;
      default:         write_mapped = 1'b0;
    endcase
  end

  // Age limit clamp to 1..16
  always_comb begin
    if (write_bytes == '0) begin
      age_written = 5'd1;
    end else if (write_bytes > 32'd16) begin
      age_written = 5'd16;
    end else begin
      age_written = write_bytes[4:0];
    end
  end

  // A response still waiting for bready keeps the channel closed
  assign resp_blocked = resp_pending | (bvalid_q & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q    <= 1'b1;
      w_ready_q     <= 1'b1;
      addr_held     <= 1'b0;
      data_held     <= 1'b0;
      resp_pending  <= 1'b0;
      bvalid_q <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      aw_ready_q   <= ~have_addr & ~resp_blocked;
      w_ready_q    <= ~have_data & ~resp_blocked;
      addr_held    <= have_addr & ~write_go;
      data_held    <= have_data & ~write_go;
      resp_pending <= write_go;
      if (write_go) begin
        s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (resp_pending) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      addr_q <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      data_q   <= s_axil_wdata;
      strobe_q <= s_axil_wstrb;
    end
  end

  // ==========================================================================
  // Registers and commands
  // ==========================================================================

  logic       control_write;
  logic [2:0] command_q;

  assign control_write = write_go & (write_index == INDEX_CONTROL) & write_strobe[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      age_limit <= AGE_LIMIT_RESET;
      command_q <= '0;
    end else begin
      if (write_go && write_index == INDEX_AGE_LIMIT && write_strobe[0]) begin
        age_limit <= age_written;
      end
      command_q <= write_data[2:0] & {3{control_write}};
    end
  end

  // A command written at the edge where the control reset asserts loses its
  // response, so it is masked as well.
  assign cmd_clear_ctl = command_q[0] & ~rst;
  assign cmd_flush_ctl = command_q[1] & ~rst;
  assign cmd_evclr_ctl = command_q[2] & ~rst;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_fire;
  logic        read_pending;
  logic        unused_address_bits;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_fire = s_axil_arvalid & s_axil_arready;

  // Byte lanes within a word
  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_comb begin
    read_mapped = 1'b1;
    case (s_axil_araddr[11:2])
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CONTROL:     read_value = '0;
      INDEX_STATUS:      read_value = {28'd0, rb_busy, idle, flush_busy, clear_busy};
      INDEX_AGE_LIMIT:   read_value = {27'd0, age_limit};
      INDEX_CONFIG:      read_value = CONFIG_VALUE;
      INDEX_EVT_ATOMICS: read_value = count_atomics;
      INDEX_EVT_BEATS:   read_value = count_beats;
      INDEX_EVT_STALLS:  read_value = count_stalls;
      INDEX_EVT_HITS:    read_value = count_hits;
      INDEX_EVT_UPDATES: read_value = count_updates;
      INDEX_EVT_READS:   read_value = count_reads;
      default: begin
        read_value  = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Data is taken at the handshake edge, so a write at that edge is not seen
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready_q    <= 1'b1;
      read_pending  <= 1'b0;
      rvalid_q <= 1'b0;
      s_axil_rdata  <= '0;
      s_axil_rresp  <= RESP_OKAY;
    end else begin
      ar_ready_q   <= ~ar_fire & ~read_pending & ~(rvalid_q & ~s_axil_rready);
      read_pending <= ar_fire;
      if (ar_fire) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (read_pending) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

endmodule
