// ============================================================================
// bank_resolve.v  Hit compare, victim choice and row update
// ============================================================================

module bank_resolve #(
  parameter WAYS = 8
) (
  input  wire         op_valid,
  input  wire [1:0]   op_kind,
  input  wire [22:0]  op_tag,
  input  wire         op_tag_parity,

  input  wire [183:0] way_tag,
  input  wire [7:0]   way_valid,
  input  wire [7:0]   way_ref,
  input  wire [7:0]   way_parity,
  input  wire [7:0]   way_parity_fail,
  input  wire [7:0]   way_good,
  input  wire [7:0]   way_pinned,
  input  wire [7:0]   way_pending,

  output reg  [183:0] new_tag,
  output reg  [7:0]   new_valid,
  output reg  [7:0]   new_ref,
  output reg  [7:0]   new_parity,
  output reg  [7:0]   new_parity_fail,
  output reg  [7:0]   new_good,
  output wire [3:0]   macro_write,
  output wire [7:0]   pin_set,
  output wire [7:0]   pending_set,

  output wire         hit,
  output wire         hit_pending,
  output wire         bypass,
  output wire         alloc,
  output wire [2:0]   way,
  output reg  [22:0]  victim_tag,
  output wire         victim_valid,
  output wire         parity_error,
  output wire [3:0]   inval_skips
);

  localparam [1:0] KIND_LOOKUP   = 2'd0;
  localparam [1:0] KIND_INVAL_ID = 2'd1;
  localparam [1:0] KIND_INVAL_SET = 2'd2;

  localparam [7:0] WAY_MASK = 8'hFF >> (8 - WAYS);

  integer w;

  // Operation decode
  wire is_lookup    = op_valid & (op_kind == KIND_LOOKUP);
  wire is_inval_id  = op_valid & (op_kind == KIND_INVAL_ID);
  wire is_inval_set = op_valid & (op_kind == KIND_INVAL_SET);

  // Per-way tag compare
  reg [7:0] tag_equal;
  always @* begin
    for (w = 0; w < 8; w = w + 1)
      tag_equal[w] = (way_tag[w * 23 +: 23] == op_tag);
  end

  wire [7:0] match    = tag_equal & way_good & WAY_MASK;
  wire [7:0] hit_way  = match & {8{is_lookup}};
  wire       hit_any  = |match;

  // Victim classes
  wire [7:0] eligible       = ~way_pinned & ~way_pending & WAY_MASK;
  wire [7:0] eligible_empty = eligible & ~way_good;
  wire [7:0] eligible_old   = eligible & ~way_ref;

  wire [7:0] first_empty = eligible_empty & ~(eligible_empty << 1) & ~(eligible_empty << 2) & ~(eligible_empty << 3)
                         & ~(eligible_empty << 4) & ~(eligible_empty << 5) & ~(eligible_empty << 6) & ~(eligible_empty << 7);
  wire [7:0] first_old   = eligible_old & ~(eligible_old << 1) & ~(eligible_old << 2) & ~(eligible_old << 3)
                         & ~(eligible_old << 4) & ~(eligible_old << 5) & ~(eligible_old << 6) & ~(eligible_old << 7);
  wire [7:0] first_any   = eligible & ~(eligible << 1) & ~(eligible << 2) & ~(eligible << 3)
                         & ~(eligible << 4) & ~(eligible << 5) & ~(eligible << 6) & ~(eligible << 7);

  wire       have_empty = |eligible_empty;
  wire       have_old   = |eligible_old;
  wire       have_any   = |eligible;

  wire [7:0] victim = have_empty ? first_empty
                    : have_old   ? first_old
                    : first_any;

  // Lookup outcome
  wire       miss      = is_lookup & ~hit_any;
  wire [7:0] alloc_way = victim & {8{miss}};
  wire [7:0] accessed  = hit_way | alloc_way;

  assign hit         = is_lookup & hit_any;
  assign hit_pending = |(hit_way & way_pending);
  assign alloc       = miss & have_any;
  assign bypass      = miss & ~have_any;
  assign pin_set     = accessed;
  assign pending_set = alloc_way;

  assign way[0] = accessed[1] | accessed[3] | accessed[5] | accessed[7];
  assign way[1] = accessed[2] | accessed[3] | accessed[6] | accessed[7];
  assign way[2] = accessed[4] | accessed[5] | accessed[6] | accessed[7];

  // Victim contents
  wire [7:0] evicted = alloc_way & way_good;

  assign victim_valid = |evicted;

  always @* begin
    victim_tag = 23'd0;
    for (w = 0; w < 8; w = w + 1)
      victim_tag = victim_tag | (way_tag[w * 23 +: 23] & {23{evicted[w]}});
  end

  // Reference saturation
  // The AND of all reference bits after the access is formed per way from
  // the other ways' bits, so that the late access mask meets it in one gate.
  wire [7:0] ref_present = way_ref | ~WAY_MASK;
  reg  [7:0] others_ref;
  always @* begin
    for (w = 0; w < 8; w = w + 1)
      others_ref[w] = &(ref_present | (8'd1 << w));
  end

  wire all_ref   = &ref_present;
  wire ref_clear = (all_ref & (|accessed)) | (|(accessed & ~ref_present & others_ref));

  // Invalidation
  wire [7:0] inval_target = (match & {8{is_inval_id}}) | (way_good & WAY_MASK & {8{is_inval_set}});
  wire [7:0] inval_way    = inval_target & eligible;
  wire [7:0] inval_skip   = inval_target & ~eligible;

  assign inval_skips = {3'd0, inval_skip[0]} + {3'd0, inval_skip[1]} + {3'd0, inval_skip[2]} + {3'd0, inval_skip[3]}
                     + {3'd0, inval_skip[4]} + {3'd0, inval_skip[5]} + {3'd0, inval_skip[6]} + {3'd0, inval_skip[7]};

  // New row
  always @* begin
    for (w = 0; w < 8; w = w + 1) begin
      new_tag[w * 23 +: 23] = alloc_way[w] ? op_tag
                            : inval_way[w] ? 23'd0
                            : way_tag[w * 23 +: 23];
      new_valid[w]       = alloc_way[w] | (way_valid[w] & ~inval_way[w]);
      new_parity[w]      = alloc_way[w] ? op_tag_parity : (way_parity[w] & ~inval_way[w]);
      new_parity_fail[w] = way_parity_fail[w] & ~alloc_way[w] & ~inval_way[w];
      new_good[w]        = alloc_way[w] | (way_good[w] & ~inval_way[w]);
      new_ref[w]         = accessed[w] | (way_ref[w] & ~(ref_clear & WAY_MASK[w]) & ~inval_way[w]);
    end
  end

  wire [7:0] touched = accessed | inval_way | (WAY_MASK & {8{ref_clear}});

  assign macro_write[0] = touched[0] | touched[1];
  assign macro_write[1] = touched[2] | touched[3];
  assign macro_write[2] = touched[4] | touched[5];
  assign macro_write[3] = touched[6] | touched[7];

  // Parity report
  assign parity_error = op_valid & (op_kind != 2'd3) & (|(way_parity_fail & WAY_MASK));

endmodule
