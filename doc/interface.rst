rumonge-bfn interface specification
===================================

The node takes 16 antennas' frequency-domain samples on its antenna input,
forms one beam sum per tile, adds the partial sums that arrive on the upstream
link, and sends the result on the downstream link. Software configures it over
an AHB-Lite slave on ``fabric_clk``. Everything else runs on ``core_clk``.
This document gives what is seen at the ports and registers, in enough detail
to write a testbench from it. The arithmetic is in the reference model
(``model/bfn_model.py``), and the sizes, budgets and floorplan are in the
rumonge-bfn plan.

``NUM_TILES`` is 16 (12 to 16 are accepted), and a subcarrier takes
``NUM_PAIRS`` link words, NUM_TILES / 2 rounded up. Cycles are ``core_clk``
cycles unless a clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz, west edge at the spine
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, held for at least 32 cycles
   * - ``ant_valid``
     - in
     - 1
     - core_clk
     - a beat is on ``ant_data``
   * - ``ant_ready``
     - out
     - 1
     - core_clk
     - the input register can take a beat, 0 in core reset
   * - ``ant_data``
     - in
     - 64
     - core_clk
     - antenna 2k in [31:0], antenna 2k+1 in [63:32], I low and Q high in each
   * - ``ant_sym``
     - in
     - 1
     - core_clk
     - the beat is beat 0 of the first subcarrier of a symbol
   * - ``ant_slot``
     - in
     - 1
     - core_clk
     - the beat starts a slot (and so a symbol)
   * - ``up_valid``
     - in
     - 1
     - core_clk
     - an upstream word is on ``up_data``
   * - ``up_sym``
     - in
     - 1
     - core_clk
     - the word is the first of a symbol
   * - ``up_sym_index``
     - in
     - 4
     - core_clk
     - symbol number within the slot, valid with ``up_sym``
   * - ``up_data``
     - in
     - 128
     - core_clk
     - beam 2p in [63:0], beam 2p+1 in [127:64], I low and Q high in each
   * - ``up_credit``
     - out
     - 1
     - core_clk
     - one pulse returns one word credit to the upstream node, never in core reset
   * - ``up_tx_online``
     - in
     - 1
     - core_clk
     - the upstream node's sending end is up
   * - ``up_rx_online``
     - out
     - 1
     - core_clk
     - this node's receiving end is up, 0 in core reset
   * - ``dn_valid``
     - out
     - 1
     - core_clk
     - a downstream word is on ``dn_data``, 0 in core reset
   * - ``dn_sym``
     - out
     - 1
     - core_clk
     - the word is the first of a symbol
   * - ``dn_sym_index``
     - out
     - 4
     - core_clk
     - symbol number within the slot, valid with ``dn_sym``
   * - ``dn_data``
     - out
     - 128
     - core_clk
     - as ``up_data``
   * - ``dn_credit``
     - in
     - 1
     - core_clk
     - one pulse returns one word credit from the downstream node
   * - ``dn_rx_online``
     - in
     - 1
     - core_clk
     - the downstream node's receiving end is up
   * - ``dn_tx_online``
     - out
     - 1
     - core_clk
     - this node's sending end is up, 0 in core reset
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, held for at least 32 ``fabric_clk`` cycles
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - fabric_clk
     - AHB-Lite slave select and transfer control
   * - ``ahb_haddr[15:0]``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - 16, 3, 3, 4
     - fabric_clk
     - address and attributes (``hburst`` and ``hprot`` are ignored)
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric_clk
     - write data
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric_clk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric_clk
     - 0 while the data phase waits and in fabric reset
   * - ``ahb_hresp``
     - out
     - 1
     - fabric_clk
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift, which opens every clock gate, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - NUM_TILES+6
     -
     - chains 0 to NUM_TILES-1 run through tile t, the next five are the top's
       core chains and the last is the fabric chain

The antenna ports are on the west edge, both links on the east edge, and the
AHB-Lite, fabric clock and scan ports on the south edge. Every link port, the
credits and online levels included, has the link budget of the plan (578 ps
outside), and every link port has one register next to its pin. ``dn_valid``,
``dn_sym``, ``dn_sym_index``, ``dn_data``, ``up_credit``, ``ant_ready`` and the
online levels come straight from registers. ``dn_sym``, ``dn_sym_index`` and
``dn_data`` are undefined while ``dn_valid`` is low.

No port accepts or completes a transfer while the logic behind it is in reset.
The reset synchronizer's output is ANDed into ``ant_ready``, ``dn_valid``,
``up_credit`` and the online levels, and into ``ahb_hreadyout`` on the fabric
side, so these outputs are 0 from the moment the reset is asserted, even in
the middle of a cycle.

Antenna input
-------------

