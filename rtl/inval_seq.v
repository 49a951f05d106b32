// ============================================================================
// inval_seq.v  Invalidation operation injection into the bank queues
// ============================================================================

module inval_seq (
  input  wire        clk,
  input  wire        reset,

  // register pulses
  input  wire        inval_id_start,
  input  wire [31:0] inval_id,
  input  wire        inval_all_start,

  // injection at the intake
  output wire        inject_request,
  output wire [3:0]  inject_mask,
  output wire [1:0]  inject_kind,
  output wire [6:0]  inject_set,
  output wire [22:0] inject_tag,
  input  wire        inject_taken,

  // invalidation results leaving B2, one bit a bank
  input  wire [3:0]  inval_done,
  output reg         inval_busy
);

  // ------------------------------------------------------------------------
  // Pending operations
  // ------------------------------------------------------------------------

  wire [22:0] id_tag;
  wire [1:0]  id_bank;
  wire [6:0]  id_set;

  id_hash u_hash (
    .id   (inval_id),
    .tag  (id_tag),
    .bank (id_bank),
    .set  (id_set)
  );

  reg        single_pending;
  reg [22:0] single_tag;
  reg [6:0]  single_set;
  reg [3:0]  single_mask;
  reg        sweep_active;
  reg [6:0]  sweep_set;

  assign inject_request = single_pending | sweep_active;
  assign inject_mask    = single_pending ? single_mask : 4'hF;
  assign inject_kind    = single_pending ? 2'd1 : 2'd2;
  assign inject_set     = single_pending ? single_set : sweep_set;
  assign inject_tag     = single_pending ? single_tag : 23'd0;

  wire single_next;
  wire sweep_next;

  assign single_next = inval_id_start | (single_pending & ~inject_taken);
  assign sweep_next  = inval_all_start | (sweep_active & ~(inject_taken & ~single_pending & (sweep_set == 7'd127)));

  always @(posedge clk) begin
    if (inval_id_start) begin
      single_tag  <= id_tag;
      single_set  <= id_set;
      single_mask <= 4'd1 << id_bank;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      single_pending <= 1'b0;
      sweep_active   <= 1'b0;
      sweep_set      <= 7'd0;
    end else begin
      single_pending <= single_next;
      sweep_active   <= sweep_next;
      if (inval_all_start) begin
        sweep_set <= 7'd0;
      end else if (inject_taken & ~single_pending) begin
        sweep_set <= sweep_set + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Operations in flight
  // ------------------------------------------------------------------------

  // At most 14 a bank are in flight between intake and result.
  reg  [6:0] in_flight;
  wire [2:0] injected;
  wire [2:0] returned;
  wire [6:0] in_flight_next;

  assign injected       = inject_taken ? ({2'b00, inject_mask[0]} + {2'b00, inject_mask[1]} + {2'b00, inject_mask[2]} + {2'b00, inject_mask[3]}) : 3'd0;
  assign returned       = {2'b00, inval_done[0]} + {2'b00, inval_done[1]} + {2'b00, inval_done[2]} + {2'b00, inval_done[3]};
  assign in_flight_next = in_flight + {4'd0, injected} - {4'd0, returned};

  always @(posedge clk) begin
    if (reset) begin
      in_flight  <= 7'd0;
      inval_busy <= 1'b0;
    end else begin
      in_flight  <= in_flight_next;
      inval_busy <= single_next | sweep_next | (in_flight_next != 7'd0);
    end
  end

endmodule
