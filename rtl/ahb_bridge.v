// ============================================================================
// ahb_bridge.v  AHB-Lite register slave and request side of the handshake
// ============================================================================

module ahb_bridge (
  input  wire        clk_fabric,
  input  wire        reset,
  input  wire        close,

  // AHB-Lite slave
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  // handshake to the core domain
  output wire        xfer_req,
  output wire [11:0] xfer_addr,
  output wire        xfer_write,
  output wire [31:0] xfer_wdata,
  input  wire        xfer_ack,
  input  wire [31:0] xfer_rdata,
  input  wire        xfer_error,
  input  wire        core_busy
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  localparam [2:0] RECOVER = 3'd0;
  localparam [2:0] IDLE    = 3'd1;
  localparam [2:0] LOAD    = 3'd2;
  localparam [2:0] WAIT    = 3'd3;
  localparam [2:0] RESPOND = 3'd4;
  localparam [2:0] ERROR1  = 3'd5;
  localparam [2:0] ERROR2  = 3'd6;

  reg  [2:0]  state;
  reg         req_q;
  reg         ready_q;
  reg         resp_q;

  reg         dphase_valid;
  reg  [11:0] dphase_addr;
  reg         dphase_write;
  reg  [2:0]  dphase_size;

  reg  [11:0] held_addr;
  reg         held_write;
  reg  [31:0] held_wdata;

  reg  [31:0] rdata_q;
  reg         error_q;

  wire        ack_sync;
  wire        busy_sync;
  wire        start;
  wire        dphase_bad;
  wire        load;
  wire        take_reply;

  // --------------------------------------------------------------------------
  // Synchronizers from the core domain
  // --------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk (clk_fabric),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (clk_fabric),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // --------------------------------------------------------------------------
  // Address phase tracker
  // --------------------------------------------------------------------------

  // No reset: the tracker keeps following the bus through a fabric reset, so a
  // data phase that the reset abandoned or that began during it is still known
  // when the bridge opens, and is then answered with an error response
  always @(posedge clk_fabric) begin
    if (ahb_hready) begin
      dphase_valid <= ahb_hsel & ahb_htrans[1];
      dphase_addr  <= ahb_haddr;
      dphase_write <= ahb_hwrite;
      dphase_size  <= ahb_hsize;
    end
  end

  assign start      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign dphase_bad = (dphase_size != 3'b010) | (dphase_addr[1:0] != 2'b00);

  // --------------------------------------------------------------------------
  // Access state machine
  // --------------------------------------------------------------------------

  assign load       = (state == LOAD) & ~dphase_bad & ~busy_sync & ~ack_sync;
  assign take_reply = (state == WAIT) & ack_sync;

  always @(posedge clk_fabric) begin
    if (reset) begin
      state   <= RECOVER;
      req_q   <= 1'b0;
      ready_q <= 1'b0;
      resp_q  <= 1'b0;
    end else begin
      case (state)
        RECOVER: begin
          if (dphase_valid | start) begin
            state   <= ERROR1;
            ready_q <= 1'b0;
            resp_q  <= 1'b1;
          end else begin
            state   <= IDLE;
            ready_q <= 1'b1;
            resp_q  <= 1'b0;
          end
        end

        IDLE: begin
          if (start) begin
            state   <= LOAD;
            ready_q <= 1'b0;
          end
        end

        LOAD: begin
          if (dphase_bad | busy_sync) begin
            state  <= ERROR1;
            resp_q <= 1'b1;
          end else if (~ack_sync) begin
            state <= WAIT;
            req_q <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            state <= RESPOND;
            req_q <= 1'b0;
          end else if (busy_sync) begin
            state  <= ERROR1;
            req_q  <= 1'b0;
            resp_q <= 1'b1;
          end
        end

        RESPOND: begin
          if (error_q) begin
            state  <= ERROR1;
            resp_q <= 1'b1;
          end else begin
            state   <= IDLE;
            ready_q <= 1'b1;
          end
        end

        ERROR1: begin
          state   <= ERROR2;
          ready_q <= 1'b1;
        end

        ERROR2: begin
          resp_q <= 1'b0;
          if (start) begin
            state   <= LOAD;
            ready_q <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state   <= RECOVER;
          ready_q <= 1'b0;
          resp_q  <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held request and reply
  // --------------------------------------------------------------------------

  // No reset on held data: it changes only while req and ack are both low, so
  // a reset of either domain never changes it under a pending capture
  always @(posedge clk_fabric) begin
    if (load) begin
      held_addr  <= dphase_addr;
      held_write <= dphase_write;
      held_wdata <= ahb_hwdata;
    end
  end

  always @(posedge clk_fabric) begin
    if (take_reply) begin
      rdata_q <= xfer_rdata;
      error_q <= xfer_error;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign xfer_req      = req_q;
  assign xfer_addr     = held_addr;
  assign xfer_write    = held_write;
  assign xfer_wdata    = held_wdata;

  assign ahb_hrdata    = rdata_q;
  assign ahb_hreadyout = ready_q & ~close;
  assign ahb_hresp     = resp_q & ~close;

endmodule
