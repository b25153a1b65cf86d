// ============================================================================
// hbu_axil_master.sv  AXI4-Lite master on core_clk with ctl_phase
// ============================================================================

module hbu_axil_master (
  input  logic        core_clk,
  input  logic        strobe,
  input  logic        ctl_phase,
  input  logic        abort,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Percent of ctl_clk cycles with bready or rready high
  int unsigned bready_percent = 100;
  int unsigned rready_percent = 100;

  // Longest wait for any handshake, in ctl_clk cycles
  int unsigned patience = 400;

  bit [31:0] random_state = 32'h1234_5678;

  initial begin
    awvalid = 0;
    awaddr  = 0;
    wvalid  = 0;
    wdata   = 0;
    wstrb   = 0;
    bready  = 0;
    arvalid = 0;
    araddr  = 0;
    rready  = 0;
  end

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic void seed(bit [31:0] value);
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endfunction

  // Response fields as they stood at the last handshake
  bit [1:0]  bresp_seen = 0;
  bit [31:0] rdata_seen = 0;
  bit [1:0]  rresp_seen = 0;

  // Waits for the drive point after the next ctl_clk edge. The handshakes
  // of that edge are taken from the sample point before it.
  task automatic ctl_edge(output bit [4:0] handshakes);
    do @(negedge strobe); while (!ctl_phase);
    handshakes = {rvalid & rready, arvalid & arready, bvalid & bready, wvalid & wready, awvalid & awready};
    if (handshakes[2]) bresp_seen = bresp;
    if (handshakes[4]) begin
      rdata_seen = rdata;
      rresp_seen = rresp;
    end
    @(posedge strobe);
  endtask

  task automatic align();
    bit [4:0] ignored;
    ctl_edge(ignored);
  endtask

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  // address_delay and data_delay hold each valid back by that many ctl_clk
  // cycles. done is 0 when abort ended the transfer or patience ran out.
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                       input int address_delay, input int data_delay,
                       output bit [1:0] response, output bit done);
    bit [4:0] handshakes;
    bit address_taken;
    bit data_taken;
    int waited;
    address_taken = 0;
    data_taken    = 0;
    done          = 0;
    response      = 0;
    waited        = 0;
    align();
    awaddr = address;
    wdata  = data;
    wstrb  = strobes;
    forever begin
      if (abort) break;
      awvalid = !address_taken && address_delay <= 0;
      wvalid  = !data_taken && data_delay <= 0;
      bready  = address_taken && data_taken ? chance(bready_percent) : chance(50);
      ctl_edge(handshakes);
      address_delay--;
      data_delay--;
      if (handshakes[0]) address_taken = 1;
      if (handshakes[1]) data_taken = 1;
      if (handshakes[2]) begin
        response = bresp_seen;
        done = address_taken && data_taken;
        break;
      end
      if (++waited > patience) break;
    end
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Two writes back to back
  // --------------------------------------------------------------------------
  // The second write is offered as soon as the first has been taken, before
  // its response, so the slave must hold it off until that response is taken.
  task automatic write_pair(input bit [11:0] address [2], input bit [31:0] data [2],
                            output bit [1:0] response [2], output int done);
    bit [4:0] handshakes;
    int offered;
    int answered;
    bit address_taken;
    bit data_taken;
    int waited;
    offered       = 0;
    answered      = 0;
    address_taken = 0;
    data_taken    = 0;
    waited        = 0;
    response[0]   = 0;
    response[1]   = 0;
    align();
    forever begin
      if (abort) break;
      if (offered < 2) begin
        awaddr = address[offered];
        wdata  = data[offered];
        wstrb  = 4'hF;
      end
      awvalid = offered < 2 && !address_taken;
      wvalid  = offered < 2 && !data_taken;
      bready  = chance(bready_percent);
      ctl_edge(handshakes);
      if (handshakes[0]) address_taken = 1;
      if (handshakes[1]) data_taken = 1;
      if (address_taken && data_taken) begin
        offered++;
        address_taken = 0;
        data_taken    = 0;
      end
      if (handshakes[2] && answered < 2) begin
        response[answered] = bresp_seen;
        answered++;
      end
      waited++;
      if (answered == 2 || waited > patience) break;
    end
    done    = answered;
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Second write behind a held response
  // --------------------------------------------------------------------------
  // bready stays low for hold ctl_clk cycles after the first write is taken,
  // while the second write is offered. early counts handshakes of the second
  // write at edges before the first response was taken.
  task automatic write_held(input bit [11:0] address [2], input bit [31:0] data [2], input int hold,
                            output bit [1:0] response [2], output int done, output int early);
    bit [4:0] handshakes;
    int offered;
    int answered;
    bit address_taken;
    bit data_taken;
    int held;
    int waited;
    offered       = 0;
    answered      = 0;
    address_taken = 0;
    data_taken    = 0;
    held          = 0;
    waited        = 0;
    early         = 0;
    response[0]   = 0;
    response[1]   = 0;
    align();
    forever begin
      if (abort) break;
      if (offered < 2) begin
        awaddr = address[offered];
        wdata  = data[offered];
        wstrb  = 4'hF;
      end
      awvalid = offered < 2 && !address_taken;
      wvalid  = offered < 2 && !data_taken;
      bready  = offered > 0 && held >= hold;
      ctl_edge(handshakes);
      if (offered == 1 && answered == 0 && (handshakes[0] || handshakes[1]) && !handshakes[2]) early++;
      if (handshakes[0]) address_taken = 1;
      if (handshakes[1]) data_taken = 1;
      if (address_taken && data_taken) begin
        offered++;
        address_taken = 0;
        data_taken    = 0;
      end
      if (offered > 0) held++;
      if (handshakes[2] && answered < 2) begin
        response[answered] = bresp_seen;
        answered++;
      end
      waited++;
      if (answered == 2 || waited > patience) break;
    end
    done    = answered;
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Two reads back to back
  // --------------------------------------------------------------------------
  task automatic read_pair(input bit [11:0] address [2], output bit [31:0] data [2], output int done);
    bit [4:0] handshakes;
    int offered;
    int answered;
    int waited;
    offered  = 0;
    answered = 0;
    waited   = 0;
    data[0]  = 0;
    data[1]  = 0;
    align();
    forever begin
      if (abort) break;
      if (offered < 2) araddr = address[offered];
      arvalid = offered < 2;
      rready  = chance(rready_percent);
      ctl_edge(handshakes);
      if (handshakes[3]) offered++;
      if (handshakes[4] && answered < 2) begin
        data[answered] = rdata_seen;
        answered++;
      end
      waited++;
      if (answered == 2 || waited > patience) break;
    end
    done    = answered;
    arvalid = 0;
    rready  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Write and read left pending
  // --------------------------------------------------------------------------
  // bready and rready stay low, so both responses are still pending when the
  // task returns. taken is 0 when abort or patience ended it first.
  task automatic open_pair(input bit [11:0] write_address, input bit [31:0] data, input bit [11:0] read_address,
                           output bit taken);
    bit [4:0] handshakes;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    int waited;
    address_taken = 0;
    data_taken    = 0;
    read_taken    = 0;
    taken         = 0;
    waited        = 0;
    align();
    awaddr = write_address;
    wdata  = data;
    wstrb  = 4'hF;
    araddr = read_address;
    bready = 0;
    rready = 0;
    forever begin
      if (abort) break;
      awvalid = !address_taken;
      wvalid  = !data_taken;
      arvalid = !read_taken;
      ctl_edge(handshakes);
      if (handshakes[0]) address_taken = 1;
      if (handshakes[1]) data_taken = 1;
      if (handshakes[3]) read_taken = 1;
      if (address_taken && data_taken && read_taken) begin
        taken = 1;
        break;
      end
      if (++waited > patience) break;
    end
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  task automatic read(input bit [11:0] address, input int address_delay,
                      output bit [31:0] data, output bit [1:0] response, output bit done);
    bit [4:0] handshakes;
    bit address_taken;
    int waited;
    address_taken = 0;
    done          = 0;
    data          = 0;
    response      = 0;
    waited        = 0;
    align();
    araddr = address;
    forever begin
      if (abort) break;
      arvalid = !address_taken && address_delay <= 0;
      rready  = chance(address_taken ? rready_percent : 50);
      ctl_edge(handshakes);
      address_delay--;
      if (handshakes[3]) address_taken = 1;
      if (handshakes[4]) begin
        data     = rdata_seen;
        response = rresp_seen;
        done     = address_taken;
        break;
      end
      if (++waited > patience) break;
    end
    arvalid = 0;
    rready  = 0;
  endtask

endmodule
