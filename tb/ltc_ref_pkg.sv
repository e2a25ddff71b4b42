`timescale 1ns/1ps

package ltc_ref_pkg;

  // SIZES AND CODES
  localparam int PORTS = 8;
  localparam int NUMBER_SPACE = 1 << 17;

  localparam int REC_FILLER = 0;
  localparam int REC_HEADER = 1;
  localparam int REC_DATA = 2;
  localparam int REC_DLLP = 3;
  localparam int REC_BACKREF = 4;
  localparam int REC_MISMATCH = 5;
  localparam int REC_LOSS = 6;

  localparam bit [31:0] TOKEN_IDL = 32'h0000_0000;
  localparam bit [31:0] TOKEN_EDB = 32'hC0C0_C0C0;
  localparam bit [31:0] TOKEN_EDS = 32'h0090_801F;

  localparam int ITEM_TLP = 0;
  localparam int ITEM_DLLP = 1;
  localparam int ITEM_FRAMING = 2;

  localparam byte BEAT_DATA = 0;
  localparam byte BEAT_OS = 1;
  localparam byte BEAT_BAD_SYNC = 2;

  localparam byte ACCEPT_NO = 0;
  localparam byte ACCEPT_MAYBE = 1;
  localparam byte ACCEPT_YES = 2;

  localparam int EV_CORE_RESET = 0;
  localparam int EV_PCLK_RESET = 1;
  localparam int EV_DISABLE = 2;
  localparam int EV_ENABLE = 3;
  localparam int EV_FOLD = 4;
  localparam int EV_PARTNER_RESET = 5;

  localparam int OUT_NONE = 0;
  localparam int OUT_FULL = 1;
  localparam int OUT_FOLD = 2;
  localparam int OUT_MISMATCH = 3;

  // Records sent within this time before a reset or a disable may be cut or lost.
  localparam realtime EDGE_MARGIN_NS = 120.0;
  // Records formatted this long before a reset must have reached memory.
  localparam realtime DRAIN_LIMIT_NS = 3000.0;
  // A record lost this long before a TLP's STP is in the port's drop watermark when the
  // TLP is decided (a drop reaches the watermark within tens of cycles).
  localparam realtime WATERMARK_SETTLED_NS = 1000.0;
  // Set by runs that flush capture memory before every reset, so no epoch may lose its tail.
  bit drained_before_resets = 0;

  // ERROR REPORTING
  int errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats whatever the simulator does to $urandom.
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    // true with the given chance in parts per thousand
    function bit chance(int per_mille);
      return int'(next() % 1000) < per_mille;
    endfunction
  endclass

  // CRC
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32_dw(bit [31:0] crc, bit [31:0] value);
    for (int b = 0; b < 4; b++)
      crc = crc32_byte(crc, value[8*b +: 8]);
    return crc;
  endfunction

  function automatic bit [15:0] dllp_crc(bit [31:0] dllp);
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) begin
      crc = crc ^ {8'h00, dllp[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic int tlp_records(int len);
    return 1 + (len - 3 + 2) / 3;
  endfunction

  function automatic bit [16:0] num_add(bit [16:0] number, int step);
    return 17'((int'(number) + step) % NUMBER_SPACE);
  endfunction

  function automatic int num_dist(bit [16:0] later, bit [16:0] earlier);
    return int'(17'(later - earlier));
  endfunction

  function automatic bit is_restart_dllp(bit [31:0] dllp);
    return dllp[7:0] == 8'h40 || dllp[7:0] == 8'h50 || dllp[7:0] == 8'h60;
  endfunction

  function automatic bit is_acknak_dllp(bit [31:0] dllp);
    return dllp[7:0] == 8'h00 || dllp[7:0] == 8'h10;
  endfunction

  function automatic bit [11:0] acknak_seq(bit [31:0] dllp);
    return {dllp[19:16], dllp[31:24]};
  endfunction

  // WIRE LOG
  // One packet or framing error as the port's PCS pins carried it.
  class wire_item;
    int kind;
    bit [11:0] seq;
    int len;
    bit [31:0] body[$];
    bit [31:0] lcrc_dw;
    bit lcrc_ok;                        // right LCRC and no EDB after it
    bit nullified;                      // inverted LCRC and EDB after it
    int cut_at = -1;
    bit replay;
    string note;
    bit [31:0] dllp;
    bit crc_ok;
    longint beat_first;
    longint beat_last;
    int dw_first = -1;                  // DW of the first beat that holds the STP or SDP
    realtime t_first;
    realtime t_last;
    longint cycle_first;
    longint cycle_last;
    bit sent;
    bit seen;
    bit maybe;
    int epoch_index = -1;               // where the reference model keeps its expected item
    int item_index = -1;

    function bit good();
      return lcrc_ok && !nullified && cut_at < 0;
    endfunction
  endclass

  class event_item;
    int kind;
    realtime t_begin;
    realtime t_end;
    int value;

    // A disable's epoch begins once the change has surely reached the port.
    function realtime applies();
      return kind == EV_DISABLE ? t_end : t_begin;
    endfunction
  endclass

  class port_log;
    int port;
    wire_item items[$];
    realtime beat_time[$];
    longint beat_cycle[$];
    longint beat_mem_cycle[$];          // mem_clk cycles counted when the beat was on the pins
    byte beat_kind[$];
    byte beat_accept[$];
    event_item events[$];

    function new(int index);
      port = index;
    endfunction

    function void add_event(int kind, realtime t_begin, realtime t_end, int value);
      event_item e;
      e = new();
      e.kind = kind;
      e.t_begin = t_begin;
      e.t_end = t_end;
      e.value = value;
      events.push_back(e);
    endfunction

    // Which items the framer saw, from the acceptance and kind of every beat sent.
    function void resolve();
      int state_stream;
      longint done;
      state_stream = 0;
      done = -1;
      foreach (items[n]) begin
        wire_item w;
        w = items[n];
        w.sent = w.beat_last < beat_time.size();
        if (w.sent) begin
          w.t_first = beat_time[w.beat_first];
          w.t_last = beat_time[w.beat_last];
          w.cycle_first = beat_cycle[w.beat_first];
          w.cycle_last = beat_cycle[w.beat_last];
          while (done < w.beat_first) begin
            done++;
            if (beat_accept[done] == ACCEPT_NO)
              state_stream = 0;
            else if (beat_accept[done] == ACCEPT_YES && beat_kind[done] == BEAT_OS)
              state_stream = 1;
          end
          w.seen = state_stream != 0;
          if (beat_accept[w.beat_first] == ACCEPT_MAYBE)
            w.maybe = 1;
          if (w.kind == ITEM_FRAMING) begin
            state_stream = 0;
          end else begin
            for (longint b = w.beat_first + 1; b <= w.beat_last; b++) begin
              if (beat_accept[b] != ACCEPT_YES)
                w.maybe = 1;
            end
            while (done < w.beat_last) begin
              done++;
              if (beat_accept[done] == ACCEPT_NO)
                state_stream = 0;
              else if (beat_accept[done] == ACCEPT_YES && beat_kind[done] == BEAT_OS)
                state_stream = 1;
            end
          end
        end
      end
      foreach (events[k]) begin
        if (events[k].kind == EV_CORE_RESET || events[k].kind == EV_PCLK_RESET || events[k].kind == EV_DISABLE) begin
          foreach (items[n]) begin
            if (items[n].sent && items[n].t_last > events[k].t_begin - EDGE_MARGIN_NS && items[n].t_first <= events[k].t_end + 20.0)
              items[n].maybe = 1;
          end
        end
      end
    endfunction

    // Data beats and ordered-set runs that the port may have taken since a time.
    function void beat_counts(realtime since, output longint data_min, output longint data_max,
                              output longint os_min, output longint os_max);
      bit previous_os_strict;
      bit previous_os_loose;
      data_min = 0;
      data_max = 0;
      os_min = 0;
      os_max = 0;
      previous_os_strict = 0;
      previous_os_loose = 0;
      foreach (beat_time[b]) begin
        if (beat_time[b] < since) begin
          // a run of ordered sets that started before the time was counted then
          previous_os_strict = beat_kind[b] == BEAT_OS && beat_accept[b] != ACCEPT_NO;
          previous_os_loose = beat_kind[b] == BEAT_OS && beat_accept[b] == ACCEPT_YES;
        end else if (beat_kind[b] == BEAT_OS) begin
          bit adjacent;
          adjacent = b > 0 && beat_cycle[b] == beat_cycle[b-1] + 1;
          if (beat_accept[b] == ACCEPT_YES) begin
            if (!(previous_os_strict && adjacent))
              os_max++;
            if (!previous_os_loose)
              os_min++;
          end else if (beat_accept[b] == ACCEPT_MAYBE) begin
            if (!(previous_os_strict && adjacent))
              os_max++;
          end
          previous_os_strict = beat_accept[b] != ACCEPT_NO;
          previous_os_loose = beat_accept[b] == ACCEPT_YES;
        end else begin
          previous_os_strict = 0;
          previous_os_loose = 0;
          if (beat_kind[b] == BEAT_BAD_SYNC) begin
            if (beat_accept[b] != ACCEPT_NO)
              data_max++;
          end else if (beat_accept[b] == ACCEPT_YES) begin
            data_min++;
            data_max++;
          end else if (beat_accept[b] == ACCEPT_MAYBE) begin
            data_max++;
          end
        end
      end
    endfunction
  endclass

  // EXPECTED RECORDS
  class exp_item;
    wire_item w;
    int kind;
    int index;
    bit [16:0] first;
    int numbers;
    bit class_ok [4];
    bit candidate;
    bit candidate_unsure;
    bit [16:0] target;
    int target_index = -1;
    bit match;
    bit short_ok;
    bit long_ok;
    bit [3:0] mismatch_flags;
    bit maybe;
    int outcome = OUT_NONE;
    bit first_present;
    int present;
    int class_seen = -1;                // header class found in memory
    int lost_before = -1;               // last item possibly lost when this one was checked
    longint serial;                     // numbers allocated before this one in its epoch

    function int full_records();
      int records;
      if (kind != ITEM_TLP)
        return 1;
      if (w.cut_at >= 0) begin
        records = 1 + (w.cut_at - 1 + 2) / 3;
        if (records < 2)
          records = 2;
        if (records > numbers)
          records = numbers;
        return records;
      end
      return numbers;
    endfunction

    function bit fold_allowed();
      return kind == ITEM_TLP && class_ok[1] && candidate && match;
    endfunction

    // Whether recording in full is allowed, given the last record lost before this one.
    function bit full_allowed(int last_lost);
      if (kind != ITEM_TLP)
        return 1;
      if (class_ok[0] || class_ok[2] || class_ok[3])
        return 1;
      if (!candidate || candidate_unsure)
        return 1;
      if (short_ok && !match)
        return 1;
      return target_index >= 0 && last_lost >= target_index;
    endfunction

    function bit mismatch_allowed();
      return kind == ITEM_TLP && class_ok[1] && candidate && !match && long_ok;
    endfunction

    // A long candidate whose original is no longer newer than the watermark at its end
    // gives a mismatch record even when it matches.
    function bit stale_mismatch_allowed(int last_lost);
      return kind == ITEM_TLP && class_ok[1] && candidate && match && long_ok && target_index >= 0 && last_lost >= target_index;
    endfunction

    function void record_range(output int low, output int high);
      int full;
      full = full_records();
      if (kind != ITEM_TLP) begin
        low = 1;
        high = 1;
      end else if (outcome == OUT_FULL) begin
        low = full;
        high = full;
      end else if (outcome == OUT_FOLD || outcome == OUT_MISMATCH) begin
        low = 1;
        high = 1;
      end else begin
        low = full;
        high = full;
        if (fold_allowed() || mismatch_allowed())
          low = 1;
      end
      if (w.cut_at >= 0 || maybe)
        low = 0;
    endfunction
  endclass

  class epoch;
    exp_item items[$];
    bit [16:0] base;
    realtime t_begin;
    realtime t_end;
    bit final_epoch;
    bit counters_start;
    bit core_start;
    bit [11:0] expected_end;            // tracker state when the epoch ended
    bit synced_end;
  endclass

  // REFERENCE MODEL OF ONE PORT
  class port_model;
    int port;
    port_log own_log;
    port_log partner;
    epoch epochs[$];

    bit [11:0] expected;
    bit synced;
    bit entry_valid [256];
    bit [31:0] entry_lcrc [256];
    int entry_len [256];
    bit [3:0] entry_upper [256];
    bit [16:0] entry_number [256];
    int entry_index [256];
    longint write_beat;
    int write_slot;
    bit old_valid;
    bit [31:0] old_lcrc;
    int old_len;
    bit [3:0] old_upper;
    bit [16:0] old_number;
    int old_index;
    bit [16:0] next_number;
    longint numbers_total;
    bit fold_enable;

    bit tracker_unsure;                 // E may differ from the model near a reset

    function new(int index, port_log own, port_log other);
      port = index;
      own_log = own;
      partner = other;
    endfunction

    // A clear takes its place in wire order: a lookup later in the same beat sees it,
    // even one that would otherwise read the entry as it was before a write of that beat.
    function void clear_window();
      for (int i = 0; i < 256; i++)
        entry_valid[i] = 0;
      old_valid = 0;
    endfunction

    function void write_entry(wire_item w, exp_item e);
      int slot;
      slot = int'(w.seq[7:0]);
      write_beat = w.beat_last;
      write_slot = slot;
      old_valid = entry_valid[slot];
      old_lcrc = entry_lcrc[slot];
      old_len = entry_len[slot];
      old_upper = entry_upper[slot];
      old_number = entry_number[slot];
      old_index = entry_index[slot];
      entry_valid[slot] = 1;
      entry_lcrc[slot] = w.lcrc_dw;
      entry_len[slot] = w.len;
      entry_upper[slot] = w.seq[11:8];
      entry_number[slot] = e.first;
      entry_index[slot] = e.index;
    endfunction

    // Record numbers are allocated at the STP or DLLP. Entering a new block of 32768
    // numbers (bit 15 changes) clears every valid bit, after the ends of that beat.
    function void allocate(int count);
      bit [16:0] previous;
      previous = next_number;
      next_number = num_add(next_number, count);
      numbers_total += count;
      if (next_number[15] != previous[15])
        clear_window();
    endfunction

    function void reset_tracker();
      synced = 0;
      clear_window();
    endfunction

    // ACK levels in time order: the partner's good ACK and NAK DLLPs, and resets
    realtime mark_time [$];
    bit [11:0] mark_value [$];
    bit mark_maybe [$];
    int mark_settled;

    function void build_marks();
      event_item order [$];
      realtime times [$];
      int index [$];
      foreach (partner.items[n]) begin
        wire_item d;
        d = partner.items[n];
        if (d.sent && d.seen && d.kind == ITEM_DLLP && d.crc_ok && is_acknak_dllp(d.dllp)) begin
          mark_time.push_back(d.t_last);
          mark_value.push_back(acknak_seq(d.dllp));
          mark_maybe.push_back(d.maybe);
        end
      end
      foreach (own_log.events[k]) begin
        if (own_log.events[k].kind == EV_CORE_RESET) begin
          mark_time.push_back(own_log.events[k].t_begin);
          mark_value.push_back(0);
          mark_maybe.push_back(0);
        end
      end
      foreach (partner.events[k]) begin
        if (partner.events[k].kind == EV_PCLK_RESET || partner.events[k].kind == EV_DISABLE) begin
          mark_time.push_back(partner.events[k].t_begin);
          mark_value.push_back(0);
          mark_maybe.push_back(1);
        end
      end
      for (int i = 0; i < mark_time.size(); i++)
        index.push_back(i);
      index.sort(i) with (mark_time[i]);
      begin
        realtime sorted_time [$];
        bit [11:0] sorted_value [$];
        bit sorted_maybe [$];
        foreach (index[i]) begin
          sorted_time.push_back(mark_time[index[i]]);
          sorted_value.push_back(mark_value[index[i]]);
          sorted_maybe.push_back(mark_maybe[index[i]]);
        end
        mark_time = sorted_time;
        mark_value = sorted_value;
        mark_maybe = sorted_maybe;
      end
      mark_settled = -1;
    endfunction

    // Acknowledged values the tracker may hold when it classifies a TLP at time t.
    // The ACK path and the packet path differ by a few tens of core cycles, so every
    // level that changes within a margin around t is possible.
    function void ack_values(realtime t, ref bit [11:0] values[$]);
      int definite;
      values.delete();
      while (mark_settled + 1 < mark_time.size() && mark_time[mark_settled + 1] <= t - 250.0)
        mark_settled++;
      definite = mark_settled;
      while (definite >= 0 && mark_maybe[definite])
        definite--;
      values.push_back(definite >= 0 ? mark_value[definite] : 12'd0);
      for (int m = definite + 1; m < mark_time.size() && mark_time[m] <= t + 100.0; m++)
        values.push_back(mark_value[m]);
    endfunction

    function bit is_replay(bit [11:0] e, bit [11:0] s, bit [11:0] a);
      int behind;
      int limit;
      behind = int'(12'(e - s));
      limit = int'(12'(e - 12'd1 - a));
      if (limit > 256)
        limit = 256;
      return behind >= 1 && behind <= limit;
    endfunction

    function void start_epoch(realtime t, bit [16:0] base, bit counters, bit core);
      epoch ep;
      ep = new();
      ep.base = base;
      ep.t_begin = t;
      ep.counters_start = counters;
      ep.core_start = core;
      if (epochs.size() > 0) begin
        epochs[$].t_end = t;
        epochs[$].expected_end = expected;
        epochs[$].synced_end = synced;
      end
      epochs.push_back(ep);
      next_number = base;
      numbers_total = 0;
      if (counters)
        tracker_unsure = 0;
    endfunction

    function void add_tlp(wire_item w);
      exp_item e;
      epoch ep;
      bit [11:0] values [$];
      bit [11:0] s;
      bit new_tlp;
      bit synced_at_start;
      bit use_old;
      bit valid;
      bit [31:0] lcrc;
      int len;
      bit [3:0] upper;
      bit [16:0] number;
      int index;
      int distance;
      ep = epochs[$];
      e = new();
      e.w = w;
      e.kind = ITEM_TLP;
      e.index = ep.items.size();
      e.first = next_number;
      e.serial = numbers_total;
      e.numbers = tlp_records(w.len);
      e.maybe = w.maybe;
      w.epoch_index = epochs.size() - 1;
      w.item_index = e.index;
      allocate(e.numbers);
      s = w.seq;

      // classification at the STP
      synced_at_start = synced;
      new_tlp = synced && (s == expected || s == 12'(expected + 1));
      if (!synced) begin
        e.class_ok[3] = 1;
      end else begin
        ack_values(w.t_first, values);
        foreach (values[v]) begin
          if (is_replay(expected, s, values[v]))
            e.class_ok[1] = 1;
          else if (new_tlp)
            e.class_ok[0] = 1;
          else
            e.class_ok[2] = 1;
        end
      end

      // window lookup, reading the old entry when written in the same beat
      use_old = write_beat == w.beat_first && write_slot == int'(s[7:0]);
      valid = use_old ? old_valid : entry_valid[s[7:0]];
      lcrc = use_old ? old_lcrc : entry_lcrc[s[7:0]];
      len = use_old ? old_len : entry_len[s[7:0]];
      upper = use_old ? old_upper : entry_upper[s[7:0]];
      number = use_old ? old_number : entry_number[s[7:0]];
      index = use_old ? old_index : entry_index[s[7:0]];
      e.candidate = fold_enable && valid && len == w.len && upper == s[11:8];
      if (e.candidate) begin
        distance = num_dist(next_number, number);
        if (distance > 65534) begin
          e.candidate = 0;
        end else if (distance > 65534 - 48) begin
          e.candidate_unsure = 1;
        end
      end
      e.target = number;
      e.target_index = index;
      e.match = w.good() && lcrc == w.lcrc_dw;
      e.short_ok = (w.beat_last - w.beat_first) <= 7;
      e.long_ok = (w.beat_last - w.beat_first) >= 7 || (w.cycle_last - w.cycle_first) >= 7;
      e.mismatch_flags[0] = lcrc != w.lcrc_dw;
      e.mismatch_flags[1] = !w.lcrc_ok && !w.nullified;
      e.mismatch_flags[2] = w.nullified;
      e.mismatch_flags[3] = w.cut_at >= 0;
      ep.items.push_back(e);

      if (w.maybe)
        tracker_unsure = 1;

      // tracker and window at the end
      if (!w.good())
        return;
      if (!synced) begin
        synced = 1;
        expected = s + 1;
        clear_window();
        write_entry(w, e);
      end else if (s == expected || s == 12'(expected + 1)) begin
        if (s != expected) begin
          entry_valid[expected[7:0]] = 0;
          if (write_slot == int'(expected[7:0]))
            old_valid = 0;
        end
        expected = s + 1;
        if (new_tlp && synced_at_start)
          write_entry(w, e);
      end else if (int'(12'(s - expected)) >= 2 && int'(12'(s - expected)) <= 2047) begin
        expected = s + 1;
        clear_window();
        write_entry(w, e);
      end
    endfunction

    function void add_dllp(wire_item w);
      exp_item e;
      epoch ep;
      ep = epochs[$];
      e = new();
      e.w = w;
      e.kind = ITEM_DLLP;
      e.index = ep.items.size();
      e.first = next_number;
      e.numbers = 1;
      e.maybe = w.maybe;
      allocate(1);
      ep.items.push_back(e);
      if (w.crc_ok && is_restart_dllp(w.dllp))
        reset_tracker();
    endfunction

    function void add_framing(wire_item w);
      exp_item e;
      epoch ep;
      ep = epochs[$];
      e = new();
      e.w = w;
      e.kind = ITEM_FRAMING;
      e.index = ep.items.size();
      e.first = next_number;
      e.numbers = 0;
      e.maybe = w.maybe;
      ep.items.push_back(e);
      reset_tracker();
    endfunction

    function void build(bit fold_at_start);
      event_item order [$];
      int next_event;
      fold_enable = fold_at_start;
      build_marks();
      synced = 0;
      expected = 0;
      write_beat = -1;
      for (int i = 0; i < 256; i++) begin
        entry_valid[i] = 0;
        entry_len[i] = 0;
      end
      start_epoch(0.0, 17'd1, 1, 1);
      order = own_log.events;
      order.sort(x) with (x.applies());
      next_event = 0;
      foreach (own_log.items[n]) begin
        wire_item w;
        w = own_log.items[n];
        if (w.sent) begin
          while (next_event < order.size() && order[next_event].applies() <= w.t_first) begin
            apply_event(order[next_event]);
            next_event++;
          end
          if (w.seen) begin
            case (w.kind)
              ITEM_TLP: add_tlp(w);
              ITEM_DLLP: add_dllp(w);
              default: add_framing(w);
            endcase
          end
        end
      end
      while (next_event < order.size()) begin
        apply_event(order[next_event]);
        next_event++;
      end
      epochs[$].final_epoch = 1;
      epochs[$].t_end = 1.0e12;
      epochs[$].expected_end = expected;
      epochs[$].synced_end = synced;
    endfunction

    function void apply_event(event_item ev);
      case (ev.kind)
        EV_CORE_RESET: begin
          start_epoch(ev.t_begin, 17'd1, 1, 1);
          fold_enable = 1;
          reset_tracker();
          expected = 0;
        end
        EV_PCLK_RESET: begin
          start_epoch(ev.t_begin, 17'd1, 1, 0);
          reset_tracker();
          expected = 0;
        end
        EV_DISABLE: begin
          start_epoch(ev.t_begin, 17'(ev.value), 0, 0);
          reset_tracker();
        end
        EV_ENABLE: reset_tracker();
        EV_FOLD: fold_enable = ev.value != 0;
        default: ;
      endcase
    endfunction
  endclass

  // CAPTURE MEMORY LOG
  class memory_log;
    bit [511:0] words [$];
    realtime word_time [$];
    realtime mem_resets [$];
    realtime core_releases [$];
    real core_period;

    function void add(bit [511:0] data, realtime t);
      words.push_back(data);
      word_time.push_back(t);
    endfunction

    // core cycles counted by the bench since the core reset that precedes t
    function longint core_cycles_at(realtime t);
      realtime release_time;
      release_time = 0.0;
      foreach (core_releases[k])
        if (core_releases[k] <= t)
          release_time = core_releases[k];
      return longint'((t - release_time) / core_period);
    endfunction
  endclass

  memory_log capture = new();

  // CAPTURE MEMORY SETTINGS AND FIGURES
  // Shared between the test program and the AXI slave model.
  class memory_control;
    int aw_ready_per_mille = 1000;
    int w_ready_per_mille = 1000;
    int b_latency_min = 2;
    int b_latency_max = 6;
    int bresp_error_every = 0;
    bit [39:0] ring_base = '0;
    int ring_kib = 1024;
    bit ring_restart = 0;
    bit ring_unsure = 0;                // the first AW after a core reset may use the reset-value ring
    bit zero_strobe_allowed = 0;
    bit measure = 0;
    longint ready_cycles;
    longint beats_measured;
    longint bursts_completed;
    longint bresp_errors;
    longint zero_beats;
    int open_beats;                     // W beats of the burst in progress, 0 at a burst boundary
    longint ready_low_cycles;           // mem_clk cycles out of reset with AWREADY or WREADY low
    longint late_b_responses;           // B responses due more than 32 cycles after WLAST
  endclass

  memory_control axi_memory = new();


  // SCOREBOARD OF ONE PORT
  class port_checker;
    int port;
    port_model model;
    bit [127:0] records [$];
    realtime record_time [$];
    bit record_after_mem_reset [$];

    // results
    longint folds_seen;
    longint mismatches_seen;
    longint replaced_seen;
    longint cause0_sum;
    longint cause1_sum;
    longint cause1_zero;
    longint cause2_seen;
    longint lost_max;
    longint lost_min;                   // records surely formatted and not in memory
    longint records_checked;
    longint folds_past_65536;
    longint folds_past_131072;
    bit saturated;

    int zero_markers_in [int];
    longint lost_in [int];
    longint silent_in [int];
    longint last_loss_serial_in [int];  // numbers allocated in the epoch before the end of its last gap with a loss
    longint cause0_in [int];
    longint cause1_in [int];
    bit merge_loss_in [int];

    // Items of the current epoch with a record surely lost, in wire order, and the time
    // their last beat was on the wire.
    int lost_index [$];
    realtime lost_time [$];

    // walk state
    int epoch_at;
    int item_at;
    int sub_at;
    int last_lost;
    bit [127:0] pending [$];
    bit [47:0] last_stamp;
    bit stamp_valid;
    int stamp_core_epoch;

    function new(int index, port_model ref_model);
      port = index;
      model = ref_model;
    endfunction

    function string where(exp_item e);
      if (e.kind == ITEM_TLP)
        return $sformatf("port %0d TLP seq %0d len %0d number %0d%s", port, e.w.seq, e.w.len, e.first, e.w.replay ? " (replay)" : "");
      if (e.kind == ITEM_DLLP)
        return $sformatf("port %0d DLLP %08h number %0d", port, e.w.dllp, e.first);
      return $sformatf("port %0d framing loss", port);
    endfunction

    // position of a record number at or after the current one
    function bit locate(epoch ep, int from_item, int from_sub, bit [16:0] number, output int item, output int sub);
      int span;
      int j;
      bit hit;
      exp_item e;
      int d;
      span = 0;
      hit = 0;
      item = -1;
      sub = -1;
      j = from_item < 0 ? 0 : from_item;
      while (!hit && j < ep.items.size() && span <= 65536) begin
        e = ep.items[j];
        if (e.kind != ITEM_FRAMING) begin
          d = num_dist(number, e.first);
          if (d < e.numbers && !(j == from_item && d <= from_sub)
              && (e.kind != ITEM_TLP || d == 0 || d < e.full_records())) begin
            item = j;
            sub = d;
            hit = 1;
          end
          span += e.numbers;
        end
        j++;
      end
      return hit;
    endfunction

    // Merge loss marker counts since the last core reset, as MERGE_DROPS counts,
    // and the records whose count may have been lost (replaced back-references,
    // and gaps behind a mem reset that may have taken their marker).
    function longint merge_losses_since_core(output longint replaced);
      int from;
      longint total;
      from = 0;
      foreach (model.epochs[k])
        if (model.epochs[k].core_start)
          from = k;
      total = 0;
      replaced = 0;
      for (int k = from; k < model.epochs.size(); k++) begin
        if (cause1_in.exists(k))
          total += cause1_in[k];
        if (zero_markers_in.exists(k))
          replaced += zero_markers_in[k];
        if (silent_in.exists(k))
          replaced += silent_in[k];
      end
      return total;
    endfunction

    // Enough of a record's content to tell two epochs with the same numbers apart.
    function bit content_matches(bit [127:0] r, exp_item e, int sub);
      int kind;
      kind = r[127:124];
      if (e.kind == ITEM_DLLP)
        return kind == REC_DLLP && r[31:0] == e.w.dllp;
      if (sub == 0)
        return (kind == REC_HEADER && r[31:0] == e.w.body[0] && r[43:32] == e.w.seq)
            || ((kind == REC_BACKREF || kind == REC_MISMATCH) && r[39:28] == e.w.seq && r[27:17] == 11'(e.w.len));
      if (kind != REC_DATA)
        return 0;
      if (1 + 3 * (sub - 1) >= e.w.body.size())
        return 0;
      return r[31:0] == e.w.body[1 + 3 * (sub - 1)] || r[101] == 1'b1;
    endfunction

    function bit [47:0] stamp_of(bit [127:0] r);
      if (r[127:124] == REC_DLLP)
        return r[79:32];
      return r[95:48];
    endfunction

    function void check_stamp(bit [127:0] r, realtime t, exp_item e);
      bit [47:0] stamp;
      longint upper;
      int core_epoch;
      stamp = stamp_of(r);
      core_epoch = 0;
      foreach (capture.core_releases[k])
        if (capture.core_releases[k] <= t)
          core_epoch = k + 1;
      upper = capture.core_cycles_at(t) + 16;
      if (longint'(stamp) > upper)
        fail($sformatf("port %0d record %032h: timestamp %0d is later than the memory write (core cycle %0d)", port, r, stamp, upper - 16));
      if (e != null && e.w != null && e.w.t_first > 0.0) begin
        longint lower;
        lower = capture.core_cycles_at(e.w.t_first) - 64;
        if (e.w.t_first >= (core_epoch > 0 ? capture.core_releases[core_epoch-1] : 0.0) && longint'(stamp) < lower)
          fail($sformatf("%s: timestamp %0d is older than the packet on the wire (core cycle %0d)", where(e), stamp, lower + 64));
      end
      if (stamp_valid && stamp_core_epoch == core_epoch && stamp < last_stamp)
        fail($sformatf("port %0d record %032h: timestamp %0d decreases from %0d", port, r, stamp, last_stamp));
      last_stamp = stamp;
      stamp_valid = 1;
      stamp_core_epoch = core_epoch;
    endfunction

    // DWs of record k of a TLP recorded in full
    function void data_dws(exp_item e, int k, output bit [95:0] payload, output int count);
      int start;
      int available;
      payload = '0;
      start = 1 + 3 * (k - 1);
      available = e.w.body.size();
      if (e.w.cut_at >= 0)
        available = e.w.cut_at;
      count = 0;
      for (int i = 0; i < 3; i++) begin
        if (start + i < available) begin
          payload[32*i +: 32] = e.w.body[start + i];
          count++;
        end
      end
    endfunction

    function void note_lost(epoch ep, int index);
      if (lost_index.size() > 0 && lost_index[$] >= index)
        return;
      lost_index.push_back(index);
      lost_time.push_back(ep.items[index].w.t_last);
    endfunction

    // True when a record after the TLP's fold target was lost long enough before the TLP
    // started that the watermark had passed the target: the TLP must not fold.
    function bit stale_long_ago(exp_item e);
      realtime threshold;
      threshold = e.w.t_first - WATERMARK_SETTLED_NS;
      for (int k = lost_index.size() - 1; k >= 0; k--)
        if (lost_time[k] < threshold)
          return lost_index[k] > e.target_index;
      return 0;
    endfunction

    function void check_record(bit [127:0] r, realtime t, exp_item e, int sub, epoch ep);
      int kind;
      bit [7:0] flags;
      kind = r[127:124];
      flags = r[103:96];
      records_checked++;
      if (e.kind == ITEM_DLLP) begin
        if (kind != REC_DLLP || flags[0] != !e.w.crc_ok || r[31:0] != e.w.dllp)
          fail($sformatf("%s: record %032h, expected a DLLP record with flags %0d and payload %08h", where(e), r, !e.w.crc_ok, e.w.dllp));
        check_stamp(r, t, e);
        e.outcome = OUT_FULL;
        e.first_present = 1;
        e.present++;
        return;
      end
      if (sub == 0) begin
        case (kind)
          REC_HEADER: begin
            int class_seen;
            class_seen = flags[1:0];
            e.class_seen = class_seen;
            e.lost_before = last_lost;
            if (e.outcome != OUT_NONE)
              fail($sformatf("%s: header record after its outcome was already %0d", where(e), e.outcome));
            e.outcome = OUT_FULL;
            if (!e.class_ok[class_seen])
              fail($sformatf("%s: header class %0d, expected one of {%0s%0s%0s%0s}", where(e), class_seen,
                             e.class_ok[0] ? " 0" : "", e.class_ok[1] ? " 1" : "", e.class_ok[2] ? " 2" : "", e.class_ok[3] ? " 3" : ""));
            if (class_seen == 1 && e.candidate && !e.candidate_unsure) begin
              bit excused;
              excused = (e.short_ok && !e.match) || (e.target_index >= 0 && last_lost >= e.target_index);
              if (!excused)
                fail($sformatf("%s: replay recorded in full, expected a %s against record %0d", where(e), e.match ? "back-reference" : "mismatch record", e.target));
            end
            if (!e.full_allowed(last_lost) && class_seen != 1)
              fail($sformatf("%s: recorded in full with class %0d", where(e), class_seen));
            if (r[31:0] != e.w.body[0] || r[43:32] != e.w.seq)
              fail($sformatf("%s: header record %032h carries DW0 %08h seq %0d, expected %08h seq %0d", where(e), r, r[31:0], r[43:32], e.w.body[0], e.w.seq));
            check_stamp(r, t, e);
            e.first_present = 1;
          end
          REC_BACKREF, REC_MISMATCH: begin
            e.outcome = kind == REC_BACKREF ? OUT_FOLD : OUT_MISMATCH;
            e.lost_before = last_lost;
            if (kind == REC_BACKREF) begin
              folds_seen++;
              if (e.serial >= 65536 && e.serial < 131072)
                folds_past_65536++;
              if (e.serial >= 131072)
                folds_past_131072++;
              if (!e.fold_allowed())
                fail($sformatf("%s: back-reference %032h where none is allowed (class set %0d%0d%0d%0d, candidate %0d, match %0d)", where(e), r,
                               e.class_ok[0], e.class_ok[1], e.class_ok[2], e.class_ok[3], e.candidate, e.match));
              else if (stale_long_ago(e))
                fail($sformatf("%s: back-reference %032h, but a record after its target was lost more than %0.0f ns before the TLP started",
                               where(e), r, WATERMARK_SETTLED_NS));
            end else begin
              mismatches_seen++;
              if (!e.mismatch_allowed() && !e.stale_mismatch_allowed(last_lost))
                fail($sformatf("%s: mismatch record %032h where none is allowed (candidate %0d, match %0d, long %0d)", where(e), r, e.candidate, e.match, e.long_ok));
              if (flags[3:0] != e.mismatch_flags)
                fail($sformatf("%s: mismatch flags %04b, expected %04b", where(e), flags[3:0], e.mismatch_flags));
            end
            if (r[16:0] != e.target || r[27:17] != 11'(e.w.len) || r[39:28] != e.w.seq)
              fail($sformatf("%s: record %032h names target %0d len %0d seq %0d, expected target %0d len %0d seq %0d", where(e), r,
                             r[16:0], r[27:17], r[39:28], e.target, e.w.len, e.w.seq));
            if (kind == REC_BACKREF) begin
              if (e.target_index < 0 || e.target_index >= ep.items.size() || !ep.items[e.target_index].first_present)
                fail($sformatf("%s: back-reference to record %0d, which is not in captured memory", where(e), r[16:0]));
              else if (ep.items[e.target_index].outcome != OUT_FULL || ep.items[e.target_index].first != r[16:0])
                fail($sformatf("%s: back-reference target %0d is not the header of the original TLP", where(e), r[16:0]));
            end
            check_stamp(r, t, e);
            e.first_present = 1;
          end
          default:
            fail($sformatf("%s: record %032h of kind %0d, expected a header, back-reference or mismatch record", where(e), r, kind));
        endcase
        e.present++;
        return;
      end

      // data records
      if (e.outcome == OUT_NONE) begin
        e.outcome = OUT_FULL;
        if (!e.full_allowed(last_lost))
          fail($sformatf("%s: data records of a replay that had to give a single %s record", where(e), e.match ? "back-reference" : "mismatch"));
      end else if (e.outcome != OUT_FULL) begin
        fail($sformatf("%s: data record after a single-record outcome", where(e)));
      end
      begin
        bit [95:0] payload;
        int count;
        bit last;
        int full;
        full = e.full_records();
        data_dws(e, sub, payload, count);
        last = sub == full - 1;
        if (kind != REC_DATA) begin
          fail($sformatf("%s: record %032h, expected data record %0d", where(e), r, sub));
        end else if (e.w.cut_at >= 0) begin
          if (flags[5] && !flags[2])
            fail($sformatf("%s: cut record without its last flag: %032h", where(e), r));
          if (!flags[5] && last)
            fail($sformatf("%s: last record of a cut TLP without its cut flag: %032h", where(e), r));
          if (!flags[5] && (r[95:0] != payload || flags[1:0] != 2'(count - 1)))
            fail($sformatf("%s: data record %0d is %032h, expected payload %024h", where(e), sub, r, payload));
        end else begin
          bit [7:0] want;
          want = '0;
          want[1:0] = 2'(count - 1);
          want[2] = last;
          want[3] = last && !e.w.lcrc_ok && !e.w.nullified;
          want[4] = last && e.w.nullified;
          if (flags != want || r[95:0] != payload)
            fail($sformatf("%s: data record %0d is %032h, expected flags %02h payload %024h", where(e), sub, r, want, payload));
        end
      end
      e.present++;
    endfunction

    function void count_marker(bit [127:0] marker, int cause, int count, bit [16:0] previous_number, bit [16:0] number,
                               bit framing_in_gap, inout longint counted);
      int lost_at;
      if (cause == 0) begin
        cause0_sum += count;
        cause0_in[epoch_at] = (cause0_in.exists(epoch_at) ? cause0_in[epoch_at] : 0) + count;
      end else begin
        cause1_sum += count;
        cause1_in[epoch_at] = (cause1_in.exists(epoch_at) ? cause1_in[epoch_at] : 0) + count;
      end
      counted += count;
      if (count > 0) begin
        lost_at = num_dist(marker[120:104], previous_number);
        if ((lost_at < 1 || lost_at >= num_dist(number, previous_number)) && !framing_in_gap)
          fail($sformatf("port %0d loss marker %032h names record %0d, outside the gap from %0d to %0d", port, marker, marker[120:104], previous_number, number));
      end
    endfunction

    // Losses between the last record found and the one at (item, sub).
    function void settle_gap(epoch ep, int item, int sub, bit [16:0] number, bit silent_ok);
      longint low;
      longint high;
      longint counted;
      longint zero_markers;
      int frames_expected;
      int frames_seen;
      bit merge_marker;
      int last_missing;
      bit [16:0] previous_number;
      low = 0;
      high = 0;
      frames_expected = 0;
      last_missing = -1;
      if (item_at >= 0 && item == item_at) begin
        low = sub - sub_at - 1;
        high = low;
        if (low > 0)
          last_missing = item;
      end else begin
        if (item_at >= 0) begin
          exp_item e;
          e = ep.items[item_at];
          if (e.kind == ITEM_TLP && e.outcome == OUT_FULL) begin
            int rest;
            rest = e.full_records() - 1 - sub_at;
            if (rest > 0) begin
              high += rest;
              if (e.w.cut_at < 0 && !e.maybe)
                low += rest;
              last_missing = item_at;
            end
          end
        end
        for (int j = item_at + 1; j < item; j++) begin
          exp_item e;
          int l;
          int h;
          e = ep.items[j];
          if (e.kind == ITEM_FRAMING) begin
            if (!e.maybe)
              frames_expected++;
          end else begin
            e.record_range(l, h);
            low += l;
            high += h;
            last_missing = j;
          end
        end
        if (sub > 0) begin
          low += sub;
          high += sub;
          last_missing = item;
        end
      end
      counted = 0;
      zero_markers = 0;
      frames_seen = 0;
      merge_marker = 0;
      previous_number = item_at >= 0 ? num_add(ep.items[item_at].first, sub_at) : num_add(ep.base, -1);
      foreach (pending[m]) begin
        bit [127:0] marker;
        int cause;
        int count;
        marker = pending[m];
        cause = marker[97:96];
        count = marker[15:0];
        if (cause == 2) begin
          frames_seen++;
          cause2_seen++;
        end else if (cause == 3) begin
          fail($sformatf("port %0d loss marker %032h with cause 3", port, marker));
        end else if (cause == 1 && count == 0) begin
          merge_marker = 1;
          merge_loss_in[epoch_at] = 1;
          zero_markers++;
          cause1_zero++;
          zero_markers_in[epoch_at] = zero_markers_in.exists(epoch_at) ? zero_markers_in[epoch_at] + 1 : 1;
        end else begin
          if (count == 65535)
            saturated = 1;
          if (cause == 1) begin
            merge_marker = 1;
            merge_loss_in[epoch_at] = 1;
          end
          count_marker(marker, cause, count, previous_number, number, frames_expected > 0, counted);
        end
      end
      if (frames_seen > frames_expected)
        fail($sformatf("port %0d: %0d framing-loss markers before record %0d, expected %0d", port, frames_seen, number, frames_expected));
      if (frames_seen < frames_expected && !merge_marker && !silent_ok)
        fail($sformatf("port %0d: %0d framing-loss markers before record %0d, expected %0d", port, frames_seen, number, frames_expected));
      if (silent_ok) begin
        if (high > 0) begin
          silent_in[epoch_at] = (silent_in.exists(epoch_at) ? silent_in[epoch_at] : 0) + high;
          last_loss_serial_in[epoch_at] = ep.items[item].serial + longint'(sub);
          last_lost = last_missing > last_lost ? last_missing : last_lost;
        end
      end else if (high == 0 && low == 0) begin
        if (counted > frames_expected - frames_seen || zero_markers > 0)
          fail($sformatf("port %0d: loss markers counting %0d records before record %0d, but none is missing", port, counted + zero_markers, number));
      end else begin
        if (low > 0 && counted == 0 && zero_markers == 0)
          fail($sformatf("port %0d: %0d records lost before record %0d without a loss marker", port, low, number));
        else if (counted + zero_markers < low && !saturated)
          fail($sformatf("port %0d: loss markers count %0d records before record %0d, at least %0d are missing", port, counted + zero_markers, number, low));
        else if (counted > high + (merge_marker ? frames_expected - frames_seen : 0) && !saturated)
          fail($sformatf("port %0d: loss markers count %0d records before record %0d, at most %0d are missing", port, counted, number, high));
        if (high > 0)
          last_lost = last_missing > last_lost ? last_missing : last_lost;
      end

      // A merge marker that alone stands for a gap names its last lost record, which is one
      // of the records of the last item missing there.
      if (!silent_ok && pending.size() == 1 && pending[0][97:96] == 2'd1 && pending[0][15:0] != 0 && frames_expected == 0
          && last_missing >= 0 && ep.items[last_missing].kind != ITEM_FRAMING && !ep.items[last_missing].maybe
          && ep.items[last_missing].w.cut_at < 0 && !saturated) begin
        exp_item e;
        e = ep.items[last_missing];
        if (num_dist(pending[0][120:104], e.first) >= e.numbers)
          fail($sformatf("port %0d loss marker %032h names record %0d, but the last record lost before record %0d belongs to %s",
                         port, pending[0], pending[0][120:104], number, where(e)));
      end
      if (!silent_ok) begin
        note_gap_losses(ep, item, sub, zero_markers);
        lost_min += low;
      end
      lost_max += high;
      // Only a gap that may hold a loss enters the epoch's losses, which the WATERMARK
      // check reads, with the place of its end in the epoch's numbering.
      if (high + zero_markers > 0) begin
        lost_in[epoch_at] = (lost_in.exists(epoch_at) ? lost_in[epoch_at] : 0) + high + zero_markers;
        last_loss_serial_in[epoch_at] = ep.items[item].serial + longint'(sub);
      end
      pending.delete();
    endfunction

    // The items of a gap with a record surely lost, and the merge markers of count 0,
    // which stand for back-references that the merge replaced. The port folds only
    // against a target newer than its watermark, so the merge can only have had to
    // replace a back-reference whose target went stale shortly before the TLP.
    function void note_gap_losses(epoch ep, int item, int sub, longint zero_markers);
      int could_fold;
      if (item_at >= 0 && item == item_at) begin
        if (sub - sub_at - 1 > 0)
          note_lost(ep, item);
        return;
      end
      if (item_at >= 0) begin
        exp_item e;
        e = ep.items[item_at];
        if (e.kind == ITEM_TLP && e.outcome == OUT_FULL && e.full_records() - 1 - sub_at > 0 && e.w.cut_at < 0 && !e.maybe)
          note_lost(ep, item_at);
      end
      for (int j = item_at + 1; j < item; j++) begin
        exp_item e;
        int l;
        int h;
        e = ep.items[j];
        if (e.kind != ITEM_FRAMING) begin
          e.record_range(l, h);
          if (l > 0 && !(zero_markers > 0 && e.fold_allowed()))
            note_lost(ep, j);
        end
      end
      if (zero_markers > 0) begin
        could_fold = 0;
        for (int j = item_at + 1; j < item; j++)
          if (ep.items[j].fold_allowed() && !stale_long_ago(ep.items[j]))
            could_fold++;
        if (zero_markers > could_fold)
          fail($sformatf("port %0d: %0d merge loss markers of count 0 before record %0d, but only %0d TLPs in the gap could have folded on a target not long stale",
                         port, zero_markers, num_add(ep.items[item].first, sub), could_fold));
      end
      if (sub > 0)
        note_lost(ep, item);
    endfunction

    function void close_epoch(epoch ep);
      int missing;
      missing = 0;
      for (int j = item_at + 1; j < ep.items.size(); j++) begin
        exp_item e;
        e = ep.items[j];
        if (e.kind != ITEM_FRAMING && !e.maybe && (ep.final_epoch || drained_before_resets || e.w.t_last < ep.t_end - DRAIN_LIMIT_NS)) begin
          int low;
          int high;
          e.record_range(low, high);
          lost_min += low;
          missing++;
          if (missing <= 3)
            fail($sformatf("%s: never reached memory", where(e)));
        end
      end
      if (item_at >= 0) begin
        exp_item e;
        e = ep.items[item_at];
        if (e.kind == ITEM_TLP && e.outcome == OUT_FULL && sub_at < e.full_records() - 1 && e.w.cut_at < 0 && !e.maybe
            && (ep.final_epoch || drained_before_resets || e.w.t_last < ep.t_end - DRAIN_LIMIT_NS)) begin
          missing++;
          lost_min += e.full_records() - 1 - sub_at;
          fail($sformatf("%s: only %0d of its %0d records reached memory", where(e), sub_at + 1, e.full_records()));
        end
      end
      if (missing > 3)
        fail($sformatf("port %0d: %0d packets in all never reached memory", port, missing));
      foreach (pending[m]) begin
        if (pending[m][97:96] == 2) begin
          cause2_seen++;
        end else if (pending[m][97:96] == 1 && pending[m][15:0] == 0) begin
          cause1_zero++;
          zero_markers_in[epoch_at] = zero_markers_in.exists(epoch_at) ? zero_markers_in[epoch_at] + 1 : 1;
        end else if (ep.final_epoch) begin
          fail($sformatf("port %0d: loss marker %032h with no record after it", port, pending[m]));
        end else if (pending[m][97:96] == 1) begin
          cause1_sum += pending[m][15:0];
          cause1_in[epoch_at] = (cause1_in.exists(epoch_at) ? cause1_in[epoch_at] : 0) + pending[m][15:0];
          merge_loss_in[epoch_at] = 1;
        end else begin
          cause0_sum += pending[m][15:0];
          cause0_in[epoch_at] = (cause0_in.exists(epoch_at) ? cause0_in[epoch_at] : 0) + pending[m][15:0];
        end
      end
      pending.delete();
    endfunction

    // The walk position lives in an array: Verilator 5.046 propagated a plain
    // variable's value from before the record loop into calls after it.
    int walk [3];

    function void publish(int at_epoch, int at_item, int at_sub);
      epoch_at = at_epoch;
      item_at = at_item;
      sub_at = at_sub;
    endfunction

    // One numbered record: find it in the current or a later epoch, settle the
    // gap before it and check it.
    function void walk_record(bit [127:0] r, realtime t, bit silent);
      int probe;
      int probe_item;
      int probe_sub;
      int target;
      int item;
      int sub;
      bit found;
      bit mismatched;
      found = locate(model.epochs[walk[0]], walk[1], walk[2], r[120:104], item, sub);
      mismatched = 0;
      if (found)
        mismatched = !content_matches(r, model.epochs[walk[0]].items[item], sub);
      if (mismatched) begin
        probe = walk[0] + 1;
        while (found && probe < model.epochs.size()) begin
          if (locate(model.epochs[probe], -1, -1, r[120:104], probe_item, probe_sub)) begin
            if (content_matches(r, model.epochs[probe].items[probe_item], probe_sub))
              found = 0;
          end
          probe++;
        end
      end
      if (!found) begin
        target = -1;
        probe = walk[0] + 1;
        while (target < 0 && probe < model.epochs.size()) begin
          if (locate(model.epochs[probe], -1, -1, r[120:104], probe_item, probe_sub)) begin
            target = probe;
            item = probe_item;
            sub = probe_sub;
          end
          probe++;
        end
        if (target >= 0) begin
          publish(walk[0], walk[1], walk[2]);
          close_epoch(model.epochs[walk[0]]);
          walk[0] = target;
          walk[1] = -1;
          walk[2] = -1;
          last_lost = -1;
          lost_index.delete();
          lost_time.delete();
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("port %0d: record %032h (number %0d) does not follow record %0d of the expected stream", port, r, r[120:104],
                       walk[1] >= 0 ? num_add(model.epochs[walk[0]].items[walk[1]].first, walk[2]) : 0));
      end else begin
        publish(walk[0], walk[1], walk[2]);
        settle_gap(model.epochs[walk[0]], item, sub, r[120:104], silent);
        check_record(r, t, model.epochs[walk[0]].items[item], sub, model.epochs[walk[0]]);
        walk[1] = item;
        walk[2] = sub;
      end
    endfunction

    function void run();
      bit silent_next;
      bit [127:0] r;
      int kind;
      int k;
      walk[0] = 0;
      walk[1] = -1;
      walk[2] = -1;
      last_lost = -1;
      lost_index.delete();
      lost_time.delete();
      stamp_valid = 0;
      silent_next = 0;
      foreach (records[n]) begin
        r = records[n];
        kind = r[127:124];
        if (record_after_mem_reset[n])
          silent_next = 1;
        if (kind == REC_LOSS) begin
          pending.push_back(r);
          check_stamp(r, record_time[n], null);
        end else if (kind == REC_FILLER || kind > REC_LOSS) begin
          fail($sformatf("port %0d: record %032h has kind %0d", port, r, kind));
        end else begin
          walk_record(r, record_time[n], silent_next);
          silent_next = 0;
        end
      end
      publish(walk[0], walk[1], walk[2]);
      close_epoch(model.epochs[walk[0]]);
      k = walk[0] + 1;
      while (k < model.epochs.size()) begin
        publish(k, -1, -1);
        close_epoch(model.epochs[k]);
        k++;
      end
    endfunction
  endclass


  // REGISTER EXPECTATIONS
  // Bounds on a port's registers after a run, from the model and what memory showed.
  class port_counters;
    longint low [int];
    longint high [int];
    bit known [int];

    function void set(int address, longint low_value, longint high_value);
      low[address] = low_value;
      high[address] = high_value;
      known[address] = 1;
    endfunction
  endclass

  function automatic port_counters expect_counters(port_model model, port_checker scoreboard, realtime clear_time [int]);
    port_counters c;
    int from;
    longint tlp_low;
    longint tlp_high;
    longint dllp_low;
    longint dllp_high;
    longint lcrc_low;
    longint lcrc_high;
    longint framing;
    longint restarts;
    longint fold_low;
    longint fold_high;
    longint mismatch_low;
    longint mismatch_high;
    longint cause0;
    bit merge_loss;
    bit tail_unsure;
    realtime since;
    longint total_numbers;
    c = new();
    from = 0;
    foreach (model.epochs[k])
      if (model.epochs[k].counters_start)
        from = k;
    since = model.epochs[from].t_begin;
    tlp_low = 0;
    tlp_high = 0;
    dllp_low = 0;
    dllp_high = 0;
    lcrc_low = 0;
    lcrc_high = 0;
    framing = 0;
    restarts = 0;
    fold_low = 0;
    fold_high = 0;
    mismatch_low = 0;
    mismatch_high = 0;
    cause0 = 0;
    merge_loss = 0;
    tail_unsure = 0;
    for (int k = from; k < model.epochs.size(); k++) begin
      epoch ep;
      ep = model.epochs[k];
      // back-references that the merge replaced were counted by the port
      if (scoreboard.zero_markers_in.exists(k) && !clear_time.exists(32'h14))
        fold_low += scoreboard.zero_markers_in[k];
      if (scoreboard.zero_markers_in.exists(k))
        fold_high += scoreboard.zero_markers_in[k];
      if (scoreboard.cause0_in.exists(k))
        cause0 += scoreboard.cause0_in[k];
      if (scoreboard.merge_loss_in.exists(k))
        merge_loss = 1;
      foreach (ep.items[j]) begin
        exp_item e;
        bit unsure;
        e = ep.items[j];
        unsure = e.maybe;
        if (e.kind == ITEM_FRAMING) begin
          if (!clear_time.exists(32'h24) || e.w.t_first > clear_time[32'h24])
            framing++;
        end else if (e.kind == ITEM_DLLP) begin
          if (!clear_time.exists(32'h10) || e.w.t_first > clear_time[32'h10]) begin
            dllp_high++;
            if (!unsure)
              dllp_low++;
          end
          if (e.w.crc_ok && is_restart_dllp(e.w.dllp) && (!clear_time.exists(32'h28) || e.w.t_first > clear_time[32'h28]))
            restarts++;
        end else begin
        if (!clear_time.exists(32'h0C) || e.w.t_first > clear_time[32'h0C]) begin
          tlp_high++;
          if (!unsure && e.w.cut_at < 0)
            tlp_low++;
        end
        if (!e.w.lcrc_ok && !e.w.nullified && e.w.cut_at < 0 && (!clear_time.exists(32'h20) || e.w.t_first > clear_time[32'h20])) begin
          lcrc_high++;
          if (!unsure)
            lcrc_low++;
        end
        if (!clear_time.exists(32'h14) || e.w.t_first > clear_time[32'h14]) begin
          if (e.outcome == OUT_FOLD)
            fold_low++;
          if (e.outcome == OUT_FOLD || (e.outcome == OUT_NONE && e.fold_allowed()))
            fold_high++;
        end
        // a lost long candidate may have given a mismatch record for a stale original
        if (!clear_time.exists(32'h18) || e.w.t_first > clear_time[32'h18]) begin
          if (e.outcome == OUT_MISMATCH)
            mismatch_low++;
          if (e.outcome == OUT_MISMATCH || (e.outcome == OUT_NONE
              && (e.mismatch_allowed() || (e.kind == ITEM_TLP && e.class_ok[1] && e.candidate && e.long_ok))))
            mismatch_high++;
        end
        if (unsure)
          tail_unsure = 1;
        end
      end
    end
    c.set(32'h0C, tlp_low, tlp_high);
    c.set(32'h10, dllp_low, dllp_high);
    c.set(32'h14, fold_low, fold_high);
    c.set(32'h18, mismatch_low, mismatch_high);
    c.set(32'h20, lcrc_low, lcrc_high);
    c.set(32'h24, framing, framing);
    c.set(32'h28, restarts, restarts);
    if (merge_loss)
      c.set(32'h1C, cause0, 64'h7FFF_FFFF);
    else
      c.set(32'h1C, cause0, cause0);
    begin
      longint data_min;
      longint data_max;
      longint os_min;
      longint os_max;
      realtime beat_since;
      beat_since = since;
      if (clear_time.exists(32'h38) && clear_time[32'h38] > beat_since)
        beat_since = clear_time[32'h38];
      model.own_log.beat_counts(beat_since, data_min, data_max, os_min, os_max);
      c.set(32'h38, data_min, data_max);
      beat_since = since;
      if (clear_time.exists(32'h3C) && clear_time[32'h3C] > beat_since)
        beat_since = clear_time[32'h3C];
      model.own_log.beat_counts(beat_since, data_min, data_max, os_min, os_max);
      c.set(32'h3C, os_min, os_max);
    end
    if (!tail_unsure) begin
      c.set(32'h34, longint'(model.next_number), longint'(model.next_number));
      if (!model.tracker_unsure && model.synced)
        c.set(32'h04, longint'(model.expected), longint'(model.expected));
    end
    // The watermark starts at 0 with the port's reset and moves only with a drop, or with
    // the pull-forward once the numbers pass 65535. A loss more than 65535 numbers back
    // (and 1024 more for the drop number's way to the port) is pulled forward as well.
    total_numbers = model.numbers_total;
    if (from == model.epochs.size() - 1 && !tail_unsure) begin
      if (!scoreboard.lost_in.exists(from) && !scoreboard.silent_in.exists(from) && !scoreboard.merge_loss_in.exists(from)
          && !scoreboard.cause0_in.exists(from) && !scoreboard.zero_markers_in.exists(from)) begin
        if (total_numbers > 65535)
          c.set(32'h30, longint'(17'(model.next_number - 17'd65535)), longint'(17'(model.next_number - 17'd65535)));
        else
          c.set(32'h30, 0, 0);
      end else if (scoreboard.last_loss_serial_in.exists(from) && total_numbers - scoreboard.last_loss_serial_in[from] > 65535 + 1024) begin
        c.set(32'h30, longint'(17'(model.next_number - 17'd65535)), longint'(17'(model.next_number - 17'd65535)));
      end
    end
    return c;
  endfunction

  // Split the memory log into each port's records, in write order.
  function automatic void split_capture(port_checker checkers [PORTS]);
    int reset_at;
    bit mark [PORTS];
    reset_at = 0;
    for (int p = 0; p < PORTS; p++)
      mark[p] = 0;
    foreach (capture.words[n]) begin
      while (reset_at < capture.mem_resets.size() && capture.mem_resets[reset_at] < capture.word_time[n]) begin
        for (int p = 0; p < PORTS; p++)
          mark[p] = 1;
        reset_at++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        bit [127:0] r;
        int p;
        r = capture.words[n][128*lane +: 128];
        if (r != '0 && r[127:124] == REC_FILLER) begin
          fail($sformatf("filler record with bits set: %032h", r));
        end else if (r != '0) begin
          p = r[123:121];
          checkers[p].records.push_back(r);
          checkers[p].record_time.push_back(capture.word_time[n]);
          checkers[p].record_after_mem_reset.push_back(mark[p]);
          mark[p] = 0;
        end
      end
    end
  endfunction

endpackage
