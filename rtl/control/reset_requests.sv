module reset_requests
  import register_map_pkg::*;
#(
  parameter int HOLD_CYCLES = 64
) (
  input  logic oscillator_clock,
  input  logic oscillator_reset,
  input  logic [DOMAINS-1:0] reset_toggle,
  input  logic machine_present,

  output logic sample_left_reset_request,
  output logic sample_right_reset_request,
  output logic track_left_reset_request,
  output logic track_right_reset_request,
  output logic system_reset_request,
  output logic machine_reset_request,
  output logic machine_absent,
  output logic ethernet_reset_request,
  output logic receive_reset_request,
  output logic sdram_reset_request
);

  // toggles from sys
  logic [DOMAINS-1:0] toggle_seen, toggle_previous;

  sync_bits #(.WIDTH(DOMAINS)) toggle_sync (
    .clock(oscillator_clock), .reset(oscillator_reset), .d(reset_toggle), .q(toggle_seen));

  // one stretch counter per domain
  logic [DOMAINS-1:0] hold;
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count [DOMAINS];

  always_ff @(posedge oscillator_clock or posedge oscillator_reset) begin
    if (oscillator_reset) begin
      toggle_previous <= '0;
      hold            <= '0;
      for (int i = 0; i < DOMAINS; i++)
        hold_count[i] <= '0;
    end else begin
      toggle_previous <= toggle_seen;
      for (int i = 0; i < DOMAINS; i++) begin
        if (toggle_seen[i] != toggle_previous[i]) begin
          hold[i]       <= 1'b1;
          hold_count[i] <= '0;
        end else if (hold[i]) begin
          hold_count[i] <= hold_count[i] + 1'b1;
          if (&hold_count[i])
            hold[i] <= 1'b0;
        end
      end
    end
  end

  // requests
  always_ff @(posedge oscillator_clock or posedge oscillator_reset) begin
    if (oscillator_reset) begin
      sample_left_reset_request  <= 1'b0;
      sample_right_reset_request <= 1'b0;
      track_left_reset_request   <= 1'b0;
      track_right_reset_request  <= 1'b0;
      system_reset_request       <= 1'b0;
      machine_reset_request      <= 1'b0;
      machine_absent             <= 1'b1;
      ethernet_reset_request     <= 1'b0;
      receive_reset_request      <= 1'b0;
      sdram_reset_request        <= 1'b0;
    end else begin
      sample_left_reset_request  <= hold[DOMAIN_SAMPLE_LEFT];
      sample_right_reset_request <= hold[DOMAIN_SAMPLE_RIGHT];
      track_left_reset_request   <= hold[DOMAIN_TRACK_LEFT];
      track_right_reset_request  <= hold[DOMAIN_TRACK_RIGHT];
      system_reset_request       <= hold[DOMAIN_SYSTEM];
      machine_reset_request      <= hold[DOMAIN_MACHINE];
      machine_absent             <= !machine_present;
      ethernet_reset_request     <= hold[DOMAIN_ETHERNET];
      receive_reset_request      <= hold[DOMAIN_RECEIVE];
      sdram_reset_request        <= hold[DOMAIN_SDRAM];
    end
  end

endmodule
