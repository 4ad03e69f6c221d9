rumonge-bfn design review
=========================

The plan was reviewed twice against the block implementation specification,
each time from the requirements and the plan alone, by working concrete cases
through it. Rows R1 to R12 come from the plan review and rows S1 to S6 from the
second review. Every fault below was shown by its case, and the plan and the
interface specification were changed as the fix column says. Runs named
``test=...`` are testbench runs. A result names the whole sign-off run, kept
under runs/, in which the test or check passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A node reset after sending half a subcarrier leaves orphan words and
       stale credits, so the chain stalls or the next buffer overflows.
     - high
     - Registered online levels at each link end. While a link is down the
       sender holds no credits and the receiver empties its buffer, and at
       link-up the receiver returns its depth.
     - ``test=core_reset``, ``test=neighbour_reset``
     - passes, signoff-top-2
   * - R2
     - Separately reset halves of a toggle crossing invent or lose a write,
       and chain-head mode is lost with the core's copy.
     - high
     - Each reset is carried into the other domain. Core-side accesses during
       a core reset get ERROR, and the whole configuration is sent again after
       a core reset.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=registers``
     - passes, signoff-top-2
   * - R3
     - With synchronous resets a port completes a transfer in the cycle reset
       asserts, and registers behind a closed clock gate never see the reset.
     - high
     - The reset synchronizer output is ANDed into every handshake output,
       clock-gate wrappers force their enable during reset, resets last at
       least 32 cycles.
     - ``test=core_reset``, ``test=fabric_reset``, the four-state reset
       simulation
     - passes, signoff-top-2 and the four-state reset check
   * - R4
     - The first beat of a slot that switches banks is accepted before its
       marker is seen, so group 0 runs on the old bank.
     - high
     - Admission at the input register after the markers are known. The beat
       waits there during the reload.
     - ``test=workload``, ``test=vectors`` (full_load)
     - passes, signoff-top-2
   * - R5
     - The kit's SRAM models OR writes into old data and read X when not
       selected, so a reused FIFO row or a rewritten bank reads wrong.
     - high
     - Own simulation models with overwrite and one-cycle read data behind
       each wrapper, and every read registered in that cycle.
     - ``test=workload``, ``test=vectors`` (full_load), the testbench on the
       netlists in sign-off
     - passes, signoff-top-2 (bench and gate-level)
   * - R6
     - A clock trunk from the west edge puts the east link registers 200 to
       290 ps after the antenna registers, far outside the 44 ps window.
     - high
     - One buffered run to the middle of the spine, then a balanced tree to
       every tile and both ends, aiming at half the window.
     - sign-off clocks check on the top's clock-tree database, SS and FF
     - passes, signoff-top-2 (clocks 16 of 16)
   * - R7
     - Holding the pipeline on a gap in ``ant_valid`` leaves the last
       subcarrier of a symbol waiting for the next symbol.
     - medium
     - A valid bit travels with each beat, and the stages after the
       accumulator run on their own valid.
     - ``test=gaps``
     - passes, signoff-top-2
   * - R8
     - Pairing upstream words by count never recovers once an upstream symbol
       is one subcarrier short.
     - medium
     - Symbol tags in the alignment buffer and realignment (now replaced by
       the pairing of S1).
     - ``test=slip``, ``test=vectors`` (slip)
     - passes, signoff-top-2
   * - R9
     - With 7 words a subcarrier, the last word waits for a partner that never
       comes, and a depth of 1024 credits overfills the buffer.
     - medium
     - Every subcarrier starts on a double word, and the depth is 896 words at
       13 and 14 tiles.
     - ``make sim-odd-tiles`` at 13 and 14 tiles
     - passes, ``make sim-odd-tiles`` at 12648fa (five runs at each size)
   * - R10
     - The credit and online ports fell under the 50% rule, 134 ps short of
       the link data crossing the same die.
     - medium
     - Every link port takes the 578 ps link budget, as the interface
       specification states.
     - sign-off sdc check
     - passes, signoff-top-2
   * - R11
     - The 311 ps inside a link port were stated before margins, which leave
       about 225 ps.
     - low
     - The plan states 225 ps, and each link port has one register within
       about 50 um of its pin.
     - sign-off port budgets at SS, the floorplan check
     - passes, signoff-top-2 (port budgets at SS and FF)
   * - R12
     - With one source point per bump the SRAM blocks reach about 4.5% drop
       against the top's 2.5%.
     - low
     - C4 bump pads on M9 modelled along the strap under each pad, and a
       denser M8 and M9 mesh over the SRAM blocks.
     - sign-off ir check at the top
     - passes, signoff-top-2 (2.06% on VDD)
   * - S1
     - An upstream symbol one subcarrier short makes the last local
       subcarrier take the next symbol's first one, and the address check
       then realigns one symbol too far for good.
     - high
     - Symbol index on the link, and the pairing rule applied at every
       subcarrier, which adds zero for that one subcarrier.
     - ``test=slip``, ``test=vectors`` (slip), the model's unit test
     - passes, signoff-top-2
   * - S2
     - A node reset near a symbol boundary, with upstream leading by 120
       subcarriers, pairs every later symbol with the next upstream one and
       shows no error.
     - high
     - Symbol index on the link and pairing by index. After a core reset
       the receiver keeps nothing until the antenna input has admitted its
       restart slot start, then starts at the next upstream symbol start of
       any index, and no local subcarrier waits for an unsynchronized
       receiver, so a restart costs one symbol, or two when the upstream
       symbol-0 start comes before the first admission and the upstream
       then lags. The sender admits
       nothing while its downstream link is down.
     - ``test=core_reset``, ``test=neighbour_reset``, ``test=skew``
     - passes, signoff-top-5 (``test=core_reset`` resets the node 16
       subcarriers before a slot end with the upstream 119 subcarriers
       ahead, and checks the two-symbol case with the upstream behind)
   * - S3
     - After a 32-cycle reset, credits in flight on a 40-cycle link arrive
       after the restart, so the sender holds more credits than the receiver
       has room for.
     - high
     - Each online level stays low for 256 cycles after reset, longer than
       the specified maximum link round trip of 192 cycles, and words and
       credits are ignored meanwhile.
     - ``test=neighbour_reset``, ``test=core_reset``
     - passes, signoff-top-2
   * - S4
     - After a core reset in mid-slot the rest of the slot runs on the bank
       chosen for the next slot, and the beat counter can restart mid
       subcarrier.
     - high
     - Antenna beats after a core reset are dropped until one carries
       ``ant_slot``, and every counter and the bank start from that beat.
     - ``test=core_reset``, ``test=vectors`` (full_load), the model's unit
       test
     - passes, signoff-top-2
   * - S5
     - A fabric reset reaches running core logic asynchronously and can load
       a mask in part or leave a flop metastable.
     - medium
     - Both edges of a reset carried into the other domain are synchronized.
       A fabric reset leaves each request toggle at the synchronized
       acknowledge once any transfer on its way has completed, so no transfer
       is invented or split.
     - ``test=fabric_reset``, sign-off clock-domain crossing check
     - passes, signoff-top-2 (crossings 9 of 9)
   * - S6
     - A write addressed while the fabric is in reset is lost, yet answered
       OKAY when the reset ends.
     - medium
     - A register that the fabric reset does not clear records the address
       phase, and the slave answers it with ERROR after the reset.
     - ``test=fabric_reset``, with the bus model driving ``ahb_hready``
       itself
     - passes, signoff-top-2

