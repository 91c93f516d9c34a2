// Unit testbench of tex_setup against the reference model's setup vectors, with gaps, stalls and holds.
module tb_tex_setup;

  localparam WIDTH          = 468;
  localparam INTERNAL_WIDTH = 228;

  reg         clk;
  reg         rst_n;
  reg         req_valid;
  wire        req_ready;
  reg  [31:0] request_word [0:8];
  reg         hold;
  reg  [3:0]  size_log2;
  reg  [3:0]  levels;
  reg  [4:0]  max_aniso;
  reg  [4:0]  lod_bias;
  wire        busy;
  wire        fp_valid;
  reg         fp_ready;
  wire [2:0]  fp_p1_face;
  wire [19:0] fp_p1_u;
  wire [19:0] fp_p1_v;
  wire [2:0]  fp_p1_orient;
  wire [2:0]  fp_p2_face;
  wire [19:0] fp_p2_u;
  wire [19:0] fp_p2_v;
  wire [2:0]  fp_p2_orient;
  wire [20:0] fp_step_u;
  wire [20:0] fp_step_v;
  wire [4:0]  fp_count;
  wire [3:0]  fp_level;

  tex_setup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_dir_x    (request_word[0]),
    .req_dir_y    (request_word[1]),
    .req_dir_z    (request_word[2]),
    .req_ddx_x    (request_word[3]),
    .req_ddx_y    (request_word[4]),
    .req_ddx_z    (request_word[5]),
    .req_ddy_x    (request_word[6]),
    .req_ddy_y    (request_word[7]),
    .req_ddy_z    (request_word[8]),
    .hold         (hold),
    .size_log2    (size_log2),
    .levels       (levels),
    .max_aniso    (max_aniso),
    .lod_bias     (lod_bias),
    .busy         (busy),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp_p1_face   (fp_p1_face),
    .fp_p1_u      (fp_p1_u),
    .fp_p1_v      (fp_p1_v),
    .fp_p1_orient (fp_p1_orient),
    .fp_p2_face   (fp_p2_face),
    .fp_p2_u      (fp_p2_u),
    .fp_p2_v      (fp_p2_v),
    .fp_p2_orient (fp_p2_orient),
    .fp_step_u    (fp_step_u),
    .fp_step_v    (fp_step_v),
    .fp_count     (fp_count),
    .fp_level     (fp_level)
  );

  // VECTORS
  reg [WIDTH-1:0] vector [$];
  reg [WIDTH-1:0] internal_vector [$];
  reg [WIDTH-1:0] loaded [$];
  string          folder;
  string          file_name;
  string          internal_name;
  integer         seed;
  integer         corrupt;

  task automatic read_vectors(input string path, input integer width);
    integer         handle;
    string          line;
    string          digits;
    reg [WIDTH-1:0] value;
    integer         position;
    integer         count;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      digits = "";
      for (position = 0; position < line.len(); position = position + 1)
        if (line[position] != "_" && line[position] != "\n" && line[position] != "\r" && line[position] != " ")
          digits = {digits, line.substr(position, position)};
      if (digits.len() == 0) continue;
      if (digits.len() != width / 4) $fatal(1, "%s: line %0d has %0d digits, expected %0d", path, count + 1, digits.len(), width / 4);
      if ($sscanf(digits, "%h", value) != 1) $fatal(1, "%s: unparsed line %0d", path, count + 1);
      loaded.push_back(value);
      count = count + 1;
    end
    $fclose(handle);
    if (count == 0) $fatal(1, "%s: no vectors", path);
    $display("read %0d vectors from %s", count, path);
  endtask

  // Fields of a vector: nine words, state, then the descriptor.
  function automatic [31:0] field_word(input reg [WIDTH-1:0] value, input integer index);
    field_word = value[WIDTH-1-32*index -: 32];
  endfunction

  function automatic [17:0] field_state(input reg [WIDTH-1:0] value);
    field_state = {value[179:176], value[175:172], value[168:164], value[160:156]};
  endfunction

  function automatic [155:0] field_result(input reg [WIDTH-1:0] value);
    field_result = value[155:0];
  endfunction

  // Fields of an intermediate vector: face, u, v, du x, dv x, du y, dv y,
  // length x, length y, count, level. Derivatives are turned into the
  // RTL's {sign, magnitude}.
  function automatic [26:0] sign_magnitude(input reg [26:0] value);
    sign_magnitude = value[26] ? {1'b1, 26'd0 - value[25:0]} : value;
  endfunction

  function automatic [161:0] field_internal(input reg [WIDTH-1:0] value);
    field_internal = {sign_magnitude(value[182:156]), sign_magnitude(value[154:128]),
                      sign_magnitude(value[126:100]), sign_magnitude(value[98:72]),
                      value[70:44], value[42:16]};
  endfunction

  // CLOCK AND RESET
  initial clk = 1'b0;
  always #5 clk = ~clk;

  integer cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // RESULTS
  reg [155:0] expected [$];
  integer     checked;
  integer     errors;

  wire [155:0] observed = {
    1'b0, fp_p1_face, fp_p1_u, fp_p1_v, 1'b0, fp_p1_orient,
    1'b0, fp_p2_face, fp_p2_u, fp_p2_v, 1'b0, fp_p2_orient,
    {3{fp_step_u[20]}}, fp_step_u, {3{fp_step_v[20]}}, fp_step_v, 3'd0, fp_count, fp_level};

  initial begin
    checked = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    if (rst_n && fp_valid && fp_ready) begin
      if (expected.size() == 0) begin
        $error("footprint out without a request");
        errors = errors + 1;
      end else begin
        if (observed !== expected[0]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("MISMATCH footprint %0d at cycle %0d: got %h, expected %h", checked, cycle, observed, expected[0]);
        end
        void'(expected.pop_front());
        checked = checked + 1;
      end
    end
  end

  // FACE-SPACE DERIVATIVES AND LENGTHS
  // Checked where stage 14 loads, after the derivative scale, because a
  // clamped level or step can hide a wrong du or dv.
  reg [161:0] internal_expected [$];
  integer     internal_checked;

  wire [161:0] internal_observed = {
    dut.s13_du_x[26], dut.du_x, dut.derivative_x[26], dut.dv_x,
    dut.s13_du_y[26], dut.du_y, dut.derivative_y[26], dut.dv_y,
    dut.length_sum_x[29:3], dut.length_sum_y[29:3]};

  initial internal_checked = 0;

  always @(posedge clk) begin
    if (rst_n && internal_name != "" && dut.stage_valid[14] && !dut.stall) begin
      if (internal_expected.size() == 0) begin
        $error("stage 14 loaded without a request");
        errors = errors + 1;
      end else begin
        if (internal_observed !== internal_expected[0]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("MISMATCH derivatives of footprint %0d at cycle %0d: got %h, expected %h", internal_checked, cycle, internal_observed, internal_expected[0]);
        end
        void'(internal_expected.pop_front());
        internal_checked = internal_checked + 1;
      end
    end
  end

  // HANDSHAKE RULES
  reg        transfer_before;
  reg        hold_before;
  reg        stalled_before;
  reg [155:0] observed_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      transfer_before <= 1'b0;
      stalled_before  <= 1'b0;
    end else begin
      if ($isunknown({req_ready, fp_valid, busy})) begin
        $error("control output unknown after reset");
        errors = errors + 1;
      end
      if (transfer_before && req_ready) begin
        $error("req_ready high in the cycle after a transfer");
        errors = errors + 1;
      end
      if (hold && req_ready) begin
        $error("req_ready high while hold is high");
        errors = errors + 1;
      end
      if (stalled_before && (!fp_valid || observed !== observed_before)) begin
        $error("footprint changed or withdrawn while fp_ready was low");
        errors = errors + 1;
      end
      if ((dut.stage_valid & (dut.stage_valid >> 1)) != 0) begin
        $error("two neighbouring stages hold footprints: %b", dut.stage_valid);
        errors = errors + 1;
      end
      if (busy !== ((|dut.stage_valid) | fp_valid)) begin
        $error("busy is wrong");
        errors = errors + 1;
      end
      transfer_before <= req_valid & req_ready;
      stalled_before  <= fp_valid & ~fp_ready;
      observed_before <= observed;
    end
  end

  // COVERAGE
  integer back_to_back;
  integer stall_cycles;
  integer hold_cycles;
  integer last_transfer;

  initial begin
    back_to_back = 0;
    stall_cycles = 0;
    hold_cycles = 0;
    last_transfer = -10;
  end

  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      if (cycle - last_transfer == 2) back_to_back = back_to_back + 1;
      last_transfer = cycle;
    end
    if (rst_n && dut.stall) stall_cycles = stall_cycles + 1;
    if (rst_n && hold && busy) hold_cycles = hold_cycles + 1;
  end

  // LATENCY
  // The pipeline stalls as a whole, so every footprint takes the same number
  // of cycles plus the cycles stalled, and it stalls only behind a full
  // output register.
  localparam LATENCY = 25;

  integer launched_cycle [$];
  integer launched_stalls [$];
  integer stalls_total;
  reg     shown;

  initial stalls_total = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      launched_cycle.delete();
      launched_stalls.delete();
      shown <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        launched_cycle.push_back(cycle);
        launched_stalls.push_back(stalls_total);
      end
      if (fp_valid && !shown) begin
        if (launched_cycle.size() == 0) begin
          $error("footprint shown without a launch");
          errors = errors + 1;
        end else begin
          if (cycle - launched_cycle[0] - (stalls_total - launched_stalls[0]) != LATENCY) begin
            $error("latency %0d with %0d stalled cycles", cycle - launched_cycle[0], stalls_total - launched_stalls[0]);
            errors = errors + 1;
          end
          void'(launched_cycle.pop_front());
          void'(launched_stalls.pop_front());
        end
      end
      shown <= fp_valid && !fp_ready;
      if (dut.stall) begin
        stalls_total = stalls_total + 1;
        if (!fp_valid) begin
          $error("stalled with the output register empty");
          errors = errors + 1;
        end
      end
    end
  end

  // OUTPUT STALLS
  integer ready_mode;

  always @(negedge clk) begin
    case (ready_mode)
      0:       fp_ready = 1'b1;
      1:       fp_ready = ($urandom % 4) != 0;
      2:       fp_ready = ($urandom % 4) == 0;
      default: fp_ready = ($urandom % 16) == 0;
    endcase
  end

  // REQUESTS
  // Inputs change at the falling edge. The configuration changes only
  // behind hold with the pipeline drained, as the update sequence does.
  task automatic set_state(input reg [17:0] state);
    hold = 1'b1;
    @(negedge clk);
    while (busy) @(negedge clk);
    size_log2 = state[17:14];
    levels    = state[13:10];
    max_aniso = state[9:5];
    lod_bias  = state[4:0];
    @(negedge clk);
    hold = 1'b0;
  endtask

  task automatic send(input reg [WIDTH-1:0] value);
    integer index;
    reg     accepted;
    for (index = 0; index < 9; index = index + 1)
      request_word[index] = field_word(value, index);
    req_valid = 1'b1;
    accepted = 1'b0;
    while (!accepted) begin
      if (hold && ($urandom % 4) == 0) hold = 1'b0;
      else if (!hold && ($urandom % 64) == 0) hold = 1'b1;
      #1;
      accepted = req_ready;
      @(negedge clk);
    end
    req_valid = 1'b0;
    for (index = 0; index < 9; index = index + 1)
      request_word[index] = $urandom;
  endtask

  integer         index;
  integer         gap;
  integer         reset_every;
  integer         resets;
  integer         dropped;
  reg [17:0]      state_now;
  reg [WIDTH-1:0] value;

  // A core reset in mid-traffic drops every footprint in flight.
  task automatic reset_pulse();
    integer length;
    length = 1 + $urandom % 4;
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
      if (fp_valid || busy || req_ready) begin
        $error("fp_valid, busy or req_ready high in reset");
        errors = errors + 1;
      end
    end
    dropped = dropped + expected.size();
    expected.delete();
    internal_expected.delete();
    hold = 1'b0;
    rst_n = 1'b1;
    resets = resets + 1;
  endtask


  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/unit/setup";
    if (!$value$plusargs("file=%s", file_name)) file_name = "setup.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 997;
    if (!$value$plusargs("internal=%s", internal_name)) internal_name = "";
    resets = 0;
    dropped = 0;
    void'($urandom(seed));
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_tex_setup.vcd");
      $dumpvars(0, tb_tex_setup);
    end
    read_vectors({folder, "/", file_name}, WIDTH);
    vector = loaded;
    loaded.delete();
    if (internal_name != "") begin
      read_vectors({folder, "/", internal_name}, INTERNAL_WIDTH);
      internal_vector = loaded;
      loaded.delete();
      if (internal_vector.size() != vector.size()) $fatal(1, "%s has %0d vectors, %s has %0d", internal_name, internal_vector.size(), file_name, vector.size());
    end

    rst_n = 1'b0;
    req_valid = 1'b0;
    hold = 1'b0;
    ready_mode = 0;
    size_log2 = 4'd0;
    levels = 4'd1;
    max_aniso = 5'd1;
    lod_bias = 5'd0;
    state_now = 18'h3FFFF;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (index = 0; index < vector.size(); index = index + 1) begin
      value = vector[index];
      if (index == corrupt) begin
        value[0] = ~value[0];
        $display("vector %0d deliberately corrupted", index);
      end
      if (index % 200 == 0) ready_mode = $urandom % 4;
      if (index % reset_every == reset_every - 1) reset_pulse();
      if (field_state(value) != state_now) begin
        set_state(field_state(value));
        state_now = field_state(value);
      end
      gap = ($urandom % 4 == 0) ? $urandom % 5 : 0;
      repeat (gap) @(negedge clk);
      expected.push_back(field_result(value));
      if (internal_name != "") internal_expected.push_back(field_internal(internal_vector[index]));
      send(value);
    end

    ready_mode = 1;
    repeat (40 + 20 * vector.size()) begin
      if (expected.size() == 0 && !busy) break;
      @(negedge clk);
    end
    @(negedge clk);
    if (expected.size() != 0) $fatal(1, "tex_setup: %0d footprints never came out", expected.size());
    if (busy) $fatal(1, "tex_setup: busy after the last footprint");
    if (internal_expected.size() != 0) $fatal(1, "tex_setup: %0d footprints never reached stage 14", internal_expected.size());
    if (errors != 0) $fatal(1, "tex_setup: %0d errors in %0d footprints", errors, checked);
    $display("tex_setup: %0d requests two cycles after the one before, %0d stalled cycles, %0d cycles held while busy, %0d resets dropping %0d footprints",
             back_to_back, stall_cycles, hold_cycles, resets, dropped);
    $display("PASS tex_setup: %0d footprints in %0d cycles, derivatives checked on %0d", checked, cycle, internal_checked);
    $finish;
  end

endmodule
