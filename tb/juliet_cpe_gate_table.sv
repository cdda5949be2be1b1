// Clock gates of juliet_cpe by pipeline stage, for the gate bench's checks

`timescale 1ns/1ps

// A release that moves the tile's registers between stages or changes its gates
// changes this file alone. The benches take the tile count from the vectors.
package juliet_cpe_gate_table;

  // Stages of the top, and the tile's span within them
  localparam int STAGES = 20;
  localparam int FIRST_TILE_STAGE = 3;
  localparam int LAST_TILE_STAGE = 16;

  // Gates of one tile, in all and by stage. Stages 9 to 16 split the look-ahead line,
  // the three earlier groups, the past part and out_wsum by the edge at which each loads.
  localparam int TILE_GATES = 69;
  localparam int TILE_STAGE_GATES [FIRST_TILE_STAGE:LAST_TILE_STAGE] = '{16, 8, 12, 12, 4, 4, 2, 2, 2, 1, 2, 2, 1, 1};

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return i;
    end
    return -1;
  endfunction

  function automatic bit has(string text, string key);
    return find(text, key) >= 0;
  endfunction

  // Decimal index after key, as in g_tile[11]
  function automatic int index_after(string text, string key);
    int at;
    int value;
    at = find(text, key);
    if (at < 0) return -1;
    value = 0;
    for (int i = at + key.len(); i < text.len() && text[i] != "]"; i++) begin
      value = value * 10 + int'(text[i]) - 48;
    end
    return value;
  endfunction

  // Tile (or -1 for the top) and stage of a gate from its instance path, in the RTL or in a
  // flattened netlist, as (tile + 1) * 64 + stage. Stage 0 is a gate of no known stage, and
  // -1 one of the configuration and registers. The simulator shortens long names to a
  // hash, which can leave a tile's gate with its tile and no stage. A package function
  // has one copy for all the monitors, where a module's function would be built once for
  // each gate.
  function automatic int locate(string path);
    /* verilator no_inline_task */
    int tile;
    int stage;
    tile = -1;
    stage = 0;
    if (has(path, ".u_tile")) begin
      tile = index_after(path, "g_tile[");
      if (has(path, "u_product_i_gate") || has(path, "u_product_q_gate")) stage = 3;
      else if (has(path, "u_sum_gate")) stage = 4;
      else if (has(path, "u_magnitude_gate")) stage = 5;
      else if (has(path, "u_shell_gate")) stage = 6;
      else if (has(path, "u_lowest_gate")) stage = 7;
      else if (has(path, "u_metric_gate")) stage = 8;
      else if (has(path, "u_window.g_ahead[")) stage = 13 - index_after(path, "g_ahead[");
      else if (has(path, "u_window.u_past_gate")) stage = 13;
      else if (has(path, "u_window.u_window_gate")) stage = 14;
      else if (has(path, "u_window.g_behind[")) stage = 14 + index_after(path, "g_behind[");
    end else if (has(path, "u_sample_path.g_port_lane[")) stage = 1;
    else if (has(path, "u_sample_path.g_stage[")) stage = index_after(path, "g_stage[");
    else if (has(path, "u_argmin.g_group[")) stage = 16;
    else if (has(path, "u_argmin.u_final_gate")) stage = 17;
    else if (has(path, "u_unwrap.")) stage = 18;
    else if (has(path, "u_derotator.u_phase_gate") || has(path, "u_first_gate") || has(path, "u_second_gate")) stage = 19;
    else if (has(path, "u_derotator.u_out_phase_gate") || has(path, "u_output_gate")) stage = 20;
    else if (has(path, "u_config.") || has(path, "u_regs.")) stage = -1;
    if (stage > STAGES) stage = 0;
    return (stage < 0) ? -1 : (tile + 1) * 64 + stage;
  endfunction

endpackage
