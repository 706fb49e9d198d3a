module pacer_merge_stall_tb;
  import pacer_pkg::*;

  localparam int WINDOW = 150;
  localparam int STALL_CYCLES = 80;
  localparam int STALL_POPS = 5;

  logic clk = 0;
  logic rst = 1;
  logic [LANES-1:0]    lane_rel_valid;
  logic [DESC_W-1:0]   lane_rel_desc [LANES];
  logic [TIME_W-1:0]   lane_rel_time [LANES];
  logic [LANES-1:0]    lane_rel_ready;
  logic [1:0]          rel_valid;
  logic [2*DESC_W-1:0] rel_data;
  logic                rel_ready = 0;

  pacer_merge dut (.*);

  always #1 clk = ~clk;

  int errors = 0;

  // order of T and the count that it must give
  longint order [LANES][$];
  int expected = -1;
  int first_issue = -1;

  initial begin
    string path;
    string line;
    string word;
    int file;
    int lane;
    longint value;

    if (!$value$plusargs("order=%s", path)) $fatal(1, "no +order=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(line, file));
    lane = -1;
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "descriptors") void'($fscanf(file, "%d", expected));
      else if (word == "first_issue") void'($fscanf(file, "%d", first_issue));
      else if (word == "lane") void'($fscanf(file, "%d", lane));
      else if (lane >= 0 && lane < LANES && $sscanf(word, "%d", value) == 1) order[lane].push_back(value);
      else $fatal(1, "%s: unexpected %s", path, word);
    end
    $fclose(file);
    if (expected < 0 || first_issue < 0) $fatal(1, "%s: no descriptor count or first issue cycle", path);
  end

  // lanes pop in even cycles, and a pop reaches the merge three cycles later
  int cycle = 0;
  int rise = -1;
  logic stalled = 1;
  int popped [LANES] = '{default: 0};
  logic [2:0] arriving [LANES] = '{default: '0};
  longint arriving_time [LANES][3];
  int delivered = 0;
  int refused = 0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rel_valid[i] = arriving[i][2];
      lane_rel_time[i] = TIME_W'(arriving_time[i][2]);
      lane_rel_desc[i] = DESC_W'(arriving_time[i][2]);
    end
  end

  always @(posedge clk) begin
    logic in_window;
    in_window = rise >= 0 && cycle >= rise && cycle - rise < WINDOW;
    if (in_window) delivered += int'(rel_valid[0]) + int'(rel_valid[1]);

    for (int i = 0; i < LANES; i++) begin
      logic pop;
      // during the stall every lane pops in every fourth cycle, until its
      // queue and its share of the pair buffer are full
      pop = !rst && cycle % 2 == 0 && lane_rel_ready[i]
            && (!stalled || (cycle % 4 == 0 && popped[i] < STALL_POPS));
      if (pop && popped[i] >= order[i].size()) begin
        if (in_window) begin
          $display("cycle %0d: lane %0d has no entry of T left", cycle - rise, i);
          errors++;
        end
        pop = 0;
      end
      if (in_window && !rst && !stalled && cycle % 2 == 0 && !lane_rel_ready[i]) refused++;

      arriving[i] <= {arriving[i][1:0], pop};
      arriving_time[i][2] <= arriving_time[i][1];
      arriving_time[i][1] <= arriving_time[i][0];
      arriving_time[i][0] <= pop ? order[i][popped[i]] : 0;
      if (pop) popped[i]++;
    end
    cycle <= cycle + 1;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 0;
    repeat (STALL_CYCLES) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      if (dut.used[i] != 3) begin
        $display("stall: lane %0d has %0d entries, expected 3", i, dut.used[i]);
        errors++;
      end
    end
    if (dut.pair_count != 3 || rel_valid != 2'b11) begin
      $display("stall: %0d pairs buffered and output %b, expected 3 and 11", dut.pair_count, rel_valid);
      errors++;
    end

    // rel_ready rises so that lanes issue in cycle first_issue after it
    while ((cycle + 1 - first_issue) % 2 != 0) @(posedge clk);
    rise = cycle + 1;
    stalled <= 0;
    rel_ready <= 1;
    repeat (WINDOW + 2) @(posedge clk);

    $display("merge after a stall: %0d descriptors in cycles 0 to %0d, %0d lane slots refused, order gives %0d",
             delivered, WINDOW - 1, refused, expected);
    if (errors == 0 && delivered == expected) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, %0d descriptors against %0d", errors, delivered, expected);
    $finish;
  end
endmodule
