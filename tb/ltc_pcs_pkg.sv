`timescale 1ns/1ps

package ltc_pcs_pkg;
  import ltc_ref_pkg::*;

  // TLP FATES
  localparam int FATE_CLEAN = 0;
  localparam int FATE_LINK_BAD = 1;     // both ends see a bad LCRC
  localparam int FATE_TAP_BAD = 2;      // only the analyzer sees a bad LCRC
  localparam int FATE_RX_BAD = 3;       // only the receiver sees a bad LCRC
  localparam int FATE_TAP_LOST = 4;     // the analyzer never sees it
  localparam int FATE_NULLIFIED = 5;    // nullified by the transmitter, EDB follows
  localparam int FATE_ALTERED = 6;      // a replay with other payload and a good LCRC

  // FRAMING ERRORS
  localparam int FE_TOKEN = 0;
  localparam int FE_FP = 1;
  localparam int FE_LEN = 2;
  localparam int FE_EDB = 3;
  localparam int FE_OS_IN_TLP = 4;
  localparam int FE_SYNC = 5;
  localparam int FE_EDS_DATA = 6;

  // SCRIPT STEPS
  localparam int STEP_TLP = 0;
  localparam int STEP_DLLP = 1;
  localparam int STEP_OS = 2;
  localparam int STEP_FRAMING = 3;
  localparam int STEP_RESTART = 4;
  localparam int STEP_IDLE_DWS = 5;
  localparam int STEP_SLEEP = 7;

  localparam int DUE_NONE = 0;
  localparam int DUE_ACK = 1;
  localparam int DUE_NAK = 2;

  class tlp_c;
    bit [11:0] seq;
    int len;
    bit [31:0] body [$];
    bit [31:0] lcrc;
  endclass

  class step_c;
    int kind;
    int len;
    int fate;
    bit [31:0] dllp;
    bit corrupt;
    int count;
  endclass

  class dllp_note;
    realtime t;
    int kind;
    bit [11:0] seq;
  endclass

  // STP token: {len[3:0], F}, {fp, len[10:4]}, {fcrc, seq[11:8]}, seq[7:0] in bytes 0 to 3,
  // with fp the even parity of len and fcrc
  function automatic bit [31:0] stp_token(bit [11:0] seq, int len, bit [3:0] fcrc);
    bit [10:0] length;
    length = 11'(len);
    return {seq[7:0], fcrc, seq[11:8], ^{length, fcrc}, length[10:4], length[3:0], 4'hF};
  endfunction

  // BEAT BUILDER
  // Packs DWs into beats and blocks for one port and logs every item it places.
  class beat_builder;
    int port;
    port_log log;
    rng random;
    bit [127:0] beat_data [$];
    byte beat_kind [$];
    bit beat_block [$];
    bit [31:0] part [4];
    int part_count;
    int block_pos;
    bit in_stream;
    longint beats_built;
    longint numbers_placed;
    int idle_before [longint];          // pclk cycles without a beat ahead of a built beat

    function new(int index, port_log own, rng source);
      port = index;
      log = own;
      random = source;
    endfunction

    function void push_beat(byte kind);
      bit [127:0] data;
      for (int i = 0; i < 4; i++)
        data[32*i +: 32] = part[i];
      beat_data.push_back(data);
      beat_kind.push_back(kind);
      beat_block.push_back(block_pos == 0);
      block_pos = (block_pos + 1) % 4;
      beats_built++;
      part_count = 0;
      for (int i = 0; i < 4; i++)
        part[i] = '0;
    endfunction

    // returns the beat the DW lands in
    function longint put_dw(bit [31:0] value);
      longint beat;
      if (!in_stream) begin
        in_stream = 1;
        block_pos = 0;
      end
      beat = beats_built;
      part[part_count] = value;
      part_count++;
      if (part_count == 4)
        push_beat(BEAT_DATA);
      return beat;
    endfunction

    function void finish_beat();
      while (part_count > 0)
        void'(put_dw(TOKEN_IDL));
    endfunction

    function int queued();
      return beat_data.size();
    endfunction

    // True, once per idle cycle, while the next beat must wait.
    function bit take_idle();
      longint front;
      front = beats_built - longint'(beat_data.size());
      if (beat_data.size() == 0 || !idle_before.exists(front))
        return 0;
      idle_before[front]--;
      if (idle_before[front] == 0)
        idle_before.delete(front);
      return 1;
    endfunction

    // ordered-set blocks, with EDS in the last beat of the open data block
    function void add_os(int blocks);
      if (in_stream) begin
        while (block_pos != 3) begin
          void'(put_dw(TOKEN_IDL));
        end
        if (part_count == 4)
          push_beat(BEAT_DATA);
        part[part_count] = TOKEN_EDS;
        part_count++;
        while (part_count < 4) begin
          part[part_count] = random.next();
          part_count++;
        end
        push_beat(BEAT_DATA);
        in_stream = 0;
      end else if (part_count > 0) begin
        finish_beat();
      end
      for (int b = 0; b < 4 * blocks; b++) begin
        for (int i = 0; i < 4; i++)
          part[i] = {random.next()};
        push_beat(BEAT_OS);
      end
    endfunction

    // EDB may follow any TLP. The TLP is good with the right LCRC and no EDB, nullified with
    // the inverted LCRC and EDB, and bad otherwise. A negative fcrc takes a random frame CRC.
    function wire_item add_tlp(bit [11:0] seq, int len, bit [31:0] body [$], bit [31:0] lcrc, bit replay, bit edb,
                               int fcrc = -1);
      wire_item w;
      bit [31:0] computed;
      w = new();
      w.kind = ITEM_TLP;
      w.seq = seq;
      w.len = len;
      w.body = body;
      w.lcrc_dw = lcrc;
      w.replay = replay;
      computed = '1;
      computed = crc32_byte(computed, {4'h0, seq[11:8]});
      computed = crc32_byte(computed, seq[7:0]);
      foreach (body[i])
        computed = crc32_dw(computed, body[i]);
      computed = ~computed;
      w.lcrc_ok = lcrc == computed && !edb;
      w.nullified = lcrc == ~computed && edb;
      w.dw_first = part_count;
      w.beat_first = put_dw(stp_token(seq, len, fcrc < 0 ? 4'(random.next()) : 4'(fcrc)));
      foreach (body[i])
        void'(put_dw(body[i]));
      w.beat_last = put_dw(lcrc);

      // The end leaves the framer with the DW after the LCRC, where EDB may stand, so an
      // LCRC in DW 3 ends the TLP with the next beat.
      if (edb)
        w.beat_last = put_dw(TOKEN_EDB);
      else if (part_count == 0)
        w.beat_last = beats_built;
      log.items.push_back(w);
      numbers_placed += tlp_records(len);
      return w;
    endfunction

    function wire_item add_dllp(bit [31:0] dllp, bit corrupt);
      wire_item w;
      bit [15:0] crc;
      crc = dllp_crc(dllp);
      if (corrupt)
        crc = crc ^ 16'h0100;
      w = new();
      w.kind = ITEM_DLLP;
      w.dllp = dllp;
      w.crc_ok = !corrupt;
      w.dw_first = part_count;
      w.beat_first = put_dw({dllp[15:0], 16'hACF0});
      w.beat_last = put_dw({crc, dllp[31:16]});
      log.items.push_back(w);
      numbers_placed++;
      return w;
    endfunction

    function void add_framing(int kind, tlp_c cut_tlp);
      wire_item w;
      w = new();
      w.kind = ITEM_FRAMING;
      case (kind)
        FE_TOKEN: begin
          bit [7:0] bad;
          bad = 8'h12 + 8'(random.range(0, 5) * 16);
          w.beat_first = put_dw({8'h5A, 8'hA5, 8'h3C, bad});
        end
        FE_FP: begin
          w.beat_first = put_dw({8'h00, 8'h00, 8'h00, 8'h8F});
        end
        FE_LEN: begin
          w.beat_first = put_dw({8'h00, 8'h00, 8'h00, 8'h3F});
        end
        FE_EDB: begin
          void'(put_dw(TOKEN_IDL));
          w.beat_first = put_dw(TOKEN_EDB);
        end
        FE_SYNC: begin
          finish_beat();
          while (block_pos != 0) begin
            for (int i = 0; i < 4; i++)
              void'(put_dw(TOKEN_IDL));
          end
          w.beat_first = beats_built;
          for (int b = 0; b < 4; b++) begin
            for (int i = 0; i < 4; i++)
              part[i] = TOKEN_IDL;
            push_beat(b == 0 ? BEAT_BAD_SYNC : BEAT_DATA);
          end
        end
        FE_EDS_DATA: begin
          while (block_pos != 3)
            void'(put_dw(TOKEN_IDL));
          void'(put_dw(TOKEN_EDS));
          finish_beat();
          w.beat_first = beats_built;
          for (int b = 0; b < 4; b++) begin
            for (int i = 0; i < 4; i++)
              part[i] = TOKEN_IDL;
            push_beat(BEAT_DATA);
          end
        end
        default: begin
          // the packet runs up to the end of the block and is cut there
          wire_item t;
          int delivered;
          t = new();
          t.kind = ITEM_TLP;
          t.seq = cut_tlp.seq;
          t.len = cut_tlp.len;
          t.body = cut_tlp.body;
          t.lcrc_dw = cut_tlp.lcrc;
          while (block_pos == 3 && part_count >= 1)
            void'(put_dw(TOKEN_IDL));
          t.beat_first = put_dw(stp_token(cut_tlp.seq, cut_tlp.len, 4'(random.next())));
          t.beat_last = t.beat_first;
          delivered = 0;
          while (!(block_pos == 0 && part_count == 0) && delivered < cut_tlp.body.size()) begin
            t.beat_last = put_dw(cut_tlp.body[delivered]);
            delivered++;
          end
          if (delivered >= cut_tlp.body.size()) begin
            while (!(block_pos == 0 && part_count == 0))
              t.beat_last = put_dw(cut_tlp.body[0] ^ 32'h5555_0000);
          end
          t.cut_at = delivered;
          log.items.push_back(t);
          numbers_placed += tlp_records(cut_tlp.len);
          w.beat_first = t.beat_last;
        end
      endcase
      w.beat_last = w.beat_first;
      log.items.push_back(w);
      if (kind == FE_OS_IN_TLP) begin
        in_stream = 0;
        add_os(1);
      end else begin
        add_os(1);
      end
    endfunction
  endclass

  // ONE DIRECTION OF A LINK
  // The transmitter whose TLPs the port sees, and the far receiver that answers them.
  class direction_c;
    int port;
    beat_builder out;
    direction_c other;
    rng random;

    // transmitter
    bit [11:0] tx_next;
    bit [11:0] tx_acked;
    tlp_c held [$];
    tlp_c replay_queue [$];
    dllp_note inbox [$];
    realtime last_progress;
    realtime replay_timeout_ns = 600.0;

    // receiver of this direction's TLPs, which answers on the other port
    bit [11:0] rx_next;
    bit rx_nak_scheduled;
    int rx_due;
    realtime rx_due_time;

    // profile
    bit active;
    bit full_rate;
    int tlp_per_mille;
    int lens [$];
    int link_bad_per_mille;
    int tap_bad_per_mille;
    int rx_bad_per_mille;
    int tap_lost_per_mille;
    int nullified_per_mille;
    int replay_tap_bad_per_mille;
    int dllp_per_mille;
    bit dllp_pairs;
    int hold_limit;
    realtime ack_delay_ns;
    realtime nak_delay_ns;
    int skp_interval;
    int last_os_beat;

    // scripted control
    int fate_queue [$];
    int len_queue [$];
    int replay_fate_queue [$];
    step_c script [$];
    bit os_request;
    bit asleep;
    bit blind;                          // the port may not be taking beats now
    bit manual;                         // a model case drives ACKs, NAKs and replays

    // statistics
    longint tlps_sent;
    longint replays_sent;
    longint naks_sent;

    function new(int index, beat_builder builder, rng source);
      port = index;
      out = builder;
      random = source;
      tx_next = 0;
      tx_acked = 12'hFFF;
      rx_next = 0;
      full_rate = 1;
      tlp_per_mille = 1000;
      lens = '{5, 6, 6, 8, 12, 20};
      hold_limit = 48;
      ack_delay_ns = 60.0;
      nak_delay_ns = 40.0;
      skp_interval = 0;
    endfunction

    function void restart_state();
      tx_next = 0;
      tx_acked = 12'hFFF;
      held.delete();
      replay_queue.delete();
      inbox.delete();
      rx_next = 0;
      rx_nak_scheduled = 0;
      rx_due = DUE_NONE;
    endfunction

    function tlp_c make_tlp(bit [11:0] seq, int len);
      tlp_c t;
      int header;
      int data;
      bit [7:0] format;
      bit [9:0] length;
      t = new();
      t.seq = seq;
      t.len = len;
      header = (len >= 7 && random.chance(300)) ? 4 : 3;
      data = len - 2 - header;
      if (data < 0) begin
        header = 3;
        data = len - 5;
      end
      if (data == 0)
        format = header == 4 ? 8'h20 : 8'h00;
      else if (random.chance(400))
        format = 8'h4A;
      else
        format = header == 4 ? 8'h60 : 8'h40;
      length = 10'(data);
      t.body.push_back({length[7:0], 6'(random.next()), length[9:8], 8'h00, format});
      for (int i = 1; i < len - 2; i++)
        t.body.push_back(random.next());
      t.lcrc = lcrc_of(seq, t.body);
      return t;
    endfunction

    function bit [31:0] lcrc_of(bit [11:0] seq, bit [31:0] body [$]);
      bit [31:0] crc;
      crc = '1;
      crc = crc32_byte(crc, {4'h0, seq[11:8]});
      crc = crc32_byte(crc, seq[7:0]);
      foreach (body[i])
        crc = crc32_dw(crc, body[i]);
      return ~crc;
    endfunction

    // put one TLP on the wire with the given fate, for the analyzer and the receiver
    function void send_tlp(tlp_c t, int fate, bit replay, realtime now);
      bit [31:0] body [$];
      bit [31:0] lcrc;
      bit rx_good;
      body = t.body;
      lcrc = t.lcrc;
      rx_good = 1;
      case (fate)
        FATE_LINK_BAD: begin
          body[body.size() - 1] = body[body.size() - 1] ^ 32'h0000_0100;
          rx_good = 0;
        end
        FATE_TAP_BAD: body[0] = body[0] ^ 32'h0100_0000;
        FATE_RX_BAD: rx_good = 0;
        FATE_NULLIFIED: lcrc = ~lcrc;
        FATE_ALTERED: begin
          body[body.size() - 1] = body[body.size() - 1] ^ 32'h0001_0000;
          lcrc = lcrc_of(t.seq, body);
        end
        default: ;
      endcase
      if (fate != FATE_TAP_LOST)
        void'(out.add_tlp(t.seq, t.len, body, lcrc, replay, fate == FATE_NULLIFIED));
      receive(t.seq, rx_good, fate == FATE_NULLIFIED, now);
      tlps_sent++;
      if (replay)
        replays_sent++;
    endfunction

    function void receive(bit [11:0] s, bit good, bit nullified, realtime now);
      int behind;
      if (nullified)
        return;
      if (!good) begin
        if (!rx_nak_scheduled) begin
          rx_nak_scheduled = 1;
          rx_due = DUE_NAK;
          rx_due_time = now + nak_delay_ns;
        end
        return;
      end
      behind = int'(12'(rx_next - s));
      if (s == rx_next) begin
        rx_next = s + 1;
        rx_nak_scheduled = 0;
        if (rx_due != DUE_ACK) begin
          rx_due = DUE_ACK;
          rx_due_time = now + ack_delay_ns;
        end
      end else if (behind >= 1 && behind <= 2048) begin
        if (rx_due == DUE_NONE) begin
          rx_due = DUE_ACK;
          rx_due_time = now + ack_delay_ns;
        end
      end else if (!rx_nak_scheduled) begin
        rx_nak_scheduled = 1;
        rx_due = DUE_NAK;
        rx_due_time = now + nak_delay_ns;
      end
    endfunction

    // an ACK or NAK from the far receiver reaches the transmitter
    function void take_acknak(int kind, bit [11:0] s);
      while (held.size() > 0 && int'(12'(s - held[0].seq)) < 2048) begin
        void'(held.pop_front());
      end
      while (replay_queue.size() > 0 && int'(12'(s - replay_queue[0].seq)) < 2048) begin
        void'(replay_queue.pop_front());
      end
      tx_acked = s;
      last_progress = $realtime;
      if (kind == DUE_NAK) begin
        replay_queue = held;
      end
    endfunction

    function void process_inbox(realtime now);
      while (inbox.size() > 0 && inbox[0].t <= now) begin
        dllp_note n;
        n = inbox.pop_front();
        take_acknak(n.kind, n.seq);
      end
    endfunction

    function int pick_fate();
      int roll;
      if (fate_queue.size() > 0)
        return fate_queue.pop_front();
      roll = random.range(0, 999);
      if (roll < rx_bad_per_mille)
        return FATE_RX_BAD;
      roll -= rx_bad_per_mille;
      if (roll < link_bad_per_mille)
        return FATE_LINK_BAD;
      roll -= link_bad_per_mille;
      if (roll < tap_bad_per_mille)
        return FATE_TAP_BAD;
      roll -= tap_bad_per_mille;
      if (roll < tap_lost_per_mille)
        return FATE_TAP_LOST;
      roll -= tap_lost_per_mille;
      if (roll < nullified_per_mille)
        return FATE_NULLIFIED;
      return FATE_CLEAN;
    endfunction

    function bit [31:0] update_fc();
      bit [7:0] kinds [3];
      kinds = '{8'h80, 8'h90, 8'hA0};
      return {random.next() & 32'hFFFF_FF00} | {24'h0, kinds[random.range(0, 2)]};
    endfunction

    function void send_restart();
      out.add_os(2);
      void'(out.add_dllp(32'h0100_0040 | (random.next() & 32'hFF00_0000), 0));
      void'(out.add_dllp(32'h0100_0050 | (random.next() & 32'hFF00_0000), 0));
      void'(out.add_dllp(32'h0100_0060 | (random.next() & 32'hFF00_0000), 0));
      restart_state();
    endfunction

    // Place the next thing this direction sends. Returns 0 when it has nothing.
    function bit fill(realtime now);
      direction_c y;
      y = other;
      process_inbox(now);
      if (asleep)
        return 0;

      if (os_request) begin
        os_request = 0;
        out.add_os(1);
        last_os_beat = int'(out.beats_built);
        return 1;
      end

      // acknowledge the other direction's TLPs
      if (!manual && y.rx_due != DUE_NONE && now >= y.rx_due_time) begin
        dllp_note n;
        bit [11:0] s;
        bit [7:0] kind;
        s = y.rx_next - 1;
        kind = y.rx_due == DUE_NAK ? 8'h10 : 8'h00;
        void'(out.add_dllp({s[7:0], 4'h0, s[11:8], 8'h00, kind}, 0));
        n = new();
        n.t = now + 20.0;
        n.kind = y.rx_due;
        n.seq = s;
        y.inbox.push_back(n);
        if (y.rx_due == DUE_NAK)
          naks_sent++;
        y.rx_due = DUE_NONE;
        return 1;
      end

      if (script.size() > 0) begin
        step_c st;
        st = script.pop_front();
        case (st.kind)
          STEP_TLP: begin
            tlp_c t;
            t = make_tlp(tx_next, st.len);
            if (st.fate != FATE_NULLIFIED) begin
              held.push_back(t);
              tx_next++;
            end
            send_tlp(t, st.fate, 0, now);
          end
          STEP_DLLP: void'(out.add_dllp(st.dllp, st.corrupt));
          STEP_OS: out.add_os(st.count);
          STEP_FRAMING: begin
            tlp_c t;
            if (st.fate == 1 && held.size() > 0 && held[held.size() - 1].len >= 20)
              t = held[held.size() - 1];
            else
              t = make_tlp(tx_next, st.len > 0 ? st.len : 40);
            out.add_framing(st.count, t);
          end
          STEP_RESTART: send_restart();
          STEP_IDLE_DWS: begin
            for (int i = 0; i < st.count; i++)
              void'(out.put_dw(TOKEN_IDL));
          end
          STEP_SLEEP: begin
            out.add_os(1);
            asleep = 1;
          end
          default: ;
        endcase
        return 1;
      end

      // replay timer
      if (!manual && held.size() > 0 && replay_queue.size() == 0 && now - last_progress > replay_timeout_ns) begin
        replay_queue = held;
        last_progress = now;
      end
      if (held.size() == 0)
        last_progress = now;

      if (replay_queue.size() > 0 && !manual) begin
        tlp_c t;
        int fate;
        t = replay_queue.pop_front();
        if (replay_fate_queue.size() > 0)
          fate = replay_fate_queue.pop_front();
        else
          fate = random.chance(replay_tap_bad_per_mille) ? FATE_TAP_BAD : FATE_CLEAN;
        send_tlp(t, fate, 1, now);
        return 1;
      end

      if (skp_interval > 0 && !blind && out.beats_built - last_os_beat > skp_interval) begin
        last_os_beat = int'(out.beats_built);
        out.add_os(1);
        return 1;
      end

      if (active && held.size() < hold_limit && random.chance(tlp_per_mille)) begin
        tlp_c t;
        int fate;
        int len;
        len = len_queue.size() > 0 ? len_queue.pop_front() : lens[random.range(0, lens.size() - 1)];
        fate = pick_fate();
        t = make_tlp(tx_next, len);
        if (fate != FATE_NULLIFIED) begin
          held.push_back(t);
          tx_next++;
        end
        send_tlp(t, fate, 0, now);
        if (random.chance(dllp_per_mille))
          void'(out.add_dllp(update_fc(), 0));
        return 1;
      end

      if (random.chance(dllp_per_mille)) begin
        void'(out.add_dllp(update_fc(), 0));
        if (dllp_pairs)
          void'(out.add_dllp(update_fc(), 0));
        return 1;
      end
      return 0;
    endfunction
  endclass

  class link_c;
    direction_c dirs [2];
  endclass

endpackage
