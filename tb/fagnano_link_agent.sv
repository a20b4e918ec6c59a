`timescale 1ns/1ps
// Link layer model for one link port of Fagnano-LFS
module fagnano_link_agent #(
  parameter int ID = 0
) (
  input  logic         tx_valid,
  input  logic [303:0] tx_flit,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [47:0]  rx_hdr,
  input  logic         rx_credit,
  output logic         up,
  output logic         degraded,
  input  logic         active
);
  import fagnano_ref_pkg::*;

  localparam int RX_DEPTH = 16;
  localparam int TX_DEPTH = 8;

  // test controls
  bit up_req;
  bit deg_req;
  bit withhold;
  bit pause;
  bit credit_stop;
  int tx_budget;
  int cpl_min;
  int cpl_max;
  int credit_min;
  int credit_max;
  int snoop_pct;
  int snoop_limit;
  bit spurious;
  logic [39:0] spurious_line;
  bit snoop_now;
  logic [39:0] snoop_now_line;
  longint snoop_now_sent;

  // credits
  int tx_credits;
  int grant_left;
  longint credit_due[$];
  int rx_credits;
  int rx_in_design;
  bit active_old;
  bit expect_second;

  // completions waiting to go back
  longint cpl_time[$];
  logic [47:0] cpl_hdr[$];
  logic [47:0] held_hdr[$];
  logic [4:0] peer_tag;
  int flits_in;
  int cpl_sent;

  bit nx_tx_credit;
  bit nx_rx_valid;
  logic [47:0] nx_rx_hdr;

  initial begin
    tx_credit = 0;
    rx_valid = 0;
    rx_hdr = '0;
    up = 1;
    degraded = 0;
    up_req = 1;
    deg_req = 0;
    withhold = 0;
    pause = 0;
    credit_stop = 0;
    tx_budget = -1;
    cpl_min = 8;
    cpl_max = 40;
    credit_min = 1;
    credit_max = 3;
    snoop_pct = 0;
    snoop_limit = 6;
    spurious = 0;
    spurious_line = '0;
    snoop_now = 0;
    snoop_now_line = '0;
    snoop_now_sent = -1;
    peer_tag = 0;
    flits_in = 0;
    cpl_sent = 0;
    nx_tx_credit = 0;
    nx_rx_valid = 0;
    nx_rx_hdr = '0;
    clear();
  end

  function automatic void clear();
    tx_credits = 0;
    grant_left = 0;
    credit_due.delete();
    rx_credits = 0;
    rx_in_design = 0;
    active_old = 0;
    expect_second = 0;
    cpl_time.delete();
    cpl_hdr.delete();
  endfunction

  // withheld completions go back after a random delay
  function automatic void release_held(longint now);
    foreach (held_hdr[k]) begin
      cpl_time.push_back(now + m.range(cpl_min, cpl_max) + k / 4);
      cpl_hdr.push_back(held_hdr[k]);
    end
    held_hdr.delete();
  endfunction

  // one withheld completion goes back after a random delay
  function automatic void release_line(logic [39:0] line, longint now);
    foreach (held_hdr[k]) if (held_hdr[k][39:0] == line) begin
      cpl_time.push_back(now + m.range(cpl_min, cpl_max));
      cpl_hdr.push_back(held_hdr[k]);
      held_hdr.delete(k);
      return;
    end
    m.fail($sformatf("bench: link%0d holds no completion for line %h", ID, line));
  endfunction

  function automatic string state();
    return $sformatf("link%0d: up %0d active %0d, %0d tx credits held by the design, %0d receive credits, %0d headers in the design, %0d completions waiting (first due %0d), %0d withheld, %0d flits in, %0d completions sent",
                     ID, up, active, tx_credits, rx_credits, rx_in_design, cpl_time.size(),
                     cpl_time.size() != 0 ? cpl_time[0] : -1, held_hdr.size(), flits_in, cpl_sent);
  endfunction

  function automatic int pending_completions();
    return cpl_time.size() + held_hdr.size();
  endfunction

  // pins of the cycle that ends at the next edge
  function automatic void sample(longint now, bit judge);
    if (!judge) begin
      clear();
      held_hdr.delete();
      active_old = active;
      return;
    end

    if (tx_valid) begin
      if (!active) m.fail($sformatf("link%0d_tx_valid while link%0d_active is low", ID, ID));
      else if (tx_credits <= 0) m.fail($sformatf("link%0d flit sent without a credit", ID));
      else tx_credits--;
      if (tx_budget > 0) tx_budget--;
      if (active) begin
        longint due;
        due = now + m.range(credit_min, credit_max);
        if (credit_due.size() != 0 && due <= credit_due[$]) due = credit_due[$] + 1;
        credit_due.push_back(due);
      end
      m.link_tx(ID, tx_flit);
      flits_in++;
      if (expect_second) expect_second = 0;
      else if (tx_flit[298:296] <= OP_WRITEBACK) begin
        logic [47:0] hdr;
        hdr = {tx_flit[303:299], OP_COMPLETION, tx_flit[295:256]};
        expect_second = tx_flit[298:296] == OP_WRITEBACK;
        if (active) begin
          if (withhold) held_hdr.push_back(hdr);
          else begin
            cpl_time.push_back(now + 2 + m.range(cpl_min, cpl_max));
            cpl_hdr.push_back(hdr);
          end
        end
      end
    end

    if (tx_credit) begin
      tx_credits++;
      if (tx_credits > RX_DEPTH) m.fail($sformatf("link%0d bench granted more than %0d credits", ID, RX_DEPTH));
    end

    if (rx_credit) begin
      if (!active) m.fail($sformatf("link%0d_rx_credit while link%0d_active is low", ID, ID));
      else begin
        rx_credits++;
        if (rx_in_design > 0) rx_in_design--;
        if (rx_credits + rx_in_design > TX_DEPTH)
          m.fail($sformatf("link%0d holds %0d receive credits, more than %0d", ID, rx_credits + rx_in_design, TX_DEPTH));
      end
    end

    // a header sent in the cycle in which active falls is not taken
    if (rx_valid && active) m.link_rx(ID, rx_hdr);

    // credits and held flits are dropped while active is low
    if (active_old && !active) clear();
    if (!active_old && active) begin
      clear();
      grant_left = RX_DEPTH;
    end
    active_old = active;
  endfunction

  function automatic void plan(longint now, bit judge);
    nx_tx_credit = 0;
    nx_rx_valid = 0;
    if (judge && active) begin
      if (grant_left > 0) begin
        nx_tx_credit = 1;
        grant_left--;
      end else if (!credit_stop && (tx_budget < 0 || tx_credits < tx_budget) && credit_due.size() != 0 &&
                   credit_due[0] <= now + 1) begin
        nx_tx_credit = 1;
        void'(credit_due.pop_front());
      end
      // a directed snoop goes out while up is low too, since only a low linkN_active stops the link layer
      if ((up || snoop_now) && !pause && rx_credits > 0) begin
        int pick;
        pick = -1;
        if (up) for (int k = 0; k < cpl_time.size() && pick < 0; k++) if (cpl_time[k] <= now + 1) pick = k;
        if (pick >= 0) begin
          nx_rx_valid = 1;
          nx_rx_hdr = cpl_hdr[pick];
          cpl_time.delete(pick);
          cpl_hdr.delete(pick);
          cpl_sent++;
        end else if (spurious && up) begin
          spurious = 0;
          nx_rx_valid = 1;
          nx_rx_hdr = {5'(m.range(0, 3)), OP_COMPLETION, spurious_line};
        end else if (snoop_now || (up && m.snoops[ID].size() < snoop_limit && snoop_pct > 0 && m.chance(snoop_pct))) begin
          logic [39:0] line;
          line = snoop_now ? snoop_now_line : m.snoop_line();
          if (snoop_now) snoop_now_sent = now + 1;
          snoop_now = 0;
          for (int k = 0; k < 32; k++) begin
            bit used;
            used = 0;
            foreach (m.snoops[ID][j]) if (m.snoops[ID][j].peer_tag == peer_tag) used = 1;
            if (used) peer_tag++;
          end
          nx_rx_valid = 1;
          nx_rx_hdr = {peer_tag, OP_SNOOP, line};
          peer_tag++;
        end
        if (nx_rx_valid) begin
          rx_credits--;
          rx_in_design++;
        end
      end
    end
  endfunction

  function automatic void drive();
    tx_credit = nx_tx_credit;
    rx_valid = nx_rx_valid;
    rx_hdr = nx_rx_valid ? nx_rx_hdr : 48'h0;
    up = up_req;
    degraded = deg_req;
  endfunction

endmodule
