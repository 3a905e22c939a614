// ----------------------------------------------------------------------------
// seaway_window_pkg.sv  Cycle count and pause window records
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package seaway_window_pkg;

  localparam int PARTITIONS = 6;

  // Edges of clk since time 0, counted by the testbench. Cycle k is the
  // clock period that starts at edge k.
  int cycle = 0;

  // Cycles in which a pause runs while the partition is empty
  int window_cycles     [$];
  int window_partitions [$];

  // Tone events seen in each scheduler
  int arrival_cycles    [PARTITIONS][$];
  int start_cycles      [PARTITIONS][$];
  int first_request     [PARTITIONS] = '{default: -1};

  int pauses            [PARTITIONS] = '{default: 0};
  int monitor_errors    = 0;

endpackage
