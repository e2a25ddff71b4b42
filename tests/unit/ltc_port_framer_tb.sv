// Unit testbench of the framer against a DW-serial reference of the framing rules.
`timescale 1ps/1ps

module ltc_port_framer_tb;

  localparam logic [31:0] TOKEN_EDS = 32'h0090_801F;
  localparam logic [31:0] TOKEN_EDB = 32'hC0C0_C0C0;
  localparam int KIND_DATA = 0;
  localparam int KIND_OS = 1;
  localparam int KIND_ERROR = 2;

  // CLOCK AND DUT
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  initial begin
    forever begin
      #444 core_clk = 1'b1;
      #445 core_clk = 1'b0;
    end
  end

  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic         rd_os = 1'b0;
  logic         rd_sync_error = 1'b0;
  logic         frm_valid;
  logic [2:0]   frm_cont_count;
  logic [127:0] frm_cont_dw;
  logic         frm_end;
  logic [31:0]  frm_end_lcrc;
  logic         frm_end_lcrc_ok;
  logic         frm_end_nullified;
  logic         frm_end_cut;
  logic [1:0]   frm_dllp_valid;
  logic [63:0]  frm_dllp_data;
  logic [1:0]   frm_dllp_crc_ok;
  logic         frm_start;
  logic [11:0]  frm_start_seq;
  logic [10:0]  frm_start_len;
  logic [1:0]   frm_start_count;
  logic [95:0]  frm_start_dw;
  logic         frm_loss;
  logic         frm_os;
  logic         frm_data_beat;
  logic         frm_in_stream;

  ltc_port_framer dut (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_os             (rd_os),
    .rd_sync_error     (rd_sync_error),
    .frm_valid         (frm_valid),
    .frm_cont_count    (frm_cont_count),
    .frm_cont_dw       (frm_cont_dw),
    .frm_end           (frm_end),
    .frm_end_lcrc      (frm_end_lcrc),
    .frm_end_lcrc_ok   (frm_end_lcrc_ok),
    .frm_end_nullified (frm_end_nullified),
    .frm_end_cut       (frm_end_cut),
    .frm_dllp_valid    (frm_dllp_valid),
    .frm_dllp_data     (frm_dllp_data),
    .frm_dllp_crc_ok   (frm_dllp_crc_ok),
    .frm_start         (frm_start),
    .frm_start_seq     (frm_start_seq),
    .frm_start_len     (frm_start_len),
    .frm_start_count   (frm_start_count),
    .frm_start_dw      (frm_start_dw),
    .frm_loss          (frm_loss),
    .frm_os            (frm_os),
    .frm_data_beat     (frm_data_beat),
    .frm_in_stream     (frm_in_stream)
  );

  // CRC REFERENCES, BIT-SERIAL
  function automatic logic [31:0] lcrc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] lcrc_dw(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] next;
    next = state;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      next = lcrc_byte(next, word[8*byte_index +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] lcrc_start(input logic [11:0] seq);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    state = lcrc_byte(state, {4'h0, seq[11:8]});
    state = lcrc_byte(state, seq[7:0]);
    return state;
  endfunction

  function automatic logic [15:0] dllp_crc(input logic [31:0] bytes);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      state = state ^ {8'd0, bytes[8*byte_index +: 8]};
      for (int step = 0; step < 8; step++) begin
        state = state[0] ? ((state >> 1) ^ 16'hD008) : (state >> 1);
      end
    end
    return ~state;
  endfunction

  // STIMULUS: beats built from a DW stream
  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] data;
  } beat_t;

  beat_t       beats [$];
  logic [31:0] pending [$];
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  function automatic void push_beat(input int kind, input logic [127:0] data);
    beat_t beat;
    beat.kind = 2'(kind);
    beat.data = data;
    beats.push_back(beat);
  endfunction

  function automatic void push_dw(input logic [31:0] word);
    pending.push_back(word);
    if (pending.size() == 4) begin
      push_beat(KIND_DATA, {pending[3], pending[2], pending[1], pending[0]});
      pending.delete();
    end
  endfunction

  function automatic logic [31:0] junk_dw();
    return $urandom();
  endfunction

  function automatic void pad_junk();
    while (pending.size() != 0) begin
      push_dw(junk_dw());
    end
  endfunction

  function automatic void pad_idle();
    while (pending.size() != 0) begin
      push_dw(32'd0);
    end
  endfunction

  function automatic void align_to(input int offset);
    while (pending.size() != offset) begin
      push_dw(32'd0);
    end
  endfunction

  function automatic void add_os();
    if (pending.size() != 0) begin
      $display("ERROR: bench placed an ordered set inside a beat");
      $finish;
    end
    push_beat(KIND_OS, {$urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  function automatic void add_sync_error();
    push_beat(KIND_ERROR, {$urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  function automatic logic [31:0] stp_dw(input int length, input logic [11:0] seq, input bit fp_wrong);
    logic [10:0] len;
    logic [3:0]  fcrc;
    logic        fp;
    len = 11'(length);
    fcrc = 4'($urandom());
    fp = (^{len, fcrc}) ^ fp_wrong;
    return {seq[7:0], fcrc, seq[11:8], fp, len[10:4], len[3:0], 4'hF};
  endfunction

  // TLP ending: 0 good, 1 nullified with EDB, 2 bad LCRC, 3 inverted LCRC without EDB, 4 right LCRC
  // with EDB; the last three are bad TLPs
  function automatic void add_tlp(input int length, input int ending);
    logic [11:0] seq;
    logic [31:0] state;
    logic [31:0] crc;
    logic [31:0] word;
    seq = 12'($urandom());
    state = lcrc_start(seq);
    push_dw(stp_dw(length, seq, 1'b0));
    for (int dw = 0; dw < length - 2; dw++) begin
      word = $urandom();
      state = lcrc_dw(state, word);
      push_dw(word);
    end
    crc = ~state;
    case (ending)
      1, 3: push_dw(~crc);
      2: push_dw(crc ^ (32'd1 << $urandom_range(31)));
      default: push_dw(crc);
    endcase
    if (ending == 1 || ending == 4) begin
      push_dw(TOKEN_EDB);
    end
  endfunction

  // Starts a TLP and stops it at the next beat boundary inside it
  function automatic void add_tlp_cut_short();
    push_dw(stp_dw(40, 12'($urandom()), 1'b0));
    push_dw($urandom());
    while (pending.size() != 0) begin
      push_dw($urandom());
    end
  endfunction

  function automatic void add_dllp(input bit crc_wrong);
    logic [31:0] bytes;
    logic [15:0] crc;
    logic [7:0]  dllp_type;
    case ($urandom_range(4))
      0: dllp_type = 8'h00;
      1: dllp_type = 8'h10;
      2: dllp_type = 8'h40;
      3: dllp_type = 8'h50;
      default: dllp_type = 8'($urandom());
    endcase
    bytes = {8'($urandom()), 8'($urandom()), 8'($urandom()), dllp_type};
    crc = dllp_crc(bytes) ^ (crc_wrong ? 16'h0100 : 16'h0000);
    push_dw({bytes[15:0], 16'hACF0});
    push_dw({crc, bytes[31:16]});
  endfunction

  function automatic void add_idle(input int count);
    for (int dw = 0; dw < count; dw++) begin
      push_dw(32'd0);
    end
  endfunction

  function automatic void add_eds_and_os();
    push_dw(TOKEN_EDS);
    pad_junk();
    add_os();
  endfunction

  // A DW that is no token: low nibble neither F nor 0, so not STP, EDS, SDP, IDL or EDB
  function automatic logic [31:0] bad_token();
    logic [31:0] word;
    word = $urandom();
    word[3:0] = 4'($urandom_range(14, 1));
    return word;
  endfunction

  function automatic void recover();
    pad_junk();
    for (int beat = 0; beat < $urandom_range(2); beat++) begin
      push_beat(KIND_DATA, {$urandom(), $urandom(), $urandom(), $urandom()});
    end
    add_os();
  endfunction

  // Framing errors, each followed by a return to the data stream
  function automatic void add_framing_error(input int which);
    case (which)
      0: push_dw(bad_token());
      1: push_dw(stp_dw($urandom_range(40, 5), 12'($urandom()), 1'b1));
      2: push_dw(stp_dw($urandom_range(4), 12'($urandom()), 1'b0));
      3: begin
        add_idle(1);
        push_dw(TOKEN_EDB);
      end
      4: begin
        add_dllp(1'b0);
        push_dw(TOKEN_EDB);
      end
      5: begin
        push_dw(TOKEN_EDS);
        pad_junk();
        push_beat(KIND_DATA, {$urandom(), $urandom(), $urandom(), $urandom()});
      end
      6: begin
        add_tlp_cut_short();
        add_os();
      end
      7: begin
        align_to(3);
        add_dllp(1'b0);
        pending.delete();
        add_os();
      end
      8: begin
        add_tlp_cut_short();
        add_sync_error();
      end
      9: begin
        pad_idle();
        add_sync_error();
      end
      10: begin
        add_tlp(length_random(), 0);
        push_dw(TOKEN_EDB);
        push_dw(TOKEN_EDB);
      end
      default: begin
        // LCRC at DW 0, 1 or 2, idle to the end of the beat, EDB at DW 0 of the next
        int last_dw;
        last_dw = $urandom_range(2);
        add_tlp(5 + ((last_dw - pending.size() + 8) % 4), 0);
        pad_idle();
        push_dw(TOKEN_EDB);
      end
    endcase
    recover();
  endfunction

  function automatic int length_random();
    return ($urandom_range(3) == 0) ? $urandom_range(200, 41) : $urandom_range(40, 5);
  endfunction

  // REFERENCE MODEL, one DW at a time
  typedef struct packed {
    logic [2:0]   cont_count;
    logic [127:0] cont_dw;
    logic         end_flag;
    logic [31:0]  end_lcrc;
    logic         end_lcrc_ok;
    logic         end_nullified;
    logic         end_cut;
    logic [1:0]   dllp_valid;
    logic [63:0]  dllp_data;
    logic [1:0]   dllp_crc_ok;
    logic         start;
    logic [11:0]  start_seq;
    logic [10:0]  start_len;
    logic [1:0]   start_count;
    logic [95:0]  start_dw;
    logic         loss;
    logic         os;
    logic         data_beat;
    logic         in_stream;
  } expect_t;

  bit          ref_search = 1'b1;
  bit          ref_eds = 1'b0;
  bit          ref_in_stream = 1'b0;
  bit          ref_tlp = 1'b0;
  int          ref_tlp_left = 0;
  logic [31:0] ref_crc = '0;
  bit          ref_dllp = 1'b0;
  logic [15:0] ref_dllp_half = '0;
  bit          ref_after_lcrc = 1'b0;
  bit          ref_end_wait = 1'b0;     // LCRC in DW 3, so the end leaves with the next beat
  logic [31:0] ref_wait_lcrc = '0;
  logic [31:0] ref_wait_crc = '0;

  // Stimulus coverage
  int seen_start_at [4];
  int seen_end_at [4];
  int seen_two_dllps = 0;
  int seen_straddle = 0;
  int seen_nullified = 0;
  int seen_edb = 0;
  int seen_edb_next_beat = 0;
  int seen_bad_lcrc = 0;
  int seen_bad_dllp = 0;
  int seen_loss = 0;
  int seen_cut = 0;
  int seen_eds = 0;
  int seen_full_beat = 0;

  function automatic void reference_restart();
    ref_search = 1'b1;
    ref_end_wait = 1'b0;
    ref_eds = 1'b0;
    ref_in_stream = 1'b0;
    ref_tlp = 1'b0;
    ref_dllp = 1'b0;
    ref_after_lcrc = 1'b0;
  endfunction

  function automatic void reference_drop_all();
    ref_tlp = 1'b0;
    ref_dllp = 1'b0;
    ref_eds = 1'b0;
    ref_after_lcrc = 1'b0;
    ref_in_stream = 1'b0;
  endfunction

  function automatic expect_t reference_beat(input beat_t beat);
    expect_t result;
    bit waited;
    result = '0;
    waited = ref_end_wait;
    ref_end_wait = 1'b0;
    if (beat.kind == KIND_OS) begin
      result.os = 1'b1;
      if (ref_tlp || ref_dllp) begin
        result.loss = 1'b1;
        result.end_flag = ref_tlp;
        result.end_cut = ref_tlp;
      end
      reference_drop_all();
      ref_search = 1'b0;
    end else if (beat.kind == KIND_ERROR) begin
      if (!ref_search) begin
        result.loss = 1'b1;
        result.end_flag = ref_tlp;
        result.end_cut = ref_tlp;
        reference_drop_all();
        ref_search = 1'b1;
      end
    end else begin
      result.data_beat = 1'b1;
      if (ref_search) begin
        // discarded
      end else if (ref_eds) begin
        result.loss = 1'b1;
        reference_drop_all();
        ref_search = 1'b1;
      end else begin
        bit stopped;
        bit failed;
        bit started_here;
        int cont_count;
        int start_count;
        int dllp_count;
        stopped = 1'b0;
        failed = 1'b0;
        started_here = 1'b0;
        cont_count = 0;
        start_count = 0;
        dllp_count = 0;
        for (int dw = 0; dw < 4; dw++) begin
          logic [31:0] word;
          word = beat.data[32*dw +: 32];
          if (stopped) begin
            continue;
          end
          if (ref_tlp) begin
            if (ref_tlp_left > 1) begin
              ref_crc = lcrc_dw(ref_crc, word);
              if (started_here) begin
                result.start_dw[32*start_count +: 32] = word;
                start_count++;
              end else begin
                result.cont_dw[32*cont_count +: 32] = word;
                cont_count++;
              end
              ref_tlp_left--;
              ref_after_lcrc = 1'b0;
            end else begin
              // good with the right LCRC and no EDB, nullified with the inverted one and EDB
              if (dw == 3) begin
                ref_end_wait = 1'b1;
                ref_wait_lcrc = word;
                ref_wait_crc = ref_crc;
              end else begin
                bit edb;
                edb = beat.data[32*(dw+1) +: 32] == TOKEN_EDB;
                result.end_flag = 1'b1;
                result.end_lcrc = word;
                result.end_lcrc_ok = word == ~ref_crc && !edb;
                result.end_nullified = word == ref_crc && edb;
              end
              ref_tlp = 1'b0;
              ref_after_lcrc = 1'b1;
              seen_end_at[dw]++;
            end
          end else if (ref_dllp) begin
            logic [31:0] bytes;
            bytes = {word[15:0], ref_dllp_half};
            result.dllp_valid[dllp_count] = 1'b1;
            result.dllp_data[32*dllp_count +: 32] = bytes;
            result.dllp_crc_ok[dllp_count] = word[31:16] == dllp_crc(bytes);
            dllp_count++;
            ref_dllp = 1'b0;
            ref_after_lcrc = 1'b0;
            if (dw == 0) begin
              seen_straddle++;
            end
          end else begin
            logic [10:0] length;
            length = {word[14:8], word[7:4]};
            if (word == TOKEN_EDS) begin
              ref_eds = 1'b1;
              stopped = 1'b1;
              seen_eds++;
            end else if (word[3:0] == 4'hF) begin
              if (word[15] == ^{length, word[23:20]} && length >= 11'd5) begin
                result.start = 1'b1;
                result.start_seq = {word[19:16], word[31:24]};
                result.start_len = length;
                ref_tlp = 1'b1;
                ref_tlp_left = int'(length) - 1;
                ref_crc = lcrc_start(result.start_seq);
                started_here = 1'b1;
                seen_start_at[dw]++;
              end else begin
                failed = 1'b1;
              end
            end else if (word[15:0] == 16'hACF0) begin
              ref_dllp = 1'b1;
              ref_dllp_half = word[31:16];
            end else if (word == 32'd0) begin
              // idle
            end else if (word == TOKEN_EDB && ref_after_lcrc) begin
              seen_edb++;
            end else begin
              failed = 1'b1;
            end
            ref_after_lcrc = 1'b0;
            if (failed) begin
              result.loss = 1'b1;
              reference_drop_all();
              ref_search = 1'b1;
              stopped = 1'b1;
            end
          end
        end
        result.cont_count = 3'(cont_count);
        result.start_count = 2'(start_count);
        ref_in_stream = !failed && !ref_eds;
        if (dllp_count == 2) begin
          seen_two_dllps++;
        end
        if (cont_count == 4) begin
          seen_full_beat++;
        end
      end
    end
    result.in_stream = ref_in_stream;

    // An end held back from the last beat leaves with this one, whatever its kind, and an EDB
    // in its DW 0 counts only in a data beat.
    if (waited) begin
      bit edb;
      edb = beat.kind == KIND_DATA && beat.data[31:0] == TOKEN_EDB;
      result.end_flag = 1'b1;
      result.end_lcrc = ref_wait_lcrc;
      result.end_lcrc_ok = ref_wait_lcrc == ~ref_wait_crc && !edb;
      result.end_nullified = ref_wait_lcrc == ref_wait_crc && edb;
      if (edb) begin
        seen_edb_next_beat++;
      end
    end
    if (result.end_nullified) begin
      seen_nullified++;
    end
    if (result.end_flag && !result.end_cut && !result.end_lcrc_ok && !result.end_nullified) begin
      seen_bad_lcrc++;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (result.dllp_valid[slot] && !result.dllp_crc_ok[slot]) begin
        seen_bad_dllp++;
      end
    end
    if (result.loss) begin
      seen_loss++;
    end
    if (result.end_cut) begin
      seen_cut++;
    end
    return result;
  endfunction

  // DRIVER AND CHECKER
  expect_t expected [$];
  int      beats_driven = 0;
  int      beats_checked = 0;

  task automatic drive_all(input int idle_percent);
    while (beats.size() != 0) begin
      beat_t beat;
      @(negedge core_clk);
      if ($urandom_range(99) < idle_percent) begin
        rd_valid = 1'b0;
        rd_data = {$urandom(), $urandom(), $urandom(), $urandom()};
        rd_os = 1'($urandom());
        rd_sync_error = 1'($urandom());
        continue;
      end
      beat = beats.pop_front();
      rd_valid = 1'b1;
      rd_data = beat.data;
      rd_os = beat.kind == 2'(KIND_OS);
      rd_sync_error = beat.kind == 2'(KIND_ERROR);
      expected.push_back(reference_beat(beat));
      beats_driven++;
    end
    @(negedge core_clk);
    rd_valid = 1'b0;
  endtask

  task automatic wait_drained();
    repeat (8) @(negedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never left the framer", expected.size()));
      expected.delete();
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst && frm_valid) begin
      expect_t want;
      expect_t got;
      got.cont_count = frm_cont_count;
      got.cont_dw = frm_cont_dw;
      got.end_flag = frm_end;
      got.end_lcrc = frm_end_lcrc;
      got.end_lcrc_ok = frm_end_lcrc_ok;
      got.end_nullified = frm_end_nullified;
      got.end_cut = frm_end_cut;
      got.dllp_valid = frm_dllp_valid;
      got.dllp_data = frm_dllp_data;
      got.dllp_crc_ok = frm_dllp_crc_ok;
      got.start = frm_start;
      got.start_seq = frm_start_seq;
      got.start_len = frm_start_len;
      got.start_count = frm_start_count;
      got.start_dw = frm_start_dw;
      got.loss = frm_loss;
      got.os = frm_os;
      got.data_beat = frm_data_beat;
      got.in_stream = frm_in_stream;
      if (expected.size() == 0) begin
        fail("framer produced a beat that was never driven");
      end else begin
        want = expected.pop_front();
        // Fields that the interface leaves open are masked: DLLP slots that are not valid,
        // the start fields without a start, and the end fields without an end (an end held
        // for the next beat leaves its LCRC status on the outputs).
        if (!want.dllp_valid[1]) begin
          got.dllp_data[63:32] = '0;
        end
        if (!want.dllp_valid[0]) begin
          got.dllp_data[31:0] = '0;
        end
        if (!want.start) begin
          got.start_seq = '0;
          got.start_len = '0;
        end
        if (!want.end_flag) begin
          got.end_lcrc = '0;
          got.end_lcrc_ok = 1'b0;
          got.end_nullified = 1'b0;
        end
        if (got != want) begin
          fail($sformatf("beat %0d differs", beats_checked));
          $display("  want cont %0d end %b lcrc %h ok %b null %b cut %b dllp %b %h ok %b start %b seq %h len %0d n %0d loss %b os %b data %b stream %b",
                   want.cont_count, want.end_flag, want.end_lcrc, want.end_lcrc_ok, want.end_nullified, want.end_cut,
                   want.dllp_valid, want.dllp_data, want.dllp_crc_ok, want.start, want.start_seq, want.start_len,
                   want.start_count, want.loss, want.os, want.data_beat, want.in_stream);
          $display("  got  cont %0d end %b lcrc %h ok %b null %b cut %b dllp %b %h ok %b start %b seq %h len %0d n %0d loss %b os %b data %b stream %b",
                   got.cont_count, got.end_flag, got.end_lcrc, got.end_lcrc_ok, got.end_nullified, got.end_cut,
                   got.dllp_valid, got.dllp_data, got.dllp_crc_ok, got.start, got.start_seq, got.start_len,
                   got.start_count, got.loss, got.os, got.data_beat, got.in_stream);
          if (got.cont_dw != want.cont_dw) $display("  cont_dw want %h got %h", want.cont_dw, got.cont_dw);
          if (got.start_dw != want.start_dw) $display("  start_dw want %h got %h", want.start_dw, got.start_dw);
        end
      end
      beats_checked++;
    end
  end

  // SEQUENCE
  initial begin
    // The bench's LCRC is zlib's crc32: check value of "123456789"
    begin
      logic [31:0] state;
      string text;
      text = "123456789";
      state = 32'hFFFF_FFFF;
      for (int index = 0; index < text.len(); index++) begin
        state = lcrc_byte(state, text[index]);
      end
      if (~state != 32'hCBF4_3926) begin
        fail("bench CRC-32 is not zlib's");
      end
    end

    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;

    // Data before the first ordered set is discarded
    push_beat(KIND_DATA, {$urandom(), $urandom(), $urandom(), $urandom()});
    add_tlp(9, 0);
    pad_idle();
    add_os();

    // Every length from 5 to 40 DW at every DW offset
    for (int length = 5; length <= 40; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        align_to(offset);
        add_tlp(length, 0);
      end
    end

    // Back-to-back STPs
    for (int count = 0; count < 60; count++) begin
      add_tlp($urandom_range(12, 5), 0);
    end

    // Two DLLPs per beat, straddling DLLPs, DLLP between TLPs in one beat
    align_to(0);
    for (int count = 0; count < 12; count++) begin
      add_dllp(count == 5);
    end
    for (int offset = 0; offset < 4; offset++) begin
      align_to(3);
      add_dllp(1'b0);
      add_dllp(1'b0);
      add_tlp($urandom_range(20, 5), 0);
      align_to(offset);
      add_tlp(5, 0);
      add_dllp(1'b0);
      add_tlp(6, 0);
    end

    // Nullified TLP and EDB at every offset, a good TLP followed by EDB, bad LCRC
    for (int offset = 0; offset < 4; offset++) begin
      for (int length = 5; length <= 9; length++) begin
        align_to(offset);
        add_tlp(length, 1);
        add_tlp(length, 4);
        add_tlp(length, 2);
        add_tlp(length, 3);
      end
    end

    // IDL runs and EDS at every offset, then an ordered set
    for (int offset = 0; offset < 4; offset++) begin
      add_idle($urandom_range(9));
      align_to(offset);
      add_eds_and_os();
      add_os();
      add_tlp(7, 0);
    end
    drive_all(20);
    wait_drained();

    // Every framing error at every offset
    for (int which = 0; which <= 11; which++) begin
      for (int offset = 0; offset < 8; offset++) begin
        add_tlp($urandom_range(30, 5), 0);
        align_to(offset % 4);
        add_framing_error(which);
        add_tlp($urandom_range(30, 5), 0);
      end
    end
    // An invalid sync header in search is not another error
    push_dw(bad_token());
    pad_junk();
    add_sync_error();
    add_os();
    drive_all(20);
    wait_drained();

    // Random mix, then a restart in mid-traffic
    for (int round = 0; round < 3; round++) begin
      for (int item = 0; item < 1500; item++) begin
        int choice;
        choice = $urandom_range(999);
        if (choice < 550) begin
          int ending;
          ending = $urandom_range(99);
          add_tlp(length_random(), (ending < 85) ? 0 : (ending < 91) ? 1 : (ending < 96) ? 2 : 4);
        end else if (choice < 800) begin
          add_dllp($urandom_range(19) == 0);
        end else if (choice < 950) begin
          add_idle($urandom_range(5, 1));
        end else if (choice < 980) begin
          add_eds_and_os();
        end else begin
          add_framing_error($urandom_range(11));
        end
      end
      pad_idle();
      drive_all(round * 30);
      wait_drained();
      core_rst = 1'b1;
      repeat (3) @(negedge core_clk);
      core_rst = 1'b0;
      reference_restart();
      push_beat(KIND_DATA, {$urandom(), $urandom(), $urandom(), $urandom()});
      add_os();
    end
    drive_all(0);
    wait_drained();

    $display("starts at DW 0..3: %0d %0d %0d %0d, LCRC at DW 0..3: %0d %0d %0d %0d",
             seen_start_at[0], seen_start_at[1], seen_start_at[2], seen_start_at[3],
             seen_end_at[0], seen_end_at[1], seen_end_at[2], seen_end_at[3]);
    $display("two-DLLP beats %0d, straddling DLLPs %0d, nullified %0d, EDB %0d (%0d in the next beat), bad LCRC %0d, bad DLLP CRC %0d",
             seen_two_dllps, seen_straddle, seen_nullified, seen_edb, seen_edb_next_beat, seen_bad_lcrc, seen_bad_dllp);
    $display("framing losses %0d, cut TLPs %0d, EDS %0d, full payload beats %0d, beats checked %0d",
             seen_loss, seen_cut, seen_eds, seen_full_beat, beats_checked);
    for (int dw = 0; dw < 4; dw++) begin
      if (seen_start_at[dw] < 50 || seen_end_at[dw] < 50) begin
        fail("stimulus misses a start or end position");
      end
    end
    if (seen_two_dllps < 10 || seen_straddle < 10 || seen_nullified < 20 || seen_edb < 20 || seen_edb_next_beat < 10 || seen_bad_lcrc < 10
        || seen_bad_dllp < 5 || seen_loss < 50 || seen_cut < 8 || seen_eds < 10) begin
      fail("stimulus misses a case");
    end
    if (beats_checked != beats_driven) begin
      fail($sformatf("%0d beats driven, %0d checked", beats_driven, beats_checked));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
