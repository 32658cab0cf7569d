Protocol models
===============

Two Murphi models check the link protocol and the stop's pipeline over it, cycle by cycle, at the smallest size at
which requests collide. ``model/link.m`` holds one link between a sender and a receiver, and
``model/stop_pipeline.m`` holds two ingress banks, the allocator and one output's egress entries. Both are checked
with rumur (Debian package ``rumur``, version 2025.02.02) by ``make model``, which runs outside CI. Every state
and message kind that a rule does not expect is an ``error`` in the model, so a new case shows up as a failure
rather than being absorbed.

The link model found that the ``ready`` rule first written in the plan and the specification fails twice: once
on a cycle race between the last credit and the rise of ``ready``, and once on progress when one channel is
blocked. The models carry a corrected rule, given below, which the specification states under Link protocol, and
the first rule stays in as a named configuration.

Link model
----------

The receiver has E = 3 entries, one reserved for each of the two channels and one shared. The sender keeps
``used[v]`` for each channel and sends on v while ``used[v]`` is 0 or while fewer than E - 2 shared entries are in
use. One register stage runs each way. The forward stage carries ``valid``, the channel, a sequence number and the
sender's ``ready``, and the backward stage carries both credit bits and the receiver's ``ready``. Each flit
carries a sequence number per channel, modulo 4, which is enough because at most three flits of one channel are
between the sender and the bank exit.

Each rule firing is one clock cycle, and in every cycle the environment chooses freely: whether the sender
sends and on which channel (within its credits), whether the consumer takes the head of each channel, and whether
either side enters reset. A reset lasts ``RESET_STRETCH`` cycles (4 in the model, 16 in the RTL, see Resets in the
specification) and may be asserted again at any time, also during a reset. A side in reset sends nothing,
accepts nothing, drives ``ready`` low and holds its counters at their reload value. Two further choices are
one-way switches: the consumer of channel 1 may stall forever from any cycle on, and resets may stop from any
cycle on.

.. list-table:: Link model checks
   :header-rows: 1

   * - property
     - form
   * - no bank overflow
     - error on a flit that arrives with no free entry, or with its channel at E - 1 entries
   * - ownership
     - invariant: every valid entry is on exactly one channel list, once, and every list entry is valid and of
       that channel
   * - no credit lost or duplicated
     - invariant, while both sides are out of reset and have seen each other's ``ready`` high:
       ``used[v]`` equals the channel-v flits on the link, in the bank, owed as credits and in flight as credits.
       Also an error on a credit that arrives while ``used[v]`` is 0
   * - per-channel order
     - error when a flit leaves the bank with another sequence number than the next one expected
   * - channel 0 progresses
     - liveness: from every reachable state, a channel-0 flit can still leave the bank, also with channel 1's
       consumer stalled forever and no further reset
   * - channel 1 progresses
     - liveness, in the run where channel 1's consumer never stalls

Flits that a receiver drops because it is in reset, and the flits its reset empties from the bank, move the
expected sequence number on, so order is still checked on the flits that do arrive.

Corrected ``ready`` rule
~~~~~~~~~~~~~~~~~~~~~~~~

``ready`` is high when the side that drives it is out of reset, and it has no other meaning. It comes from a
register, so it rises in the second cycle after that side's reset ends.

A sender that receives ``ready`` low in a cycle sends nothing in that cycle, ignores the credits that arrive in
it, and sets ``used[v]`` to E - 1 for both channels at its end. In reset it does the same. E - 1 on both channels
means no entry is free, so the sender waits for credits.

A receiver keeps, for each channel, the number of credits it owes, ``owed[v]``. In a cycle in which the ``ready``
it receives from its partner is low, it returns no credit and sets ``owed[v]`` to E - 1 less the channel-v flits
held in its bank at the end of that cycle. In any other cycle, a flit of channel v that leaves the bank adds one
to ``owed[v]``, and while ``owed[v]`` is above 0 the credit register of channel v is set and ``owed[v]`` falls
by one. In reset ``owed[v]`` is E - 1 and the bank is empty.

In steady state ``owed`` is 0 and a credit still follows its flit by one cycle, as in the specification's
example. After a partner's reset the receiver returns one credit per channel per cycle for the entries that
are free, and the rest as its flits leave, each channel on its own. A channel that is blocked downstream then
holds back only its own entries, and the receiver never waits for its bank to empty. The cost is a 3-bit counter
per channel and input port (E up to 5) and a different reload value in the sender's counters.

