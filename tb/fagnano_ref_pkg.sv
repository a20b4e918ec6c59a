`timescale 1ns/1ps
// Reference model of Fagnano-LFS as seen at its ports
package fagnano_ref_pkg;

  localparam int LATENCY = 7;
  // cycles for a pin or register change to reach the steering logic
  localparam int SETTLE = 8;
  // cycles after which a finished failover or move must have released its buckets
  localparam int SLACK = 96;
  localparam int DRAIN_LIMIT = 150;
  // legal tracker ways, while the design's own count comes from a set-full probe
  localparam int WAYS_MIN = 2;
  localparam int WAYS_MAX = 4;

  // drain kinds for the figures, of which only a single drain is bounded by the specification
  localparam int DRAIN_SINGLE = 0;
  localparam int DRAIN_WAITED = 1;
  localparam int DRAIN_QUEUED = 2;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_READ_OWN = 3'd1;
  localparam logic [2:0] OP_WRITEBACK = 3'd2;
  localparam logic [2:0] OP_SNOOP = 3'd3;
  localparam logic [2:0] OP_COMPLETION = 3'd4;
  localparam logic [2:0] OP_SNOOP_HIT = 3'd5;
  localparam logic [2:0] OP_SNOOP_MISS = 3'd6;
  localparam logic [2:0] OP_SNOOP_RETRY = 3'd7;

  localparam int LIVE = 0;
  localparam int FAILING = 1;
  localparam int FAILED = 2;

  localparam int COND_FAIL = 0;
  localparam int COND_MOVE = 1;

  function automatic logic [7:0] bucket_of(logic [39:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  // rewrite the top byte so that the line falls in the given bucket
  function automatic logic [39:0] line_in_bucket(logic [39:0] line, logic [7:0] bucket);
    logic [39:0] result;
    result = line;
    result[39:32] = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ bucket;
    return result;
  endfunction

  typedef struct {
    longint     id;
    longint     t;
    logic [39:0] line;
    logic [2:0] op;
    logic [4:0] tag;
    logic [511:0] data;
    bit         answered;
    bit         accepted;
    bit         done;
    bit [3:0]   allowed;
    int         link;
    bit         sent;
    longint     sent_time;
    logic [1:0] way;
    bit         delivered;
    longint     delivered_time;
    bit         reissue_due;
    bit         maybe_reissue;
    int         due_link;
    int         reissues;
    int         counted_link;
  } req_t;

  typedef struct {
    logic [39:0] line;
    logic [4:0] peer_tag;
    longint     sent;
  } snoop_t;

  class fagnano_model;

    // run control
    longint now;
    bit judge;
    bit strict;
    bit in_reset;
    int errors;
    string first_error;
    longint unsigned rng;

    // link states
    int st[4];
    bit forced[4];
    bit up[4];
    bit deg[4];
    bit active[4];
    bit deg_used[4];
    longint fail_time[4];
    longint up_low_time[4];
    bit up_failure[4];
    longint drain_end_time[4];
    bit drain_bounded[4];
    int drain_kind[4];
    bit drain_reported[4];
    int last_drain[4];
    int drain_max;
    int kind_drains[3];
    int kind_drain_max[3];
    int drain_log[$];
    int reissue_pending[4];
    longint last_reissue_time[4];
    longint link_change[4];
    int fail_cond[4];
    bit irq_expect[10];
    bit move_due;

    // bucket table
    int tgt[256];
    bit chg[256];
    longint hold_from[256];
    bit [3:0] early_ok[256];
    bit [3:0] reissue_ok[256];
    int bconds[256][$];
    longint chg_end[256];
    int chg_count;
    longint settle_scan;
    // Buckets left on the link they name until a later move, because their move into a failed link was dropped or
    // because they still have a failure hold, with the links they may be steered to until then
    bit stays[256];
    bit dropped[256];
    bit [3:0] named_ok[256];
    int dropped_accepts;

    // failover and move conditions
    int cond_next;
    int cond_kind[int];
    int cond_link[int];
    longint cond_lb[int];
    longint cond_settle[int];
    longint cond_last[int];
    longint cond_start[int];
    longint cond_members[int][$];
    // lines that may have entered a slice ahead of the epoch token
    longint cond_extra[int][$];
    // moves and failovers that a later move may wait for, so that it also waits for the lines accepted until they end
    int cond_after[int][$];
    int open_moves[$];

    // requests
    req_t reqs[longint];
    longint next_id;
    longint inflight[$];
    longint line_req[logic [39:0]];
    // completed by the link layer, completion to the home agent still due
    longint retired[logic [39:0]][$];
    int retired_count;
    longint last_hold[logic [39:0]];
    longint last_done[logic [39:0]];
    longint recent[$];
    int unsent[4];
    longint last_accept_t[4];
    int set_count[4][64];
    int wb_out[4];
    int outstanding[4];
    longint occ[4][64][4];
    bit wb_second_due;
    longint wb_second_id;
    bit tx_second_due[4];
    logic [47:0] tx_second_hdr[4];
    logic [255:0] tx_second_data[4];
    bit tx_seen[4];

    // counters as the registers count them
    longint steered_flits;
    longint first_flits;
    longint accepted_count;
    longint held_count;
    longint reissued_count;
    bit reissue_overlap;

    // snoops
    snoop_t snoops[4][$];
    snoop_t dropped_snoops[4][$];
    longint last_snoop_sent[4];
    int snoop_replies;
    int snoop_hits;
    int snoop_misses;
    int snoop_retries;
    longint snoop_wait_sum;
    int snoop_wait_max;
    int link_snoop_replies[4];
    int link_snoop_wait_max[4];

    // memory test
    bit mbist_on;
    longint mbist_from;
    longint mbist_accepts[$];

    // tracker ways, WAYS_MIN until the probe has run
    int ways;
    bit ways_known;

    function new(longint unsigned seed);
      rng = seed * 64'h9E3779B97F4A7C15 + 64'h1234567;
      if (rng == 0) rng = 1;
      now = 0;
      judge = 0;
      strict = 0;
      in_reset = 1;
      errors = 0;
      first_error = "";
      drain_max = 0;
      for (int k = 0; k < 3; k++) begin
        kind_drains[k] = 0;
        kind_drain_max[k] = 0;
      end
      ways = WAYS_MIN;
      ways_known = 0;
      cond_next = 0;
      next_id = 1;
      move_due = 0;
      clear_core();
      for (int n = 0; n < 4; n++) begin
        forced[n] = 0;
        up[n] = 0;
        deg[n] = 0;
        active[n] = 0;
        last_drain[n] = 0;
        last_snoop_sent[n] = -1;
        link_snoop_replies[n] = 0;
        link_snoop_wait_max[n] = 0;
      end
      for (int i = 0; i < 10; i++) irq_expect[i] = 0;
    endfunction

    // random numbers, xorshift64
    function int unsigned rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[47:16];
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % (hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return int'(rand32() % 100) < pct;
    endfunction

    function logic [39:0] rand_line();
      return {rand32()[7:0], rand32()};
    endfunction

    function void fail(string msg);
      errors++;
      if (errors == 1) first_error = $sformatf("cycle %0d: %s", now, msg);
      if (errors <= 40) $display("ERROR cycle %0d: %s", now, msg);
    endfunction

    function void note(string msg);
      $display("NOTE cycle %0d: %s", now, msg);
    endfunction

    // core state cleared by a core reset
    function void clear_core();
      inflight.delete();
      line_req.delete();
      retired.delete();
      retired_count = 0;
      last_hold.delete();
      last_done.delete();
      recent.delete();
      cond_kind.delete();
      cond_link.delete();
      cond_lb.delete();
      cond_settle.delete();
      cond_last.delete();
      cond_start.delete();
      cond_members.delete();
      cond_extra.delete();
      cond_after.delete();
      open_moves.delete();
      dropped_accepts = 0;
      chg_count = 0;
      settle_scan = 0;
      wb_second_due = 0;
      steered_flits = 0;
      first_flits = 0;
      accepted_count = 0;
      held_count = 0;
      reissued_count = 0;
      reissue_overlap = 0;
      mbist_on = 0;
      for (int b = 0; b < 256; b++) begin
        tgt[b] = b % 4;
        chg[b] = 0;
        hold_from[b] = 0;
        early_ok[b] = 0;
        reissue_ok[b] = 0;
        bconds[b].delete();
        chg_end[b] = -1000;
        stays[b] = 0;
        dropped[b] = 0;
        named_ok[b] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        st[n] = LIVE;
        deg_used[n] = 0;
        fail_time[n] = 0;
        up_low_time[n] = 0;
        up_failure[n] = 0;
        drain_end_time[n] = 0;
        drain_bounded[n] = 0;
        drain_kind[n] = DRAIN_SINGLE;
        drain_reported[n] = 0;
        reissue_pending[n] = 0;
        last_reissue_time[n] = 0;
        link_change[n] = now;
        fail_cond[n] = -1;
        unsent[n] = 0;
        last_accept_t[n] = -1000;
        wb_out[n] = 0;
        outstanding[n] = 0;
        tx_second_due[n] = 0;
        tx_seen[n] = 0;
        snoops[n].delete();
        for (int s = 0; s < 64; s++) begin
          set_count[n][s] = 0;
          for (int w = 0; w < 4; w++) occ[n][s][w] = -1;
        end
      end
    endfunction

    // reset pins
    function void core_reset_assert();
      in_reset = 1;
      // requests of the last reset period are forgotten
      foreach (reqs[id]) if (!reqs[id].done) reqs[id].done = 1;
      clear_core();
    endfunction

    function void core_reset_release();
      in_reset = 0;
      judge = 1;
      for (int n = 0; n < 4; n++) begin
        st[n] = (up[n] && !forced[n]) ? LIVE : FAILED;
        deg_used[n] = deg[n];
        link_change[n] = now;
      end
      // a link that starts failed has nothing to drain, its buckets move at once
      for (int n = 0; n < 4; n++) if (st[n] == FAILED) begin
        int cid;
        cid = new_cond(COND_FAIL, n);
        cond_lb[cid] = now;
        settle_from(cid, now + SLACK);
        fail_cond[n] = cid;
        table_event(n, 1'b0);
      end
      for (int b = 0; b < 256; b++) if (chg[b]) hold_from[b] = now + 64'd1000000000;
    endfunction

    // the buckets of a condition may settle from the given cycle on
    function void settle_from(int cid, longint at);
      cond_settle[cid] = at;
      if (at < settle_scan) settle_scan = at;
    endfunction

    // conditions a bucket waits for before release
    function int new_cond(int kind, int link);
      int cid;
      cid = cond_next++;
      cond_kind[cid] = kind;
      cond_link[cid] = link;
      cond_lb[cid] = -1;
      cond_settle[cid] = -1;
      cond_last[cid] = now;
      cond_start[cid] = now;
      cond_members[cid] = {};
      cond_extra[cid] = {};
      cond_after[cid] = {};
      return cid;
    endfunction

    function bit is_live(int n);
      return st[n] == LIVE;
    endfunction

    // candidates are tried in the order home+1, home+2, home+3, and buckets are spread over them
    function int alternate(int b);
      int home;
      int candidates[$];
      home = b % 4;
      for (int k = 1; k < 4; k++) if (is_live((home + k) % 4) && !deg_used[(home + k) % 4]) candidates.push_back((home + k) % 4);
      if (candidates.size() == 0)
        for (int k = 1; k < 4; k++) if (is_live((home + k) % 4)) candidates.push_back((home + k) % 4);
      if (candidates.size() == 0) return -1;
      return candidates[(b >> 3) % candidates.size()];
    endfunction

    // table rule of the interface specification, section Bucket table
    function int table_entry(int b);
      int home;
      int alt;
      home = b % 4;
      alt = alternate(b);
      if (is_live(home) && !deg_used[home]) return home;
      if (is_live(home) && deg_used[home]) begin
        if (b[2] == 0 || alt < 0) return home;
        return alt;
      end
      if (alt < 0) return tgt[b];
      return alt;
    endfunction

    // a link state or degrade change: rewrite the model's table
    function void table_event(int failed, bit from_axi);
      int move_cid;
      int entry;
      bit involved;
      int moved;
      int joined;
      int dropped_count;
      int later_count;
      int later_cid;
      int retargeted;
      bit deferred;
      move_cid = -1;
      retargeted = 0;
      later_cid = -1;
      moved = 0;
      joined = 0;
      dropped_count = 0;
      later_count = 0;
      // a move that starts while another one runs may wait for it, so its hold can begin late
      deferred = failed < 0 && move_running();
      settle_scan = now;
      for (int b = 0; b < 256; b++) begin
        entry = table_entry(b);

        // A move into the failed link that has surely started keeps its holds and ends at the new entry, so it
        // takes the retarget path below. One that may have ended already is dropped with both outcomes allowed, and
        // one that may not have started yet may be dropped or end at the new entry.
        if (failed >= 0 && chg[b] && tgt[b] == failed && !early_ok[b][failed] && !in_failover(b)) begin
          if (release_possible(b, now)) begin
            if (later_cid < 0) later_cid = new_later_move();
            drop_move(b, failed, entry, later_cid, from_axi);
            dropped_count++;
            continue;
          end
          if (now < hold_from[b]) begin
            drop_unstarted(b, entry);
            dropped_count++;
            continue;
          end
          retargeted++;
        end

        // a bucket with a failure hold moves only after its release
        if (entry != tgt[b] && is_live(tgt[b]) && failure_held(b) &&
            !(failed >= 0 && (early_ok[b][failed] || reissue_ok[b][failed]))) begin
          if (later_cid < 0) later_cid = new_later_move();
          foreach (bconds[b][k]) if (cond_kind[bconds[b][k]] == COND_FAIL) behind(later_cid, bconds[b][k]);
          leave_for_later(b, 4'b0001 << tgt[b], entry, later_cid);
          later_count++;
          continue;
        end

        // a move out of the failed link joins the failover
        involved = 0;
        if (failed >= 0) begin
          bit in_failover;
          in_failover = 0;
          foreach (bconds[b][k]) if (cond_kind[bconds[b][k]] == COND_FAIL) in_failover = 1;
          if (!chg[b]) involved = tgt[b] == failed;
          // a move out of the failed link that may already be released is left alone, since the design may hold
          // it for the failover or not
          else involved = (early_ok[b][failed] && !release_possible(b, now)) ||
                          (in_failover && (tgt[b] == failed || reissue_ok[b][failed]));
        end
        if (entry != tgt[b] || involved) begin
          bit fresh;
          bit retarget;
          fresh = !chg[b];
          // a held bucket that the design can't have released yet just gets its new entry when the table is written
          retarget = !fresh && !involved && !release_possible(b, now);
          if (fresh) begin
            chg[b] = 1;
            chg_count++;
            hold_from[b] = now + SETTLE + (from_axi ? 4 : 0);
            early_ok[b] = 4'b0001 << tgt[b];
            reissue_ok[b] = 0;
          end else if (!involved && !retarget) begin
            // it may have been released to its previous entry and is held again
            early_ok[b] |= 4'b0001 << tgt[b];
            hold_from[b] = now + SETTLE;
          end
          if (involved) joined++;
          else moved++;
          if (!involved && deferred && !retarget) begin
            if (chg[b]) early_ok[b] |= 4'b0001 << tgt[b];
            hold_from[b] = 64'h7fff_ffff_ffff_ffff;
          end
          if (involved) begin
            bit have;
            if (hold_from[b] > now + SETTLE + 4) hold_from[b] = now + SETTLE + (from_axi ? 4 : 0);
            have = 0;
            foreach (bconds[b][k]) if (bconds[b][k] == fail_cond[failed]) have = 1;
            if (!have) bconds[b].push_back(fail_cond[failed]);
          end else if (!retarget) begin
            if (move_cid < 0) move_cid = new_move();
            bconds[b].push_back(move_cid);
          end
          tgt[b] = entry;
          reissue_ok[b] |= 4'b0001 << entry;
        end
      end
      $display("NOTE cycle %0d: table change (%s), %0d buckets fail over, %0d move (%0d started moves into the failed link end at the new entry), %0d moves dropped, %0d wait for a failure hold; link states %0d%0d%0d%0d degraded %b%b%b%b (3 to 0)",
               now, failed >= 0 ? $sformatf("failure of link%0d", failed) : "degrade or recovery", joined, moved,
               retargeted, dropped_count, later_count, st[3], st[2], st[1], st[0], deg_used[3], deg_used[2], deg_used[1], deg_used[0]);
    endfunction

    // A dropped move's bucket keeps the link it names and loses its move hold
    function void drop_move(int b, int failed, int entry, int later_cid, bit from_axi);
      bit race;
      race = release_possible(b, now);
      leave_for_later(b, early_ok[b], entry, later_cid);
      dropped[b] = 1;
      reissue_ok[b] |= 4'b0001 << entry;
      // The move may have ended just before the failure, and then the bucket fails over with the failed link. The
      // design may take either way, so no hold is required, and the bucket's end also waits for that failover.
      if (race) begin
        named_ok[b] |= 4'b0001 << entry;
        early_ok[b] |= 4'b0001 << failed;
        hold_from[b] = now + SETTLE + (from_axi ? 4 : 0);
        behind(later_cid, fail_cond[failed]);
      end
    endfunction

    // A move whose hold may not be set yet is either dropped, and a later move waits for the lines outstanding at
    // the failure, or it has started and ends at the new entry when its own lines are done. The bucket keeps the
    // move's condition, which bounds both from below, and waits behind every unsettled move so that its end is
    // late enough for a later move. Neither the move hold nor the link it names is then required.
    function void drop_unstarted(int b, int entry);
      foreach (bconds[b][k]) if (cond_kind[bconds[b][k]] == COND_MOVE)
        foreach (cond_kind[c]) if (c < bconds[b][k] && cond_kind[c] == COND_MOVE && (cond_settle[c] < 0 || cond_settle[c] > now))
          behind(bconds[b][k], c);
      stays[b] = 1;
      dropped[b] = 1;
      named_ok[b] |= early_ok[b];
      reissue_ok[b] |= 4'b0001 << entry;
      tgt[b] = entry;
    endfunction

    // A later move takes the bucket to its new entry. That move may wait for the moves still running and for the
    // bucket's failure holds, so it is not known when its move hold is set, and a move hold is never required.
    function void leave_for_later(int b, bit [3:0] named, int entry, int later_cid);
      for (int k = 0; k < bconds[b].size(); k++) if (cond_kind[bconds[b][k]] == COND_MOVE) begin
        bconds[b].delete(k);
        k--;
      end
      bconds[b].push_back(later_cid);
      stays[b] = 1;
      named_ok[b] |= named;
      tgt[b] = entry;
    endfunction

    function bit failure_held(int b);
      if (!chg[b]) return 0;
      foreach (bconds[b][k]) begin
        int cid;
        cid = bconds[b][k];
        if (cond_kind[cid] == COND_FAIL && (cond_settle[cid] < 0 || cond_settle[cid] > now)) return 1;
      end
      return 0;
    endfunction

    function bit failure_release_possible(int b, longint at);
      foreach (bconds[b][k]) begin
        int cid;
        cid = bconds[b][k];
        if (cond_kind[cid] == COND_FAIL && (cond_lb[cid] < 0 || cond_lb[cid] > at)) return 0;
      end
      return 1;
    endfunction

    function int new_later_move();
      int cid;
      cid = new_move();
      foreach (cond_kind[c]) if (c != cid && cond_kind[c] == COND_MOVE && (cond_settle[c] < 0 || cond_settle[c] > now))
        cond_after[cid].push_back(c);
      return cid;
    endfunction

    function void behind(int cid, int ahead);
      int found[$];
      found = cond_after[cid].find_first_index(c) with (c == ahead);
      if (found.size() == 0) cond_after[cid].push_back(ahead);
    endfunction

    function bit behind_open_move(int cid);
      int after[$];
      after = cond_after[cid];
      foreach (after[k]) if (cond_settle[after[k]] < 0 || cond_settle[after[k]] > now) return 1;
      return 0;
    endfunction

    function bit move_running();
      if (open_moves.size() != 0) return 1;
      foreach (cond_kind[cid]) if (cond_kind[cid] == COND_MOVE && (cond_settle[cid] < 0 || cond_settle[cid] > now)) return 1;
      return 0;
    endfunction

    // a move waits for every line outstanding at its start
    function int new_move();
      int cid;
      cid = new_cond(COND_MOVE, -1);
      foreach (line_req[l]) begin
        longint id;
        id = line_req[l];
        if (reqs[id].accepted && !reqs[id].done && !reqs[id].delivered && !reqs[id].reissue_due && !reqs[id].maybe_reissue)
          cond_members[cid].push_back(id);
      end
      open_moves.push_back(cid);
      return cid;
    endfunction

    // the drain limit holds when no other drain runs and at most one other failed link has lines queued
    function void failure(int n, bit from_axi);
      int draining;
      int queued;
      draining = 0;
      queued = 0;
      for (int k = 0; k < 4; k++) if (k != n) begin
        if (st[k] == FAILING) draining++;
        else if (reissue_pending[k] > 0) queued++;
      end
      if (draining + queued != 0) reissue_overlap = 1;
      st[n] = FAILING;
      fail_time[n] = now;
      link_change[n] = now;
      drain_kind[n] = draining != 0 ? DRAIN_WAITED : queued > 1 ? DRAIN_QUEUED : DRAIN_SINGLE;
      drain_bounded[n] = drain_kind[n] == DRAIN_SINGLE;
      drain_reported[n] = 0;
      fail_cond[n] = new_cond(COND_FAIL, n);
      irq_expect[n] = 1;
      table_event(n, from_axi);
    endfunction

    // sampled pins of link n
    function void link_pins(int n, bit up_pin, bit deg_pin, bit active_pin);
      bit up_old, deg_old, active_old;
      up_old = up[n];
      deg_old = deg[n];
      active_old = active[n];
      up[n] = up_pin;
      deg[n] = deg_pin;
      active[n] = active_pin;
      if (!judge || in_reset) return;

      if (up_old && !up_pin) up_low_time[n] = now;
      if (!up_pin && st[n] == LIVE) begin
        up_failure[n] = 1;
        up_low_time[n] = now;
        failure(n, 1'b0);
      end

      if (deg_old != deg_pin && st[n] == LIVE) begin
        deg_used[n] = deg_pin;
        link_change[n] = now;
        move_due = 1;
      end

      if (active_old && !active_pin) begin
        if (st[n] == FAILING) drain_end(n);
        else fail($sformatf("link%0d_active fell while the link was live", n));
      end
      if (!active_old && active_pin) begin
        if (st[n] == FAILED) begin
          if (!up_pin || forced[n]) fail($sformatf("link%0d_active rose while up is low or a failure is forced", n));
          if (reissue_pending[n] > 0) fail($sformatf("link%0d_active rose with %0d of its lines not reissued", n, reissue_pending[n]));
          recovery(n);
        end else if (st[n] == FAILING) begin
          fail($sformatf("link%0d_active rose during its drain", n));
        end
      end

      if (st[n] == FAILING && drain_bounded[n] && !drain_reported[n] && now - fail_time[n] > DRAIN_LIMIT) begin
        drain_reported[n] = 1;
        fail($sformatf("link%0d drain exceeds %0d cycles", n, DRAIN_LIMIT));
      end
    endfunction

    function void drain_end(int n);
      int cycles;
      string kind;
      st[n] = FAILED;
      drain_end_time[n] = now;
      link_change[n] = now;
      cycles = int'(now - (up_failure[n] ? up_low_time[n] : fail_time[n]));
      last_drain[n] = cycles;
      drain_log.push_back(cycles);
      if (cycles > drain_max) drain_max = cycles;
      kind_drains[drain_kind[n]]++;
      if (cycles > kind_drain_max[drain_kind[n]]) kind_drain_max[drain_kind[n]] = cycles;
      irq_expect[4 + n] = 1;
      kind = "single drain";
      if (drain_kind[n] == DRAIN_WAITED) kind = "waited for another drain";
      if (drain_kind[n] == DRAIN_QUEUED) kind = "two other failed links had lines queued";
      $display("NOTE cycle %0d: link%0d drained in %0d cycles, %s", now, n, cycles, kind);
      foreach (line_req[l]) begin
        longint id;
        id = line_req[l];
        if (reqs[id].accepted && !reqs[id].done) begin
          bit on_link;
          on_link = reqs[id].sent ? reqs[id].link == n : (reqs[id].allowed == (4'b0001 << n));
          if (on_link && !reqs[id].reissue_due) begin
            if (!reqs[id].delivered) begin
              reqs[id].reissue_due = 1;
              reqs[id].due_link = n;
              reissue_pending[n]++;
            end else begin
              reqs[id].maybe_reissue = 1;
              reqs[id].due_link = n;
            end
            if (reqs[id].sent) release_way(id);
            else unsent[n]--;
          end else if (!reqs[id].sent && reqs[id].allowed[n]) begin
            reqs[id].maybe_reissue = 1;
            reqs[id].due_link = n;
          end
        end
      end
      foreach (retired[l]) foreach (retired[l][k]) begin
        longint id;
        id = retired[l][k];
        if (reqs[id].link == n) begin
          reqs[id].maybe_reissue = 1;
          reqs[id].due_link = n;
        end
      end
      for (int s = 0; s < 64; s++) for (int w = 0; w < 4; w++) occ[n][s][w] = -1;
      foreach (snoops[n][k]) dropped_snoops[n].push_back(snoops[n][k]);
      snoops[n].delete();
      tx_second_due[n] = 0;
      if (fail_cond[n] >= 0) begin
        cond_lb[fail_cond[n]] = now;
        if (reissue_pending[n] == 0) settle_from(fail_cond[n], now + SLACK);
      end
    endfunction

    function void recovery(int n);
      st[n] = LIVE;
      deg_used[n] = deg[n];
      link_change[n] = now;
      move_due = 1;
    endfunction

    // degrades and recoveries seen in one cycle give one table rewrite
    function void links_sampled();
      if (move_due && judge && !in_reset) table_event(-1, 1'b0);
      move_due = 0;
    endfunction

    // forced-failure bits written through the register port
    function void forced_write(bit [3:0] set_bits, bit [3:0] clear_bits);
      for (int n = 0; n < 4; n++) begin
        if (clear_bits[n]) forced[n] = 0;
        if (set_bits[n]) begin
          forced[n] = 1;
          if (judge && !in_reset && st[n] == LIVE) begin
            up_failure[n] = 0;
            failure(n, 1'b1);
          end
        end
      end
    endfunction

    function bit any_live();
      for (int n = 0; n < 4; n++) if (st[n] == LIVE) return 1;
      return 0;
    endfunction

    function bit quiet_links();
      for (int n = 0; n < 4; n++) begin
        if (st[n] == FAILING || reissue_pending[n] > 0) return 0;
        if (now - link_change[n] < SLACK) return 0;
      end
      return chg_count == 0;
    endfunction

    function bit in_failover(int b);
      foreach (bconds[b][k]) if (cond_kind[bconds[b][k]] == COND_FAIL) return 1;
      return 0;
    endfunction

    function bit release_possible(int b, longint at);
      foreach (bconds[b][k]) begin
        int cid;
        cid = bconds[b][k];
        if (cond_lb[cid] < 0 || cond_lb[cid] > at) return 0;
      end
      return 1;
    endfunction

    // home port, one call for every transferred flit
    function void home_transfer(logic [303:0] flit);
      steered_flits++;
      if (wb_second_due) begin
        wb_second_due = 0;
        reqs[wb_second_id].data[511:256] = flit[255:0];
        return;
      end
      begin
        req_t r;
        r.id = next_id++;
        r.t = now;
        r.line = flit[295:256];
        r.op = flit[298:296];
        r.tag = flit[303:299];
        r.data = {256'b0, flit[255:0]};
        r.answered = 0;
        r.accepted = 0;
        r.done = 0;
        r.allowed = 0;
        r.link = -1;
        r.sent = 0;
        r.sent_time = 0;
        r.way = 0;
        r.delivered = 0;
        r.delivered_time = 0;
        r.reissue_due = 0;
        r.maybe_reissue = 0;
        r.due_link = -1;
        r.reissues = 0;
        r.counted_link = -1;
        reqs[r.id] = r;
        inflight.push_back(r.id);
        first_flits++;
        if (r.op == OP_WRITEBACK) begin
          wb_second_due = 1;
          wb_second_id = r.id;
        end
      end
    endfunction

    function void home_no_transfer();
      if (wb_second_due) begin
        wb_second_due = 0;
        fail("bench: writeback second flit not sent in the next cycle");
      end
    endfunction

    // reasons a request must be held, judged when its answer is due
    function string must_hold(longint id);
      req_t r;
      int b;
      r = reqs[id];
      b = bucket_of(r.line);
      if (r.op > OP_WRITEBACK) return "bad opcode";
      if (!any_live()) begin
        bit settled;
        settled = 1;
        for (int n = 0; n < 4; n++) if (r.t < link_change[n] + SETTLE) settled = 0;
        if (settled) return "no live link";
      end
      if (chg[b] && r.t >= hold_from[b] && !(stays[b] ? failure_release_possible(b, now) : release_possible(b, now)))
        return "bucket held";
      if (line_req.exists(r.line)) begin
        req_t o;
        o = reqs[line_req[r.line]];
        if (o.t < r.t && !o.done) return "line outstanding";
      end
      if (retired.exists(r.line)) foreach (retired[r.line][k])
        if (reqs[retired[r.line][k]].delivered_time >= now) return "line outstanding";
      if (last_hold.exists(r.line) && r.t - last_hold[r.line] <= 8) return "line recently held";
      return "";
    endfunction

    // under light load with stable links a request must be accepted
    function bit must_accept(longint id);
      req_t r;
      int b;
      int link;
      int set;
      r = reqs[id];
      if (!strict || mbist_on) return 0;
      if (r.op > OP_WRITEBACK) return 0;
      if (!quiet_links()) return 0;
      b = bucket_of(r.line);
      link = tgt[b];
      set = r.line[5:0];
      if (st[link] != LIVE || !active[link]) return 0;
      if (now - chg_end[b] < SLACK + LATENCY) return 0;
      if (r.t - last_accept_t[link] < 8) return 0;
      if (unsent[link] != 0 || set_count[link][set] >= ways || wb_out[link] >= 16) return 0;
      for (int n = 0; n < 4; n++) if (snoops[n].size() != 0) return 0;
      if (line_req.exists(r.line)) return 0;
      if (retired.exists(r.line) && retired[r.line].size() != 0) return 0;
      if (last_done.exists(r.line) && last_done[r.line] >= r.t) return 0;
      if (last_hold.exists(r.line) && r.t - last_hold[r.line] <= 8) return 0;
      return 1;
    endfunction

    function bit [3:0] allowed_links(longint id);
      req_t r;
      int b;
      bit [3:0] mask;
      r = reqs[id];
      b = bucket_of(r.line);
      if (!chg[b]) return 4'b0001 << tgt[b];
      mask = named_ok[b];
      if (r.t < hold_from[b]) mask |= early_ok[b];
      if (release_possible(b, now)) mask |= 4'b0001 << tgt[b];
      return mask;
    endfunction

    function void check_link_allowed(longint id);
      if (!reqs[id].allowed[reqs[id].link])
        fail($sformatf("line %h (bucket %0d) sent on link%0d, the table allows %b", reqs[id].line,
                       bucket_of(reqs[id].line), reqs[id].link, reqs[id].allowed));
    endfunction

    // answer port, called every cycle once the core is out of reset
    function void home_answer(bit valid, logic [4:0] tag, bit hold);
      bit due;
      longint id;
      due = inflight.size() != 0 && reqs[inflight[0]].t + LATENCY == now;
      assert (valid == due)
      else fail(due ? $sformatf("no answer for the request of cycle %0d (tag %0d)", reqs[inflight[0]].t, reqs[inflight[0]].tag)
                    : "answer with no request seven cycles before");
      while (inflight.size() != 0 && reqs[inflight[0]].t + LATENCY < now) begin
        fail($sformatf("request of cycle %0d was never answered", reqs[inflight[0]].t));
        void'(inflight.pop_front());
      end
      if (!due) return;
      id = inflight.pop_front();
      reqs[id].answered = 1;
      if (!valid) return;
      assert (tag == reqs[id].tag)
      else fail($sformatf("answer tag %0d, expected %0d for the request of cycle %0d", tag, reqs[id].tag, reqs[id].t));
      judge_answer(id, hold);
    endfunction

    function void judge_answer(longint id, bit hold);
      string reason;
      logic [39:0] line;
      line = reqs[id].line;
      reason = must_hold(id);
      if (!hold) begin
        int link;
        if (reason != "")
          fail($sformatf("request of cycle %0d (line %h, op %0d, tag %0d) accepted, must be held: %s%s", reqs[id].t, line,
                         reqs[id].op, reqs[id].tag, reason, reason == "bucket held" ? {" (", bucket_info(bucket_of(line)), ")"} : ""));
        if (mbist_on) mbist_accepts.push_back(reqs[id].t);
        foreach (open_moves[k])
          if (reqs[id].t <= cond_start[open_moves[k]] + SETTLE + 4 || behind_open_move(open_moves[k]))
            cond_extra[open_moves[k]].push_back(id);
        if (dropped[bucket_of(line)]) dropped_accepts++;
        reqs[id].accepted = 1;
        reqs[id].allowed = allowed_links(id);
        accepted_count++;
        if (reqs[id].allowed == 0 && reason == "")
          fail($sformatf("request of cycle %0d (line %h) accepted while its bucket %0d is moving", reqs[id].t, line,
                         bucket_of(line)));
        if (line_req.exists(line) && !reqs[line_req[line]].done && reason == "")
          fail($sformatf("line %h accepted twice:%s", line, line_history(line)));
        if (reason == "line outstanding" || reason == "line recently held") $display("NOTE line %h:%s", line, line_history(line));
        line_req[line] = id;
        recent.push_back(id);
        if (recent.size() > 64) void'(recent.pop_front());
        link = -1;
        for (int n = 0; n < 4; n++) if (reqs[id].allowed == (4'b0001 << n)) link = n;
        if (reqs[id].sent) begin
          check_link_allowed(id);
          link = reqs[id].link;
        end else if (link >= 0) begin
          unsent[link]++;
        end
        if (link >= 0) begin
          if (st[link] == FAILED && drain_end_time[link] < reqs[id].t)
            fail($sformatf("request of cycle %0d accepted for link%0d after its drain", reqs[id].t, link));
          last_accept_t[link] = reqs[id].t;
          count_line(link, id, 1);
        end
      end else begin
        if (must_accept(id))
          fail($sformatf("request of cycle %0d (line %h, op %0d) held under light load with no reason:%s", reqs[id].t, line,
                         reqs[id].op, line_history(line)));
        if (reqs[id].sent) fail($sformatf("held request of cycle %0d (line %h) was sent on link%0d", reqs[id].t, line, reqs[id].link));
        // a bad opcode has no effect beyond its answer
        if (reqs[id].op <= OP_WRITEBACK) last_hold[line] = reqs[id].t;
        held_count++;
      end
    endfunction

    function void release_way(longint id);
      int n;
      int s;
      n = reqs[id].link;
      s = reqs[id].line[5:0];
      if (n >= 0 && occ[n][s][reqs[id].way] == id) occ[n][s][reqs[id].way] = -1;
    endfunction

    // link transmit port
    function void link_tx(int n, logic [303:0] flit);
      logic [47:0] hdr;
      logic [2:0] op;
      hdr = flit[303:256];
      op = hdr[42:40];
      tx_seen[n] = 1;
      if (!judge || in_reset) return;
      if (tx_second_due[n]) begin
        tx_second_due[n] = 0;
        if (hdr != tx_second_hdr[n])
          fail($sformatf("link%0d writeback second flit header %h, expected %h", n, hdr, tx_second_hdr[n]));
        if (flit[255:0] != tx_second_data[n])
          fail($sformatf("link%0d writeback line %h: second flit data differs", n, hdr[39:0]));
        return;
      end
      if (op == OP_SNOOP_HIT || op == OP_SNOOP_MISS || op == OP_SNOOP_RETRY) snoop_reply(n, hdr, flit[255:0]);
      else if (op <= OP_WRITEBACK) request_flit(n, hdr, flit[255:0]);
      else fail($sformatf("link%0d sent opcode %0d", n, op));
    endfunction

    function void link_no_tx(int n);
      if (tx_second_due[n] && !tx_seen[n]) begin
        tx_second_due[n] = 0;
        fail($sformatf("link%0d writeback second flit missing in the cycle after the first", n));
      end
      tx_seen[n] = 0;
    endfunction

    function void request_flit(int n, logic [47:0] hdr, logic [255:0] data);
      logic [39:0] line;
      longint id;
      bit found;
      int set;
      line = hdr[39:0];
      set = line[5:0];
      if (hdr[47:45] != 0) fail($sformatf("link%0d link tag bits 47:45 are %b for line %h", n, hdr[47:45], line));
      if (ways_known && int'(hdr[44:43]) >= ways)
        fail($sformatf("link%0d line %h sent with way %0d, the tracker has %0d ways", n, line, hdr[44:43], ways));
      found = 0;
      if (line_req.exists(line) && !reqs[line_req[line]].done) begin
        id = line_req[line];
        found = 1;
        if (reqs[id].reissue_due || reqs[id].maybe_reissue) begin
          reissue_flit(n, id, hdr, data);
          return;
        end
        if (reqs[id].sent) begin
          fail($sformatf("line %h sent again on link%0d (first sent on link%0d in cycle %0d)", line, n, reqs[id].link,
                         reqs[id].sent_time));
          return;
        end
      end else if (retired.exists(line) && retired[line].size() != 0 && reqs[retired[line][0]].maybe_reissue) begin
        id = retired[line].pop_front();
        retired_count--;
        line_req[line] = id;
        reissue_flit(n, id, hdr, data);
        return;
      end else begin
        foreach (inflight[k]) if (!found && reqs[inflight[k]].line == line && !reqs[inflight[k]].sent) begin
          id = inflight[k];
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("link%0d sent line %h (op %0d) that no accepted request explains", n, line, hdr[42:40]));
        return;
      end
      check_flit(n, id, hdr, data);
      reqs[id].sent = 1;
      reqs[id].sent_time = now;
      reqs[id].link = n;
      reqs[id].way = hdr[44:43];
      if (reqs[id].accepted) begin
        check_link_allowed(id);
        if (reqs[id].allowed == (4'b0001 << n)) unsent[n]--;
        else begin
          last_accept_t[n] = reqs[id].t;
          count_line(n, id, 1);
        end
      end
      take_way(n, id);
    endfunction

    function void take_way(int n, longint id);
      int set;
      logic [1:0] way;
      set = reqs[id].line[5:0];
      way = reqs[id].way;
      if (occ[n][set][way] >= 0 && occ[n][set][way] != id) begin
        longint other;
        other = occ[n][set][way];
        if (reqs.exists(other) && !reqs[other].done && !reqs[other].delivered)
          fail($sformatf("link%0d line %h uses set %0d way %0d, still held by line %h", n, reqs[id].line, set, way,
                         reqs[other].line));
      end
      occ[n][set][way] = id;
    endfunction

    function void check_flit(int n, longint id, logic [47:0] hdr, logic [255:0] data);
      logic [255:0] expect_data;
      expect_data = reqs[id].op == OP_WRITEBACK ? reqs[id].data[255:0] : 256'b0;
      if (hdr[42:40] != reqs[id].op)
        fail($sformatf("link%0d line %h opcode %0d, expected %0d", n, reqs[id].line, hdr[42:40], reqs[id].op));
      if (data != expect_data) fail($sformatf("link%0d line %h first flit data differs", n, reqs[id].line));
      if (reqs[id].op == OP_WRITEBACK) begin
        tx_second_due[n] = 1;
        tx_second_hdr[n] = hdr;
        tx_second_data[n] = reqs[id].data[511:256];
      end
    endfunction

    function void reissue_flit(int n, longint id, logic [47:0] hdr, logic [255:0] data);
      int b;
      int from;
      b = bucket_of(reqs[id].line);
      from = reqs[id].due_link;
      if (n == from || st[n] == FAILED)
        fail($sformatf("line %h of failed link%0d reissued on link%0d, which is not a survivor", reqs[id].line, from, n));
      else if (!reissue_ok[b][n] && tgt[b] != n)
        fail($sformatf("line %h (bucket %0d) reissued on link%0d, the table names link%0d", reqs[id].line, b, n, tgt[b]));
      check_flit(n, id, hdr, data);
      if (reqs[id].reissue_due) begin
        reissue_pending[from]--;
        if (reissue_pending[from] == 0 && st[from] == FAILED && fail_cond[from] >= 0 && cond_settle[fail_cond[from]] < 0)
          settle_from(fail_cond[from], now + SLACK);
      end
      last_reissue_time[from] = now;
      if (reqs[id].counted_link >= 0) count_line(reqs[id].counted_link, id, -1);
      count_line(n, id, 1);
      reqs[id].reissue_due = 0;
      reqs[id].maybe_reissue = 0;
      reqs[id].delivered = 0;
      reqs[id].reissues++;
      reqs[id].link = n;
      reqs[id].sent = 1;
      reqs[id].sent_time = now;
      reqs[id].way = hdr[44:43];
      reqs[id].allowed = 4'b0001 << n;
      reissued_count++;
      take_way(n, id);
    endfunction

    // link receive port, headers the bench has sent
    function void link_rx(int n, logic [47:0] hdr);
      logic [39:0] line;
      line = hdr[39:0];
      if (hdr[42:40] == OP_SNOOP) begin
        snoop_t s;
        s.line = line;
        s.peer_tag = hdr[47:43];
        s.sent = now;
        snoops[n].push_back(s);
        last_snoop_sent[n] = now;
        return;
      end
      if (line_req.exists(line)) begin
        longint id;
        id = line_req[line];
        if (!reqs[id].done && reqs[id].sent && reqs[id].link == n && !reqs[id].reissue_due && !reqs[id].delivered) begin
          reqs[id].delivered = 1;
          reqs[id].delivered_time = now;
          reqs[id].maybe_reissue = 0;
          release_way(id);
          retired[line].push_back(id);
          retired_count++;
          line_req.delete(line);
        end
      end
    endfunction

    // completion port
    function void home_cpl(logic [47:0] hdr);
      logic [39:0] line;
      longint id;
      int n;
      line = hdr[39:0];
      if (hdr[42:40] != OP_COMPLETION) fail($sformatf("completion header opcode %0d for line %h", hdr[42:40], line));
      if (retired.exists(line) && retired[line].size() != 0) begin
        int pick;
        pick = 0;
        foreach (retired[line][k]) if (reqs[retired[line][k]].tag == hdr[47:43]) pick = k;
        id = retired[line][pick];
        retired[line].delete(pick);
        retired_count--;
        if (retired[line].size() == 0) retired.delete(line);
      end else if (line_req.exists(line) && !reqs[line_req[line]].done) begin
        id = line_req[line];
        line_req.delete(line);
        fail($sformatf("completion for line %h before its link layer completed it", line));
      end else begin
        fail($sformatf("completion for line %h, which is not outstanding", line));
        return;
      end
      if (hdr[47:43] != reqs[id].tag)
        fail($sformatf("completion for line %h has home tag %0d, expected %0d", line, hdr[47:43], reqs[id].tag));
      reqs[id].done = 1;
      last_done[line] = now;
      n = reqs[id].counted_link;
      if (n >= 0) count_line(n, id, -1);
    endfunction

    // lines, writebacks and set use of a link, for the light-load rule
    function void count_line(int n, longint id, int delta);
      int set;
      set = reqs[id].line[5:0];
      if (delta > 0) reqs[id].counted_link = n;
      else reqs[id].counted_link = -1;
      set_count[n][set] += delta;
      outstanding[n] += delta;
      if (reqs[id].op == OP_WRITEBACK) wb_out[n] += delta;
      if (set_count[n][set] < 0) set_count[n][set] = 0;
      if (outstanding[n] < 0) outstanding[n] = 0;
      if (wb_out[n] < 0) wb_out[n] = 0;
    endfunction

    function bit line_possibly_outstanding(logic [39:0] line, longint since);
      if (line_req.exists(line) && !reqs[line_req[line]].done) return 1;
      // a completed line retires when its header leaves the receive buffer, which is seen only as the completion
      if (retired.exists(line) && retired[line].size() != 0) return 1;
      foreach (inflight[k]) if (reqs[inflight[k]].line == line) return 1;
      if (last_done.exists(line) && last_done[line] >= since - 2) return 1;
      return 0;
    endfunction

    function bit line_surely_outstanding(logic [39:0] line, longint since, int owner);
      req_t r;
      if (!line_req.exists(line)) return 0;
      r = reqs[line_req[line]];
      if (r.done || r.reissue_due || r.maybe_reissue) return 0;
      if (r.t + LATENCY > since) return 0;
      if (r.delivered && r.delivered_time <= now) return 0;
      if (r.sent) return r.link == owner;
      return r.allowed == (4'b0001 << owner);
    endfunction

    function void snoop_reply(int n, logic [47:0] hdr, logic [255:0] data);
      snoop_t s;
      int idx;
      int b;
      int owner;
      bit retry_ok, hit_ok, miss_ok, ok;
      logic [39:0] line;
      line = hdr[39:0];
      idx = -1;
      foreach (snoops[n][k]) if (idx < 0 && snoops[n][k].line == line && snoops[n][k].peer_tag == hdr[47:43]) idx = k;
      if (idx < 0) begin
        string seen;
        seen = "";
        foreach (dropped_snoops[n][k]) if (dropped_snoops[n][k].line == line)
          seen = $sformatf(" (a snoop for it with peer tag %0d was sent in cycle %0d, before link%0d drained)",
                           dropped_snoops[n][k].peer_tag, dropped_snoops[n][k].sent, n);
        fail($sformatf("link%0d snoop reply %0d for line %h peer tag %0d with no snoop waiting%s", n, hdr[42:40], line,
                       hdr[47:43], seen));
        return;
      end
      s = snoops[n][idx];
      snoops[n].delete(idx);
      if (data != 0) fail($sformatf("link%0d snoop reply for line %h carries data", n, line));
      b = bucket_of(line);
      owner = tgt[b];
      retry_ok = chg[b] || chg_end[b] >= s.sent - SETTLE || st[owner] != LIVE || link_change[owner] >= s.sent - SETTLE ||
                 st[n] != LIVE || link_change[n] >= s.sent - SETTLE;
      hit_ok = line_possibly_outstanding(line, s.sent);
      miss_ok = !line_surely_outstanding(line, s.sent, owner);
      // lines of a bucket left for a later move stay with the link it names
      for (int k = 0; k < 4; k++) if (named_ok[b][k] && line_surely_outstanding(line, s.sent, k)) miss_ok = 0;
      case (hdr[42:40])
        OP_SNOOP_HIT: begin ok = hit_ok; snoop_hits++; end
        OP_SNOOP_MISS: begin ok = miss_ok; snoop_misses++; end
        default: begin ok = retry_ok; snoop_retries++; end
      endcase
      if (!ok)
        fail($sformatf("link%0d snoop for line %h (%s, last change ended in cycle %0d, sent cycle %0d) answered %s; allowed:%s%s%s; line:%s",
                       n, line, bucket_info(b), chg_end[b], s.sent, hdr[42:40] == OP_SNOOP_HIT ? "snoop_hit" :
                       hdr[42:40] == OP_SNOOP_MISS ? "snoop_miss" : "snoop_retry", hit_ok ? " hit" : "",
                       miss_ok ? " miss" : "", retry_ok ? " retry" : "", line_history(line)));
      snoop_replies++;
      snoop_wait_sum += now - s.sent;
      if (now - s.sent > snoop_wait_max) snoop_wait_max = int'(now - s.sent);
      link_snoop_replies[n]++;
      if (now - s.sent > link_snoop_wait_max[n]) link_snoop_wait_max[n] = int'(now - s.sent);
    endfunction

    // one call at the end of every cycle
    function void tick();
      for (int n = 0; n < 4; n++) begin
        link_no_tx(n);
        foreach (snoops[n][k]) if (now - snoops[n][k].sent == 3000)
          fail($sformatf("link%0d snoop for line %h got no reply in 3000 cycles", n, snoops[n][k].line));
      end
      // move conditions: every member retired
      for (int k = 0; k < open_moves.size(); k++) begin
        int cid;
        cid = open_moves[k];
        // Members retire in any order, by completion or by a drain, and the completion to the home agent bounds it.
        // Each request is copied once, since every field read of the associative array is a search of its own.
        begin
          bit retired_all;
          bit returned_all;
          longint last;
          longint waiting[$];
          longint kept[$];
          retired_all = 1;
          returned_all = 1;
          last = cond_last[cid];
          waiting = cond_members[cid];
          foreach (waiting[j]) begin
            req_t r;
            int link;
            bit drained;
            r = reqs[waiting[j]];
            link = r.sent ? r.link : -1;
            for (int n = 0; n < 4; n++) if (!r.sent && r.allowed == (4'b0001 << n)) link = n;
            // the walker of a failing link may clear a line at any time after the failure
            drained = r.reissue_due || r.maybe_reissue || (link >= 0 && st[link] != LIVE);
            if (r.delivered && r.delivered_time > last) last = r.delivered_time;
            if (!r.done && !drained) begin
              kept.push_back(waiting[j]);
              returned_all = 0;
              if (!r.delivered) retired_all = 0;
            end
          end
          cond_members[cid] = kept;
          cond_last[cid] = last;
          if (retired_all && cond_lb[cid] < 0) cond_lb[cid] = last + 1;
          waiting = cond_extra[cid];
          kept.delete();
          foreach (waiting[j]) begin
            req_t r;
            r = reqs[waiting[j]];
            if (!r.done && !r.reissue_due && !r.maybe_reissue) begin
              kept.push_back(waiting[j]);
              returned_all = 0;
            end
          end
          cond_extra[cid] = kept;
          if (returned_all && now < cond_start[cid] + SETTLE + LATENCY + 8) returned_all = 0;
          if (returned_all && behind_open_move(cid)) returned_all = 0;
          // the epoch also waits for the snoops taken before it
          if (returned_all)
            for (int n = 0; n < 4; n++) foreach (snoops[n][j]) if (snoops[n][j].sent <= cond_start[cid]) returned_all = 0;
          if (returned_all) begin
            settle_from(cid, now + SLACK);
            open_moves.delete(k);
            k--;
          end
        end
      end
      // held buckets are scanned only from the cycle in which one of them may settle
      if (chg_count != 0 && now >= settle_scan) begin
        settle_scan = 64'h7fff_ffff_ffff_ffff;
        for (int b = 0; b < 256; b++) if (chg[b]) begin
          bit settled;
          bit open;
          longint last;
          settled = 1;
          open = 0;
          last = 0;
          foreach (bconds[b][k]) begin
            longint at;
            at = cond_settle[bconds[b][k]];
            if (at < 0 || at > now) settled = 0;
            if (at < 0) open = 1;
            else if (at > last) last = at;
          end
          if (!settled && !open && last < settle_scan) settle_scan = last;
          if (settled) begin
            chg[b] = 0;
            chg_count--;
            chg_end[b] = now;
            bconds[b].delete();
            early_ok[b] = 0;
            reissue_ok[b] = 0;
            stays[b] = 0;
            dropped[b] = 0;
            named_ok[b] = 0;
          end
        end
      end
    endfunction

    // lines for snoops: owned, in transit or unknown
    function logic [39:0] snoop_line();
      int pick;
      pick = range(0, 3);
      if (pick == 0 && recent.size() != 0) return reqs[recent[range(0, recent.size() - 1)]].line;
      if (pick == 1 && inflight.size() != 0) return reqs[inflight[range(0, inflight.size() - 1)]].line;
      if (pick == 2 && line_req.size() != 0) begin
        logic [39:0] l;
        void'(line_req.first(l));
        return l;
      end
      return rand_line();
    endfunction

    function bit line_accepted(logic [39:0] line);
      return (line_req.exists(line) && reqs[line_req[line]].accepted) || (retired.exists(line) && retired[line].size() != 0);
    endfunction

    // every request to one line, for error messages
    function string line_history(logic [39:0] line);
      string text;
      text = "";
      foreach (reqs[id]) if (reqs[id].line == line) begin
        req_t r;
        r = reqs[id];
        text = {text, $sformatf(" [cycle %0d op %0d tag %0d %s", r.t, r.op, r.tag, !r.answered ? "unanswered" :
                                r.accepted ? "accepted" : "held")};
        if (r.sent) text = {text, $sformatf(", sent on link%0d in cycle %0d", r.link, r.sent_time)};
        if (r.reissues != 0) text = {text, $sformatf(", reissued %0d times", r.reissues)};
        if (r.reissue_due || r.maybe_reissue) text = {text, $sformatf(", drained from link%0d", r.due_link)};
        if (r.delivered) text = {text, $sformatf(", completed by the link in cycle %0d", r.delivered_time)};
        if (r.done) text = {text, ", done"};
        text = {text, "]"};
      end
      return text;
    endfunction

    function string bucket_info(int b);
      string text;
      text = $sformatf("bucket %0d: link %0d, moving %0d, holds from cycle %0d", b, tgt[b], chg[b], hold_from[b]);
      if (stays[b])
        text = {text, $sformatf(", %s, may go to links %b until its later move",
                                dropped[b] ? "move into a failed link dropped" : "move waits for the failure hold", named_ok[b])};
      foreach (bconds[b][k]) begin
        int cid;
        cid = bconds[b][k];
        text = {text, $sformatf("; %s%0d release from %0d", cond_kind[cid] == COND_FAIL ? "failure of link" : "move ",
                                cond_kind[cid] == COND_FAIL ? cond_link[cid] : cid, cond_lb[cid])};
        if (cond_kind[cid] == COND_MOVE && cond_members[cid].size() != 0) begin
          req_t r;
          r = reqs[cond_members[cid][0]];
          text = {text, $sformatf(" (waits for line %h of cycle %0d on link%0d, %0d more:%s)", r.line, r.t, r.link,
                                  cond_members[cid].size() - 1, line_history(r.line))};
        end
      end
      return text;
    endfunction

    function void show_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (line_req[l]) if (shown < limit && !reqs[line_req[l]].done) begin
        $display("NOTE outstanding line %h (bucket %0d):%s", l, bucket_of(l), line_history(l));
        shown++;
      end
      foreach (retired[l]) if (shown < limit && retired[l].size() != 0) begin
        $display("NOTE line %h waits for its completion to the home agent:%s", l, line_history(l));
        shown++;
      end
    endfunction

    function int lines_outstanding();
      int count;
      count = 0;
      foreach (line_req[l]) if (!reqs[line_req[l]].done) count++;
      return count + retired_count;
    endfunction

    function int lines_on_link(int n);
      int count;
      count = 0;
      foreach (line_req[l]) begin
        req_t r;
        r = reqs[line_req[l]];
        if (!r.done && r.sent && r.link == n && !r.reissue_due && !r.maybe_reissue) count++;
      end
      return count;
    endfunction

    // memory test window
    function void mbist_begin();
      mbist_on = 1;
      mbist_from = now;
      mbist_accepts.delete();
    endfunction

    // requests accepted while the test surely ran
    function void mbist_finish(longint running_until);
      foreach (mbist_accepts[k])
        if (mbist_accepts[k] >= mbist_from + SETTLE + 4 && mbist_accepts[k] + LATENCY < running_until)
          fail($sformatf("request of cycle %0d accepted while the memory test ran", mbist_accepts[k]));
      mbist_on = 0;
    endfunction

    function void report();
      if (errors != 0) $display("NOTE %0d errors, first at %s", errors, first_error);
    endfunction

  endclass

  fagnano_model m;

endpackage