Two review points were not accepted as faults. A reading claimed that clock
insertion delay eats the link budgets (R6), but port budgets count from the
mean clock arrival, so only the spread between port registers matters. All six
cases of the second review held for the plan as written.

Restart ECO review
------------------

Before the RTL patch of the restart ECO was written, its rule in the
interface specification and the patch plan were reviewed from the
requirements, the interface specification and the plan alone. Rows E1 to E11
are the faults that the review showed. The fixes went into the interface
specification, the model and the RTL patch before the patch was first run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - Before the first admission, the 104th complete subcarrier arrives in
       the cycle in which the slot start is admitted on a registered pair
       decision. The count rule drops the head that the admission pairs, so
       symbol 0 is added one subcarrier off, or its credits go back twice.
     - high
     - The head is never dropped in the background in the cycle of an
       admission (``~adm_take`` in the drop), and a decision made in a cycle
       with such a drop is void.
     - restart runs of the testbench that sweep the admission across the
       limit at eight consecutive offsets (``test=skew``)
     - passes, signoff-restart-3; a copy without ``~adm_take`` fails it
   * - E2
     - A lost ``up_sym`` makes the local input wait for a whole upstream
       symbol, up to 3456 subcarriers, because each older head is discarded
       only when whole. After a core reset this is new with the ECO, since
       the receiver may now be synchronized at the first admission.
     - high
     - Release 1.2: the receiver counts the subcarriers of each upstream
       symbol and queues a lost start at the count, and the next local
       symbol start adds zero once it is discarded (rows M1 to M5).
     - ``test=slip``, ``test=lost_marker``
     - passes, signoff-symbol-2; a lost marker waited 1,033 cycles
       against 1,032 for the upstream 128 behind (2,945 in release 1.1)
   * - E3
     - With SYMBOL_LEN 8 and the upstream 20 behind, a whole slot fits in the
       buffer before the first admission, so the slot start pairs with the
       previous slot's symbol 0 and every later symbol stays one slot off.
     - high
     - Words are kept before the first admission only while SYMBOL_LEN is 128
       or more, and below that the receiver behaves as in release 1.0. The
       interface specification states that below 19 subcarriers the pairing
       can take the previous slot's symbol.
     - restart run with a short SYMBOL_LEN, model test
       ``test_words_before_the_restart_are_not_kept_with_short_symbols``
     - passes, signoff-restart-3 (``test=core_reset``) and the model tests
   * - E4
     - A limit of (1024 - 192) / 8 = 104 subcarriers leaves the upstream no
       credits for the receiver's and sender's own latency, so it runs at
       about 88% of full rate while this node waits.
     - medium
     - 64 words more are kept free: the limit is 96 subcarriers at 15 and 16
       tiles, 80 at 13 and 14, and 128 at 12.
     - model test ``test_prestart_limit``, restart runs at a lead of 90 and
       of 120
     - passes, signoff-restart-3 (``test=skew``) and the model tests
   * - E5
     - The plan, the model and the interface specification described the
       trimming differently (index 0 anywhere, or at the head only).
     - medium
     - One rule in all three: trimmed from the head only, oldest first at the
       limit, and the index looked at only at the head.
     - model tests of the restart cases
     - passes, the model tests of the patched copy
   * - E6
     - No RTL run reached the new logic, so its mutants would survive.
     - medium
     - A testbench patch with restart cases, and mutants over the patched
       copy in the ECO's sign-off.
     - the ECO's bench and mutants checks
     - passes, signoff-restart-3: bench 16 of 16, mutants 100%
   * - E7
     - A restart that loses nothing can still set ``STATUS.slip``, so clearing
       it once the links are up does not tell software whether sums were lost.
     - medium
     - The interface specification says when to clear it (one symbol after
       the first slot start that follows link-up), and that background
       discards never set it.
     - ``test=neighbour_reset``
     - passes, signoff-restart-3
   * - E8
     - A sentence on the credits owed at link-up had been cut off in the
       edit.
     - medium
     - Restored.
     - reading
     - fixed
   * - E9
     - At 13 and 14 tiles the limit's sentence (receiver depth less 192,
       counted in subcarriers of 7 words) disagreed with its table.
     - low
     - ``STEP``, the buffer's stride of ``NUM_PAIRS`` rounded up to even, is
       defined, and the sentence and the table agree.
     - model test ``test_prestart_limit``
     - passes, the model tests of the patched copy
   * - E10
     - Fabric reset: the third ``fabric_clk`` edge was not specified, and the
       edges shift by one when ``fabric_rst_n`` rises in the synchronizer's
       setup window.
     - medium
     - Wording only: the third edge is free, and edges are counted from the
       first one that samples the reset high.
     - ``test=fabric_reset`` as in release 1.0, not rerun for the wording
     - fixed in the text
   * - E11
     - An ``up_sym`` word that reaches the ports one or two cycles before an
       admission cannot reach its decision, which is registered, although the
       specification made only the admission's own cycle free.
     - low
     - The free window is three cycles before the admission and its cycle.
     - reading of the RTL patch
     - fixed in the text

