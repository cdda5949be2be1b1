// juliet_cpe_tb with a monitor on every clock gate

`timescale 1ns/1ps

// Stage of a clock gate from its instance path. A package function has one copy for
// all the monitors, where a module's function would be built once for each gate.
package juliet_cpe_gate_place_pkg;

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
  // hash, which can leave a tile's gate with its tile and no stage.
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
      else if (has(path, "u_pair_gate")) stage = 5;
      else if (has(path, "u_score_gate")) stage = 6;
      else if (has(path, "u_partial_gate")) stage = 7;
      else if (has(path, "u_min16.u_final_gate")) stage = 8;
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
    if (stage > juliet_cpe_gate_pkg::STAGES || tile >= juliet_cpe_gate_pkg::MAX_TILES) stage = 0;
    return (stage < 0) ? -1 : (tile + 1) * 64 + stage;
  endfunction

endpackage

// Counts the rising edges of one gate's output into its stage
module juliet_cpe_gate_monitor (
  input logic GCLK
);
  int tile;
  int stage;

  initial begin
    int place;
    place = juliet_cpe_gate_place_pkg::locate($sformatf("%m"));
    tile = place / 64 - 1;
    stage = (place < 0) ? -1 : place % 64;
    if (place < 0) begin
      juliet_cpe_gate_pkg::unchecked++;
    end else if (stage == 0 && tile >= 0) begin
      juliet_cpe_gate_pkg::pool_count[tile]++;
    end else if (stage == 0) begin
      juliet_cpe_gate_pkg::unplaced++;
      juliet_cpe_gate_pkg::unplaced_name = $sformatf("%m");
    end else if (tile >= 0) begin
      juliet_cpe_gate_pkg::tile_count[tile][stage]++;
    end else begin
      juliet_cpe_gate_pkg::top_count[stage]++;
    end
  end

  always @(posedge GCLK) begin
    if (stage > 0) begin
      if (tile >= 0) juliet_cpe_gate_pkg::tile_pulses[tile][stage]++;
      else juliet_cpe_gate_pkg::top_pulses[stage]++;
    end else if (stage == 0 && tile >= 0) begin
      juliet_cpe_gate_pkg::pool_pulses[tile]++;
    end
  end

endmodule

module juliet_cpe_gate_tb;

  juliet_cpe_tb bench ();

  bind ICGx1_ASAP7_75t_R juliet_cpe_gate_monitor gate_monitor (.GCLK(GCLK));
  bind ICGx2_ASAP7_75t_R juliet_cpe_gate_monitor gate_monitor (.GCLK(GCLK));
  bind ICGx3_ASAP7_75t_R juliet_cpe_gate_monitor gate_monitor (.GCLK(GCLK));
  bind ICGx4_ASAP7_75t_R juliet_cpe_gate_monitor gate_monitor (.GCLK(GCLK));
  bind ICGx5_ASAP7_75t_R juliet_cpe_gate_monitor gate_monitor (.GCLK(GCLK));

  initial juliet_cpe_gate_pkg::monitored = 1'b1;

endmodule
