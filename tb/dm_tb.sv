// vitoria-dm top-level testbench

`timescale 1ns/1ps

module dm_tb;

  // Limits and register map
  localparam int          LATENCY_LIMIT       = 44;
  localparam int          REG_TIMEOUT_CYCLES  = 400;
  localparam logic [31:0] ID_VALUE            = 32'h444D_0101;
  localparam logic [31:0] PLL_CTRL_RESET      = 32'h0005_2001;
  localparam logic [31:0] PLL_CTRL_RUN        = 32'h0005_2000;
  localparam logic [15:0] ADDR_PLL_CTRL       = 16'h0000;
  localparam logic [15:0] ADDR_PLL_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_ERROR          = 16'h0002;
  localparam logic [15:0] ADDR_ID             = 16'h0003;
  localparam logic [15:0] ADDR_CLASS_MAP      = 16'h2000;
  localparam logic [15:0] ADDR_CLASS_TABLE    = 16'h2400;
  localparam int          STATUS_LOCK         = 0;
  localparam int          STATUS_PLL_RESET    = 1;
  localparam int          STATUS_BYPASS       = 2;
  localparam int          STATUS_CORE_READY   = 3;
  localparam int          STATUS_BUSY         = 4;
  localparam int          ERROR_REALIGNED     = 3;

  // The core accepts input from this many clk_core cycles after the edge
  // that first samples rst_core_n high (synchronizer and 16-cycle hold).
  localparam int          CORE_RESET_EXIT     = 18;

  // Registers start in an unknown state, so the outputs and the design's
  // assertions are judged only from the edge at which the reset has reached
  // every register. The core reset passes two synchronizer stages, the reset
  // register, the partition relay, the partition input register and the
  // partition's own registers, and the register reset two stages and the
  // port's registers, each one edge later where the pin misses setup.
  // rst_core_n is low from time 0 and the core stays in reset until the PLL
  // locks, so every clk_core edge of the bring-up counts.
  localparam int          CORE_RESET_EDGES    = 7;
  localparam int          REG_RESET_EDGES     = 4;

  // Ports
  logic        clk_ref = 1'b0;
  logic        clk_reg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [63:0] fec_amp = '0;
  logic        fec_valid = 1'b0;
  logic        fec_block_start = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [63:0] dm_data;
  wire         dm_valid;
  wire  [6:0]  dm_bits;
  wire         clk_fec;
  wire         clk_dm;

  vitoria_dm dut (
    .clk_ref         (clk_ref),
    .clk_reg         (clk_reg),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fec_amp         (fec_amp),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .dm_data         (dm_data),
    .dm_valid        (dm_valid),
    .dm_bits         (dm_bits),
    .clk_fec         (clk_fec),
    .clk_dm          (clk_dm)
  );

  // Run selection
  string       test_name = "workload";
  longint      seed = 1;
  real         ref_period_ns = 6.4;
  real         reg_period_ns = 5.0;
  bit          scan_clock_on = 1'b0;
  wire         reg_clock = test_mode ? scan_clk : clk_reg;

  // Reference clock. A period below 3 ns is that of clk_core (the partition's
  // clock), which the PLL makes from clk_ref with fb_div 32 and ref_div 5.
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      ref_period_ns = period_ns < 3.0 ? period_ns * 32.0 / 5.0 : period_ns;
    end
    forever begin
      #(ref_period_ns / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  // Register and scan clocks, offset so that no edge meets another domain's
  initial begin
    #1.05;
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    #0.07;
    forever begin
      #5.0;
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // Progress and verdict
  function automatic void say(input string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.3f us)", test_name, message, $realtime / 1000.0);
    $fatal(1, "bench failed");
  endfunction

  // Pseudo-random numbers, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Reference arithmetic

  function automatic longint unsigned factorial(input int n);
    longint unsigned product = 1;
    /* verilator unroll_disable */
    for (int k = 2; k <= n; k++) begin
      product = product * k;
    end
    return product;
  endfunction

  function automatic longint unsigned multinomial(input int n0, input int n1, input int n2, input int n3);
    if (n0 < 0 || n1 < 0 || n2 < 0 || n3 < 0) begin
      return 0;
    end
    return factorial(n0 + n1 + n2 + n3) / (factorial(n0) * factorial(n1) * factorial(n2) * factorial(n3));
  endfunction

  function automatic int type_index(input int n0, input int n1, input int n2);
    int value = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < n0; k++) begin
      value += (22 - k) * (21 - k) / 2;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < n1; l++) begin
      value += 21 - n0 - l;
    end
    return value + n2;
  endfunction

  // Partitions of m into at most four parts, counted by enumeration
  function automatic int sorted_multisets(input int m);
    int count = 0;
    /* verilator unroll_disable */
    for (int s0 = m; s0 >= 0; s0--) begin
      /* verilator unroll_disable */
      for (int s1 = s0; s1 >= 0; s1--) begin
        /* verilator unroll_disable */
        for (int s2 = s1; s2 >= 0; s2--) begin
          if (m - s0 - s1 - s2 >= 0 && m - s0 - s1 - s2 <= s2) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int partitions_three(input int n);
    return ((n + 3) * (n + 3) + 6) / 12;
  endfunction

  function automatic int bank_base(input int m);
    int value = 0;
    /* verilator unroll_disable */
    for (int earlier = m % 4; earlier < m; earlier += 4) begin
      value += sorted_multisets(earlier);
    end
    return value;
  endfunction

  function automatic int bank_entry(input int s0, input int s1, input int s2, input int s3);
    int m = s0 + s1 + s2 + s3;
    int value = bank_base(m);
    int n = m - 4 * s3;
    /* verilator unroll_disable */
    for (int j = 0; j < s3; j++) begin
      value += partitions_three(m - 4 * j);
    end
    /* verilator unroll_disable */
    for (int j = 0; j < s2 - s3; j++) begin
      value += (n - 3 * j) / 2 + 1;
    end
    return value + s1 - s2;
  endfunction

  // Count words for every bank entry, from the bench's own arithmetic
  logic [127:0] reference_count [0:3][0:255];
  bit           reference_used [0:3][0:255];
  int           type_parts [0:1770][0:3];

  task automatic build_reference();
    int bank_size [0:3];
    bit type_seen [0:1770];
    int entry;
    int bank;
    longint unsigned largest_count = 0;
    longint unsigned largest_block = 0;

    /* verilator unroll_disable */
    foreach (bank_size[b]) begin
      bank_size[b] = 0;
    end
    /* verilator unroll_disable */
    for (int b = 0; b < 4; b++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < 256; e++) begin
        reference_used[b][e] = 1'b0;
        reference_count[b][e] = '0;
      end
    end

    // Place every sorted multiset of remaining length 0..20
    /* verilator unroll_disable */
    for (int m = 0; m <= 20; m++) begin
      bank = m % 4;
      /* verilator unroll_disable */
      for (int s0 = m; s0 >= 0; s0--) begin
        /* verilator unroll_disable */
        for (int s1 = s0; s1 >= 0; s1--) begin
          /* verilator unroll_disable */
          for (int s2 = s1; s2 >= 0; s2--) begin
            int s3 = m - s0 - s1 - s2;
            int parts [0:3];
            if (s3 < 0 || s3 > s2) begin
              continue;
            end
            parts = '{s0, s1, s2, s3};
            entry = bank_entry(s0, s1, s2, s3);
            if (entry < 0 || entry > 255 || reference_used[bank][entry]) begin
              fail($sformatf("bench reference: entry %0d of bank %0d is out of range or taken twice", entry, bank));
            end
            reference_used[bank][entry] = 1'b1;
            bank_size[bank]++;
            /* verilator unroll_disable */
            for (int j = 0; j < 4; j++) begin
              longint unsigned count = 0;
              if (parts[j] > 0) begin
                count = multinomial(parts[0] - (j == 0), parts[1] - (j == 1), parts[2] - (j == 2), parts[3] - (j == 3));
              end
              if (count > largest_count) begin
                largest_count = count;
              end
              reference_count[bank][entry][32*j +: 32] = count[31:0];
            end
          end
        end
      end
    end
    if (bank_size[0] != 227 || bank_size[1] != 136 || bank_size[2] != 165 || bank_size[3] != 189) begin
      fail($sformatf("bench reference: bank sizes %0d %0d %0d %0d", bank_size[0], bank_size[1], bank_size[2], bank_size[3]));
    end
    if (largest_count != 64'd2933186256) begin
      fail($sformatf("bench reference: largest count %0d", largest_count));
    end

    // Check that the type index is a bijection onto 0..1770
    /* verilator unroll_disable */
    foreach (type_seen[t]) begin
      type_seen[t] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int n0 = 0; n0 <= 20; n0++) begin
      /* verilator unroll_disable */
      for (int n1 = 0; n0 + n1 <= 20; n1++) begin
        /* verilator unroll_disable */
        for (int n2 = 0; n0 + n1 + n2 <= 20; n2++) begin
          int t = type_index(n0, n1, n2);
          longint unsigned size = multinomial(n0, n1, n2, 20 - n0 - n1 - n2);
          if (t < 0 || t > 1770 || type_seen[t]) begin
            fail($sformatf("bench reference: type index %0d repeats", t));
          end
          type_seen[t] = 1'b1;
          type_parts[t] = '{n0, n1, n2, 20 - n0 - n1 - n2};
          if (size > largest_block) begin
            largest_block = size;
          end
        end
      end
    end
    if (largest_block - 1 != 64'd11732745023) begin
      fail($sformatf("bench reference: largest rank %0d", largest_block - 1));
    end
    say("reference built: banks of 227, 136, 165 and 189 entries, 1771 types");
  endtask

  // Tables as the host wrote them

  logic [255:0] class_map_row [0:63];
  logic [63:0]  class_word [0:255];
  logic [31:0]  count_stage [0:2];
  logic [31:0]  map_stage [0:6];
  logic [31:0]  table_stage;
  bit           error_length_seen = 1'b0;

  function automatic int class_of_type(input int t);
    return int'(class_map_row[t / 32][8 * (t % 32) +: 8]);
  endfunction

  function automatic int clamped_length(input int class_number);
    int raw = int'(class_word[class_number][45:40]);
    return raw > 40 ? 40 : raw;
  endfunction

  function automatic bit count_entry_used(input logic [15:0] address);
    return reference_used[address[11:10]][address[9:2]];
  endfunction

  // Clear the staged parts, as a core reset does in every partition
  function automatic void clear_staging();
    count_stage = '{default: '0};
    map_stage = '{default: '0};
    table_stage = '0;
  endfunction

  // Apply one accepted table write, committing at the highest part
  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'h1000 && address <= 16'h1FFF) begin
      if (address[1:0] != 2'd3) begin
        count_stage[address[1:0]] = data;
      end else begin
        logic [127:0] word = {data, count_stage[2], count_stage[1], count_stage[0]};
        if (reference_used[address[11:10]][address[9:2]] && word != reference_count[address[11:10]][address[9:2]]) begin
          fail($sformatf("count bank file: bank %0d entry %0d is %h, the reference gives %h",
                         address[11:10], address[9:2], word, reference_count[address[11:10]][address[9:2]]));
        end
      end
    end else if (address >= 16'h2000 && address <= 16'h21FF) begin
      if (address[2:0] != 3'd7) begin
        map_stage[address[2:0]] = data;
      end else begin
        class_map_row[address[8:3]] = {data, map_stage[6], map_stage[5], map_stage[4], map_stage[3],
                                       map_stage[2], map_stage[1], map_stage[0]};
      end
    end else if (address >= 16'h2400 && address <= 16'h25FF) begin
      if (address[0] == 1'b0) begin
        table_stage = data;
      end else begin
        class_word[address[8:1]] = {18'd0, data[13:0], table_stage};
        if (data[13:8] > 40) begin
          error_length_seen = 1'b1;
        end
      end
    end
  endfunction

  // Types grouped by the clamped length of their class
  int types_of_length [0:40][$];

  function automatic void group_types();
    /* verilator unroll_disable */
    for (int length = 0; length <= 40; length++) begin
      types_of_length[length].delete();
    end
    /* verilator unroll_disable */
    for (int t = 0; t <= 1770; t++) begin
      types_of_length[clamped_length(class_of_type(t))].push_back(t);
    end
  endfunction

  // Hex files from tests/cases

  logic [127:0] file_values [$];

  function automatic int hex_digit(input logic [7:0] character);
    if (character >= "0" && character <= "9") begin
      return int'(character - "0");
    end
    if (character >= "a" && character <= "f") begin
      return int'(character - "a") + 10;
    end
    if (character >= "A" && character <= "F") begin
      return int'(character - "A") + 10;
    end
    return -1;
  endfunction

  // Read one value per line, skipping comments and underscores
  task automatic read_hex_file(input string path, input int digits);
    int                  handle;
    int                  count;
    int                  found;
    int                  line_number = 0;
    logic [8*160-1:0]    text;
    logic [7:0]          character;
    logic [7:0]          previous;
    logic [127:0]        value;

    file_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while (!$feof(handle)) begin
      text = '0;
      count = $fgets(text, handle);
      line_number++;
      if (count <= 0) begin
        continue;
      end
      value = '0;
      found = 0;
      previous = 8'h00;
      /* verilator unroll_disable */
      for (int position = 0; position < count; position++) begin
        character = text[8 * (count - 1 - position) +: 8];
        if (character == "/" && previous == "/") begin
          found = found == 0 ? 0 : -1;
          break;
        end
        previous = character;
        if (hex_digit(character) >= 0) begin
          value = (value << 4) | 128'(hex_digit(character));
          found++;
        end else if (character != "_" && character != " " && character != "\n" && character != "\r" && character != "/") begin
          fail($sformatf("%s line %0d: unexpected character", path, line_number));
        end
      end
      if (found == 0) begin
        continue;
      end
      if (found != digits) begin
        fail($sformatf("%s line %0d: %0d hex digits, %0d expected", path, line_number, found, digits));
      end
      file_values.push_back(value);
    end
    $fclose(handle);
    if (file_values.size() == 0) begin
      fail($sformatf("%s holds no values", path));
    end
  endtask

  // Realignment flag model

  // Each realignment that the capture model sees, with what is known of the
  // clk_reg edge at which it sets ERROR[3]. An optional one may set the bit
  // or not (near a reset), and no longer from dead_from on.
  typedef struct {
    realtime sampled;
    realtime core_period;
    realtime reg_period;
    bit      in_flight;
    bit      optional;
    bit      from_reg_reset;
    realtime dead_from;
  } realignment_t;

  localparam realtime NEVER = 1.0e15;

  realignment_t realignments [$];
  realtime      flag_cleared_at = 0.0;
  realtime      last_realignment = -1.0e9;
  realtime      last_core_rise = 0.0;
  realtime      last_reg_rise = 0.0;
  realtime      core_period_seen = 1.0;
  realtime      reg_period_seen = 5.0;
  realtime      reg_reset_release = 0.0;
  realtime      core_reset_fall = -1.0e9;
  bit           core_stopping = 1'b0;
  bit           status_watch = 1'b0;
  int           accesses_since_reg_reset = 0;

  // Counts and figures
  int           realignments_seen = 0;
  int           realignments_at_phase [0:4] = '{0, 0, 0, 0, 0};
  int           realignments_in_flight = 0;
  int           realignments_optional = 0;
  int           realignments_in_reset = 0;
  int           realignments_after_clear = 0;
  int           flag_reads_one = 0;
  int           flag_reads_zero = 0;
  int           flag_reads_free = 0;
  int           flag_clears = 0;
  int           clears_after_realignment = 0;
  int           clears_in_window = 0;
  int           ones_after_clear = 0;
  real          zero_latest [0:1] = '{0.0, 0.0};
  real          one_earliest [0:1] = '{1.0e9, 1.0e9};
  int           isolated_reads [0:1] = '{0, 0};

  always @(posedge clk_fec) begin
    if (last_core_rise > 0.0) begin
      core_period_seen = $realtime - last_core_rise;
    end
    last_core_rise = $realtime;
  end

  always @(posedge reg_clock) begin
    if (last_reg_rise > 0.0) begin
      reg_period_seen = $realtime - last_reg_rise;
    end
    last_reg_rise = $realtime;
  end

  // Bounds from the interface, counted from the realigning clk_core edge
  function automatic realtime flag_not_before(input realignment_t realignment, input bit for_read);
    int reg_cycles = (for_read && !realignment.in_flight) ? 3 : 2;
    return realignment.sampled + realignment.core_period + reg_cycles * realignment.reg_period;
  endfunction

  function automatic realtime flag_set_by(input realignment_t realignment);
    if (realignment.in_flight) begin
      return realignment.sampled + 8 * realignment.core_period + 12 * realignment.reg_period;
    end
    return realignment.sampled + realignment.core_period + 4 * realignment.reg_period;
  endfunction

  // A realignment sampled this long before a core reset surely sets the bit
  function automatic realtime flag_reset_margin(input realignment_t realignment);
    if (realignment.in_flight) begin
      return 8 * realignment.core_period + 11 * realignment.reg_period;
    end
    return realignment.core_period + 3 * realignment.reg_period;
  endfunction

  // Note a realignment sampled at the next clk_core edge
  function automatic void flag_realignment(input int phase_reached);
    realignment_t realignment;
    realignment.sampled = last_core_rise + core_period_seen;

    // Leave out a block start sampled from the 3rd clk_fec edge after rst_core_n falls
    if (rst_core_n === 1'b0 && realignment.sampled > core_reset_fall + 2 * core_period_seen) begin
      realignments_in_reset++;
      return;
    end
    realignment.core_period = core_period_seen;
    realignment.reg_period = reg_period_seen;
    realignment.in_flight = realignment.sampled - last_realignment <= 15 * core_period_seen + 16 * reg_period_seen;
    realignment.optional = core_stopping || rst_reg_n !== 1'b1;
    realignment.from_reg_reset = rst_reg_n !== 1'b1;
    realignment.dead_from = NEVER;
    last_realignment = realignment.sampled;
    realignments.push_back(realignment);
    realignments_seen++;
    realignments_at_phase[phase_reached]++;
    if (realignment.in_flight) begin
      realignments_in_flight++;
    end
    if (realignment.optional) begin
      realignments_optional++;
    end
  endfunction

  // A clearing write of ERROR[3] sampled at this clk_reg edge
  function automatic void flag_clear(input realtime edge_time);
    realignment_t kept [$];
    flag_clears++;
    /* verilator unroll_disable */
    foreach (realignments[i]) begin
      realignment_t realignment = realignments[i];
      if (realignment.sampled >= edge_time) begin
        realignments_after_clear++;
      end else if (!realignment.optional && edge_time <= flag_not_before(realignment, 1'b0)) begin
        clears_after_realignment++;
      end else if (!realignment.optional && edge_time > flag_not_before(realignment, 1'b0)
                   && edge_time <= flag_set_by(realignment)) begin
        clears_in_window++;
      end
      if (realignment.optional ? realignment.dead_from > edge_time : edge_time <= flag_set_by(realignment)) begin
        kept.push_back(realignment);
      end
    end
    realignments = kept;
    flag_cleared_at = edge_time;
  endfunction

  // The core stops: a falling rst_core_n, a PLL_CTRL write, rst_reg_n or test mode
  function automatic void flag_core_stop(input realtime event_time);
    /* verilator unroll_disable */
    foreach (realignments[i]) begin
      if (!realignments[i].optional && realignments[i].sampled > event_time - flag_reset_margin(realignments[i])) begin
        realignments[i].optional = 1'b1;
        realignments[i].dead_from = NEVER;
        realignments_optional++;
      end
    end
    core_stopping = 1'b1;
  endfunction

  // The core accepts input again; the stop has settled every optional realignment
  function automatic void flag_core_restart();
    if (!core_stopping) begin
      return;
    end
    core_stopping = 1'b0;
    /* verilator unroll_disable */
    foreach (realignments[i]) begin
      if (realignments[i].optional && realignments[i].dead_from == NEVER) begin
        realignments[i].dead_from = $realtime + 8 * realignments[i].core_period + 12 * realignments[i].reg_period;
      end
    end
  endfunction

  // rst_reg_n clears the bit; a realignment not yet set may set it after the release
  always @(negedge rst_reg_n) begin
    flag_core_stop($realtime);
    /* verilator unroll_disable */
    foreach (realignments[i]) begin
      if ($realtime <= flag_set_by(realignments[i]) || realignments[i].optional) begin
        if (!realignments[i].optional) begin
          realignments_optional++;
        end
        realignments[i].optional = 1'b1;
        realignments[i].from_reg_reset = 1'b1;
        realignments[i].dead_from = NEVER;
      end
    end
  end

  always @(posedge rst_reg_n) begin
    reg_reset_release = $realtime;
    flag_cleared_at = $realtime;
    accesses_since_reg_reset = 0;
    status_watch = 1'b1;
  end

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    flag_core_stop($realtime);
  end

  always @(posedge test_mode) begin
    flag_core_stop($realtime);
  end

  // Once PLL_STATUS[3] reads 0, a realignment from before the stop sets nothing more. Right
  // after rst_reg_n, a 0 in the first access means that it set nothing after the release.
  function automatic void flag_status(input realtime edge_time, input bit core_ready);
    if (!core_ready) begin
      /* verilator unroll_disable */
      foreach (realignments[i]) begin
        if (realignments[i].optional && realignments[i].dead_from > edge_time) begin
          realignments[i].dead_from = status_watch && accesses_since_reg_reset == 1 && realignments[i].from_reg_reset
                                      ? reg_reset_release : edge_time;
        end
      end
      status_watch = 1'b0;
    end
  endfunction

  // Judge bit 3 of an ERROR read sampled at this clk_reg edge
  function automatic void flag_read(input realtime edge_time, input bit value);
    bit           surely = 1'b0;
    int           possible = 0;
    int           unsettled = 0;
    int           last_unsettled = -1;
    realtime      cleared = flag_cleared_at;

    /* verilator unroll_disable */
    foreach (realignments[i]) begin
      realignment_t realignment = realignments[i];
      bit not_yet = edge_time <= flag_not_before(realignment, 1'b1);
      bit set_before_clear = cleared > flag_set_by(realignment);
      if (realignment.optional) begin
        if (!not_yet && realignment.dead_from > cleared) begin
          possible++;
        end
        unsettled++;
      end else begin
        if (cleared <= flag_not_before(realignment, 1'b0) && edge_time > flag_set_by(realignment)) begin
          surely = 1'b1;
          if (cleared > realignment.sampled) begin
            ones_after_clear++;
          end
        end
        if (!not_yet && !set_before_clear) begin
          possible++;
        end
        if (realignment.sampled < edge_time && !set_before_clear) begin
          unsettled++;
          last_unsettled = i;
        end
      end
    end

    if (surely && !value) begin
      fail($sformatf("ERROR[3] reads 0 at %0.3f ns, but a realignment must have set it (%0d realignments held, last clear at %0.3f ns)",
                     edge_time, realignments.size(), cleared));
    end
    if (possible == 0 && value) begin
      fail($sformatf("ERROR[3] reads 1 at %0.3f ns, with no realignment that may set it since the clear at %0.3f ns",
                     edge_time, cleared));
    end
    if (surely) begin
      flag_reads_one++;
    end else if (possible == 0) begin
      flag_reads_zero++;
    end else begin
      flag_reads_free++;
    end

    // Latency seen from a lone realignment onto a clear flag
    if (unsettled == 1 && last_unsettled >= 0 && !realignments[last_unsettled].in_flight
        && cleared <= realignments[last_unsettled].sampled) begin
      int      clock = realignments[last_unsettled].core_period > 3.0 ? 1 : 0;
      realtime after = edge_time - realignments[last_unsettled].sampled;
      isolated_reads[clock]++;
      if (!value && after > zero_latest[clock]) begin
        zero_latest[clock] = after;
      end
      if (value && after < one_earliest[clock]) begin
        one_earliest[clock] = after;
      end
    end
  endfunction

  // Follow every accepted transfer that touches the flag
  function automatic void flag_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                        input realtime edge_time);
    accesses_since_reg_reset++;
    if (write && address == ADDR_ERROR && data[ERROR_REALIGNED]) begin
      flag_clear(edge_time);
    end
    if (write && address == ADDR_PLL_CTRL) begin
      flag_core_stop(edge_time);
    end
    if (!write && address == ADDR_PLL_STATUS) begin
      flag_status(edge_time, data[STATUS_CORE_READY]);
    end
    if (!write && address == ADDR_ERROR) begin
      if ($isunknown(data)) begin
        fail($sformatf("ERROR reads unknown bits %h", data));
      end
      if (data[31:4] !== 28'd0) begin
        fail($sformatf("ERROR reads %h: bits 31:4 are not 0", data));
      end
      flag_read(edge_time, data[ERROR_REALIGNED]);
    end
  endfunction

  // Register port

  int          requests_sent = 0;
  int          acks_seen = 0;
  logic [31:0] ack_data;
  bit          ack_last = 1'b0;
  bit          reg_judged = 1'b0;
  int          reg_reset_edges = 0;

  // Count the register clock edges that sample rst_reg_n low
  always @(posedge reg_clock) begin
    if (rst_reg_n === 1'b0 && reg_reset_edges < REG_RESET_EDGES) begin
      reg_reset_edges <= reg_reset_edges + 1;
    end
  end

  // Watch the acknowledge: one cycle, never unasked, rdata 0 without it
  always @(negedge reg_clock) begin
    if (reg_reset_edges >= REG_RESET_EDGES) begin
      reg_judged = 1'b1;
    end
    if (reg_judged) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail("reg_ack or reg_rdata unknown after reset");
      end
      if (reg_ack === 1'b1) begin
        if (ack_last) begin
          fail("reg_ack high for more than one cycle");
        end
        if (acks_seen >= requests_sent) begin
          fail("reg_ack without a request");
        end
        acks_seen++;
        ack_data = reg_rdata;
      end else if (reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      end
      ack_last = reg_ack;
    end
  end

  // Edge that samples each request, and the last transfer for the flag model.
  // The model runs in a process of its own, because the two-state simulator
  // would otherwise copy it into every inlined transfer and the build triples.
  realtime     request_edge = 0.0;
  bit          transfer_write;
  logic [15:0] transfer_address;
  logic [31:0] transfer_data;
  realtime     transfer_edge;
  event        transfer_done;

  always @(transfer_done) begin
    flag_transfer(transfer_write, transfer_address, transfer_data, transfer_edge);
  end

  always @(posedge reg_clock) begin
    if (reg_req === 1'b1) begin
      request_edge = $realtime;
    end
  end

  // One transfer: request for one cycle, then wait for the acknowledge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int wait_cycles);
    int target;

    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    requests_sent++;
    target = requests_sent;
    wait_cycles = 0;
    @(negedge reg_clock);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'(next_random());
    reg_wdata = next_random();
    while (acks_seen < target) begin
      wait_cycles++;
      if (wait_cycles > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("register port hangs: no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
      end
      @(negedge reg_clock);
    end
    read_data = ack_data;
    transfer_write = write;
    transfer_address = address;
    transfer_data = write ? data : read_data;
    transfer_edge = request_edge;
    -> transfer_done;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int wait_cycles;
    reg_access(1'b0, address, 32'd0, data, wait_cycles);
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%04h returned unknown bits %h", address, data));
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          wait_cycles;
    reg_access(1'b1, address, data, unused, wait_cycles);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // A request that the port must ignore (its logic is in reset)
  task automatic reg_ignored_request(input logic [15:0] address, input int watch_cycles);
    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge reg_clock);
    reg_req = 1'b0;
    repeat (watch_cycles) @(negedge reg_clock);
  endtask

  // Table write that reaches the partitions
  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    reg_write_word(address, data);
    shadow_write(address, data);
  endtask

  // Table write during a core reset: acknowledged and discarded
  task automatic table_write_discarded(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          wait_cycles;
    reg_access(1'b1, address, data, unused, wait_cycles);
    say($sformatf("write to 0x%04h during core reset acknowledged after %0d cycles", address, wait_cycles));
  endtask

  // Load a table file, leaving out count entries that no block reads
  task automatic load_tables(input string path, input int first_line = 0, input int last_line = -1);
    int written = 0;
    logic [127:0] lines [$];

    read_hex_file(path, 12);
    lines = file_values;
    if (last_line < 0 || last_line >= lines.size()) begin
      last_line = lines.size() - 1;
    end
    say($sformatf("loading %s, lines %0d to %0d", path, first_line, last_line));
    /* verilator unroll_disable */
    for (int line = first_line; line <= last_line; line++) begin
      logic [15:0] address = lines[line][47:32];
      logic [31:0] data = lines[line][31:0];
      if (address >= 16'h1000 && address <= 16'h1FFF && !count_entry_used(address)) begin
        continue;
      end
      table_write(address, data);
      written++;
    end
    group_types();
    say($sformatf("loaded %0d words from %s", written, path));
  endtask

  // Input side: beats, capture model and block results

  typedef struct {
    bit          valid;
    bit          start;
    logic [63:0] amp;
    bit          window;
  } beat_t;

  typedef struct {
    int          number;
    logic [39:0] index;
    int          length;
    bit          exact;
    longint      first_cycle;
    int          idle;
    bit          window;
    int          type_value;
    int          class_number;
    logic [39:0] amps;
    bit          marked;
  } result_t;

  beat_t       beat_queue [$];
  result_t     expected_queue [$];
  bit          received_bits [$];
  longint      core_cycle = 0;
  longint      accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
  int          stimulus_epoch = 0;

  // Capture model state
  bit          aligned = 1'b0;
  int          phase = 0;
  logic [1:0]  frame_amp [0:159];
  bit          pending = 1'b0;
  longint      pending_first = 0;
  int          pending_idle = 0;
  bit          pending_window = 1'b0;
  int          dispatched = 0;

  // Stimulus policy
  bit          inexact_window = 1'b0;
  bit          sustained_window = 1'b0;
  bit          avoid_active = 1'b0;
  bit          avoid_type [0:1770];
  int          focus_types [$];
  int          focus_percent = 0;

  // Checks and figures
  bit          core_judged = 1'b0;
  bit          core_quiet = 1'b1;
  bit          outputs_ignored = 1'b0;
  bit          late_check = 1'b1;
  int          blocks_checked = 0;
  int          words_received = 0;
  int          partial_words = 0;
  int          worst_latency = 0;
  int          worst_window_latency = 0;
  int          window_blocks = 0;
  longint      window_cycles = 0;
  bit          vector_log_on = 1'b0;
  bit          word_end_marked = 1'b0;
  longint      last_word_cycle = 0;
  result_t     vector_log [$];

  function automatic void compute_result(input int amps [0:19], output result_t result);
    int              parts [0:3];
    int              remaining [0:3];
    longint unsigned rank = 0;
    logic [40:0]     sum;
    logic [39:0]     mask;
    int              t;
    int              class_number;

    parts = '{0, 0, 0, 0};
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      parts[amps[i]]++;
    end
    remaining = parts;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < amps[i]; b++) begin
        if (remaining[b] > 0) begin
          rank += multinomial(remaining[0] - (b == 0), remaining[1] - (b == 1), remaining[2] - (b == 2), remaining[3] - (b == 3));
        end
      end
      remaining[amps[i]]--;
    end
    t = type_index(parts[0], parts[1], parts[2]);
    class_number = class_of_type(t);
    result.length = clamped_length(class_number);
    sum = {1'b0, class_word[class_number][39:0]} + 41'(rank);
    mask = result.length == 40 ? {40{1'b1}} : (40'd1 << result.length) - 40'd1;
    result.index = sum[39:0] & mask;
    result.type_value = t;
    result.class_number = class_number;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      result.amps[2 * i +: 2] = 2'(amps[i]);
    end
  endfunction

  function automatic void complete_block(input int block, input longint first_cycle, input int idle, input bit window);
    int      amps [0:19];
    result_t result;

    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      amps[i] = int'(frame_amp[20 * block + i]);
    end
    compute_result(amps, result);
    result.number = dispatched;
    result.exact = !inexact_window;
    result.first_cycle = first_cycle;
    result.idle = idle;
    result.window = window;
    result.marked = 1'b0;
    dispatched++;
    expected_queue.push_back(result);
    if (vector_log_on) begin
      vector_log.push_back(result);
    end
  endfunction

  // Follow the capture rules for one beat sampled in the given cycle
  function automatic void model_beat(input beat_t beat, input longint cycle);
    // A cycle that completes no block marks the last block dispatched
    if (cycle < accept_from || !beat.valid || (!beat.start && !aligned)) begin
      if (expected_queue.size() > 0) begin
        expected_queue[expected_queue.size() - 1].marked = 1'b1;
      end
      if (vector_log_on && vector_log.size() > 0) begin
        vector_log[vector_log.size() - 1].marked = 1'b1;
      end
    end

    if (cycle < accept_from) begin
      aligned = 1'b0;
      pending = 1'b0;
      return;
    end
    if (!beat.valid) begin
      if (aligned && pending) begin
        pending_idle++;
      end
      return;
    end
    // A block start that cuts a frame short is a realignment
    if (beat.start && aligned && phase != 4) begin
      flag_realignment(phase + 1);
    end
    if (beat.start) begin
      phase = 0;
      aligned = 1'b1;
      pending = 1'b0;
    end else if (!aligned) begin
      return;
    end else begin
      phase = phase == 4 ? 0 : phase + 1;
    end
    if (beat.window) begin
      window_cycles++;
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 32; lane++) begin
      frame_amp[32 * phase + lane] = beat.amp[2 * lane +: 2];
    end

    // Blocks whose last amplitude is in this beat
    /* verilator unroll_disable */
    for (int block = 0; block < 8; block++) begin
      if (20 * block + 19 >= 32 * phase && 20 * block + 19 <= 32 * phase + 31) begin
        if (20 * block >= 32 * phase) begin
          complete_block(block, cycle, 0, beat.window);
        end else begin
          if (!pending) begin
            fail("bench capture model lost a pending block");
          end
          complete_block(block, pending_first, pending_idle, pending_window);
        end
      end
    end

    // Block left incomplete by this beat
    pending = 1'b0;
    /* verilator unroll_disable */
    for (int block = 0; block < 8; block++) begin
      if (20 * block >= 32 * phase && 20 * block <= 32 * phase + 31 && 20 * block + 19 > 32 * phase + 31) begin
        pending = 1'b1;
        pending_first = cycle;
        pending_idle = 0;
        pending_window = beat.window;
      end
    end
  endfunction

  // Forget the capture state: the core is being reset
  function automatic void model_core_reset();
    stimulus_epoch++;
    accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    aligned = 1'b0;
    pending = 1'b0;
    clear_staging();
  endfunction

  // Drop what the reset lost; output may resume only for new blocks
  task automatic scoreboard_flush(input string reason);
    say($sformatf("%s: %0d expected blocks and %0d received bits dropped", reason, expected_queue.size(), received_bits.size()));
    expected_queue.delete();
    received_bits.delete();
  endtask

  // A word ends right after a marked index
  function automatic void check_mark(input result_t head);
    if (received_bits.size() == 0) begin
      word_end_marked = word_end_marked || head.marked;
    end
    if (head.marked && received_bits.size() != 0) begin
      fail($sformatf("block %0d is marked (an idle input cycle follows it), but its word goes on for %0d more bits",
                     head.number, received_bits.size()));
    end
  endfunction

  // Compare received bits with the expected indices, oldest first
  task automatic consume_bits(input longint cycle);
    while (expected_queue.size() > 0) begin
      result_t     head = expected_queue[0];
      logic [39:0] got = '0;
      int          latency;

      if (head.length > 0 && received_bits.size() < head.length) begin
        break;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < head.length; i++) begin
        got[i] = received_bits.pop_front();
      end
      if (head.exact && got !== head.index) begin
        fail($sformatf("block %0d (type %0d, class %0d, amplitudes %h, first cycle %0d): index %h of %0d bits expected, %h received",
                       head.number, head.type_value, head.class_number, head.amps, head.first_cycle, head.index, head.length, got));
      end
      if (head.length > 0) begin
        latency = int'(cycle - head.first_cycle) - head.idle;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("block %0d: latency %0d cycles, limit %0d", head.number, latency, LATENCY_LIMIT));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (head.window && latency > worst_window_latency) begin
          worst_window_latency = latency;
        end
      end
      if (head.window) begin
        window_blocks++;
      end
      check_mark(head);
      blocks_checked++;
      void'(expected_queue.pop_front());
    end
    if (expected_queue.size() == 0 && received_bits.size() > 0) begin
      fail($sformatf("%0d output bits with no block expected", received_bits.size()));
    end
  endtask

  // Sample the output and drive the next beat, half a cycle from each edge
  always @(posedge clk_fec) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge clk_fec) begin
    beat_t beat;

    // Output word of the last edge, once the core reset has reached it
    if (core_cycle >= CORE_RESET_EDGES) begin
      core_judged = 1'b1;
    end
    // In test mode the core runs on scan_clk and shifts
    if (core_judged && !outputs_ignored && ($isunknown(dm_valid) || $isunknown(dm_bits))) begin
      fail("dm_valid or dm_bits unknown after reset");
    end
    if (core_judged && dm_valid === 1'b1) begin
      if (core_quiet) begin
        fail("dm_valid high while the core is in reset");
      end
      if ($isunknown(dm_data)) begin
        fail("dm_data unknown in a valid word");
      end
      if (dm_bits == 7'd0 || dm_bits > 7'd64) begin
        fail($sformatf("dm_bits %0d in a valid word", dm_bits));
      end
      if (dm_bits < 7'd64 && (dm_data >> dm_bits) != 64'd0) begin
        fail($sformatf("dm_data %h has bits set at and above dm_bits %0d", dm_data, dm_bits));
      end
      words_received++;
      if (dm_bits < 7'd64) begin
        partial_words++;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < int'(dm_bits); i++) begin
        received_bits.push_back(dm_data[i]);
      end
      word_end_marked = 1'b0;
      consume_bits(core_cycle);
      if (dm_bits < 7'd64 && received_bits.size() != 0) begin
        fail($sformatf("partial word of %0d bits ends inside an index", dm_bits));
      end
      while (expected_queue.size() > 0 && expected_queue[0].length == 0) begin
        check_mark(expected_queue[0]);
        blocks_checked++;
        void'(expected_queue.pop_front());
      end
      // Without a mark, only the timeout sends a partial word: 3 cycles with bits held and no word
      if (dm_bits < 7'd64 && !word_end_marked && core_cycle - last_word_cycle - 1 < 3) begin
        fail($sformatf("partial word of %0d bits after %0d empty cycles ends at an unmarked index",
                       dm_bits, core_cycle - last_word_cycle - 1));
      end
      last_word_cycle = core_cycle;
    end else if (core_judged && dm_bits !== 7'd0) begin
      fail($sformatf("dm_bits %0d while dm_valid is low", dm_bits));
    end

    // Indices of no bits leave the queue at once
    while (expected_queue.size() > 0 && expected_queue[0].length == 0) begin
      check_mark(expected_queue[0]);
      blocks_checked++;
      void'(expected_queue.pop_front());
    end

    // Oldest block still owed
    if (late_check && expected_queue.size() > 0) begin
      if (core_cycle - expected_queue[0].first_cycle - expected_queue[0].idle > LATENCY_LIMIT) begin
        fail($sformatf("block %0d not out after %0d cycles (%0d bits expected, %0d held)",
                       expected_queue[0].number, LATENCY_LIMIT, expected_queue[0].length, received_bits.size()));
      end
    end

    // Next beat
    if (beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
    end else begin
      beat.valid = 1'b0;
      beat.start = random_below(4) == 0;
      beat.amp = {next_random(), next_random()};
      beat.window = 1'b0;
    end
    fec_valid = beat.valid;
    fec_block_start = beat.start;
    fec_amp = beat.amp;
    model_beat(beat, core_cycle + 1);
  end

  // Stimulus

  function automatic int type_of_amps(input int amps [0:19]);
    int parts [0:3];
    parts = '{0, 0, 0, 0};
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      parts[amps[i]]++;
    end
    return type_index(parts[0], parts[1], parts[2]);
  endfunction

  // One block of the given type, its amplitudes in random order
  function automatic void make_block_of_type(input int t, output int amps [0:19]);
    int position = 0;
    /* verilator unroll_disable */
    for (int value = 0; value < 4; value++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < type_parts[t][value]; k++) begin
        amps[position] = value;
        position++;
      end
    end
    /* verilator unroll_disable */
    for (int i = 19; i > 0; i--) begin
      int j = random_below(i + 1);
      int held = amps[i];
      amps[i] = amps[j];
      amps[j] = held;
    end
  endfunction

  // One block: a permutation of a chosen type, or amplitudes drawn with random weights
  function automatic void make_block(output int amps [0:19]);
    int weights [0:3];
    int total;
    int pick;
    int tries = 0;

    do begin
      if (focus_types.size() > 0 && random_below(100) < focus_percent) begin
        make_block_of_type(focus_types[random_below(focus_types.size())], amps);
      end else if (random_below(40) == 0) begin
        pick = random_below(4);
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
          amps[i] = pick;
        end
      end else begin
        total = 0;
        /* verilator unroll_disable */
        for (int value = 0; value < 4; value++) begin
          weights[value] = 1 + random_below(8);
          total += weights[value];
        end
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
          pick = random_below(total);
          amps[i] = 0;
          while (pick >= weights[amps[i]]) begin
            pick -= weights[amps[i]];
            amps[i]++;
          end
        end
      end
      tries++;
    end while (avoid_active && avoid_type[type_of_amps(amps)] && tries < 10000);
    if (tries >= 10000) begin
      fail("stimulus: no block found outside the avoided types");
    end
  endfunction

  // A frame of random blocks, or of eight blocks of one type
  function automatic void make_frame(input int only_type, output logic [63:0] beats [0:4]);
    int amps [0:19];
    logic [1:0] frame [0:159];
    /* verilator unroll_disable */
    for (int block = 0; block < 8; block++) begin
      if (only_type >= 0) begin
        make_block_of_type(only_type, amps);
      end else begin
        make_block(amps);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 20; i++) begin
        frame[20 * block + i] = 2'(amps[i]);
      end
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++) begin
        beats[p][2 * lane +: 2] = frame[32 * p + lane];
      end
    end
  endfunction

  // Beats of a frame begun before a core reset are not sent after it
  task automatic push_beat(input bit valid, input bit start, input logic [63:0] amp, input int epoch = -1,
                           input bit window = 1'b0);
    beat_t beat;
    while (beat_queue.size() > 2) begin
      @(negedge clk_fec);
    end
    if (epoch >= 0 && epoch != stimulus_epoch) begin
      return;
    end
    beat.valid = valid;
    beat.start = valid ? start : random_below(4) == 0;
    beat.amp = valid ? amp : {next_random(), next_random()};
    beat.window = window;
    beat_queue.push_back(beat);
  endtask

  // Frames are made by one process, close to the cycle that sends them
  typedef struct {
    int gaps [0:4];
    int beats;
    bit start;
    int epoch;
    bit window;
    int only_type;
  } frame_request_t;

  frame_request_t frame_requests [$];
  int             requests_posted = 0;
  int             requests_served = 0;
  bit             server_busy = 1'b0;

  // Background traffic: random frames with optional gaps and restarts
  bit traffic_on = 1'b0;
  int traffic_gap_percent = 0;
  int traffic_gap_max = 1;
  int traffic_restart_percent = 0;
  int traffic_frames = 0;

  function automatic int traffic_gap();
    if (traffic_gap_percent > 0 && random_below(100) < traffic_gap_percent) begin
      return 1 + random_below(traffic_gap_max);
    end
    return 0;
  endfunction

  initial begin
    frame_request_t request;
    logic [63:0]    frame [0:4];
    bit             from_traffic;

    forever begin
      wait (requests_posted != requests_served || traffic_on);
      server_busy = 1'b1;
      from_traffic = requests_posted == requests_served;
      if (from_traffic) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 5; p++) begin
          request.gaps[p] = traffic_gap();
        end
        request.beats = 5;
        if (traffic_restart_percent > 0 && random_below(100) < traffic_restart_percent) begin
          request.beats = 1 + random_below(4);
        end
        request.start = 1'b1;
        request.epoch = stimulus_epoch;
        request.window = sustained_window;
        request.only_type = -1;
      end else begin
        request = frame_requests.pop_front();
      end
      make_frame(request.only_type, frame);
      /* verilator unroll_disable */
      for (int p = 0; p < 5 && (p < request.beats || p == 0); p++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < request.gaps[p]; k++) begin
          push_beat(1'b0, 1'b0, 64'd0, request.epoch, request.window);
        end
        if (p < request.beats) begin
          push_beat(1'b1, request.start && p == 0, frame[p], request.epoch, request.window);
        end
      end
      if (from_traffic) begin
        traffic_frames++;
      end else begin
        requests_served++;
      end
      server_busy = 1'b0;
    end
  end

  // A frame with idle cycles before each phase; a short frame stops early
  task automatic send_frame(input int gap0 = 0, input int gap1 = 0, input int gap2 = 0, input int gap3 = 0,
                            input int gap4 = 0, input int beats = 5, input bit start = 1'b1, input int only_type = -1);
    frame_request_t request;
    request.gaps = '{gap0, gap1, gap2, gap3, gap4};
    request.beats = beats;
    request.start = start;
    request.epoch = stimulus_epoch;
    request.window = sustained_window;
    request.only_type = only_type;
    frame_requests.push_back(request);
    requests_posted++;
    while (requests_posted - requests_served > 1) begin
      @(negedge clk_fec);
    end
  endtask

  task automatic send_idle(input int cycles);
    send_frame(cycles, 0, 0, 0, 0, 0);
  endtask

  task automatic wait_inputs_sent();
    while (requests_posted != requests_served || server_busy || beat_queue.size() > 0) begin
      @(negedge clk_fec);
    end
    @(negedge clk_fec);
  endtask

  // Wait until every expected block has come out
  task automatic drain(input string what);
    int cycles = 0;
    wait_inputs_sent();
    while (expected_queue.size() > 0 || received_bits.size() > 0) begin
      @(negedge clk_fec);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: output did not drain (%0d blocks owed)", what, expected_queue.size()));
      end
    end
    say($sformatf("%s: drained, %0d blocks checked, %0d words, worst latency %0d", what, blocks_checked, words_received, worst_latency));
  endtask

  task automatic run_traffic(input int frames, input string what);
    int target = traffic_frames + frames;
    traffic_on = 1'b1;
    while (traffic_frames < target) begin
      @(negedge clk_fec);
    end
    traffic_on = 1'b0;
    say($sformatf("%s: %0d frames sent", what, frames));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_fec);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_clock);
  endtask

  // Clocks, PLL and resets

  // Period and duty of a forwarded clock
  task automatic check_clock_period(input real expected_ns, input int cycles, input string what);
    realtime rise;
    realtime fall;
    realtime next_rise;
    /* verilator unroll_disable */
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_fec);
      rise = $realtime;
      @(negedge clk_fec);
      fall = $realtime;
      @(posedge clk_fec);
      next_rise = $realtime;
      if (next_rise - rise > expected_ns + 0.001 || next_rise - rise < expected_ns - 0.001) begin
        fail($sformatf("%s: clk_fec period %0.4f ns, expected %0.4f", what, next_rise - rise, expected_ns));
      end
      if (fall - rise > expected_ns / 2.0 + 0.001 || fall - rise < expected_ns / 2.0 - 0.001) begin
        fail($sformatf("%s: clk_fec high for %0.4f ns of %0.4f", what, fall - rise, expected_ns));
      end
    end
    /* verilator unroll_disable */
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_dm);
      rise = $realtime;
      @(posedge clk_dm);
      next_rise = $realtime;
      #0.001;
      if (next_rise - rise > expected_ns + 0.001 || next_rise - rise < expected_ns - 0.001) begin
        fail($sformatf("%s: clk_dm period %0.4f ns, expected %0.4f", what, next_rise - rise, expected_ns));
      end
      if (clk_fec !== 1'b1) begin
        fail($sformatf("%s: clk_dm rises while clk_fec is low", what));
      end
    end
    say($sformatf("%s: clk_fec and clk_dm run at %0.3f ns", what, expected_ns));
  endtask

  // Forwarded clocks against scan_clk, a quarter period after each of its edges
  task automatic check_scan_clock_phase(input int cycles, input string what);
    /* verilator unroll_disable */
    for (int k = 0; k < cycles; k++) begin
      @(posedge scan_clk);
      #2.5;
      if (clk_fec !== 1'b1 || clk_dm !== 1'b1) begin
        fail($sformatf("%s: clk_fec %b and clk_dm %b while scan_clk is high, expected 1", what, clk_fec, clk_dm));
      end
      @(negedge scan_clk);
      #2.5;
      if (clk_fec !== 1'b0 || clk_dm !== 1'b0) begin
        fail($sformatf("%s: clk_fec %b and clk_dm %b while scan_clk is low, expected 0", what, clk_fec, clk_dm));
      end
    end
    say($sformatf("%s: clk_fec and clk_dm in phase with scan_clk", what));
  endtask

  // Write PLL_CTRL; the status shows the sequence busy at once
  task automatic pll_write(input logic [31:0] value);
    logic [31:0] status;
    reg_write_word(ADDR_PLL_CTRL, value);
    reg_read(ADDR_PLL_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("PLL_STATUS %h right after a PLL_CTRL write: busy is not set", status));
    end
  endtask

  // Poll PLL_STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit_reads, input string what);
    logic [31:0] status;
    /* verilator unroll_disable */
    for (int k = 0; k < limit_reads; k++) begin
      reg_read(ADDR_PLL_STATUS, status);
      if ((status & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: PLL_STATUS is %h, waiting for %h under mask %h", what, status, expected, mask));
  endtask

  task automatic wait_core_ready(input string what);
    wait_status(32'h0000_001F, 32'h0000_0009, 400, what);
    wait_core(4);
    accept_from = core_cycle + 1;
    core_quiet = 1'b0;
    flag_core_restart();
  endtask

  // Read-only, unmapped and write-only addresses
  task automatic check_register_map();
    logic [15:0] unmapped [0:6] = '{16'h0004, 16'h00FF, 16'h1000, 16'h1FFF, 16'h2000, 16'h2400, 16'hFFFF};
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_write_word(ADDR_PLL_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to it");
    expect_register(ADDR_PLL_STATUS, 32'h0000_001F, 32'h0000_0002, "PLL_STATUS after a write to it");
    reg_write_word(ADDR_ERROR, 32'h0);
    reg_write_word(16'h0004, 32'hFFFF_FFFF);
    /* verilator unroll_disable */
    foreach (unmapped[k]) begin
      expect_register(unmapped[k], 32'hFFFF_FFFF, 32'h0, "unmapped or write-only address");
    end
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after other writes");
  endtask

  // Reset pins low, register port out of reset, the PLL locked and the tables loaded
  task automatic bring_up(input string classes);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (40) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    say("rst_reg_n released");

    // First transfer on the third clk_reg edge after the release, with the core in reset
    @(negedge clk_reg);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after rst_reg_n");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_reg_n");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after reset");
    expect_register(ADDR_PLL_STATUS, 32'h0000_000F, 32'h0000_0002, "PLL_STATUS after reset");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    check_register_map();
    wait_reg(4);
    rst_core_n = 1'b1;

    // Start the PLL
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after start");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RUN, "PLL_CTRL after start");
    say("PLL locked, core out of reset");

    load_tables("tests/cases/count_banks.hex");
    load_tables(classes);
    expect_register(ADDR_ERROR, 32'h0000_0005, 32'h0, "no table write lost in the first load");
  endtask

  // Pulse rst_core_n low in the middle of whatever runs
  task automatic core_reset_pulse(input int low_cycles, input bit traffic_through);
    late_check = 1'b0;
    @(posedge clk_fec);
    #0.2;
    rst_core_n = 1'b0;
    say("rst_core_n low");
    if (traffic_through) begin
      wait_core(12);
      traffic_on = 1'b0;
    end
    wait_inputs_sent();
    model_core_reset();
    wait_core(20);
    core_quiet = 1'b1;
    wait_core(low_cycles);
  endtask

  // Pulse rst_core_n low for a single clk_core cycle on a quiet core
  task automatic core_reset_one_cycle();
    wait_inputs_sent();
    late_check = 1'b0;
    @(posedge clk_fec);
    #0.2;
    rst_core_n = 1'b0;
    say("rst_core_n low for one cycle");
    model_core_reset();
    core_reset_release_with_frame();
  endtask

  // Release rst_core_n and send a frame start one cycle before the core
  // accepts input (it must be dropped) and a whole frame from the first cycle
  task automatic core_reset_release_with_frame();
    longint release_cycle;

    wait_inputs_sent();
    @(posedge clk_fec);
    #0.2;
    rst_core_n = 1'b1;
    release_cycle = core_cycle + 1;
    scoreboard_flush("core reset");
    core_quiet = 1'b0;
    late_check = 1'b1;
    accept_from = release_cycle + CORE_RESET_EXIT;
    flag_core_restart();
    send_frame(CORE_RESET_EXIT - 1, 0, 0, 0, 0, 1);
    send_frame();
    say($sformatf("rst_core_n high; frame start in cycle %0d and frame from cycle %0d after it",
                  CORE_RESET_EXIT - 1, CORE_RESET_EXIT));
  endtask

  // Runs

  // Types of one class, as the current map gives them
  function automatic void types_of_class(input int class_number, output int types [$]);
    types.delete();
    /* verilator unroll_disable */
    for (int t = 0; t <= 1770; t++) begin
      if (class_of_type(t) == class_number) begin
        types.push_back(t);
      end
    end
  endfunction

  // A class that some type uses, away from the excluded one, drawn by class
  function automatic int used_class(input int exclude);
    bit used [0:255];
    int candidates [$];
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      used[c] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int t = 0; t <= 1770; t++) begin
      used[class_of_type(t)] = 1'b1;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      if (used[c] && c != exclude) begin
        candidates.push_back(c);
      end
    end
    return candidates[random_below(candidates.size())];
  endfunction

  // Offset bits of the lower table part that reach the index
  function automatic bit lower_offset_shows(input int class_number);
    int          length = clamped_length(class_number);
    logic [31:0] mask = length >= 32 ? 32'hFFFF_FFFF : (32'd1 << length) - 32'd1;
    return (class_word[class_number][31:0] & mask) != 32'd0;
  endfunction

  function automatic void avoid_class(input int class_number);
    /* verilator unroll_disable */
    for (int t = 0; t <= 1770; t++) begin
      avoid_type[t] = class_of_type(t) == class_number;
    end
    avoid_active = 1'b1;
  endfunction

  // Rewrite one class table entry during traffic; blocks after the acknowledge use it
  task automatic rewrite_class(input int class_number, input logic [39:0] offset, input int raw_length, input string what);
    int types [$];
    types_of_class(class_number, types);
    avoid_class(class_number);
    wait_core(30);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number), offset[31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number + 1), {18'd0, 6'(raw_length), offset[39:32]});
    wait_core(30);
    avoid_active = 1'b0;
    focus_types = types;
    focus_percent = 100;
    group_types();
    say($sformatf("%s: class %0d rewritten (offset %h, length %0d, %0d types)", what, class_number, offset, raw_length, types.size()));
  endtask

  task automatic run_workload();
    logic [127:0] stimulus [$];
    logic [127:0] expected [$];
    realtime      full_start;
    realtime      full_end;
    realtime      idle_start;
    realtime      idle_end;
    int           full_frames = 300;

    bring_up("tests/cases/classes_realistic.hex");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 50, "locked PLL");

    // Cross-check with the model's vectors
    read_hex_file("tests/cases/vectors_stimulus.hex", 17);
    stimulus = file_values;
    read_hex_file("tests/cases/vectors_expected.hex", 14);
    expected = file_values;
    vector_log.delete();
    vector_log_on = 1'b1;
    /* verilator unroll_disable */
    foreach (stimulus[k]) begin
      push_beat(stimulus[k][64], stimulus[k][65], stimulus[k][63:0]);
    end
    wait_inputs_sent();
    vector_log_on = 1'b0;
    if (vector_log.size() != expected.size()) begin
      fail($sformatf("vectors: %0d blocks from the stimulus, the model gives %0d", vector_log.size(), expected.size()));
    end
    /* verilator unroll_disable */
    foreach (expected[k]) begin
      if (vector_log[k].index !== expected[k][39:0] || vector_log[k].length != int'(expected[k][47:40])
          || (k % 8) != int'(expected[k][55:52]) || vector_log[k].marked != expected[k][48]) begin
        fail($sformatf("vectors: block %0d is %h/%0d mark %0d in the bench, %h/%0d partition %0d mark %0d in the model",
                       k, vector_log[k].index, vector_log[k].length, vector_log[k].marked,
                       expected[k][39:0], expected[k][47:40], expected[k][55:52], expected[k][48]));
      end
    end
    say($sformatf("vectors: %0d blocks agree with the model", expected.size()));
    drain("vectors");

    // Sustained full-rate window
    send_frame();
    send_frame();
    wait_inputs_sent();
    sustained_window = 1'b1;
    full_start = $realtime + 1.0;
    say($sformatf("full-rate window of %0d frames", full_frames));
    /* verilator unroll_disable */
    for (int frame = 0; frame < full_frames; frame++) begin
      send_frame();
    end
    sustained_window = 1'b0;
    wait_inputs_sent();
    full_end = $realtime;
    drain("full rate");
    if (window_cycles != 5 * full_frames) begin
      fail($sformatf("full-rate window held %0d input cycles, %0d expected", window_cycles, 5 * full_frames));
    end

    // Idle window, then wake up
    wait_core(100);
    idle_start = $realtime;
    wait_core(2000);
    idle_end = $realtime;
    say("idle window done, waking up");
    /* verilator unroll_disable */
    for (int frame = 0; frame < 6; frame++) begin
      send_frame();
    end
    drain("wake-up");

    $display("FIGURE amplitudes_per_cycle %0.1f", 20.0 * window_blocks / window_cycles);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE latency_sustained_cycles %0d", worst_window_latency);
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    if (window_blocks != 8 * full_frames) begin
      fail($sformatf("%0d of %0d blocks of the full-rate window dematched", window_blocks, 8 * full_frames));
    end
  endtask

  // Idle gaps after each phase, of several lengths, then sustained frames
  task automatic gap_matrix(input string what);
    int gap_lengths [0:8] = '{1, 2, 3, 4, 5, 6, 9, 13, 20};
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      foreach (gap_lengths[g]) begin
        int gaps [0:4];
        gaps = '{0, 0, 0, 0, 0};
        if (p < 4) begin
          gaps[p + 1] = gap_lengths[g];
          send_frame(gaps[0], gaps[1], gaps[2], gaps[3], gaps[4]);
        end else begin
          send_frame();
          send_idle(gap_lengths[g]);
        end
        send_frame();
      end
    end
    send_frame(0, 1, 1, 1, 1);
    send_frame(2, 0, 3, 0, 4);
    drain(what);
  endtask

  task automatic run_gaps();
    bring_up("tests/cases/classes_realistic.hex");
    gap_matrix("gaps, realistic code");
    // Restarts move the frame position of each partition, so marks reach every queue entry
    traffic_gap_percent = 40;
    traffic_gap_max = 2;
    traffic_restart_percent = 25;
    run_traffic(100, "gaps of one and two cycles with restarts");
    drain("gaps of one and two cycles");
    traffic_gap_percent = 0;
    traffic_restart_percent = 0;

    load_tables("tests/cases/classes_long.hex");
    focus_types = types_of_length[40];
    focus_percent = 100;
    if (focus_types.size() == 0) begin
      fail("classes_long.hex has no class of length 40");
    end
    gap_matrix("gaps, 40-bit indices");

    load_tables("tests/cases/classes_short.hex");
    focus_percent = 0;
    gap_matrix("gaps, 2-bit indices");
    say($sformatf("worst latency with gaps: %0d cycles", worst_latency));
  endtask

  task automatic run_short();
    bring_up("tests/cases/classes_short.hex");
    /* verilator unroll_disable */
    for (int frame = 0; frame < 60; frame++) begin
      send_frame();
    end
    drain("short indices, continuous");
    traffic_gap_percent = 10;
    traffic_gap_max = 6;
    run_traffic(40, "short indices with gaps");
    drain("short indices with gaps");
    $display("FIGURE latency_short_cycles %0d", worst_latency);
  endtask

  task automatic run_restart();
    bring_up("tests/cases/classes_realistic.hex");

    // Core fresh out of reset: valid beats before any block start are dropped
    say("valid input before the first block start");
    push_beat(1'b1, 1'b0, {next_random(), next_random()});
    push_beat(1'b1, 1'b0, {next_random(), next_random()});
    send_frame(0, 0, 0, 0, 0, 3, 1'b0);
    send_frame();

    // Restart in every phase
    /* verilator unroll_disable */
    for (int beats = 1; beats <= 4; beats++) begin
      say($sformatf("block start after %0d beats", beats));
      send_frame(0, 0, 0, 0, 0, beats);
      send_frame();
      send_frame(0, 0, 0, 0, 0, beats);
      send_idle(3);
      send_frame(1, 2, 0, 0, 0);
    end

    // Frames that continue without a block start
    send_frame();
    send_frame(0, 0, 0, 0, 0, 5, 1'b0);
    send_frame(0, 2, 0, 0, 0, 5, 1'b0);

    // Block start at phase 0 after a gap inside a block
    send_frame(0, 3, 0, 0, 0, 2);
    send_frame();
    drain("restarts");

    traffic_restart_percent = 30;
    traffic_gap_percent = 10;
    traffic_gap_max = 4;
    run_traffic(40, "random restarts");
    drain("random restarts");
  endtask

  task automatic run_core_reset();
    int class_x;
    int class_y;
    int types_x [$];
    int types_y [$];
    logic [63:0] word_x;
    logic [63:0] word_y;

    bring_up("tests/cases/classes_realistic.hex");
    traffic_on = 1'b1;
    wait_core(200);

    // Core reset in mid-traffic
    core_reset_pulse(40, 1'b1);

    // Table write during the core reset: acknowledged, flagged, no effect
    class_x = used_class(-1);
    word_x = class_word[class_x];
    wait_reg(8);
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x), ~word_x[31:0]);
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x + 1), {18'd0, 6'd40, ~word_x[39:32]});
    expect_register(ADDR_ERROR, 32'h1, 32'h1, "ERROR[0] after a table write during core reset");
    reg_write_word(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, 32'h7, 32'h0, "ERROR after clearing");

    // First cycle after the core reset
    core_reset_release_with_frame();
    drain("first frame after core reset");

    // Send 31 frames since the reset and let them drain, then one lone frame: each partition's
    // 32nd block since the reset is then alone in it, and no other event keeps its clock running
    /* verilator unroll_disable */
    for (int frame = 1; frame < 31; frame++) begin
      send_frame();
    end
    drain("31 frames since the core reset");
    send_frame();
    drain("32nd frame since the core reset, alone");
    types_of_class(class_x, types_x);
    focus_types = types_x;
    focus_percent = 60;
    run_traffic(20, "traffic on the class written during reset");
    drain("after core reset");

    // A committed write well before the reset: no flag. The class has offset
    // bits below its length in the lower part, so that staging kept through a
    // core reset changes its indices.
    do begin
      class_y = used_class(class_x);
    end while (!lower_offset_shows(class_y));
    word_y = class_word[class_y];
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y), word_y[31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y + 1), word_y[63:32]);
    wait_reg(20);
    core_reset_pulse(30, 1'b0);
    wait_reg(6);
    expect_register(ADDR_ERROR, 32'h7, 32'h0, "ERROR after a core reset with no write in flight");
    core_reset_release_with_frame();
    drain("quiet core reset");

    // The shortest pulse: the spine still holds the whole core reset
    core_reset_one_cycle();
    drain("one-cycle core reset");

    // A partly written word before the reset
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y), word_y[31:0]);
    wait_reg(20);
    core_reset_pulse(30, 1'b0);
    wait_reg(6);
    expect_register(ADDR_ERROR, 32'h7, 32'h4, "ERROR[2] after a core reset with a partly written word");
    reg_write_word(ADDR_ERROR, 32'h4);
    core_reset_release_with_frame();
    drain("core reset with a partly written word");

    // Highest part alone after the reset: it commits over the cleared lower part
    wait_core_ready("core ready");
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y + 1), word_y[63:32]);
    if (class_word[class_y][31:0] !== 32'd0) begin
      fail("bench: the core reset left the class table staging set");
    end
    group_types();
    types_of_class(class_y, types_y);
    focus_types = types_y;
    focus_percent = 100;
    run_traffic(4, "traffic on the class committed over cleared staging");
    drain("class committed over cleared staging");
    focus_percent = 0;

    // A write accepted just before the reset
    wait_core_ready("core ready");
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y), word_y[31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y + 1), word_y[63:32]);
    core_reset_pulse(30, 1'b0);
    wait_reg(6);
    expect_register(ADDR_ERROR, 32'h7, 32'h4, "ERROR[2] after a core reset just after a table write");
    reg_write_word(ADDR_ERROR, 32'h4);
    expect_register(ADDR_ERROR, 32'h7, 32'h0, "ERROR after clearing");
    core_reset_release_with_frame();
    drain("core reset just after a write");

    // Reload the word that may be lost, then traffic on it
    wait_core_ready("core ready");
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y), word_y[31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_y + 1), word_y[63:32]);
    types_of_class(class_y, types_y);
    focus_types = types_y;
    focus_percent = 50;
    run_traffic(20, "traffic on the reloaded class");
    drain("after reload");
  endtask

  task automatic run_reg_reset();
    int           stop_line;
    int           class_x;
    int           types_x [$];
    logic [63:0]  word_x;

    bring_up("tests/cases/classes_realistic.hex");
    run_traffic(10, "traffic before the reload");
    drain("before the reload");

    // Reload the random classes and stop half-way through the class table
    stop_line = 512 + 200;
    load_tables("tests/cases/classes_random.hex", 0, stop_line - 1);
    class_x = -1;
    /* verilator unroll_disable */
    for (int c = 0; c < 60 && class_x < 0; c++) begin
      types_of_class(c, types_x);
      if (types_x.size() > 0) begin
        class_x = c;
      end
    end
    if (class_x < 0) begin
      fail("classes_random.hex: no used class among the first 60");
    end
    word_x = class_word[class_x];

    // rst_reg_n alone in mid-load
    wait_reg(3);
    rst_reg_n = 1'b0;
    say("rst_reg_n low in mid-load");
    model_core_reset();
    wait_reg(3);
    reg_ignored_request(ADDR_ID, 10);
    repeat (30) @(negedge clk_reg);

    // Release: requests on the 2nd edge are ignored, on the 3rd accepted
    rst_reg_n = 1'b1;
    say("rst_reg_n high");
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_PLL_CTRL;
    @(negedge clk_reg);
    reg_addr = ADDR_ID;
    requests_sent++;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (4) @(negedge clk_reg);
    if (acks_seen != requests_sent || ack_data !== ID_VALUE) begin
      fail($sformatf("first cycle after rst_reg_n: %0d acknowledges owed, data %h", requests_sent - acks_seen, ack_data));
    end
    say("request on the 2nd edge ignored, on the 3rd answered");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after rst_reg_n");
    expect_register(ADDR_ERROR, 32'h3, 32'h0, "ERROR after rst_reg_n");
    wait_status(32'h0000_001B, 32'h0000_0002, 50, "PLL held in reset after rst_reg_n");

    // Table write while the core is held: acknowledged, flagged, no effect
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x), ~word_x[31:0]);
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x + 1), {18'd0, 6'd40, ~word_x[39:32]});
    expect_register(ADDR_ERROR, 32'h1, 32'h1, "ERROR[0] after a table write while the PLL holds the core");
    reg_write_word(ADDR_ERROR, 32'h7);
    scoreboard_flush("register reset");

    // Restart the PLL and finish the load from a little before the stop
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after rst_reg_n");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "PLL after rst_reg_n");
    load_tables("tests/cases/classes_random.hex", stop_line - 16);
    if (class_word[class_x] !== word_x) begin
      fail("bench: the reload touched the class written during reset");
    end

    // Exact traffic, partly on the class written during reset
    types_of_class(class_x, types_x);
    focus_types = types_x;
    focus_percent = 40;
    run_traffic(30, "traffic after the register reset");
    drain("after the register reset");
  endtask

  task automatic run_table_write();
    int          class_x;
    int          row;
    int          row_types [$];

    // Random classes, so that a row or entry written to the wrong place shows.
    // clk_reg runs 0.26% slow, so that table writes reach the partitions at
    // every phase of the block rhythm, as with a truly asynchronous clock.
    reg_period_ns = 5.013;
    bring_up("tests/cases/classes_random.hex");
    traffic_gap_percent = 15;
    traffic_gap_max = 4;
    traffic_on = 1'b1;
    wait_core(100);

    // Class table entries, each used at once by traffic on its types
    class_x = -1;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      class_x = used_class(class_x);
      rewrite_class(class_x, {next_random(), next_random()}, 20 + random_below(21), "class table rewrite");
      wait_core(25);
    end
    say($sformatf("class table rewrites done, %0d blocks checked", blocks_checked));

    // Class map rows, their classes rotated, each used at once by traffic on its types
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      logic [255:0] new_row;
      int           rotation = 8 * (1 + random_below(31));
      row = random_below(56);
      new_row = (class_map_row[row] >> rotation) | (class_map_row[row] << (256 - rotation));
      focus_percent = 0;
      row_types.delete();
      /* verilator unroll_disable */
      for (int t = 0; t <= 1770; t++) begin
        avoid_type[t] = t / 32 == row;
        if (t / 32 == row) begin
          row_types.push_back(t);
        end
      end
      avoid_active = 1'b1;
      wait_core(30);
      /* verilator unroll_disable */
      for (int part = 0; part < 8; part++) begin
        table_write(ADDR_CLASS_MAP + 16'(8 * row + part), new_row[32 * part +: 32]);
      end
      wait_core(30);
      avoid_active = 1'b0;
      group_types();
      focus_types = row_types;
      focus_percent = 100;
      wait_core(100);
    end
    say($sformatf("class map rewrites done, %0d blocks checked", blocks_checked));

    // Class map rows whose highest part follows four class table writes, so
    // that a commit deferred by a lookup still needs its own row. Traffic
    // starts at each of five phases against clk_reg, so the commit meets the
    // lookup of every partition in some pass. Every type of both rows then
    // goes through every partition, one frame of eight blocks per type.
    traffic_gap_percent = 0;
    focus_percent = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      logic [255:0] new_row;
      int           other_row;
      int           rotation = 8 * (1 + random_below(31));
      int           sweep_types [$];
      row = random_below(56);
      do begin
        other_row = random_below(56);
      end while (other_row == row);
      new_row = (class_map_row[row] >> rotation) | (class_map_row[row] << (256 - rotation));
      sweep_types.delete();
      /* verilator unroll_disable */
      for (int t = 0; t <= 1770; t++) begin
        avoid_type[t] = t / 32 == row || t / 32 == other_row;
        if (avoid_type[t]) begin
          sweep_types.push_back(t);
        end
      end
      avoid_active = 1'b1;

      // Start the traffic k cycles after a clk_reg edge
      @(negedge reg_clock);
      wait_core(k % 5);
      traffic_on = 1'b1;
      wait_core(30);

      // Write the row, with other regions between its last two parts
      /* verilator unroll_disable */
      for (int part = 0; part < 7; part++) begin
        table_write(ADDR_CLASS_MAP + 16'(8 * row + part), new_row[32 * part +: 32]);
      end
      /* verilator unroll_disable */
      for (int c = 4 * other_row + 2; c <= 4 * other_row + 3; c++) begin
        table_write(ADDR_CLASS_TABLE + 16'(2 * c), class_word[c][31:0]);
        table_write(ADDR_CLASS_TABLE + 16'(2 * c + 1), class_word[c][63:32]);
      end
      table_write(ADDR_CLASS_MAP + 16'(8 * row + 7), new_row[255:224]);
      wait_core(30);
      traffic_on = 1'b0;
      wait_inputs_sent();
      avoid_active = 1'b0;
      group_types();

      // Sweep both rows through every partition
      /* verilator unroll_disable */
      foreach (sweep_types[i]) begin
        send_frame(0, 0, 0, 0, 0, 5, 1'b1, sweep_types[i]);
      end
      drain($sformatf("row %0d written between class table writes, rows %0d and %0d swept", row, row, other_row));
    end

    // Rows and entries rewritten with their own content: every block stays exact
    // while the commits meet the front end's reads
    focus_percent = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      row = random_below(56);
      /* verilator unroll_disable */
      for (int part = 0; part < 8; part++) begin
        table_write(ADDR_CLASS_MAP + 16'(8 * row + part), class_map_row[row][32 * part +: 32]);
      end
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      class_x = used_class(-1);
      table_write(ADDR_CLASS_TABLE + 16'(2 * class_x), class_word[class_x][31:0]);
      table_write(ADDR_CLASS_TABLE + 16'(2 * class_x + 1), class_word[class_x][63:32]);
    end
    say($sformatf("class map rows and class table entries rewritten with their content, %0d blocks checked", blocks_checked));

    // Count words rewritten with their own values: blocks reading then are unspecified
    focus_percent = 0;
    inexact_window = 1'b1;
    wait_core(40);
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++) begin
        int entry;
        do begin
          entry = random_below(256);
        end while (!reference_used[bank][entry]);
        /* verilator unroll_disable */
        for (int j = 0; j < 4; j++) begin
          table_write(16'h1000 + 16'(1024 * bank + 4 * entry + j), reference_count[bank][entry][32 * j +: 32]);
        end
      end
    end
    wait_core(60);
    inexact_window = 1'b0;
    say("count words rewritten during traffic");
    wait_core(150);
    traffic_on = 1'b0;
    drain("table writes during traffic");
    count_commit_mid_block();
    count_write_other_banks();
    if (blocks_checked < 500) begin
      fail($sformatf("only %0d blocks checked", blocks_checked));
    end
  endtask

  // Count word commits while one block per partition is ranked. Each block
  // is sixteen 0s, a 3 and three 0s, so only the read of position 16 (bank 0)
  // adds a count. The frame goes out 0 to 3 cycles after the clk_reg edge
  // that precedes the request of the highest part, so the commit reaches the
  // bank port 5 to 8 cycles after partition 0 starts its block, and more than
  // 10 cycles before position 16. It holds the port for that cycle only, and
  // the word keeps its value, so every index stays exact.
  task automatic count_commit_mid_block();
    int           entry = bank_entry(3, 1, 0, 0);
    int           class_number = class_of_type(type_index(19, 0, 0));
    logic [15:0]  address = 16'h1000 + 16'(4 * entry);
    logic [63:0]  beats [0:4];

    traffic_on = 1'b0;
    wait_inputs_sent();
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number), next_random());
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number + 1), {18'd0, 6'd40, 8'(next_random())});
    group_types();
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++) begin
        beats[p][2 * lane +: 2] = (32 * p + lane) % 20 == 16 ? 2'd3 : 2'd0;
      end
    end

    /* verilator unroll_disable */
    for (int lead = 0; lead < 4; lead++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 3; j++) begin
        table_write(address + 16'(j), reference_count[0][entry][32 * j +: 32]);
      end
      wait_core(20);

      // Send the frame, then the highest part one clk_reg cycle after the edge
      @(negedge reg_clock);
      fork
        begin
          wait_core(lead);
          /* verilator unroll_disable */
          for (int p = 0; p < 5; p++) begin
            push_beat(1'b1, p == 0, beats[p]);
          end
        end
        table_write(address + 16'd3, reference_count[0][entry][127:96]);
      join
      drain($sformatf("count word committed into a frame sent %0d cycles after the clk_reg edge", lead));
    end
  endtask

  // Count words at one entry number rewritten in banks 0 to 2 with their own
  // values, then read from bank 3 in every partition. Each block is seventeen
  // 0s, a 3, a 1 and a 0, so the read of position 17 (bank 3, multiset 1,1,1,0)
  // adds the only large count. A write that also reaches bank 3 at that entry
  // changes every index of the frame.
  task automatic count_write_other_banks();
    int           entry = bank_entry(1, 1, 1, 0);
    int           class_number = class_of_type(type_index(18, 1, 0));
    int           written = 0;
    logic [63:0]  beats [0:4];

    traffic_on = 1'b0;
    wait_inputs_sent();
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number), next_random());
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number + 1), {18'd0, 6'd40, 8'(next_random())});
    group_types();

    // Rewrite the other banks' words of the same entry number
    /* verilator unroll_disable */
    for (int bank = 2; bank >= 0; bank--) begin
      if (reference_used[bank][entry]) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 4; j++) begin
          table_write(16'h1000 + 16'(1024 * bank + 4 * entry + j), reference_count[bank][entry][32 * j +: 32]);
        end
        written++;
      end
    end
    if (written != 3) begin
      fail($sformatf("entry %0d is used in %0d of banks 0 to 2, expected 3", entry, written));
    end
    wait_core(20);

    // One frame, one block per partition
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++) begin
        case ((32 * p + lane) % 20)
          17: beats[p][2 * lane +: 2] = 2'd3;
          18: beats[p][2 * lane +: 2] = 2'd1;
          default: beats[p][2 * lane +: 2] = 2'd0;
        endcase
      end
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 5; p++) begin
      push_beat(1'b1, p == 0, beats[p]);
    end
    drain($sformatf("entry %0d of banks 2, 1 and 0 rewritten, read from bank 3 in every partition", entry));
  endtask

  task automatic run_long_length();
    int class_z;
    int types_z [$];

    bring_up("tests/cases/classes_long.hex");
    if (!error_length_seen) begin
      fail("classes_long.hex writes no length over 40");
    end
    expect_register(ADDR_ERROR, 32'h7, 32'h2, "ERROR[1] after loading lengths over 40");
    reg_write_word(ADDR_ERROR, 32'h2);
    expect_register(ADDR_ERROR, 32'h7, 32'h0, "ERROR after clearing");

    // Traffic on the clamped classes
    focus_types = types_of_length[40];
    focus_percent = 70;
    run_traffic(40, "traffic on clamped classes");
    drain("clamped classes");

    // A length of exactly 40 is no error, 41 is
    class_z = used_class(-1);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_z), class_word[class_z][31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_z + 1), {18'd0, 6'd40, class_word[class_z][39:32]});
    expect_register(ADDR_ERROR, 32'h7, 32'h0, "ERROR after a length of 40");
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_z), class_word[class_z][31:0]);
    table_write(ADDR_CLASS_TABLE + 16'(2 * class_z + 1), {18'd0, 6'd41, class_word[class_z][39:32]});
    expect_register(ADDR_ERROR, 32'h7, 32'h2, "ERROR[1] after a length of 41");
    group_types();
    types_of_class(class_z, types_z);
    focus_types = types_z;
    focus_percent = 50;
    wait_core(30);
    run_traffic(20, "traffic on a class of length 41");
    drain("length 41");
  endtask

  task automatic run_pll();
    int class_x;
    int types_x [$];
    logic [63:0] word_x;

    bring_up("tests/cases/classes_realistic.hex");
    traffic_on = 1'b1;
    wait_core(150);

    // PLL reset written during traffic: the core is held first
    late_check = 1'b0;
    say("PLL reset written during traffic");
    pll_write(PLL_CTRL_RESET);
    traffic_on = 1'b0;
    wait_status(32'h0000_000B, 32'h0000_0002, 50, "PLL reset applied");
    model_core_reset();
    beat_queue.delete();
    scoreboard_flush("PLL reset");
    late_check = 1'b1;

    // The register port still answers; a table write is discarded
    class_x = used_class(-1);
    word_x = class_word[class_x];
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x), ~word_x[31:0]);
    table_write_discarded(ADDR_CLASS_TABLE + 16'(2 * class_x + 1), {18'd0, 6'd33, ~word_x[39:32]});
    expect_register(ADDR_ERROR, 32'h7, 32'h1, "ERROR[0] after a table write while the PLL is in reset");
    reg_write_word(ADDR_ERROR, 32'h1);

    // Bypass: the core runs on clk_ref
    pll_write(PLL_CTRL_RESET | 32'h2);
    pll_write(PLL_CTRL_RUN | 32'h2);
    wait_status(32'h0000_000E, 32'h0000_000C, 200, "bypass applied");
    wait_core_ready_bypass();
    check_clock_period(ref_period_ns, 5, "bypass");
    types_of_class(class_x, types_x);
    focus_types = types_x;
    focus_percent = 50;
    run_traffic(8, "traffic in bypass");
    drain("bypass");

    // Back to the PLL, then half the feedback divider
    pll_write(PLL_CTRL_RESET | 32'h2);
    model_core_reset();
    pll_write(PLL_CTRL_RESET);
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after bypass");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 20, "PLL after bypass");
    run_traffic(10, "traffic after bypass");
    drain("after bypass");

    pll_write(32'h0005_1000);
    model_core_reset();
    wait_core_ready("PLL lock at fb_div 16");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, 32'h0005_1000, "PLL_CTRL at fb_div 16");
    check_clock_period(ref_period_ns * 5.0 / 16.0, 10, "fb_div 16");
    run_traffic(6, "traffic at fb_div 16");
    drain("fb_div 16");
    pll_write(PLL_CTRL_RUN);
    model_core_reset();
    wait_core_ready("PLL lock at fb_div 32");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "fb_div 32");
    run_traffic(6, "traffic at fb_div 32");
    drain("fb_div 32");

    // Two PLL_CTRL writes back to back: the second comes while the first is still on its way
    // to the PLL control, and its value must be applied once the first sequence ends
    say("PLL_CTRL written twice back to back");
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RESET | 32'h2);
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RUN);
    model_core_reset();
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RUN, "PLL_CTRL after two writes back to back");
    wait_core_ready("PLL lock after two PLL_CTRL writes back to back");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "after two PLL_CTRL writes back to back");
    run_traffic(6, "traffic after two PLL_CTRL writes back to back");
    drain("two PLL_CTRL writes back to back");
  endtask

  task automatic wait_core_ready_bypass();
    wait_status(32'h0000_001E, 32'h0000_000C, 200, "core ready in bypass");
    wait_core(4);
    accept_from = core_cycle + 1;
    flag_core_restart();
  endtask

  task automatic run_test_mode();
    bring_up("tests/cases/classes_realistic.hex");
    run_traffic(10, "traffic before test mode");
    drain("before test mode");

    // Entry from a locked PLL with only the core reset asserted
    core_quiet = 1'b1;
    late_check = 1'b0;
    rst_core_n = 1'b0;
    model_core_reset();
    wait_core(20);
    outputs_ignored = 1'b1;
    scan_clock_on = 1'b1;
    repeat (4) @(posedge clk_ref);
    say("test_mode high");
    test_mode = 1'b1;
    repeat (20) @(posedge clk_ref);
    check_clock_period(10.0, 4, "test mode");
    check_scan_clock_phase(4, "test mode");
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h0000_0006, "PLL_STATUS in test mode");

    // Run on the scan clock with scan_en low: a shift would load chain data into the
    // registers behind the ports, and the chains are flushed by the scan shift simulation
    repeat (44) @(negedge scan_clk);

    // Exit: the PLL leaves test mode in reset
    test_mode = 1'b0;
    say("test_mode low");
    repeat (4) @(negedge scan_clk);
    scan_clock_on = 1'b0;
    repeat (20) @(posedge clk_ref);
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h0000_0002, "PLL_STATUS after test mode");

    // Second entry with both resets across the clock switch
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_ref);
    scan_clock_on = 1'b1;
    repeat (2) @(posedge scan_clk);
    test_mode = 1'b1;
    repeat (20) @(posedge clk_ref);
    repeat (22) @(posedge scan_clk);
    test_mode = 1'b0;
    repeat (2) @(posedge scan_clk);
    scan_clock_on = 1'b0;
    repeat (20) @(posedge clk_ref);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after test mode");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after test mode and rst_reg_n");
    wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after test mode");

    // Third entry in the order of the specification: rst_reg_n is released in test mode,
    // and the PLL must then be in reset and bypassed
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_ref);
    scan_clock_on = 1'b1;
    repeat (2) @(posedge scan_clk);
    test_mode = 1'b1;
    say("test_mode high with rst_reg_n low");
    repeat (20) @(posedge clk_ref);
    @(negedge scan_clk);
    rst_reg_n = 1'b1;
    repeat (16) @(posedge clk_ref);
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h0000_0006, "PLL_STATUS in test mode after rst_reg_n");
    @(negedge scan_clk);
    rst_reg_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    test_mode = 1'b0;
    say("test_mode low");
    repeat (2) @(posedge scan_clk);
    scan_clock_on = 1'b0;
    repeat (20) @(posedge clk_ref);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after the third test mode");
    wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after the third test mode");
    rst_core_n = 1'b1;
    core_quiet = 1'b0;
    outputs_ignored = 1'b0;
    scoreboard_flush("test mode");
    late_check = 1'b1;

    // Back to function: lock, reload, exact traffic
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after test mode");
    check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "PLL after test mode");
    load_tables("tests/cases/count_banks.hex");
    load_tables("tests/cases/classes_realistic.hex");
    run_traffic(20, "traffic after test mode");
    drain("after test mode");
  endtask

  task automatic run_random();
    int steps = 12;
    bring_up(random_below(2) == 0 ? "tests/cases/classes_realistic.hex" : "tests/cases/classes_random.hex");
    /* verilator unroll_disable */
    for (int step = 0; step < steps; step++) begin
      int choice = random_below(6);
      traffic_gap_percent = random_below(3) == 0 ? 0 : random_below(30);
      traffic_gap_max = 1 + random_below(8);
      traffic_restart_percent = random_below(3) == 0 ? random_below(30) : 0;
      focus_percent = 0;
      case (choice)
        0, 1, 2: begin
          run_traffic(4 + random_below(12), $sformatf("step %0d, traffic", step));
        end
        3: begin
          traffic_on = 1'b1;
          rewrite_class(used_class(-1), {next_random(), next_random()}, 20 + random_below(21), $sformatf("step %0d", step));
          run_traffic(6, $sformatf("step %0d, traffic on the rewritten class", step));
        end
        4: begin
          traffic_on = 1'b1;
          wait_core(30 + random_below(100));
          core_reset_pulse(20 + random_below(30), 1'b1);
          core_reset_release_with_frame();
          run_traffic(4, $sformatf("step %0d, traffic after core reset", step));
        end
        default: begin
          run_traffic(3, $sformatf("step %0d, traffic", step));
          wait_inputs_sent();
          wait_core(random_below(60));
        end
      endcase
    end
    traffic_on = 1'b0;
    drain("random");
  endtask

  // Register traffic beside the stream: ERROR reads, and clears when bit 3 reads 1 or at random
  //   The poller is a process of its own, idle until run realign sets poll_on. It is not
  //   forked from run realign, because the simulator's gate-level build fails on that fork.
  bit          poll_on = 1'b0;
  bit          poll_busy = 1'b0;
  int          poll_clear_percent = 0;
  logic [31:0] poll_data;

  initial begin : flag_poller
    forever begin
      wait (poll_on);
      poll_busy = 1'b1;
      reg_read(ADDR_ERROR, poll_data);
      if (poll_data[ERROR_REALIGNED] || random_below(100) < poll_clear_percent) begin
        reg_write_word(ADDR_ERROR, 32'h8);
      end
      wait_reg(random_below(3));
      poll_busy = 1'b0;
    end
  end

  task automatic poll_stop();
    poll_on = 1'b0;
    wait (!poll_busy);
  endtask

  task automatic flag_expect(input bit value, input string what);
    logic [31:0] data;
    reg_read(ADDR_ERROR, data);
    if (data[ERROR_REALIGNED] !== value) begin
      fail($sformatf("%s: ERROR reads %h, bit 3 should be %0d", what, data, value));
    end
  endtask

  // Lone realignments at phases 1 to 4, each after enough frames that no handshake is in flight
  task automatic realign_sweep(input int count, input int frames_between, input string what);
    poll_clear_percent = 0;
    poll_on = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      /* verilator unroll_disable */
      for (int frame = 0; frame < frames_between + k % 7; frame++) begin
        send_frame();
      end
      send_frame(0, 0, 0, 0, 0, 1 + k % 4);
    end
    /* verilator unroll_disable */
    for (int frame = 0; frame < frames_between; frame++) begin
      send_frame();
    end
    drain(what);
    poll_stop();
  endtask

  // Realignments close together and clears at random, so that clears meet
  // realignments before, during and after them and handshakes overlap
  task automatic realign_bursts(input int count, input int settle_frames, input string what);
    poll_clear_percent = 35;
    poll_on = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      case (random_below(5))
        0: begin
          /* verilator unroll_disable */
          for (int start = 0; start < 2 + random_below(3); start++) begin
            send_frame(0, 0, 0, 0, 0, 1);
          end
        end
        1: send_frame(0, 0, 0, 0, 0, 1 + random_below(4));
        2: send_frame(random_below(3), random_below(3), random_below(2), 0, 0, 1 + random_below(4));
        3: send_frame(0, 0, 0, 0, 0, 5, 1'b0);
        default: send_idle(1 + random_below(6));
      endcase
      /* verilator unroll_disable */
      for (int frame = random_below(4); frame > 0; frame--) begin
        send_frame();
      end
      if (k % 6 == 5) begin
        /* verilator unroll_disable */
        for (int frame = 0; frame < settle_frames; frame++) begin
          send_frame();
        end
      end
    end
    /* verilator unroll_disable */
    for (int frame = 0; frame < settle_frames; frame++) begin
      send_frame();
    end
    drain(what);
    poll_stop();
    poll_clear_percent = 0;
  endtask

  // Clears aimed at realignments. The realigning block start is held back by
  // idle cycles and released a set number of clk_core cycles before or after
  // the clearing write is driven. The bit is read once the handshake is over.
  task automatic realign_clear_race(input int first_lead, input int last_lead, input int settle_frames,
                                    input string what);
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int lead = first_lead; lead <= last_lead; lead++) begin
      send_frame(0, 0, 0, 0, 0, 1 + (lead & 3));
      wait_inputs_sent();
      if (lead < 0) begin
        send_frame();
        wait_core(-lead);
        reg_write_word(ADDR_ERROR, 32'h8);
      end else begin
        fork
          reg_write_word(ADDR_ERROR, 32'h8);
          begin
            wait (reg_req === 1'b1);
            wait_core(lead);
            send_frame();
          end
        join
      end
      /* verilator unroll_disable */
      for (int frame = 0; frame < settle_frames; frame++) begin
        send_frame();
      end
      wait_inputs_sent();
      reg_read(ADDR_ERROR, data);
      reg_write_word(ADDR_ERROR, 32'h8);
    end
    drain(what);
  endtask

  // Set ERROR[3] by one realignment and wait until it surely reads 1
  task automatic flag_set(input int settle_frames, input string what);
    send_frame();
    send_frame(0, 0, 0, 0, 0, 3);
    /* verilator unroll_disable */
    for (int frame = 0; frame < settle_frames; frame++) begin
      send_frame();
    end
    wait_inputs_sent();
    flag_expect(1'b1, what);
  endtask

  // rst_core_n alone in mid-traffic with ERROR[3] set, with two realignments
  // in flight at the reset when burst is set. After the release the port is
  // read from the first clk_reg cycle on, and the first accepted cycle aligns
  // the capture; with first_chance the next cycle realigns it.
  task automatic realign_core_reset(input bit first_chance, input bit burst, input int settle_frames, input string what);
    longint      release_cycle;
    logic [31:0] status;
    int          earlier_count;

    flag_set(settle_frames, $sformatf("%s: ERROR[3] before the core reset", what));
    traffic_on = 1'b1;
    wait_core(40);
    if (burst) begin
      earlier_count = realignments_seen;
      send_frame(0, 0, 0, 0, 0, 1);
      send_frame(0, 0, 0, 0, 0, 2);
      wait (realignments_seen >= earlier_count + 2);
    end
    core_reset_pulse(30, 1'b1);
    flag_expect(1'b1, $sformatf("%s: ERROR[3] during the core reset", what));
    reg_read(ADDR_PLL_STATUS, status);
    if (status[STATUS_CORE_READY] !== 1'b0) begin
      fail($sformatf("%s: PLL_STATUS %h during the core reset", what, status));
    end
    reg_write_word(ADDR_ERROR, 32'h8);
    flag_expect(1'b0, $sformatf("%s: ERROR[3] cleared during the core reset", what));

    wait_inputs_sent();
    @(posedge clk_fec);
    #0.2;
    rst_core_n = 1'b1;
    release_cycle = core_cycle + 1;
    scoreboard_flush("core reset");
    core_quiet = 1'b0;
    late_check = 1'b1;
    accept_from = release_cycle + CORE_RESET_EXIT;
    flag_core_restart();
    fork
      begin
        send_frame(CORE_RESET_EXIT - 1, 0, 0, 0, 0, 1);
        if (first_chance) begin
          send_frame(0, 0, 0, 0, 0, 1);
        end
        /* verilator unroll_disable */
        for (int frame = 0; frame < settle_frames; frame++) begin
          send_frame();
        end
      end
      begin
        flag_expect(1'b0, $sformatf("%s: ERROR[3] in the first clk_reg cycle after rst_core_n", what));
        /* verilator unroll_disable */
        for (int k = 0; k < 12; k++) begin
          reg_read(ADDR_ERROR, status);
        end
      end
    join
    drain($sformatf("%s: after the core reset", what));
    flag_expect(first_chance, first_chance ? $sformatf("%s: realignment in the second accepted cycle", what)
                                           : $sformatf("%s: first alignment after the core reset", what));
    reg_write_word(ADDR_ERROR, 32'h8);
    say($sformatf("%s: rst_core_n alone, ERROR[3] kept, %s", what,
                  first_chance ? "realignment at the first chance set it" : "first alignment left it clear"));
  endtask

  // rst_core_n alone with ERROR[3] clear, and block starts at phases 1 to 4 sampled
  // from the 3rd clk_fec edge after the fall on, which must leave the bit clear
  task automatic realign_in_core_reset(input string what);
    logic [31:0] status;

    // Leave the capture aligned at phase 2, then let every handshake end
    send_frame();
    send_frame(0, 0, 0, 0, 0, 2);
    drain($sformatf("%s: before the core reset", what));
    wait_core(100);
    reg_write_word(ADDR_ERROR, 32'h8);
    flag_expect(1'b0, $sformatf("%s: ERROR[3] cleared before the core reset", what));

    late_check = 1'b0;
    @(posedge clk_fec);
    #0.2;
    rst_core_n = 1'b0;
    say($sformatf("%s: rst_core_n low, block starts from its 3rd clk_fec edge on", what));
    @(posedge clk_fec);
    @(posedge clk_fec);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      send_frame(0, 0, 0, 0, 0, 1);
    end
    wait_inputs_sent();
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      flag_expect(1'b0, $sformatf("%s: ERROR[3] after block starts in the core reset", what));
    end
    reg_read(ADDR_PLL_STATUS, status);
    if (status[STATUS_CORE_READY] !== 1'b0) begin
      fail($sformatf("%s: PLL_STATUS %h during the core reset", what, status));
    end

    model_core_reset();
    wait_core(20);
    core_quiet = 1'b1;
    wait_core(30);
    core_reset_release_with_frame();
    drain($sformatf("%s: after the core reset", what));
    flag_expect(1'b0, $sformatf("%s: ERROR[3] after the core reset", what));
  endtask

  // rst_reg_n alone in mid-traffic with ERROR[3] set, offset_ns after the
  // capture model has seen another realignment, so that its handshake is cut
  // at different points
  task automatic realign_reg_reset(input real offset_ns);
    logic [31:0] status;
    int          earlier_count;

    traffic_on = 1'b1;
    wait_core(30);
    late_check = 1'b0;
    earlier_count = realignments_seen;
    send_frame(0, 0, 0, 0, 0, 2);
    wait (realignments_seen > earlier_count);
    #(offset_ns);
    rst_reg_n = 1'b0;
    say($sformatf("rst_reg_n low %0.1f ns after the realigning beat was driven", offset_ns));
    traffic_on = 1'b0;
    repeat (30) @(negedge clk_reg);
    model_core_reset();
    beat_queue.delete();
    scoreboard_flush("register reset");

    // First accepted access, then ERROR stays 0 while the core is held
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    reg_read(ADDR_PLL_STATUS, status);
    if (status[STATUS_CORE_READY]) begin
      wait_status(32'h0000_0008, 32'h0, 50, "core held after rst_reg_n");
      reg_write_word(ADDR_ERROR, 32'h8);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      flag_expect(1'b0, "ERROR[3] after rst_reg_n with the core held");
    end
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after rst_reg_n");

    // The core restarts from reset, and the next realignment still reaches the flag
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after rst_reg_n");
    late_check = 1'b1;
    flag_expect(1'b0, "ERROR[3] once the core runs after rst_reg_n");
    flag_set(25, "ERROR[3] from the first realignment after rst_reg_n");
    drain("after rst_reg_n");
  endtask

  // Test mode entry and exit, with ERROR[3] set before it
  task automatic realign_test_mode();
    flag_set(25, "ERROR[3] before test mode");
    drain("before test mode");

    // Entry with the core reset only; the held core sets nothing
    core_quiet = 1'b1;
    late_check = 1'b0;
    rst_core_n = 1'b0;
    model_core_reset();
    wait_core(20);
    outputs_ignored = 1'b1;
    scan_clock_on = 1'b1;
    repeat (4) @(posedge clk_ref);
    say("test_mode high");
    test_mode = 1'b1;
    repeat (20) @(posedge clk_ref);
    reg_write_word(ADDR_ERROR, 32'h8);
    flag_expect(1'b0, "ERROR[3] cleared in test mode");
    flag_expect(1'b0, "ERROR[3] still clear in test mode");
    test_mode = 1'b0;
    say("test_mode low");
    repeat (4) @(negedge scan_clk);
    scan_clock_on = 1'b0;
    repeat (20) @(posedge clk_ref);
    flag_expect(1'b0, "ERROR[3] after test mode");

    // Entry and exit with both resets across the clock switch
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_ref);
    scan_clock_on = 1'b1;
    repeat (2) @(posedge scan_clk);
    test_mode = 1'b1;
    repeat (20) @(posedge clk_ref);
    repeat (22) @(posedge scan_clk);
    test_mode = 1'b0;
    repeat (2) @(posedge scan_clk);
    scan_clock_on = 1'b0;
    repeat (20) @(posedge clk_ref);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after test mode and rst_reg_n");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after test mode");
    wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after test mode");
    rst_core_n = 1'b1;
    core_quiet = 1'b0;
    outputs_ignored = 1'b0;
    scoreboard_flush("test mode");
    late_check = 1'b1;
    pll_write(PLL_CTRL_RUN);
    wait_core_ready("PLL lock after test mode");
    flag_expect(1'b0, "ERROR[3] once the core runs after test mode");
    flag_set(25, "ERROR[3] from the first realignment after test mode");
    drain("after test mode");
  endtask

  // Leave the PLL for bypass, or come back, with the core idle
  task automatic realign_clock_change(input bit bypass);
    drain("before the clock change");
    late_check = 1'b0;
    pll_write(PLL_CTRL_RESET | 32'(bypass ? 0 : 2));
    wait_status(32'h0000_0008, 32'h0, 50, "core held for the clock change");
    model_core_reset();
    beat_queue.delete();
    scoreboard_flush("clock change");
    late_check = 1'b1;
    if (bypass) begin
      pll_write(PLL_CTRL_RESET | 32'h2);
      pll_write(PLL_CTRL_RUN | 32'h2);
      wait_status(32'h0000_000E, 32'h0000_000C, 200, "bypass applied");
      wait_core_ready_bypass();
      check_clock_period(ref_period_ns, 5, "bypass");
    end else begin
      pll_write(PLL_CTRL_RESET);
      pll_write(PLL_CTRL_RUN);
      wait_core_ready("PLL lock after bypass");
      check_clock_period(ref_period_ns * 5.0 / 32.0, 5, "PLL after bypass");
    end
  endtask

  task automatic run_realign();
    real offsets [0:3] = '{0.0, 1.0, 3.0, 9.0};

    bring_up("tests/cases/classes_realistic.hex");

    // Clean traffic: block starts at phase 0 only, gaps, frames without a start
    poll_on = 1'b1;
    traffic_gap_percent = 20;
    traffic_gap_max = 5;
    run_traffic(40, "clean traffic with gaps");
    traffic_gap_percent = 0;
    send_frame();
    send_idle(7);
    send_frame(2, 0, 0, 0, 0);
    send_frame(0, 0, 0, 0, 0, 5, 1'b0);
    send_frame(0, 3, 0, 1, 0, 5, 1'b0);
    send_frame(0, 0, 0, 0, 4);
    send_frame();
    drain("clean traffic");
    poll_stop();
    if (realignments_seen != 0) begin
      fail($sformatf("bench: %0d realignments in clean traffic", realignments_seen));
    end
    flag_expect(1'b0, "ERROR[3] after clean traffic");
    say($sformatf("clean traffic: ERROR[3] read 0 %0d times", flag_reads_zero));

    // 1 GHz: lone realignments, then bursts against clears, then each reset alone
    realign_sweep(40, 20, "lone realignments at 1 GHz");
    realign_bursts(60, 20, "realignment bursts at 1 GHz");
    realign_clear_race(-20, 4, 20, "clears against realignments at 1 GHz");
    realign_core_reset(1'b0, 1'b1, 20, "1 GHz");
    realign_core_reset(1'b1, 1'b0, 20, "1 GHz");
    realign_in_core_reset("1 GHz");
    flag_set(20, "ERROR[3] before rst_reg_n");

    // Bits 31:4 ignore a write of 1, and bit 3 stays set
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFF0);
    expect_register(ADDR_ERROR, 32'hFFFF_FFF8, 32'h8, "ERROR after a write of 1 to bits 31:4");
    /* verilator unroll_disable */
    foreach (offsets[k]) begin
      realign_reg_reset(offsets[k]);
    end

    // Bypass: clk_core from clk_ref at 6.4 ns
    realign_clock_change(1'b1);
    realign_sweep(24, 6, "lone realignments in bypass");
    realign_bursts(30, 6, "realignment bursts in bypass");
    realign_clear_race(-5, 1, 6, "clears against realignments in bypass");
    realign_core_reset(1'b1, 1'b1, 6, "bypass");
    realign_in_core_reset("bypass");
    realign_clock_change(1'b0);

    realign_test_mode();

    say($sformatf("%0d realignments (%0d, %0d, %0d and %0d at phases 1 to 4), %0d with a handshake in flight, %0d near a reset",
                  realignments_seen, realignments_at_phase[1], realignments_at_phase[2], realignments_at_phase[3],
                  realignments_at_phase[4], realignments_in_flight, realignments_optional));
    say($sformatf("%0d block starts at phases 1 to 4 sampled once the core reset held the capture", realignments_in_reset));
    say($sformatf("ERROR[3] reads: %0d had to be 1, %0d had to be 0, %0d could be either", flag_reads_one, flag_reads_zero,
                  flag_reads_free));
    say($sformatf("%0d clears: %0d came at most 1 clk_core and 2 clk_reg cycles after a realignment, %0d in the window after that, %0d met a realignment at or after their edge",
                  flag_clears, clears_after_realignment, clears_in_window, realignments_after_clear));
    say($sformatf("%0d reads found the bit set again by a realignment that came before the clear", ones_after_clear));
    /* verilator unroll_disable */
    for (int p = 1; p <= 4; p++) begin
      if (realignments_at_phase[p] == 0) begin
        fail($sformatf("no realignment at phase %0d", p));
      end
    end
    if (isolated_reads[0] == 0 || isolated_reads[1] == 0 || ones_after_clear == 0 || clears_after_realignment == 0
        || realignments_after_clear == 0 || realignments_in_flight == 0 || flag_reads_one == 0
        || realignments_in_reset == 0) begin
      fail("the run did not reach every case of the realignment flag");
    end
    $display("FIGURE realign_zero_latest_ns %0.1f", zero_latest[0]);
    $display("FIGURE realign_one_earliest_ns %0.1f", one_earliest[0]);
    $display("FIGURE realign_zero_latest_bypass_ns %0.1f", zero_latest[1]);
    $display("FIGURE realign_one_earliest_bypass_ns %0.1f", one_earliest[1]);
    $display("FIGURE realignments %0d", realignments_seen);
  endtask

  // Bring-up alone: ERROR reads 0 from the first access after rst_reg_n while the core is held
  task automatic run_power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (40) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    say("rst_reg_n released, rst_core_n low");
    @(negedge clk_reg);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after rst_reg_n");
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      expect_register(ADDR_PLL_STATUS, 32'h0000_0008, 32'h0, "PLL_STATUS with the core in reset");
      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with clk_core stopped");
    end
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_reg_n");

    // Start the PLL with rst_core_n low, then release the core
    pll_write(PLL_CTRL_RUN);
    wait_status(32'h0000_0001, 32'h0000_0001, 200, "PLL lock with rst_core_n low");
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with clk_core running and rst_core_n low");
    end
    rst_core_n = 1'b1;
    wait_core_ready("core ready after power-up");
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with the core running");
    end
    say("ERROR read 0 from the first access after rst_reg_n");
  endtask

  // Turn the design's assertions on once both resets have acted
  initial begin
    $assertoff;
    wait (core_judged && reg_judged);
    $asserton;
    say("core and register port reset, design assertions on");
  end

  // Main

  initial begin
    real watchdog_us = 400.0;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      void'(next_random());
    end
    /* verilator unroll_disable */
    foreach (avoid_type[t]) begin
      avoid_type[t] = 1'b0;
    end

    // Clear the copies of the tables and the capture state
    class_map_row = '{default: '0};
    class_word = '{default: '0};
    frame_amp = '{default: '0};
    ack_data = '0;
    clear_staging();
    say($sformatf("start, clk_ref period %0.3f ns, seed %0d", ref_period_ns, seed));
    build_reference();

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "short": run_short();
      "restart": run_restart();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "table_write": run_table_write();
      "long_length": run_long_length();
      "pll": run_pll();
      "test_mode": run_test_mode();
      "random": run_random();
      "realign": run_realign();
      "power_up": run_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (blocks_checked == 0 && test_name != "power_up") begin
      fail("no block was checked");
    end
    say($sformatf("%0d blocks checked in %0d words (%0d partial), worst latency %0d cycles",
                  blocks_checked, words_received, partial_words, worst_latency));
    $display("BENCH PASS");
    $finish;
  end

endmodule
