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

Patch plan
----------

Receiver (``rtl/bfn_link_rx.sv``)
   The synchronization point no longer waits for the local input to run:
   ``sync_point`` becomes ``sym_q``, and the ``running`` input goes. After a
   core reset the receiver therefore synchronizes on the first upstream
   symbol start after link-up, of any index, and keeps words from there.

Pairing (``rtl/bfn_align_pairing.sv``)
   A new input ``running`` and a parameter ``DEPTH``. Before the first
   admission, a complete subcarrier at the head of the buffer is dropped in
   the background when its index is not 0, or when ``complete_count`` has
   reached ``PRESTART_LIMIT = (DEPTH - 192) / STEP`` (104 at 16 tiles):

   .. code-block:: systemverilog

      assign prestart_discard = link_up & complete & ~running &
                                ((head_index != 4'd0) | (complete_count >= PRESTART_LIMIT));
      assign background_discard = link_up & complete &
                                  (head_mode | ~synced | (skip & ~head_start)) | prestart_discard;

   The decisions for the waiting subcarrier are worked out one cycle ahead
   and registered. A decision made in a cycle in which the head is dropped
   refers to a head that is gone, so in such a cycle ``sym_done_q`` and
   ``cont_done_q`` load zero and the decision is made again from the new
   head. The first admission can therefore wait one cycle longer.

Chain (``rtl/bfn_chain.sv``)
   ``running`` goes to the pairing instead of the receiver, and the pairing
   gets ``DEPTH``.

No register is added or removed. The next-state functions that change are
those of the receiver's ``synced``, ``position`` and ``slot``, the pairing's
``complete_count``, ``head_slot``, ``current_index``, ``skip``, the symbol
start queue's pointers and count, the registered decisions, ``st_slip``, the
receiver's credit count and the enables of the symbol start queue's clock
gates and of the alignment buffer's writes.

Model and tests
   ``model/bfn_model.py`` keeps, before the first admission, the upstream
   subcarriers of index 0, at most ``prestart_limit`` of them, and discards the
   rest. ``tests/test_model.py`` gets the restart cases. The fixed cases under
   ``tests/cases`` play every upstream word after the first admission, so the
   patched model regenerates them unchanged, and the copy keeps them.