A subcarrier is eight beats. Beat k carries antennas 2k and 2k+1. A beat is
transferred in a cycle with ``ant_valid`` and ``ant_ready`` both high. Gaps in
``ant_valid`` are allowed anywhere, and a beat is never taken back.

``ant_ready`` is high when the input register is free, the configuration has
arrived from the register file after the last core reset, and ``CTRL.run`` is
set. Clearing ``run`` stops the input at a beat boundary within 64 cycles of
the write, loses nothing, and setting it again resumes where the input stopped.

Beats queue in a three-entry buffer whose head is the input register.
``ant_ready`` is registered, and it is high while the buffer will hold at most
two beats after the current cycle. Admission happens at the head. A beat 0
waits there, with up to two beats queued behind it and ``ant_ready`` low once
the buffer is full, until its subcarrier can run through the pipeline without a
stall:

- the weights of its PRB group are in the tiles' shadow or active registers,
- its upstream pairing is decided (see Link protocol), and
- ``NUM_PAIRS`` downstream credits are free, which are then reserved for it.

Beats 1 to 7 follow without waiting. A beat 0 that starts a slot with a bank
switch, or a symbol that starts before SYMBOL_LEN subcarriers were counted,
waits while group 0 is loaded from the bank in use, about 130 cycles. While
the downstream link is down no credits are free, so the antenna input stops.

Markers
~~~~~~~

``ant_sym`` and ``ant_slot`` are looked at only on beat 0. A beat with
``ant_slot`` starts a slot and a symbol, with or without ``ant_sym``. At a slot
start the symbol index becomes 0 and the bank in use becomes ``CTRL.next_bank``.
At any other symbol start the index counts up by one, modulo 16. Subcarriers
within a symbol are counted from 0, and subcarrier s belongs to PRB group
s / 216. A marker on beats 1 to 7 is ignored, and sets ``STATUS.framing``.

A subcarrier whose number within its symbol reaches SYMBOL_LEN is taken in
and dropped (all eight beats), with no downstream words and no upstream words
used, and it sets ``STATUS.framing``. A symbol shorter than SYMBOL_LEN is
allowed and needs no flag. Every unit reads the length in force, which is
3456 while the register holds 0 or a value above 3456 and the register's
value otherwise, so a symbol at SYMBOL_LEN 0 or 4095 has 3456 subcarriers.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, beats are taken in and dropped until one carries
``ant_slot``, even while the source is in the middle of a subcarrier. That beat
is beat 0 of subcarrier 0 of symbol 0, the bank in use is chosen from it, and
every counter starts there. The rest of an interrupted slot is never computed,
so it can never use the wrong bank. Markers on the dropped beats set no flag.

Link protocol
-------------

Both links follow one protocol. The node is the receiver on the upstream link
and the sender on the downstream link.

Words and credits
~~~~~~~~~~~~~~~~~

A subcarrier is ``NUM_PAIRS`` words in beam-pair order. At 13 tiles the upper
half of the last word is beam 13, which does not exist, and it carries the
upstream value through unchanged. The first word of a symbol carries the
``sym`` flag and the symbol index. As a sender the node sends the words of a
subcarrier in consecutive cycles, and as a receiver it accepts gaps between
them.

One credit stands for one word. The sender may send a word only while it holds
a credit, and it reserves ``NUM_PAIRS`` credits when a subcarrier is admitted.
The receiver returns a credit pulse for every word it frees, whether the word
was read out or discarded. It keeps a count of the credits it owes and sends
one pulse per cycle while the count is not zero. A credit pulse and a word can
occur in the same cycle on one link, and both take effect. The sender never
holds more credits than the receiver's depth.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - NUM_TILES
     - receiver depth in words (each subcarrier starts on a 256-bit double word)
   * - 16 or 15
     - 1024
   * - 14 or 13
     - 896
   * - 12
     - 1024

Online levels and link-up
~~~~~~~~~~~~~~~~~~~~~~~~~

Each end drives a registered online level (``up_rx_online``, ``dn_tx_online``).
It is low while the core domain is in reset. After the core leaves reset it
stays low for ``LINK_HOLDOFF`` = 256 more cycles and then rises. The holdoff is longer than the specified maximum link
round trip of 192 cycles, so every credit and word that was in flight when one
end went down has arrived, and been ignored, before that end counts again. The
levels do not depend on ``CTRL.run``.

From one end's view the link is up while its own level and the received level
of the other end are both high. While it is down the sender holds zero credits
and sends nothing, and ignores credit pulses. The receiver empties its buffer,
owes no credits, and ignores words. When the link comes up the receiver owes
its depth, which it returns one pulse per cycle, and the sender starts from
zero credits and counts every pulse from the cycle in which the link comes
up, the first pulse included when it comes with the rising level. ``STATUS`` shows both links' state.

