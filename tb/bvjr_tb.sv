`timescale 1ns/1ps

// Self-checking top-level testbench of bizerte_vjr
module bvjr_tb;
  import bvjr_ref_pkg::*;

  // Must equal the NSLOTS parameter of bizerte_vjr
  localparam int NSLOTS = 320;

  localparam int WHEEL = 2048;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_FIRST_EDGE = 2.3;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_DIRECT = 2;

  localparam int ADDR_CTRL = 12'h000;
  localparam int ADDR_QUIET = 12'h004;
  localparam int ADDR_STATUS = 12'h008;

  // Classes that hold complete heads in the round-robin phases: dense around class 20 and at
  // the wrap from 63 to 0, spread elsewhere
  localparam int ORDER_CLASSES = 25;
  localparam int ORDER_SET[ORDER_CLASSES] = '{0, 1, 2, 5, 9, 13, 17, 19, 20, 21, 22, 23, 26, 30, 34,
                                               39, 44, 45, 46, 50, 54, 58, 61, 62, 63};

  typedef struct packed {
    logic [40:0] data;
    logic [31:0] id;
    logic [1:0] kind;
    logic [15:0] epoch;
  } verdict_item_t;

  typedef struct packed {
    logic [31:0] id;
    logic [15:0] slot;
  } record_t;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic desc_tvalid;
  logic [127:0] desc_tdata;
  logic desc_tready;
  logic [3:0] disp_valid;
  logic [3:0][87:0] disp_data;
  logic [3:0] disp_ready;
  logic [3:0] vrd_valid;
  logic [3:0][40:0] vrd_data;
  logic [3:0] vrd_ready;
  logic rel_valid;
  logic [159:0] rel_data;
  logic rel_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bizerte_vjr dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .desc_tvalid    (desc_tvalid),
    .desc_tdata     (desc_tdata),
    .desc_tready    (desc_tready),
    .ids_disp_valid (disp_valid[0]),
    .ids_disp_data  (disp_data[0]),
    .ids_disp_ready (disp_ready[0]),
    .ids_vrd_valid  (vrd_valid[0]),
    .ids_vrd_data   (vrd_data[0]),
    .ids_vrd_ready  (vrd_ready[0]),
    .mal_disp_valid (disp_valid[1]),
    .mal_disp_data  (disp_data[1]),
    .mal_disp_ready (disp_ready[1]),
    .mal_vrd_valid  (vrd_valid[1]),
    .mal_vrd_data   (vrd_data[1]),
    .mal_vrd_ready  (vrd_ready[1]),
    .dlp_disp_valid (disp_valid[2]),
    .dlp_disp_data  (disp_data[2]),
    .dlp_disp_ready (disp_ready[2]),
    .dlp_vrd_valid  (vrd_valid[2]),
    .dlp_vrd_data   (vrd_data[2]),
    .dlp_vrd_ready  (vrd_ready[2]),
    .app_disp_valid (disp_valid[3]),
    .app_disp_data  (disp_data[3]),
    .app_disp_ready (disp_ready[3]),
    .app_vrd_valid  (vrd_valid[3]),
    .app_vrd_data   (vrd_data[3]),
    .app_vrd_ready  (vrd_ready[3]),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_credit     (rel_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bvjr_ref_model model;

  // Run options
  string test_name;
  int seed;
  bit rev_a1;
  real clk_period;
  real clk_high;
  int counter_lag;
  int apb_settle;
  int quarantine_slack;

  // Self-test of the checks: one deliberate fault in what the bench observes
  string inject;
  bit inject_done;
  logic [159:0] late_release[$];
  int late_release_at[$];
  logic [159:0] swapped_release;
  bit swap_held;
  bit order_burst;
  int credits_seen;

  // Bench state
  int cycle;
  bit finished;
  bit bench_failed;
  event cycle_done;
  event apb_setup_done;

  // Reset tracking (by clk edge)
  bit rst_seen;
  bit presetn_seen;
  int fall_cycle;
  int rise_cycle;
  int core_epoch;
  int open_cycle;
  bit admitted_since_rise;
  int core_falls;
  int apb_falls;
  int apb_rise_cycle;
  int ports_closed_from;
  string ports_last_open;
  int vrd_ready_from;

  // Descriptor source
  int src_mode;
  int src_percent;
  int src_mask_mode;
  logic [3:0] src_mask;
  int src_class_low;
  int src_class_high;
  int src_policies;
  logic [127:0] src_queue[$];
  int src_queue_at[$];
  bit src_busy;
  logic [127:0] src_data;
  int unsigned next_id;
  int last_admit_cycle;
  int stall_cycles;
  int admit_at[int unsigned];
  // Engine latency, from the dispatch take to the verdict take, over the pattern runs
  int dispatch_at[4][int unsigned];
  int engine_latency_min;
  int engine_latency_max;
  int releases_seen;
  int release_at[int unsigned];
  logic [159:0] release_data[int unsigned];

  // Repeating pattern of classes and latencies, indexed by descriptor id
  int period;
  int class_pattern[$];
  int latency_pattern[4][$];

  // Engines
  int engine_hold[4];
  int unsigned auto_min_id;
  int latency_low[4];
  int latency_high[4];
  int ready_percent[4];
  int drop_percent;
  int mirror_percent;
  int duplicate_percent;
  verdict_item_t wheel[4*WHEEL][$];
  verdict_item_t verdict_queue[4][$];
  int wheel_count[4];
  record_t held[4][$];
  int stale_sent;
  int duplicates_sent;
  int even_new;
  int odd_new;

  // Traffic manager
  int tm_buffer;
  int tm_percent;
  int tm_delay_high;
  bit tm_enable;
  int tm_first_credit;
  bit tm_restart;
  int tm_resume;
  int credit_pending;
  int credit_due[$];
  int manual_credits[$];

  // APB shadow and state
  logic ctrl_shadow;
  logic [15:0] quiet_shadow;
  bit apb_busy;
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  bit apb_request_immediate;
  logic [31:0] apb_result_rdata;
  bit apb_result_error;
  bit apb_result_cut;
  int apb_last_start;
  int apb_last_end;
  int apb_last_waits;
  realtime apb_rise_time;
  realtime core_fall_time;
  int status_reset_falls;

  // Policy access cut by an APB reset
  bit cut_request;
  bit cut_write;
  int cut_index;
  logic [27:0] cut_value;
  int cut_other;
  logic [27:0] cut_other_value;
  real cut_fall_ns;
  int cut_access_cycles;
  bit cut_answered;

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    // Split the period on whole picoseconds so that it averages exactly
    clk_high = real'(int'(clk_period * 500.0 - 0.5)) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST_EDGE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(negedge rst_n) begin
    core_falls++;
    core_fall_time = $realtime;
  end

  always @(posedge presetn) begin
    apb_rise_time = $realtime;
  end

  always @(negedge presetn) begin
    apb_falls++;
    ctrl_shadow = 1'b0;
    quiet_shadow = 16'h0280;
  end

  // Helpers

  function automatic void fail(string message);
    if (model != null) begin
      model.fail(cycle, message);
    end else begin
      bench_failed = 1;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [127:0] make_desc(logic [3:0] mask, int order, int policy);
    logic [127:0] data;
    logic [31:0] key;
    data = {$urandom, $urandom, $urandom, $urandom};
    key = $urandom;
    key[5:0] = key[5:0] ^ order_class(key) ^ 6'(order);
    data[3:0] = mask;
    data[9:4] = 6'(policy);
    data[41:10] = key;
    data[73:42] = next_id;
    next_id++;
    return data;
  endfunction

  function automatic logic [127:0] random_desc();
    logic [3:0] mask;
    case (src_mask_mode)
      0: mask = src_mask;
      1: mask = 4'(random_range(1, 15));
      default: mask = 4'($urandom);
    endcase
    if (period > 0) begin
      return make_desc(mask, class_pattern[next_id % period], random_range(0, src_policies - 1));
    end
    return make_desc(mask, random_range(src_class_low, src_class_high), random_range(0, src_policies - 1));
  endfunction

  function automatic logic [40:0] make_verdict(int slot, bit drop, bit mirror, logic [19:0] rule);
    logic [9:0] flags;
    flags = 10'($urandom);
    return {flags, rule, mirror, drop, 9'(slot)};
  endfunction

  function automatic logic [40:0] random_verdict(int slot);
    bit drop;
    bit mirror;
    drop = ($urandom % 100) < drop_percent;
    mirror = ($urandom % 100) < mirror_percent;
    return make_verdict(slot, drop, mirror, 20'($urandom));
  endfunction

  function automatic void schedule(int e, logic [40:0] data, int unsigned id, int kind, int due);
    verdict_item_t item;
    item.data = data;
    item.id = id;
    item.kind = 2'(kind);
    item.epoch = 16'(core_epoch);
    if (due <= cycle + 1) begin
      verdict_queue[e].push_back(item);
    end else begin
      if (due - cycle >= WHEEL) begin
        fail("testbench: verdict scheduled beyond the wheel");
      end
      wheel[e*WHEEL + due % WHEEL].push_back(item);
      wheel_count[e]++;
    end
  endfunction

  function automatic int held_slot(int e, int unsigned id);
    foreach (held[e][k]) begin
      if (held[e][k].id == id) begin
        return int'(held[e][k].slot);
      end
    end
    return -1;
  endfunction

  function automatic void send_held(int e, int unsigned id, int due, bit drop, bit mirror, logic [19:0] rule);
    int slot;
    slot = -1;
    foreach (held[e][k]) begin
      if (held[e][k].id == id) begin
        slot = int'(held[e][k].slot);
        held[e].delete(k);
        break;
      end
    end
    if (slot < 0) begin
      fail($sformatf("testbench: engine %0d holds no record of descriptor %0d", e, id));
      return;
    end
    schedule(e, make_verdict(slot, drop, mirror, rule), id, KIND_DIRECT, due);
  endfunction

  function automatic void send_held_random(int e, int unsigned id, int due);
    send_held(e, id, due, ($urandom % 100) < drop_percent, ($urandom % 100) < mirror_percent, 20'($urandom));
  endfunction

  function automatic void send_raw(int e, int slot, int due, bit drop, bit mirror, logic [19:0] rule);
    schedule(e, make_verdict(slot, drop, mirror, rule), 0, KIND_DIRECT, due);
  endfunction

  // Answer every held record whose descriptor is still in flight
  function automatic void flush_held(int spread);
    int due;
    due = cycle + 2;
    for (int e = 0; e < 4; e++) begin
      while (held[e].size() > 0) begin
        if (model.live.exists(held[e][0].id)) begin
          schedule(e, random_verdict(int'(held[e][0].slot)), held[e][0].id, KIND_DIRECT,
                   due + random_range(0, spread));
        end
        void'(held[e].pop_front());
      end
    end
  endfunction

  function automatic void engine_record(int e, bvjr_desc item);
    if (item == null) begin
      return;
    end
    dispatch_at[e][item.id] = cycle;
    if (item.id >= auto_min_id && item.id != 0) begin
      if (item.slot[0]) begin
        odd_new++;
      end else begin
        even_new++;
      end
    end
    if (engine_hold[e] == 0 && item.id >= auto_min_id && period > 0) begin
      schedule(e, random_verdict(item.slot), item.id, KIND_NORMAL,
               int'(admit_at[item.id]) + latency_pattern[e][item.id % period]);
    end else if (engine_hold[e] == 0 && item.id >= auto_min_id) begin
      schedule(e, random_verdict(item.slot), item.id, KIND_NORMAL,
               cycle + random_range(latency_low[e], latency_high[e]));
    end else begin
      held[e].push_back({item.id, 16'(item.slot)});
    end
  endfunction

  function automatic bit engines_idle();
    for (int e = 0; e < 4; e++) begin
      if (wheel_count[e] != 0 || verdict_queue[e].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1;
    total = model.errors + (bench_failed ? 1 : 0);
    $display("admitted %0d, released %0d, lost at resets %0d, stale verdicts %0d, duplicates %0d",
             model.admitted, model.released, model.lost, stale_sent, duplicates_sent);
    $display("verdicts accepted %0d %0d %0d %0d, unexpected %0d %0d %0d %0d",
             model.accepted[0], model.accepted[1], model.accepted[2], model.accepted[3],
             model.unexpected[0], model.unexpected[1], model.unexpected[2], model.unexpected[3]);
    if (model.latency_count > 0) begin
      $display("verdict-to-release latency of lone heads: %0d to %0d cycles over %0d releases",
               model.latency_min, model.latency_max, model.latency_count);
    end
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endfunction

  // Core clock process: observe, score and drive

  always @(posedge clk) begin
    bit rst_now;
    bit presetn_now;
    bit armed;
    bvjr_desc item;
    verdict_item_t head;
    bit accepted;
    bit give;
    bit credit;
    bit ready_seen;
    logic [159:0] observed;
    logic [87:0] record;

    if (model != null && !finished) begin
      cycle = cycle + 1;
      rst_now = rst_n;
      presetn_now = presetn;

      credit = rel_credit;
      if (credit && rst_now && (!rst_seen || cycle < rise_cycle + 16)) begin
        fail($sformatf("testbench: credit returned %0d cycles after rst_n rose", rst_seen ? cycle - rise_cycle : 0));
      end
      if (credit) begin
        credits_seen++;
        if (inject == "credit" && credits_seen <= 64) begin
          credit = 0;
        end
      end
      model.begin_cycle(cycle, credit);

      // Resets
      if (rst_seen && !rst_now) begin
        rst_seen = 0;
        fall_cycle = cycle;
        ports_closed_from = 0;
        ports_last_open = "none";
        open_cycle = -1;
        if (model.armed) begin
          model.core_reset_fall(cycle);
        end
        tm_restart = 1;
        credit_pending = 0;
        credit_due.delete();
      end
      if (!rst_seen && rst_now) begin
        rst_seen = 1;
        rise_cycle = cycle;
        vrd_ready_from = -1;
        core_epoch++;
        open_cycle = -1;
        admitted_since_rise = 0;
        model.core_reset_rise(cycle);
        tm_resume = cycle + tm_first_credit;
      end
      if (!presetn_seen && presetn_now) begin
        apb_rise_cycle = cycle;
        model.apb_reset_rise(cycle, apb_settle);
      end
      presetn_seen = presetn_now;
      armed = model.armed;

      // Ports closed during a core reset from edge 6, counting the first low edge as edge 0
      ready_seen = desc_tready;
      if (inject == "ports" && !inject_done && !rst_now && armed && cycle == fall_cycle + 6) begin
        ready_seen = 1'b1;
        inject_done = 1;
      end
      if (!rst_now && cycle >= fall_cycle + 6) begin
        if (ready_seen || rel_valid || disp_valid != 4'b0000 || vrd_ready != 4'b0000) begin
          fail($sformatf("port open %0d cycles into a core reset: desc_tready %b rel_valid %b disp_valid %b vrd_ready %b",
                         cycle - fall_cycle, ready_seen, rel_valid, disp_valid, vrd_ready));
        end
      end

      // Port timing around each core reset, for the log
      if (!rst_now && (desc_tready || rel_valid || disp_valid != 4'b0000 || vrd_ready != 4'b0000)) begin
        ports_closed_from = cycle - fall_cycle + 1;
        ports_last_open = $sformatf("desc_tready %b rel_valid %b disp_valid %b vrd_ready %b",
                                    desc_tready, rel_valid, disp_valid, vrd_ready);
      end
      if (rst_now && vrd_ready == 4'b1111 && vrd_ready_from < 0) begin
        vrd_ready_from = cycle - rise_cycle;
      end
      if (armed && rst_now && core_falls > 0 && cycle == rise_cycle + 16) begin
        $display("cycle %0d: core reset at cycle %0d, ports closed from edge %0d (last open: %s), vrd_ready high from edge %0d after the rise",
                 cycle, fall_cycle, ports_closed_from, ports_last_open, vrd_ready_from);
      end
      if (armed && rst_now && cycle >= rise_cycle + 8 && vrd_ready != 4'b1111) begin
        fail($sformatf("vrd_ready is %b with the core out of reset", vrd_ready));
      end
      if (armed && rst_now && desc_tready && open_cycle < 0) begin
        open_cycle = cycle;
      end

      if (armed) begin
        while (late_release_at.size() > 0 && late_release_at[0] + 8 <= cycle) begin
          model.release_check(late_release_at.pop_front(), late_release.pop_front());
        end
        if (rel_valid) begin
          observed = rel_data;
          if (inject == "release" && !inject_done && model.released == 100) begin
            observed[130] = !observed[130];
            inject_done = 1;
          end
          if (inject == "lose" && !inject_done && model.released == 100) begin
            inject_done = 1;
          end else if (inject == "reuse") begin
            late_release.push_back(observed);
            late_release_at.push_back(cycle);
          end else if (inject == "order" && !inject_done && !swap_held && order_burst) begin
            swapped_release = observed;
            swap_held = 1;
          end else begin
            model.release_check(cycle, observed);
            if (swap_held) begin
              model.release_check(cycle, swapped_release);
              swap_held = 0;
              inject_done = 1;
            end
          end
          releases_seen++;
          release_at[rel_data[73:42]] = cycle;
          release_data[rel_data[73:42]] = rel_data;
          if (!tm_restart) begin
            credit_due.push_back(cycle + random_range(1, tm_delay_high));
          end
        end
        if (desc_tvalid && desc_tready) begin
          model.admit(cycle, desc_tdata);
          admit_at[desc_tdata[73:42]] = cycle;
          last_admit_cycle = cycle;
          admitted_since_rise = 1;
          src_busy = 0;
        end
        for (int e = 0; e < 4; e++) begin
          if (disp_valid[e] && disp_ready[e]) begin
            record = disp_data[e];
            if (inject == "record" && !inject_done && model.records[e] == 50) begin
              record[20] = !record[20];
              inject_done = 1;
            end
            item = model.dispatch(cycle, e, record);
            engine_record(e, item);
          end
        end
        for (int e = 0; e < 4; e++) begin
          if (vrd_valid[e] && vrd_ready[e] && verdict_queue[e].size() > 0) begin
            head = verdict_queue[e].pop_front();
            if (head.kind == 2'(KIND_NORMAL) && period > 0 && dispatch_at[e].exists(head.id)) begin
              if (cycle - dispatch_at[e][head.id] < engine_latency_min) begin
                engine_latency_min = cycle - dispatch_at[e][head.id];
              end
              if (cycle - dispatch_at[e][head.id] > engine_latency_max) begin
                engine_latency_max = cycle - dispatch_at[e][head.id];
              end
            end
            accepted = model.verdict(cycle, e, vrd_data[e]);
            if (int'(head.epoch) != core_epoch) begin
              stale_sent++;
              if (admitted_since_rise) begin
                fail("testbench: a verdict for a record from before the core reset was sent after the quarantine");
              end
            end
            if (head.kind == 2'(KIND_DUPLICATE)) begin
              duplicates_sent++;
            end
            if (accepted && head.kind == 2'(KIND_NORMAL) && duplicate_percent > 0
                && ($urandom % 100) < duplicate_percent) begin
              schedule(e, make_verdict(int'(head.data[8:0]), $urandom % 2, $urandom % 2, 20'($urandom)),
                       head.id, KIND_DUPLICATE, cycle + random_range(1, 3));
            end
          end
        end
        if (rst_now && desc_tvalid && !desc_tready) begin
          model.stall(cycle);
          stall_cycles++;
        end
        if (!rst_now && desc_tvalid && !desc_tready) begin
          model.stall_during_reset(cycle);
        end
      end
      model.end_cycle(cycle);

      if (cycle >= WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (model.errors >= 200) begin
        $display("stopping after %0d errors", model.errors);
        finish_run();
      end

      // Descriptor source
      if (!src_busy) begin
        if (src_mode == 1 && int'($urandom % 100) < src_percent) begin
          src_data = random_desc();
          src_busy = 1;
        end else if (src_mode == 2 && src_queue.size() > 0 && src_queue_at[0] <= cycle + 1) begin
          src_data = src_queue.pop_front();
          void'(src_queue_at.pop_front());
          src_busy = 1;
        end
      end
      desc_tvalid <= src_busy;
      desc_tdata <= src_data;

      // Engines
      for (int e = 0; e < 4; e++) begin
        disp_ready[e] <= (ready_percent[e] >= 100) || (int'($urandom % 100) < ready_percent[e]);
        while (wheel[e*WHEEL + (cycle + 1) % WHEEL].size() > 0) begin
          verdict_queue[e].push_back(wheel[e*WHEEL + (cycle + 1) % WHEEL].pop_front());
          wheel_count[e]--;
        end
        while (verdict_queue[e].size() > 0 && verdict_queue[e][0].kind == 2'(KIND_DUPLICATE)
               && !model.duplicate_safe(e, verdict_queue[e][0].id, int'(verdict_queue[e][0].data[8:0]))) begin
          void'(verdict_queue[e].pop_front());
        end
        vrd_valid[e] <= (verdict_queue[e].size() > 0);
        vrd_data[e] <= (verdict_queue[e].size() > 0) ? verdict_queue[e][0].data : 41'd0;
      end

      // Traffic manager
      give = 0;
      while (manual_credits.size() > 0 && manual_credits[0] <= cycle + 1) begin
        if (manual_credits[0] == cycle + 1) begin
          give = 1;
        end
        void'(manual_credits.pop_front());
      end
      if (!rst_now) begin
        tm_restart = 1;
      end else if (tm_restart && cycle + 1 >= tm_resume) begin
        tm_restart = 0;
        credit_pending += tm_buffer;
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        credit_pending++;
        void'(credit_due.pop_front());
      end
      if (!give && !tm_restart && tm_enable && credit_pending > 0 && int'($urandom % 100) < tm_percent) begin
        give = 1;
        credit_pending--;
      end
      rel_credit <= give;

      -> cycle_done;
    end
  end

  // Waiting

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (!(rst_n && desc_tready) && waited < limit) begin
      tick();
      waited++;
    end
    // Nothing later in the run can be judged without admission
    if (waited >= limit) begin
      fail($sformatf("desc_tready did not rise within %0d cycles", limit));
      finish_run();
    end
  endtask

  task automatic wait_records(int unsigned id, logic [3:0] mask, int limit, output int slot);
    int waited;
    bit done;
    waited = 0;
    slot = -1;
    done = 0;
    while (!done && waited < limit) begin
      done = 1;
      for (int e = 0; e < 4; e++) begin
        if (mask[e] && held_slot(e, id) < 0) begin
          done = 0;
        end
      end
      if (!done) begin
        tick();
        waited++;
      end
    end
    if (!done) begin
      fail($sformatf("descriptor %0d: records to engines %b not all seen within %0d cycles", id, mask, limit));
      return;
    end
    for (int e = 0; e < 4; e++) begin
      if (mask[e]) begin
        slot = held_slot(e, id);
      end
    end
  endtask

  task automatic wait_released(int unsigned id, int limit);
    int waited;
    waited = 0;
    while (!release_at.exists(id) && waited < limit) begin
      tick();
      waited++;
    end
    if (!release_at.exists(id)) begin
      fail($sformatf("descriptor %0d not released within %0d cycles", id, limit));
    end
  endtask

  function automatic int unsigned offer(logic [127:0] data, int at);
    src_queue.push_back(data);
    src_queue_at.push_back(at);
    return data[73:42];
  endfunction

  // Stop the source, answer held records and wait until every descriptor has left
  task automatic drain(int limit);
    int waited;
    src_mode = 0;
    src_queue.delete();
    src_queue_at.delete();
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
      ready_percent[e] = 100;
    end
    auto_min_id = 0;
    duplicate_percent = 0;
    tm_enable = 1;
    tm_percent = 100;
    waited = 0;
    while (waited < limit && (src_busy || model.live_count() > 0 || !engines_idle())) begin
      flush_held(20);
      tick();
      waited++;
    end
    if (model.live_count() > 0) begin
      fail($sformatf("%0d descriptors not released within %0d cycles of the drain (%0d complete): %s",
                     model.live_count(), limit, model.complete_waiting(), model.describe_live(4)));
    end
    if (src_busy) begin
      fail($sformatf("offered descriptor not accepted within %0d cycles of the drain", limit));
    end
    tick(8);
  endtask

  // APB master

  // Rising pclk edges after one time up to and including another
  function automatic int pclk_edges(realtime from, realtime upto);
    return $rtoi((upto - PCLK_FIRST_EDGE + 0.001) / PCLK_PERIOD) - $rtoi((from - PCLK_FIRST_EDGE + 0.001) / PCLK_PERIOD);
  endfunction

  // One process performs every access, so that its body is compiled once
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit error, output bit cut);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_immediate = immediate;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_result_rdata;
    error = apb_result_error;
    cut = apb_result_cut;
    apb_busy = 0;
  endtask

  // An always block, so that the bus is driven with real nonblocking assignments
  always begin
    wait (model != null && apb_request);
    apb_perform(apb_request_write, apb_request_addr, apb_request_wdata, apb_request_immediate,
                apb_result_rdata, apb_result_error, apb_result_cut);
    apb_request = 0;
  end

  task automatic apb_perform(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input bit immediate, output logic [31:0] rdata, output bit error, output bit cut);
    int waits;
    int start;
    int falls_core;
    int falls_apb;
    bit policy;
    int index;
    bit reset_window;
    bit core_low_at_start;
    bit late_wait;
    int late_edge;
    logic [27:0] candidates[$];
    bit unknown;
    bit found;
    int outcome;
    string access_name;

    access_name = write ? "write" : "read";
    if (!immediate) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    start = cycle;
    falls_core = core_falls;
    falls_apb = apb_falls;
    core_low_at_start = !rst_n;
    policy = (addr >= 12'h400 && addr < 12'h500 && addr[1:0] == 2'b00);
    index = (int'(addr) - 'h400) / 4;
    if (policy && write) begin
      void'(model.policy_begin(index, wdata[27:0], start));
    end
    -> apb_setup_done;

    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    cut = 0;
    late_wait = 0;
    late_edge = 0;
    forever begin
      @(posedge pclk);
      if (apb_falls != falls_apb) begin
        cut = 1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      // An access set up from the fifth pclk edge after presetn rose is answered normally, so
      // none may still wait at the sixth
      if (!late_wait && pclk_edges(apb_rise_time, $realtime) >= 6) begin
        late_wait = 1;
        late_edge = pclk_edges(apb_rise_time, $realtime);
      end
      waits++;
      if (waits >= 1000) begin
        fail($sformatf("APB access to %h not answered within 1000 pclk cycles", addr));
        finish_run();
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (inject == "reserved" && addr == 12'(ADDR_CTRL)) begin
      rdata[8] = 1'b1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    // A refused policy access is seen as a late success
    if (inject == "pslverr" && policy && error) begin
      error = 1'b0;
      repeat (8) @(posedge pclk);
    end
    apb_last_start = start;
    apb_last_end = cycle;
    apb_last_waits = waits;

    if (cut) begin
      if (policy && write) begin
        model.policy_end(index, cycle, 2);
      end
    end else if (policy) begin
      reset_window = core_low_at_start || core_falls != falls_core || start <= rise_cycle + 300;
      if (error && !reset_window) begin
        fail($sformatf("pslverr on a policy %s of entry %0d with the core out of reset", access_name, index));
      end
      // The APB side learns of a core reset through a synchroniser, so allow a few edges
      if (!error && core_falls != falls_core && pclk_edges(core_fall_time, $realtime) > 6) begin
        fail($sformatf("policy %s of entry %0d waiting at a core reset ended %0d pclk edges after it without pslverr",
                       access_name, index, pclk_edges(core_fall_time, $realtime)));
      end
      if (write) begin
        if (!error) begin
          outcome = 0;
        end else if (core_falls != falls_core || (core_low_at_start && status_reset_falls != core_falls)) begin
          outcome = 2;
        end else begin
          outcome = 1;
        end
        model.policy_end(index, cycle, outcome);
      end else if (!error) begin
        if (rdata[31:28] != 4'd0) begin
          fail($sformatf("policy entry %0d reads %h, bits 31:28 should be zero", index, rdata));
        end
        model.policy_candidates(index, cycle + 1, candidates, unknown);
        found = unknown;
        foreach (candidates[k]) begin
          if (candidates[k] == rdata[27:0]) begin
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("policy entry %0d reads %h, last written %h", index, rdata[27:0],
                         candidates[candidates.size()-1]));
        end
      end
    end else begin
      if (late_wait) begin
        fail($sformatf("register access to %h took %0d wait cycles, still waiting %0d pclk edges after presetn rose",
                       addr, waits, late_edge));
      end else if (waits != 0) begin
        $display("cycle %0d: access to %h right after presetn rose took %0d wait cycles", cycle, addr, waits);
      end
      if (addr == 12'(ADDR_CTRL) || addr == 12'(ADDR_QUIET) || addr == 12'(ADDR_STATUS)
          || (addr >= 12'h100 && addr < 12'h158 && addr[1:0] == 2'b00)) begin
        if (error) begin
          fail($sformatf("pslverr on register %h", addr));
        end
        if (write && addr == 12'(ADDR_CTRL)) begin
          ctrl_shadow = wdata[0];
        end
        if (write && addr == 12'(ADDR_QUIET)) begin
          quiet_shadow = wdata[15:0];
        end
        if (!write && addr == 12'(ADDR_CTRL) && rdata !== {31'd0, ctrl_shadow}) begin
          fail($sformatf("CTRL reads %h, expected %h", rdata, {31'd0, ctrl_shadow}));
        end
        if (!write && addr == 12'(ADDR_QUIET) && rdata !== {16'd0, quiet_shadow}) begin
          fail($sformatf("QUIET reads %h, expected %h", rdata, {16'd0, quiet_shadow}));
        end
        if (!write && addr == 12'(ADDR_STATUS) && rdata[31:2] != 30'd0) begin
          fail($sformatf("STATUS reads %h, bits 31:2 should be zero", rdata));
        end
        if (!write && addr >= 12'h100 && addr[2] && rdata[31:16] != 16'd0) begin
          fail($sformatf("COUNT_HI at %h reads %h, bits 31:16 should be zero", addr, rdata));
        end
      end else begin
        if (!error) begin
          fail($sformatf("no pslverr on unmapped address %h", addr));
        end
        if (!write && rdata != 32'd0) begin
          fail($sformatf("unmapped address %h reads %h", addr, rdata));
        end
      end
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit cut;
    apb_access(1, addr, data, 0, unused, error, cut);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit cut;
    apb_access(0, addr, 32'd0, 0, data, error, cut);
  endtask

  task automatic policy_write(int index, logic [27:0] value);
    logic [31:0] unused;
    bit error;
    bit cut;
    apb_access(1, 12'(12'h400 + 4 * index), {4'($urandom), value}, 0, unused, error, cut);
    if (error || cut) begin
      fail($sformatf("policy write to entry %0d refused", index));
    end
  endtask

  task automatic write_policies(int count);
    for (int i = 0; i < count; i++) begin
      policy_write(i, 28'($urandom));
    end
    src_policies = count;
  endtask

  task automatic read_counter(int n);
    logic [31:0] low;
    logic [31:0] high;
    int start;
    int stop;
    apb_read(12'(12'h100 + 8 * n), low);
    start = apb_last_start;
    stop = apb_last_end;
    apb_read(12'(12'h104 + 8 * n), high);
    if (inject == "counter") begin
      low = low + 1;
    end
    if (high != 32'd0) begin
      fail($sformatf("COUNT_HI[%0d] reads %h after its low word, expected 0", n, high));
    end
    model.check_counter(cycle, n, start, stop, counter_lag, longint'({high[15:0], low}));
  endtask

  task automatic check_counters();
    // Let every event reach its counter first
    repeat (8) @(posedge pclk);
    for (int n = 0; n < COUNTERS; n++) begin
      read_counter(n);
    end
  endtask

  task automatic wait_status(int index, bit value, int limit, output bit seen);
    logic [31:0] status;
    seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      apb_read(12'(ADDR_STATUS), status);
      seen = (status[index] == value);
      if (index == 0 && status[0] && !rst_n) begin
        status_reset_falls = core_falls;
      end
    end
  endtask

  task automatic wait_settings(int limit);
    bit seen;
    wait_status(1, 0, limit, seen);
    if (!seen) begin
      fail($sformatf("STATUS[1] still high after %0d reads", limit));
    end
  endtask

  // Software opens admission once its policy entries are written
  task automatic open_admission();
    apb_write(12'(ADDR_CTRL), 32'd1);
    wait_settings(50);
  endtask

  // Resets

  task automatic start_run(bit minimum);
    bit seen;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (minimum) begin
      fork
        begin
          #(4 * PCLK_PERIOD);
          presetn = 1'b1;
        end
        begin
          #(64 * clk_period);
          rst_n = 1'b1;
        end
      join
    end else begin
      #(100 * clk_period);
      presetn = 1'b1;
      #3.3;
      rst_n = 1'b1;
    end
    while (!model.armed) begin
      @(posedge clk);
    end
    tick(2);
    wait_status(0, 0, 20, seen);
    if (!seen) begin
      fail("STATUS[0] still shows the core in reset");
    end
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    #(length * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_rise_time = $realtime;
  endtask

  // Quarantine length after the last core reset, with the given QUIET
  task automatic check_quarantine(int quiet, int slack);
    int limit;
    // The rise is seen at the next clk edge
    tick(2);
    limit = quiet + slack + 50;
    while (open_cycle < 0 && cycle < rise_cycle + limit) begin
      tick();
    end
    if (open_cycle < 0) begin
      fail($sformatf("desc_tready still low %0d cycles after the core reset (QUIET %0d)", limit, quiet));
    end else begin
      $display("cycle %0d: desc_tready rose %0d cycles after rst_n, QUIET %0d", cycle, open_cycle - rise_cycle, quiet);
      if (open_cycle - rise_cycle < quiet || open_cycle - rise_cycle > quiet + slack) begin
        fail($sformatf("quarantine of %0d cycles, expected %0d to %0d", open_cycle - rise_cycle, quiet, quiet + slack));
      end
    end
  endtask

  // Admission after the last core reset with quarantine quiet. An ADMIT write from cycle
  // admit_start to its apb_pready at cycle admit_end (both -1 when ADMIT was kept) is copied
  // within the same slack as the settings after a core reset, and no descriptor may be
  // accepted between cycle closed_from and the write.
  task automatic check_opening(int quiet, int admit_start, int admit_end, int closed_from, string what);
    int earliest;
    int latest;
    int admitted;
    int first;

    // Nothing accepted while ADMIT is 0
    if (closed_from > 0 && admit_start >= closed_from) begin
      admitted = model.admit_sum[admit_start] - model.admit_sum[closed_from - 1];
      if (admitted > 0) begin
        first = closed_from;
        while (model.admit_sum[first] == model.admit_sum[closed_from - 1]) begin
          first++;
        end
        fail($sformatf("%0d descriptors accepted with CTRL.ADMIT at 0, the first %0d cycles after rst_n rose (%s)",
                       admitted, first - rise_cycle, what));
      end
    end

    earliest = rise_cycle + quiet;
    latest = (admit_end > earliest) ? admit_end : earliest;
    latest += quarantine_slack;
    while (open_cycle < 0 && cycle <= latest) begin
      tick();
    end
    if (open_cycle < 0) begin
      fail($sformatf("desc_tready still low %0d cycles after the core reset (QUIET %0d, %s)",
                     cycle - rise_cycle, quiet, what));
      return;
    end
    $display("cycle %0d: desc_tready rose %0d cycles after rst_n, QUIET %0d, %s", cycle,
             open_cycle - rise_cycle, quiet, what);
    if (open_cycle < earliest || open_cycle > latest) begin
      fail($sformatf("desc_tready rose %0d cycles after rst_n, expected %0d to %0d (QUIET %0d, %s)",
                     open_cycle - rise_cycle, earliest - rise_cycle, latest - rise_cycle, quiet, what));
    end
  endtask

  // Traffic settings

  task automatic traffic(int percent, int mask_mode, int latency_min, int latency_max);
    src_mode = 1;
    src_percent = percent;
    src_mask_mode = mask_mode;
    src_mask = 4'b1111;
    src_class_low = 0;
    src_class_high = 63;
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
      latency_low[e] = latency_min;
      latency_high[e] = latency_max;
      ready_percent[e] = 100;
    end
    auto_min_id = 0;
  endtask

  task automatic hold_engines();
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 1;
      ready_percent[e] = 100;
    end
  endtask

  // Classes and engine latencies drawn at random once per period of descriptor ids, so that a
  // window of whole periods starts and ends with the same occupancy
  function automatic void set_pattern(int length, int latency_min, int latency_max);
    period = length;
    class_pattern.delete();
    for (int i = 0; i < length; i++) begin
      class_pattern.push_back(random_range(0, 63));
    end
    for (int e = 0; e < 4; e++) begin
      latency_pattern[e].delete();
      for (int i = 0; i < length; i++) begin
        latency_pattern[e].push_back(random_range(latency_min, latency_max));
      end
    end
  endfunction

  function automatic real window_figure(int first, int last);
    int admitted;
    int released;
    admitted = model.admit_sum[last] - model.admit_sum[first];
    released = model.release_sum[last] - model.release_sum[first];
    $display("window %0d to %0d: %0d descriptors accepted, %0d releases sent, %0d in flight at the end",
             first, last, admitted, released, model.live_count());
    return 100.0 * real'((admitted < released) ? admitted : released) / real'(last - first);
  endfunction

  // A credit from the traffic manager's own buffer, returned at a chosen edge
  function automatic void return_credit(int edge_cycle);
    manual_credits.push_back(edge_cycle);
    if (credit_pending > 0) begin
      credit_pending--;
    end
  endfunction

  function automatic int credits_held();
    return model.credits_total - model.credit_base - model.released_since_reset;
  endfunction

  // Round robin between classes. Credits are withheld until every class of the set holds two or
  // three complete descriptors, so the order does not depend on when a head becomes ready
  // inside the block. Half of them then leave on single credits, each 13 cycles after the
  // previous release, and the rest on a credit per cycle. With last_class below zero the round
  // starts right after a core reset, so class 0 goes first.
  task automatic order_round(int last_class);
    logic [127:0] batch[$];
    int classes[$];
    int count;
    int previous;
    int waited;
    int spaced;
    int remaining;
    int first_check;
    int first_release;
    int last_release;
    int extra;

    tm_enable = 0;
    src_mode = 2;
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
      latency_low[e] = 5;
      latency_high[e] = 30;
      ready_percent[e] = 100;
    end
    auto_min_id = 0;
    tick(4);

    // Use up the credits on one class, so that its release is the last before the starvation
    if (last_class >= 0) begin
      count = credits_held() - model.stop_level;
      if (count < 1) begin
        fail($sformatf("testbench: no credit left to end on class %0d", last_class));
      end
      for (int i = 0; i < count + 2; i++) begin
        void'(offer(make_desc(4'($urandom), last_class, random_range(0, src_policies - 1)), cycle));
      end
      waited = 0;
      previous = -1;
      while ((previous != model.released || src_busy || src_queue.size() > 0) && waited < 40) begin
        previous = model.released;
        tick(50);
        waited++;
      end
      if (model.order_last != last_class) begin
        fail($sformatf("testbench: last release before the starvation from class %0d, not %0d",
                       model.order_last, last_class));
      end
    end

    // Two or three descriptors in each class of the set and in three random ones, offered
    // in a random order
    foreach (ORDER_SET[k]) begin
      classes.push_back(ORDER_SET[k]);
    end
    while (classes.size() < ORDER_CLASSES + 3) begin
      extra = random_range(0, 63);
      if (!(extra inside {classes})) begin
        classes.push_back(extra);
      end
    end
    foreach (classes[k]) begin
      count = random_range(2, 3);
      for (int i = 0; i < count; i++) begin
        batch.push_back(make_desc(4'($urandom), classes[k], random_range(0, src_policies - 1)));
      end
    end
    batch.shuffle();
    foreach (batch[i]) begin
      void'(offer(batch[i], cycle));
    end

    // Every descriptor complete, and none released without a credit
    previous = model.released;
    waited = 0;
    while ((src_busy || src_queue.size() > 0 || !engines_idle()
            || model.complete_waiting() != model.live_count()) && waited < 2000) begin
      tick();
      waited++;
    end
    tick(40);
    if (model.released != previous) begin
      fail($sformatf("%0d releases without credits", model.released - previous));
    end
    if (model.complete_waiting() != model.live_count()) begin
      fail($sformatf("%0d of %0d descriptors still incomplete before the round-robin check",
                     model.live_count() - model.complete_waiting(), model.live_count()));
    end

    // Credits up to the stop level give no release
    count = model.stop_level - credits_held();
    for (int i = 0; i < count; i++) begin
      return_credit(cycle + 3 + i);
    end
    tick(count + 12);

    model.order_check = 1;
    first_check = model.order_checks;

    // Single credits
    spaced = model.live_count() / 2;
    for (int k = 0; k < spaced; k++) begin
      previous = model.released;
      return_credit(cycle + 3);
      waited = 0;
      while (model.released == previous && waited < 40) begin
        tick();
        waited++;
      end
      tick(10);
      if (model.released != previous + 1) begin
        fail($sformatf("one credit gave %0d releases", model.released - previous));
      end
    end

    // A credit per cycle: a release in every cycle
    remaining = model.live_count();
    for (int i = 0; i < remaining; i++) begin
      return_credit(cycle + 3 + i);
    end
    order_burst = 1;
    previous = releases_seen;
    first_release = -1;
    last_release = -1;
    waited = 0;
    while (model.live_count() > 0 && waited < remaining + 60) begin
      tick();
      waited++;
      if (releases_seen != previous) begin
        if (first_release < 0) begin
          first_release = cycle;
        end
        last_release = cycle;
        previous = releases_seen;
      end
    end
    tick(8);
    order_burst = 0;
    model.order_check = 0;
    if (model.live_count() > 0) begin
      fail($sformatf("%0d descriptors left after the round-robin phase", model.live_count()));
    end else if (last_release - first_release != remaining - 1) begin
      fail($sformatf("%0d releases on a credit per cycle took %0d cycles", remaining,
                     last_release - first_release + 1));
    end
    $display("round robin from %s: %0d releases of %0d classes checked, %0d on a credit per cycle",
             (last_class < 0) ? "the core reset" : $sformatf("class %0d", last_class),
             model.order_checks - first_check, classes.size(), remaining);

    // The traffic manager returns the rest of its buffer
    src_mode = 0;
    tm_enable = 1;
    waited = 0;
    while ((credit_pending > 0 || credit_due.size() > 0) && waited < 400) begin
      tick();
      waited++;
    end
    tick(4);
  endtask

  // The count topped up to 255, the most that may be outstanding, with nothing in flight
  task automatic fill_credits();
    int held_now;
    int waited;
    waited = 0;
    while ((credit_pending > 0 || credit_due.size() > 0 || manual_credits.size() > 0) && waited < 400) begin
      tick();
      waited++;
    end
    tm_enable = 0;
    tick(4);
    held_now = credits_held();
    for (int i = 0; i < 255 - held_now; i++) begin
      manual_credits.push_back(cycle + 3 + i);
    end
    tick(255 - held_now + 8);
    if (credits_held() != 255) begin
      fail($sformatf("testbench: %0d credits held before the count range, not 255", credits_held()));
    end
  endtask

  // The count used up from 255 by picks alone, in batches of the given sizes, with 16 more
  // descriptors than credits in the last. All records are held first, and each descriptor
  // needs one engine, so a batch completes up to four descriptors a cycle and must then leave
  // at a release a cycle. Between batches the count rests, so the next batch's first pick
  // tests the count kept and the others test the count taken.
  task automatic count_down(int sizes[$]);
    int unsigned ids[$];
    int first[$];
    int total;
    int previous;
    int waited;
    int seen;
    int first_release;
    int last_release;
    int next;
    int engine;

    total = 16;
    foreach (sizes[b]) begin
      first.push_back(total - 16);
      total += sizes[b];
    end
    if (total - 16 != 255 - model.stop_level) begin
      fail($sformatf("testbench: batches of %0d picks in all, not %0d", total - 16, 255 - model.stop_level));
    end

    // Every descriptor admitted and its record held
    hold_engines();
    src_mode = 2;
    for (int i = 0; i < total; i++) begin
      ids.push_back(offer(make_desc(4'(1 << (i % 4)), random_range(0, 63), random_range(0, src_policies - 1)), cycle));
    end
    waited = 0;
    while ((src_busy || src_queue.size() > 0
            || held[0].size() + held[1].size() + held[2].size() + held[3].size() != total) && waited < 2000) begin
      tick();
      waited++;
    end
    if (held[0].size() + held[1].size() + held[2].size() + held[3].size() != total) begin
      fail($sformatf("testbench: %0d of %0d records held before the count range",
                     held[0].size() + held[1].size() + held[2].size() + held[3].size(), total));
    end
    tick(20);
    if (model.live_count() != total || model.complete_waiting() != 0) begin
      fail($sformatf("testbench: %0d descriptors in flight and %0d complete before the count range",
                     model.live_count(), model.complete_waiting()));
    end

    // Batches in the order of admission, so that no class head waits for a later batch
    foreach (sizes[b]) begin
      next = (b == sizes.size() - 1) ? total : first[b] + sizes[b];
      for (int i = first[b]; i < next; i++) begin
        engine = i % 4;
        send_held_random(engine, ids[i], cycle + 2);
      end
      previous = model.released;
      seen = releases_seen;
      first_release = -1;
      last_release = -1;
      waited = 0;
      while (waited < sizes[b] + 120) begin
        tick();
        waited++;
        if (releases_seen != seen) begin
          if (first_release < 0) begin
            first_release = cycle;
          end
          last_release = cycle;
          seen = releases_seen;
        end
      end
      $display("count range: %0d releases from a count of %0d in %0d cycles", model.released - previous,
               255 - first[b], (first_release < 0) ? 0 : last_release - first_release + 1);
      if (model.released - previous != sizes[b]) begin
        fail($sformatf("%0d credits above the stop level of %0d gave %0d releases",
                       255 - first[b] - model.stop_level, model.stop_level, model.released - previous));
      end else if (last_release - first_release != sizes[b] - 1) begin
        fail($sformatf("%0d releases from a count of %0d took %0d cycles", sizes[b], 255 - first[b],
                       last_release - first_release + 1));
      end
    end
    drain(3000);
  endtask

  // A pick in every cycle from 255 down to the stop level. Then rests at 128 and at 8, where
  // bit 7 and bit 3 alone keep the count above the stop level, and at every count below 8.
  task automatic credit_range();
    int sizes[$];
    fill_credits();
    count_down('{255 - model.stop_level});
    sizes = '{127, 120};
    for (int i = model.stop_level; i < 8; i++) begin
      sizes.push_back(1);
    end
    fill_credits();
    count_down(sizes);
  endtask

  //--------------------------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------------------------

  task automatic test_workload();
    int first;
    real figure;
    realtime window_start;
    realtime window_end;
    start_run(0);
    tm_buffer = 64;
    write_policies(64);
    open_admission();
    wait_open(2000);
    traffic(100, 0, 100, NSLOTS - 40);
    set_pattern(320, 100, NSLOTS - 40);

    while (model.admitted == 0) begin
      tick();
    end
    first = cycle + 3 * NSLOTS;
    tick(3 * NSLOTS);
    window_start = $realtime;
    tick(26 * 320);
    window_end = $realtime;
    figure = window_figure(first, first + 26 * 320);
    $display("FIGURE throughput_pct %0.1f", figure);

    // Sustained window, which the power analysis reads
    $display("FIGURE window_start_ns %0.3f", window_start);
    $display("FIGURE window_end_ns %0.3f", window_end);
    period = 0;
    drain(3000);
    check_counters();
  endtask

  task automatic test_single_flow();
    int first;
    real figure;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);
    model.prompt = 1;

    // One flow, equal engine latency, so descriptors complete in order
    traffic(100, 0, 150, 150);
    src_class_low = 17;
    src_class_high = 17;
    while (model.admitted == 0) begin
      tick();
    end
    first = cycle + 400;
    tick(400 + 2000);
    figure = window_figure(first, first + 2000);
    $display("FIGURE single_class_pct %0.1f", figure);
    if (figure < 100.0) begin
      fail($sformatf("one order class carried %0.1f%% of a release per cycle", figure));
    end

    // Varied latency: completions out of order inside the class
    for (int e = 0; e < 4; e++) begin
      latency_low[e] = 60;
      latency_high[e] = 260;
    end
    tick(2000);

    // All masks, zero included, still one class
    src_mask_mode = 2;
    for (int e = 0; e < 4; e++) begin
      latency_low[e] = 1;
      latency_high[e] = 40;
    end
    tick(1000);
    drain(2000);
    check_counters();
  endtask

  // Permutation number p of the four engines
  function automatic void permutation(int p, output int order[4]);
    int pool[$];
    int pick;
    pool = '{0, 1, 2, 3};
    for (int i = 0; i < 4; i++) begin
      pick = p % (4 - i);
      p = p / (4 - i);
      order[i] = pool[pick];
      pool.delete(pick);
    end
  endfunction

  task automatic test_joins();
    int order[4];
    int unsigned id;
    int unsigned first;
    int unsigned second;
    int slot;
    int due;
    int base;
    int cls;
    int last_engine;
    int others[3] = '{0, 1, 3};
    int other;
    int audit_policy;
    logic [3:0] expected_drops;
    logic [3:0] audit_mask;
    logic [159:0] data;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);

    // Audit policies: 16 enforces every engine, 17 to 19 only the intrusion, malware or
    // application engine
    policy_write(16, {18'($urandom), 5'($urandom), 1'b1, 4'b1111});
    for (int k = 0; k < 3; k++) begin
      policy_write(17 + k, {18'($urandom), 5'($urandom), 1'b1, 4'(1 << others[k])});
    end
    open_admission();
    wait_open(2000);
    hold_engines();
    src_mode = 2;
    model.prompt = 1;
    drop_percent = 30;
    mirror_percent = 30;

    // Every order of the four verdicts, one cycle apart and then with random gaps
    for (int p = 0; p < 48; p++) begin
      permutation(p % 24, order);
      id = offer(make_desc(4'b1111, random_range(0, 63), random_range(0, 15)), 0);
      wait_records(id, 4'b1111, 200, slot);
      due = cycle + 3;
      for (int i = 0; i < 4; i++) begin
        send_held_random(order[i], id, due);
        due += (p < 24) ? 1 : random_range(0, 3);
      end
      wait_released(id, 100);
    end

    // Four verdicts for one slot in one cycle
    for (int p = 0; p < 8; p++) begin
      id = offer(make_desc(4'b1111, random_range(0, 63), random_range(0, 15)), 0);
      wait_records(id, 4'b1111, 200, slot);
      for (int e = 0; e < 4; e++) begin
        send_held_random(e, id, cycle + 3);
      end
      wait_released(id, 100);
    end

    // Data-loss drop under an audit policy beside an enforced drop of each other engine. In
    // A1 the data-loss drop turns into a mirror, and the other drop must still decide.
    for (int k = 0; k < 12; k++) begin
      audit_policy = (k % 2 == 0) ? 16 : 17 + k / 4;
      audit_mask = 4'b0100 | 4'(1 << others[k / 4]);
      if (k % 4 == 3) begin
        audit_mask = 4'b1111;
      end
      id = offer(make_desc(audit_mask, random_range(0, 63), audit_policy), 0);
      wait_records(id, audit_mask, 200, slot);
      due = cycle + 3;
      send_held(2, id, due + ((k % 4 < 2) ? 0 : 2), 1, 0, 20'($urandom));
      for (int e = 0; e < 4; e++) begin
        if (e != 2 && audit_mask[e]) begin
          send_held(e, id, due + ((k % 4 < 2) ? 2 : 0), e == others[k / 4], 0, 20'($urandom));
        end
      end
      wait_released(id, 100);
      if (release_data.exists(id)) begin
        data = release_data[id];
        if (inject == "audit") begin
          data[128] = 1'b0;
        end
        if (!data[128] || !data[131 + others[k / 4]] || !data[130]) begin
          fail($sformatf("audit case: descriptor %0d (mask %b, policy %0d) left with drop %b, audit %b, enforced drops %b",
                         id, audit_mask, audit_policy, data[128], data[130], data[134:131]));
        end
        if (rev_a1 && data[133]) begin
          fail($sformatf("audit case: descriptor %0d shows the data-loss drop as enforced in A1", id));
        end
      end
    end

    // A1 only: a data-loss drop under an audit policy with no other enforced drop leaves as
    // forward-with-mirror, and a policy without the audit bit still enforces it
    if (rev_a1) begin
      policy_write(20, {18'($urandom), 5'($urandom), 1'b1, 4'b0100});
      policy_write(21, {18'($urandom), 5'($urandom), 1'b0, 4'b1111});
      for (int k = 0; k < 12; k++) begin
        other = others[k % 3];
        audit_mask = (k < 3) ? 4'b0100 : 4'b0100 | 4'(1 << other);
        audit_policy = (k < 3 || k >= 6) ? 20 : 16;
        if (k >= 9) begin
          audit_policy = 21;
        end
        id = offer(make_desc(audit_mask, random_range(0, 63), audit_policy), 0);
        wait_records(id, audit_mask, 200, slot);
        due = cycle + 3;
        send_held(2, id, due + ((k % 2 == 0) ? 0 : 2), 1, 0, 20'($urandom));
        if (k >= 3) begin
          send_held(other, id, due + ((k % 2 == 0) ? 2 : 0), k >= 6, 0, 20'($urandom));
        end
        wait_released(id, 100);
        if (release_data.exists(id)) begin
          data = release_data[id];
          expected_drops = (k >= 9) ? audit_mask : 4'b0000;
          if (data[128] != (k >= 9) || data[129] != (k < 9) || data[130] != (k < 9)
              || data[134:131] != expected_drops) begin
            fail($sformatf("A1 audit case: descriptor %0d (mask %b, policy %0d) left with drop %b, mirror %b, audit %b, enforced drops %b",
                           id, audit_mask, audit_policy, data[128], data[129], data[130], data[134:131]));
          end
        end
      end
    end

    // Successor's last verdict from 3 cycles before to 8 cycles after its predecessor's pick
    for (int d = -3; d <= 8; d++) begin
      cls = random_range(0, 63);
      first = offer(make_desc(4'b1111, cls, random_range(0, 15)), 0);
      second = offer(make_desc(4'b1111, cls, random_range(0, 15)), 0);
      wait_records(first, 4'b1111, 200, slot);
      wait_records(second, 4'b1111, 200, slot);
      last_engine = random_range(0, 3);
      base = cycle + 6;
      for (int e = 0; e < 4; e++) begin
        if (e != last_engine) begin
          send_held_random(e, second, base - 3);
        end
        send_held_random(e, first, base);
      end
      // The predecessor is picked at base + 4
      send_held_random(last_engine, second, base + 4 + d);
      wait_released(second, 100);
      if (release_at[first] - 1 != base + 8) begin
        $display("note: predecessor sent %0d cycles after its last verdict", release_at[first] - 1 - base);
      end
    end

    // Zero mask alone, behind a waiting head, and as a stream
    for (int p = 0; p < 4; p++) begin
      id = offer(make_desc(4'b0000, random_range(0, 63), random_range(0, 15)), 0);
      wait_released(id, 100);
      $display("zero-mask descriptor %0d sent %0d cycles after admission", id, release_at[id] - 1 - admit_at[id]);
    end
    cls = random_range(0, 63);
    first = offer(make_desc(4'b0101, cls, random_range(0, 15)), 0);
    second = offer(make_desc(4'b0000, cls, random_range(0, 15)), 0);
    wait_records(first, 4'b0101, 200, slot);
    tick(30);
    if (release_at.exists(second)) begin
      fail("zero-mask descriptor left ahead of its class head");
    end
    send_held_random(0, first, cycle + 2);
    send_held_random(2, first, cycle + 5);
    wait_released(second, 100);
    cls = random_range(0, 63);
    for (int p = 0; p < 16; p++) begin
      id = offer(make_desc(4'b0000, cls, random_range(0, 15)), 0);
    end
    wait_released(id, 200);

    // Join storm over many classes with short latencies
    model.prompt = 0;
    traffic(100, 2, 1, 24);
    src_policies = 16;
    tick(1500);
    drain(2000);
    check_counters();
  endtask

  task automatic test_unexpected();
    int unsigned id;
    int slot;
    int t;
    int gaps[5] = '{1, 2, 3, 5, 20};
    logic [3:0] mask;
    int unsigned one;
    int unsigned two;
    int slot_one;
    int slot_two;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);
    hold_engines();
    src_mode = 2;

    // A second verdict after an accepted one: the first stays in force
    for (int e = 0; e < 4; e++) begin
      foreach (gaps[g]) begin
        id = offer(make_desc(4'b1111, random_range(0, 63), random_range(0, 15)), 0);
        wait_records(id, 4'b1111, 200, slot);
        t = cycle + 3;
        send_held(e, id, t, 1, 0, 20'($urandom));
        send_raw(e, slot, t + gaps[g], 0, 1, 20'($urandom));
        for (int f = 0; f < 4; f++) begin
          if (f != e) begin
            send_held_random(f, id, t + 25);
          end
        end
        wait_released(id, 100);
      end
    end

    // A second verdict after the slot completed, before and after its release
    for (int k = 1; k <= 12; k++) begin
      id = offer(make_desc(4'b1111, random_range(0, 63), random_range(0, 15)), 0);
      wait_records(id, 4'b1111, 200, slot);
      t = cycle + 3;
      for (int e = 0; e < 4; e++) begin
        send_held_random(e, id, t);
      end
      send_raw(k % 4, slot, t + k, 1, 1, 20'($urandom));
      wait_released(id, 100);
      tick(4);
    end

    // Free slots, with nothing in flight
    tick(20);
    for (int k = 0; k < 40; k++) begin
      send_raw(k % 4, (k < 8) ? slot ^ k : random_range(0, NSLOTS - 1), cycle + 2 + k / 4, 1, 0, 20'($urandom));
    end
    tick(30);

    // Slot numbers at or above the slot count
    if (NSLOTS < 512) begin
      for (int k = 0; k < 8; k++) begin
        send_raw(k % 4, random_range(NSLOTS, 511), cycle + 2 + k, 1, 1, 20'($urandom));
      end
      tick(20);
    end else begin
      $display("note: no slot number lies at or above the slot count of %0d", NSLOTS);
    end

    // Engines outside the mask, before, between and after the expected verdicts
    for (int m = 1; m < 15; m++) begin
      mask = 4'(m);
      id = offer(make_desc(mask, random_range(0, 63), random_range(0, 15)), 0);
      wait_records(id, mask, 200, slot);
      t = cycle + 3;
      for (int e = 0; e < 4; e++) begin
        if (!mask[e]) begin
          send_raw(e, slot, t, 1, 1, 20'($urandom));
          send_raw(e, slot, t + 1, 1, 0, 20'($urandom));
          send_raw(e, slot, t + 9, 0, 1, 20'($urandom));
        end else begin
          send_held_random(e, id, t + 4 + e);
        end
      end
      wait_released(id, 100);
      tick(4);
    end

    // Expected and unexpected verdicts for two slots in one cycle
    for (int k = 0; k < 6; k++) begin
      one = offer(make_desc(4'b0011, random_range(0, 63), random_range(0, 15)), 0);
      two = offer(make_desc(4'b1100, random_range(0, 63), random_range(0, 15)), 0);
      wait_records(one, 4'b0011, 200, slot_one);
      wait_records(two, 4'b1100, 200, slot_two);
      t = cycle + 3;
      send_held_random(0, one, t);
      send_raw(1, slot_two, t, 1, 0, 20'($urandom));
      send_held_random(2, two, t);
      send_raw(3, slot_one, t, 1, 0, 20'($urandom));
      send_held_random(1, one, t + 1 + k);
      send_held_random(3, two, t + 1 + k);
      send_raw(0, slot_one, t + 1 + k, 0, 0, 20'($urandom));
      send_raw(2, slot_two, t + 1 + k, 0, 1, 20'($urandom));
      wait_released(one, 100);
      wait_released(two, 100);
    end

    drain(1000);
    check_counters();
  endtask

  // Classes of a bank fill by slot. The parity to be freed is split by its row in the other
  // bank (a row of its own, first or second slot of a shared row), and the rest is ballast.
  function automatic int fill_class(int parity, int slot);
    if (slot % 2 != parity) begin
      return 48 + (slot / 2) % 16;
    end else if (slot >= 256) begin
      return (slot / 2) % 16;
    end else if ((slot / 2) % 2 == 0) begin
      return 16 + (slot / 4) % 16;
    end
    return 32 + (slot / 4) % 16;
  endfunction

  // Bank 1 - parity filled to all of its 256 rows while bank parity is read, then read while
  // it is full. Call it right after a core reset, since only then does the nth descriptor take
  // slot n, with the even slots in bank 0.
  task automatic bank_fill(int parity);
    int unsigned ids[NSLOTS];
    int unsigned added[96];
    int slot;
    int start;
    int seen;
    int last_record;
    int last_release;
    int hits;
    int wait_limit;
    int unsigned train[4][$];
    int unsigned first;
    int read_slot;

    hold_engines();
    src_mode = 2;
    for (int s = 0; s < NSLOTS; s++) begin
      ids[s] = offer(make_desc(4'b0001, fill_class(parity, s), random_range(0, 15)), 0);
    end
    for (int s = 0; s < NSLOTS; s++) begin
      wait_records(ids[s], 4'b0001, 2000, slot);
      if (slot != s) begin
        fail($sformatf("bank fill: descriptor %0d of the fill took slot %0d after a reset", s, slot));
        return;
      end
    end

    // The first slot read goes back to the candidate of its own bank, so we spend a second
    // slot on it
    send_held_random(0, ids[2 + parity], cycle + 2);
    tick(40);

    // Rows of their own and first slots, then second slots
    start = cycle;
    for (int s = parity; s < NSLOTS; s += 2) begin
      if (s == 2 + parity) begin
        continue;
      end
      if (s >= 256 || (s / 2) % 2 == 0) begin
        send_held_random(0, ids[s], start + 2);
      end else begin
        send_held_random(0, ids[s], start + 80);
      end
    end
    for (int k = 0; k < 96; k++) begin
      added[k] = offer(make_desc(4'b0001, 16 + k % 32, random_range(0, 15)), start + 12);
    end

    // Every row of the receiving bank filled before the reads end
    seen = 0;
    wait_limit = 0;
    while (seen < 96 && wait_limit < 1000) begin
      seen = 0;
      foreach (added[k]) begin
        if (held_slot(0, added[k]) >= 0) begin
          seen++;
        end
      end
      tick();
      wait_limit++;
    end
    last_record = cycle - 1;
    for (int s = parity; s < NSLOTS; s += 2) begin
      wait_released(ids[s], 400);
    end
    last_release = 0;
    for (int s = parity; s < NSLOTS; s += 2) begin
      if (release_at.exists(ids[s]) && release_at[ids[s]] > last_release) begin
        last_release = release_at[ids[s]];
      end
    end
    $display("bank fill %0d: %0d descriptors admitted into bank %0d, the last %0d cycles before the last release from bank %0d",
             parity, seen, 1 - parity, last_release - last_record, parity);
    if (seen < 96 || last_release - last_record < 12) begin
      fail($sformatf("bank fill %0d: bank %0d took %0d descriptors, the last %0d cycles before the reads of bank %0d ended (96, 12 or more expected)",
                     parity, 1 - parity, seen, last_release - last_record, parity));
    end

    // Read the full bank one descriptor at a time. The slot read keeps its row as the new
    // candidate, and the partner slot stays barred although it is free, so of the admissions
    // made during the next train of reads from the other bank only the first may enter.
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < 6; n++) begin
        train[q].push_back(offer(make_desc(4'b0001, q, random_range(0, 15)), 0));
      end
    end
    foreach (train[q]) begin
      foreach (train[q][n]) begin
        wait_records(train[q][n], 4'b0001, 400, slot);
      end
    end
    hits = 0;
    foreach (added[k]) begin
      read_slot = held_slot(0, added[k]);
      send_held_random(0, added[k], cycle + 2);
      wait_released(added[k], 100);
      tick(4);
      start = cycle;
      while (train[k % 4].size() > 0) begin
        send_held_random(0, train[k % 4].pop_front(), start + 2);
      end
      first = offer(make_desc(4'b0001, 8, random_range(0, 15)), start + 7);
      for (int n = 0; n < 6; n++) begin
        train[k % 4].push_back(offer(make_desc(4'b0001, k % 4, random_range(0, 15)), start + 7));
      end
      wait_records(first, 4'b0001, 200, slot);
      if (slot == read_slot) begin
        hits++;
      end
      tick(30);
    end
    $display("bank fill %0d: %0d of 96 admissions took the slot just read from the full bank", parity, hits);
    if (hits < 48) begin
      fail($sformatf("bank fill %0d: the admission after a read from the full bank took its slot only %0d times", parity, hits));
    end
    drain(3000);
  endtask

  task automatic test_same_word();
    int unsigned ids[8];
    int slots[8];
    int unsigned d0;
    int unsigned d1;
    int unsigned d2;
    int unsigned d3;
    int unsigned d4;
    int slot;
    int t;
    int read_index;
    int write_index;
    int hits;
    int class_a;
    int class_b;
    int count;
    int wait_limit;
    bvjr_desc item;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);

    // Both banks filled, each from a core reset
    bank_fill(0);
    apb_write(12'(ADDR_QUIET), 32'd100);
    wait_settings(50);
    core_reset(64);
    wait_open(2000);
    bank_fill(1);

    hold_engines();
    src_mode = 2;
    model.prompt = 1;

    // Two slots of one verdict word: one is read while the other is written
    hits = 0;
    for (int trial = 0; trial < 18; trial++) begin
      for (int i = 0; i < 8; i++) begin
        ids[i] = offer(make_desc(4'b1111, (trial * 8 + i) % 64, random_range(0, 15)), 0);
      end
      for (int i = 0; i < 8; i++) begin
        wait_records(ids[i], 4'b1111, 300, slots[i]);
      end
      read_index = -1;
      write_index = -1;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (slots[i] >= 0 && (slots[i] ^ 1) == slots[j] && slots[i][0] == trial / 9
              && (read_index < 0 || slots[i] == 6 || slots[i] == 7)) begin
            read_index = i;
            write_index = j;
          end
        end
      end
      t = cycle + 4;
      if (read_index >= 0) begin
        hits++;
        if (trial < 2) begin
          $display("verdict word case: slot %0d read while slot %0d is written", slots[read_index], slots[write_index]);
        end
        for (int e = 0; e < 4; e++) begin
          send_held_random(e, ids[read_index], t);
          send_held_random(e, ids[write_index], t + trial % 9);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (i != read_index && i != write_index) begin
          for (int e = 0; e < 4; e++) begin
            send_held_random(e, ids[i], t + 30 + i);
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        wait_released(ids[i], 200);
      end
    end
    $display("verdict word case reached in %0d of 18 trials", hits);
    if (hits == 0) begin
      fail("no two descriptors shared a verdict word");
    end

    // A list read of one class while another class appends into the same list word
    hits = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      class_a = random_range(0, 31);
      class_b = class_a + 32;
      d0 = offer(make_desc(4'b0001, class_a, random_range(0, 15)), 0);
      d1 = offer(make_desc(4'b0001, class_a, random_range(0, 15)), 0);
      d2 = offer(make_desc(4'b0001, class_b, random_range(0, 15)), 0);
      d3 = offer(make_desc(4'b0001, class_a, random_range(0, 15)), 0);
      wait_records(d0, 4'b0001, 200, slot);
      wait_records(d1, 4'b0001, 200, slots[1]);
      wait_records(d2, 4'b0001, 200, slots[2]);
      wait_records(d3, 4'b0001, 200, slot);
      if (slots[1] / 4 == slots[2] / 4) begin
        hits++;
      end
      send_held_random(0, d1, cycle + 2);
      send_held_random(0, d3, cycle + 3);
      t = cycle + 8;
      send_held_random(0, d0, t);
      d4 = offer(make_desc(4'b0001, class_b, random_range(0, 15)), t + offset);
      wait_released(d3, 100);
      wait_records(d4, 4'b0001, 200, slot);
      send_held_random(0, d2, cycle + 2);
      send_held_random(0, d4, cycle + 2);
      wait_released(d4, 100);
      if (admit_at[d4] != t + offset) begin
        $display("note: append admitted at offset %0d instead of %0d", admit_at[d4] - t, offset);
      end
    end
    $display("list word case reached in %0d of 11 trials", hits);
    if (hits == 0) begin
      fail("no list read met an append of another class in the same word");
    end

    // An append to a class in the cycle in which its tail's list entry is read
    for (int offset = -2; offset <= 8; offset++) begin
      class_a = random_range(0, 63);
      d0 = offer(make_desc(4'b0011, class_a, random_range(0, 15)), 0);
      d1 = offer(make_desc(4'b0011, class_a, random_range(0, 15)), 0);
      wait_records(d0, 4'b0011, 200, slot);
      wait_records(d1, 4'b0011, 200, slot);
      send_held_random(0, d1, cycle + 2);
      send_held_random(1, d1, cycle + 2);
      t = cycle + 8;
      send_held_random(0, d0, t);
      send_held_random(1, d0, t);
      d2 = offer(make_desc(4'b0011, class_a, random_range(0, 15)), t + offset);
      wait_records(d2, 4'b0011, 200, slot);
      send_held_random(0, d2, cycle + 2);
      send_held_random(1, d2, cycle + 3);
      wait_released(d2, 100);
    end

    // Admission and release in one descriptor bank: fill every slot, then free only even slots
    model.prompt = 0;
    src_mode = 1;
    src_percent = 100;
    src_mask_mode = 0;
    src_mask = 4'b0001;
    src_class_low = 0;
    src_class_high = 31;
    wait_limit = 0;
    while (model.live_count() < NSLOTS && wait_limit < 4000) begin
      tick();
      wait_limit++;
    end
    if (model.live_count() < NSLOTS) begin
      fail($sformatf("only %0d of %0d slots filled", model.live_count(), NSLOTS));
    end
    tick(40);
    auto_min_id = next_id;
    src_class_low = 32;
    src_class_high = 63;
    engine_hold[0] = 0;
    latency_low[0] = 20;
    latency_high[0] = 60;
    even_new = 0;
    odd_new = 0;
    count = 0;
    for (int k = 0; k < 32; k++) begin
      foreach (model.class_queue[k][i]) begin
        item = model.class_queue[k][i];
        if (item.slot < 0 || item.slot % 2 == 1) begin
          break;
        end
        send_held_random(0, item.id, cycle + 2 + count);
        count++;
      end
    end
    $display("bank case: %0d even-slot descriptors freed", count);
    tick(1500);
    $display("bank case: %0d new descriptors in even slots, %0d in odd slots", even_new, odd_new);
    if (even_new < 100) begin
      fail("bank case: too few admissions while one bank was full");
    end
    drain(3000);
    check_counters();
  endtask

  task automatic test_backpressure();
    int backlog;
    int previous;
    int credit_edge;
    int met;
    int seen;
    int waited;
    int wait_limit;
    int first_seen;
    int second_seen;
    tm_enable = 0;

    // Forty credits while rst_n is low. They break the interface's rule for rel_credit, but
    // the count must lose them, and the round robin below fails on any release before its
    // own credits.
    fork
      start_run(0);
      begin
        tick(30);
        for (int i = 0; i < 40; i++) begin
          manual_credits.push_back(cycle + 3 + i);
        end
      end
    join
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);

    // Round robin from the core reset, with no credit returned before it
    order_round(-1);

    // One engine stops taking records, the others go on
    traffic(100, 1, 30, 120);
    tick(300);
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 0;
      backlog = 0;
      for (int k = 0; k < 400; k++) begin
        tick();
        if (model.dispatch_queue[e].size() > backlog) begin
          backlog = model.dispatch_queue[e].size();
        end
      end
      $display("engine %0d stopped: up to %0d records waited for it", e, backlog);
      if (backlog < 8) begin
        fail($sformatf("engine %0d held the others back after %0d records, the FIFO holds 8", e, backlog));
      end
      ready_percent[e] = 100;
      tick(200);
    end
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 50;
    end
    tick(600);
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 10;
    end
    tick(300);
    drain(3000);

    // Full occupancy: verdicts withheld until every slot and both waiting places are taken
    traffic(100, 1, 30, 120);
    hold_engines();
    wait_limit = 0;
    while (model.live_count() < model.nslots + 2 && wait_limit < 4000) begin
      tick();
      wait_limit++;
    end
    tick(20);
    if (model.live_count() != model.nslots + 2) begin
      fail($sformatf("full occupancy reached %0d descriptors accepted and not released, expected %0d",
                     model.live_count(), model.nslots + 2));
    end
    previous = model.admitted;
    for (int k = 0; k < 300; k++) begin
      tick();
      if (desc_tready) begin
        fail($sformatf("desc_tready high with %0d descriptors accepted and not released", model.live_count()));
        break;
      end
    end
    if (model.admitted != previous) begin
      fail("descriptor admitted with every slot and both waiting places taken");
    end
    $display("full occupancy: %0d descriptors in flight", model.live_count());
    drain(4000);

    // Round robin from the class of the last release, at class 20 and above it
    order_round(20);
    order_round(45);

    // Credit starvation: the traffic manager stops returning credits
    traffic(100, 2, 5, 20);
    tm_enable = 0;
    wait_limit = 0;
    previous = -1;
    while (previous != model.released && wait_limit < 40) begin
      previous = model.released;
      tick(50);
      wait_limit++;
    end
    tick(200);
    if (model.released != previous) begin
      fail("releases went on without credits");
    end
    $display("credits used up after %0d releases, %0d descriptors waiting", model.released, model.live_count());

    // Single credits, and a second one at every offset from 0 to 10 cycles. A credit sampled
    // at edge k allows a pick at edge k + 2, and the bench samples that release at k + 7.
    for (int k = 0; k < 8; k++) begin
      previous = model.released;
      credit_edge = cycle + 3;
      manual_credits.push_back(credit_edge);
      waited = 0;
      while (model.released == previous && waited < 40) begin
        tick();
        waited++;
      end
      if (model.released != previous + 1) begin
        fail($sformatf("one credit gave %0d releases", model.released - previous));
      end else if (cycle != credit_edge + 7) begin
        fail($sformatf("release seen %0d cycles after its credit, not 7", cycle - credit_edge));
      end
      tick(12);
      if (model.released != previous + 1) begin
        fail($sformatf("one credit gave %0d releases", model.released - previous));
      end
    end
    for (int d = 0; d <= 10; d++) begin
      previous = model.released;
      credit_edge = cycle + 3;
      manual_credits.push_back(credit_edge);
      if (d == 0) begin
        manual_credits.push_back(credit_edge + 1);
      end else begin
        manual_credits.push_back(credit_edge + d);
      end
      first_seen = -1;
      second_seen = -1;
      seen = releases_seen;
      for (int k = 0; k < d + 24; k++) begin
        tick();
        if (releases_seen != seen && first_seen < 0) begin
          first_seen = cycle;
        end else if (releases_seen != seen && second_seen < 0) begin
          second_seen = cycle;
        end
        seen = releases_seen;
      end
      if (model.released != previous + 2) begin
        fail($sformatf("two credits %0d cycles apart gave %0d releases", d, model.released - previous));
      end else if (first_seen != credit_edge + 7 || second_seen != credit_edge + ((d == 0) ? 1 : d) + 7) begin
        fail($sformatf("two credits %0d cycles apart: releases seen %0d and %0d cycles after the first credit",
                       d, first_seen - credit_edge, second_seen - credit_edge));
      end
    end

    // A1 only: trains of six credits at the stop level of 4, one every 1 to 3 cycles. At a gap
    // of 2 each credit arrives at the edge of the pick that the one before allowed.
    if (rev_a1) begin
      for (int gap = 1; gap <= 3; gap++) begin
        previous = model.released;
        credit_edge = cycle + 3;
        for (int i = 0; i < 6; i++) begin
          manual_credits.push_back(credit_edge + gap * i);
        end
        met = 0;
        seen = releases_seen;
        for (int k = 0; k < 6 * gap + 24; k++) begin
          tick();
          // The pick is four edges before the one that samples rel_valid
          if (releases_seen != seen && cycle - 5 >= credit_edge && cycle - 5 <= credit_edge + gap * 5
              && (cycle - 5 - credit_edge) % gap == 0) begin
            met++;
          end
          seen = releases_seen;
        end
        $display("credit train at the stop level, a credit every %0d cycles: %0d releases, %0d picks on a credit edge",
                 gap, model.released - previous, met);
        if (model.released != previous + 6) begin
          fail($sformatf("six credits %0d cycles apart at the stop level gave %0d releases", gap, model.released - previous));
        end
        if (gap == 2 && met == 0) begin
          fail("testbench: no pick fell on the edge of a credit in the credit train");
        end

        // The count is back at the stop level: one credit gives one release
        previous = model.released;
        manual_credits.push_back(cycle + 3);
        tick(40);
        if (model.released != previous + 1) begin
          fail($sformatf("one credit after the train gave %0d releases", model.released - previous));
        end
      end
    end

    // All masks, random back-pressure and credit return
    tm_enable = 1;
    tm_percent = 50;
    traffic(100, 2, 1, 200);
    for (int e = 0; e < 4; e++) begin
      ready_percent[e] = 70;
    end
    tick(1500);
    drain(3000);
    credit_range();
    check_counters();
  endtask

  task automatic test_cover();
    int first;
    real figure;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);
    traffic(100, 0, NSLOTS - 112, NSLOTS - 12);
    set_pattern(320, NSLOTS - 112, NSLOTS - 12);
    engine_latency_min = 1 << 30;
    engine_latency_max = -1;
    while (model.admitted == 0) begin
      tick();
    end
    first = cycle + 3 * NSLOTS;
    tick(3 * NSLOTS + 13 * 320);
    figure = window_figure(first, first + 13 * 320);
    $display("FIGURE cover_throughput_pct %0.1f", figure);
    $display("engine latencies taken: %0d to %0d cycles from the dispatch take to the verdict take",
             engine_latency_min, engine_latency_max);
    period = 0;
    drain(3000);
    check_counters();
  endtask

  // The band lies 22 to 62 cycles below the cover. A descriptor holds its slot for about 10
  // cycles plus the largest of its four latencies, on average NSLOTS - 20 cycles, so the
  // slots cover the band and a stall in the window counts against the block.
  task automatic test_cover_varied();
    int first;
    int previous;
    int stalls;
    int stalls_free;
    real figure;
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    open_admission();
    wait_open(2000);
    traffic(100, 0, NSLOTS - 62, NSLOTS - 22);
    set_pattern(320, NSLOTS - 62, NSLOTS - 22);
    while (model.admitted == 0) begin
      tick();
    end
    tick(3 * NSLOTS);

    // Stalls in the window, and those with fewer than NSLOTS descriptors in flight
    first = cycle;
    stalls = stall_cycles;
    stalls_free = 0;
    for (int k = 0; k < 13 * 320; k++) begin
      previous = stall_cycles;
      tick();
      if (stall_cycles != previous && model.live_count() < NSLOTS) begin
        stalls_free++;
      end
    end
    figure = window_figure(first, first + 13 * 320);
    $display("FIGURE cover_varied_throughput_pct %0.1f", figure);
    $display("%0d stall cycles in the window, %0d of them with fewer than %0d descriptors in flight",
             stall_cycles - stalls, stalls_free, NSLOTS);
    if (figure < 100.0) begin
      fail($sformatf("%0.1f%% of a descriptor a cycle at engine latencies of %0d to %0d cycles",
                     figure, NSLOTS - 62, NSLOTS - 22));
    end
    period = 0;
    drain(3000);
    check_counters();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped[22] = '{12'h00c, 12'h010, 12'h080, 12'h0fc, 12'h158, 12'h15c, 12'h1f8,
                                  12'h200, 12'h3fc, 12'h500, 12'h600, 12'h7fc, 12'h800, 12'hffc,
                                  12'h001, 12'h002, 12'h003, 12'h006, 12'h009, 12'h101, 12'h106,
                                  12'h157};
    logic [11:0] unaligned_policy[4] = '{12'h401, 12'h402, 12'h403, 12'h4fd};
    bit seen;
    int closed;
    int stalls;
    int unsigned held_up[$];
    start_run(0);
    tm_buffer = 64;

    // Holding register before any low word, then reset values
    apb_read(12'h104 + 8 * 3, data);
    if (data != 32'd0) begin
      fail($sformatf("COUNT_HI[3] reads %h before any low word", data));
    end
    apb_read(12'(ADDR_CTRL), data);
    apb_read(12'(ADDR_QUIET), data);
    wait_settings(50);
    apb_read(12'(ADDR_STATUS), data);
    if (data != 32'd0) begin
      fail($sformatf("STATUS reads %h with the core running and no copy in flight", data));
    end
    check_counters();

    // Unmapped and unaligned addresses
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data);
      apb_write(unmapped[k], $urandom | 1);
    end
    apb_read(12'(ADDR_CTRL), data);
    apb_read(12'(ADDR_QUIET), data);

    // Read-only registers ignore writes
    apb_write(12'(ADDR_STATUS), 32'hffff_ffff);
    for (int n = 0; n < COUNTERS; n++) begin
      apb_write(12'(12'h100 + 8 * n), $urandom | 1);
      apb_write(12'(12'h104 + 8 * n), $urandom | 1);
    end
    apb_read(12'(ADDR_STATUS), data);
    check_counters();

    // Read and write registers, reserved bits included
    for (int k = 0; k < 4; k++) begin
      apb_write(12'(ADDR_QUIET), $urandom);
      apb_read(12'(ADDR_QUIET), data);
    end
    apb_write(12'(ADDR_QUIET), 32'h0000_0280);
    apb_write(12'(ADDR_CTRL), 32'hffff_fffe);
    apb_read(12'(ADDR_CTRL), data);
    apb_write(12'(ADDR_CTRL), 32'hffff_ffff);
    apb_read(12'(ADDR_CTRL), data);
    apb_write(12'(ADDR_CTRL), 32'd0);
    apb_read(12'(ADDR_CTRL), data);
    wait_settings(50);

    // Policy table: write all, read all, then unaligned writes that must change nothing
    write_policies(64);
    for (int i = 0; i < 64; i++) begin
      apb_read(12'(12'h400 + 4 * i), data);
    end
    foreach (unaligned_policy[k]) begin
      apb_write(unaligned_policy[k], 32'h0fff_ffff ^ $urandom);
      apb_read(unaligned_policy[k], data);
      apb_read(12'(unaligned_policy[k] & 12'hffc), data);
    end

    // Traffic with policy writes and counter reads under way
    open_admission();
    wait_open(2000);
    traffic(100, 2, 20, 150);
    drop_percent = 40;
    mirror_percent = 40;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          policy_write(random_range(0, 63), 28'($urandom));
          repeat (random_range(0, 6)) @(posedge pclk);
        end
      end
      begin
        for (int k = 0; k < 30; k++) begin
          tick(60);
          read_counter(k % COUNTERS);
        end
      end
    join

    // One holding register for all counters
    apb_read(12'h100 + 8 * 4, data);
    apb_read(12'h100 + 8 * 7, data);
    apb_read(12'h104 + 8 * 4, data);
    if (data != 32'd0) begin
      fail($sformatf("COUNT_HI reads %h, expected the high word of counter 7", data));
    end

    // Admission closed and opened by CTRL.ADMIT, while what was accepted still leaves
    apb_write(12'(ADDR_CTRL), 32'd0);
    $display("cycle %0d: CTRL.ADMIT cleared by an access from cycle %0d", cycle, apb_last_start);
    wait_settings(50);
    repeat (4) @(posedge pclk);
    closed = cycle;
    stalls = stall_cycles;
    tick(400);
    if (last_admit_cycle > closed) begin
      fail($sformatf("descriptor admitted at cycle %0d with ADMIT at 0 since cycle %0d", last_admit_cycle, closed));
    end
    if (stall_cycles - stalls < 350) begin
      fail("source was not stalled while admission was closed");
    end
    if (model.live_count() > 0) begin
      fail($sformatf("%0d descriptors accepted before ADMIT was cleared not released within 400 cycles: %s",
                     model.live_count(), model.describe_live(4)));
      foreach (model.live[id]) begin
        held_up.push_back(id);
      end
    end
    open_admission();
    closed = cycle;
    while (last_admit_cycle < closed && cycle < closed + 300) begin
      tick();
    end
    if (last_admit_cycle < closed) begin
      fail("admission did not reopen after ADMIT was set");
    end
    foreach (held_up[k]) begin
      wait_released(held_up[k], 400);
      $display("descriptor %0d, accepted at cycle %0d, released at cycle %0d after ADMIT was copied again by cycle %0d",
               held_up[k], admit_at[held_up[k]], release_at[held_up[k]], closed);
    end
    tick(500);
    drain(2000);
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    bit seen;
    int quiet;
    int length;
    logic [27:0] value;
    start_run(0);
    tm_buffer = 48;
    write_policies(16);
    apb_write(12'(ADDR_QUIET), 32'd300);
    quiet = 300;
    open_admission();
    wait_open(2000);
    traffic(100, 2, 20, 150);

    for (int i = 0; i < 8; i++) begin
      tick(600);
      read_counter(i % COUNTERS);
      if (i == 4) begin
        apb_write(12'(ADDR_QUIET), 32'd220);
        quiet = 220;
        wait_settings(50);
      end
      if (i == 6) begin
        apb_write(12'(ADDR_CTRL), 32'd0);
        wait_settings(50);
      end

      // Place the fall at phase i/8 of pclk
      @(posedge pclk);
      #(i * PCLK_PERIOD / 8.0 + 0.1);
      length = (i == 3) ? 200 : 64;
      rst_n = 1'b0;
      fork
        begin
          #(length * clk_period);
          rst_n = 1'b1;
        end
        begin
          if (i == 3) begin
            // A policy access while STATUS shows the core in reset
            wait_status(0, 1, 12, seen);
            if (!seen) begin
              fail("STATUS[0] never read 1 during a core reset of 200 cycles");
            end else begin
              apb_access(1, 12'h400 + 4 * 5, 32'h0abc_def0, 0, data, error, cut);
              if (!error || apb_last_waits != 0) begin
                fail($sformatf("policy write during core reset: pslverr %b after %0d wait cycles", error, apb_last_waits));
              end
              apb_access(0, 12'h400 + 4 * 5, 32'd0, 0, data, error, cut);
              if (!error) begin
                fail("policy read during core reset without pslverr");
              end
            end
          end
        end
      join

      // An access in the first pclk cycle after the reset
      case (i % 3)
        0: apb_access(0, 12'(ADDR_CTRL), 32'd0, 1, data, error, cut);
        1: apb_access(0, 12'h400 + 4 * 2, 32'd0, 1, data, error, cut);
        default: begin
          value = 28'($urandom);
          apb_access(1, 12'h400 + 4 * 3, {4'd0, value}, 1, data, error, cut);
        end
      endcase

      if (i == 6) begin
        tick(quiet + 600);
        if (open_cycle >= 0) begin
          fail("admission opened after a core reset although ADMIT is 0");
        end
        open_admission();
        wait_open(300);
      end else begin
        check_quarantine(quiet, quarantine_slack);
      end
      if (stale_sent == 0 && i == 0) begin
        fail("no verdict from before the core reset reached the block");
      end
      tick(50);
      read_counter(EVT_UNEXPECTED + i % 4);
    end
    $display("%0d verdicts for records from before a core reset", stale_sent);

    // The block may use exactly the credits returned since the last reset
    tm_enable = 0;
    tick(600);
    tm_enable = 1;
    drain(2000);
    check_counters();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    int admitted;
    int stalls;
    int closing;
    int waited;
    int opened;
    int unsigned held_up[$];
    start_run(0);
    tm_buffer = 64;
    write_policies(16);
    apb_write(12'(ADDR_QUIET), 32'h123);
    open_admission();
    wait_open(2000);
    traffic(100, 2, 20, 200);
    tick(500);

    for (int j = 0; j < 4; j++) begin
      tick(700);
      read_counter(EVT_DESC);
      @(posedge pclk);
      #(j * PCLK_PERIOD / 4.0 + 0.2);
      apb_reset();

      // Reset values, then counters that start again from zero
      apb_access(0, 12'(ADDR_CTRL), 32'd0, 1, data, error, cut);
      apb_read(12'(ADDR_QUIET), data);
      for (int n = EVT_UNEXPECTED; n < EVT_STALL; n++) begin
        read_counter(n);
      end
      if (inject == "admit") begin
        apb_write(12'(ADDR_CTRL), 32'd1);
      end

      // Admission closes once ADMIT = 0 has been copied, and what was admitted still leaves
      closing = apb_rise_cycle + int'(16.0 * PCLK_PERIOD / clk_period);
      admitted = model.admitted;
      waited = 0;
      while (model.live_count() > 0 && waited < 1500) begin
        tick();
        waited++;
      end
      held_up.delete();
      if (model.live_count() > 0) begin
        fail($sformatf("%0d descriptors accepted before the APB reset not released: %s", model.live_count(),
                       model.describe_live(4)));
        foreach (model.live[id]) begin
          held_up.push_back(id);
        end
      end
      stalls = stall_cycles;
      tick(200);
      if (last_admit_cycle > closing) begin
        fail($sformatf("descriptor admitted at cycle %0d, after the APB reset at cycle %0d cleared ADMIT",
                       last_admit_cycle, apb_rise_cycle));
      end
      if (stall_cycles - stalls < 190) begin
        fail("source was not stalled after the APB reset cleared ADMIT");
      end
      $display("APB reset %0d: %0d descriptors admitted after the rise of presetn, last at cycle %0d (rise at %0d)",
               j, model.admitted - admitted, last_admit_cycle, apb_rise_cycle);
      read_counter(EVT_DESC);
      read_counter(EVT_RELEASE);
      read_counter(EVT_STALL);

      // No new quarantine: admission resumes as soon as ADMIT is copied again
      if (j % 2 == 0) begin
        apb_write(12'(ADDR_QUIET), 32'h123);
      end
      if (inject == "admit") begin
        apb_write(12'(ADDR_CTRL), 32'd0);
        wait_settings(50);
      end else begin
        open_admission();
      end
      opened = cycle;
      while (last_admit_cycle < opened && cycle < opened + 100) begin
        tick();
      end
      if (last_admit_cycle < opened) begin
        fail("admission did not resume within 100 cycles of ADMIT being copied after an APB reset");
      end
      foreach (held_up[k]) begin
        wait_released(held_up[k], 400);
        $display("descriptor %0d, accepted at cycle %0d, released at cycle %0d after ADMIT was copied again by cycle %0d",
                 held_up[k], admit_at[held_up[k]], release_at[held_up[k]], opened);
      end
    end

    // A core reset now copies the reset value of QUIET
    tick(300);
    core_reset(64);
    check_quarantine(int'(quiet_shadow), quarantine_slack);
    tick(500);
    drain(2000);
    check_counters();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit cut;
    int kind;
    int transfer;
    int offset;
    real phase;
    int index;
    int quiet;
    int core_reset_done;
    start_run(1);
    tm_buffer = 32;
    write_policies(16);
    apb_write(12'(ADDR_QUIET), 32'd200);
    open_admission();
    wait_open(2000);

    for (int it = 0; it < 14; it++) begin
      // Random traffic, stopped at a random cycle
      traffic(random_range(30, 100), 2, 10, 100);
      for (int e = 0; e < 4; e++) begin
        ready_percent[e] = random_range(50, 100);
      end
      tm_percent = random_range(30, 100);
      tick(random_range(100, 500));

      transfer = (it < 12) ? it % 2 : 2;
      offset = (it / 2) % 6;
      phase = real'(random_range(0, 99)) / 10.0;
      kind = (it + it / 6) % 3;
      index = random_range(0, 15);
      fork
        begin
          case (transfer)
            0: apb_access(1, 12'(ADDR_QUIET), 32'd200, 0, data, error, cut);
            1: begin
              if (it % 4 == 1) begin
                apb_access(1, 12'(12'h400 + 4 * index), $urandom, 0, data, error, cut);
              end else begin
                apb_access(0, 12'(12'h400 + 4 * index), 32'd0, 0, data, error, cut);
              end
            end
            default: ;
          endcase
        end
        begin
          if (transfer < 2) begin
            @(apb_setup_done);
          end
          #(offset * PCLK_PERIOD + phase);
          src_mode = 0;
          quiet = (kind == 0) ? int'(quiet_shadow) : 16'h0280;
          case (kind)
            0: core_reset(64);
            1: apb_reset();
            default: begin
              fork
                core_reset(64);
                apb_reset();
              join
            end
          endcase
        end
      join
      $display("cycle %0d: %s reset, %0d pclk cycles into a %s%s", cycle,
               (kind == 0) ? "core" : (kind == 1) ? "APB" : "core and APB", offset,
               (transfer == 0) ? "settings copy" : (transfer == 1) ? "policy access" : "quiet bus",
               (transfer == 2) ? "" : $sformatf(" (%0d wait cycles, pslverr %b, cut %b)", apb_last_waits, error, cut));
      if (kind != 0) begin
        open_admission();
      end
      if (kind != 1) begin
        check_quarantine(quiet, quarantine_slack);
      end
      if (transfer == 1) begin
        policy_write(index, 28'($urandom));
      end
      if (quiet_shadow != 16'd200) begin
        apb_write(12'(ADDR_QUIET), 32'd200);
        wait_settings(50);
      end

      // A short checked burst, then everything must leave
      traffic(100, 2, 10, 100);
      tm_percent = 100;
      tick(300);
      drain(2000);
    end
    check_counters();
  endtask

  // A policy access cut by an APB reset that falls fall_ns into its setup phase
  // (access_cycles 0) or into access cycle access_cycles. The master is reset too and drops
  // psel at the first pclk edge that samples presetn low, and from there the bus carries a
  // write to another slave with the address of entry other.
  task automatic cut_policy_access(bit write, int index, logic [27:0] value, int other,
                                   logic [27:0] other_value, real fall_ns, int access_cycles);
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1;
    cut_write = write;
    cut_index = index;
    cut_value = value;
    cut_other = other;
    cut_other_value = other_value;
    cut_fall_ns = fall_ns;
    cut_access_cycles = access_cycles;
    cut_request = 1;
    wait (!cut_request);
    apb_busy = 0;
  endtask

  // Driven from an always block, as the APB master is
  always begin
    wait (model != null && cut_request);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= cut_write;
    apb_paddr <= 12'(12'h400 + 4 * cut_index);
    apb_pwdata <= {4'd0, cut_value};
    if (cut_write) begin
      void'(model.policy_begin(cut_index, cut_value, cycle));
    end

    // Access cycles before the fall, each of which must still be waiting
    cut_answered = 0;
    for (int k = 0; k < cut_access_cycles; k++) begin
      @(posedge pclk);
      if (k > 0 && apb_pready) begin
        cut_answered = 1;
      end
      apb_penable <= 1'b1;
    end
    #(cut_fall_ns);
    presetn = 1'b0;

    // An answer at this edge still completes the access, so it would be no cut
    @(posedge pclk);
    if (cut_access_cycles > 0 && apb_pready) begin
      cut_answered = 1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= 12'(12'h400 + 4 * cut_other);
    apb_pwdata <= {4'd0, cut_other_value};
    #(3 * PCLK_PERIOD + cut_fall_ns);
    presetn = 1'b1;
    if (cut_write) begin
      model.policy_end(cut_index, cycle, 2);
    end

    // Idle bus until the port answers again
    repeat (6) @(posedge pclk);
    cut_request = 0;
  end

  // Read-back of one entry around the cuts
  function automatic void check_cut_entry(string where, int index, logic [27:0] data, logic [27:0] expected,
                                          bit allow_taken, logic [27:0] taken);
    if (data == expected || (allow_taken && data == taken)) begin
      return;
    end
    fail($sformatf("%s: entry %0d reads %h, expected %h%s", where, index, data, expected,
                   allow_taken ? $sformatf(" or the cut write's %h", taken) : ""));
  endfunction

  task automatic test_policy_cut();
    localparam int CUTS = 18;
    logic [27:0] entries[64];
    bit used[logic [27:0]];
    logic [31:0] data;
    logic [27:0] value;
    logic [27:0] other_value;
    logic [27:0] cut_read;
    bit write;
    int index;
    int other;
    real fall_ns;
    int access_cycles;
    int waits_min;
    int waits_max;
    int taken;
    int left;
    string access_name;
    string phase_name;
    // Read or write, entry, entry on the bus after the cut, fall time in ns, and the access
    // cycle in which presetn falls (0 for the setup phase). The cuts from access cycle 2 on
    // fall while the access waits for the core.
    bit plan_write[CUTS] = '{0, 0, 1, 1, 0, 1, 0, 1, 0, 1,
                             1, 1, 1, 0, 1, 1, 0, 1};
    int plan_index[CUTS] = '{31, 31, 12, 57, 5, 40, 63, 0, 31, 48,
                             21, 44, 7, 58, 63, 35, 12, 26};
    int plan_other[CUTS] = '{48, 48, 48, 31, 40, 5, 0, 63, 48, 31,
                             44, 21, 58, 7, 0, 12, 35, 50};
    real plan_fall[CUTS] = '{1.5, 1.5, 1.5, 1.5, 0.5, 4.0, 7.0, 9.5, 1.5, 1.5,
                             1.5, 8.0, 5.0, 1.5, 1.5, 3.0, 6.5, 1.5};
    int plan_cycles[CUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1,
                              2, 2, 3, 3, 4, 5, 6, 7};
    start_run(0);

    // Distinct values in every entry and on the bus
    used[28'hbadf00d] = 1;
    waits_min = 1000;
    waits_max = 0;
    for (int i = 0; i < 64; i++) begin
      value = (i == 48) ? 28'h13f4bb6 : 28'($urandom);
      while (used.exists(value)) begin
        value = 28'($urandom);
      end
      used[value] = 1;
      entries[i] = value;
      policy_write(i, value);
      waits_min = (apb_last_waits < waits_min) ? apb_last_waits : waits_min;
      waits_max = (apb_last_waits > waits_max) ? apb_last_waits : waits_max;
    end
    src_policies = 64;
    $display("cycle %0d: uncut policy writes waited %0d to %0d pclk cycles", cycle, waits_min, waits_max);

    taken = 0;
    left = 0;
    for (int k = 0; k < CUTS; k++) begin
      write = plan_write[k];
      index = plan_index[k];
      other = plan_other[k];
      fall_ns = plan_fall[k];
      access_cycles = plan_cycles[k];
      if (inject == "cut_setup") begin
        access_cycles = 0;
      end
      // A cut in access cycle n needs an access that still waits at its end
      if (access_cycles > waits_min) begin
        fail($sformatf("testbench: cut %0d falls in access cycle %0d, but a policy write may be answered after %0d wait cycles",
                       k, access_cycles, waits_min));
      end
      value = 28'($urandom);
      while (used.exists(value)) begin
        value = 28'($urandom);
      end
      used[value] = 1;
      if (k < 2) begin
        other_value = 28'hbadf00d;
      end else begin
        other_value = 28'($urandom);
        while (used.exists(other_value)) begin
          other_value = 28'($urandom);
        end
        used[other_value] = 1;
      end
      if (k % 2 == 1) begin
        open_admission();
      end

      cut_policy_access(write, index, value, other, other_value, fall_ns, access_cycles);
      access_name = write ? "write" : "read";
      phase_name = (access_cycles == 0) ? "setup phase" : $sformatf("access cycle %0d", access_cycles);
      $display("cycle %0d: cut %0d, policy %s of entry %0d cut by an APB reset %0.1f ns into its %s, ADMIT %0d",
               cycle, k, access_name, index, fall_ns, phase_name, k % 2);
      $display("bus then at entry %0d with %h", other, other_value);
      if (cut_answered) begin
        fail($sformatf("testbench: cut %0d, policy %s of entry %0d answered before the APB reset took psel",
                       k, access_name, index));
      end

      // Reset values, then the cut entry, the entry on the bus and entry 0, each as last
      // written or, for the cut write's own entry, with its new value
      apb_read(12'(ADDR_CTRL), data);
      apb_read(12'(ADDR_QUIET), data);
      apb_read(12'(12'h400 + 4 * index), data);
      cut_read = data[27:0];
      check_cut_entry($sformatf("cut %0d, cut entry", k), index, cut_read, entries[index], write, value);
      if (write && cut_read == value) begin
        taken++;
        $display("entry %0d took the cut write of %h (was %h)", index, value, entries[index]);
      end else if (write && cut_read == entries[index]) begin
        left++;
        $display("entry %0d kept %h after the cut write of %h", index, cut_read, value);
      end
      apb_read(12'(12'h400 + 4 * other), data);
      check_cut_entry($sformatf("cut %0d, entry on the bus", k), other, data[27:0], entries[other], 0, 0);
      apb_read(12'h400, data);
      if (index == 0) begin
        check_cut_entry($sformatf("cut %0d, cut entry read again", k), 0, data[27:0], cut_read, 0, 0);
      end else if (other != 0) begin
        check_cut_entry($sformatf("cut %0d, entry 0", k), 0, data[27:0], entries[0], 0, 0);
      end

      // Settle the entry that the cut write may have changed
      if (write) begin
        policy_write(index, entries[index]);
      end
    end

    // Both outcomes of a cut write must have been seen
    $display("cut writes: %0d took effect, %0d left their entry unchanged", taken, left);
    if (taken == 0) begin
      fail("policy_cut: no cut write took effect, so a cut write that lands was never checked");
    end
    if (left == 0) begin
      fail("policy_cut: every cut write took effect, so a cut write that is dropped was never checked");
    end

    // No other entry changed at any cut
    for (int i = 0; i < 64; i++) begin
      apb_read(12'(12'h400 + 4 * i), data);
      check_cut_entry("after the last cut", i, data[27:0], entries[i], 0, 0);
    end
    check_counters();
  endtask

  // Quarantine of a core reset with an APB reset inside it, after which software sets
  // ADMIT again, in some cases with QUIET written again with the same or another value. In
  // the last two cases ADMIT is set only after the quarantine, which must stay closed.
  task automatic test_quarantine_hold();
    logic [31:0] data;
    bit error;
    bit cut;
    int quiet;
    int point;
    int rewrite;
    string what;
    int case_quiet[14] = '{1833, 1833, 344, 344, 344, 344, 344, 900, 900, 900, 900, 344, 344, 344};
    int case_point[14] = '{596, 596, 10, 0, 40, 200, 300, 0, 40, 850, 10, 100, 0, 10};
    int case_rewrite[14] = '{1833, 0, 0, 344, 0, 344, 0, 0, 900, 0, 200, 1500, 0, 344};
    start_run(0);
    tm_buffer = 32;
    write_policies(8);
    open_admission();
    wait_open(2000);

    for (int k = 0; k < 14; k++) begin
      quiet = case_quiet[k];
      point = case_point[k];
      rewrite = case_rewrite[k];
      apb_write(12'(ADDR_QUIET), quiet);
      if (!ctrl_shadow) begin
        apb_write(12'(ADDR_CTRL), 32'd1);
      end
      wait_settings(50);

      // desc_tvalid high from before the core reset to the end of the case
      traffic(100, 2, 10, 40);
      tick();
      #0.3;
      core_reset(64);
      tick();
      while (cycle < rise_cycle + point) begin
        tick();
      end
      #0.3;
      apb_reset();
      apb_access(0, 12'(ADDR_CTRL), 32'd0, 1, data, error, cut);
      if (rewrite > 0) begin
        apb_write(12'(ADDR_QUIET), rewrite);
      end
      if (k >= 12) begin
        while (cycle < rise_cycle + quiet + quarantine_slack + 100) begin
          tick();
        end
      end
      apb_write(12'(ADDR_CTRL), 32'd1);
      what = (rewrite > 0) ? $sformatf("QUIET %0d written again", rewrite) : "QUIET left at its reset value";
      what = $sformatf("APB reset %0d cycles after the rise, %s, ADMIT written from cycle %0d to %0d", point, what,
                       apb_last_start - rise_cycle, apb_last_end - rise_cycle);
      check_opening(quiet, apb_last_start, apb_last_end,
                    apb_rise_cycle + int'(16.0 * PCLK_PERIOD / clk_period), what);
      wait_settings(50);
      tick(100);
      drain(2000);
    end
    check_counters();
  endtask

  // Settings written shortly before a core reset, so that their copy is in flight at the
  // fall, and written again while STATUS shows the core in reset
  task automatic test_reset_settings();
    logic [31:0] data;
    bit seen;
    bit closed;
    int distance;
    real phase;
    realtime fall_time;
    int early_quiet;
    string what;
    start_run(0);
    tm_buffer = 32;
    write_policies(8);
    apb_write(12'(ADDR_QUIET), 32'd150);
    open_admission();
    wait_open(2000);

    for (int k = 0; k < 12; k++) begin
      closed = (k % 2 == 1);
      distance = k / 2;
      phase = 0.4 + 1.55 * real'(k % 6);
      if (!ctrl_shadow) begin
        apb_write(12'(ADDR_CTRL), 32'd1);
      end
      wait_settings(50);
      traffic(100, 2, 5, 15);

      early_quiet = closed ? 253 : 22;
      apb_write(12'(ADDR_QUIET), early_quiet);
      #(distance * PCLK_PERIOD + phase);
      rst_n = 1'b0;
      fall_time = $realtime;
      wait_status(0, 1, 12, seen);
      if (!seen) begin
        fail("STATUS[0] never read 1 during a core reset");
      end
      apb_write(12'(ADDR_QUIET), closed ? 32'd53 : 32'd803);
      if (closed) begin
        apb_write(12'(ADDR_CTRL), 32'd0);
      end

      // The core cannot hold a value written while it is in reset
      repeat (2) @(posedge pclk);
      apb_read(12'(ADDR_STATUS), data);
      if (data[1:0] != 2'b11) begin
        fail($sformatf("STATUS reads %h in a core reset after a settings write, expected bits 1:0 at 11", data));
      end
      @(posedge pclk);
      #1.3;
      if ($realtime < fall_time + 64 * clk_period) begin
        #(fall_time + 64 * clk_period - $realtime);
      end
      rst_n = 1'b1;
      tick();

      what = $sformatf("QUIET %0d written %0.2f ns before the fall", early_quiet, distance * PCLK_PERIOD + phase);
      if (closed) begin
        while (cycle < rise_cycle + 53 + quarantine_slack + 200) begin
          tick();
        end
        apb_write(12'(ADDR_CTRL), 32'd1);
        check_opening(53, apb_last_start, apb_last_end, rise_cycle,
                      $sformatf("%s, ADMIT written from cycle %0d to %0d", what, apb_last_start - rise_cycle,
                                apb_last_end - rise_cycle));
      end else begin
        check_opening(803, -1, -1, -1, what);
      end
      wait_settings(50);
      tick(100);
      drain(2000);
    end
    check_counters();
  endtask

  task automatic test_random();
    start_run(0);
    tm_buffer = random_range(8, 64);
    tm_delay_high = random_range(1, 30);
    write_policies(32);
    open_admission();
    wait_open(2000);
    for (int phase = 0; phase < 10; phase++) begin
      traffic(random_range(20, 100), random_range(0, 2), random_range(1, 100), random_range(100, 400));
      src_mask = 4'($urandom);
      if (phase % 3 == 1) begin
        src_class_low = random_range(0, 63);
        src_class_high = src_class_low + random_range(0, 2);
        if (src_class_high > 63) begin
          src_class_high = 63;
        end
      end
      for (int e = 0; e < 4; e++) begin
        ready_percent[e] = (phase % 2 == 0) ? 100 : random_range(20, 100);
      end
      tm_percent = random_range(20, 100);
      drop_percent = random_range(0, 60);
      mirror_percent = random_range(0, 60);
      duplicate_percent = random_range(0, 10);
      fork
        begin
          if (phase % 2 == 1) begin
            for (int k = 0; k < 20; k++) begin
              policy_write(random_range(0, 31), 28'($urandom));
            end
          end
        end
        tick(1000);
      join
    end
    drain(3000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------------------------

  initial begin
    string revision;
    string tests[$];
    int name_start;

    // Inputs at their idle values from time zero
    rst_n = 1'b0;
    presetn = 1'b0;
    desc_tvalid = 1'b0;
    desc_tdata = '0;
    disp_ready = 4'b0000;
    vrd_valid = 4'b0000;
    vrd_data = '0;
    rel_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench state
    cycle = 0;
    finished = 0;
    bench_failed = 0;
    rst_seen = 0;
    presetn_seen = 0;
    // rst_n is low from time zero, so the first edge is the first one that sees it low
    fall_cycle = 1;
    rise_cycle = 0;
    core_epoch = 0;
    open_cycle = -1;
    admitted_since_rise = 0;
    apb_rise_cycle = 0;
    src_mode = 0;
    src_percent = 100;
    src_mask_mode = 0;
    src_mask = 4'b1111;
    src_class_low = 0;
    src_class_high = 63;
    src_policies = 1;
    src_busy = 0;
    src_data = '0;
    next_id = 1;
    last_admit_cycle = 0;
    stall_cycles = 0;
    auto_min_id = 0;
    drop_percent = 25;
    mirror_percent = 25;
    duplicate_percent = 0;
    stale_sent = 0;
    duplicates_sent = 0;
    even_new = 0;
    odd_new = 0;
    period = 0;
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
      latency_low[e] = 10;
      latency_high[e] = 50;
      ready_percent[e] = 100;
      wheel_count[e] = 0;
    end
    tm_buffer = 64;
    tm_percent = 100;
    tm_delay_high = 1;
    tm_enable = 1;
    tm_first_credit = 16;
    tm_restart = 1;
    tm_resume = 0;
    credit_pending = 0;
    ctrl_shadow = 1'b0;
    quiet_shadow = 16'h0280;
    apb_busy = 0;
    apb_request = 0;
    cut_request = 0;
    apb_rise_time = 0.0;
    core_fall_time = 0.0;
    status_reset_falls = -1;
    core_falls = 0;
    apb_falls = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    inject_done = 0;
    swap_held = 0;
    order_burst = 0;
    releases_seen = 0;
    credits_seen = 0;
    if (inject == "early_credit") begin
      tm_first_credit = 15;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rev_a1 = 0;
    if ($value$plusargs("rev=%s", revision)) begin
      rev_a1 = (revision == "a1" || revision == "A1");
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    counter_lag = int'(6.0 * PCLK_PERIOD / clk_period) + 8;
    apb_settle = int'(8.0 * PCLK_PERIOD / clk_period) + 8;
    quarantine_slack = int'(12.0 * PCLK_PERIOD / clk_period) + 1;
    model = new((inject == "occupancy") ? NSLOTS - 1 : NSLOTS, rev_a1);
    $display("test %s, seed %0d, revision %s, clk period %0.3f ns", test_name, seed, rev_a1 ? "A1" : "A0", clk_period);

    // Names joined by commas run in turn, each from its own resets and with the seed set
    // again, so that one entry of the sign-off tool's list of twelve can hold two runs
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    foreach (tests[t]) begin
      if (t > 0) begin
        void'($urandom(seed));
        $display("cycle %0d: test %s", cycle, tests[t]);
      end
      case (tests[t])
        "workload": test_workload();
        "single_flow": test_single_flow();
        "joins": test_joins();
        "unexpected": test_unexpected();
        "same_word": test_same_word();
        "backpressure": test_backpressure();
        "cover": test_cover();
        "cover_varied": test_cover_varied();
        "apb": test_apb();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "resets": test_resets();
        "random": test_random();
        "policy_cut": test_policy_cut();
        "quarantine_hold": test_quarantine_hold();
        "reset_settings": test_reset_settings();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end
    tick(4);
    finish_run();
  end

endmodule
