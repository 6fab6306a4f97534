package det_tb_status_pkg;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // A register change that lands at some edge between t_lo and t_hi (ps).
  class field_change;
    longint t_lo;
    longint t_hi;
    int unsigned values[$];

    function new(longint t_lo, longint t_hi);
      this.t_lo = t_lo;
      this.t_hi = t_hi;
    endfunction

    function bit has(int unsigned value);
      foreach (values[i])
        if (values[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function void add(int unsigned value);
      if (!has(value))
        values.push_back(value);
    endfunction
  endclass

  function automatic bit contains(int unsigned values[$], int unsigned value);
    foreach (values[i])
      if (values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // VALUE FIELD

  // Keeps every change with its time window, so that a read sampled at one
  // edge of its access window can be given the set of values it may return.
  class field_model;
    string name;
    field_change history[$];

    function new(string name, int unsigned value);
      this.name = name;
      reset(value, 0, 0);
    endfunction

    function void reset(int unsigned value, longint t_lo, longint t_hi);
      field_change entry = new(t_lo, t_hi);
      entry.add(value);
      history.delete();
      history.push_back(entry);
    endfunction

    function void allowed(longint a, longint b, ref int unsigned values[$]);
      int last_certain = 0;
      values.delete();
      foreach (history[i])
        if (history[i].t_hi <= a)
          last_certain = i;
      foreach (history[last_certain].values[k])
        values.push_back(history[last_certain].values[k]);
      foreach (history[i])
        if (i != last_certain && history[i].t_hi > a && history[i].t_lo <= b)
          foreach (history[i].values[k])
            if (!contains(values, history[i].values[k]))
              values.push_back(history[i].values[k]);
    endfunction

    // A change still pending when this one starts may land after it, so its
    // values stay possible, unless the two are known to land in order. With
    // maybe set, the change may not land at all.
    function field_change set(int unsigned value, longint t_lo, longint t_hi, bit maybe = 1'b0, bit in_order = 1'b0);
      field_change entry = new(t_lo, t_hi);
      int unsigned earlier[$];
      entry.add(value);
      foreach (history[i])
        if (history[i].t_hi > t_lo && !in_order)
          foreach (history[i].values[k])
            entry.add(history[i].values[k]);
      if (maybe) begin
        allowed(t_lo, t_lo, earlier);
        foreach (earlier[k])
          entry.add(earlier[k]);
      end
      history.push_back(entry);
      return entry;
    endfunction

    // Drops the changes that every read from the horizon on sees as landed,
    // except the last of them, so that a long burst of events stays cheap.
    // Every later read or change must start at or after the horizon.
    function void forget(longint horizon);
      int last_landed = -1;
      field_change kept[$];
      foreach (history[i])
        if (history[i].t_hi <= horizon)
          last_landed = i;
      if (last_landed <= 0)
        return;
      foreach (history[i])
        if (i >= last_landed || history[i].t_hi > horizon)
          kept.push_back(history[i]);
      history = kept;
    endfunction

    function bit certain(longint now, output int unsigned value);
      int unsigned values[$];
      allowed(now, now, values);
      value = values[0];
      return values.size() == 1;
    endfunction
  endclass

  // COUNT FIELD

  class count_part;
    longint t_lo;
    longint t_hi;
    longint amount;

    function new(longint t_lo, longint t_hi, longint amount);
      this.t_lo = t_lo;
      this.t_hi = t_hi;
      this.amount = amount;
    endfunction
  endclass

  // A count that only grows between clears, from parts that each land in
  // their own window.
  class count_model;
    string name;
    longint limit;
    count_part parts[$];

    function new(string name, longint limit);
      this.name = name;
      this.limit = limit;
    endfunction

    function void clear();
      parts.delete();
    endfunction

    function count_part add(longint amount, longint t_lo, longint t_hi);
      count_part part = new(t_lo, t_hi, amount);
      parts.push_back(part);
      return part;
    endfunction

    function void range(longint a, longint b, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (parts[i]) begin
        if (parts[i].t_hi <= a)
          low += parts[i].amount;
        if (parts[i].t_lo <= b)
          high += parts[i].amount;
      end
      if (low > limit)
        low = limit;
      if (high > limit)
        high = limit;
    endfunction

    // Folds the parts that every read from the horizon on counts as landed
    // into one, as forget does for a field.
    function void settle(longint horizon);
      count_part landed = null;
      count_part kept[$];
      foreach (parts[i])
        if (parts[i].t_hi <= horizon) begin
          if (landed == null)
            landed = new(parts[i].t_lo, parts[i].t_hi, 0);
          landed.amount += parts[i].amount;
          if (parts[i].t_lo < landed.t_lo)
            landed.t_lo = parts[i].t_lo;
          if (parts[i].t_hi > landed.t_hi)
            landed.t_hi = parts[i].t_hi;
        end else begin
          kept.push_back(parts[i]);
        end
      if (landed == null)
        return;
      kept.push_front(landed);
      parts = kept;
    endfunction

    function longint total();
      longint sum = 0;
      foreach (parts[i])
        sum += parts[i].amount;
      return sum > limit ? limit : sum;
    endfunction
  endclass

endpackage