After the link comes up, after a core reset and after chain-head mode ends,
the receiver discards words (returning their credits) until the first word of
a subcarrier that carries ``up_sym``, the start of a symbol of any index. From
that word on it keeps words and tags every buffered subcarrier with the ``sym``
flag of its first word and the index of the last ``up_sym`` word. An ``up_sym``
on a word that is not the first of a subcarrier is ignored and sets
``STATUS.slip``.

Until it has synchronized, the receiver does not count word positions. It
takes the first word with ``up_sym`` as the first word of a subcarrier. A
neighbour that follows this protocol sets ``up_sym`` on first words alone. If
one is set on another word before synchronization, the outcome is undefined
until the link goes down and comes up again.

A restart may set ``STATUS.slip`` through the pairing table, also in a case
that loses no sums (a newer head meets the last local subcarriers before the
slot start). Software should therefore clear it one symbol after the first
slot start that follows the link-up. Discards in the background (before
synchronization, in chain-head mode, inside a skipped symbol and before the
first admission) never set it, and neither do the discards of stale heads
that decide the restart's slot start, or of a raced upstream start that is
discarded alone (Requests that meet).

Before the first admission after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the antenna input drops beats until ``ant_slot``, which can
take up to a slot. The window before the input admits its first subcarrier,
the restart's slot start, opens only with a core reset. Clearing
``CTRL.run`` later does not open it again.

While SYMBOL_LEN is 128 or more (0 counts as 3456), the receiver synchronizes
in this window as after any link-up, and until the slot start waits for its
decision the buffer is trimmed from its head:

- a complete subcarrier at the head whose symbol index is not 0 is discarded
  at once, and its credits are returned,
- while the buffer holds ``PRESTART_LIMIT`` complete subcarriers, the one at
  the head is discarded as well, whatever its index.

The index is looked at only at the head. Once the slot start waits, the
pairing table alone takes the heads, so a later upstream symbol start that
the table waits for is kept, and a head is never discarded in the cycle of
the first admission. With SYMBOL_LEN under 128 the receiver keeps no word in this window,
as release 1.0 did, because a slot of short symbols can fit in the buffer and
a kept symbol 0 could belong to the previous slot.

Each subcarrier takes ``STEP`` words of the buffer, ``NUM_PAIRS`` rounded up to
an even number, since every subcarrier starts on a double word.
``PRESTART_LIMIT`` is (receiver depth - 192 - 64) / ``STEP``, rounded down. The
192 words cover the longest link round trip and 64 more the receiver's
latency from a discard to its credit pulse and the sender's reservation of a
subcarrier's credits, so the upstream sender keeps sending at full rate while
this node waits for its slot start.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - NUM_TILES
     - ``PRESTART_LIMIT`` in subcarriers
   * - 16 or 15
     - 96
   * - 14 or 13
     - 80
   * - 12
     - 128

An upstream start of symbol 0 that arrives before the first admission is
therefore kept, and the restart's slot start pairs with it, unless the
upstream leads by ``PRESTART_LIMIT`` subcarriers or more. With a lead of
exactly ``PRESTART_LIMIT`` the outcome is free (symbol 0 pairs or is lost).
Release 1.0 kept no upstream word before the first admission, so in this case
it lost symbols 0 and 1 whenever the upstream then lagged at symbol 1.

For example, the local core is reset near the end of slot n, and the upstream
node's start of slot n+1 arrives 20 subcarriers before the local input admits
its own. The receiver synchronizes on it and keeps those 20 subcarriers, and
the local slot start pairs with the head of the buffer. Symbol 0 pairs in
full, and so does symbol 1 whether the upstream leads or lags there.

Pairing by symbol index
~~~~~~~~~~~~~~~~~~~~~~~

Every local subcarrier carries its own ``sym`` flag and symbol index. When it
is admitted, the node decides what to add to it:

- in chain-head mode, or while the upstream link is down, zero,
- while the receiver has not yet found its symbol start, zero without
  waiting,
- otherwise the node applies the table below to the head of the buffer,
  repeating it after each discard. A head that starts a symbol is known from
  its first word, so a newer one gets zero at once. A pair or a discard
  waits until the head holds a whole subcarrier.

So a node whose upstream link is down keeps running on its own sums, and it
waits for upstream words only while a synchronized upstream stream lags
behind.

Cost of a restart
~~~~~~~~~~~~~~~~~

