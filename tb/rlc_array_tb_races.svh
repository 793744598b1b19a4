  // SPINE RACES
  localparam int RACE_LCID = 47;
  localparam int RACE_LENGTH = 58;           // four beats
  localparam int RACE_FIRST_BEARER = 105;    // offset 4 meets the lookup, with bearer 109
  localparam int RACE_WINDOW = 70;
  localparam int MISS_LOW = 160;             // grant bearers, four times the bearer table
  localparam int MISS_HIGH = 223;
  localparam int TURN_WINDOW = 2000;
  localparam int TURN_SDUS = 160;            // four one-block SDUs for each of 40 bearers
  localparam int TURN_BEAT_WAIT = 200;
  localparam int TURN_COMMAND = 150;         // ring cycles
  localparam int RESET_BEARER = 101;
  localparam int RESET_LCID = 17;

  // Grants that miss the bearer table
  bit miss_on;
  int miss_ports;

  // Keeps two grants queued at each port of the mask, each for a bearer of the miss range with a
  // budget of 0 to 8 or 0 to 300 bytes. About one grant in twenty waits two cycles first.
  task automatic miss_grants();
    while (miss_on) begin
      @(posedge clk);
      #(period_ns / 2.0);
      for (int p = 0; p < 4; p++)
        if (miss_ports[p] && gq_bearer[p].size() < 2)
          push_grant(p, $urandom_range(MISS_LOW, MISS_HIGH), p, $urandom_range(0, $urandom_range(0, 1) ? 8 : 300),
                     ($urandom_range(0, 19) == 0) ? cycle + 2 : 0);
    end
  endtask

  // Empty reservations of the miss range may be served in any order across the lanes, which the
  // reservation history cannot follow. Every beat is still parsed, and with no SDU of these
  // bearers sent since the core reset a grant can only give its empty beat.
  task automatic start_misses(input int ports);
    for (int b = MISS_LOW; b <= MISS_HIGH; b++)
      b_lost[b] = 1'b1;
    miss_ports = ports;
    miss_on = 1'b1;
    fork
      miss_grants();
    join_none
  endtask

  task automatic stop_misses();
    miss_on = 1'b0;
    wait_quiet(100);
    if (!lanes_idle(4'hF))
      return;
    for (int b = MISS_LOW; b <= MISS_HIGH; b++)
      b_lost[b] = 1'b0;
  endtask

  // CONFIGURE AGAINST A FIRST BEAT
  // One fresh bearer a step, all untouched since the core reset, so each SDU's first beat needs a
  // fill of its own just as the configure looks the bearer up. STATUS tells which setting the SDU
  // must be carried under, and the checker's header size is set from it once both are done.
  task automatic test_conf_first_beat();
    int status;
    int done_status;
    int b;
    int k;
    int g;
    int h;
    int refusals;
    bit refused;
    string verdict;
    string outcomes;

    core_reset(4, 1'b1);
    wait_sweep();
    ring_write(0, 2, (1 << 6) | RACE_LCID);
    refusals = 0;
    outcomes = "";
    for (int offset = 0; offset <= RACE_WINDOW; offset++) begin
      b = RACE_FIRST_BEARER + offset;
      wait_status(status);
      @(posedge ring_clk);
      fork
        ring_post(0, 1'b1, 1, (1 << 8) | b);
        begin
          // Counted from the edge that drives the COMMAND data word
          repeat (2) @(posedge ring_clk);
          wait_cycles(offset);
          send(b, RACE_LENGTH);
        end
      join
      wait_status(done_status);
      if (done_status[15:8] != 8'(status[15:8] + 1))
        fail($sformatf("conf_first_beat offset %0d: STATUS count went from %0d to %0d over one configure", offset,
                       status[15:8], done_status[15:8]));
      refused = done_status[1];
      refusals += refused;
      if (refused)
        verdict = "refused";
      else
        verdict = "done";
      outcomes = {outcomes, verdict.substr(0, 0)};
      wait_ingress(2000);

      // Outcome
      if (!refused) begin
        b_lcid[b] = 6'(RACE_LCID);
        b_sn18[b] = 1'b1;
      end
      k = b_nsent[b] - 1;
      h = header_bytes(b_sn18[b]);
      sd_h[b][k % MAXS] = h;
      b_end[b] = sd_pos[b][k % MAXS] + RACE_LENGTH + h;

      // The credit is the whole grant, since B is above it
      wait_cycles(SEEN_AGE);
      g = g_count % MAXG;
      push_grant(offset % 4, b, 0, MAX_BUDGET, 0);
      wait_quiet(20);
      if (!sub_is(g, 0, k, 0, RACE_LENGTH) || g_nsub[g] != 1 || g_carried[g] != RACE_LENGTH + h)
        fail($sformatf("conf_first_beat offset %0d: configure %s, bearer %0d's grant carries %0d subPDUs and %0d bytes (%s), expected the %0d-byte SDU whole in %0d bytes",
                       offset, verdict, b, g_nsub[g], g_carried[g], (g_nsub[g] == 0) ? "none" : sub_text(g, 0), RACE_LENGTH,
                       RACE_LENGTH + h));
    end
    $display("conf_first_beat: %0d of %0d configures refused, by offset from 0: %s", refusals, RACE_WINDOW + 1, outcomes);
    if (refusals == 0 || refusals == RACE_WINDOW + 1)
      fail("the first beats never met the configure, or never missed it");
    drain();
    check_all_sent();
  endtask

  // FILL ENGINE TURNS
  // Every port is kept busy with grants that miss the bearer table, so the arbiter asks for a fill
  // in nearly every cycle in which the engine is free. The SDU fills and the command fills must
  // still get their turns.
  task automatic test_fill_turns();
    longint start;
    longint last_beat;
    longint longest;
    longint beats;
    longint beats_before;
    longint grants_before;
    longint took;
    longint slowest;
    int sent;
    int b;
    int k;
    int g;
    int length;
    int ops [6] = '{3, 2, 1, 3, 2, 1};
    bit refused;

    core_reset(4, 1'b1);
    wait_sweep();
    start_misses(4'hF);
    wait_cycles(200);

    // SDUs of 40 bearers, each offered beat to be taken within 200 cycles. sdu_tready may fall for
    // some cycles while the table fills an entry, and a fill takes under ten, so 200 allows a fill
    // of every other source in turn many times over. A first beat whose fill never wins the
    // engine waits thousands.
    sent = 0;
    longest = 0;
    start = cycle;
    beats = ingress_beats;
    beats_before = ingress_beats;
    grants_before = g_count;
    last_beat = cycle;
    while (cycle - start < TURN_WINDOW && (sent < TURN_SDUS || iq_bearer.size() > 0)) begin
      if (iq_bearer.size() < 2 && sent < TURN_SDUS) begin
        send(100 + sent % 40, $urandom_range(1, 64));
        sent++;
      end
      @(posedge clk);
      #(period_ns / 2.0);
      if (ingress_beats != beats || iq_bearer.size() == 0)
        last_beat = cycle;
      beats = ingress_beats;
      if (cycle - last_beat > longest)
        longest = cycle - last_beat;
    end
    $display("fill_turns: %0d SDUs and %0d beats taken in %0d cycles with %0d grants, longest wait %0d cycles",
             sent - iq_bearer.size(), ingress_beats - beats_before, cycle - start, g_count - grants_before, longest);
    if (longest > TURN_BEAT_WAIT)
      fail($sformatf("fill_turns: an ingress beat waited %0d cycles while grants missed, limit %0d", longest,
                     TURN_BEAT_WAIT));
    wait_ingress(20000);

    // One-beat SDUs of their own bearers, each granted on port 0 exactly SEEN_AGE cycles after its
    // tlast, while ports 1 to 3 go on missing
    miss_ports = 4'b1110;
    wait_port(0, 2000);
    for (int i = 0; i < 6; i++) begin
      b = 140 + i;
      length = $urandom_range(1, 32);
      k = b_nsent[b];
      send(b, length);
      start = cycle;
      while (b_nsent[b] == k && cycle - start < 5000)
        @(posedge clk);
      if (b_nsent[b] == k) begin
        fail($sformatf("fill_turns: the SDU of bearer %0d was not taken", b));
        break;
      end
      push_grant(0, b, 0, 200, sd_cycle[b][k % MAXS] + SEEN_AGE);
      wait_port(0, 2000);
      g = share_grant(b, 0);
      start = cycle;
      while (g >= 0 && !g_done[g] && cycle - start < 2000)
        @(posedge clk);
      if (g < 0 || !sub_is(g, 0, k, 0, length) || g_nsub[g] != 1)
        fail($sformatf("fill_turns: bearer %0d's grant accepted %0d cycles after its SDU's tlast carries %0d subPDUs (%s), expected the %0d-byte SDU",
                       b, (g < 0) ? -1 : g_cycle[g] - sd_cycle[b][k % MAXS], (g < 0) ? 0 : g_nsub[g],
                       (g < 0 || g_nsub[g] == 0) ? "none" : sub_text(g, 0), length));
      else
        $display("fill_turns: bearer %0d's grant accepted %0d cycles after the tlast carries its SDU", b,
                 g_cycle[g] - sd_cycle[b][k % MAXS]);
    end
    miss_ports = 4'hF;

    // Commands on bearers outside the table, each to be seen done within 150 ring cycles. A
    // bench access takes 15 ring cycles and a command needs three (STATUS, COMMAND, STATUS), so
    // the limit leaves the command itself about 100 ring cycles, the top of some tens.
    ring_write(0, 2, 5);
    slowest = 0;
    foreach (ops[i]) begin
      b = 224 + i;
      start = rcycle;
      run_command(ops[i], b, refused);
      took = rcycle - start;
      if (took > slowest)
        slowest = took;
      if (refused)
        fail($sformatf("fill_turns: command %0d on empty bearer %0d refused", ops[i], b));
      else if (ops[i] == 1)
        b_lcid[b] = 6'd5;
      if (took > TURN_COMMAND)
        fail($sformatf("fill_turns: command %0d on bearer %0d took %0d ring cycles while grants missed, limit %0d",
                       ops[i], b, took, TURN_COMMAND));
    end
    $display("fill_turns: slowest command %0d ring cycles, bench accesses included", slowest);
    stop_misses();
    drain();
    check_all_sent();
  endtask

  // RING RESET AGAINST A RUNNING COMMAND
  // CONFIG and a configure of an untouched bearer right after a ring reset, then a read of it.
  // The configure must be carried out and counted once, and the read after it.
  task automatic configure_after_ring_reset(input int b, input string where);
    int breg;
    int avail;
    int sn;
    int status;
    configure(b, RESET_LCID, 1'b0, 1'b0);
    read_bearer(b, breg, avail, sn);
    if (breg[6:0] != 7'(RESET_LCID))
      fail($sformatf("%s: bearer %0d configured after the ring reset reads BEARER %h, expected LCID %0d", where, b,
                     breg, RESET_LCID));
    ring_read(0, 3, status);
    if (status[15:8] != 2)
      fail($sformatf("%s: STATUS counts %0d commands since the ring reset, expected the configure and the read",
                     where, status[15:8]));
  endtask

  task automatic test_ring_reset_command();
    string where;

    // The old command waits for the context sweep. The ring reset moves by one ring cycle a case.
    for (int delay = 0; delay <= 100; delay += 5) begin
      where = $sformatf("ring reset %0d cycles into a read that waits for the sweep", delay);
      core_reset(4, 1'b1);
      wait_cycles(13);
      ring_post(0, 1'b1, 1, (3 << 8) | 1);
      fork
        wait_sweep();
        begin
          wait_cycles(delay);
          ring_reset(4);
          configure_after_ring_reset(RESET_BEARER, where);
        end
      join
    end

    // The old command, a flush of an empty bearer outside the table, waits for the fill engine
    // while every grant misses. The misses stop only after the new COMMAND has been written
    // (three ring accesses after the reset), so a fill engine that starves commands keeps the
    // old one running until then.
    for (int i = 0; i < 6; i++) begin
      where = $sformatf("ring reset %0d cycles into a flush that waits for the fill engine", 5 * i);
      start_misses(4'hF);
      wait_cycles(200);
      ring_post(0, 1'b1, 1, (2 << 8) | (224 + i));
      wait_cycles(5 * i);
      ring_reset(4);
      fork
        configure_after_ring_reset(RESET_BEARER + 1 + i, where);
        begin
          repeat (60) @(posedge ring_clk);
          miss_on = 1'b0;
        end
      join
      stop_misses();
    end
    drain();
    check_all_sent();
  endtask

  task automatic run_races_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "conf_first_beat": test_conf_first_beat();
      "fill_turns": test_fill_turns();
      "ring_reset_command": test_ring_reset_command();
      default: known = 1'b0;
    endcase
  endtask
