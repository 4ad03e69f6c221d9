Repair of release 1.2's sources
===============================

The repair patches apply after those of the restart and symbol ECOs, to a
copy of the sources that make builds under ``build/repair/src``. Every
laid-out build of the current releases reads that copy: the 16-tile top
(``rumonge_bfn_repair``), the 1.2 GHz grade, the 12-beam derivative and the
low-power version, whose own patches apply after these. The tile's RTL is
not touched.

``rtl.patch`` changes three units:

Pairing at synchronization (``bfn_align_pairing.sv``, ``bfn_collect.sv``, ``bfn_chain.sv``)
   A local symbol start that is decided before the receiver synchronizes
   goes with zero. When the receiver then synchronizes on an upstream start
   of the same index, which reached the ports by the admission's cycle, that
   start stands at the head two cycles later and is the local start's
   partner. The pairing hides it from the rules (``raced_start``) and pairs
   it late through the collection's newest entry (``late_pair``) once it is
   whole, up to the tenth cycle after the admission, since the collection
   reads the entry in the eleventh at the earliest. A start that is not
   whole by then, or that meets a later admission first, is dropped alone.
   Either way ``skip`` is cleared and the rest of its symbol pairs. The
   same holds wherever the receiver synchronizes: after a link-up, after a
   core reset and after chain-head mode ends.

Pending AHB transfer (``bfn_ahb_slave.sv``)
   No reset clears the data-phase flag, which loads at every edge with
   ``ahb_hready`` high. An address phase accepted before or during a reset
   of either domain, or at the first edges after the fabric reset, is
   answered with ERROR once the slave leaves reset, whatever the core's
   state. The flag takes its first value at the first edge with
   ``ahb_hready`` high.

Credits at link-up (``bfn_link_tx.sv``)
   The sender's credit count runs from the cycle in which both registered
   online levels are high, one cycle ahead of ``link_up``, so a credit pulse
   that comes with the rising ``dn_rx_online`` is counted. Words still wait
   for ``link_up``.

``tb.patch`` adds the testbench runs that judge these at the ports:
``sync_race`` (aligned streams restarting at short symbol lengths and at
each place where the receiver synchronizes), ``sync_race_gaps`` (the same
races with the words of the raced upstream start sent one every four cycles,
so that it is whole too late to pair and is dropped alone), ``reset_edges`` and
``reset_pending`` (AHB transfers addressed at the edges around the end of
the resets, and under way as both resets assert) and ``credit_linkup``
(credit pulses that start with the rising online level). They run inside
the design file's existing plusarg groups of ``design.json``. No case or
model file changes, because the reference model has no race window.