A restart of either node, of either clock domain alone or of the link costs
at most one symbol of upstream sums at the node that receives them. The
symbols that a restarting node does not compute, while it is in reset and
until its slot start, are not counted here.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - restart, as seen at the receiving node
     - upstream sums lost
   * - core reset of this node, SYMBOL_LEN of 128 or more, upstream start of
       symbol 0 arrives before the first admission with a lead under
       ``PRESTART_LIMIT``
     - none, the slot start pairs with it
   * - core reset of this node, lead of ``PRESTART_LIMIT`` subcarriers or more
     - symbol 0. The head of the buffer no longer starts a symbol when the slot
       start is admitted, so the rest of symbol 0 is discarded, and symbol 1
       pairs.
   * - core reset of this node, upstream lags, receiver synchronized on an
       earlier upstream start
     - none, the slot start waits for the upstream start of symbol 0
   * - core reset of this node, upstream lags, no upstream start received
       since the link came up, or SYMBOL_LEN under 128
     - symbol 0. Its subcarriers get zero until the upstream start arrives,
       the rest of it is discarded, and symbol 1 pairs.
   * - fabric reset of this node alone
     - none, the datapath and both links keep running
   * - core reset of the upstream node, so the link goes down and up
     - none if the upstream's slot start arrives first, else symbol 0 as in
       the row above
   * - ``CTRL.chain_head`` cleared
     - the symbol at whose start head mode ends, until the receiver
       synchronizes as after a link-up
   * - ``CTRL.chain_head`` set
     - every symbol from the one at whose start it takes effect, by intent

While this node's core is in reset, both links are down. The upstream node's
antenna input stops, because its downstream link has no credits, so none of
its subcarriers is sent while this node cannot take them. The outcomes above
assume a skew of less than one symbol, which the 128-subcarrier skew limit
gives at a SYMBOL_LEN of 128 or more. With shorter symbols every symbol still
pairs once both streams are synchronized, but a restart can cost as many
symbols as the skew spans, plus one, and below 19 subcarriers a skew within
the limit can make the pairing take the previous slot's symbol of the same
index.

The distance d is (upstream index - local index) modulo 16, taken as a signed
4-bit number.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - head of the buffer
     - action
   * - older (d < 0)
     - discard it, return its credits, set slip, look again
   * - newer (d > 0)
     - add zero, keep it, set slip
   * - same index, both start a symbol or neither does
     - pair, adding it with saturation and freeing it
   * - same index, one of the two starts a symbol and the other does not
     - discard it and, as they arrive, the rest of its symbol up to the next
       upstream symbol start, set slip, look again

While the rest of a symbol is being discarded, a local subcarrier that does
not start a symbol gets zero without waiting. The check runs at every
subcarrier, so a symbol that arrives one subcarrier short costs that one
subcarrier, and a lost ``up_sym`` or a lost upstream symbol costs one symbol.
An extra subcarrier is a lost start to the receiver's count (see Lost and
extra symbol markers). The signed distance assumes 14 symbols per
slot and a skew of less than 7 symbols across a slot start, which the
128-subcarrier skew limit ensures. ``dn_sym`` and ``dn_sym_index`` always carry the local
symbol markers.

Lost and extra symbol markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once synchronized, the receiver counts the subcarriers of each upstream
symbol. Every first word that it keeps counts, including those of
subcarriers that the pairing later discards. The count of a symbol starts
at its first word and uses the SYMBOL_LEN in force in the cycle that word is
taken. When SYMBOL_LEN subcarriers of a symbol have been kept and the next
first word comes without ``up_sym``, its marker was lost. That subcarrier
starts a symbol of unknown index (a lost start), and the count starts again
there, so two lost markers in a row are found one symbol apart. A lost start
sets ``STATUS.slip``, also before the first admission after a core reset.
Nothing is counted before synchronization or in chain-head mode, and the
count is cleared while the link is down.

The receiver queues a lost start with the other symbol starts, marked as
lost. It is kept until it reaches the head of the buffer and is whole, and
no local subcarrier is ever paired with it or weighed against its index. It
is then discarded, and the rest of its symbol is discarded as it arrives, as
the pairing table's skip does. That skip ends at the next queued start,
lost or not. Once the local input has admitted its first subcarrier after
the core reset, the discard makes the next local subcarrier that starts a
symbol add zero at once, unless an upstream start of known index is at the
head by then, which the pairing table then decides. Taking a local symbol
start, or consuming an upstream start of known index, ends this.

For example, at SYMBOL_LEN 3456 the marker of upstream symbol 5 is lost.
After the 3456th subcarrier of symbol 4 the receiver takes the next one as a
lost start. Local symbol 4 pairs in full with the buffered subcarriers before
it. Local symbol 5 adds zero as soon as the lost start is whole and at the
head, and its other subcarriers add zero as the skip rule gives. Upstream
symbol 6 then pairs with local symbol 6.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - marker fault, SYMBOL_LEN in force L, equal on both nodes
     - outcome at the receiving node
   * - ``up_sym`` lost at symbol k, any k of the slot (0 first, 13 last) and
       L of 1 to 3456
     - symbol k loses its upstream sums, symbols k - 1 and k + 1 pair in
       full. After symbol 13 the next is the slot start, so a lost marker of
       symbol 0 costs symbol 0 alone, and one of symbol 13 costs symbol 13.
   * - ``up_sym`` lost at symbols k and k + 1
     - both lose their upstream sums, k + 2 pairs
   * - ``up_sym`` that comes early, before L subcarriers of its symbol
     - taken as the start of a shorter symbol, which the link allows, and the
       count starts again there (see below)
   * - link down during the recovery
     - the buffer, the queue of starts and the count are cleared, and the
       receiver synchronizes again after link-up as described above
   * - core reset during the recovery
     - the restart rules apply. The count and the lost start are cleared
       with the buffer.
   * - fabric reset during the recovery
     - none beyond the lost symbol. The datapath keeps running, and the slip
       event is dropped if it falls in the reset. A SYMBOL_LEN that the first
       write after the reset sends counts from the next upstream start taken.

