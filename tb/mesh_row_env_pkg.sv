// Row testbench environment: partner models on every pin, traffic, per-cycle checks and the runs
package mesh_row_env_pkg;
  import mesh_pkg::*;
  import mesh_row_ref::*;
  import mesh_row_check_pkg::*;
  import link_partner_pkg::*;

  localparam int NATURAL_X[STOPS] = '{0, 1, 2, 3, 4, 5, 6, 7};
  localparam int END_X[STOPS] = '{1, 1, 2, 3, 4, 5, 6, 6};
  localparam int ROW_Y = 3;
  localparam int HISTORY = 4096;

  class row_env;
    string test_name;

    // Values shared with the bench module in every cycle
    bit  rst_drive;
    bit  rst_pin;
    int  discards_pin[STOPS];
    real now_ns;

    // Partners and the pin values of the current cycle
    link_partner partner[PINS];
    int          pin_order[PINS];
    bit          row_valid[PINS];
    bit          row_vc[PINS];
    flit_t       row_flit[PINS];
    bit [1:0]    row_credit[PINS];
    bit          row_ready[PINS];
    bit          in_valid[PINS];
    bit          in_vc[PINS];
    flit_t       in_flit[PINS];
    bit [1:0]    out_credit[PINS];
    bit          out_ready[PINS];
    bit          idle_noise;

    // A flit driven at a pin against a low ready, outside every partner's protocol
    int          stray_at[PINS];
    bit          stray_vc[PINS];
    flit_t       stray_flit[PINS];
    bit          stray[PINS];

    // Generators of traffic
    int  gen_mode[PINS];
    int  gen_target[PINS][2][$];
    int  gen_index[PINS][2];
    bit  gen_exact[PINS];
    int  gen_gap[PINS];
    int  gen_depth;
    logic [63:0] pattern[PINS];
    logic [31:0] base[PINS];

    // Monitors
    int   watchdog;
    bit   monitor_on;
    int   reset_fall;
    int   reset_rise;
    bit   reset_acted;
    bit   purged;
    int   purge_at;
    int   purge_cycle;
    int   ready_up[PINS];
    bit   ready_reported[PINS];
    int   discards_seen[STOPS];
    bit   exact_discards;
    bit   local_credit_hist[STOPS][HISTORY];
    bit   pin_ready_hist[PINS][HISTORY];
    bit [1:0] pin_credit_hist[PINS][HISTORY];
    int   reload_check_at;
    bit   starved_reported[PINS];

    // Figures
    real  shortfall_worst;
    string shortfall_link;
    int   pass_through_worst;
    int   throttle_worst;


    // Values for the pins in this cycle, from what each partner prepared in the last one. The flit
    // bits are noise while valid is low, except in the power run.
    function void prepare_drive();
      for (int p = 0; p < PINS; p++) begin
        in_valid[p] = partner[p].pin_valid && (partner[p].stages == 1 || row_ready[p]);
        stray[p] = cycle == stray_at[p];
        if (stray[p]) begin
          if (row_ready[p]) fail($sformatf("%s in: ready is already high for the stray flit", pin_name(p)));
          if (in_valid[p]) fail($sformatf("%s in: the partner sends beside the stray flit", pin_name(p)));
          in_valid[p] = 1'b1;
          in_vc[p] = stray_vc[p];
          in_flit[p] = stray_flit[p];
        end else if (in_valid[p]) begin
          in_vc[p] = partner[p].pin_item.vc;
          in_flit[p] = partner[p].pin_item.flit;
        end else if (idle_noise) begin
          in_vc[p] = 1'($urandom);
          in_flit[p] = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        end
        out_credit[p] = partner[p].pin_credit;
        out_ready[p] = partner[p].pin_ready;
      end
    endfunction

    // One cycle, after the pins have been sampled and driven
    function void step_cycle();
      for (int k = 0; k < PINS; k++) begin
        int p = pin_order[k];
        partner[p].step(cycle, in_valid[p] && !stray[p], out_credit[p], out_ready[p], row_valid[p], row_vc[p],
                        row_flit[p], row_credit[p], row_ready[p]);
      end
      monitor();
      refill();
      if (errors >= error_limit) begin
        $display("BENCH FAIL (stopped after %0d errors in test %s)", errors, test_name);
        $finish;
      end
      if (cycle >= watchdog) begin
        fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
        board.report_pending(6);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    endfunction

    function int visible_discards(int stop, int at);
      int count = 0;
      foreach (board.discard_at[stop][k])
        if (board.discard_at[stop][k] <= at) count++;
      return count > 255 ? 255 : count;
    endfunction

    // Checks made in every cycle
    function void monitor();
      for (int n = 0; n < STOPS; n++) local_credit_hist[n][cycle % HISTORY] = |row_credit[local_pin(n)];
      for (int p = 0; p < PINS; p++) begin
        pin_ready_hist[p][cycle % HISTORY] = row_ready[p];
        pin_credit_hist[p][cycle % HISTORY] = row_credit[p];
      end
      if (!monitor_on) return;

      // Reset of the row: every ready falls, what the row held is dropped, and every ready rises
      // together (the local ones one cycle ahead of those behind a register stage)
      if (row_in_reset) begin
        if (!reset_acted) begin
          bit all_low = 1'b1;
          for (int p = 0; p < PINS; p++)
            if (row_ready[p]) all_low = 1'b0;
          if (all_low) begin
            reset_acted = 1'b1;
            purge_at = cycle + 2;
          end else if (cycle == reset_fall + 8)
            fail($sformatf("the row's ready outputs are not all low 8 cycles after rst_n fell in cycle %0d",
                           reset_fall));
        end else if (!purged) begin
          if (cycle >= purge_at) begin
            board.purge();
            for (int p = 0; p < PINS; p++) partner[p].row_reset();
            for (int n = 0; n < STOPS; n++) discards_seen[n] = 0;
            purged = 1'b1;
            purge_cycle = cycle;
          end
        end
        if (purged) begin
          bit all_up = 1'b1;
          for (int p = 0; p < PINS; p++) begin
            if (row_valid[p]) fail($sformatf("%s out: a flit left the row while it was in reset", pin_name(p)));
            if (row_ready[p] && rst_pin !== 1'b1)
              fail($sformatf("%s in: ready is high while rst_n is low", pin_name(p)));
            if (row_ready[p] && ready_up[p] < 0) ready_up[p] = cycle;
            if (!row_ready[p] && ready_up[p] >= 0)
              fail($sformatf("%s in: ready fell again while the row came out of reset", pin_name(p)));
            if (ready_up[p] < 0) all_up = 1'b0;
          end
          if (all_up) begin
            int first = ready_up[local_pin(0)];
            for (int p = 0; p < PINS; p++)
              if (ready_up[p] != first + pin_stages(p))
                fail($sformatf("%s in: ready rose in cycle %0d, expected %0d with the other ports", pin_name(p),
                               ready_up[p], first + pin_stages(p)));
            if (first - reset_rise < RESET_STRETCH_CYCLES)
              fail($sformatf("ready rose %0d cycles after rst_n, the specification holds reset at least %0d",
                             first - reset_rise, RESET_STRETCH_CYCLES));
            if (first - reset_rise > 40)
              fail($sformatf("ready rose only %0d cycles after rst_n", first - reset_rise));
            if (first - purge_cycle < RESET_STRETCH_CYCLES - 2)
              fail($sformatf("the row's ready outputs were low for only %0d cycles", first - purge_cycle + 2));
            reload_check_at = cycle + INGRESS_ENTRIES + 1;
            row_in_reset = 1'b0;
            note($sformatf("row out of reset, ready high at the local pins in cycle %0d", first));
          end
        end
        return;
      end

      // Out of reset the row returns E - 1 credits per channel, one per cycle from the rise of ready at a
      // local pin, and from the cycle after it behind a boundary or row-end stage, where the stop sees its
      // partner's ready one cycle late
      if (cycle == reload_check_at) begin
        string late = "";
        for (int p = 0; p < PINS; p++)
          for (int k = -1; k < INGRESS_ENTRIES - 1; k++) begin
            int first_credit = ready_up[p] + pin_stages(p);
            bit [1:0] seen = pin_credit_hist[p][(first_credit + k) % HISTORY];
            bit [1:0] want = k >= 0 ? 2'b11 : 2'b00;
            if (seen != want) begin
              late = {late, $sformatf(" %s (credits %b in cycle %0d, %0d after ready)", pin_name(p), seen,
                                      first_credit + k, first_credit + k - ready_up[p])};
              break;
            end
          end
        if (late != "")
          fail($sformatf("after the reset, not E - 1 credits per channel from the cycle the specification gives at:%s",
                         late));
      end

      // Out of reset the row keeps every ready high
      for (int p = 0; p < PINS; p++)
        if (!row_ready[p] && !ready_reported[p]) begin
          fail($sformatf("%s in: the row's ready fell without a reset of the row", pin_name(p)));
          ready_reported[p] = 1'b1;
        end

      // Discard counters
      for (int n = 0; n < STOPS; n++) begin
        int seen = int'(discards_pin[n]);
        if (seen < discards_seen[n])
          fail($sformatf("local_discards[%0d] fell from %0d to %0d", n, discards_seen[n], seen));
        if (seen > board.model.discard_count(n))
          fail($sformatf("local_discards[%0d] is %0d, but only %0d flits were due to be discarded there", n, seen,
                         board.model.discard_count(n)));
        if (exact_discards && seen != visible_discards(n, cycle))
          fail($sformatf("local_discards[%0d] is %0d, expected %0d", n, seen, visible_discards(n, cycle)));
        discards_seen[n] = seen;
      end

      // Every output with flits due keeps delivering
      for (int p = 0; p < PINS; p++)
        if (board.due_at[p] > 0 && cycle - board.last_at[p] > 2000 && !starved_reported[p]) begin
          fail($sformatf("%s out: nothing delivered for 2000 cycles with %0d flits due there", pin_name(p),
                         board.due_at[p]));
          starved_reported[p] = 1'b1;
        end
    endfunction

    // Flits
    function flit_t new_data(int source, int dest_x, int dest_y);
      logic [127:0] payload;
      pattern[source] = ~pattern[source];
      payload = {32'(board.take_id()), pattern[source], base[source]};
      return data_flit(dest_x, dest_y, 9'($urandom), payload);
    endfunction

    function flit_t new_config(int hops, int dir, int x, int y, int threshold, int ratio);
      logic [127:0] payload = {32'(board.take_id()), $urandom, $urandom, $urandom};
      return config_flit(hops, dir, x, y, threshold, ratio, 6'($urandom), 4'($urandom), payload);
    endfunction

    // A random destination. With near set, most go to the source's own stop or a neighbour, which keeps
    // the abutted links from limiting how much every stop switches.
    function flit_t random_data(int source, bit allow_discard, bit near = 1'b0);
      int column;
      int row;
      int stop;
      outcome_t outcome;
      for (int attempt = 0; attempt < 40; attempt++) begin
        column = $urandom_range(7);
        if (near && $urandom_range(9) != 0) begin
          stop = pin_stop(source) + int'($urandom_range(2)) - 1;
          column = stop < 0 ? 0 : stop > STOPS - 1 ? STOPS - 1 : stop;
        end
        row = $urandom_range(ROW_Y + 1, ROW_Y - 1);
        outcome = board.model.predict(source, data_flit(column, row, 9'd0, 128'd0), 1'b0);
        if (outcome.fate == FATE_DELIVER || (allow_discard && $urandom_range(99) < 4))
          return new_data(source, column, row);
      end
      return new_data(source, pin_stop(source), ROW_Y + 1);
    endfunction

    function void send(int pin, bit vc, flit_t flit, int at = 0, bit exact = 1'b0, int extra = 0);
      partner[pin].push(vc, flit, at, exact, extra);
    endfunction

    // Keeps each generating partner's queues full
    function void refill();
      flit_t flit;
      int at;
      int target;
      for (int p = 0; p < PINS; p++) begin
        if (gen_mode[p] == 0 || partner[p].in_reset()) continue;
        for (int v = 0; v < 2; v++) begin
          if (gen_mode[p] == 1 && gen_target[p][v].size() == 0) continue;
          while (partner[p].queue[v].size() < gen_depth) begin
            if (gen_mode[p] == 1) begin
              target = gen_target[p][v][gen_index[p][v] % gen_target[p][v].size()];
              gen_index[p][v]++;
              flit = new_data(p, target / 8, target % 8);
            end else flit = random_data(p, gen_mode[p] == 3, gen_mode[p] == 4);
            at = 0;
            if (gen_gap[p] > 0 && $urandom_range(99) < gen_gap[p]) at = cycle + $urandom_range(12, 2);
            partner[p].push(v[0], flit, at, gen_exact[p]);
          end
        end
      end
    endfunction

    function void generate_to(int pin, int vc_mask, int dest_x, int dest_y, bit exact);
      gen_mode[pin] = 1;
      for (int v = 0; v < 2; v++)
        if (vc_mask[v]) begin
          gen_target[pin][v].delete();
          gen_target[pin][v].push_back(dest_x * 8 + dest_y);
        end
      gen_exact[pin] = exact;
    endfunction

    function void generate_random(int pin, bit allow_discard, bit near = 1'b0);
      gen_mode[pin] = near ? 4 : allow_discard ? 3 : 2;
      gen_exact[pin] = 1'b0;
    endfunction

    function void stop_generators();
      for (int p = 0; p < PINS; p++) begin
        gen_mode[p] = 0;
        gen_gap[p] = 0;
        gen_target[p][0].delete();
        gen_target[p][1].delete();
      end
    endfunction

    // Sequencing helpers
    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task wait_until(int at);
      while (cycle < at) @(tick);
    endtask

    function bit all_quiet();
      for (int p = 0; p < PINS; p++)
        if (gen_mode[p] != 0 || !partner[p].quiet()) return 1'b0;
      return board.pending == 0;
    endfunction

    function void check_counts();
      for (int n = 0; n < STOPS; n++)
        if (int'(discards_pin[n]) != board.model.discard_count(n))
          fail($sformatf("local_discards[%0d] is %0d at rest, expected %0d", n, discards_pin[n],
                         board.model.discard_count(n)));
      for (int p = 0; p < PINS; p++)
        if (partner[p].used[0] != 0 || partner[p].used[1] != 0)
          fail($sformatf("%s in: %0d and %0d credits never came back", pin_name(p), partner[p].used[0],
                         partner[p].used[1]));
    endfunction

    // Waits until every flit is out and every credit home
    task settle(int limit = 2000);
      int start = cycle;
      int calm = 0;
      while (calm < 10) begin
        @(tick);
        if (all_quiet()) calm++;
        else calm = 0;
        if (cycle - start > limit) begin
          fail($sformatf("the row did not drain within %0d cycles, %0d flits outstanding", limit, board.pending));
          board.report_pending(6);
          for (int p = 0; p < PINS; p++)
            if (!partner[p].quiet())
              $display("  %s: queued %0d, used %0d and %0d, held %0d, generator %0d", pin_name(p),
                       partner[p].queued(), partner[p].used[0], partner[p].used[1], partner[p].held(),
                       gen_mode[p]);
          return;
        end
      end
      check_counts();
    endtask

    task reset_row(int low_cycles);
      stop_generators();
      rst_drive = 1'b0;
      row_in_reset = 1'b1;
      reset_fall = cycle + 1;
      reset_acted = 1'b0;
      purged = 1'b0;
      for (int p = 0; p < PINS; p++) ready_up[p] = -1;
      wait_cycles(low_cycles);
      rst_drive = 1'b1;
      reset_rise = cycle + 1;
    endtask

    task wait_ready();
      int start = cycle;
      while (row_in_reset) begin
        @(tick);
        if (cycle - start > 100) begin
          fail("the row did not come out of reset within 100 cycles");
          return;
        end
      end
    endtask

    task configure_row(int xs[STOPS], int threshold, int ratio);
      for (int n = 0; n < STOPS; n++)
        send(local_pin(n), 1'b0, new_config(0, 0, xs[n], ROW_Y, threshold, ratio));
      settle(300);
    endtask

    function void figure(string name, real value);
      if (value == $floor(value)) $display("FIGURE %s %0d", name, $rtoi(value));
      else $display("FIGURE %s %0.3f", name, value);
    endfunction

    function int max_int(int a, int b);
      return a > b ? a : b;
    endfunction

    // Credit loop measurement: flits over a window, scaled to one round trip
    real   class_least;
    string class_link;

    function void link_start();
      class_least = 1.0e9;
      class_link = "none";
    endfunction

    function void link_add(string name, int count, int round_trip, int window);
      real passed = real'(count) * real'(round_trip) / real'(window);
      real capacity = real'(INGRESS_ENTRIES < round_trip ? INGRESS_ENTRIES : round_trip);
      if (passed < class_least) begin
        class_least = passed;
        class_link = name;
      end
      if (capacity - passed > shortfall_worst) begin
        shortfall_worst = capacity - passed;
        shortfall_link = name;
      end
    endfunction

    function void link_report(string label, int round_trip);
      $display("credit loop %s: round trip %0d, fewest flits per round trip %0.3f (%s)", label, round_trip,
               class_least, class_link);
    endfunction

    task run_window(int warmup, int window);
      wait_cycles(warmup);
      board.open_window(cycle + 1, cycle + 1 + window, 2);
      for (int p = 0; p < PINS; p++) partner[p].window_sent = 0;
      wait_until(cycle + window + 6);
    endtask

    // Sends of partner p in cycles [from, from + count) must all be there
    function void check_sends(int p, int from, int count, string what);
      int found = 0;
      foreach (partner[p].send_log[k])
        if (partner[p].send_log[k] >= from && partner[p].send_log[k] < from + count) found++;
      if (found != count)
        fail($sformatf("%s: %s sent %0d of its %0d flits in cycles %0d to %0d", what, pin_name(p), found, count, from,
                       from + count - 1));
    endfunction

    function int last_arrival(int p);
      int size = partner[p].arrival_log.size();
      return size > 0 ? partner[p].arrival_log[size - 1] : -1;
    endfunction

    function bit credit_in(int p, int at);
      foreach (partner[p].credit_log[k])
        if (partner[p].credit_log[k] == at) return 1'b1;
      return 1'b0;
    endfunction

    function void expect_credit_at(int p, int at, string what);
      if (!credit_in(p, at)) fail($sformatf("%s: no credit at %s in cycle %0d", what, pin_name(p), at));
    endfunction

    function void expect_arrival_at(int p, int at, string what);
      if (last_arrival(p) != at)
        fail($sformatf("%s: flit reached %s in cycle %0d, expected %0d", what, pin_name(p), last_arrival(p), at));
    endfunction

    // A local flit of a streaming stop leaves in every cycle until the throttle acts in cycle c0 + 3,
    // which the agent sees as the first missing credit in cycle c0 + 4. The window then holds
    // 16 - R cycles and allows R, over and over.
    function int check_hold(int n, int c0, int ratio, int windows);
      int first = -1;
      for (int c = c0 - 20; c <= c0 + 3; c++)
        if (!local_credit_hist[n][c % HISTORY]) begin
          fail($sformatf("stream at local[%0d] missed a credit in cycle %0d, before any throttle (cycle 0 is %0d)",
                         n, c, c0));
          break;
        end
      for (int c = c0 + 1; c <= c0 + 4 + 16 * windows; c++)
        if (!local_credit_hist[n][c % HISTORY]) begin
          first = c;
          break;
        end
      if (first != c0 + 4)
        fail($sformatf("local[%0d] first shows a held flit in cycle %0d after cycle 0 (%0d), expected 4", n,
                       first - c0, c0));
      else
        for (int k = 0; k < windows; k++)
          for (int j = 0; j < 16; j++) begin
            int c = c0 + 4 + 16 * k + j;
            bit want = j >= 16 - ratio;
            if (local_credit_hist[n][c % HISTORY] != want) begin
              fail($sformatf("local[%0d] at ratio %0d: cycle %0d of window %0d %s a credit", n, ratio, j, k,
                             want ? "lacks" : "has"));
              return first - c0;
            end
          end
      return first < 0 ? 999 : first - c0;
    endfunction

    function void check_free(int n, int from, int to, string what);
      for (int c = from; c <= to; c++)
        if (!local_credit_hist[n][c % HISTORY]) begin
          fail($sformatf("%s: local[%0d] missed a credit in cycle %0d", what, n, c));
          return;
        end
    endfunction

    // Every stop not in skip streams local flits to the next stop east on both channels, stop 7
    // to stop 0 westward, so that no two streams share an output
    function void start_streams(int skip);
      for (int n = 0; n < STOPS; n++)
        if (!skip[n]) generate_to(local_pin(n), 3, n < STOPS - 1 ? n + 1 : 0, ROW_Y, 1'b0);
    endfunction

    // With threshold 0 a stream on both channels raises its own stop's flag, since the one head that
    // may leave in an allowed cycle leaves the other waiting, so these streams use channel 0 alone
    function void start_single_streams(int skip);
      for (int n = 0; n < STOPS; n++)
        if (!skip[n]) generate_to(local_pin(n), 1, n < STOPS - 1 ? n + 1 : 0, ROW_Y, 1'b0);
    endfunction

    function void start_channel1_stream(int n);
      generate_to(local_pin(n), 2, n < STOPS - 1 ? n + 1 : 0, ROW_Y, 1'b0);
    endfunction

    // E + 1 channel 0 flits, one per cycle from cycle a, from the local port of stop s to its south
    // link, whose partner holds channel 0. E - 1 fill the partner, one the egress entry, and the last
    // waits at the head of the local bank from cycle a + E + 1.
    function int starve_south(int s, int a);
      partner[south_pin(s)].drain_open[0] = 1'b0;
      for (int k = 0; k <= INGRESS_ENTRIES; k++)
        send(local_pin(s), 1'b0, new_data(local_pin(s), s, ROW_Y + 1), a + k);
      return a + INGRESS_ENTRIES + 1;
    endfunction

    // 2E + 1 channel 0 flits from stop s east to the local agent of stop s + 1, which holds channel 0:
    // E - 1 in that agent, one in its egress entry, E - 1 in the west bank of stop s + 1 and one in the
    // east egress entry of stop s. The last waits at the head of the local bank from a + 2E + 1.
    function int starve_east(int s, int a);
      partner[local_pin(s + 1)].drain_open[0] = 1'b0;
      for (int k = 0; k <= 2 * INGRESS_ENTRIES; k++)
        send(local_pin(s), 1'b0, new_data(local_pin(s), s + 1, ROW_Y), a + k);
      return a + 2 * INGRESS_ENTRIES + 1;
    endfunction

    function int threshold_limit(int threshold);
      return threshold == 0 ? 1 : threshold;
    endfunction

    function int stored_ratio(int ratio);
      return ratio == 0 ? 1 : ratio;
    endfunction

    // ---------------------------------------------------------------- power_virus
    // Links are measured at the row's pins: a partner's sends for the links into the row, and the
    // arrivals at the partner for the links out of it. An abutted link is measured from the flits
    // of one local agent that reach the next stop's local agent, since nothing else uses that
    // path in the phase. Each of them arrives exactly two cycles after it crossed the link (the
    // scoreboard holds every flit of the phase to its uncontended latency and to its sending
    // order), so the count over the window shifted by two cycles is the count that crossed.
    task test_power_virus();
      int window = 210;
      int start;
      real from_ns;
      int flits_before;
      longint passes_before;

      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // Eastward locals and straight north-south traffic
      for (int n = 0; n < STOPS; n++) begin
        generate_to(north_pin(n), 3, n, ROW_Y + 1, 1'b1);
        generate_to(south_pin(n), 3, n, ROW_Y - 1, 1'b1);
        if (n < STOPS - 1) generate_to(local_pin(n), 3, n + 1, ROW_Y, 1'b1);
      end
      generate_to(PIN_WEST, 3, 0, ROW_Y, 1'b1);
      run_window(60, window);
      stop_generators();
      link_start();
      for (int n = 0; n < STOPS; n++) link_add(pin_name(north_pin(n)), partner[north_pin(n)].window_sent, 7, window);
      link_report("north in", 7);
      link_start();
      for (int n = 0; n < STOPS; n++) link_add(pin_name(south_pin(n)), partner[south_pin(n)].window_sent, 7, window);
      link_report("south in", 7);
      link_start();
      for (int n = 0; n < STOPS; n++) link_add(pin_name(north_pin(n)), board.exit_count[north_pin(n)], 7, window);
      link_report("north out", 7);
      link_start();
      for (int n = 0; n < STOPS; n++) link_add(pin_name(south_pin(n)), board.exit_count[south_pin(n)], 7, window);
      link_report("south out", 7);
      link_start();
      for (int n = 0; n < STOPS - 1; n++)
        link_add(pin_name(local_pin(n)), partner[local_pin(n)].window_sent, 3, window);
      link_report("local in (stops 0 to 6)", 3);
      link_start();
      for (int n = 1; n < STOPS; n++) link_add(pin_name(local_pin(n)), board.exit_count[local_pin(n)], 3, window);
      link_report("local out (stops 1 to 7)", 3);
      link_start();
      for (int n = 0; n < STOPS - 1; n++)
        link_add($sformatf("stop %0d to stop %0d", n, n + 1), board.pair_count[local_pin(n)][local_pin(n + 1)], 3,
                 window);
      link_report("abutted eastward", 3);
      link_start();
      link_add("west in", partner[PIN_WEST].window_sent, 5, window);
      link_report("west in", 5);
      settle(500);

      // Westward locals
      for (int n = 1; n < STOPS; n++) generate_to(local_pin(n), 3, n - 1, ROW_Y, 1'b1);
      generate_to(PIN_EAST, 3, STOPS - 1, ROW_Y, 1'b1);
      run_window(60, window);
      stop_generators();
      link_start();
      link_add(pin_name(local_pin(STOPS - 1)), partner[local_pin(STOPS - 1)].window_sent, 3, window);
      link_report("local in (stop 7)", 3);
      link_start();
      link_add(pin_name(local_pin(0)), board.exit_count[local_pin(0)], 3, window);
      link_report("local out (stop 0)", 3);
      link_start();
      for (int n = 1; n < STOPS; n++)
        link_add($sformatf("stop %0d to stop %0d", n, n - 1), board.pair_count[local_pin(n)][local_pin(n - 1)], 3,
                 window);
      link_report("abutted westward", 3);
      link_start();
      link_add("east in", partner[PIN_EAST].window_sent, 5, window);
      link_report("east in", 5);
      settle(500);

      // Row ends outward, with the end stops' columns moved in so that data can leave there
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      generate_to(local_pin(0), 3, 0, ROW_Y, 1'b0);
      generate_to(local_pin(STOPS - 1), 3, STOPS - 1, ROW_Y, 1'b0);
      run_window(60, window);
      stop_generators();
      link_start();
      link_add("west out", board.exit_count[PIN_WEST], 5, window);
      link_report("west out", 5);
      link_start();
      link_add("east out", board.exit_count[PIN_EAST], 5, window);
      link_report("east out", 5);
      settle(500);
      $display("credit loop worst link: %s, short by %0.3f flits per round trip", shortfall_link, shortfall_worst);

      // The workload: every port, both channels, destinations spread over every direction
      for (int p = 0; p < PINS; p++) generate_random(p, 1'b0, 1'b1);
      start = cycle;
      from_ns = now_ns;
      flits_before = board.delivered;
      passes_before = board.stop_passes;
      wait_until(start + 20000);
      $display("power virus: %0d flits delivered in 20000 cycles, %0.2f crossbar passes per stop and cycle",
               board.delivered - flits_before, real'(board.stop_passes - passes_before) / (20000.0 * STOPS));
      figure("power_from_ns", from_ns);
      figure("power_to_ns", now_ns);
      stop_generators();
      settle(3000);
      figure("cycles", real'(cycle));
      figure("credit_loop_shortfall", shortfall_worst);
    endtask

    // ---------------------------------------------------------------- latency
    // Isolated flits through one stop. The scoreboard holds each to the latency of the
    // specification's row timing table; the figure is the largest latency measured.
    task latency_group(int sources[$], int dest_x[$], int dest_y[$], bit vc);
      int at = cycle + 4;
      foreach (sources[k]) send(sources[k], vc, new_data(sources[k], dest_x[k], dest_y[k]), at, 1'b1);
      settle(200);
    endtask

    task single(int source, int dest_x, int dest_y, bit vc);
      send(source, vc, new_data(source, dest_x, dest_y), cycle + 4, 1'b1);
      settle(200);
    endtask

    task stop_paths(bit vc);
      int s[$];
      int x[$];
      int y[$];
      int from_to[6][2] = '{'{0, 1}, '{1, 0}, '{0, 2}, '{1, 2}, '{2, 0}, '{2, 1}};
      // From and to: 0 north, 1 south, 2 local
      for (int k = 0; k < 6; k++) begin
        s.delete();
        x.delete();
        y.delete();
        for (int n = 0; n < STOPS; n++) begin
          int to = from_to[k][1];
          s.push_back(from_to[k][0] * STOPS + n);
          x.push_back(n);
          y.push_back(to == 0 ? ROW_Y - 1 : to == 1 ? ROW_Y + 1 : ROW_Y);
        end
        latency_group(s, x, y, vc);
      end
      for (int k = 0; k < 3; k++) begin
        single(PIN_WEST, 0, ROW_Y - 1 + k, vc);
        single(PIN_EAST, STOPS - 1, ROW_Y - 1 + k, vc);
      end
    endtask

    task end_paths(bit vc);
      for (int k = 0; k < 3; k++) begin
        int from = k == 0 ? 2 * STOPS : k == 1 ? 0 : STOPS;
        single(from, 0, ROW_Y, vc);
        single(from + STOPS - 1, STOPS - 1, ROW_Y, vc);
      end
    endtask

    task test_latency();
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      board.latency_max = 0;
      stop_paths(1'b0);
      stop_paths(1'b1);
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      end_paths(1'b0);
      end_paths(1'b1);
      pass_through_worst = board.latency_max;
      figure("pass_through_cycles", real'(pass_through_worst));
    endtask

    // ---------------------------------------------------------------- single
    // One flit at a time on every link, or several on disjoint paths, each held to its exact
    // latency and its credit to the exact cycle
    task test_single();
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      turn_sweep();
      for (int v = 0; v < 2; v++) begin
        int s[$];
        int x[$];
        int y[$];
        stop_paths(v[0]);
        // To the next stop and the one before
        s.delete();
        x.delete();
        y.delete();
        for (int n = 0; n < STOPS - 1; n++) begin
          s.push_back(local_pin(n));
          x.push_back(n + 1);
          y.push_back(ROW_Y);
        end
        latency_group(s, x, y, v[0]);
        s.delete();
        x.delete();
        y.delete();
        for (int n = 1; n < STOPS; n++) begin
          s.push_back(local_pin(n));
          x.push_back(n - 1);
          y.push_back(ROW_Y);
        end
        latency_group(s, x, y, v[0]);
        s.delete();
        x.delete();
        y.delete();
        for (int n = 0; n < STOPS - 1; n++) begin
          s.push_back(north_pin(n));
          x.push_back(n + 1);
          y.push_back(ROW_Y + 1);
        end
        latency_group(s, x, y, v[0]);
        s.delete();
        x.delete();
        y.delete();
        for (int n = 1; n < STOPS; n++) begin
          s.push_back(south_pin(n));
          x.push_back(n - 1);
          y.push_back(ROW_Y - 1);
        end
        latency_group(s, x, y, v[0]);
        // Along the whole row
        single(PIN_WEST, STOPS - 1, ROW_Y, v[0]);
        single(PIN_EAST, 0, ROW_Y, v[0]);
        single(local_pin(0), STOPS - 1, ROW_Y + 1, v[0]);
        single(local_pin(STOPS - 1), 0, ROW_Y - 1, v[0]);
        single(PIN_WEST, 4, ROW_Y - 1, v[0]);
        single(PIN_EAST, 3, ROW_Y + 1, v[0]);
      end
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      for (int v = 0; v < 2; v++) begin
        end_paths(v[0]);
        single(PIN_WEST, STOPS - 1, ROW_Y, v[0]);
        single(PIN_EAST, 0, ROW_Y, v[0]);
      end
    endtask

    // ---------------------------------------------------------------- throttle
    // One stop starves behind a held south link while every other stop streams local flits. Cycle 0
    // is the cycle at whose end the wait count of the blocked head reaches the threshold.
    task throttle_case(int s, int threshold, int ratio);
      int a;
      int head;
      int c0;
      int worst = 0;
      configure_row(NATURAL_X, threshold, ratio);
      start_streams(1 << s);
      wait_cycles(40);
      a = cycle + 4;
      head = starve_south(s, a);
      c0 = head + threshold_limit(threshold) - 1;
      wait_until(c0 + 4 + 16 * 3 + 2);
      check_sends(local_pin(s), a, INGRESS_ENTRIES + 1, "starving flits");
      for (int n = 0; n < STOPS; n++)
        if (n != s) worst = max_int(worst, check_hold(n, c0, stored_ratio(ratio), 3));
      note($sformatf("stop %0d starving at threshold %0d, ratio %0d: cycle 0 is %0d, held flits show %0d cycles later",
                     s, threshold, ratio, c0, worst));
      throttle_worst = max_int(throttle_worst, worst);
      partner[south_pin(s)].drain_open[0] = 1'b1;
      wait_cycles(60);
      for (int n = 0; n < STOPS; n++)
        if (n != s) check_free(n, cycle - 30, cycle, "after the flag fell");
      stop_generators();
      settle(1000);
    endtask

    // A configuration packet for stop n that arrives by the given port: from the stop's own link partner,
    // or from the neighbouring stop's local agent, passed on straight at that stop
    function void send_config(int n, int port, int x, int y, int threshold, int ratio, int at = 0);
      case (port)
        PORT_NORTH: send(north_pin(n), 1'b0, new_config(0, 0, x, y, threshold, ratio), at);
        PORT_SOUTH: send(south_pin(n), 1'b1, new_config(0, 0, x, y, threshold, ratio), at);
        PORT_EAST:
          if (n == STOPS - 1) send(PIN_EAST, 1'b0, new_config(0, 0, x, y, threshold, ratio), at);
          else send(local_pin(n + 1), 1'b1, new_config(1, PORT_WEST, x, y, threshold, ratio), at);
        PORT_WEST:
          if (n == 0) send(PIN_WEST, 1'b1, new_config(0, 0, x, y, threshold, ratio), at);
          else send(local_pin(n - 1), 1'b0, new_config(1, PORT_EAST, x, y, threshold, ratio), at);
        default: send(local_pin(n), 1'b0, new_config(0, 0, x, y, threshold, ratio), at);
      endcase
    endfunction

    // One stop starves behind its held south link while the others stream, under the thresholds and
    // ratios already written. The flag timing shows the starving stop's threshold, and the hold pattern
    // at every other stop shows that stop's ratio.
    task starve_round(int s, int thresholds[STOPS], int ratios[STOPS]);
      int a;
      int c0;
      int worst = 0;
      start_streams(1 << s);
      wait_cycles(40);
      a = cycle + 4;
      c0 = starve_south(s, a) + threshold_limit(thresholds[s]) - 1;
      wait_until(c0 + 4 + 16 * 3 + 2);
      check_sends(local_pin(s), a, INGRESS_ENTRIES + 1, "starving flits");
      for (int n = 0; n < STOPS; n++)
        if (n != s) worst = max_int(worst, check_hold(n, c0, stored_ratio(ratios[n]), 3));
      throttle_worst = max_int(throttle_worst, worst);
      partner[south_pin(s)].drain_open[0] = 1'b1;
      wait_cycles(40);
      for (int n = 0; n < STOPS; n++)
        if (n != s) check_free(n, cycle - 20, cycle, "after the flag fell");
      stop_generators();
      settle(1000);
    endtask

    // Every stop written through each of its five ports in turn, each with its own threshold and ratio.
    // Between them the values set and clear every bit of both fields. The smallest threshold is 3,
    // because a stream on both channels keeps each head waiting up to one cycle.
    task port_sweep();
      int threshold_base[8] = '{3, 6, 9, 20, 40, 80, 130, 250};
      int ratio_base[8] = '{1, 2, 4, 8, 15, 0, 7, 11};
      for (int port = 0; port < PORTS; port++) begin
        int thresholds[STOPS];
        int ratios[STOPS];
        for (int n = 0; n < STOPS; n++) begin
          thresholds[n] = threshold_base[(n + port) % 8];
          ratios[n] = ratio_base[(n + 3 * port) % 8];
          send_config(n, port, n, ROW_Y, thresholds[n], ratios[n]);
        end
        settle(300);
        note($sformatf("thresholds and ratios written through the %s ports", port_name(port)));
        for (int s = 0; s < STOPS; s++) starve_round(s, thresholds, ratios);
      end
    endtask

    task test_throttle();
      throttle_case(7, 12, 0);
      throttle_case(3, 12, 8);
      throttle_case(0, 12, 15);
      port_sweep();
      figure("throttle_latency_cycles", real'(throttle_worst));
    endtask

    // ---------------------------------------------------------------- starvation
    task two_starving(int threshold, int ratio);
      int a;
      int c0;
      configure_row(NATURAL_X, threshold, ratio);
      start_single_streams((1 << 2) | (1 << 5));
      wait_cycles(40);
      a = cycle + 4;
      c0 = starve_south(2, a) + threshold_limit(threshold) - 1;
      void'(starve_south(5, a));
      wait_until(a + 4);
      start_channel1_stream(2);
      start_channel1_stream(5);
      wait_until(c0 + 4 + 16 * 3 + 2);
      check_sends(local_pin(2), a, INGRESS_ENTRIES + 1, "starving flits");
      check_sends(local_pin(5), a, INGRESS_ENTRIES + 1, "starving flits");
      for (int n = 0; n < STOPS; n++)
        if (n != 2 && n != 5) void'(check_hold(n, c0, stored_ratio(ratio), 3));
      // Both flagged stops ignore the throttle that the other's flag raises
      check_free(2, a + 12, c0 + 4 + 16 * 3, "flagged stop with channel 1 streaming");
      check_free(5, a + 12, c0 + 4 + 16 * 3, "flagged stop with channel 1 streaming");
      partner[south_pin(2)].drain_open[0] = 1'b1;
      partner[south_pin(5)].drain_open[0] = 1'b1;
      wait_cycles(60);
      for (int n = 0; n < STOPS; n++) check_free(n, cycle - 30, cycle, "after both flags fell");
      stop_generators();
      settle(1000);
    endtask

    task test_starvation();
      int a;
      int c0;

      // Channel 1 streaming from the local port must not hide channel 0 starving there
      configure_row(NATURAL_X, 20, 8);
      start_streams(1 << 2);
      wait_cycles(40);
      a = cycle + 4;
      c0 = starve_south(2, a) + 20 - 1;
      wait_until(a + 4);
      start_channel1_stream(2);
      wait_until(c0 + 4 + 16 * 3 + 2);
      check_sends(local_pin(2), a, INGRESS_ENTRIES + 1, "starving flits");
      for (int n = 0; n < STOPS; n++)
        if (n != 2) void'(check_hold(n, c0, 8, 3));
      check_free(2, a + 12, c0 + 4 + 16 * 3, "channel 1 beside a starving channel 0");
      partner[south_pin(2)].drain_open[0] = 1'b1;
      stop_generators();
      settle(1000);

      // A local head behind a congested east link
      configure_row(NATURAL_X, 20, 8);
      start_streams(1 << 2);
      wait_cycles(40);
      a = cycle + 4;
      c0 = starve_east(2, a) + 20 - 1;
      wait_until(c0 + 4 + 16 * 3 + 2);
      check_sends(local_pin(2), a, 2 * INGRESS_ENTRIES + 1, "starving flits");
      for (int n = 0; n < STOPS; n++)
        if (n != 2) void'(check_hold(n, c0, 8, 3));
      partner[local_pin(3)].drain_open[0] = 1'b1;
      stop_generators();
      settle(1000);

      // Two stops starving at once, each throttled by the other's flag and ignoring it
      two_starving(0, 0);
      two_starving(255, 0);

      // All eight flagged at once: none is throttled, so every channel 1 stream keeps its rate
      configure_row(NATURAL_X, 0, 0);
      a = cycle + 4;
      for (int n = 0; n < STOPS; n++) void'(starve_south(n, a));
      wait_until(a + 4);
      for (int n = 0; n < STOPS; n++) start_channel1_stream(n);
      wait_until(a + 100);
      for (int n = 0; n < STOPS; n++) check_free(n, a + 20, a + 100, "all eight flagged");
      for (int n = 0; n < STOPS; n++) partner[south_pin(n)].drain_open[0] = 1'b1;
      stop_generators();
      settle(1000);

      // All eight starving on two hot outputs, at thresholds 0 and 255 with the smallest ratio
      for (int k = 0; k < 2; k++) begin
        configure_row(NATURAL_X, k == 0 ? 0 : 255, 0);
        for (int n = 0; n < STOPS; n++) begin
          generate_to(local_pin(n), 3, n < 4 ? 4 : 3, ROW_Y, 1'b0);
          generate_to(north_pin(n), 3, n < 4 ? 4 : 3, ROW_Y, 1'b0);
          generate_to(south_pin(n), 3, n < 4 ? 3 : 4, ROW_Y, 1'b0);
        end
        wait_cycles(600);
        stop_generators();
        settle(6000);
      end
    endtask

    // ---------------------------------------------------------------- blocked_channel
    // Channel 1 is held at an output for 1,000 cycles. It then fills the shared entries of every
    // bank on its way, so channel 0 keeps exactly its reserved entry at each receiver and must pass
    // one flit per round trip of the slowest link it crosses, without a pause.
    function void check_gaps(int p, int from, int to, int gap, bit exact, int least, string what,
                             bit alternate = 1'b0);
      int last = -1;
      int last_source = -1;
      int count = 0;
      foreach (partner[p].arrival_log[k]) begin
        int at = partner[p].arrival_log[k];
        int source = partner[p].arrival_source_log[k];
        if (at < from || at >= to || partner[p].arrival_vc_log[k] != 0) continue;
        if (exact && last >= 0 && at - last != gap) begin
          fail($sformatf("%s: channel 0 reached %s in cycle %0d, %0d cycles after the last, expected %0d", what,
                         pin_name(p), at, at - last, gap));
          return;
        end
        if (alternate && source == last_source) begin
          fail($sformatf("%s: two channel 0 flits in a row from %s reached %s (cycle %0d) instead of turns",
                         what, pin_name(source), pin_name(p), at));
          return;
        end
        last = at;
        last_source = source;
        count++;
      end
      if (count < least)
        fail($sformatf("%s: only %0d channel 0 flits reached %s in %0d cycles, expected at least %0d", what, count,
                       pin_name(p), to - from, least));
      else note($sformatf("%s: %0d channel 0 flits reached %s in %0d cycles", what, count, pin_name(p), to - from));
    endfunction

    // A flit in every cycle, the channels alternating
    function void check_turns(int p, int from, int to);
      int count = 0;
      int last_vc = -1;
      foreach (partner[p].arrival_log[k]) begin
        int at = partner[p].arrival_log[k];
        if (at < from || at >= to) continue;
        if (partner[p].arrival_vc_log[k] == last_vc) begin
          fail($sformatf("%s out: channel %0d twice in a row in cycle %0d with both egress entries full", pin_name(p),
                         last_vc, at));
          return;
        end
        last_vc = partner[p].arrival_vc_log[k];
        count++;
      end
      if (count != to - from)
        fail($sformatf("%s out: %0d flits in %0d cycles with both egress entries full", pin_name(p), count, to - from));
    endfunction

    task test_blocked_channel();
      int from;
      int to;
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // Same input and output: local 5 to local 6, local 6 holds channel 1
      partner[local_pin(6)].drain_open[1] = 1'b0;
      generate_to(local_pin(5), 3, 6, ROW_Y, 1'b0);

      // The review's case: at stop 2's west input channel 1 waits for east, channel 0 goes north
      partner[local_pin(3)].drain_open[1] = 1'b0;
      generate_to(local_pin(1), 1, 2, ROW_Y - 1, 1'b0);
      generate_to(local_pin(1), 2, 3, ROW_Y, 1'b0);

      // A north-south link: local 4 to south 4, the south neighbour holds channel 1
      partner[south_pin(4)].drain_open[1] = 1'b0;
      generate_to(local_pin(4), 3, 4, ROW_Y + 1, 1'b0);

      // The blocked heads raise their stops' flags after 255 cycles, and until the last of the three
      // is flagged the others' flags throttle it, so the window opens after that
      wait_cycles(400);
      from = cycle;
      wait_cycles(1002);
      to = cycle;
      check_gaps(local_pin(6), from, to, 3, 1'b1, 330, "local 5 to local 6");
      check_gaps(north_pin(2), from, to, 3, 1'b0, 330, "local 1 through stop 2");
      check_gaps(south_pin(4), from, to, 7, 1'b1, 140, "local 4 to south 4");
      partner[local_pin(6)].drain_open[1] = 1'b1;
      partner[local_pin(3)].drain_open[1] = 1'b1;
      partner[south_pin(4)].drain_open[1] = 1'b1;
      stop_generators();
      settle(2000);

      // Two inputs of stop 3, west and local, offer both channels for the east port while channel 1 is
      // held beyond it at local 4. Channel 0 keeps its reserved entries, so stop 3's east output passes
      // one channel 0 flit per abutted round trip, and its round-robin takes the two inputs in turn.
      partner[local_pin(4)].drain_open[1] = 1'b0;
      generate_to(local_pin(2), 3, 4, ROW_Y, 1'b0);
      generate_to(local_pin(3), 3, 4, ROW_Y, 1'b0);
      wait_cycles(400);
      from = cycle;
      wait_cycles(1002);
      check_gaps(local_pin(4), from, cycle, 3, 1'b1, 330, "locals 2 and 3 to local 4", 1'b1);
      partner[local_pin(4)].drain_open[1] = 1'b1;
      stop_generators();
      settle(2000);

      // Both egress entries of stop 4's local output full in every cycle: they take turns
      generate_to(local_pin(3), 1, 4, ROW_Y, 1'b0);
      generate_to(local_pin(5), 2, 4, ROW_Y, 1'b0);
      wait_cycles(60);
      from = cycle;
      wait_cycles(200);
      check_turns(local_pin(4), from, cycle);
      stop_generators();
      settle(1000);
      for (int o = 0; o < PORTS; o++) channel_turns(o);
      for (int o = 0; o < PORTS; o++)
        for (int held = 0; held < 2; held++) blocked_output(o, held[0]);
      for (int side = 0; side < 2; side++)
        for (int last_vc = 0; last_vc < 2; last_vc++) turn_after_stall(side[0], last_vc[0]);

      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      row_end_turns();
      for (int group = 0; group < 2; group++)
        for (int held = 0; held < 2; held++)
          for (int other = 0; other < INGRESS_ENTRIES; other++) shared_fill(group, held[0], other);
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
    endtask

    // Both egress entries of the row-end outputs full in every cycle (stop 0 west, stop 7 east, with
    // the end stops' columns moved in): the partner checks the channel of every send from its credits
    task row_end_turns();
      int from;
      generate_to(local_pin(0), 1, 0, ROW_Y, 1'b0);
      generate_to(north_pin(0), 2, 0, ROW_Y, 1'b0);
      generate_to(local_pin(STOPS - 1), 1, STOPS - 1, ROW_Y, 1'b0);
      generate_to(south_pin(STOPS - 1), 2, STOPS - 1, ROW_Y, 1'b0);
      wait_cycles(60);
      from = cycle;
      foreach (partner[p])
        if (p == PIN_WEST || p == PIN_EAST) begin
          partner[p].egress_full = 1'b1;
          partner[p].egress_last_known = 1'b0;
        end
      wait_cycles(140);
      partner[PIN_WEST].egress_full = 1'b0;
      partner[PIN_EAST].egress_full = 1'b0;
      check_turns(PIN_WEST, from, cycle);
      check_turns(PIN_EAST, from, cycle);
      stop_generators();
      settle(1000);
    endtask

    // Shared entries at a receiver that holds both channels. The other channel first puts `other` flits
    // into the partner's bank, then the held channel is offered more than fits: it must take its
    // reserved entry and every shared entry that the other leaves, E - 1 - max(other - 1, 0), and no
    // more. Group 0 covers the north and south outputs of every stop and the two row-end outputs,
    // group 1 the local outputs. The columns are END_X, so stop 0 sends west and stop 7 east.
    task shared_fill(int group, bit held, int other);
      int source[$];
      int sink[$];
      int dest_x[$];
      int dest_y[$];
      int t;
      int want;
      for (int n = 0; n < STOPS; n++)
        if (group == 0) begin
          source.push_back(south_pin(n));
          sink.push_back(north_pin(n));
          dest_x.push_back(END_X[n]);
          dest_y.push_back(ROW_Y - 1);
          source.push_back(north_pin(n));
          sink.push_back(south_pin(n));
          dest_x.push_back(END_X[n]);
          dest_y.push_back(ROW_Y + 1);
        end else begin
          source.push_back(north_pin(n));
          sink.push_back(local_pin(n));
          dest_x.push_back(END_X[n]);
          dest_y.push_back(ROW_Y);
        end
      if (group == 0) begin
        source.push_back(local_pin(0));
        sink.push_back(PIN_WEST);
        dest_x.push_back(0);
        dest_y.push_back(ROW_Y);
        source.push_back(local_pin(STOPS - 1));
        sink.push_back(PIN_EAST);
        dest_x.push_back(STOPS - 1);
        dest_y.push_back(ROW_Y);
      end
      foreach (sink[k]) partner[sink[k]].drain_open = '{1'b0, 1'b0};
      t = cycle + 4;
      foreach (source[k])
        for (int j = 0; j < other; j++) send(source[k], !held, new_data(source[k], dest_x[k], dest_y[k]), t + j);
      t = t + other + 16;
      foreach (source[k])
        for (int j = 0; j < INGRESS_ENTRIES + 2; j++)
          send(source[k], held, new_data(source[k], dest_x[k], dest_y[k]), t + j);
      wait_until(t + 50);
      want = INGRESS_ENTRIES - 1 - (other > 1 ? other - 1 : 0);
      foreach (sink[k])
        if (partner[sink[k]].bank[!held].size() != other || partner[sink[k]].bank[held].size() != want)
          fail($sformatf("%s out: with channel %0d holding %0d entries, channel %0d filled %0d, expected %0d (%0d of the other seen)",
                         pin_name(sink[k]), !held, other, held, partner[sink[k]].bank[held].size(), want,
                         partner[sink[k]].bank[!held].size()));

      // The held channel then streams alone as the partner drains one flit in three cycles, slower than
      // any source, so the row's egress entry stays full: every credit that leaves room must be used at
      // once, with the other channel still in the partner's bank
      foreach (source[k]) generate_to(source[k], held ? 2 : 1, dest_x[k], dest_y[k], 1'b0);
      foreach (sink[k]) begin
        partner[sink[k]].drain_open[held] = 1'b1;
        partner[sink[k]].drain_every = 3;
      end
      wait_cycles(30);
      foreach (sink[k]) partner[sink[k]].egress_only = held;
      wait_cycles(60);
      foreach (sink[k]) begin
        partner[sink[k]].egress_only = -1;
        partner[sink[k]].drain_every = 1;
        partner[sink[k]].drain_open = '{1'b1, 1'b1};
      end
      stop_generators();
      settle(500);
    endtask

    // ---------------------------------------------------------------- discard
    task test_discard();
      int t;
      exact_discards = 1'b1;

      // Before configuration every data flit is dropped at the first bank it reaches
      t = cycle + 4;
      send(local_pin(3), 1'b0, new_data(local_pin(3), 4, ROW_Y), t, 1'b1);
      send(north_pin(5), 1'b1, new_data(north_pin(5), 5, ROW_Y + 1), t, 1'b1);
      send(PIN_WEST, 1'b0, new_data(PIN_WEST, 3, ROW_Y), t, 1'b1);
      send(PIN_EAST, 1'b1, new_data(PIN_EAST, 3, ROW_Y), t, 1'b1);
      settle(200);

      // A configuration packet passes unconfigured stops, and data then meets an unconfigured one
      send(PIN_WEST, 1'b0, new_config(2, 0, 2, ROW_Y, 255, 8), 0, 1'b1);
      settle(200);
      send(local_pin(2), 1'b1, new_data(local_pin(2), 5, ROW_Y), 0, 1'b1);
      settle(200);

      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // Self-addressed local flits, each followed on its channel by one that must pass
      for (int n = 0; n < STOPS; n++) begin
        t = cycle + 4;
        send(local_pin(n), n[0], new_data(local_pin(n), n, ROW_Y), t, 1'b1);
        send(local_pin(n), n[0], new_data(local_pin(n), n, ROW_Y - 1), t + 1, 1'b1);
      end
      settle(200);

      discard_sweep();

      // U-turns at three inputs of stop 4 leave in one cycle and count three at once
      t = cycle + 4;
      send(north_pin(4), 1'b0, new_data(north_pin(4), 4, ROW_Y - 2), t, 1'b1);
      send(south_pin(4), 1'b1, new_data(south_pin(4), 4, ROW_Y + 2), t, 1'b1);
      send(local_pin(4), 1'b0, new_data(local_pin(4), 4, ROW_Y), t + 1, 1'b1);
      send(north_pin(4), 1'b0, new_data(north_pin(4), 4, ROW_Y + 1), t + 1, 1'b1);
      send(south_pin(4), 1'b1, new_data(south_pin(4), 4, ROW_Y - 1), t + 1, 1'b1);
      send(local_pin(4), 1'b0, new_data(local_pin(4), 5, ROW_Y), t + 2, 1'b1);
      settle(200);

      // Coordinates that turn flits back at the row ends and on an abutted link
      send(local_pin(0), 1'b0, new_config(0, 0, 2, ROW_Y, 255, 8));
      send(local_pin(7), 1'b0, new_config(0, 0, 5, ROW_Y, 255, 8));
      send(local_pin(3), 1'b0, new_config(0, 0, 6, ROW_Y, 255, 8));
      settle(200);
      t = cycle + 4;
      send(PIN_WEST, 1'b0, new_data(PIN_WEST, 1, ROW_Y), t, 1'b1);
      send(PIN_WEST, 1'b0, new_data(PIN_WEST, 2, ROW_Y), t + 1, 1'b1);
      send(PIN_EAST, 1'b1, new_data(PIN_EAST, 6, ROW_Y), t, 1'b1);
      send(PIN_EAST, 1'b1, new_data(PIN_EAST, 5, ROW_Y - 1), t + 1, 1'b1);
      send(local_pin(2), 1'b1, new_data(local_pin(2), 5, ROW_Y), t, 1'b1);
      send(local_pin(2), 1'b1, new_data(local_pin(2), 2, ROW_Y + 1), t + 1, 1'b1);
      settle(200);
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // The counter holds at 255
      generate_to(local_pin(1), 3, 1, ROW_Y, 1'b1);
      wait_cycles(300);
      stop_generators();
      settle(200);
      if (discards_pin[1] != 8'd255) fail($sformatf("local_discards[1] is %0d after 300 discards", discards_pin[1]));
      exact_discards = 1'b0;
    endtask

    // ---------------------------------------------------------------- reset_row
    // Each partner's first flits after a reset: local agents and row ends configure their stops,
    // the neighbours send a packet straight through
    task first_after_reset();
      for (int n = 0; n < STOPS; n++) begin
        send(local_pin(n), n[0], new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
        send(north_pin(n), !n[0], new_config(1, 0, 0, 0, 0, 0));
        send(south_pin(n), n[0], new_config(1, 0, 0, 0, 0, 0));
      end
      send(PIN_WEST, 1'b1, new_config(0, 0, 0, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(PIN_EAST, 1'b0, new_config(0, 0, STOPS - 1, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
    endtask

    task wait_purged();
      int start = cycle;
      while (!purged) begin
        @(tick);
        if (cycle - start > 20) begin
          fail("the row's ready outputs did not all fall after rst_n");
          return;
        end
      end
    endtask

    // Flits in flight are lost, the partners reload to no free entry while ready is low, and the row
    // returns E - 1 credits per channel once its ready rises. Each partner sends its first
    // flit as soon as its counters allow, and that flit must be accepted.
    task row_reset_case(int low_cycles);
      int fell;
      for (int p = 0; p < PINS; p++) generate_random(p, 1'b0);
      wait_cycles(300);
      fell = cycle;
      reset_row(low_cycles);
      for (int p = 0; p < PINS; p++) partner[p].flush_queues();
      wait_purged();
      note($sformatf("rst_n low for %0d cycles from cycle %0d, %0d flits lost in the row so far", low_cycles, fell,
                     board.lost_in_reset));
      first_after_reset();
      wait_ready();
      settle(500);
      for (int p = 0; p < PINS; p++) generate_random(p, 1'b0);
      wait_cycles(300);
      stop_generators();
      settle(1000);
    endtask

    task test_reset_row();
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      row_reset_case(10);
      row_reset_case(3);
      row_reset_case(20);
      reset_orders();
      reset_full_partners(1'b0);
      reset_full_partners(1'b1);
      stray_in_reset(1'b0);
      stray_in_reset(1'b1);
    endtask

    // A flit driven against a low ready in cycle 17 after rst_n rises, sampled on the 18th edge, the last at
    // which the stops' registers take reset values (local_in_ready rises on the 19th). The row is configured
    // and idle before the reset. The flit goes first to local port 0 alone, then to every pin at once. None of
    // it may stay: each port returns exactly E - 1 credits per channel, no discard is counted, and flits sent
    // by the credits afterwards all arrive.
    task stray_in_reset(bit every_pin);
      int stray_cycle;
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      reset_row(3);
      for (int p = 0; p < PINS; p++) partner[p].flush_queues();
      stray_cycle = reset_rise + RESET_STRETCH_CYCLES + 1;
      for (int p = 0; p < PINS; p++)
        if (every_pin || p == local_pin(0)) begin
          stray_at[p] = stray_cycle;
          stray_vc[p] = p[0];
          stray_flit[p] = new_data(p, 5, ROW_Y);
        end
      wait_purged();
      wait_ready();
      wait_cycles(2 * INGRESS_ENTRIES);
      for (int p = 0; p < PINS; p++) stray_at[p] = -1;
      if (ready_up[local_pin(0)] != stray_cycle + 2)
        fail($sformatf("local_in_ready rose in cycle %0d after rst_n, expected 19",
                       ready_up[local_pin(0)] - reset_rise));

      // Credits and discards at the pins
      for (int p = 0; p < PINS; p++)
        for (int v = 0; v < 2; v++) begin
          int count = credits_between(p, v, ready_up[p], cycle);
          if (count != INGRESS_ENTRIES - 1)
            fail($sformatf("%s in: %0d channel %0d credits after a flit in the last cycle of reset, expected %0d",
                           pin_name(p), count, v, INGRESS_ENTRIES - 1));
        end
      for (int n = 0; n < STOPS; n++)
        if (discards_pin[n] != 0)
          fail($sformatf("local_discards[%0d] is %0d after a flit in the last cycle of reset, expected 0", n,
                         discards_pin[n]));

      // Traffic on both channels of every local port
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      for (int n = 0; n < STOPS; n++)
        for (int v = 0; v < 2; v++)
          for (int k = 0; k < 2 * INGRESS_ENTRIES; k++)
            send(local_pin(n), v[0], new_data(local_pin(n), (n + 1) % STOPS, ROW_Y));
      settle(500);
    endtask

    // The row's reset while every north, south and local partner holds a full bank that it does not
    // drain, three flits of one channel and two of the other. Each partner then owes one credit on the
    // channel with three and two on the other, so the row's counts come back on both channels and then on
    // one alone, and end with every shared entry in use. After the reset a packet from each local agent,
    // passed straight on to the north and south, and data from each north partner to its local agent,
    // once the stop is written again, must wait in the egress entries until the partners drain.
    task reset_full_partners(bit swap);
      int filled[3][2];
      int t = cycle + 4;

      // The south partners take the other mix
      for (int side = 0; side < 3; side++) begin
        filled[side][0] = (side == 1) == swap ? 3 : 2;
        filled[side][1] = INGRESS_ENTRIES - filled[side][0];
      end
      for (int n = 0; n < STOPS; n++) begin
        for (int side = 0; side < 3; side++) partner[side * STOPS + n].drain_open = '{1'b0, 1'b0};
        for (int v = 0; v < 2; v++) begin
          for (int k = 0; k < filled[0][v]; k++)
            send(local_pin(n), v[0], new_data(local_pin(n), n, ROW_Y - 1), t);
          for (int k = 0; k < filled[1][v]; k++)
            send(local_pin(n), v[0], new_data(local_pin(n), n, ROW_Y + 1), t);
          for (int k = 0; k < filled[2][v]; k++)
            send(north_pin(n), v[0], new_data(north_pin(n), n, ROW_Y), t);
        end
      end
      wait_until(t + 40);
      for (int n = 0; n < STOPS; n++)
        for (int side = 0; side < 3; side++)
          if (partner[side * STOPS + n].bank[0].size() != filled[side][0]
              || partner[side * STOPS + n].bank[1].size() != filled[side][1])
            fail($sformatf("%s: partner holds %0d and %0d flits before the reset, expected %0d and %0d",
                           pin_name(side * STOPS + n), partner[side * STOPS + n].bank[0].size(),
                           partner[side * STOPS + n].bank[1].size(), filled[side][0], filled[side][1]));

      reset_row(10);
      for (int p = 0; p < PINS; p++) partner[p].flush_queues();
      wait_purged();
      for (int n = 0; n < STOPS; n++) begin
        send(local_pin(n), 1'b0, new_config(1, PORT_SOUTH, 0, 0, 0, 0));
        send(local_pin(n), 1'b1, new_config(1, PORT_NORTH, 0, 0, 0, 0));
        send_config(n, PORT_NORTH, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO);
      end
      wait_ready();
      t = cycle + 12;
      for (int n = 0; n < STOPS; n++)
        for (int v = 0; v < 2; v++) send(north_pin(n), v[0], new_data(north_pin(n), n, ROW_Y), t);
      wait_until(t + 40);
      for (int n = 0; n < STOPS; n++)
        for (int side = 0; side < 3; side++)
          if (partner[side * STOPS + n].held() != INGRESS_ENTRIES)
            fail($sformatf("%s out: the row sent into a full partner after its reset (%0d and %0d flits held)",
                           pin_name(side * STOPS + n), partner[side * STOPS + n].bank[0].size(),
                           partner[side * STOPS + n].bank[1].size()));
      for (int p = 0; p < 3 * STOPS; p++) partner[p].drain_open = '{1'b1, 1'b1};
      settle(500);
    endtask

    // Arrivals at partner p from index `from` of its log must come from these sources, or on these
    // channels, in this order
    function void expect_sources(int p, int from, int sources[$], string what);
      foreach (sources[k])
        if (from + k >= partner[p].arrival_source_log.size()) begin
          fail($sformatf("%s: only %0d flits reached %s", what, k, pin_name(p)));
          return;
        end else if (partner[p].arrival_source_log[from + k] != sources[k]) begin
          fail($sformatf("%s: flit %0d at %s came from %s, expected %s", what, k, pin_name(p),
                         pin_name(partner[p].arrival_source_log[from + k]), pin_name(sources[k])));
          return;
        end
    endfunction

    function void expect_channels(int p, int from, int channels[$], string what);
      foreach (channels[k])
        if (from + k >= partner[p].arrival_vc_log.size()) begin
          fail($sformatf("%s: only %0d flits reached %s", what, k, pin_name(p)));
          return;
        end else if (partner[p].arrival_vc_log[from + k] != channels[k]) begin
          fail($sformatf("%s: flit %0d at %s was on channel %0d, expected %0d", what, k, pin_name(p),
                         partner[p].arrival_vc_log[from + k], channels[k]));
          return;
        end
    endfunction

    // Stop 0's west output after the row's reset: while the west partner resets alone, two flits of each
    // channel wait in stop 0's local bank. When its ready rises both egress entries fill before the
    // counters allow a send, and the first turn goes to channel 0.
    task first_turn_west(int length);
      int t = cycle + 6;
      int seen = partner[PIN_WEST].arrival_log.size();
      int channels[$] = '{0, 1, 0, 1};
      partner[PIN_WEST].start_reset(length);
      for (int k = 0; k < 2; k++)
        for (int v = 0; v < 2; v++) send(local_pin(0), v[0], new_data(local_pin(0), 0, ROW_Y), t + k);
      settle(300);
      expect_channels(PIN_WEST, seen, channels, "both egress entries after a reset of the row");

      // Channel 0 sent last, then the output idles: after the next partner reset channel 1 goes first
      send(local_pin(0), 1'b0, new_data(local_pin(0), 0, ROW_Y), cycle + 4);
      settle(300);
      t = cycle + 6;
      seen = partner[PIN_WEST].arrival_log.size();
      channels = '{1, 0, 1, 0};
      partner[PIN_WEST].start_reset(length);
      for (int k = 0; k < 2; k++)
        for (int v = 0; v < 2; v++) send(local_pin(0), v[0], new_data(local_pin(0), 0, ROW_Y), t + k);
      settle(300);
      expect_channels(PIN_WEST, seen, channels, "both egress entries after channel 0 sent last");
    endtask

    // The north output of every stop while its partner resets alone: three flits from the south input and
    // three from the local input wait for it, and every grant is withdrawn, which must not move the
    // output's pointer. Afterwards the grants take turns, the south input first, as after the row's reset.
    task first_turns_north(int length);
      int t = cycle + 6;
      int seen[STOPS];
      for (int n = 0; n < STOPS; n++) begin
        seen[n] = partner[north_pin(n)].arrival_log.size();
        partner[north_pin(n)].start_reset(length);
        for (int k = 0; k < 3; k++) begin
          send(south_pin(n), 1'b0, new_data(south_pin(n), n, ROW_Y - 1), t + k);
          send(local_pin(n), 1'b0, new_data(local_pin(n), n, ROW_Y - 1), t + k);
        end
      end
      settle(300);
      for (int n = 0; n < STOPS; n++) begin
        int sources[$];
        for (int k = 0; k < 3; k++) begin
          sources.push_back(south_pin(n));
          sources.push_back(local_pin(n));
        end
        expect_sources(north_pin(n), seen[n], sources,
                       $sformatf("north output of stop %0d after its partner's reset of %0d cycles", n, length));
      end
    endtask

    // Round-robin, alternation and wait counts start over at a reset of the row. Before it, every output
    // used below last sent channel 0 and stop 3's local heads of both channels wait for about 90 cycles,
    // behind a south partner that holds its credits. After it
    // the stops are written through their north ports, so that no local flit leaves stop 3 until its
    // wait count is checked: the flag may rise only after a new wait of 12 cycles.
    task reset_orders();
      int a;
      int t;
      int c0;
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      t = cycle + 4;
      send(local_pin(0), 1'b0, new_data(local_pin(0), 0, ROW_Y), t);
      for (int n = 0; n < STOPS; n++) send(south_pin(n), 1'b0, new_data(south_pin(n), END_X[n], ROW_Y - 1), t);
      settle(200);
      a = cycle + 4;
      partner[south_pin(3)].drain_open = '{1'b0, 1'b0};
      for (int k = 0; k <= INGRESS_ENTRIES; k++) send(local_pin(3), 1'b0, new_data(local_pin(3), 3, ROW_Y + 1), a + k);
      for (int k = 0; k < 3; k++) send(local_pin(3), 1'b1, new_data(local_pin(3), 3, ROW_Y + 1), a + 10 + k);
      wait_until(a + 100);

      // The south partner resets with the row, so that the waiting head cannot leave in the first
      // cycles of the row's reset, before its bank is cleared
      partner[south_pin(3)].start_reset(12);
      reset_row(10);
      for (int p = 0; p < PINS; p++) partner[p].flush_queues();
      wait_purged();
      wait_ready();
      partner[south_pin(3)].drain_open = '{1'b1, 1'b1};
      settle(300);

      for (int n = 0; n < STOPS; n++) send_config(n, PORT_NORTH, END_X[n], ROW_Y, RESET_THRESHOLD, RESET_RATIO);
      settle(300);
      first_turn_west(16);

      for (int n = 0; n < STOPS; n++) send_config(n, PORT_NORTH, n, ROW_Y, 12, 8);
      settle(300);
      start_streams(1 << 3);
      wait_cycles(60);
      for (int n = 0; n < STOPS; n++)
        if (n != 3) check_free(n, cycle - 40, cycle, "wait count of a head from before the reset");
      a = cycle + 4;
      c0 = starve_south(3, a) + 12 - 1;
      wait_until(c0 + 4 + 16 * 3 + 2);
      for (int n = 0; n < STOPS; n++)
        if (n != 3) void'(check_hold(n, c0, 8, 3));
      partner[south_pin(3)].drain_open[0] = 1'b1;
      stop_generators();
      settle(1000);

      // The waiting local heads below must not raise flags, so the threshold goes back up
      for (int n = 0; n < STOPS; n++) send_config(n, PORT_NORTH, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO);
      settle(300);
      first_turns_north(16);
      first_turns_north(17);
    endtask

    // ---------------------------------------------------------------- reset_partner
    // Credits at pin p in cycles [from, to] on channel v
    function int credits_between(int p, int v, int from, int to);
      int count = 0;
      for (int c = from; c <= to; c++)
        if (pin_credit_hist[p][c % HISTORY][v]) count++;
      return count;
    endfunction

    // Partner p resets alone for `length` cycles from the cycle after the call, so its ready is low for
    // length + 1 cycles at its register, and two more behind a neighbouring row's boundary stage. The
    // row must keep its own ready high, return no credit while it sees p's ready low, and then return,
    // one per cycle and channel, the entries that its bank for p does not hold.
    task partner_reset_check(int p, int length, int held0, int held1);
      int low;
      int quiet_from;
      int quiet_to;
      int held[2];
      held = '{held0, held1};
      partner[p].start_reset(length);
      low = cycle + 1;
      quiet_from = low + 2 * pin_stages(p) + 1;
      quiet_to = low + length + 2 * partner[p].stages + 2 * pin_stages(p) + 1;
      wait_until(quiet_to + INGRESS_ENTRIES + 4);
      for (int v = 0; v < 2; v++) begin
        int due = INGRESS_ENTRIES - 1 - held[v];
        if (credits_between(p, v, quiet_from, quiet_to) != 0)
          fail($sformatf("%s in: channel %0d credit while the row saw the partner's ready low (cycles %0d to %0d)",
                         pin_name(p), v, quiet_from, quiet_to));
        if (credits_between(p, v, quiet_to + 1, quiet_to + due) != due
            || credits_between(p, v, quiet_to + due + 1, quiet_to + due + 2) != 0)
          fail($sformatf("%s in: after the partner's reset, expected channel %0d credits in cycles %0d to %0d only",
                         pin_name(p), v, quiet_to + 1, quiet_to + due));
      end
      note($sformatf("%s reset alone, ready low in cycles %0d to %0d, %0d and %0d flits held in the row", pin_name(p),
                     low, low + length + 2 * partner[p].stages, held0, held1));
    endtask

    // Partner p streams through one stop to sink, which holds every credit, so the row holds p's
    // flits when p resets. Afterwards p sends again as its counters allow.
    task partner_reset_case(int p, int sink, int dest_x, int dest_y, int reverse, int back_x, int back_y);
      int held0;
      int held1;
      generate_to(p, 3, dest_x, dest_y, 1'b0);
      if (reverse >= 0) generate_to(reverse, 3, back_x, back_y, 1'b0);
      partner[sink].drain_open = '{1'b0, 1'b0};
      wait_cycles(80);
      held0 = partner[p].used[0];
      held1 = partner[p].used[1];
      if (held0 + held1 == 0) fail($sformatf("%s: the row holds none of the partner's flits before its reset",
                                             pin_name(p)));
      partner_reset_check(p, 20, held0, held1);
      wait_cycles(40);
      partner[sink].drain_open = '{1'b1, 1'b1};
      wait_cycles(60);
      stop_generators();
      settle(1000);
    endtask

    // A flit reaches the egress entry toward partner p in the very cycle in which the row first sees p's
    // ready low, while the row still holds credits for p. It must wait out p's reset.
    task egress_at_reset(int p, int source, int dest_x, int dest_y);
      int at = cycle + 6;
      send(source, 1'b0, new_data(source, dest_x, dest_y), at);
      wait_until(at + pin_stages(source) + 1 - pin_stages(p));
      partner_reset_check(p, 16, 0, 0);
      settle(300);
    endtask

    // A head at an input waits for an output whose partner is in reset, and the input's other channel must
    // pass as it does when that partner's ready is high. Every input first sends a flit on the other channel,
    // so that its round-robin prefers the held one. Cycle 0 is the first in which the partner's ready is low.
    typedef struct {
      int sink;
      int source;
      bit held;
      int held_x;
      int held_y;
      int free_x;
      int free_y;
    } pass_case_t;

    function pass_case_t pass_case(int sink, int source, bit held, int held_x, int held_y, int free_x, int free_y);
      pass_case_t item;
      item.sink = sink;
      item.source = source;
      item.held = held;
      item.held_x = held_x;
      item.held_y = held_y;
      item.free_x = free_x;
      item.free_y = free_y;
      return item;
    endfunction

    task pass_beside_reset(pass_case_t passing[$], int length);
      int start;
      int due[$];
      int exit_pin[$];
      foreach (passing[k])
        send(passing[k].source, !passing[k].held,
             new_data(passing[k].source, passing[k].free_x, passing[k].free_y));
      settle(200);

      start = cycle + 1;
      foreach (passing[k]) begin
        int source = passing[k].source;
        flit_t flit = new_data(source, passing[k].free_x, passing[k].free_y);
        outcome_t outcome = board.model.predict(source, flit, 1'b0);
        partner[passing[k].sink].start_reset(length);
        send(source, passing[k].held, new_data(source, passing[k].held_x, passing[k].held_y), start + 8);
        send(source, !passing[k].held, flit, start + 9, 1'b1);
        due.push_back(start + 9 + outcome.latency);
        exit_pin.push_back(outcome.exit_pin);
      end
      wait_until(start + 40);
      foreach (passing[k]) begin
        bit arrived = 1'b0;
        foreach (partner[exit_pin[k]].arrival_log[j])
          if (partner[exit_pin[k]].arrival_log[j] == due[k]) arrived = 1'b1;
        if (!arrived)
          fail($sformatf("channel %0d flit from %s not at %s in cycle %0d, beside a head for %s in its partner's reset",
                         !passing[k].held, pin_name(passing[k].source), pin_name(exit_pin[k]), due[k],
                         pin_name(passing[k].sink)));
      end
      settle(length + 300);
    endtask

    // Two inputs of a stop stream channel 0 into one output, whose round-robin then grants them in turn, and
    // the output's partner resets in mid-stream. In the first cycle in which the stop sees the partner's ready
    // low, a head for the output can still be chosen if the output would have sent in that cycle, and its grant
    // is withdrawn. That grant must not move the output's pointer, so the flit after the one already waiting in
    // the egress entry comes from the other input, and the two inputs alternate at the pin across the reset.
    // The partners reset one cycle apart, stop by stop at the north, south and local outputs and round by round
    // at the row ends, so that this cycle meets every phase of the link's credit loop.
    task turns_across_reset(int output_ports[$], int offset);
      int sink[$];
      int first[$];
      int second[$];
      int low[$];
      int from;
      int to;
      foreach (output_ports[j])
        for (int n = 0; n < STOPS; n++)
          case (output_ports[j])
            PORT_NORTH: begin
              sink.push_back(north_pin(n));
              first.push_back(south_pin(n));
              second.push_back(local_pin(n));
              generate_to(south_pin(n), 1, n, ROW_Y - 1, 1'b0);
              generate_to(local_pin(n), 1, n, ROW_Y - 1, 1'b0);
            end
            PORT_SOUTH: begin
              sink.push_back(south_pin(n));
              first.push_back(north_pin(n));
              second.push_back(local_pin(n));
              generate_to(north_pin(n), 1, n, ROW_Y + 1, 1'b0);
              generate_to(local_pin(n), 1, n, ROW_Y + 1, 1'b0);
            end
            PORT_LOCAL: begin
              sink.push_back(local_pin(n));
              first.push_back(north_pin(n));
              second.push_back(south_pin(n));
              generate_to(north_pin(n), 1, n, ROW_Y, 1'b0);
              generate_to(south_pin(n), 1, n, ROW_Y, 1'b0);
            end
            PORT_EAST:
              if (n == STOPS - 1) begin
                sink.push_back(PIN_EAST);
                first.push_back(north_pin(n));
                second.push_back(local_pin(n));
                generate_to(north_pin(n), 1, n, ROW_Y, 1'b0);
                generate_to(local_pin(n), 1, n, ROW_Y, 1'b0);
              end
            default:
              if (n == 0) begin
                sink.push_back(PIN_WEST);
                first.push_back(south_pin(n));
                second.push_back(local_pin(n));
                generate_to(south_pin(n), 1, n, ROW_Y, 1'b0);
                generate_to(local_pin(n), 1, n, ROW_Y, 1'b0);
              end
          endcase
      wait_cycles(40);
      from = cycle;

      foreach (sink[k]) begin
        wait_until(from + 30 + offset + k);
        partner[sink[k]].start_reset(20);
        low.push_back(cycle + 1);
      end
      wait_until(from + 30 + offset + sink.size() + 80);
      to = cycle;
      stop_generators();

      // Sources at each output pin, before and after the reset
      foreach (sink[k]) begin
        int last = -1;
        int earlier = 0;
        int later = 0;
        bit repeated = 1'b0;
        foreach (partner[sink[k]].arrival_log[j]) begin
          int at = partner[sink[k]].arrival_log[j];
          int source = partner[sink[k]].arrival_source_log[j];
          if (at < from || at >= to) continue;
          if (source == last && !repeated) begin
            fail($sformatf("%s out: two flits in a row from %s (cycle %0d), expected %s, partner's ready low from %0d",
                           pin_name(sink[k]), pin_name(source), at, pin_name(source == first[k] ? second[k] : first[k]),
                           low[k]));
            repeated = 1'b1;
          end
          last = source;
          if (at < low[k]) earlier++;
          else later++;
        end
        if (earlier < 4 || later < 4)
          fail($sformatf("%s out: %0d flits before and %0d after its partner's reset from cycle %0d, expected 4 each",
                         pin_name(sink[k]), earlier, later, low[k]));
      end
      settle(1000);
    endtask

    task test_reset_partner();
      pass_case_t passing[$];
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // One flit through the west bank, then the west partner resets 1 to 4 cycles later
      for (int k = 0; k < 4; k++) begin
        int at = cycle + 4;
        send(PIN_WEST, 1'b0, new_data(PIN_WEST, 3, ROW_Y), at);
        wait_until(at + k);
        partner_reset_check(PIN_WEST, 16, 0, 0);
        settle(300);
      end

      // Channel 1 blocked behind the east row end while the west partner resets: channel 0 must
      // then get its free entry back at once and stream past the blocked channel
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      partner[PIN_EAST].drain_open[1] = 1'b0;
      generate_to(PIN_WEST, 2, STOPS - 1, ROW_Y, 1'b0);
      wait_cycles(200);
      stop_generators();
      wait_cycles(10);
      begin
        int held1 = partner[PIN_WEST].used[1];
        int from;
        partner_reset_check(PIN_WEST, 16, 0, held1);
        generate_to(PIN_WEST, 1, 3, ROW_Y, 1'b0);
        wait_cycles(100);
        from = cycle;
        wait_cycles(1000);
        // One channel 0 entry is left in the west bank, so the west link passes one flit per round trip
        check_gaps(local_pin(3), from, cycle, 5, 1'b1, 195, "channel 0 past a blocked channel 1");
      end
      stop_generators();
      partner[PIN_EAST].drain_open[1] = 1'b1;
      settle(2000);

      // Each kind of partner reset while the row holds its flits
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      egress_at_reset(local_pin(4), north_pin(4), 4, ROW_Y);
      egress_at_reset(north_pin(6), south_pin(6), 6, ROW_Y - 1);
      partner_reset_case(north_pin(2), south_pin(2), 2, ROW_Y + 1, south_pin(2), 2, ROW_Y - 1);
      partner_reset_case(south_pin(5), north_pin(5), 5, ROW_Y - 1, north_pin(5), 5, ROW_Y + 1);
      partner_reset_case(PIN_WEST, local_pin(0), 0, ROW_Y, -1, 0, 0);
      partner_reset_case(PIN_EAST, local_pin(7), 7, ROW_Y, -1, 0, 0);
      partner_reset_case(local_pin(6), local_pin(7), 7, ROW_Y, local_pin(7), 6, ROW_Y);

      // Heads for a partner in reset at local, west, south, north and east inputs, then at the row ends
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      passing.push_back(pass_case(north_pin(2), local_pin(2), 1'b0, 2, 0, 3, ROW_Y));
      passing.push_back(pass_case(north_pin(1), local_pin(0), 1'b0, 1, 1, 1, ROW_Y));
      passing.push_back(pass_case(local_pin(4), south_pin(4), 1'b0, 4, ROW_Y, 4, 1));
      passing.push_back(pass_case(south_pin(5), north_pin(5), 1'b1, 5, 6, 5, ROW_Y));
      passing.push_back(pass_case(south_pin(6), local_pin(7), 1'b1, 6, 5, 6, ROW_Y));
      pass_beside_reset(passing, 100);
      configure_row(END_X, RESET_THRESHOLD, RESET_RATIO);
      passing.delete();
      passing.push_back(pass_case(PIN_WEST, local_pin(0), 1'b0, 0, ROW_Y, 1, ROW_Y + 1));
      passing.push_back(pass_case(PIN_EAST, north_pin(7), 1'b1, 7, ROW_Y, 6, ROW_Y));
      pass_beside_reset(passing, 100);

      // Output turns across a partner's reset: the row ends over five rounds, then every north, south and
      // local output
      for (int offset = 0; offset < 5; offset++) turns_across_reset('{PORT_EAST, PORT_WEST}, offset);
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      turns_across_reset('{PORT_NORTH}, 0);
      turns_across_reset('{PORT_SOUTH}, 0);
      turns_across_reset('{PORT_LOCAL}, 0);
    endtask

    // ---------------------------------------------------------------- config
    task test_config();
      int t;

      // Every stop configured a different way, before any data, and packets that leave the row
      send(PIN_EAST, 1'b0, new_config(7, 0, 0, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(local_pin(0), 1'b0, new_config(1, PORT_EAST, 1, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(PIN_WEST, 1'b1, new_config(2, 0, 2, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(local_pin(6), 1'b1, new_config(3, PORT_WEST, 3, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(north_pin(4), 1'b0, new_config(0, 0, 4, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(south_pin(5), 1'b1, new_config(0, 0, 5, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(local_pin(6), 1'b0, new_config(0, PORT_SOUTH, 6, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(PIN_WEST, 1'b0, new_config(7, 0, 7, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(local_pin(4), 1'b0, new_config(1, PORT_NORTH, 1, 1, 1, 1));
      send(local_pin(2), 1'b1, new_config(2, PORT_SOUTH, 2, 2, 2, 2));
      send(north_pin(3), 1'b0, new_config(3, 0, 3, 3, 3, 3));
      send(local_pin(6), 1'b0, new_config(3, PORT_EAST, 4, 4, 4, 4));
      send(south_pin(1), 1'b0, new_config(1, 0, 5, 5, 5, 5));
      send(local_pin(1), 1'b1, new_config(2, PORT_WEST, 6, 6, 6, 6));
      settle(300);
      for (int v = 0; v < 2; v++) begin
        int s[$];
        int x[$];
        int y[$];
        for (int n = 0; n < STOPS - 1; n++) begin
          s.push_back(local_pin(n));
          x.push_back(n + 1);
          y.push_back(ROW_Y);
        end
        latency_group(s, x, y, v[0]);
        s.delete();
        x.delete();
        y.delete();
        for (int n = 0; n < STOPS; n++) begin
          s.push_back(north_pin(n));
          x.push_back(n);
          y.push_back(ROW_Y);
        end
        latency_group(s, x, y, v[0]);
      end

      config_sweep();
      for (int kind = 0; kind < 3; kind++) full_banks(kind);
      successor_sweep();
      successor_sweep(1'b1);
      for (int round = 0; round < 3; round++) stored_reroute(round);
      configuration_behind_data();

      // A data flit one cycle behind a configuration packet on its channel follows the new coordinates
      t = cycle + 5;
      send(PIN_WEST, 1'b0, new_config(3, 0, 3, 5, RESET_THRESHOLD, RESET_RATIO), t);
      send(PIN_WEST, 1'b0, new_data(PIN_WEST, 3, 4), t + 1);
      send(local_pin(4), 1'b1, new_config(0, 0, 4, 1, RESET_THRESHOLD, RESET_RATIO), t);
      send(local_pin(4), 1'b1, new_data(local_pin(4), 4, 2), t + 1);
      settle(200);
      check_sends(PIN_WEST, t, 2, "configuration then data");
      check_sends(local_pin(4), t, 2, "configuration then data");
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // A data flit written in the same cycle as a configuration write is routed again in the next
      // cycle, in which no flit leaves any bank of that stop
      t = cycle + 5;
      send(local_pin(3), 1'b0, new_config(0, 0, 3, 1, RESET_THRESHOLD, RESET_RATIO), t);
      send(north_pin(3), 1'b0, new_data(north_pin(3), 3, 2), t);
      send(south_pin(3), 1'b1, new_data(south_pin(3), 4, ROW_Y), t);
      settle(200);
      expect_arrival_at(south_pin(3), t + 5, "data written with a configuration write");
      expect_arrival_at(local_pin(4), t + 6, "data waiting out the cycle after a configuration write");
      expect_credit_at(local_pin(3), t + 2, "configuration packet");
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);

      // Two packets for stop 4 at the heads of two banks at once: the north one goes first, the
      // local one waits while its input sends its other channel, and is written last
      t = cycle + 5;
      send(north_pin(4), 1'b0, new_config(0, 0, 4, 0, RESET_THRESHOLD, RESET_RATIO), t);
      send(north_pin(4), 1'b0, new_config(0, 0, 4, 6, RESET_THRESHOLD, RESET_RATIO), t + 1);
      send(local_pin(4), 1'b0, new_config(0, 0, 4, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 2);
      send(local_pin(4), 1'b1, new_data(local_pin(4), 5, ROW_Y), t + 3);
      settle(200);
      expect_credit_at(north_pin(4), t + 4, "first configuration packet");
      expect_credit_at(north_pin(4), t + 6, "second configuration packet");
      expect_credit_at(local_pin(4), t + 5, "data beside a waiting configuration packet");
      expect_credit_at(local_pin(4), t + 7, "configuration packet that lost to the north port");
      expect_arrival_at(local_pin(5), t + 7, "data beside a waiting configuration packet");
      single(north_pin(4), 4, ROW_Y, 1'b0);

      // Packets from both row ends meet at stop 3: east goes before west, so west's values stay
      t = cycle + 6;
      send(PIN_EAST, 1'b0, new_config(4, 0, 3, 0, RESET_THRESHOLD, RESET_RATIO), t);
      send(PIN_WEST, 1'b1, new_config(3, 0, 3, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 2);
      settle(200);
      single(north_pin(3), 3, ROW_Y, 1'b1);

      // Both channel heads of one input able to leave in one cycle
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      input_turn(1'b1);
      input_turn(1'b0);

      // Threshold and ratio written from the row ends, seen in the throttle of the other stops
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      send(PIN_WEST, 1'b0, new_config(5, 0, 5, ROW_Y, 9, 8));
      send(PIN_EAST, 1'b1, new_config(5, 0, 2, ROW_Y, RESET_THRESHOLD, 13));
      settle(200);
      begin
        int a;
        int c0;
        start_streams(1 << 5);
        wait_cycles(40);
        a = cycle + 4;
        c0 = starve_south(5, a) + 9 - 1;
        wait_until(c0 + 4 + 16 * 3 + 2);
        check_sends(local_pin(5), a, INGRESS_ENTRIES + 1, "starving flits");
        for (int n = 0; n < STOPS; n++)
          if (n != 5) void'(check_hold(n, c0, n == 2 ? 13 : RESET_RATIO, 3));
        partner[south_pin(5)].drain_open[0] = 1'b1;
        stop_generators();
        settle(1000);
      end
    endtask

    // ---------------------------------------------------------------- sweeps over every stop
    // Bursts of four back-to-back flits through one turn at every stop at once. Each pattern keeps
    // the turns of neighbouring stops on different outputs, so every flit has its exact latency.
    task burst_pattern(int kind, int dest_offset, int dest_y, int first, int step);
      int at = cycle + 6;
      for (int n = first; n < STOPS; n += step) begin
        int pin = kind * STOPS + n;
        int dest = n + dest_offset;
        if (dest < 0 || dest >= STOPS) continue;
        for (int k = 0; k < 4; k++) send(pin, k[0], new_data(pin, dest, dest_y), at + k, 1'b1);
      end
      settle(300);
    endtask

    task turn_sweep();
      // Turns within one stop: north, south and local to each other
      burst_pattern(0, 0, ROW_Y + 1, 0, 1);
      burst_pattern(1, 0, ROW_Y - 1, 0, 1);
      burst_pattern(0, 0, ROW_Y, 0, 1);
      burst_pattern(1, 0, ROW_Y, 0, 1);
      burst_pattern(2, 0, ROW_Y - 1, 0, 1);
      burst_pattern(2, 0, ROW_Y + 1, 0, 1);
      // Into and out of the abutted links
      burst_pattern(0, 1, ROW_Y + 1, 0, 1);
      burst_pattern(1, -1, ROW_Y - 1, 0, 1);
      burst_pattern(0, -1, ROW_Y, 0, 1);
      burst_pattern(1, 1, ROW_Y, 0, 1);
      burst_pattern(2, 1, ROW_Y - 1, 0, 1);
      burst_pattern(2, -1, ROW_Y + 1, 0, 1);
      // Straight through a stop, east and west
      for (int k = 0; k < 3; k++) begin
        burst_pattern(2, 2, ROW_Y, k, 3);
        burst_pattern(2, -2, ROW_Y, k, 3);
      end
    endtask

    // Both channels offered to one output of every stop at once, from two inputs, so that both egress
    // entries can send in most cycles. Where the link passes a flit per cycle they must take turns;
    // on a north or south link, where credits decide which entry can send, the two channels share it.
    task channel_turns(int output_port);
      int from;
      int first = output_port == PORT_WEST ? 1 : 0;
      int last = output_port == PORT_EAST ? STOPS - 2 : STOPS - 1;
      for (int n = first; n <= last; n++)
        case (output_port)
          PORT_NORTH: begin
            generate_to(local_pin(n), 1, n, ROW_Y - 1, 1'b0);
            generate_to(south_pin(n), 2, n, ROW_Y - 1, 1'b0);
          end
          PORT_SOUTH: begin
            generate_to(local_pin(n), 1, n, ROW_Y + 1, 1'b0);
            generate_to(north_pin(n), 2, n, ROW_Y + 1, 1'b0);
          end
          PORT_LOCAL: begin
            generate_to(north_pin(n), 1, n, ROW_Y, 1'b0);
            generate_to(south_pin(n), 2, n, ROW_Y, 1'b0);
          end
          default: begin
            int dest = output_port == PORT_EAST ? n + 1 : n - 1;
            generate_to(north_pin(n), 1, dest, ROW_Y, 1'b0);
            generate_to(south_pin(n), 2, dest, ROW_Y, 1'b0);
          end
        endcase
      wait_cycles(60);
      from = cycle;
      for (int n = first; n <= last; n++)
        if (output_port == PORT_NORTH || output_port == PORT_SOUTH || output_port == PORT_LOCAL) begin
          int p = (output_port == PORT_LOCAL ? 2 : output_port) * STOPS + n;
          partner[p].egress_full = 1'b1;
          partner[p].egress_last_known = 1'b0;
        end
      wait_cycles(140);
      for (int p = 0; p < PINS; p++) partner[p].egress_full = 1'b0;
      for (int n = first; n <= last; n++)
        case (output_port)
          PORT_NORTH: check_share(north_pin(n), from, cycle);
          PORT_SOUTH: check_share(south_pin(n), from, cycle);
          PORT_LOCAL: check_turns(local_pin(n), from, cycle);
          PORT_EAST:  check_turns(local_pin(n + 1), from, cycle);
          default:    check_turns(local_pin(n - 1), from, cycle);
        endcase
      stop_generators();
      settle(1000);
    endtask

    // One channel held at one output of every stop at once, while the source offers both: the held
    // channel takes its reserved and every shared entry, and the other keeps passing on its own
    task blocked_output(int output_port, bit held);
      int first = output_port == PORT_WEST ? 1 : 0;
      int last = output_port == PORT_EAST ? STOPS - 2 : STOPS - 1;
      int sink[STOPS];
      for (int n = first; n <= last; n++)
        case (output_port)
          PORT_NORTH: begin
            generate_to(south_pin(n), 3, n, ROW_Y - 1, 1'b0);
            sink[n] = north_pin(n);
          end
          PORT_SOUTH: begin
            generate_to(north_pin(n), 3, n, ROW_Y + 1, 1'b0);
            sink[n] = south_pin(n);
          end
          PORT_LOCAL: begin
            generate_to(north_pin(n), 3, n, ROW_Y, 1'b0);
            sink[n] = local_pin(n);
          end
          PORT_EAST: begin
            generate_to(north_pin(n), 3, n + 1, ROW_Y, 1'b0);
            sink[n] = local_pin(n + 1);
          end
          default: begin
            generate_to(south_pin(n), 3, n - 1, ROW_Y, 1'b0);
            sink[n] = local_pin(n - 1);
          end
        endcase
      for (int n = first; n <= last; n++) partner[sink[n]].drain_open[held] = 1'b0;
      wait_cycles(150);
      for (int n = first; n <= last; n++) begin
        int passed = 0;
        foreach (partner[sink[n]].arrival_log[k])
          if (partner[sink[n]].arrival_log[k] > cycle - 100 && partner[sink[n]].arrival_vc_log[k] != held) passed++;
        if (passed < 10)
          fail($sformatf("%s out: channel %0d passed %0d flits in 100 cycles while channel %0d was held",
                         pin_name(sink[n]), !held, passed, held));
      end
      stop_generators();
      for (int n = first; n <= last; n++) partner[sink[n]].drain_open[held] = 1'b1;
      settle(1000);
    endtask

    // Both egress entries of an abutted output wait on a full bank beyond it, behind the next stop's held
    // local output. One channel fills the path first and last_vc follows, so last_vc sends last before the
    // stall. The sink then drains the first channel alone, the first credit back gives both entries room,
    // and the turn must go to the channel after last_vc. The north input feeds channel 0 and the south
    // input channel 1, so the input that returns a credit first shows which entry went.
    task turn_after_stall(bit east, bit last_vc);
      int first = east ? 0 : 1;
      int last = east ? STOPS - 2 : STOPS - 1;
      int source[2];
      int sink;
      int released;
      for (int n = first; n <= last; n++) begin
        sink = local_pin(east ? n + 1 : n - 1);
        source[0] = north_pin(n);
        source[1] = south_pin(n);
        partner[sink].drain_open = '{1'b0, 1'b0};
        for (int k = 0; k < 2 * INGRESS_ENTRIES + 2; k++)
          send(source[!last_vc], !last_vc, new_data(source[!last_vc], pin_stop(sink), ROW_Y), cycle + 4);
      end
      wait_cycles(60);
      for (int n = first; n <= last; n++) begin
        sink = local_pin(east ? n + 1 : n - 1);
        source[0] = north_pin(n);
        source[1] = south_pin(n);
        for (int k = 0; k < INGRESS_ENTRIES + 1; k++)
          send(source[last_vc], last_vc, new_data(source[last_vc], pin_stop(sink), ROW_Y), cycle + 4);
      end
      wait_cycles(40);
      released = cycle + 1;
      for (int n = first; n <= last; n++) partner[local_pin(east ? n + 1 : n - 1)].drain_open[!last_vc] = 1'b1;
      wait_cycles(30);
      for (int n = first; n <= last; n++) begin
        int credit_at[2];
        source[0] = north_pin(n);
        source[1] = south_pin(n);
        for (int v = 0; v < 2; v++) begin
          credit_at[v] = -1;
          for (int c = released; c < cycle && credit_at[v] < 0; c++)
            if (pin_credit_hist[source[v]][c % HISTORY] != 2'b00) credit_at[v] = c;
        end
        if (credit_at[!last_vc] < 0 || (credit_at[last_vc] >= 0 && credit_at[last_vc] < credit_at[!last_vc]))
          fail($sformatf("%s output of stop %0d: channel %0d sent last and went first again (%s credit %0d, %s credit %0d)",
                         east ? "east" : "west", n, last_vc, pin_name(source[0]), credit_at[0], pin_name(source[1]),
                         credit_at[1]));
      end
      for (int n = first; n <= last; n++) partner[local_pin(east ? n + 1 : n - 1)].drain_open = '{1'b1, 1'b1};
      settle(1000);
    endtask

    function void check_share(int p, int from, int to);
      int count[2] = '{0, 0};
      foreach (partner[p].arrival_log[k])
        if (partner[p].arrival_log[k] >= from && partner[p].arrival_log[k] < to) count[partner[p].arrival_vc_log[k]]++;
      if (count[0] - count[1] > 1 || count[1] - count[0] > 1)
        fail($sformatf("%s out: channels passed %0d and %0d flits in %0d cycles with both entries offered",
                       pin_name(p), count[0], count[1], to - from));
    endfunction

    // A U-turn at every input of every stop: north, south and local of all stops in one cycle, then
    // the west and east inputs, turned back by moving the receiving stops' columns one step
    task discard_sweep();
      int t = cycle + 6;
      for (int n = 0; n < STOPS; n++) begin
        send(north_pin(n), n[0], new_data(north_pin(n), n, ROW_Y - 2), t, 1'b1);
        send(south_pin(n), !n[0], new_data(south_pin(n), n, ROW_Y + 2), t, 1'b1);
        send(local_pin(n), n[0], new_data(local_pin(n), n, ROW_Y), t + 1, 1'b1);
      end
      settle(200);
      for (int side = 0; side < 2; side++)
        for (int parity = 0; parity < 2; parity++) begin
          int xs[STOPS] = NATURAL_X;
          int dest[STOPS];
          int source;
          for (int n = 0; n < STOPS; n++) begin
            dest[n] = -1;
            if (n % 2 != parity || (side == 0 && n == 0) || (side == 1 && n == STOPS - 1)) continue;
            dest[n] = n;
            if (side == 0 && n == STOPS - 1) begin
              // No column lies east of 7, so the stop before moves west instead
              xs[n - 1] = n - 2;
              dest[n] = n - 1;
            end else if (side == 1 && n == 0) begin
              xs[n + 1] = n + 2;
              dest[n] = n + 1;
            end else xs[n] = side == 0 ? n + 1 : n - 1;
          end
          configure_row(xs, RESET_THRESHOLD, RESET_RATIO);
          t = cycle + 6;
          for (int n = 0; n < STOPS; n++)
            if (dest[n] >= 0) begin
              source = local_pin(side == 0 ? n - 1 : n + 1);
              send(source, n[1], new_data(source, dest[n], ROW_Y), t, 1'b1);
            end
          settle(200);
        end
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
    endtask

    // Configuration arriving at every stop by each of its ports. The local agents first write a wrong
    // row, so a write that did not happen shows in the routes checked afterwards.
    task wrong_rows();
      for (int n = 0; n < STOPS; n++)
        send(local_pin(n), 1'b0, new_config(0, 0, n, ROW_Y + 2, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
    endtask

    task check_routes();
      int s[$];
      int x[$];
      int y[$];
      for (int n = 0; n < STOPS; n++) begin
        s.push_back(north_pin(n));
        x.push_back(n);
        y.push_back(ROW_Y);
      end
      latency_group(s, x, y, 1'b0);
    endtask

    task config_sweep();
      // From the neighbouring rows, consumed at once
      wrong_rows();
      for (int n = 0; n < STOPS; n++)
        send(north_pin(n), n[0], new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
      check_routes();
      wrong_rows();
      for (int n = 0; n < STOPS; n++)
        send(south_pin(n), !n[0], new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
      check_routes();
      // From the row ends, one per stop, passing the stops before it
      wrong_rows();
      for (int n = 0; n < STOPS; n++)
        send(PIN_WEST, n[0], new_config(n, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
      check_routes();
      wrong_rows();
      for (int n = 0; n < STOPS; n++)
        send(PIN_EAST, n[0], new_config(STOPS - 1 - n, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
      check_routes();
      // From the neighbouring stops' local agents, by start direction
      wrong_rows();
      for (int n = 0; n < STOPS; n++)
        if (n > 0) send(local_pin(n - 1), 1'b1, new_config(1, PORT_EAST, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      send(local_pin(1), 1'b1, new_config(1, PORT_WEST, 0, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      settle(300);
      check_routes();
      // Straight through every stop to the neighbouring rows, with the hop count one less
      for (int n = 0; n < STOPS; n++) begin
        send(north_pin(n), 1'b0, new_config(1, 0, 1, 1, 1, 1), 0, 1'b1);
        send(south_pin(n), 1'b1, new_config(2, 0, 2, 2, 2, 2), 0, 1'b1);
        send(local_pin(n), n[0], new_config(1, n[0] ? PORT_NORTH : PORT_SOUTH, 3, 3, 3, 3), 0, 1'b1);
      end
      settle(300);
    endtask

    // Every sink holds its credits while one kind of input of every stop offers flits for all other
    // outputs, so the banks fill with mixed routes in every entry. A configuration write at each stop
    // then recomputes every stored route, and the sinks let go: each flit must still leave as routed,
    // its successors becoming heads one after the other.
    task full_banks(int kind);
      int config_kind = kind == 0 ? 1 : 0;
      for (int n = 0; n < STOPS; n++) begin
        int p = kind * STOPS + n;
        partner[north_pin(n)].drain_open = '{1'b0, 1'b0};
        partner[south_pin(n)].drain_open = '{1'b0, 1'b0};
        partner[local_pin(n)].drain_open = '{1'b0, 1'b0};
        gen_mode[p] = 1;
        for (int v = 0; v < 2; v++) begin
          gen_target[p][v].delete();
          if (kind != 0) gen_target[p][v].push_back(n * 8 + ROW_Y - 1);
          if (kind != 1) gen_target[p][v].push_back(n * 8 + ROW_Y + 1);
          if (kind != 2) gen_target[p][v].push_back(n * 8 + ROW_Y);
          if (n < STOPS - 1) gen_target[p][v].push_back((n + 1) * 8 + ROW_Y);
          if (n > 0) gen_target[p][v].push_back((n - 1) * 8 + ROW_Y);
        end
      end
      wait_cycles(120);
      stop_generators();
      for (int n = 0; n < STOPS; n++) begin
        int p = config_kind * STOPS + n;
        send(p, 1'b0, new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO));
      end
      wait_cycles(30);
      for (int p = 0; p < 3 * STOPS; p++) partner[p].drain_open = '{1'b1, 1'b1};
      settle(2000);
    endtask

    // Two back-to-back flits of one channel behind a configuration write at their stop: the first waits
    // out the cycle after the write, and the second leaves as the head right after it, one cycle late
    // each. Every stop at once, for the north and south inputs (written from the local port) and the
    // local input (written from the north port), toward every other output, on both channels.
    // With lead set, one more flit of the channel goes a cycle ahead of the pair and leaves before the
    // stall, so the second of the pair takes the place that the lead flit left, and it must still become
    // the head in the cycle after the first leaves.
    task successor_sweep(bit lead = 1'b0);
      for (int kind = 0; kind < 3; kind++)
        for (int route = 0; route < 8; route++) begin
          int t = cycle + 6;
          for (int n = 0; n < STOPS; n++) begin
            int source = kind * STOPS + n;
            int dest_x = n;
            int dest_y = ROW_Y;
            int start = kind == 2 ? t + 2 : t;
            bit vc = route / 4 == 1;
            case (route % 4)
              0: dest_y = kind == 0 ? ROW_Y + 1 : ROW_Y - 1;
              1: dest_y = kind == 2 ? ROW_Y + 1 : ROW_Y;
              2: dest_x = n + 1;
              default: dest_x = n - 1;
            endcase
            if (dest_x < 0 || dest_x >= STOPS) continue;
            send(kind == 2 ? north_pin(n) : local_pin(n), 1'b1,
                 new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t);
            if (lead) send(source, vc, new_data(source, dest_x, dest_y), start - 1, 1'b1);
            for (int k = 0; k < 2; k++)
              send(source, vc, new_data(source, dest_x, dest_y), start + k, 1'b1, 1);
          end
          settle(300);
        end
    endtask

    // Routes of stored data computed again after a configuration write. Every stop starts at row 7, so its
    // south and local banks send north and its north bank sends to the local port, and both outputs are
    // held full: each partner holds four channel 0 flits and one channel 1 flit, and each egress entry one
    // more. Packets from the far row end then move every stop to row 3, and five flits fill each of those
    // banks while the packets are on their way. At the write every stored route changes: the north bank's
    // flits turn south, and in the other two banks the flit in each place is given north, local or south
    // by round, so over three rounds every place takes each route, U-turns included.
    task stored_reroute(int round);
      int rows[3] = '{1, ROW_Y, 5};
      int t;
      for (int n = 0; n < STOPS; n++) send(local_pin(n), 1'b0, new_config(0, 0, n, 7, RESET_THRESHOLD, RESET_RATIO));
      settle(300);

      // Both outputs held
      t = cycle + 4;
      for (int n = 0; n < STOPS; n++) begin
        partner[north_pin(n)].drain_open = '{1'b0, 1'b0};
        partner[local_pin(n)].drain_open = '{1'b0, 1'b0};
        for (int k = 0; k < INGRESS_ENTRIES + 2; k++) begin
          bit vc = k >= INGRESS_ENTRIES;
          int at = vc ? t + 12 + k : t + k;
          send(local_pin(n), vc, new_data(local_pin(n), n, 1), at);
          send(north_pin(n), vc, new_data(north_pin(n), n, 7), at);
        end
      end
      wait_until(t + 40);
      for (int n = 0; n < STOPS; n++)
        for (int side = 0; side < 2; side++) begin
          int p = side == 0 ? north_pin(n) : local_pin(n);
          if (partner[p].bank[0].size() != INGRESS_ENTRIES - 1 || partner[p].bank[1].size() != 1)
            fail($sformatf("%s: held output has %0d and %0d flits in its partner, expected %0d and 1", pin_name(p),
                           partner[p].bank[0].size(), partner[p].bank[1].size(), INGRESS_ENTRIES - 1));
        end

      // The nearest stops' packets go first, four from each row end, one per cycle. The flits follow
      // them and are all written before the nearest packet arrives, ten cycles after it was sent.
      t = cycle + 4;
      for (int k = 0; k < STOPS / 2; k++) begin
        int west_stop = STOPS / 2 - 1 - k;
        int east_stop = STOPS / 2 + k;
        send(PIN_EAST, 1'b0, new_config(STOPS - 1 - west_stop, 0, west_stop, ROW_Y, RESET_THRESHOLD, RESET_RATIO),
             t + k);
        send(PIN_WEST, 1'b0, new_config(east_stop, 0, east_stop, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + k);
      end
      for (int n = 0; n < STOPS; n++)
        for (int e = 0; e < INGRESS_ENTRIES; e++) begin
          int row = rows[(e + round) % 3];
          send(south_pin(n), e[0], new_data(south_pin(n), n, row), t + STOPS / 2 + e);
          send(local_pin(n), e[0], new_data(local_pin(n), n, row), t + STOPS / 2 + e);
          send(north_pin(n), e[0], new_data(north_pin(n), n, 7), t + STOPS / 2 + e);
        end
      wait_until(t + 40);
      check_sends(PIN_EAST, t, STOPS / 2, "packets moving the stops to row 3");
      check_sends(PIN_WEST, t, STOPS / 2, "packets moving the stops to row 3");
      for (int n = 0; n < STOPS; n++) begin
        check_sends(south_pin(n), t + STOPS / 2, INGRESS_ENTRIES, "flits stored before the write");
        check_sends(local_pin(n), t + STOPS / 2, INGRESS_ENTRIES, "flits stored before the write");
        check_sends(north_pin(n), t + STOPS / 2, INGRESS_ENTRIES, "flits stored before the write");
      end
      for (int n = 0; n < STOPS; n++) begin
        partner[north_pin(n)].drain_open = '{1'b1, 1'b1};
        partner[local_pin(n)].drain_open = '{1'b1, 1'b1};
      end
      settle(500);
    endtask

    // Configuration packets that wait in the last free entry of a bank. Every stop's local output is held
    // with channel 0, and four channel 0 flits for it wait in the west and the east bank of every stop. A
    // channel 1 packet for the stop then takes the fifth entry of each of those banks, in the same cycle as
    // one at the north bank or one cycle later. The port order consumes the north packet first, and the
    // others wait two cycles or more and must keep their stored decision.
    task configuration_behind_data();
      int t = cycle + 4;
      for (int n = 0; n < STOPS; n++) begin
        partner[local_pin(n)].drain_open = '{1'b0, 1'b0};
        for (int k = 0; k < INGRESS_ENTRIES; k++) send(north_pin(n), 1'b0, new_data(north_pin(n), n, ROW_Y), t + k);
      end
      wait_until(t + 30);

      t = cycle + 4;
      for (int n = 0; n < STOPS; n++) begin
        int from_west = n == 0 ? PIN_WEST : local_pin(n - 1);
        int from_east = n == STOPS - 1 ? PIN_EAST : local_pin(n + 1);
        for (int k = 0; k < INGRESS_ENTRIES - 1; k++) begin
          send(from_west, 1'b0, new_data(from_west, n, ROW_Y), t + k);
          send(from_east, 1'b0, new_data(from_east, n, ROW_Y), t + k);
        end
      end
      wait_until(t + 40);

      // A local agent's packet is sent a cycle ahead of those at the north pins and the row ends, so that
      // they reach their banks together. Those for the east banks go first, since the port order takes
      // the east bank before the west one.
      t = cycle + 4;
      for (int n = 0; n < STOPS; n++) begin
        if (n > 0) send(local_pin(n), 1'b1, new_config(1, PORT_WEST, n - 1, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t);
        if (n < STOPS - 1)
          send(local_pin(n), 1'b1, new_config(1, PORT_EAST, n + 1, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 1);
        send(north_pin(n), 1'b0, new_config(0, 0, n, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 1);
      end
      send(PIN_WEST, 1'b1, new_config(0, 0, 0, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 1);
      send(PIN_EAST, 1'b1, new_config(0, 0, STOPS - 1, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t + 1);
      wait_until(t + 30);
      for (int n = 0; n < STOPS; n++) partner[local_pin(n)].drain_open = '{1'b1, 1'b1};
      settle(500);
    endtask

    // ---------------------------------------------------------------- input round-robin
    // The cycle after a configuration write lets no flit leave, so two heads of stop 3's local bank
    // meet in the next cycle. The channel after the one that left last goes first.
    task input_turn(bit last_vc);
      int t;
      send(local_pin(3), last_vc, new_data(local_pin(3), 2, ROW_Y));
      settle(200);
      t = cycle + 5;
      send(north_pin(3), 1'b0, new_config(0, 0, 3, ROW_Y, RESET_THRESHOLD, RESET_RATIO), t);
      send(local_pin(3), 1'b0, new_data(local_pin(3), 3, ROW_Y - 1), t + 2);
      send(local_pin(3), 1'b1, new_data(local_pin(3), 3, ROW_Y + 1), t + 3);
      settle(200);
      check_sends(local_pin(3), t + 2, 2, "heads meeting after a configuration write");
      expect_arrival_at(north_pin(3), last_vc ? t + 6 : t + 7, "channel 0 head after a configuration write");
      expect_arrival_at(south_pin(3), last_vc ? t + 7 : t + 6, "channel 1 head after a configuration write");
    endtask

    // ---------------------------------------------------------------- scan_clock
    task test_scan_clock();
      configure_row(NATURAL_X, RESET_THRESHOLD, RESET_RATIO);
      stop_paths(1'b0);
      for (int p = 0; p < PINS; p++) generate_random(p, 1'b1);
      wait_cycles(400);
      stop_generators();
      settle(2000);
    endtask

    // ---------------------------------------------------------------- random
    task test_random();
      configure_row(NATURAL_X, 40, 4);
      for (int p = 0; p < PINS; p++) begin
        generate_random(p, 1'b1);
        gen_gap[p] = $urandom_range(40);
      end
      for (int round = 0; round < 12; round++) begin
        for (int p = 0; p < PINS; p++) begin
          partner[p].drain_percent = $urandom_range(100, 40);
          partner[p].drain_open[0] = $urandom_range(9) != 0;
          partner[p].drain_open[1] = $urandom_range(9) != 0;
        end
        wait_cycles(250);
      end
      for (int p = 0; p < PINS; p++) begin
        partner[p].drain_percent = 100;
        partner[p].drain_open = '{1'b1, 1'b1};
      end
    endtask



    function new(string name);
      test_name = name;
      rst_drive = 1'b0;
      rst_pin = 1'b0;
      now_ns = 0.0;
      cycle = 0;
      errors = 0;
      row_in_reset = 1'b1;
      board = new();
      for (int p = 0; p < PINS; p++) begin
        partner[p] = new(p);
        gen_mode[p] = 0;
        gen_gap[p] = 0;
        gen_index[p] = '{0, 0};
        gen_exact[p] = 1'b0;
        pattern[p] = {$urandom, $urandom};
        base[p] = $urandom;
        ready_up[p] = -1;
        ready_reported[p] = 1'b0;
        starved_reported[p] = 1'b0;
        row_valid[p] = 1'b0;
        row_vc[p] = 1'b0;
        row_flit[p] = '0;
        row_credit[p] = 2'b00;
        row_ready[p] = 1'b0;
        in_valid[p] = 1'b0;
        in_vc[p] = 1'b0;
        in_flit[p] = '0;
        stray_at[p] = -1;
        stray_vc[p] = 1'b0;
        stray_flit[p] = '0;
        stray[p] = 1'b0;
        out_credit[p] = 2'b00;
        out_ready[p] = 1'b0;
      end
      // Local agents step first, so that a flit injected in the same cycle as a configuration
      // packet from the local port is predicted after it
      for (int k = 0; k < PINS; k++) pin_order[k] = (k + 2 * STOPS) % PINS;
      for (int n = 0; n < STOPS; n++) begin
        discards_seen[n] = 0;
        discards_pin[n] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int n = 0; n < STOPS; n++) local_credit_hist[n][h] = 1'b0;
        for (int p = 0; p < PINS; p++) pin_ready_hist[p][h] = 1'b0;
      end
      purge_cycle = 0;
      purge_at = 0;
      reload_check_at = -1;
      for (int p = 0; p < PINS; p++)
        for (int h = 0; h < HISTORY; h++) pin_credit_hist[p][h] = 2'b00;
      watchdog = 60000;
      monitor_on = 1'b0;
      exact_discards = 1'b0;
      idle_noise = name != "power_virus";
      gen_depth = 2;
      reset_fall = 0;
      reset_rise = 0;
      reset_acted = 1'b0;
      purged = 1'b0;
      shortfall_worst = 0.0;
      shortfall_link = "none";
      pass_through_worst = 0;
      throttle_worst = 0;
      class_least = 0.0;
      class_link = "none";
    endfunction

    task run();
      // Nothing is judged before the reset has reached every output
      wait_until(10);
      for (int p = 0; p < PINS; p++) partner[p].activate(cycle);
      monitor_on = 1'b1;
      wait_until(16);
      rst_drive = 1'b1;
      reset_rise = cycle + 1;
      wait_ready();
      settle(100);
      watchdog = test_name == "power_virus" ? 45000 : 12000;

      case (test_name)
        "power_virus":     test_power_virus();
        "latency":         test_latency();
        "throttle":        test_throttle();
        "starvation":      test_starvation();
        "blocked_channel": test_blocked_channel();
        "discard":         test_discard();
        "reset_row":       test_reset_row();
        "reset_partner":   test_reset_partner();
        "single":          test_single();
        "config":          test_config();
        "scan_clock":      test_scan_clock();
        "random":          test_random();
        default:           fail($sformatf("unknown test %s", test_name));
      endcase

      stop_generators();
      settle(3000);
      $display("test %s: %0d flits delivered, %0d lost in resets, %0d cycles", test_name, board.delivered,
               board.lost_in_reset, cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
      $finish;
    endtask
  endclass

endpackage
