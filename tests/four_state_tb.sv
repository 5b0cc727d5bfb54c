`timescale 1ns / 1ps

// Four-state check of the top: no control output unknown after reset
module four_state_tb;

  localparam real PIX_PERIOD = 12.987;
  localparam real APB_PERIOD = 20.0;
  localparam int RESET_SYNC_STAGES = 2;

  // video geometry
  localparam int PERIOD = 96;
  localparam int HSYNC = 4;
  localparam int OFFSET = 20;
  localparam int WORDS = 48;
  localparam int FRAME_LINES = 8;
  localparam int FRAMES = 5;
  localparam int TAIL_LINES = 3;

  // events, in lines from the start of the video
  localparam int PIX_RESET_LINE = 2 * FRAME_LINES + 4;
  localparam int PIX_RESET_AT = 40;
  localparam int PIX_RESET_CLOCKS = 17;
  localparam int APB_RESET_LINE = 3 * FRAME_LINES + 5;
  localparam int APB_RESET_CLOCKS = 8;

  localparam int MAX_REPORTED = 20;

  logic clk_pix = 1'b0;
  logic rst_pix_n = 1'b0;
  logic [31:0] vin_data = '0;
  logic vin_de = 1'b0;
  logic vin_hsync = 1'b0;
  logic vin_vsync = 1'b0;
  wire [39:0] vout_data;
  wire vout_de;
  wire vout_hsync;
  wire vout_vsync;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  bde dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .vin_data(vin_data),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vout_data(vout_data),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks, pclk from an unrelated phase
  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;

  initial begin
    #(3.71);
    forever begin
      pclk = ~pclk;
      #(APB_PERIOD / 2.0);
    end
  end

  // error log
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("FOUR-STATE ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // Each domain is checked from two of its rising edges after a reset
  // release on, and stays checked through later resets, which must drive
  // known values as well.
  int pix_edges = 0;
  int apb_edges = 0;
  bit pix_released = 1'b0;
  bit apb_released = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      pix_edges = 0;
    end else if (pix_edges < RESET_SYNC_STAGES) begin
      pix_edges++;
      if (pix_edges == RESET_SYNC_STAGES) begin
        pix_released = 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges = 0;
    end else if (apb_edges < RESET_SYNC_STAGES) begin
      apb_edges++;
      if (apb_edges == RESET_SYNC_STAGES) begin
        apb_released = 1'b1;
      end
    end
  end

  // pixel outputs, sampled between rising edges
  int pix_samples = 0;
  int words_seen = 0;

  always @(negedge clk_pix) begin
    if (pix_released) begin
      pix_samples++;
      if ((^{vout_de, vout_hsync, vout_vsync, scan_out}) === 1'bx) begin
        fail($sformatf("unknown control output: vout_de %b vout_hsync %b vout_vsync %b scan_out %b", vout_de,
                       vout_hsync, vout_vsync, scan_out));
      end
      if (vout_de === 1'b1) begin
        words_seen++;
        if ((^vout_data) === 1'bx) begin
          fail($sformatf("vout_data %h unknown while vout_de is high", vout_data));
        end
      end
    end
  end

  // APB outputs
  int apb_samples = 0;
  int ready_seen = 0;
  int errors_seen = 0;

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ((^{pready, pslverr, scan_out}) === 1'bx) begin
        fail($sformatf("unknown control output: pready %b pslverr %b scan_out %b", pready, pslverr, scan_out));
      end
      if (pready === 1'b1) begin
        ready_seen++;
        if (pslverr === 1'b1) begin
          errors_seen++;
        end
        if ((^prdata) === 1'bx) begin
          fail($sformatf("prdata %h unknown while pready is high", prdata));
        end
      end
    end
  end

  // APB master, driving at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < 16) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic apb_settings(input logic [3:0] ctrl, input logic [6:0] spacing, input logic [3:0] flatness);
    logic [31:0] unused;
    apb_access(1'b1, 12'h000, {28'h0, ctrl}, unused);
    apb_access(1'b1, 12'h004, {25'h0, spacing}, unused);
    apb_access(1'b1, 12'h008, {28'h0, flatness}, unused);
    apb_access(1'b1, 12'h00c, 32'h1, unused);
  endtask

  task automatic apb_reads();
    logic [31:0] value;
    apb_access(1'b0, 12'h010, 32'h0, value);
    apb_access(1'b0, 12'h014, 32'h0, value);
    apb_access(1'b0, 12'h018, 32'h0, value);
    apb_access(1'b0, 12'h01c, 32'h0, value);
    if (value !== {16'h0000, 8'(bde_pkg::VERSION), 8'(bde_pkg::W)}) begin
      fail($sformatf("PARAM reads %h", value));
    end
    apb_access(1'b0, 12'h020, 32'h0, value);
  endtask

  // video: a luma ramp with bands and chroma ramps, and a scrambled frame
  int line_number = 0;

  function automatic logic [31:0] video_word(int frame, int line, int x);
    logic [7:0] y0;
    logic [7:0] y1;
    logic [7:0] cb;
    logic [7:0] cr;
    logic [31:0] scramble;
    if (frame == 1) begin
      scramble = (x * 32'h9e3779b1) ^ (line * 32'h85ebca6b);
      return scramble;
    end
    y0 = 8'(80 + (2 * x + line) / 10);
    y1 = 8'(80 + (2 * x + 1 + line) / 10);
    cb = 8'(120 + x / 6);
    cr = 8'(140 - x / 9);
    return {cr, y1, cb, y0};
  endfunction

  task automatic video_line(input int frame, input int line, input bit vsync, input bit active);
    int x;
    for (int t = 0; t < PERIOD; t++) begin
      @(negedge clk_pix);

      // pixel reset in the middle of a line, released away from the hsync edge
      if (line_number == PIX_RESET_LINE && t == PIX_RESET_AT) begin
        rst_pix_n = 1'b0;
      end
      if (line_number == PIX_RESET_LINE && t == PIX_RESET_AT + PIX_RESET_CLOCKS) begin
        rst_pix_n = 1'b1;
      end

      x = t - OFFSET;
      vin_hsync = t < HSYNC;
      vin_vsync = vsync;
      vin_de = active && x >= 0 && x < WORDS;
      vin_data = vin_de ? video_word(frame, line, x) : 32'h0;
    end
    line_number++;
  endtask

  initial begin : video
    // both resets from the start, the pixel reset released mid-line
    repeat (20) @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (30) @(negedge clk_pix);

    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < FRAME_LINES; line++) begin
        video_line(frame, line, line == 0, line >= 2);
      end
    end
    for (int line = 0; line < TAIL_LINES; line++) begin
      video_line(FRAMES, line, line == 0, 1'b0);
    end
    repeat (200) @(negedge clk_pix);

    // verdict
    if (errors == 0 && words_seen == 0) begin
      fail("vout_de never rose");
    end
    if (errors == 0 && (ready_seen < 20 || errors_seen == 0)) begin
      fail($sformatf("only %0d APB transfers completed, %0d with pslverr", ready_seen, errors_seen));
    end
    $display("FOUR-STATE INFO %0d pixel samples with %0d output words, %0d APB samples with %0d transfers",
             pix_samples, words_seen, apb_samples, ready_seen);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin : apb
    logic [31:0] value;
    repeat (10) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // an access in the first cycle after the release, then settings for the second frame
    apb_reads();
    wait (line_number == FRAME_LINES / 2);
    apb_settings(4'd7, 7'd6, 4'd1);
    wait (line_number == FRAME_LINES + 4);
    apb_reads();

    // accesses in the first cycles after the pixel reset
    wait (line_number == PIX_RESET_LINE + 1);
    apb_reads();
    // CTRL[3] is the correction map from release 1.2 on, and is not read before it
    apb_settings(4'hd, 7'd4, 4'd2);

    // APB reset in mid-frame, an access queued behind it
    wait (line_number == APB_RESET_LINE);
    repeat (7) @(negedge clk_pix);
    presetn = 1'b0;
    repeat (APB_RESET_CLOCKS) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_reads();
    wait (line_number == FRAMES * FRAME_LINES - 2);
    apb_reads();
  end

  // watchdog
  initial begin
    #(real'((FRAMES * FRAME_LINES + TAIL_LINES) * PERIOD + 1000) * PIX_PERIOD * 2.0);
    $display("FOUR-STATE ERROR watchdog: the run did not finish");
    $display("FOUR-STATE FAIL (watchdog)");
    $finish;
  end

endmodule
