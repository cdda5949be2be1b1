// juliet_cpe_tb with a monitor on every clock gate

`timescale 1ns/1ps

// Counts the rising edges of one gate's output into its stage
module juliet_cpe_gate_monitor (
  input logic GCLK
);
  int tile;
  int stage;

  initial begin
    int place;
    place = juliet_cpe_gate_table::locate($sformatf("%m"));
    tile = place / 64 - 1;
    stage = (place < 0) ? -1 : place % 64;
    if (tile >= juliet_cpe_gate_pkg::MAX_TILES) begin
      tile = -1;
      stage = 0;
    end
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
