// ============================================================================
// ref_model.sv  Reference model of the Hoorn-TAG tag behaviour
// ============================================================================

`timescale 1ns/1ps

package hoorn_ref_pkg;

  // ==========================================================================
  // Sizes, hash and field layout
  // ==========================================================================

  localparam int BANKS    = 4;
  localparam int SETS     = 128;
  localparam int MAX_WAYS = 8;
  localparam int ALL_SETS = BANKS * SETS;
  localparam int SLOTS    = 4096;

  function automatic bit [8:0] fold9(bit [22:0] tag);
    return tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]};
  endfunction

  function automatic bit [8:0] index_of(bit [31:0] id);
    return id[8:0] ^ fold9(id[31:9]);
  endfunction

  // Sets are numbered bank * 128 + set across the four banks.
  function automatic int gset_of(bit [31:0] id);
    bit [8:0] index;
    index = index_of(id);
    return int'(index[1:0]) * SETS + int'(index[8:2]);
  endfunction

  function automatic bit [31:0] id_of(bit [22:0] tag, int gset);
    bit [1:0] bank;
    bit [6:0] set;
    bank = 2'(gset / SETS);
    set  = 7'(gset % SETS);
    return {tag, {set, bank} ^ fold9(tag)};
  endfunction

  function automatic bit [11:0] slot_of(int gset, int way);
    bit [1:0] bank;
    bit [6:0] set;
    bank = 2'(gset / SETS);
    set  = 7'(gset % SETS);
    return {bank, set, 3'(way)};
  endfunction

  function automatic int gset_of_slot(bit [11:0] slot);
    return int'(slot[11:10]) * SETS + int'(slot[9:3]);
  endfunction

  function automatic bit [79:0] record_of(bit [2:0] mb, bit victim_valid, bit [31:0] victim_id,
                                          bit [11:0] slot, bit [31:0] id);
    return {mb, victim_valid, victim_valid ? victim_id : 32'h0, slot, id};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that stimulus does not depend on the simulator's seeding.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // State and records
  // ==========================================================================

  // The unknown flag of a reference bit is kept for a state that the block
  // does not define.  An invalidated way is written as zero.
  typedef struct packed {
    bit        valid;
    bit [22:0] tag;
    bit        ref_bit;
    bit        ref_unknown;
    bit        pin;
    bit        pend;
  } way_t;

  typedef way_t [MAX_WAYS-1:0] set_state_t;

  typedef struct {
    int        lane;
    bit [31:0] id;
    int        gset;
    longint    t_xfer;
    int        mb;
    bit        observed;
    longint    t_obs;
    bit        hit;
    bit        pend;
    bit        byp;
    bit [11:0] slot;
  } request_t;

  typedef struct {
    bit [79:0] bits;
    longint    t_obs;
  } record_t;

  typedef struct {
    longint lookups;
    longint hits;
    longint misses;
    longint bypasses;
    longint merges;
  } counts_t;

  typedef struct {
    set_state_t st;
    counts_t    counts;
  } outcome_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  // Requests of one set are kept open until every one of them has been
  // answered (and every allocation has its miss record).  The order in which
  // the bank served requests of different lanes is not visible at the ports,
  // so the open requests are replayed in every order that the lane order and
  // the observed timing allow.  At least one order must explain every
  // response and record.
  class hoorn_model;

    int  ways          = 8;
    bit  strict_merge  = 0;
    int  merge_window  = 16;
    int  fill_lead     = 3;
    int  mb            = 0;
    int  errors        = 0;
    int  max_errors    = 20;
    int  max_open      = 60;

    request_t   reqs[$];
    set_state_t cands[ALL_SETS][$];
    int         open_reqs[ALL_SETS][$];
    record_t    recs[SLOTS][$];
    longint     fill_time[SLOTS];
    int         mb_allocs[$];
    bit         alloc_listed[SLOTS];
    bit [3:0]   lane_finished = 4'b0000;
    longint     unobserved = 0;

    counts_t    cmin;
    counts_t    cmax;
    longint     mb_count;
    longint     inval_skips;
    longint     invalidated;

    function new();
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR model: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Resets and minibatch end
    // ------------------------------------------------------------------------

    function void clear_counts(output counts_t c);
      c.lookups  = 0;
      c.hits     = 0;
      c.misses   = 0;
      c.bypasses = 0;
      c.merges   = 0;
    endfunction

    function void core_reset();
      set_state_t empty;
      empty = '0;
      reqs.delete();
      for (int s = 0; s < ALL_SETS; s++) begin
        cands[s].delete();
        cands[s].push_back(empty);
        open_reqs[s].delete();
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        recs[slot].delete();
        fill_time[slot]    = -1;
        alloc_listed[slot] = 1'b0;
      end
      mb_allocs.delete();
      lane_finished = 4'b0000;
      unobserved    = 0;
      mb            = 0;
      mb_count      = 0;
      inval_skips   = 0;
      invalidated   = 0;
      clear_counts(cmin);
      clear_counts(cmax);
    endfunction

    // Called when the block is known to have ended the minibatch, at the
    // latest at time t_end.  Every condition of the end is checked here.
    function void end_minibatch(longint t_end, bit [3:0] lanes_enabled);
      if ((lanes_enabled & ~lane_finished) != 4'b0000)
        fail($sformatf("minibatch %0d ended at cycle %0d with lanes %b enabled but only %b finished",
                       mb, t_end, lanes_enabled, lane_finished));
      for (int i = 0; i < reqs.size(); i++)
        if (reqs[i].mb == mb && !reqs[i].observed)
          fail($sformatf("minibatch %0d ended at cycle %0d before the response of lane %0d id %08h (sent cycle %0d) transferred",
                         mb, t_end, reqs[i].lane, reqs[i].id, reqs[i].t_xfer));
      resolve_all(1);
      foreach (mb_allocs[k]) begin
        int slot;
        slot = mb_allocs[k];
        if (fill_time[slot] < 0 || fill_time[slot] >= t_end)
          fail($sformatf("minibatch %0d ended at cycle %0d while slot %03h had no fill-done",
                         mb, t_end, slot));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        foreach (recs[slot][k])
          fail($sformatf("miss record %020h (cycle %0d) matches no allocation of minibatch %0d",
                         recs[slot][k].bits, recs[slot][k].t_obs, mb));
        recs[slot].delete();
        fill_time[slot]    = -1;
        alloc_listed[slot] = 1'b0;
      end
      for (int s = 0; s < ALL_SETS; s++) begin
        foreach (cands[s][k])
          for (int w = 0; w < MAX_WAYS; w++) begin
            cands[s][k][w].pin  = 1'b0;
            cands[s][k][w].pend = 1'b0;
          end
        dedupe(s);
      end
      mb_allocs.delete();
      reqs.delete();
      unobserved    = 0;
      lane_finished = 4'b0000;
      mb++;
      mb_count++;
    endfunction

    function void dedupe(int s);
      set_state_t kept[$];
      foreach (cands[s][k]) begin
        bit found;
        found = 0;
        foreach (kept[j])
          if (kept[j] == cands[s][k])
            found = 1;
        if (!found)
          kept.push_back(cands[s][k]);
      end
      cands[s] = kept;
    endfunction

    // ------------------------------------------------------------------------
    // Events from the ports
    // ------------------------------------------------------------------------

    function int add_request(int lane, bit [31:0] id, longint t, bit last);
      request_t r;
      r.lane     = lane;
      r.id       = id;
      r.gset     = gset_of(id);
      r.t_xfer   = t;
      r.mb       = mb;
      r.observed = 0;
      r.t_obs    = 0;
      r.hit      = 0;
      r.pend     = 0;
      r.byp      = 0;
      r.slot     = 0;
      reqs.push_back(r);
      open_reqs[r.gset].push_back(reqs.size() - 1);
      if (open_reqs[r.gset].size() > max_open)
        fail($sformatf("set %0d holds %0d unresolved requests, beyond what the model can order",
                       r.gset, open_reqs[r.gset].size()));
      if (last)
        lane_finished[lane] = 1'b1;
      unobserved++;
      return reqs.size() - 1;
    endfunction

    function void observe(int index, bit hit, bit pend, bit byp, bit [11:0] slot, longint t);
      reqs[index].observed = 1;
      reqs[index].t_obs    = t;
      reqs[index].hit      = hit;
      reqs[index].pend     = pend;
      reqs[index].byp      = byp;
      reqs[index].slot     = slot;
      unobserved--;
      if (!byp && gset_of_slot(slot) != reqs[index].gset)
        fail($sformatf("lane %0d id %08h: slot %03h is not in the id's bank and set", reqs[index].lane, reqs[index].id, slot));
      try_resolve(reqs[index].gset);
    endfunction

    function void add_record(bit [79:0] bits, longint t);
      record_t rec;
      int      slot;
      rec.bits  = bits;
      rec.t_obs = t;
      slot      = int'(bits[43:32]);
      if (bits[79:77] != 3'(mb))
        fail($sformatf("miss record %020h carries minibatch %0d, current is %0d", bits, bits[79:77], mb % 8));
      if (!bits[76] && bits[75:44] != 32'h0)
        fail($sformatf("miss record %020h: evicted id not zero while evicted-valid is clear", bits));
      if (gset_of(bits[31:0]) != gset_of_slot(bits[43:32]))
        fail($sformatf("miss record %020h: slot is not in the new id's bank and set", bits));
      if (recs[slot].size() != 0)
        fail($sformatf("second miss record for slot %03h in minibatch %0d: %020h", slot, mb, bits));
      recs[slot].push_back(rec);
      try_resolve(gset_of_slot(bits[43:32]));
    endfunction

    function void fill_sent(bit [11:0] slot, longint t);
      if (fill_time[slot] < 0)
        fill_time[slot] = t;
    endfunction

    // ------------------------------------------------------------------------
    // Register operations, applied while no lookup is in flight
    // ------------------------------------------------------------------------

    function void invalidate_way(int s, int w);
      foreach (cands[s][k]) begin
        set_state_t st;
        st       = cands[s][k];
        st[w]    = '0;
        cands[s][k] = st;
      end
    endfunction

    function void inval_id(bit [31:0] id);
      int s;
      s = gset_of(id);
      resolve_all(1);
      for (int w = 0; w < ways; w++)
        if (cands[s][0][w].valid && cands[s][0][w].tag == id[31:9]) begin
          if (cands[s][0][w].pin || cands[s][0][w].pend) begin
            inval_skips++;
          end else begin
            invalidate_way(s, w);
            invalidated++;
          end
        end
    endfunction

    function void inval_all();
      resolve_all(1);
      for (int s = 0; s < ALL_SETS; s++)
        for (int w = 0; w < ways; w++)
          if (cands[s][0][w].valid) begin
            if (cands[s][0][w].pin || cands[s][0][w].pend) begin
              inval_skips++;
            end else begin
              invalidate_way(s, w);
              invalidated++;
            end
          end
      for (int s = 0; s < ALL_SETS; s++)
        dedupe(s);
    endfunction

    // A way whose stored parity fails is treated as invalid. Its tag and
    // reference bit stay in the row until a miss allocates the way again.
    function void parity_fault(int s, int w);
      foreach (cands[s][k])
        cands[s][k][w].valid = 1'b0;
      dedupe(s);
    endfunction

    function void counters_cleared(int which);
      case (which)
        0: begin cmin.lookups  = 0; cmax.lookups  = 0; end
        1: begin cmin.hits     = 0; cmax.hits     = 0; end
        2: begin cmin.misses   = 0; cmax.misses   = 0; end
        3: begin cmin.bypasses = 0; cmax.bypasses = 0; end
        4: begin cmin.merges   = 0; cmax.merges   = 0; end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Queries for directed tests
    // ------------------------------------------------------------------------

    function int pinned_ways(int s);
      int n;
      n = 0;
      for (int w = 0; w < ways; w++)
        if (cands[s][0][w].pin)
          n++;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // One lookup against one candidate state
    // ------------------------------------------------------------------------

    function bit [1:0] pend_allowed(bit [11:0] slot, longint t_xfer, longint t_obs);
      longint t_fill;
      t_fill = fill_time[slot];
      if (t_fill < 0 || t_fill >= t_obs)
        return 2'b10;
      if (t_fill <= t_xfer + fill_lead)
        return 2'b01;
      return 2'b11;
    endfunction

    // Sets reference and pin of way w.  Returns one or two next states.
    function int touch(set_state_t st, int w, output set_state_t n0, output set_state_t n1);
      bit any_zero;
      bit any_unknown;
      set_state_t a;
      set_state_t b;
      st[w].ref_bit     = 1'b1;
      st[w].ref_unknown = 1'b0;
      st[w].pin         = 1'b1;
      any_zero    = 0;
      any_unknown = 0;
      for (int u = 0; u < ways; u++)
        if (u != w) begin
          if (st[u].ref_unknown)
            any_unknown = 1;
          else if (!st[u].ref_bit)
            any_zero = 1;
        end
      n1 = st;
      if (any_zero) begin
        n0 = st;
        return 1;
      end
      a = st;
      for (int u = 0; u < ways; u++)
        if (u != w) begin
          a[u].ref_bit     = 1'b0;
          a[u].ref_unknown = 1'b0;
        end
      n0 = a;
      if (!any_unknown)
        return 1;
      b = st;
      for (int u = 0; u < ways; u++)
        if (b[u].ref_unknown) begin
          b[u].ref_bit     = 1'b0;
          b[u].ref_unknown = 1'b0;
        end
      n1 = b;
      return 2;
    endfunction

    function int predict(set_state_t st, int ri,
                         output bit hit, output bit [1:0] pend_ok, output bit byp,
                         output bit [11:0] slot, output bit alloc, output bit [79:0] rec,
                         output set_state_t n0, output set_state_t n1);
      bit [22:0] tag;
      int        s;
      int        hit_way;
      int        victim;
      tag     = reqs[ri].id[31:9];
      s       = reqs[ri].gset;
      hit     = 0;
      pend_ok = 2'b01;
      byp     = 0;
      slot    = 0;
      alloc   = 0;
      rec     = 0;
      n0      = st;
      n1      = st;

      hit_way = -1;
      for (int w = 0; w < ways; w++)
        if (hit_way < 0 && st[w].valid && st[w].tag == tag)
          hit_way = w;
      if (hit_way >= 0) begin
        hit  = 1;
        slot = slot_of(s, hit_way);
        if (st[hit_way].pend)
          pend_ok = pend_allowed(slot, reqs[ri].t_xfer, reqs[ri].t_obs);
        return touch(st, hit_way, n0, n1);
      end

      // victim: invalid, then clear reference, then lowest; never pinned or pending
      victim = -1;
      for (int w = 0; w < ways; w++)
        if (victim < 0 && !st[w].pin && !st[w].pend && !st[w].valid)
          victim = w;
      for (int w = 0; w < ways; w++)
        if (victim < 0 && !st[w].pin && !st[w].pend && !st[w].ref_bit && !st[w].ref_unknown)
          victim = w;
      for (int w = 0; w < ways; w++)
        if (victim < 0 && !st[w].pin && !st[w].pend)
          victim = w;
      if (victim < 0) begin
        byp = 1;
        return 1;
      end

      alloc   = 1;
      pend_ok = 2'b10;
      slot    = slot_of(s, victim);
      rec     = record_of(3'(reqs[ri].mb), st[victim].valid, id_of(st[victim].tag, s), slot, reqs[ri].id);
      st[victim].valid       = 1'b1;
      st[victim].tag         = tag;
      st[victim].pend        = 1'b1;
      st[victim].ref_unknown = 1'b0;
      return touch(st, victim, n0, n1);
    endfunction

    function bit record_present(bit [11:0] slot, int for_mb);
      foreach (recs[slot][k])
        if (recs[slot][k].bits[79:77] == 3'(for_mb))
          return 1;
      return 0;
    endfunction

    function bit record_exact(bit [11:0] slot, bit [79:0] bits);
      foreach (recs[slot][k])
        if (recs[slot][k].bits == bits)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ordering search
    // ------------------------------------------------------------------------

    int         dfs_reqs[$];
    longint     dfs_pred[$];
    bit         dfs_seen[string];
    outcome_t   dfs_out[$];
    longint     dfs_full;
    int         dfs_visits;
    bit         dfs_truncated;

    function bit is_partner(int a, int b);
      request_t ra;
      request_t rb;
      ra = reqs[dfs_reqs[a]];
      rb = reqs[dfs_reqs[b]];
      if (ra.id != rb.id || ra.lane == rb.lane)
        return 0;
      if (strict_merge)
        return ra.t_xfer == rb.t_xfer;
      return (ra.t_xfer - rb.t_xfer <= merge_window) && (rb.t_xfer - ra.t_xfer <= merge_window);
    endfunction

    function bit try_op(set_state_t st, longint mask, counts_t c, int op[$]);
      bit         hit;
      bit [1:0]   pend_ok;
      bit         byp;
      bit [11:0]  slot;
      bit         alloc;
      bit [79:0]  rec;
      set_state_t n0;
      set_state_t n1;
      int         nn;
      longint     op_mask;
      nn = predict(st, dfs_reqs[op[0]], hit, pend_ok, byp, slot, alloc, rec, n0, n1);
      op_mask = 0;
      foreach (op[k]) begin
        request_t r;
        r = reqs[dfs_reqs[op[k]]];
        op_mask = op_mask | (longint'(1) << op[k]);
        if (r.hit != hit || r.byp != byp || r.slot != slot)
          return 0;
        if (hit && st[int'(slot[2:0])].pend)
          pend_ok = pend_ok & pend_allowed(slot, r.t_xfer, r.t_obs);
        if (!pend_ok[r.pend])
          return 0;
      end
      if (alloc && !record_exact(slot, rec))
        return 0;
      c.lookups  += 1;
      c.hits     += hit;
      c.misses   += alloc;
      c.bypasses += byp;
      c.merges   += op.size() - 1;
      dfs(n0, mask | op_mask, c);
      if (nn == 2)
        dfs(n1, mask | op_mask, c);
      return 1;
    endfunction

    function void dfs(set_state_t st, longint mask, counts_t c);
      string key;
      int    n;
      n = dfs_reqs.size();
      dfs_visits++;
      if (dfs_out.size() >= 64)
        return;
      if (dfs_visits > 400000) begin
        dfs_truncated = 1;
        return;
      end
      if (strict_merge)
        key = $sformatf("%0h_%0h", mask, st);
      else
        key = $sformatf("%0h_%0h_%0d_%0d", mask, st, c.lookups, c.hits);
      if (dfs_seen.exists(key))
        return;
      dfs_seen[key] = 1;
      if (mask == dfs_full) begin
        outcome_t o;
        o.st     = st;
        o.counts = c;
        dfs_out.push_back(o);
        return;
      end
      for (int i = 0; i < n; i++) begin
        int partners[$];
        int op[$];
        bit blocked;
        if (mask[i] || (dfs_pred[i] & ~mask) != 0)
          continue;
        blocked = 0;
        for (int j = 0; j < n; j++)
          if (j != i && !mask[j] && is_partner(i, j)) begin
            if ((dfs_pred[j] & ~mask & ~(longint'(1) << i)) == 0)
              partners.push_back(j);
            else if (strict_merge)
              blocked = 1;
          end
        if (blocked)
          continue;
        if (strict_merge) begin
          op.push_back(i);
          foreach (partners[k])
            op.push_back(partners[k]);
          void'(try_op(st, mask, c, op));
        end else begin
          int p;
          p = partners.size() > 4 ? 4 : partners.size();
          for (int subset = 0; subset < (1 << p); subset++) begin
            op.delete();
            op.push_back(i);
            for (int k = 0; k < p; k++)
              if (subset[k])
                op.push_back(partners[k]);
            void'(try_op(st, mask, c, op));
          end
        end
      end
    endfunction

    function bit ready_to_resolve(int s);
      foreach (open_reqs[s][k]) begin
        request_t r;
        r = reqs[open_reqs[s][k]];
        if (!r.observed)
          return 0;
        if (!r.hit && r.pend && !r.byp && !record_present(r.slot, r.mb))
          return 0;
      end
      return 1;
    endfunction

    function bit request_ready(int index);
      request_t r;
      r = reqs[index];
      if (!r.observed)
        return 0;
      if (!r.hit && r.pend && !r.byp && !record_present(r.slot, r.mb))
        return 0;
      return 1;
    endfunction

    // Requests answered before the next one was even sent were served
    // before it, so the open list is cut there and each part replayed alone.
    function void try_resolve(int s);
      int     order[$];
      int     part[$];
      longint last_obs;
      bit     all_ready;
      if (open_reqs[s].size() == 0)
        return;
      order = open_reqs[s];
      order.sort() with (reqs[item].t_xfer * 8 + reqs[item].lane);
      last_obs  = -1;
      all_ready = 1;
      foreach (order[i]) begin
        if (!request_ready(order[i]))
          all_ready = 0;
        if (!all_ready)
          break;
        part.push_back(order[i]);
        if (reqs[order[i]].t_obs > last_obs)
          last_obs = reqs[order[i]].t_obs;
        if (i == order.size() - 1 || last_obs < reqs[order[i + 1]].t_xfer) begin
          resolve_part(s, part);
          part.delete();
          last_obs = -1;
        end
      end
    endfunction

    function void resolve_all(bit must);
      for (int s = 0; s < ALL_SETS; s++)
        if (open_reqs[s].size() != 0) begin
          if (ready_to_resolve(s)) begin
            resolve(s);
          end else if (must) begin
            foreach (open_reqs[s][k]) begin
              request_t r;
              r = reqs[open_reqs[s][k]];
              if (!r.observed)
                fail($sformatf("lane %0d id %08h (sent cycle %0d) never answered", r.lane, r.id, r.t_xfer));
              else if (!r.hit && r.pend && !r.byp && !record_present(r.slot, r.mb))
                fail($sformatf("lane %0d id %08h allocated slot %03h but no miss record arrived", r.lane, r.id, r.slot));
            end
            open_reqs[s].delete();
          end
        end
    endfunction

    function void resolve(int s);
      int order[$];
      order = open_reqs[s];
      order.sort() with (reqs[item].t_xfer * 8 + reqs[item].lane);
      resolve_part(s, order);
    endfunction

    // Replays one part of a set's open requests, given in nominal order
    // (transfer cycle, then lane), and removes it from the open list.
    function void resolve_part(int s, int order[$]);
      counts_t   zero;
      counts_t   lo;
      counts_t   hi;
      set_state_t next_cands[$];

      for (int k = open_reqs[s].size() - 1; k >= 0; k--)
        if (open_reqs[s][k] inside {order})
          open_reqs[s].delete(k);
      dfs_reqs = order;
      dfs_pred.delete();
      foreach (order[i]) begin
        longint pred;
        pred = 0;
        foreach (order[j])
          if (j != i) begin
            if (reqs[order[j]].lane == reqs[order[i]].lane && reqs[order[j]].t_xfer < reqs[order[i]].t_xfer)
              pred = pred | (longint'(1) << j);
            if (reqs[order[j]].t_obs < reqs[order[i]].t_xfer)
              pred = pred | (longint'(1) << j);
          end
        dfs_pred.push_back(pred);
      end
      dfs_full   = (order.size() >= 64) ? -1 : ((longint'(1) << order.size()) - 1);
      dfs_out.delete();
      dfs_seen.delete();
      dfs_visits    = 0;
      dfs_truncated = 0;
      clear_counts(zero);
      foreach (cands[s][k])
        dfs(cands[s][k], 0, zero);

      if (dfs_out.size() == 0) begin
        if (dfs_truncated)
          fail($sformatf("set %0d: %0d requests in flight together are more than the model can order; the check is not decided",
                         s, order.size()));
        report_failure(s, order);
        force_observed(s, order);
        consume_records(order);
        return;
      end

      lo = dfs_out[0].counts;
      hi = dfs_out[0].counts;
      foreach (dfs_out[k]) begin
        next_cands.push_back(dfs_out[k].st);
        if (dfs_out[k].counts.lookups  < lo.lookups)  lo.lookups  = dfs_out[k].counts.lookups;
        if (dfs_out[k].counts.lookups  > hi.lookups)  hi.lookups  = dfs_out[k].counts.lookups;
        if (dfs_out[k].counts.hits     < lo.hits)     lo.hits     = dfs_out[k].counts.hits;
        if (dfs_out[k].counts.hits     > hi.hits)     hi.hits     = dfs_out[k].counts.hits;
        if (dfs_out[k].counts.misses   < lo.misses)   lo.misses   = dfs_out[k].counts.misses;
        if (dfs_out[k].counts.misses   > hi.misses)   hi.misses   = dfs_out[k].counts.misses;
        if (dfs_out[k].counts.bypasses < lo.bypasses) lo.bypasses = dfs_out[k].counts.bypasses;
        if (dfs_out[k].counts.bypasses > hi.bypasses) hi.bypasses = dfs_out[k].counts.bypasses;
        if (dfs_out[k].counts.merges   < lo.merges)   lo.merges   = dfs_out[k].counts.merges;
        if (dfs_out[k].counts.merges   > hi.merges)   hi.merges   = dfs_out[k].counts.merges;
      end
      cmin.lookups  += lo.lookups;
      cmax.lookups  += hi.lookups;
      cmin.hits     += lo.hits;
      cmax.hits     += hi.hits;
      cmin.misses   += lo.misses;
      cmax.misses   += hi.misses;
      cmin.bypasses += lo.bypasses;
      cmax.bypasses += hi.bypasses;
      cmin.merges   += lo.merges;
      cmax.merges   += hi.merges;
      cands[s] = next_cands;
      dedupe(s);
      consume_records(order);
    endfunction

    function void consume_records(int order[$]);
      foreach (order[i]) begin
        request_t r;
        r = reqs[order[i]];
        if (r.observed && !r.hit && r.pend && !r.byp) begin
          int slot;
          slot = int'(r.slot);
          for (int k = recs[slot].size() - 1; k >= 0; k--)
            if (recs[slot][k].bits[79:77] == 3'(r.mb))
              recs[slot].delete(k);
          if (!alloc_listed[slot]) begin
            alloc_listed[slot] = 1'b1;
            mb_allocs.push_back(slot);
          end
        end
      end
    endfunction

    // After a failure the set takes what the block answered, so that one
    // fault is reported once.
    function void force_observed(int s, int order[$]);
      set_state_t st;
      set_state_t n0;
      set_state_t n1;
      st = cands[s][0];
      foreach (order[i]) begin
        request_t r;
        int       w;
        r = reqs[order[i]];
        if (!r.observed || r.byp)
          continue;
        w = int'(r.slot[2:0]);
        if (!r.hit) begin
          st[w].valid = 1'b1;
          st[w].tag   = r.id[31:9];
          st[w].pend  = 1'b1;
        end
        void'(touch(st, w, n0, n1));
        st = n0;
      end
      cands[s].delete();
      cands[s].push_back(st);
    endfunction

    // Replays the requests in nominal order and prints what each should
    // have answered, to make a failure readable.
    function void report_failure(int s, int order[$]);
      set_state_t st;
      fail($sformatf("set %0d (bank %0d set %0d): no order of its %0d open requests explains the responses",
                     s, s / SETS, s % SETS, order.size()));
      if (errors > max_errors)
        return;
      st = cands[s][0];
      for (int w = 0; w < ways; w++)
        $display("    way %0d: valid %0b tag %06h ref %0b%s pin %0b pend %0b", w, st[w].valid, st[w].tag,
                 st[w].ref_bit, st[w].ref_unknown ? "?" : "", st[w].pin, st[w].pend);
      foreach (order[i]) begin
        bit         hit;
        bit [1:0]   pend_ok;
        bit         byp;
        bit [11:0]  slot;
        bit         alloc;
        bit [79:0]  rec;
        set_state_t n0;
        set_state_t n1;
        request_t   r;
        r = reqs[order[i]];
        void'(predict(st, order[i], hit, pend_ok, byp, slot, alloc, rec, n0, n1));
        $display("    lane %0d id %08h sent %0d answered %0d: seen hit %0b pend %0b byp %0b slot %03h, in nominal order expected hit %0b pend %s byp %0b slot %03h%s",
                 r.lane, r.id, r.t_xfer, r.t_obs, r.hit, r.pend, r.byp, r.slot, hit, pend_ok == 2'b11 ? "x" : (pend_ok[1] ? "1" : "0"),
                 byp, slot, alloc ? $sformatf(" record %020h%s", rec, record_exact(slot, rec) ? "" : " (not seen)") : "");
        if (alloc)
          foreach (recs[int'(slot)][k])
            $display("      seen record for slot %03h: %020h", slot, recs[int'(slot)][k].bits);
        st = n0;
      end
    endfunction

  endclass

endpackage
