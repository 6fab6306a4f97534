package det_tb_sram_check_pkg;

  import det_tb_model_pkg::word_t;

  // SRAM roles
  localparam int GRAM = 0;
  localparam int MATCHED = 1;
  localparam int ITERATE = 2;
  localparam int PRODUCT = 3;
  localparam int OUTPUT = 4;

  // kinds of word, as bits of a mask
  localparam bit [5:0] WORD_GRAM = 6'b000001;
  localparam bit [5:0] WORD_MATCHED = 6'b000010;
  localparam bit [5:0] WORD_SEED = 6'b000100;
  localparam bit [5:0] WORD_ITERATE = 6'b001000;
  localparam bit [5:0] WORD_PRODUCT = 6'b010000;
  localparam bit [5:0] WORD_SYMBOL = 6'b100000;

  // pass kinds
  localparam int PASS_P = 0;
  localparam int PASS_X = 1;
  localparam int PASS_APPLY = 2;

  typedef struct {
    int     kind;
    longint start_edge;                  // T_w
    longint held_address [4];
    bit     held [4];
    int     slot;
    int     buffer;
    int     result_buffer;
    int     step;                        // h
    bit     decoded;
  } pass_t;

  typedef struct {
    int slot;
    int kind;
    int step;
  } slot_pass_t;

  typedef struct {
    int     epoch;
    longint start_edge;                  // T of the pair's first window
    int     parity;
    bit     lone;                        // slot B idle
  } pair_record_t;

  // BENCH SETTINGS

  int     tiles = 16;
  longint edge_origin_ps = 0;
  longint period_ps = 1000;
  longint epoch_start_ps [$];            // core reset releases
  longint epoch_end_ps [$];              // the following assertions

  bit [5:0] known_words [word_t];
  int       access_epochs [];             // epoch of each access, -1 outside every epoch

  // RESULTS

  int errors;
  int passes_seen;
  int pairs_seen;
  int max_latency;
  int idle_gaps [int];                   // pairs by idle windows since the pair before, in one reset epoch
  int lone_pairs;                        // pairs with slot B idle
  pair_record_t pairs [$];
  string role_names [5];

  function automatic void add_word(word_t word, bit [5:0] kind);
    if (known_words.exists(word))
      known_words[word] = known_words[word] | kind;
    else
      known_words[word] = kind;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR: SRAM %s", message);
  endfunction

  function automatic string role_text(int role);
    case (role)
      GRAM: return "Gram";
      MATCHED: return "matched filter";
      ITERATE: return "iterate";
      PRODUCT: return "product";
      default: return "output";
    endcase
  endfunction

  function automatic string pass_text(int kind);
    case (kind)
      PASS_P: return "P";
      PASS_X: return "X";
      default: return "apply";
    endcase
  endfunction

  function automatic bit [4:0] roles_of_word(logic [255:0] data);
    bit [5:0] kind;
    bit [4:0] roles = '0;
    if ($isunknown(data) || !known_words.exists(word_t'(data)))
      return '0;
    kind = known_words[word_t'(data)];
    if (kind & WORD_GRAM)
      roles[GRAM] = 1'b1;
    if (kind & WORD_MATCHED)
      roles[MATCHED] = 1'b1;
    if (kind & (WORD_SEED | WORD_ITERATE))
      roles[ITERATE] = 1'b1;
    if (kind & WORD_PRODUCT)
      roles[PRODUCT] = 1'b1;
    if (kind & WORD_SYMBOL)
      roles[OUTPUT] = 1'b1;
    return roles;
  endfunction

  function automatic int epoch_of(longint time_ps);
    foreach (epoch_start_ps[i])
      if (time_ps > epoch_start_ps[i] && time_ps < epoch_end_ps[i])
        return i;
    return -1;
  endfunction

  function automatic int one_hot_index(bit [4:0] value);
    for (int i = 0; i < 5; i++)
      if (value == (5'b1 << i))
        return i;
    return -1;
  endfunction

  // ROLES

  // The SRAMs are told apart by what is written into them, so that the
  // check does not depend on instance names.
  function automatic bit find_roles(ref string instance_role [string], output string by_role [5]);
    bit [4:0] candidates [string];
    bit changed;
    bit [4:0] taken = '0;

    foreach (det_sram_trace_pkg::accesses[i]) begin
      det_sram_trace_pkg::access_t access = det_sram_trace_pkg::accesses[i];
      bit [4:0] roles;
      if (access_epochs[i] < 0)
        continue;
      if (!candidates.exists(access.instance_name))
        candidates[access.instance_name] = 5'b11111;
      if (!access.write)
        continue;
      roles = roles_of_word(access.data);
      if (roles != 0)
        candidates[access.instance_name] &= roles;
    end
    if (candidates.size() > 5)
      report($sformatf("trace holds %0d instances, more than five", candidates.size()));

    do begin
      changed = 1'b0;
      foreach (candidates[name]) begin
        int role = one_hot_index(candidates[name]);
        if (role >= 0 && !taken[role]) begin
          taken[role] = 1'b1;
          by_role[role] = name;
          instance_role[name] = role_text(role);
          changed = 1'b1;
          foreach (candidates[other])
            if (other != name)
              candidates[other] &= ~(5'b1 << role);
        end
      end
    end while (changed);

    foreach (candidates[name]) begin
      if (!instance_role.exists(name)) begin
        report($sformatf("cannot tell the role of %s (candidates %b)", name, candidates[name]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CHECK

  function automatic void check();
    string instance_role [string];
    string by_role [5];
    int role_index [string];
    int at_edge [longint];
    bit claimed [];
    pass_t passes [longint];
    slot_pass_t pair_order [$];
    int rows = tiles / 4;
    int product_passes = (8 + rows - 1) / rows;
    int apply_passes = (12 + rows - 1) / rows;
    int relative_edge [4] = '{0, 5, 6, 7};

    // The epoch of each access is found once, since a run with a reset at
    // every step holds over a hundred epochs.
    access_epochs = new[det_sram_trace_pkg::accesses.size()];
    foreach (det_sram_trace_pkg::accesses[i])
      access_epochs[i] = epoch_of(det_sram_trace_pkg::accesses[i].time_ps);

    errors = 0;
    passes_seen = 0;
    pairs_seen = 0;
    max_latency = 0;
    idle_gaps.delete();
    lone_pairs = 0;
    pairs.delete();
    if (!find_roles(instance_role, by_role))
      return;
    foreach (by_role[role]) begin
      role_names[role] = by_role[role];
      if (by_role[role] != "")
        role_index[by_role[role]] = role;
    end

    // pair pair_order
    for (int k = 0; k < 3; k++)
      for (int kind = PASS_P; kind <= PASS_X; kind++)
        for (int slot = 0; slot < 2; slot++)
          for (int step = 0; step < product_passes; step++)
            pair_order.push_back('{slot, kind, step});
    for (int slot = 0; slot < 2; slot++)
      for (int step = 0; step < apply_passes; step++)
        pair_order.push_back('{slot, PASS_APPLY, step});

    claimed = new[det_sram_trace_pkg::accesses.size()];

    // one access per SRAM and cycle
    foreach (det_sram_trace_pkg::accesses[i]) begin
      det_sram_trace_pkg::access_t access = det_sram_trace_pkg::accesses[i];
      longint offset = access.time_ps - edge_origin_ps;
      longint key;
      int role;
      if (access_epochs[i] < 0)
        continue;
      if (offset % period_ps != 0) begin
        report($sformatf("access of %s at %0d ps is off the core_clk edges", access.instance_name, access.time_ps));
        continue;
      end
      if (!role_index.exists(access.instance_name))
        continue;
      role = role_index[access.instance_name];
      key = (longint'(role) << 48) + offset / period_ps;
      if (at_edge.exists(key))
        report($sformatf("%s SRAM has two accesses at cycle %0d", role_text(role), offset / period_ps));
      else
        at_edge[key] = i;
    end

    foreach (epoch_start_ps[epoch]) begin
      longint first_edge = (epoch_start_ps[epoch] - edge_origin_ps + period_ps - 1) / period_ps;
      longint last_edge = (epoch_end_ps[epoch] - edge_origin_ps - 1) / period_ps;
      longint phase_edge = -1;
      int previous_parity = -1;
      longint next_free_window;
      passes.delete();

      // held-row reads
      foreach (det_sram_trace_pkg::accesses[i]) if (access_epochs[i] == epoch) begin
        det_sram_trace_pkg::access_t access = det_sram_trace_pkg::accesses[i];
        longint cycle;
        longint window;
        int relative;
        int group = -1;
        int role;
        int kind;
        if (!role_index.exists(access.instance_name) || access.write)
          continue;
        role = role_index[access.instance_name];
        if (role == ITERATE)
          kind = PASS_P;
        else if (role == PRODUCT)
          kind = PASS_X;
        else if (role == MATCHED)
          kind = PASS_APPLY;
        else
          continue;
        cycle = (access.time_ps - edge_origin_ps) / period_ps;
        if (phase_edge < 0)
          phase_edge = cycle;
        window = (cycle - phase_edge) / 8;
        relative = int'((cycle - phase_edge) % 8);
        for (int g = 0; g < rows; g++)
          if (relative_edge[g] == relative)
            group = g;
        claimed[i] = 1'b1;
        if (group < 0) begin
          report($sformatf("%s read at cycle %0d is at relative edge %0d of its window", role_text(role), cycle, relative));
          continue;
        end
        if (!passes.exists(window + 1)) begin
          pass_t fresh;
          fresh.kind = kind;
          fresh.start_edge = phase_edge + 8 * (window + 1);
          fresh.held = '{default: 1'b0};
          fresh.held_address = '{default: 0};
          fresh.decoded = 1'b0;
          fresh.result_buffer = -1;
          passes[window + 1] = fresh;
        end
        if (passes[window + 1].kind != kind) begin
          report($sformatf("window at cycle %0d holds rows for both a %s and a %s pass", passes[window + 1].start_edge,
                           pass_text(passes[window + 1].kind), pass_text(kind)));
          continue;
        end
        passes[window + 1].held[group] = 1'b1;
        passes[window + 1].held_address[group] = access.address;
      end

      // each pass: held rows, stream and results
      foreach (passes[window]) begin
        pass_t pass = passes[window];
        int first_row;
        int row_limit = pass.kind == PASS_APPLY ? 12 : 8;
        string name;
        if (!pass.held[0]) begin
          report($sformatf("%s pass at cycle %0d has no held read for row group 0", pass_text(pass.kind), pass.start_edge));
          continue;
        end
        case (pass.kind)
          PASS_P: begin
            pass.buffer = pass.held_address[0] / 8;
            first_row = pass.held_address[0] % 8;
            pass.slot = pass.buffer % 2;
          end
          PASS_X: begin
            pass.slot = pass.held_address[0] / 8;
            first_row = pass.held_address[0] % 8;
            pass.buffer = -1;
            if (pass.slot > 1) begin
              report($sformatf("X pass at cycle %0d holds product word %0d", pass.start_edge, pass.held_address[0]));
              continue;
            end
          end
          default: begin
            pass.buffer = pass.held_address[0] / 16;
            first_row = pass.held_address[0] % 16;
            pass.slot = pass.buffer % 2;
          end
        endcase
        if (first_row % rows != 0 || first_row >= row_limit) begin
          report($sformatf("%s pass at cycle %0d starts at row %0d", pass_text(pass.kind), pass.start_edge, first_row));
          continue;
        end
        pass.step = first_row / rows;
        pass.decoded = 1'b1;
        name = $sformatf("%s pass (slot %0d, step %0d) at cycle %0d", pass_text(pass.kind), pass.slot, pass.step,
                         pass.start_edge);

        for (int g = 1; g < rows; g++) begin
          int row = first_row + g;
          int expected;
          if (row >= row_limit)
            continue;
          expected = pass.kind == PASS_P ? 8 * pass.buffer + row :
                     pass.kind == PASS_X ? 8 * pass.slot + row : 16 * pass.buffer + row;
          if (!pass.held[g]) begin
            if (pass.start_edge - 8 + relative_edge[g] <= last_edge)
              report($sformatf("%s: no held read for row group %0d", name, g));
          end else if (pass.held_address[g] != expected) begin
            report($sformatf("%s: row group %0d held word %0d, expected %0d", name, g, pass.held_address[g], expected));
          end
        end

        if (pass.kind == PASS_P) begin
          for (int k = 0; k < 8; k++) begin
            longint cycle = pass.start_edge + k;
            longint key = (longint'(GRAM) << 48) + cycle;
            if (cycle > last_edge)
              break;
            if (!at_edge.exists(key) || det_sram_trace_pkg::accesses[at_edge[key]].write)
              report($sformatf("%s: no Gram read of beat %0d at cycle %0d", name, k, cycle));
            else if (det_sram_trace_pkg::accesses[at_edge[key]].address != 8 * pass.buffer + k)
              report($sformatf("%s: Gram read of beat %0d at word %0d, expected %0d", name, k,
                               det_sram_trace_pkg::accesses[at_edge[key]].address, 8 * pass.buffer + k));
            else
              claimed[at_edge[key]] = 1'b1;
          end
        end

        for (int g = 0; g < rows; g++) begin
          int row = first_row + g;
          int target = pass.kind == PASS_P ? PRODUCT : pass.kind == PASS_X ? ITERATE : OUTPUT;
          longint cycle = pass.start_edge + 7 + 10 + g;
          longint key = (longint'(target) << 48) + cycle;
          bit found = 1'b0;
          if (row >= row_limit || cycle > last_edge)
            continue;
          if (at_edge.exists(key) && det_sram_trace_pkg::accesses[at_edge[key]].write) begin
            int address = det_sram_trace_pkg::accesses[at_edge[key]].address;
            case (pass.kind)
              PASS_P: found = address == 8 * pass.slot + row;
              PASS_X: begin
                found = address % 8 == row && (address / 8) % 2 == pass.slot;
                if (found && pass.result_buffer >= 0 && pass.result_buffer != address / 8)
                  report($sformatf("%s: results go to iterate buffers %0d and %0d", name, pass.result_buffer, address / 8));
                if (found)
                  pass.result_buffer = address / 8;
              end
              default: found = address == 16 * pass.buffer + row;
            endcase
          end
          if (found) begin
            claimed[at_edge[key]] = 1'b1;
            if (10 + g > max_latency)
              max_latency = 10 + g;
          end else begin
            int late = -1;
            for (longint probe = pass.start_edge + 8; probe <= pass.start_edge + 48; probe++) begin
              longint other = (longint'(target) << 48) + probe;
              if (at_edge.exists(other) && det_sram_trace_pkg::accesses[at_edge[other]].write && late < 0 &&
                  det_sram_trace_pkg::accesses[at_edge[other]].address % 8 == row % 8)
                late = int'(probe - pass.start_edge - 7);
            end
            if (late > max_latency)
              max_latency = late;
            report($sformatf("%s: row group %0d (row %0d) not written to the %s SRAM at cycle %0d (latency 10 + %0d)%s",
                             name, g, row, role_text(target), cycle, g,
                             late >= 0 ? $sformatf(", a write of that row follows %0d edges after beat 7", late) : ""));
          end
        end
        passes[window] = pass;
        passes_seen++;
      end

      // pair pair_order
      next_free_window = -1000000;
      foreach (passes[window]) begin
        pass_t first = passes[window];
        bit slot_b_busy;
        int parity;
        if (window < next_free_window || !first.decoded)
          continue;
        if (first.kind != PASS_P || first.slot != 0 || first.step != 0) begin
          report($sformatf("%s pass (slot %0d, step %0d) at cycle %0d does not belong to a pair", pass_text(first.kind),
                           first.slot, first.step, first.start_edge));
          continue;
        end
        parity = first.buffer / 2;
        if (previous_parity >= 0 && parity == previous_parity)
          report($sformatf("pair at cycle %0d has the parity %0d of the pair before", first.start_edge, parity));
        previous_parity = parity;
        slot_b_busy = passes.exists(window + product_passes);
        pairs_seen++;
        if (!slot_b_busy)
          lone_pairs++;
        pairs.push_back('{epoch, first.start_edge, parity, !slot_b_busy});
        if (next_free_window > -1000000) begin
          int gap = int'(window - next_free_window);
          idle_gaps[gap] = idle_gaps.exists(gap) ? idle_gaps[gap] + 1 : 1;
        end
        foreach (pair_order[offset]) begin
          longint at = window + offset;
          slot_pass_t expected = pair_order[offset];
          string name = $sformatf("pair at cycle %0d, window %0d (%s %s step %0d)", first.start_edge, offset,
                                  expected.slot ? "B" : "A", pass_text(expected.kind), expected.step);
          if (phase_edge + 8 * (at - 1) > last_edge)
            break;
          if (expected.slot == 1 && !slot_b_busy) begin
            if (passes.exists(at))
              report($sformatf("%s: slot B is idle but the window runs a pass", name));
            continue;
          end
          if (!passes.exists(at)) begin
            report($sformatf("%s: no pass", name));
            continue;
          end
          if (!passes[at].decoded)
            continue;
          if (passes[at].kind != expected.kind || passes[at].slot != expected.slot || passes[at].step != expected.step)
            report($sformatf("%s: runs %s pass slot %0d step %0d", name, pass_text(passes[at].kind), passes[at].slot,
                             passes[at].step));
          else if (passes[at].kind != PASS_X && passes[at].buffer != 2 * parity + expected.slot)
            report($sformatf("%s: uses buffer %0d", name, passes[at].buffer));
          else if (passes[at].kind == PASS_X && passes[at].result_buffer >= 0 &&
                   passes[at].result_buffer != 2 * parity + expected.slot)
            report($sformatf("%s: writes iterate buffer %0d", name, passes[at].result_buffer));
        end
        next_free_window = window + pair_order.size();
      end
    end

    // accesses that no pass explains, and write data
    foreach (det_sram_trace_pkg::accesses[i]) begin
      det_sram_trace_pkg::access_t access = det_sram_trace_pkg::accesses[i];
      int role;
      bit [4:0] roles;
      longint cycle = (access.time_ps - edge_origin_ps) / period_ps;
      if (access_epochs[i] < 0 || !role_index.exists(access.instance_name))
        continue;
      role = role_index[access.instance_name];
      roles = roles_of_word(access.data);
      if (access.write && !roles[role])
        report($sformatf("%s SRAM write at cycle %0d, word %0d: data %h is no %s word of any RB", role_text(role), cycle,
                         access.address, access.data, role_text(role)));
      else if (access.write && role == ITERATE && !claimed[i] && !(known_words[word_t'(access.data)] & WORD_SEED))
        report($sformatf("iterate SRAM write at cycle %0d, word %0d is neither a pass result nor a seed row", cycle,
                         access.address));
      if (claimed[i])
        continue;
      if ((role == GRAM && !access.write) || (role inside {PRODUCT, OUTPUT} && access.write))
        report($sformatf("%s SRAM %s at cycle %0d, word %0d belongs to no pass", role_text(role),
                         access.write ? "write" : "read", cycle, access.address));
    end
  endfunction

endpackage
