module registers
  import daq_pkg::*;
  import register_map_pkg::*;
(
  input  logic        system_clock,
  input  logic        system_reset,
  input  logic        oscillator_reset,

  // register bus from the ethernet unit
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  input  logic [7:0]  register_length,
  output logic        register_reply,
  output logic [31:0] register_read_data,
  input  logic        replies_outstanding,

  // ranges served by the counters and the sdram unit
  output logic        forward_write,
  output logic [15:0] forward_address,
  output logic [31:0] forward_write_data,
  output logic [7:0]  forward_length,
  output logic        counter_request,
  input  logic        counter_reply,
  input  logic [31:0] counter_read_data,
  output logic        sdram_request,
  input  logic        sdram_reply,
  input  logic [31:0] sdram_read_data,

  // configuration
  output logic [31:0] link_enable,
  output logic [19:0] link_timeout,
  output logic [11:0] max_words,
  output logic [10:0] almost_full,
  output logic [3:0]  lock_limit,
  output logic [19:0] wait_credit,
  output logic [19:0] wait_burst,
  output logic [11:0] rejoin_margin,
  output logic [8:0]  trigger_warn,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic [47:0] device_mac,
  output logic [31:0] device_ip,
  output logic [15:0] device_port,
  output logic [31:0] resend_timeout,
  output logic [15:0] session,
  output logic [31:0] sequence_start,
  output logic [8:0]  warning_set,
  output logic [8:0]  warning_clear,
  output logic [8:0]  busy_set,
  output logic [8:0]  busy_clear,
  output logic [5:0]  full_links_set,
  output logic [5:0]  full_links_clear,
  output logic [3:0]  full_events_active,
  output logic        spy_enable,
  output logic        playback_enable,
  output logic        command_falling,

  // control actions
  output logic        resync_request,
  output logic        counter_clear,
  output logic [DOMAINS-1:0] reset_toggle,

  // status
  input  logic [3:0]  throttle_state,
  input  logic        almost_full_flag,
  input  logic        machine_present,
  input  logic        machine_locked,
  input  logic        left_locked,
  input  logic        right_locked,
  input  logic        ethernet_locked,
  input  logic        resync_needed,
  input  logic        count_reset_needed,
  input  logic        flush_in_progress,
  input  logic        counter_clear_running,
  input  logic [4:0]  sdram_status,
  input  logic [8:0]  trigger_count,
  input  logic [23:0] newest_event,
  input  logic [31:0] link_locked,
  input  logic [31:0] link_blocked,
  input  logic [15:0] window_session,
  input  logic [31:0] window_base,
  input  logic [31:0] window_next
);

  // power-on reset on sys
  // register values survive a sys reset, so they take this reset alone
  logic power_reset;

  reset_sync power_reset_sync (.clock(system_clock), .reset_in(oscillator_reset), .reset_out(power_reset));

  // status from other domains
  logic [31:0] locked_links;
  logic [4:0]  clock_status;

  sync_bits #(.WIDTH(32)) link_locked_sync (
    .clock(system_clock), .reset(system_reset), .d(link_locked), .q(locked_links));

  sync_bits #(.WIDTH(5)) clock_status_sync (
    .clock(system_clock), .reset(system_reset),
    .d({ethernet_locked, right_locked, left_locked, machine_locked, machine_present}),
    .q(clock_status));

  // register storage
  logic [8:0] trigger_peak;
  logic [7:0] full_events;
  logic [DOMAINS-1:0] deferred_reset;
  logic local_write, accept, spaced, spaced_write;

  assign local_write = accept && !spaced && register_write
                    && !counter_range(register_address[15:4]) && !sdram_range(register_address[15:4]);

  always_ff @(posedge system_clock or posedge power_reset) begin
    if (power_reset) begin
      link_enable      <= LINK_ENABLE_DEFAULT;
      link_timeout     <= LINK_TIMEOUT_DEFAULT;
      max_words        <= MAX_WORDS_DEFAULT;
      almost_full      <= ALMOST_FULL_DEFAULT;
      lock_limit       <= LOCK_LIMIT_DEFAULT;
      wait_credit      <= WAIT_CREDIT_DEFAULT;
      wait_burst       <= WAIT_BURST_DEFAULT;
      rejoin_margin    <= REJOIN_MARGIN_DEFAULT;
      trigger_warn     <= TRIGGER_WARN_DEFAULT;
      host_mac         <= HOST_MAC_DEFAULT;
      host_ip          <= HOST_IP_DEFAULT;
      host_port        <= HOST_PORT_DEFAULT;
      device_mac       <= DEVICE_MAC_DEFAULT;
      device_ip        <= DEVICE_IP_DEFAULT;
      device_port      <= UDP_PORT_DEFAULT;
      resend_timeout   <= RESEND_TIMEOUT_DEFAULT;
      sequence_start   <= '0;
      warning_set      <= WARNING_SET_DEFAULT;
      warning_clear    <= WARNING_CLEAR_DEFAULT;
      busy_set         <= BUSY_SET_DEFAULT;
      busy_clear       <= BUSY_CLEAR_DEFAULT;
      full_links_set   <= FULL_LINKS_SET_DEFAULT;
      full_links_clear <= FULL_LINKS_CLEAR_DEFAULT;
      full_events      <= FULL_EVENTS_DEFAULT;
      spy_enable       <= 1'b0;
      playback_enable  <= 1'b0;
      command_falling  <= 1'b0;
    end else if (local_write) begin
      case (register_address)
        REG_CONTROL: begin
          spy_enable      <= register_write_data[CONTROL_SPY_ENABLE];
          playback_enable <= register_write_data[CONTROL_PLAYBACK_ENABLE];
        end
        REG_LINK_ENABLE:      link_enable      <= register_write_data;
        REG_LINK_TIMEOUT:     link_timeout     <= register_write_data[19:0];
        REG_MAX_WORDS:        max_words        <= register_write_data[11:0];
        REG_ALMOST_FULL:      almost_full      <= register_write_data[10:0];
        REG_LOCK_LIMIT:       lock_limit       <= register_write_data[3:0];
        REG_WAIT_CREDIT:      wait_credit      <= register_write_data[19:0];
        REG_WAIT_BURST:       wait_burst       <= register_write_data[19:0];
        REG_REJOIN_MARGIN:    rejoin_margin    <= register_write_data[11:0];
        REG_TRIGGER_WARN:     trigger_warn     <= register_write_data[8:0];
        REG_COMMAND_PHASE:    command_falling  <= register_write_data[0];
        REG_HOST_MAC_HIGH:    host_mac[47:32]  <= register_write_data[15:0];
        REG_HOST_MAC_LOW:     host_mac[31:0]   <= register_write_data;
        REG_HOST_IP:          host_ip          <= register_write_data;
        REG_HOST_PORT:        host_port        <= register_write_data[15:0];
        REG_DEVICE_IP:        device_ip        <= register_write_data;
        REG_DEVICE_MAC_HIGH:  device_mac[47:32] <= register_write_data[15:0];
        REG_DEVICE_MAC_LOW:   device_mac[31:0]  <= register_write_data;
        REG_UDP_PORT:         device_port      <= register_write_data[15:0];
        REG_RESEND_TIMEOUT:   resend_timeout   <= register_write_data;
        REG_SEQUENCE_START:   sequence_start   <= register_write_data;
        REG_WARNING_SET:      warning_set      <= register_write_data[8:0];
        REG_WARNING_CLEAR:    warning_clear    <= register_write_data[8:0];
        REG_BUSY_SET:         busy_set         <= register_write_data[8:0];
        REG_BUSY_CLEAR:       busy_clear       <= register_write_data[8:0];
        REG_FULL_LINKS_SET:   full_links_set   <= register_write_data[5:0];
        REG_FULL_LINKS_CLEAR: full_links_clear <= register_write_data[5:0];
        REG_FULL_EVENTS:      full_events      <= register_write_data[7:0];
        default: ;
      endcase
    end else if (spaced_write) begin
      case (forward_address)
        REG_MAX_WORDS:     max_words       <= forward_write_data[11:0];
        REG_LOCK_LIMIT:    lock_limit      <= forward_write_data[3:0];
        REG_COMMAND_PHASE: command_falling <= forward_write_data[0];
        default: ;
      endcase
    end
  end

  // FULL_EVENTS in force
  // A run of k events fits when k + LATE_EVENTS largest events fit above
  // ALMOST_FULL. Both operands are settings on sys, so the bound is one
  // compare per k into a register, and no divider reaches the throttle.
  logic [FULL_EVENTS_LIMIT+1:1] run_fits;
  logic [3:0]                   active_next;

  always_comb begin
    run_fits = '0;
    for (int k = 1; k <= int'(FULL_EVENTS_LIMIT); k++)
      run_fits[k] = full_events >= 8'(k) && int'(almost_full) <= RUN_ROOM - LARGEST_EVENT * (k + LATE_EVENTS);
    active_next = '0;
    for (int k = 1; k <= int'(FULL_EVENTS_LIMIT); k++)
      if (run_fits[k] && !run_fits[k + 1])
        active_next = active_next | 4'(k);
  end

  always_ff @(posedge system_clock or posedge power_reset) begin
    if (power_reset)
      full_events_active <= '0;
    else
      full_events_active <= active_next;
  end

  // domain resets
  // a toggle per domain crosses to osc, where each request is stretched;
  // sys, eth and rx wait until the reply to the writing request has left
  logic [DOMAINS-1:0] reset_write;

  assign reset_write = (local_write && register_address == REG_CONTROL)
                     ? register_write_data[CONTROL_RESET_FIRST +: DOMAINS] : '0;

  always_ff @(posedge system_clock or posedge power_reset) begin
    if (power_reset) begin
      reset_toggle   <= '0;
      deferred_reset <= '0;
    end else begin
      if (!replies_outstanding) begin
        reset_toggle   <= reset_toggle ^ (reset_write & ~DEFERRED_DOMAINS) ^ deferred_reset;
        deferred_reset <= reset_write & DEFERRED_DOMAINS;
      end else begin
        reset_toggle   <= reset_toggle ^ (reset_write & ~DEFERRED_DOMAINS);
        deferred_reset <= deferred_reset | (reset_write & DEFERRED_DOMAINS);
      end
    end
  end

  // session number
  // steps with each eth reset that leaves here, and only power-on clears it
  logic ethernet_toggle_seen;

  always_ff @(posedge system_clock or posedge power_reset) begin
    if (power_reset) begin
      ethernet_toggle_seen <= 1'b0;
      session              <= '0;
    end else begin
      ethernet_toggle_seen <= reset_toggle[DOMAIN_ETHERNET];
      if (reset_toggle[DOMAIN_ETHERNET] != ethernet_toggle_seen)
        session <= session + 1'b1;
    end
  end

  // peak trigger fifo occupancy
  always_ff @(posedge system_clock or posedge power_reset) begin
    if (power_reset)
      trigger_peak <= '0;
    else if (counter_clear)
      trigger_peak <= '0;
    else if (trigger_count > trigger_peak)
      trigger_peak <= trigger_count;
  end

  // local read
  logic [31:0] status_word, local_data;

  assign status_word = {3'd0, trigger_count, 1'b0, almost_full_flag, sdram_status, counter_clear_running,
                        flush_in_progress, count_reset_needed, resync_needed, clock_status, throttle_state};

  // readable values by address
  logic [31:0] readable [64];

  always_comb begin
    for (int i = 0; i < 64; i++)
      readable[i] = '0;
    readable[REG_ID[5:0]]                   = ID_VALUE;
    readable[REG_VERSION[5:0]]              = VERSION_VALUE;
    readable[REG_CONTROL[5:0]]              = {14'd0, playback_enable, spy_enable, 16'd0};
    readable[REG_STATUS[5:0]]               = status_word;
    readable[REG_LINK_LOCKED[5:0]]          = locked_links;
    readable[REG_LINK_BLOCKED[5:0]]         = link_blocked;
    readable[REG_LINK_ENABLE[5:0]]          = link_enable;
    readable[REG_LINK_TIMEOUT[5:0]]         = {12'd0, link_timeout};
    readable[REG_MAX_WORDS[5:0]]            = {20'd0, max_words};
    readable[REG_ALMOST_FULL[5:0]]          = {21'd0, almost_full};
    readable[REG_LOCK_LIMIT[5:0]]           = {28'd0, lock_limit};
    readable[REG_WAIT_CREDIT[5:0]]          = {12'd0, wait_credit};
    readable[REG_WAIT_BURST[5:0]]           = {12'd0, wait_burst};
    readable[REG_REJOIN_MARGIN[5:0]]        = {20'd0, rejoin_margin};
    readable[REG_TRIGGER_WARN[5:0]]         = {23'd0, trigger_warn};
    readable[REG_COMMAND_PHASE[5:0]]        = {31'd0, command_falling};
    readable[REG_HOST_MAC_HIGH[5:0]]        = {16'd0, host_mac[47:32]};
    readable[REG_HOST_MAC_LOW[5:0]]         = host_mac[31:0];
    readable[REG_HOST_IP[5:0]]              = host_ip;
    readable[REG_HOST_PORT[5:0]]            = {16'd0, host_port};
    readable[REG_DEVICE_IP[5:0]]            = device_ip;
    readable[REG_DEVICE_MAC_HIGH[5:0]]      = {16'd0, device_mac[47:32]};
    readable[REG_DEVICE_MAC_LOW[5:0]]       = device_mac[31:0];
    readable[REG_UDP_PORT[5:0]]             = {16'd0, device_port};
    readable[REG_RESEND_TIMEOUT[5:0]]       = resend_timeout;
    readable[REG_SESSION[5:0]]              = {16'd0, window_session};
    readable[REG_WINDOW_BASE[5:0]]          = window_base;
    readable[REG_WINDOW_NEXT[5:0]]          = window_next;
    readable[REG_SEQUENCE_START[5:0]]       = sequence_start;
    readable[REG_WARNING_SET[5:0]]          = {23'd0, warning_set};
    readable[REG_WARNING_CLEAR[5:0]]        = {23'd0, warning_clear};
    readable[REG_BUSY_SET[5:0]]             = {23'd0, busy_set};
    readable[REG_BUSY_CLEAR[5:0]]           = {23'd0, busy_clear};
    readable[REG_FULL_LINKS_SET[5:0]]       = {26'd0, full_links_set};
    readable[REG_FULL_LINKS_CLEAR[5:0]]     = {26'd0, full_links_clear};
    readable[REG_FULL_EVENTS[5:0]]          = {24'd0, full_events};
    readable[REG_FULL_EVENTS_ACTIVE[5:0]]   = {28'd0, full_events_active};
    readable[REG_EVENT_NUMBER[5:0]]         = {8'd0, newest_event};
    readable[REG_TRIGGER_PEAK[5:0]]         = {23'd0, trigger_peak};
  end

  // the select is registered one-hot, which keeps synthesis from building
  // a full 64-way multiplexer for every bit
  logic [63:0] read_select;

  always_comb begin
    local_data = '0;
    for (int i = 0; i < 64; i++)
      local_data = local_data | ({32{read_select[i]}} & readable[i]);
  end

  // bus sequence
  // the stored values do not take the sys reset, so a request that meets
  // the reset is kept from writing them here. An aperture read with a length
  // is answered by the sdram unit with one reply per word, and each is passed
  // on as it comes.
  typedef enum logic [2:0] {IDLE, LOCAL_READ, COUNTER_WAIT, SDRAM_WAIT, SPACING_WAIT} bus_state_type;
  bus_state_type bus_state;
  logic [7:0]    replies_left, burst_length;

  assign burst_length = register_address[15:8] == 8'h01 && !register_write ? register_length : 8'd0;

  assign accept = register_request && bus_state == IDLE && !system_reset;

  // quasi-static settings
  // a write to a group whose last write is under SETTING_SPACING cycles old
  // waits with its reply, so that no destination clock sees two changes of
  // one group in flight
  logic [2:0] request_group, held_group, group_busy;
  logic [1:0] spacing_left [3];

  assign request_group = register_write ? setting_group(register_address) : '0;
  assign spaced        = (request_group & group_busy) != '0;
  assign spaced_write  = bus_state == SPACING_WAIT && (held_group & group_busy) == '0;

  always_comb
    for (int g = 0; g < 3; g++)
      group_busy[g] = spacing_left[g] != '0;

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      held_group <= '0;
      for (int g = 0; g < 3; g++)
        spacing_left[g] <= '0;
    end else begin
      if (accept)
        held_group <= request_group;
      for (int g = 0; g < 3; g++)
        if ((accept && !spaced && request_group[g]) || (spaced_write && held_group[g]))
          spacing_left[g] <= 2'(SETTING_SPACING - 1);
        else if (group_busy[g])
          spacing_left[g] <= spacing_left[g] - 1'b1;
    end
  end

  always_ff @(posedge system_clock or posedge system_reset) begin
    if (system_reset) begin
      bus_state          <= IDLE;
      register_reply     <= 1'b0;
      register_read_data <= '0;
      counter_request    <= 1'b0;
      sdram_request      <= 1'b0;
      forward_write      <= 1'b0;
      forward_address    <= '0;
      forward_write_data <= '0;
      forward_length     <= '0;
      replies_left       <= '0;
      read_select        <= '0;
      resync_request     <= 1'b0;
      counter_clear      <= 1'b0;
    end else begin
      register_reply  <= 1'b0;
      counter_request <= 1'b0;
      sdram_request   <= 1'b0;
      resync_request  <= 1'b0;
      counter_clear   <= 1'b0;

      case (bus_state)
        IDLE: begin
          if (accept) begin
            forward_write      <= register_write;
            forward_address    <= register_address;
            forward_write_data <= register_write_data;
            forward_length     <= burst_length;
            replies_left       <= burst_length;
            if (spaced) begin
              bus_state <= SPACING_WAIT;
            end else if (counter_range(register_address[15:4])) begin
              counter_request <= 1'b1;
              bus_state       <= COUNTER_WAIT;
            end else if (sdram_range(register_address[15:4])) begin
              sdram_request <= 1'b1;
              bus_state     <= SDRAM_WAIT;
            end else if (register_write) begin
              register_reply     <= 1'b1;
              register_read_data <= register_write_data;
              if (register_address == REG_CONTROL) begin
                resync_request <= register_write_data[CONTROL_RESYNC];
                counter_clear  <= register_write_data[CONTROL_COUNTER_CLEAR];
              end
            end else begin
              read_select <= register_address[15:6] == '0 ? 64'd1 << register_address[5:0] : '0;
              bus_state   <= LOCAL_READ;
            end
          end
        end

        SPACING_WAIT: begin
          if (spaced_write) begin
            if (sdram_range(forward_address[15:4])) begin
              sdram_request <= 1'b1;
              bus_state     <= SDRAM_WAIT;
            end else begin
              register_reply     <= 1'b1;
              register_read_data <= forward_write_data;
              bus_state          <= IDLE;
            end
          end
        end

        LOCAL_READ: begin
          register_reply     <= 1'b1;
          register_read_data <= local_data;
          read_select        <= '0;
          bus_state          <= IDLE;
        end

        COUNTER_WAIT: begin
          if (counter_reply) begin
            register_reply     <= 1'b1;
            register_read_data <= forward_write ? forward_write_data : counter_read_data;
            bus_state          <= IDLE;
          end
        end

        SDRAM_WAIT: begin
          if (sdram_reply) begin
            register_reply     <= 1'b1;
            register_read_data <= forward_write ? forward_write_data : sdram_read_data;
            replies_left       <= replies_left - 1'b1;
            if (replies_left == '0)
              bus_state <= IDLE;
          end
        end

        default: bus_state <= IDLE;
      endcase
    end
  end

endmodule
