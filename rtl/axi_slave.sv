// AXI4-Lite slave on axi_clk. It takes one access at a time, answers ID and
// unmapped addresses itself, and hands every other access to the core side on
// a four-phase req/ack handshake. The payload flops have no reset and load only
// when an access is taken, so they hold still while the core may sample them.
// After a reset and after every access the next one waits for ack low, and an
// access gets SLVERR while core_up is low or if core_up drops before the ack.
module axi_slave
  import douse_pkg::TILE_IDENT;
(
  input  logic axi_clk,
  input  logic axi_rst,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  output logic req,
  output logic access_write,
  output logic [3:0] access_index,
  output logic [21:0] access_wdata,
  output logic [2:0] access_wstrb,
  input  logic ack,
  input  logic core_up,
  input  logic [31:0] core_rdata,
  input  logic core_error
);

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    ACCEPT,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state_q;
  state_t state_next;

  // Crossing inputs
  logic ack_sync;
  logic core_up_sync;

  sync_cell ack_sync_cell (
    .clk(axi_clk),
    .d(ack),
    .q(ack_sync)
  );

  sync_cell core_up_sync_cell (
    .clk(axi_clk),
    .d(core_up),
    .q(core_up_sync)
  );

  // Channel select
  logic write_ready_q;
  logic read_ready_q;
  logic prefer_read_q;
  logic write_pending;
  logic pick_write;
  logic pick_read;

  assign write_pending = s_axi_awvalid & s_axi_wvalid;
  assign pick_write = (state_q == IDLE) & write_pending & ~(prefer_read_q & s_axi_arvalid);
  assign pick_read = (state_q == IDLE) & s_axi_arvalid & ~pick_write;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) write_ready_q <= 1'b0;
    else write_ready_q <= pick_write;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) read_ready_q <= 1'b0;
    else read_ready_q <= pick_read;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) prefer_read_q <= 1'b0;
    else if (pick_write | pick_read) prefer_read_q <= pick_write;
  end

  // The ready flops can still be high in the first cycle of reset, so the
  // ports are masked to accept nothing while the slave is in reset.
  assign s_axi_awready = write_ready_q & ~axi_rst;
  assign s_axi_wready = write_ready_q & ~axi_rst;
  assign s_axi_arready = read_ready_q & ~axi_rst;

  // The response valid flops clear one edge after the reset rises, so the valids are
  // masked the same way: no response transfers while the slave is in reset.
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_bvalid = bvalid_q & ~axi_rst;
  assign s_axi_rvalid = rvalid_q & ~axi_rst;

  // Address decode
  logic write_take;
  logic read_take;
  logic [11:2] take_addr;
  logic [3:0] take_index;
  logic take_mapped;
  logic take_ident;

  assign write_take = write_ready_q & ~axi_rst & s_axi_awvalid & s_axi_wvalid;
  assign read_take = read_ready_q & ~axi_rst & s_axi_arvalid;
  assign take_addr = write_take ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign take_index = take_addr[5:2];
  assign take_mapped = (take_addr[11:6] == 6'd0) & (take_index != 4'd6) & (take_index != 4'd7);
  assign take_ident = take_index == 4'd0;

  // Payload
  always_ff @(posedge axi_clk) begin
    if (write_take | read_take) access_write <= write_take;
  end

  always_ff @(posedge axi_clk) begin
    if (write_take | read_take) access_index <= take_index;
  end

  always_ff @(posedge axi_clk) begin
    if (write_take) access_wdata <= s_axi_wdata[21:0];
  end

  always_ff @(posedge axi_clk) begin
    if (write_take) access_wstrb <= s_axi_wstrb[2:0];
  end

  // Handshake and response
  logic local_done;
  logic local_error;
  logic launch;
  logic abort;
  logic complete;
  logic respond;
  logic response_taken;
  logic error_next;
  logic load_read_data;
  logic [31:0] read_data_next;

  assign local_done = (write_take | read_take) & (~take_mapped | take_ident | ~core_up_sync);
  assign local_error = ~take_mapped | ~take_ident & ~core_up_sync;
  assign launch = (write_take | read_take) & ~local_done;
  assign abort = (state_q == WAIT_ACK) & ~core_up_sync;
  assign complete = (state_q == WAIT_ACK) & core_up_sync & ack_sync;
  assign respond = local_done | abort | complete;
  assign response_taken = s_axi_bvalid & s_axi_bready | s_axi_rvalid & s_axi_rready;

  always_comb begin
    if (local_done) error_next = local_error;
    else if (abort) error_next = 1'b1;
    else error_next = core_error;
  end

  always_comb begin
    if (local_done) read_data_next = (take_mapped & take_ident) ? TILE_IDENT : 32'd0;
    else if (abort) read_data_next = 32'd0;
    else read_data_next = core_rdata;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) req <= 1'b0;
    else if (launch | abort | complete) req <= launch;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) bvalid_q <= 1'b0;
    else if (respond | s_axi_bready) bvalid_q <= respond & (local_done ? write_take : access_write);
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) rvalid_q <= 1'b0;
    else if (respond | s_axi_rready) rvalid_q <= respond & ~(local_done ? write_take : access_write);
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) s_axi_bresp <= 2'b00;
    else if (respond) s_axi_bresp <= {error_next, 1'b0};
  end

  assign s_axi_rresp = s_axi_bresp;

  assign load_read_data = respond & ~(local_done ? write_take : access_write);

  always_ff @(posedge axi_clk) begin
    if (load_read_data) s_axi_rdata <= read_data_next;
  end

  // Sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      RELEASE: if (~ack_sync) state_next = IDLE;
      IDLE: if (pick_write | pick_read) state_next = ACCEPT;
      ACCEPT: begin
        if (launch) state_next = WAIT_ACK;
        else if (local_done) state_next = RESPOND;
        else state_next = IDLE;
      end
      WAIT_ACK: if (abort | complete) state_next = RESPOND;
      RESPOND: if (response_taken) state_next = RELEASE;
      default: state_next = RELEASE;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) state_q <= RELEASE;
    else state_q <= state_next;
  end

endmodule