The bound is one symbol of upstream sums for each lost marker. The local
input never waits longer than it would for an upstream that lags by the
largest skew of 128 subcarriers, save two cycles: the lost start's discard
and the decision that it allows are registered one after the other.

Before the local input's first admission after a core reset, a lost start is
discarded with its symbol like any other head, and it makes the restart's
slot start add zero only when the start before it had index 13, because
only then does it stand where symbol 0 begins. The restart's outcomes
therefore stay those of the restart table, with a lost marker of symbol 0
costing symbol 0. An upstream that leads by more than a symbol breaks the
skew limit: when the start of symbol 1 also arrives before the first
admission, the prestart rule trims it, and symbols 0 and 1 both add zero.

At L = 1 every subcarrier starts a symbol, so the count finds a lost marker
at the first subcarrier after any start, and no marker can be early. At L of
127 and below the restart keeps no word before the first admission (see
above), and the skew can span more than one symbol, so the pairing's own
limits for short symbols hold as stated there. The queue holds 8 starts,
which covers a full buffer of symbols of 16 subcarriers or more (22 or more
at 12 tiles). A start that the receiver finds while the queue is full,
lost or not, is not queued and sets ``STATUS.slip``, and its subcarriers
count as part of the symbol before it. The count of subcarriers starts again
at it, as at a queued start.

An upstream symbol that is shorter than L cannot be told from a symbol whose
next marker came early, and the count only sees what exceeds L. Two cases
follow that no count can bound as above:

- A lost marker after an upstream symbol of S subcarriers, S under L, is
  found only where the merged symbol reaches L subcarriers, or never when
  the next marker comes first. Until then the lost symbol's subcarriers
  carry the index before it and are discarded as older heads, each when
  whole. A local symbol start can then wait for up to S subcarriers beyond
  the upstream's lag, and one symbol of upstream sums is lost.
- An extra marker, one that a neighbour following this protocol never
  sends, starts a symbol with the index it carries. With the index of the
  symbol it falls in, the rest of that symbol is discarded (one symbol
  lost). With a newer index the rest of the current symbol adds zero, and up
  to L - 1 subcarriers of the local symbol with that index are paired with
  the wrong upstream subcarriers until the true start arrives and is
  discarded with the rest of its symbol. With an older index its
  subcarriers are discarded as older heads, and a local symbol start can
  wait until the true next start, up to L - 1 subcarriers.

An upstream symbol longer than L comes only from a neighbour set to a longer
SYMBOL_LEN. Every L subcarriers of it make another lost start, and the next
local symbol start adds zero unless the upstream's next start is at the
head when it is decided. A chain runs one SYMBOL_LEN on every node. To change
it on a running chain, software shortens it at the chain head first and
works downstream, and lengthens it at the chain's last node first and works
upstream, so that upstream symbols are never longer than the receiver's
SYMBOL_LEN.

Chain head
~~~~~~~~~~

With ``CTRL.chain_head`` set the node adds zero to every subcarrier. Its
receiver discards every word at arrival and returns its credit, so a head
node with a live upstream link stalls nothing. A change of ``chain_head`` takes
effect at a symbol start, as the masks do.

Register map
------------

