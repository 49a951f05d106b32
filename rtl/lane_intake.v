// ============================================================================
// lane_intake.v  Request lanes, duplicate merge and queue admission
// ============================================================================

module lane_intake (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_open,
  input  wire [3:0]   lane_open_next,

  // request lanes
  input  wire [3:0]   req_valid,
  input  wire [127:0] req_id,
  output wire [3:0]   req_ready,
  output wire [3:0]   accept,

  // reorder entries
  input  wire [3:0]   rob_free,
  input  wire [15:0]  rob_tail,
  output wire [3:0]   rob_alloc,

  // bank queue fill, 4 bits a bank, and issue credit
  input  wire [15:0]  queue_count,
  input  wire [3:0]   queue_credit,

  // invalidation injection
  input  wire         inject_request,
  input  wire [3:0]   inject_mask,
  input  wire [1:0]   inject_kind,
  input  wire [6:0]   inject_set,
  input  wire [22:0]  inject_tag,
  output wire         inject_taken,

  // intake register, one slot a lane: {kind, set, tag, ticket}
  output reg  [3:0]   slot_valid,
  output reg  [7:0]   slot_bank,
  output reg  [207:0] slot_op,
  output reg  [2:0]   merge_count
);

  genvar i;
  genvar j;

  // ------------------------------------------------------------------------
  // Lane registers with skid
  // ------------------------------------------------------------------------

  reg  [3:0]   lane_valid;
  reg  [127:0] lane_id;
  reg  [3:0]   skid_valid;
  reg  [127:0] skid_id;
  reg  [3:0]   ready_q;
  wire [3:0]   advance;

  assign req_ready = ready_q & {4{port_open}};
  assign accept    = req_valid & req_ready;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      wire lane_free;
      wire skid_next;

      assign lane_free = ~lane_valid[i] | advance[i];
      assign skid_next = ~lane_free & (skid_valid[i] | accept[i]);

      always @(posedge clk) begin
        if (lane_free) begin
          lane_id[32*i+31:32*i] <= skid_valid[i] ? skid_id[32*i+31:32*i] : req_id[32*i+31:32*i];
        end
        if (~lane_free & accept[i]) begin
          skid_id[32*i+31:32*i] <= req_id[32*i+31:32*i];
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          lane_valid[i] <= 1'b0;
          skid_valid[i] <= 1'b0;
          ready_q[i]    <= 1'b0;
        end else begin
          if (lane_free) begin
            lane_valid[i] <= skid_valid[i] | accept[i];
          end
          skid_valid[i] <= skid_next;
          ready_q[i]    <= ~skid_next & lane_open_next[i];
        end
      end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Hash
  // ------------------------------------------------------------------------

  wire [91:0] lane_tag;
  wire [7:0]  lane_bank;
  wire [27:0] lane_set;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_hash
      id_hash u_hash (
        .id   (lane_id[32*i+31:32*i]),
        .tag  (lane_tag[23*i+22:23*i]),
        .bank (lane_bank[2*i+1:2*i]),
        .set  (lane_set[7*i+6:7*i])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Duplicate merge
  // ------------------------------------------------------------------------

  // equal[4*i+j] and member[4*i+j] are used for i < j only
  wire [3:0]  eligible;
  wire [3:0]  leader;
  wire [15:0] equal;
  wire [15:0] member;

  assign eligible = lane_valid & rob_free & {4{~inject_request}};

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_equal_row
      for (j = 0; j < 4; j = j + 1) begin : g_equal_col
        if (i < j) begin : g_pair
          assign equal[4*i+j]  = lane_id[32*i+31:32*i] == lane_id[32*j+31:32*j];
          assign member[4*i+j] = leader[i] & eligible[j] & equal[4*i+j];
        end else begin : g_none
          assign equal[4*i+j]  = 1'b0;
          assign member[4*i+j] = 1'b0;
        end
      end
    end
  endgenerate

  assign leader[0] = eligible[0];
  assign leader[1] = eligible[1] & ~(eligible[0] & equal[1]);
  assign leader[2] = eligible[2] & ~(eligible[0] & equal[2]) & ~(eligible[1] & equal[6]);
  assign leader[3] = eligible[3] & ~(eligible[0] & equal[3]) & ~(eligible[1] & equal[7]) & ~(eligible[2] & equal[11]);

  // ------------------------------------------------------------------------
  // Queue admission
  // ------------------------------------------------------------------------

  // Room counts the intake slots on their way into each queue, and the
  // entry that a bank with a credit frees by issuing this cycle. The credit
  // is added without checking that the queue holds anything, because room
  // above three already admits all four lanes.
  wire [15:0] room;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_room
      wire [2:0] in_flight;
      wire [3:0] base;

      assign in_flight = {2'b00, slot_valid[0] & (slot_bank[1:0] == i)}
                       + {2'b00, slot_valid[1] & (slot_bank[3:2] == i)}
                       + {2'b00, slot_valid[2] & (slot_bank[5:4] == i)}
                       + {2'b00, slot_valid[3] & (slot_bank[7:6] == i)};
      assign base      = 4'd8 - queue_count[4*i+3:4*i] + {3'b000, queue_credit[i]};
      assign room[4*i+3:4*i] = base - {1'b0, in_flight};
    end
  endgenerate

  // Room goes to the lanes in an order that rotates every cycle. With a
  // fixed order the last lane falls behind and ends each minibatch alone.
  reg  [1:0] first;
  wire [3:0] granted;

  always @(posedge clk) begin
    if (reset) begin
      first <= 2'd0;
    end else begin
      first <= first + 2'd1;
    end
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_admit
      wire [2:0] ahead;
      wire [3:0] bank_room;
      wire [3:0] same_bank;
      wire [1:0] rank;

      assign rank = j[1:0] - first;

      for (i = 0; i < 4; i = i + 1) begin : g_ahead
        if (i != j) begin : g_other
          wire [1:0] other_rank;
          wire       ranked_first;

          assign other_rank   = i[1:0] - first;
          assign ranked_first = (other_rank < rank) & (lane_bank[2*i+1:2*i] == lane_bank[2*j+1:2*j]);
          assign same_bank[i] = leader[i] & ranked_first;
        end else begin : g_self
          assign same_bank[i] = 1'b0;
        end
      end

      assign ahead     = {2'b00, same_bank[0]} + {2'b00, same_bank[1]} + {2'b00, same_bank[2]} + {2'b00, same_bank[3]};
      assign bank_room = room[4*lane_bank[2*j+1:2*j] +: 4];
      assign granted[j] = leader[j] & ({1'b0, ahead} < bank_room);
    end
  endgenerate

  // A follower advances with its leader.
  assign advance[0] = granted[0];
  assign advance[1] = granted[1] | (member[1] & granted[0]);
  assign advance[2] = granted[2] | (member[2] & granted[0]) | (member[6] & granted[1]);
  assign advance[3] = granted[3] | (member[3] & granted[0]) | (member[7] & granted[1]) | (member[11] & granted[2]);

  assign rob_alloc    = advance;
  assign inject_taken = inject_request
                      & (~inject_mask[0] | (room[3:0] != 4'd0))
                      & (~inject_mask[1] | (room[7:4] != 4'd0))
                      & (~inject_mask[2] | (room[11:8] != 4'd0))
                      & (~inject_mask[3] | (room[15:12] != 4'd0));

  // ------------------------------------------------------------------------
  // Intake register
  // ------------------------------------------------------------------------

  wire [2:0] followers;

  assign followers = {2'b00, advance[1] & ~leader[1]} + {2'b00, advance[2] & ~leader[2]} + {2'b00, advance[3] & ~leader[3]};

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_slot
      wire [3:0] lane_mask;

      for (i = 0; i < 4; i = i + 1) begin : g_mask
        if (i == j) begin : g_self
          assign lane_mask[i] = 1'b1;
        end else if (i > j) begin : g_follow
          assign lane_mask[i] = member[4*j+i];
        end else begin : g_lower
          assign lane_mask[i] = 1'b0;
        end
      end

      always @(posedge clk) begin
        if (inject_taken) begin
          slot_bank[2*j+1:2*j]  <= j;
          slot_op[52*j+51:52*j] <= {inject_kind, inject_set, inject_tag, 20'd0};
        end else begin
          slot_bank[2*j+1:2*j]  <= lane_bank[2*j+1:2*j];
          slot_op[52*j+51:52*j] <= {2'd0, lane_set[7*j+6:7*j], lane_tag[23*j+22:23*j], lane_mask, rob_tail[3:0], rob_tail[7:4], rob_tail[11:8], rob_tail[15:12]};
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          slot_valid[j] <= 1'b0;
        end else begin
          slot_valid[j] <= inject_taken ? inject_mask[j] : granted[j];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      merge_count <= 3'd0;
    end else begin
      merge_count <= followers;
    end
  end

endmodule
