`timescale 1ns/1ps
// Home agent model for the home port of Fagnano-LFS
module fagnano_home_agent (
  output logic         req_valid,
  output logic [303:0] req_flit,
  input  logic         req_ready,
  input  logic         rsp_valid,
  input  logic [4:0]   rsp_tag,
  input  logic         rsp_hold,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [47:0]  cpl_hdr
);
  import fagnano_ref_pkg::*;

  typedef struct {
    longint     t;
    logic [39:0] line;
    logic [2:0] op;
    logic [4:0] tag;
    logic [511:0] data;
  } launch_t;

  // test controls
  int rate_pct;
  int wb_pct;
  int own_pct;
  int bad_pct;
  bit [3:0] link_mask;
  int set_fixed;
  int pool_size;
  int cpl_ready_pct;
  bit resend_on;

  // directed requests, sent in order
  launch_t directed[$];
  int directed_gap[$];
  longint last_directed;

  launch_t sent[$];
  launch_t resend[$];
  longint last_launch[logic [39:0]];
  int in_flight[logic [39:0]];
  logic [39:0] pool[$];
  logic [4:0] next_tag;

  bit next_cpl_ready;
  bit offer;
  bit offer_second;
  launch_t offer_req;
  logic [255:0] second_data;
  int resends;
  int news;

  initial begin
    req_valid = 0;
    req_flit = '0;
    cpl_ready = 0;
    rate_pct = 0;
    wb_pct = 50;
    own_pct = 20;
    bad_pct = 0;
    link_mask = 4'hf;
    set_fixed = -1;
    pool_size = 0;
    cpl_ready_pct = 100;
    resend_on = 1;
    last_directed = -1000;
    next_tag = 0;
    next_cpl_ready = 0;
    offer = 0;
    offer_second = 0;
    resends = 0;
    news = 0;
  end

  function automatic void core_reset();
    sent.delete();
    resend.delete();
    last_launch.delete();
    in_flight.delete();
    offer = 0;
    offer_second = 0;
  endfunction

  function automatic bit idle();
    return sent.size() == 0 && resend.size() == 0 && directed.size() == 0 && !offer && !offer_second;
  endfunction

  function automatic logic [511:0] rand_data();
    logic [511:0] d;
    for (int k = 0; k < 16; k++) d[32*k +: 32] = m.rand32();
    return d;
  endfunction

  // a fresh line whose bucket has its home link in link_mask
  function automatic logic [39:0] new_line();
    logic [39:0] line;
    logic [7:0] bucket;
    int link;
    if (pool_size > 0 && pool.size() >= pool_size) begin
      line = pool[m.range(0, pool.size() - 1)];
      if (!in_flight.exists(line) || in_flight[line] == 0) return line;
    end
    do link = m.range(0, 3); while (!link_mask[link]);
    bucket = 8'(m.range(0, 63) * 4 + link);
    line = m.rand_line();
    if (set_fixed >= 0) line[5:0] = 6'(set_fixed);
    line = line_in_bucket(line, bucket);
    if (pool_size > 0) pool.push_back(line);
    return line;
  endfunction

  function automatic launch_t new_request(longint now);
    launch_t r;
    int pick;
    r.t = now;
    r.line = new_line();
    pick = m.range(0, 99);
    if (pick < bad_pct) r.op = 3'(m.range(3, 7));
    else if (pick < bad_pct + wb_pct) r.op = OP_WRITEBACK;
    else if (pick < bad_pct + wb_pct + own_pct) r.op = OP_READ_OWN;
    else r.op = OP_READ;
    r.tag = next_tag++;
    r.data = r.op == OP_WRITEBACK ? rand_data() : {256'b0, rand_data()[255:0]};
    return r;
  endfunction

  function automatic void push(logic [39:0] line, logic [2:0] op, int gap);
    launch_t r;
    r.t = 0;
    r.line = line;
    r.op = op;
    r.tag = next_tag++;
    r.data = rand_data();
    directed.push_back(r);
    directed_gap.push_back(gap);
  endfunction

  // resends of one line go oldest first, after all its answers and nine cycles after its last launch
  function automatic int pick_resend(longint now);
    logic [39:0] seen[$];
    int pick;
    pick = -1;
    for (int k = 0; k < resend.size() && pick < 0; k++) begin
      bit blocked;
      logic [39:0] line;
      line = resend[k].line;
      blocked = 0;
      for (int j = 0; j < seen.size(); j++) if (seen[j] == line) blocked = 1;
      if (!blocked && (!in_flight.exists(line) || in_flight[line] == 0) &&
          (!last_launch.exists(line) || now + 1 >= last_launch[line] + 9)) pick = k;
      seen.push_back(line);
    end
    return pick;
  endfunction

  function automatic bit line_waits(logic [39:0] line);
    foreach (resend[k]) if (resend[k].line == line) return 1;
    return 0;
  endfunction

  function automatic void sample(longint now, bit judge);
    if (!judge) return;

    if (req_valid && req_ready) begin
      if (offer_second) offer_second = 0;
      else if (offer) begin
        offer = 0;
        offer_req.t = now;
        sent.push_back(offer_req);
        last_launch[offer_req.line] = now;
        if (in_flight.exists(offer_req.line)) in_flight[offer_req.line]++;
        else in_flight[offer_req.line] = 1;
        if (offer_req.op == OP_WRITEBACK) begin
          offer_second = 1;
          second_data = offer_req.data[511:256];
        end
      end
    end

    if (sent.size() != 0 && sent[0].t + LATENCY == now) begin
      launch_t r;
      r = sent.pop_front();
      in_flight[r.line]--;
      if (rsp_valid && rsp_hold && resend_on && r.op <= OP_WRITEBACK) resend.push_back(r);
    end
  endfunction

  function automatic void plan(longint now, bit judge);
    if (judge) next_cpl_ready = m.chance(cpl_ready_pct);
    if (!judge || offer || offer_second) return;
    if (directed.size() != 0 && now + 1 >= last_directed + directed_gap[0]) begin
      offer_req = directed.pop_front();
      void'(directed_gap.pop_front());
      last_directed = now + 1;
      offer = 1;
      return;
    end
    begin
      int k;
      k = pick_resend(now);
      if (k >= 0) begin
        offer_req = resend[k];
        resend.delete(k);
        offer = 1;
        resends++;
        return;
      end
    end
    if (rate_pct > 0 && m.chance(rate_pct)) begin
      offer_req = new_request(now);
      if (line_waits(offer_req.line)) return;
      offer = 1;
      news++;
    end
  endfunction

  // the second flit's header bits carry noise, the design must ignore them
  function automatic void drive();
    cpl_ready = next_cpl_ready;
    req_valid = offer || offer_second;
    if (offer_second) req_flit = {16'(m.rand32()), m.rand32(), second_data};
    else if (offer) req_flit = {offer_req.tag, offer_req.op, offer_req.line, offer_req.data[255:0]};
    else req_flit = '0;
  endfunction

endmodule
