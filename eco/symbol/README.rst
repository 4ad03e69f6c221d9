Symbol ECO
==========

Release 1.1 has two faults in the top level's own logic. The sequencer takes
SYMBOL_LEN 0 as a length of zero, so PRB group 0 is absent and a symbol at
that setting is dropped whole, although the register map says that 0 and
every value above 3456 act as 3456. Values above 3456 are not cut at 3456
either: subcarriers 3456 and on pass as inactive ones. The second fault is
the wait after a lost ``up_sym``. The receiver then takes the upstream
symbol's subcarriers as more of the symbol before, the pairing discards them
one by one as older heads, and each waits until it is whole, so the local
input stalls for a whole upstream symbol.

This ECO makes every unit read the length that SYMBOL_LEN stands for, and
lets the receiver count subcarriers within each upstream symbol, so that a
missing marker is found at the count. The interface specification (Link
protocol, Lost and extra symbol markers) gives the rule and its outcomes.

The patches apply after those of the restart ECO, to a copy of the frozen
sources that make builds under ``build/symbol/src``. The frozen files and
the restart patches are never edited, so ``make`` still rebuilds releases
1.0 and 1.1.

Patch plan
----------

The plan below was written before the RTL patch and reviewed against the
specification's requirements and the interface specification. The review's
faults and their fixes are rows M1 to M5 of the design review, and the plan
below includes the fixes.

Length in force (``rtl/bfn_control.sv``)
   ``cfg_symbol_len``, which the control unit hands to the core's units,
   carries the length in force: 3456 when the register holds 0 or a value
   above 3456, else the register's value. The register file keeps the value
   as written, so it reads back unchanged. The sequencer, the receiver and
   any later reader get the length in force from this one place, with no
   register added.

Count in the receiver (``rtl/bfn_link_rx.sv``)
   A 12-bit register ``remaining`` counts down the subcarriers of the
   upstream symbol that is being received. It loads SYMBOL_LEN - 1 (the
   length in force at that moment) with every first word that starts a
   symbol, and counts down with every other first word that is kept,
   including those that the pairing discards later in the buffer. It is
   cleared while the link is down. A first word without ``up_sym`` that
   arrives while the receiver is synchronized and ``remaining`` is 0 starts
   a symbol of unknown index (a lost start): the receiver keeps its words,
   pushes a symbol start with a new ``lost`` flag into the pairing's queue
   of starts, reloads ``remaining`` as for any start, and pulses
   ``marker_error``, which sets ``STATUS.slip``. Two lost markers in a row
   are then found one symbol apart.

Lost starts in the pairing (``rtl/bfn_align_pairing.sv``)
   Each entry of the start queue gets a ``lost`` bit beside its slot and
   index, written under the same clock gate. A head that is a lost start is
   hidden from the pairing rules (their ``complete`` and ``head_start``
   inputs read 0 for it), so no decision can pair with it or weigh its
   index. Once it is whole it is discarded in the background
   (``lost_discard``), and ``skip`` is set so that the rest of its symbol is
   discarded as it arrives. The background discard of ``skip`` keeps using
   the queue's start bit itself, so it stops at every queued start, lost or
   not, and a second lost start goes through ``lost_discard`` again. The
   discard also sets a new register ``lost_pending``, after the first
   admission since the core reset (``running``) always, and before it only
   when the start before the lost one had index 13 (``current_index``),
   because only then does the lost start stand where symbol 0 begins. While ``lost_pending`` is set and the head is not an
   upstream symbol start of known index, every local subcarrier that starts
   a symbol is decided at once as zero, never paired. With a known start at
   the head the pairing table decides as before. Taking any local symbol
   start clears ``lost_pending``, and so does consuming an upstream start of
   known index (a pair or a discard), a core reset and the link going down.
   A set and a clear by a local start in one cycle leave it set, and the
   reset and link-down clear win over both. A zero decided this way sets
   ``STATUS.slip`` as any zero of a synchronized receiver does. The lost
   start's ``marker_error`` reaches ``STATUS.slip`` through the pairing's
   slip output, so it is dropped during a fabric reset with the other
   events.

Chain and top
   No port changes. ``marker_error`` and the queue's new bit stay inside the
   chain.

Registers added: ``remaining`` (12), one ``lost`` bit in each of the eight
start queue entries (8, on the entries' existing gated clocks) and
``lost_pending`` (1), 21 flops in all. None is removed.

Model
   ``model/bfn_model.py`` gets the same rules before the RTL: the length in
   force for the sequencer and the receiver, the count of each upstream
   symbol with lost starts, their discard with the rest of their symbol, and
   the zero for the next local symbol start. The receiver's count uses the
   SYMBOL_LEN in force at the beat at which an upstream start arrives.

Testbench
   ``tb.patch`` adds two runs and extends a third. Sign-off takes at most 12
   runs, so the new ones follow existing runs in the same simulation
   (``+test=slip,lost_marker`` and ``+test=registers,symbol_len``).

   ``test=symbol_len`` computes whole symbols of 3456 subcarriers at
   SYMBOL_LEN 0 from a slot start, then after 4095 is written in mid-slot,
   and across a second slot start at 4095, word by word against the bench's
   own arithmetic, which follows the model's rules. A 3457th subcarrier must
   be dropped with ``STATUS.framing``, SYMBOL_LEN must read back as written,
   and a lost ``up_sym`` after a whole symbol at each setting must set
   ``STATUS.slip``, which shows that the receiver counts 3456 too.

   ``test=lost_marker`` runs 31-symbol streams at SYMBOL_LEN 1, 127 and 128:
   a reference with every marker present and starts held back 128
   subcarriers, then markers lost at a middle symbol, at the first and the
   last symbol of a slot and two in a row, with the upstream 128 behind and
   then 100 ahead, and a symbol five subcarriers short on both nodes, whose
   marker comes early by the receiver's count. At 3456 it runs a reference
   and one lost start each behind and ahead. It adds an upstream symbol
   longer than SYMBOL_LEN, five restarts with lost starts before the first
   admission, and a core reset, a link-down and a fabric reset during a
   recovery, each with a register write at the first edge after the reset.
   Every case counts the symbols that lose upstream sums (one for each lost
   marker, neighbours in full) and checks that no subcarrier waits longer
   than the reference 128 behind, plus two cycles.

   ``test=slip`` gains a lost marker in running at SYMBOL_LEN 240, behind
   and ahead, with the same bounds. The upstream node of the bench now
   drives a random ``up_sym_index`` on words without ``up_sym``.

