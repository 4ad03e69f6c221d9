// Antenna source: plays the planned local symbols as 64-bit valid/ready beats
module bench_antenna_source (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic        sym,
  output logic        slot
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // settings of the running test
  int gap_permille = 0;
  int gap_max = 3;
  bit junk = 1'b0;
  bit hold = 1'b0;
  longint settle_until = 0;

  // configuration writes wait for a grant so that they never meet a symbol start
  bit cfg_request = 1'b0;
  bit cfg_grant = 1'b0;

  // position in the plan
  int g = 0;
  int k = 0;
  int beat = 0;
  bit presenting = 1'b0;
  bit start_pending = 1'b0;
  int gap = 0;
  longint beats_accepted = 0;
  longint symbol_start_cycle[MAX_SYMBOLS];

  // marker on a beat other than beat 0, for the framing status
  int stray_marker_symbol = -1;
  int stray_marker_beat = 3;

  // on request, a marker on the next beat other than beat 0 that is presented, and when that beat is taken
  bit stray_request = 1'b0;
  bit stray_on_slot = 1'b0;
  bit stray_presented = 1'b0;
  longint stray_taken_cycle = -1;
  realtime stray_taken_time = 0.0;

  // file vectors: beat raw_next is presented once raw_allowed exceeds it
  int raw_next = 0;
  int raw_allowed = 0;
  bit raw_presenting = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
    sym = 1'b0;
    slot = 1'b0;
  end

  function automatic bit finished();
    return g >= loc_count && !presenting;
  endfunction

  always @(posedge clk) begin
    bit start_ok;
    bit marker;
    logic [63:0] junk_data;

    if (raw_mode) begin
      if (valid === 1'b1 && ready === 1'b1) begin
        beats_accepted++;
        raw_next++;
        raw_presenting = 1'b0;
      end
      if (!raw_presenting && raw_next < raw_allowed && raw_next < vector_beat.size() &&
          !(gap_permille > 0 && $urandom_range(999) < gap_permille)) begin
        raw_presenting = 1'b1;
      end
      valid <= raw_presenting;
      if (raw_presenting) begin
        data <= vector_beat[raw_next];
        sym <= vector_flags[raw_next][0];
        slot <= vector_flags[raw_next][1];
      end
    end else begin

    if (valid === 1'b1 && ready !== 1'b1) begin
      local_stall_cycles++;
    end

    // beat accepted at this edge
    if (valid === 1'b1 && ready === 1'b1) begin
      beats_accepted++;
      if (stray_presented) begin
        stray_presented = 1'b0;
        stray_taken_cycle = cycle;
        stray_taken_time = $realtime;
      end
      if (beat == 0 && k == 0) begin
        local_symbol_started(g);
        symbol_start_cycle[g] = cycle;
      end
      if (beat == 1 && k == 0) begin
        start_pending = 1'b0;
      end
      if (beat == 7) begin
        local_subcarrier_done(g, k);
      end
      presenting = 1'b0;
      beat++;
      if (beat == 8) begin
        beat = 0;
        k++;
        if (k == loc[g].length) begin
          gap = loc[g].gap_after;
          k = 0;
          g++;
        end
      end
      if (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
        gap += $urandom_range(gap_max, 1);
      end
    end

    if (gap > 0 && !presenting) begin
      gap--;
    end

    if (cfg_request && !start_pending) begin
      cfg_grant = 1'b1;
    end else if (!cfg_request) begin
      cfg_grant = 1'b0;
    end

    // next beat
    if (!presenting && gap == 0 && g < loc_count) begin
      start_ok = 1'b1;
      if (beat == 0 && k == 0) begin
        start_ok = !hold && !cfg_request && !cfg_grant && cycle >= settle_until;
      end
      if (start_ok) begin
        presenting = 1'b1;
        source_symbol = g;
        if (beat == 0 && k == 0) begin
          start_pending = 1'b1;
        end
        if (beat == 0) begin
          local_position++;
        end
        if (stray_request && beat != 0) begin
          stray_request = 1'b0;
          stray_presented = 1'b1;
        end
      end
    end

    junk_data = {$urandom, $urandom};
    marker = presenting && beat == 0 && k == 0;
    if (presenting && g == stray_marker_symbol && k == 1 && beat == stray_marker_beat) begin
      marker = 1'b1;
    end
    valid <= presenting;
    if (presenting) begin
      data <= antenna_beat(g, k, beat);
      sym <= (marker && !(beat == 0 && k == 0 && loc[g].no_sym_marker)) || (stray_presented && !stray_on_slot);
      slot <= (marker && loc[g].slot && beat == 0 && k == 0) || (stray_presented && stray_on_slot);
    end else if (junk) begin
      data <= junk_data;
      sym <= junk_data[5];
      slot <= junk_data[5] && junk_data[9];
    end
    end
  end
endmodule
