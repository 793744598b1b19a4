  // PADDING ORDER
  // The pointer stands at port 1, so port 0's small grant is reserved a cycle after the pair and
  // takes only the header bytes of the SDU whose credit landed with the pair. Lane 1 is held so
  // that this empty grant finishes while port 1's grant is still open.
  task automatic test_padding_order();
    int reached;
    int rounds;
    rounds = 0;
    reached = 0;
    for (int shift = -6; shift <= 2; shift++) begin
      int b;
      int base;
      int late;
      int follow;
      int slot;
      int sdu_index;
      longint start;
      b = 60 + shift + 6;
      configure(b, b % 64, 1'b0, 1'b0);

      // One 64-byte SDU queued, so avail holds its 69 virtual bytes
      send(b, 64);
      wait_quiet(100);

      // A lone grant on port 0 moves the pointer to port 1
      push_grant(0, b, 0, 8, 0);
      wait_quiet(20);

      // Grants pushed relative to the tlast of a 1,500-byte SDU
      ready_mode[1] = 2;
      sdu_index = b_nsent[b];
      send(b, 1500);
      start = cycle;
      if (shift <= 0) begin
        do begin
          @(posedge clk);
          #(period_ns / 2.0);
        end while (!(sdu_tvalid && sdu_tuser == 8'(b) && in_beat == 93 + shift) && cycle - start < 1000);
      end else begin
        do begin
          @(posedge clk);
          #(period_ns / 2.0);
        end while (b_nsent[b] == sdu_index && cycle - start < 1000);
        repeat (shift - 1) begin
          @(posedge clk);
          #(period_ns / 2.0);
        end
      end
      base = g_count;
      push_grant(0, b, 0, 13, 0);
      push_grant(1, b, 1, 904, 0);
      push_grant(2, b, 2, 2758, 0);

      // Port 0's empty output ahead of lane 1
      start = cycle;
      while (g_count < base + 3 && cycle - start < 1000)
        @(posedge clk);
      late = base % MAXG;
      while (g_count >= base + 3 && !g_done[late] && cycle - start < 2000)
        @(posedge clk);
      if (g_count < base + 3 || g_port[late] != 0 || g_cycle[late] != g_cycle[(base + 2) % MAXG])
        fail($sformatf("padding order, shift %0d: the three grants were not accepted in one cycle", shift));
      else if (!g_done[late])
        fail($sformatf("padding order, shift %0d: port 0's grant was not sent while lane 1 was held", shift));
      ready_mode[1] = 0;
      wait_quiet(50);

      // Port 1's next piece starts at payload byte 0 and carries the whole net budget only if
      // the header bytes went to port 0's grant
      follow = g_count % MAXG;
      push_grant(1, b, 3, 951, 0);
      wait_quiet(50);
      rounds++;
      slot = g_subbase[follow] % MAXSUB;
      if (g_nsub[follow] > 0 && s_k[1][slot] == sdu_index && s_so[1][slot] == 0 && s_len[1][slot] == 943)
        reached++;
      $display("padding order, shift %0d: grants accepted %0d cycles after the tlast, next piece SO %0d len %0d",
               shift, g_cycle[late] - sd_cycle[b][sdu_index % MAXS], s_so[1][slot], s_len[1][slot]);
    end
    $display("padding_order: %0d of %0d rounds reached the header bytes", reached, rounds);
    if (reached == 0)
      fail("no round left the header bytes of the new SDU to port 0's late grant");
    drain();
    check_all_sent();
  endtask

  task automatic run_miss_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "padding_order": test_padding_order();
      default: known = 1'b0;
    endcase
  endtask
