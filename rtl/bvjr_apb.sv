// APB register block on pclk
//
// Register accesses are decoded in the first cycle of a transfer and answered from
// registers in the next, so they finish without wait states. Policy accesses and the
// CTRL and QUIET settings cross to the core by four-phase handshakes with held data.
// The 48-bit event counters follow the core's Gray counts, adding the change since the
// last sample every cycle.
module bvjr_apb (
  input  logic             pclk,
  input  logic             prst,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  // Write data bits 31:28 reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             core_rst,

  output logic             set_req,
  output logic             set_admit,
  output logic [15:0]      set_quiet,
  input  logic             set_ack,

  output logic             pol_req,
  output logic             pol_write,
  output logic [5:0]       pol_addr,
  output logic [27:0]      pol_wdata,
  input  logic             pol_ack,
  input  logic [27:0]      pol_rdata,

  input  logic [11*8-1:0]  evt_gray
);

  localparam int EVENTS = 11;

  typedef enum logic [1:0] {
    SET_IDLE,
    SET_LOAD,
    SET_REQUEST,
    SET_RELEASE
  } set_state_t;

  typedef enum logic [2:0] {
    POL_IDLE,
    POL_WAIT,
    POL_LOAD,
    POL_REQUEST,
    POL_SETTLE,
    POL_ANSWER
  } pol_state_t;

  logic                   core_in_reset;
  logic                   set_acked;
  logic                   pol_acked;
  logic [EVENTS*8-1:0]    gray_sync;
  logic [7:0]             sample [EVENTS];
  logic [47:0]            count [EVENTS];
  logic [15:0]            hold;
  logic                   ctrl_admit;
  logic [15:0]            quiet;
  logic                   set_pending;
  set_state_t             set_state;
  pol_state_t             pol_state;
  logic                   started;
  logic                   start;
  logic                   aligned;
  logic [9:0]             word;
  logic                   hit_ctrl;
  logic                   hit_quiet;
  logic                   hit_status;
  logic                   hit_count;
  logic                   hit_policy;
  logic                   mapped;
  logic [3:0]             count_index;
  logic                   count_high;
  logic [47:0]            count_selected;
  logic [31:0]            read_data;
  logic                   setting_changed;
  logic                   set_launch;
  logic                   pol_abort;
  logic                   pol_take;

  // The APB reset is used as it leaves its synchroniser, without the extra register that
  // the core units add. The minimum presetn length equals the synchroniser's latency, so one
  // more stage would let an access in the first cycle after presetn rises be answered from
  // the state before the reset.

  // Synchronisers
  // These run through the APB reset, so that the first cycle after it already sees the
  // true core reset level and acknowledges.
  bvjr_sync #(.WIDTH(1)) u_sync_core_rst (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  bvjr_sync #(.WIDTH(1)) u_sync_set_ack (
    .clk (pclk),
    .rst (1'b0),
    .d   (set_ack),
    .q   (set_acked)
  );

  bvjr_sync #(.WIDTH(1)) u_sync_pol_ack (
    .clk (pclk),
    .rst (1'b0),
    .d   (pol_ack),
    .q   (pol_acked)
  );

  for (genvar n = 0; n < EVENTS; n++) begin : g_sync_count
    bvjr_sync #(.WIDTH(8)) u_sync (
      .clk (pclk),
      .rst (1'b0),
      .d   (evt_gray[8*n +: 8]),
      .q   (gray_sync[8*n +: 8])
    );
  end

  // Address decode
  // A transfer that the master dropped may still finish its policy handshake, so a new one
  // waits for it.
  assign start = apb_psel && !started && pol_state == POL_IDLE;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign word = apb_paddr[11:2];
  assign hit_ctrl = aligned && word == 10'h000;
  assign hit_quiet = aligned && word == 10'h001;
  assign hit_status = aligned && word == 10'h002;
  assign count_index = apb_paddr[6:3];
  assign count_high = apb_paddr[2];
  assign hit_count = aligned && apb_paddr[11:7] == 5'b00010 && count_index < 4'(EVENTS);
  assign hit_policy = aligned && apb_paddr[11:8] == 4'h4;
  assign mapped = hit_ctrl || hit_quiet || hit_status || hit_count || hit_policy;

  // Read data
  always_comb begin
    count_selected = '0;
    for (int n = 0; n < EVENTS; n++) begin
      if (count_index == 4'(n)) begin
        count_selected = count[n];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (hit_ctrl) begin
      read_data = {31'b0, ctrl_admit};
    end
    if (hit_quiet) begin
      read_data = {16'b0, quiet};
    end
    if (hit_status) begin
      read_data = {30'b0, set_pending || set_state != SET_IDLE, core_in_reset};
    end
    if (hit_count && count_high) begin
      read_data = {16'b0, hold};
    end
    if (hit_count && !count_high) begin
      read_data = count_selected[31:0];
    end
  end

  // Transfer tracking
  // A transfer is taken in the first cycle in which it is seen, even in its access
  // phase. One that began while this block was still in reset is then answered late
  // instead of never. A master that drops psel ends the transfer whatever its state, and
  // no answer is given for it.
  always_ff @(posedge pclk) begin
    if (prst || !apb_psel) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end else if (apb_penable && apb_pready) begin
      started <= 1'b0;
    end
  end

  // Response registers
  assign pol_abort = core_in_reset
                   && (pol_state == POL_WAIT || pol_state == POL_LOAD || pol_state == POL_REQUEST);
  assign pol_take = pol_state == POL_REQUEST && pol_acked && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start && !hit_policy) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !mapped;
        if (!apb_pwrite) begin
          apb_prdata <= read_data;
        end
      end

      if (start && hit_policy && core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      if (pol_abort && started) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      if (pol_take && !pol_write) begin
        apb_prdata <= {4'b0, pol_rdata};
      end

      if (pol_state == POL_ANSWER && started) begin
        apb_pready <= 1'b1;
        apb_pslverr <= core_in_reset;
        if (core_in_reset) begin
          apb_prdata <= '0;
        end
      end
    end
  end

  // Settings
  assign setting_changed = start && apb_pwrite
                         && ((hit_ctrl && apb_pwdata[0] != ctrl_admit)
                             || (hit_quiet && apb_pwdata[15:0] != quiet));

  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_admit <= 1'b0;
      quiet <= 16'h0280;
    end else if (start && apb_pwrite) begin
      if (hit_ctrl) begin
        ctrl_admit <= apb_pwdata[0];
      end
      if (hit_quiet) begin
        quiet <= apb_pwdata[15:0];
      end
    end
  end

  // Settings transfer
  // While the core is in reset a copy in flight is dropped and none is launched, so the
  // first copy after the reset carries the values held when it ends. The core takes the
  // quarantine length from that copy. The handshake runs through the APB reset, so that an
  // APB reset after the core reset cannot cut that copy and send the reset values first.
  assign set_launch = set_state == SET_IDLE && set_pending && !set_acked && !prst && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (prst || core_in_reset || setting_changed) begin
      set_pending <= 1'b1;
    end else if (set_launch) begin
      set_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (set_launch) begin
      set_admit <= ctrl_admit;
      set_quiet <= quiet;
    end
  end

  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      set_state <= SET_IDLE;
      set_req <= 1'b0;
    end else begin
      case (set_state)
        SET_IDLE: begin
          if (set_launch) begin
            set_state <= SET_LOAD;
          end
        end
        SET_LOAD: begin
          set_req <= 1'b1;
          set_state <= SET_REQUEST;
        end
        SET_REQUEST: begin
          if (set_acked) begin
            set_req <= 1'b0;
            set_state <= SET_RELEASE;
          end
        end
        default: begin
          if (!set_acked) begin
            set_state <= SET_IDLE;
          end
        end
      endcase
    end
  end

  // Policy access
  // The fields are taken in the transfer's first cycle, while psel is high. An access whose
  // psel drops before its request is raised is dropped, since the bus may then carry
  // another slave's transfer.
  // The answer waits two cycles after the read data is taken. A core reset changes the
  // acknowledge and read data no sooner than one clk cycle after core_rst rises, so if the
  // data was already disturbed when it was taken, the synchronised level shows the reset by
  // then and the access ends with an error instead.
  always_ff @(posedge pclk) begin
    if (start && hit_policy) begin
      pol_write <= apb_pwrite;
      pol_addr <= apb_paddr[7:2];
      pol_wdata <= apb_pwdata[27:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pol_state <= POL_IDLE;
      pol_req <= 1'b0;
    end else if (pol_abort) begin
      pol_state <= POL_IDLE;
      pol_req <= 1'b0;
    end else begin
      case (pol_state)
        POL_IDLE: begin
          if (start && hit_policy && !core_in_reset) begin
            pol_state <= POL_WAIT;
          end
        end
        POL_WAIT: begin
          if (!apb_psel) begin
            pol_state <= POL_IDLE;
          end else if (!pol_acked) begin
            pol_state <= POL_LOAD;
          end
        end
        POL_LOAD: begin
          if (!apb_psel) begin
            pol_state <= POL_IDLE;
          end else begin
            pol_req <= 1'b1;
            pol_state <= POL_REQUEST;
          end
        end
        POL_REQUEST: begin
          if (pol_acked) begin
            pol_req <= 1'b0;
            pol_state <= POL_SETTLE;
          end
        end
        POL_SETTLE: begin
          pol_state <= POL_ANSWER;
        end
        default: begin
          pol_state <= POL_IDLE;
        end
      endcase
    end
  end

  // Event counters
  // The low byte of each counter always equals the core count last sampled, so it is the
  // reference: a sample below it means the core count wrapped, and the upper 40 bits step.
  // This relies on the core counts being cleared while this block is held in reset, which
  // the latencies of the two presetn synchronisers guarantee.
  always_comb begin
    for (int n = 0; n < EVENTS; n++) begin
      for (int b = 0; b < 8; b++) begin
        sample[n][b] = ^(gray_sync[8*n +: 8] >> b);
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int n = 0; n < EVENTS; n++) begin
      if (prst) begin
        count[n] <= '0;
      end else begin
        count[n][7:0] <= sample[n];
        if (sample[n] < count[n][7:0]) begin
          count[n][47:8] <= count[n][47:8] + 40'd1;
        end
      end
    end
  end

  // High word holding register
  // It loads at the same edge as the low word's read data, from the same counter value.
  always_ff @(posedge pclk) begin
    if (prst) begin
      hold <= '0;
    end else if (start && !apb_pwrite && hit_count && !count_high) begin
      hold <= count_selected[47:32];
    end
  end

endmodule
