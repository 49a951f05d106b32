// ============================================================================
// miss_buffer.v  Per-bank miss record buffer and issue credits
// ============================================================================

module miss_buffer (
  input  wire        clk,
  input  wire        reset,

  // credits
  input  wire        issue,
  output wire        credit_ok,

  // bank result
  input  wire        res_valid,
  input  wire        res_alloc,
  input  wire [6:0]  res_set,
  input  wire [2:0]  res_way,
  input  wire [22:0] res_tag,
  input  wire [22:0] res_victim_tag,
  input  wire        res_victim_valid,
  input  wire [2:0]  mb_number,

  // drain into the miss list, {mb, victim valid, victim tag, way, set, tag}
  input  wire        drain,
  output wire        record_valid,
  output wire [59:0] record
);

  genvar e;

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------

  // A miss keeps its credit until its record leaves for the miss list, so
  // the buffer can never overflow.
  reg  [3:0] credits;
  wire       returned;

  assign returned  = res_valid & ~res_alloc;
  assign credit_ok = credits != 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - issue + returned + drain;
    end
  end

  // ------------------------------------------------------------------------
  // Record FIFO
  // ------------------------------------------------------------------------

  reg  [2:0]   head;
  reg  [2:0]   tail;
  reg  [3:0]   used;
  reg  [479:0] entry;
  wire         push;

  assign push = res_valid & res_alloc;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      always @(posedge clk) begin
        if (push & (tail == e)) begin
          entry[60*e+59:60*e] <= {mb_number, res_victim_valid, res_victim_tag, res_way, res_set, res_tag};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      used <= 4'd0;
    end else begin
      head <= head + drain;
      tail <= tail + push;
      used <= used + push - drain;
    end
  end

  reg [59:0] head_record;
  reg [3:0]  index;

  always @(*) begin
    head_record = 60'd0;
    for (index = 4'd0; index < 4'd8; index = index + 4'd1) begin
      if (head == index[2:0]) begin
        head_record = entry[60*index +: 60];
      end
    end
  end

  assign record_valid = used != 4'd0;
  assign record       = head_record;

endmodule
