// ===========================================================================
// vxu_tb_stream.sv  Program driver and result checker of the testbench
// ===========================================================================

module vxu_tb_stream
  import vxu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Dispatch
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [1:0]   disp_class,
  output logic [3:0]   disp_op,
  output logic [1:0]   disp_esize,
  output logic         disp_signed,
  output logic [6:0]   disp_dst,
  output logic [6:0]   disp_src0,
  output logic [6:0]   disp_src1,
  output logic [6:0]   disp_src2,
  output logic [2:0]   disp_srcv,
  output logic [7:0]   disp_emask,
  output logic [7:0]   disp_rob,
  output logic [5:0]   disp_stid,
  output logic         disp_ld_valid,
  input  logic         disp_ld_ready,
  output logic [6:0]   disp_ld_dst,

  // Load data
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [6:0]   ld_dst,
  output logic [7:0]   ld_emask,
  output logic [255:0] ld_data,

  // Store data and completion
  input  logic         st_valid,
  input  logic [5:0]   st_stid,
  input  logic [7:0]   st_rob,
  input  logic [255:0] st_data,
  input  logic         cmpl_even_valid,
  input  logic [7:0]   cmpl_even_rob,
  input  logic         cmpl_odd_valid,
  input  logic [7:0]   cmpl_odd_rob,
  input  logic         cmpl_ld_valid,
  input  logic [6:0]   cmpl_ld_dst
);

  // =========================================================================
  // Program
  // =========================================================================

  logic [127:0] op_mem      [MAX_OPS];
  logic [303:0] load_mem    [MAX_LOADS];
  logic [263:0] expect_mem  [MAX_EXPECT];
  logic [79:0]  segment_mem [MAX_SEGMENTS];
  logic [31:0]  info_mem    [INFO_WORDS];

  function automatic int op_class(int k);     return int'(op_mem[k][7:0]);      endfunction
  function automatic int op_code(int k);      return int'(op_mem[k][15:8]);     endfunction
  function automatic int op_esize(int k);     return int'(op_mem[k][23:16]);    endfunction
  function automatic int op_signed(int k);    return int'(op_mem[k][31:24]);    endfunction
  function automatic int op_dst(int k);       return int'(op_mem[k][39:32]);    endfunction
  function automatic int op_src(int k, int i); return int'(op_mem[k][40 + 8 * i +: 8]); endfunction
  function automatic int op_srcv(int k);      return int'(op_mem[k][71:64]);    endfunction
  function automatic int op_stid(int k);      return int'(op_mem[k][79:72]);    endfunction
  function automatic int op_emask(int k);     return int'(op_mem[k][87:80]);    endfunction
  function automatic int op_gap(int k);       return int'(op_mem[k][95:88]);    endfunction
  function automatic int op_expect(int k);    return int'(op_mem[k][111:96]);   endfunction
  function automatic int op_need(int k);      return int'(op_mem[k][127:112]);  endfunction

  function automatic int load_dst(int j);     return int'(load_mem[j][263:256]); endfunction
  function automatic int load_emask(int j);   return int'(load_mem[j][271:264]); endfunction
  function automatic int load_delay(int j);   return int'(load_mem[j][279:272]); endfunction
  function automatic int load_gap(int j);     return int'(load_mem[j][287:280]); endfunction
  function automatic int load_need(int j);    return int'(load_mem[j][303:288]); endfunction

  function automatic int segment_field(int s, int f);
    return int'(segment_mem[s][16 * f +: 16]);
  endfunction

  // Sources that the operation's class and opcode read (interface section 3)
  function automatic int sources_used(int k);
    if (op_class(k) == CLASS_STD)
      return 1;
    if (op_class(k) == CLASS_DOT)
      return 7;
    if (op_class(k) == CLASS_MUL)
      return 3;
    if (op_code(k) == OP_SEL)
      return 7;
    if (op_code(k) == OP_ABS || op_code(k) == OP_MOV)
      return 1;
    return 3;
  endfunction

  function automatic bit reads_source(int k, int i);
    if (op_class(k) == CLASS_STD)
      return i == 0;
    return op_srcv(k)[i];
  endfunction

  int op_count;
  int load_count;
  int expect_count;
  int segment_count;

  task automatic read_cases(input string name);
    string stem;
    stem = {"tests/cases/", name};
    for (int i = 0; i < INFO_WORDS; i++)
      info_mem[i] = '0;
    $readmemh({stem, ".info.hex"}, info_mem);
    segment_count = int'(info_mem[0]);
    op_count      = int'(info_mem[1]);
    load_count    = int'(info_mem[2]);
    expect_count  = int'(info_mem[3]);
    if (segment_count == 0 || op_count > MAX_OPS || load_count > MAX_LOADS || expect_count > MAX_EXPECT)
      fail($sformatf("test cases %s are missing or too large (%0d segments, %0d ops)", name, segment_count, op_count));
    if (op_count > 0)
      $readmemh({stem, ".ops.hex"}, op_mem, 0, op_count - 1);
    if (load_count > 0)
      $readmemh({stem, ".loads.hex"}, load_mem, 0, load_count - 1);
    if (expect_count > 0)
      $readmemh({stem, ".expect.hex"}, expect_mem, 0, expect_count - 1);
    $readmemh({stem, ".segments.hex"}, segment_mem, 0, segment_count - 1);
  endtask

  // =========================================================================
  // State
  // =========================================================================

  int errors;
  int cycle;
  logic [31:0] seed_state;

  // Segment in progress
  bit running;
  int segment;
  int op_first;
  int op_end;
  int load_first;
  int load_end;
  int op_next;
  int load_next;
  int start_cycle;
  int last_progress;

  // Offers held on the ports (-1 when idle)
  int offer_op;
  int offer_load;
  int offer_data;
  int offer_rob;
  int next_rob;

  // Per register: dispatched readers and writers not yet reported
  int readers [128];
  int writers [128];
  int loads_unsent [128];
  int loads_sent [128];

  // Per ROB id
  bit rob_live [256];
  bit rob_dead [256];
  int rob_op [256];
  int live_ops;
  int live_loads;

  // Accepted loads whose data is still to be sent
  int op_accept [MAX_OPS];
  int load_accept [MAX_LOADS];
  int load_due [MAX_LOADS];
  int pending [$];
  int sent_order [$];

  // Pick cycles, from the report cycles that the pipeline fixes (write-back
  // 8, 9 and 10 cycles after the select, st_ 6 after it, a load write 8
  // after its claim), and the producer of each source: an operation index,
  // or -2 - j for load j, or -1
  int op_pick [MAX_OPS];
  int op_producer [MAX_OPS][3];
  int load_claim [MAX_LOADS];
  int last_writer [128];
  int bypass_cover [4][3][2];

  // Queue entries held, from the cycle after acceptance until the entry is
  // free again in the second cycle after the pick. A pick is known only from
  // its report, up to 8 cycles after that, so disp_ready is judged 9 cycles
  // late.
  localparam int HISTORY = 64;
  localparam int OCCUPANCY_LAG = 9;
  int entries_held;
  int entry_enter [HISTORY];
  int entry_leave [HISTORY];
  bit ready_judged [HISTORY];
  bit ready_seen [HISTORY];

  // Reset tracking
  bit armed;
  int busy_now;
  int reset_edges;
  int release_edges;
  bit in_reset;
  bit first_cycle;
  int flushes;

  // Figures and coverage counts
  longint ops_completed;
  longint loads_written;
  longint stores_checked;
  longint bus_busy;
  longint same_cycle_pairs;
  longint loads_while_queue_full;
  longint ld_backpressure;
  longint full_queue_cycles;
  int window_left;
  longint window_ops;
  longint window_busy;
  longint window_loads;
  int mbist_runs;
  int ready_low_run;
  int ready_low_start;
  int mbist_length;
  int first_cycle_offers;
  bit mbist_allowed;
  int random_delay_max;
  bit trace;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic int random_below(int limit);
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return limit <= 1 ? 0 : int'(seed_state % 32'(limit));
  endfunction

  // =========================================================================
  // Control from the test sequence
  // =========================================================================

  task automatic clear_occupancy();
    entries_held = 0;
    for (int i = 0; i < HISTORY; i++) begin
      entry_enter[i] = 0;
      entry_leave[i] = 0;
      ready_judged[i] = 1'b0;
    end
  endtask

  task automatic clear_tracking();
    for (int r = 0; r < 128; r++) begin
      readers[r] = 0;
      writers[r] = 0;
      loads_unsent[r] = 0;
      loads_sent[r] = 0;
    end
    for (int r = 0; r < 256; r++) begin
      if (rob_live[r])
        rob_dead[r] = 1'b1;
      rob_live[r] = 1'b0;
    end
    pending.delete();
    sent_order.delete();
    for (int r = 0; r < 128; r++)
      last_writer[r] = -1;
    live_ops = 0;
    live_loads = 0;
    offer_op = -1;
    offer_load = -1;
    offer_data = -1;
    clear_occupancy();
  endtask

  task automatic init(input int seed);
    errors = 0;
    cycle = 0;
    seed_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    running = 1'b0;
    next_rob = 0;
    for (int r = 0; r < 256; r++) begin
      rob_live[r] = 1'b0;
      rob_dead[r] = 1'b0;
      rob_op[r] = 0;
    end
    clear_tracking();
    armed = 1'b0;
    busy_now = 0;
    reset_edges = 0;
    release_edges = 0;
    in_reset = 1'b0;
    first_cycle = 1'b0;
    flushes = 0;
    offer_rob = 0;
    ops_completed = 0;
    loads_written = 0;
    stores_checked = 0;
    bus_busy = 0;
    same_cycle_pairs = 0;
    loads_while_queue_full = 0;
    ld_backpressure = 0;
    full_queue_cycles = 0;
    window_left = 0;
    window_ops = 0;
    window_busy = 0;
    window_loads = 0;
    mbist_runs = 0;
    ready_low_run = 0;
    ready_low_start = 0;
    mbist_length = 0;
    first_cycle_offers = 0;
    foreach (bypass_cover[i, j, c])
      bypass_cover[i][j][c] = 0;
    mbist_allowed = 1'b0;
    random_delay_max = 12;
    trace = $test$plusargs("trace");
    op_count = 0;
    load_count = 0;
    expect_count = 0;
    segment_count = 0;
  endtask

  task automatic start_segment(input int s);
    if (s >= segment_count) begin
      fail($sformatf("segment %0d does not exist", s));
      return;
    end
    segment    = s;
    op_first   = segment_field(s, 0);
    op_end     = segment_field(s, 1);
    load_first = segment_field(s, 2);
    load_end   = segment_field(s, 3);
    op_next    = op_first;
    load_next  = load_first;
    start_cycle = cycle;
    last_progress = cycle;
    running = 1'b1;
  endtask

  function automatic int segment_mode(int s);
    return segment_field(s, 4);
  endfunction

  function automatic bit segment_done();
    return running && op_next == op_end && load_next == load_end && live_ops == 0 && live_loads == 0;
  endfunction

  function automatic bit quiet();
    return live_ops == 0 && live_loads == 0 && offer_op < 0 && offer_load < 0 && offer_data < 0;
  endfunction

  task automatic wait_segment();
    while (running && !segment_done()) begin
      @(posedge clk);
      if (running && cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("segment %0d made no progress for %0d cycles: op %0d of %0d..%0d (offered %0d), load %0d of %0d..%0d (offered %0d, data %0d), %0d operations and %0d loads outstanding",
                       segment, STALL_CYCLES, op_next, op_first, op_end, offer_op, load_next, load_first, load_end,
                       offer_load, offer_data, live_ops, live_loads));
        dump_outstanding();
        running = 1'b0;
        return;
      end
    end
    running = 1'b0;
  endtask

  task automatic run_segment(input int s);
    start_segment(s);
    wait_segment();
  endtask

  task automatic dump_outstanding();
    int shown;
    shown = 0;
    for (int r = 0; r < 256 && shown < 8; r++) begin
      if (rob_live[r]) begin
        $display("  outstanding rob %0d: op %0d class %0d dst p%0d srcs p%0d p%0d p%0d srcv %0b",
                 r, rob_op[r], op_class(rob_op[r]), op_dst(rob_op[r]), op_src(rob_op[r], 0),
                 op_src(rob_op[r], 1), op_src(rob_op[r], 2), op_srcv(rob_op[r]));
        shown++;
      end
    end
    for (int r = 0; r < 128; r++)
      if (loads_unsent[r] + loads_sent[r] > 0)
        $display("  outstanding load p%0d (%0d unsent, %0d sent)", r, loads_unsent[r], loads_sent[r]);
  endtask

  // =========================================================================
  // Port activity at each rising edge of clk
  // =========================================================================

  task automatic accept_load();
    int j;
    int dst;
    j = offer_load;
    dst = load_dst(j);
    if (readers[dst] != 0 || writers[dst] != 0)
      fail($sformatf("stimulus: load %0d to p%0d accepted with earlier readers or writers outstanding", j, dst));
    writers[dst]++;
    loads_unsent[dst]++;
    live_loads++;
    load_accept[j] = cycle;
    load_claim[j] = -1;
    last_writer[dst] = -2 - j;
    load_due[j] = cycle + (load_delay(j) == 255 ? random_delay() : load_delay(j));
    pending.push_back(j);
    load_next++;
    offer_load = -1;
    if (offer_op >= 0 && !disp_ready)
      loads_while_queue_full++;
  endtask

  function automatic int random_delay();
    int roll;
    roll = random_below(8);
    if (roll < 4)
      return 0;
    if (roll < 7)
      return random_below(4);
    return random_below(random_delay_max + 1);
  endfunction

  task automatic accept_op();
    int k;
    int dst;
    int rob;
    k = offer_op;
    dst = op_dst(k);
    rob = offer_rob;
    if (op_class(k) != CLASS_STD && (readers[dst] != 0 || writers[dst] != 0))
      fail($sformatf("stimulus: operation %0d writes p%0d with earlier readers or writers outstanding", k, dst));
    if (load_next < op_need(k))
      fail($sformatf("stimulus: operation %0d accepted ahead of load %0d", k, op_need(k) - 1));
    if ((op_srcv(k) & sources_used(k)) != sources_used(k))
      fail($sformatf("stimulus: operation %0d reads sources %03b with disp_srcv %03b", k, sources_used(k), op_srcv(k)));
    if (op_need(k) > load_first && load_accept[op_need(k) - 1] == cycle)
      same_cycle_pairs++;
    if (rob_live[rob])
      fail($sformatf("stimulus: rob %0d reused while outstanding", rob));
    rob_live[rob] = 1'b1;
    rob_dead[rob] = 1'b0;
    rob_op[rob] = k;
    live_ops++;
    for (int i = 0; i < 3; i++) begin
      op_producer[k][i] = -1;
      if (reads_source(k, i)) begin
        readers[op_src(k, i)]++;
        op_producer[k][i] = last_writer[op_src(k, i)];
      end
    end
    if (op_class(k) != CLASS_STD) begin
      writers[dst]++;
      last_writer[dst] = k;
    end
    op_pick[k] = -1;
    op_accept[k] = cycle;
    entry_enter[cycle % HISTORY]++;
    op_next++;
    offer_op = -1;
  endtask

  task automatic send_data();
    int j;
    int dst;
    j = offer_data;
    dst = load_dst(j);
    if (load_accept[j] >= cycle)
      fail($sformatf("stimulus: load data for p%0d sent before its destination was accepted", dst));
    loads_unsent[dst]--;
    loads_sent[dst]++;
    sent_order.push_back(j);
    offer_data = -1;
  endtask

  task automatic release_sources(int k);
    for (int i = 0; i < 3; i++)
      if (reads_source(k, i))
        readers[op_src(k, i)]--;
    if (op_class(k) != CLASS_STD)
      writers[op_dst(k)]--;
  endtask

  task automatic report_op(input logic [7:0] rob, input bit odd);
    int k;
    if (rob_dead[rob]) begin
      fail($sformatf("cmpl_%s reports rob %0d, an operation that a reset removed", odd ? "odd" : "even", rob));
      return;
    end
    if (!rob_live[rob]) begin
      fail($sformatf("cmpl_%s reports rob %0d, which is not outstanding", odd ? "odd" : "even", rob));
      return;
    end
    k = rob_op[rob];
    if (op_class(k) == CLASS_STD) begin
      fail($sformatf("cmpl_%s reports rob %0d, a store-data operation", odd ? "odd" : "even", rob));
      return;
    end
    if ((op_dst(k) & 1) != int'(odd))
      fail($sformatf("rob %0d (destination p%0d) reported on cmpl_%s", rob, op_dst(k), odd ? "odd" : "even"));
    rob_live[rob] = 1'b0;
    live_ops--;
    release_sources(k);
    check_pick(k, cycle - (op_class(k) == CLASS_DOT ? 10 : op_class(k) == CLASS_MUL ? 9 : 8));
    ops_completed++;
    last_progress = cycle;
  endtask

  task automatic report_store();
    int k;
    int e;
    logic [255:0] want;
    logic [7:0] check;
    if (rob_dead[st_rob] || !rob_live[st_rob]) begin
      fail($sformatf("st_ reports rob %0d, which is not outstanding", st_rob));
      return;
    end
    k = rob_op[st_rob];
    if (op_class(k) != CLASS_STD) begin
      fail($sformatf("st_ reports rob %0d, which is not a store-data operation", st_rob));
      return;
    end
    if (int'(st_stid) != op_stid(k))
      fail($sformatf("st_stid %0d for rob %0d, expected %0d", st_stid, st_rob, op_stid(k)));
    e = op_expect(k);
    want = expect_mem[e][255:0];
    check = expect_mem[e][263:256];
    for (int i = 0; i < 8; i++) begin
      if (check[i] && st_data[32 * i +: 32] !== want[32 * i +: 32]) begin
        fail($sformatf("st_data mismatch for store %0d (operation %0d, source p%0d) element %0d: got %08h, expected %08h",
                       e, k, op_src(k, 0), i, st_data[32 * i +: 32], want[32 * i +: 32]));
        break;
      end
    end
    rob_live[st_rob] = 1'b0;
    live_ops--;
    release_sources(k);
    check_pick(k, cycle - 6);
    ops_completed++;
    stores_checked++;
    last_progress = cycle;
  endtask

  // A dependent is picked no earlier than its producer's slot minus 4. Its
  // distance from there names the bypass window of the source: the bus in
  // write-back, the bus a cycle later, or the register file.
  task automatic check_pick(int k, int pick);
    int producer;
    int producer_pick;
    int slot;
    int kind;
    bit partial;
    int window;
    op_pick[k] = pick;
    entry_leave[(pick + 2) % HISTORY]++;
    for (int i = 0; i < 3; i++) begin
      producer = op_producer[k][i];
      if (producer == -1)
        continue;
      if (producer >= 0) begin
        producer_pick = op_pick[producer];
        kind = op_class(producer);
        slot = kind == CLASS_DOT ? 10 : kind == CLASS_MUL ? 9 : 8;
        partial = op_emask(producer) != 255;
      end else begin
        producer_pick = load_claim[-2 - producer];
        kind = 3;
        slot = 8;
        partial = load_emask(-2 - producer) != 255;
      end
      if (producer_pick < 0)
        continue;
      if (pick - producer_pick < slot - 4)
        fail($sformatf("operation %0d picked %0d cycles after the producer of its source %0d, whose slot is %0d",
                       k, pick - producer_pick, i, slot));
      window = pick - producer_pick - (slot - 4);
      if (partial)
        bypass_cover[kind][window > 2 ? 2 : window][op_class(k) == CLASS_STD]++;
    end
  endtask

  task automatic report_load();
    int dst;
    dst = int'(cmpl_ld_dst);
    if (loads_sent[dst] == 0) begin
      fail($sformatf("cmpl_ld reports p%0d, which has no load data outstanding", dst));
      return;
    end
    if (sent_order.size() > 0 && load_dst(sent_order[0]) != dst)
      fail($sformatf("cmpl_ld reports p%0d, but the oldest load data sent is for p%0d", dst, load_dst(sent_order[0])));
    if (sent_order.size() > 0)
      load_claim[sent_order.pop_front()] = cycle - 8;
    loads_sent[dst]--;
    writers[dst]--;
    live_loads--;
    loads_written++;
    last_progress = cycle;
  endtask

  // Out of reset and MBIST, disp_ready is high when an entry is free and low
  // when all are held
  task automatic check_occupancy(input int t);
    int slot;
    if (t < 1)
      return;
    slot = t % HISTORY;
    entries_held += entry_enter[(t - 1) % HISTORY] - entry_leave[slot];
    entry_enter[(t - 1) % HISTORY] = 0;
    entry_leave[slot] = 0;
    if (ready_judged[slot] && ready_seen[slot] != (entries_held < QUEUE_DEPTH))
      fail($sformatf("disp_ready %0b in cycle %0d with %0d of %0d queue entries held", ready_seen[slot], t,
                     entries_held, QUEUE_DEPTH));
    ready_judged[slot] = 1'b0;
  endtask

  // =========================================================================
  // Offers for the next cycle
  // =========================================================================

  function automatic bit register_free(int r);
    return readers[r] == 0 && writers[r] == 0;
  endfunction

  function automatic bit load_eligible(int j);
    int base;
    int need;
    need = load_need(j);
    if (op_next < need)
      return 1'b0;
    base = start_cycle;
    if (j > load_first)
      base = load_accept[j - 1];
    if (need > op_first && op_accept[need - 1] > base)
      base = op_accept[need - 1];
    if (cycle <= base + load_gap(j))
      return 1'b0;
    return register_free(load_dst(j));
  endfunction

  function automatic bit op_eligible(int k);
    int base;
    int need;
    need = op_need(k);
    base = start_cycle;
    if (k > op_first)
      base = op_accept[k - 1];
    if (load_next < need) begin
      // Same-cycle pair: the load that this operation reads is offered now.
      // An operation that writes the load's register must wait for cmpl_ld_.
      if (!(load_next == need - 1 && offer_load == need - 1 && op_gap(k) == 0))
        return 1'b0;
      if (op_class(k) != CLASS_STD && op_dst(k) == load_dst(need - 1))
        return 1'b0;
    end else if (need > load_first && load_accept[need - 1] > base) begin
      base = load_accept[need - 1];
    end
    if (cycle <= base + op_gap(k))
      return 1'b0;
    if (rob_live[next_rob])
      return 1'b0;
    return op_class(k) == CLASS_STD || register_free(op_dst(k));
  endfunction

  task automatic choose_offers();
    int best;
    if (offer_load < 0 && load_next < load_end && load_eligible(load_next))
      offer_load = load_next;
    if (offer_op < 0 && op_next < op_end && op_eligible(op_next)) begin
      offer_op = op_next;
      offer_rob = next_rob;
      next_rob = (next_rob + 1) % 256;
    end
    if (offer_data < 0) begin
      best = -1;
      foreach (pending[i]) begin
        if (load_due[pending[i]] <= cycle) begin
          best = i;
          break;
        end
      end
      if (best >= 0) begin
        offer_data = pending[best];
        pending.delete(best);
      end
    end
  endtask

  task automatic drive_ports();
    disp_valid = offer_op >= 0;
    if (offer_op >= 0) begin
      disp_class  = 2'(op_class(offer_op));
      disp_op     = 4'(op_code(offer_op));
      disp_esize  = 2'(op_esize(offer_op));
      disp_signed = op_signed(offer_op) != 0;
      disp_dst    = 7'(op_dst(offer_op));
      disp_src0   = 7'(op_src(offer_op, 0));
      disp_src1   = 7'(op_src(offer_op, 1));
      disp_src2   = 7'(op_src(offer_op, 2));
      disp_srcv   = 3'(op_srcv(offer_op));
      disp_emask  = 8'(op_emask(offer_op));
      disp_rob    = 8'(offer_rob);
      disp_stid   = 6'(op_stid(offer_op));
    end
    disp_ld_valid = offer_load >= 0;
    if (offer_load >= 0)
      disp_ld_dst = 7'(load_dst(offer_load));
    ld_valid = offer_data >= 0;
    if (offer_data >= 0) begin
      ld_dst   = 7'(load_dst(offer_data));
      ld_emask = 8'(load_emask(offer_data));
      ld_data  = load_mem[offer_data][255:0];
    end
  endtask

  // =========================================================================
  // Reset
  // =========================================================================

  // Everything accepted before the logic entered reset is gone: its ROB ids
  // must never be reported, and the next segment starts from clean tracking.
  task automatic flush();
    clear_tracking();
    running = 1'b0;
    next_rob = (next_rob + 64) % 256;
    ready_low_run = 0;
    flushes++;
  endtask

  task automatic check_reset_outputs();
    if (disp_ready)
      fail("disp_ready high while the core is in reset");
    if (disp_ld_ready)
      fail("disp_ld_ready high while the core is in reset");
    if (ld_ready)
      fail("ld_ready high while the core is in reset");
    if (st_valid)
      fail("st_valid high while the core is in reset");
    if (cmpl_even_valid || cmpl_odd_valid || cmpl_ld_valid)
      fail("a cmpl_ valid is high while the core is in reset");
  endtask

  // =========================================================================
  // Main loop
  // =========================================================================

  // Ports are driven and sampled on the falling edge of clk, half a cycle
  // away from the rising edge at which the cluster samples them. A transfer
  // or report seen at the falling edge of a cycle belongs to the rising edge
  // that ends it.

  initial begin
    disp_valid    = 1'b0;
    disp_class    = '0;
    disp_op       = '0;
    disp_esize    = '0;
    disp_signed   = 1'b0;
    disp_dst      = '0;
    disp_src0     = '0;
    disp_src1     = '0;
    disp_src2     = '0;
    disp_srcv     = '0;
    disp_emask    = '0;
    disp_rob      = '0;
    disp_stid     = '0;
    disp_ld_valid = 1'b0;
    disp_ld_dst   = '0;
    ld_valid      = 1'b0;
    ld_dst        = '0;
    ld_emask      = '0;
    ld_data       = '0;
  end

  // Reset sequence: the logic is in reset from the cycle after the second
  // rising edge that samples rst_n low, to the second that samples it high.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == RESET_ASSERT_EDGES && !in_reset) begin
        in_reset = 1'b1;
        flush();
      end
    end else begin
      reset_edges = 0;
      if (in_reset) begin
        release_edges++;
        if (release_edges == RESET_ASSERT_EDGES) begin
          in_reset = 1'b0;
          first_cycle = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (armed) begin
      if (in_reset)
        check_reset_outputs();
      if (first_cycle && !(disp_ready && disp_ld_ready && ld_ready))
        fail("disp_ready, disp_ld_ready and ld_ready not all high in the first cycle out of reset");
      if (first_cycle && (offer_op >= 0 || offer_load >= 0))
        first_cycle_offers++;

      // Offers for this cycle, from the reports of the cycles before
      if (running)
        choose_offers();
      drive_ports();

      if (trace)
        $display("cycle %0d: disp %0d/%0b ld_dst %0d/%0b ld %0d/%0b | even %0b:%0d odd %0b:%0d ld %0b:p%0d st %0b:%0d",
                 cycle, offer_op, disp_ready, offer_load, disp_ld_ready, offer_data, ld_ready,
                 cmpl_even_valid, cmpl_even_rob, cmpl_odd_valid, cmpl_odd_rob, cmpl_ld_valid, cmpl_ld_dst,
                 st_valid, st_rob);

      if (!in_reset) begin
        // Transfers at the rising edge that ends this cycle
        if (offer_load >= 0 && disp_ld_ready) begin
          accept_load();
          last_progress = cycle;
        end
        if (offer_op >= 0 && disp_ready) begin
          accept_op();
          last_progress = cycle;
        end
        if (offer_data >= 0 && ld_ready) begin
          send_data();
          last_progress = cycle;
        end

        // Reports
        if (cmpl_even_valid)
          report_op(cmpl_even_rob, 1'b0);
        if (cmpl_odd_valid)
          report_op(cmpl_odd_rob, 1'b1);
        if (st_valid)
          report_store();
        if (cmpl_ld_valid)
          report_load();

        // One result per bus and cycle
        if (cmpl_even_valid && cmpl_ld_valid && !cmpl_ld_dst[0])
          fail($sformatf("even bus written twice in one cycle (rob %0d and load p%0d)", cmpl_even_rob, cmpl_ld_dst));
        if (cmpl_odd_valid && cmpl_ld_valid && cmpl_ld_dst[0])
          fail($sformatf("odd bus written twice in one cycle (rob %0d and load p%0d)", cmpl_odd_rob, cmpl_ld_dst));
        busy_now = int'(cmpl_even_valid || (cmpl_ld_valid && !cmpl_ld_dst[0]))
                 + int'(cmpl_odd_valid || (cmpl_ld_valid && cmpl_ld_dst[0]));
        bus_busy += longint'(busy_now);
        if (window_left > 0) begin
          window_ops += longint'(cmpl_even_valid) + longint'(cmpl_odd_valid) + longint'(st_valid);
          window_busy += longint'(busy_now);
          window_loads += longint'(cmpl_ld_valid);
          window_left--;
        end

        // Coverage of back-pressure
        if (ld_valid && !ld_ready)
          ld_backpressure++;
        if (disp_valid && !disp_ready)
          full_queue_cycles++;

        // disp_ld_ready is low only in reset and while MBIST runs
        if (!disp_ld_ready) begin
          ready_low_run++;
          if (ready_low_run == 1)
            ready_low_start = cycle;
          if (ready_low_run == 6) begin
            mbist_runs++;
            if (!mbist_allowed)
              fail("disp_ld_ready low out of reset with no MBIST started");
          end
        end else begin
          if (ready_low_run >= 6)
            mbist_length = ready_low_run;
          ready_low_run = 0;
        end
        if (!disp_ld_ready && (disp_ready || ld_ready))
          fail("disp_ld_ready low while disp_ready or ld_ready is high");

        // Queue occupancy
        ready_judged[cycle % HISTORY] = disp_ld_ready;
        ready_seen[cycle % HISTORY] = disp_ready;
        check_occupancy(cycle - OCCUPANCY_LAG);
      end
    end
    first_cycle = 1'b0;
  end

endmodule
