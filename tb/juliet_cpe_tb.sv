// Self-checking top-level testbench, driven by the vectors in tests/cases

`timescale 1ns/1ps

// Rising edges of the clock gates' outputs by stage, which monitors bound into every
// ICG cell count when the gate bench runs this testbench. A package holds the counts,
// so that the monitors need no reference into the testbench's hierarchy.
package juliet_cpe_gate_pkg;

  localparam int MAX_TILES = 16;
  localparam int STAGES = juliet_cpe_gate_table::STAGES;

  bit    monitored = 1'b0;
  int    tile_count [0:MAX_TILES-1][0:STAGES] = '{default: '{default: 0}};
  int    tile_pulses [0:MAX_TILES-1][0:STAGES] = '{default: '{default: 0}};
  int    top_count [0:STAGES] = '{default: 0};
  int    top_pulses [0:STAGES] = '{default: 0};
  int    pool_count [0:MAX_TILES-1] = '{default: 0};
  int    pool_pulses [0:MAX_TILES-1] = '{default: 0};
  int    unchecked = 0;
  int    unplaced = 0;
  string unplaced_name = "";

endpackage

module juliet_cpe_tb;

  localparam int MIN_TILES = 12;
  localparam int MAX_TILES = juliet_cpe_gate_pkg::MAX_TILES;

  localparam int MAX_EDGES = 8192;
  localparam int MAX_GROUPS = 4096;
  localparam int MAX_ALTERNATIVES = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_MESSAGES = 256;
  localparam int MAX_CANDIDATES = 32;
  localparam int ERROR_PRINT_LIMIT = 12;

  // Clock gates of a tile by stage (juliet_cpe_gate_table.sv), and the first edge checked
  localparam int STAGES = juliet_cpe_gate_table::STAGES;
  localparam int FIRST_TILE_STAGE = juliet_cpe_gate_table::FIRST_TILE_STAGE;
  localparam int TILE_GATES = juliet_cpe_gate_table::TILE_GATES;
  localparam int TILE_STAGE_GATES [FIRST_TILE_STAGE:juliet_cpe_gate_table::LAST_TILE_STAGE] =
    juliet_cpe_gate_table::TILE_STAGE_GATES;
  localparam int FIRST_GATE_EDGE = 4;

  // Programme operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_PHASE = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_WAIT_EDGE = 8'h06;
  localparam logic [7:0] OP_RELEASE = 8'h07;
  localparam logic [7:0] OP_FAB_RESET = 8'h08;
  localparam logic [7:0] OP_READ_TILES = 8'h09;
  localparam logic [7:0] OP_STEP = 8'h0A;

  // Ports
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   fab_clk;
  logic                   fab_rst_n;
  logic                   in_valid;
  logic [95:0]            in_data;
  logic                   out_valid;
  logic [95:0]            out_data;
  logic [5:0]             out_phase;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   scan_en;

  juliet_cpe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_phase     (out_phase),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Vectors
  logic [31:0]  header_mem      [0:15];
  logic [31:0]  control_mem     [0:MAX_EDGES-1];
  logic [95:0]  input_mem       [0:MAX_GROUPS-1];
  logic [101:0] output_mem      [0:MAX_GROUPS-1];
  logic [159:0] alternative_mem [0:MAX_ALTERNATIVES-1];
  logic [95:0]  segment_mem     [0:MAX_SEGMENTS-1];
  logic [127:0] command_mem     [0:MAX_COMMANDS-1];
  logic [511:0] message_mem     [0:MAX_MESSAGES-1];

  int edge_count;
  int input_count;
  int output_count;
  int alternative_count;
  int segment_count;
  int command_count;
  int message_count;
  int check_from_edge;
  int first_input_edge;
  int tiles;

  string test_name;
  string prefix;
  real   core_period;
  real   core_high;
  real   fab_period;
  real   fab_phase;
  bit    loaded = 1'b0;

  int errors;
  int error_prints;

  // Core timeline, shared between processes, so set before any initial block runs
  int next_edge = 0;
  int waits_passed = 0;
  int releases = 0;
  bit core_done = 1'b0;
  bit ahb_done = 1'b0;

  // Output tracking
  int           output_index;
  int           input_index;
  bit           seen_valid;
  logic [95:0]  last_data;
  logic [5:0]   last_phase;
  int           first_valid_edge;
  int           last_valid_edge;
  int           valid_outputs;
  int           stalled_edges;
  logic [63:0]  junk_state;

  // Candidate boundaries
  int                      segment_index;
  bit                      in_segment;
  logic [MAX_CANDIDATES-1:0] candidate_mask;
  int                      alternative_index;

  // AHB master state
  logic [127:0] data_phase_command;
  bit           data_phase_active;
  bit           data_phase_write;
  logic [31:0]  data_phase_wdata;
  bit           data_phase_junk;
  int           command_index;
  int           idle_left;
  int           reset_left;
  int           poll_tries;
  bit           poll_outstanding;
  bit           poll_matched;
  int           fab_slot;

  // Phase readout: p as sampled at each core edge, and the readout's lag bound in core edges
  logic [5:0] sampled_phase [0:MAX_EDGES-1];
  bit         phase_cleared;
  int         phase_lag;
  int         fab_zero_until;
  int         phase_reads;
  int         largest_phase_lag;

  // Clock gates
  int    gated_edges;
  int    tiles_checked;
  int    stages_checked;
  int    last_tile_stage;
  int    last_reset_low [0:MAX_EDGES-1];
  int    boundary_at [0:MAX_EDGES-1];
  logic [MAX_CANDIDATES-1:0] gate_candidates [0:MAX_SEGMENTS-1];
  bit    gate_misfit [0:MAX_SEGMENTS-1];

  // Load edges: what the outputs allow, and what the crossing gives
  logic [MAX_CANDIDATES-1:0] output_candidates [0:MAX_SEGMENTS-1];
  bit    output_closed [0:MAX_SEGMENTS-1];
  int    crossing_load [0:MAX_SEGMENTS-1];
  bit    crossing_either [0:MAX_SEGMENTS-1];
  int    request_countdown = 0;
  int    request_boundary;
  bit    request_waiting = 1'b0;
  realtime request_time;
  realtime last_core_rise_time = -1.0;
  int    last_core_rise_edge;

  function automatic string message_text(int index);
    string text;
    logic [511:0] word;
    text = "";
    if (index < 0 || index >= message_count) return "?";
    word = message_mem[index];
    for (int b = 63; b >= 0; b--) begin
      logic [7:0] character;
      character = word[8*b +: 8];
      if (character != 8'h00) text = {text, string'(character)};
    end
    return text;
  endfunction

  task automatic report_error(string text);
    errors++;
    if (error_prints < ERROR_PRINT_LIMIT) begin
      error_prints++;
      $display("error: %s", text);
    end else if (error_prints == ERROR_PRINT_LIMIT) begin
      error_prints++;
      $display("error: further errors not printed");
    end
  endtask

  // $finish takes effect at the end of the time step, so the caller parks here
  task automatic stop_bench(string verdict);
    $display("%s", verdict);
    $finish;
    wait (1'b0);
  endtask

  task automatic finish_bench(string reason);
    if (reason != "") report_error(reason);
    if (errors == 0) stop_bench("BENCH PASS");
    else stop_bench($sformatf("BENCH FAIL (%0d errors in test %s)", errors, test_name));
  endtask

  // Vector loading
  initial begin
    loaded = 0;
    errors = 0;
    error_prints = 0;
    for (int i = 0; i < 16; i++) header_mem[i] = '0;
    for (int i = 0; i < MAX_EDGES; i++) control_mem[i] = '0;
    for (int i = 0; i < MAX_GROUPS; i++) input_mem[i] = '0;
    for (int i = 0; i < MAX_GROUPS; i++) output_mem[i] = '0;
    for (int i = 0; i < MAX_ALTERNATIVES; i++) alternative_mem[i] = '1;
    for (int i = 0; i < MAX_SEGMENTS; i++) segment_mem[i] = '1;
    for (int i = 0; i < MAX_COMMANDS; i++) command_mem[i] = '0;
    for (int i = 0; i < MAX_MESSAGES; i++) message_mem[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    if (!$value$plusargs("fab_period_ns=%f", fab_period)) fab_period = 2.0;
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase)) fab_phase = 0.3;
    prefix = {"tests/cases/", test_name};
    $display("test %s, core_clk period %0.4f ns, fab_clk period %0.4f ns with its first edge at %0.3f ns",
             test_name, core_period, fab_period, fab_phase + fab_period / 2.0);

    // One four-phase cycle of the readout and the next request and acknowledge: three
    // passes into fab_clk and two into core_clk, each within three edges of its clock,
    // and the core edge at which the holding register takes p.
    phase_lag = $rtoi($ceil((9.0 * fab_period + 7.0 * core_period) / core_period)) + 1;

    $readmemh({prefix, ".hdr"}, header_mem);
    if (header_mem[0] != 32'h4A43_5045) begin
      $display("error: no vectors for test %s (%s.hdr)", test_name, prefix);
      stop_bench("BENCH FAIL");
    end
    tiles = int'(header_mem[1]);
    if (tiles < MIN_TILES || tiles > MAX_TILES) begin
      $display("error: vectors were made for N = %0d tiles, the bench takes %0d to %0d", tiles, MIN_TILES, MAX_TILES);
      stop_bench("BENCH FAIL");
    end
    edge_count = header_mem[2];
    input_count = header_mem[3];
    output_count = header_mem[4];
    alternative_count = header_mem[5];
    segment_count = header_mem[6];
    command_count = header_mem[7];
    message_count = header_mem[8];
    check_from_edge = header_mem[9];
    first_input_edge = header_mem[10];
    if (edge_count > MAX_EDGES || input_count > MAX_GROUPS || output_count > MAX_GROUPS
        || alternative_count > MAX_ALTERNATIVES || segment_count > MAX_SEGMENTS
        || command_count > MAX_COMMANDS || message_count > MAX_MESSAGES) begin
      $display("error: vectors of test %s exceed the bench's memories", test_name);
      stop_bench("BENCH FAIL");
    end

    $readmemh({prefix, ".ctl"}, control_mem);
    if (input_count > 0) $readmemh({prefix, ".in"}, input_mem);
    if (output_count > 0) $readmemh({prefix, ".out"}, output_mem);
    if (alternative_count > 0) $readmemh({prefix, ".alt"}, alternative_mem);
    if (segment_count > 0) $readmemh({prefix, ".seg"}, segment_mem);
    $readmemh({prefix, ".ahb"}, command_mem);
    if (message_count > 0) $readmemh({prefix, ".msg"}, message_mem);
    $display("%0d core edges, %0d input groups, %0d output groups, %0d AHB commands",
             edge_count, input_count, output_count, command_count);

    // Loop bounds as variables, so that the build does not unroll the checks of every edge
    tiles_checked = tiles;
    stages_checked = STAGES;
    last_tile_stage = juliet_cpe_gate_table::LAST_TILE_STAGE;

    // Last edge at or before each edge with core_rst_n low
    for (int e = 0; e < edge_count; e++) begin
      if (!control_mem[e][1]) last_reset_low[e] = e;
      else last_reset_low[e] = (e > 0) ? last_reset_low[e-1] : -1;
    end

    // Candidate load edges of each boundary that changes the tile mask
    for (int e = 0; e < MAX_EDGES; e++) boundary_at[e] = -1;
    for (int b = 0; b < segment_count; b++) begin
      gate_candidates[b] = '0;
      for (int k = 0; k < boundary_options(b); k++) gate_candidates[b][k] = 1'b1;
      gate_misfit[b] = 0;
      output_candidates[b] = '0;
      output_closed[b] = 0;
      crossing_load[b] = -1;
      crossing_either[b] = 0;
      if (boundary_old_mask(b) != boundary_new_mask(b)) begin
        for (int e = boundary_first(b); e < boundary_first(b) + boundary_options(b) && e < MAX_EDGES; e++) begin
          boundary_at[e] = b;
        end
      end
    end
    loaded = 1;
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    wait (loaded);
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // fab_clk rises first at half a period after its phase
  initial begin
    fab_clk = 1'b0;
    wait (loaded);
    #(fab_phase);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((edge_count + 6000) * core_period);
    finish_bench($sformatf("watchdog expired at core edge %0d (%0d edges stalled, AHB programme at command %0d of %0d)",
                           next_edge, stalled_edges, command_index, command_count));
  end

  // Core stimulus
  function automatic logic [95:0] next_junk();
    logic [95:0] value;
    for (int w = 0; w < 2; w++) begin
      junk_state ^= junk_state << 13;
      junk_state ^= junk_state >> 7;
      junk_state ^= junk_state << 17;
      value[48*w +: 48] = junk_state[47:0];
    end
    return value;
  endfunction

  task automatic drive_edge(int e, bit repeat_edge);
    logic [31:0] control;
    control = control_mem[e];
    core_rst_n = control[1];
    in_valid = control[0];
    if (control[0]) begin
      if (!repeat_edge) begin
        in_data = input_mem[input_index];
        input_index++;
      end
    end else if (control[4]) begin
      in_data = next_junk();
    end
  endtask

  // Expected output of one candidate for the current group
  function automatic logic [101:0] candidate_value(int candidate, logic [101:0] base);
    logic [101:0] value;
    value = base;
    for (int a = alternative_index; a < alternative_count; a++) begin
      if (int'(alternative_mem[a][159:144]) != output_index) break;
      if (alternative_mem[a][112 + candidate]) value = alternative_mem[a][101:0];
    end
    return value;
  endfunction

  // Boundaries, one for each apply whose load edge the vectors leave open
  function automatic int boundary_first(int b);
    return int'(segment_mem[b][23:8]);
  endfunction

  function automatic int boundary_options(int b);
    return int'(segment_mem[b][31:24]);
  endfunction

  function automatic bit boundary_changes_outputs(int b);
    return segment_mem[b][1];
  endfunction

  function automatic logic [15:0] boundary_old_mask(int b);
    return segment_mem[b][79:64];
  endfunction

  function automatic logic [15:0] boundary_new_mask(int b);
    return segment_mem[b][95:80];
  endfunction

  function automatic int next_output_boundary(int from);
    for (int b = from; b < segment_count; b++) begin
      if (boundary_changes_outputs(b)) return b;
    end
    return segment_count;
  endfunction

  function automatic string candidate_list(int b, logic [MAX_CANDIDATES-1:0] mask);
    string found;
    found = "";
    for (int k = 0; k < boundary_options(b); k++) begin
      if (mask[k]) begin
        if (segment_mem[b][0] && k == boundary_options(b) - 1) found = {found, " none"};
        else found = {found, $sformatf(" %0d", boundary_first(b) + k)};
      end
    end
    return (found == "") ? " none of them" : found;
  endfunction

  // Candidates that hold the load edge the crossing gives
  function automatic logic [MAX_CANDIDATES-1:0] crossing_candidates(int b);
    logic [MAX_CANDIDATES-1:0] mask;
    mask = '0;
    for (int k = 0; k < boundary_options(b); k++) begin
      if (boundary_first(b) + k == crossing_load[b]
          || (crossing_either[b] && boundary_first(b) + k == crossing_load[b] + 1)) begin
        mask[k] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic string crossing_text(int b);
    if (crossing_load[b] < 0) return "";
    if (crossing_either[b]) return $sformatf("; the crossing gives %0d or the edge after", crossing_load[b]);
    return $sformatf("; the crossing gives %0d", crossing_load[b]);
  endfunction

  task automatic close_segment();
    output_candidates[segment_index] = candidate_mask;
    output_closed[segment_index] = 1;
    $display("configuration boundary %0d: load edges that match:%s%s", segment_index,
             candidate_list(segment_index, candidate_mask), crossing_text(segment_index));
    if (crossing_load[segment_index] >= 0 && (crossing_candidates(segment_index) & candidate_mask) == '0) begin
      report_error($sformatf("configuration boundary %0d: the outputs fit load edges%s, not edge %0d that the crossing gives",
                             segment_index, candidate_list(segment_index, candidate_mask), crossing_load[segment_index]));
    end
    in_segment = 0;
    segment_index = next_output_boundary(segment_index + 1);
  endtask

  task automatic check_group(int e);
    logic [101:0] base;
    logic [101:0] got;
    logic [101:0] expected;
    int candidates;

    if (output_index >= output_count) begin
      report_error($sformatf("edge %0d: more output groups than expected (%0d)", e, output_count));
      return;
    end
    base = output_mem[output_index];
    got = {out_phase, out_data};

    if (!in_segment && segment_index < segment_count
        && int'(segment_mem[segment_index][63:48]) == output_index) begin
      in_segment = 1;
      candidate_mask = '0;
      candidates = boundary_options(segment_index);
      for (int k = 0; k < candidates; k++) candidate_mask[k] = 1'b1;
    end

    if (in_segment) begin
      logic [MAX_CANDIDATES-1:0] previous_mask;
      previous_mask = candidate_mask;
      candidates = boundary_options(segment_index);
      for (int k = 0; k < candidates; k++) begin
        if (candidate_mask[k] && candidate_value(k, base) !== got) candidate_mask[k] = 1'b0;
      end
      if (candidate_mask == '0) begin
        for (int k = 0; k < candidates; k++) begin
          if (previous_mask[k]) begin
            expected = candidate_value(k, base);
            break;
          end
        end
        report_error({$sformatf("edge %0d, output group %0d: no candidate configuration load edge fits; ",
                                e, output_index),
                      $sformatf("one candidate expected phase %0d data %024h, got phase %0d data %024h",
                                expected[101:96], expected[95:0], got[101:96], got[95:0])});
        candidate_mask = previous_mask;
      end
    end else if (got !== base) begin
      report_error($sformatf("edge %0d, output group %0d: expected phase %0d data %024h, got phase %0d data %024h",
                             e, output_index, base[101:96], base[95:0], got[101:96], got[95:0]));
    end

    while (alternative_index < alternative_count
           && int'(alternative_mem[alternative_index][159:144]) == output_index) begin
      alternative_index++;
    end
    if (in_segment && int'(segment_mem[segment_index][47:32]) == output_index) close_segment();
    output_index++;
  endtask

  // A group that the design did not deliver still moves the expected stream on
  task automatic skip_group(int e);
    if (!in_segment && segment_index < segment_count
        && int'(segment_mem[segment_index][63:48]) == output_index) begin
      in_segment = 1;
    end
    while (alternative_index < alternative_count
           && int'(alternative_mem[alternative_index][159:144]) == output_index) begin
      alternative_index++;
    end
    if (in_segment && int'(segment_mem[segment_index][47:32]) == output_index) close_segment();
    output_index++;
  endtask

  task automatic check_outputs(int e);
    logic expected_valid;
    expected_valid = control_mem[e][2];

    // p as sampled at edge e - 2 shows on out_phase at edge e, except that a core
    // reset clears p at once while out_phase keeps the last group's value
    if (e >= 5 && !control_mem[e-5][1]) phase_cleared = 1;
    if (out_valid === 1'b1 && e >= check_from_edge) phase_cleared = 0;
    if (e >= 2) sampled_phase[e-2] = phase_cleared ? 6'd0 : out_phase;

    if (e < check_from_edge) return;

    if (out_valid !== expected_valid) begin
      report_error($sformatf("edge %0d: out_valid is %b, expected %b", e, out_valid, expected_valid));
    end

    if (out_valid === 1'b1) begin
      if (expected_valid) check_group(e);
      if (!seen_valid) first_valid_edge = e;
      seen_valid = 1;
      last_valid_edge = e;
      valid_outputs++;
      last_data = out_data;
      last_phase = out_phase;
    end else begin
      if (expected_valid) skip_group(e);
      if (seen_valid && (out_data !== last_data || out_phase !== last_phase)) begin
        report_error($sformatf("edge %0d: out_data or out_phase changed while out_valid is low (phase %0d to %0d)",
                               e, last_phase, out_phase));
        last_data = out_data;
        last_phase = out_phase;
      end
    end
  endtask

  // Clock gates. A stage's gates pulse at the edge at which its registers load, so a
  // group sampled at edge c clocks stage n at edge c + n - 1 while it is in flight.
  // The tile's stages also need the tile enabled in one of cycles c - 4 to c.
  function automatic bit group_in_flight(int c, int through);
    int last_low;
    if (c < 2 || c >= edge_count || !control_mem[c][0]) return 0;
    last_low = last_reset_low[(through - 2 < edge_count) ? through - 2 : edge_count - 1];
    return last_low < c - 2;
  endfunction

  function automatic bit tile_enabled(int k, int c, int b, int option);
    for (int d = c - 4; d <= c; d++) begin
      int cycle;
      logic [15:0] mask;
      cycle = (d < 0) ? 0 : d;
      if (b >= 0 && cycle >= boundary_first(b) && cycle < boundary_first(b) + boundary_options(b)) begin
        mask = (cycle >= boundary_first(b) + option) ? boundary_new_mask(b) : boundary_old_mask(b);
      end else begin
        mask = control_mem[cycle][31:16];
      end
      if (mask[k]) return 1;
    end
    return 0;
  endfunction

  task automatic compare_gates(int pulses, int count, bit expected, int e, int stage, int tile);
    if (pulses != (expected ? count : 0)) begin
      report_error($sformatf("edge %0d: %0d of the %0d clock gates of stage %0d in %s pulsed, expected %0d",
                             e, pulses, count, stage, (tile < 0) ? "the top" : $sformatf("tile %0d", tile),
                             expected ? count : 0));
    end
  endtask

  // A gate whose name the simulator shortened is known by its tile alone. Such gates
  // make up their tile's pool, which must pulse as many times as the stages they are
  // missing from.
  task automatic check_gate_census();
    int top_gates;
    int pooled;
    if (juliet_cpe_gate_pkg::unplaced > 0) begin
      report_error($sformatf("%0d clock gates have no stage, for example %s", juliet_cpe_gate_pkg::unplaced,
                             juliet_cpe_gate_pkg::unplaced_name));
    end
    top_gates = 0;
    for (int n = 1; n <= stages_checked; n++) begin
      if (juliet_cpe_gate_pkg::top_count[n] == 0) report_error($sformatf("no clock gate found for stage %0d of the top", n));
      top_gates += juliet_cpe_gate_pkg::top_count[n];
    end
    pooled = 0;
    for (int k = 0; k < tiles_checked; k++) begin
      int missing;
      missing = 0;
      for (int n = FIRST_TILE_STAGE; n <= last_tile_stage; n++) begin
        if (juliet_cpe_gate_pkg::tile_count[k][n] > TILE_STAGE_GATES[n]) begin
          report_error($sformatf("tile %0d has %0d clock gates in stage %0d, the specification %0d",
                                 k, juliet_cpe_gate_pkg::tile_count[k][n], n, TILE_STAGE_GATES[n]));
        end
        missing += TILE_STAGE_GATES[n] - juliet_cpe_gate_pkg::tile_count[k][n];
      end
      if (missing != juliet_cpe_gate_pkg::pool_count[k]) begin
        report_error($sformatf("tile %0d has %0d clock gates, the specification %0d", k,
                               TILE_GATES - missing + juliet_cpe_gate_pkg::pool_count[k], TILE_GATES));
      end
      pooled += juliet_cpe_gate_pkg::pool_count[k];
    end
    $display("clock gates: %0d in the tiles (%0d known by tile alone) and %0d in the top checked at every edge, %0d configuration gates not",
             tiles * TILE_GATES, pooled, top_gates, juliet_cpe_gate_pkg::unchecked);
  endtask

  // Whether tile k's stages pulsed as the valid pattern and the mask give, with
  // boundary b's load at candidate option
  function automatic bit tile_gates_fit(int k, int e, int b, int option);
    int pool_expected;
    pool_expected = 0;
    for (int n = FIRST_TILE_STAGE; n <= last_tile_stage; n++) begin
      int c;
      bit expected;
      c = e - n + 1;
      expected = group_in_flight(c, e - 1) && tile_enabled(k, c, b, option);
      if (juliet_cpe_gate_pkg::tile_pulses[k][n] != (expected ? juliet_cpe_gate_pkg::tile_count[k][n] : 0)) return 0;
      if (expected) pool_expected += TILE_STAGE_GATES[n] - juliet_cpe_gate_pkg::tile_count[k][n];
    end
    return juliet_cpe_gate_pkg::pool_pulses[k] == pool_expected;
  endfunction

  task automatic report_tile_gates(int k, int e);
    string pulsed;
    pulsed = "";
    for (int n = FIRST_TILE_STAGE; n <= last_tile_stage; n++) begin
      pulsed = {pulsed, $sformatf(" %0d", juliet_cpe_gate_pkg::tile_pulses[k][n])};
    end
    report_error($sformatf("edge %0d: clock gates of tile %0d pulsed%s in stages %0d to %0d and %0d of its pool, which %s",
                           e, k, pulsed, FIRST_TILE_STAGE, last_tile_stage, juliet_cpe_gate_pkg::pool_pulses[k],
                           "the valid pattern and the mask do not give"));
  endtask

  task automatic check_gates(int e);
    if (!juliet_cpe_gate_pkg::monitored) return;
    if (e == FIRST_GATE_EDGE) check_gate_census();
    if (e >= FIRST_GATE_EDGE) begin
      // The input registers load on in_valid at the pin, reset or not, and the output
      // registers hold at the edge at which a reset acts
      for (int n = 1; n <= stages_checked; n++) begin
        bit expected;
        if (n == 1) expected = control_mem[e][0];
        else if (n == STAGES) expected = group_in_flight(e - n + 1, e);
        else expected = group_in_flight(e - n + 1, e - 1);
        compare_gates(juliet_cpe_gate_pkg::top_pulses[n], juliet_cpe_gate_pkg::top_count[n], expected, e, n, -1);
        gated_edges += juliet_cpe_gate_pkg::top_pulses[n];
      end

      // Near an apply that changes the mask, every candidate load edge that still fits is tried
      for (int k = 0; k < tiles_checked; k++) begin
        int b;
        b = -1;
        for (int d = (e < last_tile_stage + 3) ? 0 : e - last_tile_stage - 3; d <= e - 2; d++) begin
          if (boundary_at[d] >= 0 && boundary_old_mask(boundary_at[d])[k] != boundary_new_mask(boundary_at[d])[k]) begin
            b = boundary_at[d];
          end
        end
        for (int n = FIRST_TILE_STAGE; n <= last_tile_stage; n++) gated_edges += juliet_cpe_gate_pkg::tile_pulses[k][n];
        gated_edges += juliet_cpe_gate_pkg::pool_pulses[k];
        if (b < 0) begin
          if (!tile_gates_fit(k, e, -1, 0)) report_tile_gates(k, e);
        end else begin
          logic [MAX_CANDIDATES-1:0] previous;
          previous = gate_candidates[b];
          for (int option = 0; option < boundary_options(b); option++) begin
            if (gate_candidates[b][option] && !tile_gates_fit(k, e, b, option)) gate_candidates[b][option] = 1'b0;
          end
          if (gate_candidates[b] == '0) begin
            if (!gate_misfit[b]) begin
              report_tile_gates(k, e);
              report_error($sformatf("configuration boundary %0d: no candidate load edge fits the clock gates of tile %0d", b, k));
            end
            gate_misfit[b] = 1;
            gate_candidates[b] = previous;
          end
        end
      end
    end

    for (int n = 0; n <= stages_checked; n++) juliet_cpe_gate_pkg::top_pulses[n] = 0;
    for (int k = 0; k < tiles_checked; k++) begin
      for (int n = 0; n <= stages_checked; n++) juliet_cpe_gate_pkg::tile_pulses[k][n] = 0;
      juliet_cpe_gate_pkg::pool_pulses[k] = 0;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    input_index = 0;
    output_index = 0;
    alternative_index = 0;
    in_segment = 0;
    candidate_mask = '0;
    seen_valid = 0;
    last_data = '0;
    last_phase = '0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    valid_outputs = 0;
    stalled_edges = 0;
    junk_state = 64'h9E37_79B9_7F4A_7C15;
    phase_cleared = 1;
    fab_zero_until = -1;
    phase_reads = 0;
    largest_phase_lag = 0;
    gated_edges = 0;
    for (int i = 0; i < MAX_EDGES; i++) sampled_phase[i] = 'x;

    wait (loaded);
    segment_index = next_output_boundary(0);
    drive_edge(0, 0);

    forever begin
      @(negedge core_clk);
      check_gates(next_edge);
      if (control_mem[next_edge][3] && releases <= waits_passed) begin
        stalled_edges++;
        drive_edge(next_edge, 1);
      end else begin
        if (control_mem[next_edge][3]) waits_passed++;
        next_edge++;
        if (next_edge >= edge_count) break;
        drive_edge(next_edge, 0);
      end
      check_outputs(next_edge);
    end

    in_valid = 1'b0;
    core_done = 1;
  end

  // AHB-Lite master. PHASE holds a value that p had within the readout's lag. The core's p is known up
  // to two edges back from out_phase, and nearer than that from the expected groups.
  function automatic bit phase_allowed(logic [5:0] value);
    int index;
    if (value == 6'd0 && (phase_cleared || next_edge <= fab_zero_until)) return 1;
    index = output_index;
    for (int e = next_edge + 1; e <= next_edge + 4 && e < edge_count; e++) begin
      if (control_mem[e][2]) begin
        if (index < output_count && output_mem[index][101:96] == value) return 1;
        index++;
      end
    end
    for (int e = next_edge - 2; e >= 0 && e >= next_edge - phase_lag; e--) begin
      if (sampled_phase[e] === value) begin
        if (next_edge - e > largest_phase_lag) largest_phase_lag = next_edge - e;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_read(logic [127:0] command, logic [31:0] value);
    logic [7:0]  op;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    op = command[127:120];
    address = command[103:92];
    expected = command[63:32];
    mask = command[31:0];
    case (op)
      OP_READ: begin
        if ((value & mask) !== (expected & mask)) begin
          report_error($sformatf("fab slot %0d: read of 0x%03h returned %08h, expected %08h (mask %08h)",
                                 fab_slot, address, value, expected, mask));
        end
      end
      OP_READ_TILES: begin
        if (value !== expected) begin
          report_error({$sformatf("the design's NUM_TILES does not match the vectors (N = %0d): ", tiles),
                        $sformatf("read of 0x%03h returned %08h, expected %08h", address, value, expected)});
          stop_bench("BENCH FAIL (NUM_TILES mismatch, regenerate the vectors with gen_vectors.py --tiles)");
        end
      end
      OP_READ_PHASE: begin
        phase_reads++;
        if (value[31:6] !== '0 || $isunknown(value) || !phase_allowed(value[5:0])) begin
          report_error($sformatf("fab slot %0d, core edge %0d: PHASE read %08h is not a value of p from the last %0d core edges",
                                 fab_slot, next_edge, value, phase_lag));
        end
      end
      OP_POLL: begin
        poll_matched = ((value & mask) === (expected & mask));
      end
      default: ;
    endcase
  endtask

  task automatic drive_address(logic [127:0] command);
    ahb_haddr = command[103:92];
    ahb_hsize = command[90:88];
    ahb_htrans = command[87:86];
    ahb_hready = !command[85];
    ahb_hsel = !command[84];
    ahb_hwrite = (command[127:120] == OP_WRITE);
  endtask

  function automatic bit accepted(logic [127:0] command);
    return command[87] && !command[85] && !command[84];
  endfunction

  task automatic idle_address();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
  endtask

  initial begin
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    data_phase_active = 0;
    data_phase_write = 0;
    data_phase_junk = 0;
    data_phase_command = '0;
    data_phase_wdata = '0;
    command_index = 0;
    idle_left = 0;
    reset_left = 0;
    poll_tries = 0;
    poll_outstanding = 0;
    poll_matched = 0;
    fab_slot = 0;

    wait (loaded);

    forever begin
      bit issued;
      logic [127:0] command;
      logic [7:0] op;

      @(negedge fab_clk);
      fab_slot++;

      // Response rules hold in every cycle, fabric reset included
      if (fab_slot > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        report_error($sformatf("fab slot %0d: hreadyout %b hresp %b", fab_slot, ahb_hreadyout, ahb_hresp));
      end

      // Data phase of the transfer accepted at the last edge, hrdata 0 outside a read's
      if (data_phase_active && !data_phase_write) begin
        check_read(data_phase_command, ahb_hrdata);
      end else if (fab_slot > 2 && ahb_hrdata !== '0) begin
        report_error($sformatf("fab slot %0d: hrdata %08h outside a read data phase", fab_slot, ahb_hrdata));
      end
      if (data_phase_active && data_phase_write) ahb_hwdata = data_phase_wdata;
      else if (data_phase_junk) ahb_hwdata = data_phase_wdata;
      data_phase_active = 0;
      data_phase_junk = 0;

      // Next address phase
      idle_address();
      issued = 0;
      while (!issued && command_index < command_count) begin
        command = command_mem[command_index];
        op = command[127:120];
        case (op)
          OP_WRITE, OP_READ, OP_READ_PHASE, OP_READ_TILES: begin
            drive_address(command);
            if (accepted(command) && fab_rst_n) begin
              data_phase_active = 1;
              data_phase_write = (op == OP_WRITE);
              data_phase_command = command;
              data_phase_wdata = command[63:32];
              if (op == OP_WRITE && command[119:104] != '0) begin
                request_countdown = 3;
                request_boundary = int'(command[119:104]) - 1;
              end
            end else if (op == OP_WRITE) begin
              data_phase_junk = 1;
              data_phase_wdata = command[63:32];
            end
            command_index++;
            issued = 1;
          end
          OP_POLL: begin
            if (poll_outstanding) begin
              poll_outstanding = 0;
              if (poll_matched) begin
                $display("core edge %0d: STATUS reads %08h after %0d polls", next_edge, command[63:32], poll_tries);
                poll_tries = 0;
                command_index++;
                continue;
              end
              if (poll_tries >= int'(command[119:104])) begin
                report_error($sformatf("fab slot %0d: register 0x%03h never read %08h under mask %08h (%0d polls)",
                                       fab_slot, command[103:92], command[63:32], command[31:0], poll_tries));
                poll_tries = 0;
                command_index++;
                continue;
              end
            end
            drive_address(command);
            ahb_hwrite = 1'b0;
            data_phase_active = 1;
            data_phase_write = 0;
            data_phase_command = command;
            poll_outstanding = 1;
            poll_matched = 0;
            poll_tries++;
            issued = 1;
          end
          OP_IDLE: begin
            if (idle_left == 0) idle_left = int'(command[119:104]);
            idle_left--;
            if (idle_left <= 0) begin
              idle_left = 0;
              command_index++;
            end
            issued = 1;
          end
          OP_WAIT_EDGE: begin
            if (command[0] && next_edge > int'(command[119:104]) + 3) begin
              report_error($sformatf("AHB programme reached core edge %0d late (at %0d)", command[119:104], next_edge));
            end
            if (next_edge >= int'(command[119:104]) || core_done) command_index++;
            else issued = 1;
          end
          OP_RELEASE: begin
            releases++;
            command_index++;
          end
          OP_FAB_RESET: begin
            if (reset_left == 0) begin
              reset_left = int'(command[119:104]);
              $display("fab slot %0d, core edge %0d: fab_rst_n low for %0d cycles", fab_slot, next_edge, reset_left);
            end
            fab_rst_n = 1'b0;
            reset_left--;
            fab_zero_until = next_edge + phase_lag;
            if (reset_left <= 0) begin
              reset_left = 0;
              command_index++;
            end
            issued = 1;
          end
          OP_STEP: begin
            $display("core edge %0d: %s", next_edge, message_text(int'(command[119:104])));
            command_index++;
          end
          default: begin
            report_error($sformatf("unknown AHB programme operation %02h", op));
            command_index++;
          end
        endcase
        if (issued && op != OP_FAB_RESET) fab_rst_n = 1'b1;
      end
      if (!issued) fab_rst_n = 1'b1;

      if (command_index >= command_count && !issued && !data_phase_active) ahb_done = 1;
    end
  end

  // An apply's request rises at the fab_clk edge after the write that asks for it takes
  // effect. The core's two synchronizer flops take it at the next two core edges, and
  // the load follows at the third, the first edge at which the core sees the request
  // and is out of reset. A core edge at the very time of the request may or may not
  // take it.
  task automatic set_crossing(int b, int first_edge, bit either);
    int load;
    load = first_edge + 2;
    while (load >= 2 && load < edge_count && !control_mem[load - 2][1]) load++;
    for (int e = first_edge; e <= load + 1 && e < edge_count; e++) begin
      if (control_mem[e][3]) report_error($sformatf("configuration boundary %0d: its load meets a wait point", b));
    end
    crossing_load[b] = load;
    crossing_either[b] = either;
  endtask

  always @(posedge fab_clk) begin
    if (request_countdown > 0) begin
      request_countdown--;
      if (request_countdown == 0) begin
        if (last_core_rise_time == $realtime) begin
          set_crossing(request_boundary, last_core_rise_edge, 1);
        end else begin
          request_time = $realtime;
          request_waiting = 1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    last_core_rise_time = $realtime;
    last_core_rise_edge = next_edge;
    if (request_waiting) begin
      request_waiting = 0;
      set_crossing(request_boundary, next_edge, $realtime == request_time);
    end
  end

  // Load edges of every boundary, from outputs, clock gates and the crossing
  task automatic check_boundaries();
    bit requested [0:MAX_SEGMENTS-1];
    for (int b = 0; b < segment_count; b++) requested[b] = 0;
    for (int i = 0; i < command_count; i++) begin
      if (command_mem[i][127:120] == OP_WRITE && command_mem[i][119:104] != '0) requested[int'(command_mem[i][119:104]) - 1] = 1;
    end

    for (int b = 0; b < segment_count; b++) begin
      if (requested[b] && crossing_load[b] < 0) begin
        report_error($sformatf("configuration boundary %0d: the request of its apply was never seen", b));
      end
      if (juliet_cpe_gate_pkg::monitored && boundary_old_mask(b) != boundary_new_mask(b)) begin
        $display("configuration boundary %0d: load edges that the clock gates match:%s%s", b,
                 candidate_list(b, gate_candidates[b]), crossing_text(b));
        if (crossing_load[b] >= 0 && (crossing_candidates(b) & gate_candidates[b]) == '0) begin
          report_error($sformatf("configuration boundary %0d: the clock gates fit load edges%s, not edge %0d that the crossing gives",
                                 b, candidate_list(b, gate_candidates[b]), crossing_load[b]));
        end
        if (output_closed[b] && (output_candidates[b] & gate_candidates[b]) == '0) begin
          report_error($sformatf("configuration boundary %0d: the outputs and the clock gates fit no common load edge", b));
        end
      end else if (!boundary_changes_outputs(b)) begin
        $display("configuration boundary %0d: no output shows its load edge%s", b, crossing_text(b));
      end
    end
  endtask

  // End of test
  initial begin
    wait (loaded);
    wait (core_done && ahb_done);
    repeat (4) @(negedge core_clk);

    if (output_index != output_count) begin
      report_error($sformatf("%0d output groups seen, %0d expected", output_index, output_count));
    end
    if (in_segment) close_segment();
    if (segment_index != segment_count) begin
      report_error($sformatf("configuration boundary %0d was never reached in the output stream", segment_index));
    end
    check_boundaries();
    $display("%0d core edges run (%0d stalled), %0d output groups checked, %0d fab cycles",
             next_edge, stalled_edges, output_index, fab_slot);
    if (juliet_cpe_gate_pkg::monitored) $display("%0d gated clock edges checked", gated_edges);
    $display("%0d PHASE reads within %0d core edges of p (the largest lag %0d)", phase_reads, phase_lag,
             largest_phase_lag);

    if (valid_outputs > 0) begin
      $display("FIGURE symbols_per_cycle %0.3f",
               4.0 * valid_outputs / (last_valid_edge - first_valid_edge + 1));
      $display("FIGURE latency_cycles %0d", first_valid_edge - first_input_edge);
    end
    finish_bench("");
  end

endmodule