The restart runs of the testbench, written from the interface specification
by an engineer who had not written the patch, then showed two more faults of
the first patch, and reading the patch beside them a third. They are rows T1
to T3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - With the upstream 120 ahead (over the limit) the slot start waits
       while the rest of symbol 0 is discarded, and the count rule, still on
       before the first admission, drops the upstream start of symbol 1 that
       the table waits for, so symbols 0 and 1 are lost.
     - high
     - No trimming while the slot start waits for its decision.
     - ``test=skew`` (lead 120 over a short link)
     - passes, signoff-restart-3
   * - T2
     - The slot start discards stale heads of the previous slot as older and
       sets ``STATUS.slip``, although no sums are lost.
     - medium
     - Discards that decide the restart's slot start do not set slip.
     - ``test=skew`` (upstream behind, synchronized on a stale start)
     - passes, signoff-restart-3
   * - T3
     - SYMBOL_LEN 0, which acts as 3456, counted as a short symbol.
     - low
     - 0 counts as long.
     - ``test=core_reset`` (SYMBOL_LEN 0 before the first admission, the
       words held checked through the credits)
     - passes, signoff-restart-3; a copy that counts 0 as short fails it

Six questions of the review were settled by the RTL. The window before the
first admission opens only with a core reset, because its flag is set by the
first admission and cleared only by the core reset, so clearing ``CTRL.run``
does not reopen it. A registered pair is taken only while the link is up. The
symbol start queue holds eight starts, and before the first admission at most
eight are buffered for any SYMBOL_LEN of 14 or more. The interface
specification now states that background discards never set slip. The
make-up of the 192-cycle round trip and framing events on beats dropped
before ``ant_slot`` stay as the specification states them.

