// Stall hold checker

module acq_stall_check
  import acq_stall_map::*;
(
  input logic               clk,
  input logic               smp_valid,
  input logic               res_ready,
  input logic               res_valid,
  input logic               res_last,
  input logic               samples_owed,
  input logic               reset,
  input logic [2:0]         sources,
  input logic [BYPASS_SLOTS-1:0] bypass,
  input logic [REGIONS-1:0] copies,
  input logic [GATES-1:0]   enables,
  input logic [BITS-1:0]    registers,
  input int                 connected_bits
);

  localparam int LONGEST = 6;
  localparam int REPORTS = 20;

  logic [GATES-1:0] region_gates [REGIONS];
  logic [BITS-1:0]  region_registers [REGIONS];
  longint           region_bits [REGIONS];

  // Model of the two stall registers, built from the ports
  logic             armed = 1'b0;
  logic             reset_seen = 1'b0;
  logic             request_last = 1'b0;
  logic             owed_last = 1'b0;
  logic             reset_last = 1'b1;
  logic             port_model = 1'b0;
  logic             hold_last = 1'b0;
  logic [2:0]       sources_last = 3'b000;
  logic             hold_before = 1'b0;
  logic [2:0]       sources_before = 3'b000;
  logic             valid_last = 1'b0;
  logic             last_report_last = 1'b0;
  logic [GATES-1:0] enables_last;
  logic [BITS-1:0]  registers_last;
  bit [BITS-1:0]    moved;
  longint           edge_count = 0;

  // Stall being measured
  bit               measuring = 1'b0;
  longint           onset;
  longint           hold_end;
  longint           last_open [REGIONS];

  // Results
  int               faults = 0;
  longint           held_edges = 0;
  longint           source_edges [3];
  longint           raised_edges = 0;
  longint           clearing_edges = 0;
  longint           clearing_opened = 0;
  longint           rule_checks = 0;
  int               source_runs = 0;
  longint           bypass_edges [BYPASS_SLOTS];
  longint           bypass_opened [BYPASS_SLOTS];
  int               rule_of [int];
  longint           stalls = 0;
  int               longest [REGIONS];
  longint           latencies [REGIONS][1:LONGEST];
  bit [GATES-1:0]   seen_open = '0;
  longint           active_edges [REGIONS];

  // Duty of the stall requests during a pass
  bit               in_pass = 1'b0;
  int               passes = 0;
  longint           pass_cycles;
  longint           pass_requested;
  longint           pass_valid_low;
  longint           pass_ready_low;

  function automatic string edge_text(input longint at);
    if (measuring && at >= onset)
      return $sformatf("edge %0d of a stall that began at edge %0d", at - onset + 1, onset);
    return $sformatf("edge %0d", at);
  endfunction

  task automatic fault(input string message);
    faults++;
    if (faults <= REPORTS)
      $display("STALL FAIL %s at %0.3f us", message, $realtime / 1000.0);
    if (faults == 1)
      $error("stall check: %s", message);
  endtask

  function automatic string source_text(input logic [2:0] raised);
    string text;
    text = "";
    if (raised[2])
      text = "reset";
    if (raised[1])
      text = {text, text != "" ? " and " : "", "pass_start"};
    if (raised[0])
      text = {text, text != "" ? " and " : "", "pass_abort"};
    return text;
  endfunction

  // Gates that may open at a held edge with these terms raised
  function automatic logic [GATES-1:0] may_open(input logic [2:0] raised);
    logic [GATES-1:0] gates;
    for (int gate = 0; gate < GATES; gate++)
      gates[gate] = GATE_MAY_OPEN[gate][raised];
    return gates;
  endfunction

  // Bypass gates whose own term is 1
  function automatic logic [GATES-1:0] bypassed(input logic [BYPASS_SLOTS-1:0] terms);
    logic [GATES-1:0] gates;
    for (int gate = 0; gate < GATES; gate++)
      gates[gate] = GATE_BYPASS[gate] >= 0 && terms[GATE_BYPASS[gate]] === 1'b1;
    return gates;
  endfunction

  function automatic string bypass_text(input int gate);
    if (GATE_BYPASS[gate] < 0)
      return "";
    return $sformatf(" with no %s (%s 0)", BYPASS_LABEL[GATE_BYPASS[gate]], BYPASS_TERM[GATE_BYPASS[gate]]);
  endfunction

  // Compare a word of a clearing gate with its declared value after the edge
  // A bit from the pass settings may change at the first edge of a run of
  // held edges with the same terms raised only, because the settings stay
  // still through a pass.
  task automatic check_rule(input int rule, input bit first, input longint at);
    int    word;
    string value;
    bit    wrong;
    word = RULE_WORD[rule];
    value = RULE_VALUE[rule];
    wrong = 1'b0;
    for (int bit_index = 0; bit_index < WORD_WIDTH[word]; bit_index++) begin
      logic now;
      logic previous;
      byte  expected;
      now = registers[WORD_OFFSET[word] + bit_index];
      previous = registers_last[WORD_OFFSET[word] + bit_index];
      expected = value[WORD_WIDTH[word] - 1 - bit_index];
      case (expected)
        "0": wrong |= now !== 1'b0;
        "1": wrong |= now !== 1'b1;
        "k": wrong |= now !== previous;
        "s": wrong |= !first && now !== previous;
        default: wrong = 1'b1;
      endcase
    end
    rule_checks++;
    if (wrong) begin
      string actual;
      actual = "";
      for (int bit_index = WORD_WIDTH[word] - 1; bit_index >= 0; bit_index--)
        actual = {actual, $sformatf("%b", registers[WORD_OFFSET[word] + bit_index])};
      fault($sformatf("region %0d register %s is %s after %s with %s raised, its declaration gives %s",
                      GATE_REGION[WORD_GATE[word]], WORD_NAME[word], actual, edge_text(at),
                      source_text(RULE_SOURCES[rule]), value));
    end
  endtask

  function automatic bit region_open(input logic [GATES-1:0] gate_enables, input int region);
    return (gate_enables & region_gates[region]) != '0;
  endfunction

  function automatic bit word_moved(input int word);
    for (int bit_index = WORD_OFFSET[word]; bit_index < WORD_OFFSET[word] + WORD_WIDTH[word]; bit_index++)
      if (moved[bit_index])
        return 1'b1;
    return 1'b0;
  endfunction

  // List the regions and check the connections against the map
  initial begin
    for (int region = 0; region < REGIONS; region++) begin
      region_gates[region] = '0;
      region_registers[region] = '0;
      region_bits[region] = 0;
      longest[region] = 0;
      active_edges[region] = 0;
      for (int length = 1; length <= LONGEST; length++)
        latencies[region][length] = 0;
    end
    for (int gate = 0; gate < GATES; gate++)
      region_gates[GATE_REGION[gate]][gate] = 1'b1;
    for (int word = 0; word < WORDS; word++) begin
      region_bits[GATE_REGION[WORD_GATE[word]]] += WORD_WIDTH[word];
      for (int bit_index = WORD_OFFSET[word]; bit_index < WORD_OFFSET[word] + WORD_WIDTH[word]; bit_index++)
        region_registers[GATE_REGION[WORD_GATE[word]]][bit_index] = 1'b1;
    end
    $display("stall check: %s, %0d regions, %0d clock gates, %0d register bits", TARGET, REGIONS, GATES, BITS);
    for (int region = 0; region < REGIONS; region++) begin
      $display("stall check: region %0d: %0d gates, %0d register bits (%s)", region,
               $countones(region_gates[region]), region_bits[region], REGION_UNITS[region]);
      if (region_bits[region] == 0)
        fault($sformatf("region %0d covers no register", region));
    end
    if (connected_bits != BITS)
      fault($sformatf("%0d register bits connected, the map lists %0d", connected_bits, BITS));

    // List the gates that a start, an abort or the reset may open under a hold
    $display("stall check: %0d hold gates stay closed through every hold, %0d clearing gates may open at a held edge with a start, abort or reset",
             GATES - CLEARING - BYPASSES, CLEARING);
    for (int gate = 0; gate < GATES; gate++)
      if (GATE_MAY_OPEN[gate] != '0)
        $display("stall check: region %0d clearing gate %s opens on %s", GATE_REGION[gate], GATE_NAME[gate],
                 GATE_SOURCES[gate]);
    for (int rule = 0; rule < RULES; rule++)
      if (RULE_WORD[rule] >= 0)
        rule_of[RULE_WORD[rule] * 8 + RULE_SOURCES[rule]] = rule;

    // List the gates that bypass the hold, each with its reason
    $display("stall check: %0d bypass gates open at a held edge exactly while their own term is 1", BYPASSES);
    for (int gate = 0; gate < GATES; gate++)
      if (GATE_BYPASS[gate] >= 0)
        $display("stall check: region %0d bypass gate %s opens for each %s (%s). %s", GATE_REGION[gate],
                 GATE_NAME[gate], BYPASS_LABEL[GATE_BYPASS[gate]], BYPASS_TERM[GATE_BYPASS[gate]],
                 BYPASS_REASON[GATE_BYPASS[gate]]);
    for (int slot = 0; slot < BYPASS_SLOTS; slot++) begin
      bypass_edges[slot] = 0;
      bypass_opened[slot] = 0;
    end
    for (int source = 0; source < 3; source++)
      source_edges[source] = 0;
  end

  always @(negedge clk) begin
    logic             request;
    logic             port_now;
    logic             copy_now;
    edge_count++;

    // Read the request of the last rising edge
    // The ports were driven at the falling edge before it, and samples_owed
    // is the value that the stall register read at that edge.
    request = (~smp_valid & owed_last) | ~res_ready;
    port_now = request & ~reset_last;
    copy_now = port_model & ~reset_last;

    // Start once the core reset has been seen to end
    if (reset === 1'b1)
      reset_seen = 1'b1;
    if (!armed && reset_seen && reset === 1'b0 && reset_last === 1'b0) begin
      armed = 1'b1;
      $display("stall check: armed at edge %0d", edge_count);
    end

    if (armed) begin
      // Compare the copies with the registered request
      for (int region = 0; region < REGIONS; region++)
        if (copies[region] !== copy_now)
          fault($sformatf("copy %0d is %b at %s, the ports give %b", region, copies[region],
                          edge_text(edge_count), copy_now));

      // Check the words of every clearing gate that a start, an abort or the reset opened
      if (hold_last && sources_last != 3'b000) begin
        bit first;
        bit opened;
        first = !(hold_before && sources_before == sources_last);
        opened = 1'b0;
        for (int gate = 0; gate < GATES; gate++)
          if (GATE_MAY_OPEN[gate][sources_last] && enables_last[gate] === 1'b1) begin
            clearing_opened++;
            opened = 1'b1;
          end
        clearing_edges += longint'(opened);
        for (int word = 0; word < WORDS; word++)
          if (GATE_MAY_OPEN[WORD_GATE[word]][sources_last] && enables_last[WORD_GATE[word]] === 1'b1) begin
            if (rule_of.exists(word * 8 + sources_last))
              check_rule(rule_of[word * 8 + sources_last], first, edge_count);
            else
              fault($sformatf("region %0d register %s has no declared value with %s raised",
                              GATE_REGION[WORD_GATE[word]], WORD_NAME[word], source_text(sources_last)));
          end
      end

      // Check that no other register moved at a held edge
      if (hold_last && registers !== registers_last) begin
        for (int bit_index = 0; bit_index < BITS; bit_index++)
          moved[bit_index] = registers[bit_index] !== registers_last[bit_index];
        for (int word = 0; word < WORDS; word++) begin
          if (!word_moved(word))
            continue;
          if (GATE_MAY_OPEN[WORD_GATE[word]][sources_last] && enables_last[WORD_GATE[word]] === 1'b1)
            continue;
          fault($sformatf("region %0d register %s changed at %s", GATE_REGION[WORD_GATE[word]],
                          WORD_NAME[word], edge_text(edge_count)));
        end
      end

      // Count the activity that shows each region connected and exercised
      seen_open |= enables;
      for (int region = 0; region < REGIONS; region++)
        if ((registers & region_registers[region]) !== (registers_last & region_registers[region]))
          active_edges[region]++;

      if (hold_last) begin
        held_edges++;
        raised_edges += longint'(sources_last != 3'b000);
        for (int source = 0; source < 3; source++)
          source_edges[source] += longint'(sources_last[2 - source]);
      end

      // Check every gate for the next edge if it is held
      // A hold gate must be closed. A clearing gate must be open where its
      // declaration opens it and closed where it closes it. A bypass gate
      // must be open while its term is 1, and is otherwise checked as the
      // hold or clearing gate that it is with the term at 0.
      if (copy_now) begin
        logic [GATES-1:0] bypass_open;
        bypass_open = bypassed(bypass);
        if (sources != 3'b000 && !(hold_last && sources_last == sources)) begin
          source_runs++;
          if (source_runs <= 5)
            $display("stall check: edge %0d is held with %s raised, %0d clearing gates may open",
                     edge_count + 1, source_text(sources), $countones(may_open(sources)));
        end
        for (int slot = 0; slot < BYPASSES; slot++)
          bypass_edges[slot] += longint'(bypass[slot] === 1'b1);
        for (int gate = 0; gate < GATES; gate++) begin
          if (bypass_open[gate]) begin
            if (enables[gate] !== 1'b1)
              fault($sformatf("region %0d bypass gate %s closed at %s, where a %s (%s 1) needs it open",
                              GATE_REGION[gate], GATE_NAME[gate], edge_text(edge_count + 1),
                              BYPASS_LABEL[GATE_BYPASS[gate]], BYPASS_TERM[GATE_BYPASS[gate]]));
            else
              bypass_opened[GATE_BYPASS[gate]]++;
          end
          else if (!GATE_MAY_OPEN[gate][sources] && enables[gate] !== 1'b0)
            fault($sformatf("region %0d gate %s open at %s%s%s", GATE_REGION[gate], GATE_NAME[gate],
                            edge_text(edge_count + 1),
                            sources != 3'b000 ? {" with ", source_text(sources), " raised"} : "",
                            bypass_text(gate)));
          else if (GATE_OPENS[gate][sources] && enables[gate] !== 1'b1)
            fault($sformatf("region %0d clearing gate %s closed at %s, where %s opens it",
                            GATE_REGION[gate], GATE_NAME[gate], edge_text(edge_count + 1), source_text(sources)));
        end
      end

      // Follow each stall from its first edge to the last edge it holds
      if (request && !request_last && !reset_last) begin
        measuring = 1'b1;
        onset = edge_count;
        hold_end = 0;
        for (int region = 0; region < REGIONS; region++)
          last_open[region] = region_open(enables_last, region) ? onset : onset - 1;
      end
      if (measuring && !request && request_last)
        hold_end = edge_count + 1;
      if (measuring)
        for (int region = 0; region < REGIONS; region++)
          if (region_open(enables & ~(copy_now ? may_open(sources) | bypassed(bypass) : '0), region))
            last_open[region] = edge_count + 1;
      if (measuring && hold_end == edge_count + 1) begin
        stalls++;
        for (int region = 0; region < REGIONS; region++) begin
          int length;
          length = int'((last_open[region] + 1 > onset ? last_open[region] + 1 : onset) - onset + 1);
          if (length > longest[region])
            longest[region] = length;
          latencies[region][length < LONGEST ? length : LONGEST]++;
        end
        measuring = 1'b0;
      end
      if (reset === 1'b1)
        measuring = 1'b0;

      // Count the requests of a pass, from the first owed sample to the last report
      if (in_pass) begin
        pass_cycles++;
        pass_requested += longint'(request === 1'b1);
        pass_valid_low += longint'(smp_valid === 1'b0 && owed_last === 1'b1);
        pass_ready_low += longint'(res_ready === 1'b0);
        if (valid_last && res_ready && last_report_last) begin
          $display("stall check: pass %0d: stall requested in %0d of %0d cycles (%0.1f%%), smp_valid low with samples owed in %0d (%0.1f%%), res_ready low in %0d (%0.1f%%)",
                   passes, pass_requested, pass_cycles, 100.0 * pass_requested / pass_cycles,
                   pass_valid_low, 100.0 * pass_valid_low / pass_cycles,
                   pass_ready_low, 100.0 * pass_ready_low / pass_cycles);
          passes++;
          in_pass = 1'b0;
        end
      end
      if (samples_owed === 1'b1 && owed_last === 1'b0) begin
        in_pass = 1'b1;
        pass_cycles = 0;
        pass_requested = 0;
        pass_valid_low = 0;
        pass_ready_low = 0;
      end
    end

    // Keep what the next falling edge compares with
    request_last = request;
    owed_last = samples_owed;
    reset_last = reset;
    port_model = port_now;
    hold_before = hold_last;
    sources_before = sources_last;
    hold_last = copy_now;
    sources_last = sources;
    valid_last = res_valid;
    last_report_last = res_last;
    enables_last = enables;
    registers_last = registers;
  end

  // Report each region and the verdict
  // A region whose registers never moved, or whose gates never opened, shows
  // nothing about its hold, and may be connected to the wrong nets.
  final begin
    for (int region = 0; region < REGIONS; region++) begin
      $display("stall check: region %0d: %0d of %0d gates seen open, registers moved at %0d edges, %0d stalls, held from edge %0d at the latest (edges 1 to %0d+: %0d %0d %0d %0d %0d %0d)",
               region, $countones(seen_open & region_gates[region]), $countones(region_gates[region]),
               active_edges[region], stalls, longest[region], LONGEST, latencies[region][1],
               latencies[region][2], latencies[region][3], latencies[region][4], latencies[region][5],
               latencies[region][6]);
      if (armed && stalls > 0 && (active_edges[region] == 0 || (seen_open & region_gates[region]) == '0)) begin
        $display("STALL FAIL region %0d shows no activity", region);
        faults++;
      end
    end
    for (int gate = 0; gate < GATES; gate++)
      if (!seen_open[gate])
        $display("stall check: gate %s (region %0d) never opened", GATE_NAME[gate], GATE_REGION[gate]);
    $display("stall check: %0d held edges checked, %0d of them with a start, abort or reset raised (reset %0d, pass_start %0d, pass_abort %0d)",
             held_edges, raised_edges, source_edges[0], source_edges[1], source_edges[2]);
    $display("stall check: at those edges the hold gates were checked closed, the clearing gates opened %0d times at %0d edges, and %0d register words were compared with their declared values",
             clearing_opened, clearing_edges, rule_checks);
    for (int slot = 0; slot < BYPASSES; slot++)
      $display("stall check: %0d held edges with a %s (%s 1), at which its bypass gates opened %0d times",
               bypass_edges[slot], BYPASS_LABEL[slot], BYPASS_TERM[slot], bypass_opened[slot]);
    if (faults == 0 && armed && stalls > 0)
      $display("STALL PASS");
    else
      $display("STALL FAIL %0d faults, %0d stalls measured", faults, stalls);
  end

endmodule
