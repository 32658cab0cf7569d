Design review
=============

The plan of the mesh row was reviewed twice against the requirements, each time by working concrete cases through
it, and parts of it again where the RTL or its layout showed a fault. Every finding below is a case that failed
under the plan as it then stood. Each has been fixed in the plan or in the interface specification, and each row
names the testbench run or flow report that shows the fix, or says that the design does not carry it yet. A later
fix that replaces an earlier one is noted in the earlier row.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The free-running 16-cycle throttle window set the throttle latency. At R = 15 or the reset ratio of 8, a
       stop whose ``throttle`` rises just after its held slot keeps injecting and first holds a flit in cycle 11
       to 18, against the limit of 6. The registered flag adds a cycle.
     - serious
     - The window restarts when ``throttle`` rises, with its 16 - R held cycles first, and the hub has one
       register level. Every other stop now holds in cycle 3 and shows it at its ports in cycle 4. (R now runs
       from 1 to 15, see row 11.)
     - run ``throttle`` at R = 1, 8 and 15, printing ``throttle_latency_cycles``
   * - 2
     - Throttled stops throttled each other. The monitor counted cycles lost to the stop's own throttle, so at
       R = 0 stops 5 and 6 both reached the threshold, raised their flags and held each other's ``throttle``
       high. Local injection in the row stopped until reset.
     - serious
     - Cycles in which the throttle holds the local input are not counted, and a stop ignores ``throttle``
       while its own flag is high. (What is counted was widened in row 10.)
     - run ``starvation`` with two and with all eight stops starving, thresholds 0 and 255
   * - 3
     - A blocked channel head took its input's only request. At stop 3's west input the VC1 head for east waits
       on a full egress entry while the VC0 head for north could go, and the round-robin pointer stays on VC1
       for as long as VC1 is blocked.
     - serious
     - An input chooses only between heads that can leave, whose egress entry is free or leaves in the same
       cycle.
     - run ``blocked_channel``, one channel's credits withheld for over 1,000 cycles
   * - 4
     - A local flit addressed to its own stop had no path. Its route is local and it came in by local, but the
       crossbar has no U-turns. It was never granted, its channel backed up, the flag stayed high and the rest
       of the row was throttled until reset.
     - serious
     - A flit whose route is the port it came in by is discarded as it leaves the bank, its credit is returned
       and ``local_discards`` counts it. The local agent must never address its own stop.
     - run ``discard``
   * - 5
     - A reset of the row alone lost or overfilled credits. When row A reset while its northern neighbour
       streamed into it, the neighbour's counters kept A's entries in use and it never sent again. When the
       neighbour reset alone while A held its flits, it restarted with E free entries and overfilled A's bank.
       A flit sent in the first cycle after ``rst_n`` rose was dropped.
     - serious
     - ``ready`` on every link, through the same register stages as the credits. The rule first planned here
       failed in the protocol model (rows 16 and 17), so the fix is now: ``ready`` means only that its side is
       out of reset, a sender that sees it low sends nothing, ignores credits and reloads to no free entry, and
       the receiver returns its free entries as owed credits.
     - runs ``reset_row`` and ``reset_partner``
   * - 6
     - An abutted link could not pass E flits per round trip. The round trip is 3 cycles and a link carries one
       flit per cycle, so all fourteen abutted link directions pass 3 against E = 4.
     - moderate
     - The requirement is read per link as min(E, round trip) flits per round trip with both channels offered.
       The testbench prints ``credit_loop_shortfall``, which must be 0.
     - run ``power_virus``, with the round trip and rate of every link
   * - 7
     - Clock-gated valid and credit flops repeated transfers. A boundary stage gated by valid kept presenting its
       last flit after valid fell, and the stop wrote it again every cycle. A held credit bit returned a credit
       every cycle.
     - serious
     - Only flit and channel bits are gated. Valid, credit and ``ready`` flops load every cycle, and an egress
       entry's valid clears when its flit leaves.
     - run ``single`` on RTL and on both netlists
   * - 8
     - The stop outline was sized before scan and taps. The scan swap adds 0.073 um2 to each of 4,410 flops and
       taps add about 42 um2, so an outline sized at 54% on 4,000 um2 places at 59%.
     - moderate
     - The outline is sized on the area after the scan swap and taps, about 180 by 45 um. The row is then about
       1,460 um long and the longest hub wire about 730 um.
     - utilization at the stop's placement, held to 54% in CI
   * - 9
     - The hub's wires were marginal on M4. 700 um with repeaters takes about 490 to 590 ps at SS, against about
       600 ps left in the cycle.
     - moderate
     - The flag and throttle wires run on M6 in the north channel with strong repeaters, about 400 ps, within a
       stop budget of 650 ps.
     - placed and flat timing of the flag and throttle paths in the row's trial run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The monitor ignored cycles in which the local head was blocked by a full egress entry. A local head
       waiting 200 cycles behind a congested east link reached a count of about 1 and never raised the flag.
     - serious
     - The count rises in every cycle that the local head waits, except the cycles in which the throttle holds
       it.
     - run ``starvation``, local head behind a congested east link
   * - 11
     - A throttle ratio of 0 could deadlock the row through the agents' responses. With R = 0, stop 3's flag
       holds stop 7's ``throttle`` and stop 7's responses never leave, so the agents waiting on them stop.
     - serious
     - R runs from 1 to 15, and a written 0 is stored as 1.
     - runs ``throttle`` (a written 0) and ``starvation`` (R = 1)
   * - 12
     - Data flits stored behind a configuration packet kept the route made from the old coordinates. At the next
       stop they were U-turns and were discarded.
     - serious
     - In the cycle after a coordinate write no flit leaves any bank, and every stored route is computed again
       from the new coordinates.
     - run ``config``, coordinate changes with flits stored
   * - 13
     - One count for both local channel heads let traffic on one channel hide starvation on the other, or drop
       the flag before the starved flit had moved.
     - serious
     - One count per local channel, cleared only when that channel's head leaves. ``starve_flag`` is a register
       holding the OR over both channels.
     - run ``starvation``, one local channel busy while the other starves
   * - 14
     - A short row reset let an uncounted flit in. A flit that the partner sent before the reset reached the
       bank after it, while the partner had reloaded E free entries, so it then overfilled the bank.
     - serious
     - Every internal reset is stretched to at least 16 cycles, and the interface requires the same of
       neighbouring rows and agents.
     - run ``reset_row``, 3-cycle ``rst_n`` pulse in mid-traffic
   * - 15
     - An asynchronously asserted ``rst_n`` reached synchronous-reset logic unsynchronized, so flops of one stop
       could leave or enter reset a cycle apart.
     - serious
     - Both edges of ``rst_n`` pass through two ordinary synchronizer flops before the registered copies, and
       the pin must stay low for at least 3 cycles with the clock running.
     - sign-off's crossing check on the final netlist, and run ``reset_row``

