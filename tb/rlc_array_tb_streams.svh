  // STREAM RUNS
  localparam int WRAP12_BEARER = 230;
  localparam int WRAP18_BEARER = 231;
  localparam int LONG18_BEARER = 232;
  localparam int LONG12_BEARER = 233;
  localparam int FLUSH_ARRIVING = 234;
  localparam int FLUSH_PENDING = 235;
  localparam int FLUSH_TWICE = 236;
  localparam int MAX_SDU = 9000;
  localparam int MAX_BUDGET = 65535;   // all sixteen bits of the grant word's budget

  // SN of the SDU under the cursor, as the read command gives it, for one checker state
  function automatic int cursor_sn(int b, int position);
    int low;
    low = b_nsent[b] - MAXS;
    if (low < 0)
      low = 0;
    for (int k = low; k < b_nsent[b]; k++)
      if (position < sd_pos[b][k % MAXS] + sd_len[b][k % MAXS] + sd_h[b][k % MAXS])
        return sd_sn[b][k % MAXS];
    return b_next_sn[b];
  endfunction

  // Reads the bearer with nothing in flight and compares it with the checker's cursor
  task automatic check_cursor(input int b, input string where, output int breg, output int avail, output int sn);
    bit matched;
    read_bearer(b, breg, avail, sn);
    matched = 1'b0;
    for (int h = 0; h < hy_n[b]; h++)
      if (avail == b_end[b] - hy_r[b][h] && sn == cursor_sn(b, hy_r[b][h]))
        matched = 1'b1;
    if (!matched)
      fail($sformatf("bearer %0d %s: AVAIL %0d SN %0d, checker has AVAIL %0d SN %0d", b, where, avail, sn,
                     remaining_bytes(b), cursor_sn(b, reserved_low(b))));
    if (breg[6:0] != {b_sn18[b], b_lcid[b]} || breg[10] || breg[8] != (avail == 0))
      fail($sformatf("bearer %0d %s: BEARER %h with AVAIL %0d", b, where, breg, avail));
    $display("bearer %0d %s: BEARER %h AVAIL %0d SN %0d", b, where, breg, avail, sn);
  endtask

  // Streams SDUs of one bearer, one grant open at a time on the ports of the mask in turn. Ingress
  // takes about five cycles a one-beat SDU and the bearer holds seven, so a second open grant would
  // mostly find nothing, and every SDU that a grant may or may not see costs the checker time.
  // A grant that finds nothing gives an empty beat, which the checker takes like any other.
  task automatic stream_sdus(input int b, input int count, input int length_lo, input int length_hi,
                             input int budget, input int ports);
    int queued;
    int granted;
    int p;
    longint last_move;
    longint beats_seen;
    queued = 0;
    beats_seen = ingress_beats;
    granted = b_nsent[b];
    p = 0;
    last_move = cycle;
    while ((queued < count || iq_bearer.size() > 0 || remaining_bytes(b) > 0 || !outputs_idle())
           && cycle - last_move < 5000 && !b_lost[b]) begin
      @(posedge clk);
      #(period_ns / 2.0);
      while (queued < count && iq_bearer.size() < 4) begin
        send(b, $urandom_range(length_lo, length_hi));
        queued++;
      end
      if (outputs_idle() && (b_nsent[b] > granted || remaining_bytes(b) > 0)) begin
        p = (p + 1) % 4;
        while (!ports[p])
          p = (p + 1) % 4;
        push_grant(p, b, p, budget, 0);
        granted = b_nsent[b];
        last_move = cycle;
      end
      if (ingress_beats != beats_seen)
        last_move = cycle;
      beats_seen = ingress_beats;
    end
    if (queued < count || remaining_bytes(b) > 0)
      fail($sformatf("bearer %0d: stream stopped with %0d of %0d SDUs queued and %0d bytes left", b, queued,
                     count, remaining_bytes(b)));
  endtask

  // One grant, then a read of the bearer once it is served
  task automatic grant_and_read(input int b, input int p, input int budget, input string where, output int g,
                                output int avail, output int sn);
    int breg;
    g = g_count % MAXG;
    push_grant(p, b, p, budget, 0);
    wait_quiet(20);
    check_cursor(b, where, breg, avail, sn);
  endtask

  // Subheader of subPDU i of grant g, as SDU index, SO and payload length
  function automatic string sub_text(int g, int i);
    int slot;
    slot = (g_subbase[g] + i) % MAXSUB;
    return $sformatf("SDU %0d SO %0d len %0d", s_k[g_port[g]][slot], s_so[g_port[g]][slot], s_len[g_port[g]][slot]);
  endfunction

  function automatic bit sub_is(int g, int i, int k, int so, int length);
    int slot;
    slot = (g_subbase[g] + i) % MAXSUB;
    return g_nsub[g] > i && s_k[g_port[g]][slot] == k && s_so[g_port[g]][slot] == so
           && s_len[g_port[g]][slot] == length;
  endfunction

  // SN WRAP
  // A configure resets the SN, so the run sends every SDU up to the wrap. Near it, five SDUs go
  // in small grants, one at a time with a read between them, so that one grant carries the last
  // segment of SN 2^n - 1 and the first segment of SN 0.
  task automatic test_snwrap(input bit sn18);
    int b;
    int modulus;
    int h;
    int lead;
    int base;
    int g;
    int breg;
    int avail;
    int sn;
    longint start;
    b = sn18 ? WRAP18_BEARER : WRAP12_BEARER;
    modulus = sn18 ? (1 << 18) : (1 << 12);
    h = header_bytes(sn18);
    lead = modulus - 3;
    configure(b, sn18 ? 45 : 44, sn18, 1'b0);

    // All but the last three SNs
    start = cycle;
    stream_sdus(b, lead, 1, 11, 4096, 4'hF);
    $display("bearer %0d: %0d SDUs streamed in %0d cycles", b, lead, cycle - start);
    check_cursor(b, "before the wrap", breg, avail, sn);
    if (sn != lead % modulus || avail != 0)
      fail($sformatf("bearer %0d before the wrap reads SN %0d AVAIL %0d, expected SN %0d AVAIL 0", b, sn, avail, lead));

    // SNs 2^n - 3 to 1: 40, 300, 300, 300 and 40 bytes
    base = b_nsent[b];
    send(b, 40);
    send(b, 300);
    send(b, 300);
    send(b, 300);
    send(b, 40);
    wait_quiet(100);
    check_cursor(b, "with five SDUs across the wrap queued", breg, avail, sn);

    // The first grant takes SN 2^n - 3 whole and 100 bytes of SN 2^n - 2
    grant_and_read(b, 0, 40 + h + h + 100 + 8, "in SN 2^n - 2", g, avail, sn);
    if (!sub_is(g, 0, base, 0, 40) || !sub_is(g, 1, base + 1, 0, 100) || g_nsub[g] != 2)
      fail($sformatf("first grant near the wrap carries %0d subPDUs: %s, %s", g_nsub[g], sub_text(g, 0), sub_text(g, 1)));

    // The rest of SN 2^n - 2 and 150 bytes of SN 2^n - 1
    grant_and_read(b, 1, 200 + (h + 150) + 8, "in SN 2^n - 1", g, avail, sn);
    if (!sub_is(g, 0, base + 1, 100, 200) || !sub_is(g, 1, base + 2, 0, 150) || g_nsub[g] != 2)
      fail($sformatf("second grant near the wrap carries %0d subPDUs: %s, %s", g_nsub[g], sub_text(g, 0), sub_text(g, 1)));

    // Across the wrap: the last segment of SN 2^n - 1 and the first of SN 0
    grant_and_read(b, 2, 150 + (h + 120) + 8, "in SN 0", g, avail, sn);
    if (!sub_is(g, 0, base + 2, 150, 150) || !sub_is(g, 1, base + 3, 0, 120) || g_nsub[g] != 2)
      fail($sformatf("grant across the wrap carries %0d subPDUs: %s, %s", g_nsub[g], sub_text(g, 0), sub_text(g, 1)));
    if (sn != 0)
      fail($sformatf("bearer %0d reads SN %0d with its cursor in the SDU after the wrap", b, sn));

    // A middle segment of SN 0, then its last segment and SN 1 whole
    grant_and_read(b, 3, 100 + 8, "in the middle of SN 0", g, avail, sn);
    if (!sub_is(g, 0, base + 3, 120, 100) || g_nsub[g] != 1)
      fail($sformatf("middle segment of SN 0: %0d subPDUs, %s", g_nsub[g], sub_text(g, 0)));
    grant_and_read(b, 0, 4096, "after SN 1", g, avail, sn);
    if (!sub_is(g, 0, base + 3, 220, 80) || !sub_is(g, 1, base + 4, 0, 40) || g_nsub[g] != 2)
      fail($sformatf("last grant near the wrap carries %0d subPDUs: %s, %s", g_nsub[g], sub_text(g, 0), sub_text(g, 1)));
    if (sn != 2 || avail != 0)
      fail($sformatf("bearer %0d after the wrap reads SN %0d AVAIL %0d, expected SN 2 AVAIL 0", b, sn, avail));

    // On past the wrap
    stream_sdus(b, 64, 1, 11, 4096, 4'hF);
    check_cursor(b, "64 SDUs after the wrap", breg, avail, sn);
    if (sn != 66)
      fail($sformatf("bearer %0d reads SN %0d after 66 SDUs past the wrap", b, sn));
    drain();
    check_all_sent();
  endtask

  // LONG SDUS
  // A payload block is 128 bytes, beat k of a block in bank k. The lengths end at the range's
  // ends (4,001 and 9,000), on block boundaries (4,096, 8,192, 8,960) and at the end of a bank
  // inside a block (4,112 ends bank 0, 6,000 ends bank 6), or one byte past a block (4,097).
  int long_lengths [8] = '{4001, 4096, 4097, 4112, 6000, 8192, 8960, MAX_SDU};

  // Grants one at a time in the order given, each taken at its port before the next is offered,
  // so that the ranges are reserved in that order while the lanes serve them side by side
  task automatic grant_in_order(input int b, input int ports [], input int budgets [], output int first);
    first = g_count % MAXG;
    foreach (budgets[i]) begin
      push_grant(ports[i], b, i, budgets[i], 0);
      wait_port(ports[i], 1000);
      wait_cycles(4);
    end
    wait_quiet(20);
  endtask

  task automatic expect_sub(input int g, input int i, input int k, input int so, input int length, input string what);
    if (!sub_is(g, i, k, so, length))
      fail($sformatf("%s: subPDU %0d of %0d is %s, expected SDU %0d SO %0d len %0d", what, i, g_nsub[g],
                     sub_text(g, i), k, so, length));
  endtask

  // SDUs of random length from the range or the list above, granted with random budgets above
  // 4,096 bytes on every port, up to two grants open on each lane
  task automatic long_stream(input int b, input int count);
    int queued;
    int guess;
    int budget;
    int p;
    int length;
    longint last_move;
    longint seen;
    queued = 0;
    guess = reserved_low(b);
    p = 0;
    last_move = cycle;
    seen = lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3] + ingress_beats;
    while ((queued < count || iq_bearer.size() > 0 || remaining_bytes(b) > 0 || !outputs_idle())
           && cycle - last_move < 5000 && !b_lost[b]) begin
      @(posedge clk);
      #(period_ns / 2.0);
      if (queued < count && iq_bearer.size() == 0) begin
        length = ($urandom_range(0, 3) == 0) ? long_lengths[$urandom_range(0, 7)] : $urandom_range(4001, MAX_SDU);
        send(b, length);
        queued++;
      end
      if (outputs_idle() && guess >= b_end[b])
        guess = reserved_low(b);
      if (guess < b_end[b] && gq_bearer[p].size() == 0 && lane_q[p].size() < 2) begin
        budget = ($urandom_range(0, 3) == 0) ? MAX_BUDGET : $urandom_range(4097, 20000);
        push_grant(p, b, p, budget, 0);
        guess += budget - 8;
        p = (p + 1) % 4;
      end
      if (lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3] + ingress_beats != seen)
        last_move = cycle;
      seen = lane_beats[0] + lane_beats[1] + lane_beats[2] + lane_beats[3] + ingress_beats;
    end
    if (queued < count || remaining_bytes(b) > 0)
      fail($sformatf("bearer %0d: long SDUs stopped with %0d of %0d queued and %0d bytes left", b, queued, count,
                     remaining_bytes(b)));
  endtask

  task automatic test_longsdu();
    int b;
    int h;
    int k;
    int g;
    int breg;
    int avail;
    int sn;
    int count;

    // 18-bit SN: 9,000, 4,096, 8,960 and 4,112 bytes, 206 blocks
    b = LONG18_BEARER;
    h = 6;
    configure(b, 46, 1'b1, 1'b0);
    k = b_nsent[b];
    send(b, MAX_SDU);
    send(b, 4096);
    send(b, 8960);
    send(b, 4112);
    wait_quiet(100);
    check_cursor(b, "with four long SDUs", breg, avail, sn);
    if (avail != MAX_SDU + 4096 + 8960 + 4112 + 4 * h)
      fail($sformatf("bearer %0d reads AVAIL %0d with four long SDUs queued", b, avail));
    // Segments end at payload bytes 4,096 and 8,192 of the 9,000-byte SDU, both block boundaries.
    // The second grant's subPDU fills its budget exactly, with pad 0.
    grant_in_order(b, '{0, 1, 2, 3}, '{h + 4096 + 8, 4096 + 8, 808 + (h + 4096) + (h + 1000) + 8, MAX_BUDGET}, g);
    expect_sub(g, 0, k, 0, 4096, "first segment to a block boundary");
    expect_sub((g + 1) % MAXG, 0, k, 4096, 4096, "middle segment from block 32 to block 64");
    expect_sub((g + 2) % MAXG, 0, k, 8192, 808, "last segment of 9,000 bytes");
    expect_sub((g + 2) % MAXG, 1, k + 1, 0, 4096, "whole SDU of 32 blocks");
    expect_sub((g + 2) % MAXG, 2, k + 2, 0, 1000, "first segment of 8,960 bytes");
    expect_sub((g + 3) % MAXG, 0, k + 2, 1000, 7960, "last segment of 8,960 bytes");
    expect_sub((g + 3) % MAXG, 1, k + 3, 0, 4112, "whole SDU ending in bank 0");
    check_cursor(b, "after the long grants", breg, avail, sn);

    // 12-bit SN: 4,001, 4,097, 6,000 and 8,192 bytes, 176 blocks
    b = LONG12_BEARER;
    h = 5;
    configure(b, 47, 1'b0, 1'b0);
    k = b_nsent[b];
    send(b, 4001);
    send(b, 4097);
    send(b, 6000);
    send(b, 8192);
    wait_quiet(100);
    // Segments end at the end of block 0, of bank 0 in block 16 and of block 32
    grant_in_order(b, '{1, 2, 3, 0}, '{(h + 4001) + (h + 128) + 8, 3969 + (h + 2064) + 8,
                                       3936 + (h + 4096) + 8, 4096 + 8}, g);
    expect_sub(g, 0, k, 0, 4001, "whole SDU of 4,001 bytes");
    expect_sub(g, 1, k + 1, 0, 128, "first segment of one block");
    expect_sub((g + 1) % MAXG, 0, k + 1, 128, 3969, "last segment of 4,097 bytes");
    expect_sub((g + 1) % MAXG, 1, k + 2, 0, 2064, "first segment to the end of bank 0");
    expect_sub((g + 2) % MAXG, 0, k + 2, 2064, 3936, "last segment ending in bank 6");
    expect_sub((g + 2) % MAXG, 1, k + 3, 0, 4096, "first segment of 32 blocks");
    expect_sub((g + 3) % MAXG, 0, k + 3, 4096, 4096, "last segment of 8,192 bytes");
    check_cursor(b, "after the long grants", breg, avail, sn);

    // Random long SDUs and budgets on both bearers
    count = 12;
    void'($value$plusargs("long_count=%d", count));
    long_stream(LONG18_BEARER, count);
    long_stream(LONG12_BEARER, count);
    check_cursor(LONG18_BEARER, "after the random long SDUs", breg, avail, sn);
    check_cursor(LONG12_BEARER, "after the random long SDUs", breg, avail, sn);
    drain();
    check_all_sent();
  endtask

  // FLUSH DURING INGRESS, REPEATED COMMANDS
  // Stops offering new ingress beats once the SDU at the port has taken the given number. A
  // beat already offered stays valid until it is taken.
  task automatic pause_ingress(input int b, input int beats);
    longint start;
    start = cycle;
    while (!(iq_bearer.size() > 0 && iq_bearer[0] == b && in_beat >= beats) && cycle - start < 5000)
      @(posedge clk);
    ingress_gap_pct = 100;
    while (sdu_tvalid)
      @(posedge clk);
    if (!(iq_bearer.size() > 0 && iq_bearer[0] == b && in_beat >= beats))
      fail($sformatf("the SDU of bearer %0d did not reach beat %0d", b, beats));
  endtask

  // Two commands with only their data words between them: command, data, command, data
  task automatic post_twice(input int address, input int wdata);
    ring_owned = 1'b1;
    for (int i = 0; i < 2; i++) begin
      @(posedge ring_clk);
      #(RING_SKEW) ring_in = 16'(16'hC000 | (address & 16'h07FF));
      @(posedge ring_clk);
      #(RING_SKEW) ring_in = 16'(wdata);
    end
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = idle_word();
    ring_owned = 1'b0;
  endtask

  // Holds lane p with enough grants of 200 bytes on the bearer that reservations with data stay
  // unserved behind its job entries
  task automatic hold_with_grants(input int p, input int b, input int grants);
    ready_mode[p] = 2;
    for (int i = 0; i < grants; i++)
      push_grant(p, b, p, 200, 0);
    wait_port(p, 3000);
    if (gq_bearer[p].size() > 0)
      fail($sformatf("port %0d did not take the grants of bearer %0d", p, b));
    wait_cycles(100);
  endtask

  task automatic test_flushin();
    int b;
    int paused;
    int breg;
    int avail;
    int sn;
    int status;
    int status_after;
    int first [3];
    int second [3];
    bit refused;

    // Flush with an SDU half received. The flush passes SNs 0 and 1, and the SDU on the port is
    // queued as SN 2 once its last beat comes.
    b = FLUSH_ARRIVING;
    configure(b, 48, 1'b0, 1'b0);
    send(b, 300);
    send(b, 300);
    wait_quiet(100);
    send(b, 2000);
    pause_ingress(b, 4);
    paused = in_beat;
    flush_bearer(b);
    wait_cycles(100);
    check_flushed(b);
    if (in_beat != paused || iq_bearer.size() == 0)
      fail($sformatf("ingress moved from beat %0d to %0d while paused", paused, in_beat));
    ingress_gap_pct = 0;
    send(b, 100);
    send(b, 64);
    wait_quiet(100);
    check_cursor(b, "after the flush and three SDUs", breg, avail, sn);
    if (sn != 2 || avail != 2000 + 100 + 64 + 3 * 5)
      fail($sformatf("bearer %0d after the flush reads SN %0d AVAIL %0d, expected SN 2 AVAIL %0d", b, sn, avail,
                     2000 + 100 + 64 + 3 * 5));
    push_grant(1, b, 1, 1000, 0);
    push_grant(1, b, 1, 5000, 0);
    wait_quiet(50);
    check_cursor(b, "after its grants", breg, avail, sn);
    if (sn != 5 || avail != 0)
      fail($sformatf("bearer %0d reads SN %0d AVAIL %0d, expected SN 5 AVAIL 0", b, sn, avail));

    // The same with the flush waiting for reservations held in lane 2. The SDU completes while
    // the flush waits, so the flush passes it too.
    b = FLUSH_PENDING;
    configure(b, 49, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++)
      send(b, 1000);
    wait_quiet(100);
    hold_with_grants(2, b, 20);
    send(b, 2000);
    pause_ingress(b, 4);
    flush_bearer(b);
    wait_cycles(100);
    read_bearer(b, breg, avail, sn);
    if (!breg[10])
      fail($sformatf("bearer %0d does not show its flush pending behind held lane 2", b));
    ingress_gap_pct = 0;
    wait_ingress(3000);
    wait_cycles(SEEN_AGE);
    read_bearer(b, breg, avail, sn);
    if (!breg[10])
      fail($sformatf("bearer %0d flush ended while lane 2 held its reservations", b));
    ready_mode[2] = 0;
    wait_quiet(100);
    check_flushed(b);
    if (b_nsent[b] != 4)
      fail($sformatf("bearer %0d: %0d SDUs sent, expected 4", b, b_nsent[b]));
    send(b, 500);
    wait_quiet(100);
    push_grant(3, b, 3, 600, 0);
    wait_quiet(50);
    check_cursor(b, "after the SDU that follows the flush", breg, avail, sn);
    if (sn != 5)
      fail($sformatf("bearer %0d reads SN %0d, expected 5", b, sn));

    // Two flush commands back to back while the flush waits for lane 1. The second comes while
    // STATUS shows busy and is ignored. A third after the first completes finds the flush mark
    // set, and the SN still moves past the three SDUs once.
    b = FLUSH_TWICE;
    configure(b, 50, 1'b0, 1'b0);
    for (int i = 0; i < 3; i++)
      send(b, 1000);
    wait_quiet(100);
    hold_with_grants(1, b, 20);
    bq[b].push_back(MARK_FLUSH);
    wait_status(status);
    post_twice(1, (2 << 8) | b);
    wait_status(status_after);
    if (status_after[15:8] != 8'(status[15:8] + 1) || status_after[1])
      fail($sformatf("two flush commands back to back took STATUS from %h to %h, expected one command more",
                     status, status_after));
    expect_read(0, 1, (2 << 8) | b, "COMMAND after two flushes back to back");
    run_command(2, b, refused);
    if (refused)
      fail("flush while a flush waits refused");
    read_bearer(b, breg, avail, sn);
    if (!breg[10])
      fail($sformatf("bearer %0d does not show its flush pending behind held lane 1", b));
    ready_mode[1] = 0;
    wait_quiet(100);
    check_flushed(b);

    // A flush right after one completes, on a bearer with two SDUs queued
    send(b, 200);
    send(b, 200);
    wait_quiet(100);
    flush_bearer(b);
    run_command(2, b, refused);
    if (refused)
      fail("flush right after a flush refused");
    wait_cycles(50);
    check_flushed(b);

    // Two read commands in a row with nothing moving read the same, also back to back on the ring
    send(b, 300);
    send(b, 300);
    send(b, 300);
    wait_quiet(100);
    push_grant(0, b, 0, 400, 0);
    wait_quiet(50);
    check_cursor(b, "read once", first[0], first[1], first[2]);
    check_cursor(b, "read again", second[0], second[1], second[2]);
    if (first != second)
      fail($sformatf("second read of bearer %0d gives BEARER %h AVAIL %0d SN %0d, first BEARER %h AVAIL %0d SN %0d",
                     b, second[0], second[1], second[2], first[0], first[1], first[2]));
    wait_status(status);
    post_twice(1, (3 << 8) | b);
    wait_status(status_after);
    if (status_after[15:8] != 8'(status[15:8] + 1) || status_after[1])
      fail($sformatf("two read commands back to back took STATUS from %h to %h, expected one command more",
                     status, status_after));
    ring_read(0, 4, second[0]);
    ring_read(0, 5, second[1]);
    ring_read(0, 6, second[2]);
    ring_read(0, 7, sn);
    second[2] = second[2] | ((sn & 3) << 16);
    if (first != second)
      fail($sformatf("read commands back to back give BEARER %h AVAIL %0d SN %0d, first BEARER %h AVAIL %0d SN %0d",
                     second[0], second[1], second[2], first[0], first[1], first[2]));
    if (first[2] != 6)
      fail($sformatf("bearer %0d reads SN %0d with its cursor in its seventh SDU", b, first[2]));
    drain();
    check_all_sent();
  endtask

  task automatic run_streams_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "snwrap12": test_snwrap(1'b0);
      "snwrap18": test_snwrap(1'b1);
      "longsdu": test_longsdu();
      "flushin": test_flushin();
      default: known = 1'b0;
    endcase
  endtask
