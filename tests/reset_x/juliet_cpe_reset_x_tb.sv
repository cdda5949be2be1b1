// Four-state reset check of juliet_cpe in Icarus

`timescale 1ns / 1ps

module juliet_cpe_reset_x_tb;

  localparam int POWER_ON_FAB_CYCLES = 8;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  logic                   core_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic [95:0]            in_data = '0;
  logic                   out_valid;
  logic [95:0]            out_data;
  logic [5:0]             out_phase;
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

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
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Clocks
  // Core edges fall on odd picoseconds and fabric edges on even ones, so a
  // reset released at a fabric edge never meets a core edge.
  initial begin
    #0.001;
    forever #0.444 core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Error log
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("RESET_X ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  // Core edge checks
  // A core reset sampled at edge X acts at X + 2, so out_valid must be known
  // from edge X + 3 on, and stays checked through every later reset.
  int core_edge = 0;
  int core_check_from = -1;
  int core_checked = 0;
  int groups_out = 0;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n === 1'b0 && core_check_from < 0) begin
      core_check_from = core_edge + 3;
    end
    if (core_check_from >= 0 && core_edge >= core_check_from) begin
      core_checked++;
      if ($isunknown(out_valid)) begin
        fail($sformatf("out_valid is %b at core edge %0d", out_valid, core_edge));
      end else if (out_valid) begin
        groups_out++;
      end
    end
  end

  // Fabric edge checks
  int fab_edge = 0;
  int fab_check_from = -1;
  int fab_checked = 0;

  always @(posedge fab_clk) begin
    fab_edge++;
    if (fab_rst_n === 1'b0 && fab_check_from < 0) begin
      fab_check_from = fab_edge + 2;
    end
    if (fab_check_from >= 0 && fab_edge >= fab_check_from) begin
      fab_checked++;
      if ($isunknown(ahb_hreadyout)) begin
        fail($sformatf("ahb_hreadyout is %b at fabric edge %0d", ahb_hreadyout, fab_edge));
      end
      if ($isunknown(ahb_hresp)) begin
        fail($sformatf("ahb_hresp is %b at fabric edge %0d", ahb_hresp, fab_edge));
      end
    end
  end

  // Sample traffic
  // Random known groups at about three quarters load from time zero, so the
  // resets meet a busy input as they would in the system.
  initial begin
    forever begin
      @(negedge core_clk);
      in_valid = ($urandom_range(3) != 0);
      in_data = {$urandom, $urandom, $urandom};
    end
  end

  // AHB reads
  // STATUS then CTRL back to back; each data phase is sampled at the edge that ends it.
  task automatic read_status_and_control(input string when);
    logic [31:0] status_word;
    logic [31:0] control_word;

    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = STATUS;

    @(negedge fab_clk);
    ahb_haddr = CTRL;

    @(posedge fab_clk);
    status_word = ahb_hrdata;

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    @(posedge fab_clk);
    control_word = ahb_hrdata;

    if ($isunknown(status_word)) begin
      fail($sformatf("ahb_hrdata is %h in the STATUS data phase %s", status_word, when));
    end
    if ($isunknown(control_word)) begin
      fail($sformatf("ahb_hrdata is %h in the CTRL data phase %s", control_word, when));
    end
    $display("read %s: STATUS %h CTRL %h", when, status_word, control_word);
  endtask

  // Watchdog
  initial begin
    #5000;
    $display("RESET_X FAIL: watchdog at %0t ps", $realtime);
    $finish;
  end

  // Sequence
  initial begin
    $display("power-on: both resets low for %0d fabric cycles", POWER_ON_FAB_CYCLES);
    repeat (POWER_ON_FAB_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    repeat (2) @(posedge fab_clk);
    read_status_and_control("after power-on");
    repeat (100) @(posedge fab_clk);
    read_status_and_control("in traffic");

    $display("core reset alone for 1 cycle at core edge %0d", core_edge + 1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    read_status_and_control("after core reset");
    repeat (100) @(posedge fab_clk);

    if (groups_out == 0) begin
      fail("out_valid never rose");
    end
    $display("checked %0d core edges and %0d fabric edges, %0d output groups",
             core_checked, fab_checked, groups_out);
    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
