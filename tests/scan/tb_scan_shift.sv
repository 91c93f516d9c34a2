// Scan shift through all eight chains of the stitched netlist.
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 8;

  logic       clock = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  amravati_tex dut (
    .clk_core        (clock),
    .clk_cfg         (clock),
    .rst_core_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .req_valid       (1'b0),
    .req_ready       (),
    .req_dir_x       (32'd0),
    .req_dir_y       (32'd0),
    .req_dir_z       (32'd0),
    .req_ddx_x       (32'd0),
    .req_ddx_y       (32'd0),
    .req_ddx_z       (32'd0),
    .req_ddy_x       (32'd0),
    .req_ddy_y       (32'd0),
    .req_ddy_z       (32'd0),
    .res_valid       (),
    .res_ready       (1'b0),
    .res_rgba        (),
    .fill_req_valid  (),
    .fill_req_ready  (1'b0),
    .fill_req_addr   (),
    .fill_data_valid (1'b0),
    .fill_data_ready (),
    .fill_data_beat  (256'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_araddr      (12'd0),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       (),
    .scan_en         (scan_en),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int scan_flops;
  int errors = 0;

  // One shift cycle at 100 MHz: drive, rising edge, sample once settled.
  task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
    scan_in = bits;
    #5 clock = 1'b1;
    #4 seen = scan_out;
    #1 clock = 1'b0;
  endtask

  initial begin
    int shortest;
    int longest;
    int added_flops;
    int cycles;
    int total;
    int length [CHAINS];
    logic [7:0] steady;
    logic [7:0] seen;
    logic [7:0] pattern [];
    logic [7:0] response [];

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $fatal(1, "scan shift: +scan_flops=N not given");
    end
    // An ECO's new flops (+added_flops) join chains of their own clock, so
    // the released balance holds for the other flops only.
    if (!$value$plusargs("added_flops=%d", added_flops)) added_flops = 0;
    shortest = (scan_flops - added_flops) / CHAINS;
    longest = (scan_flops - added_flops + CHAINS - 1) / CHAINS + added_flops;
    cycles = 2 * longest + 8;

    // FLUSH
    // Zeros everywhere; each chain then shows its own inversion.
    for (int cycle = 0; cycle < cycles; cycle++) shift(8'h00, steady);
    if ($isunknown(steady)) begin
      $error("scan shift: scan_out is %b after %0d cycles of zeros", steady, cycles);
      $fatal(1, "scan shift: FAIL");
    end

    // WALKING ONE
    // A single one enters every chain; the cycle in which it leaves gives
    // the chain's length, and it must leave exactly once.
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle == 0 ? 8'hff : 8'h00, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] !== steady[chain]) begin
          if (length[chain] != 0) begin
            $error("scan shift: chain %0d shows the one again in cycle %0d", chain, cycle);
            errors++;
          end else begin
            length[chain] = cycle + 1;
          end
        end
      end
    end

    // LENGTHS AND INVERSION
    // Every scan flop inverts (it has only QN), so a chain of odd length
    // returns its input inverted.
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d, %s", chain, length[chain],
               steady[chain] ? "inverting" : "not inverting");
      total += length[chain];
      if (length[chain] < shortest || length[chain] > longest) begin
        $error("scan shift: chain %0d has %0d flops, expected %0d or %0d", chain, length[chain], shortest, longest);
        errors++;
      end
      if (steady[chain] !== 1'(length[chain] % 2)) begin
        $error("scan shift: chain %0d of %0d flops %s its input", chain, length[chain],
               steady[chain] ? "inverts" : "does not invert");
        errors++;
      end
    end
    if (total != scan_flops) begin
      $error("scan shift: chains hold %0d flops, the netlist %0d", total, scan_flops);
      errors++;
    end

    // RANDOM PATTERN
    pattern = new[3 * longest];
    response = new[3 * longest];
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      pattern[cycle] = 8'($urandom);
      shift(pattern[cycle], response[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      for (int cycle = length[chain] - 1; cycle < pattern.size(); cycle++) begin
        if (length[chain] == 0) break;
        if (response[cycle][chain] !== (pattern[cycle - length[chain] + 1][chain] ^ steady[chain])) mismatches++;
      end
      if (mismatches != 0) begin
        $error("scan shift: chain %0d, %0d of %0d random bits differ", chain, mismatches, pattern.size() - length[chain] + 1);
        errors++;
      end
    end

    if (errors != 0) $fatal(1, "scan shift: FAIL, %0d errors", errors);
    $display("scan shift: PASS, %0d flops on %0d chains", total, CHAINS);
    $finish;
  end

endmodule
