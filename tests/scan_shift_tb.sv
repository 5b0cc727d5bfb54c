`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PCLK_CHAIN = 7;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real PCLK_OFFSET = 13.0;
  localparam int MARGIN = 64;
  localparam int WALK = 32;
  // Tester protocol: scan_en changes only while both clocks are stopped low, at least 5 ns after the last rising
  // edge of either clock and three functional clk_pix periods (3 x 12.987 ns) before the next, and test_mode is set
  // before the first edge and held. The flow's multicycle and hold false path on these ports rest on it, and the
  // lower bound keeps a flop whose scan_en path is shorter than its clock insertion from taking the new value at
  // the edge before the change.
  localparam real SCAN_EN_SETTLE = 3 * 12.987;
  localparam real SCAN_EN_HOLD = 5.0;

  logic clk_pix = 1'b1;
  logic pclk = 1'b1;
  logic [7:0] scan_in = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic clocks_run = 1'b1;
  wire [7:0] scan_out;
  wire [39:0] vout_data;
  wire vout_de;
  wire vout_hsync;
  wire vout_vsync;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // Shift mode with the resets inactive, since test mode takes the internal resets from the ports. One capture
  // cycle follows the shift checks.
  bde dut (
    .clk_pix(clk_pix),
    .rst_pix_n(1'b1),
    .vin_data(32'd0),
    .vin_de(1'b0),
    .vin_hsync(1'b0),
    .vin_vsync(1'b0),
    .vout_data(vout_data),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .pclk(pclk),
    .presetn(1'b1),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // listed chains and probes on their first and last flops
  wire [CHAINS-1:0] first_q;
  wire [CHAINS-1:0] last_q;
  `include "scan_chains.svh"

  localparam int MAX_CYCLES = 3 * MAX_LISTED + 3 * MARGIN + WALK;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] out_sample [MAX_CYCLES];
  logic [CHAINS-1:0] first_sample [MAX_CYCLES];
  logic [CHAINS-1:0] last_sample [MAX_CYCLES];

  // clocks, which stop low while clocks_run is clear
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2);
      if (clk_pix || clocks_run) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(SHIFT_PERIOD / 2);
      if (pclk || clocks_run) begin
        pclk = ~pclk;
      end
    end
  end

  // test protocol
  realtime scan_en_changed = 0.0;
  realtime last_edge = 0.0;
  bit clocks_started = 1'b0;
  integer protocol_errors = 0;

  always @(scan_en) begin
    scan_en_changed = $realtime;
    if (clocks_started && $realtime - last_edge < SCAN_EN_HOLD) begin
      protocol_errors++;
      $display("SCAN protocol error: scan_en changed at %0.1f ns, %0.3f ns after a clock edge", $realtime,
               $realtime - last_edge);
    end
  end

  always @(test_mode) begin
    if (clocks_started) begin
      protocol_errors++;
      $display("SCAN protocol error: test_mode changed at %0.1f ns after the clocks started", $realtime);
    end
  end

  always @(posedge clk_pix or posedge pclk) begin
    clocks_started = 1'b1;
    if ($realtime - scan_en_changed < SCAN_EN_SETTLE) begin
      protocol_errors++;
      $display("SCAN protocol error: clock edge at %0.1f ns, %0.3f ns after scan_en changed", $realtime,
               $realtime - scan_en_changed);
    end
    last_edge = $realtime;
  end

  function automatic int flush_cycles(int chain);
    return listed_length(chain) + MARGIN;
  endfunction

  function automatic int drive_cycles(int chain);
    return flush_cycles(chain) + WALK + listed_length(chain) + MARGIN;
  endfunction

  function automatic int total_cycles(int chain);
    return drive_cycles(chain) + listed_length(chain) + MARGIN;
  endfunction

  // Each chain drives scan_in and samples on the falling edge of its own clock, so sample j holds the
  // chain after j rising edges and a chain of length L shows pattern bit j - L at sample j.
  task automatic shift_chain(input int chain);
    for (int j = 0; j < total_cycles(chain); j++) begin
      if (chain == PCLK_CHAIN) begin
        @(negedge pclk);
      end else begin
        @(negedge clk_pix);
      end
      out_sample[j][chain] = scan_out[chain];
      first_sample[j][chain] = first_q[chain];
      last_sample[j][chain] = last_q[chain];
      scan_in[chain] = pattern[j][chain];
    end
  endtask

  integer seed;
  integer failures = 0;
  bit protocol_fault = 1'b0;
  bit protocol_fault_early = 1'b0;
  integer unknown_bits = 0;
  integer unloaded_bits = 0;

  // The clocks stop low after a clk_pix edge, scan_en changes, and they start again after the settling time.
  task automatic set_scan_en(input logic value);
    @(posedge clk_pix);
    clocks_run = 1'b0;
    #(SHIFT_PERIOD + 1.0);
    scan_en = value;
    #(SHIFT_PERIOD + 1.0);
    clocks_run = 1'b1;
  endtask

  // One capture edge on each clock, then the chains are shifted out and the unknown bits counted.
  task automatic capture_and_unload();
    if (protocol_fault) begin
      @(negedge clk_pix);
      scan_en = 1'b0;
    end else if (protocol_fault_early) begin
      @(posedge clk_pix);
      clocks_run = 1'b0;
      #1.0;
      scan_en = 1'b0;
      #(2 * SHIFT_PERIOD + 2.0);
      clocks_run = 1'b1;
    end else begin
      set_scan_en(1'b0);
    end
    fork
      @(posedge clk_pix);
      @(posedge pclk);
    join
    clocks_run = 1'b0;
    #(SHIFT_PERIOD + 1.0);
    scan_en = 1'b1;
    #(SHIFT_PERIOD + 1.0);
    clocks_run = 1'b1;
    fork
      unload(0);
      unload(1);
      unload(2);
      unload(3);
      unload(4);
      unload(5);
      unload(6);
      unload(7);
    join
  endtask

  task automatic unload(input int chain);
    for (int j = 0; j < listed_length(chain); j++) begin
      if (chain == PCLK_CHAIN) begin
        @(negedge pclk);
      end else begin
        @(negedge clk_pix);
      end
      unloaded_bits++;
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
        unknown_bits++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    protocol_fault = $test$plusargs("protocol_fault");
    protocol_fault_early = $test$plusargs("early_change_fault");

    // flush with zeros, a walking one, random bits, then zeros
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int j = 0; j < MAX_CYCLES; j++) begin
        pattern[j][chain] = 1'b0;
      end
      pattern[flush_cycles(chain)][chain] = 1'b1;
      for (int j = flush_cycles(chain) + WALK; j < drive_cycles(chain); j++) begin
        pattern[j][chain] = $random(seed);
      end
    end

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    capture_and_unload();
    $display("SCAN capture unloaded %0d bits, %0d unknown, protocol errors %0d", unloaded_bits, unknown_bits,
             protocol_errors);
    if (failures == 0 && protocol_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains, %0d protocol errors", failures, protocol_errors);
    end
    $finish;
  end

  // The walking one gives the length, and the whole sequence must then follow it exactly.
  task automatic check_chain(input int chain);
    int measured;
    int reference;
    int data_errors;
    int first_errors;
    int last_errors;
    bit pass;
    string clock;

    measured = -1;
    for (int j = flush_cycles(chain) + 1; j < total_cycles(chain) && measured < 0; j++) begin
      if (out_sample[j][chain] === 1'b1) begin
        measured = j - flush_cycles(chain);
      end
    end

    // Without a measured length the data are compared at the listed one.
    reference = measured >= 0 ? measured : listed_length(chain);
    data_errors = 0;
    for (int j = reference; j < total_cycles(chain); j++) begin
      if (out_sample[j][chain] !== pattern[j - reference][chain]) begin
        data_errors++;
      end
    end

    first_errors = 0;
    last_errors = 0;
    for (int j = 1; j < total_cycles(chain); j++) begin
      if (first_sample[j][chain] !== pattern[j - 1][chain]) begin
        first_errors++;
      end
      if (last_sample[j][chain] !== out_sample[j][chain]) begin
        last_errors++;
      end
    end

    pass = measured == listed_length(chain) && data_errors == 0 && first_errors == 0 && last_errors == 0;
    if (!pass) begin
      failures++;
    end
    clock = chain == PCLK_CHAIN ? "pclk" : "clk_pix";
    if (measured >= 0) begin
      $display("SCAN chain %0d %s listed %0d measured %0d data_errors %0d first_errors %0d last_errors %0d %s",
               chain, clock, listed_length(chain), measured, data_errors, first_errors, last_errors,
               pass ? "PASS" : "FAIL");
    end else begin
      $display("SCAN chain %0d %s listed %0d measured none data_errors %0d first_errors %0d last_errors %0d FAIL",
               chain, clock, listed_length(chain), data_errors, first_errors, last_errors);
    end
  endtask

endmodule
