Restart ECO
===========

Release 1.0 keeps no upstream word before the antenna input's first admission
after a core reset. An upstream start of symbol 0 that arrives in that window
is dropped, the receiver synchronizes on symbol 1, and if the upstream then
lags at symbol 1 the rest of symbol 1 is discarded too, so the restart costs
two symbols of upstream sums. This ECO keeps such a start, as the interface
specification (Link protocol, Before the first admission after a core reset)
now states, and bounds every restart to one symbol.

The patches here apply to a copy of the frozen sources, which make builds
under ``build/restart/src``. The frozen files are never edited, so ``make``
still rebuilds the 1.0 databases.

Patch
-----

The plan below was reviewed before the RTL patch was written, and the
review's faults and fixes are rows E1 to E11 of the design review. The
testbench and a reading beside it then showed three more (rows T1 to T3),
mended in the patch as described here.

Receiver (``rtl/bfn_link_rx.sv``)
   The synchronization point waits for the local input to run only while
   SYMBOL_LEN is under 128: ``sync_point`` becomes
   ``sym_q & (running | long_symbols)``, with a new input ``cfg_symbol_len``
   (0 counts as 3456, so as long).
   After a core reset the receiver then synchronizes on the first upstream
   symbol start after link-up, of any index, and keeps words from there. A
   slot of shorter symbols fits in the buffer, so for them nothing is kept
   before the first admission, as in release 1.0.

Pairing (``rtl/bfn_align_pairing.sv``)
   A new input ``running`` and a parameter ``DEPTH``. Before the first
   admission a complete subcarrier at the head of the buffer is dropped in
   the background when its index is not 0, or when ``complete_count`` has
   reached ``PRESTART_LIMIT = (DEPTH - 192 - 64) / STEP`` (96 at 16 tiles),
   but neither while the slot start waits for its decision nor in the cycle
   of an admission:

   .. code-block:: systemverilog

      assign prestart_discard = link_up & complete & ~running & ~waiting_valid & ~adm_take &
                                ((head_index != 4'd0) | (complete_count >= PRESTART_LIMIT));

   Discards of older heads that the slot start's own decision makes do not
   set ``STATUS.slip``.

   The decisions for the waiting subcarrier are worked out one cycle ahead
   and registered. A decision made in a cycle in which the head is dropped
   refers to a head that is gone, so in such a cycle ``sym_done_q`` and
   ``cont_done_q`` load zero and the decision is made again from the new
   head.

Chain and top (``rtl/bfn_chain.sv``, ``rtl/rumonge_bfn.sv``)
   ``running`` also goes to the pairing, the pairing gets ``DEPTH``, and the
   configured SYMBOL_LEN goes to the receiver.

No register is added or removed. The ECO's sign-off configuration lists the
endpoints whose next state changes, as the cone script finds them.

Model and tests
   ``model/bfn_model.py`` follows the same rule. ``tests/test_model.py`` gets
   the restart cases. The fixed cases under ``tests/cases`` play every
   upstream word after the first admission, so the patched model regenerates
   them unchanged, and ``make restart-src`` checks that.

Testbench
   ``tb.patch`` adds the restart cases to the testbench runs: each reset
   alone in traffic, the upstream ahead and behind across a slot start up to
   and over the prestart limit, a lost ``up_sym``, the link going down while
   the rest of a symbol is discarded, and an access in the first cycles after
   each reset. Each checks the symbols whose upstream sums are lost against
   the bound of one. Before the first admission the words that the buffer
   holds are counted from the credits, with the upstream node held, and
   checked against the rule. Restarts at eight consecutive offsets sweep the
   admission across the cycle in which the limit is reached.
