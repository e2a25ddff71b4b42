`timescale 1ns/1ps

package ltc_case_pkg;
  import ltc_ref_pkg::*;
  import ltc_pcs_pkg::*;

  // ITEM KINDS, IN THEIR ORDER WITHIN A BEAT
  localparam int CASE_BUBBLE = 0;
  localparam int CASE_IDLE = 1;
  localparam int CASE_PAYLOAD = 2;
  localparam int CASE_END = 3;
  localparam int CASE_DOWN = 4;           // end of the data stream, ordered sets follow
  localparam int CASE_DLLP = 5;
  localparam int CASE_STP = 6;

  localparam int END_GOOD = 0;
  localparam int END_BAD = 1;
  localparam int END_EDB = 2;

  // TIMED ACTIONS
  localparam int ACT_PARTNER_ACK = 0;
  localparam int ACT_PARTNER_NAK = 1;
  localparam int ACT_HOLD_WREADY = 2;     // WREADY low from a TLP's STP until the merge drops
  localparam int ACT_DROP_WINDOW = 3;     // a TLP's records dropped while its replay is in flight

  class case_item;
    int kind;
    int beat;
    int last_beat;
    longint order;
    bit generated;                        // from a range line; an explicit line at its beat wins
    int seq_number;                       // as written, before the modulo
    int len;
    int dw;
    string label;                         // content name; empty for the last TLP with this seq
    bit replay;
    int fate = END_GOOD;
    bit [7:0] dllp_type;
    int tlp = -1;
    int end_beat;
  endclass

  class case_action;
    int kind;
    int beat = -1;                        // -1 before the first beat
    bit [11:0] value;
    int tlp = -1;
    int first_cycle;
    int last_cycle;
    longint order;
  endclass

  class model_case;
    string name;
    case_item items [$];
    case_action actions [$];
    string expects [$];
    bit has_reset;
    int tlps;
    bit bubble [int];
  endclass

  // TEXT
  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic string trim(string s);
    int a;
    int b;
    a = 0;
    b = s.len() - 1;
    while (a <= b && is_space(s.getc(a)))
      a++;
    while (b >= a && is_space(s.getc(b)))
      b--;
    return a > b ? "" : s.substr(a, b);
  endfunction

  function automatic void split(string s, byte separator, ref string parts [$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= s.len(); i++) begin
      if (i == s.len() || s.getc(i) == separator) begin
        parts.push_back(i > start ? trim(s.substr(start, i - 1)) : "");
        start = i + 1;
      end
    end
  endfunction

  // Words, with parentheses and commas taken as spaces.
  function automatic void words(string s, ref string list [$]);
    string word;
    list.delete();
    word = "";
    for (int i = 0; i <= s.len(); i++) begin
      byte c;
      c = i < s.len() ? s.getc(i) : " ";
      if (is_space(c) || c == "(" || c == ")" || c == ",") begin
        if (word.len() > 0)
          list.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
  endfunction

  function automatic bit is_number(string s);
    if (s.len() == 0)
      return 0;
    for (int i = 0; i < s.len(); i++)
      if (s.getc(i) < "0" || s.getc(i) > "9")
        return 0;
    return 1;
  endfunction

  function automatic bit has_text(string s, string part);
    if (part.len() > s.len())
      return 0;
    for (int i = 0; i + part.len() <= s.len(); i++)
      if (s.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Beat of a TLP's last DW, counting only the cycles that carry a beat.
  function automatic int end_beat_of(model_case c, int beat, int dw, int len);
    int beats_after;
    int b;
    beats_after = (dw + len - 1) / 4;
    b = beat;
    while (beats_after > 0) begin
      b++;
      if (!c.bubble.exists(b))
        beats_after--;
    end
    return b;
  endfunction

  // TLP CONTENT
  // The body of a named content: header DW0 of a memory request with the right length,
  // and the rest from a generator seeded by the name.
  function automatic void content(string label, int len, ref bit [31:0] body [$]);
    bit [31:0] hash;
    rng source;
    int data;
    bit [9:0] length;
    bit [7:0] format;
    hash = '1;
    for (int i = 0; i < label.len(); i++)
      hash = crc32_byte(hash, label.getc(i));
    source = new({hash, 32'(len)});
    data = len - 5;
    length = 10'(data);
    format = data == 0 ? 8'h00 : 8'h40;
    body.delete();
    body.push_back({length[7:0], 6'(hash), length[9:8], 8'h00, format});
    for (int i = 1; i < len - 2; i++)
      body.push_back(source.next());
  endfunction

  function automatic bit [31:0] lcrc_of(bit [11:0] seq, bit [31:0] body [$]);
    bit [31:0] crc;
    crc = '1;
    crc = crc32_byte(crc, {4'h0, seq[11:8]});
    crc = crc32_byte(crc, seq[7:0]);
    foreach (body[i])
      crc = crc32_dw(crc, body[i]);
    return ~crc;
  endfunction

  // STATED OUTCOMES
  // One row of tests/cases/outcomes.txt: a case, its TLPs by number in wire order
  // (N or N..M, or - for the case as a whole), and what the case states for them.
  class case_outcome;
    string name;
    int first;
    int last;
    string what;
    int value;
    int line;
  endclass

  function automatic string read_outcomes(string path, ref case_outcome rows [$], ref string names [$]);
    int file;
    string text;
    int line_number;
    bit listed [string];
    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    line_number = 0;
    while (!$feof(file)) begin
      string w [$];
      case_outcome row;
      text = "";
      if ($fgets(text, file) == 0)
        break;
      line_number++;
      text = trim(text);
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      words(text, w);
      row = new();
      row.line = line_number;
      if (w.size() < 3 || w.size() > 4)
        return $sformatf("%s line %0d: expected CASE TLPS OUTCOME [VALUE]", path, line_number);
      row.name = w[0];
      if (w[1] == "-") begin
        row.first = -1;
        row.last = -1;
      end else begin
        row.first = -2;
        for (int i = 0; i + 1 < w[1].len(); i++) begin
          if (w[1].substr(i, i + 1) == "..") begin
            row.first = w[1].substr(0, i - 1).atoi();
            row.last = w[1].substr(i + 2, w[1].len() - 1).atoi();
          end
        end
        if (row.first == -2) begin
          if (!is_number(w[1]))
            return $sformatf("%s line %0d: '%s' is not a TLP number or range", path, line_number, w[1]);
          row.first = w[1].atoi();
          row.last = row.first;
        end
      end
      row.what = w[2];
      row.value = -1;
      if (w.size() == 4) begin
        if (!is_number(w[3]))
          return $sformatf("%s line %0d: '%s' is not a number", path, line_number, w[3]);
        row.value = w[3].atoi();
      end
      if (!(row.what inside {"full", "class", "fold", "mismatch", "nofold", "next_expected"}))
        return $sformatf("%s line %0d: unknown outcome '%s'", path, line_number, row.what);
      if ((row.what inside {"class", "fold", "mismatch", "next_expected"}) != (row.value >= 0))
        return $sformatf("%s line %0d: outcome '%s' %s a value", path, line_number, row.what, row.value >= 0 ? "takes no" : "needs");
      if ((row.what == "next_expected") != (row.first == -1))
        return $sformatf("%s line %0d: only next_expected stands for the case as a whole", path, line_number);
      rows.push_back(row);
      if (!listed.exists(row.name)) begin
        listed[row.name] = 1;
        names.push_back(row.name);
      end
    end
    $fclose(file);
    return "";
  endfunction

  // READER
  // Reads one case file of the Murphi models. Every line must take one of the forms
  // that the models document, or the case fails to read.
  class case_reader;
    string error;
    int line_number;
    model_case c;
    bit bad_seqs [int];
    int repeat_count;
    int repeat_nak;
    int repeat_seq;
    string repeat_label;
    int hold_after;
    bit drop_window;
    int drop_seq;
    int drop_first;
    int drop_last;
    int ack_every;

    function void complain(string text);
      if (error.len() == 0)
        error = $sformatf("line %0d: %s", line_number, text);
    endfunction

    function int number(string s);
      if (!is_number(s)) begin
        complain($sformatf("'%s' is not a number", s));
        return 0;
      end
      return s.atoi();
    endfunction

    function case_item add_item(int kind, int beat);
      case_item it;
      it = new();
      it.kind = kind;
      it.beat = beat;
      it.last_beat = beat;
      it.order = longint'(line_number) * 64 + longint'(c.items.size() % 64);
      c.items.push_back(it);
      return it;
    endfunction

    function void add_action(int kind, int beat, int value);
      case_action a;
      a = new();
      a.kind = kind;
      a.beat = beat;
      a.value = 12'(value);
      a.order = longint'(line_number);
      c.actions.push_back(a);
    endfunction

    // stp seq S [(wire W)] len L dw D [data X | data as before], qualifiers
    function void read_stp(int beat, string chunks [$]);
      string w [$];
      case_item it;
      int wire_seq;
      bit have_seq;
      bit have_len;
      bit have_dw;
      words(chunks[0], w);
      it = add_item(CASE_STP, beat);
      wire_seq = -1;
      have_seq = 0;
      have_len = 0;
      have_dw = 0;
      for (int i = 1; i < w.size(); i++) begin
        if (w[i] == "seq" && i + 1 < w.size()) begin
          it.seq_number = number(w[i + 1]);
          have_seq = 1;
          i++;
        end else if (w[i] == "wire" && i + 1 < w.size()) begin
          wire_seq = number(w[i + 1]);
          i++;
        end else if (w[i] == "len" && i + 1 < w.size()) begin
          it.len = number(w[i + 1]);
          have_len = 1;
          i++;
        end else if (w[i] == "dw" && i + 1 < w.size()) begin
          it.dw = number(w[i + 1]);
          have_dw = 1;
          i++;
        end else if (w[i] == "data" && i + 2 < w.size() && w[i + 1] == "as" && w[i + 2] == "before") begin
          it.label = "";
          i += 2;
        end else if (w[i] == "data" && i + 1 < w.size()) begin
          it.label = w[i + 1];
          i++;
        end else begin
          complain($sformatf("unknown word '%s' in an STP", w[i]));
        end
      end
      if (!have_seq && wire_seq >= 0) begin
        it.seq_number = wire_seq;
        have_seq = 1;
      end
      if (have_seq && wire_seq >= 0 && (it.seq_number % 4096) != wire_seq)
        complain($sformatf("seq %0d is not wire seq %0d", it.seq_number, wire_seq));
      if (!have_seq || !have_len || !have_dw)
        complain("an STP needs seq, len and dw");
      if (it.len < 5 || it.dw < 0 || it.dw > 3)
        complain($sformatf("STP with len %0d at dw %0d", it.len, it.dw));
      for (int k = 1; k < chunks.size(); k++) begin
        string q [$];
        words(chunks[k], q);
        if (q.size() > 0 && q[0] == "replay")
          it.replay = 1;
      end
    endfunction

    // new MRd [seq A to B], len L, dw D, one TLP every K beats[, seq A to B][, data by wire seq]
    function void read_generator(int first, int last, string chunks [$]);
      string w [$];
      string all [$];
      int seq_first;
      int seq_last;
      int len;
      int dw;
      int every;
      bit by_wire;
      seq_first = -1;
      len = -1;
      dw = -1;
      every = -1;
      by_wire = 0;
      foreach (chunks[k]) begin
        words(chunks[k], w);
        foreach (w[i])
          all.push_back(w[i]);
      end
      for (int i = 0; i < all.size(); i++) begin
        if (all[i] == "seq" && i + 3 < all.size() && is_number(all[i + 1]) && all[i + 2] == "to") begin
          seq_first = number(all[i + 1]);
          seq_last = number(all[i + 3]);
        end else if (all[i] == "len" && i + 1 < all.size()) begin
          len = number(all[i + 1]);
        end else if (all[i] == "dw" && i + 1 < all.size()) begin
          dw = number(all[i + 1]);
        end else if (all[i] == "every" && i + 2 < all.size() && all[i + 2] == "beats") begin
          every = number(all[i + 1]);
        end else if (all[i] == "data" && i + 3 < all.size() && all[i + 1] == "by" && all[i + 2] == "wire" && all[i + 3] == "seq") begin
          by_wire = 1;
        end
      end
      if (seq_first < 0 || len < 5 || dw < 0 || every < 1) begin
        complain("a range of new TLPs needs seq A to B, len, dw and one TLP every K beats");
        return;
      end
      for (int s = seq_first; s <= seq_last; s++) begin
        case_item it;
        case_item ending;
        int beat;
        beat = first + (s - seq_first) * every;
        it = add_item(CASE_STP, beat);
        it.generated = 1;
        it.seq_number = s;
        it.len = len;
        it.dw = dw;
        it.label = by_wire ? $sformatf("D%0d", s % 4096) : $sformatf("seq %0d", s % 4096);
        ending = add_item(CASE_END, end_beat_of(c, beat, dw, len));
        ending.generated = 1;
        ending.seq_number = s;
        if (ending.beat > last)
          complain($sformatf("TLP seq %0d of the range ends at beat %0d, after the range", s, ending.beat));
      end
    endfunction

    function void read_items(string head_word, int first, int last, string body);
      string items [$];
      split(body, ";", items);
      foreach (items[p]) begin
        string chunks [$];
        string w [$];
        split(items[p], ",", chunks);
        words(chunks[0], w);
        if (w.size() == 0) begin
          complain("empty item");
        end else if (w[0] == "stp") begin
          if (first != last)
            complain("an STP on a range of beats");
          read_stp(first, chunks);
        end else if (w[0] == "end" && w.size() >= 3 && w[1] == "of" && w[2] == "data") begin
          void'(add_item(CASE_DOWN, first));
        end else if (w[0] == "end" && w.size() == 2) begin
          case_item it;
          it = add_item(CASE_END, first);
          if (w[1] == "good")
            it.fate = END_GOOD;
          else if (w[1] == "bad")
            it.fate = END_BAD;
          else if (w[1] == "edb")
            it.fate = END_EDB;
          else
            complain($sformatf("unknown end '%s'", w[1]));
        end else if (w[0] == "dllp" && w.size() >= 2) begin
          case_item it;
          it = add_item(CASE_DLLP, first);
          if (w[1] == "InitFC1-P")
            it.dllp_type = 8'h40;
          else if (w[1] == "InitFC1-NP")
            it.dllp_type = 8'h50;
          else if (w[1] == "InitFC1-Cpl")
            it.dllp_type = 8'h60;
          else
            complain($sformatf("unknown DLLP '%s'", w[1]));
          if (w.size() > 2 && w[2] != "vc0")
            complain($sformatf("DLLP for '%s', only vc0 is known", w[2]));
        end else if (w[0] == "bubble" && head_word == "cycle") begin
          void'(add_item(CASE_BUBBLE, first));
          c.bubble[first] = 1;
        end else if (w[0] == "idle" || w[0] == "payload") begin
          case_item it;
          it = add_item(w[0] == "idle" ? CASE_IDLE : CASE_PAYLOAD, first);
          it.last_beat = last;
        end else if (w[0] == "new") begin
          read_generator(first, last, chunks);
        end else if (w[0] == "analyzer-only" && w.size() > 4 && w[1] == "bad" && w[2] == "LCRC" && w[3] == "on" && w[4] == "seq") begin
          for (int i = 5; i < w.size(); i++)
            bad_seqs[number(w[i])] = 1;
        end else begin
          complain($sformatf("unknown item '%s'", items[p]));
        end
      end
    endfunction

    function void read_partner(int beat, string body);
      string w [$];
      words(body, w);
      if (w.size() == 2 && (w[0] == "nak" || w[0] == "ack"))
        add_action(w[0] == "nak" ? ACT_PARTNER_NAK : ACT_PARTNER_ACK, beat, number(w[1]));
      else if (w.size() == 3 && (w[0] == "nak" || w[0] == "ack") && w[1] == "wire")
        add_action(w[0] == "nak" ? ACT_PARTNER_NAK : ACT_PARTNER_ACK, beat, number(w[2]));
      else if (w.size() == 8 && w[0] == "ack" && w[1] == "the" && w[2] == "last" && w[3] == "good" && w[5] == "every" && w[7] == "TLPs")
        ack_every = number(w[6]);
      else
        complain($sformatf("unknown partner line '%s'", body));
    endfunction

    // repeat K times: nak S on the partner, then a replay of seq S with data X, back to back
    function void read_repeat(int count, string body);
      string w [$];
      words(body, w);
      repeat_count = count;
      repeat_nak = -1;
      repeat_seq = -1;
      for (int i = 0; i < w.size(); i++) begin
        if (w[i] == "nak" && i + 1 < w.size())
          repeat_nak = number(w[i + 1]);
        else if (w[i] == "seq" && i + 1 < w.size())
          repeat_seq = number(w[i + 1]);
        else if (w[i] == "data" && i + 1 < w.size())
          repeat_label = w[i + 1];
      end
      if (repeat_nak < 0 || repeat_seq < 0 || repeat_label.len() == 0 || !has_text(body, "back to back") || !has_text(body, "replay"))
        complain("a repeat must name the NAK, a replay of seq S and its data, back to back");
    endfunction

    function void read_drop(string body);
      string w [$];
      words(body, w);
      if (has_text(body, "hold axi_wready low after the") && has_text(body, "replay until the merge drops")) begin
        foreach (w[i]) begin
          if (w[i] == "the" && i + 2 < w.size() && w[i + 2] == "replay" && w[i + 1].len() > 2) begin
            string ordinal;
            ordinal = w[i + 1].substr(0, w[i + 1].len() - 3);
            hold_after = number(ordinal);
          end
        end
        if (hold_after <= 0)
          complain("no replay number in the drop line");
      end else if (has_text(body, "header record of the first seq") && has_text(body, "is dropped after cycle")
                   && has_text(body, "reaches the port before cycle")) begin
        drop_window = 1;
        for (int i = 0; i + 1 < w.size(); i++) begin
          if (w[i] == "seq")
            drop_seq = number(w[i + 1]);
          if (w[i] == "after" && w[i + 1] == "cycle" && i + 2 < w.size())
            drop_first = number(w[i + 2]);
          if (w[i] == "before" && w[i + 1] == "cycle" && i + 2 < w.size())
            drop_last = number(w[i + 2]);
        end
      end else begin
        complain($sformatf("unknown drop line '%s'", body));
      end
    endfunction

    function void read_line(string text);
      int colon;
      string head;
      string body;
      string h [$];
      string line;
      line = trim(text);
      if (line.len() == 0 || line.getc(0) == "#")
        return;
      colon = -1;
      for (int i = 0; i < line.len() && colon < 0; i++)
        if (line.getc(i) == ":")
          colon = i;
      head = colon < 0 ? line : trim(line.substr(0, colon - 1));
      body = colon < 0 || colon == line.len() - 1 ? "" : trim(line.substr(colon + 1, line.len() - 1));
      words(head, h);
      if (h.size() == 1 && h[0] == "reset" && colon < 0) begin
        if (c.has_reset || c.items.size() > 0 || c.actions.size() > 0)
          complain("reset is only allowed as the first line");
        c.has_reset = 1;
      end else if (h.size() == 1 && h[0] == "expect") begin
        c.expects.push_back(body);
      end else if (h.size() == 1 && h[0] == "drop") begin
        read_drop(body);
      end else if (h.size() == 1 && h[0] == "partner") begin
        read_partner(-1, body);
      end else if (h.size() == 3 && h[0] == "partner" && h[1] == "beat") begin
        read_partner(number(h[2]), body);
      end else if (h.size() == 3 && h[0] == "repeat" && h[2] == "times") begin
        read_repeat(number(h[1]), body);
      end else if (h.size() == 2 && (h[0] == "beat" || h[0] == "cycle")) begin
        int first;
        int last;
        first = -1;
        last = -1;
        for (int i = 0; i + 1 < h[1].len(); i++) begin
          if (h[1].substr(i, i + 1) == "..") begin
            first = number(h[1].substr(0, i - 1));
            last = number(h[1].substr(i + 2, h[1].len() - 1));
          end
        end
        if (first < 0) begin
          first = number(h[1]);
          last = first;
        end
        read_items(h[0], first, last, body);
      end else begin
        complain($sformatf("unknown line '%s'", line));
      end
    endfunction

    // Wire order: by beat, then end, DLLPs and STP within the beat, then line order.
    function void sort_items();
      c.items.sort(it) with ({32'(it.beat), 8'(it.kind), it.order});
    endfunction

    function void expand();
      case_item kept [$];
      int stp_at [int];
      int end_at [int];
      int tlp;
      // an explicit item replaces a generated one of its kind at its beat
      foreach (c.items[k])
        if (!c.items[k].generated && (c.items[k].kind == CASE_STP || c.items[k].kind == CASE_END)) begin
          if (c.items[k].kind == CASE_STP)
            stp_at[c.items[k].beat] = 1;
          else
            end_at[c.items[k].beat] = 1;
        end
      foreach (c.items[k]) begin
        case_item it;
        it = c.items[k];
        if (it.generated && it.kind == CASE_STP && stp_at.exists(it.beat))
          continue;
        if (it.generated && it.kind == CASE_END && end_at.exists(it.beat))
          continue;
        if (it.generated && it.kind == CASE_END && bad_seqs.exists(it.seq_number))
          it.fate = END_BAD;
        kept.push_back(it);
      end
      foreach (bad_seqs[s]) begin
        bit found;
        found = 0;
        foreach (kept[k])
          if (kept[k].kind == CASE_STP && kept[k].generated && kept[k].seq_number == s)
            found = 1;
        if (!found)
          complain($sformatf("analyzer-only loss of seq %0d, which no range sends", s));
      end
      c.items = kept;
      sort_items();

      // the repeated replays start one beat after the last item, back to back
      if (repeat_count > 0) begin
        int beat;
        int dw;
        int len;
        len = -1;
        foreach (c.items[k])
          if (c.items[k].kind == CASE_STP && c.items[k].seq_number == repeat_seq && c.items[k].label == repeat_label)
            len = c.items[k].len;
        if (len < 0)
          complain($sformatf("the repeat replays seq %0d with data %s, which the case never sent", repeat_seq, repeat_label));
        beat = c.items.size() > 0 ? c.items[$].last_beat + 1 : 0;
        dw = 0;
        for (int r = 0; r < repeat_count && len > 0; r++) begin
          case_item it;
          case_item ending;
          int last_dw;
          it = add_item(CASE_STP, beat);
          it.order = 64'(r) << 20;
          it.seq_number = repeat_seq;
          it.len = len;
          it.dw = dw;
          it.label = repeat_label;
          it.replay = 1;
          add_action(ACT_PARTNER_NAK, beat, repeat_nak);
          if (r + 1 == hold_after)
            add_action(ACT_HOLD_WREADY, beat, 0);
          ending = add_item(CASE_END, end_beat_of(c, beat, dw, len));
          ending.order = (64'(r) << 20) + 1;
          last_dw = (dw + len - 1) % 4;
          beat = ending.beat + (last_dw == 3 ? 1 : 0);
          dw = (last_dw + 1) % 4;
        end
        sort_items();
      end else if (hold_after > 0) begin
        complain("a WREADY hold needs repeated replays");
      end

      // TLP numbers, ends and their checks
      tlp = 0;
      foreach (c.items[k]) begin
        case_item it;
        it = c.items[k];
        if (it.kind == CASE_STP) begin
          int want;
          int found;
          it.tlp = tlp;
          tlp++;
          want = end_beat_of(c, it.beat, it.dw, it.len);
          found = -1;
          for (int j = k + 1; j < c.items.size() && found < 0; j++) begin
            if (c.items[j].kind == CASE_STP)
              break;
            if (c.items[j].kind == CASE_END)
              found = j;
          end
          if (found < 0) begin
            complain($sformatf("TLP seq %0d at beat %0d has no end", it.seq_number, it.beat));
          end else begin
            if (c.items[found].beat != want)
              complain($sformatf("TLP seq %0d len %0d at beat %0d dw %0d ends at beat %0d, not at beat %0d",
                                 it.seq_number, it.len, it.beat, it.dw, want, c.items[found].beat));
            it.fate = c.items[found].fate;
            it.end_beat = want;
          end
          if (ack_every > 0 && it.generated && (it.tlp + 1) % ack_every == 0)
            add_action(ACT_PARTNER_ACK, want, it.seq_number % 4096);
          if (drop_window && it.seq_number == drop_seq && !it.replay) begin
            case_action a;
            add_action(ACT_DROP_WINDOW, -1, drop_seq);
            a = c.actions[$];
            a.tlp = it.tlp;
            a.first_cycle = drop_first;
            a.last_cycle = drop_last;
            drop_window = 0;
          end
        end
      end
      c.tlps = tlp;
      if (drop_window)
        complain($sformatf("the drop names seq %0d, which the case never sent", drop_seq));
      if (!c.has_reset)
        complain("a case starts with reset");
      c.actions.sort(a) with ({32'(a.beat + 1), a.order});
    endfunction

    function model_case read(string path, string name);
      int file;
      string text;
      error = "";
      c = new();
      c.name = name;
      line_number = 0;
      bad_seqs.delete();
      repeat_count = 0;
      hold_after = 0;
      drop_window = 0;
      ack_every = 0;
      repeat_label = "";
      file = $fopen(path, "r");
      if (file == 0) begin
        error = $sformatf("cannot open %s", path);
        return c;
      end
      while (!$feof(file)) begin
        text = "";
        if ($fgets(text, file) == 0)
          break;
        line_number++;
        read_line(text);
      end
      $fclose(file);
      line_number++;
      expand();
      return c;
    endfunction
  endclass

  // BEAT STREAM OF A CASE
  // Lays the case's port-0 items into beats at their exact beat and DW, with a
  // pclk cycle of no beat for every bubble.
  class case_builder;
    beat_builder out;
    model_case c;
    longint base;
    string error;
    wire_item tlp_items [$];
    bit [31:0] sent_body [int][$];
    int bubbles_before [int];

    function new(beat_builder target, model_case which);
      out = target;
      c = which;
    endfunction

    function void complain(string text);
      if (error.len() == 0)
        error = text;
    endfunction

    // Builder beat index of a case beat.
    function longint index_of(int beat);
      int skipped;
      skipped = 0;
      foreach (c.bubble[b])
        if (b < beat)
          skipped++;
      return base + longint'(beat - skipped);
    endfunction

    function void place(int beat, int dw);
      longint target;
      target = index_of(beat);
      if (out.beats_built > target || (out.beats_built == target && out.part_count > dw)) begin
        complain($sformatf("case %s: beat %0d dw %0d is already taken", c.name, beat, dw));
        return;
      end
      while (out.beats_built < target)
        void'(out.put_dw(TOKEN_IDL));
      while (out.part_count < dw)
        void'(out.put_dw(TOKEN_IDL));
    endfunction

    function void build();
      out.finish_beat();
      if (out.in_stream)
        out.add_os(1);
      base = out.beats_built;
      foreach (c.bubble[b]) begin
        longint next;
        next = index_of(b + 1);
        if (out.idle_before.exists(next))
          out.idle_before[next]++;
        else
          out.idle_before[next] = 1;
      end
      foreach (c.items[k]) begin
        case_item it;
        it = c.items[k];
        case (it.kind)
          CASE_STP: begin
            bit [31:0] body [$];
            bit [31:0] lcrc;
            bit [11:0] seq;
            wire_item w;
            longint lcrc_beat;
            seq = 12'(it.seq_number % 4096);
            if (it.label.len() > 0) begin
              content(it.label, it.len, body);
            end else if (sent_body.exists(int'(seq))) begin
              body = sent_body[int'(seq)];
              if (body.size() != it.len - 2)
                complain($sformatf("case %s: TLP seq %0d at beat %0d repeats a TLP of another length", c.name, seq, it.beat));
            end else begin
              content($sformatf("seq %0d", seq), it.len, body);
            end
            sent_body[int'(seq)] = body;
            lcrc = lcrc_of(seq, body);
            if (it.fate == END_BAD)
              body[0] = body[0] ^ 32'h0100_0000;
            if (it.fate == END_EDB)
              lcrc = ~lcrc;
            place(it.beat, it.dw);
            w = out.add_tlp(seq, it.len, body, lcrc, it.replay, it.fate == END_EDB);
            w.note = $sformatf("%s TLP %0d", c.name, it.tlp);
            tlp_items.push_back(w);
            lcrc_beat = w.beat_first + longint'((w.dw_first + it.len - 1) / 4);
            if (lcrc_beat != index_of(it.end_beat))
              complain($sformatf("case %s: TLP %0d has its LCRC in builder beat %0d, expected %0d", c.name, it.tlp, lcrc_beat, index_of(it.end_beat)));
          end
          CASE_DLLP: begin
            if (out.beats_built < index_of(it.beat))
              place(it.beat, 0);
            else if (out.beats_built > index_of(it.beat) || out.part_count > 2)
              complain($sformatf("case %s: the DLLP of beat %0d does not fit there", c.name, it.beat));
            void'(out.add_dllp({8'h00, 8'h00, 8'h01, it.dllp_type}, 0));
          end
          CASE_DOWN: begin
            int next_beat;
            int blocks;
            longint start;
            place(it.beat, 0);
            next_beat = -1;
            for (int j = k + 1; j < c.items.size() && next_beat < 0; j++)
              next_beat = c.items[j].beat;
            // EDS goes in the last beat of its block, and whole ordered-set blocks follow
            out.add_os(0);
            start = out.beats_built;
            blocks = next_beat < 0 ? 1 : int'((index_of(next_beat) - start) / 4);
            if (blocks < 1)
              blocks = 1;
            out.add_os(blocks);
          end
          CASE_IDLE: begin
            if (out.beats_built <= index_of(it.last_beat))
              place(it.last_beat + 1, 0);
          end
          CASE_PAYLOAD: begin
            if (tlp_items.size() == 0 || tlp_items[$].beat_last <= index_of(it.last_beat))
              complain($sformatf("case %s: beats %0d to %0d are not inside a TLP", c.name, it.beat, it.last_beat));
          end
          default: ;
        endcase
      end
      out.finish_beat();
    endfunction
  endclass

endpackage
