// Core side of the statistics and settings
//
// Each event has an 8-bit Gray counter that the APB side samples through synchronisers.
// The counters ignore the core reset and clear only with the APB reset, so a core reset
// never makes the sampled count jump. The settings copy arrives by a four-phase handshake,
// and after a core reset admission stays shut until a copy has arrived and QUIET cycles
// have passed.
module bvjr_stats (
  input  logic             clk,
  input  logic             rst,
  input  logic             stats_clear,

  input  logic             evt_desc,
  input  logic             evt_stall,
  input  logic             evt_release,
  input  logic [3:0]       evt_accept,
  input  logic [3:0]       evt_unexpected,
  output logic [11*8-1:0]  evt_gray,

  input  logic             set_req,
  input  logic             set_admit,
  input  logic [15:0]      set_quiet,
  output logic             set_ack,

  output logic             admit_open
);

  localparam int EVENTS = 11;

  logic                   reset;
  logic                   clear;
  logic                   receiver_reset;
  logic [EVENTS-1:0]      events;
  logic [7:0]             gray_next [EVENTS];
  logic                   request;
  logic                   take;
  logic                   received;
  logic                   admit_copy;
  logic [15:0]            quiet_length;
  logic [15:0]            quiet_elapsed;
  logic                   quiet_reached;
  logic                   quarantine_over;

  always_ff @(posedge clk) begin
    reset <= rst;
    clear <= stats_clear;
    receiver_reset <= rst || stats_clear;
  end

  // Event inputs
  // The sources lie across the whole strip, so every pulse is registered here first.
  always_ff @(posedge clk) begin
    if (clear) begin
      events <= '0;
    end else begin
      events <= {evt_stall, evt_unexpected, evt_accept, evt_release, evt_desc};
    end
  end

  // Gray increment
  // With even parity the count is even and bit 0 flips. Otherwise the bit above the
  // lowest set bit flips, and at the top of the range bit 7 flips to wrap to zero.
  always_comb begin
    for (int n = 0; n < EVENTS; n++) begin
      logic [7:0] gray;
      logic [7:0] lowest;
      gray = evt_gray[8*n +: 8];
      lowest = gray & (~gray + 8'd1);
      if (^gray) begin
        gray_next[n] = gray ^ {lowest[7] | lowest[6], lowest[5:0], 1'b0};
      end else begin
        gray_next[n] = gray ^ 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < EVENTS; n++) begin
      if (clear) begin
        evt_gray[8*n +: 8] <= '0;
      end else if (events[n]) begin
        evt_gray[8*n +: 8] <= gray_next[n];
      end
    end
  end

  // Settings receiver
  bvjr_sync #(.WIDTH(1)) u_sync_set_req (
    .clk (clk),
    .rst (receiver_reset),
    .d   (set_req),
    .q   (request)
  );

  assign take = request && !set_ack;

  always_ff @(posedge clk) begin
    if (receiver_reset) begin
      set_ack <= 1'b0;
    end else if (take) begin
      set_ack <= 1'b1;
    end else if (!request) begin
      set_ack <= 1'b0;
    end
  end

  // Settings copy
  // The quarantine length comes from the first copy after the core reset. Later copies,
  // from a write or an APB reset, change only ADMIT. The length is only read once a copy
  // has arrived, so its register needs no reset.
  always_ff @(posedge clk) begin
    if (take && !received) begin
      quiet_length <= set_quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= 1'b0;
      admit_copy <= 1'b0;
    end else if (take) begin
      received <= 1'b1;
      admit_copy <= set_admit;
    end
  end

  // Quarantine
  assign quiet_reached = quiet_elapsed >= quiet_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_elapsed <= '0;
      quarantine_over <= 1'b0;
    end else if (received && !quarantine_over) begin
      if (quiet_reached) begin
        quarantine_over <= 1'b1;
      end else begin
        quiet_elapsed <= quiet_elapsed + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_open <= 1'b0;
    end else begin
      admit_open <= received && quarantine_over && admit_copy;
    end
  end

endmodule
