  // chains shared by several runs

  // VLAN tag pushed at byte 12, so output beats 1 to 3 take original bytes four places back
  function automatic void chain_vlan_push(output bit [31:0] chain [$]);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 12, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 12, 4, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 12, 28, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b1, 0));
  endfunction

  // rewritten IPv4 and UDP headers, the IPv4 one from the top containers
  function automatic void chain_rewrite(output bit [31:0] chain [$]);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 32, 14, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 20, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 34, 6, 1'b0, 0, 1'b0, 1'b1, 17));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 40, 24, 1'b1, 0));
  endfunction

  localparam int TEMPLATE_VLAN = 8'h35;
  localparam int TEMPLATE_REWRITE = 8'hC2;

  int workload_heads [LANES][2];

  // two four-descriptor chains a lane, at an odd first index so that both halves of descriptor words are used
  task automatic load_workload_chains(input int base);
    bit [31:0] chain [$];
    load_template_bytes(TEMPLATE_VLAN, 12, 15);
    load_template_bytes(TEMPLATE_REWRITE, 40, 63);
    for (int l = 0; l < LANES; l++) begin
      int first;
      first = base + 16 * l;
      chain_vlan_push(chain);
      load_chain(l, first, chain);
      workload_heads[l][0] = first;
      chain_rewrite(chain);
      load_chain(l, first + 4, chain);
      workload_heads[l][1] = first + 4;
    end
  endtask

  function automatic packet_t workload_packet(int lane, bit wait_original = 1'b1);
    bit rewrite;
    rewrite = chance(50);
    return make_packet(rewrite ? TEMPLATE_REWRITE : TEMPLATE_VLAN, workload_heads[lane][rewrite], VECTOR_BEATS, 4,
                       wait_original);
  endfunction

  function automatic void set_knobs(int oh_gap_percent, int hv_gap_percent, int credit_percent);
    for (int l = 0; l < LANES; l++) begin
      oh_gap[l] = oh_gap_percent;
      hv_gap[l] = hv_gap_percent;
      credit_rate[l] = credit_percent;
      credit_hold[l] = 1'b0;
    end
  endfunction

  task automatic wait_headers(input longint count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (headers_out[l] < count)
          done = 1'b0;
      if (done)
        return;
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: fewer than %0d headers out after %0d cycles", what, count, limit_cycles));
        return;
      end
    end
  endtask

  // keeps every lane's original queue topped up while feeding is set
  bit feeding = 1'b0;
  int feed_kind = 0;

  always @(posedge clk)
    if (feeding)
      for (int l = 0; l < LANES; l++)
        if (oh_queue[l].size() < 3 && !stream_hold[l])
          send(l, feed_kind == 0 ? workload_packet(l, chance(50)) : random_packet(l, 1'b0));

  // Every lane is idle and holds 16 credits: with returns withheld it sends exactly 16 beats.
  task automatic check_credit_limit(input bit random_chains, input string what);
    longint start [LANES];
    for (int l = 0; l < LANES; l++) begin
      credit_hold[l] = 1'b1;
      start[l] = beats_out[l];
    end
    for (int i = 0; i < 12; i++)
      for (int l = 0; l < LANES; l++)
        send(l, random_chains ? random_packet(l, 1'b0) : workload_packet(l));
    wait_cycles(400);
    for (int l = 0; l < LANES; l++) begin
      longint due;
      due = beats_out[l] - start[l];
      foreach (expect_queue[l][i])
        due += expect_queue[l][i].header.beats - (i == 0 ? out_beat[l] : 0);
      if (due >= CREDITS && beats_out[l] - start[l] != CREDITS)
        fail($sformatf("%s: lane %0d sent %0d beats on its 16 credits", what, l, beats_out[l] - start[l]));
      else if (due < CREDITS)
        fail($sformatf("%s: lane %0d had only %0d beats to send", what, l, due));
      credit_hold[l] = 1'b0;
    end
    wait_idle(4000, what);
  endtask

  // workload: four lanes at full rate, 64-byte headers, prompt credits
  task automatic run_workload();
    int      headers;
    realtime start_ns;
    real worst;
    real intervals [LANES];
    headers = 700;
    void'($value$plusargs("headers=%d", headers));
    load_workload_chains(33);
    set_knobs(0, 0, 100);

    // At full rate with prompt credits and no memory access there is no credit stall, reserved cycle or
    // bank stall, and each original is complete before its vector is offered, so every header, the first
    // ones included, keeps the latency limit.
    latency_limit = 13;
    for (int i = 0; i < headers; i++)
      for (int l = 0; l < LANES; l++)
        send(l, workload_packet(l));
    wait_headers(64, 4000, "workload start");
    start_ns = $realtime;
    for (int l = 0; l < LANES; l++)
      intake_stalls[l] = 0;
    intake_watch = 1'b1;
    measure_interval((headers - 128) * 4, worst, intervals);
    intake_watch = 1'b0;
    note($sformatf("steady window from %0.1f ns to %0.1f ns", start_ns, $realtime));
    for (int l = 0; l < LANES; l++)
      note($sformatf("lane %0d: %0.4f cycles a header, original beats held back in %0d cycles", l, intervals[l],
                     intake_stalls[l]));
    $display("FIGURE header_interval_cycles %0.3f", worst);
    if (worst > 4.0)
      fail($sformatf("header interval %0.4f cycles, above 4.0", worst));

    // Each bank of the partial header buffer sees two reads and two writes a header, so at full rate the write
    // buffer drains within every header time and oh_ready stays high.
    for (int l = 0; l < LANES; l++)
      if (intake_stalls[l] != 0)
        fail($sformatf("lane %0d: oh_ready low in %0d cycles of full-rate traffic with free slots", l,
                       intake_stalls[l]));
    wait_idle(4000, "workload end");
    latency_limit = 0;
    check_counters("workload");
  endtask

  // Templates that change packet by packet, with bytes in every beat. A copy that is overwritten or read
  // before its template has arrived then shows as wrong data.
  localparam int COPY_TEMPLATE_BASE = 8'h70;
  localparam int COPY_TEMPLATES = 5;

  int copy_heads [LANES];
  int late_heads [LANES];
  int copy_serial [LANES];

  task automatic load_copy_chains(input int base);
    bit [31:0] chain [$];
    for (int t = 0; t < COPY_TEMPLATES; t++)
      for (int b = 0; b < 4; b++)
        load_template_bytes(COPY_TEMPLATE_BASE + t, 16 * b, 16 * b + 3);
    for (int l = 0; l < LANES; l++) begin
      chain.delete();
      for (int b = 0; b < 4; b++) begin
        chain.push_back(make_descriptor(SOURCE_TEMPLATE, 16 * b, 4, 1'b0, 0, b == 0, 1'b0, 0));
        chain.push_back(make_descriptor(SOURCE_ORIGINAL, 16 * b + 4, 12, 1'b0, 0, 1'b0, b == 2, 18));
      end
      copy_heads[l] = base + 16 * l;
      load_chain(l, copy_heads[l], chain);
      chain.delete();
      chain.push_back(make_descriptor(SOURCE_TEMPLATE, 0, 4, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_ORIGINAL, 4, 60, 1'b1, 0));
      late_heads[l] = base + 16 * l + 8;
      load_chain(l, late_heads[l], chain);
      copy_serial[l] = 0;
    end
  endtask

  function automatic packet_t copy_packet(int lane, int head, int hv_beats);
    packet_t packet;
    packet = make_packet(COPY_TEMPLATE_BASE + copy_serial[lane] % COPY_TEMPLATES, head, hv_beats, 4, 1'b1);
    copy_serial[lane]++;
    return packet;
  endfunction

  // latency: from the edge that takes the last vector beat at the pins (edge 0) to the edge that launches
  // the header's first beat from the output register, which the bench sees as pb_valid high at the next edge.
  // Each packet's original has arrived in full, its lane is idle and holds every credit, and no register
  // access is pending. The vector has its ceil(N/4) beats, so the walk starts one cycle later against the
  // last beat at N of 12 or less.
  task automatic run_latency();
    int heads [LANES][2];
    load_template_bytes(8'h5A, 4, 7);
    for (int l = 0; l < LANES; l++) begin
      bit [31:0] chain [$];
      int first;
      first = 101 + 12 * l;
      // the last descriptor supplies bytes 12 to 15 of beat 0
      chain.delete();
      chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 4, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_TEMPLATE, 4, 4, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_ORIGINAL, 8, 4, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_ORIGINAL, 12, 52, 1'b1, 0));
      load_chain(l, first, chain);
      heads[l][0] = first;
      chain.delete();
      chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 2, 1'b0, 0, 1'b0, 1'b1, 14));
      chain.push_back(make_descriptor(SOURCE_CONTAINERS, 2, 2, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_TEMPLATE, 4, 4, 1'b0, 0));
      chain.push_back(make_descriptor(SOURCE_CONTAINERS, 8, CONTAINER_BYTES - 8, 1'b1, 0, 1'b1, 1'b0, 4));
      load_chain(l, first + 4, chain);
      heads[l][1] = first + 4;
    end
    set_knobs(0, 0, 100);
    for (int pass = 0; pass < 5; pass++)
      for (int k = 0; k < 6; k++) begin
        bit [LANES-1:0] lanes;
        lanes = pass < 4 ? 4'(1 << pass) : 4'b1111;
        for (int l = 0; l < LANES; l++)
          if (lanes[l]) begin
            hv_gate[l] = 1'b0;
            send(l, make_packet(8'h5A, heads[l][k % 2], VECTOR_BEATS, 4, 1'b1));
          end
        for (int l = 0; l < LANES; l++)
          while (lanes[l] && hv_queue[l].size() == 0)
            @(posedge clk);
        wait_cycles(random_range(8, 15));
        latency_record = 1'b1;
        for (int l = 0; l < LANES; l++)
          hv_gate[l] = 1'b1;
        wait_idle(400, "latency");
        latency_record = 1'b0;
        for (int l = 0; l < LANES; l++)
          if (lanes[l] && pass < 4)
            note($sformatf("lane %0d chain %0d: latency %0d cycles", l, k % 2, latency_last[l]));
      end
    note($sformatf("latency from %0d to %0d cycles with %0d vector beats (budget %0d)", latency_min, latency_max,
                   VECTOR_BEATS, VECTOR_BEATS == 4 ? 12 : 13));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 13)
      fail($sformatf("latency %0d cycles, above 13", latency_max));

    // One-beat vectors with a two-descriptor chain on idle lanes, so that the template is the last input to
    // arrive. Register reads keep reserved cycles coming, which pause the template rotation.
    load_copy_chains(400);
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          for (int l = 0; l < LANES; l++) begin
            hv_gate[l] = 1'b0;
            send(l, copy_packet(l, late_heads[l], k % 4 == 3 ? 2 : 1));
          end
          for (int l = 0; l < LANES; l++)
            while (hv_queue[l].size() == 0)
              @(posedge clk);
          wait_cycles(random_range(8, 15));
          for (int l = 0; l < LANES; l++)
            hv_gate[l] = 1'b1;
          wait_idle(400, "late templates");
        end
      end
      begin
        bit [31:0] value;
        for (int k = 0; k < 6; k++)
          reg_read(ADDR_DESCRIPTOR + 512 * (k % LANES) + late_heads[k % LANES], value);
      end
    join

    // One-beat vectors 9 to 13 cycles apart, so that a first beat arrives in the cycle in which the packet
    // ahead releases its template copy. With two copies in use the fetch starts at once, and every packet
    // keeps the latency that it has alone.
    for (int l = 0; l < LANES; l++)
      send(l, copy_packet(l, late_heads[l], 1));
    wait_idle(400, "late template alone");
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("lane %0d: one-beat vector alone, latency %0d cycles", l, latency_last[l]));
      latency_want[l] = latency_last[l];
    end
    for (int spacing = 9; spacing <= 13; spacing++) begin
      for (int l = 0; l < LANES; l++) begin
        hv_gate[l] = 1'b0;
        for (int k = 0; k < 8; k++)
          send(l, copy_packet(l, late_heads[l], 1));
      end
      wait_cycles(24);
      for (int k = 0; k < 8; k++) begin
        pulse_vectors();
        wait_cycles(spacing - 2);
      end
      for (int l = 0; l < LANES; l++)
        hv_gate[l] = 1'b1;
      wait_idle(400, "spaced late templates");
    end
    for (int l = 0; l < LANES; l++)
      latency_want[l] = -1;

    // Six-beat originals back to back, whose fifth and sixth beats are dropped, against one-beat vectors of the
    // same period. Each vector phase puts the slot read at another beat waiting in the write buffer, and the
    // four-beat original that opens each round moves the beats on by one buffer entry.
    oh_lead_limit = 4;
    for (int l = 0; l < LANES; l++)
      intake_stalls[l] = 0;
    intake_watch = 1'b1;
    for (int round = 0; round < 18; round++) begin
      for (int l = 0; l < LANES; l++) begin
        hv_gate[l] = 1'b0;
        for (int k = 0; k < 9; k++) begin
          packet_t packet;
          packet = copy_packet(l, late_heads[l], 1);
          packet.oh_beats = k == 0 ? 4 : 6;
          send(l, packet);
        end
      end
      wait_cycles(round / 3);
      for (int k = 0; k < 12; k++) begin
        pulse_vectors();
        wait_cycles(4);
      end
      for (int l = 0; l < LANES; l++)
        hv_gate[l] = 1'b1;
      wait_idle(400, "six-beat originals");
    end
    intake_watch = 1'b0;
    for (int l = 0; l < LANES; l++)
      note($sformatf("lane %0d: six-beat originals held back in %0d cycles", l, intake_stalls[l]));
    oh_lead_limit = 6;
    check_counters("latency");
  endtask

  // lets each lane offer the vector at the head of its queue at the next edge
  task automatic pulse_vectors();
    @(posedge clk);
    #(0.1);
    for (int l = 0; l < LANES; l++)
      hv_gate[l] = 1'b1;
    @(posedge clk);
    #(0.1);
    for (int l = 0; l < LANES; l++)
      hv_gate[l] = 1'b0;
  endtask

  // random traffic with back-pressure on every interface
  task automatic run_random();
    int per_phase;
    per_phase = 50;
    void'($value$plusargs("headers=%d", per_phase));
    chain_templates.delete();
    chain_templates.push_back(random_range(0, 127));
    chain_templates.push_back(random_range(128, 255));
    for (int l = 0; l < LANES; l++) begin
      next_descriptor[l] = random_range(0, 200);
      for (int c = 0; c < 4; c++)
        add_random_chain(l, 7, 30, chain_templates);
    end
    load_copy_chains(400);
    copy_percent = 35;

    // mixed gaps and slow credits
    for (int l = 0; l < LANES; l++) begin
      oh_gap[l] = random_range(0, 50);
      hv_gap[l] = random_range(0, 50);
      credit_rate[l] = random_range(20, 100);
    end
    oh_lead_limit = 8;
    for (int i = 0; i < per_phase; i++)
      for (int l = 0; l < LANES; l++)
        send(l, random_packet(l, 1'b0));
    wait_idle(per_phase * 200, "random mixed");
    note("mixed traffic done");

    // credits withheld and returned in mid-traffic, a lane at a time
    set_knobs(10, 10, 100);
    for (int i = 0; i < per_phase; i++)
      for (int l = 0; l < LANES; l++)
        send(l, random_packet(l, 1'b0));
    for (int l = 0; l < LANES; l++) begin
      wait_cycles(random_range(20, 60));
      credit_hold[l] = 1'b1;
      wait_cycles(random_range(60, 200));
      credit_hold[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++)
      credit_hold[l] = 1'b1;
    wait_cycles(150);
    for (int l = 0; l < LANES; l++)
      credit_hold[l] = 1'b0;
    wait_idle(per_phase * 200, "random credits");
    note("credit back-pressure done");

    // Each lane stalls from 16 credits at a header boundary, with its packer, crossbar, container file and
    // template copies full, and a new template for every packet. The second round sends one header fewer, so
    // the header waiting first in the packer takes the other packer slot.
    set_knobs(0, 0, 100);
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANES; l++) begin
        credit_hold[l] = 1'b1;
        for (int i = 0; i < 15 - round; i++)
          send(l, copy_packet(l, copy_heads[l], chance(70) ? 1 : VECTOR_BEATS));
      end
      wait_cycles(250);
      for (int l = 0; l < LANES; l++) begin
        credit_hold[l] = 1'b0;
        wait_cycles(random_range(0, 9));
      end
      wait_idle(4000, "template copies");
    end
    note("template copies under back-pressure done");

    // one-beat originals back to back
    set_knobs(0, 0, 100);
    for (int i = 0; i < per_phase; i++)
      for (int l = 0; l < LANES; l++)
        send(l, random_packet(l, 1'b1));
    wait_idle(per_phase * 200, "random short originals");
    note("short originals done");

    // surplus credit pulses are dropped: a lane then sends exactly 16 beats without a return
    for (int l = 0; l < LANES; l++)
      surplus_credits[l] = random_range(1, 5);
    wait_cycles(20);
    check_credit_limit(1'b1, "random");

    // originals far ahead of their vectors fill the partial header buffer
    begin
      longint taken_before [LANES];
      for (int l = 0; l < LANES; l++) begin
        hv_gate[l] = 1'b0;
        taken_before[l] = originals_taken[l];
      end
      oh_lead_limit = 1000;
      for (int i = 0; i < 140; i++)
        for (int l = 0; l < LANES; l++)
          send(l, random_packet(l, 1'b1));
      wait_cycles(400);
      for (int l = 0; l < LANES; l++) begin
        note($sformatf("lane %0d took %0d originals ahead of their vectors", l, originals_taken[l] - taken_before[l]));
        if (originals_taken[l] - taken_before[l] < 128)
          fail($sformatf("lane %0d took only %0d originals ahead of their vectors, fewer than its 128 slots", l,
                         originals_taken[l] - taken_before[l]));
        hv_gate[l] = 1'b1;
      end
      oh_lead_limit = 8;
    end
    wait_idle(per_phase * 200, "random credit limit");
    check_counters("random");
  endtask

  // register port: map, read-back, and memory writes during full-rate traffic
  int free_descriptors [LANES][$];
  int free_template_words [$];

  task automatic register_traffic(input longint until_cycle);
    int serial;
    serial = 0;
    while (cycle < until_cycle) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 55) begin
        int l;
        int d;
        l = random_range(0, LANES - 1);
        d = free_descriptors[l][random_range(0, free_descriptors[l].size() - 1)];
        write_descriptor(l, d, random32());
      end else if (pick < 80) begin
        int w;
        w = free_template_words[random_range(0, free_template_words.size() - 1)];
        write_template_word(w / 16, (w / 4) % 4, w % 4, random32());
      end else if (pick < 92) begin
        int l;
        int d;
        l = random_range(0, LANES - 1);
        d = free_descriptors[l][random_range(0, free_descriptors[l].size() - 1)];
        if (descriptor_known[l][d])
          reg_expect(ADDR_DESCRIPTOR + 512 * l + d, descriptor_table[l][d], "descriptor during traffic");
      end else
        reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
      serial++;
    end
    note($sformatf("%0d register accesses during traffic", serial));
  endtask

  task automatic read_back_all(input string what);
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 512; d++)
        if (descriptor_known[l][d])
          reg_expect(ADDR_DESCRIPTOR + 512 * l + d, descriptor_table[l][d], $sformatf("%s: descriptor %0d.%0d", what, l, d));
    for (int t = 0; t < 256; t++)
      for (int w = 0; w < 16; w++)
        if (template_known[t][4 * w])
          reg_expect(16 * t + w, {template_table[t][4 * w + 3], template_table[t][4 * w + 2],
                                  template_table[t][4 * w + 1], template_table[t][4 * w]},
                     $sformatf("%s: template %0d word %0d", what, t, w));
  endtask

  task automatic run_regport();
    int  headers;
    int  window;
    real worst;
    real intervals [LANES];
    longint clear_request;
    longint clear_done;
    bit [31:0] value;
    headers = 4400;
    void'($value$plusargs("headers=%d", headers));

    // the map
    reg_write(ADDR_ID, random32());
    reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
    begin
      int unmapped [$];
      unmapped.push_back(14'h1800);
      unmapped.push_back(14'h1FFF);
      unmapped.push_back(14'h2002);
      unmapped.push_back(14'h2007);
      unmapped.push_back(14'h2010);
      unmapped.push_back(14'h2FFF);
      unmapped.push_back(14'h3FFF);
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], random32() | 1);
        reg_expect(unmapped[i], 32'h0, "unmapped address");
      end
    end
    reg_expect(ADDR_LANE_RESET, 32'h0, "LANE_RESET after reset");

    // traffic chains, their sibling halves and unrelated entries
    load_workload_chains(33);
    for (int l = 0; l < LANES; l++) begin
      free_descriptors[l].delete();
      free_descriptors[l].push_back(32 + 16 * l);
      free_descriptors[l].push_back(41 + 16 * l);
      for (int k = 0; k < 4; k++)
        free_descriptors[l].push_back(random_range(300, 511));
      write_descriptor(l, 32 + 16 * l, random32());
      write_descriptor(l, 41 + 16 * l, random32());
    end
    free_template_words.delete();
    for (int w = 0; w < 3; w++)
      free_template_words.push_back(16 * TEMPLATE_VLAN + w);
    free_template_words.push_back(16 * TEMPLATE_REWRITE + 8);
    free_template_words.push_back(16 * TEMPLATE_REWRITE + 9);
    free_template_words.push_back(16 * TEMPLATE_REWRITE + 1);
    for (int k = 0; k < 4; k++)
      free_template_words.push_back(16 * random_range(0, 52) + random_range(0, 15));
    for (int k = 0; k < 4; k++)
      free_template_words.push_back(16 * random_range(200, 255) + random_range(0, 15));
    foreach (free_template_words[i])
      if (free_template_words[i] / 16 == TEMPLATE_VLAN || free_template_words[i] / 16 == TEMPLATE_REWRITE)
        if (!template_known[free_template_words[i] / 16][4 * (free_template_words[i] % 16)])
          write_template_word(free_template_words[i] / 16, (free_template_words[i] / 4) % 4, free_template_words[i] % 4,
                              random32());
    read_back_all("after loading");

    // counters
    clear_counters();
    check_counters("cleared");

    // full-rate traffic with memory writes to unrelated entries
    set_knobs(0, 0, 100);
    for (int i = 0; i < headers; i++)
      for (int l = 0; l < LANES; l++)
        send(l, workload_packet(l));
    wait_headers(64, 4000, "register traffic start");
    window = (headers - 300) * 4;
    window -= window % 256;
    fork
      register_traffic(cycle + longint'(window) + 600);
      begin
        wait_cycles(300);
        measure_interval(window, worst, intervals);
      end
    join
    for (int l = 0; l < LANES; l++)
      note($sformatf("lane %0d: %0.5f cycles a header with register traffic", l, intervals[l]));
    note($sformatf("header interval with register traffic %0.5f cycles over %0d cycles (limit 4.016)", worst, window));
    if (worst > 4.016)
      fail($sformatf("header interval with register traffic %0.5f cycles, above 4.016", worst));

    // a counter cleared while it rises
    begin
      longint headers_at_request;
      longint headers_at_ack;
      for (int i = 0; i < 60; i++)
        send(0, workload_packet(0));
      wait_cycles(80);
      headers_at_request = headers_out[0];
      reg_write(ADDR_HEADERS, random32());
      headers_at_ack = headers_out[0];
      wait_idle(4000, "counter clear");
      reg_read(ADDR_HEADERS, value);
      if (longint'(value) < headers_out[0] - headers_at_ack - 1 || longint'(value) > headers_out[0] - headers_at_request + 1)
        fail($sformatf("HEADERS of lane 0 reads %0d after a clear in traffic, expected %0d to %0d", value,
                       headers_out[0] - headers_at_ack - 1, headers_out[0] - headers_at_request + 1));
      headers_counted[0] = longint'(value);
    end
    wait_idle(4000, "register traffic end");
    read_back_all("after traffic");
    check_counters("register traffic");
  endtask

  // resets
  // Lane reset by two back-to-back writes. The lane's streams stop before the first write and start again
  // at a packet's first beat, offered from before the second write.
  task automatic lane_reset(input int l);
    int gap;
    gap = oh_gap[l];
    hv_gate[l] = 1'b0;
    oh_gap[l] = 100;
    reg_write(ADDR_LANE_RESET, 32'(1 << l));
    flush_lane(l);
    stream_hold[l] = 1'b1;
    lane_reset_window[l] = 1'b1;
    rise_pending[l] = 1'b1;
    reg_expect(ADDR_LANE_RESET, 32'(1 << l), "LANE_RESET set");
    lane_reset_window[l] = 1'b0;
    stream_hold[l] = 1'b0;
    hv_gate[l] = 1'b1;
    oh_gap[l] = gap;
    force_offer[l] = 1'b1;
    reg_write(ADDR_LANE_RESET, 32'h0);
  endtask

  // a control-register access with a reset of the given kind at offset core cycles after the request
  task automatic reset_in_access(input int kind, input int offset);
    bit [31:0] value;
    int        status;
    bit        write;
    write = chance(30);
    fork
      begin
        reg_access(write, write ? ADDR_HEADERS + random_range(0, 3) : ADDR_ID, random32(), value, status);
      end
      begin
        @(posedge reg_req);
        wait_cycles(offset);
        #(random_range(50, 700) * 1ps);
        if (kind == 0)
          core_reset(RESET_MIN_NS);
        else if (kind == 1)
          mgmt_reset(RESET_MIN_NS);
        else
          fork
            core_reset(RESET_MIN_NS);
            mgmt_reset(RESET_MIN_NS);
          join
      end
    join
    if (kind == 0 && status == 1)
      fail($sformatf("core reset at cycle %0d of an access: the access was not acknowledged", offset));
    if (status != 1 && !write && value !== ID_VALUE && value !== 32'h0)
      fail($sformatf("reset at cycle %0d of a read of ID: read data %08h", offset, value));
    // the access in the first cycle after the reset: a register other than ID, so that a late answer shows
    reg_access(1'b0, ADDR_LANE_RESET, '0, value, status, 1'b1);
    if (status != 0 || value !== 32'h0)
      fail($sformatf("first access after reset kind %0d at cycle %0d: status %0d, LANE_RESET %08h", kind, offset,
                     status, value));
    reg_expect(ADDR_ID, ID_VALUE, "ID after a reset in an access");
  endtask

  // A reset of length ns that falls lead ns before management edge 1, and a request raised just after edge
  // edge_index. The request must not be acknowledged while the reset is low, and is then served in full.
  task automatic request_in_reset(input bit core, input real lead, input real length, input int edge_index,
                                  input bit write, input int address, input bit [31:0] data,
                                  output bit [31:0] read_data, input string what);
    realtime fall;
    realtime raised;
    while (reg_busy || !mgmt_rst_n)
      @(posedge mgmt_clk);
    reg_busy = 1'b1;

    // The port rests for six management cycles first. A port still recovering from the previous reset
    // would hold the request for that reason alone.
    repeat (6) @(posedge mgmt_clk);
    #(MGMT_PERIOD_NS - lead);
    fall = $realtime;
    read_data = '0;
    fork
      if (core)
        core_reset(length);
      else
        mgmt_reset(length);
      begin
        bit answered;
        repeat (edge_index) @(posedge mgmt_clk);
        #(0.3);
        raised = $realtime;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = 14'(address);
        reg_wdata = write ? data : random32();
        answered = 1'b0;
        while (!answered) begin
          @(posedge mgmt_clk);
          if (reg_ack === 1'b1) begin
            answered = 1'b1;
            read_data = reg_rdata;
            if ((core ? rst_n : mgmt_rst_n) !== 1'b1)
              fail($sformatf("%s: %s of %04h raised at %0.3f ns acknowledged at %0.3f ns, in the reset from %0.3f ns to %0.3f ns",
                             what, write ? "write" : "read", address, raised, $realtime, fall, fall + length));
          end else if ($realtime - raised > 4000.0) begin
            fail($sformatf("%s: %s of %04h raised at %0.3f ns not acknowledged after 4 us", what,
                           write ? "write" : "read", address, raised));
            break;
          end
        end
      end
    join
    if (write && read_data !== 32'h0)
      fail($sformatf("%s: write of %04h returned read data %08h", what, address, read_data));
    reg_accesses++;
    #(0.3);
    reg_req = 1'b0;
    reg_wdata = random32();
    reg_addr = 14'(random32());
    @(posedge mgmt_clk);
    reg_busy = 1'b0;
  endtask

  localparam int RESET_TEMPLATE_WORD = 14'h0F3A;

  // Requests raised at each management edge from the first after a reset falls to the first after it ends,
  // at two phases of the reset against mgmt_clk. The template read returns the word written across the
  // reset before it, so a lost write shows there too.
  task automatic requests_across_resets(input bit core, input int descriptor);
    real       leads [2];
    real       lengths [2];
    bit [31:0] template_value;
    bit [31:0] value;
    leads = '{1.3, 3.9};
    lengths = '{20.55, RESET_MIN_NS};
    template_value = random32();
    reg_write(RESET_TEMPLATE_WORD, template_value);
    for (int phase = 0; phase < 2; phase++) begin
      int edges;
      edges = int'($floor((lengths[phase] - leads[phase]) / MGMT_PERIOD_NS)) + 2;
      for (int k = 1; k <= edges; k++) begin
        bit [31:0] descriptor_value;
        string     what;
        what = $sformatf("%s reset %0.2f ns long from %0.2f ns before edge 1, request at edge %0d of %0d",
                         core ? "core" : "management", lengths[phase], leads[phase], k, edges);

        template_value = random32();
        request_in_reset(core, leads[phase], lengths[phase], k, 1'b1, RESET_TEMPLATE_WORD, template_value, value,
                         what);

        descriptor_value = random32();
        request_in_reset(core, leads[phase], lengths[phase], k, 1'b1, ADDR_DESCRIPTOR + 512 * 3 + descriptor,
                         descriptor_value, value, what);
        descriptor_table[3][descriptor] = descriptor_value;

        request_in_reset(core, leads[phase], lengths[phase], k, 1'b0, ADDR_ID, '0, value, what);
        if (value !== ID_VALUE)
          fail($sformatf("%s: ID reads %08h, expected %08h", what, value, ID_VALUE));

        request_in_reset(core, leads[phase], lengths[phase], k, 1'b0, RESET_TEMPLATE_WORD, '0, value, what);
        if (value !== template_value) begin
          bit [31:0] stored;
          reg_read(RESET_TEMPLATE_WORD, stored);
          fail($sformatf("%s: template word %04h reads %08h, then %08h, written %08h", what, RESET_TEMPLATE_WORD,
                         value, stored, template_value));
          template_value = stored;
        end

        reg_expect(ADDR_DESCRIPTOR + 512 * 3 + descriptor, descriptor_value, {what, ": descriptor written"});
      end
    end
  endtask

  task automatic run_resets();
    bit [31:0] value;
    int        status;
    int        spare [LANES];
    load_workload_chains(65);
    for (int l = 0; l < LANES; l++) begin
      spare[l] = 300 + l;
      write_descriptor(l, spare[l], random32());
    end
    set_knobs(10, 10, 90);
    feed_kind = 0;
    feeding = 1'b1;
    wait_headers(20, 4000, "reset traffic start");
    feeding = 1'b0;
    wait_idle(4000, "traffic start");
    check_credit_limit(1'b0, "traffic start");
    feeding = 1'b1;

    // core reset alone in mid-traffic, then a register access and original beats from its first cycle
    @(posedge clk);
    #(0.2);
    core_reset(RESET_MIN_NS);
    reg_access(1'b0, ADDR_DESCRIPTOR + spare[0], '0, value, status, 1'b1);
    if (status != 0 || value !== descriptor_table[0][spare[0]])
      fail($sformatf("first access after the core reset: status %0d, descriptor %08h", status, value));
    wait_headers(10, 4000, "after the core reset");
    note("core reset alone done");
    feeding = 1'b0;
    wait_idle(4000, "after the core reset alone");
    check_credit_limit(1'b0, "after the core reset alone");
    feeding = 1'b1;

    // management reset alone in mid-traffic, during a descriptor write
    fork
      begin
        reg_access(1'b1, ADDR_DESCRIPTOR + 512 * 1 + spare[1], random32(), value, status);
        descriptor_known[1][spare[1]] = 1'b0;
      end
      begin
        @(posedge reg_req);
        wait_cycles(random_range(10, 300));
        mgmt_reset(RESET_MIN_NS);
      end
    join
    reg_access(1'b0, ADDR_ID, '0, value, status, 1'b1);
    if (status != 0 || value !== ID_VALUE)
      fail($sformatf("first access after the management reset: status %0d, ID %08h", status, value));
    write_descriptor(1, spare[1], random32());
    reg_expect(ADDR_DESCRIPTOR + 512 + spare[1], descriptor_table[1][spare[1]], "descriptor after management reset");
    note("management reset alone done");
    feeding = 1'b0;
    wait_idle(4000, "after the management reset alone");
    check_credit_limit(1'b0, "after the management reset alone");
    feeding = 1'b1;

    // test reset alone in mid-traffic and mid-shift, then IDCODE from the first edge
    begin
      bit out;
      tap_logic_reset();
      tap_instruction(IR_BYPASS);
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      repeat (random_range(1, 5)) tap_cycle(1'b0, 1'b1, out);
      #(3.1);
      trst_n = 1'b0;
      #(RESET_MIN_NS);
      trst_n = 1'b1;
      tap_cycle(1'b0, 1'b0, out);
      tap_check_idcode("first access after the test reset");
    end
    note("test reset alone done");
    feeding = 1'b0;
    wait_idle(4000, "after the test reset alone");
    check_credit_limit(1'b0, "after the test reset alone");
    feeding = 1'b1;

    // each lane's reset in mid-traffic, then every lane's credits
    feeding = 1'b0;
    wait_idle(4000, "before the lane resets");
    check_credit_limit(1'b0, "before the lane resets");
    feeding = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      wait_cycles(random_range(30, 120));
      lane_reset(l);
      wait_headers(headers_out[l] + 5, 4000, "after a lane reset");
      feeding = 1'b0;
      wait_idle(4000, "lane reset");
      check_credit_limit(1'b0, $sformatf("after the reset of lane %0d", l));
      feeding = 1'b1;
    end
    note("lane resets done");

    // a reset in each cycle of a control access crossing, alone and together, from the traffic's state
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 56; offset++)
        reset_in_access(kind, offset);
    note("resets across register crossings done");

    // a core reset while a descriptor write waits for its reserved cycle
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          reg_access(1'b1, ADDR_DESCRIPTOR + 512 * 2 + spare[2], random32(), value, status);
          if (status == 1)
            fail("descriptor write across a core reset was not acknowledged");
          descriptor_known[2][spare[2]] = 1'b0;
        end
        begin
          @(posedge reg_req);
          wait_cycles(random_range(20, 500));
          #(0.3);
          core_reset(RESET_MIN_NS);
        end
      join
      write_descriptor(2, spare[2], random32());
      reg_expect(ADDR_DESCRIPTOR + 1024 + spare[2], descriptor_table[2][spare[2]], "descriptor after a core reset");
    end

    // all three resets together at their minimum length
    for (int k = 0; k < 4; k++) begin
      bit out;
      wait_cycles(random_range(50, 300));
      #(random_range(1, 800) * 1ps);
      fork
        core_reset(RESET_MIN_NS);
        mgmt_reset(RESET_MIN_NS);
        begin
          trst_n = 1'b0;
          #(RESET_MIN_NS);
          trst_n = 1'b1;
        end
      join
      fork
        begin
          reg_access(1'b0, ADDR_ID, '0, value, status, 1'b1);
          if (status != 0 || value !== ID_VALUE)
            fail($sformatf("first access after all resets: status %0d, ID %08h", status, value));
        end
        begin
          tap_cycle(1'b0, 1'b0, out);
          tap_check_idcode("first access after all resets");
        end
      join
      wait_headers(headers_out[0] + 3, 4000, "after all resets");
    end
    note("resets together done");

    // counters and memories are intact
    feeding = 1'b0;
    wait_idle(4000, "resets end");
    clear_counters();
    for (int i = 0; i < 10; i++)
      for (int l = 0; l < LANES; l++)
        send(l, workload_packet(l, 1'b0));
    wait_idle(4000, "resets final traffic");
    check_counters("resets");
    check_credit_limit(1'b0, "after the core resets");
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 8; d++)
        reg_expect(ADDR_DESCRIPTOR + 512 * l + workload_heads[l][0] + d, descriptor_table[l][workload_heads[l][0] + d],
                   "descriptor after resets");

    // register requests raised while a reset is low
    requests_across_resets(1'b1, spare[3]);
    requests_across_resets(1'b0, spare[3]);
    note("requests in resets done");
  endtask

  // test access port and memory test
  task automatic mbist_status(output bit [16:0] status);
    bit [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(17, 64'(random32()), captured);
    status = captured[16:0];
  endtask

  task automatic mbist_start(input bit value);
    bit [63:0] captured;
    tap_instruction(IR_MBIST_RUN);
    tap_shift_dr(1, 64'(value), captured);
  endtask

  // March C- takes 2,600 core cycles. The first status is captured shortly before that and must not show
  // done, so a test that skips addresses is found even when no cell fails.
  localparam int MBIST_CYCLES = 2600;

  // runs the memory test and returns its status; elapsed is in core cycles up to the capture that shows done
  task automatic mbist_run(output bit [16:0] status, output longint elapsed);
    longint start;
    bit     out;
    bit [63:0] captured;
    mbist_start(1'b0);
    mbist_start(1'b1);
    start = cycle;
    tap_instruction(IR_MBIST_STATUS);
    while (cycle < start + MBIST_CYCLES - 300)
      tap_cycle(1'b0, 1'b0, out);
    tap_shift_dr(17, 64'(random32()), captured);
    status = captured[16:0];
    if (status[0])
      fail($sformatf("memory test done when captured %0d cycles after its start, before its %0d cycles",
                     dr_capture_cycle - start, MBIST_CYCLES));
    forever begin
      mbist_status(status);
      if (status[0])
        break;
      if (cycle - start > 20000) begin
        fail("memory test not done after 20000 cycles");
        break;
      end
    end
    elapsed = dr_capture_cycle - start;
    if (elapsed > MBIST_CYCLES + 900)
      fail($sformatf("memory test done only when captured %0d cycles after its start", elapsed));
  endtask

  function automatic int find_model(string kind, string part, string outside, int which);
    int found;
    string paths [$];
    found = -1;
    paths.delete();
    foreach (model_paths[i])
      if (model_kinds[i] == kind && contains(model_paths[i], part) && (outside == "" || !contains(model_paths[i], outside)))
        paths.push_back(model_paths[i]);
    paths.sort();
    if (which < paths.size())
      foreach (model_paths[i])
        if (model_paths[i] == paths[which])
          found = i;
    return found;
  endfunction

  // the digit after the last "bank" in an instance path, or -1 where the path has none
  function automatic int bank_number(string path);
    int found;
    found = -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "bank") begin
        int k;
        k = i + 4;
        while (k < path.len() && (path[k] == "[" || path[k] == "_"))
          k++;
        found = k < path.len() && path[k] >= "0" && path[k] <= "9" ? int'(path[k] - "0") : -1;
      end
    return found;
  endfunction

  int stuck_runs = 0;

  task automatic stuck_run(input int model, input bit [16:0] allowed, input string what);
    bit [16:0] status;
    longint    elapsed;
    if (model < 0) begin
      fail($sformatf("%s: no macro model found", what));
      return;
    end
    stuck_path = model_paths[model];
    stuck_address = stuck_runs == 0 ? random_range(192, 255) : random_range(0, 255);
    stuck_runs++;
    stuck_bit = random_range(0, model_kinds[model] == "fakeram_256x64" ? 63 : 127);
    stuck_value = random32() % 2;
    stuck_generation++;
    note($sformatf("%s: %s word %0d bit %0d stuck at %0d", what, stuck_path, stuck_address, stuck_bit, stuck_value));
    mbist_run(status, elapsed);
    note($sformatf("%s: status %05h after %0d cycles, flags allowed %05h", what, status, elapsed, allowed));
    if ((status[16:1] & ~allowed[16:1]) != 0 || $countones(status[16:1]) != 1)
      fail($sformatf("%s: memory test flags %04h, expected exactly one of %04h", what, status[16:1], allowed[16:1]));
    stuck_path = "";
    stuck_generation++;
  endtask

  task automatic run_tap_mbist();
    bit [63:0] captured;
    bit [16:0] status;
    longint    elapsed;
    bit        out;

    // IDCODE in Test-Logic-Reset, then by instruction
    tap_cycle(1'b0, 1'b0, out);
    tap_check_idcode("IDCODE after test reset");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");

    // BYPASS and the codes that select it
    begin
      bit [3:0] codes [$];
      codes.push_back(IR_BYPASS);
      codes.push_back(4'b0000);
      codes.push_back(4'b0101);
      codes.push_back(4'b1110);
      codes.push_back(4'b0111);
      foreach (codes[i]) begin
        bit [63:0] pattern;
        pattern = {random32(), random32()};
        tap_instruction(codes[i]);
        tap_shift_dr(40, pattern, captured);
        if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
          fail($sformatf("code %b: bypass shifted %010h for %010h", codes[i], captured[39:0], pattern[39:0]));
      end
    end
    tap_logic_reset();
    tap_check_idcode("IDCODE after five TMS ones");

    // the macro models in the design
    begin
      int count_64;
      int count_128;
      count_64 = 0;
      count_128 = 0;
      foreach (model_paths[i]) begin
        note($sformatf("macro model %s (%s)", model_paths[i], model_kinds[i]));
        if (model_kinds[i] == "fakeram_256x64")
          count_64++;
        else
          count_128++;
      end
      if (count_64 != 4 || count_128 != 12)
        fail($sformatf("%0d descriptor and %0d 256x128 macro models, expected 4 and 12", count_64, count_128));
    end

    // a clean memory test
    mbist_run(status, elapsed);
    note($sformatf("memory test: status %05h after %0d cycles", status, elapsed));
    if (status !== 17'h00001)
      fail($sformatf("memory test status %05h, expected done with no fails", status));
    mbist_start(1'b0);
    mbist_status(status);
    if (status !== 17'h00000)
      fail($sformatf("memory test status %05h after it was stopped, expected zero", status));

    // stuck cells: lane 2's descriptor memory is flag 10, lane 3's banks flags 14 and 15, templates 0 to 3
    begin
      int model;
      int bank;
      stuck_run(find_model("fakeram_256x64", "u_lane2", "", 0), 17'h00800, "lane 2 descriptors");
      model = find_model("fakeram_256x128", "u_lane3", "", 1);
      bank = model < 0 ? -1 : bank_number(model_paths[model]);
      stuck_run(model, bank == 0 || bank == 1 ? 17'(1 << (15 + bank)) : 17'h18000, "lane 3 partial header bank");
      model = find_model("fakeram_256x128", "", "u_lane", 2);
      bank = model < 0 ? -1 : bank_number(model_paths[model]);
      stuck_run(model, bank >= 0 && bank < 4 ? 17'(1 << (1 + bank)) : 17'h0001E, "template bank");
    end

    // test reset in the middle of a memory test stops it
    mbist_start(1'b0);
    mbist_start(1'b1);
    wait_cycles(900);
    @(negedge tck);
    #(2.3);
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, out);
    tap_check_idcode("IDCODE after a test reset in the memory test");
    mbist_run(status, elapsed);
    if (status !== 17'h00001)
      fail($sformatf("memory test after a test reset: status %05h", status));
    mbist_start(1'b0);

    // A core reset in a memory test, with MBIST_RUN left at 1, starts the test again as it ends. Reset
    // points in the two windows where the low words hold ones find collars that miss the first writes.
    begin
      int points [$];
      points.push_back(420);
      points.push_back(2004);
      foreach (points[i]) begin
        longint start;
        longint released;
        realtime fall;
        mbist_start(1'b0);
        mbist_start(1'b1);
        start = cycle;
        tap_instruction(IR_MBIST_STATUS);
        while (cycle < start + points[i])
          @(posedge clk);
        #(random_range(50, 700) * 1ps);
        fall = $realtime;
        core_reset(RESET_MIN_NS);
        released = cycle;

        // the done flag takes two tck cycles to cross
        while (cycle < released + MBIST_CYCLES + int'(2.0 * TCK_PERIOD_NS / period_ns))
          tap_cycle(1'b0, 1'b0, out);
        tap_shift_dr(17, 64'(random32()), captured);
        status = captured[16:0];
        note($sformatf("memory test with a core reset at %0.3f ns, %0d cycles into it: status %05h captured %0d cycles after the reset",
                       fall, points[i], status, dr_capture_cycle - released));
        if (status !== 17'h00001)
          fail($sformatf("memory test restarted by a core reset %0d cycles into it (%0.3f ns): status %05h, expected 00001",
                         points[i], fall, status));
      end
      mbist_start(1'b0);
    end

    // the memories work again for traffic
    for (int l = 0; l < LANES; l++)
      for (int d = 0; d < 512; d++)
        descriptor_known[l][d] = 1'b0;
    for (int t = 0; t < 256; t++)
      for (int b = 0; b < 64; b++)
        template_known[t][b] = 1'b0;
    load_workload_chains(7);
    set_knobs(0, 0, 100);
    for (int i = 0; i < 12; i++)
      for (int l = 0; l < LANES; l++)
        send(l, workload_packet(l, chance(50)));
    wait_idle(4000, "traffic after the memory test");
    check_counters("after the memory test");
  endtask

  // chain, window, field and checksum rules
  typedef struct {
    int lane;
    int head;
    int template_index;
    int kind;
    string name;
  } case_t;

  case_t error_cases [$];

  task automatic add_case(input int lane, input string name, input bit [31:0] chain [$], input int kind = 0);
    case_t item;
    int    position;
    item.lane = lane;
    item.head = next_descriptor[lane];
    item.template_index = 8'h9D;
    item.kind = kind;
    item.name = name;
    load_chain(lane, item.head, chain);
    next_descriptor[lane] += chain.size();
    position = 0;
    foreach (chain[i]) begin
      int length;
      length = int'(chain[i][13:8]) + 1;
      if (position + length > 64)
        length = 64 - position;
      if (chain[i][1:0] == 2'(SOURCE_TEMPLATE) && int'(chain[i][7:2]) == position && length > 0)
        load_template_bytes(item.template_index, position, position + length - 1);
      position += length;
    end
    error_cases.push_back(item);
  endtask

  // kind 1: UDP old checksum zero; kind 2: original checksum chosen so that the update computes zero
  // Some vectors carry one beat more than ceil(N/4), which the lane must drop.
  function automatic packet_t case_packet(case_t item);
    packet_t packet;
    packet = make_packet(item.template_index, item.head, chance(75) ? VECTOR_BEATS : VECTOR_BEATS + 1, 4, chance(50));
    packet.label = {" (", item.name, ")"};
    if (item.kind == 1)
      packet.oh_data[8 * 40 +: 16] = 16'h0000;
    if (item.kind == 2)
      forever begin
        header_t    header;
        bit [15:0]  checksum;
        packet.oh_data[8 * 40 +: 16] = 16'h1234;
        header = build_header(item.lane, containers_of(packet), original_of(packet), packet.meta);
        checksum = udp_checksum_for_zero(original_of(packet), header.data, 34, 34, 1'b0, 0, 0);
        if (checksum != 16'h0000) begin
          packet.oh_data[8 * 40 +: 8] = checksum[15:8];
          packet.oh_data[8 * 41 +: 8] = checksum[7:0];
          break;
        end
        packet.hv_data = {random128(), random128(), random128(), random128(), random128(), random128()};
      end
    return packet;
  endfunction

  task automatic run_errors();
    bit [31:0] chain [$];
    for (int l = 0; l < LANES; l++)
      next_descriptor[l] = 20 + 3 * l;

    // lane 0: long and looping chains
    chain.delete();
    for (int i = 0; i < 8; i++)
      chain.push_back(make_descriptor(i % 3 == 0 ? SOURCE_CONTAINERS : (i % 3 == 1 ? SOURCE_ORIGINAL : SOURCE_TEMPLATE),
                                      i % 3 == 2 ? 8 * i : 5 * i, 8, 1'b0, 0));
    add_case(0, "eight descriptors", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 30, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 3, 30, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 60, 30, 1'b0, 0));
    add_case(0, "past 64 bytes", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 32, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 32, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 40, 4, 1'b0, 0));
    add_case(0, "64 bytes without last", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 0, 64, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_RESERVED, 0, 4, 1'b0, 0, 1'b1, 1'b1, 0));
    add_case(0, "64 bytes without last, next descriptor reserved with both flags", chain);
    begin
      case_t item;
      int    self_loop;
      self_loop = next_descriptor[0];
      write_descriptor(0, self_loop, make_descriptor(SOURCE_CONTAINERS, 5, 1, 1'b0, self_loop));
      next_descriptor[0]++;
      item.lane = 0;
      item.head = self_loop;
      item.template_index = 8'h9D;
      item.kind = 0;
      item.name = "self loop";
      error_cases.push_back(item);
      item.head = next_descriptor[0];
      item.name = "two-descriptor loop";
      write_descriptor(0, item.head, make_descriptor(SOURCE_ORIGINAL, 0, 3, 1'b0, item.head + 1));
      write_descriptor(0, item.head + 1, make_descriptor(SOURCE_CONTAINERS, 9, 2, 1'b0, item.head));
      next_descriptor[0] += 2;
      error_cases.push_back(item);
    end

    // lane 1: window and field rules
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 20, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 32, 32, 1'b0, 0));
    add_case(1, "template offset off its position", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 4, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 30, 12, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 24, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 40, 24, 1'b0, 0));
    add_case(1, "original window wider than 16", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 20, 4, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 5, 12, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 17, 30, 1'b0, 0));
    add_case(1, "original window from a later descriptor", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 10, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_RESERVED, 0, 10, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 20, 44, 1'b0, 0));
    add_case(1, "reserved source", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 4, 8, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 8, 8, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 56, 16, 1'b0, 0));
    add_case(1, "container bytes across 4N, original bytes past 63", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES < 64 ? CONTAINER_BYTES : 63, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 32, 32, 1'b0, 0));
    add_case(1, "container bytes from 4N", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 0, 8, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 24, 24, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 32, 32, 1'b0, 0));
    add_case(1, "top containers", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 50, 4, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 60, 12, 1'b0, 0));
    add_case(1, "original bytes past 63 and outside the window", chain);

    // lane 2: checksums
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 14, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 34, 30, 1'b0, 0));
    add_case(2, "IPv4 rewritten", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 14, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 20, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 34, 30, 1'b0, 0));
    add_case(2, "IPv4 from the top containers", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 12, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 12, 4, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 12, 2, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 14, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 8, 1'b0, 0, 1'b0, 1'b1, 17));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 42, 18, 1'b0, 0));
    add_case(2, "VLAN push, IPv4 moved from 14 to 18", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 13, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 13, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 31, 1'b0, 0));
    add_case(2, "IPv4 at an odd position", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 34, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 8, 1'b0, 0, 1'b0, 1'b1, 17));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 42, 22, 1'b0, 0));
    add_case(2, "UDP old checksum zero", chain, 1);
    begin
      case_t copy;
      copy = error_cases[error_cases.size() - 1];
      copy.kind = 2;
      copy.name = "UDP update computes zero";
      error_cases.push_back(copy);
    end
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 20, 1'b0, 0, 1'b1, 1'b1, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 24, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 44, 20, 1'b0, 0));
    add_case(2, "both flags", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 1, 2, 1'b0, 0, 1'b1, 1'b1, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 8, 1'b0, 0, 1'b1, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 1, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 9, 11, 1'b0, 0));
    add_case(2, "both flags, then a valid IPv4 flag", chain);

    // lane 3: flag rules, NAT and short headers
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 10, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 10, 1'b0, 0, 1'b1, 1'b0, 0));
    add_case(3, "IPv4 past the header's end", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0, 1'b1, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 20, 20, 1'b0, 0, 1'b1, 1'b0, 10));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 30, 10, 1'b0, 0, 1'b0, 1'b1, 29));
    add_case(3, "second IPv4 flag, UDP original past 64", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 14, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0, 1'b1, 1'b0, 7));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 20, 8, 1'b0, 0, 1'b0, 1'b1, 17));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 42, 22, 1'b0, 0));
    add_case(3, "IPv4 and UDP rewritten", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 14, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 14, 9, 1'b0, 0, 1'b0, 1'b1, 11));
    add_case(3, "23 bytes, UDP alone", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 63, 1, 1'b0, 0));
    add_case(3, "one byte", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 20, 1'b0, 0, 1'b1, 1'b0, 23));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0));
    add_case(3, "IPv4 original past 64", chain);

    // lane 0: chains cut at 64 bytes, sent back to back with plain chains below
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 64, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 4, 1'b0, 0));
    add_case(0, "one descriptor of 64 bytes without last", chain);
    // The descriptor after a cut inside a descriptor is read but dropped, so its reserved source and flags
    // count for nothing.
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, CONTAINER_BYTES, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 20, 40, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_RESERVED, 0, 4, 1'b0, 0, 1'b1, 1'b1, 0));
    add_case(0, "cut inside the second descriptor, reserved next", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 30, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 30, 30, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 60, 30, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_RESERVED, 8, 12, 1'b0, 0, 1'b0, 1'b1, 3));
    add_case(0, "cut inside the third descriptor, reserved next", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 8, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 8, 40, 1'b0, 0));
    add_case(0, "plain 48 bytes", chain);
    chain.delete();
    chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, 16, 1'b0, 0));
    chain.push_back(make_descriptor(SOURCE_TEMPLATE, 16, 16, 1'b0, 0));
    add_case(0, "plain 32 bytes", chain);

    // lane 0: IPv4 and UDP headers at every even position in the output and in the original, the IPv4
    // header taken from containers so that its address pair changes
    for (int i = 0; i < 23; i++) begin
      int position;
      int ipv4_origin;
      int udp_origin;
      position = 2 * i;
      ipv4_origin = (7 * i) % 23;
      udp_origin = (5 * i + 3) % 29;
      chain.delete();
      if (position <= 36) begin
        if (position > 0)
          chain.push_back(make_descriptor(SOURCE_ORIGINAL, 0, position, 1'b0, 0));
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0, 1'b1, 1'b0, ipv4_origin));
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, 20, 8, 1'b0, 0, 1'b0, 1'b1, udp_origin));
      end else begin
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, 20, 8, 1'b0, 0, 1'b0, 1'b1, udp_origin));
        chain.push_back(make_descriptor(SOURCE_ORIGINAL, 8, position - 8, 1'b0, 0));
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, 0, 20, 1'b0, 0, 1'b1, 1'b0, ipv4_origin));
      end
      add_case(0, $sformatf("IPv4 at %0d from %0d, UDP from %0d", position, 2 * ipv4_origin, 2 * udp_origin), chain);
    end

    // every lane: the top container bytes at every byte of the output beats
    for (int l = 0; l < LANES; l++) begin
      chain.delete();
      for (int k = 0; k < 8; k++)
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 8, 8, 1'b0, 0));
      add_case(l, "top container bytes repeated", chain);
      if (l % 2 == 0) begin
        chain.delete();
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 5, 5, 1'b0, 0));
        for (int k = 0; k < 7; k++)
          chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 8, 8, 1'b0, 0));
        chain.push_back(make_descriptor(SOURCE_CONTAINERS, CONTAINER_BYTES - 8, 3, 1'b0, 0));
        add_case(l, "top container bytes repeated, shifted", chain);
      end
    end

    foreach (error_cases[i]) begin
      packet_t   packet;
      header_t   header;
      packet = case_packet(error_cases[i]);
      header = build_header(error_cases[i].lane, containers_of(packet), original_of(packet), packet.meta);
      note($sformatf("case %0d lane %0d %s: %0d bytes, %0d descriptors, flags %04h%s%s", i, error_cases[i].lane,
                     error_cases[i].name, header.length, header.descriptors, header.flags, header.note,
                     header.ambiguous ? " (ambiguous)" : ""));
      if (header.ambiguous)
        fail($sformatf("bench case %s is one that the rules leave open", error_cases[i].name));
    end

    set_knobs(20, 20, 80);
    clear_counters();
    for (int round = 0; round < 6; round++)
      foreach (error_cases[i])
        send(error_cases[i].lane, case_packet(error_cases[i]));
    wait_idle(20000, "errors");

    // The walker drops the read that follows a cut, so the next packet's walk may start in the very next
    // cycle. Lane 0 mixes cut and plain chains back to back at full rate.
    begin
      int cut_cases [$];
      int plain_cases [$];
      foreach (error_cases[i])
        if (error_cases[i].lane == 0) begin
          if (contains(error_cases[i].name, "plain"))
            plain_cases.push_back(i);
          else if (contains(error_cases[i].name, "IPv4") || contains(error_cases[i].name, "top"))
            continue;
          else if (contains(error_cases[i].name, "64") || contains(error_cases[i].name, "loop")
                   || contains(error_cases[i].name, "eight") || contains(error_cases[i].name, "cut"))
            cut_cases.push_back(i);
        end
      set_knobs(0, 0, 100);
      for (int k = 0; k < 80; k++) begin
        case_t item;
        item = chance(55) ? error_cases[cut_cases[random_range(0, cut_cases.size() - 1)]]
                          : error_cases[plain_cases[random_range(0, plain_cases.size() - 1)]];
        send(0, case_packet(item));
      end
      wait_idle(4000, "cut chains back to back");
    end
    check_counters("errors");
  endtask

