// Merge of the eight port record streams into the four lanes of the capture buffer.
module ltc_merge (
  input  logic          clk,
  input  logic          rst,
  input  logic [15:0]   in_valid,
  input  logic [2047:0] in_data,
  input  logic [255:0]  in_lost,
  output logic [135:0]  drop_number,
  output logic [255:0]  drop_count,
  input  logic [7:0]    drop_count_clear,
  input  logic          flush,
  input  logic [15:0]   idle_flush_cycles,
  output logic          busy,

  // CAPTURE BUFFER WRITE SIDE
  output logic [3:0]    lane_write,
  output logic [511:0]  lane_data,
  input  logic          buffer_room,
  input  logic          buffer_discard,
  input  logic          buffer_discard_next,
  input  logic          buffer_busy,
  output logic          flush_toggle
);

  localparam int PORTS   = 8;
  localparam int LANES   = 4;
  localparam int PLACES  = 2 * PORTS;
  localparam int DEPTH   = 3;            // entries in each port's FIFO
  localparam int RUN     = 32;           // writing cycles the pointer stays on its ports
  localparam int PAUSE   = 8;            // cycles the merge stops for when the room flag falls

  localparam logic [2:0] KIND_DLLP    = 3'd3;
  localparam logic [2:0] KIND_BACKREF = 3'd4;
  localparam logic [2:0] KIND_LOSS    = 3'd6;
  localparam logic [5:0] CAUSE_OWN    = 6'd0;
  localparam logic [5:0] CAUSE_MERGE  = 6'd1;

  // A stored record leaves out the bits that are zero in every record (kind
  // bit 3, flag bits 7:6) and the port field, which the lanes put back:
  // {kind[2:0], number[16:0], flags[5:0], payload[95:0]}.
  typedef logic [121:0] entry_t;

  function automatic logic numbered(input logic [2:0] kind);
    numbered = (kind != 3'd0) && (kind != KIND_LOSS) && (kind != 3'd7);
  endfunction

  function automatic logic stamped(input logic [2:0] kind);
    stamped = (kind != 3'd0) && (kind != 3'd2) && (kind != 3'd7);
  endfunction

  // True when number is 1 to 65535 records after reference, modulo 2**17.
  // Bit 16 of the distance is the two top bits and the borrow of the low
  // sixteen, so a magnitude compare stands in for the subtraction.
  function automatic logic newer(input logic [16:0] number, input logic [16:0] reference);
    logic borrow;
    borrow = number[15:0] < reference[15:0];
    newer = (number != reference) && !(number[16] ^ reference[16] ^ borrow);
  endfunction

  // Saturating sum of two counts 0 to 4 in thermometer code (bit i: at least i+1).
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    count_add[0] = a[0] | b[0];
    count_add[1] = a[1] | b[1] | (a[0] & b[0]);
    count_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    count_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  // One Kogge-Stone stage of the saturating prefix sum over sixteen places.
  function automatic logic [15:0][3:0] prefix_stage(input logic [15:0][3:0] sums, input int distance);
    for (int j = 0; j < 16; j++) begin
      if (j >= distance) begin
        prefix_stage[j] = count_add(sums[j - distance], sums[j]);
      end else begin
        prefix_stage[j] = sums[j];
      end
    end
  endfunction

  // Next place of a one-hot ring position.
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] place);
    rotate = {place[DEPTH-2:0], place[DEPTH-1]};
  endfunction

  // Value modulo 4 of a thermometer count.
  function automatic logic [1:0] count_value(input logic [3:0] count);
    count_value = {count[1] & ~count[3], ^count};
  endfunction

  // PORT FIFOS
  // Each port has a ring of DEPTH entries, and the lanes read its two
  // oldest. A loss marker is an entry like any record. Arrivals are written
  // at the tail whether they are kept or not, so the entry loads are
  // registers, set with the lane assignment one cycle ahead, and only the
  // ring's count and tail follow the accept decision.
  entry_t [PORTS-1:0][DEPTH-1:0] entry_q;
  logic   [PORTS-1:0][DEPTH-1:0] stale_q;          // back-reference to replace
  logic   [PORTS-1:0][DEPTH-1:0] remain_q;         // thermometer: entries left after this cycle's lanes
  logic   [PORTS-1:0][DEPTH-1:0] head_q;           // one-hot: oldest entry left after this cycle's lanes
  logic   [PORTS-1:0][DEPTH-1:0] tail_q;           // one-hot: first free entry
  logic   [PORTS-1:0][DEPTH-1:0] load_first_q;     // entry takes in0
  logic   [PORTS-1:0][DEPTH-1:0] load_second_q;    // entry takes in1
  logic   [PORTS-1:0][DEPTH-1:0] load_marker_q;    // entry takes the loss marker
  logic   [PORTS-1:0][DEPTH-1:0] hold_q;           // entry keeps its record
  logic   [PORTS-1:0]            marker_due_q;     // the FIFO is empty and takes a marker
  logic   [PORTS-1:0]            held_q;           // entries held in this cycle

  // LOSS AND WATERMARK STATE
  logic [PORTS-1:0]        loss_pending_q;
  logic [PORTS-1:0][15:0]  loss_count_q;
  logic [PORTS-1:0][47:0]  stamp_q;          // timestamp of the newest stamped record kept
  logic [PORTS-1:0][DEPTH-1:0][1:0] capture_q;  // entry and stamp field of that record, loaded at the last edge
  logic [PORTS-1:0]        keep_stamp_q;
  logic [PORTS-1:0][16:0]  drop_q;
  logic [PORTS-1:0]        ancient_q;        // drop_q fell 65536 or more behind the arrivals
  logic [PORTS-1:0][16:0]  newest_q;         // newest numbered arrival, kept or dropped
  logic [PORTS-1:0]        discard_backref_q;  // a discard comes while the FIFO holds a back-reference
  logic [PORTS-1:0][1:0]   dropped_q;
  logic [PORTS-1:0][31:0]  drop_count_q;

  // LANE STATE
  logic [LANES-1:0][PORTS-1:0]   lane_select_q;
  logic [PORTS-1:0][DEPTH-1:0]   even_select_q;  // one-hot: entry that an even lane reads
  logic [PORTS-1:0][DEPTH-1:0]   odd_select_q;
  logic [LANES-1:0]              lane_write_q;
  logic [1:0]                    fill_q;     // next lane of the open row
  logic [PORTS-1:0]              upper_q;    // ports at or after the round-robin pointer
  logic [$clog2(RUN)-1:0]        run_q;      // writing cycles since the pointer moved, one cycle behind
  logic [PORTS-1:0][3:0]         plan_ahead_q;   // the last cycle's lane plan, for the pointer
  logic [PORTS-1:0]              plan_first_q;
  logic [PORTS-1:0]              plan_second_q;
  logic [PORTS-1:0]              plan_partial_q;
  logic [3:0]                    plan_total_q;

  // ROOM STATE
  logic                          room_q;     // room flag of the last cycle
  logic [$clog2(PAUSE+1)-1:0]    pause_q;
  logic                          stopped_q;

  // FLUSH STATE
  logic        flush_pending_q;
  logic        flush_ready_q;     // a flush is pending and the capture buffer is not discarded
  logic        toggle_pending_q;
  logic        flush_toggle_q;
  logic        unflushed_q;
  logic [15:0] idle_count_q;

  // ACCEPT OR DROP
  // in0 is kept when one entry is free after this cycle's lanes, and in1
  // when two are. After a loss, the loss marker goes in as soon as the FIFO
  // is empty, and the records of that cycle are dropped and counted in it,
  // unless a single record fits behind it. Records come again from the next
  // cycle, so a port that sends two records in every cycle recovers.
  // Outside a discard a kept record lies between two markers.
  entry_t [PORTS-1:0][1:0]  arrival;
  logic   [PORTS-1:0][1:0]  arrival_valid;
  logic   [PORTS-1:0][1:0]  arrival_numbered;
  logic   [PORTS-1:0][1:0]  arrival_stamped;
  logic   [PORTS-1:0][1:0]  arrival_backref;
  logic   [PORTS-1:0][1:0]  arrival_stale;
  logic   [PORTS-1:0][1:0]  keep;
  logic   [PORTS-1:0]       added_any;          // the FIFO takes one record or more
  logic   [PORTS-1:0]       added_two;
  logic   [PORTS-1:0][DEPTH-1:0] occupied;      // thermometer: entries held after this cycle
  logic   [PORTS-1:0][1:0]  drop;
  logic   [PORTS-1:0]       numbered_drop;
  logic   [PORTS-1:0]       pending_next;
  logic   [PORTS-1:0][1:0][15:0] lost;           // records an arrival stands for
  logic   [PORTS-1:0][17:0] loss_first;
  logic   [PORTS-1:0][17:0] loss_second;
  logic   [PORTS-1:0][17:0] loss_both;
  logic   [PORTS-1:0][15:0] loss_partial;
  logic   [PORTS-1:0][15:0] loss_carry;
  logic   [PORTS-1:0][17:0] loss_sum;
  logic   [PORTS-1:0][15:0] loss_saturated;
  logic   [PORTS-1:0][16:0] drop_next;
  logic   [PORTS-1:0][16:0] arrival_number;     // of the newer numbered arrival
  logic   [PORTS-1:0]       any_numbered;
  logic   [PORTS-1:0][16:0] behind;
  logic   [PORTS-1:0]       ancient;            // no back-reference target can be as old as the watermark
  logic   [PORTS-1:0][1:0]  kept_stamped;
  logic   [PORTS-1:0][1:0]  arrival_dllp;
  logic   [PORTS-1:0][DEPTH-1:0][1:0] capture_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        arrival[p][s] = {in_data[256*p+128*s+124 +: 3], in_data[256*p+128*s+104 +: 17], in_data[256*p+128*s +: 102]};
        arrival_backref[p][s] = arrival[p][s][121:119] == KIND_BACKREF;
      end
      arrival_valid[p][0] = in_valid[2*p];
      arrival_valid[p][1] = in_valid[2*p+1] & in_valid[2*p];
      for (int s = 0; s < 2; s++) begin
        arrival_numbered[p][s] = arrival_valid[p][s] & numbered(arrival[p][s][121:119]);
        arrival_stamped[p][s]  = arrival_valid[p][s] & stamped(arrival[p][s][121:119]);
      end
      arrival_number[p] = arrival_numbered[p][1] ? arrival[p][1][118:102] : arrival[p][0][118:102];
      any_numbered[p] = arrival_numbered[p][0] | arrival_numbered[p][1];

      behind[p] = arrival_number[p] - drop_q[p];
      ancient[p] = ancient_q[p] | (any_numbered[p] & behind[p][16]);
      for (int s = 0; s < 2; s++) begin
        arrival_stale[p][s] = arrival_backref[p][s]
                            & (buffer_discard | (~ancient[p] & !newer(arrival[p][s][16:0], drop_q[p])));
      end

      keep[p][0] = arrival_valid[p][0] & ~remain_q[p][DEPTH-1]
                 & (~loss_pending_q[p] | (marker_due_q[p] & ~arrival_valid[p][1]));
      keep[p][1] = arrival_valid[p][1] & ~remain_q[p][DEPTH-2] & ~loss_pending_q[p];
      drop[p] = arrival_valid[p] & ~keep[p];
      numbered_drop[p] = (drop[p][0] & arrival_numbered[p][0]) | (drop[p][1] & arrival_numbered[p][1]);

      // in1 is kept only with in0, and a marker only into an empty FIFO
      added_any[p] = keep[p][0] | marker_due_q[p];
      added_two[p] = keep[p][0] & (keep[p][1] | marker_due_q[p]);
      for (int k = 0; k < DEPTH; k++) begin
        occupied[p][k] = remain_q[p][k]
                       | (added_any[p] & ((k == 0) || remain_q[p][(k + DEPTH - 1) % DEPTH]))
                       | (added_two[p] & ((k <= 1) || remain_q[p][(k + DEPTH - 2) % DEPTH]));
      end
      pending_next[p] = ~marker_due_q[p] & (loss_pending_q[p] | drop[p][0] | drop[p][1]);

      // The records that each arrival stands for come registered from the
      // spine. The sums for each pattern of drops are formed from them alone,
      // and the drops only select, to keep the adders off the path from
      // in_valid. The sum of three takes a carry-save step first, so that it
      // has a single carry chain.
      for (int s = 0; s < 2; s++) begin
        lost[p][s] = in_lost[32*p+16*s +: 16];
      end
      loss_first[p]  = {2'b00, loss_count_q[p]} + {2'b00, lost[p][0]};
      loss_second[p] = {2'b00, loss_count_q[p]} + {2'b00, lost[p][1]};
      loss_partial[p] = loss_count_q[p] ^ lost[p][0] ^ lost[p][1];
      loss_carry[p]   = (loss_count_q[p] & lost[p][0]) | (loss_count_q[p] & lost[p][1]) | (lost[p][0] & lost[p][1]);
      loss_both[p]    = {2'b00, loss_partial[p]} + {1'b0, loss_carry[p], 1'b0};
      if (drop[p][0] & drop[p][1]) begin
        loss_sum[p] = loss_both[p];
      end else if (drop[p][0]) begin
        loss_sum[p] = loss_first[p];
      end else if (drop[p][1]) begin
        loss_sum[p] = loss_second[p];
      end else begin
        loss_sum[p] = {2'b00, loss_count_q[p]};
      end

      loss_saturated[p] = (loss_sum[p][17:16] != 2'b00) ? 16'hFFFF : loss_sum[p][15:0];
      drop_next[p] = numbered_drop[p] ? arrival_number[p] : drop_q[p];

      // the newer of the records kept this cycle, and where its timestamp sits
      kept_stamped[p][1] = arrival_stamped[p][1] & keep[p][1];
      kept_stamped[p][0] = arrival_stamped[p][0] & keep[p][0] & ~kept_stamped[p][1];
      for (int s = 0; s < 2; s++) begin
        arrival_dllp[p][s] = arrival[p][s][121:119] == KIND_DLLP;
      end
      for (int k = 0; k < DEPTH; k++) begin
        capture_next[p][k][0] = (kept_stamped[p][0] & load_first_q[p][k] & ~arrival_dllp[p][0])
                              | (kept_stamped[p][1] & load_second_q[p][k] & ~arrival_dllp[p][1]);
        capture_next[p][k][1] = (kept_stamped[p][0] & load_first_q[p][k] & arrival_dllp[p][0])
                              | (kept_stamped[p][1] & load_second_q[p][k] & arrival_dllp[p][1]);
      end

    end
  end

  // TIMESTAMP FOR LOSS MARKERS
  // A marker needs a timestamp no older than the records before it. Data
  // records carry none, so each port keeps the newest one it has kept,
  // taken from the entries a cycle after they are loaded. The marker reads
  // the register's next value, which covers a record kept at the last edge.
  // With no select set during reset the register clears to 0.
  logic [PORTS-1:0][47:0] stamp_next;
  entry_t [PORTS-1:0]     marker;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stamp_next[p] = stamp_q[p] & {48{keep_stamp_q[p]}};
      for (int k = 0; k < DEPTH; k++) begin
        stamp_next[p] = stamp_next[p]
                      | (entry_q[p][k][95:48] & {48{capture_q[p][k][0]}})
                      | (entry_q[p][k][79:32] & {48{capture_q[p][k][1]}});
      end
      marker[p] = {KIND_LOSS, drop_next[p], CAUSE_MERGE, stamp_next[p], 32'd0, loss_saturated[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      stamp_q[p] <= stamp_next[p];
    end
  end

  // ENTRIES
  // Each load and its complement have their own register, so that an entry
  // bit maps to one AND-OR gate on the flops' outputs.
  entry_t [PORTS-1:0][DEPTH-1:0] entry_next;
  logic   [PORTS-1:0]            backref_next;   // a back-reference is held after this edge

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      backref_next[p] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        entry_next[p][k] = (arrival[p][0] & {122{load_first_q[p][k]}}) | (arrival[p][1] & {122{load_second_q[p][k]}})
                         | (marker[p] & {122{load_marker_q[p][k]}}) | (entry_q[p][k] & {122{hold_q[p][k]}});
        backref_next[p] = backref_next[p] | (entry_next[p][k][121:119] == KIND_BACKREF);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_q[p][k] <= entry_next[p][k];
      end
    end
  end

  // A discard of the buffer may take the target of a back-reference that
  // already waits in an entry, so every such back-reference is replaced.
  // The term that marks them is registered from the discard flag's next
  // state, to keep the flag's fan-out small.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      discard_backref_q[p] <= buffer_discard_next & backref_next[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        held_q[p]         <= 1'b0;
        stale_q[p]        <= '0;
        capture_q[p]      <= '0;
        keep_stamp_q[p]   <= 1'b0;
        loss_pending_q[p] <= 1'b0;
        loss_count_q[p]   <= '0;
        dropped_q[p]      <= '0;
      end else begin
        held_q[p]         <= occupied[p][0];
        loss_pending_q[p] <= pending_next[p];
        dropped_q[p]      <= {drop[p][0] & drop[p][1], drop[p][0] ^ drop[p][1]};
        capture_q[p]      <= capture_next[p];
        keep_stamp_q[p]   <= ~|capture_next[p];
        for (int k = 0; k < DEPTH; k++) begin
          if (load_first_q[p][k]) begin
            stale_q[p][k] <= arrival_stale[p][0];
          end else if (load_second_q[p][k]) begin
            stale_q[p][k] <= arrival_stale[p][1];
          end else if (load_marker_q[p][k]) begin
            stale_q[p][k] <= 1'b0;
          end else begin
            stale_q[p][k] <= stale_q[p][k] | (discard_backref_q[p] & (entry_q[p][k][121:119] == KIND_BACKREF));
          end
        end
        if (marker_due_q[p]) begin
          loss_count_q[p] <= '0;
        end else begin
          loss_count_q[p] <= loss_saturated[p];
        end
      end
    end
  end

  // DROP COUNTERS
  // The count runs one cycle behind the drop. A clear wins over an increment.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst || drop_count_clear[p]) begin
        drop_count_q[p] <= '0;
      end else begin
        drop_count_q[p] <= drop_count_q[p] + {30'd0, dropped_q[p]};
      end
    end
  end

  // DROP WATERMARK
  // A record dropped here is always the port's newest numbered arrival. A
  // discard of the capture buffer takes records that the watermark may not
  // cover yet, so when the discard starts the watermark takes the newest
  // numbered record that arrived before it. Records that arrive later are
  // kept as usual. Once the watermark falls 65536 records behind, no
  // back-reference target can be as old, and the check passes them all until
  // the watermark moves again.
  // The discard start is taken from the next state of the flag, so that the
  // watermark covers the discard from its first cycle.
  logic discard_start;

  assign discard_start = buffer_discard_next & ~buffer_discard;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        drop_q[p]    <= '0;
        newest_q[p]  <= '0;
        ancient_q[p] <= 1'b0;
      end else begin
        if (numbered_drop[p]) begin
          drop_q[p] <= arrival_number[p];
        end else if (discard_start) begin
          drop_q[p] <= newest_q[p];
        end
        if (any_numbered[p]) begin
          newest_q[p] <= arrival_number[p];
        end
        ancient_q[p] <= ~numbered_drop[p] & ~discard_start & ancient[p];
      end
    end
  end

  // ROOM
  // When the room flag falls, the merge writes nothing for the next PAUSE
  // cycles. A short stop makes every port being served drop and write a
  // marker, so stops are made fewer and longer. The capture buffer still
  // holds about 50 words when the merge starts again.
  logic room;

  assign room = buffer_room & ~stopped_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q    <= 1'b0;
      pause_q   <= '0;
      stopped_q <= 1'b0;
    end else begin
      room_q <= buffer_room;
      if (room_q && !buffer_room) begin
        pause_q   <= $clog2(PAUSE+1)'(PAUSE - 1);
        stopped_q <= 1'b1;
      end else if (pause_q != '0) begin
        pause_q   <= pause_q - 1'b1;
        stopped_q <= 1'b1;
      end else begin
        stopped_q <= 1'b0;
      end
    end
  end

  // LANE ASSIGNMENT
  // The lanes of the next cycle are assigned one cycle ahead, for the
  // entries that each FIFO will hold then, oldest first. Ports are
  // taken in round-robin order as a saturating prefix sum over sixteen
  // places: the ports at or after the pointer, then the others. Record k of
  // a cycle goes to lane fill + k, and lanes after lane 3 start the next row.
  // A port's records of a cycle take neighbouring lanes, so at most one goes
  // to an even lane and one to an odd lane: even lanes read a port's record
  // A, odd lanes its record B, and the port's two entry selects say which
  // entry each one is.
  logic [PORTS-1:0][1:0]         left;       // thermometer: at least 1, 2 entries
  logic [PLACES-1:0][3:0]        element;
  logic [PLACES-1:0][3:0]        prefix;
  logic [3:0]                    total;
  logic [PORTS-1:0][3:0]         ahead;
  logic [PORTS-1:0]              take_first;
  logic [PORTS-1:0]              take_second;
  logic [PORTS-1:0]              partial;
  logic [PORTS-1:0][1:0]         first_lane;
  logic [LANES-1:0][3:0]         lane_place;  // one-hot: places after the open lane
  logic [PORTS-1:0][3:0]         ahead_place; // one-hot: records ahead, 0 to 3
  logic [LANES-1:0][PORTS-1:0]   lane_select;
  logic [PORTS-1:0][DEPTH-1:0]   second_place;   // one-hot: entry after the oldest
  logic [PORTS-1:0][DEPTH-1:0]   even_select;
  logic [PORTS-1:0][DEPTH-1:0]   odd_select;
  logic [LANES-1:0]              lane_used;
  logic [1:0]                    used_count;
  logic                          any_left;
  logic                          pad;
  logic [1:0]                    fill_next;
  logic [PORTS-1:0][DEPTH-1:0]   remain_next;
  logic [PORTS-1:0][DEPTH-1:0]   head_next;
  logic [PORTS-1:0][DEPTH-1:0]   tail_next;
  logic [PORTS-1:0][DEPTH-1:0]   first_place;    // one-hot: where in0 goes in the next cycle
  logic [PORTS-1:0]              marker_next;
  logic [PORTS-1:0][DEPTH-1:0]   load_first_next;
  logic [PORTS-1:0][DEPTH-1:0]   load_second_next;
  logic [PORTS-1:0][DEPTH-1:0]   load_marker_next;

  always_comb begin
    any_left = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      left[p] = occupied[p][1:0];
      any_left = any_left | left[p][0];
    end

    for (int j = 0; j < PLACES; j++) begin
      if ((j < PORTS) == upper_q[j % PORTS]) begin
        element[j] = {2'b00, left[j % PORTS]};
      end else begin
        element[j] = 4'b0000;
      end
    end

    // exclusive prefix, Kogge-Stone
    prefix = '0;
    for (int j = 1; j < PLACES; j++) begin
      prefix[j] = element[j-1];
    end
    for (int s = 0; s < 4; s++) begin
      prefix = prefix_stage(prefix, 1 << s);
    end
    total = count_add(prefix[PLACES-1], element[PLACES-1]);

    // The room flag stops every port alike, so it joins after the prefix.
    for (int p = 0; p < PORTS; p++) begin
      ahead[p] = upper_q[p] ? prefix[p] : prefix[p + PORTS];
      take_first[p]  = room & left[p][0] & ~ahead[p][3];
      take_second[p] = room & left[p][1] & ~ahead[p][2];
      partial[p] = left[p][1] & ~take_second[p] & take_first[p];
      first_lane[p]  = fill_q + count_value(ahead[p]);
    end

    // A lane's place after the open lane comes from fill_q alone, so the
    // select compares it with the ports' counts ahead in one-hot form and
    // no adder follows the prefix.
    for (int l = 0; l < LANES; l++) begin
      lane_place[l] = 4'b0001 << 2'(2'(l) - fill_q);
    end
    for (int p = 0; p < PORTS; p++) begin
      ahead_place[p] = {ahead[p][2] & ~ahead[p][3], ahead[p][1] & ~ahead[p][2], ahead[p][0] & ~ahead[p][1], ~ahead[p][0]};
    end
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_select[l][p] = (take_first[p] & |(ahead_place[p] & lane_place[l]))
                          | (take_second[p] & |(ahead_place[p] & lane_place[(l + LANES - 1) % LANES]));
      end
    end

    // The oldest entry goes first, to the port's first lane. The next
    // cycle's arrivals are written at the tail of what its lanes leave, a
    // marker ahead of them.
    for (int p = 0; p < PORTS; p++) begin
      second_place[p] = rotate(head_q[p]);
      even_select[p] = first_lane[p][0] ? second_place[p] : head_q[p];
      odd_select[p]  = first_lane[p][0] ? head_q[p] : second_place[p];

      for (int k = 0; k < DEPTH; k++) begin
        if (take_second[p]) begin
          remain_next[p][k] = (k + 2 < DEPTH) && occupied[p][(k + 2) % DEPTH];
        end else if (take_first[p]) begin
          remain_next[p][k] = (k + 1 < DEPTH) && occupied[p][(k + 1) % DEPTH];
        end else begin
          remain_next[p][k] = occupied[p][k];
        end
      end
      if (take_second[p]) begin
        head_next[p] = rotate(second_place[p]);
      end else if (take_first[p]) begin
        head_next[p] = second_place[p];
      end else begin
        head_next[p] = head_q[p];
      end
      if (added_two[p]) begin
        tail_next[p] = rotate(rotate(tail_q[p]));
      end else if (added_any[p]) begin
        tail_next[p] = rotate(tail_q[p]);
      end else begin
        tail_next[p] = tail_q[p];
      end

      marker_next[p] = pending_next[p] & ~remain_next[p][0];
      first_place[p] = marker_next[p] ? rotate(tail_next[p]) : tail_next[p];
      load_marker_next[p] = tail_next[p] & {DEPTH{marker_next[p]}};
      load_first_next[p]  = first_place[p] & {DEPTH{~remain_next[p][DEPTH-1]}};
      load_second_next[p] = rotate(tail_next[p]) & {DEPTH{~remain_next[p][DEPTH-2] & ~marker_next[p]}};
    end

    // A pad writes fillers into the rest of the open row.
    used_count = count_value(total);
    pad = flush_ready_q & ~any_left & room;
    for (int l = 0; l < LANES; l++) begin
      if (pad) begin
        lane_used[l] = (fill_q != 2'd0) & (2'(l) >= fill_q);
      end else begin
        lane_used[l] = room & (total[3] | (2'(l - int'(fill_q)) < used_count));
      end
    end
    if (pad || buffer_discard) begin
      fill_next = 2'd0;
    end else begin
      fill_next = fill_q + (room ? used_count : 2'd0);
    end
  end

  // The pointer moves past the last port that got lanes, or stays on it
  // when it keeps an entry for want of lanes, once every RUN writing cycles.
  // Holding it lets the ports it points at keep up under overload, so the
  // others drop in long runs behind one marker each.
  // The move is found from the lane plan of the deciding cycle as registers
  // hold it, and takes effect one edge later than that cycle's lanes: the
  // planning path from the ports' valid bits through the prefix sum left no
  // time for the pointer's compare and OR behind it. The run count follows
  // the planned lanes, so it counts the same writing cycles one cycle late.
  logic [PORTS-1:0] last_port;
  logic [PORTS-1:0][3:0] port_end;
  logic [PORTS-1:0] upper_next;
  logic             writing;          // the lanes of this cycle hold a record
  logic             move;

  always_comb begin
    writing = |lane_select_q;
    move = writing && (run_q == $clog2(RUN)'(RUN - 1));
    for (int p = 0; p < PORTS; p++) begin
      port_end[p] = count_add(plan_ahead_q[p], {2'b00, plan_second_q[p], plan_first_q[p]});
      last_port[p] = plan_first_q[p] & (port_end[p] == plan_total_q);
    end
    for (int p = 0; p < PORTS; p++) begin
      upper_next[p] = last_port[p] & plan_partial_q[p];
      for (int q = 0; q < p; q++) begin
        upper_next[p] = upper_next[p] | last_port[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_select_q <= '0;
      even_select_q <= {PORTS{DEPTH'(1)}};
      odd_select_q  <= {PORTS{DEPTH'(2)}};
      lane_write_q  <= '0;
      fill_q        <= '0;
      upper_q       <= '1;
      run_q         <= '0;
      remain_q      <= '0;
      head_q        <= {PORTS{DEPTH'(1)}};
      tail_q        <= {PORTS{DEPTH'(1)}};
      marker_due_q  <= '0;
      load_first_q  <= {PORTS{DEPTH'(1)}};
      load_second_q <= {PORTS{DEPTH'(2)}};
      load_marker_q <= '0;
      hold_q        <= {PORTS{~DEPTH'(3)}};
    end else begin
      lane_select_q <= lane_select;
      even_select_q <= even_select;
      odd_select_q  <= odd_select;
      lane_write_q  <= lane_used;
      fill_q        <= fill_next;
      remain_q      <= remain_next;
      head_q        <= head_next;
      tail_q        <= tail_next;
      marker_due_q  <= marker_next;
      load_first_q  <= load_first_next;
      load_second_q <= load_second_next;
      load_marker_q <= load_marker_next;
      hold_q        <= ~(load_first_next | load_second_next | load_marker_next);
      if (writing) begin
        run_q <= run_q + 1'b1;
      end
      if (move) begin
        upper_q <= upper_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_ahead_q   <= ahead;
    plan_first_q   <= take_first;
    plan_second_q  <= take_second;
    plan_partial_q <= partial;
    plan_total_q   <= total;
  end

  // LANE DATA
  // A stale back-reference becomes a loss marker of cause 1 with count 0,
  // keeping its number, port and timestamp. Unused lanes read as fillers.
  entry_t [PORTS-1:0][1:0]  pair;              // records A and B of each port
  logic   [PORTS-1:0][1:0]  pair_stale;
  entry_t [LANES-1:0]       lane_entry;
  logic   [LANES-1:0]       lane_stale;
  logic   [LANES-1:0][2:0]  lane_port;
  logic   [LANES-1:0][127:0] lane_record;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pair[p] = '0;
      pair_stale[p] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        pair[p][0] = pair[p][0] | (entry_q[p][k] & {122{even_select_q[p][k]}});
        pair[p][1] = pair[p][1] | (entry_q[p][k] & {122{odd_select_q[p][k]}});
        pair_stale[p][0] = pair_stale[p][0] | (stale_q[p][k] & even_select_q[p][k]);
        pair_stale[p][1] = pair_stale[p][1] | (stale_q[p][k] & odd_select_q[p][k]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = '0;
      lane_stale[l] = 1'b0;
      lane_port[l]  = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (lane_select_q[l][p]) begin
          lane_entry[l] = lane_entry[l] | pair[p][l % 2];
          lane_stale[l] = lane_stale[l] | pair_stale[p][l % 2];
          lane_port[l]  = lane_port[l] | 3'(p);
        end
      end
      if (lane_stale[l]) begin
        lane_record[l] = {1'b0, KIND_LOSS, lane_port[l], lane_entry[l][118:102], 2'b00, CAUSE_MERGE,
                          lane_entry[l][95:48], 48'd0};
      end else begin
        lane_record[l] = {1'b0, lane_entry[l][121:119], lane_port[l], lane_entry[l][118:102], 2'b00,
                          lane_entry[l][101:0]};
      end
    end
  end

  assign lane_write = lane_write_q;
  assign lane_data  = lane_record;

  // FLUSH
  // The open row is padded once every record that arrived before the flush
  // has been given a lane. The toggle to the AXI4 writer changes on the
  // edge that writes the padded row, and the buffer forwards it one edge
  // later.
  logic held;
  logic idle;
  logic idle_fire;
  logic flush_pending_next;

  always_comb begin
    held = (|held_q) | (|lane_write_q) | (fill_q != 2'd0);
    idle = (held | unflushed_q) & ~(|in_valid) & ~flush_pending_q;
    idle_fire = idle & (idle_flush_cycles != 16'd0) & (idle_count_q + 16'd1 == idle_flush_cycles);
    if (flush | idle_fire) begin
      flush_pending_next = 1'b1;
    end else if (pad) begin
      flush_pending_next = 1'b0;
    end else begin
      flush_pending_next = flush_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending_q  <= 1'b0;
      flush_ready_q    <= 1'b0;
      toggle_pending_q <= 1'b0;
      flush_toggle_q   <= 1'b0;
      unflushed_q      <= 1'b0;
      idle_count_q     <= '0;
    end else begin
      flush_pending_q  <= flush_pending_next;
      flush_ready_q    <= flush_pending_next & ~buffer_discard_next;
      toggle_pending_q <= pad;
      flush_toggle_q   <= flush_toggle_q ^ toggle_pending_q;
      if (pad) begin
        unflushed_q <= 1'b0;
      end else if (|lane_select_q) begin
        unflushed_q <= 1'b1;
      end
      if (!idle || idle_fire) begin
        idle_count_q <= '0;
      end else begin
        idle_count_q <= idle_count_q + 16'd1;
      end
    end
  end

  assign flush_toggle = flush_toggle_q;

  // OUTPUTS
  assign drop_number = drop_q;
  assign drop_count  = drop_count_q;
  assign busy        = held | flush_pending_q | toggle_pending_q | unflushed_q | buffer_busy;

endmodule
