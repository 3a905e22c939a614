// ----------------------------------------------------------------------------
// seaway_tone_done_monitor.sv  Tone-done pulse checked at each partition
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_tone_done_monitor (
  input logic clk,
  input logic rst_n,
  input logic tout_valid,
  input logic tout_first,
  input logic evt_tone_done
);

  int cycle      = 0;
  int beat       = 0;
  int tones      = 0;
  bit was_reset  = 1'b1;
  bit last;

  // The outputs are registers, so a cycle is judged only when the reset was
  // off at the edge that set them.
  always @(posedge clk) begin
    cycle++;
    if (!was_reset) begin
      if (tout_valid === 1'b1) begin
        beat = (tout_first === 1'b1) ? 0 : beat + 1;
      end
      last = (tout_valid === 1'b1) && (beat == 15);

      if (evt_tone_done !== last && tout_valid === 1'b1) begin
        $error("TONE DONE %m: evt_tone_done is %b at cycle %0d with beat %0d of a tone on tout", evt_tone_done,
               cycle, beat);
      end else if (evt_tone_done !== last) begin
        $error("TONE DONE %m: evt_tone_done is %b at cycle %0d with tout idle", evt_tone_done, cycle);
      end
      if (last) begin
        tones++;
        if (tones == 1) begin
          $display("NOTE TONE DONE %m: first pulse with the last beat of a tone at cycle %0d", cycle);
        end
      end
    end

    was_reset = (rst_n !== 1'b1);
    if (was_reset) begin
      beat = 0;
    end
  end

endmodule

bind seaway_part seaway_tone_done_monitor u_tone_done_monitor (
  .clk           (clk),
  .rst_n         (rst_n_q),
  .tout_valid    (tout_valid),
  .tout_first    (tout_first),
  .evt_tone_done (evt_tone_done)
);
