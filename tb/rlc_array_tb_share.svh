  // LANE SHARE CASES
  localparam int SHARE_PLUG_GRANTS = 24;    // a plug's grants fill its held lane's job entries and staging
  localparam int SHARE_TABLE = 16;          // bearer table entries
  localparam int SHARE_QUEUE = 64;          // reservations a lane's grant queue holds

  // Latest grant that port p accepted for bearer b, or -1
  function automatic int share_grant(int b, int p);
    for (int i = g_count - 1; i >= 0 && i >= g_count - MAXG; i--)
      if (g_bearer[i % MAXG] == b && g_port[i % MAXG] == p)
        return i % MAXG;
    return -1;
  endfunction

  // SDU index and SO of a finished grant's first subPDU, -1 without one
  function automatic int share_first_sdu(int g);
    if (g < 0 || !g_done[g] || g_nsub[g] == 0)
      return -1;
    return s_k[g_port[g]][g_subbase[g] % MAXSUB];
  endfunction

  function automatic int share_first_so(int g);
    if (g < 0 || !g_done[g] || g_nsub[g] == 0)
      return -1;
    return s_so[g_port[g]][g_subbase[g] % MAXSUB];
  endfunction

  function automatic int share_first_length(int g);
    if (g < 0 || !g_done[g] || g_nsub[g] == 0)
      return -1;
    return s_len[g_port[g]][g_subbase[g] % MAXSUB];
  endfunction

  // Six SDUs of 1,000 bytes for a plug bearer
  task automatic share_plug_data(input int b);
    for (int k = 0; k < 6; k++)
      send(b, 1000);
  endtask

  task automatic share_plug_grants(input int p, input int b);
    for (int k = 0; k < SHARE_PLUG_GRANTS; k++)
      push_grant(p, b, p, 250, 0);
  endtask

  // Waits until port p has taken nothing for 500 cycles
  task automatic share_port_settles(input int p);
    longint start;
    longint quiet;
    longint taken;
    start = cycle;
    quiet = cycle;
    taken = port_grants[p];
    while (gq_bearer[p].size() > 0 && cycle - quiet < 500 && cycle - start < 10000) begin
      @(posedge clk);
      if (port_grants[p] != taken) begin
        taken = port_grants[p];
        quiet = cycle;
      end
    end
  endtask

  function automatic bit share_fresh(int b);
    return remaining_bytes(b) == 0 && bq[b].size() == 0 && !b_lost[b];
  endfunction

  // CASE S2
  // Lane 0 is held at its share behind a plug and nine bearers, so port 0 keeps grant A of
  // bearer X in its registers. Grant B of X on another port is reserved first and takes X's
  // first range, and A takes the range after it once lane 0 is released. In the first pair A
  // and B are offered in one cycle, in the second B comes 50 cycles after A is accepted.
  task automatic test_share_s2();
    int plug;
    int bearer [2];
    int other [2];
    int k0 [2];
    int ga [2];
    int gb [2];
    int extra;
    longint released;

    plug = 150;
    bearer = '{160, 161};
    other = '{1, 2};
    extra = 162;
    for (int i = 0; i < 2; i++)
      if (!share_fresh(bearer[i]))
        fail($sformatf("share_s2: bearer %0d has bytes or grants left from an earlier run", bearer[i]));
    share_plug_data(plug);
    for (int b = 151; b < 160; b++)
      send(b, 200);
    for (int i = 0; i < 2; i++) begin
      k0[i] = b_nsent[bearer[i]];
      send(bearer[i], 600);
    end
    send(extra, 100);
    wait_quiet(100);

    // Lane 0 up to its share
    ready_mode[0] = 2;
    share_plug_grants(0, plug);
    for (int b = 151; b < 160; b++)
      push_grant(0, b, 0, 300, 0);
    wait_port(0, 4000);
    if (gq_bearer[0].size() > 0)
      fail($sformatf("share_s2: port 0 stopped with %0d grants waiting before lane 0 held ten bearers", gq_bearer[0].size()));
    wait_cycles(200);

    // Pairs
    push_grant(0, bearer[0], 0, 300, 0);
    push_grant(other[0], bearer[0], other[0], 300, 0);
    wait_port(other[0], 500);
    wait_cycles(300);
    push_grant(0, bearer[1], 0, 300, 0);
    wait_port(0, 500);
    wait_cycles(50);
    push_grant(other[1], bearer[1], other[1], 300, 0);
    wait_port(other[1], 500);
    wait_cycles(300);

    // Both registers of port 0 are full, so a third grant waits
    push_grant(0, extra, 0, 300, 0);
    wait_cycles(500);
    if (gq_bearer[0].size() == 0)
      fail("share_s2: port 0 took a third grant while lane 0 was held at its share");

    for (int i = 0; i < 2; i++) begin
      ga[i] = share_grant(bearer[i], 0);
      gb[i] = share_grant(bearer[i], other[i]);
      if (ga[i] < 0) begin
        fail($sformatf("share_s2: port 0 did not take grant A of bearer %0d while lane 0 was held", bearer[i]));
        continue;
      end
      if (gb[i] < 0 || g_first_cycle[gb[i]] < 0)
        fail($sformatf("share_s2: lane %0d did not serve grant B of bearer %0d while port 0 held grant A back",
                       other[i], bearer[i]));
      else
        $display("share_s2: bearer %0d, A accepted on port 0 at cycle %0d, B on port %0d at cycle %0d and served from cycle %0d",
                 bearer[i], g_cycle[ga[i]], other[i], g_cycle[gb[i]], g_first_cycle[gb[i]]);
    end

    // Release
    released = cycle;
    ready_mode[0] = 0;
    wait_lanes_quiet(40000);
    for (int i = 0; i < 2; i++) begin
      if (ga[i] < 0 || gb[i] < 0)
        continue;
      if (g_cycle[ga[i]] >= released)
        continue;
      if (share_first_sdu(gb[i]) != k0[i] || share_first_so(gb[i]) != 0)
        fail($sformatf("share_s2: bearer %0d grant B starts at SDU %0d SO %0d, expected the first range (SDU %0d SO 0)",
                       bearer[i], share_first_sdu(gb[i]), share_first_so(gb[i]), k0[i]));
      if (share_first_sdu(ga[i]) != k0[i] || share_first_so(ga[i]) != share_first_length(gb[i])
          || share_first_length(gb[i]) <= 0)
        fail($sformatf("share_s2: bearer %0d grant A starts at SDU %0d SO %0d, expected SDU %0d SO %0d right after grant B",
                       bearer[i], share_first_sdu(ga[i]), share_first_so(ga[i]), k0[i], share_first_length(gb[i])));
    end
    drain();
    check_all_sent();
  endtask

  // CASE S3
  // Lanes 1 to 3 are held with a plug and one bearer behind it, and lane 0 with a plug and
  // bearers up to its share, so that sixteen bearers hold unserved reservations. Their flushes
  // wait, and an SDU of a new bearer then needs one of the sixteen entries, which parks one of
  // them. Every held bearer must read BEARER[9] set and BEARER[10] set exactly when flushed.
  task automatic test_share_s3();
    int held [$];
    int flushed [$];
    bit is_flushed [256];
    int newcomer;
    int breg;
    int avail;
    int sn;
    int parked_floor;

    newcomer = 199;
    for (int b = 0; b < 256; b++)
      is_flushed[b] = 1'b0;
    for (int p = 0; p < 4; p++)
      share_plug_data(180 + p);
    for (int b = 184; b < 196; b++)
      send(b, 200);
    for (int p = 1; p < 4; p++)
      send(195 + p, 200);
    wait_quiet(100);

    // Lanes 1 to 3 within their guarantee, then lane 0 to its share
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 2;
    for (int p = 1; p < 4; p++) begin
      share_plug_grants(p, 180 + p);
      push_grant(p, 195 + p, p, 300, 0);
    end
    for (int p = 1; p < 4; p++) begin
      wait_port(p, 4000);
      if (gq_bearer[p].size() > 0)
        fail($sformatf("share_s3: port %0d stopped within its lane's guarantee", p));
    end
    share_plug_grants(0, 180);
    for (int b = 184; b < 196; b++)
      push_grant(0, b, 0, 300, 0);
    share_port_settles(0);
    wait_cycles(100);

    for (int p = 0; p < 4; p++)
      held.push_back(180 + p);
    for (int b = 184; b < 196; b++)
      if (lane_reserved(0, b))
        held.push_back(b);
    for (int p = 1; p < 4; p++)
      held.push_back(195 + p);
    $display("share_s3: %0d bearers hold unserved reservations, %0d grants wait at port 0", held.size(), gq_bearer[0].size());

    // Flushes of every held bearer but the plugs
    foreach (held[i])
      if (held[i] >= 184) begin
        flush_bearer(held[i]);
        flushed.push_back(held[i]);
        is_flushed[held[i]] = 1'b1;
      end

    // The new bearer's entry parks a held one
    send(newcomer, 100);
    wait_ingress(3000);
    if (iq_bearer.size() > 0)
      fail($sformatf("share_s3: the SDU of bearer %0d waited", newcomer));
    wait_cycles(100);
    parked_floor = held.size() + 1 - SHARE_TABLE;
    if (parked_floor < 1)
      fail($sformatf("share_s3: only %0d bearers held with the new bearer's entry, so none need be parked", held.size()));
    else
      $display("share_s3: %0d held bearers and bearer %0d against %0d entries, so at least %0d held bearer is parked",
               held.size(), newcomer, SHARE_TABLE, parked_floor);

    foreach (held[i]) begin
      read_bearer(held[i], breg, avail, sn);
      if (!breg[9] || breg[10] != is_flushed[held[i]])
        fail($sformatf("share_s3: held bearer %0d reads BEARER %h, expected bit 9 set and bit 10 %0d",
                       held[i], breg, is_flushed[held[i]]));
    end
    for (int b = 184; b < 196; b++)
      if (!is_flushed[b]) begin
        read_bearer(b, breg, avail, sn);
        if (breg[10])
          fail($sformatf("share_s3: bearer %0d, never flushed, reads BEARER %h", b, breg));
      end

    // Release
    // A lane that stops here would hold the drain for hundreds of thousands of cycles, so the
    // run ends at once instead.
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 0;
    wait_lanes(4'b1111, 20000, "after the release of the held lanes");
    if (!lanes_idle(4'b1111)) begin
      foreach (flushed[i]) begin
        read_bearer(flushed[i], breg, avail, sn);
        $display("share_s3: bearer %0d reads BEARER %h AVAIL %0d SN %0d", flushed[i], breg, avail, sn);
      end
      return;
    end
    foreach (flushed[i])
      check_flushed(flushed[i]);
    drain();
    check_all_sent();
  endtask

  // CASE S4
  // Port 0 streams small grants of one bearer into a running lane 0, so reservations of it
  // reach the loop stage while the segmenter serves lane 0's head of it. A count left one too
  // high would keep the bearer a holding of lane 0 for good. Lane 3 then holds the bearer for
  // real, which keeps its entry, and lane 0 must still reach its full share behind a plug.
  task automatic test_share_s4();
    int stream;
    int plug;
    int names;
    bit named [256];

    stream = 200;
    plug = 201;
    for (int k = 0; k < 7; k++)
      send(stream, 1500);
    wait_quiet(100);
    for (int k = 0; k < 48; k++)
      push_grant(0, stream, 0, $urandom_range(64, 160), 0);
    wait_lanes(4'b0001, 20000, "the stream of one bearer");

    // The stream's bearer held by lane 3
    ready_mode[3] = 2;
    share_plug_grants(3, stream);
    wait_port(3, 4000);

    // Lane 0's share behind a plug
    share_plug_data(plug);
    for (int b = 202; b < 216; b++)
      send(b, 200);
    wait_ingress(20000);
    wait_cycles(100);
    ready_mode[0] = 2;
    share_plug_grants(0, plug);
    for (int b = 202; b < 216; b++)
      push_grant(0, b, 0, 300, 0);
    share_port_settles(0);
    names = 0;
    for (int b = 0; b < 256; b++)
      named[b] = 1'b0;
    foreach (lane_q[0][i])
      if (g_bearer[lane_q[0][i]] != plug && !named[g_bearer[lane_q[0][i]]]) begin
        named[g_bearer[lane_q[0][i]]] = 1'b1;
        names++;
      end
    $display("share_s4: lane 0 took grants of %0d bearers behind its plug, %0d wait at port 0", names, gq_bearer[0].size());
    // The plug holds, so lane 0 reaches its share with nine bearers behind it and keeps two more
    if (names < SHARE_ALONE - 1 + PORT_KEPT)
      fail($sformatf("share_s4: port 0 stopped at %0d bearers behind the plug, below the %0d of lane 0's share and its two kept grants",
                     names, SHARE_ALONE - 1 + PORT_KEPT));
    if (names > SHARE_ALONE + PORT_KEPT)
      fail($sformatf("share_s4: lane 0 took grants of %0d bearers behind the plug, above its share", names));
    ready_mode[0] = 0;
    ready_mode[3] = 0;
    drain();
    check_all_sent();
  endtask

  // DESIGN REVIEW P1
  // All four lanes are held and every port is offered grants of one bearer that has no data,
  // until each lane's grant queue holds 64 reservations of it, 256 in all. Twenty new bearers
  // then pass through the table, and after the release every reservation must be served.
  task automatic test_share_p1();
    int bearer;
    longint start;
    int stopped;

    bearer = 240;
    if (!share_fresh(bearer))
      fail($sformatf("share_p1: bearer %0d has bytes or grants left from an earlier run", bearer));
    // Empty reservations of one bearer may be served in any order across the lanes, which the
    // reservation history cannot follow. Every beat is still parsed, and with no SDU queued a
    // grant can only give its empty beat.
    b_lost[bearer] = 1'b1;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 2;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2 * SHARE_QUEUE + 40; k++)
        push_grant(p, bearer, p, 40, 0);
    for (int p = 0; p < 4; p++)
      share_port_settles(p);
    stopped = 0;
    for (int p = 0; p < 4; p++)
      if (gq_bearer[p].size() > 0)
        stopped++;
    $display("share_p1: ports took %0d %0d %0d %0d grants of bearer %0d, %0d of 4 stopped with grants waiting",
             lane_q[0].size(), lane_q[1].size(), lane_q[2].size(), lane_q[3].size(), bearer, stopped);
    if (stopped < 4)
      fail($sformatf("share_p1: only %0d grant queues filled with bearer %0d", stopped, bearer));

    // Table churn around the bearer
    for (int i = 0; i < 20; i++) begin
      send(40 + i, 100);
      start = cycle;
      while (iq_bearer.size() > 0 && cycle - start < 2000)
        wait_cycles(10);
      if (iq_bearer.size() > 0) begin
        fail($sformatf("share_p1: the SDU of bearer %0d waited", 40 + i));
        break;
      end
    end
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 0;
    wait_lanes(4'b1111, 40000, "the reservations of one bearer after the release");
    if (!lanes_idle(4'b1111))
      return;
    b_lost[bearer] = 1'b0;
    drain();
    check_all_sent();
  endtask

  // FLUSH MARK IN EVERY ENTRY
  // After a core reset, new bearers take the free entries from 0 up. Two rounds of eight
  // bearers, each with three reservations in held lane 2, put a waiting flush in each of the
  // sixteen entries. Each must read pending, and a grant after it must reserve nothing.
  task automatic test_share_flush_entries();
    int breg;
    int avail;
    int sn;

    core_reset(4, 1'b1);
    wait_sweep();
    for (int half = 0; half < 16; half += 8) begin
      for (int i = half; i < half + 8; i++)
        for (int k = 0; k < 3; k++)
          send(216 + i, 300);
      wait_quiet(100);
      ready_mode[2] = 2;
      for (int round = 0; round < 3; round++)
        for (int i = half; i < half + 8; i++)
          push_grant(2, 216 + i, 2, 200, 0);
      wait_port(2, 10000);
      if (gq_bearer[2].size() > 0)
        fail($sformatf("share_flush_entries: port 2 stopped with %0d grants waiting", gq_bearer[2].size()));
      wait_cycles(100);
      for (int i = half; i < half + 8; i++) begin
        flush_bearer(216 + i);
        push_grant(3, 216 + i, 3, 500, 0);
      end
      wait_cycles(200);
      for (int i = half; i < half + 8; i++) begin
        read_bearer(216 + i, breg, avail, sn);
        if (!breg[9] || !breg[10])
          fail($sformatf("share_flush_entries: bearer %0d reads BEARER %h while its flush waits for lane 2", 216 + i, breg));
      end
      ready_mode[2] = 0;
      wait_quiet(100);
      for (int i = half; i < half + 8; i++)
        check_flushed(216 + i);
    end
    drain();
    check_all_sent();
  endtask

  task automatic run_share_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "share_s2": test_share_s2();
      "share_s3": test_share_s3();
      "share_s4": test_share_s4();
      "share_p1": test_share_p1();
      "share_flush": test_share_flush_entries();
      default: known = 1'b0;
    endcase
  endtask