Release 1.2 mends SYMBOL_LEN 0 and the wait of row E2 as a second functional
ECO. Its plan was reviewed before the RTL patch was written, from the
specification's requirements, the interface specification with the new rules
and the plan alone, by working the cases through cycle by cycle with a
register write in the first cycle after each reset. SYMBOL_LEN 0 and 4095,
single lost markers at symbols 0, 6 and 13 at lengths 1, 127, 128 and 3456
with the upstream 0 to 128 subcarriers ahead or behind, early markers, and
resets or link-down during a recovery showed no fault. Rows M1 to M5 are what
it found.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - The plan hid a lost start's start bit from the pairing rules, which
       read as if skip ran on to the next known start. With the markers of k
       and k + 1 lost at SYMBOL_LEN 3456, skip would then take the second lost
       start as a plain subcarrier, nothing would make the next local start
       add zero, and it would wait about 3,400 subcarriers for symbol k + 2,
       the fault of row E2. Whether the count runs while skip discards was
       not said either.
     - high
     - Skip's background discard uses the queue's start bit itself, so it
       stops at every queued start and a second lost start is discarded as
       lost again. The count runs on every first word that the receiver
       keeps, including those that the pairing discards later.
     - ``test=lost_marker`` (two lost in a row at 128 and 3456, ahead and
       behind), model test ``test_two_lost_markers_in_a_row``
     - passes, signoff-symbol-2 and the model tests of the patched copy
   * - M2
     - A core reset with the receiver synchronized on symbol 12 and the
       marker of symbol 13 lost: the lost start set the zero for the next
       local start, no local symbol 13 took it, and the restart's slot start
       added zero before the upstream start of symbol 0, which lagged by 20,
       arrived. Symbol 0 was then discarded, against the restart table.
     - medium
     - Before the first admission a lost start makes the slot start add zero
       only when the known start before it had index 13.
     - ``test=lost_marker`` (core reset with the marker of 13 lost),
       model test ``test_lost_marker_of_symbol_13_before_the_restart``
     - passes, signoff-symbol-2 and the model tests of the patched copy
   * - M3
     - An upstream node set one subcarrier longer than this node loses every
       symbol, where release 1.1 discarded the extra subcarrier and paired
       all: the extra subcarrier is a lost start, and the next local start
       adds zero unless the upstream start has reached the head by then.
     - medium
     - None in the design. Waiting for the subcarrier after a lost start
       would tell the two apart but would break the wait bound by one
       subcarrier. The interface specification now states that a chain runs
       one SYMBOL_LEN, gives the order in which software changes it on a
       running chain, and no longer says that an extra subcarrier costs
       nothing.
     - model test ``test_extra_upstream_subcarrier_is_dropped`` (next start
       at the head in time)
     - stated in the text
   * - M4
     - Which SYMBOL_LEN the count uses was given three ways. Latched at the
       local symbol start, a length written from 1000 to 3456 would cut an
       upstream symbol that arrives 100 subcarriers ahead of the local one.
     - low
     - The count uses the value in force in the cycle that the upstream
       start is taken. "When registers take effect" has a row for it and
       "Requests that meet" makes the arrival cycle free.
     - model test ``test_count_takes_the_length_in_force_at_each_upstream_start``
     - passes, the model tests of the patched copy
   * - M5
     - At SYMBOL_LEN 8 behind an upstream set to 3456 a lost start comes
       every 8 subcarriers, more than the queue of 8 starts holds.
     - low
     - Stated: a start found while the queue is full is not queued, sets
       ``STATUS.slip``, and its subcarriers count with the symbol before it,
       as for known starts in release 1.1.
     - reading
     - stated in the text