Protocol models
---------------

The models of the link and of the stop's pipeline found two faults in the plan's ``ready`` rule. The details
and the model configurations that reproduce them are in the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - A sender's ``ready`` dipped for one cycle while its inbound bank held a flit, and the receiver raised its
       ``ready`` in the same cycle as the credit of its last flit. The sender reloaded to E free entries and then
       counted the credit on top, one below the bank's occupancy, and could overfill the bank.
     - serious
     - ``ready`` means only that its side is out of reset. A sender reloads to no free entry while it sees
       ``ready`` low, and the receiver returns its free entries as owed credits once the partner is back.
     - model ``link``; runs ``reset_row`` and ``reset_partner``
   * - 17
     - With the first fault patched, a sender reset while the receiver held a channel-1 flit whose consumer was
       stalled. The receiver kept ``ready`` low until its bank emptied, which never happened, so channel 0
       never moved again.
     - serious
     - The same corrected rule. The receiver never waits for its bank to empty, and each channel's credits
       return on their own.
     - model ``link`` (liveness with channel 1 blocked); run ``reset_partner``
   * - 18
     - With the corrected rule and a 2-cycle reset, a credit returned just before the sender's reset reached it
       after the reset had ended and was counted on top of the reload.
     - moderate
     - Internal resets last at least 16 cycles, and partners must hold theirs as long. 3 cycles suffice for one
       stage each way.
     - model ``link`` with a short stretch; run ``reset_row``

