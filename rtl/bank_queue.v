// ============================================================================
// bank_queue.v  Eight-entry operation queue and issue register
// ============================================================================

module bank_queue #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         reset,

  // intake slots, {kind, set, tag, ticket} each
  input  wire [3:0]   slot_valid,
  input  wire [7:0]   slot_bank,
  input  wire [207:0] slot_op,

  // credit from the miss buffer
  input  wire         credit_ok,
  output wire         issue,
  output wire [3:0]   count,

  // issue register, drives the bank's op port
  output reg          op_valid,
  output wire [1:0]   op_kind,
  output wire [6:0]   op_set,
  output wire [22:0]  op_tag,
  output wire [19:0]  op_ticket
);

  genvar e;
  genvar j;

  // ------------------------------------------------------------------------
  // Crossbar select
  // ------------------------------------------------------------------------

  wire [3:0] write;
  wire [2:0] offset1;
  wire [2:0] offset2;
  wire [2:0] offset3;

  assign write[0] = slot_valid[0] & (slot_bank[1:0] == BANK);
  assign write[1] = slot_valid[1] & (slot_bank[3:2] == BANK);
  assign write[2] = slot_valid[2] & (slot_bank[5:4] == BANK);
  assign write[3] = slot_valid[3] & (slot_bank[7:6] == BANK);

  assign offset1 = {2'b00, write[0]};
  assign offset2 = {2'b00, write[0]} + {2'b00, write[1]};
  assign offset3 = {2'b00, write[0]} + {2'b00, write[1]} + {2'b00, write[2]};

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  reg  [2:0]   head;
  reg  [3:0]   used;
  reg  [415:0] entry;
  wire [2:0]   tail;
  wire [11:0]  position;

  assign tail     = head + used[2:0];
  assign position = {tail + offset3, tail + offset2, tail + offset1, tail};
  assign count    = used;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire [3:0]  hit;
      wire [51:0] data;

      for (j = 0; j < 4; j = j + 1) begin : g_port
        assign hit[j] = write[j] & (position[3*j+2:3*j] == e);
      end

      assign data = ({52{hit[0]}} & slot_op[51:0])
                  | ({52{hit[1]}} & slot_op[103:52])
                  | ({52{hit[2]}} & slot_op[155:104])
                  | ({52{hit[3]}} & slot_op[207:156]);

      always @(posedge clk) begin
        if (|hit) begin
          entry[52*e+51:52*e] <= data;
        end
      end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  // An empty queue passes the first arriving slot straight to the issue
  // register, which keeps the unloaded latency at nine cycles. The entry is
  // still written and is consumed in the same cycle.
  reg  [51:0] arriving;
  reg  [51:0] issue_op;
  wire        pending;
  wire [2:0]  arrivals;

  always @(*) begin
    if (write[0]) begin
      arriving = slot_op[51:0];
    end else if (write[1]) begin
      arriving = slot_op[103:52];
    end else if (write[2]) begin
      arriving = slot_op[155:104];
    end else begin
      arriving = slot_op[207:156];
    end
  end

  reg [51:0] head_op;
  reg [3:0]  index;

  always @(*) begin
    head_op = 52'd0;
    for (index = 4'd0; index < 4'd8; index = index + 4'd1) begin
      if (head == index[2:0]) begin
        head_op = entry[52*index +: 52];
      end
    end
  end

  always @(*) begin
    if (used != 4'd0) begin
      issue_op = head_op;
    end else begin
      issue_op = arriving;
    end
  end

  assign arrivals = {2'b00, write[0]} + {2'b00, write[1]} + {2'b00, write[2]} + {2'b00, write[3]};
  assign pending  = (used != 4'd0) | (|write);
  assign issue    = pending & credit_ok;

  always @(posedge clk) begin
    if (reset) begin
      head     <= 3'd0;
      used     <= 4'd0;
      op_valid <= 1'b0;
    end else begin
      head     <= head + {2'b00, issue};
      used     <= used + {1'b0, arrivals} - {3'b000, issue};
      op_valid <= issue;
    end
  end

  reg [51:0] op_q;

  always @(posedge clk) begin
    if (issue) begin
      op_q <= issue_op;
    end
  end

  assign op_kind   = op_q[51:50];
  assign op_set    = op_q[49:43];
  assign op_tag    = op_q[42:20];
  assign op_ticket = op_q[19:0];

endmodule
