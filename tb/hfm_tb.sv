module hfm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILL_DEPTH = 8192;
  localparam int PACKET_DEPTH = 16384;
  localparam int TAG_COUNT = 8192;
  localparam logic [15:0] CONTROL = 16'hFFFF;
  localparam logic [7:0] CONTROL_RESET = 8'd1;
  localparam logic [7:0] CONTROL_COUNT = 8'd2;
  localparam logic [7:0] CONTROL_DRAIN = 8'd3;
  localparam logic [12:0] PROBE_TAG = 13'h1FFF;   // never used by a case
  localparam int POWER_ON_RESET = 8;
  localparam int PROBE_LEAD = 2;
  localparam int GATED_EDGES = 3;                 // rst_n stage A, B and C
  localparam int FULL_WAIT = 500;                 // cycles of ray_ready low that end a capacity count
  localparam int LATER_PASSES = 40;               // 8 stream words and two rounds of 11 tiles make 30, with margin
  localparam int BURST_LENGTH = 72;               // 12 tiles of at least 6 entries
  localparam int DRAIN_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_PRINTS = 20;
  localparam real SUSTAINED_TESTS = 6.0;          // mip tests per cycle on the sustained workload

  // PORTS
  logic clk;
  logic rst_n;
  logic ray_valid;
  wire ray_ready;
  logic [175:0] ray_data;
  wire hit_valid;
  logic hit_ready;
  wire [79:0] hit_data;
  logic fill_valid;
  wire fill_ready;
  logic [12:0] fill_addr;
  logic [63:0] fill_data;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  hfm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  real period_ns;
  int period_ps;
  int high_ps;

  initial begin
    clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // ASSERTIONS
  // The design's assertions hold only once a reset has acted: from a random start state they are off until the power-on
  // reset has passed the three reset stages.
  initial begin
    $assertoff;
    repeat (POWER_ON_RESET + 4) @(posedge clk);
    $asserton;
  end

  // CASE
  string test_name;
  logic [95:0] fill_lines [0:FILL_DEPTH-1];
  logic [191:0] packet_lines [0:PACKET_DEPTH-1];
  logic [83:0] hit_lines [0:PACKET_DEPTH-1];
  logic [31:0] counts [0:6];
  logic [15:0] test_lines [0:PACKET_DEPTH-1];     // model's mip tests of each ray, in hit line order
  int fill_total;
  int packet_total;
  int hit_total;
  logic [175:0] probe_packet;

  // RUN SETTINGS
  int ray_gap_percent;
  int fill_gap_percent;
  int hit_stall_percent;
  bit long_stalls;
  bit phased;
  bit throughput_run;
  bit burst_run;
  bit count_first;

  // SCOREBOARD
  logic [79:0] expected [0:TAG_COUNT-1];
  bit known [0:TAG_COUNT-1];
  bit droppable [0:TAG_COUNT-1];
  bit accepted [0:TAG_COUNT-1];
  bit answered [0:TAG_COUNT-1];
  int tag_tests [0:TAG_COUNT-1];
  int hit_edges [0:PACKET_DEPTH-1];
  int hit_tests [0:PACKET_DEPTH-1];
  int accept_epoch [0:TAG_COUNT-1];
  int accept_edge [0:PACKET_DEPTH-1];
  int epoch;
  int outstanding;
  int errors;

  // STREAM STATE
  int edge_count;
  int last_low_edge;
  int fill_next;
  bit copy_valid;                                 // last word written, offered again around resets
  logic [12:0] copy_addr;
  logic [63:0] copy_data;
  int fills_accepted;
  int packet_next;
  int packets_accepted;
  int rays_accepted;
  int hits_received;
  int probes_taken;
  int ray_gap;
  int fill_gap;
  int ray_offer_index;
  bit ray_offer_probe;
  int fill_offer_kind;                            // 1 stream, 2 copy of the last word, 3 word at the reset edge
  bit fill_copy_pending;
  bit ray_fire;
  bit fill_fire;
  bit hit_fire;
  bit hit_held;
  logic [79:0] hit_word;
  int first_ray_edge;
  int last_hit_edge;
  int first_accept_edge;
  int last_accept_edge;

  // RESET SEQUENCER
  typedef enum int {RESET_IDLE, RESET_WAIT, RESET_LEAD, RESET_LOW} reset_state_t;
  reset_state_t reset_state;
  int reset_count;
  int reset_length;
  bit reset_probes;
  bit reset_fill;
  logic [12:0] reset_fill_addr;
  logic [63:0] reset_fill_data;
  int hit_open;
  int resets_done;

  // CAPACITY COUNT
  bit counting;
  int count_taken;
  int full_run;
  int capacity;

  // DRAIN AFTER A COUNT
  bit stalled [0:TAG_COUNT-1];
  int stalled_total;
  int stalled_left;
  int later_passes;

  // HIT READY PATTERN
  int stall_count;
  bit stall_low;

  // TRAFFIC PHASES
  int phase_count;
  bit phase_busy;
  bit phase_stall;

  // END
  bit draining;
  int drain_count;
  int idle_cycles;
  bit finished;

  // REPORTING
  function automatic string status_name(logic [2:0] status);
    case (status)
      3'd0: return "hit";
      3'd1: return "miss";
      3'd2: return "step-limit";
      3'd3: return "slot-invalid";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic real q6_10(logic [15:0] value);
    return $itor($signed(value)) / 1024.0;
  endfunction

  function automatic string describe(logic [79:0] word);
    return $sformatf("tag %0d %s t %0.4f (%h) x %0.4f (%h) y %0.4f (%h) z %0.4f (%h)", word[79:67],
                     status_name(word[66:64]), q6_10(word[63:48]), word[63:48], q6_10(word[47:32]), word[47:32],
                     q6_10(word[31:16]), word[31:16], q6_10(word[15:0]), word[15:0]);
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", edge_count, text);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR further errors not printed");
  endtask

  // SETUP
  function automatic bit load_case();
    int ray_line;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("hfm_tb: no +test=NAME given");
      return 1'b0;
    end

    for (int i = 0; i < FILL_DEPTH; i++)
      fill_lines[i] = '0;
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      packet_lines[i] = '0;
      hit_lines[i] = '0;
      test_lines[i] = '0;
      accept_edge[i] = -1;
    end
    for (int i = 0; i < 7; i++)
      counts[i] = '0;
    $readmemh({"tests/cases/", test_name, "/counts.hex"}, counts);
    $readmemh({"tests/cases/", test_name, "/fill.hex"}, fill_lines);
    $readmemh({"tests/cases/", test_name, "/packets.hex"}, packet_lines);
    $readmemh({"tests/cases/", test_name, "/hits.hex"}, hit_lines);
    $readmemh({"tests/cases/", test_name, "/tests.hex"}, test_lines);
    fill_total = counts[0];
    packet_total = counts[1];
    hit_total = counts[2];
    if (packet_total == 0 || fill_total > FILL_DEPTH || packet_total > PACKET_DEPTH || hit_total > PACKET_DEPTH) begin
      $display("hfm_tb: case %s is missing or too large", test_name);
      return 1'b0;
    end

    for (int i = 0; i < TAG_COUNT; i++) begin
      expected[i] = '0;
      known[i] = 1'b0;
      droppable[i] = 1'b0;
      accepted[i] = 1'b0;
      answered[i] = 1'b0;
      tag_tests[i] = 0;
      accept_epoch[i] = 0;
    end
    for (int i = 0; i < hit_total; i++) begin
      logic [12:0] tag;
      tag = hit_lines[i][79:67];
      if (tag == PROBE_TAG) begin
        $display("hfm_tb: case %s uses the probe tag", test_name);
        return 1'b0;
      end
      known[tag] = 1'b1;
      droppable[tag] = hit_lines[i][80];
      expected[tag] = hit_lines[i][79:0];
      tag_tests[tag] = test_lines[i];
    end

    ray_line = -1;
    for (int i = packet_total - 1; i >= 0; i--)
      if (packet_lines[i][191:176] != CONTROL && !packet_lines[i][175])
        ray_line = i;
    probe_packet = '0;
    if (ray_line >= 0) begin
      probe_packet = packet_lines[ray_line][175:0];
      probe_packet[172:160] = PROBE_TAG;
    end
    return 1'b1;
  endfunction

  task automatic choose_settings();
    ray_gap_percent = 0;
    fill_gap_percent = 0;
    hit_stall_percent = 0;
    long_stalls = 1'b0;
    phased = 1'b0;
    throughput_run = 1'b0;
    burst_run = 1'b0;
    count_first = 1'b0;
    case (test_name)
      "directed": begin
        ray_gap_percent = 30;
        fill_gap_percent = 5;
        hit_stall_percent = 20;
      end
      "random": begin
        ray_gap_percent = 40;
        fill_gap_percent = 20;
        hit_stall_percent = 30;
        phased = 1'b1;
      end
      "workload", "coherent": throughput_run = 1'b1;
      "burst": burst_run = 1'b1;
      "fill_traffic": begin
        ray_gap_percent = 25;
        fill_gap_percent = 20;
        hit_stall_percent = 20;
        phased = 1'b1;
      end
      "conflict": hit_stall_percent = 5;
      "config", "shallow": begin
        ray_gap_percent = 20;
        fill_gap_percent = 5;
        hit_stall_percent = 25;
      end
      "backpressure": begin
        ray_gap_percent = 10;
        long_stalls = 1'b1;
        count_first = 1'b1;
      end
      "reset": begin
        ray_gap_percent = 10;
        hit_stall_percent = 10;
      end
      default: begin
        ray_gap_percent = 20;
        hit_stall_percent = 20;
      end
    endcase
  endtask

  // HIT CHECK
  task automatic check_hit(logic [79:0] word);
    logic [12:0] tag;

    tag = word[79:67];
    if (tag == PROBE_TAG) begin
      error($sformatf("hit of a ray offered around a reset, which must be dropped: %s", describe(word)));
      return;
    end
    if (!known[tag]) begin
      error($sformatf("hit with an unknown tag: %s", describe(word)));
      return;
    end
    if (answered[tag]) begin
      error($sformatf("second hit for one ray: %s", describe(word)));
      return;
    end
    answered[tag] = 1'b1;
    if (!accepted[tag]) begin
      error($sformatf("hit for a ray not yet accepted: %s", describe(word)));
      return;
    end
    if (accept_epoch[tag] != epoch) begin
      error($sformatf("hit of a ray dropped by a reset: %s", describe(word)));
      return;
    end
    outstanding--;
    if (word !== expected[tag]) begin
      error($sformatf("hit mismatch, tag %0d", tag));
      if (errors <= ERROR_PRINTS) begin
        $display("    got      %s", describe(word));
        $display("    expected %s", describe(expected[tag]));
      end
    end
  endtask

  // RAYS HELD THROUGH A COUNT
  // Every entry holds a finished ray once a count ends. Each tile sends its finished rays in turn and the collector
  // takes the tiles in turn, so a later ray can pass them only from a tile that has sent all of its own.
  task automatic mark_stalled();
    stalled_total = 0;
    later_passes = 0;
    for (int i = 0; i < TAG_COUNT; i++) begin
      stalled[i] = accepted[i] && !answered[i] && accept_epoch[i] == epoch;
      if (stalled[i])
        stalled_total++;
    end
    stalled_left = stalled_total;
  endtask

  task automatic check_drain(logic [12:0] tag);
    if (stalled[tag]) begin
      stalled[tag] = 1'b0;
      stalled_left--;
      if (stalled_left == 0)
        $display("hfm_tb: the %0d rays held through the count left with %0d later hits ahead of the last",
                 stalled_total, later_passes);
    end else begin
      later_passes++;
      if (later_passes == LATER_PASSES + 1)
        error($sformatf("%0d later hits left ahead of %0d of the %0d rays held through the count", later_passes,
                        stalled_left, stalled_total));
    end
  endtask

  // ONE CYCLE
  // Inputs change and outputs are sampled at the falling edge, half a cycle away from the edge that acts on them.
  task automatic step();
    bit forbidden;
    bit progress;
    bit lines_done;

    edge_count++;
    forbidden = last_low_edge >= 0 && edge_count - last_low_edge <= GATED_EDGES;
    progress = ray_fire || fill_fire || hit_fire || reset_state != RESET_IDLE || counting || draining;

    // TRANSFERS AT THE LAST RISING EDGE
    if (ray_fire) begin
      if (forbidden)
        error($sformatf("ray accepted %0d cycles after rst_n was sampled low", edge_count - last_low_edge));
      if (ray_offer_probe) begin
        probes_taken++;
      end else begin
        logic [191:0] line;
        line = packet_lines[ray_offer_index];
        accept_edge[ray_offer_index] = edge_count;
        if (first_accept_edge < 0)
          first_accept_edge = edge_count;
        last_accept_edge = edge_count;
        packets_accepted++;
        if (!line[175]) begin
          logic [12:0] tag;
          tag = line[172:160];

          // A long case sends a tag again once its hit has left, so the entry is loaded from this ray's own
          // hit line. Rays and hit lines are in the same order.
          if (accepted[tag] && !answered[tag] && (accept_epoch[tag] == epoch || !droppable[tag]))
            error($sformatf("tag %0d sent again before the hit of its last ray", tag));
          expected[tag] = hit_lines[rays_accepted][79:0];
          droppable[tag] = hit_lines[rays_accepted][80];
          tag_tests[tag] = test_lines[rays_accepted];
          answered[tag] = 1'b0;
          accepted[tag] = 1'b1;
          accept_epoch[tag] = epoch;
          outstanding++;
          rays_accepted++;
          if (first_ray_edge < 0)
            first_ray_edge = edge_count;
          if (counting)
            count_taken++;
        end
        packet_next = ray_offer_index + 1;
        if (ray_gap_percent > 0 && $urandom_range(99, 0) < ray_gap_percent)
          ray_gap = $urandom_range(4, 1);
      end
    end

    if (fill_fire) begin
      if (forbidden)
        error($sformatf("fill word accepted %0d cycles after rst_n was sampled low", edge_count - last_low_edge));
      if (fill_offer_kind == 2) begin
        fill_copy_pending = 1'b0;
      end else if (fill_offer_kind == 3) begin
        copy_addr = fill_addr;
        copy_data = fill_data;
      end else begin
        copy_valid = 1'b1;
        copy_addr = fill_addr;
        copy_data = fill_data;
        fill_next++;
        fills_accepted++;
        if (fill_gap_percent > 0 && $urandom_range(99, 0) < fill_gap_percent)
          fill_gap = $urandom_range(3, 1);
      end
    end

    if (fill_offer_kind == 3 && !fill_fire)
      error("the fill word offered at the edge that samples rst_n low was not taken");

    if (hit_fire) begin
      if (forbidden)
        error($sformatf("hit taken %0d cycles after rst_n was sampled low: %s", edge_count - last_low_edge,
                        describe(hit_word)));
      check_hit(hit_word);
      if (stalled_left > 0)
        check_drain(hit_word[79:67]);
      if (hits_received < PACKET_DEPTH) begin
        hit_edges[hits_received] = edge_count;
        hit_tests[hits_received] = tag_tests[hit_word[79:67]];
      end
      hits_received++;
      last_hit_edge = edge_count;
    end

    // RESET SAMPLED AT THAT EDGE
    if (rst_n === 1'b0) begin
      last_low_edge = edge_count;
      epoch++;
      outstanding = 0;
      stalled_left = 0;
    end

    // PORT RULES
    if (last_low_edge >= 0) begin
      if ($isunknown(ray_ready))
        error("ray_ready is unknown");
      if ($isunknown(fill_ready))
        error("fill_ready is unknown");
      if ($isunknown(hit_valid))
        error("hit_valid is unknown");
      if (hit_valid === 1'b1 && $isunknown(hit_data))
        error("hit_data is unknown while hit_valid is high");
      if (edge_count - last_low_edge > GATED_EDGES && fill_ready !== 1'b1)
        error("fill_ready is low out of reset");
    end
    if (hit_held && edge_count - last_low_edge > GATED_EDGES) begin
      if (hit_valid !== 1'b1)
        error($sformatf("hit_valid fell before the hit was taken: %s", describe(hit_word)));
      else if (hit_data !== hit_word)
        error($sformatf("hit_data changed while hit_ready was low: %s became %s", describe(hit_word),
                        describe(hit_data)));
    end

    // CAPACITY COUNT
    if (counting) begin
      if (ray_ready === 1'b1)
        full_run = 0;
      else
        full_run++;
      if (full_run >= FULL_WAIT) begin
        counting = 1'b0;
        mark_stalled();
        if (capacity < 0) begin
          capacity = count_taken;
          $display("hfm_tb: %0d rays taken with hit_ready low before ray_ready stayed low", count_taken);
          if (count_taken < BURST_LENGTH)
            error($sformatf("only %0d rays taken with hit_ready low, fewer than 12 tiles of 6 entries", count_taken));
        end else begin
          $display("hfm_tb: %0d rays taken with hit_ready low after the resets (%0d after power-on)", count_taken,
                   capacity);
          if (count_taken != capacity)
            error($sformatf("%0d rays taken with hit_ready low after the resets, %0d after power-on", count_taken,
                            capacity));
        end
      end
    end

    // RESET SEQUENCER
    if (reset_state == RESET_WAIT && reset_count == 0) begin
      reset_state = RESET_LEAD;
      reset_count = PROBE_LEAD;
    end
    if (reset_state == RESET_LEAD && reset_count == 0) begin
      reset_state = RESET_LOW;
      reset_count = reset_length;
    end
    if (reset_state == RESET_LOW && reset_count == 0) begin
      reset_state = RESET_IDLE;
      resets_done++;
      hit_open = GATED_EDGES;
      fill_copy_pending = copy_valid;
    end

    // CONTROL LINES
    lines_done = 1'b0;
    while (reset_state == RESET_IDLE && !lines_done && packet_next < packet_total &&
           packet_lines[packet_next][191:176] == CONTROL) begin
      logic [191:0] line;
      line = packet_lines[packet_next];
      case (line[15:8])
        CONTROL_RESET: begin
          if (counting) begin
            error($sformatf("case ran out of rays after %0d with hit_ready low", count_taken));
            counting = 1'b0;
          end
          reset_length = int'(line[7:0]);
          reset_probes = 1'b1;
          reset_fill = line[32];
          reset_fill_addr = line[140:128];
          reset_fill_data = line[127:64];
          reset_state = line[31:16] == 0 ? RESET_LEAD : RESET_WAIT;
          reset_count = line[31:16] == 0 ? PROBE_LEAD : int'(line[31:16]);
          packet_next++;
        end
        CONTROL_COUNT: begin
          counting = 1'b1;
          count_taken = 0;
          full_run = 0;
          packet_next++;
        end
        CONTROL_DRAIN: begin
          if (outstanding == 0)
            packet_next++;
          else
            lines_done = 1'b1;
        end
        default: begin
          error($sformatf("unknown control line %h", line));
          packet_next++;
        end
      endcase
    end

    // TRAFFIC PHASES
    // Phased runs switch between back-to-back rays and sparse ones, and between a free and a mostly stalled hit port,
    // so that the tiles' entries and the collector's buffers are filled as well as drained.
    if (phased) begin
      if (phase_count == 0) begin
        phase_busy = $urandom_range(1, 0) == 1;
        phase_stall = $urandom_range(3, 0) == 0;
        phase_count = $urandom_range(400, 100);
        ray_gap_percent = phase_busy ? 0 : 60;
        hit_stall_percent = phase_stall ? 90 : 10;
      end
      phase_count--;
    end

    // RESET AND PROBES
    // Rays offered around a reset carry a tag that no case uses. Any the block takes must be dropped, because it
    // can take them only at or before the edge that samples rst_n low.
    ray_valid = 1'b0;
    ray_offer_probe = 1'b0;
    fill_valid = 1'b0;
    fill_offer_kind = 0;
    rst_n = 1'b1;
    if (reset_state == RESET_LEAD || reset_state == RESET_LOW) begin
      rst_n = reset_state != RESET_LOW;
      if (reset_probes) begin
        ray_valid = 1'b1;
        ray_data = probe_packet;
        ray_offer_probe = 1'b1;
        if (reset_fill && reset_state == RESET_LOW && reset_count == reset_length) begin
          fill_valid = 1'b1;
          fill_addr = reset_fill_addr;
          fill_data = reset_fill_data;
          fill_offer_kind = 3;
        end else if (copy_valid) begin
          fill_valid = 1'b1;
          fill_addr = copy_addr;
          fill_data = copy_data;
          fill_offer_kind = 2;
        end
      end
    end
    if (reset_state != RESET_IDLE)
      reset_count--;

    // RAYS
    if (reset_state == RESET_IDLE && packet_next < packet_total && !draining) begin
      logic [191:0] line;
      line = packet_lines[packet_next];
      // opening count of the backpressure run
      if (count_first && line[191:176] != CONTROL && fills_accepted >= line[191:176]) begin
        count_first = 1'b0;
        counting = 1'b1;
        count_taken = 0;
        full_run = 0;
      end
      if (line[191:176] != CONTROL && fills_accepted >= line[191:176] && (ray_gap == 0 || counting)) begin
        ray_valid = 1'b1;
        ray_data = line[175:0];
        ray_offer_index = packet_next;
      end
    end
    if (!ray_valid && ray_gap > 0)
      ray_gap--;
    if (counting && !ray_valid && reset_state == RESET_IDLE && !lines_done) begin
      error($sformatf("case ran out of rays after %0d with hit_ready low", count_taken));
      counting = 1'b0;
    end

    // FILL WORDS
    if (reset_state == RESET_IDLE || reset_state == RESET_WAIT) begin
      if (fill_copy_pending) begin
        fill_valid = 1'b1;
        fill_addr = copy_addr;
        fill_data = copy_data;
        fill_offer_kind = 2;
      end else if (fill_next < fill_total && hits_received >= fill_lines[fill_next][95:80] && fill_gap == 0) begin
        fill_valid = 1'b1;
        fill_addr = fill_lines[fill_next][76:64];
        fill_data = fill_lines[fill_next][63:0];
        fill_offer_kind = 1;
      end
    end
    if (!fill_valid && fill_gap > 0)
      fill_gap--;

    // HIT READY
    if (reset_state == RESET_LEAD || reset_state == RESET_LOW || hit_open > 0 || draining) begin
      hit_ready = 1'b1;
    end else if (counting) begin
      hit_ready = 1'b0;
    end else if (long_stalls) begin
      if (stall_count == 0) begin
        stall_low = !stall_low;
        stall_count = stall_low ? $urandom_range(300, 20) : $urandom_range(40, 1);
      end
      stall_count--;
      hit_ready = !stall_low && $urandom_range(99, 0) >= 30;
    end else begin
      hit_ready = hit_stall_percent == 0 || $urandom_range(99, 0) >= hit_stall_percent;
    end
    if (hit_open > 0 && reset_state == RESET_IDLE)
      hit_open--;

    // TRANSFERS AT THE NEXT RISING EDGE
    ray_fire = ray_valid && ray_ready === 1'b1;
    fill_fire = fill_valid && fill_ready === 1'b1;
    hit_fire = hit_ready && hit_valid === 1'b1;
    hit_held = hit_valid === 1'b1 && !hit_ready;
    hit_word = hit_data;

    // END OF RUN
    if (!draining && reset_state == RESET_IDLE && !counting && packet_next >= packet_total && fill_next >= fill_total &&
        !fill_copy_pending && outstanding == 0) begin
      draining = 1'b1;
      drain_count = DRAIN_CYCLES;
    end
    if (draining) begin
      drain_count--;
      if (drain_count <= 0)
        finished = 1'b1;
    end

    // WATCHDOG
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      error($sformatf("no transfer for %0d cycles: %0d of %0d packets, %0d of %0d fill words, %0d rays unanswered",
                      idle_cycles, packet_next, packet_total, fill_next, fill_total, outstanding));
      finished = 1'b1;
    end
    if (edge_count >= CYCLE_LIMIT) begin
      error($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      finished = 1'b1;
    end
  endtask

  // FINAL CHECKS
  task automatic report();
    int missing;
    int window;

    missing = 0;
    for (int i = 0; i < TAG_COUNT; i++)
      if (known[i] && !droppable[i] && !answered[i]) begin
        missing++;
        error($sformatf("no hit for tag %0d (%s)", i, accepted[i] ? "accepted" : "never accepted"));
      end

    if (burst_run) begin
      int run;
      run = 0;
      while (run < packet_total && run <= BURST_LENGTH && accept_edge[run] >= 0 &&
             accept_edge[run] == accept_edge[0] + run)
        run++;
      $display("hfm_tb: burst accepted %0d packets in %0d cycles, %0d back to back from the first", packets_accepted,
               last_accept_edge - first_accept_edge + 1, run);
      $display("FIGURE burst_packets_per_cycle %0.3f",
               $itor(packets_accepted) / $itor(last_accept_edge - first_accept_edge + 1));
      if (run <= BURST_LENGTH)
        error($sformatf("packet %0d of the burst was not accepted in the cycle after the one before it", run));
    end

    // The sustained rate counts the tests of the rays answered between the tenth and the ninetieth
    // percentile of the hits, which leaves out the start, when the entries fill, and the drain.
    if (throughput_run && first_ray_edge >= 0 && last_hit_edge >= first_ray_edge && hits_received >= 20 &&
        hits_received <= PACKET_DEPTH) begin
      int first_hit;
      int last_hit;
      int steady_tests;
      real sustained;
      window = last_hit_edge - first_ray_edge + 1;
      first_hit = hits_received / 10;
      last_hit = hits_received * 9 / 10;
      steady_tests = 0;
      for (int i = first_hit + 1; i <= last_hit; i++)
        steady_tests += hit_tests[i];
      sustained = $itor(steady_tests) / $itor(hit_edges[last_hit] - hit_edges[first_hit]);
      $display("hfm_tb: sustained over hits %0d to %0d, %0d tests in %0d of the %0d cycles", first_hit, last_hit,
               steady_tests, hit_edges[last_hit] - hit_edges[first_hit], window);
      $display("FIGURE mip_tests_per_cycle %0.3f", sustained);
      $display("FIGURE mip_tests_per_cycle_whole_run %0.3f", $itor(counts[4]) / $itor(window));
      $display("FIGURE mip_reads_per_test %0.3f", $itor(counts[5]) / $itor(counts[4]));
      $display("FIGURE mip_bank_occupancy %0.3f", sustained * $itor(counts[5]) / $itor(counts[4]) / 4.0);
      $display("FIGURE cycles %0d", window);
      if (test_name == "workload" && sustained < SUSTAINED_TESTS)
        error($sformatf("%0.3f mip tests per cycle sustained on the workload, at least %0.1f required", sustained,
                        SUSTAINED_TESTS));
    end

    if (test_name == "reset" && capacity < 0)
      error("the rays taken with hit_ready low were never counted");

    $display("hfm_tb: %s: %0d packets, %0d rays, %0d hits, %0d fill words, %0d resets, %0d probes taken, %0d cycles of %0d ps",
             test_name, packets_accepted, rays_accepted, hits_received, fills_accepted, resets_done, probes_taken,
             edge_count, period_ps);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("hfm_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    int seed;

    rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    hit_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    epoch = 0;
    outstanding = 0;
    edge_count = 0;
    last_low_edge = -1;
    fill_next = 0;
    copy_valid = 1'b0;
    copy_addr = '0;
    copy_data = '0;
    fills_accepted = 0;
    packet_next = 0;
    packets_accepted = 0;
    rays_accepted = 0;
    hits_received = 0;
    probes_taken = 0;
    ray_gap = 0;
    fill_gap = 0;
    ray_offer_index = 0;
    ray_offer_probe = 1'b0;
    fill_offer_kind = 0;
    fill_copy_pending = 1'b0;
    ray_fire = 1'b0;
    fill_fire = 1'b0;
    hit_fire = 1'b0;
    hit_held = 1'b0;
    hit_word = '0;
    first_ray_edge = -1;
    last_hit_edge = -1;
    first_accept_edge = -1;
    last_accept_edge = -1;
    reset_state = RESET_LOW;
    reset_count = POWER_ON_RESET;
    reset_length = POWER_ON_RESET;
    reset_probes = 1'b0;
    reset_fill = 1'b0;
    reset_fill_addr = '0;
    reset_fill_data = '0;
    hit_open = 0;
    resets_done = 0;
    counting = 1'b0;
    count_taken = 0;
    full_run = 0;
    capacity = -1;
    stalled_total = 0;
    stalled_left = 0;
    later_passes = 0;
    for (int i = 0; i < TAG_COUNT; i++)
      stalled[i] = 1'b0;
    stall_count = 0;
    stall_low = 1'b1;
    phase_count = 0;
    phase_busy = 1'b0;
    phase_stall = 1'b0;
    draining = 1'b0;
    drain_count = 0;
    idle_cycles = 0;
    finished = 1'b0;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!load_case()) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      choose_settings();
      $display("hfm_tb: %s: %0d fill words, %0d packets, %0d rays", test_name, fill_total, packet_total, hit_total);
      while (!finished) begin
        @(negedge clk);
        step();
      end
      report();
    end
  end

endmodule