The slave takes single 32-bit transfers. ``NONSEQ`` and ``SEQ`` are handled
alike, ``IDLE`` and ``BUSY`` get a zero-wait OKAY, and ``hburst`` and ``hprot``
are ignored. A transfer with another ``hsize``, with ``haddr[1:0]`` not zero, to
an unmapped address, or that the access column forbids gets the two-cycle ERROR
response (``hreadyout`` 0 and ``hresp`` 1, then both 1) and changes nothing.
Register reads and writes have no wait states, apart from the WEIGHTS write
noted below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CTRL
     - RW
     - 0x0
     - [0] chain_head, [1] run, [2] next_bank, other bits read 0
   * - 0x0004
     - BEAM_MASK
     - RW
     - 0xFFFF
     - [15:0] beam t enabled, bits NUM_TILES and up read 0
   * - 0x0008
     - GROUP_MASK
     - RW
     - 0xFFFF
     - [15:0] PRB group g active
   * - 0x000C
     - SYMBOL_LEN
     - RW
     - 3456
     - [11:0] subcarriers per symbol, 1 to 3456
   * - 0x0010
     - STATUS
     - RO, W1C
     - 0x0
     - see below
   * - 0x0014
     - PARAM
     - RO, writes ignored
     - constant
     - [4:0] NUM_TILES, [15:8] NUM_PAIRS
   * - 0x8000 to 0xFFFC
     - WEIGHTS
     - WO
     - none
     - one weight, I [15:0] and Q [31:16], Q1.15

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 12 58

   * - bit
     - name
     - access
     - meaning
   * - 0
     - slip
     - W1C
     - the upstream pairing discarded a subcarrier, or a local subcarrier
       added zero while the receiver was synchronized (every one in a skipped
       symbol included)
   * - 1
     - core_in_reset
     - RO
     - the core domain is in reset, as seen through a synchronizer
   * - 2
     - up_link_up
     - RO
     - the upstream link is up
   * - 3
     - dn_link_up
     - RO
     - the downstream link is up
   * - 4
     - bank_in_use
     - RO
     - bank chosen at the last slot start, 0 after a core reset
   * - 5
     - framing
     - W1C
     - an antenna marker off beat 0, or a subcarrier past SYMBOL_LEN

A write to STATUS clears the W1C bits written with
1 and ignores the rest. When an event sets a sticky bit in the cycle that a
write clears it, the bit stays set. The core-side bits reach STATUS through
synchronizers, a few ``fabric_clk`` cycles late. SYMBOL_LEN reads back as
written, and values 0 and above 3456 act as 3456.

When registers take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL, BEAM_MASK, GROUP_MASK or SYMBOL_LEN sends the whole set of
these registers to the core as one snapshot. It reaches the core within 64
cycles of the write's data phase. If a snapshot is still on its way, the next
one follows it with the values then current, so the core may skip
intermediate values but always ends with the last ones.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - field
     - takes effect
   * - CTRL.run
     - when the snapshot arrives, at a beat boundary
   * - CTRL.chain_head, BEAM_MASK, GROUP_MASK, SYMBOL_LEN
     - at the next symbol start admitted after the snapshot arrives
   * - SYMBOL_LEN, for the receiver's count
     - at the next upstream symbol start that the receiver takes after the
       snapshot arrives
   * - CTRL.next_bank
     - at the next slot start admitted after the snapshot arrives

A symbol or slot start admitted in the cycle that the snapshot arrives may use
either the old or the new values, so software must write at least 64 cycles
ahead of the start that it aims at. Every subcarrier of a symbol uses one set
of masks.

Weights
~~~~~~~

The word address of a weight is {bank, group[3:0], tile[3:0], antenna[3:0]},
so the byte address is 0x8000 plus that number times four. A weight set is one
bank and group, 16 tiles by 16 antennas. Writes go through a staging line of
seven words, one for each value 0 to 6 of antenna[2:0]. A write at
antenna[2:0] = 7 takes the seven staged words and its own into the SRAM row
{bank, group, tile, antenna[3]}. The line keeps the last word written at each
position, whatever its row, so software must write positions 0 to 6 of a row
before position 7, in any order. The staging line is not reset.

The write at position 7 copies the row into a held row, which crosses to the
core while the next row is staged. One row can be on its way at a time, so a position-7 write waits (``hreadyout`` low) while the
previous row has not yet been taken by the core, at most 16 ``fabric_clk``
cycles while the core runs. The other WEIGHTS writes have no wait states.
Tiles at or above NUM_TILES exist in the address map, and their weights are
stored and never used. SRAM contents survive both resets.