Changes after the RTL
---------------------

The first timing of the stop's RTL showed one fault in the way the specification used ``ready``. The change it
led to was checked the same way, against the cases of the first review and the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A sender acted on the received ``ready`` in the same cycle, so ``ready`` decided whether an egress entry
       was leaving and ran through the whole allocation into the bank state, about 880 ps inside the stop against
       412 ps of east and west budget. The ``ready`` to ``P_out_valid`` send mask also crossed the stop with
       470 + 470 ps of budget, 145 ps short at placement.
     - serious
     - Allocation is worked out as if ``ready`` were high, and an output whose ``ready`` is low has its grant
       withdrawn, moving no pointer. ``ready`` and credits come from registers on the far side, so their inputs
       get 200 ps and the far side's register-to-pin 740 ps. The link rules are unchanged: the change only holds
       a flit in its bank, not in its egress entry, while the partner is in reset. (Allocation now reads a
       registered copy of ``ready``, see row 25.)
     - run stop-3 (placed setup -28 ps); bench runs ``reset_partner`` and ``reset_row``

Local inputs after layout
-------------------------

Flat timing of the routed row (run row-7) read setup 1.9 ps short at SS on three local inputs, with their hold
at FF met only by the stop's own padding. The plan named three ways out: a wider stop window, a register at each
local pin of the row, or a shorter local input path in the stop. A reviewer who had no part in the plan worked
them through against the requirements, the plan and the interface specification, with the measured paths.
Row 23 comes from the first build of the fix that rows 20 and 21 accepted, read against the same documents.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The stop's hold padding for its -36 ps local budget sits on the segment that the longest local path
       shares with the short ones. On ``local_in_valid[2]`` into stop 2's ingress flit clock gates, two hold
       buffers (63 ps at SS) stand ahead of the fanout, so the path to the gates' enable carries padding that
       only the registers' short paths need.
     - serious
     - Pad past the fanout, on the branches to the registers. The clock gates are clocked ahead of the leaves
       and need none. About 60 ps comes back at SS, and nothing that the ports show changes. Built as the
       stop's local round after its timing ECO (``flow/mesh_stop/local_window.tcl``, run stop-8).
     - stop sign-off (setup SS, hold FF), ``scripts/flat_timing.sh`` on every local input
   * - 21
     - The stop's local budget (350 ps) is derived with no clock term, while the row's reference register and
       the stop share only the root, as on the link ports that carry 56 ps of skew. The row delivers its local
       inputs at about 382 ps, so the stop's own sign-off does not guard what flat timing checks. The derivation
       also cites a 2 um south channel, which has been 8.64 um since run row-4.
     - moderate
     - Derive the stop's local input budget from the row-to-stop skew, about 395 ps, on the inputs that end at a
       register or clock gate, and keep the -36 ps minimum. The ``local_out_ready`` to ``local_out_valid``
       feedthrough keeps 350 ps each way, or its 182 ps inside would drop to 147 ps. The wider budget alone
       fixes nothing: with the padding where it is, the stop has no 35 ps to spare on those paths.
     - stop sign-off at the new budget, flat timing after the row's routing ECO
   * - 22
     - A register at each local pin meets every limit but spends the spare cycle: local to north or south and
       back go from 3 to 4 cycles, the credit loop with the local agent from 3 to 5, the throttle shows at the
       local pins in cycle 5 (limit 6). It adds 2,448 flops (+44% of the row's), about 880 um2 in the south
       channel, and hold padding on every such pin, and it changes the frozen RTL and the interface's row
       timing and reset tables.
     - moderate
     - Rejected, since rows 20 and 21 mend the window without touching the ports.
     - not built
   * - 23
     - The local round's first build (run stop-8) took the padding off the ten local pins that missed 395 ps,
       ``local_in_valid`` and the header bits ``local_in_flit[143:134]``, and read -37.0 ps at SS on
       ``local_in_flit[137]`` once routed. The buffers taken off had also carried the signal over up to 41 um
       from the pin to its port buffer, and the header bits' own branches into route compute and into the
       banks' registers on gated clocks carry the padding that hold at FF needs there (two HB4xp67, 226 ps at
       SS, on ``local_in_flit[137]`` into ``ingress[4].bank.entry[1].flit[136]``), which no move past the
       fanout takes away.
     - moderate
     - A pin that loses its padding gets its port buffer moved to the first buffer's place, at BUFx4. The
       header bits keep 350 ps in the stop; flat timing checks them at the row's real delivery, and every local
       setup miss that flat timing read in run row-9 was on ``local_in_valid``. The budgets of row 21 stand for
       the other local inputs.
     - stop sign-off at the window (run stop-8, second build), ``scripts/flat_timing.sh`` on every local input:
       in run row-11 ``local_in_valid`` meets it and the header bits read 8.7 ps short at SS, still open
   * - 24
     - With the header bits at 350 ps in the stop (row 23), flat timing of run row-11 read them up to 8.7 ps short
       at SS, and ``local_out_ready`` into the banks' credit and route registers 6.6 ps short. On the row alone,
       SLVT port buffers on all 88 such pins left ``local_in_flit[285]`` (stop 1's bit 141, whose port buffer was
       SLVT already) at -0.01 ps, and BUFx4 port buffers were slower, by their load on the port's driver. The
       limit is inside the stop: the path from the pin into route compute carries a 91 ps AO33 with a fanout of
       eight that nothing sized, since it met 350 ps.
     - moderate
     - The header bits take 395 ps like the other local inputs and keep their padding ahead of the fanout; the
       local round closes them by sizing alone (on run stop-8's routed ECO, a dry run read them from -30.6 to
       +13.7 ps at SS). ``local_out_ready`` keeps 350 ps for its feedthrough, and the row moves its eight port
       buffers to SLVT (``flow/mesh_row/local_ports.tcl``), which read +3.7 ps in flat timing of run row-11.
     - stop sign-off at the window: SIGNOFF PASS, header bits met (run stop-9); ``scripts/flat_timing.sh`` on every
       local input not yet run, since run row-12 stopped at the row's clock slew stage

Allocation while a partner is in reset
--------------------------------------

The allocation of row 19 let one channel of an input wait for the other while a partner was in reset. The fix
changes the stop's allocator and the interface specification's Allocation and Egress.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - A head for an output whose ``ready`` was low was still chosen by its input, and its grant was withdrawn in
       every cycle without moving a pointer. While stop 2's north partner was in reset, a channel-1 head in stop
       2's west bank for north, whose egress entry was empty, held that input, and the channel-0 flits in the same
       bank for east waited for the partner's whole reset, 16 cycles or more. This breaks the Link protocol's
       Order rule, under which the two channels are independent.
     - moderate
     - Each output's received ``ready`` is copied into a register every cycle, and a head for that output is
       chosen only when its egress entry is free and the register is high. The current ``ready`` still withdraws
       the grant, and the register keeps ``ready`` off the long allocation path. One cycle is left at each end.
       In the first cycle of a low ``ready`` a head for that output can still be chosen and hold its input, and
       after ``ready`` rises a head for it can be chosen only from the next cycle.
     - bench run ``reset_partner`` (seven input and output pairs, each with the other channel's flit due at its
       uncontended latency while a head in the same bank waits for a partner in reset)