Two consequences reach the testbench. After a reset, the first credit of each channel arrives together with the
rise of ``ready``, so a partner that follows the counters sends its first flit in the second cycle in which it
sees ``ready`` high. A flit sent in the first such cycle would be accepted, but the sender holds no credit then.
Second, ``ready`` may fall only as part of a reset of the side that drives it. A partner model that drops
``ready`` as a flow-control stall, with its bank still holding flits, breaks the credit count, so the
testbench's random ``ready`` stalls must be resets of the partner model.

Decisions in the link model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left these open. The specification gives those that show at a port.

.. list-table::
   :header-rows: 1

   * - question
     - decision
   * - when the sender samples ``ready``
     - in the cycle it arrives, for sending and for the credits of that same cycle
   * - which count the sender's send decision uses
     - ``used[v]`` at the start of the cycle; a credit that arrives lowers it at the end of the cycle
   * - when the counters reload
     - at the end of every cycle in which ``ready`` is received low, and in reset
   * - when the receiver's ``owed`` reloads
     - at the end of every cycle in which the partner's ``ready`` is received low, from the bank after that
       cycle's write and departures
   * - link stages under reset
     - not reset in the model, where they load every cycle and a reset reaches the far side one stage later. The
       row's boundary and row-end stages are cleared by the row's reset
   * - a flit arriving at a receiver in reset
     - dropped, not an error (it was sent before the sender saw ``ready`` fall)
   * - which free entry a flit takes
     - the lowest free one; any choice works, because order is kept by a list per channel
   * - shortest reset
     - 3 cycles with one stage each way, which is the ``ready`` round trip; 16 in the RTL covers the longest
       link of the row

Rule as first planned
~~~~~~~~~~~~~~~~~~~~~

``READY_RULE`` selects the rule. 0 is the corrected rule and the default. 1 is the rule first written in the plan
and the specification: the receiver keeps ``ready`` low after it sees its partner's ``ready`` low while its bank
holds a flit, until the bank is empty, and the sender reloads ``used[v]`` to 0 (E free). The partner's own
``ready`` then also falls when it sees this side's ``ready`` low while its own bank holds flits, which the model
chooses freely each cycle because the reverse link is not modelled. 2 is rule 1 with the smallest timing fix for
the first counterexample.

Counterexample 1 (rule 1, ``credit returned for no entry in use``). Both sides are out of reset. The sender's
``ready`` is low for one cycle, because it has just seen the receiver's ``ready`` low after the receiver's reset
while its own inbound bank held a flit. In that cycle the receiver's bank holds one channel-0 flit, so the
receiver drives ``ready`` low. The flit leaves in the next cycle, the bank is empty, and the receiver raises
``ready`` in the same cycle in which its credit register for that flit is set. The sender sees ``ready`` low for
one cycle and sets ``used[0]`` to 0, then sees ``ready`` high together with the credit and counts one entry
fewer than none. The credit is duplicated, so the sender's count is one below the bank's occupancy from then on
and the sender can overfill the bank. The smallest fix is to
raise ``ready`` only when the bank is empty and no credit is left to return, one cycle later. That is rule 2.

Counterexample 2 (rule 2, liveness ``channel 0 progresses``). All safety checks hold for rule 2 (446,592 states).
The sender resets while the receiver's bank holds a channel-1 flit whose consumer is stalled. The receiver keeps
``ready`` low until its bank is empty, which never happens, so the sender never sends on channel 0 again. One
channel waits for the other, which the specification (Link protocol, Order) forbids. No timing change fixes this,
because the sender reloads to E free entries and so can only start once the bank is empty. The corrected rule
removes the wait: the sender reloads to no free entry and the receiver returns what is free.

Counterexample 3 (rule 0 with ``RESET_STRETCH`` 2, invariant ``no credit lost or duplicated``). The receiver
returns a credit in the cycle before it sees the sender's reset. The credit reaches the sender after its 2-cycle
reset has ended and is counted on top of the reload. With 3 cycles or more the credit arrives during the reset
and is ignored. This confirms that the reset stretch must cover the ``ready`` round trip.

Stop pipeline model
-------------------