Software writes the bank that is not in use and then selects it with
``CTRL.next_bank`` for the next slot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AHB row write in the cycle the loader reads the same SRAM
     - The loader goes first, and the row is written in the next free cycle.
       The loader reads at most one row in four cycles, so the row waits at
       most one cycle.
   * - AHB write to the bank in use while the loader reads it
     - The row is written, and sets loaded after the write use it. A row of
       a set that the tiles hold or are loading makes that set load again,
       so the next beat 0 of its group waits until about 130 cycles after
       the last such row reaches the core, and the group goes on with the new
       rows.
   * - AHB write to the bank chosen for the next slot, crossing the slot start
     - as a write to the bank in use once the slot start is admitted
   * - mask, SYMBOL_LEN or chain_head write against a symbol start
     - It takes effect at the next start after the snapshot arrives. A start
       in the arrival cycle may take either. The same holds for an upstream
       start and the receiver's count.
   * - lost start that becomes whole at the head within the three cycles
       before a local symbol start is admitted
     - free, so that start may add zero at once or be decided by the next
       upstream start. A local start that was already waiting when an
       upstream start of known index reached the head is decided by the
       pairing table.
   * - next_bank write against a slot start
     - the same rule, at slot starts
   * - credit pulse and word in one cycle
     - both count
   * - credit pulse in the cycle a subcarrier is admitted
     - counted, and whether it helps that admission is free
   * - STATUS clear and a new event in one cycle
     - the bit stays set
   * - link going down during a subcarrier
     - The sender stops and drops the rest of the subcarrier and every word
       produced while the link is down. Its last word can leave two cycles
       after the cycle in which ``dn_rx_online`` falls at its pin. The receiver discards the partial
       subcarrier with the rest of its buffer.
   * - upstream ``up_sym`` word that reaches the ``up_*`` ports within the
       three cycles before an admission, or in its cycle
     - free, so that subcarrier may get zero or its partner, because the
       decision is made from the buffer as it stood two cycles before. When
       the receiver synchronizes on that word and the subcarrier starts a
       symbol of the same index, the upstream start pairs with it after all
       if its last word reaches the ports by the eighth cycle after the
       admission, as it does from a sender that sends a subcarrier's words
       in consecutive cycles, and is otherwise discarded alone. Either way
       the rest of its symbol pairs.
   * - upstream link going down after a subcarrier was paired
     - all its beams add the partner, or all add zero, which of the two is
       free
   * - register read right after a write to the same register
     - returns the written value
   * - any AHB access while the core is in reset (see Resets)
     - ERROR for WEIGHTS and for writes to CTRL, BEAM_MASK, GROUP_MASK and
       SYMBOL_LEN, OKAY for reads and STATUS writes
   * - address phase accepted while the fabric is in reset
     - ERROR after the reset ends

Resets
------

Each reset is asserted asynchronously through its synchronizer and released
synchronously, and must be held for at least 32 cycles of its own clock. A
reset carried into the other domain passes through a two-flop synchronizer on
both edges, so it never reaches running logic asynchronously.

Core reset alone
~~~~~~~~~~~~~~~~

The datapath stops. Beats in the input register and the pipeline are lost, and
the downstream words of a subcarrier being sent stop with it. ``ant_ready``,
``dn_valid``, ``up_credit`` and both online levels go low, so both links go
down and the neighbours drop their partial subcarriers. The alignment buffer
and the credit counts are cleared. The register file and the weight SRAMs keep
their contents.

``STATUS.core_in_reset`` reads 1 from two or three ``fabric_clk`` cycles after
``core_rst_n`` falls until two or three cycles after the core's reset
synchronizer releases. An access whose address phase sees it set gets ERROR if
it is a WEIGHTS access or a write to CTRL, BEAM_MASK, GROUP_MASK or SYMBOL_LEN,
and nothing changes. Reads and STATUS writes get OKAY. Because the flag is
synchronized, an access in the first ``fabric_clk`` cycle after ``core_rst_n``
rises still gets ERROR, so software should poll the flag before it writes.
A position-7 write that is waiting for the previous row when the core enters
reset gets ERROR. The row that was on its way is dropped, although its write
got OKAY, so software must write the last row before a core reset again.

After the reset the fabric side sends the whole configuration across again.
``ant_ready`` can rise once it has arrived and ``run`` is set. The online
levels rise after the holdoff, each link restarts as above, and the antenna
input drops beats until ``ant_slot``.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The register file and the AHB slave return to their reset values, and the
sticky STATUS bits are cleared. The datapath keeps running on the
configuration it holds, and no snapshot crosses until the next register write.
That write sends the whole register file, most of it at reset values, so
software should rewrite the configuration in one series of writes that ends
with CTRL. A fabric reset leaves the request toggles and held data of the
crossings alone, so a weight row or snapshot that is on its way when the reset
asserts is completed by the core, whole and once. The staging line must be
written in full again.

The core drops its slip and framing events until the end of the fabric reset
has reached it, so that STATUS never shows an event from before or during the
reset. For a marker off beat 0, the event belongs to the cycle in which the
antenna input takes the beat. Such a beat taken before the second
``fabric_clk`` edge after ``fabric_rst_n`` rises is never reported, and one
taken two or more ``core_clk`` cycles after that edge always sets
``STATUS.framing``. In between, the outcome is free.

The slave's logic stays in reset for the two synchronizer stages and one
more register after ``fabric_rst_n`` rises, and ``ahb_hreadyout`` is 0 until it
is out. A flop that no reset clears records whether a transfer was
addressed to the slave (``hsel`` with ``htrans[1]`` while ``hready`` is high) in
the last address phase. It takes its first value at the first ``fabric_clk``
edge with ``hready`` high, so the bus must drive ``ahb_hready`` high at one
edge at least during the power-up reset. When the slave leaves reset with such a transfer
pending, whether its address phase came before the reset or during it, the
slave finishes it with the ERROR response. An address phase at the first or
second ``fabric_clk`` edge after ``fabric_rst_n`` rises always falls in the
reset and gets ERROR, the third gets ERROR or is served normally, and from the fourth
edge on transfers are served normally. Edges are counted from the first
``fabric_clk`` edge at which the synchronizer samples ``fabric_rst_n`` high.

