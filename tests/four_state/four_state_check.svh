// Clocks, idle test pins and the X and Z check of the outputs, shared by the four-state reset benches

  localparam int CORE_PERIOD = 1250;
  localparam int SCAN_PERIOD = 10000;
  localparam int CHECK_CYCLES = 400;

  logic ck_core = 1'b0;
  logic scan_clk = 1'b0;
  always #(CORE_PERIOD / 2) ck_core = !ck_core;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  int port;
  int cycle;
  int control_failures = 0;
  int first_unknown [PORTS];
  int last_unknown [PORTS];
  string port_name [PORTS];
  bit port_control [PORTS];

  `define CONTROL(signal) note(1'b1, `"signal`", signal);
  `define OTHER(signal) note(1'b0, `"signal`", signal);

  task automatic note(input bit control, input string name, input logic [255:0] value);
    if (port >= PORTS) begin
      $fatal(1, "more outputs than PORTS (%0d)", PORTS);
    end
    port_name[port] = name;
    port_control[port] = control;
    if ($isunknown(value)) begin
      if (first_unknown[port] < 0 && control) begin
        $display("FAIL %s is %b in cycle %0d after release", name, value[0], cycle);
        control_failures++;
      end
      if (first_unknown[port] < 0) begin
        first_unknown[port] = cycle;
      end
      last_unknown[port] = cycle;
    end
    port++;
  endtask

  // Cycle 0 is sampled at the falling ck_core edge at which the reset is released.
  task automatic run_checks();
    int controls;
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      last_unknown[i] = -1;
    end
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check_outputs();
      @(negedge ck_core);
    end

    controls = 0;
    for (int i = 0; i < port; i++) begin
      controls += port_control[i];
      if (!port_control[i] && first_unknown[i] >= 0) begin
        $display("NOTE %s unknown in cycles %0d to %0d", port_name[i], first_unknown[i], last_unknown[i]);
      end
    end
    $display("checked %0d control and %0d other outputs in %0d cycles after a reset of %0d cycles",
             controls, port - controls, CHECK_CYCLES, RESET_MIN_CYCLES);
    if (control_failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d control outputs unknown", control_failures);
    end
    $finish;
  endtask