The model has two inputs, the west port (input 0) and the local port (input 1), and one output, the east port.
Each input has a bank of E = 3 entries that store the channel, the route and a mark, with the arrival order kept
per channel as a list of entries. The upstream sender of each input follows the credit rule with ``used[v]``, its
credit register is set in the cycle after a flit leaves the bank, and the link is abutted, with no stage. The
output has one egress entry per channel and its own ``used[v]`` for the downstream receiver, which returns a
credit on either channel after any delay, at most one per cycle. Downstream ``ready`` is high throughout, since
the link model covers ``ready`` and resets.

Each cycle runs in this order, as the specification (Inside a stop) states it:

#. Each egress entry that holds a flit and has room downstream can send. When both can, the one after the channel
   that sent last goes.
#. Each input chooses, by round-robin between its channels, one head whose egress entry is empty or sends in this
   cycle. The pointer moves past the channel that leaves.
#. The output grants one of the inputs that chose it, by round-robin, and the pointer moves past the granted input.
#. The granted flit leaves its bank and is written into the egress entry at the end of the cycle. An input that
   was not granted moves nothing.
#. New flits are written into the banks at the end of the cycle, and may leave in the next one.

There are no other stalls or bypasses: a flit never goes from the link straight to allocation, and never from
allocation straight to the outbound link.

.. list-table:: Stop pipeline checks
   :header-rows: 1

   * - property
     - form
   * - no bank overflow
     - error on a flit that arrives with no free entry
   * - ownership
     - invariant on the channel lists as in the link model; the upstream ``used[v]`` equals the bank's channel-v
       flits plus the pending credit; error on a write into an egress entry that is full and not sending;
       the marked flit is held exactly once
   * - data
     - the marked flit leaves the egress entry of its own channel, at its route, from the input it came in by
   * - order per input, channel and output
     - a flit that arrives after the marked flit on the same input, channel and route is tagged, and an error is
       raised if a tagged flit leaves while the marked one is still held
   * - no channel waits for the other
     - error when an input chooses a head that cannot leave while its other head can
   * - progress
     - liveness for channel 0 of each input, with channel 1 of the east output stalled downstream forever, and for
       channel 1 of each input while it is not stalled

Marking works as data independence does: a rule may mark the newest flit of any channel of any input, once the
previous marked flit has left. Because the tags of later flits follow from its position, marking adds few states.
The marks and the liveness properties are checked in two runs, selected by ``MARKS``, since together they ran past
five minutes. A consumer that stalls only removes behaviour from the environment, so the marked run leaves the
stall out.

What the stop model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version had two outputs (east and local) and the U-turn discard of a local flit routed to the local port.
It had explored 9.7 million states in one of its four threads when it was stopped at five minutes, with the queue
still growing, so it was cut to one output. This leaves out the discard, output contention between two outputs and
the route field's effect (with one output every route is east). The switch ``OUTPUTS`` still builds the two-output
model. Also left out are the configuration packets and the write that reroutes the banks, the starvation monitor
and the throttle (they only hold the local input, which the free upstream choice covers), resets, which the link
model covers, and a low ``ready`` at the output. The allocator's registered copy of ``ready``, which keeps a head
for an output whose ``ready`` was low in the previous cycle from being chosen, is therefore checked by neither
model.

Decisions in the stop model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - question
     - decision
   * - whether an egress entry may be refilled in the cycle its flit leaves
     - yes; the specification calls it free when it sends in that cycle, which lets one channel stream
   * - order of egress send and allocation within a cycle
     - the send is decided first, from the downstream count at the start of the cycle, and allocation uses it
   * - pointers after reset
     - input pointers on channel 0, output pointer on input 0, and the egress alternation starts on channel 0
   * - an input whose chosen head loses at the output
     - keeps its pointer and tries again next cycle
   * - a head of the unchosen channel that could also leave
     - waits one cycle; the input sends at most one flit per cycle

Results
-------

All runs were made with ``make model`` (``make -C model``), rumur with 4 threads and deadlock detection off
(liveness covers progress), the generated C compiled with ``cc -O2 -mcx16``, and a limit of 300 s per run.

.. list-table:: ``make model``
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``link``
     - corrected rule, ``RESET_STRETCH`` 4
     - 267,744
     - 1,704,400
     - 12 s
     - no error
   * - ``stop_marks``
     - order, data and ownership
     - 2,392,492
     - 23,858,340
     - 174 s
     - no error
   * - ``stop_progress``
     - progress with a blocked channel
     - 1,113,960
     - 10,936,132
     - 218 s
     - no error

