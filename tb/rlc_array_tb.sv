`timescale 1ns/1ps

module rlc_array_tb;

  localparam int MAXG = 8192;      // grant records, used as a ring
  localparam int MAXSUB = 16384;   // subPDU records a lane, used as a ring
  localparam int MAXS = 128;       // SDU records a bearer
  localparam int MAXH = 32;        // checker states a bearer
  localparam int WINDOW = 64;      // unprocessed grants a checker state can see
  localparam int SEEN_AGE = 64;    // a grant sees every SDU whose tlast is this many cycles older
  localparam int MIN_DEPTH = 3;    // flop crossings from a reservation to the lane's output
  localparam int MARK_FLUSH = 32'h4000_0000;
  localparam int MARK_DONE = 32'h5000_0000;

  // CLOCKS
  real period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off a non-integer phase so that its edges never line up with clk.
  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DUT
  logic        rst_n;
  logic        ring_rst_n;
  logic        g_valid [4];
  logic        g_ready [4];
  logic [31:0] g_data [4];
  logic         sdu_tvalid;
  logic         sdu_tready;
  logic [127:0] sdu_tdata;
  logic [15:0]  sdu_tkeep;
  logic         sdu_tlast;
  logic [7:0]   sdu_tuser;
  logic         p_valid [4];
  logic         p_ready [4];
  logic [127:0] p_data [4];
  logic [15:0]  p_be [4];
  logic         p_first [4];
  logic         p_last [4];
  logic         p_eog [4];
  logic [3:0]   p_carrier [4];
  logic [15:0]  p_pad [4];
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic [15:0]  scan_out;

  rlc_array dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .grant0_valid(g_valid[0]), .grant0_ready(g_ready[0]), .grant0_data(g_data[0]),
    .grant1_valid(g_valid[1]), .grant1_ready(g_ready[1]), .grant1_data(g_data[1]),
    .grant2_valid(g_valid[2]), .grant2_ready(g_ready[2]), .grant2_data(g_data[2]),
    .grant3_valid(g_valid[3]), .grant3_ready(g_ready[3]), .grant3_data(g_data[3]),
    .sdu_tvalid(sdu_tvalid), .sdu_tready(sdu_tready), .sdu_tdata(sdu_tdata),
    .sdu_tkeep(sdu_tkeep), .sdu_tlast(sdu_tlast), .sdu_tuser(sdu_tuser),
    .pdu0_valid(p_valid[0]), .pdu0_ready(p_ready[0]), .pdu0_data(p_data[0]), .pdu0_be(p_be[0]),
    .pdu0_first(p_first[0]), .pdu0_last(p_last[0]), .pdu0_eog(p_eog[0]),
    .pdu0_carrier(p_carrier[0]), .pdu0_pad(p_pad[0]),
    .pdu1_valid(p_valid[1]), .pdu1_ready(p_ready[1]), .pdu1_data(p_data[1]), .pdu1_be(p_be[1]),
    .pdu1_first(p_first[1]), .pdu1_last(p_last[1]), .pdu1_eog(p_eog[1]),
    .pdu1_carrier(p_carrier[1]), .pdu1_pad(p_pad[1]),
    .pdu2_valid(p_valid[2]), .pdu2_ready(p_ready[2]), .pdu2_data(p_data[2]), .pdu2_be(p_be[2]),
    .pdu2_first(p_first[2]), .pdu2_last(p_last[2]), .pdu2_eog(p_eog[2]),
    .pdu2_carrier(p_carrier[2]), .pdu2_pad(p_pad[2]),
    .pdu3_valid(p_valid[3]), .pdu3_ready(p_ready[3]), .pdu3_data(p_data[3]), .pdu3_be(p_be[3]),
    .pdu3_first(p_first[3]), .pdu3_last(p_last[3]), .pdu3_eog(p_eog[3]),
    .pdu3_carrier(p_carrier[3]), .pdu3_pad(p_pad[3]),
    .ring_in(ring_in), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // ERRORS
  string test_name;
  string bench_fault;     // a deliberate fault of the bench, to see a check fail
  int errors;
  longint cycle;
  longint watchdog_cycles;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $error("too many failures");
      $finish;
    end
  endfunction

  // PAYLOAD PATTERN
  function automatic logic [7:0] payload_byte(int unsigned gid, int unsigned offset);
    int unsigned x;
    x = gid * 32'h9E3779B1 + offset * 32'h85EBCA77 + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[15:8];
  endfunction

  function automatic int header_bytes(bit sn18);
    return sn18 ? 6 : 5;
  endfunction

  // GRANT RECORDS
  int          g_count;
  logic [7:0]  g_bearer [MAXG];
  int          g_port [MAXG];
  int          g_budget [MAXG];
  logic [3:0]  g_carrier [MAXG];
  logic [5:0]  g_lcid [MAXG];
  bit          g_sn18 [MAXG];
  longint      g_cycle [MAXG];
  longint      g_first_cycle [MAXG];
  int          g_nmust [MAXG];
  int          g_nmaybe [MAXG];
  bit          g_done [MAXG];
  int          g_nsub [MAXG];
  int          g_subbase [MAXG];
  int          g_carried [MAXG];

  int s_count [4];
  int s_k [4][MAXSUB];
  int s_so [4][MAXSUB];
  int s_len [4][MAXSUB];

  int lane_q [4][$];

  // BEARER STATE
  logic [5:0] b_lcid [256];
  bit         b_sn18 [256];
  int         b_next_sn [256];
  int         b_nsent [256];
  int         b_end [256];
  int         b_resv_guess [256];
  int         sd_len [256][MAXS];
  int         sd_gid [256][MAXS];
  int         sd_pos [256][MAXS];
  int         sd_h [256][MAXS];
  int         sd_sn [256][MAXS];
  int         sd_cov [256][MAXS];
  bit         sd_flushed [256][MAXS];
  longint     sd_cycle [256][MAXS];

  // Checker states: each is one reading of the bearer's reservation history that fits every
  // output seen so far. More than one is kept only where arrival order or credit timing leaves
  // the history open.
  int              hy_n [256];
  int              hy_r [256][MAXH];
  int              hy_c [256][MAXH];
  longint unsigned hy_mask [256][MAXH];
  bit              hy_flush [256][MAXH];
  int              bq [256][$];
  bit              b_lost [256];

  function automatic void clear_bearers();
    for (int b = 0; b < 256; b++) begin
      b_lcid[b] = 6'd0;
      b_sn18[b] = 1'b0;
      b_next_sn[b] = 0;
      b_nsent[b] = 0;
      b_end[b] = 0;
      b_resv_guess[b] = 0;
      hy_n[b] = 1;
      hy_r[b][0] = 0;
      hy_c[b][0] = 0;
      hy_mask[b][0] = 64'd0;
      hy_flush[b][0] = 1'b0;
      bq[b].delete();
      b_lost[b] = 1'b0;
    end
  endfunction

  function automatic int sdu_start(int b, int c);
    if (c >= b_nsent[b])
      return b_end[b];
    return sd_pos[b][c % MAXS];
  endfunction

  function automatic void record_sdu(int b, int length, int gid);
    int k;
    k = b_nsent[b] % MAXS;
    sd_len[b][k] = length;
    sd_gid[b][k] = gid;
    sd_pos[b][k] = b_end[b];
    sd_h[b][k] = header_bytes(b_sn18[b]);
    sd_sn[b][k] = b_next_sn[b];
    sd_cov[b][k] = 0;
    sd_flushed[b][k] = 1'b0;
    sd_cycle[b][k] = cycle;
    b_end[b] += length + sd_h[b][k];
    b_nsent[b]++;
    b_next_sn[b] = (b_next_sn[b] + 1) % (b_sn18[b] ? (1 << 18) : (1 << 12));
  endfunction

  // SDUs of the bearer whose tlast was accepted at or before the given cycle
  function automatic int sdus_by(int b, longint limit);
    int k;
    int low;
    low = b_nsent[b] - MAXS;
    if (low < 0)
      low = 0;
    k = b_nsent[b];
    while (k > low && sd_cycle[b][(k - 1) % MAXS] > limit)
      k--;
    return k;
  endfunction

  // EXPECTED CUT
  // True when the range [start, start + length) cuts into exactly the subPDUs seen for grant g.
  function automatic bit cut_matches(int b, int g, int start, int length);
    int position;
    int remaining;
    int index;
    int carried;
    int k;
    int a;
    int span;
    int stop;
    int h;
    int so;
    int piece;
    int slot;
    position = start;
    remaining = length;
    index = 0;
    carried = 0;
    k = b_nsent[b] - MAXS;
    if (k < 0)
      k = 0;
    while (remaining > 0) begin
      while (k < b_nsent[b] && sd_pos[b][k % MAXS] + sd_len[b][k % MAXS] + sd_h[b][k % MAXS] <= position)
        k++;
      if (k >= b_nsent[b])
        return 1'b0;
      h = sd_h[b][k % MAXS];
      span = sd_len[b][k % MAXS] + h;
      a = position - sd_pos[b][k % MAXS];
      stop = (a + remaining < span) ? a + remaining : span;
      if (stop > h) begin
        so = (a <= h) ? 0 : a - h;
        piece = stop - h - so;
        if (index >= g_nsub[g])
          return 1'b0;
        slot = (g_subbase[g] + index) % MAXSUB;
        if (s_k[g_port[g]][slot] != k || s_so[g_port[g]][slot] != so || s_len[g_port[g]][slot] != piece)
          return 1'b0;
        carried += h + ((so > 0) ? 2 : 0) + piece;
        index++;
      end
      remaining -= stop - a;
      position += stop - a;
    end
    return (index == g_nsub[g]) && (carried == g_carried[g]);
  endfunction

  // RESERVATION CHECKER
  function automatic bit is_mark(int item);
    return item >= MARK_FLUSH;
  endfunction

  int              nx_n;
  int              nx_r [MAXH];
  int              nx_c [MAXH];
  longint unsigned nx_m [MAXH];
  bit              nx_f [MAXH];

  function automatic void add_state(int b, int nr, int nc, longint unsigned nm, bit nf);
    for (int i = 0; i < nx_n; i++) begin
      if (nx_r[i] == nr && nx_m[i] == nm && nx_f[i] == nf) begin
        if (nc < nx_c[i])
          nx_c[i] = nc;
        return;
      end
    end
    if (nx_n >= MAXH) begin
      fail($sformatf("bearer %0d: reservation history too open to follow", b));
      return;
    end
    nx_r[nx_n] = nr;
    nx_c[nx_n] = nc;
    nx_m[nx_n] = nm;
    nx_f[nx_n] = nf;
    nx_n++;
  endfunction

  function automatic void advance_bearer(int b);
    bit progress;
    int limit;
    int oldest;
    int item;
    int g;
    int fits;
    bit waiting;
    bit unchanged;
    bit seen_port [4];
    int last_length;
    int length;
    int top;
    int dead_grant;

    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      nx_n = 0;
      dead_grant = -1;
      limit = (bq[b].size() < WINDOW) ? bq[b].size() : WINDOW;
      for (int h = 0; h < hy_n[b]; h++) begin
        oldest = -1;
        for (int i = 0; i < limit; i++) begin
          if (!hy_mask[b][h][i]) begin
            oldest = i;
            break;
          end
        end
        if (oldest < 0) begin
          add_state(b, hy_r[b][h], hy_c[b][h], hy_mask[b][h], hy_flush[b][h]);
          continue;
        end
        item = bq[b][oldest];

        // Flush marks are taken in place
        if (is_mark(item)) begin
          progress = 1'b1;
          if (item == MARK_FLUSH)
            add_state(b, hy_r[b][h], hy_c[b][h], hy_mask[b][h] | (64'd1 << oldest), 1'b1);
          else
            add_state(b, sdu_start(b, item - MARK_DONE), item - MARK_DONE,
                      hy_mask[b][h] | (64'd1 << oldest), 1'b0);
          continue;
        end
        if (!g_done[item]) begin
          add_state(b, hy_r[b][h], hy_c[b][h], hy_mask[b][h], hy_flush[b][h]);
          continue;
        end

        // Try the first open grant of every port
        fits = 0;
        waiting = 1'b0;
        for (int p = 0; p < 4; p++)
          seen_port[p] = 1'b0;
        for (int i = oldest; i < limit; i++) begin
          if (hy_mask[b][h][i])
            continue;
          item = bq[b][i];
          if (is_mark(item))
            break;
          if (seen_port[g_port[item]])
            continue;
          seen_port[g_port[item]] = 1'b1;
          g = item;
          // An open grant of another port can have been reserved first, and then the state
          // without this grant taken must be kept as well.
          if (!g_done[g]) begin
            waiting = 1'b1;
            continue;
          end
          if (g_budget[g] <= 8 || hy_flush[b][h]) begin
            if (cut_matches(b, g, hy_r[b][h], 0)) begin
              fits++;
              add_state(b, hy_r[b][h], hy_c[b][h], hy_mask[b][h] | (64'd1 << i), hy_flush[b][h]);
            end
          end else begin
            last_length = -1;
            top = g_nmaybe[g];
            for (int cc = (hy_c[b][h] > g_nmust[g]) ? hy_c[b][h] : g_nmust[g]; cc <= top; cc++) begin
              length = sdu_start(b, cc) - hy_r[b][h];
              if (length > g_budget[g] - 8)
                length = g_budget[g] - 8;
              if (length < 0)
                length = 0;
              if (length != last_length && cut_matches(b, g, hy_r[b][h], length)) begin
                fits++;
                add_state(b, hy_r[b][h] + length, cc, hy_mask[b][h] | (64'd1 << i), 1'b0);
              end
              last_length = length;
              if (length == g_budget[g] - 8)
                break;
            end
          end
        end
        if (waiting)
          add_state(b, hy_r[b][h], hy_c[b][h], hy_mask[b][h], hy_flush[b][h]);
        else if (fits == 0)
          dead_grant = bq[b][oldest];
      end

      if (nx_n == 0) begin
        g = dead_grant;
        if (g >= 0) begin
          string seen;
          seen = "";
          for (int i = 0; i < g_nsub[g] && i < 4; i++)
            seen = {seen, $sformatf(" [SDU %0d SO %0d len %0d]", s_k[g_port[g]][(g_subbase[g] + i) % MAXSUB],
                                    s_so[g_port[g]][(g_subbase[g] + i) % MAXSUB], s_len[g_port[g]][(g_subbase[g] + i) % MAXSUB])};
          if (g_nmaybe[g] < b_nsent[b])
            seen = {seen, $sformatf(", next tlast at cycle %0d", sd_cycle[b][g_nmaybe[g] % MAXS])};
          seen = {seen, $sformatf(", first beat offered at cycle %0d, %0d SDUs due", g_first_cycle[g], g_nmust[g])};
          for (int h = 0; h < hy_n[b]; h++)
            seen = {seen, $sformatf(", state %0d reserved to %0d with %0d SDUs credited", h, hy_r[b][h], hy_c[b][h])};
          fail($sformatf("bearer %0d: grant on port %0d (B %0d, accepted cycle %0d) fits no reservation order; %0d of %0d SDUs seen, queue end %0d, %0d open grants, %0d bytes in%s",
                         b, g_port[g], g_budget[g], g_cycle[g], g_nmaybe[g], b_nsent[b], b_end[b],
                         bq[b].size(), g_carried[g], seen));
        end
        else
          fail($sformatf("bearer %0d: no reservation order fits", b));
        // The bearer's history is lost from here on, so it is no longer followed
        b_lost[b] = 1'b1;
        bq[b].delete();
        return;
      end
      // A kept state yields the same successors again, so only a changed set counts as progress
      unchanged = (nx_n == hy_n[b]);
      for (int i = 0; i < nx_n && unchanged; i++) begin
        unchanged = 1'b0;
        for (int h = 0; h < hy_n[b]; h++)
          if (hy_r[b][h] == nx_r[i] && hy_c[b][h] == nx_c[i] && hy_mask[b][h] == nx_m[i] && hy_flush[b][h] == nx_f[i])
            unchanged = 1'b1;
      end
      progress = !unchanged;
      hy_n[b] = nx_n;
      for (int h = 0; h < nx_n; h++) begin
        hy_r[b][h] = nx_r[h];
        hy_c[b][h] = nx_c[h];
        hy_mask[b][h] = nx_m[h];
        hy_flush[b][h] = nx_f[h];
      end

      // Drop entries that every state has taken
      while (bq[b].size() > 0) begin
        bit all_taken;
        all_taken = 1'b1;
        for (int h = 0; h < hy_n[b]; h++)
          if (!hy_mask[b][h][0])
            all_taken = 1'b0;
        if (!all_taken)
          break;
        void'(bq[b].pop_front());
        for (int h = 0; h < hy_n[b]; h++)
          hy_mask[b][h] = hy_mask[b][h] >> 1;
        progress = 1'b1;
      end
    end
  endfunction

  function automatic int reserved_low(int b);
    int low;
    low = hy_r[b][0];
    for (int h = 1; h < hy_n[b]; h++)
      if (hy_r[b][h] < low)
        low = hy_r[b][h];
    return low;
  endfunction

  // OUTPUT PARSER
  bit     ps_in_grant [4];
  bit     ps_in_sub [4];
  int     ps_g [4];
  int     ps_bytes [4];
  int     ps_k [4];
  int     ps_so [4];
  int     ps_si [4];
  int     ps_hdr [4];
  int     ps_lfield [4];
  int     ps_pay [4];
  int     pdu_count [4];
  longint lane_beats [4];
  longint lane_last_beat [4];
  longint port_grants [4];
  longint offer_cycle [4];      // cycle in which the beat now on the port was first offered

  function automatic int find_sdu(int b, int sn);
    int low;
    low = b_nsent[b] - MAXS;
    if (low < 0)
      low = 0;
    for (int k = low; k < b_nsent[b]; k++)
      if (sd_sn[b][k % MAXS] == sn && sd_cov[b][k % MAXS] < sd_len[b][k % MAXS])
        return k;
    return -1;
  endfunction

  function automatic void finish_grant(int p);
    int g;
    g = ps_g[p];
    g_done[g] = 1'b1;
    ps_in_grant[p] = 1'b0;
    if (!b_lost[g_bearer[g]])
      advance_bearer(g_bearer[g]);
  endfunction

  function automatic void take_beat(int p, logic [127:0] data, logic [15:0] be, logic first, logic last,
                                    logic eog, logic [3:0] carrier, logic [15:0] pad);
    int g;
    int b;
    int count;
    logic [7:0] byte_at [16];
    int sn;
    int k;
    int slot;
    bit contiguous;
    bit unknown;

    unknown = 1'b0;
    lane_beats[p]++;
    lane_last_beat[p] = cycle;
    for (int i = 0; i < 16; i++)
      if (be[i] === 1'b1 && $isunknown(data[8 * i +: 8]))
        unknown = 1'b1;
    if (unknown || $isunknown({be, first, last, eog, carrier, pad})) begin
      fail($sformatf("lane %0d: unknown bits on a taken beat", p));
      return;
    end
    if (!ps_in_grant[p]) begin
      if (lane_q[p].size() == 0) begin
        fail($sformatf("lane %0d: beat with no grant accepted on its port", p));
        return;
      end
      ps_g[p] = lane_q[p].pop_front();
      ps_in_grant[p] = 1'b1;
      g = ps_g[p];
      g_nsub[g] = 0;
      g_carried[g] = 0;
      g_subbase[g] = s_count[p];
      g_first_cycle[g] = offer_cycle[p];
      g_nmaybe[g] = sdus_by(g_bearer[g], offer_cycle[p] - 1 - MIN_DEPTH);
    end
    g = ps_g[p];
    b = g_bearer[g];

    // Framing
    if (carrier != g_carrier[g])
      fail($sformatf("lane %0d: carrier %0d, grant has %0d", p, carrier, g_carrier[g]));
    if (!eog && pad != 16'd0)
      fail($sformatf("lane %0d: pad %0d on a beat without eog", p, pad));
    if (be == 16'd0) begin
      if (first || last || !eog)
        fail($sformatf("lane %0d: beat without bytes is not an empty beat (first %0b last %0b eog %0b)", p, first, last, eog));
      if (ps_in_sub[p] || g_nsub[g] != 0)
        fail($sformatf("lane %0d: empty beat inside a grant that has subPDUs", p));
      if (pad != g_budget[g][15:0])
        fail($sformatf("lane %0d: empty beat pad %0d, B is %0d", p, pad, g_budget[g]));
      finish_grant(p);
      return;
    end
    count = $countones(be);
    contiguous = (be == ((17'd1 << count) - 1));
    if (!last && be != 16'hFFFF)
      fail($sformatf("lane %0d: be %h on a beat that is not last", p, be));
    if (last && !contiguous)
      fail($sformatf("lane %0d: be %h is not a run from bit 0", p, be));
    for (int i = 0; i < 16; i++)
      byte_at[i] = data[8 * i +: 8];

    // Headers
    if (first) begin
      if (ps_in_sub[p])
        fail($sformatf("lane %0d: first beat inside a subPDU", p));
      ps_in_sub[p] = 1'b1;
      ps_bytes[p] = 0;
      ps_pay[p] = 0;
      ps_k[p] = -1;
      if (byte_at[0][7] != 1'b0 || byte_at[0][6] != 1'b1 || byte_at[0][5:0] != g_lcid[g])
        fail($sformatf("lane %0d: MAC subheader %h, expected R 0, F 1, LCID %0d", p, byte_at[0], g_lcid[g]));
      ps_lfield[p] = {byte_at[1], byte_at[2]};
      if (byte_at[3][7] != 1'b1 || byte_at[3][6] != 1'b0)
        fail($sformatf("lane %0d: RLC header byte %h has D/C or P wrong", p, byte_at[3]));
      ps_si[p] = byte_at[3][5:4];
      if (g_sn18[g]) begin
        if (byte_at[3][3:2] != 2'b00)
          fail($sformatf("lane %0d: reserved bits set in %h", p, byte_at[3]));
        sn = {byte_at[3][1:0], byte_at[4], byte_at[5]};
        ps_hdr[p] = 6;
      end else begin
        sn = {byte_at[3][3:0], byte_at[4]};
        ps_hdr[p] = 5;
      end
      ps_so[p] = 0;
      if (ps_si[p][1]) begin
        ps_so[p] = {byte_at[ps_hdr[p]], byte_at[ps_hdr[p] + 1]};
        ps_hdr[p] += 2;
        if (ps_so[p] == 0)
          fail($sformatf("lane %0d: SI %0d with SO 0", p, ps_si[p]));
      end
      if (last && count <= ps_hdr[p])
        fail($sformatf("lane %0d: subPDU of %0d bytes has no payload", p, count));
      k = find_sdu(b, sn);
      if (k < 0)
        fail($sformatf("lane %0d: bearer %0d has no queued SDU with SN %0d", p, b, sn));
      ps_k[p] = k;
      if (g_nsub[g] > 0 && k >= 0) begin
        slot = (g_subbase[g] + g_nsub[g] - 1) % MAXSUB;
        if (s_k[p][slot] + 1 != k || ps_so[p] != 0)
          fail($sformatf("lane %0d: subPDU does not follow the grant's previous one (SDU %0d to %0d, SO %0d)", p, s_k[p][slot], k, ps_so[p]));
      end
    end else if (!ps_in_sub[p]) begin
      fail($sformatf("lane %0d: beat outside a subPDU", p));
      return;
    end

    // Payload
    k = ps_k[p];
    for (int i = 0; i < count; i++) begin
      if (ps_bytes[p] + i >= ps_hdr[p]) begin
        if (k >= 0) begin
          if (ps_so[p] + ps_pay[p] >= sd_len[b][k % MAXS]) begin
            fail($sformatf("lane %0d: payload runs past the end of SDU SN %0d", p, sd_sn[b][k % MAXS]));
            k = -1;
            ps_k[p] = -1;
          end else if (byte_at[i] != payload_byte(sd_gid[b][k % MAXS], ps_so[p] + ps_pay[p])) begin
            fail($sformatf("lane %0d: bearer %0d SN %0d byte %0d is %h, expected %h", p, b, sd_sn[b][k % MAXS],
                           ps_so[p] + ps_pay[p], byte_at[i], payload_byte(sd_gid[b][k % MAXS], ps_so[p] + ps_pay[p])));
            k = -1;
            ps_k[p] = -1;
          end
        end
        ps_pay[p]++;
      end
    end
    ps_bytes[p] += count;

    if (last) begin
      if (ps_lfield[p] != ps_bytes[p] - 3)
        fail($sformatf("lane %0d: L field %0d, RLC PDU has %0d bytes", p, ps_lfield[p], ps_bytes[p] - 3));
      if (ps_k[p] >= 0) begin
        k = ps_k[p] % MAXS;
        if (ps_si[p][0] != (ps_so[p] + ps_pay[p] != sd_len[b][k]))
          fail($sformatf("lane %0d: SI %0d for bytes %0d to %0d of a %0d-byte SDU", p, ps_si[p], ps_so[p],
                         ps_so[p] + ps_pay[p], sd_len[b][k]));
        sd_cov[b][k] += ps_pay[p];
      end
      slot = s_count[p] % MAXSUB;
      s_k[p][slot] = ps_k[p];
      s_so[p][slot] = ps_so[p];
      s_len[p][slot] = ps_pay[p];
      s_count[p]++;
      g_nsub[g]++;
      g_carried[g] += ps_bytes[p];
      pdu_count[p]++;
      ps_in_sub[p] = 1'b0;
      if (eog) begin
        if (g_carried[g] > g_budget[g])
          fail($sformatf("lane %0d: grant carries %0d bytes, B is %0d", p, g_carried[g], g_budget[g]));
        if (pad != g_budget[g] - g_carried[g])
          fail($sformatf("lane %0d: pad %0d, B %0d minus %0d bytes", p, pad, g_budget[g], g_carried[g]));
        finish_grant(p);
      end
    end else if (eog) begin
      fail($sformatf("lane %0d: eog on a beat that is not last", p));
    end
  endfunction

  // EXPECTED BEATS
  bit           vec_mode;
  string        cases_dir;
  logic [63:0]  vec_ops [0:1023];
  logic [171:0] vec_beats [0:4095];
  int           vec_lane_q [4][$];

  function automatic void compare_beat(int p, logic [127:0] data, logic [15:0] be, logic first, logic last,
                                       logic eog, logic [3:0] carrier, logic [15:0] pad);
    logic [171:0] e;
    logic [127:0] mask;
    if (vec_lane_q[p].size() == 0) begin
      fail($sformatf("lane %0d: beat beyond the model's expected beats", p));
      return;
    end
    e = vec_beats[vec_lane_q[p].pop_front()];
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{be[i]}};
    if (e[167] != first || e[166] != last || e[165] != eog || e[163:160] != carrier || e[159:144] != pad
        || e[143:128] != be || (e[127:0] & mask) != (data & mask))
      fail($sformatf("lane %0d: beat differs from the model: got f%0b l%0b e%0b c%h pad %0d be %h data %h, model f%0b l%0b e%0b c%h pad %0d be %h data %h",
                     p, first, last, eog, carrier, pad, be, data & mask, e[167], e[166], e[165], e[163:160],
                     e[159:144], e[143:128], e[127:0]));
  endfunction

  // STIMULUS QUEUES
  int     gq_bearer [4][$];
  int     gq_carrier [4][$];
  int     gq_budget [4][$];
  longint gq_start [4][$];
  int     iq_bearer [$];
  int     iq_len [$];
  int     iq_gid [$];
  int     iq_pair_port [$];
  int     next_gid;
  int     in_beat;
  bit     ingress_on;
  int     ingress_gap_pct;
  int     ready_mode [4];       // 0 always, 1 random, 2 held low
  int     ready_pct;
  longint ingress_beats;
  longint last_ingress;
  longint tlast_pairs;

  // Background traffic
  bit     gen_on;
  int     gen_ports;
  int     gen_lo;
  int     gen_hi;
  int     gen_budget_lo;
  int     gen_budget_hi;
  int     gen_size_mode;        // 0 mix of 64, 576, 1500; 1 64 only; 2 1500 only
  int     gen_sdu_limit;
  bit     gen_ingress;
  bit     gen_resync;           // take the checker's reserved end for a bearer with no open grant

  // Window figures
  bit     measure_on;
  longint win_cycles;
  longint win_beats;
  longint win_ingress;

  // Reset tracking
  int     core_reset_edges;     // edges since the pin fell, while low
  longint core_release_cycle;
  bit     core_check_sweep;
  longint first_accept_after [5];
  longint first_ready_after;
  bit     reset_fault;

  function automatic void push_grant(int p, int b, int carrier, int budget, longint start);
    gq_bearer[p].push_back(b);
    gq_carrier[p].push_back(carrier);
    gq_budget[p].push_back(budget);
    gq_start[p].push_back(start);
  endfunction

  function automatic void push_sdu(int b, int length, int gid, int pair_port);
    iq_bearer.push_back(b);
    iq_len.push_back(length);
    iq_gid.push_back(gid);
    iq_pair_port.push_back(pair_port);
  endfunction

  function automatic int outstanding_sdus(int b);
    int n;
    int low;
    n = 0;
    low = b_nsent[b] - MAXS;
    if (low < 0)
      low = 0;
    for (int k = low; k < b_nsent[b]; k++)
      if (sd_cov[b][k % MAXS] < sd_len[b][k % MAXS] && !sd_flushed[b][k % MAXS])
        n++;
    foreach (iq_bearer[i])
      if (iq_bearer[i] == b)
        n++;
    return n;
  endfunction

  function automatic int pick_size();
    int r;
    if (gen_size_mode == 1)
      return 64;
    if (gen_size_mode == 2)
      return 1500;
    r = $urandom_range(0, 2);
    return (r == 0) ? 64 : (r == 1) ? 576 : 1500;
  endfunction

  function automatic void generate_traffic();
    int b;
    int budget;
    int start;
    for (int p = 0; p < 4; p++) begin
      if (!gen_ports[p] || gq_bearer[p].size() >= 2)
        continue;
      start = $urandom_range(gen_lo, gen_hi);
      for (int t = 0; t <= gen_hi - gen_lo; t++) begin
        b = gen_lo + (start - gen_lo + t) % (gen_hi - gen_lo + 1);
        if (gen_resync && b_end[b] <= b_resv_guess[b] && bq[b].size() == 0)
          b_resv_guess[b] = reserved_low(b);
        if (b_end[b] > b_resv_guess[b]) begin
          budget = $urandom_range(gen_budget_lo, gen_budget_hi);
          push_grant(p, b, $urandom_range(0, 15), budget, 0);
          b_resv_guess[b] += budget - 8;
          if (b_resv_guess[b] > b_end[b])
            b_resv_guess[b] = b_end[b];
          break;
        end
      end
    end
    if (gen_ingress && iq_bearer.size() < 2) begin
      b = $urandom_range(gen_lo, gen_hi);
      if (outstanding_sdus(b) < gen_sdu_limit) begin
        push_sdu(b, pick_size(), next_gid, -1);
        next_gid++;
      end
    end
  endfunction

  // CLOCK DOMAIN PROCESS
  logic [127:0] held_data [4];
  logic [15:0]  held_be [4];
  logic [6:0]   held_flags [4];
  logic [15:0]  held_pad [4];
  bit           held [4];
  bit           pair_armed;
  int           pair_port;

  always @(posedge clk) begin
    bit all_busy;
    bit ingress_held;
    cycle <= cycle + 1;
    if (!rst_n && core_reset_edges < 1000)
      core_reset_edges <= core_reset_edges + 1;
    else if (rst_n)
      core_reset_edges <= 0;

    all_busy = 1'b1;
    for (int p = 0; p < 4; p++)
      if (lane_q[p].size() == 0 && !ps_in_grant[p])
        all_busy = 1'b0;

    // Reset behaviour at the ports
    if (!rst_n && core_reset_edges >= 1 && !reset_fault) begin
      for (int p = 0; p < 4; p++) begin
        if (p_valid[p] !== 1'b0) begin
          fail($sformatf("lane %0d: valid is %b on edge %0d after the core reset pin fell", p, p_valid[p], core_reset_edges + 1));
          reset_fault = 1'b1;
        end
        if (g_valid[p] && g_ready[p] === 1'b1) begin
          fail($sformatf("grant port %0d accepted on edge %0d after the core reset pin fell", p, core_reset_edges + 1));
          reset_fault = 1'b1;
        end
      end
      if (sdu_tvalid && sdu_tready === 1'b1) begin
        fail($sformatf("ingress beat accepted on edge %0d after the core reset pin fell", core_reset_edges + 1));
        reset_fault = 1'b1;
      end
    end
    if (rst_n)
      reset_fault = 1'b0;
    if (rst_n && core_check_sweep && first_ready_after < 0
        && (g_ready[0] === 1'b1 || g_ready[1] === 1'b1 || g_ready[2] === 1'b1 || g_ready[3] === 1'b1))
      first_ready_after = cycle - core_release_cycle;
    if (rst_n && core_check_sweep && cycle - core_release_cycle < 256) begin
      for (int p = 0; p < 4; p++)
        if (g_valid[p] && g_ready[p] === 1'b1)
          fail($sformatf("grant port %0d accepted %0d cycles after core reset, inside the sweep", p, cycle - core_release_cycle));
      if (sdu_tvalid && sdu_tready === 1'b1)
        fail($sformatf("ingress accepted %0d cycles after core reset, inside the sweep", cycle - core_release_cycle));
    end

    if (rst_n) begin
      // Grant acceptance, ahead of ingress so that a tlast in the same cycle is not counted as seen
      for (int p = 0; p < 4; p++) begin
        if (g_valid[p] && g_ready[p] === 1'b1) begin
          int g;
          int b;
          g = g_count % MAXG;
          b = g_data[p][31:24];
          if (g_done[g] == 1'b0 && g_count >= MAXG)
            fail("grant records wrapped over an open grant");
          g_bearer[g] = b;
          g_port[g] = p;
          g_budget[g] = g_data[p][19:4];
          g_carrier[g] = g_data[p][23:20];
          g_lcid[g] = b_lcid[b];
          g_sn18[g] = b_sn18[b];
          g_cycle[g] = cycle;
          g_first_cycle[g] = -1;
          g_nmust[g] = sdus_by(b, cycle - SEEN_AGE);
          g_nmaybe[g] = b_nsent[b];
          g_done[g] = 1'b0;
          g_nsub[g] = 0;
          g_carried[g] = 0;
          lane_q[p].push_back(g);
          if (!b_lost[b])
            bq[b].push_back(g);
          g_count++;
          port_grants[p]++;
          if (core_check_sweep && first_accept_after[p] < 0)
            first_accept_after[p] = cycle - core_release_cycle;
          void'(gq_bearer[p].pop_front());
          void'(gq_carrier[p].pop_front());
          void'(gq_budget[p].pop_front());
          void'(gq_start[p].pop_front());
          if (pair_armed && p == pair_port && sdu_tvalid && sdu_tlast && sdu_tready === 1'b1)
            tlast_pairs++;
        end
      end

      // Ingress acceptance
      if (sdu_tvalid && sdu_tready === 1'b1 && iq_bearer.size() == 0) begin
        fail("ingress beat accepted with no SDU offered");
      end else if (sdu_tvalid && sdu_tready === 1'b1) begin
        ingress_beats++;
        last_ingress = cycle;
        if (measure_on && all_busy)
          win_ingress++;
        if (core_check_sweep && first_accept_after[4] < 0)
          first_accept_after[4] = cycle - core_release_cycle;
        if (sdu_tlast) begin
          record_sdu(iq_bearer[0], iq_len[0], iq_gid[0]);
          void'(iq_bearer.pop_front());
          void'(iq_len.pop_front());
          void'(iq_gid.pop_front());
          void'(iq_pair_port.pop_front());
          in_beat = 0;
        end else begin
          in_beat++;
        end
      end

      // Lane outputs
      for (int p = 0; p < 4; p++) begin
        if (p_valid[p] === 1'b1 && !held[p])
          offer_cycle[p] = cycle;
        if (held[p]) begin
          if (p_valid[p] !== 1'b1 || p_data[p] !== held_data[p] || p_be[p] !== held_be[p]
              || {p_first[p], p_last[p], p_eog[p], p_carrier[p]} !== held_flags[p] || p_pad[p] !== held_pad[p])
            fail($sformatf("lane %0d: outputs changed before the beat was taken", p));
        end
        held[p] = 1'b0;
        if (p_valid[p] === 1'b1 && p_ready[p]) begin
          if (measure_on && all_busy)
            win_beats++;
          if (vec_mode)
            compare_beat(p, p_data[p], p_be[p], p_first[p], p_last[p], p_eog[p], p_carrier[p], p_pad[p]);
          take_beat(p, p_data[p], p_be[p], p_first[p], p_last[p], p_eog[p], p_carrier[p], p_pad[p]);
        end else if (p_valid[p] === 1'b1) begin
          held[p] = 1'b1;
          held_data[p] = p_data[p];
          held_be[p] = p_be[p];
          held_flags[p] = {p_first[p], p_last[p], p_eog[p], p_carrier[p]};
          held_pad[p] = p_pad[p];
        end else if (p_valid[p] !== 1'b0) begin
          fail($sformatf("lane %0d: valid is unknown", p));
        end
      end
      if (measure_on && all_busy)
        win_cycles++;
    end else begin
      for (int p = 0; p < 4; p++)
        held[p] = 1'b0;
    end

    // Next stimulus
    // Inputs change a fifth of a period after the edge, so that flops behind clock buffers in a
    // netlist sample them on the next edge and never on this one.
    ingress_held = sdu_tvalid && !(sdu_tready === 1'b1);
    #(period_ns / 5.0);
    if (gen_on && rst_n)
      generate_traffic();

    if (ingress_on && iq_bearer.size() > 0
                 && (ingress_held || $urandom_range(0, 99) >= ingress_gap_pct)) begin
      int length;
      int beats;
      length = iq_len[0];
      beats = (length + 15) / 16;
      sdu_tvalid = 1'b1;
      sdu_tuser = iq_bearer[0][7:0];
      sdu_tlast = (in_beat == beats - 1);
      for (int i = 0; i < 16; i++) begin
        sdu_tdata[8 * i +: 8] = (in_beat * 16 + i < length) ? payload_byte(iq_gid[0], in_beat * 16 + i)
                                                        : payload_byte(iq_gid[0] ^ 32'h55, in_beat * 16 + i);
      end
      if (in_beat == beats - 1)
        sdu_tkeep = 16'((17'd1 << (length - in_beat * 16)) - 1);
      else
        sdu_tkeep = 16'hFFFF;
      pair_armed = (in_beat == beats - 1) && iq_pair_port[0] >= 0;
      pair_port = iq_pair_port[0];
    end else begin
      sdu_tvalid = 1'b0;
      pair_armed = 1'b0;
    end

    for (int p = 0; p < 4; p++) begin
      bit offer;
      offer = gq_bearer[p].size() > 0 && gq_start[p][0] <= cycle;
      // A grant paired with a tlast waits for the tlast beat to be on the port
      if (offer && gq_start[p][0] < 0)
        offer = pair_armed && pair_port == p;
      if (offer) begin
        g_valid[p] = 1'b1;
        g_data[p] = {gq_bearer[p][0][7:0], gq_carrier[p][0][3:0], gq_budget[p][0][15:0], 4'(gq_bearer[p][0] ^ 5)};
      end else begin
        g_valid[p] = 1'b0;
        g_data[p] = $urandom;
      end
      case (ready_mode[p])
        0: p_ready[p] = 1'b1;
        1: p_ready[p] = ($urandom_range(0, 99) < ready_pct);
        default: p_ready[p] = 1'b0;
      endcase
    end
  end

  // RING
  // Ring inputs change 1 ns after the ring clock edge, well inside their 2.5 ns input budget, so a
  // flop behind a gated or buffered copy of ring_clk never samples the new word on the old edge.
  localparam realtime RING_SKEW = 1.0;
  longint rcycle;
  logic [15:0] rhist [256];
  int pc_hist [4][64];
  int ring_reset_edges;
  int ring_up_edges;
  logic [15:0] rin_hist [256];
  bit rin_data [256];     // the word sits in a command's data slot
  bit ring_owned;         // a task is driving ring_in
  int unsigned idle_state;
  bit ring_debug;
  bit ring_commands;      // bearer commands over the ring; off only to bring up traffic alone

  // Idle words carry a pattern of their own so that forwarding is seen on every bit. A
  // generator of the bench's own keeps $urandom's stream for the stimulus.
  function automatic logic [15:0] idle_word();
    idle_state = idle_state * 32'd1103515245 + 32'd12345;
    return {1'b0, idle_state[30:16]};
  endfunction

  always @(posedge ring_clk) begin
    #(RING_SKEW);
    if (!ring_owned)
      ring_in = idle_word();
  end

  always @(posedge ring_clk) begin
    logic [15:0] word;
    logic [15:0] command;
    logic [15:0] expected;
    bit judged;
    rcycle <= rcycle + 1;
    rhist[rcycle % 256] = ring_out;
    rin_hist[rcycle % 256] = ring_in;
    rin_data[rcycle % 256] = (rcycle > 0) && rin_hist[(rcycle - 1) % 256][15] && !rin_data[(rcycle - 1) % 256];
    for (int p = 0; p < 4; p++)
      pc_hist[p][rcycle % 64] = pdu_count[p];
    if (!ring_rst_n) begin
      if (ring_reset_edges >= 1 && ring_out[15] !== 1'b0)
        fail($sformatf("ring_out %h is not idle during ring reset", ring_out));
      ring_reset_edges <= ring_reset_edges + 1;
      ring_up_edges <= 0;
    end else begin
      ring_reset_edges <= 0;
      if (ring_up_edges < 1000)
        ring_up_edges <= ring_up_edges + 1;
    end

    // Forwarding: every word comes out five cycles later, commands with hops less 5, and the
    // data slot of a read that a node serves is the only word that may change
    if (ring_rst_n && ring_up_edges >= 12) begin
      word = rin_hist[(rcycle - 5) % 256];
      command = rin_hist[(rcycle - 6) % 256];
      judged = 1'b1;
      expected = word;
      if (rin_data[(rcycle - 5) % 256])
        judged = command[14] || command[13:11] > 3'd4;
      else if (word[15])
        expected = {word[15:14], 3'(word[13:11] - 3'd5), word[10:0]};
      if (judged && ring_out !== expected)
        fail($sformatf("ring_out %h, expected %h from ring_in five cycles earlier", ring_out, expected));
    end
  end

  task automatic ring_access(input int hops, input bit write, input int address, input int wdata, output int rdata);
    longint n;
    int command;
    int slot;
    int found;
    command = 16'h8000 | (int'(write) << 14) | ((hops & 7) << 11) | (address & 16'h07FF);
    slot = write ? wdata : 16'hA5A5;
    ring_owned = 1'b1;
    @(posedge ring_clk);
    n = rcycle;
    #(RING_SKEW) ring_in = 16'(command);
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = 16'(slot);
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = idle_word();
    ring_owned = 1'b0;
    repeat (12) @(posedge ring_clk);
    if (ring_debug)
      for (int d = 0; d <= 12; d++)
        $display("ring %0d: in %h out %h", d, d == 0 ? command : d == 1 ? slot : 0, rhist[(n + d) % 256]);
    found = -1;
    for (int d = 2; d <= 12; d++) begin
      if (rhist[(n + d) % 256][15] && rhist[(n + d) % 256][10:0] == address[10:0]) begin
        found = d;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("ring command %h did not come back", command));
      rdata = 0;
      return;
    end
    if (found != 6)
      fail($sformatf("ring command took %0d cycles, expected 5", found - 1));
    if (rhist[(n + found) % 256] != 16'(command & 16'hC7FF | (((hops - 5) & 7) << 11)))
      fail($sformatf("ring command %h came back as %h", command, rhist[(n + found) % 256]));
    // An unknown bit would read as 0 in an int, so it fails here
    if ($isunknown(rhist[(n + found + 1) % 256]))
      fail($sformatf("ring read of address %h returned %h", address, rhist[(n + found + 1) % 256]));
    rdata = rhist[(n + found + 1) % 256];
    if (write && rdata != slot)
      fail($sformatf("ring write data %h came back as %h", slot, rdata));
  endtask

  task automatic ring_read(input int hops, input int address, output int value);
    ring_access(hops, 1'b0, address, 0, value);
  endtask

  task automatic ring_write(input int hops, input int address, input int value);
    int unused;
    ring_access(hops, 1'b1, address, value, unused);
  endtask

  task automatic expect_read(input int hops, input int address, input int value, input string what);
    int got;
    ring_read(hops, address, got);
    if (got != value)
      fail($sformatf("%s: hop %0d address %h reads %h, expected %h", what, hops, address, got, value));
  endtask

  task automatic wait_status(output int status);
    int tries;
    tries = 0;
    ring_read(0, 3, status);
    while (status[0] && tries < 400) begin
      ring_read(0, 3, status);
      tries++;
    end
    if (status[0])
      fail("STATUS stays busy");
  endtask

  task automatic run_command(input int op, input int b, output bit refused);
    int status_earlier;
    int status;
    int tries;
    wait_status(status_earlier);
    ring_write(0, 1, (op << 8) | b);
    tries = 0;
    ring_read(0, 3, status);
    while ((status[0] || status[15:8] == status_earlier[15:8]) && tries < 400) begin
      ring_read(0, 3, status);
      tries++;
    end
    if (status[15:8] == status_earlier[15:8])
      fail($sformatf("command %0d on bearer %0d never completed", op, b));
    else if (status[15:8] != 8'(status_earlier[15:8] + 1))
      fail($sformatf("STATUS count went from %0d to %0d over one command", status_earlier[15:8], status[15:8]));
    refused = status[1];
  endtask

  task automatic configure(input int b, input int lcid, input bit sn18, input bit expect_refused);
    bit refused;
    if (!ring_commands)
      return;
    ring_write(0, 2, (int'(sn18) << 6) | lcid);
    run_command(1, b, refused);
    if (refused != expect_refused)
      fail($sformatf("configure of bearer %0d %s", b, refused ? "refused" : "accepted"));
    if (!refused) begin
      b_lcid[b] = 6'(lcid);
      b_sn18[b] = sn18;
      b_next_sn[b] = 0;
    end
  endtask

  task automatic read_bearer(input int b, output int bearer_reg, output int avail, output int sn);
    bit refused;
    int high;
    run_command(3, b, refused);
    if (refused)
      fail($sformatf("read command on bearer %0d refused", b));
    ring_read(0, 4, bearer_reg);
    ring_read(0, 5, avail);
    ring_read(0, 6, sn);
    ring_read(0, 7, high);
    sn = sn | ((high & 3) << 16);
  endtask

  // SEQUENCING HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit outputs_idle();
    for (int p = 0; p < 4; p++)
      if (lane_q[p].size() > 0 || ps_in_grant[p] || gq_bearer[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_open_work();
    int g;
    for (int p = 0; p < 4; p++) begin
      if (ps_in_grant[p]) begin
        g = ps_g[p];
        $display("  lane %0d: in grant for bearer %0d, B %0d, accepted cycle %0d, %0d subPDUs so far", p, g_bearer[g],
                 g_budget[g], g_cycle[g], g_nsub[g]);
      end
      for (int i = 0; i < lane_q[p].size(); i++) begin
        g = lane_q[p][i];
        $display("  lane %0d: waiting grant for bearer %0d, B %0d, accepted cycle %0d, bearer has %0d SDUs sent, %0d bytes unreserved",
                 p, g_bearer[g], g_budget[g], g_cycle[g], b_nsent[g_bearer[g]], remaining_bytes(g_bearer[g]));
      end
    end
    if (iq_bearer.size() > 0)
      $display("  ingress: SDU for bearer %0d of %0d bytes at beat %0d, bearer has %0d SDUs open", iq_bearer[0], iq_len[0],
               in_beat, outstanding_sdus(iq_bearer[0]));
  endfunction

  task automatic wait_outputs(input bit with_ingress, input int settle);
    longint start;
    start = cycle;
    while (!(outputs_idle() && (!with_ingress || iq_bearer.size() == 0)) && cycle - start < 200000)
      @(posedge clk);
    if (!(outputs_idle() && (!with_ingress || iq_bearer.size() == 0))) begin
      fail($sformatf("traffic did not finish: ingress %0d SDUs left, grants open on lanes %0d %0d %0d %0d",
                     iq_bearer.size(), lane_q[0].size() + ps_in_grant[0], lane_q[1].size() + ps_in_grant[1],
                     lane_q[2].size() + ps_in_grant[2], lane_q[3].size() + ps_in_grant[3]));
      show_open_work();
    end
    wait_cycles(settle);
  endtask

  task automatic wait_quiet(input int settle);
    wait_outputs(1'b1, settle);
  endtask

  function automatic bit lanes_idle(int lanes);
    for (int p = 0; p < 4; p++)
      if (lanes[p] && (lane_q[p].size() > 0 || ps_in_grant[p] || gq_bearer[p].size() > 0))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_lanes(input int lanes, input int limit, input string what);
    longint start;
    start = cycle;
    while (!lanes_idle(lanes) && cycle - start < limit)
      @(posedge clk);
    if (!lanes_idle(lanes)) begin
      fail($sformatf("lanes %b did not finish %s", 4'(lanes), what));
      show_open_work();
    end
  endtask

  function automatic int remaining_bytes(int b);
    if (b_lost[b])
      return 0;
    return b_end[b] - reserved_low(b);
  endfunction

  // Grants every bearer until nothing is queued. Ingress may still be blocked on a full bearer
  // when this starts, so each round waits for the outputs only.
  task automatic drain();
    int rounds;
    bit left;
    gen_on = 1'b0;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 0;
    rounds = 0;
    left = 1'b1;
    while (left && rounds < 60) begin
      wait_outputs(1'b0, 200);
      left = iq_bearer.size() > 0;
      for (int b = 0; b < 256; b++) begin
        if (remaining_bytes(b) > 0) begin
          push_grant(b % 4, b, 0, 4096, 0);
          left = 1'b1;
        end
      end
      rounds++;
    end
    if (left)
      fail("queued bytes were never sent");
  endtask

  task automatic check_all_sent();
    for (int b = 0; b < 256; b++) begin
      int low;
      if (b_lost[b])
        continue;
      if (bq[b].size() != 0)
        fail($sformatf("bearer %0d: %0d grants never matched a reservation", b, bq[b].size()));
      if (remaining_bytes(b) != 0)
        fail($sformatf("bearer %0d: %0d queued bytes not sent", b, remaining_bytes(b)));
      low = b_nsent[b] - MAXS;
      if (low < 0)
        low = 0;
      for (int k = low; k < b_nsent[b]; k++)
        if (!sd_flushed[b][k % MAXS] && sd_cov[b][k % MAXS] != sd_len[b][k % MAXS])
          fail($sformatf("bearer %0d SN %0d: %0d of %0d bytes sent", b, sd_sn[b][k % MAXS], sd_cov[b][k % MAXS], sd_len[b][k % MAXS]));
    end
  endtask

  function automatic void drop_stimulus();
    gen_on = 1'b0;
    iq_bearer.delete();
    iq_len.delete();
    iq_gid.delete();
    iq_pair_port.delete();
    for (int p = 0; p < 4; p++) begin
      gq_bearer[p].delete();
      gq_carrier[p].delete();
      gq_budget[p].delete();
      gq_start[p].delete();
    end
  endfunction

  function automatic void clear_core_state();
    for (int p = 0; p < 4; p++) begin
      lane_q[p].delete();
      ps_in_grant[p] = 1'b0;
      ps_in_sub[p] = 1'b0;
      held[p] = 1'b0;
    end
    clear_bearers();
    in_beat = 0;
  endfunction

  // The bench forgets the array's state two edges after the pin falls, once the ports are in reset.
  task automatic core_reset(input int length, input bit drop);
    @(posedge clk);
    #(period_ns / 5.0) rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (drop)
      drop_stimulus();
    clear_core_state();
    repeat (length - 2) @(posedge clk);
    #(period_ns / 5.0) rst_n = 1'b1;
    @(posedge clk);
    core_release_cycle = cycle;
    core_check_sweep = 1'b1;
    for (int i = 0; i < 5; i++)
      first_accept_after[i] = -1;
    first_ready_after = -1;
  endtask

  task automatic ring_reset(input int length);
    ring_owned = 1'b1;
    @(posedge ring_clk);
    #(RING_SKEW);
    ring_rst_n = 1'b0;
    ring_in = 16'h0000;
    repeat (length) @(posedge ring_clk);
    #(RING_SKEW) ring_rst_n = 1'b1;
    ring_owned = 1'b0;
    @(posedge ring_clk);
  endtask

  task automatic wait_sweep();
    longint start;
    start = cycle;
    while (first_ready_after < 0 && cycle - start < 2000)
      @(posedge clk);
    if (first_ready_after < 0 || first_ready_after > 272)
      fail($sformatf("grant ready rose %0d cycles after core reset, limit 272", first_ready_after));
    wait_cycles(4);
    core_check_sweep = 1'b0;
  endtask

  task automatic send(input int b, input int length);
    push_sdu(b, length, next_gid, -1);
    next_gid++;
  endtask

  task automatic start_generator(input int ports, input int lo, input int hi, input int budget_lo,
                                 input int budget_hi, input int size_mode, input bit with_ingress);
    gen_ports = ports;
    gen_lo = lo;
    gen_hi = hi;
    gen_budget_lo = budget_lo;
    gen_budget_hi = budget_hi;
    gen_size_mode = size_mode;
    gen_ingress = with_ingress;
    for (int b = lo; b <= hi; b++)
      b_resv_guess[b] = reserved_low(b);
    gen_on = 1'b1;
  endtask

  task automatic prefill(input int lo, input int hi, input int bytes, input int size_mode);
    int total;
    int b;
    int length;
    total = 0;
    b = lo;
    gen_size_mode = size_mode;
    // A bearer holds at most seven SDUs, so a prefill of small SDUs stops short of its target
    while (total < bytes && outstanding_sdus(b) < 6) begin
      length = pick_size();
      send(b, length);
      total += length;
      b = (b == hi) ? lo : b + 1;
    end
    wait_quiet(100);
  endtask

  task automatic configure_range(input int lo, input int hi);
    for (int b = lo; b <= hi; b++)
      configure(b, (b * 7 + 3) % 64, b[0], 1'b0);
  endtask

  task automatic print_rate(input string name, input longint beats, input longint cycles);
    if (cycles == 0) begin
      fail($sformatf("window for %s is empty", name));
      $display("FIGURE %s 0", name);
    end else begin
      $display("FIGURE %s %0.3f", name, real'(beats) / real'(cycles));
    end
  endtask

  // Blocks of every SDU that is neither sent in full nor passed by a flush. With every lane idle
  // but the held one, this is the number of payload blocks in use.
  function automatic int blocks_in_use();
    int n;
    int low;
    n = 0;
    for (int b = 0; b < 256; b++) begin
      low = b_nsent[b] - MAXS;
      if (low < 0)
        low = 0;
      for (int k = low; k < b_nsent[b]; k++)
        if (!sd_flushed[b][k % MAXS] && sd_cov[b][k % MAXS] < sd_len[b][k % MAXS])
          n += (sd_len[b][k % MAXS] + 127) / 128;
    end
    return n;
  endfunction

  // Tops the bearers of the range up to the target, at most six SDUs a bearer. A partly sent SDU
  // keeps all its blocks, so the refill also stops short of the 256 blocks, or ingress would
  // wait for grants that come only after it.
  task automatic refill(input int lo, input int hi, input int bytes, input int size_mode);
    int total;
    int blocks;
    int b;
    int idle;
    int length;
    total = 0;
    for (b = lo; b <= hi; b++)
      total += remaining_bytes(b);
    blocks = blocks_in_use();
    foreach (iq_len[i])
      blocks += (iq_len[i] + 127) / 128;
    gen_size_mode = size_mode;
    b = lo;
    idle = 0;
    while (total < bytes && idle <= hi - lo) begin
      length = pick_size();
      if (outstanding_sdus(b) < 6 && blocks + (length + 127) / 128 <= 240) begin
        send(b, length);
        total += length + header_bytes(b_sn18[b]);
        blocks += (length + 127) / 128;
        idle = 0;
      end else begin
        idle++;
      end
      b = (b == hi) ? lo : b + 1;
    end
    wait_quiet(100);
  endtask

  // The slot's grants: each port gets budgets of 64 B to 4 KB, each for a random bearer that
  // still has bytes to grant, until its ranges cover a quarter of the queued bytes
  task automatic burst(input int lo, input int hi, input longint queued);
    longint share [4];
    bit more;
    int budget;
    int taken;
    int start;
    int b;
    bit found;
    for (int i = lo; i <= hi; i++)
      b_resv_guess[i] = reserved_low(i);
    for (int p = 0; p < 4; p++)
      share[p] = queued / 4;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (share[p] <= 0)
          continue;
        budget = $urandom_range(64, 4096);
        if (budget - 8 > share[p])
          budget = (share[p] + 8 < 64) ? 64 : int'(share[p]) + 8;
        start = $urandom_range(lo, hi);
        found = 1'b0;
        for (int t = 0; t <= hi - lo && !found; t++) begin
          b = lo + (start - lo + t) % (hi - lo + 1);
          found = b_end[b] > b_resv_guess[b];
        end
        if (!found) begin
          share[p] = 0;
          continue;
        end
        // A budget above the bearer's queue takes only what is queued
        taken = (budget - 8 < b_end[b] - b_resv_guess[b]) ? budget - 8 : b_end[b] - b_resv_guess[b];
        push_grant(p, b, $urandom_range(0, 15), budget, 0);
        b_resv_guess[b] += taken;
        share[p] -= taken;
        more = 1'b1;
      end
    end
  endtask

  // TESTS
  // Each slot refills the queues, then grants them in one burst on all four ports while ingress
  // writes SDUs for the next slot.
  task automatic test_workload(input int size_mode, input string figure);
    int slots;
    longint queued;
    longint cycles_before;
    longint beats_before;
    longint ingress_before;
    configure_range(0, 7);
    slots = 8;
    void'($value$plusargs("slots=%d", slots));
    gen_sdu_limit = 4;
    ingress_gap_pct = 0;
    for (int s = 0; s < slots; s++) begin
      refill(0, 31, 24 * 1024, size_mode);
      queued = 0;
      for (int b = 0; b < 32; b++)
        queued += remaining_bytes(b);
      cycles_before = win_cycles;
      beats_before = win_beats;
      ingress_before = win_ingress;
      measure_on = 1'b1;
      start_generator(4'h0, 0, 31, 64, 4096, size_mode, 1'b1);
      burst(0, 31, queued);
      wait_lanes(4'hF, 20000, $sformatf("the grants of slot %0d", s));
      measure_on = 1'b0;
      gen_on = 1'b0;
      $display("slot %0d: %0d bytes queued, window %0d cycles, %0d lane beats, %0d ingress beats", s, queued,
               win_cycles - cycles_before, win_beats - beats_before, win_ingress - ingress_before);
      if (s == 0)
        print_rate({"first_burst_", figure}, win_beats - beats_before, 4 * (win_cycles - cycles_before));
    end
    $display("%0d slots: window %0d cycles, %0d lane beats, %0d ingress beats", slots, win_cycles, win_beats, win_ingress);
    print_rate(figure, win_beats, 4 * win_cycles);
    if (size_mode == 0) begin
      print_rate("ingress_beats_per_cycle", win_ingress, win_cycles);
      if (win_ingress == 0)
        fail("no ingress beat was accepted in the window");
    end
    drain();
    check_all_sent();
  endtask

  task automatic test_latency();
    longint worst;
    real stream_worst;
    real resume_worst;
    int g;
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      send(10 + p, 1500);
      wait_quiet(100);
      g = g_count % MAXG;
      push_grant(p, 10 + p, p, 2000, 0);
      wait_quiet(20);
      if (g_first_cycle[g] < 0)
        fail("lone grant gave no output");
      else if (g_first_cycle[g] - g_cycle[g] > worst)
        worst = g_first_cycle[g] - g_cycle[g];
      $display("lone grant on port %0d: %0d cycles", p, g_first_cycle[g] - g_cycle[g]);
    end
    $display("FIGURE grant_latency_cycles %0d", worst);
    if (worst > 15)
      fail($sformatf("lone grant latency %0d cycles, above the 15 that the interface gives", worst));

    // Lone grant across 32 blocks on each lane
    for (int p = 0; p < 4; p++) begin
      longint beats_before;
      real rate;
      send(20 + p, 4000);
      wait_quiet(100);
      g = g_count % MAXG;
      beats_before = lane_beats[p];
      push_grant(p, 20 + p, p, 4096, 0);
      wait_quiet(20);
      rate = real'(lane_beats[p] - beats_before) / real'(lane_last_beat[p] - g_first_cycle[g] + 1);
      $display("lone 4,000-byte grant on port %0d: %0d beats in %0d cycles", p, lane_beats[p] - beats_before,
               lane_last_beat[p] - g_first_cycle[g] + 1);
      if (p == 0 || rate < stream_worst)
        stream_worst = rate;
    end
    $display("FIGURE lone_stream_beats_per_cycle %0.3f", stream_worst);
    if (stream_worst < 0.9)
      fail($sformatf("a lone grant streamed %0.3f beats a cycle, limit 0.9", stream_worst));

    // Back-to-back grants of one SDU that each start in the last beat of a block
    for (int p = 0; p < 4; p++) begin
      longint beats_before;
      int first;
      real rate;
      send(24 + p, 4000);
      wait_quiet(100);
      push_grant(p, 24 + p, p, 125, 0);
      wait_quiet(20);
      first = g_count % MAXG;
      beats_before = lane_beats[p];
      for (int k = 0; k < 28; k++)
        push_grant(p, 24 + p, p, 136, 0);
      wait_quiet(20);
      rate = real'(lane_beats[p] - beats_before) / real'(lane_last_beat[p] - g_first_cycle[first] + 1);
      $display("28 grants starting at beat 7 on port %0d: %0d beats in %0d cycles", p, lane_beats[p] - beats_before,
               lane_last_beat[p] - g_first_cycle[first] + 1);
      if (p == 0 || rate < resume_worst)
        resume_worst = rate;
    end
    $display("FIGURE resume_stream_beats_per_cycle %0.3f", resume_worst);
    if (resume_worst < 0.9)
      fail($sformatf("grants resuming in the last beat of a block streamed %0.3f beats a cycle, limit 0.9", resume_worst));
    drain();
    check_all_sent();
  endtask

  task automatic test_backpressure();
    configure_range(0, 3);
    prefill(0, 15, 16 * 1024, 0);
    ready_pct = 60;
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 1;
    gen_sdu_limit = 4;
    ingress_gap_pct = 20;
    start_generator(4'hF, 0, 15, 9, 3000, 0, 1'b1);
    wait_cycles(12000);
    ready_pct = 15;
    wait_cycles(3000);
    drain();
    check_all_sent();
  endtask

  task automatic test_stall();
    longint beats_before [4];
    longint ingress_before;
    longint start;
    // Bearer 60 is queued and never granted
    send(60, 1500);
    send(60, 1500);
    send(60, 576);
    prefill(0, 15, 12 * 1024, 0);
    for (int b = 40; b < 44; b++)
      send(b, 1500);
    wait_quiet(50);
    ready_mode[1] = 2;
    for (int b = 40; b < 44; b++)
      push_grant(1, b, 1, 4096, 0);
    // The generator's guess of each bearer's reserved end runs ahead where a range is shorter
    // than its budget allows, so it is taken again from the checker once the bearer's grants end.
    gen_sdu_limit = 3;
    gen_resync = 1'b1;
    start_generator(4'b1101, 0, 15, 256, 4096, 0, 1'b1);
    wait_cycles(300);
    start = cycle;
    for (int p = 0; p < 4; p++)
      beats_before[p] = lane_beats[p];
    ingress_before = ingress_beats;
    wait_cycles(10000);
    print_rate("stall_other_lane_beats_per_cycle",
               lane_beats[0] + lane_beats[2] + lane_beats[3] - beats_before[0] - beats_before[2] - beats_before[3],
               3 * (cycle - start));
    print_rate("stall_ingress_beats_per_cycle", ingress_beats - ingress_before, cycle - start);
    if (lane_beats[1] != beats_before[1])
      fail("held lane took beats while its ready was low");
    if (ingress_beats == ingress_before)
      fail("ingress stopped while one lane was held");
    else if (last_ingress < cycle - 3000)
      fail($sformatf("ingress stopped at cycle %0d while one lane was held", last_ingress));
    gen_on = 1'b0;
    gen_resync = 1'b0;
    ready_mode[1] = 0;
    wait_quiet(100);
    for (int b = 0; b < 256; b++)
      if (b != 60 && remaining_bytes(b) > 0)
        push_grant(b % 4, b, 0, 4096, 0);
    wait_quiet(100);
    if (remaining_bytes(60) != 1500 + 1500 + 576 + 3 * 5)
      fail($sformatf("bearer 60 has %0d bytes left while never granted", remaining_bytes(60)));
    drain();
    check_all_sent();
  endtask

  task automatic test_segment();
    int i;
    logic [63:0] op;
    int n_beats;
    vec_mode = 1'b1;
    $readmemh({cases_dir, "/segment_ops.hex"}, vec_ops);
    $readmemh({cases_dir, "/segment_beats.hex"}, vec_beats);
    n_beats = 0;
    while (n_beats < 4096 && vec_beats[n_beats][164] === 1'b1) begin
      vec_lane_q[vec_beats[n_beats][171:168]].push_back(n_beats);
      n_beats++;
    end
    if (n_beats == 0)
      fail({"no expected beats in ", cases_dir, "/segment_beats.hex"});
    i = 0;
    op = vec_ops[0];
    while (i < 1023 && op[63:60] !== 4'hF) begin
      case (op[63:60])
        4'd1: configure(op[7:0], op[13:8], op[14], 1'b0);
        4'd2: push_sdu(op[7:0], op[29:16], op[59:32], -1);
        4'd3: wait_quiet(150);
        4'd4: push_grant(op[41:40], op[7:0], op[11:8], op[31:16], 0);
        4'd5: begin
          int g;
          g = g_count % MAXG;
          push_grant(op[41:40], op[7:0], op[11:8], op[31:16], 0);
          wait_quiet(20);
          $display("FIGURE resume_latency_cycles %0d", g_first_cycle[g] - g_cycle[g]);
          if (g_first_cycle[g] < 0 || g_first_cycle[g] - g_cycle[g] > 20)
            fail($sformatf("resumed lone grant took %0d cycles, limit 20", g_first_cycle[g] - g_cycle[g]));
        end
        default: fail($sformatf("unknown operation %h in the vectors", op));
      endcase
      i++;
      op = vec_ops[i];
    end
    if (op[63:60] !== 4'hF)
      fail("vectors have no end mark");
    wait_quiet(100);
    for (int p = 0; p < 4; p++)
      if (vec_lane_q[p].size() != 0)
        fail($sformatf("lane %0d: %0d expected beats never came", p, vec_lane_q[p].size()));
    $display("%0d beats compared with the model", n_beats);
    vec_mode = 1'b0;
    drain();
    check_all_sent();
  endtask

  task automatic test_order();
    longint earlier;
    // Pairs on one bearer in one cycle, the second finds nothing left
    for (int round = 0; round < 10; round++) begin
      send(20, 64);
      wait_quiet(100);
      push_grant(0, 20, 1, 1000, cycle + 4);
      push_grant(2, 20, 2, 1000, cycle + 4);
      wait_quiet(50);
      if (g_cycle[(g_count - 1) % MAXG] != g_cycle[(g_count - 2) % MAXG])
        $display("pair %0d was accepted over two cycles", round);
    end

    // Both ports then idle while the others stream through the whole buffer
    configure_range(0, 3);
    gen_sdu_limit = 3;
    start_generator(4'b1010, 0, 7, 1000, 4096, 2, 1'b1);
    earlier = ingress_beats;
    while (ingress_beats - earlier < 3000)
      wait_cycles(500);
    drain();

    // The paired ports still work
    send(21, 300);
    wait_quiet(100);
    push_grant(0, 21, 0, 100, 0);
    push_grant(2, 21, 0, 100, 0);
    push_grant(0, 21, 0, 400, 0);
    wait_quiet(50);

    // Zero-length pieces behind a long piece on one lane
    for (int round = 0; round < 10; round++) begin
      send(22, 1500);
      send(22, 1500);
      wait_quiet(100);
      push_grant(3, 22, 3, 4096, 0);
      push_grant(3, 22, 4, 8, 0);
      push_grant(3, 22, 5, 2000, 0);
    end
    wait_quiet(100);

    // Per-bearer order across lanes while lane 0 is held with its job table full
    for (int k = 0; k < 7; k++)
      send(30, 1300);
    for (int k = 0; k < 6; k++)
      send(31, 1000);
    wait_quiet(100);
    ready_mode[0] = 2;
    for (int k = 0; k < 12; k++)
      push_grant(0, 30, 0, 600, 0);
    for (int k = 0; k < 4; k++)
      push_grant(2, 31, 2, 1100, 0);
    wait_cycles(40);
    push_grant(1, 30, 1, 1500, 0);
    push_grant(1, 31, 1, 1500, 0);
    wait_cycles(3000);
    if (lane_q[2].size() != 0 || ps_in_grant[2])
      fail("lane 2 did not finish its grants while lane 0 was held");
    if (lane_q[1].size() == 0 && !ps_in_grant[1])
      fail("lane 1 served a later reservation of bearer 30 ahead of lane 0's");
    ready_mode[0] = 0;
    wait_quiet(100);

    // Grant in the cycle its SDU's tlast is accepted, with lanes streaming
    prefill(0, 7, 8000, 2);
    start_generator(4'b0111, 0, 7, 1000, 4096, 2, 1'b1);
    for (int round = 0; round < 12; round++) begin
      wait_cycles(30);
      push_sdu(33, 64 + 100 * round, next_gid, 3);
      next_gid++;
      push_grant(3, 33, 6, 4096, -1);
      while (gq_bearer[3].size() > 0)
        wait_cycles(10);
    end
    $display("tlast and grant accepted in one cycle %0d times", tlast_pairs);
    if (tlast_pairs == 0)
      fail("no grant was accepted in the cycle of its SDU's tlast");
    drain();
    check_all_sent();
  endtask

  task automatic test_flush();
    int breg;
    int avail;
    int sn;
    bit refused;
    // Refused on a busy bearer, accepted once it is empty
    configure(40, 9, 1'b0, 1'b0);
    send(40, 700);
    wait_quiet(100);
    configure(40, 10, 1'b1, 1'b1);
    push_grant(0, 40, 0, 4096, 0);
    wait_quiet(100);
    configure(40, 10, 1'b1, 1'b0);
    send(40, 200);
    wait_quiet(100);
    push_grant(1, 40, 0, 4096, 0);
    wait_quiet(50);

    // Configure against an empty reservation of the same bearer
    // The grant moves by one cycle a try, so that the command's check falls before, during and
    // after the reservation. A refused command must leave LCID and SN size as they were.
    configure(44, 20, 1'b0, 1'b0);
    begin
      int tries;
      int refusals;
      int lcid;
      bit sn18;
      tries = 240;
      refusals = 0;
      for (int d = 0; d < tries; d++) begin
        lcid = 21 + d % 2;
        sn18 = d[0];
        if (ring_commands)
          ring_write(0, 2, (int'(sn18) << 6) | lcid);
        @(posedge ring_clk);
        fork
          if (ring_commands)
            run_command(1, 44, refused);
          begin
            wait_cycles(d);
            push_grant(0, 44, 0, 100, 0);
          end
        join
        if (!ring_commands)
          continue;
        read_bearer(44, breg, avail, sn);
        if (refused) begin
          refusals++;
          if (breg[6:0] != {b_sn18[44], b_lcid[44]})
            fail($sformatf("refused configure of bearer 44 at offset %0d changed it: BEARER %h, expected %h", d,
                           breg, {b_sn18[44], b_lcid[44]}));
        end else begin
          if (breg[6:0] != {sn18, 6'(lcid)})
            fail($sformatf("configure of bearer 44 at offset %0d not applied: BEARER %h", d, breg));
          b_lcid[44] = 6'(lcid);
          b_sn18[44] = sn18;
          b_next_sn[44] = 0;
        end
      end
      $display("configure against a reservation: %0d of %0d refused", refusals, tries);
      if (ring_commands && (refusals == 0 || refusals == tries))
        fail("the configure offsets never met the reservation, or never missed it");
    end
    wait_quiet(50);

    // Flush with pieces in flight and reservations pending in a held lane
    configure(41, 17, 1'b0, 1'b0);
    for (int k = 0; k < 6; k++)
      send(41, 1500);
    wait_quiet(100);
    ready_mode[2] = 2;
    for (int k = 0; k < 30; k++)
      push_grant(2, 41, 2, 200, 0);
    while (gq_bearer[2].size() > 0)
      wait_cycles(10);
    wait_cycles(100);
    bq[41].push_back(MARK_FLUSH);
    run_command(2, 41, refused);
    if (refused)
      fail("flush refused");
    push_grant(3, 41, 3, 2000, 0);
    push_grant(0, 41, 3, 300, 0);
    wait_cycles(200);
    read_bearer(41, breg, avail, sn);
    if (!breg[10])
      fail("BEARER does not show flush pending while a lane holds its reservations");
    configure(41, 18, 1'b1, 1'b1);
    ready_mode[2] = 0;
    wait_quiet(100);
    read_bearer(41, breg, avail, sn);
    if (breg[10])
      fail("flush still pending after its reservations were served");
    if (!breg[8] || avail != 0)
      fail($sformatf("after flush BEARER %h AVAIL %0d, expected empty with AVAIL 0", breg, avail));
    if (sn != 6)
      fail($sformatf("after flush SN %0d, expected 6", sn));
    bq[41].push_back(MARK_DONE + b_nsent[41]);
    for (int k = 0; k < b_nsent[41]; k++)
      sd_flushed[41][k % MAXS] = 1'b1;
    advance_bearer(41);

    // Reconfigured without a core reset
    configure(41, 18, 1'b1, 1'b0);
    send(41, 900);
    wait_quiet(100);
    read_bearer(41, breg, avail, sn);
    if (breg[6:0] != 7'h52 || breg[8] || avail != 906 || sn != 0)
      fail($sformatf("reconfigured bearer reads BEARER %h AVAIL %0d SN %0d", breg, avail, sn));
    push_grant(1, 41, 1, 500, 0);
    push_grant(2, 41, 1, 4096, 0);
    wait_quiet(50);

    // Payload passed by the flush is freed
    begin
      longint earlier;
      earlier = ingress_beats;
      gen_sdu_limit = 3;
      start_generator(4'hF, 0, 7, 1000, 4096, 2, 1'b1);
      while (ingress_beats - earlier < 3000)
        wait_cycles(500);
    end
    drain();
    check_all_sent();
  endtask

  task automatic test_wrap();
    // Four bearers of 1500-byte SDUs carry 72 KB through the 256 blocks
    configure(50, 1, 1'b1, 1'b0);
    configure(51, 2, 1'b0, 1'b0);
    for (int k = 0; k < 12; k++) begin
      for (int b = 50; b < 54; b++)
        send(b, 1500);
      while (iq_bearer.size() > 0)
        wait_cycles(10);
      wait_cycles(30);
      for (int b = 50; b < 54; b++) begin
        push_grant(b - 50, b, k, 800, 0);
        push_grant(b - 50, b, k, 800, 0);
      end
    end
    drain();
    if (ingress_beats < 4 * 12 * 94)
      fail("not every SDU was written");
    check_all_sent();
  endtask

  // A held lane may hold up to 10 bearers while the others hold none, and its port keeps up to
  // two more grants in its registers.
  localparam int SHARE_ALONE = 10;
  localparam int PORT_KEPT = 2;

  task automatic test_bearers();
    int breg;
    int avail;
    int sn;
    bit refused;
    longint start;
    longint quiet;
    longint ingress_before;
    int grants;
    int held_grants;
    int names;
    bit named [256];
    int apart [18];

    // Held lane at its share
    // Bearer 16's twelve pieces fill held lane 0's job entries, so reservations behind them stay
    // unserved. Port 0 is offered grants of bearers 17 to 31, takes them up to the lane's share
    // and then waits, while lanes 1 to 3 move 64 more bearers through the entries left.
    send(16, 1500);
    send(16, 1500);
    for (int b = 17; b < 32; b++)
      send(b, 200);
    wait_quiet(100);
    ready_mode[0] = 2;
    if (bench_fault != "no_plug")
      for (int k = 0; k < 12; k++)
        push_grant(0, 16, 0, 200, 0);
    for (int b = 17; b < 32; b++)
      push_grant(0, b, 0, 300, 0);
    held_grants = port_grants[0];
    start = cycle;
    quiet = cycle;
    while (gq_bearer[0].size() > 0 && cycle - quiet < 500 && cycle - start < 10000) begin
      @(posedge clk);
      if (port_grants[0] != held_grants) begin
        held_grants = port_grants[0];
        quiet = cycle;
      end
    end
    names = 0;
    for (int b = 0; b < 256; b++)
      named[b] = 1'b0;
    foreach (lane_q[0][i])
      if (g_bearer[lane_q[0][i]] != 16 && !named[g_bearer[lane_q[0][i]]]) begin
        named[g_bearer[lane_q[0][i]]] = 1'b1;
        names++;
      end
    $display("held lane 0 took grants of %0d bearers behind bearer 16, %0d grants wait at port 0", names,
             gq_bearer[0].size());
    // Bearer 16 may still hold a place, so the lane reaches its share with 9 or 10 bearers behind it
    if (names > SHARE_ALONE + PORT_KEPT)
      fail($sformatf("held lane 0 took grants of %0d bearers behind bearer 16, above its share of %0d and the %0d its port keeps",
                     names, SHARE_ALONE, PORT_KEPT));
    if (names < SHARE_ALONE - 1)
      fail($sformatf("port 0 stopped at %0d bearers behind bearer 16, below the share of %0d that lane 0 holds alone",
                     names, SHARE_ALONE));

    grants = g_count;
    held_grants = port_grants[0];
    if (bench_fault == "release_held")
      ready_mode[0] = 0;
    gen_sdu_limit = 2;
    start_generator(4'b1110, 32, 95, 64, 600, 1, 1'b1);
    wait_cycles(4000);
    gen_on = 1'b0;
    wait_lanes(4'b1110, 20000, "while lane 0 held its share");
    $display("%0d grants on lanes 1 to 3 while lane 0 held its share", g_count - grants);
    if (g_count - grants < 50)
      fail($sformatf("only %0d grants on lanes 1 to 3 while lane 0 held its share", g_count - grants));
    if (port_grants[0] != held_grants)
      fail($sformatf("port 0 took %0d grants while lane 0 was held at its share", port_grants[0] - held_grants));
    ready_mode[0] = 0;
    drain();

    // Bearers one bit apart hold SDUs at once
    for (int i = 0; i < 9; i++) begin
      apart[i] = (i == 0) ? 0 : 1 << (i - 1);
      apart[9 + i] = 255 ^ apart[i];
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 3; k++)
        for (int i = 0; i < 18; i++)
          send(apart[i], 100 + 11 * (3 * i + k) + round);
      wait_quiet(100);
      for (int i = 0; i < 18; i++)
        push_grant(i % 4, apart[i], i % 16, 4096, 0);
      wait_quiet(100);
    end

    // Flush of sixteen bearers in two rounds of eight, each with reservations held in lane 2.
    // Lane 2 takes three grants of each bearer, so that after its twelve job entries fill, every
    // bearer of the round has a reservation left unserved, and the eight stay within its share.
    // Lane 3's grants after the flushes wait behind lane 2, which is older on every bearer.
    for (int i = 0; i < 16; i++)
      for (int k = 0; k <= i % 3; k++)
        send(100 + i, 300);
    wait_quiet(100);
    for (int half = 0; half < 16; half += 8) begin
      ready_mode[2] = 2;
      for (int round = 0; round < 3; round++)
        for (int i = half; i < half + 8; i++)
          push_grant(2, 100 + i, 2, 200, 0);
      start = cycle;
      while (gq_bearer[2].size() > 0 && cycle - start < 10000)
        wait_cycles(10);
      if (gq_bearer[2].size() > 0)
        fail($sformatf("port 2 stopped with %0d grants waiting while lane 2 held eight bearers", gq_bearer[2].size()));
      wait_cycles(100);
      for (int i = half; i < half + 8; i++) begin
        bq[100 + i].push_back(MARK_FLUSH);
        run_command(2, 100 + i, refused);
        if (refused)
          fail($sformatf("flush of bearer %0d refused", 100 + i));
        push_grant(3, 100 + i, 3, 500, 0);
      end
      wait_cycles(200);
      // A flush runs at once when the unserved reservations carry no bytes. A bearer of two or
      // three SDUs has bytes left for its third grant, and bearers 4 to 7 of a round for their second.
      for (int i = half; i < half + 8; i++)
        if (i % 3 != 0 || i - half >= 4) begin
          read_bearer(100 + i, breg, avail, sn);
          if (!breg[10])
            fail($sformatf("bearer %0d does not show its flush pending", 100 + i));
        end
      ready_mode[2] = 0;
      wait_quiet(100);
      for (int i = half; i < half + 8; i++) begin
        read_bearer(100 + i, breg, avail, sn);
        if (breg[10] || !breg[8] || avail != 0 || sn != i % 3 + 1)
          fail($sformatf("bearer %0d after its flush reads BEARER %h AVAIL %0d SN %0d", 100 + i, breg, avail, sn));
        bq[100 + i].push_back(MARK_DONE + b_nsent[100 + i]);
        for (int k = 0; k < b_nsent[100 + i]; k++)
          sd_flushed[100 + i][k % MAXS] = 1'b1;
        advance_bearer(100 + i);
      end
    end
    drain();
    wait_cycles(500);

    // Every one of the 256 payload blocks can be filled, and no more
    for (int i = 0; i < 128; i++)
      send(120 + i / 7, 256);
    start = cycle;
    while (iq_bearer.size() > 0 && cycle - start < 20000)
      wait_cycles(10);
    if (iq_bearer.size() > 0)
      fail($sformatf("ingress stopped after %0d of 128 two-block SDUs", 128 - iq_bearer.size()));
    ingress_before = ingress_beats;
    send(140, 100);
    wait_cycles(1000);
    if (ingress_beats != ingress_before)
      fail("ingress took a beat with all 256 blocks in use");
    drain();
    check_all_sent();

    // One entry turning over behind held lanes
    // After a core reset the four held lanes hold fifteen bearers between them, within their
    // shares: lane 0 its plug, bearer 16, and bearers 17 to 24, and lanes 1 to 3 a plug each and
    // one bearer behind it. That leaves one entry of the bearer table for all others. It is
    // evicted once per SDU and the victim search pointer moves by one with it, so twenty new
    // bearers place it at every point of the search order.
    core_reset(4, 1'b1);
    wait_sweep();
    for (int k = 0; k < 7; k++)
      send(16, 1000);
    for (int b = 17; b < 25; b++)
      send(b, 200);
    for (int p = 1; p < 4; p++) begin
      for (int k = 0; k < 3; k++)
        send(23 + 2 * p, 1000);
      send(24 + 2 * p, 200);
    end
    wait_quiet(100);
    for (int p = 0; p < 4; p++)
      ready_mode[p] = 2;
    for (int k = 0; k < 24; k++)
      push_grant(0, 16, 0, 250, 0);
    for (int b = 17; b < 25; b++)
      push_grant(0, b, 0, 300, 0);
    for (int p = 1; p < 4; p++) begin
      for (int k = 0; k < 24; k++)
        push_grant(p, 23 + 2 * p, p, 120, 0);
      push_grant(p, 24 + 2 * p, p, 300, 0);
    end
    start = cycle;
    while ((gq_bearer[0].size() + gq_bearer[1].size() + gq_bearer[2].size() + gq_bearer[3].size()) > 0
           && cycle - start < 10000)
      wait_cycles(10);
    for (int p = 0; p < 4; p++)
      if (gq_bearer[p].size() > 0)
        fail($sformatf("port %0d stopped with %0d grants waiting while the held lanes held fifteen bearers", p,
                       gq_bearer[p].size()));
    wait_cycles(100);
    for (int i = 0; i < 20; i++) begin
      send(40 + i, 100);
      start = cycle;
      while (iq_bearer.size() > 0 && cycle - start < 2000)
        wait_cycles(10);
      if (iq_bearer.size() > 0) begin
        fail($sformatf("the SDU of bearer %0d waited while the held lanes held fifteen bearers", 40 + i));
        break;
      end
      wait_cycles(20);
    end
    for (int p = 1; p < 4; p++)
      ready_mode[p] = 0;
    for (int i = 0; i < 20; i++)
      push_grant(1 + i % 3, 40 + i, 1, 500, 0);
    wait_lanes(4'b1110, 10000, "grants of new bearers while lane 0 held nine bearers");
    ready_mode[0] = 0;
    drain();
    check_all_sent();
  endtask

  // HELD LANE
  // Grants and SDUs for bearers that a held lane does not hold must go on, however many bearers
  // it holds. The limits below are per window of HELD_WINDOW cycles, for each of lanes 1 to 3
  // and for ingress. Ingress feeds about 300 beats a lane a window, and the limits are about an
  // eighth of the rates seen, so that a lane share can make a port wait but not stop it.
  localparam int HELD_WINDOW = 1000;
  localparam int HELD_WINDOWS = 6;
  localparam int HELD_MIN_GRANTS = 4;
  localparam int HELD_MIN_BEATS = 40;
  localparam int HELD_MIN_INGRESS = 100;
  localparam int PLUG = 90;              // fills the held lane's job entries and staging
  localparam int INGRESS_KEPT = 2;       // beats taken before sdu_tready falls

  task automatic wait_port(input int p, input int limit);
    longint start;
    start = cycle;
    while (gq_bearer[p].size() > 0 && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic wait_ingress(input int limit);
    longint start;
    start = cycle;
    while (iq_bearer.size() > 0 && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic wait_lanes_quiet(input int limit);
    longint start;
    start = cycle;
    while (!outputs_idle() && cycle - start < limit)
      @(posedge clk);
  endtask

  // A held-back port keeps its last accepted grants unreserved, and a flush does not wait for them.
  // Such a grant is reserved after the flush mark and takes nothing, so its bearer is not flushed.
  function automatic bit lane_reserved(int p, int b);
    int kept;
    bit found;
    kept = (gq_bearer[p].size() > 0) ? PORT_KEPT : 0;
    found = 1'b0;
    foreach (lane_q[p][i])
      if (g_bearer[lane_q[p][i]] == b) begin
        if (i >= lane_q[p].size() - kept)
          return 1'b0;
        found = 1'b1;
      end
    return found;
  endfunction

  task automatic flush_bearer(input int b);
    bit refused;
    bq[b].push_back(MARK_FLUSH);
    run_command(2, b, refused);
    if (refused)
      fail($sformatf("flush of bearer %0d refused", b));
  endtask

  // Reads a flushed bearer back and closes its flush in the checker
  task automatic check_flushed(input int b);
    int breg;
    int avail;
    int sn;
    read_bearer(b, breg, avail, sn);
    if (breg[10] || !breg[8] || avail != 0 || sn != b_nsent[b] % (b_sn18[b] ? (1 << 18) : (1 << 12)))
      fail($sformatf("bearer %0d after its flush reads BEARER %h AVAIL %0d SN %0d, %0d SDUs sent", b, breg, avail,
                     sn, b_nsent[b]));
    bq[b].push_back(MARK_DONE + b_nsent[b]);
    for (int k = 0; k < b_nsent[b]; k++)
      sd_flushed[b][k % MAXS] = 1'b1;
    advance_bearer(b);
  endtask

  task automatic test_held();
    int count;
    int flushes;
    int arriving;
    int flushed [$];
    int names;
    bit named [256];
    int shared;
    int full;
    int g_shared;
    int sent_before;
    int used;
    int fill;
    longint start;
    longint released;
    longint held_cycles;
    longint held_ingress;
    longint grants_before [4];
    longint beats_before [4];
    longint ingress_before;
    bit isolated;
    string misses;

    // Lane 0 takes the plug's pieces, then reservations of bearers 100 on, so that every bearer
    // behind the plug stays unserved while the lane is held.
    count = 40;
    flushes = 4;
    void'($value$plusargs("held_bearers=%d", count));
    void'($value$plusargs("held_flushes=%d", flushes));
    shared = 100;
    full = 101;
    for (int k = 0; k < 7; k++)
      send(PLUG, 1000);
    for (int i = 0; i < count; i++)
      send(100 + i, 100);
    prefill(0, 31, 8 * 1024, 0);
    ready_mode[0] = 2;
    for (int k = 0; k < 24; k++)
      push_grant(0, PLUG, 0, 250, 0);
    wait_port(0, 3000);

    // Grants taken while their bearer's SDU is still on the ingress port
    arriving = 0;
    for (int j = 0; j < 4; j++) begin
      send(140 + j, 600);
      start = cycle;
      while (!(iq_bearer.size() > 0 && iq_bearer[0] == 140 + j && in_beat >= 2) && cycle - start < 3000)
        @(posedge clk);
      sent_before = b_nsent[140 + j];
      push_grant(0, 140 + j, 0, 300, 0);
      wait_port(0, 300);
      if (gq_bearer[0].size() == 0 && b_nsent[140 + j] == sent_before)
        arriving++;
      wait_ingress(3000);
    end

    // Reservations of many bearers, a second one for the first 24
    for (int i = 0; i < count; i++)
      push_grant(0, 100 + i, 0, 60, 0);
    for (int i = 0; i < count && i < 24; i++)
      push_grant(0, 100 + i, 0, 60, 0);
    wait_port(0, 4000);
    wait_cycles(100);
    names = 0;
    for (int b = 0; b < 256; b++)
      named[b] = 1'b0;
    foreach (lane_q[0][i])
      if (g_bearer[lane_q[0][i]] != PLUG && !named[g_bearer[lane_q[0][i]]]) begin
        named[g_bearer[lane_q[0][i]]] = 1'b1;
        names++;
      end
    $display("lane 0 held: %0d grants taken, %0d behind the plug naming %0d bearers, %0d taken while their SDU arrived, %0d waiting at port 0",
             lane_q[0].size(), lane_q[0].size() - 24, names, arriving, gq_bearer[0].size());

    // Flushes that wait for lane 0
    for (int b = 102; b < 102 + flushes && b < 100 + count; b++)
      if (lane_reserved(0, b)) begin
        flush_bearer(b);
        flushed.push_back(b);
      end
    $display("%0d bearers held by lane 0 flushed", flushed.size());

    // Other ports and ingress
    gen_sdu_limit = 3;
    gen_resync = 1'b1;
    if (bench_fault == "stop_ports")
      start_generator(4'b0000, 0, 47, 64, 600, 0, 1'b0);
    else
      start_generator(4'b1110, 0, 47, 64, 600, 0, 1'b1);
    wait_cycles(500);
    isolated = 1'b1;
    held_cycles = 0;
    held_ingress = 0;
    for (int w = 0; w < HELD_WINDOWS; w++) begin
      for (int p = 1; p < 4; p++) begin
        grants_before[p] = port_grants[p];
        beats_before[p] = lane_beats[p];
      end
      ingress_before = ingress_beats;
      wait_cycles(HELD_WINDOW);
      held_cycles += HELD_WINDOW;
      held_ingress += ingress_beats - ingress_before;
      $display("window %0d: grants %0d %0d %0d, beats %0d %0d %0d on lanes 1 to 3, %0d ingress beats", w,
               port_grants[1] - grants_before[1], port_grants[2] - grants_before[2], port_grants[3] - grants_before[3],
               lane_beats[1] - beats_before[1], lane_beats[2] - beats_before[2], lane_beats[3] - beats_before[3],
               ingress_beats - ingress_before);
      // One failure a window at most, so that the run still reaches the release
      misses = "";
      for (int p = 1; p < 4; p++)
        if (port_grants[p] - grants_before[p] < HELD_MIN_GRANTS || lane_beats[p] - beats_before[p] < HELD_MIN_BEATS)
          misses = {misses, $sformatf(" lane %0d", p)};
      if (ingress_beats - ingress_before < HELD_MIN_INGRESS)
        misses = {misses, " ingress"};
      if (misses != "") begin
        fail($sformatf("below the limits of %0d grants and %0d beats a lane and %0d ingress beats in window %0d while lane 0 was held:%s",
                       HELD_MIN_GRANTS, HELD_MIN_BEATS, HELD_MIN_INGRESS, w, misses));
        isolated = 1'b0;
      end
    end
    print_rate("held_ingress_beats_per_cycle", held_ingress, held_cycles);
    gen_on = 1'b0;
    gen_resync = 1'b0;
    if (lane_beats[0] != 0)
      fail("held lane 0 gave beats while its ready was low");

    // The outcomes that stay with a held lane need the other lanes running
    if (isolated) begin
      wait_lanes(4'b1110, 20000, "while lane 0 was held");
      wait_cycles(200);

      // A later reservation of a bearer that lane 0 holds waits on lane 1
      if (bench_fault == "shared_other")
        shared = 5;
      push_grant(1, shared, 1, 200, 0);
      wait_port(1, 1000);
      g_shared = (lane_q[1].size() > 0) ? lane_q[1][lane_q[1].size() - 1] : 0;
      if (gq_bearer[1].size() > 0 || lane_q[1].size() == 0 || g_bearer[g_shared] != shared)
        fail($sformatf("port 1 did not take the grant for bearer %0d", shared));
      wait_cycles(2000);
      if (g_first_cycle[g_shared] >= 0)
        fail($sformatf("lane 1 served a later reservation of bearer %0d while lane 0 held an earlier one", shared));

      // No free block: every block goes to SDUs of bearers 160 on, and one more SDU waits
      used = blocks_in_use();
      fill = (256 - used) / 2;
      if (bench_fault == "spare_block")
        fill--;
      for (int i = 0; i < fill; i++)
        send(160 + i / 6, 256);
      if ((256 - used) % 2 == 1)
        send(160 + fill / 6 + 1, 100);
      wait_ingress(20000);
      if (iq_bearer.size() > 0)
        fail($sformatf("ingress waited with %0d of 256 blocks in use", blocks_in_use()));
      $display("%0d blocks in use before the fill, %0d after it", used, blocks_in_use());
      ingress_before = ingress_beats;
      send(250, 100);
      wait_cycles(2000);
      if (ingress_beats != ingress_before)
        fail("ingress took a beat with all 256 blocks in use");
      for (int b = 160; b <= 160 + fill / 6 + 1; b++)
        if (remaining_bytes(b) > 0)
          push_grant(2 + b % 2, b, 2, 4096, 0);
      wait_ingress(5000);
      if (iq_bearer.size() > 0)
        fail("ingress did not go on once lanes 2 and 3 freed blocks");

      // Seven SDUs on a bearer that lane 0 holds, then an eighth stops every bearer
      for (int k = 0; k < ((bench_fault == "six_sdus") ? 5 : 6); k++)
        send(full, 64);
      wait_ingress(3000);
      if (iq_bearer.size() > 0)
        fail($sformatf("ingress waited before bearer %0d held seven SDUs", full));
      wait_cycles(SEEN_AGE);
      ingress_before = ingress_beats;
      send(full, 64);
      send(251, 64);
      wait_cycles(2000);
      // sdu_tready comes from a flop, so up to two beats of the eighth SDU may wait inside
      $display("ingress took %0d beats of the eighth SDU of bearer %0d", ingress_beats - ingress_before, full);
      if (ingress_beats - ingress_before > INGRESS_KEPT)
        fail($sformatf("ingress took %0d beats of an SDU whose bearer %0d held seven SDUs, above the %0d that may wait inside",
                       ingress_beats - ingress_before, full, INGRESS_KEPT));
      if (iq_bearer.size() < 2 || ingress_beats - ingress_before > 4)
        fail($sformatf("ingress went on past the eighth SDU of bearer %0d", full));
    end else begin
      $display("outcome checks skipped: the other ports stopped while lane 0 was held");
    end

    // Release
    released = cycle;
    ready_mode[0] = 0;
    wait_lanes_quiet(40000);
    if (isolated && (g_first_cycle[g_shared] < released))
      fail($sformatf("lane 1's grant for bearer %0d was not served after lane 0's release", shared));
    foreach (flushed[i])
      check_flushed(flushed[i]);
    drain();
    check_all_sent();
  endtask

  // About a dozen flushes wait for reservations in held lane 0. Lane 1 holds a reservation of
  // bearer 92 behind its own plug, and a seventeenth bearer parks bearer 92, since every other
  // entry is pinned by a flush or stands at lane 0's head. Lane 1's release then brings bearer
  // 92's reservation to its head, and the segmenter needs an entry for it.
  task automatic test_flush_held();
    int count;
    int waiting [$];
    int parked;
    int breg;
    int avail;
    int sn;
    longint start;

    count = 13;
    void'($value$plusargs("flush_count=%d", count));
    parked = 92;
    for (int k = 0; k < 7; k++) begin
      send(PLUG, 1000);
      send(PLUG + 1, 1000);
    end
    send(parked, 300);
    for (int i = 0; i < count; i++)
      send(100 + i, 200);
    wait_quiet(100);
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    for (int k = 0; k < 24; k++)
      push_grant(1, PLUG + 1, 1, 250, 0);
    push_grant(1, parked, 1, 400, 0);
    wait_port(1, 3000);
    for (int k = 0; k < 24; k++)
      push_grant(0, PLUG, 0, 250, 0);
    push_grant(0, PLUG + 1, 0, 200, 0);
    for (int i = 0; i < count; i++)
      push_grant(0, 100 + i, 0, 100, 0);
    wait_port(0, 4000);
    wait_cycles(100);

    // Flushes behind lane 0
    if (lane_reserved(0, PLUG + 1)) begin
      flush_bearer(PLUG + 1);
      waiting.push_back(PLUG + 1);
    end
    for (int i = 0; i < count; i++)
      if (lane_reserved(0, 100 + i)) begin
        flush_bearer(100 + i);
        waiting.push_back(100 + i);
      end
    send(93, 100);
    wait_ingress(3000);
    push_grant(0, 93, 0, 100, 0);
    wait_port(0, 1000);
    wait_cycles(100);
    if (lane_reserved(0, 93)) begin
      flush_bearer(93);
      waiting.push_back(93);
    end
    wait_cycles(200);
    foreach (waiting[i])
      if (i % 4 == 0) begin
        read_bearer(waiting[i], breg, avail, sn);
        if (!breg[10])
          fail($sformatf("bearer %0d does not show its flush pending", waiting[i]));
      end
    read_bearer(parked, breg, avail, sn);
    $display("%0d flushes wait behind lane 0, %0d grants wait at port 0, bearer %0d reads BEARER %h",
             waiting.size(), gq_bearer[0].size(), parked, breg);

    // Lane 1 must reach and serve its head while lane 0 stays held
    if (bench_fault != "hold_lane1")
      ready_mode[1] = 0;
    start = cycle;
    while (!lanes_idle(4'b0010) && cycle - start < 6000)
      @(posedge clk);
    if (!lanes_idle(4'b0010)) begin
      fail($sformatf("lane 1 did not serve its reservation of bearer %0d while lane 0 was held", parked));
      show_open_work();
    end else begin
      $display("lane 1 finished %0d cycles after its release", cycle - start);
    end

    // Every flush ends once lane 0 moves
    if (bench_fault != "hold_lane0")
      ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_lanes(4'b1101, 40000, "after lane 0's release");
    foreach (waiting[i])
      check_flushed(waiting[i]);
    ready_mode[0] = 0;
    drain();
    check_all_sent();
  endtask

  // Drives a command and its data word and returns at once, so that a reset can be placed
  // anywhere in the command's life.
  task automatic ring_post(input int hops, input bit write, input int address, input int wdata);
    ring_owned = 1'b1;
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = 16'(16'h8000 | (int'(write) << 14) | ((hops & 7) << 11) | (address & 16'h07FF));
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = 16'(wdata);
    @(posedge ring_clk);
    #(RING_SKEW) ring_in = idle_word();
    ring_owned = 1'b0;
  endtask

  task automatic test_ring();
    int value;
    int breg;
    int avail;
    int sn;
    longint n;
    expect_read(0, 0, 16'h524C, "spine ID");
    for (int h = 1; h <= 4; h++)
      expect_read(h, 0, 16'h4C4E, "lane ID");
    for (int h = 5; h <= 7; h++)
      expect_read(h, 0, 16'hA5A5, "no node at this hop");
    for (int h = 1; h <= 4; h++)
      ring_write(h, 1, 16'h1000 * h + 16'h0F0 + h);
    for (int h = 1; h <= 4; h++)
      expect_read(h, 1, 16'h1000 * h + 16'h0F0 + h, "SCRATCH");
    expect_read(0, 16'h010, 0, "unknown spine address");
    expect_read(0, 16'h7FF, 0, "unknown spine address");
    expect_read(2, 16'h003, 0, "unknown lane address");
    ring_write(2, 16'h005, 16'h1234);
    expect_read(2, 16'h005, 0, "written unknown lane address");
    expect_read(2, 1, 16'h20F2, "SCRATCH after a write elsewhere");
    ring_write(0, 2, 16'h0055);
    expect_read(0, 2, 16'h0055, "CONFIG");

    // Bearer state through a read command
    configure(70, 12, 1'b0, 1'b0);
    expect_read(0, 1, (1 << 8) | 70, "COMMAND");
    send(70, 100);
    send(70, 200);
    wait_quiet(100);
    read_bearer(70, breg, avail, sn);
    if (breg[5:0] != 12 || breg[6] || breg[8] || avail != 310 || sn != 0)
      fail($sformatf("bearer 70 reads BEARER %h AVAIL %0d SN %0d", breg, avail, sn));
    push_grant(1, 70, 0, 120, 0);
    wait_quiet(100);
    read_bearer(70, breg, avail, sn);
    if (avail != 310 - 112 || sn != 1)
      fail($sformatf("bearer 70 after a grant reads AVAIL %0d SN %0d", avail, sn));
    push_grant(2, 70, 0, 4096, 0);
    wait_quiet(100);
    read_bearer(70, breg, avail, sn);
    if (!breg[8] || avail != 0 || sn != 2)
      fail($sformatf("emptied bearer 70 reads BEARER %h AVAIL %0d SN %0d", breg, avail, sn));

    // PDU_COUNT against the lanes' outputs
    prefill(0, 7, 6000, 0);
    start_generator(4'hF, 0, 7, 64, 1000, 0, 1'b0);
    wait_cycles(1500);
    for (int h = 1; h <= 4; h++) begin
      int low;
      int high;
      n = rcycle;
      ring_read(h, 2, value);
      low = pc_hist[h - 1][(n - 17) % 64] & 16'hFFFF;
      high = pc_hist[h - 1][(n + 8) % 64] & 16'hFFFF;
      if (value < low || value > high)
        fail($sformatf("lane %0d PDU_COUNT %0d, outputs counted %0d to %0d", h - 1, value, low, high));
    end
    drain();

    // Ring reset clears SCRATCH and leaves the core running
    ring_reset(4);
    for (int h = 1; h <= 4; h++)
      expect_read(h, 1, 0, "SCRATCH after ring reset");
    for (int h = 0; h <= 7; h++) begin
      ring_read(h, 16'h7F0, value);
      if (h >= 5 && value != 16'hA5A5)
        fail($sformatf("read slot changed to %h with no node at hop %0d", value, h));
      if (h < 5 && value != 0)
        fail($sformatf("unknown address reads %h at hop %0d", value, h));
    end
    check_all_sent();
  endtask

  task automatic test_resets();
    int breg;
    int avail;
    int sn;
    int duration;
    int step;
    longint start;
    bit refused;
    int status;

    // Traffic to reset in
    configure_range(0, 7);
    prefill(0, 7, 8000, 0);
    gen_sdu_limit = 3;
    start_generator(4'hF, 0, 7, 64, 2000, 0, 1'b1);
    wait_cycles(1500);

    // Core reset alone, with requests offered from the first cycle after it
    core_reset(4, 1'b1);
    send(5, 300);
    for (int p = 0; p < 4; p++)
      push_grant(p, 5, p, 200 + p, 0);
    ring_write(0, 1, (3 << 8) | 5);
    wait_sweep();
    wait_quiet(100);
    for (int i = 0; i < 5; i++)
      if (first_accept_after[i] >= 0 && first_accept_after[i] < 256)
        fail($sformatf("request %0d accepted %0d cycles after core reset", i, first_accept_after[i]));
    wait_status(status);
    push_grant(0, 5, 0, 4096, 0);
    wait_quiet(100);
    read_bearer(5, breg, avail, sn);
    if (breg[6:0] != 0)
      fail($sformatf("bearer 5 keeps configuration %h over a core reset", breg));

    // Ring reset alone with traffic running, one command in flight
    start_generator(4'hF, 0, 7, 64, 2000, 0, 1'b1);
    wait_cycles(500);
    ring_write(1, 1, 16'hBEEF);
    ring_post(0, 1'b1, 1, (3 << 8) | 6);
    ring_reset(4);
    expect_read(1, 1, 0, "SCRATCH after ring reset");
    expect_read(0, 0, 16'h524C, "spine ID after ring reset");
    run_command(3, 6, refused);
    wait_cycles(500);
    drain();
    check_all_sent();

    // Both together, each at its minimum length
    start_generator(4'hF, 0, 7, 64, 2000, 0, 1'b1);
    wait_cycles(800);
    fork
      core_reset(20, 1'b1);
      ring_reset(4);
    join
    send(6, 200);
    push_grant(1, 6, 0, 500, 0);
    ring_write(2, 1, 16'h0042);
    expect_read(2, 1, 16'h0042, "SCRATCH after both resets");
    wait_sweep();
    wait_quiet(100);
    drain();
    check_all_sent();

    // Core reset at each clk cycle of one configure command
    ring_write(0, 2, 17);
    wait_status(status);
    start = cycle;
    ring_post(0, 1'b1, 1, (1 << 8) | 200);
    wait_status(status);
    duration = int'(cycle - start);
    step = 1;
    void'($value$plusargs("reset_step=%d", step));
    $display("configure command done within %0d cycles, reset placed every %0d", duration, step);
    for (int offset = 0; offset < duration; offset += step) begin
      ring_write(0, 2, (offset % 2 == 0) ? 17 : 18);
      ring_post(0, 1'b1, 1, (1 << 8) | 200);
      wait_cycles(offset);
      core_reset(4, 1'b1);
      wait_sweep();
      repeat (16) @(posedge ring_clk);
      wait_status(status);
      if (offset % (4 * step) == 0) begin
        read_bearer(200, breg, avail, sn);
        if (breg[5:0] != 0 && breg[5:0] != ((offset % 2 == 0) ? 17 : 18))
          fail($sformatf("reset %0d cycles into a configure leaves LCID %0d", offset, breg[5:0]));
        if (!breg[8] || avail != 0)
          fail($sformatf("reset %0d cycles into a configure leaves BEARER %h AVAIL %0d", offset, breg, avail));
        b_lcid[200] = breg[5:0];
        b_sn18[200] = breg[6];
        send(200, 100);
        wait_quiet(50);
        push_grant(offset % 4, 200, 0, 300, 0);
        wait_quiet(20);
      end
    end
    drain();
    check_all_sent();
  endtask

  // RUNS IN THEIR OWN FILES
  `include "rlc_array_tb_streams.svh"
  `include "rlc_array_tb_share.svh"
  `include "rlc_array_tb_survivors.svh"
  `include "rlc_array_tb_miss.svh"
  `include "rlc_array_tb_races.svh"

  task automatic run_test(input string name);
    bit known;
    case (name)
      "workload": test_workload(0, "lane_beats_per_cycle");
      "small": test_workload(1, "small_lane_beats_per_cycle");
      "latency": test_latency();
      "backpressure": test_backpressure();
      "stall": test_stall();
      "segment": test_segment();
      "order": test_order();
      "flush": test_flush();
      "wrap": test_wrap();
      "bearers": test_bearers();
      "held": test_held();
      "flush_held": test_flush_held();
      "ring": test_ring();
      "resets": test_resets();
      default: begin
        known = 1'b0;
        run_streams_test(name, known);
        if (!known)
          run_share_test(name, known);
        if (!known)
          run_survivors_test(name, known);
        if (!known)
          run_miss_test(name, known);
        if (!known)
          run_races_test(name, known);
        if (!known)
          fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // MAIN
  initial begin
    int seed;
    string tests;
    errors = 0;
    cycle = 0;
    rcycle = 0;
    g_count = 0;
    for (int p = 0; p < 4; p++)
      s_count[p] = 0;
    next_gid = 1 << 20;
    in_beat = 0;
    ingress_on = 1'b1;
    ingress_gap_pct = 0;
    ready_pct = 100;
    gen_on = 1'b0;
    gen_sdu_limit = 3;
    gen_resync = 1'b0;
    measure_on = 1'b0;
    win_cycles = 0;
    win_beats = 0;
    win_ingress = 0;
    ingress_beats = 0;
    last_ingress = 0;
    tlast_pairs = 0;
    vec_mode = 1'b0;
    pair_armed = 1'b0;
    pair_port = -1;
    core_reset_edges = 0;
    core_release_cycle = 0;
    core_check_sweep = 1'b0;
    ring_reset_edges = 0;
    ring_up_edges = 0;
    ring_owned = 1'b0;
    for (int i = 0; i < 256; i++)
      rin_data[i] = 1'b0;
    reset_fault = 1'b0;
    for (int i = 0; i < MAXG; i++)
      g_done[i] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = 0;
      pdu_count[p] = 0;
      lane_beats[p] = 0;
      lane_last_beat[p] = 0;
      port_grants[p] = 0;
      offer_cycle[p] = 0;
      g_valid[p] = 1'b0;
      g_data[p] = 32'd0;
      p_ready[p] = 1'b1;
      for (int i = 0; i < 64; i++)
        pc_hist[p][i] = 0;
    end
    for (int i = 0; i < 5; i++)
      first_accept_after[i] = -1;
    first_ready_after = -1;
    for (int i = 0; i < 256; i++)
      rhist[i] = 16'h0000;
    for (int i = 0; i < 256; i++)
      rin_hist[i] = 16'h0000;
    clear_core_state();
    sdu_tvalid = 1'b0;
    sdu_tdata = '0;
    sdu_tkeep = '0;
    sdu_tlast = 1'b0;
    sdu_tuser = '0;
    ring_in = 16'h0000;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle_state = 32'h2545F491 + seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("bench_fault=%s", bench_fault))
      bench_fault = "";
    watchdog_cycles = 1500000;
    ring_debug = $test$plusargs("ring_debug");
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    ring_commands = !$test$plusargs("no_ring_commands");
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets from power-up. The pins fall just after time 0, because a pin that starts low
    // gives the synchronizers no edge to assert on until the first clock edge.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #24.9;
    @(posedge ring_clk);
    #(RING_SKEW) ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 5.0) rst_n = 1'b1;
    @(posedge clk);
    core_release_cycle = cycle;
    core_check_sweep = 1'b1;
    wait_sweep();
    repeat (4) @(posedge ring_clk);

    // Several runs may share one entry, joined by '+'
    tests = test_name;
    while (tests.len() > 0) begin
      string name;
      int cut;
      cut = 0;
      while (cut < tests.len() && tests[cut] != "+")
        cut++;
      name = tests.substr(0, cut - 1);
      tests = (cut < tests.len()) ? tests.substr(cut + 1, tests.len() - 1) : "";
      run_test(name);
    end

    $display("test %s ended at cycle %0d with %0d failures", test_name, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    int trace;
    trace = 0;
    void'($value$plusargs("trace=%d", trace));
    #1;
    forever begin
      @(posedge clk);
      if (trace > 0 && cycle % trace == 0)
        $display("cycle %0d: beats %0d %0d %0d %0d, open %0d %0d %0d %0d, offered %0d %0d %0d %0d, ready %b%b%b%b, ingress %0d beats, %0d SDUs waiting, tready %b",
                 cycle, lane_beats[0], lane_beats[1], lane_beats[2], lane_beats[3],
                 lane_q[0].size() + ps_in_grant[0], lane_q[1].size() + ps_in_grant[1],
                 lane_q[2].size() + ps_in_grant[2], lane_q[3].size() + ps_in_grant[3],
                 gq_bearer[0].size(), gq_bearer[1].size(), gq_bearer[2].size(), gq_bearer[3].size(),
                 g_ready[0], g_ready[1], g_ready[2], g_ready[3], ingress_beats, iq_bearer.size(), sdu_tready);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
