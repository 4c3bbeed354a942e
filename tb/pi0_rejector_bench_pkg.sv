package pi0_rejector_bench_pkg;

  // BUILD
  localparam int LANES = `ifdef PI0_LANES `PI0_LANES `else 3 `endif;
  localparam int SLOTS = (24 + LANES - 1) / LANES;
  localparam int HYPOTHESES = 24;
  localparam int CRYSTALS = 25;
  localparam int CONFIGS = 12;
  localparam int WORDS = 256;
  localparam int PAIRS = 30;
  localparam int FIFO_ENTRIES = 256;
  localparam int TURNAROUND = 4;
  localparam int READ_AHEAD = 2;
  localparam int CREDITS = 5;
  localparam int LATENCY_LIMIT = 19 + SLOTS;   // 25 at 6 slots, one cycle per slot more or less
  localparam int MAX_CLUSTERS = 4096;
  localparam int MAX_TEMPLATES = 1280;
  localparam int MAX_ERRORS = 10;

  // READ-AHEAD AND BURSTS
  // READ_AHEAD clusters reach the read-ahead through the bypass. Below 8 slots it keeps a third entry, which only a
  // read from the macros fills, in a cycle with no cluster in the port register. The read-ahead hides write bursts of
  // up to HIDDEN_BURST back-to-back cycles (plan, Cluster FIFO).
  localparam int READ_AHEAD_DEPTH = (SLOTS < 8) ? 3 : 2;
  localparam int HIDDEN_BURST = 10;
  // FIFO level after an empty block is filled with admission off: once the port is quiet, a read moves one stored
  // cluster into each read-ahead entry that the bypass did not fill.
  localparam int FILLED_LEVEL = FIFO_ENTRIES - READ_AHEAD_DEPTH + READ_AHEAD;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_RATIO = 8'h02;
  localparam logic [7:0] ADDR_PARAMS = 8'h0E;
  localparam logic [7:0] ADDR_TPL_DATA = 8'h10;
  localparam logic [7:0] ADDR_TPL_CMD = 8'h16;
  localparam logic [7:0] ADDR_COUNT_IN = 8'h20;
  localparam logic [7:0] ADDR_COUNT_OUT = 8'h21;
  localparam logic [7:0] ADDR_COUNT_PI0 = 8'h22;
  localparam logic [7:0] ADDR_COUNT_DROP = 8'h23;
  localparam logic [31:0] PARAMS_VALUE = 32'(SLOTS * 16 + LANES);
  localparam logic [31:0] STATUS_FLAG = 32'h400;
  localparam logic [31:0] STATUS_BUSY = 32'h200;

  typedef struct {
    bit is_template;
    int index;
    int lane;
    int word;
    logic [191:0] old_value;
    bit old_valid;
    logic [191:0] new_value;
    bit must_show;
    int shown;
  } change_t;

  typedef struct {
    logic [319:0] data;
    int gap;
    longint not_before;
  } send_t;

  typedef struct {
    logic [319:0] data;
    int version_low;
    longint send_cycle;
    bit alone;
  } expect_t;

  typedef enum int {ON_NONE, ON_EXPECT, ON_STORE, ON_CHANGE, ON_STAGING} reg_action_t;

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    reg_action_t action;
    logic [31:0] expected;
    int part;
    bit word_check;
    logic [191:0] expected_word;
    string what;
  } reg_op_t;

  // BENCH STATE
  // Everything the runs call without waiting lives here. Class methods are compiled once, where module functions
  // would be copied into every call site of the runs.
  class bench_state;

    // RUN
    string test_name;
    int error_count;
    longint core_cycle;
    longint reg_cycle;
    logic [31:0] rng_state;

    // VECTOR SET
    string set_name;
    logic [31:0] vec_sizes [0:2];
    logic [31:0] set_cfg [0:CONFIGS-1];
    logic [207:0] vec_templates [0:MAX_TEMPLATES-1];
    logic [319:0] vec_clusters [0:MAX_CLUSTERS-1];
    logic [31:0] vec_decisions [0:MAX_CLUSTERS-1];
    int template_count;
    int cluster_count;
    logic [191:0] set_tpl [0:LANES-1][0:WORDS-1];
    bit set_tpl_valid [0:LANES-1][0:WORDS-1];

    // BLOCK SHADOW
    logic [31:0] cfg_shadow [0:CONFIGS-1];
    logic [191:0] hw_tpl [0:LANES-1][0:WORDS-1];
    bit hw_tpl_valid [0:LANES-1][0:WORDS-1];
    logic [191:0] staging_shadow;
    bit staging_known;
    change_t history [$];
    int changes_acked;
    bit change_pending;
    change_t pending_change;
    int matched_version;
    logic [31:0] count_in;
    logic [31:0] count_out;
    logic [31:0] count_pi0;
    logic [31:0] count_drop;

    // TRAFFIC
    send_t source_queue [$];
    expect_t expect_queue [$];

    // REGISTER OPERATIONS
    reg_op_t reg_ops [$];
    logic [31:0] read_results [$];
    logic [191:0] staging_read;

    // POOL
    int pool [$];
    int pool_next;
    int pool_pairs [$];
    int tag_next;

    // COVERAGE OF LANES AND SLOTS
    // Filled by decide for the last cluster it fitted, and counted by check_word for every word that the block
    // delivered.
    int last_single_hyp;
    int last_two_hyp;
    bit last_single_below;
    bit last_tied_lanes [LANES];
    int hyp_decided [HYPOTHESES];
    int lanes_tied [LANES][LANES];

    // LOOP BOUNDS
    // Runtime bounds keep the loops from being unrolled in the simulator build.
    int config_count;
    int crystal_count;
    int hyp_count;
    int lane_count;
    int word_count;

    function new(input string name);
      test_name = name;
      error_count = 0;
      core_cycle = 0;
      reg_cycle = 0;
      rng_state = 32'h2545_F491;
      foreach (name[i])
        rng_state = (rng_state ^ 32'(name[i])) * 32'h0100_0193;
      if (rng_state == 0)
        rng_state = 1;
      config_count = CONFIGS;
      crystal_count = CRYSTALS;
      hyp_count = HYPOTHESES;
      lane_count = LANES;
      word_count = WORDS;
      template_count = 0;
      cluster_count = 0;
      staging_shadow = '0;
      staging_known = 0;
      staging_read = '0;
      changes_acked = 0;
      change_pending = 0;
      matched_version = 0;
      pool_next = 0;
      tag_next = 'h100;
      for (int hyp = 0; hyp < HYPOTHESES; hyp++)
        hyp_decided[hyp] = 0;
      for (int first = 0; first < LANES; first++)
        for (int second = 0; second < LANES; second++)
          lanes_tied[first][second] = 0;
      clear_counts();
      for (int i = 0; i < config_count; i++)
        cfg_shadow[i] = cfg_default(i);
      for (int lane = 0; lane < lane_count; lane++)
        for (int word = 0; word < word_count; word++) begin
          hw_tpl_valid[lane][word] = 0;
          set_tpl_valid[lane][word] = 0;
        end
    endfunction

    // MESSAGES
    function void fail(input string message);
      error_count++;
      $display("ERROR at %0.3f ns, core cycle %0d, reg cycle %0d: %s", $realtime, core_cycle, reg_cycle, message);
      if (error_count >= MAX_ERRORS)
        finish();
    endfunction

    function void finish();
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    endfunction

    // RANDOM
    // A private generator keeps the stimulus the same whatever seed the simulator gives $urandom.
    function int unsigned random_word();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int random_range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function logic [191:0] random_template_word();
      return {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    endfunction

    function logic [319:0] random_data();
      return {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(),
              random_word(), random_word(), random_word(), random_word()};
    endfunction

    // CONFIGURATION
    function logic [31:0] cfg_default(input int index);
      case (index)
        0: return 32'h0200;
        1: return 32'd1024;
        2: return 32'd2048;
        3: return 32'd3072;
        4: return 32'd4096;
        5: return 32'd6144;
        6: return 32'd8192;
        7: return 32'd12288;
        8: return 32'd16384;
        9: return 32'd24576;
        10: return 32'hAE;
        11: return 32'h6C;
        default: return 32'h0;
      endcase
    endfunction

    function logic [31:0] cfg_mask(input int index);
      if (index == 0)
        return 32'hFFFF;
      if (index <= 9)
        return 32'h1FFFF;
      return 32'hFF;
    endfunction

    function void clear_counts();
      count_in = 0;
      count_out = 0;
      count_pi0 = 0;
      count_drop = 0;
    endfunction

    // CHANGE HISTORY
    // Every configuration write and template commit is a numbered change. A decision word may come from any
    // version between the last one acknowledged before its cluster was sent and the newest one, and never from one
    // older than the version that matched the word before it.
    function void change_begin(input change_t change);
      history.push_back(change);
      change_pending = 1;
      pending_change = change;
      if (change.is_template) begin
        hw_tpl[change.lane][change.word] = change.new_value;
        hw_tpl_valid[change.lane][change.word] = 1;
      end else begin
        cfg_shadow[change.index] = change.new_value[31:0];
      end
    endfunction

    function void change_acknowledged();
      changes_acked++;
      change_pending = 0;
    endfunction

    function void rebase();
      for (int k = 0; k < history.size(); k++)
        if (history[k].must_show && history[k].shown == 0) begin
          if (history[k].is_template)
            fail($sformatf("template change %0d (lane %0d word %0d) never showed in a decision word", k,
                           history[k].lane, history[k].word));
          else
            fail($sformatf("configuration change %0d (register %0d) never showed in a decision word", k,
                           history[k].index + 2));
        end
      history.delete();
      changes_acked = 0;
      matched_version = 0;
      if (change_pending) begin
        history.push_back(pending_change);
        history[0].must_show = 0;
      end
    endfunction

    // At a core reset the clusters in the block are lost, counters and configuration return to their defaults,
    // and an access still open on the reg side runs again after the release.
    function void core_reset_acts();
      expect_queue.delete();
      clear_counts();
      for (int i = 0; i < config_count; i++)
        cfg_shadow[i] = cfg_default(i);
      if (change_pending && !pending_change.is_template) begin
        pending_change.old_value = {160'h0, cfg_default(pending_change.index)};
        cfg_shadow[pending_change.index] = pending_change.new_value[31:0];
      end
      history.delete();
      changes_acked = 0;
      matched_version = 0;
      if (change_pending)
        history.push_back(pending_change);
    endfunction

    // REFERENCE ARITHMETIC
    function int bit_length(input longint unsigned value);
      int length;
      length = 0;
      while (value != 0) begin
        length++;
        value = value >> 1;
      end
      return length;
    endfunction

    function int weight_of(input logic [191:0] word, input int crystal);
      if (crystal < 9)
        return int'(word[6*crystal +: 6]);
      if (crystal < 17)
        return int'(word[64 + 6*(crystal - 9) +: 6]);
      return int'(word[128 + 6*(crystal - 17) +: 6]);
    endfunction

    function logic [31:0] cfg_value(input bit from_set, input int index, input int version);
      logic [31:0] value;
      if (from_set)
        return set_cfg[index];
      value = cfg_shadow[index];
      for (int k = history.size() - 1; k >= version; k--)
        if (!history[k].is_template && history[k].index == index)
          value = history[k].old_value[31:0];
      return value;
    endfunction

    function logic [191:0] tpl_value(input bit from_set, input int lane, input int word, input int version,
                                     output bit valid);
      logic [191:0] value;
      if (from_set) begin
        valid = set_tpl_valid[lane][word];
        return set_tpl[lane][word];
      end
      value = hw_tpl[lane][word];
      valid = hw_tpl_valid[lane][word];
      for (int k = history.size() - 1; k >= version; k--)
        if (history[k].is_template && history[k].lane == lane && history[k].word == word) begin
          value = history[k].old_value;
          valid = history[k].old_valid;
        end
      return value;
    endfunction

    // Energy bin and position class select the template words of a cluster.
    function int classify(input logic [319:0] cluster, input logic [31:0] config_values [CONFIGS]);
      int energy_sum;
      int energy_3x3;
      int seed;
      int bin;
      int position;
      energy_sum = 0;
      energy_3x3 = 0;
      for (int i = 0; i < crystal_count; i++) begin
        energy_sum += int'(cluster[12*i +: 12]);
        if (i / 5 >= 1 && i / 5 <= 3 && i % 5 >= 1 && i % 5 <= 3)
          energy_3x3 += int'(cluster[12*i +: 12]);
      end
      seed = int'(cluster[12*12 +: 12]);
      bin = 0;
      for (int j = 0; j < 9; j++)
        if (energy_sum >= int'(config_values[1 + j] & 32'h1FFFF))
          bin++;
      if (256 * seed >= int'(config_values[10] & 32'hFF) * energy_3x3)
        position = 0;
      else if (256 * seed >= int'(config_values[11] & 32'hFF) * energy_3x3)
        position = 1;
      else
        position = 2;
      return bin * 3 + position;
    endfunction

    // Hypothesis h sits in lane h % LANES of slot h / LANES.
    function logic [31:0] decide(input logic [319:0] cluster, input int pair, input logic [31:0] ratio_value,
                                 input logic [191:0] words [HYPOTHESES]);
      int norm [CRYSTALS];
      int seed;
      int shift;
      int squares;
      int residual_shift;
      bit flip [4];
      longint best_single;
      longint best_two;
      int best_single_hyp;
      int best_two_hyp;
      int two_code;
      longint residuals [HYPOTHESES];
      logic flag;

      // NORMALIZATION
      seed = int'(cluster[12*12 +: 12]);
      shift = bit_length(seed) > 8 ? bit_length(seed) - 8 : 0;
      squares = 0;
      for (int i = 0; i < crystal_count; i++) begin
        norm[i] = int'(cluster[12*i +: 12]) >> shift;
        if (norm[i] > 255)
          norm[i] = 255;
        squares += norm[i] * norm[i];
      end
      residual_shift = bit_length(squares) > 17 ? bit_length(squares) - 17 : 0;

      // ORIENTATION
      for (int axis = 0; axis < 4; axis++) begin
        int row_step;
        int column_step;
        int positive;
        int negative;
        int side;
        row_step = (axis == 0) ? 0 : 1;
        column_step = (axis == 1) ? 0 : ((axis == 3) ? -1 : 1);
        positive = 0;
        negative = 0;
        for (int i = 0; i < crystal_count; i++) begin
          side = row_step * (i / 5 - 2) + column_step * (i % 5 - 2);
          if (side > 0)
            positive += norm[i];
          else if (side < 0)
            negative += norm[i];
        end
        flip[axis] = negative > positive;
      end

      // FIT
      best_single = 0;
      best_two = 0;
      best_single_hyp = -1;
      best_two_hyp = -1;
      for (int hyp = 0; hyp < hyp_count; hyp++) begin
        int axis;
        longint correlation;
        longint product;
        longint scaled;
        longint residual;
        axis = (hyp < 4) ? hyp : (hyp - 4) % 4;
        correlation = 0;
        for (int i = 0; i < crystal_count; i++)
          correlation += longint'(norm[i]) * weight_of(words[hyp], flip[axis] ? 24 - i : i);
        if (correlation > 65535)
          correlation = 65535;
        product = (correlation * correlation) >> 11;
        scaled = (product * longint'(words[hyp][127:112])) >> 15;
        residual = (squares > scaled) ? ((longint'(squares) - scaled) >> residual_shift) : 0;
        if (hyp < 4) begin
          if (best_single_hyp < 0 || residual < best_single) begin
            best_single = residual;
            best_single_hyp = hyp;
          end
        end else if (best_two_hyp < 0 || residual < best_two) begin
          best_two = residual;
          best_two_hyp = hyp;
        end
        residuals[hyp] = residual;
      end

      // WINNERS
      // The lanes of the two-photon winner's slot whose residual ties with the winner's are decided in the lane stage.
      last_single_hyp = best_single_hyp;
      last_two_hyp = best_two_hyp;
      last_single_below = best_single < best_two;
      for (int lane = 0; lane < lane_count; lane++) begin
        last_tied_lanes[lane] = 0;
        if (best_two_hyp / LANES * LANES + lane >= 4 && best_two_hyp / LANES * LANES + lane < hyp_count)
          last_tied_lanes[lane] = residuals[best_two_hyp / LANES * LANES + lane] == best_two;
      end

      // DECISION
      flag = (256 * best_single) > (longint'(ratio_value & 32'hFFFF) * best_two);
      two_code = best_two_hyp - 4;
      return {flag, cluster[311:300], cluster[319:312], 2'(two_code % 4), 3'(two_code / 4), 4'(pair / 3),
              2'(pair % 3)};
    endfunction

    function logic [31:0] model_word(input logic [319:0] cluster, input bit from_set, input int version,
                                     output bit complete);
      logic [31:0] config_values [CONFIGS];
      logic [191:0] words [HYPOTHESES];
      int pair;
      bit valid;
      for (int i = 0; i < config_count; i++)
        config_values[i] = cfg_value(from_set, i, version);
      pair = classify(cluster, config_values);
      complete = 1;
      for (int hyp = 0; hyp < hyp_count; hyp++) begin
        words[hyp] = tpl_value(from_set, hyp % LANES, pair * SLOTS + hyp / LANES, version, valid);
        if (!valid)
          complete = 0;
      end
      return decide(cluster, pair, config_values[0], words);
    endfunction

    function logic [31:0] tag_fields(input logic [319:0] cluster);
      return {20'h0, cluster[311:300], cluster[319:312]};
    endfunction

    // SCOREBOARD
    function void check_word(input expect_t entry, input logic [31:0] word);
      int low;
      int high;
      int found;
      bit complete;
      logic [31:0] expected;
      low = (entry.version_low > matched_version) ? entry.version_low : matched_version;
      high = history.size();
      found = -1;
      for (int version = low; version <= high && found < 0; version++) begin
        expected = model_word(entry.data, 0, version, complete);
        if (!complete)
          fail($sformatf("bench: cluster %h needs a template word that was never loaded", tag_fields(entry.data)));
        if (expected == word)
          found = version;
      end
      if (found < 0) begin
        expected = model_word(entry.data, 0, low, complete);
        if (high > low)
          fail($sformatf("decision word %h, expected %h (or up to version %h) for the cluster sent in core cycle %0d",
                         word, expected, model_word(entry.data, 0, high, complete), entry.send_cycle));
        else
          fail($sformatf("decision word %h, expected %h for the cluster sent in core cycle %0d", word, expected,
                         entry.send_cycle));
        return;
      end
      cover_word();
      if (found > 0 && model_word(entry.data, 0, found - 1, complete) != word)
        history[found - 1].shown++;
      matched_version = found;
    endfunction

    // COVERAGE OF LANES AND SLOTS
    // A delivered word counts for the hypotheses that decided it: the two-photon winner, whose number the word
    // carries, and the single-shower winner when its residual is below R2. A hypothesis taken on the wrong track, or
    // in the wrong lane or slot, would then change the word. At 3 lanes slot 1 holds s3 beside t0 and t1; at 4
    // lanes no slot holds both tracks, and the track changes with the slot. The lanes of the winner's slot that tie
    // with it are counted in pairs, because the lane stage decides between them.
    function void cover_word();
      hyp_decided[last_two_hyp]++;
      if (last_single_below)
        hyp_decided[last_single_hyp]++;
      for (int first = 0; first < lane_count; first++)
        for (int second = first + 1; second < lane_count; second++)
          if (last_tied_lanes[first] && last_tied_lanes[second])
            lanes_tied[first][second]++;
    endfunction

    function void check_numbering(input string what);
      int missing;
      missing = 0;
      for (int hyp = 0; hyp < hyp_count; hyp++)
        if (hyp_decided[hyp] == 0) begin
          missing++;
          fail($sformatf("%s: hypothesis %0d (%s, slot %0d, lane %0d) decided no delivered word", what, hyp,
                         (hyp < 4) ? "single" : "two-photon", hyp / LANES, hyp % LANES));
        end
      if (missing == 0)
        $display("%s: every hypothesis of the %0d slots and %0d lanes decided a delivered word", what, SLOTS, LANES);
    endfunction

    function void check_slot_ties(input string what);
      int pairs;
      pairs = 0;
      for (int first = 0; first < lane_count; first++)
        for (int second = first + 1; second < lane_count; second++)
          if (lanes_tied[first][second] == 0)
            fail($sformatf("%s: no two-photon tie between lanes %0d and %0d of one slot decided a word", what, first,
                           second));
          else
            pairs++;
      $display("%s: two-photon ties inside one slot between %0d pairs of lanes", what, pairs);
    endfunction

    // REGISTER OPERATIONS
    // Operations queue up for the register master, which runs them in order. Expected values are taken when an
    // operation is queued.
    function void op_push(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          input reg_action_t action, input logic [31:0] expected, input string what);
      reg_op_t op;
      op.write = write;
      op.addr = addr;
      op.data = data;
      op.action = action;
      op.expected = expected;
      op.part = 0;
      op.word_check = 0;
      op.expected_word = '0;
      op.what = what;
      reg_ops.push_back(op);
    endfunction

    function void op_write(input logic [7:0] addr, input logic [31:0] data);
      op_push(1, addr, data, ON_NONE, 32'h0, "");
    endfunction

    function void op_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
      op_push(0, addr, 32'h0, ON_EXPECT, expected, what);
    endfunction

    // Goes to the head of the queue, ahead of an access that a reset dropped.
    function void op_probe(input logic [7:0] addr, input logic [31:0] expected, input string what);
      reg_op_t op;
      op.write = 0;
      op.addr = addr;
      op.data = 32'h0;
      op.action = ON_EXPECT;
      op.expected = expected;
      op.part = 0;
      op.word_check = 0;
      op.expected_word = '0;
      op.what = what;
      reg_ops.push_front(op);
    endfunction

    function void op_read(input logic [7:0] addr);
      op_push(0, addr, 32'h0, ON_STORE, 32'h0, "");
    endfunction

    function logic [31:0] read_value();
      if (read_results.size() == 0) begin
        fail("bench: no register value was read");
        return 32'h0;
      end
      return read_results.pop_front();
    endfunction

    function void reg_complete(input logic [31:0] rdata);
      reg_op_t op;
      op = reg_ops.pop_front();
      case (op.action)
        ON_EXPECT:
          if (rdata !== op.expected)
            fail($sformatf("%s: register %h reads %h, expected %h", op.what, op.addr, rdata, op.expected));
        ON_STORE:
          read_results.push_back(rdata);
        ON_CHANGE:
          change_acknowledged();
        ON_STAGING: begin
          staging_read[32*op.part +: 32] = rdata;
          if (op.word_check && staging_read !== op.expected_word)
            fail($sformatf("%s: staging reads %h, expected %h", op.what, staging_read, op.expected_word));
        end
        default: ;
      endcase
    endfunction

    function void op_cfg_write(input int index, input logic [31:0] value, input bit must_show);
      change_t change;
      change.is_template = 0;
      change.index = index;
      change.lane = 0;
      change.word = 0;
      change.old_value = {160'h0, cfg_shadow[index]};
      change.old_valid = 1;
      change.new_value = {160'h0, value & cfg_mask(index)};
      change.must_show = must_show;
      change.shown = 0;
      change_begin(change);
      op_push(1, ADDR_RATIO + 8'(index), value, ON_CHANGE, 32'h0, "");
    endfunction

    function void op_config(input string what);
      for (int i = 0; i < config_count; i++)
        op_expect(ADDR_RATIO + 8'(i), cfg_shadow[i], what);
    endfunction

    function void op_counters(input string what);
      op_expect(ADDR_COUNT_IN, count_in, {what, ", COUNT_IN"});
      op_expect(ADDR_COUNT_OUT, count_out, {what, ", COUNT_OUT"});
      op_expect(ADDR_COUNT_PI0, count_pi0, {what, ", COUNT_PI0"});
      op_expect(ADDR_COUNT_DROP, count_drop, {what, ", COUNT_DROP"});
    endfunction

    function logic [31:0] tpl_command(input bit commit, input int lane, input int word);
      return {15'h0, commit, 5'h0, 3'(lane), 8'(word)};
    endfunction

    function void op_staging(input logic [191:0] data);
      for (int part = 0; part < 6; part++)
        if (!staging_known || staging_shadow[32*part +: 32] !== data[32*part +: 32])
          op_write(ADDR_TPL_DATA + 8'(part), data[32*part +: 32]);
      staging_shadow = data;
      staging_known = 1;
    endfunction

    function void op_commit(input int lane, input int word, input logic [191:0] data, input bit must_show);
      change_t change;
      op_staging(data);
      if (lane < LANES) begin
        change.is_template = 1;
        change.index = 0;
        change.lane = lane;
        change.word = word;
        change.old_value = hw_tpl[lane][word];
        change.old_valid = hw_tpl_valid[lane][word];
        change.new_value = data;
        change.must_show = must_show;
        change.shown = 0;
        change_begin(change);
        op_push(1, ADDR_TPL_CMD, tpl_command(1, lane, word), ON_CHANGE, 32'h0, "");
      end else begin
        op_write(ADDR_TPL_CMD, tpl_command(1, lane, word));
      end
    endfunction

    function void op_staging_check(input logic [191:0] expected, input bit known, input string what);
      reg_op_t op;
      for (int part = 0; part < 6; part++) begin
        op.write = 0;
        op.addr = ADDR_TPL_DATA + 8'(part);
        op.data = 32'h0;
        op.action = ON_STAGING;
        op.expected = 32'h0;
        op.part = part;
        op.word_check = known && part == 5;
        op.expected_word = expected;
        op.what = what;
        reg_ops.push_back(op);
      end
      staging_shadow = expected;
      staging_known = known;
    endfunction

    // A fetch from a lane at or above LANES leaves the staging register as it was.
    function void op_fetch_check(input int lane, input int word);
      op_write(ADDR_TPL_CMD, tpl_command(0, lane, word));
      if (lane < LANES)
        op_staging_check(hw_tpl[lane][word], hw_tpl_valid[lane][word],
                         $sformatf("fetch of lane %0d word %0d", lane, word));
      else
        op_staging_check(staging_shadow, staging_known, $sformatf("fetch from lane %0d", lane));
    endfunction

    // VECTOR SETS
    function void load_set(input string name);
      string folder;
      int lane;
      int word;
      int mismatches;
      bit complete;
      logic [31:0] word_model;
      set_name = name;
      // A revision's patched vectors lie in its sources copy, named by +cases
      if (!$value$plusargs("cases=%s", folder))
        folder = "tests/cases/";
      folder = {folder, name, "/"};
      for (int i = 0; i < 3; i++)
        vec_sizes[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "sizes.mem"}, vec_sizes);
      template_count = int'(vec_sizes[0]);
      cluster_count = int'(vec_sizes[1]);
      if (vec_sizes[0] > MAX_TEMPLATES || vec_sizes[1] > MAX_CLUSTERS || vec_sizes[1] == 0 ||
          vec_sizes[2] != vec_sizes[1]) begin
        fail($sformatf("vector set %s: sizes %h %h %h unreadable or out of range", name, vec_sizes[0], vec_sizes[1],
                       vec_sizes[2]));
        finish();
        return;
      end
      set_cfg[CONFIGS - 1] = 32'hDEAD_BEEF;
      vec_templates[template_count - 1] = {208{1'b1}};
      vec_clusters[cluster_count - 1] = {320{1'b1}};
      vec_decisions[cluster_count - 1] = 32'hDEAD_BEEF;
      $readmemh({folder, "config.mem"}, set_cfg);
      if (template_count > 0)
        $readmemh({folder, "templates.mem"}, vec_templates);
      $readmemh({folder, "clusters.mem"}, vec_clusters);
      $readmemh({folder, "decisions.mem"}, vec_decisions);
      if (set_cfg[CONFIGS - 1] === 32'hDEAD_BEEF || vec_decisions[cluster_count - 1] === 32'hDEAD_BEEF ||
          vec_clusters[cluster_count - 1] === {320{1'b1}} ||
          (template_count > 0 && vec_templates[template_count - 1] === {208{1'b1}})) begin
        fail($sformatf("vector set %s: a file is missing or short", name));
        finish();
        return;
      end
      for (int l = 0; l < lane_count; l++)
        for (int w = 0; w < word_count; w++)
          set_tpl_valid[l][w] = 0;
      for (int i = 0; i < template_count; i++) begin
        lane = int'(vec_templates[i][207:200]);
        word = int'(vec_templates[i][199:192]);
        if (lane >= LANES)
          fail($sformatf("vector set %s: template line %0d names lane %0d", name, i, lane));
        else begin
          set_tpl[lane][word] = vec_templates[i][191:0];
          set_tpl_valid[lane][word] = 1;
        end
      end

      // The bench's own arithmetic must agree with every expected word of the set.
      mismatches = 0;
      for (int i = 0; i < cluster_count; i++) begin
        word_model = model_word(vec_clusters[i], 1, 0, complete);
        if (!complete || word_model !== vec_decisions[i]) begin
          mismatches++;
          if (mismatches <= 3)
            $display("set %s line %0d: expected word %h, bench arithmetic %h%s", name, i, vec_decisions[i],
                     word_model, complete ? "" : " (template words missing from the set)");
        end
      end
      if (mismatches > 0)
        fail($sformatf("vector set %s: %0d expected words differ from the bench arithmetic", name, mismatches));
      $display("set %s: %0d template words, %0d clusters", name, template_count, cluster_count);
    endfunction

    function void op_load_config();
      for (int i = 0; i < config_count; i++)
        if ((set_cfg[i] & cfg_mask(i)) !== cfg_shadow[i])
          op_cfg_write(i, set_cfg[i], 0);
    endfunction

    function void op_load_pair(input int pair);
      int word;
      for (int hyp = 0; hyp < hyp_count; hyp++) begin
        word = pair * SLOTS + hyp / LANES;
        if (!set_tpl_valid[hyp % LANES][word])
          fail($sformatf("vector set %s has no template for lane %0d word %0d", set_name, hyp % LANES, word));
        else if (!hw_tpl_valid[hyp % LANES][word] || hw_tpl[hyp % LANES][word] !== set_tpl[hyp % LANES][word])
          op_commit(hyp % LANES, word, set_tpl[hyp % LANES][word], 0);
      end
    endfunction

    function void op_load_all_templates();
      int lane;
      int word;
      for (int i = 0; i < template_count; i++) begin
        lane = int'(vec_templates[i][207:200]);
        word = int'(vec_templates[i][199:192]);
        if (lane < LANES && (!hw_tpl_valid[lane][word] || hw_tpl[lane][word] !== set_tpl[lane][word]))
          op_commit(lane, word, set_tpl[lane][word], 0);
      end
    endfunction

    // POOL
    // The most frequent (bin, class) pairs of the set give a pool of clusters that needs few template words.
    function void choose_pool(input int pair_count);
      int frequency [PAIRS];
      int pair;
      int best;
      bit taken;
      pool.delete();
      pool_pairs.delete();
      pool_next = 0;
      for (int p = 0; p < PAIRS; p++)
        frequency[p] = 0;
      for (int i = 0; i < cluster_count; i++) begin
        pair = int'(vec_decisions[i][5:2]) * 3 + int'(vec_decisions[i][1:0]);
        if (pair < PAIRS)
          frequency[pair]++;
      end
      for (int n = 0; n < pair_count; n++) begin
        best = -1;
        for (int p = 0; p < PAIRS; p++) begin
          taken = 0;
          foreach (pool_pairs[k])
            if (pool_pairs[k] == p)
              taken = 1;
          if (!taken && frequency[p] > 0 && (best < 0 || frequency[p] > frequency[best]))
            best = p;
        end
        if (best >= 0)
          pool_pairs.push_back(best);
      end
      for (int i = 0; i < cluster_count; i++) begin
        pair = int'(vec_decisions[i][5:2]) * 3 + int'(vec_decisions[i][1:0]);
        foreach (pool_pairs[k])
          if (pool_pairs[k] == pair)
            pool.push_back(i);
      end
      if (pool.size() == 0) begin
        fail($sformatf("vector set %s gives no pool of clusters", set_name));
        finish();
        return;
      end
      $display("pool: %0d clusters of %0d (bin, class) pairs", pool.size(), pool_pairs.size());
    endfunction

    function void op_load_pool();
      foreach (pool_pairs[k])
        op_load_pair(pool_pairs[k]);
    endfunction

    // Bunch-crossing ID and seed address only pass through the block, so a running tag in them makes every pool
    // cluster unique in the decision stream.
    function logic [319:0] pool_cluster();
      logic [319:0] data;
      data = vec_clusters[pool[pool_next % pool.size()]];
      pool_next++;
      data[311:300] = 12'(tag_next);
      data[319:312] = 8'(tag_next >> 12);
      tag_next++;
      return data;
    endfunction

    // SOURCE QUEUE
    function void queue_cluster(input logic [319:0] data, input int gap, input longint not_before);
      send_t item;
      item.data = data;
      item.gap = gap;
      item.not_before = not_before;
      source_queue.push_back(item);
    endfunction

    // Bursts of 1 to burst_max back-to-back clusters, with gap_min to gap_max idle cycles before each burst.
    function void queue_pool_stream(input int count, input int burst_max, input int gap_min, input int gap_max);
      int length;
      while (count > 0) begin
        length = random_range(1, burst_max);
        if (length > count)
          length = count;
        for (int i = 0; i < length; i++)
          queue_cluster(pool_cluster(), (i == 0) ? random_range(gap_min, gap_max) : 0, 0);
        count -= length;
      end
    endfunction

    function void queue_set_stream(input int first, input int count, input int burst_max, input int gap_min,
                                   input int gap_max);
      int length;
      int index;
      index = first;
      while (index < first + count) begin
        length = random_range(1, burst_max);
        if (index + length > first + count)
          length = first + count - index;
        for (int i = 0; i < length; i++)
          queue_cluster(vec_clusters[index + i], (i == 0) ? random_range(gap_min, gap_max) : 0, 0);
        index += length;
      end
    endfunction

    // ORIENTATION TIES
    // A copy of the cluster with energy moved between two crystals of the outer ring, so that the normalized sum on
    // the negative side of the axis minus the sum on the positive side equals target. The seed, the energy sum and
    // the 3x3 sum stay, so the bin, the class and the template words stay.
    function bit orientation_tie(input logic [319:0] base, input int axis, input int target,
                                 output logic [319:0] result);
      int energy [CRYSTALS];
      int norm [CRYSTALS];
      int weight [CRYSTALS];
      int shift;
      int unit;
      int difference;
      int change;
      int step;
      int count;
      int row_step;
      int column_step;
      int side;
      result = base;
      shift = bit_length(base[12*12 +: 12]) > 8 ? bit_length(base[12*12 +: 12]) - 8 : 0;
      unit = 1 << shift;
      row_step = (axis == 0) ? 0 : 1;
      column_step = (axis == 1) ? 0 : ((axis == 3) ? -1 : 1);
      difference = 0;
      for (int i = 0; i < crystal_count; i++) begin
        energy[i] = int'(base[12*i +: 12]);
        norm[i] = energy[i] >> shift;
        if (norm[i] > 255)
          norm[i] = 255;
        side = row_step * (i / 5 - 2) + column_step * (i % 5 - 2);
        weight[i] = (side < 0) ? 1 : ((side > 0) ? -1 : 0);
        difference += weight[i] * norm[i];
      end
      change = target - difference;
      if (change == 0)
        return 1;
      for (int from = 0; from < crystal_count; from++)
        for (int to = 0; to < crystal_count; to++) begin
          step = weight[to] - weight[from];
          if (from != to && (from / 5 % 4 == 0 || from % 5 % 4 == 0) && (to / 5 % 4 == 0 || to % 5 % 4 == 0) &&
              step != 0 && change % step == 0 && change / step > 0) begin
            count = change / step;
            if (energy[from] >= count * unit && (energy[from] >> shift) < 255 && norm[to] + count < 255 &&
                energy[to] + count * unit <= 4095) begin
              result[12*from +: 12] = 12'(energy[from] - count * unit);
              result[12*to +: 12] = 12'(energy[to] + count * unit);
              return 1;
            end
          end
        end
      return 0;
    endfunction

    // RANDOM WINDOWS
    // A shower of random height and spread around a random peak position, with random noise, or plain random
    // energies. Only windows whose bin and class have all their template words loaded are kept.
    function bit random_window(output logic [319:0] cluster);
      int peak;
      int spread;
      int peak_row;
      int peak_column;
      int distance;
      int energy;
      int pair;
      logic [31:0] config_values [CONFIGS];
      bit valid;
      peak = random_range(0, 4095);
      spread = random_range(1, 6);
      peak_row = random_range(1, 3);
      peak_column = random_range(1, 3);
      for (int i = 0; i < crystal_count; i++) begin
        distance = (i / 5 - peak_row) * (i / 5 - peak_row) + (i % 5 - peak_column) * (i % 5 - peak_column);
        if (random_range(0, 7) == 0)
          energy = random_range(0, 4095);
        else
          energy = (peak >> (distance * spread / 2)) + random_range(0, 1 << random_range(0, 6));
        cluster[12*i +: 12] = 12'((energy > 4095) ? 4095 : energy);
      end
      cluster[311:300] = 12'(random_word());
      cluster[319:312] = 8'(random_word());
      for (int i = 0; i < config_count; i++)
        config_values[i] = cfg_shadow[i];
      pair = classify(cluster, config_values);
      for (int hyp = 0; hyp < hyp_count; hyp++) begin
        void'(tpl_value(0, hyp % LANES, pair * SLOTS + hyp / LANES, history.size(), valid));
        if (!valid)
          return 0;
      end
      return 1;
    endfunction

    // A copy of the cluster whose energy sum is target, changed only in the outer ring, so that the seed and the
    // 3x3 sum stay. It is kept only if the template words of its new bin are loaded.
    function bit energy_sum_window(input logic [319:0] base, input int target, output logic [319:0] result);
      int change;
      int energy;
      int amount;
      logic [31:0] config_values [CONFIGS];
      bit valid;
      int pair;
      result = base;
      change = target;
      for (int i = 0; i < crystal_count; i++)
        change -= int'(base[12*i +: 12]);
      for (int i = 0; i < crystal_count && change != 0; i++)
        if (i / 5 % 4 == 0 || i % 5 % 4 == 0) begin
          energy = int'(result[12*i +: 12]);
          amount = (change > 0) ? ((change < 4095 - energy) ? change : 4095 - energy)
                                : ((-change < energy) ? change : -energy);
          result[12*i +: 12] = 12'(energy + amount);
          change -= amount;
        end
      if (change != 0)
        return 0;
      for (int i = 0; i < config_count; i++)
        config_values[i] = cfg_shadow[i];
      pair = classify(result, config_values);
      for (int hyp = 0; hyp < hyp_count; hyp++) begin
        void'(tpl_value(0, hyp % LANES, pair * SLOTS + hyp / LANES, history.size(), valid));
        if (!valid)
          return 0;
      end
      return 1;
    endfunction

    // Number of pool words that a change would alter.
    function int changed_words(input change_t change);
      int changed;
      bit complete;
      logic [31:0] word_before;
      changed = 0;
      foreach (pool[k]) begin
        word_before = model_word(vec_clusters[pool[k]], 0, history.size(), complete);
        history.push_back(change);
        if (change.is_template)
          hw_tpl[change.lane][change.word] = change.new_value;
        else
          cfg_shadow[change.index] = change.new_value[31:0];
        if (model_word(vec_clusters[pool[k]], 0, history.size(), complete) != word_before)
          changed++;
        if (change.is_template)
          hw_tpl[change.lane][change.word] = change.old_value;
        else
          cfg_shadow[change.index] = change.old_value[31:0];
        void'(history.pop_back());
      end
      return changed;
    endfunction

  endclass

endpackage
