// Clock-domain crossings of juliet_cpe with resets in the middle of the apply and phase readout handshakes

`timescale 1ns / 1fs

module juliet_cpe_crossing_tb;

  localparam int NUM_TILES = 16;
  localparam int PENALTY_LAG = 3;
  localparam int MASK_LAG = 14;
  localparam int HISTORY_LAG = 18;
  localparam int COEF_LAG = 16;
  localparam int ACKNOWLEDGE_LAG = 18;
  localparam int LOAD_SPACING = 19;
  localparam int QUIET_EDGES = 40;
  localparam int RING = 4096;
  localparam int REQUESTS = 1024;
  localparam int ERRORS_SHOWN = 6;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PHASE = 12'h008;
  localparam logic [11:0] PENALTY0 = 12'h00C;
  localparam logic [11:0] PENALTY1 = 12'h010;
  localparam logic [11:0] COEF = 12'h040;

  localparam logic [39:0] DEFAULT_PENALTY = 40'h40_3020_1000;

  // 63 cos(k x 90 / 16 degrees), k = 15 down to 0
  localparam logic [NUM_TILES*7-1:0] DEFAULT_COS = {
    7'd6, 7'd12, 7'd18, 7'd24, 7'd30, 7'd35, 7'd40, 7'd45,
    7'd49, 7'd52, 7'd56, 7'd58, 7'd60, 7'd62, 7'd63, 7'd63
  };

  typedef struct packed {
    logic [NUM_TILES-1:0][13:0] coef;
    logic [39:0]                penalty;
    logic [NUM_TILES-1:0]       mask;
    logic                       estimator_enable;
  } setting_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  juliet_cpe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (1'b0),
    .in_data       (96'd0),
    .out_valid     (),
    .out_data      (),
    .out_phase     (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Settings
  string test = "";
  real   core_period = 0.8889;
  real   fab_period = 2.0;
  real   core_start;
  real   fab_start;
  int    seed = 1;
  int    lag_bound;
  int    p_mode = 0;

  // Setting helpers
  function automatic logic [13:0] default_word(input int k);
    logic [6:0] sine;
    sine = (k == 0) ? 7'd0 : DEFAULT_COS[7 * (NUM_TILES - k) +: 7];
    return {sine, DEFAULT_COS[7 * k +: 7]};
  endfunction

  function automatic setting_t turned_setting(input int turn, input logic [15:0] mask, input logic [39:0] penalty,
                                              input logic estimator_enable);
    setting_t                 s;
    logic [NUM_TILES*14-1:0] words;
    for (int k = 0; k < NUM_TILES; k++) begin
      words[14 * k +: 14] = default_word((k + turn) % NUM_TILES);
    end
    s.coef = words;
    s.penalty = penalty;
    s.mask = mask;
    s.estimator_enable = estimator_enable;
    return s;
  endfunction

  function automatic setting_t default_setting();
    return turned_setting(0, '1, DEFAULT_PENALTY, 1'b1);
  endfunction

  function automatic logic [13:0] coef_word(input setting_t s, input int k);
    logic [NUM_TILES*14-1:0] words;
    words = s.coef;
    return words[14 * k +: 14];
  endfunction

  function automatic logic [31:0] coef_register(input logic [13:0] word);
    return {17'd0, word[13:7], 1'b0, word[6:0]};
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned value;
    value = $random(seed);
    return low + int'(value % (high - low + 1));
  endfunction

  // Error log
  int     errors = 0;
  longint core_edge = 0;
  longint fab_edge = 0;

  localparam int RULES = 12;
  string rule_names [RULES] = '{"no-mix", "load", "acknowledge", "request", "boundary", "lag", "phase zero",
                                "reset notice", "both-resets", "pending", "apply", "other"};
  int    rule_errors [RULES];

  function automatic void fail(input string rule, input string message);
    int index;
    index = RULES - 1;
    for (int r = 0; r < RULES; r++) begin
      if (rule_names[r] == rule) index = r;
    end
    rule_errors[index]++;
    errors++;
    if (rule_errors[index] <= ERRORS_SHOWN) begin
      $display("CROSSING ERROR %s rule at %0.3f ns (core edge %0d, fab edge %0d): %s", rule, $realtime,
               core_edge, fab_edge, message);
    end
  endfunction

  // Clocks
  // Periods are whole tenths of a picosecond. Core edges sit 25 fs off the
  // 50 fs grid that every fabric edge is on, so the two never coincide.
  function automatic real core_edge_time(input longint n);
    return core_start + (n - 1) * core_period;
  endfunction

  function automatic real fab_edge_time(input longint n);
    return fab_start + (n - 1) * fab_period;
  endfunction

  task automatic run_core_clock();
    for (longint half = 0; ; half++) begin
      #(core_start + half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_fab_clock();
    for (longint half = 0; ; half++) begin
      #(fab_start + half * fab_period / 2.0 - $realtime);
      fab_clk = ~fab_clk;
    end
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Configuration in the core
  function automatic setting_t working_setting();
    setting_t s;
    s.coef = dut.tile_coef;
    s.penalty = dut.u_config.work_penalty;
    s.mask = dut.tile_enable;
    s.estimator_enable = dut.u_config.work_estimator_enable;
    return s;
  endfunction

  function automatic setting_t transfer_setting();
    setting_t s;
    s.coef = dut.transfer_coef;
    s.penalty = dut.transfer_penalty;
    s.mask = dut.transfer_mask;
    s.estimator_enable = dut.transfer_estimator_enable;
    return s;
  endfunction

  // Parts of the configuration that differ from s, empty if none
  function automatic string differs(input setting_t s);
    string parts;
    parts = "";
    if (dut.tile_coef !== s.coef) parts = {parts, " tile_coef"};
    if (dut.tile_enable !== s.mask) parts = {parts, " tile_enable"};
    if (dut.u_config.work_penalty !== s.penalty) parts = {parts, " work_penalty"};
    if (dut.u_config.work_estimator_enable !== s.estimator_enable) parts = {parts, " work_estimator_enable"};
    if (dut.tile_penalty !== s.penalty) parts = {parts, " tile_penalty"};
    if (dut.mask_current !== s.mask) parts = {parts, " mask_current"};
    if (dut.mask_earlier !== s.mask) parts = {parts, " mask_earlier"};
    if (dut.derotator_coef !== s.coef) parts = {parts, " derotator_coef"};
    if (dut.estimator_enable !== s.estimator_enable) parts = {parts, " estimator_enable"};
    return parts;
  endfunction

  function automatic string describe(input setting_t s);
    return $sformatf("COEF[0] %h COEF[1] %h mask %h penalty %h EST_EN %b", s.coef[0], s.coef[1], s.mask, s.penalty,
                     s.estimator_enable);
  endfunction

  // Request history of the apply crossing
  int       requests = 0;
  real      rise_time [REQUESTS];
  real      fall_time [REQUESTS];
  int       load_count [REQUESTS];
  setting_t loaded_setting [REQUESTS];
  real      transfer_change_time = -1.0e9;
  bit       powered = 1'b0;

  always @(dut.apply_request) begin
    if (powered && dut.apply_request === 1'b1) begin
      rise_time[requests % REQUESTS] = $realtime;
      fall_time[requests % REQUESTS] = 1.0e30;
      load_count[requests % REQUESTS] = 0;
      requests++;
      if (dut.u_config.request_seen !== 1'b0) begin
        fail("request", "the apply request rose while the core's synchronizer still showed the last one up");
      end
    end else if (powered && requests > 0) begin
      fall_time[(requests - 1) % REQUESTS] = $realtime;
    end
  end

  always @(dut.transfer_coef, dut.transfer_penalty, dut.transfer_mask, dut.transfer_estimator_enable) begin
    transfer_change_time = $realtime;
  end

  // Core edge monitor
  // Every read here happens at the edge before the design's registers update,
  // so it sees the state after the edge before.
  real      core_time [RING];
  bit       core_reset_sample [RING];
  bit       cleared_at [RING];
  setting_t work_after [RING];
  bit       check_copies = 1'b0;
  longint   check_from = 0;
  longint   last_load_edge = -1000;
  longint   last_clear_edge = -1000;
  setting_t last_loaded;
  bit       acknowledge_before = 1'b0;
  int       loads = 0;
  int       loads_after_drop = 0;
  int       close_loads_after_clear = 0;
  int       clears = 0;
  int       acknowledges = 0;

  // A part that stays wrong is reported once, at the edge where it goes wrong.
  // The derotator's coefficients are shown by their first differing word.
  bit copy_wrong [5];

  function automatic string show_difference(input int index, input logic [223:0] value, input logic [223:0] expected);
    if (index == 3) begin
      for (int k = 0; k < NUM_TILES; k++) begin
        if (value[14 * k +: 14] !== expected[14 * k +: 14]) begin
          return $sformatf("word %0d %h, expected %h", k, value[14 * k +: 14], expected[14 * k +: 14]);
        end
      end
    end
    return $sformatf("%h, expected %h", value[39:0], expected[39:0]);
  endfunction

  task automatic check_copy(input int index, input string part, input longint x, input int lag,
                            input logic [223:0] value, input logic [223:0] expected_default,
                            input logic [223:0] expected_work);
    bit cleared;
    bit wrong;
    cleared = 1'b0;
    for (longint c = x - lag + 1; c <= x; c++) begin
      cleared |= cleared_at[c % RING];
    end
    wrong = cleared ? value !== expected_default : value !== expected_work;
    if (wrong && !copy_wrong[index]) begin
      if (cleared) begin
        fail("no-mix", $sformatf("%s after core edge %0d is %s, the default, since a clear within its lag of %0d",
                                 part, x, show_difference(index, value, expected_default), lag));
      end else begin
        fail("no-mix", $sformatf("%s after core edge %0d is %s, the working value of core edge %0d", part, x,
                                 show_difference(index, value, expected_work), x - lag));
      end
    end
    copy_wrong[index] = wrong;
  endtask

  task automatic check_all_copies(input longint x);
    setting_t standard;
    setting_t penalty_source;
    setting_t mask_source;
    setting_t history_source;
    setting_t coef_source;
    standard = default_setting();
    penalty_source = work_after[(x - PENALTY_LAG) % RING];
    mask_source = work_after[(x - MASK_LAG) % RING];
    history_source = work_after[(x - HISTORY_LAG) % RING];
    coef_source = work_after[(x - COEF_LAG) % RING];
    check_copy(0, "tile_penalty", x, PENALTY_LAG, 224'(dut.tile_penalty), 224'(standard.penalty), 224'(penalty_source.penalty));
    check_copy(1, "mask_current", x, MASK_LAG, 224'(dut.mask_current), 224'(standard.mask), 224'(mask_source.mask));
    check_copy(2, "mask_earlier", x, HISTORY_LAG, 224'(dut.mask_earlier), 224'(standard.mask), 224'(history_source.mask));
    check_copy(3, "derotator_coef", x, COEF_LAG, 224'(dut.derotator_coef), 224'(standard.coef), 224'(coef_source.coef));
    check_copy(4, "estimator_enable", x, COEF_LAG, 224'(dut.estimator_enable), 224'(standard.estimator_enable),
               224'(coef_source.estimator_enable));
  endtask

  task automatic check_load(input longint e);
    real sample_time;
    int  id;
    sample_time = core_time[(e - 2) % RING];
    id = requests - 1;
    while (id >= 0 && requests - id < REQUESTS && rise_time[id % REQUESTS] >= sample_time) begin
      id--;
    end
    if (id < 0 || requests - id >= REQUESTS || fall_time[id % REQUESTS] <= sample_time) begin
      fail("load", $sformatf("core edge %0d loads, but apply_request was not up at core edge %0d (%0.3f ns)", e, e - 2,
                             sample_time));
    end else begin
      if (load_count[id % REQUESTS] > 0) begin
        fail("load", $sformatf("core edge %0d loads the request that rose at %0.3f ns a second time", e,
                               rise_time[id % REQUESTS]));
      end
      load_count[id % REQUESTS]++;
      loaded_setting[id % REQUESTS] = transfer_setting();
    end
    if (!core_reset_sample[(e - 2) % RING]) begin
      fail("load", $sformatf("core edge %0d loads although core_rst_n was low at core edge %0d", e, e - 2));
    end
    if ($realtime - transfer_change_time < core_period - 1.0e-6) begin
      fail("load", $sformatf("core edge %0d loads %0.3f ns after the transfer word changed, less than a core period", e,
                             $realtime - transfer_change_time));
    end
    if (e - last_load_edge < LOAD_SPACING) begin
      if (last_clear_edge > last_load_edge) begin
        close_loads_after_clear++;
      end else begin
        fail("load", $sformatf("core edge %0d loads %0d edges after the load at core edge %0d", e, e - last_load_edge,
                               last_load_edge));
      end
    end
    if (dut.apply_request !== 1'b1) begin
      loads_after_drop++;
    end
    loads++;
    last_load_edge = e;
    last_loaded = transfer_setting();
  endtask

  always @(posedge core_clk) begin
    core_edge++;
    core_time[core_edge % RING] = $realtime;
    core_reset_sample[core_edge % RING] = core_rst_n;
    cleared_at[core_edge % RING] = (dut.u_config.use_defaults === 1'b1);
    work_after[(core_edge - 1) % RING] = working_setting();
    if (check_copies && core_edge - 1 - HISTORY_LAG >= check_from) begin
      check_all_copies(core_edge - 1);
    end

    if (powered && dut.u_config.use_defaults === 1'b1) begin
      clears++;
      last_clear_edge = core_edge;
    end
    if (powered && dut.u_config.load === 1'b1) begin
      check_load(core_edge);
    end

    if (powered && dut.apply_acknowledge === 1'b1 && !acknowledge_before) begin
      bit cleared;
      cleared = 1'b0;
      for (longint c = last_load_edge + 1; c < core_edge && c > core_edge - RING; c++) begin
        cleared |= cleared_at[c % RING];
      end
      acknowledges++;
      if (last_load_edge != core_edge - 1 - ACKNOWLEDGE_LAG || cleared) begin
        fail("acknowledge", $sformatf("the acknowledge rose at core edge %0d, the last load was at core edge %0d%s",
                                      core_edge - 1, last_load_edge, cleared ? " and was cleared since" : ""));
      end
    end
    acknowledge_before = (dut.apply_acknowledge === 1'b1);
  end

  // Phase source
  // Mode 0 leaves p to the design. Mode 1 drives a new random p at every core
  // edge. Mode 2 turns p by 23 every 3 to 7 edges, so values within the lag are
  // far apart and distinct, and holds 0 from the edge at which a core reset
  // acts, as the design does. The drive comes 5 fs after the edge to stay
  // clear of the holding register's sample.
  logic [5:0] p_history [RING];
  logic [5:0] p_value = 6'd0;
  int         p_dwell = 0;

  always @(posedge core_clk) begin
    #0.000005;
    if (p_mode == 1) begin
      p_value = p_value + 6'(random_range(1, 63));
      force dut.u_phase_readout.phase = p_value;
    end else if (p_mode == 2) begin
      if (core_edge > 2 && !core_reset_sample[(core_edge - 2) % RING]) begin
        p_value = 6'd0;
        p_dwell = random_range(3, 7);
      end else if (p_dwell <= 1) begin
        p_value = p_value + 6'd23;
        p_dwell = random_range(3, 7);
      end else begin
        p_dwell--;
      end
      force dut.u_phase_readout.phase = p_value;
    end
    #0.000005;
    p_history[core_edge % RING] = dut.u_phase_readout.phase;
  end

  // Phase readout monitor
  real    held_change_time = -1.0e9;
  bit     zero_allowed = 1'b1;
  bit     zero_pending = 1'b0;
  bit     request_pending = 1'b0;
  bit     fab_acting_before = 1'b0;
  real    first_act_time = 0.0;
  real    last_act_time = 0.0;
  real    last_low_time = 0.0;
  real    zero_longest = 0.0;
  real    zero_longest_bound = 0.0;
  real    request_longest = 0.0;
  int     lag_largest = 0;
  int     lag_beyond = -1;
  int     phase_reads = 0;
  int     phase_loads = 0;
  int     fab_reset_pulses = 0;
  real    boundary_closest = 1.0e9;

  always @(dut.u_phase_readout.held_phase) begin
    held_change_time = $realtime;
  end

  always @(posedge dut.u_phase_readout.request) begin
    if (powered) begin
      if (dut.u_phase_readout.request_seen !== 1'b0) begin
        fail("request", "the phase request rose while the core's synchronizer still showed the last one up");
      end
      if (request_pending) begin
        real bound;
        bound = last_act_time + 9 * fab_period + 9 * core_period;
        if ($realtime - last_low_time > request_longest) request_longest = $realtime - last_low_time;
        if ($realtime > bound + 1.0e-6) begin
          fail("reset notice", $sformatf("the first phase request after the fabric reset rose %0.3f ns after its last low sample, %0.3f ns later than the bound",
                                         $realtime - last_low_time, $realtime - bound));
        end
        request_pending = 1'b0;
      end
    end
  end

  task automatic check_phase_read(input logic [31:0] data);
    logic [5:0] value;
    int         lag;
    phase_reads++;
    value = data[5:0];
    if (data[31:6] !== '0) begin
      fail("lag", $sformatf("PHASE read %h has bits above 5 set", data));
    end else if (zero_allowed) begin
      if (value !== 6'd0) begin
        fail("lag", $sformatf("PHASE read %0d before the first readout after the fabric reset", value));
      end
    end else begin
      lag = -1;
      for (int n = 0; n <= lag_bound && n < core_edge; n++) begin
        if (p_history[(core_edge - n) % RING] === value) begin
          lag = n;
          break;
        end
      end
      if (lag < 0) begin
        int age;
        age = -1;
        for (int n = lag_bound + 1; n < RING - 1 && n < core_edge; n++) begin
          if (p_history[(core_edge - n) % RING] === value) begin
            age = n;
            break;
          end
        end
        if (age > lag_beyond) lag_beyond = age;
        fail("lag", $sformatf("PHASE read %0d, which p did not have in the last %0d core edges but %0d edges ago (p %0d after core edge %0d)",
                              value, lag_bound, age, p_history[core_edge % RING], core_edge));
      end else if (lag > lag_largest) begin
        lag_largest = lag;
      end
    end
  endtask

  // Fabric edge monitor
  bit     fab_reset_sample [RING];
  bit     phase_read_in_data = 1'b0;

  always @(posedge fab_clk) begin
    bit acting;
    fab_edge++;
    fab_reset_sample[fab_edge % RING] = fab_rst_n;
    acting = fab_edge > 1 && !fab_reset_sample[(fab_edge - 1) % RING];

    // Data phase that ends here, then the address phase taken here
    if (powered && phase_read_in_data) begin
      check_phase_read(ahb_hrdata);
    end
    phase_read_in_data = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == PHASE && !acting;

    // PHASE loads from the holding register
    if (powered && dut.u_phase_readout.fab_reset_n === 1'b1 && dut.u_phase_readout.request === 1'b1
        && dut.u_phase_readout.acknowledge_seen === 1'b1) begin
      phase_loads++;
      if ($realtime - held_change_time < boundary_closest) begin
        boundary_closest = $realtime - held_change_time;
      end
      if ($realtime - held_change_time < core_period) begin
        fail("boundary", $sformatf("PHASE loads %0.3f ns after held_phase changed, less than a core period",
                                   $realtime - held_change_time));
      end
      if (zero_pending) begin
        real bound;
        bound = last_act_time + 12 * fab_period + 12 * core_period;
        if ($realtime - last_low_time > zero_longest) begin
          zero_longest = $realtime - last_low_time;
          zero_longest_bound = bound - last_low_time;
        end
        if ($realtime > bound + 1.0e-6) begin
          fail("phase zero", $sformatf("the first readout after the fabric reset crossed %0.3f ns after its last low sample, %0.3f ns later than the bound",
                                       $realtime - last_low_time, $realtime - bound));
        end
        zero_pending = 1'b0;
      end
      zero_allowed = 1'b0;
    end

    // Fabric reset, acting one edge after each low sample
    if (powered && acting) begin
      if (!fab_acting_before) begin
        first_act_time = $realtime;
        fab_reset_pulses++;
      end
      last_act_time = $realtime;
      zero_allowed = 1'b1;
      zero_pending = 1'b1;
      request_pending = 1'b1;
    end
    fab_acting_before = acting;
    if (fab_rst_n === 1'b0) begin
      last_low_time = $realtime;
    end
  end

  // AHB master, one transfer a fab_clk cycle. The data of a write goes out in
  // the cycle after its address phase.
  logic [31:0] data_phase_wdata = '0;

  task automatic bus(input bit active, input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hwdata = data_phase_wdata;
    ahb_hsel = active;
    ahb_htrans = active ? 2'b10 : 2'b00;
    ahb_hwrite = write;
    ahb_haddr = address;
    data_phase_wdata = data;
    @(posedge fab_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bus(1'b1, 1'b1, address, data);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) bus(1'b0, 1'b0, 12'h000, 32'd0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bus(1'b1, 1'b0, address, 32'd0);
    bus(1'b0, 1'b0, 12'h000, 32'd0);
    data = ahb_hrdata;
  endtask

  function automatic logic [31:0] ctrl_word(input setting_t s, input bit apply);
    return {s.mask, 14'd0, apply, s.estimator_enable};
  endfunction

  task automatic write_table(input setting_t s);
    for (int k = 0; k < NUM_TILES; k++) begin
      write_register(COEF + 12'(4 * k), coef_register(coef_word(s, k)));
    end
    write_register(PENALTY0, s.penalty[31:0]);
    write_register(PENALTY1, {24'd0, s.penalty[39:32]});
  endtask

  task automatic wait_apply_done(input string where);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 400);
    if (status[0] !== 1'b0) begin
      fail("apply", $sformatf("APPLY_BUSY still 1 after %0d polls %s", polls, where));
    end
  endtask

  task automatic apply(input setting_t s, input string where);
    write_table(s);
    write_register(CTRL, ctrl_word(s, 1'b1));
    wait_apply_done(where);
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // Edge counters are read 10 fs after the edge, once the monitors have counted it
  task automatic settle_after_fab_edge();
    @(posedge fab_clk);
    #0.00001;
  endtask

  // Quiet check: after QUIET_EDGES core edges with no reset every part of the
  // configuration must agree with the defaults or with the last snapshot loaded.
  // Returns 0 for defaults, 1 for the last snapshot, 2 for a mix.
  task automatic check_quiet(input string where, output int outcome);
    string to_default;
    string to_last;
    wait_core(QUIET_EDGES);
    to_default = differs(default_setting());
    to_last = differs(last_loaded);
    if (to_default == "") begin
      outcome = 0;
    end else if (to_last == "" && loads > 0) begin
      outcome = 1;
    end else begin
      outcome = 2;
      fail("no-mix", $sformatf("%s: the configuration is neither the defaults (differs in%s) nor the last snapshot loaded (differs in%s)",
                               where, to_default, to_last));
    end
  endtask

  // Reset pins
  // A pin changes 1 ps after an edge of its own clock and is sampled at the
  // following edges.
  task automatic core_reset(input int width);
    @(posedge core_clk);
    #0.001 core_rst_n = 1'b0;
    repeat (width) @(posedge core_clk);
    #0.001 core_rst_n = 1'b1;
  endtask

  task automatic fab_reset(input int width);
    @(posedge fab_clk);
    #0.001 fab_rst_n = 1'b0;
    repeat (width) @(posedge fab_clk);
    #0.001 fab_rst_n = 1'b1;
  endtask

  // core_rst_n low at core edges first to last
  task automatic core_reset_at(input longint first, input longint last);
    wait_until(core_edge_time(first - 1) + 0.001);
    core_rst_n = 1'b0;
    wait_until(core_edge_time(last) + 0.001);
    core_rst_n = 1'b1;
  endtask

  // fab_rst_n low at fab edges first to last, going low no earlier than not_before
  task automatic fab_reset_at(input longint first, input longint last, input real not_before);
    real fall;
    fall = fab_edge_time(first - 1) + 0.001;
    if (fall < not_before) fall = not_before;
    wait_until(fall);
    fab_rst_n = 1'b0;
    wait_until(fab_edge_time(last) + 0.001);
    fab_rst_n = 1'b1;
  endtask

  function automatic longint first_core_edge_after(input real time_ns);
    longint n;
    n = longint'($floor((time_ns - core_start) / core_period)) + 1;
    while (core_edge_time(n) <= time_ns) n++;
    while (n > 1 && core_edge_time(n - 1) > time_ns) n--;
    return n;
  endfunction

  function automatic longint first_fab_edge_after(input real time_ns);
    longint n;
    n = longint'($floor((time_ns - fab_start) / fab_period)) + 1;
    while (fab_edge_time(n) <= time_ns) n++;
    while (n > 1 && fab_edge_time(n - 1) > time_ns) n--;
    return n;
  endfunction

  // Power-on
  // Both resets low together for at least 10 cycles of each clock, then the
  // reset values checked over the bus.
  task automatic power_on();
    setting_t    standard;
    logic [31:0] data;
    int          outcome;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_core(10);
    repeat (10) @(posedge fab_clk);
    @(posedge core_clk);
    #0.001 core_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.001 fab_rst_n = 1'b1;
    powered = 1'b1;
    idle(12);

    standard = default_setting();
    read_register(CTRL, data);
    if (data !== 32'hFFFF0001) fail("other", $sformatf("CTRL reads %h", data));
    read_register(PENALTY0, data);
    if (data !== 32'h30201000) fail("other", $sformatf("PENALTY0 reads %h", data));
    read_register(PENALTY1, data);
    if (data !== 32'h00000040) fail("other", $sformatf("PENALTY1 reads %h", data));
    for (int k = 0; k < NUM_TILES; k++) begin
      read_register(COEF + 12'(4 * k), data);
      if (data !== coef_register(coef_word(standard, k))) fail("other", $sformatf("COEF[%0d] reads %h", k, data));
    end
    check_quiet("after power-on", outcome);
    if (outcome != 0) fail("other", "the configuration in the core is not the defaults");
    check_from = core_edge;
    check_copies = 1'b1;
  endtask

  // Item 1: a core reset and a fabric reset close together
  // X is applied, then core_rst_n is low for `width` edges ending at core edge f
  // and fab_rst_n low for 10 fab edges from the first fab edge after f shifted
  // by `offset`. Offsets below 0 make the pins overlap. f runs over nine
  // consecutive core edges, which is every phase of 888.9 ps against 2 ns.
  task automatic test_both_resets();
    setting_t    x;
    int          widths [4];
    int          width_count;
    int          outcome;
    int          outcomes [5][3];
    int          width_mask;
    x = turned_setting(1, '1, DEFAULT_PENALTY, 1'b1);
    if (!$value$plusargs("widths=%d", width_mask)) width_mask = 15;
    widths = '{1, 2, 3, 30};
    for (int o = 0; o < 5; o++) for (int k = 0; k < 3; k++) outcomes[o][k] = 0;

    power_on();
    apply(x, "applying X");
    check_quiet("after applying X", outcome);
    if (outcome != 1 || differs(x) != "") fail("apply", "X did not load");

    for (int w = 0; w < 4; w++) begin
      if (!width_mask[w]) continue;
      for (int relation = 0; relation < 9; relation++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          longint f;
          longint y;
          real    t_f;
          int     width;
          width = widths[w];
          do settle_after_fab_edge(); while (fab_edge % 4 != 0);
          f = core_edge + 12 + relation + width;
          t_f = core_edge_time(f);
          y = first_fab_edge_after(t_f) + offset;
          fork
            core_reset_at(f - width + 1, f);
            fab_reset_at(y, y + 9, offset >= 0 ? t_f + 0.002 : 0.0);
          join
          idle(12);
          check_quiet($sformatf("core reset width %0d ending at core edge %0d, fabric reset from fab edge %0d (offset %0d)",
                                width, f, y, offset), outcome);
          outcomes[offset + 2][outcome]++;
          if (outcome != 1) begin
            apply(x, "applying X again");
            check_quiet("after applying X again", outcome);
            if (outcome != 1 || differs(x) != "") fail("apply", "X did not load again");
          end
        end
      end
    end
    for (int o = -2; o <= 2; o++) begin
      string note;
      note = o < 0 ? " (pins overlap)" : "";
      $display("offset %0d%s: %0d cleared, %0d kept X, %0d mixed", o, note, outcomes[o + 2][0], outcomes[o + 2][1],
               outcomes[o + 2][2]);
    end
  endtask

  // Item 2, case A: an apply cut off by a fabric reset at its request edge R,
  // with a one-edge core reset at k + 1, where k is the first core edge after R
  task automatic test_cancelled_apply();
    int hits;
    int outcome;
    hits = 0;
    power_on();
    for (int iteration = 0; iteration < 8; iteration++) begin
      setting_t x;
      setting_t turned;
      int       m;
      int       s;
      longint   a;
      longint   r;
      longint   k;
      real      gap;
      m = (3 + 5 * iteration) % NUM_TILES;
      s = 1 + (7 * iteration) % 15;
      x = turned_setting(0, ~(16'd1 << m), DEFAULT_PENALTY, 1'b1);
      turned = turned_setting(s, '1, DEFAULT_PENALTY, 1'b1);
      apply(x, "applying X");
      check_quiet("after applying X", outcome);
      if (differs(x) != "") fail("apply", "X did not load");

      write_table(turned);
      do settle_after_fab_edge(); while (fab_edge % 4 != iteration % 4);
      a = fab_edge + 1;
      r = a + 2;
      k = first_core_edge_after(fab_edge_time(r));
      gap = core_edge_time(k) - fab_edge_time(r);
      if (gap < 0.2) hits++;
      fork
        begin
          write_register(CTRL, ctrl_word(turned, 1'b1));
          idle(1);
        end
        fab_reset_at(r, r + 9, 0.0);
        core_reset_at(k + 1, k + 1);
      join
      if (requests == 0 || rise_time[(requests - 1) % REQUESTS] - fab_edge_time(r) > 1.0e-5
          || rise_time[(requests - 1) % REQUESTS] - fab_edge_time(r) < -1.0e-5) begin
        fail("other", $sformatf("the apply request did not rise at fab edge %0d (%0.4f ns) but at %0.4f ns", r,
                                   fab_edge_time(r), rise_time[(requests - 1) % REQUESTS]));
      end
      idle(12);
      check_quiet($sformatf("request at fab edge %0d, first core edge %0.3f ns after it, tile %0d masked, turned by %0d",
                            r, gap, m, s), outcome);
      if (differs(turned) == "") begin
        fail("both-resets", $sformatf("the cancelled snapshot (table turned by %0d) is loaded after the clear, R at fab edge %0d, k = %0d, gap %0.3f ns",
                                      s, r, k, gap));
      end else if (differs(x) != "" && differs(default_setting()) != "") begin
        fail("both-resets", "the configuration is neither X nor the defaults");
      end
      if (differs(default_setting()) == "") begin
        $display("R at fab edge %0d, k %0.3f ns later: cleared", r, gap);
      end else if (differs(x) == "") begin
        $display("R at fab edge %0d, k %0.3f ns later: X kept", r, gap);
      end else begin
        $display("R at fab edge %0d, k %0.3f ns later: neither", r, gap);
      end
    end
    $display("FIGURE cancelled_apply_hits %0d of 8 with the first core edge under 0.2 ns after R", hits);
    if (hits == 0) fail("other", "no request edge R had a core edge within 0.2 ns after it");
  endtask

  // Item 2, case B: a core reset acting one edge after A's acknowledge rises,
  // while B waits as a pending apply
  task automatic test_pending_apply();
    int outcome;
    int pending_seen;
    pending_seen = 0;
    power_on();
    for (int variant = 0; variant < 2; variant++) begin
      for (int width = 1; width <= 3; width++) begin
        for (int acting = ACKNOWLEDGE_LAG; acting <= ACKNOWLEDGE_LAG + 2; acting++) begin
          setting_t a_setting;
          setting_t b_setting;
          int       first_request;
          int       loads_before;
          a_setting = turned_setting(1 + width, 16'hFFFF ^ (16'd1 << (acting - 10)), DEFAULT_PENALTY, 1'b1);
          if (variant == 0) begin
            b_setting = turned_setting(9 + width + acting, '1, DEFAULT_PENALTY, 1'b1);
          end else begin
            b_setting = a_setting;
            b_setting.mask = 16'h5A5A ^ 16'(acting);
            b_setting.penalty[31:0] = 32'h31211101;
            b_setting.estimator_enable = 1'b0;
          end
          write_table(a_setting);
          idle(random_range(0, 3));
          first_request = requests;
          loads_before = loads;
          write_register(CTRL, ctrl_word(a_setting, 1'b1));
          fork
            begin
              if (variant == 0) begin
                write_table(b_setting);
              end else begin
                write_register(PENALTY0, b_setting.penalty[31:0]);
              end
              write_register(CTRL, ctrl_word(b_setting, 1'b1));
              idle(2);
              if (dut.u_regs.pending === 1'b1) pending_seen++;
            end
            begin
              int waited;
              waited = 0;
              while (loads == loads_before && waited < 200) begin
                @(posedge core_clk);
                waited++;
              end
              if (loads == loads_before) begin
                fail("pending", "A was not loaded within 200 core edges");
              end else begin
                core_reset_at(last_load_edge + acting - 1, last_load_edge + acting - 2 + width);
              end
            end
          join
          wait_apply_done("after A and B");
          check_quiet($sformatf("variant %0d, core reset width %0d acting at L + %0d", variant, width, acting + 1), outcome);
          if (differs(b_setting) != "") begin
            fail("pending", $sformatf("variant %0d, core reset width %0d acting at L + %0d: the configuration is not B (differs in%s), last loaded %s",
                                      variant, width, acting + 1, differs(b_setting), describe(last_loaded)));
          end
          if (requests - first_request != 2) begin
            fail("pending", $sformatf("%0d apply requests rose for A and B", requests - first_request));
          end else begin
            if (load_count[first_request % REQUESTS] != 1 || loaded_setting[first_request % REQUESTS] !== a_setting) begin
              fail("pending", $sformatf("A's request loaded %0d times", load_count[first_request % REQUESTS]));
            end
            if (load_count[(first_request + 1) % REQUESTS] != 1 || loaded_setting[(first_request + 1) % REQUESTS] !== b_setting) begin
              fail("pending", $sformatf("B's request loaded %0d times", load_count[(first_request + 1) % REQUESTS]));
            end
          end
        end
      end
    end
    $display("FIGURE pending_apply_pending %0d of 18 with B's apply still pending after its write", pending_seen);
  endtask

  // Random resets of both sides over traffic on both crossings
  // Episodes of random fabric and core resets at random moments, while the
  // bus reads PHASE continuously and, if applies are on, writes random
  // snapshots and applies them. Each episode ends quiet, with the no-mix check.
  bit  window_open = 1'b0;
  int  core_resets_done = 0;
  int  fab_resets_done = 0;
  int  applies_written = 0;

  task automatic random_core_resets(input int width_min, input int width_max, input real gap_max);
    while (window_open) begin
      #(gap_max * random_range(1, 1000) / 1000.0);
      if (!window_open) break;
      core_reset(random_range(width_min, width_max));
      core_resets_done++;
    end
  endtask

  task automatic random_fab_resets(input int width_max, input real gap_max);
    while (window_open) begin
      #(gap_max * random_range(1, 1000) / 1000.0);
      if (!window_open) break;
      fab_reset(random_range(1, width_max));
      fab_resets_done++;
    end
  endtask

  task automatic random_traffic(input bit applies);
    while (window_open) begin
      if (applies && random_range(0, 3) == 0) begin
        setting_t s;
        int       words;
        s = turned_setting(random_range(0, 15), 16'(random_range(0, 65535)), {8'(random_range(0, 255)),
                           32'($random(seed))}, 1'(random_range(0, 1)));
        words = random_range(0, NUM_TILES);
        for (int k = 0; k < words; k++) begin
          write_register(COEF + 12'(4 * k), coef_register(coef_word(s, k)));
        end
        if (random_range(0, 1)) write_register(PENALTY0, s.penalty[31:0]);
        if (random_range(0, 1)) write_register(PENALTY1, {24'd0, s.penalty[39:32]});
        write_register(CTRL, ctrl_word(s, 1'b1));
        applies_written++;
      end else begin
        repeat (random_range(3, 20)) bus(1'b1, 1'b0, PHASE, 32'd0);
      end
    end
    idle(1);
  endtask

  task automatic test_random(input bit applies, input int fab_width_max, input int core_width_min,
                             input int core_width_max);
    int  episodes;
    real window;
    real unit;
    int  outcome;
    int  outcomes [3];
    real gap_units;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 20;
    if (!$value$plusargs("gap_units=%f", gap_units)) gap_units = 30.0;
    unit = core_period > fab_period ? core_period : fab_period;
    window = 150 * unit;
    outcomes = '{0, 0, 0};
    power_on();
    for (int episode = 0; episode < episodes; episode++) begin
      window_open = 1'b1;
      fork
        begin
          #(window);
          window_open = 1'b0;
        end
        random_traffic(applies);
        random_fab_resets(fab_width_max, gap_units * unit);
        random_core_resets(core_width_min, core_width_max, gap_units * unit);
      join
      if (applies) wait_apply_done($sformatf("after episode %0d", episode));
      repeat (random_range(20, 60)) bus(1'b1, 1'b0, PHASE, 32'd0);
      idle(1);
      check_quiet($sformatf("after episode %0d", episode), outcome);
      outcomes[outcome]++;
    end
    $display("episodes end cleared %0d, on the last snapshot %0d, mixed %0d", outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Three short fabric resets close together
  // The second follows the first by 4 to 8 fab edges and the third the
  // second by 2 to 5, at five phases of the core clock, while p changes at
  // every core edge and the bus reads PHASE and writes applies. An apply made
  // after the resets must load.
  task automatic test_fab_reset_train();
    int outcome;
    power_on();
    for (int first_gap = 3; first_gap <= 7; first_gap++) begin
      for (int second_gap = 1; second_gap <= 4; second_gap++) begin
        for (int relation = 0; relation < 9; relation += 2) begin
          setting_t s;
          int       errors_before;
          s = turned_setting(0, 16'hFFFF ^ (16'd1 << relation) ^ (16'd1 << (8 + second_gap)), DEFAULT_PENALTY, 1'b1);
          errors_before = errors;
          window_open = 1'b1;
          fork
            random_traffic(1'b1);
            begin
              do settle_after_fab_edge(); while (fab_edge % 4 != 0);
              repeat (relation) @(posedge core_clk);
              fab_reset(1);
              repeat (first_gap - 1) @(posedge fab_clk);
              fab_reset(1);
              repeat (second_gap - 1) @(posedge fab_clk);
              fab_reset(1);
              fab_resets_done += 3;
              repeat (20) @(posedge fab_clk);
              window_open = 1'b0;
            end
          join
          wait_apply_done("after the resets");
          write_table(s);
          write_register(CTRL, ctrl_word(s, 1'b1));
          wait_apply_done("after the resets");
          check_quiet($sformatf("after fabric resets %0d and %0d edges apart", first_gap + 1, second_gap + 1), outcome);
          if (differs(s) != "") begin
            fail("apply", $sformatf("the apply after fabric resets %0d and %0d edges apart did not load", first_gap + 1,
                                    second_gap + 1));
          end
          if (errors > errors_before) begin
            $display("fabric resets %0d and %0d edges apart, core clock phase %0d: %0d errors", first_gap + 1,
                     second_gap + 1, relation, errors - errors_before);
          end
        end
      end
    end
  endtask

  // Watchdog
  real limit_ns;

  initial begin
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 400000.0;
    #(limit_ns);
    fail("other", $sformatf("test %s still running after %0.0f ns", test, limit_ns));
    $display("CROSSING FAIL %s: watchdog", test);
    $finish;
  end

  // Sequence
  initial begin
    real core_ps;
    real fab_ps;
    real shift_ps;
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("core_ps=%f", core_ps)) core_ps = 888.9;
    if (!$value$plusargs("fab_ps=%f", fab_ps)) fab_ps = 2000.0;
    if (!$value$plusargs("fab_shift_ps=%f", shift_ps)) shift_ps = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_period = $rtoi(core_ps * 10.0 + 0.5) / 10000.0;
    fab_period = $rtoi(fab_ps * 10.0 + 0.5) / 10000.0;
    core_start = 1.000025;
    fab_start = 1.3 + $rtoi(shift_ps * 10.0 + 0.5) / 10000.0;
    lag_bound = $rtoi($ceil((9 * fab_period + 7 * core_period) / core_period - 1.0e-9)) + 1;
    $display("test %s: core_clk %0.1f ps, fab_clk %0.1f ps, fab_clk shifted %0.1f ps, seed %0d, PHASE lag bound %0d core edges",
             test, core_period * 1000.0, fab_period * 1000.0, shift_ps, seed, lag_bound);
    if (core_period < 0.8889 - 1.0e-9 || fab_period < 2.0 - 1.0e-9) begin
      fail("other", "a clock is faster than its rated period");
    end

    fork
      run_core_clock();
      run_fab_clock();
    join_none

    if (test == "both_resets") begin
      test_both_resets();
    end else if (test == "cancelled_apply") begin
      test_cancelled_apply();
    end else if (test == "pending_apply") begin
      test_pending_apply();
    end else if (test == "readout_boundary") begin
      p_mode = 1;
      test_random(1'b0, 1, 1, 2);
    end else if (test == "readout_lag") begin
      p_mode = 2;
      test_random(1'b0, 4, 1, 3);
    end else if (test == "fab_reset_train") begin
      p_mode = 1;
      test_fab_reset_train();
    end else if (test == "random_resets") begin
      p_mode = 2;
      test_random(1'b1, 4, 1, 3);
    end else begin
      fail("other", $sformatf("unknown test '%s'", test));
    end

    $display("FIGURE loads %0d, acknowledges %0d, clears %0d, loads after the request dropped %0d, loads within %0d edges after a clear %0d",
             loads, acknowledges, clears, loads_after_drop, LOAD_SPACING, close_loads_after_clear);
    $display("FIGURE resets core %0d fabric %0d, applies written %0d, PHASE reads %0d, PHASE loads %0d", core_resets_done,
             fab_resets_done, applies_written, phase_reads, phase_loads);
    $display("FIGURE phase_lag_max %0d core edges, bound %0d%s", lag_largest, lag_bound,
             lag_beyond >= 0 ? $sformatf(", %0d in a failing read", lag_beyond) : "");
    $display("FIGURE phase_zero_max %0.3f ns from the last low sample (bound there %0.3f ns), first phase request %0.3f ns",
             zero_longest, zero_longest_bound, request_longest);
    $display("FIGURE phase_boundary_min %0.3f ns between held_phase changing and PHASE loading", boundary_closest);
    $display("FIGURE simulated %0.1f ns, %0d core edges, %0d fab edges", $realtime, core_edge, fab_edge);
    for (int r = 0; r < RULES; r++) begin
      if (rule_errors[r] > 0) $display("errors by rule: %s %0d", rule_names[r], rule_errors[r]);
    end
    if (errors == 0) begin
      $display("CROSSING PASS %s", test);
    end else begin
      $display("CROSSING FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
