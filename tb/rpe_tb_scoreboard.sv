module rpe_tb_scoreboard
  import rpe_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [263:0] tx_e_data,
  input  logic         tx_e_valid,
  input  logic         tx_e_cal_start,
  input  logic [23:0]  tx_e_oh,
  input  logic [263:0] tx_w_data,
  input  logic         tx_w_valid,
  input  logic         tx_w_cal_start,
  input  logic [23:0]  tx_w_oh,

  output logic [263:0] add_e_data,
  output logic [3:0]   add_e_position,
  output logic         add_e_valid,
  input  logic         add_e_ready,
  output logic [263:0] add_w_data,
  output logic [3:0]   add_w_position,
  output logic         add_w_valid,
  input  logic         add_w_ready,

  input  logic [263:0] drop_e_data,
  input  logic [3:0]   drop_e_mask,
  input  logic [3:0]   drop_e_position,
  input  logic         drop_e_valid,
  output logic         drop_e_ready,
  input  logic [263:0] drop_w_data,
  input  logic [3:0]   drop_w_mask,
  input  logic [3:0]   drop_w_position,
  input  logic         drop_w_valid,
  output logic         drop_w_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TABLE_ENTRIES = 1440;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_PACED = 200000;
  localparam int ADD_MIN_LATENCY = 3;
  localparam int ADD_MAX_LATENCY = 8;
  localparam int PRINT_LIMIT = 30;

  int errors = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  // edges and pacer
  int edge_count = 0;

  logic [7:0] expect_table [2][TABLE_ENTRIES];
  logic [7:0] table_file [TABLE_ENTRIES];

  bit paced_model [MAX_PACED];
  int pace_numerator = 25;
  int pace_denominator = 36;

  // release_edge is the first edge that samples rst_core_n high
  int release_edge = -1;
  bit pacer_known = 1'b0;
  int pacer_latency = 0;
  bit latency_candidate [64];
  int latency_checked = 0;

  // test controls
  bit port_expected [2] = '{1'b0, 1'b0};
  int port_change_edge [2] = '{0, 0};
  int node_id = 3;
  int protection_variant = 1;
  bit rx_gap_allowed [2] = '{1'b1, 1'b1};
  int slip_mode [2] = '{0, 0};
  bit drop_strict [2] = '{1'b0, 1'b0};
  bit drop_hold [2] = '{1'b0, 1'b0};
  bit drop_gap_hold [2] = '{1'b0, 1'b0};
  int drop_phase [2] = '{-1, -1};
  bit add_hold [2] = '{1'b1, 1'b1};
  int add_plan [2][$];
  int add_next_position [2] = '{0, 0};
  bit pacer_stopped = 1'b0;

  // scoreboard state: calendar, variant per port, map table per position
  int state_calendar = 0;
  int state_variant [2] = '{0, 0};
  bit state_set [10] = '{default: 1'b0};

  bit pending_calendar = 1'b0;
  int target_calendar = 0;
  int deadline_calendar = 0;
  bit pending_variant [2] = '{1'b0, 1'b0};
  int target_variant [2] = '{0, 0};
  int deadline_variant [2] = '{0, 0};
  int earliest_variant [2] = '{0, 0};
  bit pending_set [10] = '{default: 1'b0};
  int deadline_set [10] = '{default: 0};

  int calendar_switch_edge = -1;
  int variant_switch_edge [2] = '{-1, -1};
  int previous_state_edge = -1;
  int previous_calendar = 0;
  int previous_variant [2] = '{0, 0};
  bit previous_set [10] = '{default: 1'b0};

  // each port steps through its queue of expected variants; the head is the
  // pending target
  int variant_queue [2][$];
  int variant_earliest_queue [2][$];
  int variant_deadline_queue [2][$];

  // position and calendar count
  bit position_known = 1'b0;
  int position = 0;
  int tx_calendar = 0;

  // receive trackers
  bit delta_known [2] = '{1'b0, 1'b0};
  int delta [2] = '{0, 0};
  int overflow_seen [2] = '{0, 0};
  int underflow_seen [2] = '{0, 0};
  int idle_run [2] = '{0, 0};
  int through_blocks [2] = '{0, 0};
  int rx_seen_count [2] = '{0, 0};

  // add trackers
  int accepted_count [2] = '{0, 0};
  int accepted_position [2][MAX_WORDS];
  int accepted_edge [2][MAX_WORDS];
  int heads [2][$];
  int vanish_limit [2] = '{0, 0};
  int first_word [2] = '{0, 0};
  int add_used [2] = '{0, 0};
  int add_index [2] = '{0, 0};

  // paced cycles seen before the first calendar start
  int history_edge [$];
  logic [263:0] history_data [2][$];
  logic history_valid [2][$];
  logic history_start [2][$];
  logic [23:0] history_oh [2][$];
  int cycle_edge = 0;

  // samples of one clk_core cycle
  logic [263:0] tx_data [2];
  logic         tx_valid [2];
  logic         tx_start [2];
  logic [23:0]  tx_oh [2];

  typedef struct packed {
    logic       calendar;
    logic [1:0] variant_e;
    logic [1:0] variant_w;
    logic       set;
    logic [3:0] changed;
  } candidate_t;

  typedef candidate_t candidate_list_t [$];

  // the skid can never hold more than its depth: words taken four edges
  // ago, less every word that transmit has shown consumed since
  int counted_accepts [2] = '{0, 0};

  // transmit section overhead: each port steps through its queue of
  // expected APS words, and a word must be sent from the second calendar
  // start after the latest edge of its state change
  logic [15:0] aps_current [2] = '{16'h0, 16'h0};
  logic [15:0] aps_queue [2][$];
  int aps_deadline_queue [2][$];
  bit aps_optional_queue [2][$];
  int aps_change_edge [2] = '{0, 0};
  int last_start_edge [2] = '{0, 0};

  logic [7:0] bip_running [2];
  int bip_cycles [2] = '{0, 0};
  int calendars_checked [2] = '{0, 0};
  int aps_checked [2] = '{0, 0};
  int traffic_count [2] = '{0, 0};
  int valid_count [2] = '{0, 0};
  bit measure = 1'b0;

  // the transmit ports at one clk_core cycle
  logic core_pin_previous = 1'b0;
  bit reset_blocking = 1'b1;

  // core reset seen at the pin: with R the first edge that samples the pin
  // low and Q the first that samples it high, outputs are low after edges
  // R+1 to Q, which is two samples behind the pin
  logic core_pin_history [2] = '{1'b0, 1'b0};

  // fabric add
  logic [263:0] add_data [2];
  logic [3:0]   add_position_drive [2];
  logic         add_valid_drive [2];
  logic         add_ready_seen [2];
  int ready_low_run [2] = '{0, 0};

  // fabric drop
  logic         drop_ready_drive [2];
  bit           drop_held [2] = '{1'b0, 1'b0};
  logic [263:0] drop_held_data [2];
  logic [3:0]   drop_held_mask [2];
  logic [3:0]   drop_held_position [2];
  bit           drop_last_known [2] = '{1'b0, 1'b0};
  int           drop_last_calendar [2] = '{0, 0};
  int           drop_last_position [2] = '{0, 0};
  int           drop_words [2] = '{0, 0};
  int           drop_skipped [2] = '{0, 0};
  int           drop_waited [2] = '{0, 0};
  int           drop_word_edges [2][$];

  // the checks are methods of one object, because the simulator inlines
  // every module task at each of its call sites
  class tracker;

    function automatic void fail(string message);
      errors++;
      if (errors <= PRINT_LIMIT) begin
        $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
      end
    endfunction

    task automatic build_pacer();
      int total;
      int reached;
      total = 0;
      reached = 0;
      for (int cycle = 0; cycle < MAX_PACED; cycle++) begin
        paced_model[cycle] = 1'b0;
        if (cycle == 0) continue;
        total += pace_numerator;
        if (total >= pace_denominator) begin
          total -= pace_denominator;
          reached++;
          paced_model[cycle] = reached >= 2;
        end
      end
    endtask

    // a new ratio or a restart gives the pacer a new phase to learn
    task automatic restart_pacer();
      pacer_known = 1'b0;
      latency_checked = 0;
    endtask

    // The ratio that software programs. The ports are off while it changes,
    // so the calendar position is learnt again from the next calendar start.
    task automatic new_ratio(int numerator, int denominator);
      pace_numerator = numerator;
      pace_denominator = denominator;
      build_pacer();
      restart_pacer();
      position_known = 1'b0;
      history_edge.delete();
      for (int port = 0; port < 2; port++) begin
        history_data[port].delete();
        history_valid[port].delete();
        history_start[port].delete();
        history_oh[port].delete();
        bip_cycles[port] = POSITIONS + 1;
      end
    endtask

    // cycles in one period of the pacer's pattern
    function automatic int pacer_period();
      int common;
      int remainder;
      int divisor;
      common = pace_numerator;
      divisor = pace_denominator;
      while (divisor != 0) begin
        remainder = common % divisor;
        common = divisor;
        divisor = remainder;
      end
      return pace_denominator / common;
    endfunction

    function automatic bit paced_at(int edge_number, int latency);
      int index;
      index = edge_number - release_edge - latency;
      if (release_edge < 0 || index < 0 || index >= MAX_PACED) return 1'b0;
      return paced_model[index];
    endfunction

    task automatic expect_calendar(int calendar, int deadline);
      if (calendar != state_calendar) begin
        pending_calendar = 1'b1;
        target_calendar = calendar;
        deadline_calendar = deadline;
      end
    endtask

    task automatic refresh_variant(int port);
      pending_variant[port] = variant_queue[port].size() > 0;
      if (pending_variant[port]) begin
        target_variant[port] = variant_queue[port][0];
        earliest_variant[port] = variant_earliest_queue[port][0];
        deadline_variant[port] = variant_deadline_queue[port][0];
      end
    endtask

    task automatic expect_variant(int port, int variant, int earliest, int deadline);
      int last;
      last = variant_queue[port].size() > 0 ? variant_queue[port][$] : state_variant[port];
      if (variant != last) begin
        variant_queue[port].push_back(variant);
        variant_earliest_queue[port].push_back(earliest);
        variant_deadline_queue[port].push_back(deadline);
        if (variant_queue[port].size() == 1) variant_switch_edge[port] = -1;
        refresh_variant(port);
      end
    endtask

    // a tighter deadline for the last expected variant
    task automatic variant_deadline(int port, int deadline);
      if (variant_queue[port].size() > 0) begin
        variant_deadline_queue[port][variant_queue[port].size() - 1] = deadline;
        refresh_variant(port);
      end
    endtask

    task automatic variant_step(int port);
      void'(variant_queue[port].pop_front());
      void'(variant_earliest_queue[port].pop_front());
      void'(variant_deadline_queue[port].pop_front());
      refresh_variant(port);
    endtask

    task automatic clear_variants(int variant);
      for (int port = 0; port < 2; port++) begin
        variant_queue[port].delete();
        variant_earliest_queue[port].delete();
        variant_deadline_queue[port].delete();
        refresh_variant(port);
        state_variant[port] = variant;
      end
    endtask

    task automatic expect_set(int position, int deadline);
      if (!state_set[position]) begin
        pending_set[position] = 1'b1;
        deadline_set[position] = deadline;
      end
    endtask

    function automatic bit settled();
      bit busy;
      busy = pending_calendar | pending_variant[0] | pending_variant[1];
      for (int position = 0; position < POSITIONS; position++) busy |= pending_set[position];
      return !busy;
    endfunction

    function automatic logic [7:0] lookup(int calendar, int variant_e, int variant_w, bit set, int port,
                                          int position, int lane);
      int own;
      int far;
      own = port == 0 ? variant_e : variant_w;
      far = port == 0 ? variant_w : variant_e;
      return expect_table[set][((((port * 2 + calendar) * 3 + own) * 3 + far) * 10 + position) * 4 + lane];
    endfunction

    function automatic int discards_passed(int port);
      int least;
      int count;
      least = heads[port][0];
      foreach (heads[port][index]) if (heads[port][index] < least) least = heads[port][index];
      count = 0;
      for (int word = first_word[port]; word < least; word++) begin
        if (accepted_position[port][word] >= POSITIONS) count++;
      end
      return count;
    endfunction

    function automatic string heads_text(int port);
      string text;
      text = "heads";
      foreach (heads[port][index]) begin
        int word;
        word = heads[port][index];
        text = {text, $sformatf(" %0d", word)};
        if (word < accepted_count[port]) begin
          text = {text, $sformatf(" for %0d taken at %0d", accepted_position[port][word], accepted_edge[port][word])};
        end
      end
      return {text, $sformatf(", %0d taken", accepted_count[port])};
    endfunction

    function automatic int head_least(int port);
      int least;
      least = heads[port][0];
      foreach (heads[port][index]) if (heads[port][index] < least) least = heads[port][index];
      return least;
    endfunction

    // one add port at one paced cycle: observed is -2 when no lane shows it,
    // -1 for idle, else the word index
    function automatic bit add_step(int port, int observed, int tx_edge, bit commit);
      int next_heads [$];
      int outcome [$];
      int next [$];
      int word;
      int age;
      bit found;
      foreach (heads[port][index]) begin
        word = heads[port][index];
        outcome.delete();
        next.delete();
        if (word >= accepted_count[port] || tx_edge - accepted_edge[port][word] < ADD_MIN_LATENCY) begin
          outcome.push_back(-1);
          next.push_back(word);
        end else begin
          age = tx_edge - accepted_edge[port][word];
          if (age < ADD_MAX_LATENCY) begin
            outcome.push_back(-1);
            next.push_back(word);
          end
          if (accepted_position[port][word] >= POSITIONS) begin
            outcome.push_back(-1);
            next.push_back(word + 1);
          end else if (accepted_position[port][word] == position) begin
            outcome.push_back(word);
            next.push_back(word + 1);
          end else begin
            outcome.push_back(-1);
            next.push_back(word);
          end
          if (word < vanish_limit[port]) begin
            outcome.push_back(-1);
            next.push_back(word + 1);
          end
        end
        foreach (outcome[branch]) begin
          if (observed == -2 || observed == outcome[branch]) begin
            found = 1'b0;
            foreach (next_heads[known]) if (next_heads[known] == next[branch]) found = 1'b1;
            if (!found) next_heads.push_back(next[branch]);
          end
        end
      end
      if (next_heads.size() == 0) return 1'b0;
      if (commit) begin
        heads[port] = next_heads;
        if (observed >= 0) add_used[port]++;
      end
      return 1'b1;
    endfunction

    task automatic flush_add(int port, bit lost_at_once);
      vanish_limit[port] = accepted_count[port];
      if (lost_at_once) begin
        heads[port].delete();
        heads[port].push_back(accepted_count[port]);
        first_word[port] = accepted_count[port];
      end
    endtask

    function automatic void rx_seen(int port);
      rx_seen_count[port]++;
    endfunction

    // receive tracker trial; observed is -2 for no lane, -1 for idle
    function automatic bit rx_step(int port, int observed, bit commit);
      int expected;
      if (observed == -2) return 1'b1;
      if (observed == -1) begin
        if (!(rx_gap_allowed[port] || !delta_known[port] || (slip_mode[port] < 0 && idle_run[port] < 10))) return 1'b0;
        if (commit) begin
          idle_run[port]++;
        end
        return 1'b1;
      end
      expected = (tx_calendar + delta[port]) & 20'hfffff;
      if (!delta_known[port] || rx_gap_allowed[port] || observed == expected) begin
        if (commit) begin
          delta_known[port] = 1'b1;
          delta[port] = observed - tx_calendar;
          idle_run[port] = 0;
          through_blocks[port]++;
          rx_seen(port);
        end
        return 1'b1;
      end
      if (slip_mode[port] > 0 && observed == ((expected + 1) & 20'hfffff)) begin
        if (commit) begin
          delta[port]++;
          overflow_seen[port]++;
          idle_run[port] = 0;
          through_blocks[port]++;
        end
        return 1'b1;
      end
      if (slip_mode[port] < 0 && idle_run[port] > 0 && observed == ((expected - 1) & 20'hfffff)) begin
        if (commit) begin
          if (idle_run[port] != POSITIONS) begin
            fail($sformatf("underflow slip of rx_%s left %0d through cycles idle, not one calendar", port_name(port),
                           idle_run[port]));
          end
          delta[port]--;
          underflow_seen[port]++;
          idle_run[port] = 0;
          through_blocks[port]++;
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // one paced cycle against one candidate state
    function automatic bit try_state(int calendar, int variant_e, int variant_w, bit set, bit commit,
                                     output string why);
      int rx_seen [2];
      int add_seen [2];
      bit rx_idle [2];
      bit add_idle [2];
      logic [7:0] code;
      int kind;
      int lane_from;
      logic [65:0] block;
      identity_t identity;
      int source;
      why = "";
      rx_seen = '{-2, -2};
      add_seen = '{-2, -2};
      rx_idle = '{1'b0, 1'b0};
      add_idle = '{1'b0, 1'b0};
      for (int port = 0; port < 2; port++) begin
        if (!tx_valid[port]) continue;
        for (int lane = 0; lane < LANES; lane++) begin
          code = lookup(calendar, variant_e, variant_w, set, port, position, lane);
          kind = int'(code[2:0]);
          lane_from = int'(code[4:3]);
          block = lane_of(tx_data[port], lane);
          identity = identify(block);
          if (kind == KIND_IDLE) begin
            if (block != IDLE_BLOCK) begin
              why = $sformatf("tx_%s lane %0d: expected idle, got %s", port_name(port), lane, describe(block));
              return 1'b0;
            end
            continue;
          end
          source = (kind == KIND_RX_E || kind == KIND_ADD_E) ? 0 : 1;
          if (block == IDLE_BLOCK) begin
            if (kind <= KIND_RX_W) rx_idle[source] = 1'b1;
            else add_idle[source] = 1'b1;
            continue;
          end
          if (!identity.traffic || int'(identity.kind) != kind || int'(identity.position) != position
              || int'(identity.lane) != lane_from) begin
            why = $sformatf("tx_%s pos %0d lane %0d: expected %s lane %0d, got %s", port_name(port), position,
                            lane, kind_name(kind), lane_from, describe(block));
            return 1'b0;
          end
          if (kind <= KIND_RX_W) begin
            if (rx_seen[source] >= 0 && rx_seen[source] != int'(identity.serial)) begin
              why = $sformatf("tx_%s lane %0d: calendars of %s differ in one cycle", port_name(port), lane,
                              kind_name(kind));
              return 1'b0;
            end
            rx_seen[source] = int'(identity.serial);
          end else begin
            if (add_seen[source] >= 0 && add_seen[source] != int'(identity.serial)) begin
              why = $sformatf("tx_%s lane %0d: two add words of %s in one cycle", port_name(port), lane,
                              kind_name(kind));
              return 1'b0;
            end
            add_seen[source] = int'(identity.serial);
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (rx_idle[port] && rx_seen[port] >= 0) begin
          why = $sformatf("rx_%s blocks idle and traffic in one cycle", port_name(port));
          return 1'b0;
        end
        if (add_idle[port] && add_seen[port] >= 0) begin
          why = $sformatf("add_%s word partly idle", port_name(port));
          return 1'b0;
        end
        if (rx_idle[port]) rx_seen[port] = -1;
        if (add_idle[port]) add_seen[port] = -1;
        if (!rx_step(port, rx_seen[port], commit)) begin
          why = $sformatf("rx_%s calendar %0d out of order (expected %0d%s)", port_name(port), rx_seen[port],
                          (tx_calendar + delta[port]) & 20'hfffff, delta_known[port] ? "" : ", not yet aligned");
          return 1'b0;
        end
        if (!add_step(port, add_seen[port], cycle_edge, commit)) begin
          why = $sformatf("add_%s word %0d at position %0d does not follow the skid order (%s)", port_name(port),
                          add_seen[port], position, heads_text(port));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // current state first, then every mix of it with the pending targets,
    // fewest changes first
    function automatic candidate_list_t candidates_at(int word_position, bit calendar_may_change);
      candidate_list_t list;
      candidate_t candidate;
      bit movable [4];
      movable[0] = pending_calendar && calendar_may_change;
      movable[1] = pending_variant[0];
      movable[2] = pending_variant[1];
      movable[3] = pending_set[word_position];
      for (int count = 0; count <= 4; count++) begin
        for (int option = 0; option < 16; option++) begin
          bit usable;
          if ($countones(option) != count) continue;
          usable = 1'b1;
          for (int field = 0; field < 4; field++) if (option[field] && !movable[field]) usable = 1'b0;
          if (!usable) continue;
          candidate.calendar = option[0] ? 1'(target_calendar) : 1'(state_calendar);
          candidate.variant_e = option[1] ? 2'(target_variant[0]) : 2'(state_variant[0]);
          candidate.variant_w = option[2] ? 2'(target_variant[1]) : 2'(state_variant[1]);
          candidate.set = option[3] ? 1'b1 : state_set[word_position];
          candidate.changed = 4'(option);
          list.push_back(candidate);
        end
      end
      return list;
    endfunction

    task automatic paced_cycle();
      candidate_list_t list;
      candidate_t chosen;
      bit matched;
      string why;
      string first_why;

      list = candidates_at(position, position == 0);
      matched = 1'b0;
      first_why = "";
      chosen = list[0];
      foreach (list[index]) begin
        if (try_state(list[index].calendar, list[index].variant_e, list[index].variant_w, list[index].set, 1'b0,
                      why)) begin
          matched = 1'b1;
          chosen = list[index];
          break;
        end
        if (index == 0) first_why = why;
      end

      // a mismatch is reported once; when another calendar and variants
      // explain the cycle, checking goes on from them
      if (!matched) begin
        string other;
        other = "";
        for (int calendar = 0; calendar < 2 && other == ""; calendar++) begin
          for (int variant_e = 0; variant_e < 3 && other == ""; variant_e++) begin
            for (int variant_w = 0; variant_w < 3 && other == ""; variant_w++) begin
              if (try_state(calendar, variant_e, variant_w, state_set[position], 1'b0, why)) begin
                other = $sformatf("calendar %s and variants %0d/%0d", calendar ? "B" : "A", variant_e, variant_w);
                state_calendar = calendar;
                state_variant[0] = variant_e;
                state_variant[1] = variant_w;
              end
            end
          end
        end
        if (other != "") begin
          fail($sformatf("transmit at position %0d shows %s, which were not expected: %s", position, other,
                         first_why));
          void'(try_state(state_calendar, state_variant[0], state_variant[1], state_set[position], 1'b1, why));
          return;
        end
        fail($sformatf("transmit does not match the map (calendar %s, variants %0d/%0d, position %0d): %s",
                       state_calendar ? "B" : "A", state_variant[0], state_variant[1], position, first_why));
        resync_trackers();
        return;
      end

      if (chosen.changed != 0) begin
        previous_state_edge = cycle_edge;
        previous_calendar = state_calendar;
        previous_variant = state_variant;
        previous_set = state_set;
      end
      if (chosen.changed[0]) begin
        state_calendar = target_calendar;
        pending_calendar = 1'b0;
        calendar_switch_edge = cycle_edge;
      end
      for (int port = 0; port < 2; port++) begin
        if (chosen.changed[1 + port]) begin
          if (cycle_edge < earliest_variant[port]) begin
            fail($sformatf("variant of port %s changed at edge %0d, before edge %0d", port_name(port), cycle_edge,
                           earliest_variant[port]));
          end
          state_variant[port] = target_variant[port];
          variant_switch_edge[port] = cycle_edge;
          variant_step(port);
        end
      end
      if (chosen.changed[3]) begin
        state_set[position] = 1'b1;
        pending_set[position] = 1'b0;
      end
      void'(try_state(state_calendar, state_variant[0], state_variant[1], state_set[position], 1'b1, why));
      check_occupancy();
      if (trace) begin
        $display("trace edge %0d pos %0d cal %0d var %0d/%0d e: %s | %s | w: %s | %s", cycle_edge, position,
                 state_calendar, state_variant[0], state_variant[1], {describe(lane_of(tx_data[0], 0)), ", ", describe(lane_of(tx_data[0], 1)), ", ", describe(lane_of(tx_data[0], 2)), ", ", describe(lane_of(tx_data[0], 3))},
                 heads_text(0), describe(lane_of(tx_data[1], 0)), heads_text(1));
      end
    endtask

    task automatic check_occupancy();
      int most;
      for (int port = 0; port < 2; port++) begin
        while (counted_accepts[port] < accepted_count[port]
               && accepted_edge[port][counted_accepts[port]] <= cycle_edge - 4) counted_accepts[port]++;
        most = heads[port][0];
        foreach (heads[port][index]) if (heads[port][index] > most) most = heads[port][index];
        if (vanish_limit[port] <= head_least(port) && counted_accepts[port] - most > ADD_SKID_DEPTH) begin
          fail($sformatf("add_%s skid took %0d words beyond its depth of %0d", port_name(port),
                         counted_accepts[port] - most - ADD_SKID_DEPTH, ADD_SKID_DEPTH));
        end
      end
    endtask

    // after a mismatch the trackers take what is seen, so that one fault is
    // reported once
    task automatic resync_trackers();
      for (int port = 0; port < 2; port++) begin
        delta_known[port] = 1'b0;
        heads[port].delete();
        for (int word = accepted_count[port] > 8 ? accepted_count[port] - 8 : 0; word <= accepted_count[port]; word++) begin
          heads[port].push_back(word);
        end
      end
    endtask

    task automatic check_deadlines();
      if (pending_calendar && cycle_edge > deadline_calendar) begin
        fail($sformatf("calendar %s not in use by edge %0d", target_calendar ? "B" : "A", deadline_calendar));
        pending_calendar = 1'b0;
        state_calendar = target_calendar;
      end
      for (int port = 0; port < 2; port++) begin
        if (pending_variant[port] && cycle_edge > deadline_variant[port]) begin
          fail($sformatf("variant %0d of port %s not seen on transmit by edge %0d", target_variant[port],
                         port_name(port), deadline_variant[port]));
          state_variant[port] = target_variant[port];
          variant_step(port);
        end
      end
      for (int index = 0; index < POSITIONS; index++) begin
        if (pending_set[index] && cycle_edge > deadline_set[index]) begin
          fail($sformatf("rewritten map word for position %0d not in use by edge %0d", index, deadline_set[index]));
          pending_set[index] = 1'b0;
          state_set[index] = 1'b1;
        end
      end
    endtask

    // an optional word may be skipped, and is never required by its edge
    task automatic expect_aps(int port, logic [15:0] word, int latest_change, bit optional = 1'b0);
      logic [15:0] last;
      last = aps_queue[port].size() > 0 ? aps_queue[port][$] : aps_current[port];
      if (word != last) begin
        aps_queue[port].push_back(word);
        aps_deadline_queue[port].push_back(latest_change);
        aps_optional_queue[port].push_back(optional);
      end
    endtask

    task automatic aps_deadline(int port, int latest_change);
      if (aps_queue[port].size() > 0) aps_deadline_queue[port][aps_queue[port].size() - 1] = latest_change;
    endtask

    task automatic aps_step(int port);
      aps_change_edge[port] = cycle_edge;
      aps_current[port] = aps_queue[port].pop_front();
      void'(aps_deadline_queue[port].pop_front());
      void'(aps_optional_queue[port].pop_front());
    endtask

    task automatic reset_aps(logic [15:0] word);
      for (int port = 0; port < 2; port++) begin
        aps_queue[port].delete();
        aps_deadline_queue[port].delete();
        aps_optional_queue[port].delete();
        aps_current[port] = word;
      end
    endtask

    function automatic bit aps_settled();
      return aps_queue[0].size() == 0 && aps_queue[1].size() == 0;
    endfunction

    task automatic check_overhead(int port);
      logic [15:0] aps;
      aps = tx_oh[port][23:8];
      if (tx_start[port]) begin
        if (bip_cycles[port] == POSITIONS) begin
          if (tx_oh[port][7:0] != bip_running[port]) begin
            fail($sformatf("tx_%s_oh BIP-8 %02h, expected %02h", port_name(port), tx_oh[port][7:0],
                           bip_running[port]));
          end
          calendars_checked[port]++;
        end
        if (tx_oh[port][23:17] != 0) fail($sformatf("tx_%s_oh bits 23:17 are %02h", port_name(port), tx_oh[port][23:17]));
        if (aps != aps_current[port] && aps_queue[port].size() > 0) begin
          if (aps == aps_queue[port][0]) begin
            aps_step(port);
          end else if (aps_queue[port].size() > 1 && aps_optional_queue[port][0] && aps == aps_queue[port][1]) begin
            aps_step(port);
            aps_step(port);
          end
        end
        if (aps != aps_current[port]) begin
          fail($sformatf("tx_%s APS %04h, expected %04h%s", port_name(port), aps, aps_current[port],
                         aps_queue[port].size() > 0 ? $sformatf(" or %04h", aps_queue[port][0]) : ""));
          aps_current[port] = aps;
        end else if (aps_queue[port].size() > 0 && !aps_optional_queue[port][0]
                     && aps_deadline_queue[port][0] < last_start_edge[port]) begin
          fail($sformatf("tx_%s APS still %04h, expected %04h since edge %0d", port_name(port), aps,
                         aps_queue[port][0], aps_deadline_queue[port][0]));
          aps_step(port);
        end else if (aps_queue[port].size() > 1 && aps_optional_queue[port][0]
                     && aps_deadline_queue[port][1] < last_start_edge[port]) begin
          fail($sformatf("tx_%s APS still %04h, expected %04h since edge %0d", port_name(port), aps,
                         aps_queue[port][1], aps_deadline_queue[port][1]));
          aps_step(port);
          aps_step(port);
        end
        aps_checked[port]++;
        last_start_edge[port] = cycle_edge;
        bip_running[port] = '0;
        bip_cycles[port] = 0;
      end
      if (position_known) begin
        bip_running[port] ^= bip8_cycle(tx_data[port]);
        if (bip_cycles[port] == position) bip_cycles[port]++;
        else bip_cycles[port] = POSITIONS + 1;
      end
    endtask

    task automatic transmit_cycle();
      bit any;
      bit paced;
      any = tx_valid[0] | tx_valid[1];

      for (int port = 0; port < 2; port++) begin
        if (!tx_valid[port] && (tx_data[port] != '0 || tx_oh[port] != '0 || tx_start[port])) begin
          fail($sformatf("tx_%s data, overhead or calendar start not zero while tx_%s_valid is low",
                         port_name(port), port_name(port)));
        end
        if (tx_valid[port] && (reset_blocking || !port_expected[port] && edge_count > port_change_edge[port] + 1)) begin
          fail($sformatf("tx_%s_valid high while the port is disabled or in reset", port_name(port)));
        end
      end

      if (release_edge < 0 || reset_blocking) return;

      // the pacer phase is learnt from the first valid cycles, which are all
      // paced; while the pacer is stopped or restarted the valid bits alone
      // mark the paced cycles
      if (pacer_stopped) restart_pacer();
      if (!pacer_known && any && !pacer_stopped) begin
        if (latency_checked == 0) begin
          for (int latency = 0; latency < pacer_period(); latency++) latency_candidate[latency] = 1'b1;
        end
        for (int latency = 0; latency < pacer_period(); latency++) begin
          if (!paced_at(edge_count, latency)) latency_candidate[latency] = 1'b0;
        end
        latency_checked++;
        if (latency_checked >= 30) begin
          int count;
          count = 0;
          for (int latency = 0; latency < pacer_period(); latency++) begin
            if (latency_candidate[latency]) begin
              count++;
              pacer_latency = latency;
            end
          end
          if (count != 1) fail($sformatf("tx_valid pattern fits %0d pacer phases, expected one", count));
          pacer_known = 1'b1;
        end
      end

      paced = pacer_known ? paced_at(edge_count, pacer_latency) : any;
      if (pacer_known) begin
        for (int port = 0; port < 2; port++) begin
          if (tx_valid[port] && !paced) fail($sformatf("tx_%s_valid high in an unpaced cycle", port_name(port)));
          if (!tx_valid[port] && paced && port_expected[port] && edge_count > port_change_edge[port] + 40
              && !pacer_stopped) begin
            fail($sformatf("tx_%s_valid low in a paced cycle of an enabled port", port_name(port)));
          end
        end
      end
      if (!paced) return;

      // cycles before the first calendar start are kept and judged once it
      // gives their positions
      if (!position_known) begin
        history_edge.push_back(edge_count);
        for (int port = 0; port < 2; port++) begin
          history_data[port].push_back(tx_data[port]);
          history_valid[port].push_back(tx_valid[port]);
          history_start[port].push_back(tx_start[port]);
          history_oh[port].push_back(tx_oh[port]);
        end
        if (!(tx_start[0] || tx_start[1])) return;
        position_known = 1'b1;
        foreach (history_edge[index]) begin
          position = (index - history_edge.size() + 1 + 10 * POSITIONS) % POSITIONS;
          cycle_edge = history_edge[index];
          for (int port = 0; port < 2; port++) begin
            tx_data[port] = history_data[port][index];
            tx_valid[port] = history_valid[port][index];
            tx_start[port] = history_start[port][index];
            tx_oh[port] = history_oh[port][index];
          end
          if (position == 0) tx_calendar++;
          paced_body();
        end
        history_edge.delete();
        for (int port = 0; port < 2; port++) begin
          history_data[port].delete();
          history_valid[port].delete();
          history_start[port].delete();
          history_oh[port].delete();
        end
        return;
      end

      position = (position + 1) % POSITIONS;
      if (position == 0) tx_calendar++;
      cycle_edge = edge_count;
      paced_body();
    endtask

    task automatic paced_body();
      for (int port = 0; port < 2; port++) begin
        if (tx_valid[port] && tx_start[port] != (position == 0)) begin
          fail($sformatf("tx_%s_cal_start %0d at calendar position %0d", port_name(port), tx_start[port], position));
        end
        if (tx_valid[port]) check_overhead(port);
        else bip_cycles[port] = POSITIONS + 1;
        if (tx_valid[port] && measure) begin
          valid_count[port]++;
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_of(tx_data[port], lane) != IDLE_BLOCK) traffic_count[port]++;
          end
        end
      end
      check_deadlines();
      paced_cycle();
    endtask

    task automatic core_reset_cycle();
      bit blocking;
      blocking = !core_pin_history[1];
      if (blocking && !reset_blocking) begin
        for (int port = 0; port < 2; port++) flush_add(port, 1'b1);
        clear_variants(protection_variant);
        reset_aps({8'h01, APS_SF, 4'(node_id)});
      end
      reset_blocking = blocking;
      if (!rst_core_n && core_pin_previous) begin
        release_edge = -1;
        pacer_known = 1'b0;
        latency_checked = 0;
        position_known = 1'b0;
        for (int port = 0; port < 2; port++) begin
          delta_known[port] = 1'b0;
          drop_reset(port);
          bip_cycles[port] = POSITIONS + 1;
        end
      end
      if (rst_core_n && !core_pin_previous) release_edge = edge_count + 1;
      core_pin_previous = rst_core_n;
      core_pin_history[1] = core_pin_history[0];
      core_pin_history[0] = rst_core_n;
    endtask

    function automatic logic [263:0] add_cycle(int port, int index, int word_position);
      logic [263:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        data[66*lane +: 66] = traffic_block(port == 0 ? KIND_ADD_E : KIND_ADD_W, index, word_position, lane);
      end
      return data;
    endfunction

    task automatic add_drive(int port);
      int word_position;
      if (add_valid_drive[port] && add_ready_seen[port]) begin
        add_valid_drive[port] = 1'b0;
      end
      if (!add_valid_drive[port] && !add_hold[port]) begin
        if (add_plan[port].size() > 0) begin
          word_position = add_plan[port].pop_front();
        end else begin
          word_position = add_next_position[port];
          add_next_position[port] = (add_next_position[port] + 1) % POSITIONS;
        end
        add_valid_drive[port] = 1'b1;
        add_position_drive[port] = 4'(word_position);
        add_data[port] = add_cycle(port, add_index[port], word_position);
        add_index[port]++;
      end
    endtask

    task automatic add_sample(int port, logic ready);
      add_ready_seen[port] = ready;
      if (trace && port == 0) begin
        $display("trace add edge %0d valid %b pin %b ready %b position %0d data %s hold %b taken %0d", edge_count,
                 add_valid_drive[0], add_e_valid, ready, add_e_position, describe(lane_of(add_e_data, 0)), add_hold[0],
                 accepted_count[0]);
      end
      if (reset_blocking && ready) fail($sformatf("add_%s_ready high while the core is in reset", port_name(port)));
      if (ready && !port_expected[port] && edge_count > port_change_edge[port] + 1) begin
        fail($sformatf("add_%s_ready high while the port is disabled", port_name(port)));
      end
      if (add_valid_drive[port] && ready) begin
        int word;
        word = int'(identify(lane_of(add_data[port], 0)).serial);
        if (word != accepted_count[port]) fail($sformatf("add_%s word %0d taken out of turn", port_name(port), word));
        accepted_position[port][accepted_count[port]] = int'(add_position_drive[port]);
        accepted_edge[port][accepted_count[port]] = edge_count + 1;
        accepted_count[port]++;
      end
      if (add_valid_drive[port] && !ready && port_expected[port] && !reset_blocking && !pacer_stopped
          && edge_count > port_change_edge[port] + 40) begin
        ready_low_run[port]++;
        if (ready_low_run[port] == 64) fail($sformatf("add_%s_ready low for 64 cycles", port_name(port)));
      end else begin
        ready_low_run[port] = 0;
      end
    endtask

    task automatic drop_reset(int port);
      drop_held[port] = 1'b0;
      drop_last_known[port] = 1'b0;
    endtask

    function automatic logic [3:0] drop_flags(int calendar, int variant_e, int variant_w, bit set, int port,
                                               int word_position);
      logic [3:0] mask;
      for (int lane = 0; lane < LANES; lane++) begin
        mask[lane] = lookup(calendar, variant_e, variant_w, set, port, word_position, lane)[5];
      end
      return mask;
    endfunction

    function automatic bit drop_mask_fits(int port, int word_position, logic [3:0] mask);
      candidate_list_t list;
      bit fits;
      list = candidates_at(word_position, 1'b1);
      fits = 1'b0;
      foreach (list[index]) begin
        fits |= mask == drop_flags(list[index].calendar, list[index].variant_e, list[index].variant_w, list[index].set,
                                   port, word_position);
      end
      if (previous_state_edge >= 0 && edge_count - previous_state_edge <= 12) begin
        fits |= mask == drop_flags(previous_calendar, previous_variant[0], previous_variant[1],
                                   previous_set[word_position], port, word_position);
      end
      return fits;
    endfunction

    // the pacer phase of the edges that bring new drop words, learnt from at
    // least 30 words as that of tx_valid is, or -1 unless exactly one fits
    function automatic int drop_word_phase(int port);
      int count;
      int found;
      bit fits;
      count = 0;
      found = -1;
      if (drop_word_edges[port].size() < 30) return -1;
      for (int latency = 0; latency < pacer_period(); latency++) begin
        fits = 1'b1;
        foreach (drop_word_edges[port][index]) begin
          if (!paced_at(drop_word_edges[port][index], latency)) fits = 1'b0;
        end
        if (fits) begin
          count++;
          found = latency;
        end
      end
      return count == 1 ? found : -1;
    endfunction

    task automatic drop_new_word(int port, logic [263:0] data, logic [3:0] mask, logic [3:0] word_position);
      identity_t identity;
      int calendar;
      int skipped;
      int walk_calendar;
      int walk_position;
      calendar = -1;
      if (mask == 0) fail($sformatf("drop_%s_valid with an empty mask", port_name(port)));
      if (word_position >= POSITIONS) fail($sformatf("drop_%s_position %0d", port_name(port), word_position));
      for (int lane = 0; lane < LANES; lane++) begin
        identity = identify(lane_of(data, lane));
        if (!identity.traffic || int'(identity.kind) != (port == 0 ? KIND_RX_E : KIND_RX_W)
            || identity.position != word_position || int'(identity.lane) != lane) begin
          fail($sformatf("drop_%s lane %0d at position %0d carries %s", port_name(port), lane, word_position,
                         describe(lane_of(data, lane))));
          return;
        end
        if (calendar >= 0 && calendar != int'(identity.serial)) begin
          fail($sformatf("drop_%s lanes from different calendars", port_name(port)));
          return;
        end
        calendar = int'(identity.serial);
      end
      if (word_position < POSITIONS && !drop_mask_fits(port, int'(word_position), mask)) begin
        fail($sformatf("drop_%s_mask %b at position %0d does not match the map", port_name(port), mask,
                       word_position));
      end
      drop_words[port]++;
      drop_word_edges[port].push_back(edge_count);
      if (drop_word_edges[port].size() > 64) void'(drop_word_edges[port].pop_front());
      rx_seen(port);

      // slots with a drop flag between the last word and this one
      if (drop_last_known[port] && word_position < POSITIONS) begin
        if (calendar < drop_last_calendar[port]
            || calendar == drop_last_calendar[port] && int'(word_position) <= drop_last_position[port]) begin
          fail($sformatf("drop_%s word calendar %0d position %0d repeats or goes back from %0d/%0d", port_name(port),
                         calendar, word_position, drop_last_calendar[port], drop_last_position[port]));
        end else if (calendar - drop_last_calendar[port] < 64) begin
          skipped = 0;
          walk_calendar = drop_last_calendar[port];
          walk_position = drop_last_position[port];
          forever begin
            walk_position++;
            if (walk_position == POSITIONS) begin
              walk_position = 0;
              walk_calendar++;
            end
            if (walk_calendar == calendar && walk_position == int'(word_position)) break;
            if (drop_flags(state_calendar, state_variant[0], state_variant[1], state_set[walk_position], port,
                           walk_position) != 0) skipped++;
          end
          drop_skipped[port] += skipped;
          if (skipped != 0 && drop_strict[port] && settled() && slip_mode[port] == 0) begin
            fail($sformatf("drop_%s skipped %0d words before calendar %0d position %0d", port_name(port), skipped,
                           calendar, word_position));
          end
        end
      end
      drop_last_known[port] = 1'b1;
      drop_last_calendar[port] = calendar;
      drop_last_position[port] = int'(word_position);
    endtask

    task automatic drop_sample(int port, logic valid, logic [263:0] data, logic [3:0] mask, logic [3:0] word_position);
      if (reset_blocking && valid) fail($sformatf("drop_%s_valid high while the core is in reset", port_name(port)));
      if (valid && !port_expected[port] && edge_count > port_change_edge[port] + 1) begin
        fail($sformatf("drop_%s_valid high while the port is disabled", port_name(port)));
      end
      if (drop_held[port]) begin
        if (!valid) begin
          if (port_expected[port] && !reset_blocking) fail($sformatf("drop_%s word withdrawn before it was taken",
                                                                     port_name(port)));
        end else if (data != drop_held_data[port] || mask != drop_held_mask[port]
                     || word_position != drop_held_position[port]) begin
          fail($sformatf("drop_%s word changed before it was taken", port_name(port)));
        end
      end else if (valid && !reset_blocking) begin
        drop_new_word(port, data, mask, word_position);
      end
      drop_held[port] = valid && !drop_ready_drive[port];
      if (drop_held[port]) drop_waited[port]++;
      drop_held_data[port] = data;
      drop_held_mask[port] = mask;
      drop_held_position[port] = word_position;
    endtask

  endclass

  tracker track = new();

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    $readmemh("tests/cases/expect_ring.hex", table_file);
    for (int index = 0; index < TABLE_ENTRIES; index++) expect_table[0][index] = table_file[index];
    $readmemh("tests/cases/expect_update.hex", table_file);
    for (int index = 0; index < TABLE_ENTRIES; index++) expect_table[1][index] = table_file[index];
  end

  initial track.build_pacer();

  initial begin
    heads[0].push_back(0);
    heads[1].push_back(0);
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      add_data[port] = '0;
      add_position_drive[port] = '0;
      add_valid_drive[port] = 1'b0;
      add_ready_seen[port] = 1'b0;
      drop_ready_drive[port] = 1'b0;
    end
  end

  // the outputs are written here with constant indices, because the
  // simulator does not pass on a change of an array element written with a
  // variable index
  initial begin
    add_e_data = '0;
    add_e_position = '0;
    add_e_valid = 1'b0;
    add_w_data = '0;
    add_w_position = '0;
    add_w_valid = 1'b0;
    drop_e_ready = 1'b0;
    drop_w_ready = 1'b0;
  end

  // main loop: drive at 1 ps after the falling edge, sample at 2 ps
  always @(negedge clk_core) begin
    #0.001;
    for (int port = 0; port < 2; port++) begin
      track.add_drive(port);
      // with drop_gap_hold, ready is low in every cycle whose ending edge brings no new word
      drop_ready_drive[port] = !drop_hold[port]
                               && !(drop_gap_hold[port] && !track.paced_at(edge_count + 1, drop_phase[port]));
    end
    add_e_data = add_data[0];
    add_e_position = add_position_drive[0];
    add_e_valid = add_valid_drive[0];
    add_w_data = add_data[1];
    add_w_position = add_position_drive[1];
    add_w_valid = add_valid_drive[1];
    drop_e_ready = drop_ready_drive[0];
    drop_w_ready = drop_ready_drive[1];
    #0.001;

    // a gate-level start is random until the reset has acted
    if (edge_count >= 3) begin
      track.core_reset_cycle();
      tx_data[0] = tx_e_data;
      tx_valid[0] = tx_e_valid;
      tx_start[0] = tx_e_cal_start;
      tx_oh[0] = tx_e_oh;
      tx_data[1] = tx_w_data;
      tx_valid[1] = tx_w_valid;
      tx_start[1] = tx_w_cal_start;
      tx_oh[1] = tx_w_oh;
      track.transmit_cycle();
      track.add_sample(0, add_e_ready);
      track.add_sample(1, add_w_ready);
      track.drop_sample(0, drop_e_valid, drop_e_data, drop_e_mask, drop_e_position);
      track.drop_sample(1, drop_w_valid, drop_w_data, drop_w_mask, drop_w_position);
    end
  end

endmodule
