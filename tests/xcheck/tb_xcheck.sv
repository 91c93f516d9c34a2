// Four-state reset check: no control output of amravati_tex is unknown once the resets have acted.
`timescale 1ns/1ps

module tb_xcheck;

  localparam integer IDLE_CYCLES  = 150;  // idle cycles after the power-up reset
  localparam integer DRAIN_CYCLES = 300;  // cycles allowed for a phase's traffic to finish
  localparam integer FOOTPRINTS   = 6;
  localparam integer REPORT_LIMIT = 20;
  localparam integer TIME_LIMIT   = 6000; // cycles for the whole sequence

  // CLOCKS
  // clk_cfg rises with every second rising edge of clk_core. Stimulus moves
  // and outputs are read at the falling edge of clk_core, so the bench has no
  // race with a zero-delay netlist.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // PORTS
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n  = 1'b1;
  logic         req_valid  = 1'b0;
  wire          req_ready;
  logic [31:0]  req_word [0:8];
  wire          res_valid;
  logic         res_ready  = 1'b1;
  wire  [63:0]  res_rgba;
  wire          fill_req_valid;
  logic         fill_req_ready = 1'b1;
  wire  [39:8]  fill_req_addr;
  logic         fill_data_valid = 1'b0;
  wire          fill_data_ready;
  logic [255:0] fill_data_beat = 256'd0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr  = 12'd0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = 32'd0;
  logic [3:0]   axi_wstrb   = 4'd0;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr  = 12'd0;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in   = 8'h5a;
  wire  [7:0]   scan_out;

  initial begin
    for (int index = 0; index < 9; index++)
      req_word[index] = 32'd0;
  end

  // DEVICE
  // No register or memory of the device is given a value: it starts from X.
  amravati_tex dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_dir_x       (req_word[0]),
    .req_dir_y       (req_word[1]),
    .req_dir_z       (req_word[2]),
    .req_ddx_x       (req_word[3]),
    .req_ddx_y       (req_word[4]),
    .req_ddx_z       (req_word[5]),
    .req_ddy_x       (req_word[6]),
    .req_ddy_y       (req_word[7]),
    .req_ddy_z       (req_word[8]),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_rgba        (res_rgba),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_data_valid (fill_data_valid),
    .fill_data_ready (fill_data_ready),
    .fill_data_beat  (fill_data_beat),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUT CHECK
  wire [16:0] control = {req_ready, res_valid, fill_req_valid, fill_data_ready, axi_awready,
                         axi_wready, axi_bvalid, axi_arready, axi_rvalid, scan_out};
  string control_name [0:16] = '{"req_ready", "res_valid", "fill_req_valid", "fill_data_ready",
                                 "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                                 "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                 "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  logic   checking = 1'b0;
  string  phase    = "power-up";
  integer cycle    = 0;
  integer checked  = 0;
  integer unknowns = 0;
  integer phase_checked  = 0;
  integer phase_unknowns = 0;
  integer unknown_at_start = 0;

  initial
    $timeformat(-9, 1, " ns", 0);

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked       = checked + 1;
      phase_checked = phase_checked + 1;
      if ($isunknown(control)) begin
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
          if ($isunknown(control[16 - bit_index])) begin
            unknowns       = unknowns + 1;
            phase_unknowns = phase_unknowns + 1;
            if (unknowns <= REPORT_LIMIT)
              $display("XCHECK %0t, cycle %0d, %s: %s is %b", $time, cycle, phase, control_name[bit_index],
                       control[16 - bit_index]);
          end
        end
      end
    end
  end

  // HANDSHAKE COUNTS
  // A value read at a falling edge is the one that the next rising edge
  // takes, unless a reset pin falls before that edge. Every pulse lasts
  // several cycles, so a core handshake read while rst_core_n was high is
  // dropped when the pin is low at the next falling edge.
  logic   result_taken;
  logic   fill_taken;
  logic   beat_taken;
  integer requests_accepted = 0;
  integer results_returned  = 0;
  integer lines_requested   = 0;
  integer lines_returned    = 0;

  initial begin
    result_taken = 1'b0;
    fill_taken   = 1'b0;
    beat_taken   = 1'b0;
  end

  always @(negedge clk_core) begin
    if (result_taken && rst_core_n)
      results_returned = results_returned + 1;
    result_taken = res_ready && res_valid === 1'b1;
  end

  // L1 STUB
  // Every line requested is answered in order with eight beats of any data.
  // The L1 shares the core reset, so a core reset drops the lines owed.
  integer lines_owed = 0;
  integer beat       = 0;

  always @(negedge clk_core) begin
    if (fill_taken && rst_core_n) begin
      lines_requested = lines_requested + 1;
      lines_owed      = lines_owed + 1;
    end
    if (beat_taken && rst_core_n) begin
      beat = beat + 1;
      if (beat == 8) begin
        beat           = 0;
        lines_owed     = lines_owed - 1;
        lines_returned = lines_returned + 1;
      end
    end
    if (!rst_core_n) begin
      lines_requested = lines_requested - lines_owed;
      lines_owed      = 0;
      beat            = 0;
      fill_data_valid = 1'b0;
    end else if (beat_taken || !fill_data_valid) begin
      fill_data_valid = lines_owed > 0;
      for (int word = 0; word < 8; word++)
        fill_data_beat[32 * word +: 32] = $urandom;
    end
    fill_taken = fill_req_ready && fill_req_valid === 1'b1;
    beat_taken = fill_data_valid && fill_data_ready === 1'b1;
  end

  // AXI4-LITE MASTER
  // One clk_cfg cycle per call: the falling clk_core edge just before a rising clk_cfg edge.
  task automatic cfg_cycle;
    @(negedge clk_core);
    while (clk_cfg)
      @(negedge clk_core);
  endtask

  integer writes_done = 0;
  integer reads_done  = 0;

  task automatic axi_write(input [11:0] address, input [31:0] data);
    logic address_sent;
    logic data_sent;
    logic address_seen;
    logic data_seen;
    cfg_cycle();
    axi_awvalid  = 1'b1;
    axi_awaddr   = address;
    axi_wvalid   = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = 4'hf;
    address_sent = 1'b0;
    data_sent    = 1'b0;
    while (!(address_sent && data_sent)) begin
      address_seen = axi_awvalid && axi_awready === 1'b1;
      data_seen    = axi_wvalid && axi_wready === 1'b1;
      cfg_cycle();
      if (address_seen) begin
        address_sent = 1'b1;
        axi_awvalid  = 1'b0;
      end
      if (data_seen) begin
        data_sent  = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1)
      cfg_cycle();
    $display("XCHECK %s: write 0x%03h = 0x%08h, response %b", phase, address, data, axi_bresp);
    writes_done = writes_done + 1;
    cfg_cycle();
  endtask

  // A write left in flight for a configuration reset to abort: its valids
  // drop when the pin falls, and no response is awaited.
  task automatic axi_write_aborted(input [11:0] address, input [31:0] data);
    logic address_seen;
    logic data_seen;
    cfg_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    while ((axi_awvalid || axi_wvalid) && rst_cfg_n) begin
      address_seen = axi_awvalid && axi_awready === 1'b1;
      data_seen    = axi_wvalid && axi_wready === 1'b1;
      cfg_cycle();
      if (address_seen)
        axi_awvalid = 1'b0;
      if (data_seen)
        axi_wvalid = 1'b0;
    end
    wait (!rst_cfg_n);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic axi_read(input [11:0] address);
    logic address_seen;
    cfg_cycle();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      address_seen = axi_arready === 1'b1;
      cfg_cycle();
    end while (!address_seen);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1)
      cfg_cycle();
    $display("XCHECK %s: read 0x%03h = 0x%08h, response %b", phase, address, axi_rdata, axi_rresp);
    reads_done = reads_done + 1;
    cfg_cycle();
  endtask

  // FOOTPRINTS
  // Directions on several faces with small isotropic derivatives.
  logic [31:0] footprint [0:FOOTPRINTS-1][0:8] = '{
    '{32'h3f800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3c800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3c800000},
    '{32'h00000000, 32'h3f800000, 32'h00000000, 32'h3c800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3c800000},
    '{32'h00000000, 32'h00000000, 32'hbf800000, 32'h3c800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3c800000, 32'h00000000},
    '{32'hbf800000, 32'h3f000000, 32'h3e800000, 32'h00000000, 32'h3d000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3d000000},
    '{32'h3e99999a, 32'hbf800000, 32'h3f333333, 32'h3c800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h3c800000},
    '{32'h3f800000, 32'h3f800000, 32'h3f800000, 32'h3c800000, 32'hbc800000, 32'h00000000, 32'h00000000, 32'h3c800000, 32'hbc800000}
  };

  // A transfer read at a falling edge is not counted if rst_core_n fell
  // before the rising edge, and the footprint is then offered again.
  task automatic send_footprint(input integer number);
    logic taken;
    @(negedge clk_core);
    req_valid = 1'b1;
    for (int index = 0; index < 9; index++)
      req_word[index] = footprint[number][index];
    do begin
      taken = req_ready === 1'b1;
      @(negedge clk_core);
      if (!rst_core_n)
        taken = 1'b0;
    end while (!taken);
    req_valid = 1'b0;
    requests_accepted = requests_accepted + 1;
  endtask

  task automatic send_footprints;
    for (int number = 0; number < FOOTPRINTS; number++)
      send_footprint(number);
  endtask

  // Two batches, so that a pulse PULSE_DELAY cycles in meets line fills of
  // the first and footprints of the second.
  localparam integer PULSE_DELAY = 44;

  task automatic send_two_batches;
    send_footprints();
    repeat (30)
      @(negedge clk_core);
    send_footprints();
  endtask

  // PHASES
  // A phase's traffic is counted from its mark, which is set at the release
  // when a core reset has dropped the footprints in flight. The phase ends
  // once every footprint accepted since the mark has its result and no line
  // is owed, or after DRAIN_CYCLES.
  integer failures = 0;
  integer accepted_mark;
  integer returned_mark;
  integer writes_mark;
  integer reads_mark;

  task automatic mark_traffic;
    accepted_mark = requests_accepted;
    returned_mark = results_returned;
    writes_mark   = writes_done;
    reads_mark    = reads_done;
  endtask

  task automatic end_phase(input integer footprints_wanted, input integer writes_wanted,
                           input integer reads_wanted);
    integer waited;
    integer accepted;
    integer returned;
    waited   = 0;
    accepted = requests_accepted - accepted_mark;
    returned = results_returned - returned_mark;
    while (waited < DRAIN_CYCLES && !(returned == accepted && lines_owed == 0)) begin
      @(negedge clk_core);
      waited   = waited + 1;
      accepted = requests_accepted - accepted_mark;
      returned = results_returned - returned_mark;
    end
    $display("XCHECK phase %s: %0d cycles checked, %0d unknown control bits, %0d footprints accepted, %0d results, %0d writes, %0d reads",
             phase, phase_checked, phase_unknowns, accepted, returned, writes_done - writes_mark,
             reads_done - reads_mark);
    if (phase_unknowns != 0) begin
      failures = failures + 1;
      $display("XCHECK FAIL: phase %s: a control output was unknown", phase);
    end
    if (accepted < footprints_wanted || returned != accepted || lines_owed != 0
        || writes_done - writes_mark < writes_wanted || reads_done - reads_mark < reads_wanted) begin
      failures = failures + 1;
      $display("XCHECK FAIL: phase %s: the traffic did not complete", phase);
    end
    phase_checked  = 0;
    phase_unknowns = 0;
  endtask

  integer dropped = 0;

  task automatic report_fall(input logic core_reset);
    $display("XCHECK %s: pins fall at %0t with %0d footprints and %0d lines in flight", phase, $time,
             requests_accepted - results_returned - dropped, lines_owed);
    if (core_reset)
      dropped = requests_accepted - results_returned;
  endtask

  // Pulses fall a quarter cycle before a rising edge, inside any handshake
  // of that cycle, and each pin stays low for its minimum: 4 clk_core cycles
  // for rst_core_n and 4 clk_cfg cycles for rst_cfg_n.
  task automatic pulse_core;
    @(negedge clk_core);
    #0.25;
    rst_core_n = 1'b0;
    report_fall(1'b1);
    @(negedge clk_core);
    #3.25;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg;
    cfg_cycle();
    #0.25;
    rst_cfg_n = 1'b0;
    report_fall(1'b0);
    @(negedge clk_core);
    #7.25;
    rst_cfg_n = 1'b1;
  endtask

  // The check starts at the first falling edge after the pins fall.
  task automatic pulse_both;
    cfg_cycle();
    #0.25;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    report_fall(1'b1);
    @(negedge clk_core);
    checking = 1'b1;
    #3.25;
    rst_core_n = 1'b1;
    #4.0;
    rst_cfg_n = 1'b1;
  endtask

  // SEQUENCE
  // Power-up with both pins from an unknown start, then in mid-traffic
  // rst_core_n alone, rst_cfg_n alone and both together. After each pulse
  // come a write, a read and footprints, the first of them offered while
  // the pins are still low.
  initial begin
    repeat (3)
      @(negedge clk_core);
    for (int bit_index = 0; bit_index < 17; bit_index++)
      if ($isunknown(control[bit_index]))
        unknown_at_start = unknown_at_start + 1;
    $display("XCHECK before reset: %0d of 17 control bits unknown", unknown_at_start);

    // power-up
    mark_traffic();
    pulse_both();
    repeat (IDLE_CYCLES)
      @(negedge clk_core);
    axi_write(12'h008, 32'd6);
    axi_read(12'h008);
    send_footprints();
    end_phase(FOOTPRINTS, 1, 1);

    // core reset alone, with footprints and fills in flight and a read
    phase = "rst_core_n alone";
    axi_write(12'h008, 32'd5);
    fork
      send_two_batches();
      begin
        repeat (PULSE_DELAY)
          @(negedge clk_core);
        fork
          axi_read(12'h00c);
        join_none
        pulse_core();
        mark_traffic();
      end
    join
    axi_write(12'h008, 32'd6);
    axi_read(12'h008);
    send_footprints();
    end_phase(FOOTPRINTS, 1, 1);

    // configuration reset alone, with a write aborted and footprints in flight
    phase = "rst_cfg_n alone";
    axi_write(12'h008, 32'd4);
    mark_traffic();
    fork
      send_two_batches();
      axi_write_aborted(12'h008, 32'd5);
      begin
        repeat (PULSE_DELAY)
          @(negedge clk_core);
        pulse_cfg();
      end
    join
    axi_write(12'h008, 32'd6);
    axi_read(12'h008);
    send_footprints();
    end_phase(3 * FOOTPRINTS, 1, 1);

    // both together, with footprints and fills in flight
    phase = "both";
    axi_write(12'h008, 32'd7);
    fork
      send_two_batches();
      begin
        repeat (PULSE_DELAY)
          @(negedge clk_core);
        pulse_both();
        mark_traffic();
      end
    join
    axi_write(12'h008, 32'd6);
    axi_read(12'h008);
    send_footprints();
    end_phase(FOOTPRINTS, 1, 1);
    checking = 1'b0;

    report();
    if (unknown_at_start == 0)
      $error("XCHECK FAIL: no control output was unknown before reset, so the start was not unknown");
    else if (failures != 0 || unknowns != 0)
      $error("XCHECK FAIL: %0d phases failed", failures);
    else
      $display("XCHECK PASS");
    $finish;
  end

  task automatic report;
    $display("XCHECK %0d cycles checked, %0d unknown control bits, %0d lines requested, %0d returned",
             checked, unknowns, lines_requested, lines_returned);
  endtask

  // WATCHDOG
  // A handshake that never completes ends the run here.
  initial begin
    #(1.0 * TIME_LIMIT);
    report();
    $error("XCHECK FAIL: the sequence did not finish within %0d cycles, in phase %s", TIME_LIMIT, phase);
    $finish;
  end

endmodule