The review also asked that the text say how a lost start is marked in the
queue, that its slip event takes the same path as the pairing's and so is
dropped during a fabric reset, that the zero after a lost start sets slip,
that the wait bound holds save the two registered cycles, that an upstream
symbol longer than SYMBOL_LEN gives a lost start every SYMBOL_LEN
subcarriers, and that the wait with shorter upstream symbols is counted
beyond the upstream's lag. The interface specification and the plan now say
so. A lost start is never paired, so its discard needs no guard against the
cycle of the first admission. An extra marker of a newer index pairs up to
SYMBOL_LEN - 1 subcarriers with the wrong upstream ones, which the
specification states as that case's own outcome.

12-beam derivative review
-------------------------

The plan's section Derivative with 12 beams was read against the
specification, the plan and the released design of release 1.2, in one
reading that covered ordinary operation, limits, errors and mode changes,
and the budgets. Each fault was checked against the files that it cites, and
the plan was changed as the fix column says. Rows D1 to D5 are what it
found. No run of the derivative is recorded yet, so every result is open,
and the column will name the run in which each test passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - D1
     - Sign-off's bench overrides no parameter, and the RTL and the bench
       both default to 16 tiles. Bench, coverage and mutants would run the
       16-tile design, and the gate-level and equivalence runs would meet a
       12-tile netlist with 18 scan chains against 22.
     - high
     - A top module ``rumonge_bfn_b12`` that fixes ``NUM_TILES`` at 12,
       which synthesis reads and the derivative's bench patch instantiates
       at 12 tiles.
     - ``make signoff-b12`` (bench, gate-level simulation and equivalence on
       ``rumonge_bfn_b12``, PARAM read as 12 tiles and 6 words),
       ``make ci-function-b12``
     - open
   * - D2
     - ``test=vectors`` at 12 tiles finds no case. The model writes a fixed
       list of cases, and the builds of releases 1.1 and 1.2 compare what
       their patched model writes with the committed case list, so 12-tile
       cases committed there break both builds.
     - high
     - The derivative's own patch series, applied after release 1.2's to a
       copy, adds the 12-tile cases to the model and the case list and
       compares them in that copy.
     - ``make b12-src`` (the model's cases equal the patched case list),
       ``test=vectors`` at 12 tiles in ``make ci-function-b12`` and
       ``make signoff-b12``, ``make compare-1.0`` to ``make compare-1.3``
     - open
   * - D3
     - The partial-load run writes a beam mask of 0x8421, and the register
       file keeps only the low ``NUM_TILES`` bits, so only beams 0, 5 and 10
       run. The 35% ratio and the operand-hold activity would be taken at
       three beams.
     - high
     - The derivative's bench patch enables four beams below ``NUM_TILES``,
       spread over the columns, and changes nothing else. The plan
       estimates the ratio before the flow (about 30%).
     - ``test=partial_load`` at 12 tiles with four beams enabled, checked
       from the activity, and ``make check-power-b12`` against 35%
     - open
   * - D4
     - A spare scan flop with tied inputs is on no chain and has no clock,
       so the floorplan check reports scan flops off every chain and the
       gating check counts them as ungated.
     - medium
     - Spare cells carry the prefix ``spare_``. The project's scan and
       gating checks leave that prefix out, with the reason beside the
       rule, and report the count.
     - ``make check-floorplan-b12`` and ``make check-clock-gating-b12``,
       each seen to fail once on an unprefixed stray flop
     - open
   * - D5
     - 259.632 um less the margins is 945.6 rows of 0.27 um. The floorplan
       rounds to 946 rows, 259.740 um and 101,155 um2, over a goal set from
       the unrounded height.
     - low
     - The plan states 389.448 x 259.740 um, and the locked die goal is
       101,160 um2.
     - sign-off's ``die_area_um2`` goal in ``make signoff-b12``
     - open

Low-power version review
------------------------

The plan's section Low-power version and its locked limits were read once
against the specification, the plan and release 1.2's figures, for faults in
the goal arithmetic, the measurement and the other targets. Rows L1 to L4
are what that reading found. No measure of the version changes the
multipliers' structure or the pipeline (the one RTL change puts the weight
load register behind a clock gate), so no second review of the section was
needed. The result column names the run in which each test passed, and
runs/low-power.rst gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - L1
     - Sign-off's 144.86 mW at the top holds 25.3 mW from the SRAMs' timing
       views, nearly all clock-pin energy (1.345 pJ an edge, about 3 mW a
       macro). Gating each SRAM clock by its select would take some 20 mW
       off and meet a total goal with no standard cell saved.
     - high
     - The top's goal is on its own standard cells, sign-off's clock,
       sequential and combinational groups (10.5 mW in release 1.2, at most
       9.4 mW). SRAM clock gating counts toward neither goal.
     - sign-off's ``cell_power_mw`` goal on ``rumonge_bfn_lp``; the first
       top run shows that the formula equals the top's own cells in
       ``power/instances.tsv``
     - rumonge_bfn_lp: 10.1514 mW both ways; the goal itself is missed
   * - L2
     - 3.564 mW is the tile on the locked tile design file's bench (7,613
       cycles, whole run). On release 1.2's patched bench (7,900 cycles) the
       same cells read about 3.43 mW, a third of the cut, and a window on
       the steady part would read about 5.6 mW.
     - high
     - The tile's bench keeps the locked design file's top-level sources and
       runs, and neither configuration sets a power window or workload.
     - release 1.2's tile and the low-power tile in the same workload run
       (sign-off's power check on ``beam_tile`` and ``beam_tile_lp``); the
       configurations carry no power keys beyond the limits'
     - beam_tile (3.564 mW) and beam_tile_lp (3.119 mW), both on 7,613 cycles
   * - L3
     - Sign-off and the power check both take zero-delay activity, so a
       multiplier change that cuts glitches earns nothing, and a stage of 64
       flops a tile would read about 0.04 mW worse.
     - medium
     - Multiplier candidates are judged by cell count and zero-delay
       toggles. Glitching is not a candidate.
     - the analysis in runs/low-power.rst
     - done: no multiplier candidate was tried
   * - L4
     - Release 1.2's tile is 57.1% of its core, and the floorplan check's
       floor is 56%, so a 3% cut of placed area (55.4%) fails CI.
     - medium
     - The plan says that the outline is release 1.2's and that its
       utilization follows the cells. The floorplan check holds the outline
       for ``beam_tile_lp`` and states its floor and reason.
     - ``make check-floorplan-tile-lp``, seen to fail on a changed outline
       (``make test-check-floorplan-lp``)
     - ``make checks-lp`` (63.6% of the core) and ``make
       test-checks-lp``
