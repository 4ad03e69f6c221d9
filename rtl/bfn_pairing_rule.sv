// Pairing decision for one local subcarrier against the upstream head

module bfn_pairing_rule (
  input  logic       local_sym,
  input  logic [3:0] local_index,
  input  logic       chain_head,
  input  logic       link_up,
  input  logic       synced,
  input  logic       complete,
  input  logic       skip,
  input  logic       head_start,
  input  logic [3:0] head_index,

  output logic       normal,
  output logic       done,
  output logic       pair,
  output logic       discard,
  output logic       set_skip
);

  logic [3:0] distance;
  logic       older;
  logic       equal;
  logic       zero_mode;
  logic       known;
  logic       active;
  logic       skip_drop;
  logic       misaligned;
  logic       drop_head;
  logic       zero;

  // distance is taken modulo 16 as a signed 4-bit number
  assign distance = head_index - local_index;
  assign older = distance[3];
  assign equal = (distance == 4'd0);

  assign zero_mode = ~link_up | chain_head | ~synced;
  assign normal = link_up & ~chain_head & synced;

  // While a symbol is skipped, heads that do not start a symbol are dropped
  // in the background, and only a start is weighed against this subcarrier.
  // A head that starts a symbol is known from its first word, so a newer
  // one gets zero before it is whole. Pairs and discards wait for the whole
  // subcarrier.
  assign skip_drop = skip & ~head_start;
  assign known = complete | head_start;
  assign active = normal & known & ~skip_drop;
  assign misaligned = equal & (head_start != local_sym);
  assign drop_head = older | misaligned;

  assign discard = active & complete & drop_head;
  assign set_skip = active & complete & ~older & misaligned;
  assign pair = active & complete & ~drop_head & equal;

  // A local subcarrier inside a skipped symbol adds zero at once, because no
  // later upstream subcarrier can pair with it.
  assign zero = zero_mode
              | (active & ~drop_head & ~equal)
              | (normal & skip & ~local_sym & ~(complete & head_start));

  assign done = pair | zero;

endmodule