``stop_progress`` explores its states in about 60 s and spends the rest proving liveness. On a loaded machine it
comes near the limit. A run that passes the limit fails ``make model``, as does a missing ``rumur``, a
compile error or a verifier that does not end with ``No error found``.

``make -C model plan-rules`` builds the configurations that hold a rule before its fix and passes only when each
stops on its recorded counterexample. The state counts are those at which the error was found, which vary a
little from run to run with 4 threads.

.. list-table:: ``make -C model plan-rules``
   :header-rows: 1

   * - run
     - switch
     - error
     - states
   * - ``link_plan``
     - ``READY_RULE`` 1
     - ``credit returned for no entry in use``
     - 1,100 to 4,100
   * - ``link_last_credit``
     - ``READY_RULE`` 2
     - liveness ``channel 0 progresses`` violated
     - 446,592 (23 s)
   * - ``link_short_reset``
     - ``RESET_STRETCH`` 2
     - invariant ``no credit lost or duplicated``
     - 200 to 500
   * - ``stop_blocked_heads``
     - ``CHOOSE_BLOCKED_HEADS``
     - ``input waits behind a blocked channel``
     - 5,600 to 8,000

``stop_blocked_heads`` is the allocator before the design review's fix (input choice among all heads). Its
counterexample is the review's case: the local input's channel-0 head waits for a full egress entry, its
channel-1 head could leave, and the pointer stays on channel 0. With the fix, the default run holds.

Testbench cases
---------------

Each counterexample becomes a case of the row testbench. The partner models count ``used[v]`` by the corrected
rule and check, in every cycle, that a credit never arrives for a channel whose count is 0 and that no flit is
sent without room.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected at the ports
   * - partner reset with one flit in the bank (counterexamples 1 and 3)
     - The west partner of stop 0 sends one channel-0 flit on ``west_in`` addressed to a stop further east, then
       resets: it drives ``west_out_ready`` low for 16 cycles starting in the cycle after the flit, and repeats
       with the reset starting 1, 2 and 3 cycles later.
     - ``west_in_ready`` stays high. ``west_in_credit`` is low while ``west_out_ready`` is seen low. From the
       cycle after ``west_out_ready`` is seen high again, ``west_in_credit[0]`` and ``west_in_credit[1]`` are each
       high for exactly E - 1 cycles in total, so the partner's counts return to 0, and the flit is delivered once.
   * - partner reset while channel 1 is blocked (counterexample 2)
     - The east partner of stop 7 returns no channel-1 credit. The west partner of stop 0 sends channel-1 flits to
       stop 7's east port until stop 0's west bank holds E - 1 of them, then resets (16 cycles), then streams
       channel-0 flits to stop 3's local port. After 1,000 cycles the east partner returns channel-1 credits.
     - ``west_in_ready`` stays high, ``west_in_credit[0]`` returns E - 1 credits after the reset, and the
       channel-0 flits keep reaching stop 3's local port at the rate their own credits allow while channel 1
       is blocked. The channel-1 flits are delivered in order once the credits return.
   * - row reset as short as allowed (counterexample 3)
     - ``rst_n`` is low for 3 cycles while every partner streams on both channels.
     - Every ``ready`` output of the row is low for at least 16 cycles. No partner count goes below 0, no bank
       overflows, and each partner receives E - 1 credits per channel after ``ready`` rises.
   * - first flit after a reset
     - After each of the resets above, the partner sends in the first cycle its counts allow.
     - The first credits arrive with the rise of ``ready`` at a local pin and one cycle later behind a boundary
       or row-end stage. The first flit is sent as soon as the partner's counts allow, and it is accepted and
       delivered.
   * - one channel blocked at an input (stop model, review case)
     - At stop 3 the channel-1 credits of ``east_out`` are withheld for 1,000 cycles while the west input and the
       local input each offer channel-0 flits for the east port and channel-1 flits behind them.
     - Channel 0 from both inputs keeps leaving ``east_out``, shared by round-robin, at the rate that its credits
       allow (one flit per round trip when channel 1 holds every shared entry downstream), and
       ``west_in_credit[0]`` and ``local_in_credit[0]`` keep returning.