Both resets
~~~~~~~~~~~

Everything starts from its reset values, apart from the AHB slave's record of
a pending transfer, which both resets leave as a fabric reset alone does. The
weight SRAMs keep their contents, but software must treat them as unknown
after power-up.

Beam tile ports
---------------

The tile is hardened once and placed NUM_TILES times. Tile t computes beam t.
All its pins are on the edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top from the core reset
   * - ``bc_valid``
     - in
     - 1
     - a beat is on ``bc_data``
   * - ``bc_beat``
     - in
     - 3
     - beat number 0 to 7 within the subcarrier
   * - ``bc_data``
     - in
     - 64
     - two antenna samples, as ``ant_data``
   * - ``bc_swap``
     - in
     - 1
     - with beat 0 of the first subcarrier of a new PRB group, the shadow
       weights become active for this subcarrier
   * - ``bc_enable_next``
     - in
     - 1
     - the beam is enabled for the beat that arrives on ``bc_*`` in the next
       cycle, registered in the tile next to the clock gates it drives
   * - ``wt_valid``
     - in
     - 1
     - a 64-bit weight beat for this tile
   * - ``wt_index``
     - in
     - 3
     - which 64-bit part of the 512-bit shadow register (antennas 2i and 2i+1)
   * - ``wt_data``
     - in
     - 64
     - weight of antenna 2i in [31:0], antenna 2i+1 in [63:32], I low and Q high
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse: ``res_data`` holds a new beam sum
   * - ``res_data``
     - out
     - 64
     - rounded beam sum, I [31:0], Q [63:32], held until the next sum and at
       least 8 cycles
   * - ``scan_en``
     - in
     - 1
     - opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - the tile's scan chain

If beat 7 of a subcarrier is on ``bc_data`` in cycle C, ``res_valid`` pulses
and ``res_data`` holds the sum from cycle C+5, after the input register, weight
select with the first multiplier stage, the second stage with the complex sum,
the accumulation and the rounding. When a beat arrives with its enable low, the tile does nothing for it and its multiplier
operand registers keep their values. The input register loads for every beat
that ``bc_enable_next`` announced, a bubble included, so the top keeps the enable
low ahead of a bubble. The top adds zero for a disabled beam, so the tile's
``res_data`` is then don't-care but must not toggle.

During a reset the tile's clock gates are open, so ``res_data`` is undefined
from the first cycle of a reset until the first ``res_valid`` after it. The
active weights are undefined after a reset until the first ``bc_swap``, and a
sum computed on them is undefined too, although its ``res_valid`` comes as
usual.

12-beam derivative
------------------

``rumonge_bfn_b12`` is the node with ``NUM_TILES`` fixed at 12, and
everything above holds for it with that value. It forms beams 0 to 11, and a
subcarrier takes six link words, beams 2p and 2p+1 in word p.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``rumonge_bfn_b12``
     - ``rumonge_bfn``
   * - link words per subcarrier (``NUM_PAIRS``), credits reserved per
       subcarrier
     - 6
     - 8
   * - receiver depth, returned as credits at link-up
     - 1024 words
     - 1024 words
   * - ``STEP``, buffer words per subcarrier
     - 6
     - 8
   * - ``PRESTART_LIMIT``
     - 128 subcarriers
     - 96 subcarriers
   * - PARAM
     - 0x0000060C (12 tiles, 6 words)
     - 0x00000810 (16 tiles, 8 words)
   * - BEAM_MASK
     - [11:0], reset 0x0FFF
     - [15:0], reset 0xFFFF
   * - GROUP_MASK
     - [15:0], reset 0xFFFF
     - [15:0], reset 0xFFFF
   * - ``scan_in``, ``scan_out``
     - 18 chains, 0 to 11 through tile t, 12 to 16 the top's core chains,
       17 the fabric chain
     - 22 chains

A write of BEAM_MASK keeps bits 11:0 and drops bits 15:12, which read 0.
WEIGHTS writes for tiles 12 to 15 are accepted with OKAY and stored in their
SRAM rows, and the loader never reads them. A WEIGHTS read gets ERROR for
these tiles as for every other. Because a set now loads 24 rows, the wait of
a beat 0 while group 0 is reloaded is about 100 cycles with all 12 beams
enabled.

Every node of a chain must be the same derivative. A receiver counts
``NUM_PAIRS`` words a subcarrier from each ``up_sym``, so a 12-beam node
behind a 16-beam one, or in front of it, would pair words of different
subcarriers and beams. Software can read PARAM on every node to check.
