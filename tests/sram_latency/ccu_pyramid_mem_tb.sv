// ============================================================================
// ccu_pyramid_mem_tb.sv   SRAM read latency at the pyramid memory ports
// ============================================================================

`timescale 1ns/1ps

module ccu_pyramid_mem_tb;

  import ccu_pkg::*;

  localparam realtime PERIOD        = 0.937;
  localparam realtime HIGH_TIME     = 0.468;
  localparam realtime SAMPLE_DELAY  = 0.1;
  localparam int      MACROS        = 22;
  localparam int      LATENCY_LIMIT = 4;
  localparam int      PICK_TRIES    = 16;
  localparam int      DETAIL_LINES  = 8;
  localparam longint  EDGE_LIMIT    = 1000000;

  // Macro m is in copy m / 11, in the order of the wrapper's instances
  localparam string MACRO_NAME [MACROS] = '{
    "c0_l0b0_lo", "c0_l0b0_hi", "c0_l0b1_lo", "c0_l0b1_hi",
    "c0_l0b2_lo", "c0_l0b2_hi", "c0_l0b3_lo", "c0_l0b3_hi",
    "c0_l1b0", "c0_l1b1", "c0_l23",
    "c1_l0b0_lo", "c1_l0b0_hi", "c1_l0b1_lo", "c1_l0b1_hi",
    "c1_l0b2_lo", "c1_l0b2_hi", "c1_l0b3_lo", "c1_l0b3_hi",
    "c1_l1b0", "c1_l1b1", "c1_l23"
  };

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic   clk   = 1'b0;
  longint edges = 0;
  longint edge_of_time [longint];

  function automatic longint picoseconds(input realtime at);
    return longint'(at * 1000.0);
  endfunction

  initial begin
    forever begin
      #(PERIOD - HIGH_TIME);
      clk = 1'b1;
      edges++;
      edge_of_time[picoseconds($realtime)] = edges;
      #(HIGH_TIME);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             rst_n        = 1'b0;
  logic             test_enable  = 1'b0;

  logic             wr_active    = 1'b0;
  logic             wr_copy      = 1'b0;
  logic             wr_base_en   = 1'b0;
  logic [1:0]       wr_base_bank = '0;
  logic [7:0]       wr_base_addr = '0;
  logic [127:0]     wr_base_data = '0;
  logic             wr_l1_en     = 1'b0;
  logic             wr_l1_bank   = 1'b0;
  logic [7:0]       wr_l1_addr   = '0;
  logic [63:0]      wr_l1_data   = '0;
  logic             wr_l23_en    = 1'b0;
  logic [7:0]       wr_l23_addr  = '0;
  logic [63:0]      wr_l23_data  = '0;
  logic             wr_l4_en     = 1'b0;
  logic [2:0]       wr_l4_row    = '0;
  logic [79:0]      wr_l4_data   = '0;
  logic             wr_l5_en     = 1'b0;
  logic [1:0]       wr_l5_row    = '0;
  logic [39:0]      wr_l5_data   = '0;

  logic             rd_en        = 1'b0;
  logic             rd_copy      = 1'b0;
  logic [2:0]       rd_level     = '0;
  logic [3:0][7:0]  rd_addr_l0   = '0;
  logic [1:0][7:0]  rd_addr_l1   = '0;
  logic [7:0]       rd_addr_l23  = '0;
  logic [2:0]       rd_row       = '0;
  logic [511:0]     rd_data;

  ccu_pyramid_mem dut (.*);

  // ==========================================================================
  // Reference copies
  // ==========================================================================

  logic [127:0] base_ref   [2][4][256];
  logic [63:0]  l1_ref     [2][2][256];
  logic [63:0]  l23_ref    [2][256];
  logic [79:0]  level4_ref [2][L4_ROWS];
  logic [39:0]  level5_ref [2][L5_ROWS];

  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void write_base(input int copy, input int bank, input int address);
    wr_base_en   = 1'b1;
    wr_base_bank = bank;
    wr_base_addr = address;
    wr_base_data = random_bits();
    base_ref[copy][bank][address] = wr_base_data;
  endfunction

  function automatic void write_l1(input int copy, input int bank, input int address);
    wr_l1_en   = 1'b1;
    wr_l1_bank = bank;
    wr_l1_addr = address;
    wr_l1_data = random_bits();
    l1_ref[copy][bank][address] = wr_l1_data;
  endfunction

  function automatic void write_l23(input int copy, input int address);
    wr_l23_en   = 1'b1;
    wr_l23_addr = address;
    wr_l23_data = random_bits();
    l23_ref[copy][address] = wr_l23_data;
  endfunction

  function automatic void write_level4(input int copy, input int row);
    wr_l4_en   = 1'b1;
    wr_l4_row  = row;
    wr_l4_data = random_bits();
    level4_ref[copy][row] = wr_l4_data;
  endfunction

  function automatic void write_level5(input int copy, input int row);
    wr_l5_en   = 1'b1;
    wr_l5_row  = row;
    wr_l5_data = random_bits();
    level5_ref[copy][row] = wr_l5_data;
  endfunction

  // ==========================================================================
  // Reads
  // ==========================================================================

  typedef struct {
    int               number;
    int               copy;
    int               level;
    logic [3:0][7:0]  address_l0;
    logic [1:0][7:0]  address_l1;
    logic [7:0]       address_l23;
    int               row;
    bit               suppressed;
    bit               during_write;
    logic [511:0]     word;
    longint           address_edge;
    int               wrong_entries;
  } read_t;

  // Lane b holds bits 128b and up, entry e of a lane its byte e
  function automatic logic [511:0] expected_word(input read_t read);
    logic [3:0][127:0] lanes;

    lanes = '0;
    for (int b = 0; b < 4; b++) begin
      case (read.level)
        0:       lanes[b] = base_ref[read.copy][b][read.address_l0[b]];
        1:       if (b < 2) lanes[b][63:0] = l1_ref[read.copy][b][read.address_l1[b]];
        2, 3:    if (b == 0) lanes[b][63:0] = l23_ref[read.copy][read.address_l23];
        4:       if (read.row + b < L4_ROWS) lanes[b][79:0] = level4_ref[read.copy][read.row + b];
        default: lanes[b][39:0] = level5_ref[read.copy][b];
      endcase
    end
    return lanes;
  endfunction

  logic [511:0] recent_words [$];

  // A word that one of the last few reads also returned would make the
  // latency ambiguous, so such a read is picked again.
  function automatic bit recent(input logic [511:0] word);
    foreach (recent_words[k])
      if (recent_words[k] === word)
        return 1'b1;
    return 1'b0;
  endfunction

  // A read of the copy being written is suppressed by the wrapper, so only
  // macro levels are tried there, and only for their macro pins.
  function automatic bit pick_read(input int busy_copy, output read_t read);
    for (int t = 0; t < PICK_TRIES; t++) begin
      read.level = $urandom_range(5);
      read.copy  = $urandom_range(1);
      read.row   = $urandom_range(7);
      foreach (read.address_l0[b])
        read.address_l0[b] = $urandom_range(255);
      foreach (read.address_l1[b])
        read.address_l1[b] = $urandom_range(255);
      read.address_l23   = $urandom_range(255);
      read.suppressed    = 1'b0;
      read.during_write  = busy_copy >= 0;
      read.wrong_entries = 0;
      if (read.copy == busy_copy) begin
        if (read.level <= 3 && chance(10))
          read.suppressed = 1'b1;
        else
          read.copy = 1 - busy_copy;
      end
      read.word = expected_word(read);
      if (read.suppressed || !recent(read.word))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Macro records
  // ==========================================================================

  int  macro_of_instance [int];
  int  want [MACROS];
  int  probe_next = 0;

  function automatic bit map_macros();
    string path;
    string suffix;
    int    found [MACROS];

    foreach (ccu_sram_probe_pkg::instance_path[id]) begin
      path = ccu_sram_probe_pkg::instance_path[id];
      for (int m = 0; m < MACROS; m++) begin
        suffix = {".u_sram_", MACRO_NAME[m], ".u_macro"};
        if (path.len() > suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
          macro_of_instance[id] = m;
          found[m]++;
        end
      end
    end
    foreach (found[m])
      if (found[m] != 1)
        return 1'b0;
    return ccu_sram_probe_pkg::instance_path.size() == MACROS;
  endfunction

  function automatic void expect_macros(input read_t read);
    int first;

    first = 11 * read.copy;
    case (read.level)
      0:
        for (int b = 0; b < 4; b++) begin
          want[first + 2 * b]     = read.address_l0[b];
          want[first + 2 * b + 1] = read.address_l0[b];
        end
      1:
        for (int b = 0; b < 2; b++)
          want[first + 8 + b] = read.address_l1[b];
      2, 3:
        want[first + 10] = read.address_l23;
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  read_t  issued;
  bit     has_issue  = 1'b0;
  int     reads_done = 0;

  function automatic void clear_ports();
    wr_active  = 1'b0;
    wr_base_en = 1'b0;
    wr_l1_en   = 1'b0;
    wr_l23_en  = 1'b0;
    wr_l4_en   = 1'b0;
    wr_l5_en   = 1'b0;
    rd_en      = 1'b0;
  endfunction

  function automatic void drive_writes(input int copy);
    wr_active = 1'b1;
    wr_copy   = copy;
    if (chance(50))
      write_base(copy, $urandom_range(3), $urandom_range(255));
    if (chance(30))
      write_l1(copy, $urandom_range(1), $urandom_range(255));
    if (chance(20))
      write_l23(copy, $urandom_range(255));
    if (chance(4))
      write_level4(copy, $urandom_range(L4_ROWS - 1));
    if (chance(4))
      write_level5(copy, $urandom_range(L5_ROWS - 1));
  endfunction

  function automatic void drive_read(input read_t read);
    rd_en       = 1'b1;
    rd_copy     = read.copy;
    rd_level    = read.level;
    rd_addr_l0  = read.address_l0;
    rd_addr_l1  = read.address_l1;
    rd_addr_l23 = read.address_l23;
    rd_row      = read.row;

    if (!read.suppressed) begin
      expect_macros(read);
      read.number = reads_done++;
      recent_words.push_back(read.word);
      if (recent_words.size() > LATENCY_LIMIT)
        void'(recent_words.pop_front());
    end
    issued    = read;
    has_issue = 1'b1;
  endfunction

  // ==========================================================================
  // Observation after each edge
  // ==========================================================================

  read_t in_flight [$];

  int level_reads    [6];
  int macro_latency  [LATENCY_LIMIT + 1];
  int flop_latency   [LATENCY_LIMIT + 1];
  int write_reads    = 0;
  int suppressed     = 0;
  int mismatches     = 0;
  int select_faults  = 0;
  int stray_reads    = 0;
  int off_edge       = 0;
  int details        = 0;

  function automatic void detail(input string text);
    if (details++ < DETAIL_LINES)
      $error("%s", text);
  endfunction

  function automatic string describe(input read_t read);
    if (read.suppressed)
      return $sformatf("suppressed read (copy %0d, level %0d, edge %0d)", read.copy, read.level,
                       read.address_edge);
    return $sformatf("read %0d (copy %0d, level %0d, row %0d, address edge %0d)",
                     read.number, read.copy, read.level, read.row, read.address_edge);
  endfunction

  function automatic string address_text(input int address);
    case (address)
      -1:      return "nothing";
      -2:      return "twice";
      default: return $sformatf("address %0d", address);
    endcase
  endfunction

  function automatic void observe();
    ccu_sram_probe_pkg::access_t access;
    int     got [MACROS];
    longint key;
    longint read_edge;
    string  difference;
    read_t  read;
    int     distance;

    // Macro reads recorded at this edge
    got       = '{default: -1};
    read_edge = edges;
    while (probe_next < ccu_sram_probe_pkg::accesses.size()) begin
      access = ccu_sram_probe_pkg::accesses[probe_next++];
      key    = picoseconds(access.edge_time);
      if (!edge_of_time.exists(key) || edge_of_time[key] != edges ||
          !macro_of_instance.exists(access.instance_id)) begin
        off_edge++;
        continue;
      end
      if (access.is_read) begin
        read_edge = edge_of_time[key];
        got[macro_of_instance[access.instance_id]] =
          (got[macro_of_instance[access.instance_id]] == -1) ? access.address : -2;
      end
    end

    // Flop levels and suppressed reads have no macro record, so their
    // address edge is the one at which rd_en was taken.
    if (has_issue)
      issued.address_edge = (issued.level <= 3 && !issued.suppressed) ? read_edge : edges;

    // Against the issued copy, level and addresses
    difference = "";
    for (int m = 0; m < MACROS; m++)
      if (got[m] != want[m] && difference == "")
        difference = $sformatf("%s read %s, expected %s", MACRO_NAME[m], address_text(got[m]),
                               address_text(want[m]));
    if (difference != "") begin
      if (has_issue) begin
        select_faults++;
        detail($sformatf("%s: %s", describe(issued), difference));
      end else begin
        stray_reads++;
        detail($sformatf("edge %0d with no read: %s", edges, difference));
      end
    end

    // Reads in flight
    if (has_issue) begin
      if (issued.suppressed) begin
        suppressed++;
      end else begin
        level_reads[issued.level]++;
        write_reads += issued.during_write;
        in_flight.push_back(issued);
      end
    end

    // Words held by the data flop
    for (int k = 0; k < in_flight.size(); k++) begin
      read     = in_flight[k];
      distance = edges - read.address_edge;
      if (distance == 0)
        continue;
      if (distance == 1)
        for (int e = 0; e < 64; e++)
          in_flight[k].wrong_entries += (rd_data[8 * e +: 8] !== read.word[8 * e +: 8]);
      if (rd_data === read.word) begin
        if (read.level <= 3)
          macro_latency[distance]++;
        else
          flop_latency[distance]++;
        if (distance != 1)
          detail($sformatf("%s: word held after %0d edges", describe(read), distance));
      end else if (distance == LATENCY_LIMIT) begin
        mismatches++;
        detail($sformatf("%s: word not held within %0d edges, %0d of 64 entries wrong after one",
                         describe(read), LATENCY_LIMIT, in_flight[k].wrong_entries));
      end else begin
        continue;
      end
      in_flight.delete(k);
      k--;
    end

    want      = '{default: -1};
    has_issue = 1'b0;
  endfunction

  task automatic next_edge();
    @(posedge clk);
    #(SAMPLE_DELAY);
    observe();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every address of both copies is written first, so that no read meets an
  // unwritten word.
  task automatic fill(input int copy);
    for (int i = 0; i < 1024; i++) begin
      clear_ports();
      wr_active = 1'b1;
      wr_copy   = copy;
      write_base(copy, i % 4, i / 4);
      if (i < 512)
        write_l1(copy, i % 2, i / 2);
      if (i < 256)
        write_l23(copy, i);
      if (i < L4_ROWS)
        write_level4(copy, i);
      if (i < L5_ROWS)
        write_level5(copy, i);
      next_edge();
    end
  endtask

  // Phases with no writes alternate with phases in which the builder writes
  // one copy, and reads come back to back or after a gap of up to six edges.
  task automatic workload(input int reads_wanted);
    read_t read;
    int    busy_copy  = -1;
    int    phase_left = 0;
    int    gap        = 0;

    while (reads_done < reads_wanted) begin
      if (phase_left == 0) begin
        busy_copy  = chance(50) ? -1 : int'($urandom_range(1));
        phase_left = $urandom_range(20, 200);
      end
      phase_left--;

      clear_ports();
      if (busy_copy >= 0)
        drive_writes(busy_copy);
      if (gap > 0) begin
        gap--;
      end else if (pick_read(busy_copy, read)) begin
        drive_read(read);
        gap = chance(60) ? 0 : $urandom_range(1, 6);
      end
      next_edge();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int reads_wanted;

    if (!$value$plusargs("reads=%d", reads_wanted))
      reads_wanted = 4000;
    want = '{default: -1};

    #(SAMPLE_DELAY);
    if (!map_macros()) begin
      $error("the probe lists %0d macros, not the wrapper's %0d", ccu_sram_probe_pkg::instance_path.size(), MACROS);
      $display("SRAM LATENCY FAIL: macro instances not found");
      $finish;
    end
    ccu_sram_probe_pkg::start_recording();

    repeat (4)
      next_edge();
    rst_n = 1'b1;
    next_edge();

    fill(0);
    fill(1);
    workload(reads_wanted);

    clear_ports();
    repeat (LATENCY_LIMIT + 1)
      next_edge();
    report(reads_wanted, "");
    $finish;
  end

  initial begin
    wait (edges >= EDGE_LIMIT);
    report(0, $sformatf("time-out after %0d edges", edges));
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string histogram(input int counts [LATENCY_LIMIT + 1]);
    string line;

    line = "";
    for (int j = 1; j <= LATENCY_LIMIT; j++)
      line = {line, $sformatf("%s%0d cycle%s %0d", (j == 1) ? "" : ", ", j, (j == 1) ? "" : "s", counts[j])};
    return line;
  endfunction

  function automatic void report(input int reads_wanted, input string stopped);
    string faults [$];
    string line;

    $display("reads %0d: level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d, level 4 %0d, level 5 %0d, %0d while the other copy was written, %0d suppressed",
             reads_done, level_reads[0], level_reads[1], level_reads[2], level_reads[3],
             level_reads[4], level_reads[5], write_reads, suppressed);
    $display("latency of macro reads: %s", histogram(macro_latency));
    $display("latency of flop reads: %s", histogram(flop_latency));
    $display("checks %0d data mismatches, %0d macro select faults, %0d stray macro reads, %0d records off the clk edges",
             mismatches, select_faults, stray_reads, off_edge);

    for (int j = 2; j <= LATENCY_LIMIT; j++)
      if (macro_latency[j] != 0)
        faults.push_back($sformatf("%0d macro reads in %0d cycles", macro_latency[j], j));
    for (int j = 2; j <= LATENCY_LIMIT; j++)
      if (flop_latency[j] != 0)
        faults.push_back($sformatf("%0d flop reads in %0d cycles", flop_latency[j], j));
    if (mismatches != 0)
      faults.push_back($sformatf("%0d words not held within %0d cycles", mismatches, LATENCY_LIMIT));
    if (select_faults != 0)
      faults.push_back($sformatf("%0d reads with the wrong macros or addresses", select_faults));
    if (stray_reads != 0)
      faults.push_back($sformatf("%0d edges with a macro read and no read issued", stray_reads));
    if (off_edge != 0)
      faults.push_back($sformatf("%0d macro records off the clk edges", off_edge));

    if (stopped != "")
      faults.push_back(stopped);
    if (reads_done < reads_wanted)
      faults.push_back($sformatf("only %0d of %0d reads issued", reads_done, reads_wanted));
    foreach (level_reads[l])
      if (level_reads[l] == 0)
        faults.push_back($sformatf("no read of level %0d", l));
    if (write_reads == 0 || suppressed == 0)
      faults.push_back("no read while the other copy was written, or none suppressed");
    if (in_flight.size() != 0)
      faults.push_back($sformatf("%0d reads left unmeasured", in_flight.size()));

    if (faults.size() == 0) begin
      $display("SRAM LATENCY PASS");
    end else begin
      line = "";
      foreach (faults[k])
        line = {line, (k == 0) ? "" : "; ", faults[k]};
      if (details == 0)
        $error("%s", line);
      $display("SRAM LATENCY FAIL: %s", line);
    end
  endfunction

endmodule
