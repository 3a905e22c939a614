// ----------------------------------------------------------------------------
// seaway_window_monitor.sv  RLS pause window monitor bound into seaway_sched
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_window_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       yielding,
  input logic       partition_empty,
  input logic       hold_tones,
  input logic       arrive,
  input logic       latch_valid,
  input logic [3:0] queued,
  input logic [1:0] inflight,
  input logic       first_busy,
  input logic       second_busy,
  input logic       first_end,
  input logic       second_start,
  input logic       second_end,
  input logic [7:0] starve_count,
  input logic [5:0] yield_cycles,
  input logic [4:0] yield_beats,
  input logic       rls_req,
  input logic       rls_take,
  input logic       rls_step_issued
);

  import seaway_window_pkg::*;

  int    partition        = -1;
  int    now              = 0;
  bit    was_empty        = 1'b1;
  bit    was_yielding     = 1'b0;
  int    last_second_end  = -1;
  int    pause_start      = 0;
  int    pause_beats      = 0;
  string pause_state      = "";
  string pause_reason     = "";
  bit    trace            = 1'b0;

  // Partition number from the instance path (u_partN)
  initial begin
    string path;
    trace = $test$plusargs("window_trace");
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_part" && path[index + 6] >= "0" && path[index + 6] <= "5") begin
        partition = path[index + 6] - "0";
      end
    end
    if (partition < 0) begin
      $error("WINDOW %m: no partition number in the instance path");
      monitor_errors++;
    end
  end

  // Inputs are sampled at the falling edge, where the cycle count of the
  // testbench has settled and every register of the scheduler is stable.
  always @(negedge clk) begin
    now = cycle;
    if (rst_n !== 1'b1 || partition < 0) begin
      was_empty    = 1'b1;
      was_yielding = 1'b0;
    end else begin

      // Engine and tone events
      if (rls_req === 1'b1 && first_request[partition] < 0) begin
        first_request[partition] = now;
        $display("NOTE WINDOW partition %0d: first engine request at cycle %0d", partition, now);
      end
      if (arrive === 1'b1) begin
        arrival_cycles[partition].push_back(now);
      end
      if (latch_valid === 1'b1) begin
        start_cycles[partition].push_back(now);
      end
      if (trace && (arrive || latch_valid || first_end || second_start || second_end)) begin
        $display("NOTE WINDOW partition %0d: cycle %0d%0s%0s%0s%0s%0s, wait count %0d", partition, now,
                 arrive ? ", arrival" : "", latch_valid ? ", stage 1 start" : "", first_end ? ", last stage-1 step" : "",
                 second_start ? ", stage 2 start" : "", second_end ? ", last stage-2 step" : "", starve_count);
      end

      // Pause start
      if (yielding && !was_yielding) begin
        pauses[partition]++;
        pause_start = now;
        pause_beats = 0;
        pause_state = $sformatf("queued %0d, inflight %0d, stage 1 %0s, stage 2 %0s, previous stage-2 end %0d cycles before",
                                queued, inflight, first_busy ? "busy" : "idle", second_busy ? "busy" : "idle",
                                (last_second_end < 0) ? -1 : now - last_second_end);
      end

      // The window, and the rule that a pause is over once the partition is empty
      if (yielding && partition_empty) begin
        window_cycles.push_back(now);
        window_partitions.push_back(partition);
        $display("NOTE WINDOW partition %0d: pause %0d runs with the partition empty at cycle %0d (%0.3f ns), hold_tones %0b",
                 partition, pauses[partition], now, $realtime, hold_tones);
      end
      if (yielding && was_empty) begin
        $error("WINDOW partition %0d: a pause runs at cycle %0d, the cycle after an empty cycle", partition, now);
        monitor_errors++;
      end

      // Pause end and its cause
      if (yielding) begin
        pause_beats += int'(rls_take);
        if (partition_empty) begin
          pause_reason = "partition empty";
        end else if (yield_cycles == 6'd63) begin
          pause_reason = "64 cycles";
        end else if (rls_take && yield_beats == 5'd31) begin
          pause_reason = "32 beats";
        end else if (!rls_req && rls_step_issued) begin
          pause_reason = "step issued";
        end else begin
          pause_reason = "";
        end
      end
      if (!yielding && was_yielding) begin
        $display("NOTE WINDOW partition %0d: pause %0d from cycle %0d to %0d, %0d beats, ended on %0s; at its start %0s",
                 partition, pauses[partition], pause_start, now - 1, pause_beats,
                 (pause_reason == "") ? "no end condition" : pause_reason, pause_state);
      end

      // Emptied with no pause: how far the wait count was from its limit
      if (partition_empty && !was_empty && !yielding) begin
        $display("NOTE WINDOW partition %0d: empty at cycle %0d with no pause, wait count %0d of 256",
                 partition, now, starve_count);
      end

      if (second_end === 1'b1) begin
        last_second_end = now;
      end
      was_empty    = partition_empty;
      was_yielding = yielding;
    end
  end

endmodule

bind seaway_sched seaway_window_monitor u_window_monitor (.*);
