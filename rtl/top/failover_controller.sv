// The failover controller keeps the state of each link (live, failing, failed), the forced
// failures and the bucket table. In the cycle a link is marked failing, its buckets are rewritten
// to their alternates and get its failure hold, and its slice is sent a drain token and drains
// into the reissue queue, oldest failure first. The hold is released once none of the link's
// lines is queued or on its way. Live-to-live changes of the table are moves, run with move holds
// and epoch tokens.
module failover_controller
  import fagnano_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          forced_rst_n,

  input  logic [3:0]                    ctl_link_up,
  input  logic [3:0]                    ctl_link_degraded,
  input  logic [3:0]                    ctl_drain_done,
  input  logic [3:0]                    ctl_epoch_ack,
  output logic [3:0]                    ctl_link_enable,

  input  logic                          fail_set_pulse,
  input  logic                          fail_clear_pulse,
  input  logic [3:0]                    fail_bits,
  output logic [3:0]                    forced,

  input  logic [3:0]                    link_lines_zero,
  input  logic [3:0]                    drain_token_sent,
  input  logic                          epoch_token_sent,
  output logic [3:0]                    drain_token_request,
  output logic                          epoch_token_request,
  output logic [3:0]                    epoch_mask,
  output logic [3:0]                    drain_grant,

  output logic [3:0]                    link_live,
  output logic [3:0]                    link_failing,
  output logic [3:0]                    link_failed,
  output logic [3:0]                    link_degraded,
  output table_row_t [TABLE_ROWS-1:0]   table_rows,

  output logic [3:0]                    link_failed_event,
  output logic [3:0]                    drain_done_event,
  output logic [15:0]                   drain_cycles
);

  // forced failures, kept through a reset of either domain alone
  logic set_seen;
  logic clear_seen;

  always_ff @(posedge clk) begin
    if (!forced_rst_n) begin
      forced <= '0;
      set_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      set_seen <= fail_set_pulse;
      clear_seen <= fail_clear_pulse;
      if (fail_set_pulse && !set_seen) begin
        forced <= forced | fail_bits;
      end else if (fail_clear_pulse && !clear_seen) begin
        forced <= forced & ~fail_bits;
      end
    end
  end

  // The slices' status comes through their stations and is registered again here, ahead of the table rule.
  // link_up is not reset on the way (the slice samples the pin in reset too), so the links' state at reset is
  // the pin three cycles earlier. The other status bits leave reset with the slices, one cycle after the top,
  // and are valid here four cycles after the top's reset, so until then only the forced failures are seen.
  logic [3:0] link_up_seen;
  logic [3:0] degraded_seen;
  logic [3:0] settle;
  logic       settled;

  always_ff @(posedge clk) begin
    link_up_seen <= ctl_link_up;
    degraded_seen <= ctl_link_degraded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign settled = settle[3];
  assign link_degraded = settled ? degraded_seen : 4'b0000;

  // link states
  logic [3:0] fail_event;
  logic [3:0] recover_event;
  logic [3:0] hold_any;
  logic [3:0] release_hold;

  assign fail_event = link_live & (forced | (settled ? ~link_up_seen : 4'b0000));
  assign drain_done_event = link_failing & ctl_drain_done;
  assign recover_event = link_failed & link_up_seen & ~forced & link_lines_zero & ~hold_any
                         & {4{settled}};
  assign release_hold = link_failed & link_lines_zero & hold_any;
  assign link_failed_event = fail_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_live <= link_up_seen & ~forced;
      link_failing <= '0;
      link_failed <= ~link_up_seen | forced;
      ctl_link_enable <= '0;
    end else begin
      link_live <= (link_live & ~fail_event) | recover_event;
      link_failing <= (link_failing & ~drain_done_event) | fail_event;
      link_failed <= (link_failed & ~recover_event) | drain_done_event;
      ctl_link_enable <= ~((link_failed & ~recover_event) | drain_done_event);
    end
  end

  // drain order, oldest failure first
  logic [3:0][3:0] older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          if (first != second) begin
            if (fail_event[second]) begin
              older[first][second] <= !fail_event[first] || first < second;
            end else if (fail_event[first]) begin
              older[first][second] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // The drain port passes to the next failing link in the cycle that the draining link's ctl_drain_done
  // arrives, so that the handoff waits for no register of its own. The done link's grant falls in the same
  // cycle, because the crossbar merges the entries of every ready port.
  logic [3:0] draining;

  assign draining = link_failing & ~ctl_drain_done;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      drain_grant[link] = draining[link];
      for (int other = 0; other < 4; other++) begin
        if (other != link && draining[other] && older[other][link]) begin
          drain_grant[link] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_token_request <= '0;
    end else begin
      drain_token_request <= (drain_token_request & ~drain_token_sent) | fail_event;
    end
  end

  // Drain time as seen at the pins. The failure mark is the fourth edge to see link_up low (slice, station, the
  // copy above, the mark), and link_active falls three edges after the drain done arrives (enable, station,
  // slice).
  logic [3:0][15:0] drain_count;

  function automatic logic [15:0] saturating_add(input logic [15:0] value,
                                                 input logic [15:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (fail_event[link]) begin
        drain_count[link] <= settled && !link_up_seen[link] ? 16'd4 : 16'd1;
      end else begin
        drain_count[link] <= saturating_add(drain_count[link], 16'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_cycles <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (drain_done_event[link]) begin
          drain_cycles <= saturating_add(drain_count[link], 16'd3);
        end
      end
    end
  end

  // Table rule for each row. A row holds the buckets with one home link b[1:0], one degrade half
  // b[2] and one spread index (b >> 3) mod 6, and (b >> 3) mod n for n of 1 to 3 candidates is
  // the spread index mod n.
  function automatic logic [2:0] table_rule(input int row, input logic [2:0] candidates,
                                            input logic [1:0] count, input logic [3:0] live,
                                            input logic [3:0] degraded);
    logic [1:0] home;
    logic [1:0] pick;
    logic [1:0] seen;
    logic [1:0] alternate;
    logic       found;
    home = 2'(row % 4);
    case (count)
      2'd2: pick = 2'(row / 8 % 2);
      2'd3: pick = 2'(row / 8 % 3);
      default: pick = 2'd0;
    endcase
    found = count != 2'd0;
    seen = 2'd0;
    alternate = home;
    for (int step = 1; step <= 3; step++) begin
      if (candidates[step-1]) begin
        if (seen == pick) begin
          alternate = home + 2'(step);
        end
        seen = seen + 2'd1;
      end
    end
    if (live[home] && !degraded[home]) begin
      return {1'b1, home};
    end
    if (live[home]) begin
      return {1'b1, row % 8 >= 4 && found ? alternate : home};
    end
    return {found, alternate};
  endfunction

  // A link drops out of the rule in the cycle it is marked failing, so its rows move to their
  // alternates together with the failure hold. Queued lines of earlier failures whose buckets
  // named it can then be reissued, which gives its walker room in the queue.
  logic [3:0]                 rule_live;
  logic [3:0][2:0]            clean;
  logic [3:0][2:0]            usable;
  logic [3:0][2:0]            candidates;
  logic [3:0][1:0]            candidate_count;
  logic [TABLE_ROWS-1:0][1:0] rule_link;
  logic [TABLE_ROWS-1:0]      rule_found;

  assign rule_live = link_live & ~fail_event;

  // candidates of each home link
  always_comb begin
    for (int home = 0; home < 4; home++) begin
      for (int step = 1; step <= 3; step++) begin
        clean[home][step-1] = rule_live[(home + step) % 4] && !link_degraded[(home + step) % 4];
        usable[home][step-1] = rule_live[(home + step) % 4];
      end
      candidates[home] = (|clean[home]) ? clean[home] : usable[home];
      candidate_count[home] = 2'(candidates[home][0]) + 2'(candidates[home][1])
                              + 2'(candidates[home][2]);
    end
  end

  always_comb begin
    for (int row = 0; row < TABLE_ROWS; row++) begin
      {rule_found[row], rule_link[row]} = table_rule(row, candidates[row % 4],
                                                     candidate_count[row % 4], rule_live,
                                                     link_degraded);
    end
  end

  // move and retarget targets, one cycle behind the link states
  logic [TABLE_ROWS-1:0][1:0] desired;
  logic [TABLE_ROWS-1:0]      desired_found;
  logic [TABLE_ROWS-1:0]      desired_ready;

  always_ff @(posedge clk) begin
    desired <= rule_link;
    desired_found <= rule_found;
  end

  // a rewrite target must stay live, so a link failing in this cycle is no target
  always_comb begin
    for (int row = 0; row < TABLE_ROWS; row++) begin
      desired_ready[row] = desired_found[row] && rule_live[desired[row]];
    end
  end

  // Moves. A row still held for a failure waits for its release before it moves: a queued line
  // reissued to the row's link after the epoch token would be missing from that slice's snapshot.
  logic                  move_active;
  logic [3:0]            ack_wait;
  logic [TABLE_ROWS-1:0] movable;
  logic [TABLE_ROWS-1:0] retarget;
  logic                  move_start;
  logic                  move_done;

  always_comb begin
    for (int row = 0; row < TABLE_ROWS; row++) begin
      movable[row] = desired_ready[row] && desired[row] != table_rows[row].link
                     && link_live[table_rows[row].link] && !table_rows[row].move_hold
                     && table_rows[row].fail_hold == '0;
      retarget[row] = desired_ready[row] && desired[row] != table_rows[row].link
                      && link_failed[table_rows[row].link];
    end
  end

  assign move_start = !move_active && (|movable);
  assign move_done = move_active && !epoch_token_request && ack_wait == 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_active <= 1'b0;
      epoch_token_request <= 1'b0;
      epoch_mask <= '0;
      ack_wait <= '0;
    end else begin
      if (move_start) begin
        // a link failing in this cycle gets no epoch token, so no acknowledge is awaited from it
        move_active <= 1'b1;
        epoch_token_request <= 1'b1;
        epoch_mask <= rule_live;
        ack_wait <= rule_live;
      end else begin
        if (move_done) begin
          move_active <= 1'b0;
        end
        if (epoch_token_sent) begin
          epoch_token_request <= 1'b0;
        end
        ack_wait <= ack_wait & ~ctl_epoch_ack & ~fail_event;
      end
    end
  end

  // bucket table
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      hold_any[link] = 1'b0;
      for (int row = 0; row < TABLE_ROWS; row++) begin
        hold_any[link] = hold_any[link] | table_rows[row].fail_hold[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < TABLE_ROWS; row++) begin
        table_rows[row] <= '{move_hold: 1'b0, fail_hold: 4'b0000, link: 2'(row)};
      end
    end else begin
      for (int row = 0; row < TABLE_ROWS; row++) begin
        table_rows[row].fail_hold <= table_rows[row].fail_hold & ~release_hold;
        if (fail_event[table_rows[row].link]) begin
          // moves out of a failing link become part of its failover
          table_rows[row].fail_hold[table_rows[row].link] <= 1'b1;
          table_rows[row].move_hold <= 1'b0;
          if (rule_found[row]) begin
            table_rows[row].link <= rule_link[row];
          end
        end else if (move_done && table_rows[row].move_hold) begin
          table_rows[row].move_hold <= 1'b0;
          if (desired_ready[row]) begin
            table_rows[row].link <= desired[row];
          end
        end else if (move_start && movable[row]) begin
          table_rows[row].move_hold <= 1'b1;
        end else if (retarget[row]) begin
          table_rows[row].link <= desired[row];
        end
      end
    end
  end

endmodule
