// ----------------------------------------------------------------------------
// seaway_pause_monitor.sv  Pause checks bound into each scheduler
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_pause_monitor (
  input logic clk,
  input logic rst_n,
  input logic yielding,
  input logic hold_tones,
  input logic partition_empty,
  input logic rls_req,
  input logic rls_take,
  input logic issue_valid,
  input logic step_valid
);

  localparam int WINDOW = 320;

  int          spacing_limit  = 256;
  int          window_limit   = 64;
  int          quiet_limit    = 8;
  string       inject         = "";
  bit          trace          = 1'b0;

  int          cycle          = 0;
  int          counted        = 0;
  bit          was_yielding   = 1'b0;
  bit          was_empty      = 1'b1;
  bit          busy_paused    = 1'b0;
  int          pause_start    = 0;
  int          pause_held     = 0;
  int          pause_beats    = 0;
  int          pause_idle     = 0;
  int          pause_lane_idle = 0;
  int          pause_no_request = 0;
  int          pause_quiet    = 0;
  int          pause_longest_quiet = 0;
  int          pauses         = 0;
  int          worst_idle     = 0;
  int          worst_no_request = 0;
  int          worst_quiet    = 0;
  int          least_margin   = -1;
  int          empty_since    = 0;
  bit [WINDOW-1:0] held_history = '0;
  int          held_in_window = 0;
  int          worst_window   = 0;

  initial begin
    void'($value$plusargs("inject=%s", inject));
    trace = $test$plusargs("pause_trace");

    // Raised limits, only to show that these checks can fail
    if (inject == "pause_spacing") begin
      spacing_limit = 512;
    end
    if (inject == "pause_window") begin
      window_limit = 32;
    end
    if (inject == "pause_quiet") begin
      quiet_limit = 2;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      counted        = 0;
      was_yielding   = 1'b0;
      was_empty      = 1'b1;
      busy_paused    = 1'b0;
      held_history   = '0;
      held_in_window = 0;
    end else begin

      // Pause start and spacing
      if (yielding && !was_yielding) begin
        pauses++;
        if (counted < spacing_limit) begin
          $error("PAUSE %m: pause started after %0d counted cycles, at least %0d", counted, spacing_limit);
        end
        counted          = 0;
        pause_start      = cycle;
        pause_held       = 0;
        pause_beats      = 0;
        pause_idle       = 0;
        pause_lane_idle  = 0;
        pause_no_request = 0;
        pause_quiet      = 0;
        pause_longest_quiet = 0;
        busy_paused      = 1'b1;
      end

      // Lane use inside the pause
      if (yielding) begin
        pause_beats += int'(rls_take);
        if (hold_tones) begin
          pause_held++;
          if (!rls_take) begin
            pause_idle++;
            if (!issue_valid && !step_valid) begin
              pause_lane_idle++;
            end
            if (!rls_req) begin
              pause_no_request++;
            end
          end
        end

        // Tones held for more than 8 cycles in a row without a request fail
        // the run. A chain leaves at most 5 cycles between its beats while its
        // state words refill behind the result writes, so a longer gap means
        // that the engine has nothing left to issue.
        pause_quiet = (hold_tones && !rls_req) ? pause_quiet + 1 : 0;
        if (pause_quiet > pause_longest_quiet) begin
          pause_longest_quiet = pause_quiet;
        end
        if (pause_quiet == quiet_limit + 1) begin
          $error("PAUSE %m: pause %0d held tones for %0d cycles in a row with no engine request, at most %0d",
                 pauses, pause_quiet, quiet_limit);
        end
      end

      // Pause end
      if (!yielding && was_yielding) begin
        if (trace || pause_idle > worst_idle || pause_no_request > worst_no_request
            || pause_longest_quiet > worst_quiet) begin
          $display("NOTE PAUSE %m: pause %0d at cycle %0d, %0d cycles, %0d held, %0d beats, %0d held idle, %0d lane idle, %0d with no request, %0d in a row%s",
                   pauses, pause_start, cycle - pause_start, pause_held, pause_beats, pause_idle, pause_lane_idle,
                   pause_no_request, pause_longest_quiet, partition_empty ? ", ended empty" : "");
        end
        if (held_in_window > worst_window) begin
          worst_window = held_in_window;
          $display("NOTE PAUSE %m: %0d tone cycles held in the %0d cycles up to cycle %0d", worst_window, WINDOW, cycle);
        end
        if (pause_idle > worst_idle) begin
          worst_idle = pause_idle;
        end
        if (pause_no_request > worst_no_request) begin
          worst_no_request = pause_no_request;
        end
        if (pause_longest_quiet > worst_quiet) begin
          worst_quiet = pause_longest_quiet;
        end
      end
      if (yielding && partition_empty) begin
        $display("NOTE PAUSE %m: pause %0d ends with the partition empty at cycle %0d", pauses, cycle);
      end

      // Wait count as the specification defines it
      if (!yielding) begin
        if (partition_empty) begin
          counted = 0;
        end else if (rls_req && !rls_take) begin
          counted++;
        end
      end

      // Tone cycles lost to pauses in any window
      held_in_window += int'(hold_tones) - int'(held_history[WINDOW-1]);
      held_history    = {held_history[WINDOW-2:0], hold_tones};
      if (held_in_window > window_limit) begin
        $error("PAUSE %m: %0d tone cycles held in %0d cycles, at most %0d", held_in_window, WINDOW, window_limit);
      end

      // Margin from a busy period with a pause to the next arrival
      if (partition_empty && !was_empty) begin
        empty_since = cycle;
      end
      if (!partition_empty && was_empty && busy_paused) begin
        if (least_margin < 0 || cycle - empty_since < least_margin) begin
          least_margin = cycle - empty_since;
          $display("NOTE PAUSE %m: empty for %0d cycles before the next tone, after a busy period with pauses (cycle %0d)",
                   least_margin, cycle);
        end
        busy_paused = 1'b0;
      end
      was_empty    = partition_empty;
      was_yielding = yielding;
    end
  end

endmodule

bind seaway_sched seaway_pause_monitor u_pause_monitor (.*);
